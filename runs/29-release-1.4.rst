Release 1.4, revision 2 on the production base
==============================================

Run 29 is the release run of release 1.4: revision 2 (overflow events counted at most once per lane and sector,
``REVISION`` reading 2), made by a metal-only change on the base's routed top, signed off at 6.66 ns under the
grade's limits and at 7.35 ns under the mission's, over the base's lane. A clean clone of the project at
``da8fead`` with an empty build folder ran ``make`` (7 min 33 s, exit 0) and then
``make signoff SIGNOFF_FLAGS=--release`` (37 min 3 s, exit 0), with no ``--record`` run beside it. Every record row
that the release runs compare was committed before (``runs/signoff.csv``, runs 25, 27 and 28). Excerpts of every
report named here are in ``runs/29/``.

Before the run, two faults of the project's own make rules, found in run 28, were fixed (``11c43ae``):

- the port register latency read each level from one folder, ``build/rev2/``, which holds no lane, since revision 2's
  lane is the base's; it now reads each level from its own folder;
- the hand-off refused sign-off's parasitics of the top, because sign-off writes the spliced top's DEF from its
  database and lists the nets in another order than the ECO's DEF; it now takes a DEF that holds the same
  statements in another order (``checks/def_same.py``: statements outside sections in order, each section's
  entries and each net's routed paths as sets). Its bad case, in ``rev2-checks-bad``, takes a copy with every net
  and path reordered as the same and refuses that copy with one point of ``rev2_cut8`` moved by 10 units.

The picture of revision 2's top with its spares used marked (``doc/images/rdc_top_rev2_spares.png``) is written by
``make rev2-pictures`` at the end of ``make signoff``; the release clone's copy equals the committed one.

Rebuild
-------

The release build's final DEF and netlist of every level (releases 1.0.1, 1.1, 1.2.1, the base and revision 2) and
every lane's LEF and Liberty equal those of a second build made on this machine from ``e1ec0a4`` byte for byte
(``make build-compare``, 32 files, and revision 2's DEF, netlist and database). Run 25's build is not on this machine,
so no comparison with release 1.3's own build was made. ``make build-sums`` wrote the sums of the release build's 34
views into ``runs/build-views.sha256``; ``make build-sums-check`` holds a build against them (the second build
passes) and refuses a list with one sum changed (``build-sums-check-bad``).

Verdicts
--------

=========================== ============ =================================================== ====================
configuration               verdict      passed, not applicable                              longest check
=========================== ============ =================================================== ====================
``rdc_lane_150mhz-base``    SIGNOFF PASS 31 passed; rebuilt, levels, faults N/A              DRC, 364 s
``rdc_top_150mhz-rev2``     SIGNOFF PASS 33 passed; faults N/A                               DRC, 558 s
``rdc_lane-base``           SIGNOFF PASS 31 passed; rebuilt, levels, faults N/A              DRC, 294 s
``rdc_top-rev2``            SIGNOFF PASS 33 passed; faults N/A                               DRC, 446 s
=========================== ============ =================================================== ====================

All four ran with ``--release`` (report ``release: true``, nothing on the pending list). Each top's ``levels`` read
the lane run of its own clock in the same build. ``frozen`` passed 13 of 13 at both tops: ``base_layers``, the clock
tree, pins, pin order and outline, and Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, each
with 0 changes against the base's routed top. ``goals``: 0 cells added, removed, resized or moved, 143 nets
rerouted (at most 143).

Under ``--release`` the sign-off runs its main DRC deck (590 rules) and leaves out the kit's extra rules for a
design of over 10,000 cells, and it does not check density, at all four configurations (its notes). The extra
rules passed on the same revision 2 layout in run 27 (6.66 ns, 2,614 s) and run 28 (7.35 ns, 2,695 s): this build's
final DEF, netlist and database equal those runs' byte for byte, and its GDS differs only in time stamps. The
project's strict antenna deck ran on this build's GDS (below).

After the release run, ``signoff run signoff/rdc_top_rev2.toml --only drc`` (not a release run, so with the kit's
extra rules; sign-off 1.6d as installed on this machine) ran for 4,575 s and failed one rule, ``metal1_pin_Offgrid``,
with 4,096 markers (``runs/29/drc-extra-rules-top-rev2.txt``), all between x = 882 and 1,296 um, inside the lanes.
Every marked shape is a Metal1 pin box of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, drawn from x = 1 nm in the
kit's own GDS of ``RM_IHPSG13_1P_256x32_c2_bm_bist``, and found the same in the base lane's GDS; at the lane level the
sign-off treats that SRAM as a black box. Revision 2 changes no shape there (the top's Metal1 pin layer equals the
base's), so the base's top would give the same markers; that was reasoned from the GDS, not run. Runs 27 and 28 did
not report the rule; whether the sign-off command installed then checked it is not in their records. The item is
listed as open, not waived.

Key figures, sign-off's own:

======================================= ================ ================ ================ ================
figure                                  lane, 6.66 ns    top, 6.66 ns     lane, 7.35 ns    top, 7.35 ns
======================================= ================ ================ ================ ================
setup slack, slow corner (ns)           +0.209           +0.170           +0.623           +0.462
hold slack, fast corner (ns)            +0.086           +0.113           +0.086           +0.113
throughput, workload run (Mb/s)         600.6            600.6            544.2            544.2
power, workload, typical (mW)           27.3             128.8            24.9             117.4
static drop, worst rail                 0.073%           0.200%           0.067%           0.182%
coverage, lines and branches            99.5%, 98.7%     98.4%, 97.7%     99.5%, 98.7%     98.7%, 97.9%
mutants caught, all and control         27/30, 18/20     27/30, 18/20     27/30, 17/20     27/30, 18/20
cells synthesized                       17,516           9,333            17,516           9,333
cells placed (spares included)          20,274           14,211           20,274           14,211
======================================= ================ ================ ================ ================

Timing against the base
-----------------------

Worst path of each kind at each corner (``make worst-paths`` on this run; the base's from ``parasitics`` and
``slack`` groups run alone on the base's top of the same build with the same sign-off version,
``runs/29/base-top-worst-paths.txt``), ns:

================================ ====================== ====================== ====================== ======================
mode, corner, check              base, 6.66 ns          revision 2, 6.66 ns    base, 7.35 ns          revision 2, 7.35 ns
================================ ====================== ====================== ====================== ======================
func, slow, setup                +0.222 AFE output      +0.170 new path        +0.462 AFE output      +0.462 AFE output
func, slow, hold                 +0.470                 +0.470                 +0.470                 +0.470
func, typical, setup             +0.942                 +0.942                 +1.182                 +1.182
func, typical, hold              +0.281                 +0.281                 +0.281                 +0.281
func, fast, setup                +1.305                 +1.305                 +1.545                 +1.545
func, fast, hold                 +0.146                 +0.146                 +0.146                 +0.146
shift, slow, recovery            +17.786                +17.783                +17.786                +17.783
shift, slow, hold                +0.359 lane ``rst_n``  +0.363                 +0.359                 +0.363
shift, typical, hold             +0.218                 +0.218                 +0.218                 +0.218
shift, fast, hold                +0.114 AFE output      +0.113                 +0.114                 +0.113
================================ ====================== ====================== ====================== ======================

At 6.66 ns the top's worst path is now a new one: ``u_skew.queue_count[1]`` through ``spare_g30_buf_4``,
``spare_g23_inv_1_a``, ``spare_g19_buf_4``, ``spare_g27_o21ai_1``, ``spare_g27_mux2_1`` and two more spares into the
counted-event flop ``spare_g29_sdfrbp_1_a``: 5.848 ns of data. The five stages from ``rebuffer1926`` to
``spare_g27_o21ai_1`` take 3.71 ns (0.50 to 0.99 ns each) on nets of 0.04 to 0.26 pF that run between groups g30,
g23, g19 and g27. At 7.35 ns the AFE output stays the worst path. The shift mode's reset paths moved by up to 5 ps
(the reset to ``u_lane2/rst_n``, +4 ps of data), and the AFE output hold by 0.3 ps; the cause was not traced.

New paths
---------

``make -f checks/rev2_checks.mk REV2_CLOCK=... rev2-new-paths`` (``0144e1e``) times the paths through the 84 new nets
and the 59 rerouted ones with the ECO's timing script and sign-off's parasitics of the top. It ran on the
parasitics of the same build's ``parasitics`` group, whose files differ from this run's only in their date line
(``runs/29/new-paths.txt``):

=============== =============================== =============================== ===============================
clock, corner   new nets, setup / hold          rerouted nets, setup / hold     ECO's own extraction (run 27)
=============== =============================== =============================== ===============================
6.66 ns, slow   +0.170 / +1.079                 +0.170 / +0.498                 +0.498 / +1.057
6.66 ns, fast   +4.026 / +0.377                 +4.026 / +0.170                 +4.139 / +0.389
7.35 ns, slow   +0.860 / +1.079                 +0.860 / +0.498                 +1.188 / +1.057
7.35 ns, fast   +4.716 / +0.377                 +4.716 / +0.170                 +4.829 / +0.389
=============== =============================== =============================== ===============================

No slew, capacitance or fanout fault. The ECO's own extraction, on which its four attempts were judged, gave the
new paths 328 ps more setup slack at the slow corner than sign-off's. The nets on the worst path carry the same
capacitance in both (within 4%), but sign-off's resistance is 2.6 to 3.8 times the ECO's on those Metal1 to Metal3
nets (``rev2_buffered11``: 2,132 against 656 ohm; ``net1926``: 1,255 against 328 ohm), and its capacitance unit at the
slow corner is 1.12 pF. The top still meets setup with +0.170 ns at 6.66 ns.

Own checks
----------

On the layout (``make rev2-checks-on-layout``, beside the sign-off runs; ``runs/29/checks-on-layout.txt``): trunks at
both levels (120 lane and 110 top trunk nets, none failing), loop and link counts (decision link 3 registers, timing
loop 11), the strict antenna deck on the ECO'd GDS (31 rules, no marker), the spare check (115 spares used in 14
groups, 479 left, every group's spares left listed; worst spacing 184.9 um), the rerouted-net target (143 derived,
both configurations carry it), scan shift through every chain (lane 289 flops, top 1,437 or 1,438 and 161, the 12
used flops in chain 4), the four-state reset simulation on the RTL, the synthesized and the ECO'd netlists, and the
proof against the base's final netlist (exit 0, 30 register bits cut: ``overflow_count[15:0]``, ``bus_rdata[1:0]``
and the 12 used spare flops). Every bad input was refused: a used spare's input back on its tie net, the old target
of 142, a spare flop the netlist lacks in the scan list, the scan and reset bad cases, the reordered and moved DEF
copies, the uncut proof (refused at the 18 changed register bits), ``ERR`` fed from counted events (refused at
``err[3:0]`` alone), three bad DEFs and a GDS with a Metal4 shape added.

On the sign-off runs at both clocks (``runs/29/checks-on-signoff-and-handoff.txt``):

=================================== ======================================= =======================================
check                               6.66 ns                                 7.35 ns
=================================== ======================================= =======================================
current density, worst share        0.212 lane / 0.272 top                  0.193 lane / 0.246 top
flat timing, func slow setup        +0.170 ns                               +0.860 ns
flat timing, func / shift fast hold +0.088 / +0.088 ns                      +0.088 / +0.088 ns
port latency, lane, slow            farthest -0.071 ns from the mean        the same
port latency, top, slow             clk -0.158 ns, pclk -0.039 ns; AFE      the same; AFE limit 1.55 ns
                                    latest 1.155 ns (limit 1.310 ns)
=================================== ======================================= =======================================

Flat timing judges register paths across the levels; its setup at 7.35 ns is the new path's +0.860 ns, since the
top's worst there is a port path.

Hand-off sets
-------------

``make rev2-handoff`` wrote ``build/rev2/handoff_150mhz/`` and ``build/rev2/handoff_136mhz/``. At each clock
sign-off's DEF of the top held the same 1,368 statements outside sections and 243,874 entries as the ECO's
(``def_same: SAME``) and the lane's equalled the base's byte for byte. Views: 30 present and in form. The set read
alone agreed with the reference session to the picosecond at every port in both modes and at every corner; the
top's own Liberty was within bounds at every port (at most 2.7 ps optimistic, 15.4 ps pessimistic at
``scan_out[2]``, setup, slow); the bad Liberty (``rst_n`` 0.2 ns short) was refused at both clocks
(``runs/29/handoff-150mhz.txt``, ``runs/29/handoff-136mhz.txt``).

