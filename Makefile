FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# CLOCK PERIOD
# One database serves both speed grades, so it is implemented at the 1 GHz
# grade's clk_ic period. The constraints take clk_ic's functional period and
# the crossings' bound from CLK_IC_PERIOD_PS, with no default of their own:
# sign-off sets it from each configuration's modes, and make passes the
# implementation period to the flow, on its command line so that a stage
# reruns when it changes, and to the own timing scripts. Views and path
# tables that belong to one grade set that grade's period.
PERIOD_PS_850 = 1176
PERIOD_PS_1G  = 1000
export CLK_IC_PERIOD_PS = $(PERIOD_PS_1G)

FLOW_WORK = $(CURDIR)/build/flow
RESULTS   = build/flow/results/asap7/merano_snp/base
REPORTS   = build/flow/reports/asap7/merano_snp/base

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/func.sdc flow/flow.sdc

# DFFHQx4 has no scan twin, so it joins the platform's list. The list goes on
# the command line because the platform's config overwrites it. The flow is
# called as plain make, so that make -n only prints a stage.
ORFS = make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  CLK_IC_PERIOD_PS=$(CLK_IC_PERIOD_PS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# A stage reruns when the content of its inputs changes, whatever their
# dates, so the flow is called through its do- targets, which skip its own
# date checks.
STAGE = bash flow/stage.sh

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pin_order.cfg
PLACE_SCRIPTS     = flow/detail_place.tcl flow/report_place.tcl flow/save_image.tcl
CTS_SCRIPTS       = flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/scan_reorder.tcl flow/hold_margins.tcl

PLACED_DB ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)

.PHONY: all synth floorplan global-place place place-image final-image doc-image ci-checks early early-1g \
        check-floorplan bench bench-poweron model ci clean-flow

all: place

# SYNTHESIS
synth: $(SDC)
	$(STAGE) synth $(RESULTS)/1_synth.odb design.json flow/config.mk $(SDC) $(RTL) -- \
	  sh -c "$(ORFS) clean_synth && $(ORFS) synth"

# FLOORPLAN
floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(RESULTS)/1_2_yosys.v flow/config.mk $(SDC) $(FLOORPLAN_SCRIPTS) -- \
	  sh -c "$(ORFS) clean_floorplan clean_place && $(ORFS) do-floorplan"

# PLACEMENT
# CI stops after global placement. The full stage adds resizing and
# detailed placement, and the image.
global-place: floorplan
	$(STAGE) global-place $(RESULTS)/3_3_place_gp.odb build/flow/stamps/floorplan.sha256 flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl -- \
	  sh -c "$(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

place: global-place
	$(STAGE) place $(RESULTS)/3_place.odb build/flow/stamps/global-place.sha256 flow/config.mk $(PLACE_SCRIPTS) -- \
	  sh -c "$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && make --no-print-directory place-image"

# The same picture serves the placed and the final layout.
IMAGE_STAGE_place = 3_place
IMAGE_STAGE_final = 6_final

place-image final-image: %-image:
	IMAGE_DB=$(CURDIR)/$(RESULTS)/$(IMAGE_STAGE_$*).odb IMAGE_FILE=$(CURDIR)/$(REPORTS)/$(IMAGE_STAGE_$*).png \
	  xvfb-run -a openroad -no_init -no_splash -gui flow/save_image.tcl
	test -s $(REPORTS)/$(IMAGE_STAGE_$*).png

# The README's picture: the final layout's picture reduced to 800 pixels wide
# by ImageMagick, with no time stamps, so the same layout gives the same file.
doc-image: final-image
	magick $(REPORTS)/6_final.png -resize 800x -strip doc/images/routed.png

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

early-1g:
	signoff run signoff/merano_snp_1g.toml --early $(PLACED_DB) --out build/signoff_early_1g

# The check must also reject a copy of the config that routes signals on M8,
# a copy whose outline differs from the database's, and a copy of the
# database in which two scan chains cross.
check-floorplan: CHECK_DIR ?= build/flow
check-floorplan:
	mkdir -p $(CHECK_DIR)
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --db $(PLACED_DB) --synth-db $(RESULTS)/1_synth.odb --config flow/config.mk
	@echo "check-floorplan: the copy with M8 must fail"
	sed -f tests/cases/top_layer_m8.sed flow/config.mk > $(CHECK_DIR)/config_top_layer_m8.mk
	! cmp -s flow/config.mk $(CHECK_DIR)/config_top_layer_m8.mk
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --db $(PLACED_DB) --synth-db $(RESULTS)/1_synth.odb --config $(CHECK_DIR)/config_top_layer_m8.mk \
	  > $(CHECK_DIR)/check_floorplan_bad.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/check_floorplan_bad.log; \
	  test $$status -ne 0 && grep -q 'MAX_ROUTING_LAYER' $(CHECK_DIR)/check_floorplan_bad.log
	@echo "check-floorplan: the copy with another outline must fail"
	sed -f tests/cases/die_area_moved.sed flow/config.mk > $(CHECK_DIR)/config_die_area_moved.mk
	! cmp -s flow/config.mk $(CHECK_DIR)/config_die_area_moved.mk
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --db $(PLACED_DB) --synth-db $(RESULTS)/1_synth.odb --config $(CHECK_DIR)/config_die_area_moved.mk \
	  > $(CHECK_DIR)/check_floorplan_outline.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/check_floorplan_outline.log; \
	  test $$status -ne 0 && grep -q 'FAIL DIE_AREA' $(CHECK_DIR)/check_floorplan_outline.log
	@echo "check-floorplan: the copy with crossed scan chains must fail"
	CASE_INPUT=$(PLACED_DB) CASE_OUTPUT=$(CHECK_DIR)/scan_chains_crossed.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan_chains_crossed.tcl
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --db $(CHECK_DIR)/scan_chains_crossed.odb --synth-db $(RESULTS)/1_synth.odb --config flow/config.mk \
	  > $(CHECK_DIR)/check_floorplan_chains.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/check_floorplan_chains.log; \
	  test $$status -ne 0 && grep -q 'scan chain 0: ends on scan_out\[8\]' $(CHECK_DIR)/check_floorplan_chains.log

