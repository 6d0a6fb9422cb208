Lane global and detailed route
==============================

The lane went from the bounded tree (run 01) through global routing, detailed routing, antenna repair and fill
cells to its GDS, and its abstract was then written from the routed layout, one corner a session.

Global routing ended without overflow after five rounds. Metal2 was the busiest layer::

    Overflow of the first routes: 363 tracks on 278 gcell edges, 3 edges short of tracks.
    Metal2  48671  17552  36.06%  0 / 0 / 0
    Total  423951  97011  22.88%  0 / 0 / 0

One antenna violation was repaired with a diode at global route, and the detailed router finished with no
violation. It wrote 240 um of the trunk rule's wire as taper where trunks meet buffer pins.

================= ============= ============= =============
figure            after tree    global route  routed
================= ============= ============= =============
setup slack, ns   0.920         0.955         0.963
hold slack, ns    0.297         0.308         0.286
overflow          --            0             --
router violations --            --            0
antenna           --            1 repaired    0
================= ============= ============= =============

Slack is the slow corner's, from placement parasitics after the tree, global-route estimates, and extraction with
the platform's rules once routed. The design area is 403,437 um2 at 60% utilization. The fast corner was not timed
by the flow's reports at this point. It is judged by sign-off (run 03). The abstract's clock tree paths are 0.46 to
0.73 ns at the slow corner and 0.21 to 0.45 ns at the fast one.
