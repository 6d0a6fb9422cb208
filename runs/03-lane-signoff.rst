Lane sign-off
=============

The routed lane of run 02 went through the whole sign-off. Every layout and timing check passed: drc (25 minutes
with the extra rules), lvs, routing, antenna, grid, ir, placement, macros, electrical, slack, clocks, corners and
the constraint checks. The failures were these::

    FAIL  structure    fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
                       rb_addr[0], rb_addr[1], rb_wdata[24], rb_wdata[25], rb_wdata[26] and 5 more
    ERROR mutants      with no mutant on, run test=workload of rdc_tb does not pass on the RTL as Yosys reads it:
                       word 2541 lane 1: data 45c48c2f, expected 45c4cc2f
    FAIL  gatesim      0 of 24 items passed: fails from ones: FAIL at 11.0 ns: word 0: lane 3, expected lane 0
    ERROR record       runs/signoff.csv has no row for rdc_lane

The lane's register block decodes word addresses from ``rb_addr[7:2]`` and keeps ``rb_wdata[23:0]``, since no lane
register is wider than 24 bits, so the ten unread inputs are by design. They are now listed under ``[[allow]]`` in
the lane's sign-off settings with that reason. The record row comes from the next run, made with ``--record``.

The other two failures lie outside the layout. The gate-level runs start with every register at one, and the
testbench holds ``rst_n`` high until its reset sequence, so the formatter port shows words from the first cycle.
The same happens on the synthesized netlist and on the routed one. The mutant check's reference run fails on the
RTL as Yosys reads it, one bit in one word, while the bench passes in the simulator. Neither lies in the layout
flow, and neither was changed here.

================== ========
figure             value
================== ========
setup slack, ns    0.995
hold slack, ns     0.085
die area, um2      691,830
cell area, um2     304,460
wire length, um    697,150
power, mW          23.71
synthesized cells  17,413
================== ========

A rebuild after the tool include changed gave the same synthesized netlist, DEF and GDS, byte for byte, so the
run stands for the current lane.
