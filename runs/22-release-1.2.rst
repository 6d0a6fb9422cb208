Release 1.2 (150 MHz grade)
===========================

Release 1.2 is commit ``73af8c8``. It adds the 150 MHz speed grade, revision 1 closed again from synthesis at a
6.66 ns ``clk`` (run 21), to release 1.1, which stays as it was. The release run was made from a clean clone of
``73af8c8`` with an empty build folder, each step with the flow's default of 8 threads::

    make                                               12 min 58 s
    make signoff SIGNOFF_FLAGS=--release               72 min 6 s, exit 2
    make signoff-release-1.0 SIGNOFF_FLAGS=--release   28 min 50 s, exit 0

A CI run of the same commit ran beside ``make`` for its first 15 minutes. Every layout that ``make`` built was
byte for byte the one of the development build: the DEF files of all six levels, the lane's Liberty and the
top's feed points. Every sign-off figure equalled run 21's, and so did the worst paths, the named endpoints, the
SRAM clock skew and the pictures.

Verdicts
--------

::

    SIGNOFF PASS rdc_lane-eco1: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL rdc_top-eco1 (not signed off): 32 passed; failed: goals; not applicable: faults
    SIGNOFF FAIL rdc_lane_150mhz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rdc_top_150mhz (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: faults
    SIGNOFF PASS rdc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release 1.0's)
    SIGNOFF PASS rdc_top: 32 passed; not applicable: frozen, faults                     (release 1.0's)

Under the release bars an open item fails the run. Every failed item stands in ``signoff/pending``:

* ``rdc_top-eco1``: the ECO's target for added cells, 951 against 850, as in release 1.1 (run 20).
* ``rdc_lane_150mhz`` and ``rdc_top_150mhz``: the locked testbench's ``stall_over`` run, which reads
  ``OVERFLOW_COUNT`` as 2 where it allows 0 to 1 at 6.66 ns (run 21), on the RTL and on both netlists; coverage
  and mutants, which cannot run while one of their runs fails; and at the top ``levels``, because the grade's
  lane has no passing run.

Release 1.0's configurations passed on the layouts that ``make`` rebuilt, with their own checks, among them
port register latency with the AFE limit now derived from the period (1.55 ns at 7.35 ns, as before).

Every other check passed at every level, the record check included (20 and 21 items, each within 2% of
``runs/signoff.csv``). DRC and LVS took 655 s and 464 s at the grade's lane and 963 s and 701 s at its top.

Own checks, hand-off and proofs
-------------------------------

Every own check passed on both releases' layouts. On the grade's: trunk report (0 of 104 and 0 of 110 trunk nets
failing), current density (0.259 and 0.283 of the allowed density), flat timing (register paths: setup +0.290 ns
at the slow corner, hold +0.101 ns at the fast one, both modes), port register latency (lane -0.060 ns and top
-0.160 ns from the mean at the slow corner; AFE latest clock 1.140 ns against the derived limit of 1.31 ns), scan
shift through every chain, the four-state reset simulation, the loop and link counts, and the strict antenna deck
on the top's GDS (no marker). On ECO 1's layouts they gave run 20's figures again, and the saturation runs of
``DET_COUNT`` and ``WORD_COUNT`` passed.

Both hand-off sets were written and checked. The grade's set agreed with sign-off within 2 ps at every port, in
both modes and at every corner, and its Liberty was within 2.5 ps optimistic and 13.7 ps pessimistic. Release
1.1's set gave run 20's figures. Each bad Liberty was refused. The ECO'd netlists were proved equal to release
1.0's at every register but the listed counters and read data (exit 0 at both levels), and the same proof refused
a top without ``ERR``'s clearing rule at the ``ERR`` bits alone.

Grade reports
-------------

``make grade150-reports`` gave run 21's named endpoints at synthesis, placement and sign-off (lane SRAM read
+0.290 ns, ``DET_COUNT`` +0.952 ns; top AFE launch +0.302 ns, ``OVERFLOW_COUNT`` +1.540 ns) and its SRAM clock
skew (the SRAM clocked 63 ps and 39 ps after its earliest output register at the slow corner, 23 ps and 26 ps at
the fast one). The worst paths of each mode and corner are those listed in run 21's record.

Not run
-------

The release bars leave out the kit's extra DRC rules for a release of over 10,000 cells. Run 21 ran them on the
grade's layouts, which are byte for byte these, and they passed. Density was not checked.
