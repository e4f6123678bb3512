run,date,commit,stage,clk_core_wns_ps,clk_core_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,utilization_pct,cells,note
placement_first,2026-12-25,e4e6aad,detail_place,4.1,0.0,14.6,,,76614,52.0,72034,ideal clocks; chains not stitched; SRAM timing from typical-only views (estimate)
replica_count,2026-12-25,e4e6aad,synthesis,,,,,,,,72034,REPLICA_COUNT 8 kept (23 macros); 6 or 9 move cells by about 150 to 300
cts_balanced,2026-12-25,294647d,cts,-102.4,-4460.8,-141.6,,,76614,,,clk_core tree 417 to 656 ps and skew 239 ps at SS; gates balanced by insertion delay; 13732 hold buffers
cts_no_insertion_delay,2026-12-25,294647d,cts,-20.3,-50.6,-240.0,,,76614,,,clk_core tree 348 to 737 ps and skew 390 ps at SS; FFT nested gates late
first_gds,2026-12-25,294647d,global_route,-171.8,-21704.7,-125.2,0,,76614,54.5,87412,clk_core tree 440 to 685 ps and skew 244 ps at SS; detailed route stopped at DRT-0255 on off-track SRAM pins
second_pass,2026-12-25,294647d,global_route,-104.4,-7436.6,-74.6,0,,76614,,,SRAM pins on M4 tracks; clk_core root buffer; tree 397 to 607 ps and skew 209 ps at SS
first_gds_final,2026-12-25,115f5f8,final,-53.5,-1007.1,-70.8,0,48,76615,54.5,87329,"whole sign-off run: SIGNOFF FAIL (19 passed, 10 failed); clk_core skew 170 ps at SS; IR 4.09%"
naming_v2,2026-12-25,0f8c206,final,-99.3,-6310.0,-99.1,,,76614,,,flow with RTL register names to GDS; rtl check proved on its placed database; no sign-off run yet
tree_v3,2026-12-25,3fc0bee,final,15.1,0.0,3.7,0,1,76594,54,80684,own clk_core tree with 10 fF clusters; own check 355.5 ps insertion and 86.2 ps skew at SS; IR 2.78% at stacked region buffers; clock-mux select slew 0.40 ns
tree_v4,2026-12-25,ca75ac8,final,13.8,0.0,6.5,0,1,76594,54,80086,14 fF clusters and damped balance; own check 348.4 ps insertion and 57.2 ps skew at SS (pass at SS TT FF)
tree_v5,2026-12-25,b4ce8af,final,13.4,0.0,2.8,0,1,76594,54,80011,region buffers spread and SRAM leaves on larger gates; slew repair with test_mode free; ECO hold margin 10 ps; whole sign-off run
tree_v6,2026-12-25,9333d28,final,17.4,0.0,4.8,0,1,76594,54,,tree_v5 routed database through the ECO of 9333d28; sign-off timing group: slack and electrical pass; clock-pin slew 64.3 ps at TT on 121 pins
closure_base,2026-12-25,b7f74dc,final,16.2,0.0,5.8,0,1,76594,52.0,66201,current flow rebuilt from an empty build folder; whole sign-off: FAIL (rtl 4 registers; clock-pin slew 60.7 ps at TT on 38 pins; routing 1 M4 marker; electrical pending row stale)
closure_fix1,2026-12-25,7c53572,final,15.3,0.0,3.4,0,0,76615,52.0,66423,"closure fixes rebuilt from synthesis; whole sign-off: every check passes, failing only on the four stale pending rows; own checks pass (insertion 338.9 ps and skew 57.5 ps at SS; lane margin 35.4 ps)"
closure_rel1,2026-12-25,7dba2d9,final,12.8,0.0,4.4,0,0,76615,52.0,66423,run of record: built from an empty build folder; ECO hold cell trim (two HB4 to HB1); whole sign-off SIGNOFF PASS with nothing pending; own checks pass
eco_monitor,2026-12-26,6a05314,final,12.4,0.0,4.3,0,0,76615,52.0,66697,release 1.1 ECO on the rebuilt release 1.0 database (same DEF as closure_rel1): 173 cells added and 41 removed; 0 start cells moved; 498 nets routed again; sign-off SIGNOFF PASS for kermesite_pc and kermesite_pc_monitor; own checks pass on both
power_recovery,2026-12-26,4b819fa,final,12.6,0.0,6.2,0,0,76615,52.0,66697,release 1.2 power recovery on release 1.1's rebuilt database in one clean clone (make signoff-all): 84 clock gates for 1178 held flops; 42 shift-mode hold cells; 7744 RVT swaps; 243 cells added; 23 removed; 7742 resized; 0 moved; 534 nets routed again; SIGNOFF OPEN for kermesite_pc_power (power 73.852 mW against the 73.4 goal; pending); SIGNOFF PASS for kermesite_pc; SIGNOFF PASS for kermesite_pc_monitor in a second run at the same commit after the first was stopped by the out-of-memory killer; own checks pass on all three databases; release 1.2 views built and checked; signoff --release on release 1.2 fails only on the open power goal
power_record,2026-12-26,d47a942,final,12.6,0.0,6.2,0,0,76615,52.0,66697,one make signoff-all in a clean clone from an empty build folder beside the locked limits: release 1.0 flow; release 1.1 ECO; release 1.2 stage (same netlists and DEFs as power_recovery); SIGNOFF OPEN for kermesite_pc_power (power 73.852 mW against the 73.4 goal; pending); SIGNOFF PASS for kermesite_pc and kermesite_pc_monitor (lock and record passed); own checks pass on all three databases; release 1.2 views built and checked; signoff --release on release 1.2 fails only on the open power goal; 245 minutes
base_2_0,2026-12-27,ab79581,final,9.9,0.0,1.3,0,0,76615,51.7,69476,release 2.0 run of record: clean clone and empty build folder beside the locked limits; make signoff --record went on across fixes (commits 3a18f04 to ab79581); SIGNOFF OPEN (27 passed; power 73.778 mW against the 73.4 goal; pending); every locked limit passes; own checks pass with the scripts of 729ffd2; cells is the synthesis count
rel_2_1,2026-12-27,f889ff4,final,3.4,0.0,7.5,0,0,76615,51.7,69349,"release 2.1 run of record: clean clone and empty build folder beside the locked limits; make gds at f889ff4 then make signoff --record at f2b4cbd (same synthesis netlist): SIGNOFF FAIL on rtl; the rtl check alone then passed, and a second sign-off run at dc60956 (--record) gave SIGNOFF OPEN (27 passed; power 73.428 mW against the 73.4 goal); own clock tree check fails insertion at SS (355.6 ps); cells is the synthesis count"
tree_trial,2026-12-27,e60f8f5,eco (stopped),,,,0,,76615,51.7,69349,trial of e60f8f5 on rel_2_1's placement in its own build folder (6 threads) through the ECO stage's balance: leaf drivers' median 342.2 ps against rel_2_1's 321.7 (upper nodes off their centres and the trunk beside the first node's net on M7); led to a0d0b41
tree_2_1,2026-12-27,a0d0b41,final,3.3,0.0,6.7,0,33,76615,51.7,69349,second layout of release 2.1 (clean clone and empty build folder beside the locked limits; first make at e60f8f5 stopped in its ECO stage; second make from the tree stage at a0d0b41 stopped at the sign-off command): own clock tree check passes on the shift stage's database (336.1 and 330.9 ps at SS); drc is the 33 router markers left by the clock slew stage's route (double spacing on M1 to M5); sign-off not run; cells is the synthesis count
rec_2_1,2026-12-28,230ca9d,final,4.1,0.0,5.8,0,0,76615,51.7,69349,"release 2.1 run of record: clean clone and empty build folder beside the locked limits; make signoff --record at 667ceb5 to the GDS (final report hold -3.4 ps at FF), then in a second clean clone of 230ca9d with a copy of that build folder the final hold stage (one HB1xp67), final and GDS; first sign-off run FAIL on the stale power row only; at d5d9aea signoff run --release SIGNOFF PASS (29 passed) and --record SIGNOFF FAIL on rtl only (the check's third reading, as in rel_2_1's first run); power 73.197 mW; own checks pass (SS insertion 324.4/325.7 ps); cells is the synthesis count"
