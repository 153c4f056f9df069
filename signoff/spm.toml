# Irkut-SPM sign-off configuration

include = "signoff/spm.limits.toml"
design = "design.json"

[files]
synth = "build/spm/results/asap7/spm/base/1_synth.v"
odb = "build/spm/results/asap7/spm/base/6_final.odb"
gds = "build/spm/results/asap7/spm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
