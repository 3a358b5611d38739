# ----------------------------------------------------------------------------
# Makefile: Apapane-MSTG implementation flow
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR    ?= build
THREADS      ?= 6
export BUILD_DIR THREADS

SITE         := $(BUILD_DIR)/mstg_site
TOP          := $(BUILD_DIR)/mstg_top
LIB          := $(BUILD_DIR)/lib
KEY          := flow/input_key.sh
OPENROAD     := openroad -no_init -threads $(THREADS) -exit
YOSYS        := TMPDIR=/tmp yosys -c

LIB_RTL      := $(sort $(wildcard rtl/lib/*.sv))
SITE_RTL     ?= $(LIB_RTL) $(sort $(wildcard rtl/site/*.sv))
TOP_RTL      ?= $(SITE_RTL) $(sort $(wildcard rtl/top/*.sv))

PLATFORM     := flow/platform.tcl
PIN_ORDER    := flow/vernier_pins.tcl
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS    := $(foreach master,$(SRAM_MASTERS),$(LIB)/$(master)_TT_1p8V_25C.lib)
SITE_SDC     := $(wildcard constraints/mstg_site*.sdc)
TOP_SDC      := $(wildcard constraints/mstg_top*.sdc)

.PHONY: all site top ci power-sources check-power-sources check-floorplan check-floorplan-top check-floorplan-bad check-floorplan-bad-top pin-order check-pin-order clean-site clean-top FORCE
all: site top

# ============================================================================
# Entry points
# ============================================================================

site: $(SITE)/5_timing.rpt $(SITE)/9_timing.rpt $(SITE)/mstg_site.lef
top: $(TOP)/5_timing.rpt $(TOP)/9_timing.rpt

# CI: bench and mutants at both levels, the site through placement with its
# views, the early sign-off of both levels, the pin order against its table,
# the floorplan check, also seen to reject a faulty floorplan, the bench
# seen to reject a fail capture without its reset, and the GDS antenna check
# seen to reject its bad cases
ci: ci-signoff check-pin-order check-floorplan check-floorplan-bad ci-early fail-reset-bad antenna-gds-bad

check-floorplan: $(SITE)/4_global.odb
	LEVEL=mstg_site DB=$< $(OPENROAD) tests/check_floorplan.tcl | tee $(SITE)/check_floorplan.log

check-floorplan-top: $(TOP)/5_placed.odb
	LEVEL=mstg_top DB=$< $(OPENROAD) tests/check_floorplan.tcl | tee $(TOP)/check_floorplan.log

# The check must reject the placed site with the faults that tests/cases
# puts into it, and a site setting of 60 % utilization, each under its own
# check.
check-floorplan-bad: $(SITE)/4_global.odb
	LEVEL=mstg_site DB=$< OUT=$(SITE)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl > $(SITE)/bad_floorplan.log
	sed 's/^set core_utilization .*/set core_utilization        0.60/' flow/mstg_site.tcl > $(SITE)/bad_settings.tcl
	! cmp -s flow/mstg_site.tcl $(SITE)/bad_settings.tcl
	! LEVEL=mstg_site DB=$(SITE)/bad_floorplan.odb SETTINGS=$(SITE)/bad_settings.tcl $(OPENROAD) tests/check_floorplan.tcl > $(SITE)/check_bad.log
	@for name in $$(cat tests/cases/bad_floorplan.expect); do \
	  grep -q "^FAIL $$name:" $(SITE)/check_bad.log || { echo "check_floorplan missed $$name"; exit 1; }; \
	  echo "rejected: $$name"; \
	done

check-floorplan-bad-top: $(TOP)/5_placed.odb
	LEVEL=mstg_top DB=$< OUT=$(TOP)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan_top.tcl > $(TOP)/bad_floorplan.log
	! LEVEL=mstg_top DB=$(TOP)/bad_floorplan.odb $(OPENROAD) tests/check_floorplan.tcl > $(TOP)/check_bad.log
	@for name in $$(cat tests/cases/bad_floorplan_top.expect); do \
	  grep -q "^FAIL $$name:" $(TOP)/check_bad.log || { echo "check_floorplan missed $$name"; exit 1; }; \
	  echo "rejected: $$name"; \
	done

pin-order:
	python3 scripts/vernier_pins.py doc/interface.rst $(PIN_ORDER)

# The committed pin order must match the channel map it is generated from.
check-pin-order:
	@mkdir -p $(BUILD_DIR)
	python3 scripts/vernier_pins.py doc/interface.rst $(BUILD_DIR)/vernier_pins.tcl
	diff -q $(PIN_ORDER) $(BUILD_DIR)/vernier_pins.tcl

# ============================================================================
# Kit views used at run time
# ============================================================================

# The SRAMs' Liberty limits addr and wmask slews to 0.04 ns, which no driver
# meets at ss, so the flow reads a copy without it; the pins are listed for
# sign-off.
$(LIB)/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(LIB)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@
	awk '/^ *bus *\(/ { name = $$0; sub(/.*\(/, "", name); sub(/\).*/, "", name) } /^ *max_transition *: *0\.04/ { print "$*/" name }' $< > $(LIB)/$*.slew_pins

# The SRAM LEFs have no antenna values, so the copies give every input pin
# the gate area that flow/platform.tcl also gives the site's abstract.
ANTENNA_GATE_AREA := 0.06
$(LIB)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(LIB)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA $(ANTENNA_GATE_AREA) ;/' $< > $@

SRAM_LEFS    := $(foreach master,$(SRAM_MASTERS),$(LIB)/$(master).lef)
KIT_VIEWS    := $(SRAM_LIBS) $(SRAM_LEFS)
GDS_LYT      := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)
TECH_LEFS    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# ============================================================================
# Stages after placement, the same at both levels
# ============================================================================

# $(1): level variable (SITE or TOP), $(2): level name, $(3): further inputs,
# $(4): the routed stage that the final database is written from, $(5): further
# settings of the ECO rounds, $(6): further inputs of the ECO rounds alone
define route_stages
$$($(1))/6_cts.key: FORCE $$($(1))/5_placed.odb flow/cts.tcl flow/$(2).tcl $$(PLATFORM) $(3)
	@$$(KEY) $$@ -- $$^

$$($(1))/6_cts.odb: $$($(1))/6_cts.key
	LEVEL=$(2) $$(OPENROAD) flow/cts.tcl > $$($(1))/6_cts.log

$$($(1))/7_groute.key: FORCE $$($(1))/6_cts.odb flow/groute.tcl flow/$(2).tcl $$(PLATFORM) $(3)
	@$$(KEY) $$@ -- $$^

$$($(1))/7_groute.odb: $$($(1))/7_groute.key
	LEVEL=$(2) $$(OPENROAD) flow/groute.tcl > $$($(1))/7_groute.log

$$($(1))/8_route.key: FORCE $$($(1))/7_groute.odb flow/droute.tcl flow/$(2).tcl $$(PLATFORM)
	@$$(KEY) $$@ -- $$^

$$($(1))/8_route.odb: $$($(1))/8_route.key
	LEVEL=$(2) $$(OPENROAD) flow/droute.tcl > $$($(1))/8_route.log

# The ECO round repairs on parasitics of each corner, extracted as for
# sign-off, and reroutes what it changed.
$$($(1))/8_route_%.spef: $$($(1))/8_route.odb flow/extract.tcl
	LEVEL=$(2) DB=$$< CORNER=$$* SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $$($(1))/8_route_extract_$$*.log

$$($(1))/8_eco.key: FORCE $$($(1))/8_route.odb $$($(1))/8_route_ss.spef $$($(1))/8_route_ff.spef flow/eco.tcl flow/incremental.tcl flow/gate_split.tcl flow/port_buffers.tcl flow/$(2).tcl $$(PLATFORM) $(3) $(6)
	@$$(KEY) $$@ $(5) -- $$^

$$($(1))/8_eco.odb: $$($(1))/8_eco.key
	LEVEL=$(2) ECO_INPUT=8_route ECO_OUTPUT=8_eco $(5) $$(OPENROAD) flow/eco.tcl > $$($(1))/8_eco.log

# A second round on the first round's routed database, for the paths that
# its reroute and antenna repair moved.
$$($(1))/8_eco_%.spef: $$($(1))/8_eco.odb flow/extract.tcl
	LEVEL=$(2) DB=$$< CORNER=$$* SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $$($(1))/8_eco_extract_$$*.log

$$($(1))/8_eco2.key: FORCE $$($(1))/8_eco.odb $$($(1))/8_eco_ss.spef $$($(1))/8_eco_ff.spef flow/eco.tcl flow/incremental.tcl flow/gate_split.tcl flow/port_buffers.tcl flow/$(2).tcl $$(PLATFORM) $(3) $(6)
	@$$(KEY) $$@ $(5) -- $$^

$$($(1))/8_eco2.odb: $$($(1))/8_eco2.key
	LEVEL=$(2) ECO_INPUT=8_eco ECO_OUTPUT=8_eco2 $(5) $$(OPENROAD) flow/eco.tcl > $$($(1))/8_eco2.log

# A third round where a level's second one leaves repairs undone: the site's
# second left 13 slew and 4 capacitance pins over, and the top's second,
# routed again as a whole, a setup path of -3.4 ns through a new wire buffer
# (run 17).
$$($(1))/8_eco2_%.spef: $$($(1))/8_eco2.odb flow/extract.tcl
	LEVEL=$(2) DB=$$< CORNER=$$* SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $$($(1))/8_eco2_extract_$$*.log

$$($(1))/8_eco3.key: FORCE $$($(1))/8_eco2.odb $$($(1))/8_eco2_ss.spef $$($(1))/8_eco2_ff.spef flow/eco.tcl flow/incremental.tcl flow/gate_split.tcl flow/port_buffers.tcl flow/$(2).tcl $$(PLATFORM) $(3) $(6)
	@$$(KEY) $$@ $(5) -- $$^

$$($(1))/8_eco3.odb: $$($(1))/8_eco3.key
	LEVEL=$(2) ECO_INPUT=8_eco2 ECO_OUTPUT=8_eco3 $(5) $$(OPENROAD) flow/eco.tcl > $$($(1))/8_eco3.log

$$($(1))/final.odb: $$($(1))/$(4).odb flow/final.tcl
	LEVEL=$(2) ROUTED=$(4) $$(OPENROAD) flow/final.tcl > $$($(1))/final.log

$$($(1))/final_%.spef: $$($(1))/final.odb flow/extract.tcl
	LEVEL=$(2) DB=$$< CORNER=$$* SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $$($(1))/final_extract_$$*.log

$$($(1))/final.gds: $$($(1))/final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$$(abspath $$($(1))/final.def) -rd lyt=$$(GDS_LYT) -rd top=$(2) -rd out=$$@ \
	  -rd lefs="$$(abspath $$(TECH_LEFS) $$(SRAM_LEFS) $$(if $$(filter TOP,$(1)),$$(SITE)/mstg_site.lef))" \
	  -rd gds="$$(abspath $$(CELL_GDS) $$(SRAM_GDS) $$(if $$(filter TOP,$(1)),$$(SITE)/final.gds))" > $$($(1))/final_gds.log

$$($(1))/9_timing.rpt: $$($(1))/final.odb $$($(1))/final_ss.spef $$($(1))/final_ff.spef $$($(1))/final.gds flow/timing.tcl $(3)
	for mode in func shift; do STAGE=9 LEVEL=$(2) MODE=$$$$mode $$(OPENROAD) flow/timing.tcl > $$($(1))/9_timing_$$$$mode.log; done
	cat $$($(1))/9_timing_func.summary $$($(1))/9_timing_shift.summary > $$@
endef

# A closing round on a routed stage (ECO_FINISH, flow/eco.tcl): as the other
# rounds, with repeaters at macro pins over their slew limit, room at the
# round before's router markers and a wider setup margin, and the settings
# and steps of flow/finish.tcl, an input of the closing rounds alone.
# $(1): level variable, $(2): level name, $(3): further inputs,
# $(4): the round's input stage, $(5): its output stage, $(6): further settings
define finish_round
$$($(1))/$(4)_%.spef: $$($(1))/$(4).odb flow/extract.tcl
	LEVEL=$(2) DB=$$< CORNER=$$* SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $$($(1))/$(4)_extract_$$*.log

$$($(1))/$(5).key: FORCE $$($(1))/$(4).odb $$($(1))/$(4)_ss.spef $$($(1))/$(4)_ff.spef flow/eco.tcl flow/finish.tcl flow/incremental.tcl flow/gate_split.tcl flow/port_buffers.tcl flow/$(2).tcl $$(PLATFORM) $(3)
	@$$(KEY) $$@ $(6) -- $$^

$$($(1))/$(5).odb: $$($(1))/$(5).key
	LEVEL=$(2) ECO_INPUT=$(4) ECO_OUTPUT=$(5) ECO_FINISH=1 $(6) $$(OPENROAD) flow/eco.tcl > $$($(1))/$(5).log
endef

# ============================================================================
# Site partition
# ============================================================================

$(SITE)/1_synth.key: FORCE $(SITE_RTL) $(KIT_VIEWS) flow/synth.tcl flow/mstg_site.tcl $(PLATFORM)
	@mkdir -p $(SITE)
	@$(KEY) $@ RTL="$(SITE_RTL)" -- $^

$(SITE)/1_synth.v: $(SITE)/1_synth.key
	LEVEL=mstg_site RTL_FILES="$(SITE_RTL)" $(YOSYS) flow/synth.tcl > $(SITE)/1_synth.log
	@grep -E 'Number of cells|Chip area' $(SITE)/1_synth_stat.rpt | tail -2

$(SITE)/2_floorplan.key: FORCE $(SITE)/1_synth.v flow/floorplan_site.tcl flow/fences.tcl flow/pins.tcl flow/mstg_site.tcl $(PLATFORM) $(PIN_ORDER)
	@$(KEY) $@ -- $^

$(SITE)/2_floorplan.odb: $(SITE)/2_floorplan.key
	LEVEL=mstg_site $(OPENROAD) flow/floorplan_site.tcl > $(SITE)/2_floorplan.log

$(SITE)/3_pdn.key: FORCE $(SITE)/2_floorplan.odb flow/pdn_site.tcl flow/mstg_site.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(SITE)/3_pdn.odb: $(SITE)/3_pdn.key
	LEVEL=mstg_site $(OPENROAD) flow/pdn_site.tcl > $(SITE)/3_pdn.log

$(SITE)/4_global.key: FORCE $(SITE)/3_pdn.odb flow/place.tcl flow/scan_chains.tcl flow/mstg_site.tcl $(PLATFORM) $(SITE_SDC)
	@$(KEY) $@ -- $^

$(SITE)/4_global.odb: $(SITE)/4_global.key
	LEVEL=mstg_site $(OPENROAD) flow/place.tcl > $(SITE)/4_global.log

$(SITE)/scan_chains.txt: $(SITE)/4_global.odb

$(SITE)/5_placed.key: FORCE $(SITE)/4_global.odb flow/resize.tcl flow/port_buffers.tcl flow/mstg_site.tcl $(PLATFORM) $(SITE_SDC)
	@$(KEY) $@ -- $^

$(SITE)/5_placed.odb: $(SITE)/5_placed.key
	LEVEL=mstg_site $(OPENROAD) flow/resize.tcl > $(SITE)/5_placed.log

$(SITE)/5_timing.rpt: $(SITE)/5_placed.odb flow/timing.tcl $(SITE_SDC)
	for mode in func shift; do LEVEL=mstg_site MODE=$$mode $(OPENROAD) flow/timing.tcl > $(SITE)/5_timing_$$mode.log; done
	cat $(SITE)/5_timing_func.summary $(SITE)/5_timing_shift.summary > $@

# The site's second round left 13 slew and 4 capacitance pins over their
# limits (run 17), so it takes a third. Its north inputs then get a diode at
# their first gate, with a last repair of slew and capacitance on the third
# round's extraction and diodes at the pins that its route leaves over the
# antenna ratio (flow/input_diodes.tcl), and the final database is written
# from that stage.
$(eval $(call route_stages,SITE,mstg_site,$(SITE_SDC),8_diodes))

$(SITE)/8_eco3_%.spef: $(SITE)/8_eco3.odb flow/extract.tcl
	LEVEL=mstg_site DB=$< CORNER=$* SPEF=$@ $(OPENROAD) flow/extract.tcl > $(SITE)/8_eco3_extract_$*.log

$(SITE)/8_diodes.key: FORCE $(SITE)/8_eco3.odb $(SITE)/8_eco3_ss.spef $(SITE)/8_eco3_ff.spef flow/input_diodes.tcl \
                      flow/finish.tcl flow/incremental.tcl flow/mstg_site.tcl $(PLATFORM) $(SITE_SDC)
	@$(KEY) $@ -- $^

$(SITE)/8_diodes.odb: $(SITE)/8_diodes.key
	LEVEL=mstg_site DIODE_INPUT=8_eco3 DIODE_OUTPUT=8_diodes $(OPENROAD) flow/input_diodes.tcl > $(SITE)/8_diodes.log

# The layer on which each pin's diode or driver joins it, read from the final
# route for the abstract's antenna areas.
$(SITE)/pin_joins.txt: $(SITE)/final.odb scripts/pin_joins.py
	python3 scripts/pin_joins.py $(SITE)/final.def $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $@

# The join must read as above the pin's layer once the met1 wires of a joined
# input's net are moved to met3 in a copy of the final DEF.
PIN_JOINS_BAD := $(BUILD_DIR)/pin_joins_bad

.PHONY: pin-joins-bad
pin-joins-bad: $(SITE)/pin_joins.txt
	@mkdir -p $(PIN_JOINS_BAD)
	pin=$$(awk '$$2 == "INPUT" && $$4 == "joined" { print $$1; exit }' $<); \
	awk -v head="    - $$pin ( PIN $$pin )" 'index($$0, head) == 1 { inside = 1 } \
	  inside { sub(/NEW met1 /, "NEW met3 "); sub(/ROUTED met1 /, "ROUTED met3 ") } \
	  inside && /;[ ]*$$/ { inside = 0 } { print }' $(SITE)/final.def > $(PIN_JOINS_BAD)/final.def; \
	! cmp -s $(SITE)/final.def $(PIN_JOINS_BAD)/final.def; \
	python3 scripts/pin_joins.py $(PIN_JOINS_BAD)/final.def $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(PIN_JOINS_BAD)/pin_joins.txt; \
	grep -qxF "$$pin INPUT met2 above" $(PIN_JOINS_BAD)/pin_joins.txt; \
	echo "rejected: $$pin with its met1 wires on met3"

# One session for each corner's timing view; the slow one also writes the LEF.
$(SITE)/mstg_site.lef: $(SITE)/final.odb $(foreach view,ss tt ff,$(SITE)/final_$(view).spef) $(SITE)/pin_joins.txt flow/abstract.tcl $(SITE_SDC)
	for view in ss tt ff; do LEVEL=mstg_site VIEW=$$view PIN_JOINS=$(SITE)/pin_joins.txt $(OPENROAD) flow/abstract.tcl > $(SITE)/abstract_$$view.log; done

$(SITE)/mstg_site_ss.lib $(SITE)/mstg_site_tt.lib $(SITE)/mstg_site_ff.lib: $(SITE)/mstg_site.lef

# Views of the placed site, for the early checks in CI
$(SITE)/early/mstg_site.lef: $(SITE)/5_placed.odb flow/abstract.tcl $(SITE_SDC)
	for view in ss tt ff; do EARLY=1 LEVEL=mstg_site VIEW=$$view $(OPENROAD) flow/abstract.tcl > $(SITE)/abstract_early_$$view.log; done

# ============================================================================
# Top level
# ============================================================================

$(TOP)/1_synth.key: FORCE $(TOP_RTL) $(KIT_VIEWS) flow/synth.tcl flow/mstg_top.tcl $(PLATFORM)
	@mkdir -p $(TOP)
	@$(KEY) $@ RTL="$(TOP_RTL)" -- $^

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	LEVEL=mstg_top RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/synth.tcl > $(TOP)/1_synth.log
	@grep -E 'Number of cells|Chip area' $(TOP)/1_synth_stat.rpt | tail -2

$(TOP)/2_floorplan.key: FORCE $(TOP)/1_synth.v $(SITE)/mstg_site.lef flow/floorplan_top.tcl flow/fences.tcl flow/pins.tcl flow/mstg_top.tcl $(PLATFORM) $(PIN_ORDER)
	@$(KEY) $@ -- $^

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key
	LEVEL=mstg_top $(OPENROAD) flow/floorplan_top.tcl > $(TOP)/2_floorplan.log

$(TOP)/3_pdn.key: FORCE $(TOP)/2_floorplan.odb flow/pdn_top.tcl flow/mstg_top.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.key
	LEVEL=mstg_top $(OPENROAD) flow/pdn_top.tcl > $(TOP)/3_pdn.log

$(TOP)/4_global.key: FORCE $(TOP)/3_pdn.odb $(SITE)/mstg_site_ss.lib $(SITE)/scan_chains.txt flow/place.tcl flow/scan_chains.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_SDC)
	@$(KEY) $@ -- $^

