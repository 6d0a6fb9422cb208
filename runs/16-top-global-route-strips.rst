Top global route with no overflow
=================================

Runs 11 to 13 left the top's global route with one or two gcell edges one track over the held-back Metal2
capacity, each with free tracks, and detailed routing cleaned them up. We now start detailed routing with no
overflow.

Cause
-----

Every overflowing edge lay in the east column within 70 um of the lanes' east edges (x 1,332 to 1,390 um), on
Metal2, where the router reported vertical congestion::

    violation type: Vertical congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (1382.4000, 1058.4000) - (1389.6000, 1065.6000) on Layer -

The nets there are the lanes' deskew, readback and register bus nets and the repair buffers strung along them,
running north and south between the lanes' east pins and the east column's logic. Cells crowd the same strip
because those nets pull them toward the pins: in 20 um windows the placed cells covered 60 to 80% of the strip,
against about a third of the east column as a whole. A TopMetal1 strap (VSS at x 1,381 um) takes further Metal2
tracks there with its stacked vias.

Tries, each from the same netlist through global route
------------------------------------------------------

============================================= ===================== =================== ==================
change                                        overflow after         tightest area       wirelength (um)
                                              global route
============================================= ===================== =================== ==================
none (run 13's settings)                      2 tracks on 2 edges    x 1,339 to 1,368    1,272,646
two sites of padding (global), one (detailed) 2 tracks on 2 edges    x 1,339 to 1,368    1,402,668
Metal2 held back 45% instead of 50%           1 track on 1 edge      x 1,339 to 1,368    1,264,636
cells held to half density in a 40 um strip   0                      x 1,397 to 1,426    1,330,076
beside each lane's east edge
============================================= ===================== =================== ==================

Padding spread every cell and moved the hot spot without clearing it. Holding back less of Metal2 only shrank the
margin that pin access needs. A partial placement blockage (``setMaxDensity 50``) over a 40 um strip beside each
lane's east edge, set in the top's floorplan script, keeps room for those nets where they run, and the global
route ends with no overflow. The setup slack at global route also rose, from 0.212 to 0.501 ns with the tree
builder's tree.

With the drawn clock trunk (run 14) on the same floorplan, the rebuilt top's global route again ends with no
overflow (total wirelength 1,324,587 um), and detailed routing finishes with 0 violations.

Not checked
-----------

The strip's width and density were set once from the congestion report and not varied.
