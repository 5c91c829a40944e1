# Cascabel-DFS build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
BUILD := build/flow
DESIGN_JSON ?= design.json
export FLOW_HOME
export OUT_DIR := $(BUILD)
export DESIGN_JSON

OPENROAD := openroad -exit -no_init -threads $(THREADS)
TIME := /usr/bin/time -f "%e s, %M kB"
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

FLOW_COMMON := flow/cascabel_dfs/setup.tcl flow/lib/stage.tcl
SYNTH_INPUTS = flow/synth.tcl flow/cascabel_dfs/setup.tcl $(BUILD)/synth_design.txt $(RTL_FILES)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/floorplan.tcl flow/scan.tcl flow/lib/pins.tcl
PDN_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/pdn.tcl
PLACE_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/place.tcl flow/scan.tcl flow/lib/pins.tcl flow/lib/spares.tcl \
	constraints/cascabel_dfs_func.sdc
REPAIR_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/repair.tcl constraints/cascabel_dfs_func.sdc
CLOCK_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/clock.tcl flow/lib/clock_tree.tcl constraints/cascabel_dfs_func.sdc
CLOCK_REPAIR_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/clock_repair.tcl constraints/cascabel_dfs_func.sdc \
	constraints/cascabel_dfs_shift.sdc
ROUTE_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/route.tcl flow/lib/timing_summary.tcl constraints/cascabel_dfs_func.sdc
ECO_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/eco.tcl flow/lib/timing_summary.tcl flow/lib/clock_tree.tcl \
	constraints/cascabel_dfs_func.sdc
FINISH_INPUTS := $(FLOW_COMMON) flow/cascabel_dfs/finish.tcl scripts/gds_clear_dates.py

.PHONY: synth floorplan pdn place repair clock clock-repair route finish views views-commit views-bad eco picture picture-routed ci-flow flow-checks check-floorplan check-floorplan-bad \
	early clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place_global.odb
repair: $(BUILD)/6_place_detail.odb
clock: $(BUILD)/7_clock_tree.odb
clock-repair: $(BUILD)/7_clock.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
finish: $(BUILD)/final.gds