$(TOP)/4_global.odb: $(TOP)/4_global.key
	LEVEL=mstg_top $(OPENROAD) flow/place.tcl > $(TOP)/4_global.log

$(TOP)/scan_chains.txt: $(TOP)/4_global.odb

$(TOP)/5_placed.key: FORCE $(TOP)/4_global.odb flow/resize.tcl flow/fanout_tree.tcl flow/gate_split.tcl flow/channels.tcl flow/port_buffers.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_SDC)
	@$(KEY) $@ -- $^

$(TOP)/5_placed.odb: $(TOP)/5_placed.key
	LEVEL=mstg_top $(OPENROAD) flow/resize.tcl > $(TOP)/5_placed.log

$(TOP)/5_timing.rpt: $(TOP)/5_placed.odb flow/timing.tcl $(TOP_SDC)
	for mode in func shift; do LEVEL=mstg_top MODE=$$mode $(OPENROAD) flow/timing.tcl > $(TOP)/5_timing_$$mode.log; done
	cat $(TOP)/5_timing_func.summary $(TOP)/5_timing_shift.summary > $@

# The top's final database is written from the antenna repair on its last
# closing round, after the clock is set once more on the last round
# (TOP_LAST_ROUND, 8_clock, 8_close, 8_antenna, 8_mend and 8_antenna2 below).
# With the guides kept from round to round (run 21) each round routes the
# top as its first detailed route did. In run 25 the
# ten rounds left 0, 19, 0, 0, 10, 0, 0, 15, 0 and 0 router markers and 252,
# 137, 79, 79, 50, 57, 42, 36, 31 and 24 antenna nets, and setup at +0.352
# ns and hold at +0.096 ns on the flow's extraction of the final.
TOP_ROUTE_INPUTS := $(TOP_SDC) $(SITE)/mstg_site_ss.lib $(SITE)/mstg_site_ff.lib flow/htree.tcl flow/htree_wires.tcl \
                    flow/site_insertion.tcl
