stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
bd_eval synthesis (estimate by fan-out wires),-198,-45155,,,,3642
bd_eval placed: first trial (channel regions; no repair after placement),-761,-13441,,,,4567
bd_eval placed: fences and setup repair after placement (core_clk WNS -16),-309,-893,19,1531,,4530
bd_eval placed: lane views with a tree of their own (core_clk WNS -17),-17,-25,19,1511,,4574
bd_eval clock tree trial (flow constraints with scan free),-70,-545,-62,,,5468
qr_lane placed: first trial (macro placer's 10 um halo over the MAC channel),-10.8,-23.4,-9.0,,,4690
qr_lane placed: macro placer's halo off (same netlist),0.0,0.0,-10.0,,,4681
qr_lane placed: reset synchronizer with test-mode bypass at its second stage,0.0,0.0,-7.0,,,4687
qr_lane clock tree with repair (flow constraints with scan free),0.0,0.0,21.4,,,4951
qr_lane placed: register files on the M3 and M4 tracks of their pins,-24.7,-338.2,-10.2,,,4688
qr_lane clock tree with repair (flow constraints with scan free),0.0,0.0,10.0,,,
qr_lane routed: global route (worst +11.5 ps) and detailed route,0.0,0.0,,14,0,
bd_eval placed: 5:1 strip on the 119 um lane (617.7 x 123.4 um),44.4,0,,,,4699
bd_eval clock tree: gated groups balanced and setup repaired (hold left to global route),34.1,0,,,,4747
bd_eval global route with repair (4552 hold buffers),46.2,0,10.0,393,,6169
bd_eval routed and extracted (func SS; hold at FF),45.9,0,8.9,,0,6169
qr_lane placed: 5:1 outline (core 101.47 x 117.99 um),-5.4,-5.4,-10.4,,,4684
qr_lane clock tree with repair (flow constraints with scan free),16.9,0.0,10.0,,,4867
qr_lane routed: global route (13 tracks over on 13 edges) and detailed route,12.2,0.0,10.4,13,0,4986
qr_lane sign-off: first whole run (extracted; functional SS setup and FF hold),23.7,0.0,6.1,,0,4912
qr_lane sign-off: whole run after the fixes (open on mutants alone),23.7,0.0,6.1,,0,4912
qr_lane sign-off: whole run with the lane bench (open on mutants alone; 25 of 30),26.1,0.0,9.1,,0,4939
bd_eval global route: noise cures off; first new grid (317 repair and 4042 hold buffers),,,,339,,
bd_eval sign-off: make signoff from a clean checkout (open on the lane and LVS wells),38.1,0.0,8.5,,0,5026
qr_lane sign-off: make signoff from a clean checkout (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: trial without lane clock delay buffers (flat timing met at SS and FF),22.9,0.0,9.5,,0,
qr_lane sign-off: make signoff from a clean checkout of f775607 (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of f775607 (open on the lane and LVS wells),22.9,0.0,9.5,,0,5102
qr_lane sign-off: make signoff from a clean checkout of 630a9bb (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of 630a9bb (open on the lane only),22.9,0.0,9.5,,0,5102
qr_lane sign-off: make signoff from a clean checkout of bc94b82 (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of bc94b82 (open on the lane only),22.9,0.0,9.5,,0,5102
qr_lane sign-off: make signoff from a clean checkout of 78f7ed4 (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of 78f7ed4 (open on the lane only; 1416 hold buffers),61.8,0.0,2.1,,0,4836
qr_lane sign-off: make signoff from a clean checkout of a2ebb21 (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of a2ebb21 (release 1.2's top rebuilt; open on the lane only),61.8,0.0,2.1,,0,4836
bd_eval_eco functional ECO stage on release 1.2's routed top (the stage's own timing with both corners in one session; 51 cells added; 106 nets routed again; no repair),47.1,,2.6,,0,
bd_eval_eco sign-off: make signoff from a clean checkout of a2ebb21 (open on the lane only),61.8,0.0,2.1,,0,4841
qr_lane_1100 sign-off items on its first run: synthesis at 909 ps and the flow's own sizing and swaps,15.1,0.0,6.7,,,5011
bd_eval_1100 run a: the 1.0 GHz settings at 909 ps (2219 hold buffers; 874 from the ECO stage's padding),4.5,0.0,4.5,,,
bd_eval_1100 run d: ECO mends missed hold only; SRAM clocks one buffer up; one trunk repeater more (1174 hold buffers; flat hold -16.6 ps at SS and -10.4 ps at FF),21.4,0.0,1.1,,,
bd_eval_1100 run e: a delay buffer on every lane's clock pin (taken back; flat setup -6.3 ps),-6.3,-6.3,2.8,,,
bd_eval_1100 run f: lanes 1 and 2 delayed; setup margin 20 ps (flat hold -6.0 ps at FF on lane 1's result bus),20.9,0.0,1.8,,,
bd_eval_1100 run h: delayed lanes' result takers held 35 ps more in the ECO stage (1492 hold buffers; flat hold +1.8 ps at FF),20.9,0.0,1.8,,,
qr_lane sign-off: make signoff from a clean checkout of 7f21a1c (open on mutants),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of 7f21a1c (release 1.2's top rebuilt; open on the lane only),61.8,0.0,2.1,,0,4836
bd_eval_eco sign-off: make signoff from a clean checkout of 7f21a1c (open on the lane only),61.8,0.0,2.1,,0,4841
qr_lane_1100 sign-off: make signoff from a clean checkout of 7f21a1c (open on mutants),15.1,0.0,6.7,,0,5011
bd_eval_1100 sign-off: make signoff from a clean checkout of 7f21a1c (open on the lane only; 1492 hold buffers),20.9,0.0,1.8,,0,4801
bd_eval_1100_eco scratch trial: five-gate patch with each spare taken nearest in turn on a copy of release 1.4's top with hand-placed groups (changed paths 343.2 to 5.7 ps; flow's figures),1.0,,2.1,,0,
bd_eval_1100_eco scratch trial: spares chosen together for the least wire (changed paths 64.7 ps; 77.4 ps at sign-off),1.0,,2.1,,0,
bd_eval_1100_eco scratch trial: one-group patch on a copy with the spare groups' contents (changed paths 186.7 ps; flow's figures),1.0,,2.1,,0,
bd_eval_1100_eco ECO stage on the top with spares at 7f0bb98 (one-group patch in group 17; 20 nets routed again; flow's figures),35.9,,2.6,,0,
bd_eval_1100_eco sign-off at c438195 on the top with spares at 7f0bb98 (fails on release 1.3's bench and the lane's missing run; frozen 20 nets; changed paths 260.6 ps),44.5,0.0,0.3,,0,4919
qr_lane_1100 with spares: slack and electrical items of f5662a8 (20 spare groups),20.8,0.0,8.9,,,
bd_eval_1100 with spares run 4: slack items of ceb5d4d (29 hold ends miss; 1353 hold buffers),50.1,,-6.9,,,
bd_eval_1100 with spares run 5: slack and electrical items of cd5d607 (31 spare groups; 962 hold buffers),41.7,0.0,6.8,,,
qr_lane_1100 sign-off: whole run of the lane with spares at 32475ad (open on mutants),20.8,0.0,8.9,,0,5053
qr_lane sign-off: make signoff from a clean checkout of c3a8909 (open on mutants; DEF as release 1.4's),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of c3a8909 (open on the lane only; DEF as release 1.4's),61.8,0.0,2.1,,0,4836
bd_eval_eco sign-off: make signoff from a clean checkout of c3a8909 (open on the lane only; DEF as release 1.4's),61.8,0.0,2.1,,0,4841
qr_lane_1100 sign-off: make signoff from a clean checkout of c3a8909 (open on mutants; 20 spare groups),20.8,0.0,8.9,,0,5053
bd_eval_1100 sign-off: make signoff from a clean checkout of c3a8909 (open on the lane only; 31 spare groups; 962 hold buffers),41.7,0.0,6.8,,0,4796
bd_eval_1100_eco sign-off: make signoff from a clean checkout of c3a8909 (open on the lane only; rate floor in group 20; frozen 21 nets),41.2,0.0,6.8,,0,4796
bd_eval_1100 clock trial with spares: SRAM clocks two buffers up (same taps; DEF as run 5's),41.7,0.0,6.8,,,
bd_eval_1100 clock trial with spares: no lane delay buffer (all sinks 102.2 ps at SS; 887 hold buffers; flow's figures),,,,,,
bd_eval_1100 flat timing with the lane-crossing nets joined: make check-flat at f403c12 on release 1.5's sign-off runs (0 drivers without wires; 2 x 1044 boundary checks pass; lane 1's results +46.0 ps at FF hold),20.8,0.0,6.8,,,
bd_eval_1100_eco flat timing with the lane-crossing nets joined: make check-flat at f403c12 on release 1.5's sign-off runs (0 drivers without wires; 2 x 1044 boundary checks pass),20.8,0.0,6.8,,,
bd_eval_1100 run d (no lane delayed; no takers' margin) flat timing at FF with the lane-crossing nets joined: make check-flat at f403c12 (lane 1's results +18.5 ps at FF hold; SS not run),,,1.7,,,
bd_eval_eco flat timing with the lane-crossing nets joined: make check-flat at f403c12 on release 1.5's sign-off runs (0 drivers without wires; 2 x 1044 boundary checks pass; worst 6.3 ps past budget at FF),26.1,0.0,2.1,,,
bd_eval flat timing at FF with the lane-crossing nets joined: make check-flat at f403c12 on release 1.5's sign-off runs (0 drivers without wires; 1044 boundary checks pass; SS not run),,,2.1,,,
qr_lane_1100 second layout with spares: groups fixed at their points and control reach at the registers (661f97e; 26 groups; flow's final report; sign-off slack +23.6/+7.8),16.8,0.0,8.0,,,
bd_eval_1100 second layout with spares: first top of 661f97e (tree read the lanes' results at -55 to -91 ps hold; 2984 hold buffers; flow's final report),-52.6,,,,,
bd_eval_1100 second layout with spares: top of 661f97e (56 groups with 11 field groups; 1114 hold buffers; flow's final report; sign-off slack +10.3/+6.0),1.2,0.0,11.9,,,
bd_eval_1100 clock run 2 on release 1.5's placement: SRAM lead 10 ps and gates within 20 ps (97.4/44.8 ps all sinks; 952 hold buffers),,,,,,
bd_eval_1100 clock run 3 on release 1.5's placement: SRAM lead 10 ps and gates 15 ps late / 30 ps early (98.9/45.1 ps; 912 hold buffers),,,,,,
bd_eval_1100 clock run 4 on release 1.5's placement: SRAM lead 0 and gates 12 ps late / 30 ps early (70.1/39.0 ps; 897 hold buffers; sign-off slack and clocks pass),26.3,0.0,7.5,,,
bd_eval_1100 run a of 58e8141: field groups with AO21 and inverter and release 1.5's tree settings (1434 hold buffers; flow's final report),14.1,0.0,,,,
bd_eval_1100 run v1 of d8c9824: new tree settings and no takers' margin with lane 1 delayed (1247 hold buffers; ECO stage before -13.2 ps hold; flow's final report),10.8,0.0,12.0,,,
bd_eval_1100 run v2: as v1 without the lane delay buffer (setup miss on stage 1's ld_valid into lane 1; 1324 hold buffers; flow's final report),-6.7,,11.9,,,
bd_eval_1100_eco on run v1: rate floor in group 31 (233.9 um of wire; 20 nets routed; changed paths +94.5/+47.0 ps; stage's figures),10.8,0.0,12.0,,,
qr_lane_1100 sign-off: make signoff from a clean checkout of 79c7b7e (open on mutants; 26 spare groups; utilization 52.1%),23.6,0.0,7.8,,0,5040
bd_eval_1100 sign-off: make signoff from a clean checkout of 79c7b7e (open on the lane; 56 spare groups; 1247 hold buffers; clock 80.0/52.8 ps),20.3,0.0,5.6,,0,4842
bd_eval_1100_eco sign-off: make signoff from a clean checkout of 79c7b7e (open on the lane; rate floor in group 31; frozen 20 nets),20.3,0.0,5.6,,0,4842
bd_eval_eco ring power-up stage: first run (strobe gate also took the next flop's scan input),47.1,,2.6,,0,
bd_eval_eco ring power-up stage: second run (scan inputs left out of the strobe; a cell and a net of one name stopped the sign-off netlist reader),47.1,,2.6,,0,
bd_eval_eco ring power-up stage: third run (nets named apart from cells; 7 cells within 1.8 um of the acknowledge; 12 nets),47.1,,2.6,,0,
qr_lane sign-off: make signoff from a clean checkout of bdcdc25 (open on mutants; layout as release 1.6),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of bdcdc25 (open on the lane; layout as release 1.6),61.8,0.0,2.1,,0,4836
bd_eval_eco sign-off: make signoff from a clean checkout of bdcdc25 (open on the lane; repeated code and ring power-up mend; 58 cells added; frozen 118 nets),61.8,0.0,2.1,,0,4842
qr_lane_1100 sign-off: make signoff from a clean checkout of bdcdc25 (open on mutants; layout as release 1.6),23.6,0.0,7.8,,0,5040
bd_eval_1100 sign-off: the same checkout at 0dcc963 (open on the lane; its own source copy; layout as release 1.6),20.3,0.0,5.6,,0,4842
bd_eval_1100_eco sign-off: the same checkout at 0dcc963 (open on the lane; rate floor and ring power-up mend in metal; 3 renamed spare flops; frozen 41 nets),20.3,0.0,5.6,,0,4842
bd_eval_1100_eco ring power-up stage: first run (two scan hops behind gated registers missed hold at FF; stage stopped),,,-14.5,,0,
bd_eval_1100_eco ring power-up stage: second run (hops behind ungated core_clk registers; 7 spares; 21 nets),10.8,,12.0,,0,
qr_lane sign-off: make signoff from a clean checkout of 848fb73 (open on mutants; layout as release 1.7),26.1,0.0,9.1,,0,4939
bd_eval sign-off: make signoff from a clean checkout of 848fb73 (open on the lane; no ring reset path into core_clk; layout as release 1.7),61.8,0.0,2.1,,0,4836
bd_eval_eco sign-off: make signoff from a clean checkout of 848fb73 (open on the lane; ring reset into the hold's synchronizer bounded to 1000 ps and met by 674.1 ps; layout as release 1.7),61.8,0.0,2.1,,0,4842
qr_lane_1100 sign-off: make signoff from a clean checkout of 848fb73 (open on mutants; layout as release 1.7),23.6,0.0,7.8,,0,5040
bd_eval_1100 sign-off: make signoff from a clean checkout of 848fb73 (open on the lane; no ring reset path into core_clk; layout as release 1.7),20.3,0.0,5.6,,0,4842
bd_eval_1100_eco sign-off: make signoff from a clean checkout of 848fb73 (open on the lane; ring reset into the hold's synchronizer bounded to 909 ps and met by 596.1 ps; layout as release 1.7),20.3,0.0,5.6,,0,4842