# Rewrite a stage's checksum only when its inputs' content changes, so that
# make restarts from the first stage whose scripts, sources or upstream stage differ.
define checksum
	@mkdir -p $(BUILD)/logs
	@cat $(filter-out FORCE,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis reads only the top and the file list of design.json, so bench edits leave the flow alone
$(BUILD)/synth_design.txt: $(DESIGN_JSON) FORCE
	@mkdir -p $(BUILD)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"]); print("\n".join(d["files"]))' \
		$(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(checksum)
$(BUILD)/floorplan.sum: $(BUILD)/synth.sum $(FLOORPLAN_INPUTS) FORCE
	$(checksum)
$(BUILD)/pdn.sum: $(BUILD)/floorplan.sum $(PDN_INPUTS) FORCE
	$(checksum)
$(BUILD)/place.sum: $(BUILD)/pdn.sum $(PLACE_INPUTS) FORCE
	$(checksum)
$(BUILD)/repair.sum: $(BUILD)/place.sum $(REPAIR_INPUTS) FORCE
	$(checksum)
$(BUILD)/clock.sum: $(BUILD)/repair.sum $(CLOCK_INPUTS) FORCE
	$(checksum)
$(BUILD)/clock_repair.sum: $(BUILD)/clock.sum $(CLOCK_REPAIR_INPUTS) FORCE
	$(checksum)
$(BUILD)/route.sum: $(BUILD)/clock_repair.sum $(ROUTE_INPUTS) FORCE
	$(checksum)
$(BUILD)/eco.sum: $(BUILD)/route.sum $(ECO_INPUTS) FORCE
	$(checksum)
$(BUILD)/finish.sum: $(BUILD)/eco.sum $(FINISH_INPUTS) FORCE
	$(checksum)

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	$(TIME) -o $(BUILD)/logs/1_synth.time yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	@echo "synth: $$(cat $(BUILD)/logs/1_synth.time)"

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum | $(BUILD)/1_synth.v
	$(TIME) -o $(BUILD)/logs/2_floorplan.time $(OPENROAD) flow/cascabel_dfs/floorplan.tcl > $(BUILD)/logs/2_floorplan.log
	@echo "floorplan: $$(cat $(BUILD)/logs/2_floorplan.time)"

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sum | $(BUILD)/2_floorplan.odb
	$(TIME) -o $(BUILD)/logs/3_pdn.time $(OPENROAD) flow/cascabel_dfs/pdn.tcl > $(BUILD)/logs/3_pdn.log
	@echo "pdn: $$(cat $(BUILD)/logs/3_pdn.time)"

$(BUILD)/4_place_global.odb: $(BUILD)/place.sum | $(BUILD)/3_pdn.odb
	$(TIME) -o $(BUILD)/logs/4_place_global.time $(OPENROAD) flow/cascabel_dfs/place.tcl > $(BUILD)/logs/4_place_global.log
	@echo "place: $$(cat $(BUILD)/logs/4_place_global.time)"

$(BUILD)/6_place_detail.odb: $(BUILD)/repair.sum | $(BUILD)/4_place_global.odb
	$(TIME) -o $(BUILD)/logs/6_place_detail.time $(OPENROAD) flow/cascabel_dfs/repair.tcl > $(BUILD)/logs/6_place_detail.log
	@echo "repair: $$(cat $(BUILD)/logs/6_place_detail.time)"

$(BUILD)/7_clock_tree.odb: $(BUILD)/clock.sum | $(BUILD)/6_place_detail.odb
	$(TIME) -o $(BUILD)/logs/7_clock_tree.time $(OPENROAD) flow/cascabel_dfs/clock.tcl > $(BUILD)/logs/7_clock_tree.log
	@echo "clock: $$(cat $(BUILD)/logs/7_clock_tree.time)"

# Repair in one session for each mode, functional first
$(BUILD)/7_clock.odb: $(BUILD)/clock_repair.sum | $(BUILD)/7_clock_tree.odb
	for mode in func shift; do \
		MODE=$$mode $(TIME) -o $(BUILD)/logs/7_clock_$$mode.time $(OPENROAD) flow/cascabel_dfs/clock_repair.tcl \
			> $(BUILD)/logs/7_clock_$$mode.log || exit 1; \
		echo "clock repair $$mode: $$(cat $(BUILD)/logs/7_clock_$$mode.time)"; \
	done

# route.tcl sets its own thread count from THREADS, since setup.tcl fixes eight
$(BUILD)/9_route.odb: $(BUILD)/route.sum | $(BUILD)/7_clock.odb
	$(TIME) -o $(BUILD)/logs/9_route.time env THREADS=$(THREADS) $(OPENROAD) flow/cascabel_dfs/route.tcl \
		> $(BUILD)/logs/9_route.log
	@echo "route: $$(cat $(BUILD)/logs/9_route.time)"

# The ECO repairs what the routed, extracted block still misses
$(BUILD)/10_eco.odb: $(BUILD)/eco.sum | $(BUILD)/9_route.odb
	$(TIME) -o $(BUILD)/logs/10_eco.time env THREADS=$(THREADS) ECO_LOG=$(BUILD)/logs/10_eco.log \
		$(OPENROAD) flow/cascabel_dfs/eco.tcl \
		> $(BUILD)/logs/10_eco.log
	@echo "eco: $$(cat $(BUILD)/logs/10_eco.time)"

$(BUILD)/final.gds: $(BUILD)/finish.sum | $(BUILD)/10_eco.odb
	$(TIME) -o $(BUILD)/logs/final.time $(OPENROAD) flow/cascabel_dfs/finish.tcl > $(BUILD)/logs/final.log
	@echo "finish: $$(cat $(BUILD)/logs/final.time)"

# Hand-off views from the final database, one OpenROAD session a corner. The
# target never rebuilds the database: it stops when the final stage is missing.
VIEWS ?= build/views
LIBERTY_VIEWS := $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach side,late early,cascabel_dfs_$(mode)_$(corner)_$(side).lib)))