# The stub and padding trims run in the ECO rounds alone.
TOP_ECO_INPUTS   := flow/htree_trim.tcl flow/pad_trim.tcl
# Every round balances the leaves at the taps' outputs and repairs setup
# without pin swaps (ECO_TRIM_OUTPUTS, ECO_SKIP_PIN_SWAP), as run 23's fourth
# closing round did first: there tap spread at ss fell from 0.109 to 0.067 ns,
# and a swapped pin is judged on the old route's parasitics, so that the
# swaps' gains were given back by each route.
# Every round also buffers the macro outputs over the repair's share of their
# capacitance limit next to the pin (ECO_MACRO_OUTPUTS), since the route
# lengthened such nets past it (run 24: one log macro output 0.07 fF over).
# Every round keeps the wires of the clock nets whose cells it did not change
# (ECO_KEEP_CLOCK_WIRES), so that the padding's balance is not undone by the
# next whole route (run 25's last round detoured one part net by 0.43 pF).
# On run 25's ninth round's database, its tenth round with the clock wires
# kept (1,158 nets) ended at 0 router markers, as it had without them.
TOP_ECO_SETTINGS := ECO_TRIM_OUTPUTS=1 ECO_SKIP_PIN_SWAP=1 ECO_MACRO_OUTPUTS=1 ECO_KEEP_CLOCK_WIRES=1
$(eval $(call route_stages,TOP,mstg_top,$(TOP_ROUTE_INPUTS),8_antenna2,$(TOP_ECO_SETTINGS),$(TOP_ECO_INPUTS)))
# The closing rounds also remove buffers from failing paths (ECO_UNBUFFER), for
# the delay cells that an earlier round's hold repair put there (run 24).
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco3,8_eco4,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1))
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco4,8_eco5,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1))
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco5,8_eco6,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1))
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco6,8_eco7,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1))
# Three more closing rounds leave the clock's balance as round 7 left it
# (ECO_FREEZE_CLOCK: no stub or padding trim; the gate and tap-buffer splits
# stay on) and make the hold repair's delay cells on paths short of
# setup faster: in run 25 each round's padding changes had moved units by a
# padding step, and setup after rounds 4 to 6 read -0.936, -0.143 and -0.804
# ns, the last on delay cells that an earlier round's hold repair had put
# there (all 81 such cells on paths short of setup after round 6 could become
# buf_2 with hold met). After rounds 8, 9 and 10 setup read +0.129, -0.693
# (one net given a 54 fF detour by round 9's route) and +0.352 ns.
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco7,8_eco8,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1 ECO_FREEZE_CLOCK=1))
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco8,8_eco9,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1 ECO_FREEZE_CLOCK=1))
$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_eco9,8_eco10,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1 ECO_FREEZE_CLOCK=1))

