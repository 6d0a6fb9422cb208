Lane sign-off, third run
========================

The lane of run 02, still the same to the byte, was signed off once more after the testbench, the model and the
test cases for seven equalizer taps were committed. The verdict was OPEN: 27 checks passed, and the only open item
is the mutant check, whose reference run stops on a misread of an indexed write in the RTL reader, as its pending
row says. The gate-level runs, power and the drop, which had failed in runs 03 and 06, passed.

======================= ======= =======
figure                  run 06  run 08
======================= ======= =======
setup slack, ns         0.995   0.995
hold slack, ns          0.085   0.085
power, mW               --      24.93
IR drop, %              --      0.05
gate-level runs passed  0 of 24 24 of 24
deck violations         0       0
======================= ======= =======

Nothing in the layout changed between the runs, so the failures of runs 03 and 06 on gatesim, power and ir came
from the testbench of the time. The lane is not signed off while the mutant check stays open.
