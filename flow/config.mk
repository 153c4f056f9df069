# Irkut-SPM flow settings

# The groups follow the flow's order: a stage is redone when a setting in its
# own group or an earlier one changes (see flow.mk).

SPM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPM_FLOW := $(SPM_ROOT)/flow

# design
export DESIGN_NAME = spm
export DESIGN_NICKNAME = spm
export PLATFORM = asap7

export SPM_RTL ?= $(SPM_ROOT)/rtl/spm_pkg.sv $(filter-out %/spm_pkg.sv,$(sort $(wildcard $(SPM_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(SPM_RTL)

# The flow's SDC_FILE is gone after floorplan, so the clock tree hook reads this one.
export SPM_SDC ?= $(SPM_ROOT)/constraints/spm_func.sdc
export SDC_FILE = $(SPM_SDC)

# macros
SPM_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(SPM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SPM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
# Slow for synthesis, slow and fast from the floorplan on.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
# Keep each macro's input registers and each slice's position register apart
export SYNTH_CANONICALIZE_TCL = $(SPM_FLOW)/synth_keep.tcl

# floorplan
export SPM_UTILIZATION = 0.52
export SPM_ASPECT = 1.5
export SPM_CORE_MARGIN = 2.16
export SPM_WEST_STRIP = 19
export SPM_SOUTH_BAND = 88
export SPM_MIN_ROW = 15
export SPM_WEST_PINS = $(SPM_FLOW)/west_pins.txt
export PRE_FLOORPLAN_TCL = $(SPM_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SPM_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(SPM_FLOW)/taps.tcl
export PDN_TCL = $(SPM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SPM_FLOW)/floorplan_end.tcl

# placement
# The global placer takes one padding for every cell. A site a side for all of
# them covers the cells that the rules pad, about half, so the detailed placer
# finds room for their padding.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY = 0.62
# The improver after legalization left one cell without its padding at 8 threads (DPL-0033), so it is off.
export ENABLE_DPO = 0
export PRE_GLOBAL_PLACE_TCL = $(SPM_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(SPM_FLOW)/place_checks.tcl
export PRE_DETAIL_PLACE_TCL = $(SPM_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(SPM_FLOW)/place_end.tcl

# clock tree
# Port budgets follow the built tree, so the SDC is read again there.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's dummy loads have no output, so the trunk rule took the nets
# above them for leaf nets and routed them off M5 and M6 (see runs/clock_dummy_loads.rst).
# The balancing after the tree evens the loads instead.
# BUFx12f and BUFx16f pass a falling edge about 3 ps later a stage at this tree's
# loads, against 4 ps for BUFx24, which clocked the falling-edge SRAM input registers 36 ps late.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(SPM_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(SPM_FLOW)/clock_tree.tcl
# The hold margin covers the gap between global-route and routed hold at FF
# up to its 99th percentile (7 ps, see runs/hold_margin.rst). The few endpoints
# beyond it go to the ECO, since a margin that covered them all would lift 8,700.
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SPM_FLOW)/route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(SPM_FLOW)/route_checks.tcl

# detailed route
# Fillers only: decap cells placed after routing can break M1 spacing to wires.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export POST_FILLCELL_TCL = $(SPM_FLOW)/route_end.tcl

# final
export PRE_FINAL_REPORT_TCL = $(SPM_FLOW)/final_start.tcl

# eco
# Hold margin of the repair on the extracted routed wires
export ECO_HOLD_MARGIN = 3
