include = ["signoff/snowdrop_kfs.limits.toml", "signoff/snowdrop_kfs.power.toml"]
design = "design.json"
patience = 4

# Flow work folder and the variant judged, the ECO's second round; another run is judged with -D work=build/NAME,
# the finished design before its ECO with -D variant=base and the first ECO round's result with -D variant=eco
[vars]
work = "build/flow"
variant = "eco2"

[files]
synth = "$work/results/asap7/snowdrop_kfs/base/1_2_yosys.v"
odb = "$work/results/asap7/snowdrop_kfs/$variant/6_final.odb"
gds = "$work/results/asap7/snowdrop_kfs/$variant/6_final.gds"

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

# Scan ports in functional mode, 30% of each chain's clock period
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3118]
output_ns = [0.0, 0.3118]

# Scan ports in shift mode, 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Ports that the AHB-Lite slave leaves unused, in the interface's section on registers
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the two low address bits are ignored, and htrans[1] alone tells an active transfer"

# Clock-domain crossings of the specification's sections Clocks and resets, and Configuration crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first", "u_front.u_config_sync.u_core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset port into its two-stage synchronizer on core_clk, and into the one on fabric_clk that holds the status transfer while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_front.u_fabric_reset.u_sync.first", "u_front.u_config_sync.u_fabric_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset port into its two-stage synchronizer on fabric_clk, and into the one on core_clk that holds the configuration transfer while the fabric is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_config_sync.request", "u_front.u_config_sync.acknowledge", "u_front.u_config_sync.status_request", "u_front.u_config_sync.status_acknowledge"]
reason = "toggle handshakes of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_config_sync.transmit"]
to = ["u_front.u_config_sync.config_out"]
reason = "configuration bus, held while a transfer is pending and loaded when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_config_sync.status"]
to = ["u_front.u_config_sync.applied_out", "u_front.u_config_sync.counts_out"]
reason = "status bus, held while a transfer is pending and loaded when the synchronized status request toggles"

# Faults of the project's own checks, each planted in signoff's copy of the build folder
# make signoff builds the views before signoff starts, so that the copy holds them. The model fault compares with
# the views' own SPEF, because signoff empties its own parasitics folder at the start of the run.
[[fault]]
name = "run13_outline"
build = "python3 tests/faults/run13_outline.py $work/results/asap7/snowdrop_kfs/base/3_3_place_gp.odb"
command = "python3 scripts/check_floorplan.py $work/results/asap7/snowdrop_kfs/base/3_3_place_gp.odb flow/settings/floorplan.mk $work/reports/asap7/snowdrop_kfs/base/synth_stat.txt"
says = "FAIL  starting utilization"
needs = ["$work/results/asap7/snowdrop_kfs/base/3_3_place_gp.odb", "$work/reports/asap7/snowdrop_kfs/base/synth_stat.txt"]

[[fault]]
name = "lef_band_obstruction"
build = "python3 tests/faults/lef_band_obstruction.py build/views/snowdrop_kfs.lef"
command = "python3 scripts/check_lef.py build/views/snowdrop_kfs.lef $work/results/asap7/snowdrop_kfs/$variant/6_final.odb flow/settings/floorplan.mk"
says = "FAIL  M7 bands open"
needs = ["build/views/snowdrop_kfs.lef", "$work/results/asap7/snowdrop_kfs/$variant/6_final.odb"]

[[fault]]
name = "model_setup_shift"
build = "python3 tests/faults/model_setup_shift.py build/views/snowdrop_kfs_TT.lib"
command = "python3 scripts/check_models.py $work/results/asap7/snowdrop_kfs/$variant/6_final.odb build/views build/views --spef-name snowdrop_kfs_CORNER.spef --corners TT --logs build/faults/models"
says = "seed_valid setup core_clk rise: model"
needs = ["build/views/snowdrop_kfs_TT.lib", "build/views/snowdrop_kfs_TT.spef", "$work/results/asap7/snowdrop_kfs/$variant/6_final.odb"]

# Release views, written by make views and copied into views/ by make release-views
[[rebuilt]]
committed = "views/snowdrop_kfs.lef"
built = "build/views/snowdrop_kfs.lef"

[[rebuilt]]
committed = "views/snowdrop_kfs_*.lib"
built = "build/views/snowdrop_kfs_*.lib"

[[rebuilt]]
committed = "views/snowdrop_kfs.*.sdc"
built = "build/views/snowdrop_kfs.*.sdc"
