kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR drop, per active macro
[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 1.5

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# LANES
# data valid 175 ps either side of each edge, at the pin
[[timing.port]]
name = ["rx_data0*", "rx_frame0", "rx_data1*", "rx_frame1"]
modes = ["func"]
input_ns = [0.175, 0.825]
against = "pin"
both_edges = true

# DESCRIPTOR STREAM
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# RESULT STREAM
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_segment"
max = 2048

# OUTLINE
# 2:1 rectangle at 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 79200
