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
power_L0,597446c,layout,155.3,,5.1,,,7308.4,,release 1.1's flow on release 1.2's RTL from synthesis (FINAL_STAGE=8_final); hold buffers 2176
power_L1,8e7951e,layout,147.0,,8.8,,,7248.9,,scan stitch by clock branch; hold buffers 1533; scan hops across gates carry 57; power 33.031 mW (sign-off power check)
power_L2,8e7951e,layout,144.0,,9.1,,,7228.2,,FIFO SRAM write clocks 40 ps early (working tree); hold buffers 1286; FIFO SRAM write pins 475 to 218; rx_clk skew SS 21.8 to 42.5 ps
power_L3,8e7951e,layout,10.0,,5.8,,,7163.4,,last hold round on sign-off parasitics and power recovery at 40 ps (working tree); hold buffers 605; no power figure (folder rebuilt before the power run)
power_L4,8e7951e,layout,60.7,,6.0,,,7140.4,,placer's repairs virtual and write clocks 55 ps early (working tree); hold buffers 504; scan_clk skew SS 67.3 ps; power 32.773 mW
power_L5,8e7951e,layout,65.1,,4.5,,,7151.1,,L4 with BUFx6f and BUFx8 in the tree; 590 rx_clk tree buffers; hold buffers 553; power 32.822 mW
power_L6,98d95f9,layout,64.6,,6.0,,,7145.1,,L4 with write clocks 40 ps early; hold buffers 534; power 32.775 mW
power_L7,98d95f9,layout,160.5,,5.5,,,7159.7,,L6 without power recovery; hold buffers 513; power 32.806 mW
power_L8,69dc006,layout,64.9,,6.6,,,7145.9,,L6 with slew aim 52 ps; clock network 4.21 to 3.90 mW; hold buffers 505; power 32.442 mW
power_L9,98d95f9,layout,,,,,,,,L6 with clusters of 40 sinks and 100 um; stopped at the tree with 34 clock pins over the slew limit
power_L10,eb015a9,layout,34.7,,5.8,,,7136.1,,L8 with clock gates on 836 register bits; hold buffers 637; power 31.508 mW; sign-off equiv against release 1.2's synthesized netlist passes (54 s)
rebuild_v1.2,4534dfe,layout,,,,,,,,make gds on an archive of 4534dfe in a clean environment: final DEF SHA-256 f85dd330 as in release 1.2's release run; 489 s at eight threads
rebuild_v1.0_13,63881a1,layout,,,,,,,,make gds on an archive of 63881a1 in a clean environment: final DEF SHA-256 9b15cdc0 as in release 1.0's release run; 184 s at four threads
release_v1.3,fd54574,signoff,40.3,,5.8,,0,7136.1,38059,release run in a fresh clone: SIGNOFF PASS 29 passed with lock and frozen; 46 min 4 s; power 31.508 mW; hold buffers 637; clock slew 37.7 ps; skew rx 49.4 cl 36.5 reg 11.4 scan 59.0 ps; bench 25.9 s; equiv against release 1.2's synthesized netlist passes
ci_v1.3,440e7bc,ci,,,,,,,,CI in a clean clone with an empty HOME 5 min 27 s; twelve bench runs; mutants 28 of 30 and 19 of 20; failing cases of the power report and register activity table and footprint check
spares_A,7001b4e,layout,122.5,,,,,,,working tree on release 1.3; release 1.3's netlist and placement with power recovery behind the tree off; flow's final setup at SS
spares_B1,7001b4e,layout,48.4,,,,,,,working tree on release 1.3; spares at 20 um reach (35 groups) also in the SRAM hold buffer bands; trees by place; port branch INVx3 at the gates' centre
spares_B2,7001b4e,layout,121.9,,,,,,,working tree on release 1.3; spares out of the bands and row pieces under 2 um at 17 um reach; port branch INVx6 at the gates' centre; register port 544.6 ps
spares_B3,7001b4e,layout,131.9,,,,,,,working tree on release 1.3; port branch INVx2 beside the synchronizer and a BUFx4 for each 12 gates; register port 557.2 ps; power 31.72 mW (sign-off power check)
spares_B4,7001b4e,layout,131.9,,,,,,,working tree on release 1.3; B3 with the branch cells don't-touch; register port 529.4 ps
spares_B5,7001b4e,layout,92.5,,,,,,,working tree on release 1.3; every row sampled (37 groups); INVx4 for each 20 gates from the synchronizer and BUFx4 port buffers; register port 568.5 ps
spares_B6,7001b4e,layout,101.2,,5.6,,,,,working tree on release 1.3; one INVx6 among the gates and the synchronizer beside it; register port 528.0 ps (513.5 ps by the views); sign-off slack +106.6 ps
spares_B7,7001b4e,layout,101.2,,,,,,,working tree on release 1.3; B6 without the 34 port buffers; register port 525.9 ps with 162 ps slew at the pins; not kept
spares_B8,7001b4e,layout,123.4,,,,,,,working tree on release 1.3; B6 with two INVx4; register port 531.0 ps; not kept
release_v1.4,8f1657e,signoff,106.6,,5.6,,0,7246.2,38929,release run in a fresh clone: SIGNOFF PASS 29 passed with lock and frozen; 2455 s; power 31.631 mW; hold buffers 737; 37 spare groups (561 spares and 74 tie cells; 86.98 um2) within 17.2 um of every row site; register port 513.5 ps; equiv against release 1.3's synthesized netlist passes; final DEF SHA-256 f57f9d6b
rebuild_v1.3,fd54574,layout,,,,,,,,make footprint in a clean environment: final DEF SHA-256 e960a1d2 as in release 1.3's release run; 380 s at eight threads
rebuild_v1.2_14,4534dfe,layout,,,,,,,,make release_def RELEASE=1.2: final DEF SHA-256 f85dd330; 476 s at eight threads with its own rebuild of release 1.1
rebuild_v1.1_14,5746356,layout,,,,,,,,make release_def RELEASE=1.1: final DEF SHA-256 e85305c4; 141 s at eight threads
rebuild_v1.0_14,63881a1,layout,,,,,,,,make release_def RELEASE=1.0: final DEF SHA-256 begins 9b15cdc0 as on record; full SHA-256 recorded from this rebuild; 146 s at eight threads
ci_v1.4,2612055,ci,,,,,,,,CI in a clean clone with an empty HOME 5 min 13 s; twelve bench runs; mutants 28 of 30 and 19 of 20; failing cases of the power report and register activity table and footprint and release rebuild checks and spare query and map
exc_shift_inputs_timed,54157b0,signoff,106.6,,-0.4,,,,,release 1.4's final DEF with the hub and host ports timed in shift against the scan ports' 2 ns budget: hold at FF misses 0.41 ps at u_csr.access_addr[3] and 0.34 ps at u_csr.access_wdata[5]; the inputs keep their false path
exc_shift_outputs_timed,369c126,signoff,106.6,,5.6,,,,,release 1.4's final DEF with the hub and host outputs timed in shift: slack clocks constrained exceptions and sdc pass; outputs +7659.5 ps setup at SS and +45.0 ps hold at FF; excepted endpoints 1595 to 1428 and timed 49368 to 49535
metal_M1,54157b0,layout,,,,,0,,,working tree on release 1.4 with revision 03's RTL; first metal patch (49 gates) on release 1.4's rebuilt layout; reset tapped at the synchronizer's output; 3431 um routed on 94 nets; limit check fails: 7 pins at 346.9 ps slew against 320 ps
metal_M2,54157b0,signoff,106.5,,5.6,,0,,,working tree; taps at buffer leaves only; new flops' cones cut at 7 proven start nets (39 gates); 2649 um on 79 nets; frozen with base layers and equiv pass; register port 528.5 ps by OpenSTA on sign-off parasitics
metal_M3,54157b0,signoff,106.5,,5.4,,0,,,working tree; M2 with the reg_clk reset synchronizer one level up its tree; 2767 um on 81 nets; register port 490.4 ps by OpenSTA
metal_M4,54157b0,signoff,106.5,,5.5,,0,,,working tree; spares taken one node at a time with the others' places following (estimate 1589 um); 2462 um; frozen and equiv pass
metal_probe,9e2eee8,signoff,106.6,,5.5,,0,7246.2,38929,whole sign-off of M4 in a fresh clone without recording: SIGNOFF PASS 30 passed; 1652 s; register port 476.1 ps by the views
release_v1.5_r1,ec0c24c,signoff,106.6,,5.5,,0,7246.2,38929,release run in a fresh clone: SIGNOFF PASS 29 passed; 1583 s; 42 gates and 2 flops; register port 475.4 ps; new flops clocked from a clock gate's net 29 ps early; not the release
release_v1.5,6f21fd4,signoff,106.6,,5.6,,0,7246.2,38929,release run in a fresh clone: SIGNOFF PASS 29 passed with lock and frozen base layers; 1563 s; cells added removed resized moved 0; 84 nets rerouted; layers V1-V6 and M2-M7; power 31.632 mW; register port 475.4 ps; skew reg 36.0 scan 55.8 ps; bench 14.5 s; final DEF SHA-256 12f52f08
ci_exc_rand,5804580,ci,,,,,,,,CI in a clean clone with an empty HOME 3 min 33 s
rebuild_v1.5_15,6f21fd4,layout,,,,,,,,make release_def RELEASE=1.5: final DEF SHA-256 12f52f08 as in its release run; 288 s at eight threads with release 1.4 rebuilt first
rebuild_v1.3_15,fd54574,layout,,,,,,,,make release_def RELEASE=1.3: final DEF SHA-256 e960a1d2; 198 s at eight threads
rebuild_v1.2_15,4534dfe,layout,,,,,,,,make release_def RELEASE=1.2: final DEF SHA-256 f85dd330; 266 s at eight threads of which 92 s for release 1.1
rebuild_v1.1_15,5746356,layout,,,,,,,,make release_def RELEASE=1.1: final DEF SHA-256 e85305c4; 91 s at eight threads
rebuild_v1.0_15,63881a1,layout,,,,,,,,make release_def RELEASE=1.0: final DEF SHA-256 9b15cdc0; 88 s at eight threads
ci_v1.5,bd01ca7,ci,,,,,,,,CI in a clean clone with an empty HOME 3 min 29 s; twelve bench runs; mutants 28 of 30 and 19 of 20; failing cases of the reports and rebuild checks and spare tools and the metal patch generator and layer comparison
grade800_synth,6df655c,synthesis,-140.2,-7324.9,,,,8822.7,35582,rx_clk at 800 ps (make grade_place); ideal clocks and fan-out wires; 941 ps: -85.3 ps and 35725 cells; run record Line clock at 1.25 GHz: first placement
grade800_place,6df655c,placement,-13.1,,,,,6895.0,40487,rx_clk at 800 ps; 17 rx_clk endpoints below 0 and 143 below +50 (reset fan-out 71; FIFO write side 60; overhead unit 12); starting utilization 50.7%; area is the movable cells'
grade941_place,6df655c,placement,18.3,,,,,6895.9,40649,the same flow at 941 ps for comparison; 0 below 0 and 16 below +50
grade800_final,6df655c,final,61.1,,5.6,,0,7229.4,39156,look ahead to the final stage at 800 ps in the flow's own timing; 603 hold buffers; worst the hunt's clock gate enable then the BIP-8 error count and the counter SRAM write data
grade941_final,6df655c,final,116.7,,3.8,,0,7261.0,39298,the same flow at 941 ps without the ECO stage; 696 hold buffers
rebuild_releases_26,00eaccd,layout,,,,,,,,make release_def for releases 1.5 (with 1.4) 1.3 1.2 (with 1.1) and 1.0 in a clean clone: each final DEF at its SHA-256 of releases.tsv; 280 210 284 and 90 s at eight threads
ci_grade_bench,b23c8a9,ci,,,,,,,,CI in a clean clone with an empty HOME 3 min 21 s; twelve bench runs with line_rate at 800 ps and hunt+slot; bench_client_gbps 123.781 (min 123.781 max 123.782); coverage 99.5% and 98.9%; mutants 28 of 30 and 19 of 20; flow through the clock tree; line clock check and the failing cases
signoff_grade_bench,b23c8a9,signoff,106.6,,5.6,,0,7246.2,38929,whole sign-off with the new bench in a clean clone (SIGNOFF_RECORD empty): SIGNOFF PASS 30 passed in 1619 s; final DEF SHA-256 12f52f08 (release 1.5's); every figure as release 1.5's release run but bench_max_client_gbps 123.782 and 20.4 s for the runs
grade800_place_16,f8a406d,placement,43.8,,,,,5765.0,35094,grade_place at 800 ps on release 1.6's RTL: 0 rx_clk endpoints below 0 and 1 below +50 (u_cfg_rx.port_clear[7]); no reset or FIFO write class below +50; 5765.0 um2 of standard cells and 50.2% starting utilization
signoff_release_16,1c74717,signoff,87.9,,10.1,,0,7151.2,38529,release run of release 1.6 (make signoff THREADS=8 in a clean clone; empty HOME): SIGNOFF PASS 29 passed in 1728 s; final DEF SHA-256 b0556a80; power 33.24 mW at 800 ps; 832 hold cells; payload 123.782 (800 ps) and 123.781 (941 ps)
bench850_16,b1cc4a2,bench,,,,,,,,whole bench at 850 ps in the simulator on release 1.6's RTL: 12 of 12 runs pass; client_gbps 123.781
rebuild_releases_29,fb69704,layout,,,,,,,,make release_def for releases 1.6 1.5 (with 1.4) 1.4 1.3 1.2 (with 1.1) 1.1 and 1.0 in a clean clone: each final DEF at its SHA-256 of releases.tsv; 209 278 195 196 267 91 and 91 s at eight threads
ci_release_16,1cb7515,ci,,,,,,,,CI in a clean clone with an empty HOME: 154 s; bench at 800 ps with line_rate at 941 ps; flow through the clock tree at 800 ps
square_signoff_unrecorded,be8a7e6,signoff,124.0,,9.2,,0,7142.8,,caracal_frm_square: 28 checks pass; record fails (no recorded row yet); 33.04 mW; die 18094 um2; runs/22_square_signoff_unrecorded.txt
plan_compare_square,dadfd0a,placement,,,,736,,,,fifo_row first-route overflow 736 tracks against 4737 for fifo_block; fifo_row taken; runs/22_plan_compare_fifo_*.txt
ci_square_17,deba405,ci,,,,,,,,CI in a clean clone with an empty HOME: 308 s; both outlines through the clock tree
square_branch_layout1,dfbdf1d,final,147.8,,3.8,,,,,caracal_frm_square flow final: last hold round puts 12 cells on short branches of 8 PM SRAM write-data ends; worst setup wd_in[6] through the tree stage's HB3xp67; wd_in[31] +173.9 setup +18.1 hold; kept
square_branch_layout2,dfbdf1d,final,122.2,,5.4,,,,,caracal_frm_square flow final with branch cells at the tree stage too (90 cells) and the last round (11); worst setup wd_in[31] through two BUFx2 of a later repair; not kept
wide_layout_changed_setting,1123005,final,,,,,,,,CONTROL_LEAF_LOADS 40 to 36 in a scratch worktree: make wide_layout rebuilt the 2:1 block (414 s of stages) and failed its comparison with release 1.6's SHA-256 as it must
release_17_wide,fbabab2,signoff,87.9,,10.1,,0,7151.2,,caracal_frm rebuilt to release 1.6's final DEF at the head; SIGNOFF PASS 29 passed; 33.24 mW; runs/22_release_signoff.txt
release_17_square,fbabab2,signoff,151.9,,9.2,,0,7143.0,,caracal_frm_square release run; SIGNOFF PASS 28 passed; 33.04 mW; 503 hold buffers; mutants 26 of 30 and 19 of 20 on its own draw; 6210 s for both outlines; runs/22_release_signoff.txt
rebuild_releases_17,fbabab2,final,,,,,,,,make release_def RELEASE=1.0 to 1.6 in a clean clone of fbabab2 with an empty HOME at 8 threads (206 219 652 558 569 765 476 s) and RELEASE=1.7 from f8934fa (406 s); every final DEF at its release's SHA-256
ci_17,859fe7d,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: 589 s; ci: 4 passed, 0 failed; both outlines through the clock tree; beside other work on the machine
ci_17b,f7a69df,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: 541 s; ci: 4 passed, 0 failed; with the bench checks for the square draw's survivors and test_tti_clear and test_wide_layout
ci_17c,be2e34a,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: 521 s; ci: 4 passed, 0 failed
release_18_first,0b4da09,signoff,87.4,,8.5,,0,7299.2,,first release run of both outlines (wide 2285 s; square SIGNOFF PASS 28; setup +131.7 ps; hold +8.6 ps); superseded: a 600-cycle hub pause dropped words with that commit's NCO step; its draw left u_egress.e1_oof stuck at 1
release_18_wide,a8ced10,signoff,73.9,,10.0,,0,7267.3,39197,caracal_frm release run; SIGNOFF PASS 29 passed; 33.46 mW; 901 hold cells; register port late clock-to-output 506.4 ps (grade 500 missed); mutants 30 of 30 and 19 of 20; 2270 s; runs/23_release_signoff.txt
release_18_square,9fe2cc2,signoff,108.7,,9.2,,0,7268.9,39065,caracal_frm_square release run; SIGNOFF FAIL 27 passed; rtl failed on register pairing (tool row); own equivalence proof of RTL and final netlist passed; 33.47 mW; 651 hold cells (18 branch); mutants 29 of 30 and 19 of 20; 1711 s
ci_18,9f60eb1,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: 352 s; ci: 4 passed, 0 failed; with the rate FIFO runs
ci_18b,da4394f,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: 381 s; ci: 4 passed, 0 failed; the head but for this row and the README's CI figure
eco_trial_480,b213e58,eco trial,-14.4,,,,,,,release 1.8's final layout; register port outputs required at 480 ps from reg_clk's pin with repair margin 0; 1 cell resized (the reset synchronizer to LVT); worst port 494.4 ps on global-route estimates; not routed
eco_trial_450,b213e58,eco trial,-17.2,,,,,,,the same at 450 ps; 6 cells resized; worst port 467.2 ps (csr_rdata[5]) on global-route estimates; not routed
eco_round_18,939ddb0,eco,49.6,,10.3,,0,,,flow/eco.tcl on release 1.8's final layout: register port outputs required at 470 ps with the route margin of 50 ps; 49 cells resized and none moved; 109 nets routed again; worst port 420.4 ps in the flow's constraints; wns is against that budget; other slacks unchanged; views 403.3 ps
release_181,939ddb0,signoff,76.5,,10.0,,0,7267.3,39197,caracal_frm release run; SIGNOFF PASS 29 passed; frozen against release 1.8: 49 resized and 59 nets routed again; register port late clock-to-output 403.3 ps; 33.46 mW; 901 hold cells; mutants 30 of 30 and 19 of 20; 1876 s; runs/24_release_signoff.txt
square_rtl_retry,b213e58,signoff rtl,,,,,,,,release 1.8's square rebuilt bit for bit (6122ad3c...); signoff --only rtl: OPEN (tool row); 3 of 6 items; 2767 RTL registers without a partner as before
ci_181,261cff1,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: 325 s; ci: 4 passed, 0 failed; with the register port check's and the ECO start's failing cases