Function
--------

On the release clone after the run (``runs/29/function.txt``): the model's cases made again from the model alone
(``rev2-model-cases``, 65 s, exit 0): ``stall_over`` counts one event where revision 1 counted two (events at core
cycles 24,975 and 25,071, the first counted). The faulty rules at 6.66 and 7.35 ns (``rev2-faults``, 301 s, exit 0):
the unchanged design passes at both; flags never cleared is killed by ``queued_second`` and ``two_sectors``, a flag
moved without the load cycle's event by ``load_cycle``, the sector taken in the event's cycle by ``last_word``,
counting once per stall by ``count_clear``, ``err_clear`` and ``last_word``, ``ERR`` fed from the counted events and
revision 1's ``count_once`` by ``err_clear`` at ``ERR``, and revision 1's ``word_late`` by five cases.

Mutants: each top's sign-off leaves 5 survivors (6.66 ns: 1, 10, 15, 92, 98; 7.35 ns: 1, 8, 15, 92, 98, where 10 and
8 are the same mutation of the APB slave's request condition), revision 1's. ``make -f eco/rev2/rev2.mk
rev2-mutant-answers`` (``ab79099``) writes each of revision 1's and the base lane's survivors into a copy of the
revision 2 tree: 10 of 10 fail their unit case and the 6 cases pass on the unchanged tree. Mutant 92 is settled by
its proof (``make mutant92-proof``, in CI). A first call of the answers' script by hand, without the project's
simulator setting, failed to build the front harness; it was run again as the make target runs it.

Not run or not closed
---------------------

- The kit's extra DRC rules and density were not run in the release run (above). Run by themselves on revision 2's
  top afterwards, the extra rules fail ``metal1_pin_Offgrid`` on the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` inside
  the lanes (4,096 markers), which every release with the base's lane shares; open. Density was not checked.
- The hand-off sets were checked against sign-off at both clocks; no chip-level integration of revision 2's set
  was run.
- The shift mode's 4 to 5 ps moves on the reset paths were not traced to their nets.
