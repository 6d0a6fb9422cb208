First synthesis and the equalizer size
======================================

The first synthesis of the whole lane set ``EQ_TAPS``, which the plan leaves between 7 and 11 to bring the lane
nearest its planned 17,000 cells. The lane was synthesized at the slow corner three times, once for each tap
count, with the same options and without timing constraints, so that only the equalizer differs. Register
policy was the flow's (every register kept, same polarity), and scan flops were barred as in the flow.

======== ======== ======================= ========== ============
EQ_TAPS  cells    cells less buffers/ties registers  area, um2
======== ======== ======================= ========== ============
7        17,337   16,418                  2,248      352,060
9        18,588   17,627                  2,329      367,104
11       19,807   18,820                  2,410      382,413
======== ======== ======================= ========== ============

Each tap costs about 620 cells (a 10 by 10 multiplier, its sum and 40 registers). Seven taps come nearest to the
plan on either count, so ``EQ_TAPS`` is 7. The flow's own synthesis at nine taps, with the constraints and the
grade's derates, gave 18,765 cells before the change. The timing loop is one symbol shorter with seven taps,
because the equalizer's centre tap moves from 4 to 3.

The top's own logic came to 9,095 cells in the flow's first synthesis, against the plan's 10,000, and 9,212 after
each lane got a reset register of its own. Neither level was padded or cut.

What was not checked here: the counts are of synthesis alone. Scan flops are swapped in one for one after the
floorplan, and the clock tree and timing repair add cells that the run records of the layout give.
