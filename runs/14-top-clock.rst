A drawn clock trunk for the top
===============================

The top's ``clk`` tree had been the tree builder's own. After run 13 its registers sat at a mean clock arrival of
1.42 ns at the slow corner, the AFE registers up to 1.456 ns against the AFE budget's 1.55 ns, and the tree moved by
about 0.2 ns between two placements of the same netlist. The design plan ("Clocks") keeps the top's registers on a
short tree of about 1 ns. We now draw the top's ``clk`` tree as a trunk down the west column, and the tree builder
builds only the leaves below its taps.

Structure
---------

``flow/scripts/top_clock.tcl`` runs before the tree builder (``PRE_CTS_TCL``) and finds its sinks on the ``clk``
net by where they stand: the lanes' ``clk`` pins, the west column's registers by the lane whose height they share,
the north strip above the lanes and the east column beyond them. It places, legalizes and locks 35 buffers:

- a root (``sg13g2_buf_16``) in the first row at the ``clk`` pin, between lanes 1 and 2
- a trunk buffer north and one south beside it, and a relay that carries the clock to the north strip's tap
- at each lane's height a chain of four buffers, whose third drives the tap at the lane's ``clk`` pin
  (``sg13g2_buf_8``) and whose fourth drives the tap of the lane's AFE registers
- two relays at the east column's west side, across the channel next to the pin, feeding four east taps, each at
  the centroid of a quarter of the east column's registers (474 or 475 each)
- one tap among the north strip's 169 ``clk`` registers

