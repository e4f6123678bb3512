Release 1.0
===========

Release 1.0 is the final database of run closure_rel1: the flow of commit 7dba2d9, built with ``make gds`` at 8 threads
from a clean clone of that commit with an empty build folder. On that database we ran, in this order:

- ``signoff run signoff/kermesite_pc.toml -j 10 --record``, with signoff/pending empty: SIGNOFF PASS, 28 checks passed
  (runs/signoff_closure.rst, runs/signoff.csv).
- ``make checks``: every own check passes.
- ``make views`` and then ``make views-check`` and ``make views-check-bad``: the hand-off views read back cleanly, and
  each view check fails on its bad input (doc/integration.rst).
- ``signoff run signoff/kermesite_pc.toml -j 10 --release --out build/signoff/release``, the release bars with nothing
  open::

      SIGNOFF PASS kermesite_pc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run passes one check more than the record run: ``record``, whose 16 items compare this run's figures with
runs/signoff.csv, and every recorded figure came out equal to its record. The two runs' reports agree on every figure
except the bench's wall time (10.3 s and 9.5 s), which depends on the load of the machine.

``make views`` ran in the main checkout on the same build folder, not in the clean clone. Its inputs (the final
database and the flow scripts) are the same files.

README against the release run
------------------------------

Each line of the README's targets table that comes from the sign-off run, read again from the release run's report.

=====================================  ============================  ============================  =======
README line                            README                        Release run                   Result
=====================================  ============================  ============================  =======
Throughput, bench run throughput       2,048                         2,048                         same
Bench runs on RTL, gate simulation     12 of 12; 24 of 24            12 of 12; 24 of 24            same
Line and branch coverage               99.86% and 98.79%             99.864% and 98.787%           same
Mutants caught (all, control)          29 of 30, 18 of 20            96.67% (29 of 30), 90%        same
Setup, func SS                         +12.8 ps                      +12.825 ps                    same
Hold, worst                            +4.4 ps (FF)                  +4.432 ps (func FF)           same
Port skew, clk_core                    23.1 ps (SS)                  23.059 ps (func SS)           same
Clock-pin slew at TT                   52.2 ps                       52.211 ps                     same
Data slew                              0.301 ns                      0.3007 ns (SS)                same
Die area                               79,170 um2                    79,170.3 um2                  same
Static IR drop                         VDD 1.30%, VSS 1.47%          1.303% and 1.4723%            same
Power, workload run, TT                75.4 mW                       75.398 mW                     same
Signal layers                          M2 to M7, M8/M9 power only    no wire on M1, M8 or M9;      same
                                                                     0 nets above M7
DRC, LVS                               0 markers, LVS pass           0 markers, LVS pass           same
Router markers                         0                             0                             same
Register equivalence                   10,044 of 10,044              10,044 of 10,044              same
Cells                                  72,052 after synthesis        72,052 (synth_cells)          same
=====================================  ============================  ============================  =======

The lines that come from the own scripts (insertion, skew, lane table, scan shift, SLVT share, starting utilization)
were read from ``make checks`` on the same database and are not part of the release run.
