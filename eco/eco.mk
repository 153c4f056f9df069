# Release 1.3 change: separate x and y position limits, as an ECO on release 1.2

# The base flow above builds release 1.2's database unchanged. The change is
# applied to a copy of the RTL, model and bench under $(PATCH_DIR)/source.
PATCH_DIR = $(BUILD_DIR)/patch
PATCH_SOURCE = $(PATCH_DIR)/source

# The ECO's stamps stand apart from the base's, since the base's synthesis
# clears every stamp in its folder and make may build the patched copy first.
PATCH_STAMPS = $(PATCH_DIR)/stamps
PATCH_FILES = eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
PATCH_COPIED = rtl model tb tests/test_model.py

PATCH_SOURCE_KEY := $(call spm_key,$(PATCH_FILES) $(SPM_RTL_FILES) model/spm_model.py tb/spm_tb.sv tb/spm_tb_pkg.sv tests/test_model.py,echo $(PATCH_COPIED))
PATCH_SOURCE_STAMP = $(PATCH_STAMPS)/patch_source-$(PATCH_SOURCE_KEY)

PATCH_CORES ?= 8
PATCH_RESULTS = $(BUILD_DIR)/results/asap7/spm/patch
PATCH_FINAL = $(BUILD_DIR)/results/asap7/spm/patch_final
PATCH_RTL_FILES = $(PATCH_SOURCE)/rtl/spm_pkg.sv $(filter-out %/spm_pkg.sv,$(patsubst rtl/%,$(PATCH_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv))))

# The patched synthesis and every later stage depend on the RTL patch alone, not on the bench's
PATCH_SYNTH_KEY := $(call spm_key,eco/rtl.patch $(SPM_RTL_FILES) $(SPM_SDC_FILE) flow/synth_keep.tcl,$(SPM_TOOLS); echo $(SPM_DONT_USE_SYNTH); $(call spm_settings,floorplan))
PATCH_PLAN_KEY := $(call spm_key,eco/patch_compare.tcl eco/compare_models.v eco/patch_plan.py eco/siblings.txt,echo $(PATCH_SYNTH_KEY) $(CLEAN_KEY))
PATCH_KEY := $(call spm_key,eco/patch_apply.tcl eco/patch_place.tcl eco/margin.tcl eco/patch_repair.tcl flow/rules.tcl flow/checks.tcl flow/eco_extract.tcl checks/clock_gate_enables.tcl,echo $(PATCH_PLAN_KEY) $(PATCH_CORES))
PATCH_ROUTE_KEY := $(call spm_key,eco/patch_route.tcl flow/eco_route.tcl flow/trunk.tcl checks/load.tcl,echo $(PATCH_KEY))
PATCH_FINAL_KEY := $(call spm_key,flow/eco_clean.tcl eco/patch_timing.tcl checks/load.tcl,echo $(PATCH_ROUTE_KEY))

PATCH_SYNTH_STAMP = $(PATCH_STAMPS)/patch_synth-$(PATCH_SYNTH_KEY)
PATCH_PLAN_STAMP = $(PATCH_STAMPS)/patch_plan-$(PATCH_PLAN_KEY)
PATCH_STAMP = $(PATCH_STAMPS)/patch-$(PATCH_KEY)
PATCH_ROUTE_STAMP = $(PATCH_STAMPS)/patch_route-$(PATCH_ROUTE_KEY)
PATCH_FINAL_STAMP = $(PATCH_STAMPS)/patch_final-$(PATCH_FINAL_KEY)

PATCH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SPM_ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(PATCH_CORES) \
	DONT_USE_CELLS="$(SPM_DONT_USE)"

.PHONY: patch-source patch-synth patch-plan patch patch-route test-patch

patch-source: $(PATCH_SOURCE_STAMP)
patch-synth: $(PATCH_SYNTH_STAMP)
patch-plan: $(PATCH_PLAN_STAMP)
patch-apply: $(PATCH_STAMP)
patch-route: $(PATCH_ROUTE_STAMP)
patch: $(PATCH_FINAL_STAMP)

# Patched copy
$(PATCH_SOURCE_STAMP):
	@mkdir -p $(PATCH_STAMPS)
	rm -f $(PATCH_STAMPS)/patch_source-*
	rm -rf $(PATCH_SOURCE)
	mkdir -p $(PATCH_SOURCE)/tests
	cp -r rtl model tb $(PATCH_SOURCE)/
	cp tests/test_model.py $(PATCH_SOURCE)/tests/
	for file in $(PATCH_FILES); do \
		patch -d $(PATCH_SOURCE) -p1 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

