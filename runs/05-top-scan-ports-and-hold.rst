Top scan ports and hold
=======================

A partial sign-off of the routed top (slack, electrical, clocks, placement, routing, antenna, grid and the
constraint checks) failed on two scan inputs::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6]

Synthesis had buffered ``scan_in[7:0]`` on their way into lane 0 and ``scan_out[7:0]`` on their way out of lane 3.
Chain stitching gives each chain a buffer of its own at the pin, which left the synthesis buffers dangling (16 of
them, eight without a load and eight without a driver). By the end of placement the chains' own buffers of chains 5
and 6 were gone, so lane 0 sat straight on the pin beside the dangling buffer, and the antenna diode followed. The
stitch script now removes the leftovers and keeps the chains' pin buffers untouched.

The next partial run passed electrical and showed one hold miss at the fast corner, on a scan path in the AFE
capture registers::

    fail hold/func/fast_1p32V_m40C: -0.003113 ns, u_afe1.smp_data[6]$_DFF_PP0_/Q to u_afe1.smp_data[5]$_DFF_PP0_/SCD

The flow's own view of the same path at the fast corner read +0.13 ns. The capture clock arrived at 0.74 ns in
sign-off's timing against 0.59 ns in the flow's, most of it on the trunk nets, so the router's extraction reads the
top's trunks faster than sign-off's does. A hold ECO stage was added on the routed database: both corners loaded,
extracted parasitics, ``repair_timing -hold`` with a margin of 0.15 ns, incremental global and detailed routing,
antenna check and fill. It inserted 653 hold buffers at 136 endpoints and routed with no violation (691 buffers on the rebuild below).

The same runs showed that the tree builder had put a rule of its own on the four nets into the lanes' clock pins,
beside the grade's trunk rule. The top's tree is now built with that rule off, and the grade's rule stands alone on
68 trunk nets.

================ =========== =========== ===========
figure           first run   port fix    hold ECO
================ =========== =========== ===========
setup slack, ns  0.026       0.231       0.231
hold slack, ns   0.022       -0.003      0.018
electrical       1 failed    passed      passed
================ =========== =========== ===========

Figures are sign-off's, worst over the three corners and both modes. The first run was of the top before the
per-lane reset registers came in. The 18 ps of hold left at the fast corner is thin, and its cause, the difference
between the two extractions of the trunk nets, was not traced further.
