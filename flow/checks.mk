# ---------------------------------------------------------------------------
# checks.mk : the project's own checks of the built layouts
# ---------------------------------------------------------------------------

# LEVEL picks the layout of the clock-layer and cell checks: bank, bank-eco
# (the bank after its ECO stage) or top. Flat timing and clock insertion
# always take the top with its four banks.
LEVEL       ?= bank
CHECK_STAGE ?= 6_final
CHECK_START ?= 2_floorplan
CHECK_JOBS  ?= 4
CHECKS_OUT  := $(abspath $(BUILD))/checks

CHECK_RESULTS = $(or $(if $(filter bank,$(LEVEL)),$(BANK_RESULTS)),$(if $(filter bank-eco,$(LEVEL)),$(BANK_FINAL)),\
                    $(if $(filter top,$(LEVEL)),$(TOP_RESULTS)),$(error LEVEL is bank, bank-eco or top, not $(LEVEL)))

# The ECO stage starts from the routed bank, so its cells are counted from
# the bank's own floorplan
CHECK_START_RESULTS = $(if $(filter bank-eco,$(LEVEL)),$(BANK_RESULTS),$(CHECK_RESULTS))

FLAT_DESIGN = --top $(TOP_RESULTS)/$(CHECK_STAGE).v $(TOP_RESULTS)/$(CHECK_STAGE).spef \
              --bank $(BANK_FINAL)/$(CHECK_STAGE).v $(BANK_FINAL)/$(CHECK_STAGE).spef

.PHONY: check-flat-timing check-bank-views check-clocks check-clock-insertion check-clock-layers check-cells aged-report

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Every mode at both corners, one OpenSTA session each
check-flat-timing:
	python3 scripts/flat_timing.py $(FLAT_DESIGN) --jobs $(CHECK_JOBS) --out $(CHECKS_OUT)/flat_timing

# The bank's slow and fast views against its flat timing, pin by pin, at
# pairs of transitions on its data pins and clk up to the grade's limits
check-bank-views:
	python3 scripts/view_probe.py --netlist $(BANK_FINAL)/$(CHECK_STAGE).v --spef $(BANK_FINAL)/$(CHECK_STAGE).spef \
	    --view-slow $(BANK_ABSTRACT)/iwt_bank_slow.lib --view-fast $(BANK_ABSTRACT)/iwt_bank_fast.lib \
	    --jobs $(CHECK_JOBS) --out $(CHECKS_OUT)/bank_views

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

check-clocks: check-clock-insertion check-clock-layers

check-clock-insertion:
	python3 scripts/check_clocks.py insertion $(FLAT_DESIGN) --jobs $(CHECK_JOBS) --out $(CHECKS_OUT)/clocks

check-clock-layers:
	python3 scripts/check_clocks.py layers $(CHECK_RESULTS)/$(CHECK_STAGE).odb

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

check-cells:
	python3 scripts/check_cells.py $(CHECK_RESULTS)/$(CHECK_STAGE).odb --start $(CHECK_START_RESULTS)/$(CHECK_START).odb

# ---------------------------------------------------------------------------
# Aged report
# ---------------------------------------------------------------------------

# Worst slack of each level and flat in the aged modes, and each level's
# clock nets below their layers. The report fails only on a figure that it
# cannot read, because sign-off, check-flat-timing and check-clock-layers
# hold those figures to their limits. FLOW_RUN names the run in the report.
FLOW_RUN ?=

aged-report:
	python3 scripts/aged_report.py $(FLAT_DESIGN) --bank-odb $(BANK_FINAL)/$(CHECK_STAGE).odb \
	    --top-odb $(TOP_RESULTS)/$(CHECK_STAGE).odb --bank-view $(TOP_LIBS) \
	    --jobs $(CHECK_JOBS) --run '$(FLOW_RUN)' --out $(CHECKS_OUT)/aged
