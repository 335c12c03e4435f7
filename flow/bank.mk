# ---------------------------------------------------------------------------
# bank.mk : bank partition flow from synthesis through placement
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

BANK_CONFIG  := $(CURDIR)/flow/iwt_bank/config.mk
BANK_WORK    := $(abspath $(BUILD))/flow-bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/iwt_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/iwt_bank/base

# One job inside the flow's own make, whatever -j the caller gives, because
# its stage targets depend on each other only through files
BANK_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) NUM_CORES=$(THREADS)

BANK_SETUP := $(BANK_CONFIG) $(wildcard flow/common/*.mk)
BANK_LIBRARY := flow/common/setup.tcl flow/common/routing.tcl constraints/grade.sdc
BANK_SDC   := constraints/iwt_bank.sdc constraints/modes.sdc constraints/grade.sdc
BANK_RTL_FILES := $(addprefix rtl/,iwt_pkg.sv iwt_clock_gate.sv) $(wildcard rtl/iwt_bank*.sv rtl/iwt_sram_*.sv)

include $(dir $(lastword $(MAKEFILE_LIST)))common/stamp.mk

.PHONY: flow-bank grade grade-check bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final \
        bank-gds bank-timing bank-check bank-early bank-clean

flow-bank: bank-place bank-timing bank-check

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------

grade:
	python3 flow/common/grade.py

grade-check:
	python3 flow/common/grade.py --check

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

bank-synth: $(BANK_RESULTS)/1_synth.odb

$(eval $(call content_stamp,bank-synth,$(BANK_RTL_FILES) $(BANK_SETUP)))
$(BANK_RESULTS)/1_2_yosys.v: $(STAMPS)/bank-synth.sha
	$(BANK_ORFS) do-yosys-canonicalize do-yosys

# A changed SDC restarts from the netlist, not from synthesis
$(eval $(call content_stamp,bank-sdc,$(BANK_SDC)))
$(BANK_RESULTS)/1_2_yosys.sdc: $(BANK_RESULTS)/1_2_yosys.v $(STAMPS)/bank-sdc.sha
	cp constraints/iwt_bank.sdc $@

$(BANK_RESULTS)/1_synth.odb: $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth

# ---------------------------------------------------------------------------
# Floorplan, macros and pins, taps, power grid
# ---------------------------------------------------------------------------

bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb

$(eval $(call content_stamp,bank-floorplan,flow/iwt_bank/floorplan.tcl flow/common/scan_swap.tcl $(BANK_LIBRARY)))
$(BANK_RESULTS)/2_1_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(STAMPS)/bank-floorplan.sha
	$(BANK_ORFS) do-2_1_floorplan

$(BANK_RESULTS)/2_2_floorplan_macro.odb: $(BANK_RESULTS)/2_1_floorplan.odb
	$(BANK_ORFS) do-2_2_floorplan_macro

$(BANK_RESULTS)/2_3_floorplan_tapcell.odb: $(BANK_RESULTS)/2_2_floorplan_macro.odb
	$(BANK_ORFS) do-2_3_floorplan_tapcell

$(eval $(call content_stamp,bank-pdn,flow/iwt_bank/pdn.tcl flow/common/check_supply.tcl))
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/bank-pdn.sha
	$(BANK_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

bank-place: $(BANK_RESULTS)/3_place.odb

$(eval $(call content_stamp,bank-place,flow/common/scan_stitch.tcl flow/iwt_bank/density.tcl flow/iwt_bank/undensity.tcl))
# The ingress-corner blockage steers global placement only
$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb $(STAMPS)/bank-place.sha
	$(BANK_ORFS) PRE_DETAIL_PLACE_TCL=$(CURDIR)/flow/iwt_bank/undensity.tcl do-place

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

bank-cts: $(BANK_RESULTS)/4_cts.odb

include flow/iwt_bank/hold.mk
$(eval $(call content_stamp,bank-cts,flow/iwt_bank/clock.tcl flow/iwt_bank/tree.tcl flow/iwt_bank/clock_repair.tcl flow/common/post_cts.tcl flow/common/hold_cells.tcl flow/common/scan_exceptions.tcl flow/common/setup.tcl flow/iwt_bank/hold.mk))
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(STAMPS)/bank-cts.sha
	$(BANK_ORFS) HOLD_SLACK_MARGIN=$(BANK_HOLD_MARGIN) HOLD_DELAY_CELLS='$(BANK_HOLD_DELAY_CELLS)' do-cts

# ---------------------------------------------------------------------------
# Routing, fill and GDS
# ---------------------------------------------------------------------------

bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_RESULTS)/6_final.odb
bank-gds: $(BANK_RESULTS)/6_final.gds

include flow/iwt_bank/route.mk
$(eval $(call content_stamp,bank-grt,flow/common/routing.tcl flow/common/incremental_route.tcl flow/common/hold_cells.tcl flow/common/clock_route.py flow/iwt_bank/route.mk flow/iwt_bank/hold.mk))
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(STAMPS)/bank-grt.sha
	$(BANK_ORFS) GLOBAL_ROUTE_ARGS='$(BANK_GLOBAL_ROUTE)' HOLD_SLACK_MARGIN=$(BANK_HOLD_MARGIN) HOLD_DELAY_CELLS='$(BANK_HOLD_DELAY_CELLS)' \
	    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/common/incremental_route.tcl \
	    INCREMENTAL_ROUTE_ROUNDS=$(BANK_INCREMENTAL_ROUNDS) SKIP_ANTENNA_REPAIR=$(BANK_SKIP_ANTENNA_REPAIR) do-5_1_grt
	$(BANK_ORFS) CLOCK_ROUTE_IN=$@ CLOCK_ROUTE_OUT=$@ CLOCK_ROUTE_LAYERS='$(BANK_CLOCK_LAYERS)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/clock_route.py RUN_LOG_NAME_STEM=5_1_clock_route

include flow/iwt_bank/detail.mk
$(eval $(call content_stamp,bank-route,flow/iwt_bank/detail.mk flow/iwt_bank/route_fix.tcl flow/common/route_restarts.tcl))
$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb $(STAMPS)/bank-route.sha
	$(BANK_ORFS) DETAILED_ROUTE_END_ITERATION=$(BANK_DETAIL_ROUNDS) do-5_2_route
	if [ "$(BANK_ROUTE_FIX)" = 1 ]; then \
	    $(BANK_ORFS) NUM_CORES=$(BANK_ROUTE_FIX_THREADS) DETAILED_ROUTE_END_ITERATION=$(BANK_DETAIL_ROUNDS) ROUTE_FIX_RESTARTS=$(BANK_ROUTE_FIX_RESTARTS) \
	        run RUN_SCRIPT=$(CURDIR)/flow/iwt_bank/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix; \
	fi
	$(BANK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(BANK_ORFS) do-finish

# The kit has no layout of its SRAMs, so their cells stay empty in the GDS
$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb
	$(BANK_ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds

# ---------------------------------------------------------------------------
# ECO on the routed bank
# ---------------------------------------------------------------------------

# Slew (the clock tree's too), setup and hold are repaired on the extracted
# parasitics and the new and resized cells placed with the rest locked, in
# flow/iwt_bank/eco.tcl. The changed nets are routed globally, the clock
# tree's again on the clock layers alone, and then in detail in
# flow/iwt_bank/eco_route.tcl. The stage runs twice, into the flow variants
# eco and eco2. The second pass repairs on the first pass's extraction,
# because the router can take a repaired net far from its global route (in
# run 61 a new net of 35 um took 114 um of wire, 163 ps at SS).
BANK_ECO_RESULTS  := $(BANK_WORK)/results/asap7/iwt_bank/eco
BANK_ECO2_RESULTS := $(BANK_WORK)/results/asap7/iwt_bank/eco2

# The second pass's database is the bank's final one: the top, its views,
# sign-off and the own checks read it
BANK_FINAL := $(BANK_ECO2_RESULTS)

.PHONY: bank-eco
bank-eco: $(BANK_FINAL)/6_final.gds

include flow/iwt_bank/eco.mk
$(eval $(call content_stamp,bank-eco,flow/iwt_bank/eco.tcl flow/common/hold_cells.tcl flow/iwt_bank/eco_route.tcl flow/common/route_markers.tcl flow/common/route_restarts.tcl flow/iwt_bank/clock_repair.tcl \
    flow/common/clock_route.py flow/iwt_bank/eco.mk flow/iwt_bank/hold.mk flow/iwt_bank/route.mk flow/iwt_bank/detail.mk))

# One pass: flow variant, source results, the source route's last marker
# report, and the cells that the source's route mirrored
define bank_eco_pass
$(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_eco_grt.odb: $(2)/6_final.odb $(STAMPS)/bank-eco.sha
	mkdir -p $(BANK_WORK)/results/asap7/iwt_bank/$(1)
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_WORK)/results/asap7/iwt_bank/$(1)/5_route.sdc
	$(BANK_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(BANK_ECO_THREADS) SIGNOFF_MODE=func_aged \
	    ECO_SOURCE=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	    ECO_SLEW_MARGIN=$(BANK_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(BANK_ECO_CAP_MARGIN) \
	    ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) HOLD_DELAY_CELLS='$(BANK_HOLD_DELAY_CELLS)' \
	    ECO_CLOCK_ROOT_CELL=$(BANK_ECO_CLOCK_ROOT_CELL) ECO_LONE_SINK_DISTANCE=$(BANK_ECO_LONE_SINK_DISTANCE) \
	    ECO_PORT_SEGMENT=$(BANK_ECO_PORT_SEGMENT) ECO_PORT_BUFFER_CELL=$(BANK_ECO_PORT_BUFFER_CELL) \
	    ECO_CLOCK_ACCESS=$(BANK_ECO_CLOCK_ACCESS) ECO_ROUTE_MARKERS=$(3) ECO_MIRRORED="$(4)" \
	    ECO_GLOBAL_ROUTE='$(BANK_ECO_GLOBAL_ROUTE)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/iwt_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(BANK_ORFS) FLOW_VARIANT=$(1) CLOCK_ROUTE_IN=$$@ CLOCK_ROUTE_OUT=$$@ CLOCK_ROUTE_LAYERS='$(BANK_CLOCK_LAYERS)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/clock_route.py RUN_LOG_NAME_STEM=6_eco_clock_route

$(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_1_fill.odb: $(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_eco_grt.odb
	$(BANK_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(BANK_ECO_THREADS) SIGNOFF_MODE=func_aged \
	    ECO_DETAIL_ROUNDS=$(BANK_ECO_DETAIL_ROUNDS) ECO_ROUTE_RESTARTS=$(BANK_ECO_ROUTE_RESTARTS) \
	    ECO_FIX_ROUNDS=$(BANK_ECO_FIX_ROUNDS) ECO_FIX_MARGIN=$(BANK_ECO_FIX_MARGIN) ECO_ROUTE_RESUME=$(BANK_ECO_ROUTE_RESUME) \
	    run RUN_SCRIPT=$(CURDIR)/flow/iwt_bank/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route

$(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_final.odb: $(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_1_fill.odb
	$(BANK_ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report

$(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_final.gds: $(BANK_WORK)/results/asap7/iwt_bank/$(1)/6_final.odb
	$(BANK_ORFS) FLOW_VARIANT=$(1) GDS_ALLOW_EMPTY='fake.*' do-gds
endef

$(eval $(call bank_eco_pass,eco,$(BANK_RESULTS),$(BANK_REPORTS)/5_route_drc.rpt,))
$(eval $(call bank_eco_pass,eco2,$(BANK_ECO_RESULTS),$(BANK_WORK)/reports/asap7/iwt_bank/eco/6_eco_droute_drc.rpt,$(BANK_ECO_RESULTS)/6_eco_mirrored.txt))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

bank-check: $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --config $(BANK_CONFIG) --stage floorplan $(BANK_RESULTS)/2_floorplan.odb
	python3 scripts/check_floorplan.py --config $(BANK_CONFIG) --stage placed $(BANK_RESULTS)/3_place.odb

# Placed timing at the slow corner in func_aged, one corner in the session
BANK_SLOW_LIBS = $(shell $(BANK_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

bank-timing: $(BANK_RESULTS)/3_place.odb
	set -o pipefail; \
	FLOW_HOME=$(FLOW_HOME) LIBS="$(BANK_SLOW_LIBS)" ODB=$< SDC=constraints/iwt_bank.sdc SIGNOFF_MODE=func_aged SIGNOFF_ROLE=slow \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/report_timing.tcl \
	    | tee $(BANK_REPORTS)/3_place_func_aged_slow.rpt

bank-early: $(BANK_RESULTS)/3_place.odb
	signoff run signoff/iwt_bank.toml --early $(BANK_RESULTS)/3_place.odb

bank-clean:
	rm -rf $(BANK_WORK)

# ---------------------------------------------------------------------------
# Abstract for the top: LEF and one timing view per corner
# ---------------------------------------------------------------------------

# The views come from the routed bank with its extracted parasitics. With
# BANK_ABSTRACT_STAGE=place or cts they come from the placed bank or the
# bank with its clock tree, so that the top can start before the bank is
# routed.
BANK_ABSTRACT := $(BANK_WORK)/abstract
BANK_ABSTRACT_STAGE ?= final
BANK_ABSTRACT_SPEF :=
BANK_ABSTRACT_TREE := 1
ifeq ($(BANK_ABSTRACT_STAGE),place)
BANK_ABSTRACT_SOURCE := $(BANK_RESULTS)/3_place.odb
BANK_ABSTRACT_TREE := 0
else ifeq ($(BANK_ABSTRACT_STAGE),cts)
BANK_ABSTRACT_SOURCE := $(BANK_RESULTS)/4_cts.odb
else
BANK_ABSTRACT_SOURCE := $(BANK_FINAL)/6_final.odb
BANK_ABSTRACT_SPEF := $(BANK_FINAL)/6_final.spef
endif

# Liberty of each view's corner, the bank's SRAMs included
BANK_VIEW_VARS_slow    = print-SLOW_LIB_FILES
BANK_VIEW_VARS_fast    = print-FAST_LIB_FILES
BANK_VIEW_VARS_typical = print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS
BANK_VIEW_LIBS = $(shell $(BANK_ORFS) $(BANK_VIEW_VARS_$(1)) | sed -n 's/^[A-Z_]*: //p')

.PHONY: bank-abstract bank-lef

bank-abstract: bank-lef $(foreach corner,slow fast typical,$(BANK_ABSTRACT)/iwt_bank_$(corner).lib)

bank-lef: $(BANK_ABSTRACT)/iwt_bank.lef

$(eval $(call content_stamp,bank-abstract,flow/iwt_bank/abstract.tcl flow/common/view_checks.tcl flow/common/view_checks.py flow/common/view_grid.py flow/common/early_sdf.py $(BANK_SDC)))
$(BANK_ABSTRACT)/iwt_bank.lef: $(BANK_ABSTRACT_SOURCE) $(STAMPS)/bank-abstract.sha
	ABSTRACT_ODB=$(BANK_ABSTRACT_SOURCE) ABSTRACT_CORNER=lef ABSTRACT_DIR=$(BANK_ABSTRACT) \
	openroad -no_init -exit -threads $(THREADS) flow/iwt_bank/abstract.tcl > $(BANK_ABSTRACT).lef.log 2>&1

$(BANK_ABSTRACT)/iwt_bank_%.lib: $(BANK_ABSTRACT_SOURCE) $(STAMPS)/bank-abstract.sha
	ABSTRACT_ODB=$(BANK_ABSTRACT_SOURCE) ABSTRACT_SPEF=$(BANK_ABSTRACT_SPEF) ABSTRACT_TREE=$(BANK_ABSTRACT_TREE) \
	ABSTRACT_CORNER=$* ABSTRACT_DIR=$(BANK_ABSTRACT) \
	ABSTRACT_LIBS="$(call BANK_VIEW_LIBS,$*)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(THREADS) flow/iwt_bank/abstract.tcl > $(BANK_ABSTRACT).$*.log 2>&1
