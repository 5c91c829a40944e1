# Four-antenna derivative cascabel_dfs4

DFS4 := build/dfs4
DFS4_SRC := $(DFS4)/src
DFS4_PATCHES = $(sort $(wildcard dfs4/*.patch))
DFS4_JSON := dfs4/design.json

# The two-antenna sources with the derivative's patches, in a copy of their own
.PHONY: dfs4-src
dfs4-src: $(DFS4_SRC)/rtl/cascabel_pkg.sv

DFS4_SRC_INPUTS = $(DFS4_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) tests/cases/generate.py

# One shell, with a file of its own, so that two makes that run side by side never share the new checksum
$(DFS4)/src.sum: $(DFS4_SRC_INPUTS) FORCE
	@mkdir -p $(DFS4); new=$@.$$$$; cat $(filter-out FORCE,$^) | sha1sum > $$new; \
	if cmp -s $$new $@ && [ -f $(DFS4_SRC)/rtl/cascabel_pkg.sv ]; then rm $$new; else mv $$new $@; fi

# Copy the two-antenna sources and apply the derivative's patches to the copy
$(DFS4_SRC)/rtl/cascabel_pkg.sv: $(DFS4)/src.sum
	rm -rf $(DFS4_SRC)
	mkdir -p $(DFS4_SRC)/tests/cases
	cp -r rtl tb model $(DFS4_SRC)/
	cp tests/cases/generate.py $(DFS4_SRC)/tests/cases/
	for patch in $(DFS4_PATCHES); do \
		echo "dfs4-src: applying $$patch"; \
		patch -p1 -s -N -d $(DFS4_SRC) < $$patch || { rm -f $(DFS4_SRC)/rtl/cascabel_pkg.sv; exit 1; }; \
	done
	find $(DFS4_SRC) -name '*.orig' -delete
	grep -q 'localparam int ANTENNAS = 4;' $(DFS4_SRC)/rtl/cascabel_pkg.sv
	grep -q '^module cascabel_dfs4 ' $(DFS4_SRC)/rtl/cascabel_dfs.sv

# The derivative's flow tree: links to the project's files, with the block folder flow/cascabel_dfs holding the
# derivative's own files from flow/cascabel_dfs4 and the two-antenna block's for the rest. The base's make rules
# and stage scripts then run unchanged in it; views/, runs/ and signoff/ there are folders of its own, never the project's,
# so that no rule run there writes a two-antenna file.
DFS4_TREE := $(DFS4)/tree
DFS4_OWN = $(notdir $(wildcard flow/cascabel_dfs4/*.tcl))
DFS4_BASE_FILES = $(notdir $(wildcard flow/cascabel_dfs/*.tcl))
DFS4_LINKS := Makefile dfs4 scripts constraints macros tests doc rtl tb model design.json build
DFS4_FLOW := $(DFS4)/flow
DFS4_MAKE = $(MAKE) --no-print-directory -C $(DFS4_TREE) BUILD=build/dfs4/flow DESIGN_JSON=dfs4/design.json \
	VIEWS=build/dfs4/views THREADS=$(THREADS)

.PHONY: dfs4-tree
dfs4-tree: $(DFS4_SRC)/rtl/cascabel_pkg.sv
	@for name in views runs signoff; do [ ! -L $(DFS4_TREE)/$$name ] || rm $(DFS4_TREE)/$$name; done
	@mkdir -p $(DFS4_TREE)/flow/cascabel_dfs $(DFS4_TREE)/views $(DFS4_TREE)/runs $(DFS4_TREE)/signoff
	@for file in $(filter-out %.power.toml,$(wildcard signoff/*.toml)); do ln -sfn $(CURDIR)/$$file $(DFS4_TREE)/$$file; done
	@for name in $(DFS4_LINKS); do ln -sfn $(CURDIR)/$$name $(DFS4_TREE)/$$name; done
	@for name in synth.tcl scan.tcl lib; do ln -sfn $(CURDIR)/flow/$$name $(DFS4_TREE)/flow/$$name; done
	@ln -sfn $(CURDIR)/flow/cascabel_dfs $(DFS4_TREE)/flow/cascabel_dfs_base
	@rm -f $(DFS4_TREE)/flow/cascabel_dfs/*
	@for name in $(DFS4_BASE_FILES) $(DFS4_OWN); do \
		if [ -f flow/cascabel_dfs4/$$name ]; then source=flow/cascabel_dfs4/$$name; else source=flow/cascabel_dfs/$$name; fi; \
		ln -sfn $(CURDIR)/$$source $(DFS4_TREE)/flow/cascabel_dfs/$$name; \
	done
	@echo "dfs4-tree: block files of the derivative: $(DFS4_OWN)"

# Stages of the derivative, each the base's rule in the tree
DFS4_STAGES := synth floorplan pdn place repair clock clock-repair route eco finish
.PHONY: $(addprefix dfs4-,$(DFS4_STAGES))
$(addprefix dfs4-,$(DFS4_STAGES)): dfs4-%: dfs4-tree
	$(DFS4_MAKE) $*

# IR-drop feed points of the derivative's power grid
.PHONY: dfs4-power-sources
dfs4-power-sources: dfs4-pdn
	OUT_DIR=$(DFS4_FLOW) STAGE=3_pdn OUTPUT=signoff/cascabel_dfs4.power.toml $(OPENROAD) scripts/power_sources.tcl \
		| grep 'power sources'

# Hand-off views of the derivative, built as the base's are, in the flow tree so that the stage scripts read the
# derivative's settings, and read back by the block-named copy of the read-back
DFS4_NAME := cascabel_dfs4
DFS4_VIEWS := $(DFS4)/views

.PHONY: dfs4-views dfs4-views-tree dfs4-views-commit
dfs4-views: dfs4-tree
	$(DFS4_MAKE) dfs4-views-tree

dfs4-views-tree:
	@rm -f $(VIEWS)/views.sum
	@for file in $(BUILD)/final.odb $(BUILD)/final.gds; do \
		[ -f $$file ] || { echo "dfs4-views: $$file is missing; make dfs4-finish builds it"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DFS4_NAME).gds
	for mode in func shift; do for corner in SS FF; do session=$${mode}_$$corner; \
		CORNER=$$corner MODE=$$mode VIEWS_DIR=$(VIEWS) THREADS=$(THREADS) $(TIME) -o $(VIEWS)/views_$$session.time \
			$(OPENROAD) flow/cascabel_dfs/views.tcl > $(VIEWS)/views_$$session.log \
			|| { tail -5 $(VIEWS)/views_$$session.log; exit 1; }; \
		grep '^views:' $(VIEWS)/views_$$session.log; \
		echo "views $$session: $$(cat $(VIEWS)/views_$$session.time)"; \
		python3 scripts/views_liberty.py $(VIEWS)/model/$(DFS4_NAME)_$$session.lib $(VIEWS)/model/$(DFS4_NAME)_$$session.tsv \
			$(VIEWS)/$(DFS4_NAME)_$${session}_late.lib $(VIEWS)/$(DFS4_NAME)_$${session}_early.lib \
			--library $(DFS4_NAME)_$$session || exit 1; \
	done; done
	for mode in func shift; do \
		MODE=$$mode DATABASE=$(BUILD)/final.odb SPEF_DIR=$(VIEWS) SDC_DIR=$(VIEWS) SOURCE_SDC=constraints/cascabel_dfs_$$mode.sdc \
			WORK=$(VIEWS)/handoff_sdc THREADS=1 $(TIME) -o $(VIEWS)/handoff_sdc_$$mode.time \
			openroad -exit -no_init -threads 1 scripts/handoff_sdc.tcl > $(VIEWS)/handoff_sdc_$$mode.log 2>&1 \
			|| { tail -5 $(VIEWS)/handoff_sdc_$$mode.log; exit 1; }; \
		echo "hand-off SDC $$mode: $$(cat $(VIEWS)/handoff_sdc_$$mode.time)"; \
	done
	DATABASE=$(BUILD)/final.odb SPEF_SS=$(VIEWS)/$(DFS4_NAME)_SS.spef SPEF_FF=$(VIEWS)/$(DFS4_NAME)_FF.spef \
		CLOCK_REPORT_BUILD=$(VIEWS)/clock_report bash scripts/clock_report.sh > $(VIEWS)/clock_report.log \
		|| echo "dfs4-views: the crossing report misses its limits, see $(VIEWS)/crossing_report.txt"
	cp $(VIEWS)/clock_report/crossing_report.txt $(VIEWS)/clock_report/crossings_*.tsv $(VIEWS)/
	grep -E '^(PASS|FAIL)' $(VIEWS)/crossing_report.txt
	DESIGN=$(DFS4_NAME) VIEWS=$(VIEWS) DATABASE=$(BUILD)/final.odb THREADS=$(THREADS) bash dfs4/scripts/views_readback.sh \
		2>&1 | tee $(VIEWS)/readback.log

# Copy the LEF and Liberty views into views/dfs4, where they are committed, once their read-back has passed
dfs4-views-commit:
	@grep -q '^PASS views-readback' $(DFS4_VIEWS)/readback.log \
		|| { echo "dfs4-views-commit: no passed read-back in $(DFS4_VIEWS)/readback.log; run make dfs4-views"; exit 1; }
	@mkdir -p views/dfs4
	rm -f views/dfs4/*.lib views/dfs4/*.sdc
	cd $(DFS4_VIEWS) && cp $(DFS4_NAME).lef $(subst cascabel_dfs_,$(DFS4_NAME)_,$(LIBERTY_VIEWS)) $(CURDIR)/views/dfs4/
	cd $(DFS4_VIEWS) && cp $(sort $(notdir $(wildcard $(DFS4_VIEWS)/$(DFS4_NAME)_*_handoff.sdc))) $(CURDIR)/views/dfs4/

# The derivative's own checks: reset and scan simulation, cell mix, clock trees on the sign-off's parasitics,
# clock gate activity, floorplan and scan, spare cells, hand-off constraints read back
DFS4_CHECKS := $(DFS4)/checks
DFS4_OUT := build/signoff/cascabel_dfs4
DFS4_DB ?= $(DFS4_FLOW)/final.odb
DFS4_SPEF_DIR ?= $(DFS4_OUT)/parasitics
# Outline of RTL freeze: core width and height, die width and height; history block's west edge as a core offset,
# the two-antenna block's 63.569 um plus the 3.402 um of added width
DFS4_OUTLINE := 195.156 130.140 199.476 134.460
DFS4_HISTORY_WEST := 66.971

.PHONY: dfs4-checks dfs4-reset-sim dfs4-scan-sim dfs4-cell-mix dfs4-clock-report dfs4-gate-activity dfs4-check-floorplan \
	dfs4-spare-report dfs4-handoff-sdc-check dfs4-flow-checks dfs4-early dfs4-capture-margin
dfs4-checks: dfs4-reset-sim dfs4-scan-sim dfs4-cell-mix dfs4-clock-report dfs4-gate-activity

dfs4-reset-sim:
	DUT=$(DFS4_NAME) RESET_SIM_BUILD=$(DFS4_CHECKS)/reset_sim bash scripts/reset_sim.sh dfs4/rtl.patch

dfs4-scan-sim:
	DUT=$(DFS4_NAME) DATABASE=$(DFS4_DB) SCAN_SIM_BUILD=$(DFS4_CHECKS)/scan_sim bash scripts/scan_sim.sh

dfs4-cell-mix:
	@mkdir -p $(DFS4_CHECKS)/logs
	OUT_DIR=$(DFS4_CHECKS) DATABASE=$(DFS4_DB) $(CHECK_OPENROAD) scripts/cell_mix.tcl 2>&1 \
		| tee $(DFS4_CHECKS)/logs/cell_mix.log | grep -E '^(cell_mix|  |PASS|FAIL)'
	@grep -q '^PASS cell-mix' $(DFS4_CHECKS)/logs/cell_mix.log

dfs4-clock-report: dfs4-tree
	cd $(DFS4_TREE) && DATABASE=$(DFS4_DB) SPEF_DIR=$(DFS4_SPEF_DIR) CLOCK_REPORT_BUILD=$(DFS4_CHECKS)/clock_report \
		bash scripts/clock_report.sh

dfs4-gate-activity: dfs4-src
	GATE_RTL=$(DFS4_SRC)/rtl GATE_BENCH=$(DFS4_SRC)/tb GATE_BUILD=$(DFS4)/gate_activity bash scripts/gate_activity.sh

dfs4-check-floorplan: dfs4-tree
	cd $(DFS4_TREE) && OUT_DIR=$(DFS4_FLOW) STAGE=6_place_detail SETTINGS=flow/cascabel_dfs/setup.tcl \
		SPEC_OUTLINE="$(DFS4_OUTLINE)" HISTORY_WEST_UM=$(DFS4_HISTORY_WEST) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(CURDIR)/$(DFS4_FLOW)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|check)'
	@! grep -q '^FAIL' $(DFS4_FLOW)/logs/check_floorplan.log

dfs4-spare-report: dfs4-tree
	$(DFS4_MAKE) spare-report SPARE_DB=$(DFS4_DB) SPARE_SPEF_DIR=$(DFS4_SPEF_DIR)

dfs4-handoff-sdc-check: dfs4-tree
	cd $(DFS4_TREE) && DESIGN=$(DFS4_NAME) VIEWS=$(DFS4_VIEWS) SIGNOFF_REPORT=$(DFS4_OUT)/report.json \
		READBACK_BUILD=$(DFS4_VIEWS)/handoff_sdc_check THREADS=1 JOBS=3 \
		bash scripts/handoff_sdc_check.sh 2>&1 | tee $(CURDIR)/$(DFS4_VIEWS)/handoff_sdc_check.log

# Flow checks on the globally placed block, both modes, and the sign-off's early look at it
dfs4-flow-checks: dfs4-place
	$(DFS4_MAKE) flow-checks

dfs4-early: dfs4-place
	signoff run signoff/cascabel_dfs4.toml --early $(DFS4_FLOW)/4_place_global.odb --out build/signoff/dfs4_early

# Setup of the capture enables and the soft-bit registers' places and clocks, at a stage (CAPTURE_STAGE=7_clock_tree, say)
CAPTURE_STAGE ?= 6_place_detail
dfs4-capture-margin: dfs4-tree
	cd $(DFS4_TREE) && OUT_DIR=$(DFS4_FLOW) STAGE=$(CAPTURE_STAGE) OUTPUT=$(DFS4_FLOW)/reports/capture_margin_$(CAPTURE_STAGE).txt \
		$(if $(SPEF),SPEF=$(SPEF) )$(OPENROAD) scripts/capture_margin.tcl 2>&1 | grep -vE '^(\[|OpenROAD|Features|This|Compo)'

# Build the views only when the folder lacks a passed read-back of this final database and these scripts
DFS4_VIEW_INPUTS = $(DFS4_FLOW)/final.odb $(DFS4_FLOW)/final.gds $(VIEW_INPUTS) flow/cascabel_dfs4/setup.tcl \
	dfs4/scripts/views_readback.sh dfs4/scripts/views_gds.py dfs4/dfs4.mk

.PHONY: dfs4-views-current
dfs4-views-current: dfs4-tree
	@mkdir -p $(DFS4_VIEWS)
	@cat $(filter-out $(BUILD)/%,$(DFS4_VIEW_INPUTS)) | sha1sum > $(DFS4_VIEWS)/views.sum.new
	@if cmp -s $(DFS4_VIEWS)/views.sum.new $(DFS4_VIEWS)/views.sum && grep -q '^PASS views-readback' $(DFS4_VIEWS)/readback.log; then \
		rm $(DFS4_VIEWS)/views.sum.new; echo "dfs4-views: $(DFS4_VIEWS) holds a passed read-back of these inputs"; \
	else \
		rm -f $(DFS4_VIEWS)/views.sum; $(DFS4_MAKE) dfs4-views-tree && mv $(DFS4_VIEWS)/views.sum.new $(DFS4_VIEWS)/views.sum; \
	fi

# Build the derivative to GDS, build its views, sign it off and run the own checks on the final block.
# Every part runs even when an earlier one fails. RECORD=--record writes the run's figures to runs/signoff.csv.
.PHONY: dfs4-signoff
dfs4-signoff: dfs4-finish
	status=0; \
	$(MAKE) dfs4-views-current || status=1; \
	signoff run signoff/cascabel_dfs4.toml -D views=$(DFS4_VIEWS) -j 6 --out $(DFS4_OUT) $(RECORD) \
		| tee $(DFS4_FLOW)/logs/signoff.log || status=1; \
	$(MAKE) dfs4-spare-report || status=1; \
	$(MAKE) dfs4-handoff-sdc-check || status=1; \
	$(MAKE) dfs4-check-floorplan || status=1; \
	$(MAKE) -k dfs4-checks || status=1; \
	$(MAKE) dfs4-capture-margin CAPTURE_STAGE=final SPEF=$(DFS4_OUT)/parasitics/SS.spef || status=1; \
	exit $$status

# Function checks of the derivative's copy, which make test runs beside the two-antenna block's
.PHONY: dfs4-test dfs4-model-test dfs4-function-signoff
dfs4-model-test: dfs4-src
	python3 -m pytest -q $(DFS4_SRC)/model

dfs4-function-signoff: dfs4-src
	signoff run signoff/cascabel_dfs4.toml --only lock,design,bench,coverage,mutants --out build/signoff/dfs4_function -j 6

dfs4-test: dfs4-model-test dfs4-cases-check dfs4-generator-bad dfs4-function-signoff dfs4-bench-bad dfs4-early

# Pictures of the derivative's placed and routed layouts, written in the flow tree and copied into runs/
.PHONY: dfs4-picture dfs4-picture-routed
dfs4-picture: dfs4-tree
	$(DFS4_MAKE) picture
	cp $(DFS4_TREE)/runs/placement.png runs/placement_dfs4.png

dfs4-picture-routed: dfs4-tree
	$(DFS4_MAKE) picture-routed
	cp $(DFS4_TREE)/runs/layout.png runs/layout_dfs4.png
# Gate-level runs of the bench on the synthesized netlist and on the final netlist of DFS4_ODB
DFS4_ODB ?= $(DFS4_FLOW)/final.odb
.PHONY: dfs4-gatesim
dfs4-gatesim: dfs4-src
	signoff run signoff/cascabel_dfs4.toml --only gatesim -D odb=$(DFS4_ODB) --out build/signoff/dfs4_gatesim -j 4

# The derivative's bench on a copy that lost one case file must fail on that file
DFS4_BAD := $(DFS4)/bench_bad
.PHONY: dfs4-bench-bad dfs4-cases-check dfs4-generator-bad

dfs4-bench-bad: dfs4-src
	rm -rf $(DFS4_BAD)
	mkdir -p $(DFS4_BAD)/build/dfs4 $(DFS4_BAD)/dfs4 $(DFS4_BAD)/tests/cases
	cp -r signoff macros doc $(DFS4_BAD)/
	cp $(DFS4_JSON) $(DFS4_BAD)/dfs4/
	cp -r $(DFS4_SRC) $(DFS4_BAD)/build/dfs4/src
	cp -r tests/cases/dfs4 $(DFS4_BAD)/tests/cases/
	removed=$$(grep -v '^#' tests/cases/dfs4_case_removed.txt); \
	test=$$(echo "$$removed" | cut -d/ -f4); \
	rm $(DFS4_BAD)/$$removed || exit 1; \
	echo "dfs4-bench-bad: running the bench without $$removed"; \
	(cd $(DFS4_BAD) && signoff run signoff/cascabel_dfs4.toml --only bench --out build/signoff/bench -j 4) \
		> $(DFS4_BAD)/signoff.log 2>&1; \
	grep -q "^FAIL  bench" $(DFS4_BAD)/signoff.log \
		|| { echo "dfs4-bench-bad: the bench did not fail"; exit 1; }; \
	grep -q "fail run/test=$$test: BENCH FAIL: case $$test is incomplete, after: ERROR case file $$removed is missing" \
		$(DFS4_BAD)/signoff.log || { echo "dfs4-bench-bad: failed, but not on the missing file"; exit 1; }
	@echo "dfs4-bench-bad: failed as it must"

# Regenerate the four-antenna cases in a copy and compare them with the committed ones
DFS4_CASES := tests/cases/dfs4
DFS4_CASES_CHECK := $(DFS4)/cases_check

dfs4-cases-check: dfs4-src
	rm -rf $(DFS4_CASES_CHECK)
	mkdir -p $(DFS4_CASES_CHECK)/tests/cases
	cp -r $(DFS4_SRC)/rtl $(DFS4_SRC)/model $(DFS4_CASES_CHECK)/
	cp $(DFS4_SRC)/tests/cases/generate.py $(DFS4_CASES_CHECK)/tests/cases/
	@echo "dfs4-cases-check: regenerating the cases, about 40 s"
	cd $(DFS4_CASES_CHECK) && python3 tests/cases/generate.py > generate.log 2>&1 \
		|| { tail -5 generate.log; exit 1; }
	diff -r $(DFS4_CASES) $(DFS4_CASES_CHECK)/tests/cases/dfs4 \
		|| { echo "dfs4-cases-check: the generator writes other cases than $(DFS4_CASES)"; exit 1; }
	@echo "dfs4-cases-check: the generated cases match"

# The generator must refuse the long pulses of test=ages without the antenna scaling
DFS4_GENERATOR_BAD := $(DFS4)/generator_bad

dfs4-generator-bad: dfs4-src
	rm -rf $(DFS4_GENERATOR_BAD)
	mkdir -p $(DFS4_GENERATOR_BAD)/tests/cases
	cp -r $(DFS4_SRC)/rtl $(DFS4_SRC)/model $(DFS4_GENERATOR_BAD)/
	sed -f tests/cases/dfs4_generator_unscaled.sed $(DFS4_SRC)/tests/cases/generate.py \
		> $(DFS4_GENERATOR_BAD)/tests/cases/generate.py
	@if cmp -s $(DFS4_SRC)/tests/cases/generate.py $(DFS4_GENERATOR_BAD)/tests/cases/generate.py; then \
		echo "dfs4-generator-bad: tests/cases/dfs4_generator_unscaled.sed changed nothing"; exit 1; fi
	@echo "dfs4-generator-bad: generating test=ages with unscaled long pulses"
	@if (cd $(DFS4_GENERATOR_BAD) && python3 tests/cases/generate.py ages) > $(DFS4_GENERATOR_BAD)/generate.log 2>&1; then \
		echo "dfs4-generator-bad: the generator accepted unscaled long pulses"; exit 1; fi
	@grep '^  ages: ' $(DFS4_GENERATOR_BAD)/generate.log | tail -1
	@grep -q '^ages: .* records of length 255, .* saturated sum; the run needs both kinds' $(DFS4_GENERATOR_BAD)/generate.log \
		|| { tail -3 $(DFS4_GENERATOR_BAD)/generate.log; echo "dfs4-generator-bad: failed, but not on the long records"; exit 1; }
	@echo "dfs4-generator-bad: failed as it must"