views:
	@rm -f $(VIEWS)/views.sum
	@for file in $(BUILD)/final.odb $(BUILD)/final.gds; do \
		[ -f $$file ] || { echo "views: $$file is missing; make finish builds it"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/cascabel_dfs.gds
	for mode in func shift; do for corner in SS FF; do session=$${mode}_$$corner; \
		CORNER=$$corner MODE=$$mode VIEWS_DIR=$(VIEWS) THREADS=$(THREADS) $(TIME) -o $(VIEWS)/views_$$session.time \
			$(OPENROAD) flow/cascabel_dfs/views.tcl > $(VIEWS)/views_$$session.log \
			|| { tail -5 $(VIEWS)/views_$$session.log; exit 1; }; \
		grep '^views:' $(VIEWS)/views_$$session.log; \
		echo "views $$session: $$(cat $(VIEWS)/views_$$session.time)"; \
		python3 scripts/views_liberty.py $(VIEWS)/model/cascabel_dfs_$$session.lib $(VIEWS)/model/cascabel_dfs_$$session.tsv \
			$(VIEWS)/cascabel_dfs_$${session}_late.lib $(VIEWS)/cascabel_dfs_$${session}_early.lib \
			--library cascabel_dfs_$$session || exit 1; \
	done; done
	for mode in func shift; do \
		MODE=$$mode DATABASE=$(BUILD)/final.odb SPEF_DIR=$(VIEWS) SDC_DIR=$(VIEWS) \
			WORK=$(VIEWS)/handoff_sdc THREADS=1 $(TIME) -o $(VIEWS)/handoff_sdc_$$mode.time \
			openroad -exit -no_init -threads 1 scripts/handoff_sdc.tcl > $(VIEWS)/handoff_sdc_$$mode.log 2>&1 \
			|| { tail -5 $(VIEWS)/handoff_sdc_$$mode.log; exit 1; }; \
		echo "hand-off SDC $$mode: $$(cat $(VIEWS)/handoff_sdc_$$mode.time)"; \
	done
	DATABASE=$(BUILD)/final.odb SPEF_DIR=$(VIEWS) CLOCK_REPORT_BUILD=$(VIEWS)/clock_report bash scripts/clock_report.sh \
		> $(VIEWS)/clock_report.log \
		|| echo "views: the crossing report misses its limits, see $(VIEWS)/crossing_report.txt"
	cp $(VIEWS)/clock_report/crossing_report.txt $(VIEWS)/clock_report/crossings_*.tsv $(VIEWS)/
	grep -E '^(PASS|FAIL)' $(VIEWS)/crossing_report.txt
	VIEWS=$(VIEWS) DATABASE=$(BUILD)/final.odb THREADS=$(THREADS) bash scripts/views_readback.sh \
		2>&1 | tee $(VIEWS)/readback.log

# Build the views only when the folder lacks a passed read-back of this final database and these scripts
VIEW_INPUTS = $(BUILD)/final.odb $(BUILD)/final.gds $(FLOW_COMMON) flow/cascabel_dfs/views.tcl flow/lib/port_arcs.tcl \
	scripts/views_liberty.py scripts/views_timing.tcl scripts/views_readback.sh scripts/views_lef.tcl scripts/views_gds.py \
	scripts/handoff_sdc.tcl scripts/clock_report.sh scripts/clock_report.tcl scripts/crossing_report.py \
	constraints/cascabel_dfs_func.sdc constraints/cascabel_dfs_shift.sdc

.PHONY: views-current
views-current:
	@mkdir -p $(VIEWS)
	@cat $(VIEW_INPUTS) | sha1sum > $(VIEWS)/views.sum.new
	@if cmp -s $(VIEWS)/views.sum.new $(VIEWS)/views.sum && grep -q '^PASS views-readback' $(VIEWS)/readback.log; then \
		rm $(VIEWS)/views.sum.new; echo "views: $(VIEWS) holds a passed read-back of these inputs"; \
	else \
		rm -f $(VIEWS)/views.sum; $(MAKE) views && mv $(VIEWS)/views.sum.new $(VIEWS)/views.sum; \
	fi

# Copy the LEF, Liberty and hand-off SDC views into views/, where they are committed, once their read-back has passed; the
# hand-off SDC is one file a mode, or one a mode and corner where no single reference pin per clock serves all corners
views-commit:
	@grep -q '^PASS views-readback' $(VIEWS)/readback.log \
		|| { echo "views-commit: no passed read-back in $(VIEWS)/readback.log; run make views"; exit 1; }
	@mkdir -p views
	rm -f views/*.lib views/*.sdc
	cd $(VIEWS) && cp cascabel_dfs.lef $(LIBERTY_VIEWS) $(CURDIR)/views/
	cd $(VIEWS) && cp $(sort $(notdir $(wildcard $(VIEWS)/cascabel_dfs_*_handoff.sdc))) $(CURDIR)/views/

# The read-back on a LEF without hdr_valid and with the late SS view of each mode read as the early one; it must fail on all three
VIEWS_BAD := $(VIEWS)/bad

views-bad:
	@mkdir -p $(VIEWS_BAD)
	@awk '/^  PIN hdr_valid$$/ {skip = 1} !skip {print} /^  END hdr_valid$$/ {skip = 0}' \
		$(VIEWS)/cascabel_dfs.lef > $(VIEWS_BAD)/cascabel_dfs.lef
	@echo "views-bad: hdr_valid removed from the LEF, the late SS view of each mode read as the early one"
	@if VIEWS=$(VIEWS) LEF=$(VIEWS_BAD)/cascabel_dfs.lef EARLY_FUNC_SS=$(VIEWS)/cascabel_dfs_func_SS_late.lib \
		EARLY_SHIFT_SS=$(VIEWS)/cascabel_dfs_shift_SS_late.lib MODES="func shift" CORNERS=SS \
		PARTS="lef timing" READBACK_BUILD=$(VIEWS_BAD)/readback DATABASE=$(BUILD)/final.odb THREADS=$(THREADS) \
		bash scripts/views_readback.sh > $(VIEWS_BAD)/readback.log 2>&1; then \
		echo "views-bad: the read-back passed the damaged views"; exit 1; \
	fi
	@grep -e '^FAIL' $(VIEWS_BAD)/readback.log | head -8
	@grep -q '^FAIL lef-pins: .*missing {hdr_valid}' $(VIEWS_BAD)/readback.log \
		&& grep -q '^FAIL liberty-func_SS: early rpt_' $(VIEWS_BAD)/readback.log \
		&& grep -q '^FAIL liberty-shift_SS: early ' $(VIEWS_BAD)/readback.log \
		|| { echo "views-bad: failed, but not on the missing pin and the early clock-to-output of both modes"; exit 1; }
	@echo "views-bad: failed as it must"

# The hand-off SDC against the sign-off's own worst slacks, which make signoff runs after the sign-off
HANDOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

.PHONY: handoff-sdc-check handoff-sdc-bad
handoff-sdc-check:
	VIEWS=$(VIEWS) SIGNOFF_REPORT=$(HANDOFF_REPORT) READBACK_BUILD=$(VIEWS)/handoff_sdc_check THREADS=1 JOBS=3 \
		bash scripts/handoff_sdc_check.sh 2>&1 | tee $(VIEWS)/handoff_sdc_check.log

# The read-back without the report FIFO's hold false path, then without its bound; each must fail on its row
handoff-sdc-bad:
	@for case in hold bound; do \
		if VIEWS=$(VIEWS) SIGNOFF_REPORT=$(HANDOFF_REPORT) READBACK_BUILD=$(VIEWS)/handoff_sdc_bad_$$case THREADS=1 JOBS=3 \
			CASE=tests/cases/handoff_sdc_fifo_$$case.sed bash scripts/handoff_sdc_check.sh > $(VIEWS)/handoff_sdc_bad_$$case.log 2>&1; then \
			echo "handoff-sdc-bad: the read-back passed the $$case case"; exit 1; \
		fi; \
		grep '^FAIL' $(VIEWS)/handoff_sdc_bad_$$case.log; \
	done
	@grep -q '^FAIL func-FF: .*clk_qtr to clk_fab hold' $(VIEWS)/handoff_sdc_bad_hold.log \
		|| { echo "handoff-sdc-bad: the hold case failed, but not on the clk_qtr to clk_fab hold row at FF"; exit 1; }
	@grep -q '^FAIL func-SS: .*clk_qtr to clk_fab setup' $(VIEWS)/handoff_sdc_bad_bound.log \
		|| { echo "handoff-sdc-bad: the bound case failed, but not on the clk_qtr to clk_fab setup row at SS"; exit 1; }
	@echo "handoff-sdc-bad: failed as it must"

# Flow checks on the globally placed database; the floorplan check needs legal cells, so it reads the repaired one
flow-checks: $(BUILD)/4_place_global.odb
	for mode in func shift; do \
		STAGE=4_place_global MODE=$$mode $(OPENROAD) flow/cascabel_dfs/checks.tcl 2>&1 \
			| tee $(BUILD)/logs/flow_checks_$$mode.log | grep -E "^(PASS|FAIL|  )| checks failed" || exit 1; \
	done

# A copy with one register's clock pin disconnected must fail the flow checks on that pin
FLOW_CHECKS_BAD := $(BUILD)/flow_checks_bad
.PHONY: flow-checks-bad
flow-checks-bad: $(BUILD)/4_place_global.odb
	@mkdir -p $(FLOW_CHECKS_BAD) $(BUILD)/logs
	@DATABASE=$(BUILD)/4_place_global.odb OUTPUT=$(FLOW_CHECKS_BAD)/4_place_global.odb \
		$(OPENROAD) tests/cases/flow_check_unclocked.tcl 2>&1 | tee $(BUILD)/logs/flow_checks_case.log \
		| grep '^flow_checks_case:'
	@pin=$$(sed -n 's/^flow_checks_case: disconnected \([^ ]*\) .*/\1/p' $(BUILD)/logs/flow_checks_case.log); \
	[ -n "$$pin" ] || { echo "flow-checks-bad: the case named no register"; exit 1; }; \
	for mode in func shift; do \
		log=$(BUILD)/logs/flow_checks_bad_$$mode.log; \
		if STAGE=4_place_global MODE=$$mode OUT_DIR=$(FLOW_CHECKS_BAD) $(OPENROAD) flow/cascabel_dfs/checks.tcl \
			> $$log 2>&1; then \
			echo "flow-checks-bad: the $$mode checks passed with $$pin unclocked"; exit 1; \
		fi; \
		grep -E '^FAIL|checks failed' $$log; \
		grep -q "^FAIL constrained/$$mode " $$log && grep -qxF "    $$pin" $$log \
			|| { echo "flow-checks-bad: $$mode failed, but not on $$pin"; exit 1; }; \
	done
	@echo "flow-checks-bad: failed as it must"

check-floorplan: $(BUILD)/6_place_detail.odb
	STAGE=6_place_detail SETTINGS=flow/cascabel_dfs/setup.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(BUILD)/logs/check_floorplan.log

# The same check on a settings file that breaks the targets; it must fail
check-floorplan-bad: $(BUILD)/6_place_detail.odb
	@if STAGE=6_place_detail SETTINGS=tests/cases/bad_floorplan_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a bad settings file"; exit 1; \
	else \
		grep FAIL $(BUILD)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: failed as it must"; \
	fi

early: $(BUILD)/4_place_global.odb
	signoff run signoff/cascabel_dfs.toml --early $(BUILD)/4_place_global.odb

# Picture of the placed layout, cells coloured by unit
picture: $(BUILD)/6_place_detail.odb
	STAGE=6_place_detail DUMP=$(BUILD)/placement.txt $(OPENROAD) scripts/layout_dump.tcl > $(BUILD)/logs/picture.log
	klayout -zz -r scripts/layout_picture.py -rd dump_file=$(BUILD)/placement.txt -rd png_file=runs/placement.png

# Picture of the routed layout from the final GDS. The target never rebuilds
# the GDS: it stops when the final stage is missing.
picture-routed:
	@for file in $(BUILD)/final.gds $(BUILD)/final.lyt; do \
		[ -f $$file ] || { echo "picture-routed: $$file is missing; make finish builds it"; exit 1; }; \
	done
	klayout -zz -r scripts/layout_routed.py -rd gds_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/final.lyt \
		-rd png_file=runs/layout.png

ci-flow: flow-checks flow-checks-bad check-floorplan check-floorplan-bad early

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.sum $(BUILD)/1_synth.v $(BUILD)/reports $(BUILD)/logs

FORCE:

.DELETE_ON_ERROR:

# Tests that CI runs: the model, the bench, the sign-off's function checks and the flow through placement
.PHONY: test model-test bench function-signoff

model-test:
	python3 -m pytest -q model

bench:
	bash scripts/run_bench.sh

function-signoff:
	signoff run signoff/cascabel_dfs.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 6

# The bench on a copy that lost one case file must fail on that file
BENCH_BAD := build/bench_bad
.PHONY: bench-bad cases-check
bench-bad:
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)/tests
	cp -r signoff macros doc rtl tb model design.json $(BENCH_BAD)/
	cp -r tests/cases $(BENCH_BAD)/tests/
	removed=$$(grep -v '^#' tests/cases/bench_case_removed.txt); \
	test=$$(echo "$$removed" | cut -d/ -f3); \
	rm $(BENCH_BAD)/$$removed || exit 1; \
	echo "bench-bad: running the bench without $$removed"; \
	(cd $(BENCH_BAD) && signoff run signoff/cascabel_dfs.toml --only bench --out build/signoff/bench -j 4) \
		> $(BENCH_BAD)/signoff.log 2>&1; \
	grep -q "^FAIL  bench" $(BENCH_BAD)/signoff.log \
		|| { echo "bench-bad: the bench did not fail"; exit 1; }; \
	grep -q "fail run/test=$$test: BENCH FAIL: case $$test is incomplete, after: ERROR case file $$removed is missing" \
		$(BENCH_BAD)/signoff.log || { echo "bench-bad: failed, but not on the missing file"; exit 1; }
	@echo "bench-bad: failed as it must"