# Bench, coverage and mutants of the patched copy, and its model tests
test-patch: patch-source $(VENV)/ready
	signoff run signoff/spm_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/test_patch -j 8
	$(VENV)/bin/python -m pytest -q $(PATCH_SOURCE)/tests/test_model.py

# Synthesis of the patched copy with the release flow's synthesis
$(PATCH_SYNTH_STAMP): $(PATCH_SOURCE_STAMP)
	rm -f $(PATCH_STAMPS)/patch_synth-* $(PATCH_STAMPS)/patch_plan-* $(PATCH_STAMPS)/patch-* $(PATCH_STAMPS)/patch_route-* $(PATCH_STAMPS)/patch_final-*
	rm -rf $(PATCH_DIR)/synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SPM_ROOT)/flow/config.mk \
		WORK_HOME=$(PATCH_DIR)/synth FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
		SPM_RTL="$(PATCH_RTL_FILES)" DONT_USE_CELLS="$(SPM_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth
	ln -sf patch/synth/results/asap7/spm/base/1_2_yosys.v $(BUILD_DIR)/patch_synth.v
	grep -c "_ASAP7_75t_" $(BUILD_DIR)/patch_synth.v | sed "s/^/patch synthesis: cells /"
	touch $@

# Register comparison with the release, and the patch plan against the routed netlist
PATCH_LIBERTY = $(filter-out %DFFHQNV2X% %DFFHQNH2V2X% %DFFHQNV4X% %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*)) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
$(PATCH_PLAN_STAMP): $(PATCH_SYNTH_STAMP) $(CLEAN_STAMP)
	rm -f $(PATCH_STAMPS)/patch_plan-* $(PATCH_STAMPS)/patch-* $(PATCH_STAMPS)/patch_route-* $(PATCH_STAMPS)/patch_final-*
	rm -rf $(PATCH_DIR)/compare
	mkdir -p $(PATCH_DIR)/compare
	set -o pipefail; RELEASE_ROOT=$(SPM_ROOT) PATCHED_ROOT=$(PATCH_SOURCE) COMPARE_MODELS=$(SPM_ROOT)/eco/compare_models.v \
		COMPARE_DIR=$(PATCH_DIR)/compare yosys -q -c eco/patch_compare.tcl -l $(PATCH_DIR)/compare/compare.log
	set -o pipefail; python3 eco/patch_plan.py --old $(BUILD_DIR)/synth.v --new $(BUILD_DIR)/patch_synth.v \
		--layout $(BUILD_DIR)/results/asap7/spm/clean/6_final.v --liberty $(PATCH_LIBERTY) \
		--siblings eco/siblings.txt --changed $(PATCH_DIR)/compare/changed.txt --plan $(PATCH_DIR)/plan.tcl \
		| tee $(PATCH_DIR)/plan.log
	touch $@

