include = ["signoff/kermesite_pc.limits.toml", "signoff/bumps.toml", "signoff/kermesite_pc_power.frozen.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/monitor/synth/1_synth.v"
odb = "build/power/flow/6_final.odb"
gds = "build/power/flow/6_final.gds"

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
reason = "asynchronous lane resets into their synchronizers in the lane domain and in clk_core"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_enable and test_mode low"

# RELEASE 1.1 KEPT
# Release 1.2 is a stage on release 1.1's final database with no RTL change, so files.synth stays release 1.1's
# patched synthesis netlist and equivalence is proved against it. Its [frozen] table, with the new clock gates, the
# flops moved behind them and the removed leaf drivers under except, is written from the stage's plan
# (signoff/kermesite_pc_power.frozen.toml, make power-frozen).

# POWER AND MARGINS
# Workload power at least 10% of release 1.1's logic power below its 75.42 mW. The margins of release 1.1 (run
# eco_monitor) are kept less a small tolerance: setup +12.4 ps, hold +4.3 ps, clock-pin slew 53.1 ps at TT.
[[goal]]
figure = "power_mw"
max = 73.4

[[goal]]
figure = "setup_slack_ns"
min = 0.012

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "clock_slew_ps"
max = 55

# ECO TARGETS
# From the trial of the committed stage on release 1.1's final database (trial 9 in runs/power_recovery.rst, whose
# frozen check measured 243 cells added, 23 removed, 7,742 resized, none moved and 534 nets routed again). The stage
# repeats exactly at its pinned 8 threads, so the bounds leave only a small allowance: the 84 clock gates with their
# enable cells, release 1.1's repair cells, 42 slew and shift-mode hold cells; the 23 leaf drivers left without
# loads; the RVT swaps (7,744 in the trial) and repair's own resizing; the nets whose pins change, with the router's
# neighbour reroutes.
[[goal]]
figure = "cells_added"
max = 255

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 8000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 560