# Regenerate the cases in a copy and compare them with the committed ones
CASES_CHECK := build/cases_check
cases-check:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)/tests
	cp -r rtl model $(CASES_CHECK)/
	cp -r tests/cases $(CASES_CHECK)/tests/
	@echo "cases-check: regenerating the cases, about 40 s"
	cd $(CASES_CHECK) && python3 tests/cases/generate.py > ../cases_check.log 2>&1 \
		|| { tail -5 ../cases_check.log; exit 1; }
	diff -r -x dfs4 tests/cases $(CASES_CHECK)/tests/cases \
		|| { echo "cases-check: the generator writes other cases than the committed ones"; exit 1; }
	@echo "cases-check: the generated cases match"

# CI's two parts run side by side, each in order: the two-antenna block and the derivative
TEST_BASE := model-test cases-check bench gate-activity gate-activity-bad function-signoff bench-bad ci-flow \
	spare-report spare-report-bad
TEST_DFS4 := dfs4-test

.PHONY: test-base test-dfs4
test:
	$(MAKE) -j2 -O -k test-base test-dfs4

test-base:
	$(MAKE) -j1 $(TEST_BASE)

test-dfs4:
	$(MAKE) -j1 $(TEST_DFS4)

# Regenerate the IR-drop feed points from the power grid
.PHONY: power-sources
power-sources: $(BUILD)/3_pdn.odb
	STAGE=3_pdn OUTPUT=signoff/cascabel_dfs.power.toml $(OPENROAD) scripts/power_sources.tcl | grep 'power sources'

