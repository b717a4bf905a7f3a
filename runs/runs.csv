run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
slice_place_01,2026-12-24,deagg_slice,place,20.6,0.0,-9.2,0,,55251,8854.8,first full-size placement; budgets at 0.25 ps/um of wire
top_place_01,2026-12-24,deagg_top,place,-134.9,-5230.1,-7.1,,,42929,6681.8,slice views; placeholder re-sequencer view; scan ports at half the period
slice_place_02,2026-12-24,deagg_slice,place,-47.8,-124.6,10.9,0,,57229,8988.5,budgets at 0.8 ps/um and a buffer at every port; chain ends miss
slice_place_03,2026-12-24,deagg_slice,place,-27.2,-27.2,20.3,0,,56849,8958.6,func scan budgets derived from the top's
top_place_02,2026-12-24,deagg_top,place,8.2,0.0,21.6,1401,,43027,6653.0,scan ports at a tenth of the period; completion pins placed freely
top_place_03,2026-12-24,deagg_top,place,24.5,0.0,-7.1,0,,42477,6616.7,completion pins in line with the re-sequencer's
reseq_place_01,2026-12-24,deagg_resequencer,place,-86.8,-26224.2,18.7,0,,129443,17553.1,strip widened to 83.808 um; release-loop paths in the RTL miss
slice_place_04,2026-12-24,deagg_slice,place,34.9,0.0,18.6,0,,57978,9012.9,RTL of 09:40; 62.3% utilization
top_place_04,2026-12-24,deagg_top,place,27.5,0.0,19.5,0,,40799,6481.5,views of slice_place_04 and reseq_place_01; die 502.848 x 335.88 um
equiv_01,2026-12-24,deagg_slice,place,34.9,0.0,18.6,0,,57978,9012.9,working tree of 11:06; placed netlist equal to the RTL
equiv_01,2026-12-24,deagg_resequencer,place,-199.9,-187329.4,15.1,0,,126502,17332.8,working tree of 11:06; placed netlist equal to the RTL
equiv_01,2026-12-24,deagg_top,place,-70.7,-489.0,15.9,0,,40685,6464.9,working tree of 11:06; placed netlist equal to the RTL; misses with the new re-sequencer view
slice_route_01,2026-12-24,deagg_slice,cts,5.4,0.0,-5.7,,,59844,9226.8,hold at the fast corner from here on; SRAM clocks on buffers of their own
slice_route_01,2026-12-24,deagg_slice,groute,6.2,0.0,-2.4,0,,60720,9299.1,two request_credit inputs miss hold
slice_route_01,2026-12-24,deagg_slice,route,9.2,0.0,-2.4,,0,60720,9299.1,extracted; hold -10.3 at the slow corner on the same two inputs
reseq_route_01,2026-12-24,deagg_resequencer,cts,-120.8,-93851.2,1.0,,,126651,17441.6,RTL being changed; release loop misses
reseq_route_01,2026-12-24,deagg_resequencer,groute,-144.9,-124974.4,-1.2,0,,127858,17611.4,not routed in detail
top_route_02,2026-12-24,deagg_top,groute,-89.8,-5939.5,7.5,13,,58571,7851.2,views with trees; repair buffered 12609 nets over the partitions
top_route_03,2026-12-24,deagg_top,cts,-57.2,-924.4,-5.6,,,41409,6532.9,completion inputs into the re-sequencer miss
top_route_03,2026-12-24,deagg_top,groute,-78.4,-4860.1,3.9,0,,43593,6842.2,completion inputs only
top_route_03,2026-12-24,deagg_top,route,,,,,117,43593,6842.2,pins on the die edge beside supply straps; not extracted
slice_signoff_01,2026-12-24,deagg_slice,signoff,19.0,0.0,-12.1,0,0,60720,9299.1,"sign-off checks on the routed DEF without GDS; fails slack (hold), electrical, structure, ir"
top_route_04,2026-12-24,deagg_top,cts,-58.8,-5617.9,6.3,,,40774,6486.7,core from the re-sequencer's west edge; pins clear of strap bands
top_route_04,2026-12-24,deagg_top,groute,-92.1,-22933.1,6.7,0,,45919,6979.5,
top_route_04,2026-12-24,deagg_top,route,-47.4,-3379.2,7.2,,0,45919,6979.5,117 router violations to none; completion inputs miss
slice_route_02,2026-12-24,deagg_slice,route,2.9,0.0,2.8,0,0,60923,9304.3,credit registers in SLVT; sign-off slack pass; scan-enable slew fails
slice_route_03,2026-12-24,deagg_slice,route,-0.3,-0.4,2.5,0,0,60486,9314.1,5.4 um partition straps and slew repair; sign-off hold -0.1 ps on request_credit[0]
slice_route_04,2026-12-24,deagg_slice,cts,0.4,0.0,5.0,,,59674,9235.2,4 ps floor on input-port hold by Vt swap
slice_route_04,2026-12-24,deagg_slice,groute,-6.3,-13.0,3.9,0,,60485,9315.0,
slice_route_04,2026-12-24,deagg_slice,route,-2.9,-6.6,3.4,,0,60485,9315.0,sign-off slack 36/36 and electrical 13/13 pass (setup +12.9 ps)
reseq_route_02,2026-12-24,deagg_resequencer,cts,-121.9,-92772.0,1.5,,,126980,17484.7,RTL of commit 4907463
reseq_route_02,2026-12-24,deagg_resequencer,groute,-138.0,-121954.1,3.0,0,,128036,17619.0,
reseq_route_02,2026-12-24,deagg_resequencer,route,-131.5,-110648.8,2.9,,0,128036,17619.0,release loop; GDS written
top_route_05,2026-12-24,deagg_top,cts,-34.6,-1468.3,-4.5,,,41276,6522.2,views of slice_route_04 and reseq_route_02
top_route_05,2026-12-24,deagg_top,groute,-56.1,-4876.4,7.0,0,,47463,7092.6,
top_route_05,2026-12-24,deagg_top,route,-29.9,-1029.4,-4.3,,0,47463,7092.6,completion inputs into the re-sequencer; hold on completion0_tag[4] and egress stations
grid_ir_01,2026-12-24,deagg_slice,route,,,,0,0,,,partition grid at 5.4 um; sign-off IR 0.715% VDD (limit 0.8%)
grid_ir_01,2026-12-24,deagg_resequencer,route,,,,0,0,,,partition grid at 5.4 um; sign-off IR 1.12% VDD (limit 0.8%); west VSS column unfed
slice_signoff_02,2026-12-24,deagg_slice,signoff,7.0,0.0,-0.1,0,0,60485,9314.1,whole sign-off in both modes; FAIL on mutants (25 of 30) gatesim structure ir slack record
reseq_timing_01,2026-12-24,deagg_resequencer,place,-190.5,-372400.0,,,,122864,,RTL of commit 66bb157: testbench passes; decision loop deep
reseq_timing_01,2026-12-24,deagg_resequencer,place,-22.3,-14800.0,9.7,,,118653,,RTL of commit b7359ce: decision loop shortened
ci_01,2026-12-24,deagg_resequencer,route,-82.3,,0.5,0,0,,,CI flow of commit b7359ce (clean clone)
flow_round_02,2026-12-24,deagg_slice,route,-16.9,-265.6,-5.1,0,0,61389,9349.5,constraints after parasitics: sign-off's reference register
flow_round_02,2026-12-24,deagg_top,route,-29.7,-67.3,-3.3,0,0,43716,6850.0,completion registers at the strip's pins; valid and ready miss
top_signoff_01,2026-12-24,deagg_top,signoff,-71.3,,7.8,0,,46655,7304.0,whole sign-off in both modes; FAIL on structure crossings lvs drc rtl electrical slack mutants levels record
ci_02,2026-12-24,deagg_slice,route,-16.9,-265.6,-5.1,0,0,,,CI flow of commit 5fb21a7 (clean clone)
ci_02,2026-12-24,deagg_resequencer,route,-82.3,,0.5,0,0,,,CI flow of commit 5fb21a7 (clean clone); placed -22.3
ci_02,2026-12-24,deagg_top,route,-7.2,-195.9,4.5,0,0,46655,7157.5,CI flow of commit 5fb21a7 (clean clone); placed +49.9
reseq_signoff_01,2026-12-24,deagg_resequencer,signoff,,,,,,142438,,whole sign-off of commit 29f9dcf stopped by the kernel at 26.8 GB after 23 min; lock placement size structure design lvs equiv passed
reseq_route_03,2026-12-24,deagg_resequencer,place,-9.9,-90.0,,,,,,91.152 um strip and 14 chains; one-hot lookup user; repair price at placement
reseq_route_03,2026-12-24,deagg_resequencer,route,-85.8,-130000.0,1.5,0,0,151944,,pointer read data into the emitters; window snapshot; derated tree skew 40 to 49 ps
slice_route_05,2026-12-24,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,bank inputs at pins; port nets held in margin hold repair; request credits on the near budget
top_route_06,2026-12-24,deagg_top,groute,-18.4,-2734.6,5.9,2,,48381,7229.1,new outline without port buffers: overflow at the strip's east edge
top_route_06,2026-12-24,deagg_top,final,-5.7,-6.8,-0.1,0,0,48301,7265.4,buffer column; constant-net slew repair; Vt swaps on routed wires; lvs and electrical pass
mutants_01,2026-12-24,deagg_slice,mutants,,,,,,,,26 of 30 (control 17 of 20) with the contexts and occupancy runs
mutants_01,2026-12-24,deagg_resequencer,mutants,,,,,,,,22 of 30 (control 14 of 20)
mutants_01,2026-12-24,deagg_top,mutants,,,,,,,,24 of 30 (control 18 of 20)
grid_ir_02,2026-12-24,deagg_slice,route,,,,0,0,,,M7 at 8.424 um: sign-off IR 0.661% VDD 0.643% VSS (limit 0.8%)
grid_ir_02,2026-12-24,deagg_resequencer,route,,,,0,0,,,register-file straps across the centres: sign-off IR 0.688% VDD 0.670% VSS (limit 0.8%)
grid_ir_02,2026-12-24,deagg_top,route,,,,0,,,,partitions' power counted by hand: sign-off IR 6.74% VDD 6.30% VSS (limit 2.2%)
top_ir_01,2026-12-24,deagg_top,final,-35.0,-546.3,9.7,0,0,48735,7293.2,wide M8 and M9 pairs every 6.25 um and a second VDD M7 strap: sign-off IR 1.984% VDD 1.985% VSS with the partitions' power (limit 2.2%)
ci_03,2026-12-25,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,"CI of commit 74e83cf (clean clone, 78 min): function with mutants 26 of 30 passes; equivalence proved"
ci_03,2026-12-25,deagg_resequencer,route,-78.8,-91126.5,-9.5,0,0,153373,20831.3,CI of commit 74e83cf (clean clone): mutants 21 of 30 listed; equivalence proved
ci_03,2026-12-25,deagg_top,route,-21.7,,1.9,0,0,59777,8079.3,CI of commit 74e83cf (clean clone): mutants 24 of 30 listed; equivalence proved; slack gate passes
slice_signoff_03,2026-12-25,deagg_slice,signoff,15.0,0.0,6.1,0,0,60970,9363.9,whole sign-off recorded; FAIL on ir (0.803% VDD before the second VDD M7 feed points; 0.782% after) and record (pending wildcard); 26 passed
reseq_ir_03,2026-12-25,deagg_resequencer,route,,,,0,0,,,sign-off IR 1.082% VDD 1.235% VSS (limit 0.8%) on the layout of ci_03; worst at the register files' clock buffers
reseq_size_02,2026-12-25,deagg_resequencer,route,-111.1,-156035.9,-6.0,0,0,128980,18997.0,"clock-gated window state and node table (103,100 synthesized cells); strip 85.104 um at 63.9%; placed -21.6; THREADS 8"
top_route_07,2026-12-25,deagg_top,route,2.8,0.0,6.1,0,0,47557,7130.2,die 506.736 um; scan pins clear of the channel repair straps (7 router shorts before); re-sequencer views of reseq_size_02
slice_signoff_04,2026-12-25,deagg_slice,signoff,15.0,0.0,6.1,0,0,60970,9363.9,SIGNOFF PASS (28 passed; commit 294a0e8; 42 min at -j 4); IR 0.782%; coverage 100/100; mutants 26 and 17
reseq_timing_02,2026-12-25,deagg_resequencer,route,-27.6,-19642.2,0.0,0,0,132438,19737.1,"job register per emitter; pointer read data registered; routed-wire repair; port paths at zero hold; scan_enable slew repair (106,373 synthesized cells; 66.2%); placed -0.3"
top_route_08,2026-12-25,deagg_top,route,3.2,0.0,5.3,0,0,48856,7235.1,re-sequencer views of reseq_timing_02; slice layout and GDS unchanged (checksum as in slice_signoff_04)
flat_02,2026-12-25,deagg_top,flat,-27.6,-9823.4,4.5,,,,,own check flat_timing on the layouts of reseq_timing_02 and top_route_08 with every partition's extracted parasitics; shift met; worst path inside u_resequencer (window snapshot)
top_drc_01,2026-12-25,deagg_top,drc,,,,,42,,,sign-off --only drc on the top of top_route_07 (347 of 1734 windows; 72 min at -j 3): OPEN; M4.W.3 42 markers at the re-sequencer's register-file strap vias; 496005 markers in 17 rules that stock blocks break too
reseq_grid_03,2026-12-25,deagg_resequencer,route,-33.3,-24345.2,1.7,0,0,131377,19615.2,register-file M4-M5 connections as two single cuts (M4.W.3 of the kit's wide via at 0.096 um); placement unchanged (-0.3 placed)
top_route_09,2026-12-25,deagg_top,route,1.1,0.0,9.9,0,0,46742,7097.2,re-sequencer views of reseq_grid_03; slice GDS checksum unchanged
flat_03,2026-12-25,deagg_top,flat,-33.3,-13848.1,2.7,,,,,own check flat_timing on the layouts of reseq_grid_03 and top_route_09; shift met; worst path inside u_resequencer
flat_04,2026-12-25,deagg_top,flat,-33.3,-13842.7,2.7,,,,,own check flat_timing on the layouts of ci_04 (clean clone of 0e5c24a); shift met; worst path inside u_resequencer
reseq_signoff_02,2026-12-25,deagg_resequencer,signoff,-21.9,-4716.0,-0.07,0,0,132438,19737.1,"whole run on commit c746eb7 (-j 3): slack FAIL, mutants 23 of 30 OPEN, IR 0.68% passes, DRC LVS electrical coverage gatesim equiv pass; the clocks/sdc audit had not ended after 2.5 h"
ci_04,2026-12-25,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,CI steps on a clean clone of commit 0e5c24a with an empty HOME (layout half 16 min; function per level): slice function with mutants passes; equivalence proved at every level; slack gate passes
ci_04,2026-12-25,deagg_resequencer,route,-33.3,-24345.2,1.7,0,0,131377,19615.2,CI of commit 0e5c24a: mutants 23 of 30 listed (control 14 of 20); equivalence proved
ci_04,2026-12-25,deagg_top,route,3.6,0.0,11.0,0,0,48332,7324.8,CI of commit 0e5c24a: placed +67.3; mutant check without verdict: run stall seed 4 fails on the RTL as Yosys reads it (listed); equivalence proved
reseq_timing_03,2026-12-25,deagg_resequencer,route,1.0,0.0,5.0,0,0,127504,19436.3,near budgets for the station ports (571 in; 537 out); ten rounds of routed repair; high layout effort; window duplicate fix of commit 54335ce (105477 synthesized cells; 66.1%); placed -15.4; before the fix +0.4 / +6.2 at 128226 cells
top_route_09,2026-12-25,deagg_top,route,-3.8,-140.3,5.1,0,0,47273,7165.6,views of reseq_timing_03; three rounds of routed repair on timing only to 6 ps of hold; placed +35.5; sign-off slack check: setup +0.5 ps; hold +2.3 ps; electrical passes
flat_05,2026-12-25,deagg_top,flat,-14.1,-14.1,-4.9,,,,,own check flat_timing on the layouts of top_route_09: completion3_ready setup and ten completion inputs' hold; shift setup met; every other path met
mutants_02,2026-12-25,deagg_top,function,,,,,,,,APB drive fix of commit a47cadc restores a verdict: 25 of 30 (bar 26); control 18 of 20; the same on the testbench of commit 91a1ee9
ci_05,2026-12-25,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,CI steps on a clean clone with an empty HOME: layout half on commit 6093552 (every layout equals the integration build's GDS checksum; equivalence proved at every level; slack gate passes with two listed rows); function half on commit bec4d78: slice lock design bench mutants pass (26 of 30; control 17 of 20)
ci_05,2026-12-25,deagg_resequencer,route,1.0,0.0,5.0,0,0,127504,19436.3,CI of commits 6093552 and bec4d78: placed -15.4 (listed); mutants 25 of 30 listed (control 17 of 20); equivalence proved
ci_05,2026-12-25,deagg_top,route,-3.8,-140.3,5.1,0,0,47273,7165.6,CI of commits 6093552 and bec4d78: placed +35.5; routed setup listed (sign-off reads +0.5); mutants 25 of 30 listed (control 18 of 20); equivalence proved
reseq_signoff_03,2026-12-25,deagg_resequencer,signoff,,,,0,0,127504,19436.3,whole run on commit 1eec765 (-j 2; --record); stopped after 2 h 55 min in the timing audit: slack 36 of 36; IR 0.77%; DRC LVS coverage gatesim equiv rtl pass; electrical FAIL (nine pins 10 ps over the slew limit); mutants 25 of 30
reseq_electrical_01,2026-12-25,deagg_resequencer,route,1.0,0.0,5.0,0,0,127505,19436.3,"routed round on the scan enable tree with its case analysis lifted (commit e21dd45): sign-off electrical passes (worst slew 0.2623 ns), slack 36 of 36 (+0.72 / +5.0 ps), DRC and LVS pass"
flat_timing_01,2026-12-25,deagg_top,route,-11.6,-1549.1,8.8,0,0,51893,7580.3,"try B: strip's ready budget 626 ps; the top's setup on the completion inputs falls from -3.8 ps; not kept"
flat_timing_01,2026-12-25,deagg_resequencer,route,2.7,0.0,2.2,0,0,128622,19599.5,"try C: SLVT port paths, completion budgets 618 and -20 ps, ready 626 ps; the strip meets them; not kept"
flat_timing_01,2026-12-25,deagg_top,route,-9.4,-1378.3,8.6,0,0,54347,7681.8,"try C on the top: sign-off slack -4.5 ps on completion inputs; flat hold -0.7 ps, flat setup -38.8 ps on the ready outputs; not kept"
top_drc_02,2026-12-25,deagg_top,signoff,,,,0,0,47273,7165.6,"sign-off DRC (347 windows, 2,417 s) and LVS pass on the top of commit e21dd45; slack and electrical pass (+0.5 / +2.3 ps)"
ci_06,2026-12-25,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,"CI on a clean clone of commit 1135dbe with an empty HOME, 61 minutes: every GDS equals the integration build's checksum; slice lock design bench mutants pass"
ci_06,2026-12-25,deagg_resequencer,route,1.0,0.0,5.0,0,0,127505,19436.3,"CI of commit 1135dbe: mutants 25 of 30 listed (control 17 of 20); equivalence proved; slack gate passes"
ci_06,2026-12-25,deagg_top,route,-3.8,-140.3,5.1,0,0,47273,7165.6,"CI of commit 1135dbe: mutants 25 of 30 listed (control 18 of 20); equivalence proved; routed setup listed (sign-off reads +0.5)"
mutants_03,2026-12-25,deagg_resequencer,function,,,,,,,,"new review phase (two heads at one window position, next codewords through one port): 26 of 30 (bar 26), control 18 of 20; bench 15 of 15"
mutants_03,2026-12-25,deagg_top,function,,,,,,,,"new contexts phase (first codewords that end open PSDUs under egress stalls) and the slide wait in the references: 26 of 30 (bar 26), control 18 of 20; bench 16 of 16, twelve runs in 23.8 s"
ci_07,2026-12-25,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,"CI (.ci/run) on a clean clone of commit f795cac with an empty HOME, 58 minutes, exit 0: every GDS equals the integration build's checksum; slice lock design bench mutants pass"
ci_07,2026-12-25,deagg_resequencer,route,1.0,0.0,5.0,0,0,127505,19436.3,"CI of commit f795cac: bench 15 of 15, mutants pass (26 of 30); equivalence proved; slack gate passes"
ci_07,2026-12-25,deagg_top,route,-3.8,-140.3,5.1,0,0,47273,7165.6,"CI of commit f795cac: bench 16 of 16, mutants pass (26 of 30); equivalence proved; routed setup listed (sign-off reads +0.5)"
slide_wait_01,2026-12-25,deagg_top,function,,,,,,,,"review run's slide-wait phase: a first beat from one cycle before to three after the last beat of a codeword that a slide waits for; design follows the interface rule at all 27 offsets; bench passes at every level"
reseq_signoff_04,2026-12-25,deagg_resequencer,signoff,0.7,0.0,5.0,0,0,127505,19436.3,"whole run, three jobs: 23 checks pass (slack 36 of 36, electrical, IR 0.62%/0.77%, DRC, LVS, mutants 26 of 30); timing audit stopped (needs about nine hours), its four checks listed as a tool item"
slice_signoff_05,2026-12-26,deagg_slice,signoff,15.0,0.0,6.1,0,0,60970,9363.9,"whole run of commit 9e41d29, three jobs, 58 minutes: SIGNOFF PASS, 27 checks; IR 0.787%/0.793%, power 58.28 mW, mutants 26 of 30"
ci_08,2026-12-26,deagg_slice,function,,,,,,,,"clean clone of commit 9e41d29 (new testbench), empty HOME, model self-tests and the CI function checks with one or two jobs: lock design bench mutants pass, mutants 26 of 30, control 17 of 20; layout half not rerun (no RTL, constraint or flow change since ci_07)"
ci_08,2026-12-26,deagg_resequencer,function,,,,,,,,"CI function checks of commit 9e41d29: bench 15 of 15, mutants 26 of 30, control 18 of 20"
ci_08,2026-12-26,deagg_top,function,,,,,,,,"CI function checks of commit 9e41d29: bench 16 of 16 (twelve runs in 27.9 s), mutants 26 of 30, control 18 of 20"
top_signoff_02,2026-12-26,deagg_top,signoff,0.5,0.0,2.3,0,0,47273,7165.6,"whole run of commit 89dbca8, four jobs, about 85 minutes: SIGNOFF OPEN, 28 checks pass, levels open on the re-sequencer's audit; IR 1.997%/1.934%; own check ir_split 2.784%/2.728% against 3% passes"
ci_09,2026-12-26,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,"CI (.ci/run) on a clean clone of commit fe40fd7 with an empty HOME, 63 minutes, exit 0: every GDS equals the integration build's checksum; lock design bench mutants pass at every level; equivalence proved; slack gate passes"
ci_10,2026-12-26,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,"CI (.ci/run) on a clean clone of commit 7cc965c with an empty HOME on a replaced machine, 96 minutes beside the re-sequencer's audit run, exit 0: every GDS equals the checksum of ci_09; lock design bench mutants pass at every level (slice mutants 26 of 30, control 17 of 20); equivalence proved; slack gate passes"
ci_10,2026-12-26,deagg_resequencer,route,1.0,0.0,5.0,0,0,127505,19436.3,"CI of commit 7cc965c: bench passes, mutants 26 of 30, control 18 of 20; equivalence proved; slack gate passes"
ci_10,2026-12-26,deagg_top,route,-3.8,-140.3,5.1,0,0,47273,7165.6,"CI of commit 7cc965c: bench passes, mutants 26 of 30, control 18 of 20; equivalence proved; routed setup listed (sign-off reads +0.5)"
reseq_audit_01,2026-12-26,deagg_resequencer,signoff,,,,,,127505,19436.3,"clocks sdc constrained exceptions alone on the layout of ci_10 (same GDS as reseq_signoff_04), patience 20, four jobs: both modes' audits side by side at 6.0 and 6.8 ports a minute, 561 and 611 of 1,634 ports of the first pass after two hours, stopped; one audit needs 8 to 9 hours"
mutants_04,2026-12-26,deagg_slice,function,,,,,,,,"testbench with four new phases (commit 2292fbb), make deagg_slice-function: bench 15 of 15, mutants 27 of 30, control 18 of 20; twelve runs 46 s on the replaced machine against 40 s"
mutants_04,2026-12-26,deagg_resequencer,function,,,,,,,,"make deagg_resequencer-function on the new testbench: bench 15 of 15, mutants 26 of 30, control 18 of 20; survivors argued; twelve runs 45 s"
mutants_04,2026-12-26,deagg_top,function,,,,,,,,"make deagg_top-function on the new testbench: bench 16 of 16, mutants 26 of 30, control 19 of 20 (realign flush error caught by the stall run); twelve runs 48 s"
ci_11,2026-12-26,deagg_slice,route,10.9,0.0,3.9,0,0,60970,9363.9,"CI (.ci/run) on a clean clone of commit 2292fbb (new testbench) with an empty HOME, read at 82 minutes: every GDS equals the checksum of ci_10, early sign-off and floorplan check pass at every level; slice and re-sequencer function checks pass (mutants 27 and 26 of 30); the top's function check, equivalence and the slack gate had not ended and were not read (the top's function check passed on the same testbench in run mutants_04)"
handoff_01,2026-12-26,deagg_top,handoff,,,,,,,,"make handoff on a copy of the layouts of ci_11 (checkout dbb7cbd with the hand-off changes), four threads, 8 min 51 s: 31 files and manifest; GDS checksums of ci_10; views' core_clk insertion 385.2 to 512.3 ps at SS and 243.0 to 313.8 ps at FF; budget table of 25 port groups; final stages rerun with identical output"
latency_01,2026-12-26,deagg_top,latency,,,,,,,,"own check latency in make handoff on the layouts of ci_11: lanes 0 and 1 of slice 0 to banks of slices 3 and 1, 8 one-cycle hops each at SS; tightest hop +37.1 ps (request station to bank input register)"
bench_time_01,2026-12-26,deagg_slice,function,,,,,,,,"shortened testbench (the register clear writes only the counters read as set, drains end 48 quiet cycles after the last word, shorter random traffic, R5 on a draw of its own): bench 15 of 15, twelve runs 33.7 s beside other jobs (38.4 to 40.1 s before on the same day), 163,208 cycles from 216,452; lines and branches 100%; mutants 27 of 30, control 18 of 20"
bench_time_01,2026-12-26,deagg_resequencer,function,,,,,,,,"shortened testbench: bench 15 of 15, twelve runs 32.3 s; lines 100%, branches 99.78%; mutants 25 of 30 against 26 (survivor 12 was caught before only by the draw of the slot reuse case), control 18 of 20; a second reuse case on a draw of its own at the end of the occupancy run then catches 12 on the check's mutated design, so 26 of 30 (whole check not rerun)"
bench_time_01,2026-12-26,deagg_top,function,,,,,,,,"shortened testbench: bench 16 of 16, twelve runs 33.1 s; lines 99.93%, branches 99.57%; mutants 25 of 30 against 26 (top 10 was caught before through a failure of the stall run's case of many PSDUs outstanding, which the RTL without a mutant shows at seeds 3, 10, 11 and 12 of the old testbench), control 18 of 20"
slice_route_06,2026-12-26,deagg_slice,route,0.5,0.0,3.6,0,0,61062,9343.1,"outline of 190.512 um (62.05%): port registers aimed 10 ps ahead of the mean clock arrival (bank return gates moved up the tree), routed repair of two rounds, scan enable slew repaired without the case analysis; placed +25.7 ps; before these fixes routed -15.0 ps on the bank return outputs"
reseq_route_04,2026-12-26,deagg_resequencer,route,-0.6,-0.6,6.2,0,0,128849,19451.7,"outline of 87.696 um (64.09%), RTL with review fixes N3 and N5 (106,050 cells synthesized), completion budgets 557/0/557 ps, density 0.74 (0.70 left 22% of the die over routable and -70 ps after global routing); placed -2.3 ps; one release-loop path -0.6 ps routed, all SLVT"
top_route_10,2026-12-26,deagg_top,route,-23.4,-1041.7,-3.9,0,0,46253,7107.7,"die 509.328 x 335.88 um; partition clock pins delayed to the top's register mean with 12 ps left for routing, delay buffers trimmed by Vt on routed wires (strip 5.0 ps late, slices within 3.5 ps); completion inputs miss setup and hold (run flat_timing_02)"
outline_03,2026-12-26,deagg_top,floorplan,,,,,,,,"strip 87.696 um and slice 190.512 um, the width steps nearest 64% and 62%; die 171,073 um2 within the locked goal; column channel 11.664 um; floorplan check holds each level to its nearest step and channels to 12 um"
extraction_01,2026-12-26,deagg_top,route,-0.1,,,,,,,"router's extraction against the sign-off's on the top of ci_11: resistance within 1.2%, ten worst setup paths within 0.6 ps in a fresh session (sign-off +0.5 ps); the final stage's -3.8 ps came from its session's reference register; final timing now in a session of its own"
flat_timing_02,2026-12-26,deagg_top,flat,-28.1,-1710.4,-4.3,,,,,"balanced tree on the layouts of this revision: level means within 6.7 ps at SS and 12.7 ps at FF (top +22 ps before); flat and top views agree within 5 ps; completion inputs miss by the derates of unshared clock paths; fourth attempt"
reseq_audit_02,2026-12-26,deagg_resequencer,signoff,,,,,,,,"per-port search times of the sign-off's audit in a timing session: about 10 s per input port on the strip (3.96 million endpoint paths of the release loop) against 0.6 s on the slice; bounded by the port's endpoint 0.02 s; clock gates 0.9% of paths; own check clock_ports passes as stand-in"
reseq_signoff_05,2026-12-26,deagg_resequencer,signoff,3.1,0.0,5.7,,,,,"signoff run --only slack,electrical on the layout of reseq_route_04, two jobs: slack 36 of 36 and electrical 13 of 13 pass"
top_signoff_03,2026-12-26,deagg_top,signoff,-23.3,-1027.0,-3.5,,,,,"signoff run --only slack,electrical on the layouts of top_route_10, three jobs: electrical passes; slack 44 of 48, setup -23.3 ps on 127 completion inputs, hold -3.5 ps on completion0_valid in both modes, the strip's minimum period -0.6 ps"
slice_signoff_06,2026-12-26,deagg_slice,signoff,24.1,0.0,3.7,0,0,61062,9343.1,"whole run on the layout of slice_route_06 (outline 190.512 um), three jobs, --record: SIGNOFF PASS, 27 checks; IR 0.72%, power 58.17 mW, bench 15 of 15, mutants pass, coverage 100%"
ci_12,2026-12-26,deagg_slice,route,0.5,0.0,3.6,0,0,61062,9343.1,"CI (.ci/run) on a clean clone of commit 1f4dcb6 with an empty HOME, read at 125 minutes before its end: every GDS equals this revision's build (slice 5ef42605d0c7, re-sequencer 5150e73b3bd6, top 4607c9d3d5a9); early sign-off and the floorplan check pass at every level; lock design bench mutants pass at the slice (bench 15 of 15)"
ci_12,2026-12-26,deagg_resequencer,route,-0.6,-0.6,6.2,0,0,128849,19451.7,"CI of commit 1f4dcb6: design, bench 15 of 15 and mutants pass; equivalence of the same netlists proved in a local run (exit 0 at every level)"
ci_12,2026-12-26,deagg_top,route,-23.4,-1041.7,-3.9,0,0,46253,7107.7,"CI of commit 1f4dcb6: design and bench 16 of 16 pass; its mutant check, equivalence and the slack gate had not ended when read (the slack gate passes on this build with the pending list, and the mutant bar is listed)"
base_01,2026-12-27,deagg_slice,route,0.5,0.0,3.6,0,0,61062,9343.1,"every level rebuilt from commit 154b063 on this machine (make final, six threads): the GDS of every level has the last revision's checksum (slice 5ef42605d0c7)"
base_01,2026-12-27,deagg_resequencer,route,-0.6,-0.6,6.2,0,0,128849,19451.7,"rebuild of commit 154b063: GDS 5150e73b3bd6 as before; strip view of completion1_data[82]: setup +4.7 ps, hold +43.0 ps at FF behind six RVT hold buffers"
base_01,2026-12-27,deagg_top,route,-23.4,-1041.7,-3.9,0,0,46253,7107.7,"rebuild of commit 154b063: GDS 4607c9d3d5a9 as before; the top reads the completion inputs 28.1 ps worse in setup and 20.5 ps worse in hold than the strip"
completion_05,2026-12-27,deagg_resequencer,route,-12.0,-261.8,0.0,0,0,129584,19616.5,"trial, RTL of 154b063: strip budgets 585 ps in and -20 ps hold, RVT hold buffers; worst paths the completion inputs"
completion_05,2026-12-27,deagg_top,route,-28.6,-6593.9,9.9,0,0,46332,7161.8,"trial with the strip above: completion inputs -28.6 ps setup, hold +9.9 ps"
completion_05,2026-12-27,deagg_top,groute,-34.3,-15865.7,12.1,1,,44567,6907.9,"trial, RTL of 154b063: 585/-10 ps and SLVT hold buffers on port paths (strip +0.4/+6.4 ps); stopped on one overflowing gcell edge"
repair_01,2026-12-27,deagg_resequencer,route,-25.0,-3077.3,5.6,0,0,135291,20166.1,"trial, repaired RTL at 585/-10 ps: the release decision -25.0 ps (-21.6 ps on the first merge); strip inputs +0.1 ps setup with +36.4 ps hold at FF"
repair_01,2026-12-27,deagg_top,route,-15.9,-2313.6,9.1,0,0,45248,6973.3,"trial with the strip above: completion0_ready -15.9 ps (the top's port buffer 32.6 ps), inputs -11.1 ps"
completion_05,2026-12-27,deagg_resequencer,route,-27.3,-5908.1,5.6,0,0,136390,20302.0,"trial, repaired RTL, budgets 610/-10 ps in and 600 ps out: strip inputs -6.1 ps setup, +7.2 ps hold"
completion_05,2026-12-27,deagg_top,route,0.2,0.0,12.5,0,0,45558,7008.6,"trial with the strip above: every completion path met at the top (+0.2 ps setup, +12.5 ps hold)"
ci_15,2026-12-27,deagg_slice,route,10.0,0.0,5.7,0,0,61181,9375.6,"the test command's layout stream (make ci-layout, two sessions of four threads) on a clean clone of commit ed1b605: placed +23.0/+16.9 ps, SLVT 5.6%, utilization 62.07% (listed), equivalence proved"
ci_15,2026-12-27,deagg_resequencer,route,-12.9,-582.8,6.8,0,0,137608,20577.5,"layout stream of commit ed1b605: placed -19.2/+8.6 ps, the release decision after the repairs (listed); SLVT 25.2%; utilization 66.08% (listed); equivalence proved"
ci_15,2026-12-27,deagg_top,route,0.5,0.0,12.5,0,0,45211,6874.5,"layout stream of commit ed1b605: completion interface met (+0.5 ps setup, +12.6 ps hold on the inputs); placed +62.8/+34.1 ps; equivalence proved; slack gate passes with the pending list"
flat_timing_03,2026-12-27,deagg_top,flat,-13.0,-597.6,6.7,,,,,"own check on the layouts of ci_15: every failing path inside the re-sequencer's release decision; hold and shift met; level means within 3.3 ps at SS; latency 8 cycles, every hop met (worst +7.6 ps); clock_ports passes"
reseq_signoff_07,2026-12-27,deagg_resequencer,signoff,-7.9,-116.6,6.6,,,,,"signoff run --only slack,electrical on the layout of ci_15, three jobs: electrical passes (13 of 13); slack 35 of 36, setup -7.9 ps at SS on 86 endpoints of the release decision (listed)"
top_signoff_04,2026-12-27,deagg_top,signoff,-2.1,-78.0,12.2,,,,,"signoff run --only slack,electrical on the layouts of ci_15, three jobs: electrical passes (13 of 13); slack 46 of 48, setup -2.1 ps at SS on 92 endpoints, the completion inputs (+0.5 ps in the router's extraction) and the strip's minimum period -13.0 ps (listed)"
ci_16,2026-12-27,deagg_slice,route,10.0,0.0,5.7,0,0,61181,9375.6,"CI (.ci/run) on a clean clone of commit b6f2c91 with an empty HOME: every GDS equals ci_15's; coverage 100%/100%; mutants 27 and 18 pass; the bench check stopped on a FIGURE line of two numbers (mended in the next commit and rerun alone)"
ci_16,2026-12-27,deagg_resequencer,route,-12.9,-582.8,6.8,0,0,137608,20577.5,"CI of commit b6f2c91: coverage 100%/99.81%; mutants 23 of 30 (listed), 15 of 20 in control; bench check as at the slice"
ci_16,2026-12-27,deagg_top,route,0.5,0.0,12.5,0,0,45211,6874.5,"CI of commit b6f2c91: coverage 99.93%/99.61%; mutants 25 of 30 (listed), 16 of 20 in control; bench check as at the slice; equivalence proved and the slack gate passes"
bench_check_01,2026-12-27,deagg_top,bench,,,,,,,,"signoff run --only design,bench on a clean clone of commit 4064bd5, the final testbench: design passes, bench 16 of 16 items (twelve runs), ingress figure 3.995"
clock_tree_01,2026-12-27,deagg_resequencer,route,-10.2,-115.2,1.7,0,0,136307,20526.0,"trial on the placement of ci_15: tree of BUFx8 to BUFx24 (latency 281 to 308 ps against 314 to 340), global route -16.5 ps; not laid out with a top"
clock_tree_01,2026-12-27,deagg_resequencer,route,-10.5,-236.2,3.6,0,0,135250,20490.1,"trial, the same tree with a completion hold budget of -6 ps: top +5.6/+3.3 ps, the top's sign-off slack check +9.5 ps setup and -1.1 ps hold on completion0_valid, flat -10.5 ps"
clock_tree_01,2026-12-27,deagg_resequencer,route,-6.3,-98.2,3.2,0,0,,,"trial, the same tree with -8 ps: top +0.3/-6.5 ps (completion0_data[107] hold); the shallower tree not taken"
backlog_01,2026-12-27,deagg_resequencer,synth,,,,,,121593,,"emitters of four positions a cycle and chained links: one_user_burst passes, R5 fails at every draw, stall run at ten seeds; +11,977 cells; not taken"
ci_18,2026-12-27,deagg_slice,route,10.0,0.0,5.7,0,0,61193,9375.9,"the test command's layout stream on a clean clone of commit 6120be6: the slice's routed round on the scan enable tree at 0.29 ns repairs 12 nets; placed +23.0/+16.9 ps; equivalence proved"
ci_18,2026-12-27,deagg_resequencer,route,-12.9,-582.8,6.8,0,0,137608,20577.5,"the same strip as ci_15 (GDS ec68ba82384e)"
ci_18,2026-12-27,deagg_top,route,4.0,0.0,6.9,0,0,44922,6868.5,"relaid with the new slice views: completion inputs hold +6.9 ps, ready setup +7.2 ps; placed +58.8/+27.4 ps; equivalence proved; slack gate passes with the pending list"
slice_signoff_08,2026-12-27,deagg_slice,signoff,25.4,,6.3,,,,,"signoff run --only slack,electrical on the slice of ci_18, three jobs: electrical 13 of 13 and slack 36 of 36 pass"
top_signoff_05,2026-12-27,deagg_top,signoff,12.2,,5.8,,,,,"signoff run --only slack,electrical on the layouts of ci_18: electrical passes; slack 47 of 48, every path met (completion inputs at least +19.7 ps setup, +5.8 ps hold) but the strip's minimum period -13.0 ps (listed)"
flat_timing_04,2026-12-27,deagg_top,flat,-12.9,-583.6,6.7,,,,,"own check on the layouts of ci_18: every failing path inside the re-sequencer's release decision; hold and shift met; level means within 4.9 ps of the clock's at SS and the die's port registers within 5.5 ps"
slice_signoff_07,2026-12-27,deagg_slice,signoff,25.3,,6.3,,,,,"whole sign-off run on the slice of ci_15, three jobs: 25 checks pass (DRC, LVS, IR 0.72%, power 59.4 mW, mutants 27 and 18); electrical fails on six pins of the scan enable tree at 0.3221 ns, record on figures of an older run"
mutants_05,2026-12-27,deagg_resequencer,bench,,,,,,,,"CI run ci_18 (113 minutes, exit 0) on a clean clone of commit 6120be6: mutants 25 of 30 and 15 of 20 (listed), coverage 100%/99.81%; bench 15 of 15 items"
mutants_05,2026-12-27,deagg_top,bench,,,,,,,,"CI run ci_18: mutants 25 of 30 and 16 of 20 (listed), coverage 99.93%/99.61%, bench 16 of 16 items, ingress 3.995; slice mutants 27 and 18 pass"
own_checks_05,2026-12-27,deagg_top,check,,,,,,,,"own checks on the build of ci_18: latency 8 cycles, every hop met (worst +6.5 ps); clock_ports passes at every level (port registers within 17.1 ps of their level's mean); xcheck passes (no control output unknown after reset, STATUS 0x100); scan_shift passes through 12, 14 and 70 chains; layout_metrics passes (SLVT 5.0%, 24.3%, 8.3%)"
reseq_signoff_08,2026-12-27,deagg_resequencer,signoff,,,,,,,,"signoff run --only on the strip of ci_15 and ci_18: size, structure, grid, placement, LVS, macros, equivalence, crossings and parasitics pass; DRC, antennas, power and IR drop not ended in the session; the first run stopped out of memory (exit 137)"
macro_01,2026-12-27,deagg_resequencer,groute,-67.7,-54927.0,2.8,0,,134526,20277.1,"pointer macros at the north end of the strip, off the release decision: placement -46.0 ps, tree -19.0 ps, global route -67.7 ps against -13.9 ps; the loop formed beside the macros again; not taken"
slice_signoff_09,2026-12-27,deagg_slice,signoff,25.4,,6.3,,0,,9375.9,"whole sign-off run with --record on the slice of ci_18: SIGNOFF PASS, 26 checks (IR 0.724%, power 59.4 mW, mutants 27 and 18); lock passes from the project folder"
top_signoff_06,2026-12-27,deagg_top,signoff,,,,,0,,,"--only drc,lvs,ir,power on the top of ci_18: all pass (IR 2.022% VDD, 1.134% VSS against 2.2%; power 24.9 mW; DRC 0 judged)"
reseq_signoff_09,2026-12-27,deagg_resequencer,signoff,,,,,0,,,"--only drc,power,ir on the strip of ci_18: all pass (IR 0.561% VDD, 0.708% VSS against 0.8%; power 70.4 mW; DRC 0 judged)"
repair_02,2026-12-27,deagg_resequencer,route,-9.7,-229.5,6.2,0,0,136391,20613.2,"slide order one cycle apart and held first beats of unsynchronized users mended (three cases pass); strip alone from this RTL: placed -31.8 ps, routed -9.7 ps; copy after a multi-beat synchronizing head and held beats of synchronized users not mended"
ci_19,2026-12-27,deagg_resequencer,route,-9.7,-229.5,6.2,0,0,136391,20613.2,"test command on a clean clone of commit d80c234 (window mends of repair_02): floorplan check fails on the longest chain, 1,512 flip-flops against 1,500; placed -31.8 ps; stopped after its layout stream"
ci_19,2026-12-27,deagg_top,route,1.1,0.0,9.7,0,0,,,"layout stream of commit d80c234: placed +51.3/+33.1 ps; slack gate passes"
reseq_signoff_10,2026-12-27,deagg_resequencer,signoff,-1.9,-10.9,,,,,,"--only slack,electrical on the strip of ci_19 (not delivered): setup -1.9 ps, 10 endpoints, in the release decision; electrical passes"
ci_20,2026-12-28,deagg_slice,route,10.0,0.0,5.7,0,0,,9375.9,"test command on a clean clone of commit e71020e (15 strip chains): the slice's GDS is that of ci_18"
ci_20,2026-12-28,deagg_resequencer,route,-20.9,-1593.7,5.8,0,0,138069,,"layout of commit e71020e: placed -13.2 ps; longest chain 1,411; utilization 67.34% (listed); SLVT 24.3%"
ci_20,2026-12-28,deagg_top,route,1.9,0.0,11.5,0,0,,,"layout of commit e71020e: completion inputs +1.9 ps setup, +13.5 ps hold, ready +2.1 ps; placed +36.2/+32.4 ps; slack gate passes; equivalence proved at every level"
top_signoff_07,2026-12-28,deagg_top,signoff,0.8,,11.0,,,,,"--only slack,electrical on the layouts of ci_20: only the strip's minimum period fails (-20.9 ps, listed); electrical passes"
reseq_signoff_11,2026-12-28,deagg_resequencer,signoff,-14.4,-359.3,5.5,,,,,"--only slack,electrical on the strip of ci_20: setup -14.4 ps in the release decision, 85 endpoints (listed); hold +5.5 ps; electrical passes; a first attempt beside the test command was stopped out of memory"
mutants_06,2026-12-28,deagg_resequencer,bench,,,,,,,,"CI run ci_20 (exit 2 on the stale pending row of the re-sequencer's mutants only): mutants 26 of 30 and 17 of 20 (the bar met, row removed); coverage 100%/99.64%; bench 15 of 15 items"
mutants_06,2026-12-28,deagg_top,bench,,,,,,,,"CI run ci_20: mutants 25 of 30 (listed) and 16 of 20; coverage 99.93%/99.52%; bench 16 of 16 items; slice mutants 27 and 18 pass, coverage 100%/100%"
own_checks_06,2026-12-28,deagg_top,check,,,,,,,,"own checks on the build of ci_20: latency 8 cycles, every hop met (worst +7.3 ps); clock_ports passes at every level (port registers within 16.6 ps of their level's mean); xcheck passes (STATUS 0x100); scan_shift passes through 12, 15 and 71 chains; layout_metrics passes (SLVT 5.0%, 24.3%, 8.4%); flat timing -20.9 ps setup inside the release decision (listed), hold +5.8 ps"
reseq_audit_03,2026-12-28,deagg_resequencer,signoff,,,,,,,,"sign-off --only clocks on the strip of ci_20, sign-off 1.6d: stopped after 25 minutes before its first port trace"
outline_04,2026-12-28,deagg_resequencer,route,-30.7,-7548.9,2.3,0,0,141191,20843.7,"strip at 92.016 um (the width step nearest 64%: 63.92%), east strip 10.224 um; placement repair -9.8 ps against -5.6 ps, 4.6% more global route wire; not taken"
effort_01,2026-12-28,deagg_resequencer,route,-30.2,-9405.1,4.8,0,0,136978,20546.8,"strip synthesized at the highest effort: 109,097 cells, estimate 1 ps short against 155 ps; global route -37.6 ps (TNS -21,169 ps) on the binding's rank registers; not taken"
price_01,2026-12-28,deagg_resequencer,groute,-53.3,-7771.7,,,,,,"repair price of 20 on the global routes of the ci_20 netlist: -53.5 to -53.3 ps against -16.9 ps at the default (-41.7 against -37.6 ps on the netlist of effort_01); the loop reads 40 to 100 ps later on global routes than on the estimate; stopped before detailed routing; not taken"
held_long_01,2026-12-28,deagg_resequencer,route,-180.6,-332386.9,3.5,0,0,138739,20744.9,"trial of the window's wait for held first beats of synchronized users (runs/held_long_01.patch): held_order_synchronized and every R5 draw pass, twelve runs pass; placement -44.4 ps, global route -265.1 ps; not taken"
reseq_signoff_12,2026-12-28,deagg_resequencer,signoff,,,,,0,,,"--only drc,lvs,power,ir on the strip of ci_20 (GDS 1dba0db5e714): DRC 0 on 62 of 306 windows; LVS 7 of 7; power 70.8 mW; IR VDD 0.605%, VSS 0.629% against 0.8%"
top_signoff_08,2026-12-28,deagg_top,signoff,,,,,0,,,"--only drc,lvs,power,ir on the layouts of ci_20 (top GDS 7ab7735426a5): DRC 0 on 347 of 1,734 windows; LVS 7 of 7; power 262.1 mW for the die; IR VDD 2.055%, VSS 1.969% against 2.2%"
held_long_02,2026-12-28,deagg_resequencer,route,0.5,0.0,2.6,0,0,140101,20848.0,"the window's wait for held first beats of synchronized users with its wait cycle mended (case slide_wait_cycle): placement -21.3 ps, global route -6.5 ps, routed +0.5 ps; GDS cdd1bb9a26f6; taken"
ci_21,2026-12-28,deagg_slice,route,10.0,0.0,5.7,0,0,53520,9375.9,"test command on a clean clone of commit 1aa6717: the slice's GDS is that of ci_18 (855d2c61c5e4)"
ci_21,2026-12-28,deagg_resequencer,route,0.5,0.0,2.6,0,0,140101,20848.0,"layout of commit 1aa6717 (GDS cdd1bb9a26f6, as run held_long_02): placed -21.3 ps (listed); 115,524 synthesized cells; utilization 68.27% (listed); longest chain 1,415; SLVT 23.4% on the placement"
ci_21,2026-12-28,deagg_top,route,0.1,0.0,12.2,0,0,48880,7260.8,"layout of commit 1aa6717 (GDS 9d2437497061): worst routed path completion2_ready +0.1 ps; placed +60.9 ps; slack gate passes; equivalence proved at every level"
reseq_signoff_15,2026-12-28,deagg_resequencer,signoff,3.5,,-1.6,,,,,"--only slack,electrical on the strip of ci_21: setup met (+3.5 ps), hold -1.6 ps at FF on one scan link (listed); electrical passes"
top_signoff_11,2026-12-28,deagg_top,signoff,3.0,,11.0,,,,,"--only slack,electrical on the layouts of ci_21: every item met, the strip's minimum period included (+0.5 ps); the row deagg_top:slack removed; electrical passes"
mutants_07,2026-12-28,deagg_top,bench,,,,,,,,"CI run ci_21 (exit 0, 118 minutes beside sign-off runs): mutants slice 27 and 18, re-sequencer 26 and 16 (pass), top 25 and 16 (listed, the same five survivors); coverage slice 100%/100%, re-sequencer 100%/99.47%, top 99.94%/99.43%; bench 15, 15 and 16 items; twelve runs 32.6 s in the top's build; throughput 3.995"
own_checks_07,2026-12-28,deagg_top,check,,,,,,,,"own checks on the build of ci_21: latency 8 cycles, every hop met (worst +34.4 ps); clock_ports passes at every level (port registers within 18.7 ps of their level's mean); xcheck passes (STATUS 0x100); scan_shift passes through 12, 15 and 71 chains; layout_metrics passes (SLVT 5.0%, 23.2%, 7.9%); flat timing -1.3 ps setup on two ready outputs (listed), the release decision +0.4 ps, hold +2.6 ps"
reseq_signoff_16,2026-12-28,deagg_resequencer,signoff,,,,,0,,,"--only drc,lvs,power,ir on the strip of ci_21 (GDS cdd1bb9a26f6): DRC 0 (41,930 stock markers); LVS 7 of 7; power 71.2 mW; IR VDD 0.620%, VSS 0.720% against 0.8%"
reseq_signoff_17,2026-12-28,deagg_resequencer,signoff,,,,,,,,"size, structure, grid, placement, equiv and crossings pass on the strip of ci_21; stopped with the machine short of memory before its timing checks (run again as reseq_signoff_19)"
top_signoff_13,2026-12-28,deagg_top,signoff,,,,,,,,"size, structure, placement, crossings, equiv, grid, rtl, macros, parasitics, corners and routing pass on the layouts of ci_21; the DRC, power and IR run top_signoff_12 was stopped out of memory"
reseq_signoff_19,2026-12-28,deagg_resequencer,signoff,,,,,,,,"macros, parasitics, corners, routing and rtl pass on the strip of ci_21"
top_signoff_14,2026-12-28,deagg_top,signoff,,,,,,,,"--only lvs on the layouts of ci_21: 7 of 7 items pass"
outline_05,2026-12-28,deagg_resequencer,route,1.0,0.0,2.8,0,0,139905,20865.2,"the strip at 92.88 um on the netlist of ci_21: floorplan check 64.15%, the width step nearest 64%; top on it routed +4.8 ps, hold +8.4 ps, final +3.5 ps"
eco_01,2026-12-28,deagg_resequencer,route,0.9,0.0,6.3,0,0,140108,20848.4,"the strip of ci_21 routed again from its global route with the routed repair's hold margin at 6 ps; Vt swaps alone left the scan link at +2.6 ps"
reseq_signoff_20,2026-12-28,deagg_resequencer,signoff,2.6,,5.5,,,,,"--only slack,electrical on the strip of eco_01: every timing item met (hold +5.5 ps at FF, setup +2.6 ps at SS); electrical passes; the row deagg_resequencer:slack fails as stale"
reseq_audit_04,2026-12-28,deagg_resequencer,signoff,,,,,,,,"--only clocks on the strip of ci_21 with sign-off 1.6d: the timing sessions were killed out of memory after 10 minutes beside other runs, no port reached"
wait_cycle_01,2026-12-28,deagg_resequencer,route,0.7,0.0,6.7,0,0,140364,20888.1,"the two-user wait cycle mended: the same-cycle form routed -44.4 ps (not taken); the form with the wait read from registers set a cycle ahead routes +0.7 ps (taken); held_wait_cycle and wait_cycle_inputs pass; 63.85% at the outline's step"
take_order_01,2026-12-28,deagg_resequencer,synth,,,,,,114033,,"a wait of first beats for earlier last beats of their user: multi_beat_sync_copy and copy_after_lane_clash pass, stall seeds 10 and 18 break, synthesis estimate 162 ps short against 117; not taken, not laid out"
top_signoff_15,2026-12-28,deagg_top,signoff,16.6,,4.4,,,,,"--only slack,electrical on a top of the new outline with the netlist before the wait-cycle mend (not delivered): every item met"
reseq_signoff_21,2026-12-28,deagg_resequencer,signoff,,,,,0,,,"--only slack,electrical,drc,lvs,power,ir on the strip of the new outline before the wait-cycle mend (not delivered): DRC 0 and LVS 7 of 7 pass; its timing sessions were killed out of memory beside CI, the rest stopped"
top_signoff_16,2026-12-28,deagg_top,signoff,12.4,,5.6,,,,,"--only slack,electrical on the layouts of ci_23: every item met, the strip's minimum period +0.7 ps; electrical passes"
top_signoff_17,2026-12-28,deagg_top,signoff,,,,,,47287,7048.0,"size, structure, placement, crossings, equiv, grid, rtl, macros, parasitics, corners and routing pass on the layouts of ci_23"
reseq_signoff_24,2026-12-28,deagg_resequencer,signoff,,,,,,,,"size, structure, grid, placement, macros, equiv and crossings pass on the strip of ci_23; parasitics, corners, routing and rtl were killed out of memory beside CI before they ended"
top_signoff_18,2026-12-28,deagg_top,signoff,,,,,,,,"--only drc,lvs,power,ir on the layouts of ci_23: LVS 7 of 7 pass; the run was killed out of memory after 29 minutes, before DRC, power and IR ended"
own_checks_08,2026-12-28,deagg_top,check,,,,,,,,"own checks on the layouts of ci_23: flat timing setup -0.3 ps on egress3_tready only (listed), release decision +0.7 ps, hold +6.7 ps; latency worst +33.0 ps; clock_ports passes (port registers within 15.2 ps of their level's mean); layout_metrics passes (SLVT 5.0%, 23.9%, 6.8%); xcheck passes (STATUS 0x100); scan_shift passes through 12, 15 and 71 chains"
reseq_signoff_27,2026-12-28,deagg_resequencer,signoff,5.0,,4.2,,,,,"--only slack,electrical on the strip of ci_23 (GDS 21bc223afbca): every timing item met (setup +5.0 ps at SS, hold +4.2 ps at FF), the scan link's hold mended by the routed repair's margin; electrical passes; the row deagg_resequencer:slack fails as stale and is removed (runs reseq_signoff_22 and 25 on the same strip were killed out of memory beside CI)"
cov_test_01,2026-12-28,deagg_top,bench,,,,,,,,"--only coverage on the bench with its review and repair cases in processes of their own: 99.94% of lines, 99.43% of branches, 456 s; the same check did not compile within 60 minutes in CI rehearsal ci_23"
reseq_signoff_28,2026-12-28,deagg_resequencer,signoff,,,,,0,,,"--only drc,lvs on the strip of ci_23: DRC 0 beyond the stock markers, LVS 7 of 7 pass"
reseq_signoff_29,2026-12-28,deagg_resequencer,signoff,,,,,,,,"--only power,ir on the strip of ci_23: power 71.97 mW passes; IR fails, VDD 1.106% and VSS 1.163% against 0.8%, worst beside the west edge of the register-file column (listed as deagg_resequencer:ir)"
top_signoff_19,2026-12-28,deagg_top,signoff,,,,,,,,"--only power,ir on the layouts of ci_23: power 262.4 mW (the strip counted as its view states), IR VDD 2.039% and VSS 2.046% against 2.2% pass"
ci_24,2026-12-28,deagg_top,bench,,,,,,,,"CI rehearsal on commit ca912d5 (clean clone, empty HOME), exit 2 in 45 minutes: the re-sequencer's mutants 24 of 30 against 26 (now listed), top mutants 25 of 30 (listed), bench 15, 15 and 16 items pass; layout stream as ci_23; coverage passes at every level in about 12 minutes (slice 100%/100%, re-sequencer 100%/99.47%, top 99.94%/99.43%); slice design, bench 15 of 15 and mutants 27 and 18 pass; twelve runs 35.3 s; throughput 3.995"
ci_23,2026-12-28,deagg_top,route,,,,,0,,,"CI rehearsal on commit 55b8c92 (clean clone, empty HOME): every level to GDS (slice 855d2c61c5e4 unchanged, strip 21bc223afbca, top a654e90821dd), early sign-off and floorplan checks as listed, equivalence exit 0 at every level, slack gate PASS; the coverage builds of the slice and the top did not compile within the sign-off's 60 minutes beside other runs (the bench's main process as one function of 203,214 lines), so the run failed and was stopped"
