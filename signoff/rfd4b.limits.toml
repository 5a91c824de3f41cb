# Recifo-RFD, level rfd4b: layout revision B of the four-lane derivative, release 2.1, one flat level at the outline of release 2.0.
# The limits of level rfd4, unchanged: the lane count held at the planned 4 and the outline of release 2.0.
# Locked: the implementation's signoff/rfd4b.toml includes this file and adds only what follows the implementation.

kind = "block"
kit = "asap7"
cells = 164000                  # a ceiling: twice the planned 82,000 standard cells

# SS 0.63 V 100 C for setup and hold, FF 0.77 V 0 C for hold, TT for power and IR.
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2                 # static drop per rail

[routing]
top_layer = "M7"                # signals M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]                # SRAM power for IR analysis, from the macros' abstract models
fakeregfile_128x64 = 1.8
fakeregfile_64x64 = 1.1

# Clocks. Every entry names its modes: the first entry that matches binds.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.678               # 1.475 GHz
uncertainty_ns = [0.008, 0.020] # [hold, setup]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# Port budgets, as a share of the period of the clock that times the port, from the mean clock arrival.
[[timing.port]]
name = ["req_*", "win_*"]       # MC request in, window out: the MC unit abuts
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]                # AXI fabric
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wm_*"]                 # watermark broadcast from the other cores
modes = ["func", "shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]               # configuration ring, on ring_clk
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]               # scan enable, chain inputs and outputs
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["core_*"]               # core_clk and core_rst_n, from the core's clock and reset controllers
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: LANES/4 = one decompressed tile per core_clk cycle, within 5 %, from the bench's workload run.
# The workload run prints 'FIGURE tiles_per_kcycle N' and 'FIGURE lanes N'.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "throughput_pct"
value = "bench_tiles_per_kcycle * 0.4 / bench_lanes"
min = 95

# Outline fixed from the first synthesis of the derivative: 264.600 x 132.300 um, from 62 % starting utilization.
[[goal]]
figure = "die_area_um2"
max = 35006.6