# Build the two-antenna block to GDS, build its views, run the sign-off on it and the own checks on the final database,
# and beside it build and sign off the four-antenna derivative. Every part runs even when an earlier one fails.
# RECORD=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff/cascabel_dfs
RECORD ?=

.PHONY: signoff base-signoff
signoff:
	$(MAKE) -j2 -k -O base-signoff dfs4-signoff

base-signoff: $(BUILD)/final.gds
	status=0; \
	$(MAKE) views-current || status=1; \
	$(MAKE) spare-report SPARE_DB=$(BUILD)/final.odb SPARE_SPEF_DIR=$(VIEWS) || status=1; \
	$(MAKE) base-check-bad || status=1; \
	signoff run signoff/cascabel_dfs.toml -D views=$(VIEWS) -j 6 --out $(SIGNOFF_OUT) $(RECORD) | tee $(BUILD)/logs/signoff.log || status=1; \
	$(MAKE) handoff-sdc-check || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) -k checks CHECK_DB=$(BUILD)/final.odb CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
		|| status=1; \
	exit $$status

# Own checks: reset and scan simulation, cell mix and clock reports
CHECKS := build/checks
CHECK_DB ?= $(CHECKS)/flow/6_place_detail.odb
CLOCK_DB ?= $(BUILD)/7_clock.odb
CLOCK_SPEF_DIR ?=
CHECK_OPENROAD := openroad -exit -no_init -threads 3