# The clock set once more on the last round's database (flow/clock_close.tcl:
# leaf stubs and padding, for the tap spread and core skew that the rounds
# left), and a last closing round on it that routes the top as the rounds
# before did, with the clock's unchanged wires kept. The final database is
# written from that round.
# The last round is the second (TOP_LAST_ROUND; rounds 3 to 10 stay defined
# and are built only when named there). Each round routes the whole top
# again, about 80 minutes at 8 threads on run 31 (rounds 1 and 2), so ten
# rounds take some 13 hours, and their worst slack did not converge: it moved
# between -0.43 and -1.40 ns over run 30's rounds and between -0.693 and
# +0.352 ns over run 25's last three, each whole route giving back what the
# round before it had repaired. Run 31's second round read -0.428 ns at ss
# and +0.101 ns at ff on its extraction, within reach of the closing round's
# setup margin (finish_setup_margin in flow/mstg_top.tcl).
TOP_LAST_ROUND := 8_eco2

$(TOP)/8_eco10_%.spef: $(TOP)/8_eco10.odb flow/extract.tcl
	LEVEL=mstg_top DB=$< CORNER=$* SPEF=$@ $(OPENROAD) flow/extract.tcl > $(TOP)/8_eco10_extract_$*.log

$(TOP)/8_clock.key: FORCE $(TOP)/$(TOP_LAST_ROUND).odb $(TOP)/$(TOP_LAST_ROUND)_ss.spef $(TOP)/$(TOP_LAST_ROUND)_ff.spef \
                    flow/clock_close.tcl flow/incremental.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_ROUTE_INPUTS) \
                    $(TOP_ECO_INPUTS)
	@$(KEY) $@ -- $^

$(TOP)/8_clock.odb: $(TOP)/8_clock.key
	LEVEL=mstg_top CLOCK_INPUT=$(TOP_LAST_ROUND) CLOCK_OUTPUT=8_clock $(OPENROAD) flow/clock_close.tcl > $(TOP)/8_clock.log

$(eval $(call finish_round,TOP,mstg_top,$(TOP_ROUTE_INPUTS) $(TOP_ECO_INPUTS),8_clock,8_close,$(TOP_ECO_SETTINGS) ECO_UNBUFFER=1 ECO_FREEZE_CLOCK=1))

