Production base, closure
========================

Run 24 built revision 1 again from synthesis at a ``clk`` period of 6.66 ns with the 150 MHz grade's stages and
scripts, in ``build/base``, with the spare stage added after global placement at both levels, and signed the
layouts off at 6.66 ns (``rdc_lane_150mhz-base``, ``rdc_top_150mhz-base``) and 7.35 ns (``rdc_lane-base``,
``rdc_top-base``) with ``--record``. The RTL, model, bench and constraints are release 1.2.1's. The flow took
about five minutes from synthesis to both GDS, so each fix below was tried on a full rebuild.

What went wrong on the way
--------------------------

Each class of fault was traced to its cause and fixed there, in this order:

- The router stopped before global routing (DRT-0073, "504 pins have none" access points, every one a ``VDD`` or
  ``VSS`` pin of a spare gate). The tie loop had taken the gates' supply pins, which the LEF lists as inout, for
  inputs and put them on the group's tie net. Supply pins are now skipped, and the hook joins the new cells to the
  grid's nets itself, since the floorplan's connection rules do not outlive its session.
- The lane's SRAM clock hook stopped: every leaf that clocks an output register of ``u_sram_odd`` already held
  8 sinks, so no register could be moved to make room. A first fallback took the nearest net with a ``CLK`` sink
  and room, which was a net that also fed a clock gate and three tree buffers. The trunk rule then missed the
  buffers' two output nets (``make trunk-report`` refused ``clknet_5_31__f_clk`` and ``clknet_5_32__f_clk``). A
  second fallback took the nearest true leaf with room, 300 um away, and the lane's sign-off failed ``clocks``:
  152.59 ps of clock slew at the typical corner against 150, on the 8 pins of that leaf. The displaced register
  now moves to a twin of its own leaf's buffer on the same parent net. The build with the twin was not signed off
  to the end, since the next fix changed the layout, and in the final build the tree left room on a leaf of the
  output registers, so the released lane holds no twin.
- The top's global placement stopped (ODB-0362): the scan stitching's sweep of leftover port buffers removes any
  buffer without loads, and met a spare ``buf_4``. The sweep now leaves ``dont_touch`` cells alone.
- With a plain grid in the west column, no group fell inside lane 2's AFE cluster (826 to 973 um), so that leaf
  had no spare flop. The west grid now stands on the clusters' pitch, with rows at their centres and two more
  between each pair (12 rows; one row between them left cells 225 um from a group).
- The spare check refused the top's final layout: two west groups had spread to 50 um, and 216 cells were over
  200 um from a whole group. The drawn ``clk`` trunk runs down the middle of the west column, and legalizing its
  buffers in the tree step had pulled a spare flop 45 um out of ``spare_g01``. Every spare is now locked once
  legalized.
- The spare check then refused the placed top: placement repair had sized the north strip's ``pclk`` spare flop
  in ``spare_g31`` up to ``sdfrbp_2``. The spare flops now stay ``dont_touch`` from the stitching until they are
  legalized, and are freed before the tree, whose builder stops on a ``dont_touch`` flop.

Flow figures
------------

Slack at the slow corner from the flow's own views at each saved stage (ideal clocks before the tree), ns, beside
the grade's run 21:

============= ========= ======== ======== ============ ======== ===========================
level         run       placed   tree     global route routed   after the hold ECO
============= ========= ======== ======== ============ ======== ===========================
``rdc_lane``  21        +0.476   +0.269   +0.265       +0.282
``rdc_lane``  24        +0.480   +0.247   +0.296       +0.260
``rdc_top``   21        +1.046   +0.182   +0.351       +0.348   +0.348, hold 0.048 -> 0.152
``rdc_top``   24        +1.295   +0.090   +0.208       +0.285   +0.285, hold 0.049 -> 0.153
============= ========= ======== ======== ============ ======== ===========================

Synthesis gave 17,518 cells for the lane and 9,254 for the top. The global route of both levels ended with every
edge within its tracks (the top's last pass: one edge one track over the adjusted capacity, with free tracks).

Spare cells
-----------

From the spare check on the final DEF (``make spare-check``):

============= ======= ====== ======= ================================ ============ ========================
level         groups  cells  flops   spares per chain                 worst        share of own cells
                                                                      distance     (count, area)
============= ======= ====== ======= ================================ ============ ========================
``rdc_lane``  18      324    36      6 6 0 6 6 4 4 4                  183.8 um     1.63%, 1.67%
``rdc_top``   38      670    62      14 2 0 0 38 1 0 0, chain 8: 7    184.9 um     5.24%, 4.04%
============= ======= ====== ======= ================================ ============ ========================

The top's groups are 12 in the west column (5 with flops: lane 1's AFE cluster runs from 1,264 to 1,616 um and
holds two), 19 in the east column and 7 in the north strip. The east column's groups stand in one column, so the
stitching by location puts most of their flops on chain 4, the stripe that they fall in. The check's bad inputs
(a group removed, an input untied, a north-strip flop on ``clk``) were each refused, with the unchanged DEF
passing first.

Sign-off
--------

Each configuration was then signed off once with ``--record``, the lane before the top at each clock, which wrote
the base's rows of ``runs/signoff.csv``: ``rdc_lane_150mhz-base`` SIGNOFF PASS (30 passed, ``record`` written and
not compared), ``rdc_top_150mhz-base`` SIGNOFF PASS (32 passed, ``levels`` on the lane's run), ``rdc_lane-base``
SIGNOFF PASS (30 passed) and ``rdc_top-base`` SIGNOFF PASS (32 passed). They took 33, 41, 28 and 52 minutes beside
the CI and release runs, most of it in DRC. A first whole run of the lane at 6.66 ns on the same layout, without
``--record``, had passed every check but ``record``, for want of a row. Run 25 gives each figure.
