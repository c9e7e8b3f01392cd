include = ["signoff/snowdrop_kfs.limits.toml", "signoff/snowdrop_kfs.power.toml"]
design = "design.json"
patience = 4

# Flow work folder; another run is judged with -D work=build/NAME
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/snowdrop_kfs/base/1_2_yosys.v"
odb = "$work/results/asap7/snowdrop_kfs/base/6_final.odb"
gds = "$work/results/asap7/snowdrop_kfs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/snowdrop_kfs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/snowdrop_kfs.shift.sdc"]

# Port driver and load of the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros whose kit models are missing or have the wrong ports
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Scan ports in shift mode, 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
