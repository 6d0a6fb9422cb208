Release 1.2.1 (stall_over traced and the grade signed off)
==========================================================

Release 1.2 failed one run of revision 1's testbench at 6.66 ns. ``stall_over`` read two overflow events of lane 0
where the bench fixed one, and with it the gate-level runs, coverage and mutants of both grade configurations and
the top's ``levels`` item failed. Run 23 traced the miss to its cause, found the design following its
specification in every run, made the run's stimulus exact in ``clk`` cycles with its count taken from the
reference model, and signed off the grade. Release 1.2.1 is commit ``941f632``.

The trace
---------

``make eco-stall-trace`` builds the bench with two probe modules bound into ``rdc_top`` and ``rdc_merge``
(``tests/stall_trace``). They print, for every core cycle from the core reset's release, each lane's
``det_valid`` and ``det_bit``, the register bus transfers and lane acknowledges, ``fmt_ready`` changes, port words,
lane requests and overflow events. Cycle 0 is the first ``clk`` cycle after the core reset synchronizer releases,
as in the model. The script then builds the model's view from the case alone and compares it with every line:

- the lanes: ``offset_15k``'s samples through the lane model from the lanes' reset, with zero samples before the
  stream, and the case's set-up writes. The model's bits are the same whether every write lands in the lanes'
  first cycle or eight cycles before the stream, so the bits do not depend on when the bridge delivers them.
- the first sample: the bench's analog register holds the case's first value in the cycle after the one in which
  ``stream_on`` is first seen, which is the stimulus and not the design's.
- the top: the lanes' bits through the top's cycle model with the case's ``SECTOR_WORDS`` and ``CTRL``, and the
  bench's ``fmt_ready`` rule (low for 1,226 cycles from the cycle after word 400 crosses the port).

In every run below, every detected bit of every lane, every port word with its cycle, both ``fmt_ready`` changes and
each overflow event equalled the model's, with no latency between them.

============================ ======= ====== ======= ============= ============ =========================================
bench, RTL                   period  first  set-up  stall         merge at     lane 0 overflow events:
                             (ns)    sample ends                  stall start  cycle (R, rule's value)
                                                                  / end
============================ ======= ====== ======= ============= ============ =========================================
release 1.0, release 1.0     7.35    972    751     23205-24431   3/100, 2/104 24367 (7945, 24349)
release 1.0, revision 1      7.35    972    751     23205-24431   3/100, 2/104 24367 (7945, 24349)
release 1.0, release 1.0     6.66    1053   828     23286-24512   3/100, 2/104 24431 (8026, 24413); 24527 (8122, 24509)
release 1.0, revision 1      6.66    1053   828     23286-24512   3/100, 2/104 24431 (8026, 24413); 24527 (8122, 24509)
release 1.2, revision 1      7.35    971    751     23204-24430   3/100, 2/104 24367 (7944, 24349)
release 1.2, no reader       7.35    971    751     23204-24430   3/100, 2/104 24367 (7944, 24349)
release 1.2, revision 1      6.66    1052   828     23285-24511   3/100, 2/104 24431 (8025, 24413); 24527 (8121, 24509)
release 1.2, no reader       6.66    1052   828     23285-24511   3/100, 2/104 24431 (8025, 24413); 24527 (8121, 24509)
1.2.1, revision 1            8.0     1596   742     23829-25055   3/100, 2/104 24975 (8569, 24957); 25071 (8665, 25053)
1.2.1, revision 1            7.35    1596   751     23829-25055   3/100, 2/104 24975 (8569, 24957); 25071 (8665, 25053)
1.2.1, revision 1            6.66    1596   828     23829-25055   3/100, 2/104 24975 (8569, 24957); 25071 (8665, 25053)
1.2.1, revision 1            5.714   1596   894     23829-25055   3/100, 2/104 24975 (8569, 24957); 25071 (8665, 25053)
1.2.1, no reader             7.35    1596   751     23829-25055   3/100, 2/104 24975 (8569, 24957); 25071 (8665, 25053)
1.2.1, no reader             6.66    1596   828     23829-25055   3/100, 2/104 24975 (8569, 24957); 25071 (8665, 25053)
============================ ======= ====== ======= ============= ============ =========================================

The merge columns give the lane and word that the merge stands at, as lane/word. At every stall start it holds 14
FIFO credits, and at every stall end none. ``R`` is lane 0's next unread word's bit position, and the rule's value
is ``32 * (floor(R / 32) + 513) - 3``, which the count reached in the cycle before each event. "Set-up ends" is the
cycle in which the last of the 22 set-up writes took effect, at its lane's acknowledge. Each write's cycle is in
the trace's output; at 6.66 ns they are 17, 50, 87, then every 39 cycles to 828, and at 5.714 ns 15, 54, then every
42 cycles to 894. The rows of release 1.2's bench (``eco/tb.patch`` of ``73af8c8``, with and without its alias
reader) come from a scratch build in this run, and the others from ``make eco-stall-trace`` at ``15b5886``.
The old ``start_stream`` sets ``stream_on`` by a nonblocking write just after a rising edge, which races with the
bench's clocked block that reads it, and the two builds started the stream one cycle apart. Both gave the same
events, because ``R`` stayed within the same word. The new start sets ``stream_on`` at a falling edge. No run's
data path changed with the alias reader, which read ``OVERFLOW_COUNT_RC`` up to 9 times inside the stall.