The hook adds ``-clk_nets`` with the nine tap nets (and ``pclk``, which keeps the builder's tree) to the tree options,
and puts its 27 trunk nets on Metal4 and Metal5. The post-tree hook gives every trunk net the grade's rule as before
(99 nets on the top), and the global route keeps them on Metal4 and Metal5.

The chain length was found by measurement, not set from the start. With one buffer in each lane's chain the AFE
registers came 0.2 ns before the mean at the fast corner, and the scan-shift mode, which times the AFE outputs' hold
from the mean arrival, missed by 0.142 ns at the clock tree stage. The east branch runs on long wires that keep
their delay at the fast corner while buffers speed up, so a chain that matches it at the slow corner leaves the AFE
registers early at the fast one. With three buffers that hold met by 0.035 ns at global route (AFE registers at
1.009 ns), and with four, as committed, by 0.067 ns (1.113 ns). The same mode times the lanes' ``rst_n`` pins from
the mean, with the lanes' own latency in their hold. With the pin taps beside the AFE taps that hold missed by 43 ps
at the slow corner on a second placement, so the pin taps hang one buffer earlier.

How the figures were taken
--------------------------

Both trees were built on the same placement (the one in the build, legalized HPWL 892,180 um) with ``make top-cts``
and ``make top-global-route``. The top's settings file is an input of its floorplan and placement, so these stages
ran again with the new hook. They gave the same floorplan database to the byte and the same placement timing report,
and the builder's tree, built again on that placement in a scratch copy of the build, gave its earlier figures to
the last digit. Slack in each mode and corner came from the place-and-route tool on each stage's database, with the
stage's own estimates (placement at the clock tree stage, global routes at global route) and the grade's derates for
the corner. ``checks/port_latency.tcl`` and ``checks/flat_timing.tcl`` ran on SPEF files written from the same
estimates, with the lanes' sign-off netlist and parasitics. At the clock tree stage the flat check refused to pass,
since 433 (builder) and 439 (trunk) loaded drivers had no parasitics in the estimate's SPEF. Its boundary slacks are
given for both all the same. At global route every driver was annotated and the flat check passed for both.

Results
-------

Figures at the slow corner unless marked, ns:

========================================= ========= ========= ========= =========
figure                                    builder   trunk     builder   trunk
stage                                     tree      tree      route     route
========================================= ========= ========= ========= =========
AFE registers, latest clock               1.522     1.181     1.433     1.113
top registers, mean arrival               1.494     1.119     1.436     0.987
port registers, farthest from the mean    +0.062    -0.116    -0.085    +0.125
lanes' ``clk`` pins                       --        --        1.18-1.24 0.85-0.87
functional setup WNS                      0.058     0.340     0.212     0.450
functional hold WNS, fast                 0.040     0.047     0.105     0.075
shift setup WNS                           16.418    17.372    15.688    17.711
shift hold WNS, slow                      0.168     0.242     0.273     0.225
shift hold WNS, fast                      0.005     -0.027    0.074     0.067
flat hold across a lane boundary, fast    0.039     0.071     0.075     0.069
global route overflow, tracks on edges    --        --        2 on 2    3 on 3
hold buffers added                        228       183       61        16
========================================= ========= ========= ========= =========

TNS of setup was 0 everywhere. The one miss is the trunk's shift hold at the fast corner at the clock tree stage
(TNS -0.796 ns), on the AFE outputs, whose hold counts from the register that the constraints take for the mean
arrival (``u_core_reset.stages[0]``)::

    afe_gain[28] (output)                   0.67    0.64   -0.03 (VIOLATED)
                          0.45    0.45   clock network delay (propagated)   u_afe2.afe_gain[4]$_DFF_PP0_/CLK
                          0.62    0.62   clock network delay (propagated)   u_core_reset.stages[0]$_DFF_PN0_/CLK

The trunk's mean arrival is 0.13 ns lower on the global routes than on the placement estimates (0.987 against 1.119
ns, and 0.06 ns lower for the builder's tree). On the global routes the miss is gone (+0.067 ns). The builder's tree
has 375 buffers on ``clk``, the trunk 372 (35 drawn).

Both trees were then taken through detailed routing and the hold ECO on the same placement in a scratch copy of the
build, and timed on the ECO's own extraction (one SPEF for both corners). Detailed routing ended with no violation for
either. The builder's tree gave run 13's figures from the flow's extraction again (mean 1.305 ns, setup 0.309 ns):

========================================= ========= =========
figure, after the hold ECO                builder   trunk
========================================= ========= =========
AFE registers, latest clock               1.317     1.106
top registers, mean arrival               1.305     0.954
port registers, farthest from the mean    -0.117    +0.152
functional setup WNS                      0.309     0.527
functional hold WNS, fast                 0.168     0.164
shift hold WNS, slow                      0.237     0.231
shift hold WNS, fast                      0.063     0.066
flat hold across a lane boundary, fast    0.144     0.142
========================================= ========= =========

To see how each tree follows the placement, both were built again on a second placement of the same netlist, made
with global placement seed 7 in a scratch copy of the build (legalized HPWL 898,055 um), at global route:

========================================= ========= =========
figure                                    builder   trunk
========================================= ========= =========
AFE registers, latest clock               1.019     1.115
top registers, mean arrival               1.035     1.010
functional setup WNS                      0.577     0.506
shift hold WNS, slow                      0.237     0.198
shift hold WNS, fast                      0.066     0.053
flat hold across a lane boundary, fast    0.068     0.068
========================================= ========= =========

The builder's tree moved by 0.40 ns between the two placements (mean 1.436 and 1.035 ns), the trunk by 0.02 ns
(0.987 and 1.010 ns). On the second placement the builder's tree lands where the plan wants it and keeps more hold
margin than the trunk. On the placement in the build it misses the 1.2 ns aim for the AFE registers that the trunk
meets on both.

Decision
--------

We keep the trunk. It meets the aims on both placements (AFE registers at 1.11 to 1.12 ns, mean 0.99 to 1.01 ns,
port registers within 0.125 ns of the mean at global route), gains 0.22 to 0.24 ns of setup on the placement in the
build, and gives a result that no longer depends on where the placement leaves the tree's root. After routing its
hold margins are those of the builder's tree to within 6 ps. The build in the work tree stands at global route with
the trunk.

Open and unchecked
------------------

- The flow repairs hold in the functional mode alone, at every stage. The trunk's shift-mode hold at the fast
  corner rests on the balance of the chain: -0.027 ns on the clock tree stage's estimates, 0.067 ns at global
  route and 0.066 ns after the hold ECO in the scratch copy. Sign-off's parasitics were not read, so the margin at
  sign-off is not known.
- The AFE registers' latest clock is 1.181 to 1.190 ns on the clock tree stage's estimates, 10 to 20 ps inside the
  1.2 ns aim. The chain cannot grow without passing it.
- The top's own registers spread wider than under the builder's tree (0.84 to 1.11 ns against 1.35 to 1.49 ns at
  global route), with the north strip's registers first at about 0.86 ns.
- The trunk report ran on the routed DEF of the scratch copy, before fill, not on a final layout. It passed for both
  trees (builder 74 trunk nets and 30,071 um on Metal4 and Metal5, trunk 99 nets and 22,580 um, none failing).
- The second placement was made only for this comparison and is not in the build.
