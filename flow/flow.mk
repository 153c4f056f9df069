# Physical flow

SPM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/spm
NUM_CORES ?= 6
# The detailed router's threads, set apart because only that stage and the later ones depend on them
ROUTE_CORES ?= 12

BUILD_DIR = $(abspath $(BUILD))
STAMPS = $(BUILD_DIR)/stamps

# The platform resets DONT_USE_CELLS, so it is given on make's command line.
# Synthesis may use no scan flop and no flop without a scan twin (DFFHQx4, DFFLQx4).
SPM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SPM_DONT_USE_SYNTH = $(SPM_DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SPM_ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	$(if $(SPM_RTL),SPM_RTL="$(abspath $(SPM_RTL))") \
	$(if $(SPM_SDC),SPM_SDC=$(abspath $(SPM_SDC)))

# Content keys
# A stage runs again when the content of its inputs or settings changes, never for a file's date.
spm_key = $(shell cd $(SPM_ROOT) && { $(2); sha256sum $(1) | cut -c1-64; } | sha256sum | cut -c1-16)

SPM_RTL_FILES = $(or $(SPM_RTL),$(SPM_ROOT)/rtl/spm_pkg.sv $(filter-out %/spm_pkg.sv,$(sort $(wildcard $(SPM_ROOT)/rtl/*.sv))))
SPM_SDC_FILE = $(or $(SPM_SDC),$(SPM_ROOT)/constraints/spm_func.sdc)
SPM_TOOLS = openroad -version; yosys -V; echo $(FLOW_HOME) $(NUM_CORES)

# config.mk lists its settings in flow order, one group a stage, so a stage's
# key covers the groups up to its own and a later setting redoes no earlier stage.
SPM_ROUTE_STAMPS = $(STAMPS)/cts-* $(STAMPS)/global_route-* $(STAMPS)/trunk-* $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/clean-*
SPM_LATER_STAMPS = $(STAMPS)/floorplan-* $(STAMPS)/global_place-* $(STAMPS)/place-* $(SPM_ROUTE_STAMPS)

spm_settings = sed -n '1,/^\# $(1)$$/p' flow/config.mk

SYNTH_KEY := $(call spm_key,$(SPM_RTL_FILES) $(SPM_SDC_FILE) flow/synth_keep.tcl,$(SPM_TOOLS); echo $(SPM_DONT_USE_SYNTH); $(call spm_settings,floorplan))
SDC_CHECK_KEY := $(call spm_key,flow/check_sdc.tcl flow/checks.tcl,echo $(SYNTH_KEY))
FLOORPLAN_KEY := $(call spm_key,flow/floorplan.tcl flow/scan_swap.tcl flow/hierarchy.tcl flow/macro_grid.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pins.tcl flow/floorplan_end.tcl flow/checks.tcl flow/west_pins.txt flow/rules.tcl,echo $(SYNTH_KEY) $(SPM_DONT_USE); $(call spm_settings,placement))
PLACE_KEY := $(call spm_key,flow/place.tcl flow/place_checks.tcl flow/place_end.tcl flow/scan_chains.tcl flow/hierarchy.tcl flow/checks.tcl flow/rules.tcl,echo $(FLOORPLAN_KEY); $(call spm_settings,clock tree))
CTS_KEY := $(call spm_key,flow/clock_tree_start.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/net_names.tcl,echo $(PLACE_KEY); $(call spm_settings,global route))
GLOBAL_ROUTE_KEY := $(call spm_key,flow/route_start.tcl flow/route_checks.tcl flow/congestion_map.tcl,echo $(CTS_KEY); $(call spm_settings,detailed route))
TRUNK_KEY := $(call spm_key,flow/trunk_route.tcl flow/trunk_group.tcl flow/trunk.tcl checks/load.tcl,echo $(GLOBAL_ROUTE_KEY) $(ROUTE_CORES))
ROUTE_KEY := $(call spm_key,flow/route.tcl flow/trunk.tcl flow/route_end.tcl,echo $(TRUNK_KEY); $(call spm_settings,final))
FINAL_KEY := $(call spm_key,flow/final_start.tcl flow/config.mk,echo $(ROUTE_KEY))
ECO_KEY := $(call spm_key,flow/eco.tcl flow/eco_guide.tcl flow/eco_route.tcl flow/eco_extract.tcl checks/load.tcl flow/net_names.tcl flow/trunk.tcl flow/trunk_keep.tcl flow/trunk_again.tcl checks/clock_gate_enables.tcl,echo $(FINAL_KEY))
CLEAN_KEY := $(call spm_key,flow/eco_clean.tcl flow/eco_clean_route.tcl flow/eco_guide.tcl checks/load.tcl flow/checks.tcl flow/rules.tcl flow/trunk.tcl flow/trunk_keep.tcl flow/trunk_again.tcl,echo $(ECO_KEY))

SYNTH_STAMP = $(STAMPS)/synth-$(SYNTH_KEY)
SDC_CHECK_STAMP = $(STAMPS)/sdc_check-$(SDC_CHECK_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
GLOBAL_PLACE_STAMP = $(STAMPS)/global_place-$(PLACE_KEY)
PLACE_STAMP = $(STAMPS)/place-$(PLACE_KEY)
CTS_STAMP = $(STAMPS)/cts-$(CTS_KEY)
GLOBAL_ROUTE_STAMP = $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
TRUNK_STAMP = $(STAMPS)/trunk-$(TRUNK_KEY)
ROUTE_STAMP = $(STAMPS)/route-$(ROUTE_KEY)
FINAL_STAMP = $(STAMPS)/final-$(FINAL_KEY)
ECO_STAMP = $(STAMPS)/eco-$(ECO_KEY)
CLEAN_STAMP = $(STAMPS)/clean-$(CLEAN_KEY)

.PHONY: synth floorplan global_place place cts global_route trunk route final eco flow_keys

synth: $(SDC_CHECK_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global_place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
global_route: $(GLOBAL_ROUTE_STAMP)
trunk: $(TRUNK_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
eco: $(CLEAN_STAMP)

flow_keys:
	@echo "synth $(SYNTH_KEY) floorplan $(FLOORPLAN_KEY) place $(PLACE_KEY) cts $(CTS_KEY)"
	@echo "global_route $(GLOBAL_ROUTE_KEY) trunk $(TRUNK_KEY) route $(ROUTE_KEY) final $(FINAL_KEY) eco $(ECO_KEY) clean $(CLEAN_KEY)"

# Synthesis at the slow corner
$(SYNTH_STAMP):
	@mkdir -p $(STAMPS)
	rm -f $(STAMPS)/*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth
	ln -sf results/asap7/spm/base/1_2_yosys.v $(BUILD_DIR)/synth.v
	touch $@

# Constraints against the synthesized netlist, and the cell count
$(SDC_CHECK_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMPS)/sdc_check-* $(SPM_LATER_STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE_SYNTH)" run RUN_SCRIPT=$(SPM_ROOT)/flow/check_sdc.tcl RUN_LOG_NAME_STEM=1_3_check_sdc
	touch $@

# Scan swap, outline, macros, taps, power grid and pins
$(FLOORPLAN_STAMP): $(SDC_CHECK_STAMP)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/global_place-* $(STAMPS)/place-* $(SPM_ROUTE_STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-floorplan
	ln -sf results/asap7/spm/base/2_floorplan.odb $(BUILD_DIR)/floorplan.odb
	touch $@

# Global placement, the stage that CI runs to
$(GLOBAL_PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/global_place-* $(STAMPS)/place-* $(SPM_ROUTE_STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -sf results/asap7/spm/base/3_3_place_gp.odb $(BUILD_DIR)/global_place.odb
	ln -sf results/asap7/spm/base/scan_chains.tsv $(BUILD_DIR)/scan_chains.tsv
	touch $@

# Repair and detailed placement
$(PLACE_STAMP): $(GLOBAL_PLACE_STAMP)
	rm -f $(STAMPS)/place-* $(SPM_ROUTE_STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -sf results/asap7/spm/base/3_place.odb $(BUILD_DIR)/place.odb
	ln -sf results/asap7/spm/base/3_place.def $(BUILD_DIR)/place.def
	touch $@

# Clock tree, and timing repair with the tree built
# The netlist must still equal the synthesized one before the long routing stages.
# It is checked with the ECO's net names, which the Verilog writer needs (see net_names.tcl).
$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(SPM_ROUTE_STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-4_1_cts do-4_cts
	ln -sf results/asap7/spm/base/4_cts.odb $(BUILD_DIR)/cts.odb
	NAMES_INPUT=$(BUILD_DIR)/cts.odb NAMES_OUTPUT=$(BUILD_DIR)/cts_named.odb \
		openroad -exit -no_init -threads $(NUM_CORES) $(SPM_ROOT)/flow/net_names.tcl
	set -o pipefail; signoff run $(SPM_ROOT)/signoff/spm.toml -D build=$(BUILD) -D stage=cts_named --only equiv \
		--out $(BUILD_DIR)/equiv_cts 2>&1 | tee $(BUILD_DIR)/logs/asap7/spm/base/4_2_equiv.log
	grep -q "^PASS  equiv" $(BUILD_DIR)/logs/asap7/spm/base/4_2_equiv.log
	touch $@

# Global route with repair, and the congestion map
$(GLOBAL_ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(STAMPS)/global_route-* $(STAMPS)/trunk-* $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/clean-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-5_1_grt
	ln -sf results/asap7/spm/base/5_1_grt.odb $(BUILD_DIR)/global_route.odb
	touch $@

# Clock trunks routed alone, before any other signal net
$(TRUNK_STAMP): $(GLOBAL_ROUTE_STAMP)
	rm -f $(STAMPS)/trunk-* $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/clean-*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(SPM_DONT_USE)" \
		run RUN_SCRIPT=$(SPM_ROOT)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk
	test -s $(BUILD_DIR)/results/asap7/spm/base/5_1_trunk.odb
	ln -sf results/asap7/spm/base/5_1_trunk.odb $(BUILD_DIR)/trunk.odb
	touch $@

# Detailed route of the other nets around the held trunks, and fillers
$(ROUTE_STAMP): $(TRUNK_STAMP)
	rm -f $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/clean-*
	rm -f $(BUILD_DIR)/results/asap7/spm/base/5_2_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(SPM_DONT_USE)" \
		run RUN_SCRIPT=$(SPM_ROOT)/flow/route.tcl RUN_LOG_NAME_STEM=5_2_route
	test -s $(BUILD_DIR)/results/asap7/spm/base/5_2_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(SPM_DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc
	ln -sf results/asap7/spm/base/5_route.odb $(BUILD_DIR)/route.odb
	touch $@

# Final database, DEF, netlist and GDS
# The final report writes the database and the DEF before it extracts parasitics.
$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/clean-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-gds
	ln -sf results/asap7/spm/base/6_final.odb $(BUILD_DIR)/final.odb
	ln -sf results/asap7/spm/base/6_final.def $(BUILD_DIR)/final.def
	ln -sf results/asap7/spm/base/6_final.v $(BUILD_DIR)/final.v
	ln -sf results/asap7/spm/base/6_final.gds $(BUILD_DIR)/final.gds
	touch $@

# ECO on the routed database, then its final database, DEF, netlist and GDS
ECO_BASE = $(BUILD_DIR)/results/asap7/spm/base
ECO_RESULTS = $(BUILD_DIR)/results/asap7/spm/eco
$(ECO_STAMP): $(FINAL_STAMP)
	rm -f $(STAMPS)/eco-* $(STAMPS)/clean-*
	rm -rf $(ECO_RESULTS) $(BUILD_DIR)/logs/asap7/spm/eco $(BUILD_DIR)/reports/asap7/spm/eco $(BUILD_DIR)/objects/asap7/spm/eco
	mkdir -p $(ECO_RESULTS) $(BUILD_DIR)/logs/asap7/spm/eco
	cp $(ECO_BASE)/6_1_fill.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BUILD_DIR)/reports/asap7/spm/base/5_route_drc.rpt $(ECO_RESULTS)/6_0_routed_drc.rpt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco DONT_USE_CELLS="$(SPM_DONT_USE)" \
		run RUN_SCRIPT=$(SPM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(SPM_DONT_USE)" do-6_report
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(SPM_DONT_USE)" do-gds
	ln -sf results/asap7/spm/eco/6_final.odb $(BUILD_DIR)/eco.odb
	ln -sf results/asap7/spm/eco/6_final.def $(BUILD_DIR)/eco.def
	ln -sf results/asap7/spm/eco/6_final.v $(BUILD_DIR)/eco.v
	ln -sf results/asap7/spm/eco/6_final.gds $(BUILD_DIR)/eco.gds
	ln -sf results/asap7/spm/eco/6_final.spef $(BUILD_DIR)/eco.spef
	touch $@

# Last detailed route of the ECO's database around the held trunks, then
# its final database, DEF, netlist and GDS under the same names
CLEAN_RESULTS = $(BUILD_DIR)/results/asap7/spm/clean
$(CLEAN_STAMP): $(ECO_STAMP)
	rm -f $(STAMPS)/clean-*
	rm -rf $(CLEAN_RESULTS) $(BUILD_DIR)/logs/asap7/spm/clean $(BUILD_DIR)/reports/asap7/spm/clean $(BUILD_DIR)/objects/asap7/spm/clean
	mkdir -p $(CLEAN_RESULTS) $(BUILD_DIR)/logs/asap7/spm/clean
	cp $(ECO_RESULTS)/6_1_fill.odb $(CLEAN_RESULTS)/6_0_eco.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(CLEAN_RESULTS)/6_1_fill.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=clean DONT_USE_CELLS="$(SPM_DONT_USE)" \
		run RUN_SCRIPT=$(SPM_ROOT)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_0_clean
	test -s $(CLEAN_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=clean DONT_USE_CELLS="$(SPM_DONT_USE)" do-6_report
	$(ORFS) FLOW_VARIANT=clean DONT_USE_CELLS="$(SPM_DONT_USE)" do-gds
	ln -sf results/asap7/spm/clean/6_final.odb $(BUILD_DIR)/eco.odb
	ln -sf results/asap7/spm/clean/6_final.def $(BUILD_DIR)/eco.def
	ln -sf results/asap7/spm/clean/6_final.v $(BUILD_DIR)/eco.v
	ln -sf results/asap7/spm/clean/6_final.gds $(BUILD_DIR)/eco.gds
	ln -sf results/asap7/spm/clean/6_final.spef $(BUILD_DIR)/eco.spef
	touch $@
