# Irkut-SPM sign-off configuration

include = "signoff/spm.limits.toml"
design = "design.json"

[files]
synth = "build/spm/synth.v"
odb = "build/spm/final.odb"
gds = "build/spm/final.gds"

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
