# Irkut-SPM functional mode

# Times in ps, capacitances in fF
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Registers of the APB clock, for the scan ports below
# They are collected before case analysis, because OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1.
set apb_registers [dict create]
foreach cell [all_registers -cells -clock pclk] {
  dict set apb_registers [get_full_name $cell] 1
}

# Uncertainty for both clocks
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree exists
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate every cell and net for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, since their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Hold scan off
# The chains' shift enable and the clock gates' test enable are inactive in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers' bypass is off, so each reset passes through both stages.
set_case_analysis 0 [get_ports scan_mode]

# Drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load the outputs
set_load 5 [all_outputs]

# Measure port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# Pixel tap
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_start}]
set_input_delay {*}$core_outside -max 400 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs

# Command port
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core_outside -max 500 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 500 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Result port
set_input_delay {*}$core_outside -max 550 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -max 550 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, against the clock of their chain
# The chains carry no data in functional operation. Each port keeps its chain's clock and a small
# outside delay, so its paths stay checked for setup and hold at little cost to the flow.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set neighbours [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set neighbours [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set outside $core_outside
  foreach cell $neighbours {
    if {[dict exists $apb_registers [get_full_name $cell]]} {
      set outside $apb_outside
    }
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 100 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 100 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Crossings from pclk to clk_core
# Every crossing passes through spm_cdc_handshake or spm_sync. Held data must settle within one
# clk_core period, because the capturing side can use it one cycle after the request leaves the
# synchronizer's second stage.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk_core]
# The two clocks have no fixed phase, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Crossings from clk_core to pclk
# The acknowledge, the response and the status bits cross back through the same modules. One
# clk_core period, the shorter of the two, bounds them too, well inside a pclk synchronizer stage.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks pclk]
# No fixed phase in this direction either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Core reset
# rst_core_n is asynchronous and reaches only the first stage of its spm_reset_sync, which settles any
# metastability before another register sees it. The bound keeps the reset net within one clk_core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# The pin has no clock, so there is no edge to hold against.
set_false_path -hold -from [get_ports rst_core_n]
# A zero input delay gives check_setup a clocked start. The bound above still governs the path.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]

# APB reset
# presetn is asynchronous and enters two synchronizers, the first stage of its own spm_reset_sync on
# pclk and the first stage of the register crossing's synchronizer of the pin on clk_core. The bound
# covers both entries, one clk_core period as for rst_core_n.
set_max_delay -ignore_clock_latency 1000 -from [get_ports presetn]
# No clock, no hold check.
set_false_path -hold -from [get_ports presetn]
# Clocked start for check_setup, as for rst_core_n.
set_input_delay {*}$apb_outside 0 [get_ports presetn]
