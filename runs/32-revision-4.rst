Revision 4 from synthesis
=========================

Run 32 builds revision 4 and records its sign-off figures. Revision 4 repairs two faults of release 1.5 seen at the
ports, each with unit cases and a bench run that fail on revision 3's rule and pass on revision 4's (design review,
rows R4-1 to R4-3). Its patches lie on revision 3's in ``eco/rev4/``, and both levels are closed again from
synthesis with the production base's floorplan, stages and spare cells (``flow/rdc_rev4.mk``, ``make rev4-all``).
Excerpts of the sign-off reports are in ``runs/32/``.

Causes and fixes
----------------

- Lanes left hung near half a sample. The detector moved only after three windows in a row of 36 errors or more,
  so a hung lane whose windows hovered around 36 (30 to 51) restarted its run at every lower window, and a lane
  that left the false lock point inside a window was moved back onto it at the window's end, because the window
  still counted the errors of its first part. Now windows of 24 to 35 keep the run, a move needs six errors in the
  window's last 32 symbols, and the detector rests after six moves or eighteen windows. The rule was chosen on the
  model by tracing the hung lanes' windows and phase, not by a sweep of settings: the hovering windows and the
  moves back onto the false point were the two causes seen, and each change answers one of them; the move and
  window limits were raised because some hung lanes needed a fourth move.
- Overflow of a lane held only by the second queue entry. The rule tested a lane that was not open only against
  the first entry. Such a lane now takes the queue's own overrun match of the second entry as its test, and the
  queued count flag follows the first entry that holds the lane through loads and drops.

Tests against revision 3's rules
--------------------------------

``make -f eco/rev4/rev4.mk rev4-bad`` puts each of revision 3's two rules back into a copy and requires its unit
cases and bench run to refuse it. All four refusals were seen:

=========== ============================================================ ============================================
repair      unit cases (first failure on revision 3)                     bench run (first failure on revision 3)
=========== ============================================================ ============================================
lock        ``lane_hover_518``, ``_470``, ``_531``, ``_still``: 4,952     ``lock_hover``: sample 983 lane 2: AFE codes
            mismatches against the model (revision 3's own model locks   898 800, model 896 801 (the hovering lane
            these lanes at symbols 5,012, 4,797, 4,528 and 4,299)        2 is moved where revision 3 is not)
overflow    ``stall_queued``: FAIL (ERR 4b, expected 4f; lane 2's event  ``stall_queued``: OVERFLOW_COUNT is 3 after
            missing)                                                     lane 2's event, the model expects 4
=========== ============================================================ ============================================

On revision 4's tree every unit suite (front 7 scenarios, lane 11 tests, top with the new cases, register bus,
control, loop latency 11 registers and 12 through a skip) and the whole bench list at 7.35 ns (22 runs) passed, and
the mutant answers killed 11 of 11 (``rev4-mutant-answers``). The model writes the channel cases again: phase_wrap
and sector_queue take other seeds than revision 3's through their own search, and the others are unchanged.

The model's figures, on revision 4's tree:

- lock grid (seeds 801 to 805): 5,120 lane runs, 0 unlocked by symbol 4,000, the slowest at 2,293, no move in the
  data
- envelope and corner grids: all 500 lane runs inside the envelope locked, the slowest at 2,100, 66 errors after
  lock in 2,000,000 bits, no move in the data. At 0.6% offset one lane of 60 was not locked by symbol 4,000
  (revision 3: none), beyond the envelope
- half grid: 20,000 clean lane runs near half a sample at 0% (seeds 801 to 805, 500 draws each, both ``LOOP_SHIFT``
  settings, 40 min with 6 processes). No lane was left at the false lock point and none was moved in its data, but
  10 lanes count as unlocked by the sweep's rule (last burst of four errors within 64 symbols after symbol 4,000, at
  4,070 to 7,679). Each made only 4 to 7 errors in its 4,000 data bits, one such burst, where a hung lane makes
  hundreds (the reported seeds' lanes made 208 to 604). They are listed as open; revision 3's model was not run on
  this grid

Sign-off records
----------------

Each configuration ran once with ``--record``, every check but ``drc`` (the kit's extra rules take more than an hour at
the top), the lanes side by side, then the tops side by side.

===================== ====================== ============= ============ ========== ============ ==================
configuration         verdict                setup, slow   hold, fast   power      cells, synth mutants (own bench)
===================== ====================== ============= ============ ========== ============ ==================
rdc_lane_150mhz-rev4  FAIL, 28 passed         +0.294 ns     +0.076 ns    27.5 mW    17,864       25/30, 18/20
rdc_top_150mhz-rev4   FAIL, 29 passed         +0.312 ns     +0.085 ns    131.8 mW   11,522       26/30, 17/20
rdc_lane-rev4         FAIL, 28 passed         +0.984 ns     +0.076 ns    25.1 mW    17,864       25/30, 18/20
rdc_top-rev4          FAIL, 29 passed         +0.552 ns     +0.085 ns    120.1 mW   11,522       26/30, 17/20
===================== ====================== ============= ============ ========== ============ ==================

The lanes fail only ``mutants``: 25 of 30 caught by the design's own bench (83.3% against 85%). Two of the five
survivors are new, in the hang-up detector (21, the restart value of its recent-error count, and 25, the sixth-move
rest compare), and no run of the design's twelve reaches them. The tops fail only ``lvs`` (the lane macro is not
shown clean, since its run is not signed off) and ``levels`` (the lane's report says FAIL). Static drop is 0.061% and
0.198% at 6.66 ns, lane and top; throughput 600.6 and 544.2 Mb/s. All five items stand in ``signoff/pending``.
Excerpts are in ``runs/32/``.

Not run in run 32: the release run (the lanes miss the mutant bar, so it cannot pass), the DRC check at either
level, the own checks on the layouts and on the sign-off runs, and the hand-off sets of revision 4. The pictures
(``make rev4-pictures``) are in ``doc/images/rdc_*_rev4*.png``.

CI on a clean clone of ``ca1b7ed`` with an empty home folder passed all 31 steps in 884 s, among them ``rev4-ci``
with its four refusals and the lock, design and bench checks of both revision 4 levels at 6.66 ns.
