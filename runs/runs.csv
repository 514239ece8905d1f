run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,notes
synth_hunt64,abccdbf,synthesis,-26.5,-370.6,,,,8603.3,34086,HUNT_OFFSETS 64; slack by ideal clocks and fan-out wires
synth_hunt128,abccdbf,synthesis,-36.8,,,,,8657.2,34555,HUNT_OFFSETS 128 chosen; nearest to the planned 51000 cells
01_clock_tree_stock,3a4d544+,cts,89,0,-30,,,,39015,stock tree before repair; rx_clk insertion 349-370 ps; multiplexers in the south-west corner
01_clock_tree_designed,3a4d544+,cts,75,0,5.0,,,10252,,multiplexers at the clock pins; LVT BUFx12; rx_clk 245-264 ps; SRAM pins within +4..+21 ps
02_fifo_r90,3a4d544+,route,,,,0,1427,,,FIFO SRAMs turned R90: 584 pins without access; 1427 markers with y on tracks
03_first_route,3a4d544+,final,177,0,4.6,0,0,10174,39910,FIFO SRAMs upright; 2267 hold buffers 2.54%
04_hold_padded,3a4d544+,final,267,0,3.7,0,0,,,padding at every stage: 3949 hold buffers 4.23%; 2561 margin only
04_hold_missed_first,3a4d544+,final,226,0,3.5,0,0,,,missed ends first; margins 5 and 3 ps; 2357 hold buffers
05_eco_test,3a4d544+,eco,177,0,8.1,0,0,,,ECO with an 8 ps hold target: 68 buffers; 150 nets routed anew
06_final,5e4f170+,final,226,0,5.1,0,0,10269,40436,margins 5 and 5 ps; 2507 hold buffers 2.73%; sign-off slack electrical clocks placement macros routing lvs pass (setup +231 hold +4.5)
07_route_short,2ce1f26+,final,183.6,0,5.5,0,0,10261,40422,FIFO pins under M5 tracks after the new outline left 1 M4 short at u_bank1.u_low waddr[3]; macros moved off the M5 tracks; 2619 hold buffers 2.78%
first_signoff,5164ad1,signoff,190,0,4.2,0,0,10185,40422,whole run: structure crossings mutants record failed; 25 checks passed
third_signoff,2d05c09,signoff,185,0,6.2,0,0,10167,40200,SIGNOFF OPEN: 27 checks pass; mutants 80% open; recorded in runs/signoff.csv
mutants_ci,b2922c4,ci,,,,,,,,CI in a clean clone 29 min 10 s; mutants 29 of 30 and 20 of 20; the mutant bench build takes 24 min on one core
clean_signoff,1f2bb3f,signoff,185.1,0,6.2,0,0,10167,40200,SIGNOFF PASS from a fresh clone with an empty build folder; 27 checks pass; mutants 29 of 30; the same DEF as the third run
release_v1.0,63881a1,signoff,185.1,0,6.2,0,0,10167,40200,release 1.0: SIGNOFF PASS from a fresh checkout with an empty build folder; 28 checks pass with lock; the same DEF again
ci_release,1d58c77,ci,,,,,,,,CI in a clean clone 26 min 37 s; mutants 29 of 30 and 20 of 20
release_v1.0_excerpt,63881a1,signoff,,,,,,,,check lines of the release run in runs/11_release_signoff.txt
shifter_rewrite,d5f4b12,layout,149.3,0,5.2,4,0,10303,40881,aligner shifters as constant-slice multiplexers; flow to GDS in 5 min 7 s; flow's own final figures; mutant bench builds in 1 min 15 s
mutants_v1.1,878f8a4,mutants,,,,,,,,mutant check on release 1.1's RTL and bench: 28 of 30 and 20 of 20 in 6 min 22 s; survivors 31 and 32 show at no pin
release_v1.1,5746356,signoff,152.5,0,4.8,0,0,10227,40875,release 1.1: SIGNOFF PASS from a fresh checkout with an empty build folder; 28 checks pass with lock; 40 min 3 s
release_v1.0_rebuild,63881a1,layout,,,,,,,,make gds on a fresh checkout of release 1.0 rebuilds its final DEF with the same SHA-256 in 3 min 26 s
ci_v1.1,5746356,ci,,,,,,,,CI in a clean clone 10 min 3 s; mutants 28 of 30 and 20 of 20; test_equiv restored
ci_v1.1_docs,feb20bd,ci,,,,,,,,CI in a clean clone 10 min 37 s; mutants 28 of 30 and 20 of 20
ci_v1.1_head,8745155,ci,,,,,,,,CI in a clean clone 10 min 24 s; mutants 28 of 30 and 20 of 20
hold_buffers_traced,2ddbb06,hold_report,,,,,,,,hold report with scan hops on the final layouts of releases 1.0 and 1.1: hops across gates 6402 and 6388 carry 1499 and 1951 buffers; mean check gap 10.2 and 11.7 ps; in 1.1 1949 rx_clk hops part at the root multiplexer and carry 1319
exception_endpoints,400f63d,signoff,,,,,,,,sdc constrained and exceptions on release 1.1's layout with the scan_en bound at the clock gates: 3 pass; excepted endpoints 2462 to 1534 and timed 48759 to 48295; 26 min; early run on its placed DEF passes
release_v1.0_rebuild12,63881a1,layout,,,,,,,,make gds on a fresh checkout in a clean environment: final DEF SHA-256 9b15cdc0 as in release 1.0's release run; 274 s at four threads
eco_v1.2_first,f8bce9c,signoff,152.5,,6.0,,0,7388.1,41784,change of function on release 1.1's layout; SIGNOFF PASS 29 passed; clock leaves and scan links chosen before legalization: clock slew 51.7 ps and rx_clk skew 25.1 ps; register port outputs 125 ps later through the reg_clk reset synchronizer
release_v1.2,4534dfe,signoff,152.5,,6.1,,0,7387.1,41770,release run in a fresh clone: SIGNOFF PASS 29 passed with frozen; 57 min 41 s; cells added 1106 removed 211 moved 0; nets rerouted 2008; hold buffers 3018; skew rx 20.5 reg 24.6 ps; clock slew 46.3 ps; bench 39.5 s
ci_v1.2,4f824bb,ci,,,,,,,,CI in a clean clone with an empty HOME 9 min 41 s; twelve bench runs; mutants 28 of 30 and 20 of 20
ci_v1.2_docs,77bfb7c,ci,,,,,,,,CI in a clean clone with an empty HOME 8 min 48 s; mutants 28 of 30 and 20 of 20
