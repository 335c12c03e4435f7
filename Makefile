# ---------------------------------------------------------------------------
# Makefile : builds, checks and hand-off views of the slice
# ---------------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help

all: help

help:
	@echo "checks:  ci (the test command), model, tests"
	@echo "bank:    flow-bank bank-synth bank-floorplan bank-place bank-timing bank-check bank-abstract bank-early"
	@echo "top:     flow-top top-synth top-floorplan top-place top-cts top-route top-final top-gds top-timing top-check top-place-check"
	@echo "sign-off: signoff (both levels to GDS, the sign-off command and the own checks), aged-report, views"

include $(wildcard model/model.mk)
include $(wildcard flow/bank.mk)
include $(wildcard flow/top.mk)
include $(wildcard flow/checks.mk)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci
CI_FUNCTION_THREADS ?= 6

.PHONY: ci ci-lock ci-function ci-tests ci-flow tests

# The function checks and the flow run side by side
ci: ci-lock
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	$(MAKE) --no-print-directory ci-tests
	@echo "ci: lock, function, flow and own tests: 4 passed, 0 failed"

ci-lock:
	signoff lock

ci-function:
	signoff run signoff/iwt_top.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(CI_OUT)/iwt_top
	signoff run signoff/iwt_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(CI_OUT)/iwt_bank

# Bank through placement with its scan chains, its early sign-off and
# floorplan check, then the top's synthesized netlist and its early sign-off
# against the placed bank's views (its LEF and three corners side by side),
# and the top's floorplan and its check
ci-flow: bank-place bank-check
	signoff run signoff/iwt_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(THREADS) --out $(CI_OUT)/iwt_bank.early
	signoff run signoff/iwt_bank.toml --only size -j $(THREADS) --out $(CI_OUT)/iwt_bank.size
	$(MAKE) --no-print-directory -j 4 bank-abstract BANK_ABSTRACT_STAGE=place
	$(MAKE) --no-print-directory $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/iwt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(CI_OUT)/iwt_top.early
	signoff run signoff/iwt_top.toml --only size -j $(THREADS) --out $(CI_OUT)/iwt_top.size
	$(MAKE) --no-print-directory top-check

# The models' rule-removal tests take about ten minutes on three cores, so
# CI leaves them to make model-tests, which runs them with the models
ci-tests:
	python3 -m pytest -q tests --ignore=tests/test_protocol_models.py

tests:
	python3 -m pytest -q tests

.PHONY: model-tests
model-tests:
	python3 -m pytest -q tests/test_protocol_models.py

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-top signoff-checks views

# Both levels to GDS, then the sign-off command at each level and the own
# checks. Every step runs, and the target fails if any of them failed.
signoff: bank-eco bank-abstract top-gds
	@failed=""; \
	signoff run signoff/iwt_bank.toml -j $(THREADS) --out $(SIGNOFF_OUT)/iwt_bank || failed="$$failed iwt_bank"; \
	signoff run signoff/iwt_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/iwt_top || failed="$$failed iwt_top"; \
	$(MAKE) --no-print-directory -k signoff-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the own checks passed"

signoff-checks:
	$(MAKE) --no-print-directory check-cells LEVEL=bank-eco
	$(MAKE) --no-print-directory check-cells LEVEL=top
	$(MAKE) --no-print-directory check-clock-layers LEVEL=bank-eco
	$(MAKE) --no-print-directory check-clock-layers LEVEL=top
	$(MAKE) --no-print-directory check-clock-insertion
	$(MAKE) --no-print-directory check-flat-timing
	$(MAKE) --no-print-directory check-bank-views
	$(MAKE) --no-print-directory aged-report
	$(MAKE) --no-print-directory scan-shift

# ---------------------------------------------------------------------------
# Scan shift simulation of the final netlists
# ---------------------------------------------------------------------------

SCAN_OUT := $(BUILD)/scan_shift

.PHONY: scan-shift scan-shift-bank scan-shift-top

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(BANK_FINAL)/6_final.odb
	python3 scripts/scan_shift.py $(BANK_FINAL)/6_final.v --chains $(BANK_RESULTS)/scan_chains.txt \
	    --work $(SCAN_OUT)/iwt_bank

scan-shift-top: $(TOP_RESULTS)/6_final.odb $(BANK_FINAL)/6_final.odb
	python3 scripts/scan_shift.py $(TOP_RESULTS)/6_final.v --chains $(TOP_RESULTS)/scan_chains.txt \
	    --bank-netlist $(BANK_FINAL)/6_final.v --bank-chains $(BANK_RESULTS)/scan_chains.txt \
	    --work $(SCAN_OUT)/iwt_top

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS        := $(abspath $(BUILD))/views
VIEW_WORK    := $(abspath $(BUILD))/views-work
VIEW_LEVELS  := iwt_bank iwt_top
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func func_aged shift shift_aged

