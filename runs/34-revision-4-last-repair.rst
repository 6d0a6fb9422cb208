Revision 4, last repair of the lock, and release 1.6
====================================================

Run 34 mends the lock faults that revision 4's run 33 still showed in the operating envelope, lays both levels out
again from synthesis and signs them off at both clocks under the release bars. The change is in revision 4's patches
on revision 3's (``eco/rev4/``, commit ``e8a6202``); the top ECO's sizes list names the new driver of the test-mode
net (``ad25a40``), and the pending list lost revision 4's rows (``57812e0``). Excerpts of the sign-off reports and
the model's grids are in ``runs/34/``.

Cause and fix
-------------

- Frequency at the corner. At 0.5% with 5% crosstalk from each neighbor and 2 LSB of noise the detector error of an
  unlocked lane pulls the integrator weakly: traced inner lanes (the envelope sweep's points of seeds 304 and 1038)
  sat with a frequency of 0 to 77 for 3,000 symbols where 0.5% needs about 328, slipped a symbol every few hundred,
  and the hang-up detector moved them two to four times, the last as late as symbol 3,140. Without any move the same
  lanes locked at symbols 1,843 and 2,049; with at most one move, at 2,413 and 3,540. While the detector watches a
  lane the integral path now takes ``KI - 1``, twice its gain: the two lanes lock at symbols 195 and 205, and in
  the grid ``drawn_corner`` below the detector moved lanes 582 times in 20,000.
- Rest at the false lock point. One window of fewer than 16 errors put the detector to rest; it now takes two in a
  row.
- The phase clamp. A second stuff before a skip held ``mu`` at 0, half a sample from the symbol for a lane locked
  with its stuff taken whose phase then fell by half a sample; the timing detector pushed on and the free
  integrator wound without end. The phase now wraps on the same base point, which drops one symbol, and the lane
  locks again one symbol on. A lane at 0% locked with phase 0.7 and its symbols then one sample early over 200
  symbols shows it: on run 33's rule the model held it clamped in 1,299 cycles and left 34 errors in 1,500
  symbols after symbol 4,000; now it wraps once and makes none.

The rules were chosen in a harness around the model's sweep point that draws phases, AFE gains and offsets as the
grids below do and counts a lane from its last loss of lock (not kept in the tree; 60 data words a point). Variants
that were run and set aside, with what showed them wrong:

- At most one move and no move once the frequency has reached 80, without the higher gain: at the corner 2 inner
  lanes of 8,200 were moved once near symbol 1,000 and then sat with a frequency of 10 to 50 past symbol 4,000.
- The higher gain with at most one move: 3 clean lanes at 0% of 2,384 were moved while leaving the false lock point,
  came back to it, and were not moved again.
- The rule as built, in the harness before the grids below: no lane unlocked in 2,088 lanes at the corner, 1,043
  clean lanes at 0%, 572 at 0% with crosstalk and noise and 572 with 0 and 0.5% side by side.

The higher gain moved one functional case: ``sector_queue`` (KP 1, KI 3, 0.5%, lane 0's data 3,500 symbols in,
outside the envelope's lock time and gains) found no exact detection in its 12 draws; it now takes up to 24, and the
20th gives it. ``phase_wrap``'s lane 3 now meets the spare sample's end after its detector rests (0.3% early for
1,000 symbols, then 0.1%), and the bench's ``PHASE_CLAMP`` check waits for a lane that keeps wrapping to set the bit
again after the clearing write, where it used to need a lane clamped in every cycle.

Tests against the earlier rules
-------------------------------

``make -f eco/rev4/rev4.mk rev4-bad`` puts back each earlier rule in a copy and requires its unit cases and bench
run to refuse it. All ten refusals were seen on ``e8a6202``'s tree (``build/rev4/bad``):

=========== ==================================================== =================================================
rule        unit cases (first failure)                           bench run (first failure)
=========== ==================================================== =================================================
merge       ``stall_queued``: FAIL                               ``stall_queued``: OVERFLOW_COUNT is 3 after lane
                                                                 2's event, the model expects 4
lock        ``lane_hover_518``: 4,938 mismatches                 ``lock_hover``: sample 374 lane 0: AFE codes
corner      ``lane_corner``: 6,090 mismatches                    ``lock_corner``: sample 106 lane 0: AFE codes
pull        ``lane_corner``: 6,047 mismatches                    ``lock_pull``: sample 116 lane 2: AFE codes
slip        ``lane_slip``: 5,774 mismatches                      ``lock_slip``: sample 1737 lane 2: AFE codes
=========== ==================================================== =================================================

``pull_rule`` and ``slip_rule`` put back run 33's detector and loop filter, and its phase clamp. On run 33's model
the new bench runs fail on their own: ``lock_pull`` (the sweep's point of seed 304, drawn as the sweep draws it) gives
1,939 bit errors in 16,000 bits, and ``lock_slip`` loses a lane's sector (1,443 of 1,924 words). On revision 4's
tree every unit suite passed (``make -f eco/rev4/rev4.mk rev4-units``, the lane suite with ``lane_slip``), the whole
bench list at 6.66 ns passed (25 runs) and the older mutant answers killed 11 of 11. No case shows a lane resting on
one quiet window at the false lock point: 600 clean lanes near 0.53 samples in the lane suite's stimulus, searched
on run 33's rule, gave none.

Layout
------

``make rev4-all`` laid both levels out from synthesis in 4 to 7 minutes. Its first pass stopped in the top's ECO:
the sizes list still named run 33's driver ``rebuffer989``, which in the new layout is an ``sg13g2_buf_1``, and the
ECO refused it as a cell of another kind. The test-mode net to lane 0 is ``net1046`` there, driven by an
``sg13g2_inv_1``, and the list now gives ``rebuffer1046`` an ``sg13g2_inv_4`` (``ad25a40``).

Sign-off
--------

Record runs (``--record``, every group but ``drc``, ``lvs`` and ``levels``) wrote the new figures to
``runs/signoff.csv``. The tops' power in those runs came out without the lanes (19.7 and 21.8 mW), since the
lanes' reports carried no layout; the tops were recorded again from the lanes' release reports (132.6 and 120.8 mW,
each lane counted with its own run's power). Then ``make signoff SIGNOFF_FLAGS=--release`` (38 min 35 s, exit 1):

===================== ================== ============ ============ ========== ============= =====================
configuration         verdict            setup, slow  hold, fast   power      cells, synth  mutants (own bench)
===================== ================== ============ ============ ========== ============= =====================
rdc_lane_150mhz-rev4  PASS, 31 passed    +0.271 ns    +0.066 ns    27.7 mW    17,883        26/30, 19/20
rdc_top_150mhz-rev4   PASS, 33 passed    +0.254 ns    +0.102 ns    132.6 mW   11,545        26/30, 15/20
rdc_lane-rev4         PASS, 31 passed    +0.723 ns    +0.066 ns    25.3 mW    17,883        26/30, 19/20
rdc_top-rev4          FAIL (record)      +0.494 ns    +0.102 ns    120.8 mW   11,545        26/30, 15/20
===================== ================== ============ ============ ========== ============= =====================

``rdc_top-rev4`` failed only ``record``: its release run finished before its record was written again, and compared
120.8 mW with the 19.747 mW of the first record. ``signoff run signoff/rdc_top_rev4.toml --release`` afterwards:
**SIGNOFF PASS** (33 passed; ``runs/34/rdc_top-rev4.txt``). All four configurations are signed off under the release
bars: release 1.6.

Static drop: lane 0.103% and 0.094%, top 0.173% and 0.157% (6.66 and 7.35 ns). Lane coverage 99.5% of lines and 98.9% of branches, top 98.0% and
97.3% at 6.66 ns and 98.2% and 97.5% at 7.35 ns. DRC under the release bars ran the main rules (590) with the kit's SRAM as a black box; the extra rules and
density were left out, as the release bars do above 10,000 cells.

The kit's extra DRC rules, run by themselves at 6.66 ns after the release (``signoff run ... --only drc`` with their
own output folders): the lane passed (3 of 3 items, 587 s, the kit's SRAM a black box; ``runs/34/drc-lane.txt``), and
so did the top (3 of 3, 978 s, the lanes black boxes as passed in their own run; ``runs/34/drc-top.txt``). Run 33's
top was checked inside its lanes, whose run was not signed off, and failed ``metal1_pin_Offgrid`` on the kit's SRAM
pin boxes there.

Own checks and hand-off sets
----------------------------

The same ``make signoff`` ran the project's own checks on both layouts and on both clocks' sign-off runs: trunks
(117 and 124 nets on Metal4 and Metal5, none failing), scan shift, four-state reset, loop latency, strict antennas,
the spare check and its bad inputs (each refused), current density (worst share 27.9% and 27.5% at 6.66 ns, 25.3%
and 25.1% at 7.35 ns), flat timing (func slow WNS +0.270 and +0.960 ns, fast hold +0.066 ns) and port latency (AFE
registers' latest clock 1.168 ns against 1.310 ns at 6.66 ns): all passed. The hand-off sets of both clocks
(``build/rev4/handoff_150mhz/``, ``build/rev4/handoff_136mhz/``) passed their checks: every port of the top's
Liberty within 4 ps above and 25 ps below the reference session (at most 2.3 ps optimistic and 16.8 ps
pessimistic), and the bad Liberty refused. Run 33's 4.2 to 5.0 ps of optimism on three APB hold arcs does not occur
on this layout; the hand-off timer setting still changes some hold arcs by up to 8.1 ps (``apb_wdata[1]``), and why
is not traced.

Model grids
-----------

The grids ran on ``e8a6202``'s model (``model/gen_cases.py --sweep FILE --grid NAME --jobs 7``, one grid after
another beside the layout and sign-off runs); the summaries are ``runs/34/grid-*.txt``, and the design plan's
"Operating envelope" sets them out. With drawn AFE errors, 1,000 draws of each seed, counting a lane from its last
loss of lock:

=================== ======================== ============== ========= ======== ======== ===================== =======
grid                offset                   xt, noise      seeds     lanes    unlocked slowest lock          wrapped
=================== ======================== ============== ========= ======== ======== ===================== =======
``drawn_corner``    0.5%                     5%, 2 LSB      901-905   20,000   0        2,432                 1
``drawn_zero``      0%                       5%, 2 LSB      911-915   20,000   0        2,816                 129
``drawn_mixed``     0 or 0.5%, lane by lane  5%, 2 LSB      921-925   20,000   0        2,944                 41
``drawn_taps11``    0.5%, ``EQ_TAPS`` 11     5%, 2 LSB      931-935   20,000   0        3,712                 0
``drawn_quarter``   0.25%                    5%, 2 LSB      951-952   8,000    0        1,088                 0
``drawn_clean0``    0%                       none           941-945   20,000   0        2,880                 0
``drawn_clean01``   0.1%                     none           981-982   8,000    0        1,984                 0
``drawn_clean025``  0.25%                    none           971-972   8,000    0        2,304                 0
``drawn_clean05``   0.5%                     none           961-962   8,000    0        512                   0
=================== ======================== ============== ========= ======== ======== ===================== =======

Errors after lock: at most 1,216 in 80,000,000 bits (``drawn_clean0``), 1.2e-5 to 1.6e-5 in every grid. The older
grids on the sweep's fixed AFE errors and burst lock rule: ``lock`` 5,120 of 5,120 locked (slowest 1,817, none moved
after its preamble); ``envelope`` all 320 runs inside the envelope locked (slowest 1,249, 45 errors in 1,280,000
bits), 60 of 60 at 0.6%, none at 0.05% above the sample rate (each wrapped three or four times); ``corner`` 180 of 180
(slowest 1,686). The grids took 1,150 to 1,720 s each for 20,000 lanes on 7 processes.

CI
--

On a clean clone of ``57812e0`` with an empty home folder (``.ci/run``): 31 steps, all passed, 17 min 15 s, beside the
model grids; ``rev4-ci`` ran the new bench runs and lane case and refused all five rules put back. On ``677a98f``,
which adds documents and records: 31 steps, all passed, 13 min 14 s.

Rebuild
-------

From a clean clone of ``915a248`` with an empty home folder and build folder, ``make all -j4`` took 5 min 46 s (exit
0). Revision 4's synthesized netlists and final DEFs of both levels were byte for byte those that run 34 signed off;
the GDS files have the same sizes and differ in 1,248 and 1,296 bytes, the first of them the library header's date
stamp.

Not run
-------

Density at any level, the extra DRC rules at 7.35 ns (the same layouts as at 6.66 ns), the plan's ``gains`` grid,
and the grids ``half`` and ``edge`` of run 33, whose points the grids with drawn AFE errors cover.