The access that moves the stall against the merge round is none: the stall and the merge round keep their place
against the stream in every run (stall from 22,233 cycles after the first sample, merge at lane 3 word 100). What
moves is the stream against the core reset. The set-up writes run on ``pclk``, and the bench started the stream
200 cycles after the last of them, in core cycle 972 at 7.35 ns and 1,053 at 6.66 ns in the traced build. The lanes
detect one bit a cycle from their reset on the idle input, so lane 0's count at its mark, and so ``R``, stood 81
bits further at 6.66 ns (``R`` mod 32 of 9 against 26). That sets how far the count stands past the rule's value
when the stall ends, 65 bits at 7.35 ns and 82 at 6.66 ns. Each read of lane 0 after the stall moves the value by
32 while the count gains 4 (the count is the one in the cycle after the read):

============ ====== ======= ====== ============ ====== ======= ======
7.35 ns                            6.66 ns
---------------------------------- ----------------------------------
read, cycle  word   value   count  read, cycle  word   value   count
============ ====== ======= ====== ============ ====== ======= ======
24436        105    24381   24420  24517        105    24445   24501
24440        106    24413   24424  24521        106    24477   24505
24444        107    24445   24428  24525        107    24509   24509
24448        108    24477   24432  24529        108    24541   24513
============ ====== ======= ====== ============ ====== ======= ======

At 6.66 ns the third read lifts the value to 24,509, which the count reaches in the next cycle, before the next
read, so the rule fires again 16 cycles after the stall. The next unread word moved 96 bits, three words of the
catch-up, between the two events. At 7.35 ns the third read lifts the value from 11 bits below the count to 17
above it, and every later read raises it further. Both counts are the specification's rule (design plan, "Merge and
formatter port"): the rule fires when the count reaches the value, and ``R`` moves when the merge reads. Release
1.0's locked bench gives the same two events at 6.66 ns on release 1.0's RTL, so the count of one in that bench is
a figure of 7.35 ns and of its stimulus, not of revision 1.

Decision: the design follows its specification in every run, so the bench's stimulus was made exact and its
expectation taken from the model.

The change
----------

``stall_over`` keeps its case, its 1,226-cycle stall after word 400 and its alias reader. Changed tasks of
``eco/tb.patch`` against release 1.2's:

============================ ==============================================================================
task or declaration          change
============================ ==============================================================================
``release_cycle``            new: the bench's cycle at the ``rst_n`` release
``power_on``                 records ``release_cycle``; its stimulus is unchanged
``start_stream_at``          new: starts the stream so that the analog register holds the first value in
                             a given core cycle, and fails if set-up has not ended by then
``STALL_STREAM_START``,      new: the start (core cycle 1,596) and the model's expectation, read from
``load_stall_expect``        ``tests/cases/stall_over/expect.hex`` of the patched copy
``test_offset``              the ``stall_over`` branch only: set-up, then the stream at the fixed start, the
                             alias reader with the model's count, and ``ERR`` checked against the model's;
                             ``offset_15k`` still calls ``run_traffic_case`` as before
============================ ==============================================================================

Every other task and run is as in release 1.2; run 23's release run shows the same figures for them (workload
600.6 and 544.2 Mb/s, ``FIGURE cycles`` 41,290 and 40,753). The model's expectation comes from
``model/stall_case.py``, new in ``eco/model.patch``: it runs the case through the lane and top models with the
stream from core cycle 1,596 and the bench's ``fmt_ready`` rule, checks that the lanes' bits do not depend on when
set-up lands, and writes the start, the count (2), ``ERR`` (0x01) and the event cycles (24,975 and 25,071).
``make eco-stall-case`` makes it again and compares. The start was chosen before any RTL run, from a model sweep
of starts 1,584 to 1,615: starts 1,595 to 1,598 give two events and the other 28 one, so the run sees the rule
fire again after a stall. Set-up ends by core cycle 894 at a clock ratio of 3.5 (5.714 ns) and 742 at 2.5 (8 ns).

