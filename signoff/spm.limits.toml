# Irkut-SPM sign-off limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, estimates
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# pixel tap, adjacent compositor
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# command port, both directions
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# result port, safety manager across the die, both directions
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# symbol throughput, 24/COLUMNS cycles for each of 9 rows plus at most 30
[[goal]]
figure = "symbol_cycles_over_plan"
value = "bench_symbol_cycles - 216 / bench_columns"
max = 30

# outline at 52% utilization of the frozen netlist: core 45,351 um2 with its 2.16 um margin ring, within 2%
[[goal]]
figure = "die_area_um2"
min = 46300
max = 48200

# outline 3:2, height to width, as integration places it
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.4925
max = 1.5075
