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

.PHONY: all site top ci check-floorplan check-floorplan-top check-floorplan-bad check-floorplan-bad-top pin-order check-pin-order clean-site clean-top FORCE
all: site top

# ============================================================================
# Entry points
# ============================================================================

site: $(SITE)/5_timing.rpt $(SITE)/mstg_site.lef
top: $(TOP)/5_timing.rpt $(TOP)/6_groute.rpt

# CI: bench and mutants at both levels, the site through placement with its
# views, the early sign-off of both levels, the pin order against its table,
# and the floorplan check, also seen to reject a faulty floorplan
ci: ci-signoff check-pin-order check-floorplan check-floorplan-bad ci-early

check-floorplan: $(SITE)/4_global.odb
	LEVEL=mstg_site DB=$< $(OPENROAD) tests/check_floorplan.tcl | tee $(SITE)/check_floorplan.log

check-floorplan-top: $(TOP)/5_placed.odb
	LEVEL=mstg_top DB=$< $(OPENROAD) tests/check_floorplan.tcl | tee $(TOP)/check_floorplan.log

# The check must reject the placed site with the faults that tests/cases
# puts into it, each under its own check.
check-floorplan-bad: $(SITE)/4_global.odb
	LEVEL=mstg_site DB=$< OUT=$(SITE)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl > $(SITE)/bad_floorplan.log
	! LEVEL=mstg_site DB=$(SITE)/bad_floorplan.odb $(OPENROAD) tests/check_floorplan.tcl > $(SITE)/check_bad.log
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

# ============================================================================
# Site partition
# ============================================================================

$(SITE)/1_synth.key: FORCE $(SITE_RTL) $(SRAM_LIBS) flow/synth.tcl flow/mstg_site.tcl $(PLATFORM)
	@mkdir -p $(SITE)
	@$(KEY) $@ RTL="$(SITE_RTL)" -- $^

$(SITE)/1_synth.v: $(SITE)/1_synth.key
	LEVEL=mstg_site RTL_FILES="$(SITE_RTL)" $(YOSYS) flow/synth.tcl > $(SITE)/1_synth.log
	@grep -E 'Number of cells|Chip area' $(SITE)/1_synth_stat.rpt | tail -2

$(SITE)/2_floorplan.key: FORCE $(SITE)/1_synth.v flow/floorplan_site.tcl flow/pins.tcl flow/mstg_site.tcl $(PLATFORM) $(PIN_ORDER)
	@$(KEY) $@ -- $^

$(SITE)/2_floorplan.odb: $(SITE)/2_floorplan.key
	LEVEL=mstg_site $(OPENROAD) flow/floorplan_site.tcl > $(SITE)/2_floorplan.log

$(SITE)/3_pdn.key: FORCE $(SITE)/2_floorplan.odb flow/pdn_site.tcl flow/mstg_site.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(SITE)/3_pdn.odb: $(SITE)/3_pdn.key
	LEVEL=mstg_site $(OPENROAD) flow/pdn_site.tcl > $(SITE)/3_pdn.log

$(SITE)/4_global.key: FORCE $(SITE)/3_pdn.odb flow/place.tcl flow/mstg_site.tcl $(PLATFORM) $(SITE_SDC)
	@$(KEY) $@ -- $^

$(SITE)/4_global.odb: $(SITE)/4_global.key
	LEVEL=mstg_site $(OPENROAD) flow/place.tcl > $(SITE)/4_global.log

$(SITE)/5_placed.key: FORCE $(SITE)/4_global.odb flow/resize.tcl flow/mstg_site.tcl $(PLATFORM) $(SITE_SDC)
	@$(KEY) $@ -- $^

$(SITE)/5_placed.odb: $(SITE)/5_placed.key
	LEVEL=mstg_site $(OPENROAD) flow/resize.tcl > $(SITE)/5_placed.log

$(SITE)/5_timing.rpt: $(SITE)/5_placed.odb flow/timing.tcl $(SITE_SDC)
	for mode in func shift; do LEVEL=mstg_site MODE=$$mode $(OPENROAD) flow/timing.tcl > $(SITE)/5_timing_$$mode.log; done
	cat $(SITE)/5_timing_func.summary $(SITE)/5_timing_shift.summary > $@

# One session for each corner's timing view; the slow one also writes the LEF.
$(SITE)/mstg_site.lef: $(SITE)/5_placed.odb flow/abstract.tcl $(SITE_SDC)
	for view in ss tt ff; do LEVEL=mstg_site VIEW=$$view $(OPENROAD) flow/abstract.tcl > $(SITE)/abstract_$$view.log; done