VIEW_SOURCE_iwt_bank = $(BANK_FINAL)
VIEW_SOURCE_iwt_top  = $(TOP_RESULTS)
VIEW_ORFS_iwt_bank   = $(BANK_ORFS)
VIEW_ORFS_iwt_top    = $(TOP_ORFS)
VIEW_KIT_slow        = WC
VIEW_KIT_typical     = TC
VIEW_KIT_fast        = BC
VIEW_RULES           = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_SESSION         = openroad -no_init -no_splash -threads 1 -exit

# Liberty of a level at a corner (1 level, 2 corner, 3 age suffix): the
# kit's cells and the level's macros, and at the top the bank's own view
view_libs = $(shell $(VIEW_ORFS_$(1)) print-$(VIEW_KIT_$(2))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p') \
            $(if $(filter iwt_top,$(1)),$(VIEWS)/iwt_bank/iwt_bank_$(2)$(3).lib)

# A session that fails shows the end of its log
view_log = > $(VIEW_WORK)/$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/$(1).log; exit 1; }

VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level), \
    .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib _$(corner)_aged.lib) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,_$(mode)_$(corner).sdc))))

.PHONY: view-files

# Every view is built again from the final databases, each in an openroad
# session of one thread, THREADS sessions at once. The view rules do not
# depend on the flow's files, so view-files can also be run alone on
# databases that another build folder holds (BANK_FINAL, TOP_RESULTS).
views: bank-eco bank-abstract top-gds
	rm -rf $(VIEWS) $(VIEW_WORK)
	$(MAKE) --no-print-directory -j $(THREADS) view-files

view-files: $(VIEW_FILES)
	python3 scripts/manifest.py $(VIEWS) --run '$(FLOW_RUN)' \
	    $(foreach level,$(VIEW_LEVELS),--source "$(level) database" $(VIEW_SOURCE_$(level))/6_final.odb \
	        --source "$(level) GDS" $(VIEW_SOURCE_$(level))/6_final.gds) \
	    --expect $(patsubst $(VIEWS)/%,%,$(VIEW_FILES))

# GDS, LEF, netlist and SPEF of each corner
define view_layout
$(VIEWS)/$(1)/$(1).gds:
	mkdir -p $$(@D)
	cp $(VIEW_SOURCE_$(1))/6_final.gds $$@

$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v &:
	mkdir -p $$(@D) $(VIEW_WORK)
	VIEW_ODB=$(VIEW_SOURCE_$(1))/6_final.odb VIEW_DIR=$$(@D) \
	    $(VIEW_SESSION) flow/common/view_abstract.tcl $(call view_log,$(1)_abstract)

$(VIEWS)/$(1)/$(1)_%.spef:
	mkdir -p $$(@D) $(VIEW_WORK)/$(1)_$$*
	cd $(VIEW_WORK)/$(1)_$$* && VIEW_ODB=$(VIEW_SOURCE_$(1))/6_final.odb VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	    RCX_RULES=$(VIEW_RULES) $(VIEW_SESSION) $(CURDIR)/flow/common/view_parasitics.tcl $(call view_log,$(1)_$$*_spef)
endef

# Liberty of one corner (1 level, 2 corner, 3 age suffix, 4 aged)
define view_liberty
$(VIEWS)/$(1)/$(1)_$(2)$(3).lib: $(VIEWS)/$(1)/$(1)_$(2).spef $(if $(filter iwt_top,$(1)),$(VIEWS)/iwt_bank/iwt_bank_$(2)$(3).lib)
	VIEW_LIBS="$$(call view_libs,$(1),$(2),$(3))" VIEW_ODB=$(VIEW_SOURCE_$(1))/6_final.odb VIEW_SPEF=$$< \
	    VIEW_SDC=constraints/$(1).sdc VIEW_CORNER=$(2) VIEW_AGED=$(4) VIEW_DIR=$$(@D) VIEW_WORK=$(VIEW_WORK) \
	    $(VIEW_SESSION) flow/common/view_timing.tcl $(call view_log,$(1)_$(2)$(3)_lib)
endef

# SDC of one mode as the timer reads it at one corner (1 level, 2 mode, 3 corner)
define view_constraints
$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc: $(VIEWS)/$(1)/$(1)_$(3).spef $(if $(filter iwt_top,$(1)),$(VIEWS)/iwt_bank/iwt_bank_$(3).lib)
	VIEW_LIBS="$$(call view_libs,$(1),$(3))" VIEW_ODB=$(VIEW_SOURCE_$(1))/6_final.odb VIEW_SPEF=$$< \
	    VIEW_SDC=constraints/$(1).sdc VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$$(@D) \
	    $(VIEW_SESSION) flow/common/view_constraints.tcl $(call view_log,$(1)_$(2)_$(3)_sdc)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_layout,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view_liberty,$(level),$(corner),,0))$(eval $(call view_liberty,$(level),$(corner),_aged,1))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
    $(eval $(call view_constraints,$(level),$(mode),$(corner))))))
