Top sign-off, whole run, and flat timing
========================================

The top of run 07, unchanged to the byte, went through the whole sign-off once more, the KLayout deck included,
after the lane's run 08 and the crossing entries. The verdict was OPEN::

    SIGNOFF OPEN rdc_top (not signed off): 28 passed; open: mutants, levels
    OPEN  mutants      the reference run fails on the RTL as its RTL reader writes it (listed, tool: row)
    OPEN  levels       build/signoff/rdc_lane/report.json says OPEN [open: listed at the block's level]

The deck ran 862 rules in 47 minutes with no marker. Every other check passed, gate-level runs and crossings
included. The run was made with ``--record``, so ``runs/signoff.csv`` now holds the top's figures of this run.

================================ ========
figure                           run 10
================================ ========
setup slack, slow corner, ns     0.219
hold slack, fast corner, ns      0.012
clock latency, slow corner, ns   1.418
port skew, ns                    0.186
power, with the lanes, mW        116.7
IR drop, %                       0.08
deck markers                     0
cells, both levels               75,260
================================ ========

Flat timing across the levels (``make flat-timing``) then read the top's and the lane's sign-off netlists and
parasitics, the lane's on each of the four instances. Its first reading failed hold at the fast corner by
0.416 ns, on ``scan_in[4]`` into a scan input of ``u_lane0``. The script had read the constraints before marking
the clock tree as built, so the test ports' budgets counted from the ideal clock edge instead of the mean clock
arrival that sign-off uses. With the tree marked as built, as in sign-off, both corners pass:

============================== ========== =========
flat timing                    first read  corrected
============================== ========== =========
setup WNS, slow corner, ns     0.219      0.219
hold WNS, fast corner, ns      -0.416     0.085
worst path across a boundary   -0.416     0.149
============================== ========== =========

What was not run: the kit's stricter antenna deck, and flat timing in the shift mode. The top is not signed off
while the mutant item stays open.
