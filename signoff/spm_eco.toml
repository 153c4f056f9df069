# Irkut-SPM release 1.3 sign-off configuration

include = "signoff/spm.limits.toml"
design = "eco/design.json"

# Gate-level runs and proofs of about 50,000 cells need longer than the default time-outs
patience = 3

# The flow's build folder and the ECO's final database
[vars]
build = "build/spm"
stage = "patch"

[files]
synth = "$build/patch_synth.v"
odb = "$build/$stage.odb"
gds = "$build/patch.gds"

# Release 1.2's routed database is the start; the patch keeps its ports, pins,
# outline, placement and clock tree
[frozen]
start = "$build/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The added sinks are the 48 flops of the y limit's registers. The swept cells are
# the gates of the release's cones that the patch left without load, as the
# patch's record lists them (results/asap7/spm/patch/patch_cells.txt, lines "swept").
except = [
  "*position_y*",
  "_67346_", "_67348_", "_67349_", "_67350_", "_67351_", "_67352_", "_67353_", "_67354_",
  "_67355_", "_67356_", "_67357_", "_67358_", "_67359_", "_67360_", "_67361_", "_67362_",
  "_67363_", "_67364_", "_67365_", "_67366_", "_67367_", "_67368_", "_67369_", "_67370_",
  "_67371_", "_67372_", "_67373_", "_67374_", "_67375_", "_67376_", "_67377_", "_67378_",
  "_67379_", "_67380_", "_67381_", "_67382_", "_67383_", "_67384_", "_67385_", "_67386_",
  "_67387_", "_67388_", "_67389_", "_67390_", "_67391_", "_67392_", "_67393_", "_67394_",
  "_67395_", "_67396_", "_67397_", "_67398_", "_67399_", "_67400_", "_67401_", "_67402_",
  "_67403_", "_67404_", "_67405_", "_67406_", "_67407_", "_67408_", "_67409_", "_67410_",
  "_67411_", "_67412_", "_67413_", "_67414_", "_67415_", "_67416_", "_67472_", "_67473_",
  "_67474_", "_67475_", "_67476_", "_67477_", "_67478_", "_67479_", "_67480_", "_67481_",
  "_67482_", "_67483_", "_67484_", "_67485_", "_67486_", "_67488_", "_67489_", "_67490_",
  "_67491_", "_67492_", "_67493_", "_67494_", "_67495_", "_67496_", "_67497_", "_73262_",
  "_73263_", "_73266_", "_73269_", "_73272_", "_73273_", "_73276_", "_73279_", "_73282_",
  "_73287_", "_73288_", "_73289_", "_73290_", "_73291_", "_73294_", "_73297_", "_73298_",
  "_73301_", "_73303_", "_73306_", "_73307_", "_73308_", "_73352_", "_73581_", "_73582_",
  "_73583_", "_73584_", "_73585_", "_73586_", "_73587_", "_73588_",
]
reason = "the added sinks are the new y-limit register bits, each on its sibling x-limit bit's leaf clock net; the removed cells are release gates whose only loads were the changed register inputs, swept by the patch"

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