# Patch, legalize, extract in a session of its own, and repair
$(PATCH_STAMP): $(PATCH_PLAN_STAMP)
	rm -f $(PATCH_STAMPS)/patch-* $(PATCH_STAMPS)/patch_route-* $(PATCH_STAMPS)/patch_final-*
	rm -rf $(PATCH_RESULTS) $(BUILD_DIR)/logs/asap7/spm/patch $(BUILD_DIR)/reports/asap7/spm/patch $(BUILD_DIR)/objects/asap7/spm/patch
	mkdir -p $(PATCH_RESULTS) $(BUILD_DIR)/logs/asap7/spm/patch
	cp $(BUILD_DIR)/results/asap7/spm/clean/6_final.odb $(PATCH_RESULTS)/6_0_start.odb
	cp $(BUILD_DIR)/results/asap7/spm/clean/6_1_fill.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	SPM_ROOT=$(SPM_ROOT) PATCH_PLAN=$(PATCH_DIR)/plan.tcl PATCH_CHAINS_IN=$(BUILD_DIR)/scan_chains.tsv \
		PATCH_CHAINS_OUT=$(PATCH_RESULTS)/scan_chains.tsv \
		$(PATCH_ORFS) FLOW_VARIANT=patch run RUN_SCRIPT=$(SPM_ROOT)/eco/patch_apply.tcl RUN_LOG_NAME_STEM=6_0_patch
	EXTRACT_DATABASE=$(PATCH_RESULTS)/6_0_patched.odb EXTRACT_SPEF=$(PATCH_RESULTS)/6_0_patched.spef \
		$(PATCH_ORFS) FLOW_VARIANT=patch run RUN_SCRIPT=$(SPM_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_patch_extract
	SPM_ROOT=$(SPM_ROOT) $(PATCH_ORFS) FLOW_VARIANT=patch run RUN_SCRIPT=$(SPM_ROOT)/eco/patch_repair.tcl RUN_LOG_NAME_STEM=6_0_patch_repair
	test -s $(PATCH_RESULTS)/6_0_repaired.odb
	touch $@

# Route of the patched nets with the trunks held
$(PATCH_ROUTE_STAMP): $(PATCH_STAMP)
	rm -f $(PATCH_STAMPS)/patch_route-* $(PATCH_STAMPS)/patch_final-*
	rm -f $(PATCH_RESULTS)/6_1_fill.odb
	SPM_ROOT=$(SPM_ROOT) $(PATCH_ORFS) FLOW_VARIANT=patch run RUN_SCRIPT=$(SPM_ROOT)/eco/patch_route.tcl RUN_LOG_NAME_STEM=6_0_patch_route
	test -s $(PATCH_RESULTS)/6_1_fill.odb
	touch $@

# Last route with every wire ordinary, timing at SS and FF, then the final database, netlist and GDS
$(PATCH_FINAL_STAMP): $(PATCH_ROUTE_STAMP)
	rm -f $(PATCH_STAMPS)/patch_final-*
	rm -rf $(PATCH_FINAL) $(BUILD_DIR)/logs/asap7/spm/patch_final $(BUILD_DIR)/reports/asap7/spm/patch_final $(BUILD_DIR)/objects/asap7/spm/patch_final
	mkdir -p $(PATCH_FINAL) $(BUILD_DIR)/logs/asap7/spm/patch_final
	cp $(PATCH_RESULTS)/6_1_fill.odb $(PATCH_FINAL)/6_0_eco.odb
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_FINAL)/6_1_fill.sdc
	$(PATCH_ORFS) FLOW_VARIANT=patch_final run RUN_SCRIPT=$(SPM_ROOT)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_0_clean
	test -s $(PATCH_FINAL)/6_1_fill.odb
	EXTRACT_DATABASE=$(PATCH_FINAL)/6_1_fill.odb EXTRACT_SPEF=$(PATCH_FINAL)/6_1_fill.spef \
		$(PATCH_ORFS) FLOW_VARIANT=patch_final run RUN_SCRIPT=$(SPM_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_extract
	set -o pipefail; TIMING_DATABASE=$(PATCH_FINAL)/6_1_fill.odb TIMING_SPEF=$(PATCH_FINAL)/6_1_fill.spef \
		openroad -exit -no_init -threads 4 eco/patch_timing.tcl 2>&1 | tee $(BUILD_DIR)/logs/asap7/spm/patch_final/6_1_timing.log
	$(PATCH_ORFS) FLOW_VARIANT=patch_final do-6_report
	$(PATCH_ORFS) FLOW_VARIANT=patch_final do-gds
	ln -sf results/asap7/spm/patch_final/6_final.odb $(BUILD_DIR)/patch.odb
	ln -sf results/asap7/spm/patch_final/6_final.def $(BUILD_DIR)/patch.def
	ln -sf results/asap7/spm/patch_final/6_final.v $(BUILD_DIR)/patch.v
	ln -sf results/asap7/spm/patch_final/6_final.gds $(BUILD_DIR)/patch.gds
	ln -sf results/asap7/spm/patch_final/6_final.spef $(BUILD_DIR)/patch.spef
	ln -sf results/asap7/spm/patch/scan_chains.tsv $(BUILD_DIR)/patch_scan_chains.tsv
	touch $@

# Own checks on the ECO's database
# tests/signoff_checks.sh reads a build folder's usual names, which this folder
# gives it: the ECO's database, netlists and chains, and the base's earlier stages.
PATCH_CHECKS = $(PATCH_DIR)/checks
.PHONY: patch-checks
patch-checks:
	rm -rf $(PATCH_CHECKS)
	mkdir -p $(PATCH_CHECKS)
	ln -s ../../patch.odb $(PATCH_CHECKS)/eco.odb
	ln -s ../../patch.v $(PATCH_CHECKS)/eco.v
	ln -s ../../patch_synth.v $(PATCH_CHECKS)/synth.v
	ln -s ../../patch_scan_chains.tsv $(PATCH_CHECKS)/scan_chains.tsv
	for stage in floorplan place global_route; do ln -s ../../$$stage.odb $(PATCH_CHECKS)/$$stage.odb; done
	mkdir -p build/signoff_checks
	status=0; \
	tests/signoff_checks.sh $(PATCH_CHECKS) || status=1; \
	echo "=== check patch_sinks"; \
	DATABASE=$(BUILD_DIR)/patch.odb SPEF=$(BUILD_DIR)/patch.spef PATCH_CELLS=$(PATCH_RESULTS)/patch_cells.txt \
		openroad -exit -no_init -threads 4 eco/patch_sinks.tcl > build/signoff_checks/patch_sinks.log 2>&1 || status=1; \
	grep "^patch sinks:" build/signoff_checks/patch_sinks.log | grep -v "pass$$" | tail -8; \
	echo "=== check patch_plan_fault (faulty input)"; \
	grep -v "held_data\[47\]" $(PATCH_DIR)/compare/changed.txt > $(PATCH_CHECKS)/changed_fault.txt; \
	if python3 eco/patch_plan.py --old $(BUILD_DIR)/synth.v --new $(BUILD_DIR)/patch_synth.v \
		--layout $(BUILD_DIR)/results/asap7/spm/clean/6_final.v --liberty $(PATCH_LIBERTY) \
		--siblings eco/siblings.txt --changed $(PATCH_CHECKS)/changed_fault.txt --plan $(PATCH_CHECKS)/plan_fault.tcl \
		> build/signoff_checks/patch_plan_fault.log 2>&1; then \
		echo "=== check patch_plan_fault: FAIL, the faulty input passed"; status=1; \
	elif ! grep -q "differs on random words, but the RTL comparison found it equal" build/signoff_checks/patch_plan_fault.log; then \
		echo "=== check patch_plan_fault: FAIL, the miss is not reported"; status=1; \
	else echo "=== check patch_plan_fault: fails as it should"; fi; \
	echo "=== check patch_timing_fault (faulty input)"; \
	mkdir -p $(PATCH_CHECKS)/constraints; \
	sed "s/-name clk_core -period 1000 /-name clk_core -period 500 /" constraints/spm_func.sdc > $(PATCH_CHECKS)/constraints/spm_func.sdc; \
	cp constraints/spm_shift.sdc $(PATCH_CHECKS)/constraints/; \
	if TIMING_CONSTRAINTS=$(PATCH_CHECKS)/constraints TIMING_DATABASE=$(PATCH_FINAL)/6_1_fill.odb TIMING_SPEF=$(PATCH_FINAL)/6_1_fill.spef \
		openroad -exit -no_init -threads 4 eco/patch_timing.tcl > build/signoff_checks/patch_timing_fault.log 2>&1; then \
		echo "=== check patch_timing_fault: FAIL, the faulty input passed"; status=1; \
	elif ! grep -q "negative slack at SS in func" build/signoff_checks/patch_timing_fault.log; then \
		echo "=== check patch_timing_fault: FAIL, the miss is not reported"; status=1; \
	else echo "=== check patch_timing_fault: fails as it should"; fi; \
	DATABASE=$(BUILD_DIR)/patch.odb OUTPUT=$(PATCH_CHECKS)/sinks_fault.odb PATCH_CELLS=$(PATCH_RESULTS)/patch_cells.txt \
		openroad -exit -no_init -threads 4 tests/cases/patch_sinks_fault.tcl > build/signoff_checks/patch_sinks_fault_make.log 2>&1 || status=1; \
	echo "=== check patch_sinks_fault (faulty input)"; \
	if CORNER=SS DATABASE=$(PATCH_CHECKS)/sinks_fault.odb SPEF=$(BUILD_DIR)/patch.spef PATCH_CELLS=$(PATCH_RESULTS)/patch_cells.txt \
		openroad -exit -no_init -threads 4 eco/patch_sinks.tcl > build/signoff_checks/patch_sinks_fault.log 2>&1; then \
		echo "=== check patch_sinks_fault: FAIL, the faulty input passed"; status=1; \
	elif ! grep -q "MISS" build/signoff_checks/patch_sinks_fault.log; then \
		echo "=== check patch_sinks_fault: FAIL, MISS missing"; status=1; \
	else echo "=== check patch_sinks_fault: fails as it should"; fi; \
	exit $$status
