# Irkut-SPM sign-off configuration

include = "signoff/spm.limits.toml"
design = "design.json"

# Gate-level runs and proofs of about 50,000 cells need longer than the default time-outs
patience = 3

# The flow's build folder and stage; the flow checks its clock tree database with -D stage=cts
[vars]
build = "build/spm"
stage = "eco"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_shift.sdc"]

# scan chains, stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow connects each scan flop's SI pin to the chain after global placement and moves scan_out off its tie cell; scan_en = 0 selects every flop's D pin"

# ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["res_data[54]", "res_data[63]"]
reason = "reserved bits of the result word, always 0 by the interface's result format"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte-address bits of the 32-bit APB port; accesses are word-aligned, so the registers decode apb_paddr[11:2]"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_access.config_valid", "register_crossing.acknowledge", "register_crossing.request"]
reason = "configuration valid level and the four-phase request and acknowledge of the register crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset.first_stage_n"]
modes = ["func"]
reason = "core reset pin, sampled for assertion and for release by the two-flop reset synchronizer of its own domain, so that the reset reaches the core only at a clk_core edge; scan_mode bypasses the synchronizer in test"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset.first_stage_n", "register_crossing.source_pin_sync.first_stage"]
modes = ["func"]
reason = "APB reset pin, sampled for assertion and for release by the two-flop reset synchronizer of pclk, and entering clk_core through the register crossing's second two-flop synchronizer of the pin, so that the core half serves no request before the pclk side has taken its reset; scan_mode bypasses the pclk synchronizer in test"

[[crossing]]
scheme = "qualified"
from = ["register_crossing.held_data"]
to = ["register_crossing.destination_data"]
reason = "request data held on the pclk side from launch until the acknowledge returns, captured on clk_core only by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_access.response_data"]
to = ["apb.apb_prdata"]
reason = "response held on the clk_core side while its acknowledge is up, sampled on pclk only with the synchronized acknowledge (request_done)"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# scan ports in functional mode, held static or unused
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# every port in shift mode at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
