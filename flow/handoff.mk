# ----------------------------------------------------------------------------
# handoff.mk: hand-off views of both levels
# ----------------------------------------------------------------------------

HANDOFF         ?= $(BUILD_DIR)/handoff
HANDOFF_CHECK   ?= $(HANDOFF)_check
HANDOFF_BAD     ?= $(HANDOFF)_bad
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_FILES   :=
HANDOFF_JOBS    := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
CHECK_HANDOFF   := python3 tests/check_handoff.py --build-dir $(BUILD_DIR) --jobs $(HANDOFF_JOBS)

.PHONY: handoff check-handoff check-handoff-bad

# $(1): hand-off file, $(2): the built file it copies
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ============================================================================
# Built files that other rules write alongside
# ============================================================================

$(SITE)/final.v $(SITE)/final_pg.v: $(SITE)/final.odb
$(TOP)/final.v $(TOP)/final_pg.v: $(TOP)/final.odb
$(TOP)/6_cts_taps.rpt: $(TOP)/6_cts.odb

# ============================================================================
# Abstract, timing views and layout
# ============================================================================

$(eval $(call handoff_copy,$(HANDOFF)/abstract/mstg_site.lef,$(SITE)/mstg_site.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/timing/mstg_site_$(corner).lib,$(SITE)/mstg_site_$(corner).lib)))
$(eval $(call handoff_copy,$(HANDOFF)/layout/mstg_top.gds,$(TOP)/final.gds))

# ============================================================================
# Netlists, parasitics and constraints of both levels
# ============================================================================

$(foreach level,mstg_site mstg_top,$(eval $(call handoff_copy,$(HANDOFF)/netlist/$(level).v,$(BUILD_DIR)/$(level)/final.v)))
$(foreach level,mstg_site mstg_top,$(eval $(call handoff_copy,$(HANDOFF)/netlist/$(level)_pg.v,$(BUILD_DIR)/$(level)/final_pg.v)))
$(foreach level,mstg_site mstg_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/parasitics/$(level)_$(corner).spef,$(BUILD_DIR)/$(level)/final_$(corner).spef))))

# Each mode's SDC sources the level's shared file from its own folder.
$(foreach name,$(foreach level,mstg_site mstg_top,$(level) $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode))),$(eval $(call handoff_copy,$(HANDOFF)/constraints/$(name).sdc,constraints/$(name).sdc)))

# ============================================================================
# Site port budgets
# ============================================================================

BUDGET_DUMPS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SITE)/budgets_$(mode)_$(corner).txt))

$(SITE)/mstg_site_budgets.md: $(SITE)/final.v $(foreach corner,$(HANDOFF_CORNERS),$(SITE)/final_$(corner).spef) \
  $(SITE_SDC) signoff/mstg_site.toml scripts/site_budgets.tcl scripts/site_budgets.py
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  MODE=$$mode CORNER=$$corner NETLIST=$(SITE)/final.v SPEF=$(SITE)/final_$$corner.spef OUT=$(SITE)/budgets_$${mode}_$$corner.txt \
	    $(OPENROAD) scripts/site_budgets.tcl > $(SITE)/budgets_$${mode}_$$corner.log; \
	done; done
	python3 scripts/site_budgets.py signoff/mstg_site.toml $(BUDGET_DUMPS) --out $@

$(eval $(call handoff_copy,$(HANDOFF)/budgets/mstg_site_budgets.md,$(SITE)/mstg_site_budgets.md))

# ============================================================================
# Top clock tree
# ============================================================================

$(eval $(call handoff_copy,$(HANDOFF)/clock/htree.tcl,flow/htree.tcl))
$(eval $(call handoff_copy,$(HANDOFF)/clock/mstg_top_taps.rpt,$(TOP)/6_cts_taps.rpt))

# ============================================================================
# Flat timing and clock targets
# ============================================================================

FLAT_REPORTS := $(foreach corner,ss ff,$(foreach report,flat_timing boundary_top clock_targets,$(TARGETS_OUT)/$(report)_$(corner).rpt))
FLAT_INPUTS  := $(foreach level,$(SITE_LAYOUT) $(TOP_LAYOUT),$(level)/layout/final.v $(foreach corner,$(SPEF_CORNERS),$(level)/parasitics/$(corner).spef)) \
                $(SITE_VIEWS)/mstg_site_ss.lib $(SITE_VIEWS)/mstg_site_ff.lib tests/flat_design.tcl tests/flat_timing.tcl tests/clock_targets.tcl

# The reports are handed off whether the targets are met or not, so a miss
# in the run is no error here. A report that the run did not write afresh is.
$(FLAT_REPORTS) &: $(FLAT_INPUTS)
	-$(TARGETS_MAKE) targets-timing
	@for report in $(FLAT_REPORTS); do \
	  for input in $^; do [ $$report -nt $$input ] || { echo "$$report is older than $$input"; exit 1; }; done; \
	done

$(foreach report,$(FLAT_REPORTS),$(eval $(call handoff_copy,$(HANDOFF)/flat_timing/$(notdir $(report)),$(report))))

# ============================================================================
# Entry points
# ============================================================================

handoff: $(HANDOFF_FILES)

# Nothing is built here: the check reads whatever the hand-off folder holds.
check-handoff:
	$(CHECK_HANDOFF) --work $(HANDOFF_CHECK) $(HANDOFF)

# A copy of the hand-off with the abstract and one SPEF cut short must fail
# on both views.
check-handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_BAD)/
	for view in abstract/mstg_site.lef parasitics/mstg_site_tt.spef; do \
	  rm $(HANDOFF_BAD)/$$view; \
	  head -c $$(( $$(stat -c %s $(HANDOFF)/$$view) / 2 )) $(HANDOFF)/$$view > $(HANDOFF_BAD)/$$view; \
	done
	! $(CHECK_HANDOFF) --work $(HANDOFF_BAD)_check $(HANDOFF_BAD) > $(HANDOFF_BAD)_check.log
	@for view in abstract parasitics; do \
	  grep -q "^FAIL $$view:" $(HANDOFF_BAD)_check.log || { echo "check_handoff missed the damaged $$view"; exit 1; }; \
	  echo "rejected: $$view"; \
	done