.PHONY: checks checks-bad checks-copy reset-sim reset-sim-bad scan-sim scan-sim-bad cell-mix cell-mix-bad power-cts path-report \
	gate-activity gate-activity-bad

checks: reset-sim scan-sim cell-mix clock-report gate-activity
checks-bad: reset-sim-bad scan-sim-bad cell-mix-bad clock-report-bad gate-activity-bad

# Copy the placed database, so that a rerun of the flow does not change it under the checks
checks-copy:
	mkdir -p $(CHECKS)/flow
	cp $(BUILD)/6_place_detail.odb $(CHECKS)/flow/

# Worst setup and hold paths and the setup paths into the accumulators, SS, on the views' SPEF
path-report:
	mkdir -p build/path_report
	OUT_DIR=build/path_report CORNER=SS SPEF=$(VIEWS)/cascabel_dfs_SS.spef DATABASE=$(BUILD)/final.odb \
		OUTPUT=build/path_report/paths_SS.txt $(CHECK_OPENROAD) scripts/path_report.tcl | grep -E '^(PASS|FAIL)'

# Power on the clock-tree database, from the clock gates' shares in the specification
power-cts: $(BUILD)/7_clock.odb
	mkdir -p build/power_cts
	DATABASE=$(BUILD)/7_clock.odb OUT=build/power_cts/power_cts.txt $(CHECK_OPENROAD) scripts/power_cts.tcl

# Each clock gate's enabled share of the workload run against the specification's table
gate-activity:
	bash scripts/gate_activity.sh

# A gate held open must fail the report
gate-activity-bad:
	rm -rf build/gate_activity_bad
	mkdir -p build/gate_activity_bad
	cp -r rtl build/gate_activity_bad/rtl
	sed -i -f tests/cases/gate_activity_enable_high.sed build/gate_activity_bad/rtl/history.sv
	! cmp -s rtl/history.sv build/gate_activity_bad/rtl/history.sv
	if GATE_RTL=build/gate_activity_bad/rtl GATE_BUILD=build/gate_activity_bad/run bash scripts/gate_activity.sh; then \
		echo "gate-activity-bad: the report passed a gate held open"; exit 1; \
	else echo "gate-activity-bad: the report failed, as it must"; fi

reset-sim:
	bash scripts/reset_sim.sh

