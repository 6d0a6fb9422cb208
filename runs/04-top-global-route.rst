Top clock tree and global route
===============================

The top was taken from placement through its clock tree and global route with the lane's routed abstract. The tree
builder balanced the lanes' clock pins against the lane's clock tree path (0.46 to 0.73 ns at the slow corner),
so the pins are reached early and the top's own registers late::

    Latency 752.7 - 1607.9 ps, skew 855.2 ps, largest slew at a register 162.2 ps
    By the timer the registers of clk lie 504.8 ps apart, over all ways and edges, derates included.

At the slow corner the lanes' pins saw 0.67 to 0.80 ns and the top's registers a mean of 1.53 ns, about 0.5 ns more
than the plan's short tree. The AFE code outputs, which count from the pin, kept 0.12 ns of setup slack at global
route, so the tree was kept.

Global routing left one gcell edge one track over the derated capacity, on Metal4 in the east column beside lane
1's east pins::

    GRT-9010  1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    capacity:18 usage:18 congestion:1   bbox = (1396.8, 1771.2) - (1404.0, 1778.4)

The edge sits where the register bus and the merge data leave the east column for the lanes. We tried to clear it
at global route, each from the same tree:

=================================================== ======================================
change                                              edges over the derated capacity, last
=================================================== ======================================
none (Metal2 0.65, Metal3 0.5, upper layers 0.15)   1
Metal2 at 0.5, 0.55 or 0.45                         1
Metal4 at 0.05, 0.1 or 0.2                          195, 14 and 1
TopMetal1 at 0                                      694
100 congestion rounds, or routing without timing    1
placement density 0.55 or 0.66                      2 and 5
cell padding of 1 or 2 sites                        4 and 1
lane halo of 25 or 40 um across                     1 and 1
=================================================== ======================================

None removed it, and the report counts the edge at its capacity rather than over it. Detailed routing was started
with the stock settings and finished with no violation. The residual edge is noted as unresolved.

================= ============ ============
figure            global route routed
================= ============ ============
setup slack, ns   0.120        0.276
hold slack, ns    0.314        0.290
router violations --           0
antenna           8 repaired   0
================= ============ ============

Slack is the slow corner's from the flow's own views. The top was rebuilt afterwards on the new RTL (one reset
register for each lane), which gave 4 to 7 edges at the end of global routing, again all with free tracks, and
again no violation after detailed routing.