# The antenna misses that the closing round's route left, mended on its
# wires (flow/antenna_eco.tcl): diodes in free sites under each net's own
# wires, joined by a via stack, with no route. On a copy of the top's first
# route of run 34 (783 nets over the ratio) it put in 2,291 diodes and left
# 66 nets over; on run 34's closing round, 36 diodes on 17 of 19 nets
# (record of run 34).
$(TOP)/8_antenna.key: FORCE $(TOP)/8_close.odb flow/antenna_eco.tcl flow/antenna_report.tcl flow/incremental.tcl \
                      flow/mstg_top.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(TOP)/8_antenna.odb: $(TOP)/8_antenna.key
	LEVEL=mstg_top ANTENNA_INPUT=8_close ANTENNA_OUTPUT=8_antenna $(OPENROAD) flow/antenna_eco.tcl > $(TOP)/8_antenna.log

# What the closing round and the antenna stage leave over a slew,
# capacitance, skew or antenna limit, mended on the routed database with the
# changed nets alone routed again (flow/mend_eco.tcl): stronger buffers in
# place, the least input capacitance at a macro output, a clock buffer ahead
# of a clock gate whose flops arrive too early, a buffer of its own for each
# gate pin left over the antenna ratio; the nets with the antenna stage's
# diodes are routed again as a whole. It ends with exit code 3 when the
# router stops on a pin without an access point, and runs again with that
# pin's net routed again too. On run 35: 0 router markers, 2 nets over the
# ratio, which the antenna stage once more mended.
$(TOP)/8_antenna_%.spef: $(TOP)/8_antenna.odb flow/extract.tcl
	LEVEL=mstg_top DB=$< CORNER=$* SPEF=$@ $(OPENROAD) flow/extract.tcl > $(TOP)/8_antenna_extract_$*.log

$(TOP)/8_mend.key: FORCE $(TOP)/8_antenna.odb $(TOP)/8_antenna_ss.spef $(TOP)/8_antenna_ff.spef flow/mend_eco.tcl \
                   flow/antenna_report.tcl flow/incremental.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_ROUTE_INPUTS)
	@$(KEY) $@ -- $^

$(TOP)/8_mend.odb: $(TOP)/8_mend.key
	rm -f $(TOP)/8_mend_reroute.txt $(TOP)/8_mend.log
	for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "== attempt $$attempt" >> $(TOP)/8_mend.log; \
	  rc=0; LEVEL=mstg_top MEND_INPUT=8_antenna MEND_OUTPUT=8_mend $(OPENROAD) flow/mend_eco.tcl >> $(TOP)/8_mend.log || rc=$$?; \
	  [ $$rc -eq 3 ] || exit $$rc; \
	done; echo "8_mend: the router stopped on pins without access points 8 times" >&2; exit 1

# The antenna stage once more, on the nets that the mend routed again. The
# final database is written from it.
$(TOP)/8_antenna2.key: FORCE $(TOP)/8_mend.odb flow/antenna_eco.tcl flow/antenna_report.tcl flow/incremental.tcl \
                     flow/mstg_top.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(TOP)/8_antenna2.odb: $(TOP)/8_antenna2.key
	LEVEL=mstg_top ANTENNA_INPUT=8_mend ANTENNA_OUTPUT=8_antenna2 $(OPENROAD) flow/antenna_eco.tcl > $(TOP)/8_antenna2.log

# A trial, outside the flow: the drivers that the closing round's extraction
# shows over a slew or capacitance limit, buffered at their outputs, with
# only the changed nets routed again (flow/electrical_eco.tcl). No layout
# uses it: on run 34 its router ended at 103 markers (97 on the new net of
# the slow driver, along met5), and a second try with met5 closed to the
# new nets had not finished its route after 80 minutes and was stopped
# (record of run 34, section 34.4).
$(TOP)/8_electrical.key: FORCE $(TOP)/8_close.odb $(TOP)/8_close_ss.spef $(TOP)/8_close_ff.spef flow/electrical_eco.tcl \
                         flow/incremental.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_ROUTE_INPUTS)
	@$(KEY) $@ -- $^

$(TOP)/8_electrical.odb: $(TOP)/8_electrical.key
	LEVEL=mstg_top ELECTRICAL_INPUT=8_close ELECTRICAL_OUTPUT=8_electrical $(OPENROAD) flow/electrical_eco.tcl > $(TOP)/8_electrical.log

# A trial, outside the flow: the last misses of the closing round's route
# mended on its wires (flow/final_eco.tcl: a register moved to another clone
# of its clock gate, a macro output buffer, slew repair and diodes, routed
# with every other net held by a special copy of its wires, with no whole
# route). The final database is not written from it: on run 31 its router
# ended at 432 markers in the timing-set table and stopped before writing
# its wires, and without diodes, with pin access set first, at 76 markers
# (make build/mstg_top/8_fix.odb builds it; record of run 31, section 31.8).
$(TOP)/8_close_%.spef: $(TOP)/8_close.odb flow/extract.tcl
	LEVEL=mstg_top DB=$< CORNER=$* SPEF=$@ $(OPENROAD) flow/extract.tcl > $(TOP)/8_close_extract_$*.log

$(TOP)/8_fix.key: FORCE $(TOP)/8_close.odb $(TOP)/8_close_ss.spef $(TOP)/8_close_ff.spef flow/final_eco.tcl \
                  flow/incremental.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_ROUTE_INPUTS)
	@$(KEY) $@ -- $^

$(TOP)/8_fix.odb: $(TOP)/8_fix.key
	LEVEL=mstg_top FIX_INPUT=8_close FIX_OUTPUT=8_fix $(OPENROAD) flow/final_eco.tcl > $(TOP)/8_fix.log

# The top's feed points for sign-off, generated from its power grid and
# committed; the check compares the committed file with the grid.
POWER_SOURCES := signoff/mstg_top_power.toml

power-sources: $(TOP)/3_pdn.odb flow/power_sources.tcl
	LEVEL=mstg_top OUT=$(POWER_SOURCES) $(OPENROAD) flow/power_sources.tcl > $(TOP)/power_sources.log

check-power-sources: $(TOP)/3_pdn.odb flow/power_sources.tcl
	LEVEL=mstg_top OUT=$(TOP)/power_sources.toml $(OPENROAD) flow/power_sources.tcl > $(TOP)/power_sources.log
	diff -q $(POWER_SOURCES) $(TOP)/power_sources.toml

# ============================================================================
# Clean
# ============================================================================

clean-site:
	rm -rf $(SITE)

clean-top:
	rm -rf $(TOP)

# ============================================================================
# Sign-off in CI
# ============================================================================

SIGNOFF_CORES ?= 12
SIGNOFF_OUT   := $(BUILD_DIR)/signoff

.PHONY: ci-signoff ci-early bench-long signoff

# Each run gets its own folder, since a run empties the one it writes.
ci-signoff: $(KIT_VIEWS)
	signoff run signoff/mstg_site.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_site.ci
	signoff run signoff/mstg_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_top.ci

# The site on its placed database, the top on its synthesized netlist, with
# the site's abstract and timing views written from that placement.
ci-early: $(SITE)/4_global.odb $(SITE)/early/mstg_site.lef $(TOP)/1_synth.v
	signoff run signoff/mstg_site.toml --early $(SITE)/4_global.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_site.early
	signoff run signoff/mstg_top.toml --early $(TOP)/1_synth.v -D site_views=$(SITE)/early -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_top.early

