# Snowdrop-KFS limits, from the statement of work

kind = "block"
kit = "asap7"

# Planned size with four workers, as corrected at the first synthesis of the full design
# (specification, Size and outline): about 145,000 cells; the size check allows 1.5 times this
cells = 145000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.2

[timing]
max_delay_ns = 1.0396

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0396
uncertainty_ns = [0.010, 0.031]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.125]

# Clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.031]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.125]

# West seed and stub ports
[[timing.port]]
name = ["seed_*", "stub*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# East track port
[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Event marker, south in and north out
[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

# Throughput: one worst-case event every 432 core cycles
[[goal]]
figure = "bench_event_interval_cycles"
max = 432

# Outline at the statement's 53% starting utilization for the RTL of release 1.1 (commit 917fc0b):
# 150,852 synthesized cells with scan flops and the SRAMs, 29,755 um2, need a core of 56,142 um2;
# die 196.56 x 294.84 um, core 192.24 x 290.52 um, 53.3%
[[goal]]
figure = "die_area_um2"
max = 57954
