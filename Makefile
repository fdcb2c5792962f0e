FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

FLOW_WORK = $(CURDIR)/build/flow
RESULTS   = build/flow/results/asap7/merano_snp/base
REPORTS   = build/flow/reports/asap7/merano_snp/base

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = $(firstword $(wildcard constraints/func.sdc) build/flow/clocks.sdc)

# DFFHQx4 has no scan twin, so it joins the platform's list. The list goes on
# the command line because the platform's config overwrites it. The flow is
# called as plain make, so that make -n only prints a stage.
ORFS = make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# A stage reruns when the content of its inputs changes, whatever their
# dates, so the flow is called through its do- targets, which skip its own
# date checks.
STAGE = bash flow/stage.sh

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pin_order.cfg
PLACE_SCRIPTS     = flow/detail_place.tcl flow/report_place.tcl flow/save_image.tcl

PLACED_DB ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)

.PHONY: all synth floorplan global-place place place-image ci-checks early \
        check-floorplan bench model ci clean-flow

all: place

# SYNTHESIS
synth: $(SDC)
	$(STAGE) synth $(RESULTS)/1_synth.odb design.json flow/config.mk $(SDC) $(RTL) -- \
	  sh -c "$(ORFS) clean_synth && $(ORFS) synth"

# Written only while constraints/func.sdc is missing.
build/flow/clocks.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk_ic -period 1176 [get_ports clk_ic]' \
	  'create_clock -name hclk -period 5000 [get_ports hclk]' \
	  'create_clock -name clk_aon -period 52083 [get_ports clk_aon]' \
	  'set_clock_uncertainty -setup 35 [get_clocks clk_ic]' \
	  'set_clock_uncertainty -setup 150 [get_clocks {hclk clk_aon}]' \
	  'set_clock_uncertainty -hold 8 [all_clocks]' > $@

# FLOORPLAN
floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(RESULTS)/1_2_yosys.v flow/config.mk $(SDC) $(FLOORPLAN_SCRIPTS) -- \
	  sh -c "$(ORFS) clean_floorplan clean_place && $(ORFS) do-floorplan"

# PLACEMENT
# CI stops after global placement. The full stage adds resizing and
# detailed placement, and the image.
global-place: floorplan
	$(STAGE) global-place $(RESULTS)/3_3_place_gp.odb build/flow/stamps/floorplan.sha256 flow/config.mk flow/global_place.tcl -- \
	  sh -c "$(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

place: global-place
	$(STAGE) place $(RESULTS)/3_place.odb build/flow/stamps/global-place.sha256 flow/config.mk $(PLACE_SCRIPTS) -- \
	  sh -c "$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && make --no-print-directory place-image"

place-image:
	IMAGE_DB=$(CURDIR)/$(RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/$(REPORTS)/3_place.png \
	  xvfb-run -a openroad -no_init -no_splash -gui flow/save_image.tcl
	test -s $(REPORTS)/3_place.png

# CHECKS
# The flow's own reports, read after global placement: unconstrained
# endpoints, constraints that match nothing, illegal macros and supplies.
ci-checks:
	rm -f $(REPORTS)/ci_checks.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	@grep -qx 'ci checks: 0 failed' $(REPORTS)/ci_checks.rpt || \
	  { echo "ci-checks: failed or did not finish, see $(REPORTS)/ci_checks.rpt"; exit 1; }

early:
	signoff run signoff/merano_snp.toml --early $(PLACED_DB) --out build/signoff_early

# The check must also reject a copy of the config that routes signals on M8.
check-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --db $(PLACED_DB) --synth-db $(RESULTS)/1_synth.odb --config flow/config.mk
	@echo "check-floorplan: the copy with M8 must fail"
	sed -f tests/cases/top_layer_m8.sed flow/config.mk > build/flow/config_top_layer_m8.mk
	! cmp -s flow/config.mk build/flow/config_top_layer_m8.mk
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --db $(PLACED_DB) --synth-db $(RESULTS)/1_synth.odb --config build/flow/config_top_layer_m8.mk \
	  > build/flow/check_floorplan_bad.log 2>&1; \
	  status=$$?; cat build/flow/check_floorplan_bad.log; \
	  test $$status -ne 0 && grep -q 'MAX_ROUTING_LAYER' build/flow/check_floorplan_bad.log

# VERIFICATION
bench:
	signoff run signoff/merano_snp.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# rumur and pytest are installed here because CI does not run the models.
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	python3 -c 'import pytest' 2> /dev/null || python3 -m pip install -q pytest
	bash model/run_models.sh

# CI
# Every step runs even after a failure, so that one run shows them all.
CI_STEPS = bench global-place ci-checks early check-floorplan

ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step PLACED_DB=$(RESULTS)/3_3_place_gp.odb; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || echo "ci: failed steps:$$failed"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

clean-flow:
	rm -rf build/flow

# CLOCK TREE
# The stage starts from the saved placement and never reruns it, so run
# make place first after any change upstream.
cts:
	$(STAGE) cts $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb flow/config.mk flow/route.mk flow/cts.tcl $(SDC) -- \
	  sh -c "$(ORFS) clean_cts clean_route clean_finish && $(ORFS) do-cts"

# ROUTING
# Global route stops the stage on overflow, before detailed routing.
route: cts
	$(STAGE) route $(RESULTS)/5_route.odb build/flow/stamps/cts.sha256 flow/route.mk flow/route.tcl -- \
	  sh -c "$(ORFS) clean_route clean_finish && $(ORFS) do-route"

# FINAL
final: route
	$(STAGE) final $(RESULTS)/6_final.gds build/flow/stamps/route.sha256 flow/final_report.tcl -- \
	  sh -c "$(ORFS) clean_finish && $(ORFS) do-finish do-gds"

.PHONY: cts route final