Release 1.0's files are unchanged (``git diff 73af8c8`` is empty under ``rtl/``, ``model/``, ``tests/`` and
``tb/``). Release 1.0's configurations keep the locked bench and its original ``stall_over``, and were not run
again here (run 22 passed them).

Bad inputs
----------

``make eco-stall-bad`` (in CI) runs ``stall_over`` at 7.35 and 6.66 ns in copies of the patched tree. Each must
fail on the count, and an unchanged copy must pass::

    model_count at 7.35 ns fails: OVERFLOW_COUNT alias reads and the final read sum to 2, the run expects 3
    model_count at 6.66 ns fails: OVERFLOW_COUNT alias reads and the final read sum to 2, the run expects 3
    count_once at 7.35 ns fails: OVERFLOW_COUNT alias reads and the final read sum to 1, the run expects 2
    count_once at 6.66 ns fails: OVERFLOW_COUNT alias reads and the final read sum to 1, the run expects 2
    word_late at 7.35 ns fails: OVERFLOW_COUNT alias reads and the final read sum to 1, the run expects 2
    word_late at 6.66 ns fails: OVERFLOW_COUNT alias reads and the final read sum to 1, the run expects 2
    unchanged at 7.35 ns passes
    unchanged at 6.66 ns passes

``count_once`` lets a lane's rule fire once per sector load; ``word_late`` fires it one word later. The trace's
own comparison refused a copy of the 6.66 ns trace with lane 0's bit of cycle 5,000 inverted.

Unit cases
----------

The top's unit suite gains the scenario ``stall_alias`` (revision 1's test patch). It runs the top's RTL with
behavioural lanes against the top's cycle model at 7.35 and 6.66 ns, with an alias reader (``OVERFLOW_COUNT_RC``,
``WORD_COUNT_RC`` and ``ERR`` at random spacing) through each stall. A model search over eight start cycles
across one merge round, from streams in which lane 0 leads lane 3 by the full window, chose the stalls:

====== ============================================ ============================= ==========================
case   stalls (start, length in cycles)             lane 0 events (cycle)         alias reads, 7.35 / 6.66 ns
====== ============================================ ============================= ==========================
1      18,844, 1,166                                20,015                        44 / 41
2      18,844, 1,194                                20,015, 20,047                46 / 44
3      18,844, 33,962                               20,015, 52,783, 52,815        741 / 658
split  18,844, 1,194 and 24,158, 1,193              20,015, 20,047, 25,327        161 / 143
====== ============================================ ============================= ==========================

