Lane clock tree
===============

The first lane tree was built from the stock settings with clusters of 8 sinks (the library's fanout limit) and
the repair deferred to the post-tree hook. The builder traded skew for slack and left a wide spread of arrivals::

    Clock net "clk" has 2278 sinks.
    Latency 550.2 - 1232.1 ps, skew 681.9 ps, largest slew at a register 162.3 ps

Sign-off wants every port register of the lane within 500 ps of the mean arrival, so a spread of 682 ps could put
the registers at the two ends of the tree outside that window. The tree builder's skew bound was set to 250 ps,
which leaves room for what routing adds. The builder kept to it::

    Latency 699.0 - 922.0 ps, skew 222.9 ps, largest slew at a register 187.7 ps
    By the timer the registers of clk lie 337.0 ps apart, over all ways and edges, derates included.

The same run showed that the trunk rule reached no net ("Trunk rule on 0 clock nets"). The root net feeds the
survivor memory's clock gate as well as the first buffers, and the hook had taken a net with a clock gate among its
loads for a leaf. The hook now counts buffers, inverters and clock gates as cells of the tree, so a net is a trunk
when it reaches no register or macro. The rule then went on 68 nets.

======================== ============ ============
figure                   stock tree   bounded tree
======================== ============ ============
latency, ps              550 to 1232  699 to 922
skew, ps                 682          223
trunk nets with the rule 69           68
setup slack, ns          0.944        0.920
hold slack, ns           0.240        0.297
hold buffers             100          149
======================== ============ ============

Slack is that of the slow corner after the hook's repair, with placement parasitics. The port registers' distance
from the mean arrival was not measured here. It is judged by sign-off's clocks check on the routed lane (run 03).