reset-sim-bad:
	@mkdir -p $(CHECKS)
	@if RESET_SIM_BUILD=$(CHECKS)/reset_sim_bad bash scripts/reset_sim.sh tests/cases/reset_sim_no_ring_reset.patch \
		> $(CHECKS)/reset_sim_bad.log 2>&1; then \
		echo "reset-sim-bad: the check passed RTL without the ring_out_valid reset"; exit 1; \
	fi
	@grep -e '^OUTPUT' -e '^FAIL' $(CHECKS)/reset_sim_bad.log
	@grep -q '^OUTPUT ring_out_valid *UNKNOWN' $(CHECKS)/reset_sim_bad.log \
		|| { echo "reset-sim-bad: failed, but not on ring_out_valid"; exit 1; }
	@echo "reset-sim-bad: failed as it must"

scan-sim:
	DATABASE=$(CHECK_DB) bash scripts/scan_sim.sh

scan-sim-bad:
	@mkdir -p $(CHECKS)
	@if DATABASE=$(CHECK_DB) SCAN_SIM_BUILD=$(CHECKS)/scan_sim_bad bash scripts/scan_sim.sh tests/cases/scan_sim_swap.txt \
		> $(CHECKS)/scan_sim_bad.log 2>&1; then \
		echo "scan-sim-bad: the check passed a netlist with two scan inputs swapped"; exit 1; \
	fi
	@grep -e '^CHAIN' -e '^FAIL' -e swapping $(CHECKS)/scan_sim_bad.log
	@grep -q '^CHAIN 0 .*FAIL$$' $(CHECKS)/scan_sim_bad.log && grep -q '^CHAIN 1 .*FAIL$$' $(CHECKS)/scan_sim_bad.log \
		|| { echo "scan-sim-bad: failed, but not on chains 0 and 1"; exit 1; }
	@echo "scan-sim-bad: failed as it must"

cell-mix:
	@mkdir -p $(CHECKS)/logs
	OUT_DIR=$(CHECKS) DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/cell_mix.tcl 2>&1 \
		| tee $(CHECKS)/logs/cell_mix.log | grep -E '^(cell_mix|  |PASS|FAIL)'
	@grep -q '^PASS cell-mix' $(CHECKS)/logs/cell_mix.log

cell-mix-bad:
	@mkdir -p $(CHECKS)/logs
	@if CASE=tests/cases/cell_mix_slvt.tcl OUT_DIR=$(CHECKS) DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/cell_mix.tcl \
		> $(CHECKS)/logs/cell_mix_bad.log 2>&1; then \
		echo "cell-mix-bad: the check passed a database with half its RVT cells made SLVT"; exit 1; \
	fi
	@grep -e 'swapped' -e 'SLVT share' -e '^FAIL' $(CHECKS)/logs/cell_mix_bad.log
	@grep -q '^FAIL cell-mix: SLVT' $(CHECKS)/logs/cell_mix_bad.log \
		|| { echo "cell-mix-bad: failed, but not on the SLVT share"; exit 1; }
	@echo "cell-mix-bad: failed as it must"

.PHONY: clock-report clock-report-bad

# Clock trees at SS and FF in both modes; CLOCK_DB=build/checks/flow/7_clock.odb reads the checks' own clock stage,
# and CLOCK_SPEF_DIR a folder of SPEF by corner for a routed CLOCK_DB
clock-report:
	DATABASE=$(CLOCK_DB) SPEF_DIR=$(CLOCK_SPEF_DIR) bash scripts/clock_report.sh

clock-report-bad:
	@mkdir -p $(CHECKS)
	@if CASE=tests/cases/clock_extra_delay.tcl CORNERS=SS MODES=func DATABASE=$(CLOCK_DB) \
		CLOCK_REPORT_BUILD=$(CHECKS)/clock_report_bad bash scripts/clock_report.sh > $(CHECKS)/clock_report_bad.log 2>&1; then \
		echo "clock-report-bad: the check passed a clock tree with six extra buffers"; exit 1; \
	fi
	@grep -e 'six BUFx2' -e '^  clk_half ' -e 'watched' -e '^FAIL' $(CHECKS)/clock_report_bad.log
	@grep -q '^  clk_half .*skew over' $(CHECKS)/clock_report_bad.log \
		|| { echo "clock-report-bad: failed, but not on the skew of clk_half"; exit 1; }
	@if CASE=tests/cases/clock_macro_delay.tcl CORNERS=SS MODES=func DATABASE=$(CLOCK_DB) \
		CLOCK_REPORT_BUILD=$(CHECKS)/clock_report_macro_bad bash scripts/clock_report.sh > $(CHECKS)/clock_report_macro_bad.log 2>&1; then \
		echo "clock-report-bad: the check passed a macro clock pin behind eight extra buffers"; exit 1; \
	fi
	@grep -e '8 BUFx2' -e '^  clk_core ' -e 'watched' -e '^FAIL' $(CHECKS)/clock_report_macro_bad.log
	@grep -qE '^  clk_core .*(insertion|skew) over' $(CHECKS)/clock_report_macro_bad.log \
		|| { echo "clock-report-bad: failed, but not on the insertion or skew of clk_core"; exit 1; }
	@echo "clock-report-bad: failed as it must"

