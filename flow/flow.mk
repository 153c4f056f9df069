# Physical flow: synthesis to placement

SPM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/spm
NUM_CORES ?= 8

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
spm_settings = sed -n '1,/^\# $(1)$$/p' flow/config.mk

SYNTH_KEY := $(call spm_key,$(SPM_RTL_FILES) $(SPM_SDC_FILE),$(SPM_TOOLS); echo $(SPM_DONT_USE_SYNTH); $(call spm_settings,floorplan))
SDC_CHECK_KEY := $(call spm_key,flow/check_sdc.tcl flow/checks.tcl,echo $(SYNTH_KEY))
FLOORPLAN_KEY := $(call spm_key,flow/floorplan.tcl flow/scan_swap.tcl flow/hierarchy.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pins.tcl flow/floorplan_end.tcl flow/checks.tcl flow/west_pins.txt flow/rules.tcl,echo $(SYNTH_KEY) $(SPM_DONT_USE); $(call spm_settings,placement))
PLACE_KEY := $(call spm_key,flow/place.tcl flow/place_checks.tcl flow/place_end.tcl flow/checks.tcl flow/rules.tcl,echo $(FLOORPLAN_KEY); $(call spm_settings,clock tree))

SYNTH_STAMP = $(STAMPS)/synth-$(SYNTH_KEY)
SDC_CHECK_STAMP = $(STAMPS)/sdc_check-$(SDC_CHECK_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
GLOBAL_PLACE_STAMP = $(STAMPS)/global_place-$(PLACE_KEY)
PLACE_STAMP = $(STAMPS)/place-$(PLACE_KEY)

.PHONY: synth floorplan global_place place flow_keys

synth: $(SDC_CHECK_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global_place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)

flow_keys:
	@echo "synth $(SYNTH_KEY) floorplan $(FLOORPLAN_KEY) place $(PLACE_KEY)"

# Synthesis at the slow corner
$(SYNTH_STAMP):
	@mkdir -p $(STAMPS)
	rm -f $(STAMPS)/synth-* $(STAMPS)/sdc_check-* $(STAMPS)/floorplan-* $(STAMPS)/global_place-* $(STAMPS)/place-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth
	ln -sf results/asap7/spm/base/1_2_yosys.v $(BUILD_DIR)/synth.v
	touch $@

# Constraints against the synthesized netlist, and the cell count
$(SDC_CHECK_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMPS)/sdc_check-* $(STAMPS)/floorplan-* $(STAMPS)/global_place-* $(STAMPS)/place-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE_SYNTH)" run RUN_SCRIPT=$(SPM_ROOT)/flow/check_sdc.tcl RUN_LOG_NAME_STEM=1_3_check_sdc
	touch $@

# Scan swap, outline, macros, taps, power grid and pins
$(FLOORPLAN_STAMP): $(SDC_CHECK_STAMP)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/global_place-* $(STAMPS)/place-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-floorplan
	ln -sf results/asap7/spm/base/2_floorplan.odb $(BUILD_DIR)/floorplan.odb
	touch $@

# Global placement, the stage that CI runs to
$(GLOBAL_PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/global_place-* $(STAMPS)/place-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -sf results/asap7/spm/base/3_3_place_gp.odb $(BUILD_DIR)/global_place.odb
	touch $@

# Repair and detailed placement
$(PLACE_STAMP): $(GLOBAL_PLACE_STAMP)
	rm -f $(STAMPS)/place-*
	$(ORFS) DONT_USE_CELLS="$(SPM_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -sf results/asap7/spm/base/3_place.odb $(BUILD_DIR)/place.odb
	ln -sf results/asap7/spm/base/3_place.def $(BUILD_DIR)/place.def
	touch $@
