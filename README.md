# Kermesite-PC

Kermesite-PC is the pulse compressor of a solid-state marine radar processor. It takes two receive channels of complex
16-bit I/Q samples at 62.5 MS/s over source-synchronous DDR lanes, correlates each channel with the replica of the
transmitted hop by overlap-save fast convolution (one shared 1,024-point FFT for the forward and inverse passes), blanks
interference in the frequency domain, and streams the compressed range samples out on a 32-bit AXI4-Stream. It is hardened
flat in ASAP7 at 1.0 GHz as the block `kermesite_pc`, with 23 SRAM macros.

![Final layout: macros blue, flops yellow, other cells green, clock cells red](doc/images/layout_final.png)

The picture shows the final routed database of run `closure_rel1` (macros in blue, flops in yellow, other cells in
green, clock tree cells in red), drawn by flow/layout_image.py from an outline dump; doc/images/layout_place.png is an
earlier placed one.

**The design is signed off at release 1.0.** Run `closure_rel1` built the flow of commit 7dba2d9 from an empty build
folder (`make gds`, 8 threads), and the whole `signoff` run on its final database gave SIGNOFF PASS with nothing pending
(runs/signoff_closure.rst). The project's own checks (`make checks`) pass on the same database. The design is flat, so
its sign-off timing is the flat timing of that run.

## Targets and results

All figures come from run `closure_rel1` (flow of commit 7dba2d9), from the whole `signoff run` on its final database
(recorded in runs/signoff.csv) and from the project's own scripts (`make checks`) on the same database.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bench run `throughput` | at most 2,048 cycles per segment | 2,048 | sign-off run |
| Bench runs on RTL, gate simulation | all pass | 12 of 12; 24 of 24 | sign-off run |
| Line and branch coverage | 90% each | 99.86% and 98.79% | sign-off run |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | sign-off run |
| Setup, both modes, SS/TT/FF, 5% OCV | slack at least 0 | +12.8 ps (func, SS) | sign-off run |
| Hold, both modes, SS/TT/FF | slack at least 0 | +4.4 ps worst (FF) | sign-off run |
| Port skew, clk_core | 50 ps | 23.1 ps (SS) | sign-off run |
| Clock-pin slew at TT | 60 ps | 52.2 ps | sign-off run |
| Data slew | Liberty's (0.32 ns at SS) | 0.301 ns | sign-off run |
| clk_core insertion delay, SS / TT / FF | 350 ps | 338.4 / 279.8 / 251.1 ps | own script |
| clk_core skew, SS / TT / FF | 80 ps | 56.9 / 51.8 / 52.6 ps | own script |
| Lane pin-to-D minus pin-to-CK, both edges, SS and FF | +/-60 ps | within +/-24.6 ps (35.4 ps margin) | own script (doc/lane_table.rst) |
| Scan shift through every chain | 18 chains | 18 of 18 (9,850 flops) | own script |
| SLVT share | at most 32% | 7.57% | own script |
| Starting utilization | 52% | 51.98% (core 195.7 x 391.5 um) | own script |
| Die area (outline goal) | at most 79,200 um2 | 79,170 um2 | sign-off run |
| Static IR drop per rail | 2% | VDD 1.30%, VSS 1.47% | sign-off run |
| Power, workload run, TT | (reported) | 75.4 mW (SRAM power at the specification's estimate) | sign-off run |
| Signal layers | M1 to M7 | M2 to M7 used, M8/M9 power only | sign-off run |
| DRC, LVS | clean | DRC 0 markers, LVS pass | sign-off run |
| Router markers | none | 0 | sign-off run |
| Register equivalence with the RTL | every register | 10,044 of 10,044 | sign-off run |
| Cells | about 50,000 (estimate) | 72,052 after synthesis, 80,317 placed | sign-off run, own script |

SRAM timing rests on the macros' typical-only views (derated by 10% either way), so paths through a macro are
estimates, and so is SRAM power.

## Release 1.0

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/integration.rst, doc/design_review.rst), the bit-exact model,
  the RTL at `REPLICA_COUNT` = 8 with its freeze and the two changes after it (runs/rtl_freeze.rst), the self-checking
  bench with twelve runs, coverage and mutants (runs/mutants.rst).
- The constraints of both modes, the flow from synthesis to GDS with the project's own clock trees and a scripted ECO
  stage, the project's own check scripts, and the hand-off views with their checks (`make views`, `make views-check`,
  doc/integration.rst).
- Sign-off: the whole run of `closure_rel1` passes with an empty signoff/pending (runs/signoff_closure.rst). The misses
  of the earlier runs and their fixes are in runs/closure.rst.

Open and weak points, none of them a sign-off miss:

- Three drawn mutants survive the bench and are equivalent at the ports. One is proved on its unit; for the other two
  the record gives an argument, not a proof (runs/mutants.rst). The sign-off command refuses a tb/pending beside
  signoff/pending, so they are listed in that record only.
- The equivalence proof's failing variants take over ten minutes each and are not in CI; their failing runs are in
  runs/mutants.rst.
- clk_core insertion leaves 11.6 ps to its limit at SS; the latest leaves are the FFT delay lines behind the flattened
  FFT gates. Worst hold is +4.4 ps at FF, on two back-to-back flops of the FFT delay line.
- The SS timing view gives clk_core insertion up to 364 ps, a falling-edge arrival; the own check reads rising edges,
  which the flops use (doc/integration.rst). Part of the Liberty check's error bound is carried over from an earlier
  run and was not measured again on closure_rel1.

The release run (`signoff run --release`) on the same database also gave SIGNOFF PASS, and every figure in the table
above reads the same in it (runs/release_1.0.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `kermesite_pc` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS and view scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tests/` | unit benches, four-state check, floorplan check, the project's own sign-off scripts (`tests/checks`) |
| `doc/` | plan (specification), interface, integration notes, design review, lane table |
| `runs/` | run table and run records |

## Flow

`make gds` builds from the RTL to `build/flow/6_final.gds` through the stages synth, scan, floorplan, macros, pins,
power, global placement, scan stitching, repair, detailed placement, clock trees (`cts`), global route, detailed route
(`route`), ECO (`eco`: slew repair, extraction, clock balance and hold and setup repair on the routed database, then a
full detailed route), fill and final reports (`final`). Each stage reruns when the content of one of its inputs changes.
`make views` writes the hand-off views into `build/flow/views`: each mode's SDC with resolved values, a Liberty timing
view for each of SS, TT and FF, the abstract LEF, the netlist without fill and taps, and copies of the GDS and the SPEF.
`make views-check` reads them back (the SDC in a fresh OpenSTA session against the sign-off run's slack, the lane arcs
against the lane table, the LEF against the pin plan), and `make views-check-bad` shows each of those checks failing on
its bad input. The design is flat, so its sign-off timing is the flat timing of the final database.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Test command

`make ci`, which `.ci/run` calls. It runs the model tests, the check that the committed cases are what the generator
writes, the unit benches, the SAT proof of the twiddle multiplier's zero carry bits and its failing case, the
equivalence proof of the mutated total_low load, the four-state reset check and its failing case, the sign-off command's
function checks (lock, design, bench, coverage, mutants), the flow through placement with `signoff run --early` on the
placed database, and the floorplan and scan check with its failing case. `make signoff` rebuilds to GDS and runs the
whole sign-off and the project's own scripts (`SIGNOFF_FLAGS`, default `-j` at the flow's thread count, passes flags to
the sign-off command); it takes hours and is not part of CI. CI in a clean clone of commit ff719e9 gave 18 passed, 0
failed. `make checks-cases` shows each own script failing on its bad input.
