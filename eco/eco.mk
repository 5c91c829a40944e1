# Revision 2: the metal-only change on the rebuilt 1.2 base

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_INPUTS = $(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/generate.py tests/cases/*/*.hex))

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO)/src.sum: $(ECO_SRC_INPUTS) FORCE
	@mkdir -p $(ECO)
	@cat $(filter-out FORCE,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_SRC)/design.json ]; then rm $@.new; else mv $@.new $@; fi

# Copy the released sources and apply the change's patches to the copy
$(ECO_SRC)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		patch -p1 -s -N -d $(ECO_SRC) < $$patch || { rm -f $(ECO_SRC)/design.json; exit 1; }; \
	done
	find $(ECO_SRC) -name '*.orig' -delete

# Synthesis of the patched RTL, which equiv compares with the patched netlist
ECO_FLOW := $(ECO)/flow
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-synth
eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/synth.sum: $(ECO_SRC)/design.json flow/synth.tcl flow/cascabel_dfs/setup.tcl FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@cat $(filter-out FORCE,$^) $(ECO_RTL) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.sum
	OUT_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_SRC)/design.json $(TIME) -o $(ECO_FLOW)/logs/1_synth.time \
		yosys -q -l $(ECO_FLOW)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	@echo "eco synth: $$(cat $(ECO_FLOW)/logs/1_synth.time)"

# Stages on the rebuilt base. A stage's checksum covers its inputs' content, the base's final
# database included, so a rebuilt base that comes out the same leaves the ECO as it is.
ECO_PATCH := eco/netlist_patch.tsv
ECO_OPENROAD := openroad -exit -no_init -threads $(THREADS)
ECO_OUT := build/signoff/cascabel_dfs_rev2

.PHONY: eco eco-patch eco-patch-equiv eco-route eco-timing eco-finish
eco: $(ECO_FLOW)/final.gds
eco-patch: $(ECO_FLOW)/11_patch.odb
eco-patch-equiv: $(ECO_FLOW)/11_patch_equiv.txt
eco-route: $(ECO_FLOW)/12_route.odb
eco-timing: $(ECO_FLOW)/13_timing.txt
eco-finish: $(ECO_FLOW)/final.gds

define eco_checksum
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@cat $(filter-out FORCE,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_FLOW)/patch.sum: $(BUILD)/final.odb $(ECO_PATCH) eco/flow/patch.tcl $(FLOW_COMMON) FORCE
	$(eco_checksum)
$(ECO_FLOW)/equiv.sum: $(ECO_FLOW)/patch.sum $(ECO_FLOW)/synth.sum signoff/cascabel_dfs_rev2.toml FORCE
	$(eco_checksum)
$(ECO_FLOW)/route.sum: $(ECO_FLOW)/equiv.sum eco/flow/route.sh eco/flow/route_held.py eco/flow/splice_def.py eco/flow/load_wires.py eco/flow/route.tcl \
		eco/flow/drc_region.tcl eco/flow/drc_new.py FORCE
	$(eco_checksum)
$(ECO_FLOW)/timing.sum: $(ECO_FLOW)/route.sum eco/flow/timing.tcl flow/lib/timing_summary.tcl \
		constraints/cascabel_dfs_func.sdc constraints/cascabel_dfs_shift.sdc FORCE
	$(eco_checksum)
$(ECO_FLOW)/finish.sum: $(ECO_FLOW)/timing.sum eco/flow/finish.tcl scripts/gds_clear_dates.py FORCE
	$(eco_checksum)

# Apply the patch only to a base that passes the check against the 1.2 record
$(ECO_FLOW)/11_patch.odb: $(ECO_FLOW)/patch.sum | $(BUILD)/final.gds
	$(MAKE) base-check BASE_RECORD=$(BASE_RECORD) \
		|| { echo "eco: the rebuilt base misses the 1.2 record; the ECO stops here"; exit 1; }
	BASE_DB=$(BUILD)/final.odb PATCH_FILE=$(ECO_PATCH) OUT_DIR=$(ECO_FLOW) $(TIME) -o $(ECO_FLOW)/logs/11_patch.time \
		$(ECO_OPENROAD) eco/flow/patch.tcl > $(ECO_FLOW)/logs/11_patch.log \
		|| { grep -E '^(patch:|Error)' $(ECO_FLOW)/logs/11_patch.log; exit 1; }
	@grep '^patch:' $(ECO_FLOW)/logs/11_patch.log

# Prove the patched netlist against the patched RTL's synthesis before any routing
$(ECO_FLOW)/11_patch_equiv.txt: $(ECO_FLOW)/equiv.sum | $(ECO_FLOW)/11_patch.odb $(ECO_FLOW)/1_synth.v
	signoff run signoff/cascabel_dfs_rev2.toml --only equiv -D odb=$(ECO_FLOW)/11_patch.odb \
		--out build/signoff/rev2_patch_equiv -j 4 | tee $(ECO_FLOW)/logs/11_patch_equiv.log
	@grep -q '^PASS  equiv' $(ECO_FLOW)/logs/11_patch_equiv.log \
		|| { echo "eco: equiv fails on the patched netlist; no routing"; exit 1; }
	grep -E '^(PASS|FAIL)  equiv' $(ECO_FLOW)/logs/11_patch_equiv.log > $@

# Route the patch's nets alone, every other net held as special wiring in a scratch session,
# and splice their wiring into the patched DEF. The router checks no corner spacing against
# special wiring, so each round compares its own check around the patch with the base's and
# blocks the places of new markers for the next round.
$(ECO_FLOW)/12_route.odb: $(ECO_FLOW)/route.sum | $(ECO_FLOW)/11_patch_equiv.txt
	BASE_DB=$(BUILD)/final.odb OUT_DIR=$(ECO_FLOW) THREADS=$(THREADS) ROUNDS=6 bash eco/flow/route.sh \
		2>&1 | grep -v 'DRT-0199' | tee $(ECO_FLOW)/logs/12_route.log

# Time both modes at SS, TT and FF on extracted wires; a miss stops the stage
$(ECO_FLOW)/13_timing.txt: $(ECO_FLOW)/timing.sum | $(ECO_FLOW)/12_route.odb
	rm -f $(ECO_FLOW)/12_route.spef
	for mode in func shift; do \
		MODE=$$mode OUT_DIR=$(ECO_FLOW) $(ECO_OPENROAD) eco/flow/timing.tcl > $(ECO_FLOW)/logs/13_timing_$$mode.log \
			|| { grep -E '^(timing|Error)' $(ECO_FLOW)/logs/13_timing_$$mode.log; exit 1; }; \
	done
	cat $(ECO_FLOW)/reports/13_timing_func.rpt $(ECO_FLOW)/reports/13_timing_shift.rpt > $@
	@grep -h '^timing:' $(ECO_FLOW)/logs/13_timing_func.log $(ECO_FLOW)/logs/13_timing_shift.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/finish.sum | $(ECO_FLOW)/13_timing.txt
	OUT_DIR=$(ECO_FLOW) $(TIME) -o $(ECO_FLOW)/logs/final.time $(ECO_OPENROAD) eco/flow/finish.tcl \
		> $(ECO_FLOW)/logs/final.log || { tail -5 $(ECO_FLOW)/logs/final.log; exit 1; }
	@grep '^finish:' $(ECO_FLOW)/logs/final.log

# The ECO block's instance list against the 1.2 record: every line but the GDS's must be equal.
# The block's own record, with its new GDS checksum, is written beside it for the next change.
ECO_RECORD ?= runs/base_release_1_3.txt

.PHONY: eco-instances eco-record
eco-instances:
	@WRITE=1 DATABASE=$(ECO_FLOW)/final.odb GDS=$(ECO_FLOW)/final.gds BASE_BUILD=$(ECO)/base \
		BASE_RECORD=$(ECO)/base/record.txt bash scripts/base_check.sh > $(ECO)/base.log 2>&1 \
		|| { tail -3 $(ECO)/base.log; echo "FAIL eco-instances: the ECO block could not be listed"; exit 1; }
	@grep -v '^gds_' $(BASE_RECORD) > $(ECO)/base/base_instances.txt
	@grep -v '^gds_' $(ECO)/base/record.txt > $(ECO)/base/eco_instances.txt
	@if diff $(ECO)/base/base_instances.txt $(ECO)/base/eco_instances.txt; then \
		echo "PASS eco-instances: tool versions, instance count and instance checksum equal $(BASE_RECORD)"; \
		grep '^gds_' $(ECO)/base/record.txt; \
	else echo "FAIL eco-instances: the ECO block's instances differ from $(BASE_RECORD)"; exit 1; fi

eco-record: eco-instances
	cp $(ECO)/base/record.txt $(ECO_RECORD)
	@echo "eco-record: wrote $(ECO_RECORD)"

# Function checks of the patched copy, which make test runs beside the base's
.PHONY: eco-model-test eco-function-signoff
eco-model-test: eco-src
	python3 -m pytest -q $(ECO_SRC)/model

eco-function-signoff: eco-src
	signoff run signoff/cascabel_dfs_rev2.toml --only lock,design,bench,coverage,mutants --out build/signoff/rev2_function -j 6

# The revision 2 bench on a copy that lost one case file must fail on that file
ECO_BAD := $(ECO)/bench_bad
.PHONY: eco-bench-bad eco-cases-check

eco-bench-bad: $(ECO_SRC)/design.json
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/build/eco
	cp -r signoff macros doc $(ECO_BAD)/
	cp -r $(ECO_SRC) $(ECO_BAD)/build/eco/src
	removed=$$(grep -v '^#' tests/cases/rev2_case_removed.txt); \
	test=$$(echo "$$removed" | cut -d/ -f3); \
	rm $(ECO_BAD)/build/eco/src/$$removed || exit 1; \
	echo "eco-bench-bad: running the bench without $$removed"; \
	(cd $(ECO_BAD) && signoff run signoff/cascabel_dfs_rev2.toml --only bench --out build/signoff/bench -j 4) \
		> $(ECO_BAD)/signoff.log 2>&1; \
	grep -q "^FAIL  bench" $(ECO_BAD)/signoff.log \
		|| { echo "eco-bench-bad: the bench did not fail"; exit 1; }; \
	grep -q "fail run/test=$$test: BENCH FAIL: case $$test is incomplete, after: ERROR case file build/eco/src/$$removed is missing" \
		$(ECO_BAD)/signoff.log || { echo "eco-bench-bad: failed, but not on the missing file"; exit 1; }
	@echo "eco-bench-bad: failed as it must"

# Regenerate the revision 2 cases in a copy and compare them with the patched ones
eco-cases-check: $(ECO_SRC)/design.json
	rm -rf $(ECO)/cases_check
	mkdir -p $(ECO)/cases_check/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO)/cases_check/
	cp -r $(ECO_SRC)/tests/cases $(ECO)/cases_check/tests/
	@echo "eco-cases-check: regenerating the cases, about 40 s"
	cd $(ECO)/cases_check && python3 tests/cases/generate.py > ../cases_check.log 2>&1 \
		|| { tail -5 ../cases_check.log; exit 1; }
	diff -r $(ECO_SRC)/tests/cases $(ECO)/cases_check/tests/cases \
		|| { echo "eco-cases-check: the generator writes other cases than eco/cases.patch"; exit 1; }
	@echo "eco-cases-check: the generated cases match"

# Hand-off views of the ECO block, built as the base's are and committed in views/rev2
ECO_VIEWS := $(ECO)/views

.PHONY: eco-views eco-views-commit
eco-views: $(ECO_FLOW)/final.gds
	$(MAKE) views-current BUILD=$(ECO_FLOW) VIEWS=$(ECO_VIEWS)

eco-views-commit:
	@grep -q '^PASS views-readback' $(ECO_VIEWS)/readback.log \
		|| { echo "eco-views-commit: no passed read-back in $(ECO_VIEWS)/readback.log; run make eco-views"; exit 1; }
	@mkdir -p views/rev2
	rm -f views/rev2/*.lib views/rev2/*.sdc
	cd $(ECO_VIEWS) && cp $(VIEW_FILES) $(CURDIR)/views/rev2/

# Own checks on the ECO block: reset simulation of the patched RTL, scan shift, cell mix,
# clock trees on the sign-off's parasitics and the clock gates' activity
ECO_CHECKS := $(ECO)/checks

.PHONY: eco-checks eco-reset-sim eco-scan-sim eco-cell-mix eco-clock-report eco-gate-activity
eco-checks: eco-reset-sim eco-scan-sim eco-cell-mix eco-clock-report eco-gate-activity

eco-reset-sim:
	RESET_SIM_BUILD=$(ECO_CHECKS)/reset_sim bash scripts/reset_sim.sh eco/rtl.patch

eco-scan-sim:
	DATABASE=$(ECO_FLOW)/final.odb SCAN_SIM_BUILD=$(ECO_CHECKS)/scan_sim bash scripts/scan_sim.sh

eco-cell-mix:
	@mkdir -p $(ECO_CHECKS)/logs
	OUT_DIR=$(ECO_CHECKS) DATABASE=$(ECO_FLOW)/final.odb $(CHECK_OPENROAD) scripts/cell_mix.tcl 2>&1 \
		| tee $(ECO_CHECKS)/logs/cell_mix.log | grep -E '^(cell_mix|  |PASS|FAIL)'
	@grep -q '^PASS cell-mix' $(ECO_CHECKS)/logs/cell_mix.log

eco-clock-report:
	DATABASE=$(ECO_FLOW)/final.odb SPEF_DIR=$(ECO_OUT)/parasitics CLOCK_REPORT_BUILD=$(ECO_CHECKS)/clock_report \
		bash scripts/clock_report.sh

eco-gate-activity: eco-src
	GATE_RTL=$(ECO_SRC)/rtl GATE_BUILD=$(ECO)/gate_activity bash scripts/gate_activity.sh

# Picture of revision 2's routed block with the patch's cells and nets marked
.PHONY: picture-patch
picture-patch:
	@for file in $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def $(ECO_FLOW)/final.lyt; do \
		[ -f $$file ] || { echo "picture-patch: $$file is missing; make eco builds it"; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_patch.py -rd gds_file=$(ECO_FLOW)/final.gds \
		-rd def_file=$(ECO_FLOW)/final.def -rd tech_file=$(ECO_FLOW)/final.lyt -rd patch_file=$(ECO_PATCH) \
		-rd png_file=runs/layout_patch.png

# Wiring of every net and the GDS of the ECO block against the rebuilt 1.2 base, each with its bad cases
.PHONY: eco-wiring eco-wiring-bad eco-gds eco-gds-bad
eco-wiring:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_wiring_compare.py --base $(BUILD)/final.def --eco $(ECO_FLOW)/final.def \
		--patch $(ECO_PATCH) | tee $(ECO_CHECKS)/eco_wiring.log

eco-wiring-bad:
	BASE_DEF=$(BUILD)/final.def ECO_DEF=$(ECO_FLOW)/final.def PATCH=$(ECO_PATCH) \
		CASE=tests/cases/rev2_wiring_net_moved.txt ECO_WIRING_BUILD=$(ECO_CHECKS)/wiring_bad \
		bash scripts/eco_wiring_bad.sh

eco-gds:
	@mkdir -p $(ECO_CHECKS)
	$${PYTHON_EXE:-python3} scripts/eco_gds_compare.py --base $(BUILD)/final.gds --eco $(ECO_FLOW)/final.gds \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt | tee $(ECO_CHECKS)/eco_gds.log

eco-gds-bad:
	BASE_GDS=$(BUILD)/final.gds ECO_GDS=$(ECO_FLOW)/final.gds ECO_DB=$(ECO_FLOW)/final.odb \
		ECO_GDS_BUILD=$(ECO_CHECKS)/gds_bad THREADS=4 bash scripts/eco_gds_bad.sh

# A used spare left out of the netlist patch must fail the spare report by name
ECO_SPARE_BAD := $(ECO)/spare_report_unlisted
.PHONY: eco-spare-report eco-spare-report-bad
eco-spare-report:
	$(MAKE) spare-report BUILD=$(ECO_FLOW) SPARE_DB=$(ECO_FLOW)/final.odb SPARE_SPEF_DIR=$(ECO_VIEWS) PATCH=$(ECO_PATCH)

eco-spare-report-bad: $(ECO_FLOW)/11_patch.odb
	@mkdir -p $(ECO_SPARE_BAD)
	@spare=$$(awk -F '\t' '$$1 == "use" {print $$2; exit}' $(ECO_PATCH)); \
	[ -n "$$spare" ] || { echo "eco-spare-report-bad: no use row in $(ECO_PATCH)"; exit 1; }; \
	awk -F '\t' -v spare=$$spare '$$2 != spare' $(ECO_PATCH) > $(ECO_SPARE_BAD)/patch.tsv; \
	echo "eco-spare-report-bad: $$spare left out of the patch"; \
	if PATCH=$(ECO_SPARE_BAD)/patch.tsv DATABASE=$(ECO_FLOW)/11_patch.odb SPEF_DIR=$(ECO_VIEWS) \
		SPARE_REPORT_BUILD=$(ECO_SPARE_BAD)/report THREADS=$(THREADS) bash scripts/spare_report.sh \
		> $(ECO_SPARE_BAD)/report.log 2>&1; then \
		echo "eco-spare-report-bad: the report passed $$spare left out of the patch"; exit 1; fi; \
	grep -e '^spare_report: patch' -e '^FAIL' $(ECO_SPARE_BAD)/report.log; \
	grep -q "^FAIL spare-patch: .*changed but in no use row.*$$spare" $(ECO_SPARE_BAD)/report.log \
		|| { echo "eco-spare-report-bad: failed, but not naming $$spare"; exit 1; }
	@echo "eco-spare-report-bad: failed as it must"

# Sign off revision 2 on the ECO block and run the own checks on it. Every part runs even when an
# earlier one fails. RECORD=--record writes the run's figures to runs/signoff.csv.
.PHONY: eco-signoff
eco-signoff: $(ECO_FLOW)/final.gds
	status=0; \
	$(MAKE) eco-instances || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-spare-report || status=1; \
	$(MAKE) eco-spare-report-bad || status=1; \
	$(MAKE) eco-wiring || status=1; \
	$(MAKE) eco-wiring-bad || status=1; \
	$(MAKE) eco-gds || status=1; \
	$(MAKE) eco-gds-bad || status=1; \
	signoff run signoff/cascabel_dfs_rev2.toml -D views=$(ECO_VIEWS) -j 6 --out $(ECO_OUT) $(RECORD) \
		| tee $(ECO_FLOW)/logs/signoff.log || status=1; \
	$(MAKE) handoff-sdc-check VIEWS=$(ECO_VIEWS) HANDOFF_REPORT=$(ECO_OUT)/report.json || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status
