run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,delay_cells,buf_1,inv_1,power_mw,record
place_base_1,detailed placement,0.039,0.000,-0.266,0,,1127183,49.5,72883,,,,,place_base_1.rst
place_base_2,detailed placement,0.016,0.000,-0.259,0,,1127517,49.5,72799,,,,,place_base_2.rst
place_base_3,detailed placement,0.112,0.000,-0.269,0,,1097656,49.7,69903,,,,,place_base_3.rst
cts_base_1,clock tree,-1.920,,0.040,,,1256848,56.9,74506,,,,,cts_base_1.rst
cts_base_2,clock tree,-1.450,-4.945,0.018,,,1255703,56.9,74663,,,,,cts_base_2.rst
cts_base_3,global route (side session),-1.501,-18.634,-0.420,,,1264397,57.3,75056,,,,,cts_base_3.rst
cts_base_4,clock tree,0.301,0.000,-0.030,,,1263187,57.2,75154,,,,,cts_base_4.rst
cts_base_4,global route,-0.430,-0.890,,0,,1273455,57.7,75770,,,,,cts_base_4.rst
route_base_1,final (flow extraction),-0.624,-1.701,-0.063,0,0,1273455,57.7,75770,,,,,route_base_1.rst
eco_base_1,final after first ECO,-0.215,-0.215,-0.011,,0,1278657,57.9,76090,,,,,eco_base_1.rst
eco_base_1,final after second ECO,0.044,0.000,0.064,,0,1278297,57.9,76071,,,,,eco_base_1.rst
signoff_base_1,sign-off (max RC at slow),-0.358,-1.110,0.048,,0,1279587,57.9,76308,,,,,signoff_base_1.rst
eco_base_2,sign-off timing after ECO on sign-off parasitics,-0.069,-0.232,0.063,,,,,,,,,,eco_base_2.rst
cts_base_5,global route (stopped),0.047,0.000,-0.369,GRT-0232,,,,77007,,,,,cts_base_5.rst
route_base_2,final (flow extraction),-1.934,-63.712,-0.709,0,2,1307584,59.2,77937,3913,8590,4411,,route_base_2.rst
eco_base_3,final after ECO (flow extraction),-2.674,-27.271,-0.088,,0,,,,4615,8598,4398,,eco_base_3.rst
signoff_base_2,sign-off (max RC at slow),-3.279,-40.210,-0.015,,0,1321821,59.8,79030,4615,8598,4398,,signoff_base_2.rst
cts_base_6,clock tree (own trunk),0.29,,-0.34,,,,,,513,,,,cts_base_6.rst
cts_base_7,clock tree (own trunk),0.17,,-0.11,,,,,,500,,,,cts_base_6.rst
cts_base_8,clock tree (own trunk),0.281,0.000,0.050,,,1228258,55.6,74294,612,8670,4419,,cts_base_8.rst
cts_base_9,clock tree (own trunk),0.312,0.000,0.006,,,1242675,56.3,74546,380,8652,4570,,cts_base_8.rst
cts_base_10,clock tree (own trunk),0.303,0.000,0.044,,,1243481,56.3,74617,400,8652,4570,,cts_base_8.rst
cts_base_11,clock tree (own trunk),0.315,0.000,-0.031,,,1244760,56.4,74680,421,8650,4570,,cts_base_8.rst
cts_base_12,clock tree (own trunk),0.315,0.000,0.044,,,1244072,56.3,74629,387,8652,4570,,cts_base_8.rst
grt_trial_9,global route of cts_base_9 (stopped),,,,995 after 3 iterations,,,,,,,,,cts_base_8.rst
cts_base_13,clock tree (own trunk),-0.152,-0.306,0.015,,,1243775,56.3,74564,363,8608,4566,,cts_base_8.rst
cts_base_14,clock tree (own trunk),-0.117,-0.167,0.050,,,1247373,56.5,74732,505,8630,4565,,cts_base_8.rst
cts_base_15,clock tree (own trunk),-0.220,-0.506,0.014,,,1244589,56.4,74604,363,8636,4565,,cts_base_8.rst
cts_base_16,clock tree (own trunk),-0.220,-0.506,0.015,,,1244301,56.3,74597,362,8636,4565,,cts_base_8.rst
cts_base_17,clock tree (own trunk),-0.353,-6.417,0.050,,,1227837,55.6,74071,291,8669,4426,,cts_base_8.rst
cts_base_18,clock tree (rebuffer chains taken out and repaired again),-0.583,-9.561,0.050,,,1227755,55.6,74061,291,8658,4426,,cts_base_8.rst
kit_cost_1,kit update cost on signoff_base_2 (sign-off parasitics with updated rules),-3.943,-69.52,,,,,,,,,,,kit_cost_1.rst
route_base_3,global route of the release run of b83d11e (detailed route 0 violations),-0.225,-1.9,0.050,0,0,,,,,,,,signoff_base_3.rst
signoff_base_3,sign-off of the release run of b83d11e (10 registers unclocked by a dropped gate),-0.496,-0.936,0.062,0,0,1233088,55.8,74404,447,8686,4417,,signoff_base_3.rst
route_base_4,global route of the release run of aebc8c9 (detailed route 0 violations),-0.294,,,0,0,,,,,,,,signoff_base_4.rst
signoff_base_4,sign-off of the release run of aebc8c9 (setup alone fails; ring counter),-1.330,-15.02,0.060,0,0,1252840,56.7,74410,482,0,4408,,signoff_base_4.rst
update_trial_1,kit update trial on the signoff_base_3 database (every net routed again),-2.217,-40.0,-0.035,,0,,,,0,0,0,,update_trial_1.rst
route_trial_5,ring registers packed in name order (taken back),-1.482,,0.050,5,,,,,,,,,route_trial_5.rst
route_trial_6,event counters left to the placer (release run of 979da9c stopped at global route),-0.733,,0.050,53,,,,,,,,,route_trial_6.rst
route_trial_7,counter snapshot bit by bit (A) and counters packed with their logic (B); tree stage,-1.420,,0.050,,,,,,,,,,route_trial_7.rst
update_trial_2,kit update stage one on the signoff_base_4 database (changed nets routed again; stage two stopped),-7.622,-270.8,-0.001,,0,,,,0,0,0,,update_trial_2.rst
route_trial_8,channel flags with counters out of the site (A; tree stage) and with the site at 40% (B; global route overflow),0.340,,0.050,16,,,,,,,,,route_trial_8.rst
route_base_5,global route of the release run of fb472b5 (detailed route 0 violations),0.004,,0.050,0,0,,,,,,,,signoff_base_5.rst
signoff_base_5,sign-off of the release run of fb472b5 (setup alone fails; event counters),-1.488,-47.66,0.034,0,0,1250234,56.6,74120,551,0,4460,,signoff_base_5.rst
route_trial_9,ring site blockage at 60% with 20 um columns (B); global route,-0.433,-1.919,0.038,0,,1245295,56.4,73907,383,0,4438,,route_trial_9.rst
route_trial_9,ring site with 30.72 um columns and no blockage (C); tree stage,-1.467,-5.627,0.050,,,1248227,56.5,73872,341,0,4453,,route_trial_9.rst
route_base_6,global route of the release run of 280c0b8 (tree stage +0.311; detailed route 0 violations),-0.058,-0.058,0.036,0,0,1247895,56.5,73983,339,0,4416,,signoff_base_6.rst
signoff_base_6,sign-off of the release run of 280c0b8 (SIGNOFF PASS),0.226,0.000,0.058,0,0,1250294,56.6,74130,461,0,4415,65.76,signoff_base_6.rst
kit_cost_2,kit update cost on signoff_base_6 (sign-off parasitics with updated rules),-0.346,-1.03,,,,,,,,,,,kit_cost_2.rst
update_trial_3,kit update level on the signoff_base_6 database (sign-off of the level: 30 checks pass; record fails with no row),0.123,0.000,0.050,0,,,,,0,0,0,,update_trial_3.rst
eco_trial_1,second timing pass of the release ECO on the signoff_base_6 database (sign-off: 28 checks pass; record fails on the new slack),0.408,0.000,0.080,0,0,1250519,56.6,74141,469,0,4415,,eco_trial_1.rst
release_1_0,release level of release 1.0 (commit 5b03afa; the same database as signoff_base_6; SIGNOFF PASS with --release),0.226,0.000,0.058,0,0,1250294,56.6,74130,461,0,4415,65.76,release_1_0.rst
release_1_0_eco,kit-update level of release 1.0 (commit 5b03afa; SIGNOFF PASS with --release),0.123,0.000,0.050,0,0,,,,0,0,0,67.61,release_1_0.rst
cts_trial_1_a,global route: split leaf nets checked again (tree stage +0.311; 1 leaf over 300 um),-0.003,-0.003,-0.021,0,,1248050,56.5,73988,345,0,4417,,cts_trial_1.rst
cts_trial_1_b,clock tree: A with an enable cell for each gate copy (global route congested in the stage report),0.311,0.000,0.049,0,,1246404,56.4,73924,306,0,4420,,cts_trial_1.rst
cts_trial_1_c,clock tree: A with an enable cell for copies 300 um from it,0.311,0.000,0.051,0,,1246208,56.4,73902,304,0,4418,,cts_trial_1.rst
update_trial_4,kit update level on the release 1.1 database (sign-off of the level: SIGNOFF PASS with 31 checks),0.204,0.000,0.050,0,0,,,,0,0,0,,update_trial_4.rst
release_1_1,release level of release 1.1 (commit 1d0ecff; SIGNOFF PASS with --record and 29 checks),0.408,0.000,0.080,0,0,1250519,56.6,74141,469,0,4415,65.76,release_1_1.rst
cts_trial_2_old,tree stage: clock flow of release 1.1 (commit 1d0ecff) on the 27 December placement (skew 0.295; 7 leaves over 300 um; 329 pads),0.311,0.000,0.049,,,1245660,56.4,73864,306,0,4417,,cts_trial_2.rst
cts_trial_2_head,tree stage: clock flow of 60ade75 (skew 0.295; 1 leaf over 300 um; 329 pads),0.311,0.000,0.049,,,1245916,56.4,73869,305,0,4417,,cts_trial_2.rst
cts_trial_2_a,tree stage: pads shared in the trunk (skew 0.292; 299 pads),0.311,0.000,0.051,,,1245562,56.4,73834,300,0,4417,,cts_trial_2.rst
cts_trial_2_b,tree stage: a with band trees and a shared ring run (skew 0.323; 175 pads),0.308,0.000,0.051,,,1244557,56.4,73711,286,0,4417,,cts_trial_2.rst
cts_trial_2_c,tree stage: b with rounds that stop when the spread no longer narrows and dummy loads as leaves (skew 0.249; no leaf over 300 um; 129 pads),0.303,0.000,0.051,,,1244185,56.3,73666,286,0,4417,,cts_trial_2.rst
cts_trial_2_head_grt,global route of cts_trial_2_head (wirelength 6247260 um),-0.003,-0.003,-0.021,0,,1248050,56.5,73988,345,0,4417,,cts_trial_2.rst
cts_trial_2_c_grt,global route of cts_trial_2_c (wirelength 6253603 um; one 443 fF net estimated afresh),-0.713,-1.812,0.037,0,,1246359,56.4,73779,312,0,4417,,cts_trial_2.rst
release_1_2,release level of release 1.2 (commit ece19f7; SIGNOFF PASS with --record (29 checks) and --release),0.463,0.000,0.082,0,0,1247273,56.5,73836,343,0,4415,65.33,release_1_2.rst
release_1_2_eco,kit-update level of release 1.2 (commit ece19f7; SIGNOFF PASS with --record (30 checks) and --release),0.165,0.000,0.047,0,0,,,,0,0,0,66.83,release_1_2.rst
power_trial_1_p1,tree stage of release 1.2's placement with the tree builder limited to buf_8 and buf_4 (skew 0.349; power an estimate),0.327,0.000,0.051,,,1188525,53.8,73661,288,0,4440,54.9,power_trial_1.rst
power_trial_1_p3,tree stage: p1 with copied leaves' drivers upsized and a first form of leaf pads (skew 0.390; power an estimate),0.327,0.000,0.051,,,1189062,53.8,73685,296,0,4440,55.0,power_trial_1.rst
power_trial_1_p2,placement of the gated RTL with the buffer pointers gated too (setup repair stuck; stopped),-1.181,,,,,,,,,,,,power_trial_1.rst
power_trial_1_p4,tree stage of the gated RTL with tie cells shared (skew 0.472; renamed netlist so no power estimate),0.313,0.000,0.050,,,1135041,51.4,65516,363,0,4213,,power_trial_1.rst
power_trial_1_tree,tree stage of the full run release_1_3 (commit f370f2b; skew 0.396),0.321,0.000,0.050,,,1134922,51.4,65506,359,0,4213,,power_trial_1.rst
release_1_3,release level of release 1.3 (commit f370f2b; SIGNOFF PASS with --record (29 checks) and --release),0.435,0.000,0.081,0,0,1137413,51.5,65668,443,0,4211,49.49,release_1_3.rst
release_1_3_eco,kit-update level of release 1.3 (commit f370f2b; SIGNOFF PASS with --record (30 checks) and --release),0.230,0.000,0.050,0,0,,,,0,0,0,51.04,release_1_3.rst
cts_trial_3_t1,tree stage on release_1_3's placement (gates drive their own leaves; skew 0.328; power estimate),0.325,0.000,0.051,,,1169290,53.0,67093,309,0,3857,56.2,cts_trial_3.rst
cts_trial_3_t4,tree stage on release_1_3's placement (builder's subtree below clusters of 64 within 300 um; skew 0.248; power estimate),0.317,0.000,0.051,,,1167178,52.9,66964,325,0,4225,51.6,cts_trial_3.rst
cts_trial_3_t5,tree stage on release_1_3's placement (builder's subtree below clusters of 64 within 450 um; skew 0.306; power estimate),0.304,0.000,0.051,,,1150188,52.1,66243,334,0,4229,50.0,cts_trial_3.rst
cts_trial_3_t7,tree stage on release_1_3's placement (buf_8 and buf_4 leaves below each gate; skew 0.278; power estimate),0.404,0.000,0.050,,,1140430,51.6,66357,335,0,3851,48.9,cts_trial_3.rst
cts_trial_3_t7_grt,global route of t7,0.035,0.000,0.044,0,,1141566,51.7,66443,365,0,3851,,cts_trial_3.rst
cts_trial_3_t8,tree stage on release_1_3's placement (t7 with the enable drive floor; skew 0.278; power estimate),0.416,0.000,0.050,,,1142036,51.7,66357,335,0,3818,49.0,cts_trial_3.rst
cts_trial_3_t10,tree stage on release_1_3's placement (t8 after review C11 to C16; skew 0.295; power estimate),0.417,0.000,0.051,,,1146160,51.9,66552,320,0,3815,49.0,cts_trial_3.rst
cts_trial_3_t12,tree stage on release_1_3's placement (t10 with lone registers buffered; skew 0.208; power estimate),0.407,0.000,0.051,,,1146204,51.9,66555,320,0,3815,49.0,cts_trial_3.rst
route_trial_10_base,routed base of the committed flow on release_1_3's placement (flow mode; skew 0.405 by the clock report),0.124,0.000,0.031,0,,1146802,51.9,66601,328,0,3815,,route_trial_10.rst
route_trial_10,release level after the ECO (one timing round; signoff --only timing and power; skew 0.451 by sign-off),0.430,0.000,0.077,0,,1148056,52.0,66690,383,0,3814,49.7,route_trial_10.rst
route_base_7,routed base of WINDOW_DEPTH 9 (flow extraction; tree-stage skew 0.206; sign-off parasitics: func setup -0.123 at the base, +0.096 after the ECO, -0.031 after round 1),-0.967,-34.323,-0.046,0,0,1233389,52.6,73951,300,0,4152,,route_base_7.rst
eco_base_4,release level after the ECO and three timing rounds on the routed base of route_base_7 (sign-off slack; skew 0.465 by sign-off),0.311,0.000,0.064,0,0,1234218,52.7,73982,351,0,4151,52.41,eco_base_4.rst
eco_base_5,release level after the ECO and three timing rounds without pin swaps on the routed base of route_base_7 (sign-off slack; skew 0.465 by sign-off),0.319,0.000,0.064,0,0,1234248,52.7,73983,350,0,4151,52.41,eco_base_5.rst
eco_base_5,kit-update level after the update with two weak-driver buffers and one timing round (sign-off slack on the updated kit; skew 0.521 by sign-off),0.208,0.000,0.036,0,0,1239937,53.0,74053,0,0,0,53.81,eco_base_5.rst
