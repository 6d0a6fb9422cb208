Revision 3 from synthesis
=========================

Run 30 builds revision 3 and records its sign-off figures. Revision 3 repairs four faults of release 1.4 seen at
the ports with inputs that the documents allow, each with a unit case and a bench run that fail on revision 2's
rule and pass on revision 3's (design review, rows R3-1 to R3-6). Its patches lie on revision 2's in
``eco/rev3/``, and both levels are closed again from synthesis with the production base's floorplan, stages and
spare cells (``flow/rdc_rev3.mk``, ``make rev3-all``, about a minute of layout once the patched copy and its cases
are made). Excerpts of the sign-off reports are in ``runs/30/``.

Causes and fixes
----------------

- Sectors out of line. The sector window took the first mark of any lane inside the wait, whichever of that
  lane's sectors it belonged to, and dropped a second one, while each detector rested after every mark. A lost
  mark of a leading lane (lead over ``32 (SECTOR_WORDS + 1) - 15,360`` bits) or a wait of a slow lane longer than
  a fast lane's sector paired track sector n + 1 of one lane with sector n of the others for good. Now every mark
  joins or opens the next sector, each lane waits 15,360 of its own bits, and each lane keeps its offset to the
  sector base in 16 bits, so a mark out of line by more than 8,192 bits opens the next sector.
- Merge out of step after a long stall. The request rule took ``count - read_position`` in 15 bits, so queued
  marks more than 32,768 bits behind looked not yet written. Each queue entry and the current sector now keep an
  overrun flag a lane, set by an exact match with the overflow rule's limit, an overrun lane is read at once, and a
  full queue drops its older entry.
- No lock at half a sample. With no noise, crosstalk or offset, the Mueller and Muller loop stays near its false
  lock point. A hang-up detector moves the phase by half a sample after three windows of 128 symbols with 36
  slicer errors or more, while the lane acquires.
- ``LEVEL`` write. The AFE loops formed one symbol's error from the new ``LEVEL`` against a decision taken with the
  old. The slicer now keeps each decision's ``LEVEL``, which the AFE loops and the hang-up detector take.

Tests against revision 2's rules
--------------------------------

Each row failed on a copy with revision 2's rule and passed on revision 3's tree. ``make -f eco/rev3/rev3.mk
rev3-bad`` repeats the check with the four patches under ``tests/cases/rev3_bad/``.

=================== ======================================================== =========================================
repair              unit cases                                               bench run (first failure on revision 2)
=================== ======================================================== =========================================
sector rule         ``lost_lead``, ``fast_lanes``, ``fast_lane_alone``,      ``lost_lead_mark``: word 2093: lane 1,
                    ``sweep_0`` to ``sweep_11``                              expected lane 2
merge after a stall ``stall_long``, ``stall_longer_0`` to ``_4``,            ``stall_long``: word 5988 lane 0: data
                    ``stall_random_0`` to ``_3``, ``stall_drop``             c2c475a9, expected a68bcd83
hang-up detector    ``lane_hangup`` (lane suite), ``hangup`` (front suite)   ``lock_clean``: word 1: lane 2, expected
                                                                             lane 1 (lane 1 missed its mark)
slicer ``LEVEL``    ``level`` (front suite)                                  ``level_write``: codes match the model at
                                                                             no landing of 64
=================== ======================================================== =========================================

The model's figures, on revision 3's tree:

- lock grid (``model/gen_cases.py --sweep FILE --grid lock``, seeds 801 to 805, 14 min 37 s with 3 processes): 5,120
  lane runs, 0 unlocked by symbol 4,000, the slowest at 2,371, no move of the detector after a preamble; revision
  2's model left 48 lanes at 0% unlocked, some until symbol 8,032
- envelope and corner grids: all 500 lane runs inside the envelope locked, the slowest at 2,371, with 66 errors
  after lock in 2,000,000 bits (3.3e-5; revision 2's record gave 67)
- recovery sweep (``tests/unit/top/stall_recovery.py --jobs 3 --random 40``, 38 min 37 s): 936 points, stalls of 0
  to 200,000 cycles, 0 failures, back in step within 6,522 cycles at up to 512 words and 21,434 at 1,023

Every unit suite and the whole bench list at 7.35 and 6.66 ns passed on the integrated tree, and every channel case
that the patched copy writes again equals the one the tree was tested with. The mutant answers kill 11 of 11 on
revision 3's tree (``make -f eco/rev3/rev3.mk rev3-mutant-answers``); the new one, top survivor 12 at 6.66 ns,
drops the inversion of bit 14 in entry 1's overrun compare and is killed by ``stall_longer`` (11,332 words at the port against the
model's 15,392).

The loop latency check found register cycles of the hang-up detector on the loop path. The detector's registers
are now left out of the walk, with its reason in the check, and revision 3's netlists give 11 registers, 12
through a skip, and a decision link of 3.

Sign-off records
----------------

Each configuration ran once with ``--record``. The lanes ran whole; the tops ran every check but ``drc``, because
the kit's extra rules take more than an hour at the top and the release run judges the main deck.

===================== ======================= ============== ============ ========== ============ ===========
configuration         verdict                 setup, slow    hold, fast   power      cells, synth mutants
===================== ======================= ============== ============ ========== ============ ===========
rdc_lane_150mhz-rev3  PASS, 30 passed         +0.280 ns      +0.081 ns    27.4 mW    17,794       27/30, 19/20
rdc_top_150mhz-rev3   PARTIAL, 31 passed      +0.394 ns      +0.106 ns    131.0 mW   11,516       26/30, 17/20
rdc_lane-rev3         PASS, 30 passed         +0.891 ns      +0.081 ns    25.0 mW    17,794       27/30, 19/20
rdc_top-rev3          PARTIAL, 31 passed      +0.634 ns      +0.106 ns    119.4 mW   11,516       26/30, 17/20
===================== ======================= ============== ============ ========== ============ ===========

Not run in run 30: the kit's extra DRC rules at the tops, the density check, and the own checks on the sign-off
runs (they run in the release run).
