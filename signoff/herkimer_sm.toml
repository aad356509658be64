include = "signoff/herkimer_sm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/herkimer_sm/results/1_synth.v"
odb = "build/herkimer_sm/final/herkimer_sm.odb"
gds = "build/herkimer_sm/final/herkimer_sm.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