# SCAN CHAIN CHECK
# The chains are read on the tree stage's or the final database. Each rule
# must also fail on a copy of that database broken for it.
CHAINS_DB ?= $(RESULTS)/6_final.odb
CHAINS_CASES = scan_chains_crossed:chains_traced chains_root_crossed:chains_one_root \
  chains_leaf_reentered:chains_leaf_once chains_north_unbalanced:chains_balance chains_crossing_end:chains_ends

.PHONY: check-chains check-chains-selftest

check-chains:
	openroad -no_init -no_splash -exit -python scripts/check_chains.py --db $(CHAINS_DB)

check-chains-selftest: CHECK_DIR ?= build/flow
check-chains-selftest:
	mkdir -p $(CHECK_DIR)
	@for item in $(CHAINS_CASES); do \
	  case=$${item%%:*}; rule=$${item#*:}; \
	  echo "check-chains: the copy $$case must fail $$rule"; \
	  CASE_INPUT=$(CHAINS_DB) CASE_OUTPUT=$(CHECK_DIR)/$$case.odb \
	    openroad -no_init -no_splash -exit tests/cases/$$case.tcl > $(CHECK_DIR)/$$case.log 2>&1 && \
	  test -s $(CHECK_DIR)/$$case.odb || { cat $(CHECK_DIR)/$$case.log; exit 1; }; \
	  openroad -no_init -no_splash -exit -python scripts/check_chains.py --db $(CHECK_DIR)/$$case.odb \
	    > $(CHECK_DIR)/check_chains_$$case.log 2>&1; \
	  status=$$?; grep '^RESULT' $(CHECK_DIR)/check_chains_$$case.log; \
	  test $$status -ne 0 && grep -q "^RESULT $$rule FAIL" $(CHECK_DIR)/check_chains_$$case.log || exit 1; \
	done

# PORT VALID FAN-OUT
# No port valid or credit may reach its logic through a small buffer with
# many loads. The rule must fail the same database with no load allowed.
.PHONY: port-fanout port-fanout-selftest

port-fanout:
	openroad -no_init -no_splash -exit -python scripts/port_fanout.py --db $(CHAINS_DB)

port-fanout-selftest:
	mkdir -p build/own
	openroad -no_init -no_splash -exit -python scripts/port_fanout.py --db $(CHAINS_DB) --max-small-loads 0 \
	  > build/own/port_fanout_selftest.log 2>&1; status=$$?; tail -n 1 build/own/port_fanout_selftest.log; \
	  test $$status -ne 0 && grep -q '^RESULT port_fanout FAIL .* drives [0-9]* loads' build/own/port_fanout_selftest.log

# VERIFICATION
bench:
	signoff run signoff/merano_snp.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# rumur and pytest are installed here because CI does not run the models.
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	python3 -c 'import pytest' 2> /dev/null || python3 -m pip install -q pytest
	bash model/run_models.sh

# RESET GATING
# The valid, credit and ready outputs must be low from the moment rst_ic_n
# asserts, at both grades' periods, and a copy of the RTL without the
# gating must fail.
.PHONY: reset-gating

reset-gating:
	tests/reset_gating/run.sh --period-ns 1.0 --work build/own/reset_gating_1.0
	tests/reset_gating/run.sh --period-ns 1.176 --work build/own/reset_gating_1.176
	@echo "reset-gating: the copy without the gating must fail"
	tests/reset_gating/run.sh --patch tests/cases/own/reset_gating_ungated.patch --work build/own/reset_gating_ungated \
	  > build/own/reset_gating_ungated.log 2>&1; status=$$?; tail -n 1 build/own/reset_gating_ungated.log; \
	  test $$status -ne 0 && grep -q 'before any edge after rst_ic_n asserted' build/own/reset_gating_ungated.log

# WAKE GRANT BOUND
# The bench's request_pulse case bounds the wait for the first SNP-out flit
# in clk_aon and clk_ic edges, across the wake grant.
# grant-bound: the credits run must pass at both grades' periods on the RTL,
# and fail in request_pulse at both on a copy whose grant rises one clk_aon
# edge late and on a copy that drops the SNP-out credit kept while the
# request is low.
# bench-periods: every run of the bench passes at both grades' periods on the
# RTL, in Verilator; the bench step runs signoff's bench at 850 MHz only.
BENCH_COPY_WORK = build/own/bench_copy

.PHONY: grant-bound bench-periods

grant-bound:
	mkdir -p $(BENCH_COPY_WORK)
	tests/bench_copy/run.sh --work $(BENCH_COPY_WORK)/rtl
	@echo "grant-bound: the copy whose grant rises one clk_aon edge late must fail"
	tests/bench_copy/run.sh --patch tests/cases/own/grant_late_edge.patch --work $(BENCH_COPY_WORK)/grant_late \
	  > $(BENCH_COPY_WORK)/grant_late.log 2>&1; status=$$?; cat $(BENCH_COPY_WORK)/grant_late.log; \
	  test $$status -eq 1 && test $$(grep -c '^RESULT bench_copy FAIL test credits at .* subtest request_pulse: BENCH FAIL: first snoop not sent on its credit by clk_ic edge 11 ' \
	    $(BENCH_COPY_WORK)/grant_late.log) -eq 2
	@echo "grant-bound: the copy that drops the credit kept while the request is low must fail"
	tests/bench_copy/run.sh --patch tests/cases/own/credit_dropped_request_low.patch --work $(BENCH_COPY_WORK)/credit_dropped \
	  > $(BENCH_COPY_WORK)/credit_dropped.log 2>&1; status=$$?; cat $(BENCH_COPY_WORK)/credit_dropped.log; \
	  test $$status -eq 1 && test $$(grep -c '^RESULT bench_copy FAIL test credits at .* subtest request_pulse: ERROR .*not sent on the credit the block kept$$' \
	    $(BENCH_COPY_WORK)/credit_dropped.log) -eq 2

bench-periods:
	mkdir -p $(BENCH_COPY_WORK)
	tests/bench_copy/run.sh --test all --work $(BENCH_COPY_WORK)/all

# DIRECTED TESTS
# Each case passes at both grades' periods on the RTL and fails on a copy
# without its mend (tests/cases/own/unmended_CASE.patch), or on the bad copy
# that PATCH_CASE names, with the message that names the fault. The cases
# run three at a time.
DIRECTED_WORK  = build/own/directed
DIRECTED_CASES = reset_session clear_wait drained_race inj_rewrite inj_no_write crossing_hold reset_credits session_credits \
  cut_credit snapshot_wait

SUITE_reset_session = cluster_cases
SUITE_clear_wait    = cluster_cases
SUITE_drained_race  = cluster_cases
SUITE_inj_rewrite   = register_cases
SUITE_inj_no_write  = register_cases
SUITE_crossing_hold = register_cases
SUITE_reset_credits   = cluster_cases
SUITE_session_credits = cluster_cases
SUITE_cut_credit      = cluster_cases
SUITE_snapshot_wait   = register_cases

UNMENDED_reset_session = session open across rst_ic_n never ended
UNMENDED_clear_wait    = SnpShared to the refilled line was answered by the block with the cluster online
UNMENDED_drained_race  = wake_drained rose before the logged invalidation was answered
UNMENDED_inj_rewrite   = ECC_INJ after writes of 00000010 and 00000000 reads 00000010, expected 00000000
UNMENDED_inj_no_write  = ECC_INJ after an upgrade of the way whose tag does not match reads 00000000, expected 00000008
UNMENDED_crossing_hold = snapshot words changed before hclk took them (.*), and injection mask changed while clk_ic could load it
UNMENDED_reset_credits   = the cluster held [5-8] RSP-in credits, more than the 4 places of RSP in
UNMENDED_session_credits = RSP-in credit granted outside a session: rsp_in_lcrdv high
UNMENDED_cut_credit      = the cluster holds 3 RSP-in credits .* expected 4, since a credit pulse that the reset cuts is not counted
UNMENDED_snapshot_wait   = a read of ECC_CE_CNT with clk_ic stopped took 14 wait states and returned 00000000, expected 13 and 00000000

PATCH_cut_credit    = counted_cut_credit.patch
PATCH_snapshot_wait = mutant_wait_count_start.patch

.PHONY: directed $(DIRECTED_CASES:%=directed-%)

directed:
	mkdir -p $(DIRECTED_WORK)
	$(MAKE) --no-print-directory -j3 $(DIRECTED_CASES:%=directed-%)

$(DIRECTED_CASES:%=directed-%): directed-%:
	tests/$(SUITE_$*)/run.sh --case $* --period-ns 1.0 --work $(DIRECTED_WORK)/$*_1.0 > $(DIRECTED_WORK)/$*_1.0.log 2>&1; \
	  status=$$?; tail -n 1 $(DIRECTED_WORK)/$*_1.0.log; test $$status -eq 0
	tests/$(SUITE_$*)/run.sh --case $* --period-ns 1.176 --work $(DIRECTED_WORK)/$*_1.176 > $(DIRECTED_WORK)/$*_1.176.log 2>&1; \
	  status=$$?; tail -n 1 $(DIRECTED_WORK)/$*_1.176.log; test $$status -eq 0
	tests/$(SUITE_$*)/run.sh --case $* --patch tests/cases/own/$(or $(PATCH_$*),unmended_$*.patch) --work $(DIRECTED_WORK)/$*_unmended \
	  > $(DIRECTED_WORK)/$*_unmended.log 2>&1; status=$$?; tail -n 1 $(DIRECTED_WORK)/$*_unmended.log; \
	  test $$status -eq 1 && grep -q '^RESULT $* FAIL .*$(UNMENDED_$*)' $(DIRECTED_WORK)/$*_unmended.log

# READ-MODIFY-WRITE ORDER
# Directed tests of the read-modify-write slot that the locked testbench
# does not make. update_rate runs the update stream of one bank 0 macro
# beside a clear on every offline snoop, update_rate_sparse the same with one
# hit in eight snoops, clear_inject a clear with an armed injection mask, and
# gate_idle counts the gated clocks' edges once the block is idle, after
# traffic through every bank and a wake. Each passes at both periods on the
# RTL and fails on its copies: update_rate on the scheduler whose turn passes
# only when both are ready and on the mutant with the turn inverted, the
# others on a mutant that the locked testbench lets through.
RMW_WORK = build/own/rmw_order

.PHONY: rmw-order

rmw-order:
	mkdir -p $(RMW_WORK)
	for case in update_rate update_rate_sparse clear_inject gate_idle; do \
	  for period in 1.0 1.176; do \
	    tests/rmw_order/run.sh --case $$case --period-ns $$period --work $(RMW_WORK)/$${case}_$$period || exit 1; \
	  done; \
	done
	@echo "rmw-order: the unmended and mutant copies must fail"
	tests/rmw_order/run.sh --case update_rate --patch tests/cases/own/unmended_update_rate.patch \
	  --work $(RMW_WORK)/unmended_update_rate > $(RMW_WORK)/unmended_update_rate.log 2>&1; status=$$?; \
	  tail -n 1 $(RMW_WORK)/unmended_update_rate.log; \
	  test $$status -eq 1 && grep -q '^RESULT update_rate FAIL .*update stream starved' $(RMW_WORK)/unmended_update_rate.log
	tests/rmw_order/run.sh --case update_rate --patch tests/cases/own/mutant_prefer_inverted.patch \
	  --work $(RMW_WORK)/mutant_prefer_inverted > $(RMW_WORK)/mutant_prefer_inverted.log 2>&1; status=$$?; \
	  tail -n 1 $(RMW_WORK)/mutant_prefer_inverted.log; \
	  test $$status -eq 1 && grep -q '^RESULT update_rate FAIL .*update stream starved' $(RMW_WORK)/mutant_prefer_inverted.log
	tests/rmw_order/run.sh --case update_rate_sparse --patch tests/cases/own/mutant_clear_backlog.patch \
	  --work $(RMW_WORK)/mutant_clear_backlog > $(RMW_WORK)/mutant_clear_backlog.log 2>&1; status=$$?; \
	  tail -n 1 $(RMW_WORK)/mutant_clear_backlog.log; \
	  test $$status -eq 1 && grep -q '^RESULT update_rate_sparse FAIL .*update stream starved' $(RMW_WORK)/mutant_clear_backlog.log
	tests/rmw_order/run.sh --case clear_inject --patch tests/cases/own/mutant_inject_stuck.patch \
	  --work $(RMW_WORK)/mutant_inject_stuck > $(RMW_WORK)/mutant_inject_stuck.log 2>&1; status=$$?; \
	  tail -n 1 $(RMW_WORK)/mutant_inject_stuck.log; \
	  test $$status -eq 1 && grep -q '^RESULT clear_inject FAIL .*a clear took the armed mask' $(RMW_WORK)/mutant_inject_stuck.log
	tests/rmw_order/run.sh --case gate_idle --patch tests/cases/own/mutant_north_gate_open.patch \
	  --work $(RMW_WORK)/mutant_north_gate_open > $(RMW_WORK)/mutant_north_gate_open.log 2>&1; status=$$?; \
	  tail -n 1 $(RMW_WORK)/mutant_north_gate_open.log; \
	  test $$status -eq 1 && grep -q '^RESULT gate_idle FAIL .*a gate open while the block is idle' $(RMW_WORK)/mutant_north_gate_open.log

# SPEED GRADES
# The 1 GHz grade's design file and configuration must differ from the
# 850 MHz grade's only in clk_ic's period. The check must reject a design
# file with another bench setting and a configuration whose shift mode
# takes the other grade's period.
GRADES_WORK = build/grades

.PHONY: check-grades

check-grades:
	mkdir -p $(GRADES_WORK)
	python3 scripts/check_grades.py
	@echo "check-grades: the design file with another bench time-out must fail"
	sed -f tests/cases/own/grades_bench_seconds.sed design_1g.json > $(GRADES_WORK)/design_1g.json
	! cmp -s design_1g.json $(GRADES_WORK)/design_1g.json
	python3 scripts/check_grades.py --grade-design $(GRADES_WORK)/design_1g.json > $(GRADES_WORK)/bench_seconds.log; \
	  status=$$?; cat $(GRADES_WORK)/bench_seconds.log; \
	  test $$status -ne 0 && grep -q '^RESULT grades FAIL .* beyond clk_ic.s period and target: bench$$' $(GRADES_WORK)/bench_seconds.log
	@echo "check-grades: the configuration whose shift mode sets 1176 must fail"
	sed -f tests/cases/own/grades_shift_period.sed signoff/merano_snp_1g.toml > $(GRADES_WORK)/merano_snp_1g.toml
	! cmp -s signoff/merano_snp_1g.toml $(GRADES_WORK)/merano_snp_1g.toml
	python3 scripts/check_grades.py --grade-config $(GRADES_WORK)/merano_snp_1g.toml > $(GRADES_WORK)/shift_period.log; \
	  status=$$?; cat $(GRADES_WORK)/shift_period.log; \
	  test $$status -ne 0 && grep -q '^RESULT grades FAIL .*CLK_IC_PERIOD_PS must be 1000 in every mode (shift sets 1176)$$' $(GRADES_WORK)/shift_period.log

# CI
# Three lanes run side by side: the flow through global placement with the
# checks that read its database, and the simulations split in two. Every
# step runs even after a failure, so that one run shows them all.
CI_LANES         = flow cases benches
CI_STEPS_flow    = global-place ci-checks early early-1g check-floorplan
CI_STEPS_cases   = directed grant-bound
CI_STEPS_benches = check-grades reset-gating rmw-order bench-periods bench
CI_WORK          = build/ci

.PHONY: ci $(CI_LANES:%=ci-lane-%)

ci:
	@rm -rf $(CI_WORK); mkdir -p $(CI_WORK)
	@for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-lane-$$lane > $(CI_WORK)/$$lane.log 2>&1 & \
	done; \
	wait
	@for lane in $(CI_LANES); do cat $(CI_WORK)/$$lane.log; done
	@passed=0; failed=""; \
	  for step in $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane))); do \
	    if grep -qx "ci: $$step passed in .*" $(CI_WORK)/*.log; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	  done; \
	  [ -z "$$failed" ] || echo "ci: failed steps:$$failed"; \
	  echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	  [ -z "$$failed" ]

$(CI_LANES:%=ci-lane-%): ci-lane-%:
	@for step in $(CI_STEPS_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step PLACED_DB=$(RESULTS)/3_3_place_gp.odb; then verdict=passed; else verdict=failed; fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done

clean-flow:
	rm -rf build/flow

# CLOCK TREE
cts: place
	$(STAGE) cts $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb flow/config.mk flow/route.mk $(CTS_SCRIPTS) $(SDC) -- \
	  sh -c "$(ORFS) clean_cts clean_route clean_finish && $(ORFS) do-cts"

# ROUTING
# Global route is a stage of its own, where ideas are judged before a
# detailed route is started. It stops on overflow.
groute: cts
	$(STAGE) groute $(RESULTS)/5_1_grt.odb build/flow/stamps/cts.sha256 flow/route.mk flow/route.tcl -- \
	  sh -c "$(ORFS) clean_route clean_finish && $(ORFS) do-5_1_grt"

route: groute
	$(STAGE) route $(RESULTS)/5_route.odb build/flow/stamps/groute.sha256 -- \
	  sh -c "$(ORFS) clean_finish && $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# FINAL
# The regions' clock arrivals are balanced on the routed database, between
# the stock fill step, which copies 5_route.odb to 6_1_fill.odb, and the
# final report, which writes 6_final.odb and its parasitics from it.
# 5_route.odb keeps the tree as routed. The parasitics are extracted in a
# session of their own, which writes no database, since the extractor
# rewrites the wires of the database that it reads (run r13).
LOGS = build/flow/logs/asap7/merano_snp/base

# The views' folder is set here, since its platform file serves this stage.
VIEW_DIR        ?= build/views
VIEW_WORK        = $(VIEW_DIR)/work

final: route $(VIEW_WORK)/platform.tcl
	$(STAGE) final $(RESULTS)/6_final.gds build/flow/stamps/route.sha256 flow/final_report.tcl \
	  flow/region_extract.tcl flow/region_balance.tcl $(VIEW_WORK)/platform.tcl -- \
	  sh -c "$(ORFS) clean_finish && $(ORFS) do-6_1_fill do-6_1_fill.sdc && \
	    export BALANCE_PLATFORM=$(VIEW_WORK)/platform.tcl BALANCE_DB=$(RESULTS)/6_1_fill.odb \
	      BALANCE_SPEF=$(RESULTS)/6_1_balance.spef BALANCE_REPORT=$(REPORTS)/6_1_balance.rpt \
	      CLK_IC_PERIOD_PS=$(PERIOD_PS_1G) && \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/region_extract.tcl \
	      > $(LOGS)/6_1_extract.log 2>&1 && \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/region_balance.tcl \
	      > $(LOGS)/6_1_balance.log 2>&1 && \
	    $(ORFS) do-6_final.sdc do-6_report elapsed do-gds"

.PHONY: cts groute route final


# VIEWS
# Every view is written again on each call, so that no view outlives the
# database it came from.
VIEW_DB         ?= $(RESULTS)/6_final.odb
VIEW_GDS        ?= $(dir $(VIEW_DB))6_final.gds
VIEW_THREADS    ?= 2

# A database before detailed routing has nothing to extract. With
# VIEW_PARASITICS=estimate its placement parasitics stand in, to try the views.
VIEW_PARASITICS ?= extract

# The constraints must name the cells of the database, so the views of an
# older database take the SDC of its own commit from VIEW_CONSTRAINTS.
VIEW_CONSTRAINTS ?= constraints

# Corners and their files carry sign-off's names.
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift

VIEW_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_ENV      = VIEW_DB=$(VIEW_DB) VIEW_PLATFORM=$(VIEW_WORK)/platform.tcl VIEW_PARASITICS=$(VIEW_PARASITICS)

# $(call view_session,SCRIPT,VARIABLES,LOG) and $(call view_check,FILE)
view_session = $(VIEW_ENV) $(2) $(VIEW_OPENROAD) flow/views/$(1).tcl > $(VIEW_WORK)/$(3).log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(3).log; echo "views: $(1).tcl failed, see $(VIEW_WORK)/$(3).log"; exit 1; }
view_check = test -s $(1) || { echo "views: $(1) was not written or is empty"; exit 1; }

.PHONY: views views-input views-gds views-netlist views-lef views-spef views-lib views-sdc \
        views-check views-check-selftest views-lef-release \
        $(VIEW_CORNERS:%=views-spef-%) $(VIEW_CORNERS:%=views-lib-%) $(VIEW_MODES:%=views-sdc-%) $(VIEW_MODES:%=views-sdc-1g-%) \
        $(VIEW_CORNERS:%=views-signoff-timing-%)

views: views-gds views-netlist views-lef views-spef views-lib views-sdc $(VIEW_CORNERS:%=views-signoff-timing-%) \
       views-lef-release
	ls -l $(VIEW_DIR)
	$(call views_check_run,,check)
	$(MAKE) --no-print-directory views-check-selftest

views-input:
	@test -s $(VIEW_DB) || { echo "views: no database at $(VIEW_DB). Run make final, or give VIEW_DB."; exit 1; }
	mkdir -p $(VIEW_WORK)

# The corners' Liberty lists and the RC files are taken from the flow's own
# configuration, so the views see the libraries that the flow used. The flow
# keeps no typical list, so TT takes the platform's TC libraries and the same
# SRAM view as the other corners.
$(VIEW_WORK)/platform.tcl: flow/config.mk
	mkdir -p $(@D)
	$(ORFS) print-SLOW_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-FAST_LIB_FILES \
	  print-RCX_RULES print-SET_RC_TCL print-PLATFORM_TCL | sed -n \
	  -e 's/^SLOW_LIB_FILES: *\(.*\)/set liberty_files(SS) {\1}/p' \
	  -e 's/^TC_NLDM_LIB_FILES: *\(.*\)/set liberty_files(TT) {\1}/p' \
	  -e 's/^ADDITIONAL_LIBS: *\(.*\)/lappend liberty_files(TT) {*}{\1}/p' \
	  -e 's/^FAST_LIB_FILES: *\(.*\)/set liberty_files(FF) {\1}/p' \
	  -e 's/^RCX_RULES: *\(.*\)/set extraction_rules {\1}/p' \
	  -e 's/^SET_RC_TCL: *\(.*\)/set rc_script {\1}/p' \
	  -e 's/^PLATFORM_TCL: *\(.*\)/set platform_script {\1}/p' > $@.tmp
	test $$(grep -c ' {/' $@.tmp) -eq 6 && grep -q '^lappend liberty_files(TT) {\*}{/.*fakeram' $@.tmp
	mv $@.tmp $@

# A driving cell on a clock pin would go into every clock arrival of the
# model, while the top drives that pin from its own tree, so the model's copy
# keeps the limits' BUFx2 on the data inputs alone, as sign-off times them.
$(VIEW_WORK)/func_model.sdc: $(VIEW_CONSTRAINTS)/func.sdc
	mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\] *$$/\1[all_inputs -no_clocks]/' $< > $@.tmp
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.tmp
	! grep '^set_driving_cell' $@.tmp | grep -v -q 'all_inputs -no_clocks'
	mv $@.tmp $@

# Layout and netlist
views-gds: views-input
	@test -s $(VIEW_GDS) || { echo "views: no GDS at $(VIEW_GDS). Run make final, or give VIEW_GDS."; exit 1; }
	@test ! $(VIEW_DB) -nt $(VIEW_GDS) || { echo "views: $(VIEW_GDS) is older than $(VIEW_DB)"; exit 1; }
	rm -f $(VIEW_DIR)/merano_snp.gds
	cp $(VIEW_GDS) $(VIEW_DIR)/merano_snp.gds
	@$(call view_check,$(VIEW_DIR)/merano_snp.gds)

# The netlist has no supply pins and no physical-only cells. It serves
# simulation, equivalence and timing at the top.
views-netlist: views-input
	rm -f $(VIEW_DIR)/merano_snp.v
	$(call view_session,netlist,VIEW_OUTPUT=$(VIEW_DIR)/merano_snp.v,netlist)
	@$(call view_check,$(VIEW_DIR)/merano_snp.v)

views-lef: views-input
	rm -f $(VIEW_DIR)/merano_snp.lef
	$(call view_session,abstract,VIEW_OUTPUT=$(VIEW_DIR)/merano_snp.lef,abstract)
	@$(call view_check,$(VIEW_DIR)/merano_snp.lef)

# The abstract must keep the outline and pins of release 1.1, whose table,
# written from 1.1's own abstract by compare_lef.py --write-table, is
# committed as the reference.
LEF_REFERENCE ?= flow/views/merano_snp_1_1_lef.tsv
lef_release_run = python3 scripts/views/compare_lef.py --reference $(LEF_REFERENCE) --release 1.1 --lef $(1) \
  > $(VIEW_WORK)/$(2).log 2>&1; status=$$?; cat $(VIEW_WORK)/$(2).log; exit $$status

views-lef-release: views-lef
	@test -s $(LEF_REFERENCE) || { echo "views: no reference table at $(LEF_REFERENCE)"; exit 1; }
	$(call lef_release_run,$(VIEW_DIR)/merano_snp.lef,lef_release)

# Parasitics and timing models
# The platform has a single extraction model, so the three SPEF hold the same
# RC. Each corner still gets sessions of its own, because with several
# corners loaded one model takes another corner's clock-to-output.
views-spef: $(VIEW_CORNERS:%=views-spef-%)

$(VIEW_CORNERS:%=views-spef-%): views-spef-%: views-input $(VIEW_WORK)/platform.tcl
	rm -f $(VIEW_DIR)/merano_snp_$*.spef
	$(call view_session,parasitics,VIEW_CORNER=$* VIEW_OUTPUT=$(VIEW_DIR)/merano_snp_$*.spef,spef_$*)
	@$(call view_check,$(VIEW_DIR)/merano_snp_$*.spef)

views-lib: $(VIEW_CORNERS:%=views-lib-%)

$(VIEW_CORNERS:%=views-lib-%): views-lib-%: views-spef-% $(VIEW_WORK)/func_model.sdc
	rm -f $(VIEW_DIR)/merano_snp_$*.lib
	$(call view_session,timing_model,VIEW_CORNER=$* VIEW_SPEF=$(VIEW_DIR)/merano_snp_$*.spef \
	  VIEW_SDC=$(VIEW_WORK)/func_model.sdc VIEW_OUTPUT=$(VIEW_DIR)/merano_snp_$*.lib,lib_$*)
	@$(call view_check,$(VIEW_DIR)/merano_snp_$*.lib)

# Constraints
# Each speed grade has its own pair, merano_snp_MODE.sdc at 850 MHz and
# merano_snp_1g_MODE.sdc at 1 GHz. The reference register of each port
# budget is chosen at the slow corner.
views-sdc: $(VIEW_MODES:%=views-sdc-%) $(VIEW_MODES:%=views-sdc-1g-%)

$(VIEW_MODES:%=views-sdc-%): views-sdc-%: views-spef-SS
	rm -f $(VIEW_DIR)/merano_snp_$*.sdc
	$(call view_session,constraints,CLK_IC_PERIOD_PS=$(PERIOD_PS_850) VIEW_CORNER=SS VIEW_SPEF=$(VIEW_DIR)/merano_snp_SS.spef \
	  VIEW_SDC=$(VIEW_CONSTRAINTS)/$*.sdc VIEW_OUTPUT=$(VIEW_DIR)/merano_snp_$*.sdc,sdc_$*)
	@$(call view_check,$(VIEW_DIR)/merano_snp_$*.sdc)

$(VIEW_MODES:%=views-sdc-1g-%): views-sdc-1g-%: views-spef-SS
	rm -f $(VIEW_DIR)/merano_snp_1g_$*.sdc
	$(call view_session,constraints,CLK_IC_PERIOD_PS=$(PERIOD_PS_1G) VIEW_CORNER=SS VIEW_SPEF=$(VIEW_DIR)/merano_snp_SS.spef \
	  VIEW_SDC=$(VIEW_CONSTRAINTS)/$*.sdc VIEW_OUTPUT=$(VIEW_DIR)/merano_snp_1g_$*.sdc,sdc_1g_$*)
	@$(call view_check,$(VIEW_DIR)/merano_snp_1g_$*.sdc)

# Check
# The views are held to the pin-order file and to each other, and each
# corner's model to sign-off's timing of the same port paths. That timing is
# taken again, port by port, from the inputs that sign-off's own run in
# VIEW_SIGNOFF_DIR loaded.
VIEW_SIGNOFF_DIR ?= $(SIGNOFF_DIR)

$(VIEW_CORNERS:%=views-signoff-timing-%): views-signoff-timing-%: views-input
	rm -f $(VIEW_WORK)/signoff_timing_$*.tsv
	PORT_SIGNOFF_DIR=$(VIEW_SIGNOFF_DIR) PORT_MODE=func PORT_CORNER=$* PORT_OUTPUT=$(VIEW_WORK)/signoff_timing_$*.tsv \
	  $(VIEW_OPENROAD) scripts/views/port_timing.tcl > $(VIEW_WORK)/signoff_timing_$*.log 2>&1 || \
	  { tail -n 20 $(VIEW_WORK)/signoff_timing_$*.log; echo "views: sign-off timing of $* failed, see $(VIEW_WORK)/signoff_timing_$*.log"; exit 1; }
	@$(call view_check,$(VIEW_WORK)/signoff_timing_$*.tsv)

VIEW_CHECK_FILES = --lef $(VIEW_DIR)/merano_snp.lef --netlist $(VIEW_DIR)/merano_snp.v --pin-order flow/pin_order.cfg \
  --constraints $(VIEW_CONSTRAINTS)/func.sdc \
  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEW_DIR)/merano_snp_$(corner).lib \
    --port-timing $(corner)=$(VIEW_WORK)/signoff_timing_$(corner).tsv) \
  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEW_DIR)/merano_snp_$(mode).sdc --sdc 1g_$(mode)=$(VIEW_DIR)/merano_snp_1g_$(mode).sdc) \
  --sdc-period func=$(PERIOD_PS_850) --sdc-period 1g_func=$(PERIOD_PS_1G)

# $(call views_check_run,ARGUMENTS,LOG) runs the check, with files given in
# ARGUMENTS in place of some views, prints its log and exits with its status.
views_check_run = python3 scripts/views/check_views.py $(VIEW_CHECK_FILES) $(1) > $(VIEW_WORK)/$(2).log 2>&1; \
  status=$$?; cat $(VIEW_WORK)/$(2).log; exit $$status

views-check:
	$(call views_check_run,,check)

# The check must reject a copy of the LEF in which two pins have swapped
# places, and a copy of the TT model with one setup arc edited.
VIEW_SELFTEST = $(VIEW_WORK)/selftest

views-check-selftest:
	mkdir -p $(VIEW_SELFTEST)
	@echo "views-check-selftest: the LEF with upd_valid and hwrite swapped must fail"
	sed -f tests/cases/own/views_lef_swapped_pins.sed $(VIEW_DIR)/merano_snp.lef > $(VIEW_SELFTEST)/merano_snp.lef
	! cmp -s $(VIEW_DIR)/merano_snp.lef $(VIEW_SELFTEST)/merano_snp.lef
	! ( $(call views_check_run,--lef $(VIEW_SELFTEST)/merano_snp.lef,selftest/lef_swapped_pins) )
	grep -q '^FAIL LEF pins: .*upd_valid is on the west edge' $(VIEW_SELFTEST)/lef_swapped_pins.log
	@echo "views-check-selftest: the same LEF must fail the comparison with release 1.1"
	! ( $(call lef_release_run,$(VIEW_SELFTEST)/merano_snp.lef,selftest/lef_release_swapped_pins) )
	grep -q '^FAIL LEF against release 1.1: pin upd_valid has other shapes' $(VIEW_SELFTEST)/lef_release_swapped_pins.log
	@echo "views-check-selftest: the TT model with the setup arc of upd_valid edited must fail"
	sed -f tests/cases/own/views_lib_edited_arc.sed $(VIEW_DIR)/merano_snp_TT.lib > $(VIEW_SELFTEST)/merano_snp_TT.lib
	! cmp -s $(VIEW_DIR)/merano_snp_TT.lib $(VIEW_SELFTEST)/merano_snp_TT.lib
	! ( $(call views_check_run,--liberty TT=$(VIEW_SELFTEST)/merano_snp_TT.lib,selftest/lib_edited_arc) )
	grep -q '^FAIL timing TT update: .*upd_valid setup' $(VIEW_SELFTEST)/lib_edited_arc.log
	@echo "views-check-selftest: the 1 GHz func SDC with the 850 MHz period must fail"
	sed -f tests/cases/own/views_sdc_1g_period.sed $(VIEW_DIR)/merano_snp_1g_func.sdc > $(VIEW_SELFTEST)/merano_snp_1g_func.sdc
	! cmp -s $(VIEW_DIR)/merano_snp_1g_func.sdc $(VIEW_SELFTEST)/merano_snp_1g_func.sdc
	! ( $(call views_check_run,--sdc 1g_func=$(VIEW_SELFTEST)/merano_snp_1g_func.sdc,selftest/sdc_1g_period) )
	grep -q "^FAIL SDC 1g_func: clk_ic's period is 1176.0000, not 1000" $(VIEW_SELFTEST)/sdc_1g_period.log
	@echo "views-check-selftest: every copy was rejected"

# ECO
# Fixes on the routed database run as a flow variant of their own, so that
# the final stage's database stays as it was built. The variant's final
# report and GDS are the stock flow's. The stage times SS, TT and FF with the
# views' Liberty lists, from the views' platform file. The extra hold
# margins that the tree stage put on clock pins are dropped from its
# constraints, since the stage times extracted parasitics.
ECO_RESULTS         = build/flow/results/asap7/merano_snp/eco
ORFS_ECO            = $(ORFS) FLOW_VARIANT=eco
ECO_PLATFORM        = $(VIEW_WORK)/platform.tcl
ECO_HOLD_MARGIN_PS ?= 3
ECO_ROUNDS         ?= 3

eco: final $(ECO_PLATFORM)
	$(STAGE) eco $(ECO_RESULTS)/6_final.gds build/flow/stamps/final.sha256 $(ECO_PLATFORM) \
	  flow/eco.tcl flow/eco_common.tcl flow/port_buffers.tcl -- \
	  sh -c "rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	    cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb && \
	    grep -v '^set_clock_uncertainty -\(hold\|setup\) .*get_pins' $(RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_0_eco.sdc && \
	    cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_eco.spef && \
	    ECO_PLATFORM=$(CURDIR)/$(ECO_PLATFORM) ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
	    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_CLOCK_SLEW_PS=55 ECO_CLOCK_BUFFER=BUFx4f_ASAP7_75t_SL ECO_SLEW_MARGIN=20 \
	      $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	    $(ORFS_ECO) do-6_report do-gds"

.PHONY: eco

# HOLD BUFFERS AND HOLD BY CLASS
# The buffers are counted on the final database against the 1.2 target.
# Hold by class is read at the tree stage with its own estimate and
# constraints, and on the routed database with its SPEF in each sign-off
# mode, one corner per session.
HOLD_DB          ?= $(RESULTS)/6_final.odb
HOLD_SPEF        ?= $(dir $(HOLD_DB))6_final.spef
HOLD_TREE_DB     ?= $(RESULTS)/4_cts.odb
HOLD_WORK        ?= build/hold
HOLD_BUFFERS_MAX  = 2000

.PHONY: hold-buffers hold-classes hold-selftest

hold-buffers:
	mkdir -p $(HOLD_WORK)
	openroad -no_init -no_splash -exit -python scripts/hold_buffers.py --db $(HOLD_DB) \
	  --tsv $(HOLD_WORK)/buffers.tsv --max $(HOLD_BUFFERS_MAX)

hold-classes: $(VIEW_WORK)/platform.tcl
	mkdir -p $(HOLD_WORK)
	for corner in $(VIEW_CORNERS); do \
	  scripts/hold_classes.tcl --corner $$corner --platform $(VIEW_WORK)/platform.tcl --label flow --estimate \
	    --sdc $(basename $(HOLD_TREE_DB)).sdc --table $(HOLD_WORK)/tree_$$corner.tsv $(HOLD_TREE_DB) || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    scripts/hold_classes.tcl --corner $$corner --platform $(VIEW_WORK)/platform.tcl --label $$mode \
	      --spef $(HOLD_SPEF) --sdc $(VIEW_CONSTRAINTS)/$$mode.sdc --table $(HOLD_WORK)/$${mode}_$$corner.tsv $(HOLD_DB) || exit 1; \
	  done; \
	done

# One buffer added on a same-leaf hop must raise that count by exactly one
# and fail a limit set at the old count. Scan inputs left open, and a
# constraint naming a missing port, must fail the classes.
hold-selftest: $(VIEW_WORK)/platform.tcl
	mkdir -p $(HOLD_WORK)/cases
	openroad -no_init -no_splash -exit -python scripts/hold_buffers.py --db $(HOLD_TREE_DB) --tsv $(HOLD_WORK)/cases/before.tsv
	CASE_INPUT=$(HOLD_TREE_DB) CASE_OUTPUT=$(HOLD_WORK)/cases/hold_same_leaf_added.odb \
	  openroad -no_init -no_splash -exit tests/cases/own/hold_same_leaf_added.tcl
	openroad -no_init -no_splash -exit -python scripts/hold_buffers.py --db $(HOLD_WORK)/cases/hold_same_leaf_added.odb \
	  --tsv $(HOLD_WORK)/cases/after.tsv
	test $$(awk '$$1 == "si_same_leaf" {print $$2}' $(HOLD_WORK)/cases/after.tsv) -eq \
	  $$(( $$(awk '$$1 == "si_same_leaf" {print $$2}' $(HOLD_WORK)/cases/before.tsv) + 1 ))
	! openroad -no_init -no_splash -exit -python scripts/hold_buffers.py --db $(HOLD_WORK)/cases/hold_same_leaf_added.odb \
	  --max $$(awk '$$1 == "total" {print $$2}' $(HOLD_WORK)/cases/before.tsv)
	CASE_INPUT=$(HOLD_TREE_DB) CASE_OUTPUT=$(HOLD_WORK)/cases/hold_si_open.odb \
	  openroad -no_init -no_splash -exit tests/cases/own/hold_si_open.tcl
	scripts/hold_classes.tcl --corner FF --platform $(VIEW_WORK)/platform.tcl --label shift --estimate \
	  --sdc $(VIEW_CONSTRAINTS)/shift.sdc $(HOLD_WORK)/cases/hold_si_open.odb > $(HOLD_WORK)/cases/si_open.log 2>&1; \
	  status=$$?; tail -n 1 $(HOLD_WORK)/cases/si_open.log; \
	  test $$status -ne 0 && grep -q 'FAIL no scan flop has its SI connected' $(HOLD_WORK)/cases/si_open.log
	sed -f tests/cases/own/hold_missing_port.sed $(VIEW_CONSTRAINTS)/func.sdc > $(HOLD_WORK)/cases/func_missing_port.sdc
	! cmp -s $(VIEW_CONSTRAINTS)/func.sdc $(HOLD_WORK)/cases/func_missing_port.sdc
	scripts/hold_classes.tcl --corner FF --platform $(VIEW_WORK)/platform.tcl --label func --estimate \
	  --sdc $(HOLD_WORK)/cases/func_missing_port.sdc $(HOLD_TREE_DB) > $(HOLD_WORK)/cases/missing_port.log 2>&1; \
	  status=$$?; tail -n 1 $(HOLD_WORK)/cases/missing_port.log; \
	  test $$status -ne 0 && grep -q "FAIL .*port 'cluster_alive' not found" $(HOLD_WORK)/cases/missing_port.log

# SIGN-OFF
# The sign-off command judges the routed layout in both modes at SS, TT
# and FF, once for each speed grade, and the project's own checks follow
# with the flow's extracted parasitics. All always run, and any failing
# fails the target. SIGNOFF_FLAGS=--record writes each grade's figures to
# runs/signoff.csv under its own name; the grades run one after the other,
# since both write that file.
SIGNOFF_DIR    ?= build/signoff
SIGNOFF_1G_DIR ?= build/signoff_1g
SIGNOFF_FLAGS  ?=

.PHONY: signoff own-checks

OWN_CHECKS = scripts/run_own_checks.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef

signoff: final
	status=0; \
	signoff run signoff/merano_snp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	signoff run signoff/merano_snp_1g.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_1G_DIR) || status=1; \
	$(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) --no-print-directory check-chains CHAINS_DB=$(RESULTS)/4_cts.odb || status=1; \
	$(MAKE) --no-print-directory check-chains-selftest || status=1; \
	$(MAKE) --no-print-directory port-fanout-selftest || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	exit $$status

own-checks:
	$(OWN_CHECKS)

# The ECO stage's database is judged whole by the same configuration, and
# the own checks read its extracted parasitics into logs of their own.
ECO_SIGNOFF_DIR ?= build/signoff_eco

.PHONY: signoff-eco

signoff-eco: eco
	status=0; \
	signoff run signoff/merano_snp.toml -D layout=eco --out $(ECO_SIGNOFF_DIR) || status=1; \
	OWN_CHECKS_LOGS=build/own/checks_eco \
	  scripts/run_own_checks.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef || status=1; \
	exit $$status

# CLOCK AND PATH REPORTS
# The trunk report page is written from the final database and names its
# run (TRUNK_RUN=r03). The worst paths read sign-off's parasitics, so they
# follow make signoff, and the table lands in build/worst_paths.
TRUNK_RUN ?=

.PHONY: trunk-report worst-paths

trunk-report:
	@test -n "$(TRUNK_RUN)" || { echo "trunk-report: name the run, as in TRUNK_RUN=r03"; exit 1; }
	python3 scripts/trunk_report.py --database $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --run $(TRUNK_RUN)

# The macro's view is typical only, so its read paths keep a margin at SS
# in the 1 GHz grade, against a macro that slows as much as the cells.
SRAM_READ_MARGIN_PS = 40

worst-paths:
	CLK_IC_PERIOD_PS=$(PERIOD_PS_850) python3 scripts/worst_paths.py --database $(RESULTS)/6_final.odb \
	  --parasitics $(SIGNOFF_DIR)/parasitics --work build/worst_paths
	CLK_IC_PERIOD_PS=$(PERIOD_PS_1G) python3 scripts/worst_paths.py --database $(RESULTS)/6_final.odb \
	  --parasitics $(SIGNOFF_1G_DIR)/parasitics --work build/worst_paths_1g --setup-corners SS,TT,FF \
	  --class-min "SRAM read into C1=$(SRAM_READ_MARGIN_PS)"