# Base layers of the final block against the release's record: tool versions, instance list and GDS
.PHONY: base-check base-record base-check-bad
BASE_RECORD ?= runs/base_release.txt

base-check:
	BASE_RECORD=$(BASE_RECORD) bash scripts/base_check.sh

base-record:
	WRITE=1 BASE_RECORD=$(BASE_RECORD) bash scripts/base_check.sh

# A copy with one spare moved by one site must miss a record of this very build
base-check-bad:
	@mkdir -p build/base_bad
	@WRITE=1 BASE_BUILD=build/base_bad/record BASE_RECORD=build/base_bad/record.txt bash scripts/base_check.sh > build/base_bad/record.log 2>&1 \
		|| { echo "base-check-bad: could not record this build"; exit 1; }
	@if CASE=tests/cases/base_spare_moved.tcl BASE_BUILD=build/base_bad/moved BASE_RECORD=build/base_bad/record.txt \
		bash scripts/base_check.sh > build/base_bad/moved.log 2>&1; then \
		echo "base-check-bad: the check passed a copy with a spare moved"; exit 1; \
	fi
	@grep -e '^base_case' -e '^[<>]' -e '^FAIL' build/base_bad/moved.log
	@grep -q '^> instances_sha256' build/base_bad/moved.log \
		|| { echo "base-check-bad: failed, but not on the instance checksum"; exit 1; }
	@echo "base-check-bad: failed as it must"

# Spare cells by cluster, their ties and reach, and on a routed block the free clock leaves at SS and FF.
# make test reads the placed block; make signoff passes the final one with its SPEF.
SPARE_DB ?= $(BUILD)/4_place_global.odb
SPARE_SPEF_DIR ?=
PATCH ?=
SPARE_NAME = $(basename $(notdir $(SPARE_DB)))
.PHONY: spare-report spare-report-bad
spare-report: $(SPARE_DB)
	@mkdir -p $(BUILD)/logs
	DATABASE=$(SPARE_DB) SPEF_DIR=$(SPARE_SPEF_DIR) $(if $(PATCH),PATCH=$(PATCH) )SPARE_REPORT_BUILD=$(BUILD)/spare_report_$(SPARE_NAME) \
		THREADS=$(THREADS) bash scripts/spare_report.sh | tee $(BUILD)/logs/spare_report_$(SPARE_NAME).log

# A spare input left open and the history channel without its clusters must each fail the report
spare-report-bad: $(BUILD)/4_place_global.odb
	@mkdir -p $(BUILD)/logs
	@if CASE=tests/cases/spare_open_input.tcl DATABASE=$(BUILD)/4_place_global.odb \
		SPARE_REPORT_BUILD=$(BUILD)/spare_report_open_input THREADS=$(THREADS) bash scripts/spare_report.sh \
		> $(BUILD)/logs/spare_report_open_input.log 2>&1; then \
		echo "spare-report-bad: the report passed a spare input left open"; exit 1; fi
	@grep -e '^spare_report: case' -e 'inputs open' -e '^FAIL' $(BUILD)/logs/spare_report_open_input.log
	@pin=$$(sed -n 's/^spare_report: case left \([^ ]*\) open.*/\1/p' $(BUILD)/logs/spare_report_open_input.log); \
		[ -n "$$pin" ] && grep -qx "    $$pin" $(BUILD)/logs/spare_report_open_input.log \
		|| { echo "spare-report-bad: failed, but not on the open input"; exit 1; }
	@if CASE=tests/cases/spare_no_history_channel.tcl DATABASE=$(BUILD)/4_place_global.odb \
		SPARE_REPORT_BUILD=$(BUILD)/spare_report_no_history_channel THREADS=$(THREADS) bash scripts/spare_report.sh \
		> $(BUILD)/logs/spare_report_no_history_channel.log 2>&1; then \
		echo "spare-report-bad: the report passed the history channel without its clusters"; exit 1; fi
	@grep -e '^spare_report: case' -e 'worst cell' -e 'beyond' -e '^FAIL' $(BUILD)/logs/spare_report_no_history_channel.log
	@grep -q '^FAIL spare-reach' $(BUILD)/logs/spare_report_no_history_channel.log \
		|| { echo "spare-report-bad: failed, but not on the distance check"; exit 1; }
	@echo "spare-report-bad: failed as it must"
include dfs4/dfs4.mk