# ============================================================================
# Long bench run, outside CI
# ============================================================================

BENCH_LONG := $(BUILD_DIR)/bench_long
KIT_REF    := $(PDK_ROOT)/sky130A/libs.ref

# Tags wrap and counts pass 2^20; a match loop runs past 2^19 cycles.
bench-long:
	@mkdir -p $(BENCH_LONG)/kit
	for master in $(SRAM_MASTERS); do sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(KIT_REF)/sky130_sram_macros/verilog/$$master.v > $(BENCH_LONG)/kit/$$master.v; done
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) --top-module mstg_tb -Itb \
	  $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv)) $(TOP_RTL) $(BENCH_LONG)/kit/*.v \
	  $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  -Mdir $(BENCH_LONG)/obj -o bench > $(BENCH_LONG)/build.log
	$(BENCH_LONG)/obj/bench +test=long +period_ns=12 | tee $(BENCH_LONG)/run.log | grep -E '^(BENCH|FIGURE)'
	tail -n 5 $(BENCH_LONG)/run.log | grep -q '^BENCH PASS'

# The bench built on RTL with one file changed by a sed script must not pass
# the given run, and its log must hold the given text.
# $(1): folder, $(2): RTL file, $(3): sed script, $(4): run, $(5): text
define bench_reject
	@mkdir -p $(1)/kit $(1)/rtl
	for master in $(SRAM_MASTERS); do sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(KIT_REF)/sky130_sram_macros/verilog/$$master.v > $(1)/kit/$$master.v; done
	sed -f $(3) $(2) > $(1)/rtl/$(notdir $(2))
	! cmp -s $(2) $(1)/rtl/$(notdir $(2))
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) --top-module mstg_tb -Itb \
	  $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv)) \
	  $(patsubst $(2),$(1)/rtl/$(notdir $(2)),$(TOP_RTL)) $(1)/kit/*.v \
	  $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  -Mdir $(1)/obj -o bench > $(1)/build.log
	$(1)/obj/bench $(4) +period_ns=12 > $(1)/run.log 2>&1 || true
	! grep -q '^BENCH PASS' $(1)/run.log
	grep -q '$(5)' $(1)/run.log
	@echo "rejected: $(notdir $(basename $(3))), $(5)"
endef

.PHONY: access-bad fail-reset-bad

# The register file's access assertions must fail when the FSM skips LOOKUP,
# which would give the read-back paths one cycle instead of the two that the
# sign-off SDC allows.
access-bad:
	$(call bench_reject,$(BUILD_DIR)/access_bad,rtl/top/mstg_reg_file.sv,tests/cases/access_skip_lookup.sed,+test=registers,a_access_stable_at_execute)

# A site's fail capture that keeps its value through a core reset counts a
# fail after the reset, which the core reset run must see in FAIL_COUNT.
fail-reset-bad:
	$(call bench_reject,$(BUILD_DIR)/fail_reset_bad,rtl/top/mstg_site_if.sv,tests/cases/fail_capture_no_reset.sed,+test=core_reset,FAIL_COUNT site 0 after a core reset in a fail stream)

# ============================================================================
# Antennas on the GDS
# ============================================================================

# Sign-off's antenna check sees a macro only through its LEF, and OpenROAD
# reads no ANTENNAPARTIALMETALSIDEAREA of a pin nor the layer of its
# ANTENNADIFFAREA, so the metal inside the site and the SRAMs, and a driver
# that joins a pin only above it, are judged on the GDS (tests/antenna_gds.drc).
ANTENNA_GDS := klayout -b -r tests/antenna_gds.drc -rd threads=4

.PHONY: antenna-gds-site antenna-gds-top antenna-gds-bad
antenna-gds-site: $(SITE)/final.gds
	$(ANTENNA_GDS) -rd input=$< -rd topcell=mstg_site -rd report=$(SITE)/antenna_gds.lyrdb | tee $(SITE)/antenna_gds.log

antenna-gds-top: $(TOP)/final.gds
	$(ANTENNA_GDS) -rd input=$< -rd topcell=mstg_top -rd report=$(TOP)/antenna_gds.lyrdb | tee $(TOP)/antenna_gds.log

# What the installed check_antennas reads of a macro pin's antenna values,
# on a two-pin case (tests/antenna_tool_probe.sh); a probe of the tool for
# the pending row antenna_gds_top, run again when the tool changes.
.PHONY: antenna-tool-probe
antenna-tool-probe:
	sh tests/antenna_tool_probe.sh $(BUILD_DIR)/antenna_tool

# The check must fail the drawn cases of tests/cases/antenna_bad_gds.py (a
# gate on a long met3 wire, a diode joined only on met4 above it, a diode too
# small for its wire) with their ratios, pass the good ones, and stop on
# inputs that it cannot judge.
antenna-gds-bad:
	@mkdir -p $(BUILD_DIR)/antenna_gds_cases
	python3 tests/antenna_gds.py --folder $(BUILD_DIR)/antenna_gds_cases --threads 2 | tee $(BUILD_DIR)/antenna_gds_cases/run.log

# ============================================================================
# Scan shift simulation
# ============================================================================

SITE_NETLIST ?= $(SITE)/final.v
TOP_NETLIST  ?= $(TOP)/final.v
SCAN_SIM     := $(BUILD_DIR)/scan_sim
SCAN_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
SCAN_SHIFT   := python3 scripts/scan_shift.py --threads $(SCAN_THREADS)

.PHONY: scan-sim scan-sim-bad

# Every chain of both levels flushed; the top's netlist instantiates the
# site, so its run reads the site's netlist too.
scan-sim: $(SITE_NETLIST) $(TOP_NETLIST) $(SITE)/scan_chains.txt $(TOP)/scan_chains.txt
	@mkdir -p $(SCAN_SIM)
	$(SCAN_SHIFT) --level mstg_site --chains $(SITE)/scan_chains.txt --work $(SCAN_SIM)/mstg_site \
	  $(SITE_NETLIST) | tee $(SCAN_SIM)/mstg_site.log
	$(SCAN_SHIFT) --level mstg_top --chains $(TOP)/scan_chains.txt --work $(SCAN_SIM)/mstg_top \
	  $(TOP_NETLIST) $(SITE_NETLIST) | tee $(SCAN_SIM)/mstg_top.log

# The site netlist with one flop cut out of the chain in
# tests/cases/bad_scan.expect must fail on that chain alone.
scan-sim-bad: $(SITE_NETLIST) $(SITE)/scan_chains.txt
	@mkdir -p $(SCAN_SIM)
	python3 tests/cases/bad_scan.py $(SITE_NETLIST) $$(cat tests/cases/bad_scan.expect) $(SCAN_SIM)/bad_site.v
	! $(SCAN_SHIFT) --level mstg_site --chains $(SITE)/scan_chains.txt --work $(SCAN_SIM)/bad_site \
	  $(SCAN_SIM)/bad_site.v > $(SCAN_SIM)/bad_site.log
	@expected="FAIL chain $$(cat tests/cases/bad_scan.expect)"; \
	  failed=$$(grep '^FAIL chain' $(SCAN_SIM)/bad_site.log | cut -d: -f1 || true); \
	  [ "$$failed" = "$$expected" ] || { echo "scan shift failed on '$$failed', expected '$$expected'"; exit 1; }; \
	  echo "rejected: $$expected"

# ============================================================================
# Four-state reset check, outside CI
# ============================================================================

XCHECK       := $(BUILD_DIR)/xcheck
XCHECK_BAD   := $(XCHECK)/bad
XCHECK_SIM   := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
XCHECK_CELLS := $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
XCHECK_SRAMS := $(foreach master,$(SRAM_MASTERS),$(XCHECK)/kit/$(master).v)

.PHONY: xcheck xcheck-bad

# Icarus cannot read the RTL, so the check runs on the synthesized netlists,
# where every flop starts unknown. The kit's SRAM models use their memory
# before declaring it, which Icarus rejects, so the copies declare it first.
$(XCHECK)/kit/%.v: $(KIT_REF)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(XCHECK)/kit
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
	  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@
	grep -q 'parameter VERBOSE = 0' $@
	test $$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@) = 1

xcheck: $(SITE)/1_synth.v $(TOP)/1_synth.v $(XCHECK_SRAMS)
	@mkdir -p $(XCHECK)
	$(XCHECK_SIM) -s reset_xcheck_site_tb -o $(XCHECK)/site.vvp tests/reset_xcheck_site_tb.sv \
	  $(SITE)/1_synth.v $(XCHECK_CELLS)
	vvp -n $(XCHECK)/site.vvp | tee $(XCHECK)/site.log | grep '^XCHECK'
	$(XCHECK_SIM) -s reset_xcheck_top_tb -o $(XCHECK)/top.vvp tests/reset_xcheck_top_tb.sv \
	  $(TOP)/1_synth.v $(SITE)/1_synth.v $(XCHECK_SRAMS) $(XCHECK_CELLS)
	vvp -n $(XCHECK)/top.vvp | tee $(XCHECK)/top.log | grep '^XCHECK'
	grep -q '^XCHECK PASS$$' $(XCHECK)/site.log
	grep -q '^XCHECK PASS$$' $(XCHECK)/top.log

# The check must fail on a site synthesized without the CMP_LATENCY reset and
# on a top netlist with one skid count flop unreset, and name the outputs that
# each case lists.
xcheck-bad: $(SITE)/1_synth.v $(TOP)/1_synth.v $(XCHECK_SRAMS) $(SRAM_LIBS)
	@mkdir -p $(XCHECK_BAD)/mstg_site
	patch -s -o - rtl/site/mstg_site_cfg.sv tests/cases/xcheck_site_no_reset.patch > $(XCHECK_BAD)/mstg_site_cfg.sv
	ln -sfn $(abspath $(LIB)) $(XCHECK_BAD)/lib
	LEVEL=mstg_site RTL_FILES="$(patsubst rtl/site/mstg_site_cfg.sv,$(XCHECK_BAD)/mstg_site_cfg.sv,$(SITE_RTL))" \
	  BUILD_DIR=$(XCHECK_BAD) $(YOSYS) flow/synth.tcl > $(XCHECK_BAD)/synth_site.log
	$(XCHECK_SIM) -s reset_xcheck_site_tb -o $(XCHECK_BAD)/site.vvp tests/reset_xcheck_site_tb.sv \
	  $(XCHECK_BAD)/mstg_site/1_synth.v $(XCHECK_CELLS)
	! vvp -n $(XCHECK_BAD)/site.vvp > $(XCHECK_BAD)/site.log
	sed -f tests/cases/xcheck_top_no_reset.sed $(TOP)/1_synth.v > $(XCHECK_BAD)/mstg_top.v
	! cmp -s $(TOP)/1_synth.v $(XCHECK_BAD)/mstg_top.v
	$(XCHECK_SIM) -s reset_xcheck_top_tb -o $(XCHECK_BAD)/top.vvp tests/reset_xcheck_top_tb.sv \
	  $(XCHECK_BAD)/mstg_top.v $(SITE)/1_synth.v $(XCHECK_SRAMS) $(XCHECK_CELLS)
	! vvp -n $(XCHECK_BAD)/top.vvp > $(XCHECK_BAD)/top.log
	@for level in site top; do \
	  grep -q '^XCHECK FAIL$$' $(XCHECK_BAD)/$$level.log || { echo "xcheck gave no FAIL on the faulty $$level"; exit 1; }; \
	  for name in $$(cat tests/cases/xcheck_$${level}_no_reset.expect); do \
	    grep -q "^XCHECK unknown $$name " $(XCHECK_BAD)/$$level.log || { echo "xcheck missed $$name on the faulty $$level"; exit 1; }; \
	    echo "rejected: $$level $$name"; \
	  done; \
	done

# ============================================================================
# Project targets on the final layouts
# ============================================================================

# Flat timing, tap spread, insertion, skew, hold-buffer area and utilization,
# which the sign-off command does not measure. The netlists and SPEF are the
# ones that a full sign-off run extracts at each level.
TARGETS_OUT     ?= $(BUILD_DIR)/targets
SITE_LAYOUT     ?= $(BUILD_DIR)/signoff/mstg_site
TOP_LAYOUT      ?= $(BUILD_DIR)/signoff/mstg_top
SITE_VIEWS      ?= $(SITE)
SITE_DB         ?= $(SITE)/final.odb
TOP_DB          ?= $(TOP)/final.odb
SITE_SYNTH_STAT ?= $(SITE)/1_synth_stat.rpt
STA             := sta -no_init -no_splash -threads $(THREADS) -exit
SPEF_CORNERS    := ss_100C_1v60 ff_n40C_1v95
CASES_OUT       := $(TARGETS_OUT)/cases
LATE_TOP        := $(CASES_OUT)/late_site_clock/mstg_top
SLOW_TOP        := $(CASES_OUT)/slow_site_input/mstg_top
HOLD_SITE_DB    := $(CASES_OUT)/extra_hold_buffers.odb
TARGETS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: targets targets-timing targets-area targets-bad site-budgets site-budgets-bad check-htree check-htree-bad

# Every check runs, and the target fails after the last one if any missed.
targets:
	@status=0; \
	$(TARGETS_MAKE) targets-timing || status=1; \
	$(TARGETS_MAKE) targets-area || status=1; \
	exit $$status

# Each corner: the flat view, then its boundary paths timed by the top alone,
# then the clock targets of the flat view.
targets-timing:
	@mkdir -p $(TARGETS_OUT)
	@failed=0; \
	for corner in ss ff; do \
	  export CORNER=$$corner SITE_LAYOUT=$(SITE_LAYOUT) TOP_LAYOUT=$(TOP_LAYOUT) SITE_VIEWS=$(SITE_VIEWS) OUT_DIR=$(TARGETS_OUT); \
	  VIEW=flat $(STA) tests/flat_timing.tcl > $(TARGETS_OUT)/flat_timing_$$corner.log 2>&1 || failed=1; \
	  VIEW=top $(STA) tests/flat_timing.tcl > $(TARGETS_OUT)/boundary_top_$$corner.log 2>&1 || failed=1; \
	  VIEW=flat $(STA) tests/clock_targets.tcl > $(TARGETS_OUT)/clock_targets_$$corner.log 2>&1 || failed=1; \
	done; \
	grep -h -E '^(PASS|FAIL) |: (PASS|FAIL), |^Error' $(TARGETS_OUT)/flat_timing_*.log \
	  $(TARGETS_OUT)/boundary_top_*.log $(TARGETS_OUT)/clock_targets_*.log; \
	exit $$failed

# Each site's port budgets in the site SDC against its placement in the
# flat view, in each mode at each corner
site-budgets:
	@mkdir -p $(TARGETS_OUT)
	@failed=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    export MODE=$$mode CORNER=$$corner SITE_LAYOUT=$(SITE_LAYOUT) TOP_LAYOUT=$(TOP_LAYOUT) SITE_VIEWS=$(SITE_VIEWS) OUT_DIR=$(TARGETS_OUT); \
	    VIEW=flat $(STA) tests/site_budgets_flat.tcl > $(TARGETS_OUT)/site_budgets_$${mode}_$$corner.log 2>&1 || failed=1; \
	  done; \
	done; \
	grep -h -E '^(PASS|FAIL) |: (PASS|FAIL), |^Error' $(TARGETS_OUT)/site_budgets_func_*.log $(TARGETS_OUT)/site_budgets_shift_*.log; \
	exit $$failed

targets-area:
	@mkdir -p $(TARGETS_OUT)
	@failed=0; \
	SITE_DB=$(SITE_DB) TOP_DB=$(TOP_DB) SITE_SYNTH_STAT=$(SITE_SYNTH_STAT) OUT_DIR=$(TARGETS_OUT) \
	  $(OPENROAD) tests/cell_area.tcl > $(TARGETS_OUT)/cell_area.log 2>&1 || failed=1; \
	grep -h -E '^(PASS|FAIL) |: (PASS|FAIL), |^Error|ERROR' $(TARGETS_OUT)/cell_area.log; \
	exit $$failed

# The checks must reject the faulty inputs that tests/cases makes from the
# final layouts, each with the misses that its .expect file lists: a
# resistive via at u_site2's clock pin in the top's SPEF, and a site database
# with a hold buffer beside every flop.
targets-bad:
	@mkdir -p $(LATE_TOP)/layout $(LATE_TOP)/parasitics
	ln -sf $(abspath $(TOP_LAYOUT))/layout/final.v $(LATE_TOP)/layout/final.v
	for corner in $(SPEF_CORNERS); do \
	  tclsh tests/cases/late_site_clock.tcl $(TOP_LAYOUT)/parasitics/$$corner.spef $(LATE_TOP)/parasitics/$$corner.spef; \
	done
	DB=$(SITE_DB) OUT=$(HOLD_SITE_DB) $(OPENROAD) tests/cases/extra_hold_buffers.tcl > $(CASES_OUT)/extra_hold_buffers.log
	! $(TARGETS_MAKE) targets-timing TARGETS_OUT=$(CASES_OUT)/late_site_clock TOP_LAYOUT=$(LATE_TOP)
	! $(TARGETS_MAKE) targets-area TARGETS_OUT=$(CASES_OUT)/extra_hold_buffers SITE_DB=$(HOLD_SITE_DB)
	@for case in late_site_clock extra_hold_buffers; do \
	  while read -r logs pattern; do \
	    for log in $(CASES_OUT)/$$case/$$logs; do \
	      grep -q -E -e "$$pattern" $$log || { echo "$$log: no line matches $$pattern"; exit 1; }; \
	      echo "rejected: $$case, $$(basename $$log): $$pattern"; \
	    done; \
	  done < tests/cases/$$case.expect; \
	done

# The budget check must reject the top's SPEF with a resistive via at
# u_site2's cfg_we pin and keep the other placements' same budget, as the
# .expect file lists.
site-budgets-bad:
	@mkdir -p $(SLOW_TOP)/layout $(SLOW_TOP)/parasitics
	ln -sf $(abspath $(TOP_LAYOUT))/layout/final.v $(SLOW_TOP)/layout/final.v
	for corner in $(SPEF_CORNERS); do \
	  tclsh tests/cases/slow_site_input.tcl $(TOP_LAYOUT)/parasitics/$$corner.spef $(SLOW_TOP)/parasitics/$$corner.spef; \
	done
	! $(TARGETS_MAKE) site-budgets TARGETS_OUT=$(CASES_OUT)/slow_site_input TOP_LAYOUT=$(SLOW_TOP)
	@while read -r logs pattern; do \
	  for log in $(CASES_OUT)/slow_site_input/$$logs; do \
	    grep -q -E -e "$$pattern" $$log || { echo "$$log: no line matches $$pattern"; exit 1; }; \
	    echo "matched: slow_site_input, $$(basename $$log): $$pattern"; \
	  done; \
	done < tests/cases/slow_site_input.expect

# The H-tree nets' drawn wiring in the top's final DEF, and a copy with the
# trunk moved to met3, which the check must reject
HTREE_DEF ?= $(TOP)/final.def

check-htree:
	python3 tests/htree_layers.py $(HTREE_DEF)

check-htree-bad:
	@mkdir -p $(CASES_OUT)
	python3 tests/cases/htree_on_met3.py $(HTREE_DEF) $(CASES_OUT)/htree_on_met3.def
	! python3 tests/htree_layers.py $(CASES_OUT)/htree_on_met3.def > $(CASES_OUT)/htree_on_met3.log
	grep -q "^FAIL htree:clk_htree_trunk.*on met3" $(CASES_OUT)/htree_on_met3.log
	@echo "rejected: htree_on_met3, trunk on met3"

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

# Both levels to GDS, the sign-off command on each, then the project's own
# checks on the layouts that it extracted. Every step runs, and the target
# fails at the end if any of them failed. SIGNOFF_ARGS goes to both sign-off
# runs (--record for a recorded run).
signoff: site top
	@status=0; \
	signoff run signoff/mstg_site.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_site $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mstg_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_top $(SIGNOFF_ARGS) || status=1; \
	for target in scan-sim scan-sim-bad xcheck xcheck-bad access-bad fail-reset-bad antenna-gds-site antenna-gds-top antenna-gds-bad pin-joins-bad targets targets-bad site-budgets site-budgets-bad \
	              check-htree check-htree-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# Layout pictures (doc/images, committed; made by this target)
# ============================================================================

.PHONY: pictures
pictures: $(SITE)/final.odb $(TOP)/final.odb
	@mkdir -p doc/images
	LEVEL=mstg_site DB=$(SITE)/final.odb BOXES=$(SITE)/picture.boxes $(OPENROAD) flow/picture.tcl > $(SITE)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SITE)/picture.boxes -rd png=doc/images/mstg_site_final.png
	LEVEL=mstg_top DB=$(TOP)/final.odb BOXES=$(TOP)/picture.boxes $(OPENROAD) flow/picture.tcl > $(TOP)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP)/picture.boxes -rd png=doc/images/mstg_top_final.png -rd width=1200

include flow/handoff.mk