$(SITE)/mstg_site_ss.lib: $(SITE)/mstg_site.lef

# ============================================================================
# Top level
# ============================================================================

$(TOP)/1_synth.key: FORCE $(TOP_RTL) $(SRAM_LIBS) flow/synth.tcl flow/mstg_top.tcl $(PLATFORM)
	@mkdir -p $(TOP)
	@$(KEY) $@ RTL="$(TOP_RTL)" -- $^

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	LEVEL=mstg_top RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/synth.tcl > $(TOP)/1_synth.log
	@grep -E 'Number of cells|Chip area' $(TOP)/1_synth_stat.rpt | tail -2

$(TOP)/2_floorplan.key: FORCE $(TOP)/1_synth.v $(SITE)/mstg_site.lef flow/floorplan_top.tcl flow/pins.tcl flow/mstg_top.tcl $(PLATFORM) $(PIN_ORDER)
	@$(KEY) $@ -- $^

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key
	LEVEL=mstg_top $(OPENROAD) flow/floorplan_top.tcl > $(TOP)/2_floorplan.log

$(TOP)/3_pdn.key: FORCE $(TOP)/2_floorplan.odb flow/pdn_top.tcl flow/mstg_top.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.key
	LEVEL=mstg_top $(OPENROAD) flow/pdn_top.tcl > $(TOP)/3_pdn.log

$(TOP)/4_global.key: FORCE $(TOP)/3_pdn.odb $(SITE)/mstg_site_ss.lib flow/place.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_SDC)
	@$(KEY) $@ -- $^

$(TOP)/4_global.odb: $(TOP)/4_global.key
	LEVEL=mstg_top $(OPENROAD) flow/place.tcl > $(TOP)/4_global.log

$(TOP)/5_placed.key: FORCE $(TOP)/4_global.odb flow/resize.tcl flow/mstg_top.tcl $(PLATFORM) $(TOP_SDC)
	@$(KEY) $@ -- $^

$(TOP)/5_placed.odb: $(TOP)/5_placed.key
	LEVEL=mstg_top $(OPENROAD) flow/resize.tcl > $(TOP)/5_placed.log

$(TOP)/5_timing.rpt: $(TOP)/5_placed.odb flow/timing.tcl $(TOP_SDC)
	for mode in func shift; do LEVEL=mstg_top MODE=$$mode $(OPENROAD) flow/timing.tcl > $(TOP)/5_timing_$$mode.log; done
	cat $(TOP)/5_timing_func.summary $(TOP)/5_timing_shift.summary > $@

$(TOP)/6_groute.key: FORCE $(TOP)/5_placed.odb flow/groute.tcl flow/mstg_top.tcl $(PLATFORM)
	@$(KEY) $@ -- $^

$(TOP)/6_groute.rpt: $(TOP)/6_groute.key
	LEVEL=mstg_top $(OPENROAD) flow/groute.tcl > $(TOP)/6_groute.log
	sed -n '/Final congestion report/,/^Total /p' $(TOP)/6_groute.log > $@
	cat $(TOP)/6_groute_channels.rpt >> $@
	grep -q '^Total ' $@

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

.PHONY: ci-signoff ci-early bench-long

# Each run gets its own folder, since a run empties the one it writes.
ci-signoff:
	signoff run signoff/mstg_site.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_site.ci
	signoff run signoff/mstg_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_top.ci

# The site on its placed database, the top on its synthesized netlist, with
# the site's abstract and timing views written from that placement.
ci-early: $(SITE)/4_global.odb $(SITE)/mstg_site.lef $(TOP)/1_synth.v
	signoff run signoff/mstg_site.toml --early $(SITE)/4_global.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_site.early
	signoff run signoff/mstg_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mstg_top.early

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


# ============================================================================
# Layout pictures (doc/images, committed; made by this target)
# ============================================================================

.PHONY: pictures
pictures: $(SITE)/5_placed.odb $(TOP)/5_placed.odb
	@mkdir -p doc/images
	LEVEL=mstg_site DB=$(SITE)/5_placed.odb BOXES=$(SITE)/picture.boxes $(OPENROAD) flow/picture.tcl > $(SITE)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SITE)/picture.boxes -rd png=doc/images/mstg_site_placed.png
	LEVEL=mstg_top DB=$(TOP)/5_placed.odb BOXES=$(TOP)/picture.boxes $(OPENROAD) flow/picture.tcl > $(TOP)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP)/picture.boxes -rd png=doc/images/mstg_top_placed.png -rd width=1200
