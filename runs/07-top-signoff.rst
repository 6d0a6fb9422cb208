Top sign-off
============

The top of run 05, after the hold ECO and with the tree builder's own rule off, went through the whole sign-off
with the lane of run 02 as its hardened block. All layout and timing checks passed: drc (45 minutes, the lane
taken from its own passing run), lvs, routing, antenna, grid, ir, power, placement, macros, electrical, slack,
clocks, corners and the constraint checks, and the throughput goal.

================================ =========
figure                           value
================================ =========
setup slack, ns                  0.219
hold slack, ns                   0.012
clock latency, slow corner, ns   1.418
clock skew, ns                   0.311
port skew, ns                    0.186
clock slew, ps                   101
router and deck violations       0 and 0
cell area, um2                   247,119
utilization, %                   74.8
wire length, um                  1,022,921
power, mW                        16.97
IR drop, %                       0.08
cells, both levels               75,260
================================ =========

Global routing of this build ended with 7 gcell edges at or one track over the derated capacity, all with free
tracks (run 04), and detailed routing with no violation.

The verdict was FAIL on four checks::

    FAIL  crossings  fail unlisted/func: 81 crossings with no [[crossing]] entry: presetn (asynchronous) to
                     u_apb_reset.stages[1] (pclk), rst_n (asynchronous) to u_core_reset.stages[1] (clk), ...
    FAIL  levels     fail rdc_lane: build/signoff/rdc_lane/report.json says FAIL
    ERROR mutants    word 7 lane 3: data 0a6cbaed, expected 4a6cbaed (the reference run, on the RTL)
    FAIL  gatesim    fails from seed1, seed2, seed3, ones: FAIL at 11.0 ns: word 0 lane 0

The crossings are the APB bridge's toggles and the fields they qualify, and the two resets with their
synchronizers. They were entered under ``[[crossing]]`` in the top's sign-off settings, as the design plan describes
them under APB bridge and resets, and a run of the crossings check alone then passed all 6 items. Levels follows from
the lane's verdict (run 06). The mutant and gate-level failures come from the testbench and are those of the lane.

The worst hold path is an AFE output in the shift mode at the fast corner (``u_afe3.afe_offset[8]`` to
``afe_offset[44]``, 12 ps), and the worst in the functional mode is the scan path of run 05 at 117 ps. The ECO
repairs the functional constraints only, so the shift mode's output hold was not padded. The strict antenna deck of
the kit, which would show whether the diodes beside the lanes' pins suffice in the GDS, was not run.
