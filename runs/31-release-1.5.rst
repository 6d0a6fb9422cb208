Release 1.5, revision 3
=======================

Run 31 is the release run of release 1.5: revision 3 (sectors kept in line after a lost or early mark, the merge
back in step after a formatter stall of any length, lock within the envelope through a hang-up detector, the
slicer's error from its decision's ``LEVEL``; ``REVISION`` reading 3), both levels closed from synthesis with the
production base's floorplan, stages and spare cells, signed off at 6.66 ns under the grade's limits and at 7.35 ns
under the mission's. A clean clone of ``318416a`` with an empty build folder ran ``make`` (13 min 53 s, exit 0);
``5e1b6fc``, which adds run 30's record rows and changes nothing else, was then pulled into it, and
``make signoff SIGNOFF_FLAGS=--release`` ran on ``5e1b6fc`` (41 min 50 s, exit 0). A CI run on a second clean clone
went on beside it. The final DEF and synthesized netlist of both levels and the lane's slow Liberty equal those of
the development build of run 30 byte for byte. Excerpts are in ``runs/31/``.

Verdicts
--------

===================== ============ ====================================================== ===============
configuration         verdict      passed, not applicable                                 figures
===================== ============ ====================================================== ===============
rdc_lane_150mhz-rev3  SIGNOFF PASS 31 passed; rebuilt, levels, faults N/A                 as run 30
rdc_top_150mhz-rev3   SIGNOFF PASS 33 passed; faults N/A; levels on the 6.66 ns lane run   as run 30
rdc_lane-rev3         SIGNOFF PASS 31 passed; rebuilt, levels, faults N/A                 as run 30
rdc_top-rev3          SIGNOFF PASS 33 passed; faults N/A; levels on the 7.35 ns lane run   as run 30
===================== ============ ====================================================== ===============

Under ``--release`` the DRC ran the 590-rule main deck and left out the kit's extra rules and the density check,
as it does for a release of over 10,000 cells. The lanes passed the extra rules in run 30.

================================= ================== ================== ================== ==================
figure                            lane, 6.66 ns      top, 6.66 ns       lane, 7.35 ns      top, 7.35 ns
================================= ================== ================== ================== ==================
setup, slow corner                +0.280 ns          +0.394 ns          +0.891 ns          +0.634 ns
worst setup path                  canceller to       AFE gain launch    reset recovery     AFE gain launch
                                  branch metric      (output)           into the ACS       (output)
hold, fast corner                 +0.081 ns          +0.106 ns          +0.081 ns          +0.106 ns
power, workload, typical          27.4 mW            131.0 mW           25.0 mW            119.4 mW
static drop, worst rail           0.060%             0.142%             0.055%             0.129%
coverage, lines / branches        99.5% / 98.8%      97.7% / 97.1%      99.5% / 98.8%      98.0% / 97.3%
mutants, all / control            27/30, 19/20       26/30, 17/20       27/30, 19/20       26/30, 17/20
throughput, workload              600.6 Mb/s         600.6 Mb/s         544.2 Mb/s         544.2 Mb/s
cells, synthesized                17,794             11,516             17,794             11,516
================================= ================== ================== ================== ==================

Surviving mutants: lane 6, 8, 13 and 98 (the same mutations as the base's 6, 8, 12 and 96); top 1, 9 (11 at 7.35
ns), 12 and 17, and control 92 and 99. Each but 92 is killed by a unit case on revision 3's tree
(``rev3-mutant-answers``: 11 of 11), and 92 stays the bridge mutant that its formal proof settles.

Own checks and hand-off
-----------------------

All passed at both clocks (``runs/31/own-checks.txt``): trunks (92 and 122 nets, none failing), scan shift through
every chain, the four-state reset on the RTL, synthesized and final netlists, the loop and link counts (11 registers,
12 through a skip, link 3), the strict antenna deck (no marker), the spare check on the placed and final DEF of both
levels (lane 18 groups, 324 cells; top 38 groups, 668 cells) and its five bad inputs, current density (worst share
0.271 and 0.331 at 6.66 ns, 0.247 and 0.300 at 7.35 ns), flat timing (func slow WNS +0.279 and +0.969 ns, fast hold
+0.081 ns), port register latency (top port registers within 0.167 ns of their mean, AFE registers' latest clock
1.151 ns against 1.310 ns at 6.66 ns). The hand-off sets of both clocks (``build/rev3/handoff_150mhz/``,
``build/rev3/handoff_136mhz/``): 30 views each, every port equal to the reference session, the top's Liberty at most
1.9 ps optimistic and 13.1 ps pessimistic, and the bad Liberty refused.

Extra DRC rules and what was not run
------------------------------------

The kit's extra DRC rules ran by themselves on the 6.66 ns top after the release run
(``signoff run signoff/rdc_top_150mhz_rev3.toml --only drc``, on the development build, whose DEF equals the
release build's): 862 rules, 0 violations, 1,224 s, with the lanes as black boxes (``runs/31/drc-extra-rules-top-rev3.txt``).
The 7.35 ns top is the same layout. The lanes passed the extra rules in run 30 with the kit's SRAM as a black box,
so no run of revision 3 looked inside the SRAM, where run 29 found ``metal1_pin_Offgrid`` on the kit's own pin box.

Not run: the density check at either level, and the ``gains`` grid of the design plan on revision 3's model.

CI on a clean clone of ``e06290d`` (the record and README of this run over ``edc0260``, which mends the rules put
back of ``rev3-bad`` and takes ECO 1's and revision 2's layout changes out of ``make`` and CI) with an empty home
folder: 31 steps, all passed, 11 min 26 s, beside the DRC run; on ``6c9ff60``, whose unit cases name their
constants anew: 31 steps, all passed, 10 min 14 s. An earlier CI run on ``5e1b6fc`` beside the release
run passed 31 of 32 steps; ``rev3-ci`` failed there on its own list of rules put back, whose messages held the
list's field separator.
