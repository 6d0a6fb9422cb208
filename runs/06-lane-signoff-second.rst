Lane sign-off, second run
=========================

The lane of run 02, unchanged to the byte, was signed off again with the unread register-bus bits listed under
``[[allow]]`` and with ``--record``, which wrote the lane's figures to the sign-off record. Structure and record
passed this time, and all layout and timing checks passed as before.

================================ =========
figure                           value
================================ =========
setup slack, slow corner, ns     0.995
hold slack, fast corner, ns      0.085
clock latency, slow corner, ns   0.941
clock skew, ns                   0.107
port skew, ns                    0.069
clock slew, ps                   103
router and deck violations       0 and 0
cell area, um2                   304,460
utilization, %                   60.0
wire length, um                  697,148
================================ =========

The verdict was still FAIL, on checks that run the testbench::

    ERROR power   the workload test=workload fails on the final netlist: FAIL at 272291.0 ns:
                  lane 1 TR_EVENTS skips 0 stuffs 2, model 4294967295..4294967295 and 0..0
    ERROR ir      (the same run)
    ERROR mutants with no mutant on, run test=workload of rdc_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim 0 of 24 items passed, each "fails from ones" at 11.0 ns

Power and ir had passed in run 03 (23.7 mW) on the same netlist. Between the two runs the testbench and the test
cases were being changed in the working tree, and the workload now compares ``TR_EVENTS`` with a model value of
all ones, which no netlist can give. The power figure and the drop were therefore not measured in this run. The
mutant and gate-level failures are those of run 03. None of the four was waived or listed as pending, because
their cause lies in the testbench, which was still changing.