At both periods every case's port words, its list of overflow events (cycle and lane mask, the other lanes'
included in case 3), every read's value at its taking cycle and the sums of the alias reads with the final plain
reads equalled the model's, and at least one ``OVERFLOW_COUNT_RC`` read fell inside each stall. A top read is
taken in the cycle in which the register bus master raises its request (interface specification, "Top
registers"); the six runs of cases 1 to 3 contradict every other offset from -2 to +2. Case 3 reaches a third
event of one stall only through the 15-bit count's wrap, 32,768 bits after the first: every lane overflows and the
merge ends waiting for words the streams no longer bring. The split case reaches three events with two stalls of
ordinary length.

On the mutants of the overflow rule, ``count_once`` passes case 1, as it must with one event, and fails cases 2, 3
and split at both periods (for example ``overflow events (cycle, mask): RTL [(20015, 1)], model [(20015, 1),
(20047, 1)]``); ``word_late`` fails every case (no event in cases 1, 2 and split, each event 32 cycles late in
case 3). ``make eco-units``, every unit suite of revision 1, took 2 min 37 s.

Surviving mutants
-----------------

The sign-off's mutant check drew the same mutants at 6.66 ns as at 7.35 ns, and lane 103 (the canceller's entry
decode) survived release 1.1's benches alone. Every survivor of the two grades is written into a copy of revision
1's RTL (``tests/cases/mutant_answers``) and must fail the unit case that answers it, which must pass on the
unchanged RTL (``make eco-mutant-answers``, in CI, 8 s; numbers as in this run's release sign-off, which a
development run of the grade's top drew as 10 for top 8):

============ ================================================ ====================== ==========================================
mutant       change                                           unit case              failure
============ ================================================ ====================== ==========================================
lane 6       slicer ``z_valid`` stuck at 1 for ``m``          front, ``clamp``       ``cycle 0: dec_out (dec_out model 0 rtl 4)``
lane 8       ``south_stb_out`` never reset                    control, lane_reset    outputs differ from the reset values
lane 12      phase ``clamp`` never reset                      control, lane_reset    outputs differ from the reset values
lane 96      deskew ``valid_capture`` never reset             control, lane_reset    ``cycle 2 after release`` outputs differ
lane 103     canceller ``write_ptr == entry`` inverted        front, ``xt``          ``cycle 19: xt_sample (xt_sample model 0 rtl 9)``
lane 108     ``write_word[0]`` stuck at 1 in ``write_odd``    lane, deskew           13,276 mismatches from cycle 18,327
top 1        branch metric ``-distance`` bit 2 stuck at 1     lane, viterbi          28 mismatches of ``det_bit``
top 8        APB request condition stuck at 1                 control, bus_hold      ``APB request fields moved with no toggle``
top 15       survivor ``g_state[8].path`` never reset         control, lane_reset    ``survivor at 6123000: oldest 1, model 0``
top 98       ``rb_write`` inverted on its hold path           control, bus_hold      ``lane bus fields moved with no request``
============ ================================================ ====================== ==========================================

Top mutant 92 stays settled by its proof (``make mutant92-proof``). No new unit test was needed. For a lost reset
the patch removes the reset assignment, where the sign-off's mutant ties the reset pin off; in the reset bench,
whose pulses fall between clock edges, the two act alike by reasoning, which was not simulated.

Verdicts
--------

The release run was made from a clean clone of ``941f632`` with an empty build folder, each step with the flow's
default of 8 threads, with a CI run of the same commit beside it::

    make                                    11 min 32 s, exit 0
    make signoff SIGNOFF_FLAGS=--release    61 min 24 s, exit 2 (release 1.1's top, below)

::

    SIGNOFF PASS rdc_lane-eco1: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL rdc_top-eco1 (not signed off): 32 passed; failed: goals; not applicable: faults
    SIGNOFF PASS rdc_lane_150mhz: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rdc_top_150mhz: 33 passed; not applicable: faults

The 150 MHz grade is signed off at both levels. Release 1.1's configurations ran with the changed bench, whose
``stall_over`` counts two events at 7.35 ns too; the lane passed, and the top failed only on the ECO's target for
added cells (951 against 850), which stands in ``signoff/pending`` as since run 20. The record check passed at
all four (20 and 21 items within 2% of ``runs/signoff.csv``), and the timing, power and area figures equalled run
22's.

Every layout that ``make`` built was release 1.2's: the final DEF, netlist, SPEF, the lanes' Liberty views and LEF
of all six levels byte for byte against run 22's build, and each final GDS equal once its library and structure
time stamps are set aside. The hand-off sets of release 1.1 and of the grade, their checks against sign-off
(within 2 ps at every port; the grade's Liberty within 2.5 ps optimistic and 13.7 ps pessimistic) and the worst
paths were run 22's, and each bad Liberty was refused again. ``make eco-stall-trace`` ran inside ``make signoff``
and passed.

Coverage and mutants at 6.66 ns, the first at this period, beside release 1.1's at 7.35 ns in the same run:

========================== =================== =================== =================== ===================
figure                     ``rdc_lane_150mhz`` ``rdc_top_150mhz``  ``rdc_lane-eco1``   ``rdc_top-eco1``
========================== =================== =================== =================== ===================
lines (%)                  99.5 (579 of 582)   98.4 (1089 of 1107) 99.5 (579 of 582)   98.6 (1092 of 1107)
branches (%)               98.7 (307 of 311)   97.7 (542 of 555)   98.7 (307 of 311)   97.8 (543 of 555)
mutants, all modules       27 of 30 (2 proved  27 of 30 (1 proved  27 of 30 (2 proved  27 of 30 (1 proved
                           equivalent)         equivalent)         equivalent)         equivalent)
mutants, control           18 of 20            18 of 20            17 of 20            18 of 20
survivors                  6, 8, 12, 96, 108   1, 8, 15, 92, 98    6, 8, 12, 96, 103,  1, 8, 15, 92, 98
                                                                   108
gate-level runs            24 of 24            24 of 24            24 of 24            24 of 24
========================== =================== =================== =================== ===================

At the top, 6.66 ns leaves three lines and one branch more uncovered than 7.35 ns: the bridge's arm for the APB
reset indication in ISSUE (``rdc_bridge_core.v`` line 119, the site of mutant 92), which the bench's APB resets
reached at 7.35 ns and not at 6.66 ns. The unit bench ``bridge_reset`` reaches it at both half-periods, and mutant
92's RTL fails it at both (run 21). CI on a clean clone of ``941f632`` with an empty home folder: 26 steps
passed, 0 failed, in 15 min 36 s.

Not run
-------

Release 1.0's own configurations were not signed off again: their files are unchanged since release 1.2, whose
run 22 passed them. The release bars leave out the kit's extra DRC rules; a development run of the grade's lane in
this run ran them on the same layout (862 rules, no marker). The grade's top was not run with them again; run 21
did, on the same layout.
