Top sign-off, second run
========================

After the lane's third run (OPEN) and the crossing entries, the top of run 07, the same to the byte, was run
through every check but the KLayout deck, which had passed on this GDS in run 07 with no marker. The run is a
partial one for that reason.

27 checks passed. Mutants is open on its pending row, and levels is open because the lane is. Crossings passed all
6 items, and the gate-level runs passed 24 of 24 on the committed testbench.

================================ ======== ========
figure                           run 07   run 09
================================ ======== ========
setup slack, ns                  0.219    0.219
hold slack, ns                   0.012    0.012
power, mW                        16.97    116.7
crossings                        failed   passed
gate-level runs passed           0 of 24  24 of 24
================================ ======== ========

Power now counts each lane at its own run's figure, which run 07 could not read from a failed lane run. The deck
was not run again, and neither was the strict antenna deck. The top is not signed off while mutants and levels stay
open, and a whole run with the deck is still to be made on the final inputs.
