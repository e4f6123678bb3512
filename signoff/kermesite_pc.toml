include = ["signoff/kermesite_pc.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Every port is driven and loaded as the SDC states, in both modes.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Chain ends carry their own domain's clock in functional operation and nothing samples them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the tester drives and samples every port on scan_clk with 2 ns on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*", "rx_data*", "rx_frame*", "s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
# Each SRAM's timing is the kit's Liberty; the flow's copy (flow/setup.tcl) zeroes its power tables and leakage,
# so that power and IR drop count each macro once, at the specification's macro_mw.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/flow/lib/fakeram_256x128.lib", typical = "build/flow/lib/fakeram_256x128.lib", fast = "build/flow/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/flow/lib/fakeram7_256x256.lib", typical = "build/flow/lib/fakeram7_256x256.lib", fast = "build/flow/lib/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/flow/lib/fakeram_256x64.lib", typical = "build/flow/lib/fakeram_256x64.lib", fast = "build/flow/lib/fakeram_256x64.lib" }

# The kit ships only an empty stub for this master.
[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/flow/lib/fakeram7_128x64.lib", typical = "build/flow/lib/fakeram7_128x64.lib", fast = "build/flow/lib/fakeram7_128x64.lib" }
model = ["tests/models/fakeram7_128x64.v"]

# The kit's register file models have single-port pin names; the LEF and Liberty have two ports.
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/flow/lib/fakeregfile_64x64.lib", typical = "build/flow/lib/fakeregfile_64x64.lib", fast = "build/flow/lib/fakeregfile_64x64.lib" }
model = ["tests/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/flow/lib/fakeregfile_32x46.lib", typical = "build/flow/lib/fakeregfile_32x46.lib", fast = "build/flow/lib/fakeregfile_32x46.lib" }
model = ["tests/models/fakeregfile_32x46.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo0.read_gray", "u_lane_fifo0.write_gray", "u_lane_fifo1.read_gray", "u_lane_fifo1.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per word, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo0.storage", "u_lane_fifo1.storage"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until read"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset into its synchronizers in clk_core and in each lane domain"

[[crossing]]
scheme = "reset"
from = ["rst_rx0_n", "rst_rx1_n"]
modes = ["func"]
reason = "asynchronous lane resets into their reset synchronizers in the lane domain and in clk_core; in clk_core the synchronizer output resets the read side of the lane FIFO, and the channel logic reads it as data only behind two more clk_core flops (u_core_lane_reset_level0 and 1)"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_enable and test_mode low"

# POWER
# Release 2.0 must bring the workload power of release 1.1 (75.42 mW, run eco_monitor) down by at least 10% of its
# logic power, as release 1.2 was asked to.
[[goal]]
figure = "power_mw"
max = 73.4
