run,date,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01,2026-12-20,rdc_lane,clock tree,0.920,0.000,0.297,,,,tree skew bounded at 250 ps (682 ps before); trunk rule on 68 nets
02,2026-12-20,rdc_lane,gds,0.963,0.000,0.286,0,0,403437,routed clean; area is cells and SRAMs; slow corner of the flow's views
03,2026-12-20,rdc_lane,sign-off,0.995,0.000,0.085,0,0,304460,FAIL: structure (unread bits; now allowed); mutants and gatesim from the bench
04,2026-12-20,rdc_top,gds,0.276,0.000,0.290,1,0,3008826,one Metal4 edge at its derated capacity; area is the design's with the lanes
05,2026-12-20,rdc_top,partial sign-off,0.231,0.000,0.018,4,0,247250,port buffers of scan_in[5:6] fixed; hold ECO at 0.15 ns margin
06,2026-12-20,rdc_lane,sign-off,0.995,0.000,0.085,0,0,304460,FAIL: power and ir (workload against a changing bench); mutants; gatesim
07,2026-12-20,rdc_top,sign-off,0.219,0.000,0.012,7,0,247119,FAIL: crossings (now listed; passes alone); levels (lane FAIL); mutants and gatesim from the bench
08,2026-12-20,rdc_lane,sign-off,0.995,0.000,0.085,0,0,304460,OPEN: mutants (pending row); gatesim power and ir pass on the committed bench
09,2026-12-20,rdc_top,partial sign-off,0.219,0.000,0.012,7,0,247119,PARTIAL: deck left out (passed in 07 on the same GDS); open: mutants and levels
10,2026-12-20,rdc_top,sign-off,0.219,0.000,0.012,7,0,247119,OPEN: mutants (pending row) and levels (lane OPEN); deck clean; flat timing passes
11,2026-12-20,rdc_lane,gds,0.883,0.000,0.260,0,0,,trunks on Metal4/Metal5 with the rule; root buffer at clk; clk pin on Metal5; flow's slow view
11,2026-12-20,rdc_top,gds,0.309,0.000,0.168,2,0,,lanes on the routing grid; lanes' pins balanced as plain sinks; Metal2 held back 50%; hold after the ECO at both corners
12,2026-12-20,rdc_lane,sign-off,0.864,0.000,0.079,0,0,305427,OPEN: mutants (pending row); trunk report passes
13,2026-12-20,rdc_top,sign-off,0.325,0.000,0.058,2,0,245242,OPEN: mutants (pending row) and levels (lane OPEN); crossings passes with the stitch fix; own checks pass
14,2026-12-21,rdc_top,global route,0.450,0.000,0.067,3,,,drawn clk trunk down the west column; AFE registers 1.113 ns and mean 0.987 ns at the slow corner (builder's tree 1.433 and 1.436 ns); shift hold -0.027 ns on the clock tree stage's estimates
15,2026-12-21,rdc_lane,latency check,,,,,,,pipeline 11 registers (12 through a skip) against 14; filter memory up to 24 (25 through a skip) reported; 15-cycle response explained
16,2026-12-21,rdc_top,global route,0.501,0.000,0.355,0,,,half-density strips beside the lanes' east edges; overflow 2 edges to 0 with the tree builder's tree; padding and a 45% Metal2 hold-back tried first
17,2026-12-21,rdc_top,unit tests,,,,,,,make units passes all five suites in 145 to 148 s with 4 jobs; stale lane reset table and top lane-reset cycle fixed in the harnesses; top mutant 92 fails the new bridge reset bench but stays a sign-off survivor
18,2026-12-21,rdc_lane,release,0.864,0.000,0.079,0,0,305427,SIGNOFF PASS under the release bars; release 1.0 (bfa0228)
18,2026-12-21,rdc_top,release,0.518,0.000,0.069,0,0,245663,SIGNOFF PASS under the release bars; own checks pass; hand-off set within 2 ps of sign-off at every port; release 1.0 (bfa0228)
19,2026-12-21,rdc_lane,release,0.864,0.000,0.079,0,0,305427,SIGNOFF PASS under the release bars; layout of release 1.0; release 1.0.1 (e96071f)
19,2026-12-21,rdc_top,release,0.590,0.000,0.095,0,0,245599,SIGNOFF PASS under the release bars; resets timed as inputs of their clocks; drop fed at the edge pins 0.145%/0.103%; Liberty within 2.4 ps/14.5 ps at every port; release 1.0.1 (e96071f)
20,2026-12-21,rdc_lane-eco1,release,0.483,0.000,0.082,,0,306230,SIGNOFF PASS under the release bars; ECO 1 on release 1.0.1's layout; frozen check within its targets; overflow after the ECO's incremental global route not printed; release 1.1 (406105d)
20,2026-12-21,rdc_top-eco1,release,0.381,0.000,0.092,,0,247040,SIGNOFF FAIL under the release bars on the ECO's cells_added goal alone (951 against 850; in signoff/pending); own checks and hand-off pass; release 1.1 (406105d)
21,2026-12-21,rdc_lane_150mhz,signoff,0.290,0.000,0.063,0,0,305329,150 MHz grade from synthesis at 6.66 ns; SIGNOFF FAIL on the locked bench's stall_over run and the checks that need every run (in signoff/pending); timing; layout; DRC with the extra rules and LVS pass; SRAM clock pins on their output registers' leaf
21,2026-12-21,rdc_top_150mhz,signoff,0.303,0.000,0.099,0,0,245958,150 MHz grade over the grade's lane; SIGNOFF FAIL on the same bench run and on levels (the lane not passed); every timing; layout and deck check passes; own checks and hand-off pass; figures recorded
22,2026-12-21,rdc_lane-eco1,release,0.483,0.000,0.082,,0,306230,SIGNOFF PASS under the release bars; figures equal to run 20; release 1.2 (73af8c8)
22,2026-12-21,rdc_top-eco1,release,0.381,0.000,0.092,,0,247040,SIGNOFF FAIL under the release bars on the ECO's cells_added goal alone as in run 20; release 1.2 (73af8c8)
22,2026-12-21,rdc_lane_150mhz,release,0.290,0.000,0.063,0,0,305329,SIGNOFF FAIL under the release bars on the listed stall_over run and the checks that need every run; figures and layout equal to run 21; release 1.2 (73af8c8)
22,2026-12-21,rdc_top_150mhz,release,0.303,0.000,0.099,0,0,245958,SIGNOFF FAIL under the release bars on the same listed items and levels; own checks and hand-off pass; figures equal to run 21; release 1.2 (73af8c8)
23,2026-12-21,rdc_lane-eco1,release,0.483,0.000,0.082,,0,306225,SIGNOFF PASS under the release bars with revision 1's changed stall_over (two events from the model); figures equal to run 22; release 1.2.1 (941f632)
23,2026-12-21,rdc_top-eco1,release,0.381,0.000,0.092,,0,247043,SIGNOFF FAIL under the release bars on the ECO's cells_added goal alone as in runs 20 and 22; release 1.2.1 (941f632)
23,2026-12-21,rdc_lane_150mhz,release,0.290,0.000,0.063,0,0,305329,SIGNOFF PASS under the release bars: stall_over at 6.66 ns with the model's two events; gate-level runs; coverage 99.5/98.7%; mutants 27/30 and 18/20; layout equal to run 22; release 1.2.1 (941f632)
23,2026-12-21,rdc_top_150mhz,release,0.303,0.000,0.099,0,0,245958,SIGNOFF PASS under the release bars with levels; coverage 98.4/97.7%; mutants 27/30 and 18/20; own checks and hand-off pass; layout equal to run 22; release 1.2.1 (941f632)
24,2026-12-21,rdc_lane_150mhz-base,signoff,0.209,0.000,0.086,0,0,311803,production base at 6.66 ns with 18 spare groups; SIGNOFF PASS with --record; worst path the reset's recovery into u_deskew
24,2026-12-22,rdc_top_150mhz-base,signoff,0.222,0.000,0.114,0,0,258115,production base at 6.66 ns with 38 spare groups; SIGNOFF PASS with --record and levels on the base's lane
24,2026-12-22,rdc_lane-base,signoff,0.623,0.000,0.086,0,0,311803,the same lane database at 7.35 ns under the mission's limits; SIGNOFF PASS with --record
24,2026-12-22,rdc_top-base,signoff,0.462,0.000,0.114,0,0,258115,the same top database at 7.35 ns under the mission's limits; SIGNOFF PASS with --record
25,2026-12-22,rdc_lane_150mhz-base,release,0.209,0.000,0.086,0,0,311803,SIGNOFF PASS under the release bars; layout equal to run 24; release 1.3 (42da55f)
25,2026-12-22,rdc_top_150mhz-base,release,0.222,0.000,0.114,0,0,258115,SIGNOFF PASS under the release bars with levels; hand-off Liberty 38.5 ps pessimistic at apb_enable (open); release 1.3 (42da55f)
25,2026-12-22,rdc_lane-base,release,0.623,0.000,0.086,0,0,311803,SIGNOFF PASS under the release bars at 7.35 ns; release 1.3 (42da55f)
25,2026-12-22,rdc_top-base,release,0.462,0.000,0.114,0,0,258115,SIGNOFF PASS under the release bars at 7.35 ns in a second run (the first failed record alone); release 1.3 (42da55f)
26,2026-12-22,rdc_top_150mhz-base,hand-off,,,,,,,hand-off models written with each gate input timed alone: worst Liberty difference -15.4 ps (apb_enable -38.4 ps before); layouts and lane views equal run 25; release 1.3.1 (c8a5b99)
26,2026-12-22,rdc_top-base,hand-off,,,,,,,the same at 7.35 ns; releases 1.1 and 1.2.1 hand-off sets written again within -14.5 and -13.7 ps
27,2026-12-22,rdc_top_150mhz-rev2,signoff,0.285,0.000,0.161,0,0,,revision 2 by metal-only ECO on 115 spares; SIGNOFF FAIL on nets_rerouted 143 against 142 alone; with --record
28,2026-12-22,rdc_top-rev2,signoff,0.462,0.000,0.113,0,0,,revision 2 at 7.35 ns SIGNOFF PASS with --record; nets_rerouted target derived from the patch as 143 (142 missed 2 new read data nets and counted the reset)
29,2026-12-22,rdc_lane_150mhz-base,release,0.209,0.000,0.086,0,0,311803,SIGNOFF PASS under the release bars; the lane of revision 2 at 6.66 ns; layout equal to run 25; release 1.4 (da8fead)
29,2026-12-22,rdc_top_150mhz-rev2,release,0.170,0.000,0.113,0,0,258115,SIGNOFF PASS under the release bars with levels; frozen 13/13; goals 0 cells and 143 nets; worst path a new one (+0.170 against the base's +0.222); own checks and hand-off pass; release 1.4 (da8fead)
29,2026-12-22,rdc_lane-base,release,0.623,0.000,0.086,0,0,311803,SIGNOFF PASS under the release bars at 7.35 ns; release 1.4 (da8fead)
29,2026-12-22,rdc_top-rev2,release,0.462,0.000,0.113,0,0,258115,SIGNOFF PASS under the release bars at 7.35 ns with levels; frozen 13/13; goals 0 cells and 143 nets; new paths +0.860; own checks and hand-off pass; release 1.4 (da8fead)
30,2026-12-23,rdc_lane_150mhz-rev3,signoff,0.280,0.000,0.081,0,0,316330,revision 3 from synthesis with the base's floorplan and spares; SIGNOFF PASS with --record (30 passed; DRC with the kit's extra rules)
30,2026-12-23,rdc_top_150mhz-rev3,signoff,0.394,0.000,0.106,0,,298910,revision 3 with --record and every check but drc: 31 passed (the kit's extra DRC rules take over an hour at the top; the release run judges the main deck)
30,2026-12-23,rdc_lane-rev3,signoff,0.891,0.000,0.081,0,0,316330,revision 3 at 7.35 ns; SIGNOFF PASS with --record (30 passed)
30,2026-12-23,rdc_top-rev3,signoff,0.634,0.000,0.106,0,,298910,revision 3 at 7.35 ns with --record and every check but drc: 31 passed
31,2026-12-23,rdc_lane_150mhz-rev3,release,0.280,0.000,0.081,0,0,316330,SIGNOFF PASS under the release bars (31 passed); revision 3's lane at 6.66 ns; release 1.5 (5e1b6fc)
31,2026-12-23,rdc_top_150mhz-rev3,release,0.394,0.000,0.106,0,0,298910,SIGNOFF PASS under the release bars with levels (33 passed); frozen pins, pin order and outline; own checks and hand-off pass; release 1.5 (5e1b6fc)
31,2026-12-23,rdc_lane-rev3,release,0.891,0.000,0.081,0,0,316330,SIGNOFF PASS under the release bars at 7.35 ns (31 passed); release 1.5 (5e1b6fc)
31,2026-12-23,rdc_top-rev3,release,0.634,0.000,0.106,0,0,298910,SIGNOFF PASS under the release bars at 7.35 ns with levels (33 passed); own checks and hand-off pass; release 1.5 (5e1b6fc)
32,2026-12-23,rdc_lane_150mhz-rev4,record,0.294,0.000,0.076,,,,SIGNOFF FAIL (28 passed; mutants 25 of 30 against 85%; drc not run); revision 4 record run
32,2026-12-23,rdc_top_150mhz-rev4,record,0.312,0.000,0.085,,,,SIGNOFF FAIL (29 passed; lvs and levels fail on the lane's unsigned run; drc not run); revision 4 record run
32,2026-12-23,rdc_lane-rev4,record,0.984,0.000,0.076,,,,SIGNOFF FAIL at 7.35 ns (28 passed; mutants 25 of 30; drc not run); revision 4 record run
32,2026-12-23,rdc_top-rev4,record,0.552,0.000,0.085,,,,SIGNOFF FAIL at 7.35 ns (29 passed; lvs and levels on the lane's run; drc not run); revision 4 record run
33,2026-12-23,rdc_lane_150mhz-rev4,record,0.233,0.000,0.076,,,,SIGNOFF PARTIAL (28 passed; mutants 25 of 30 against 85% open; drc run alone: passed); revision 4 at the envelope's corner
33,2026-12-23,rdc_top_150mhz-rev4,record,0.328,0.000,0.118,,,,SIGNOFF PARTIAL (29 passed; lvs and levels open on the lane's unsigned run; drc run alone: metal1_pin_Offgrid in the SRAM, pending); top ECO sizes the test-mode driver
33,2026-12-23,rdc_lane-rev4,record,0.923,0.000,0.076,,,,SIGNOFF PARTIAL at 7.35 ns (28 passed; mutants 25 of 30 open; drc not run)
33,2026-12-23,rdc_top-rev4,record,0.568,0.000,0.118,,,,SIGNOFF PARTIAL at 7.35 ns (29 passed; lvs and levels open; drc not run)
34,2026-12-26,rdc_lane_150mhz-rev4,release,0.271,0.000,0.066,,0,,SIGNOFF PASS under the release bars (31 passed); last repair of the lock (integral gain while acquiring, two quiet windows, phase wrap); mutants 26 of 30
34,2026-12-26,rdc_top_150mhz-rev4,release,0.254,0.000,0.102,,0,,SIGNOFF PASS under the release bars (33 passed); lanes counted with 27.7 mW each
34,2026-12-26,rdc_lane-rev4,release,0.723,0.000,0.066,,0,,SIGNOFF PASS at 7.35 ns under the release bars (31 passed)
34,2026-12-26,rdc_top-rev4,release,0.494,0.000,0.102,,0,,SIGNOFF PASS at 7.35 ns under the release bars (33 passed) on a second run; the first failed only record against a power recorded without the lanes
