Revision 2 on the production base, first closure
================================================

Run 27 builds revision 2 (overflow events counted once per lane and sector, ``REVISION`` reading 2) on the base's
routed top with spare cells and Metal1 to Metal3, and takes it to its first sign-off at 6.66 ns. The figures below
come from a development build of ``05f9e98``: run 26's build folder with run 25's whole lane runs, in which ``make``
built the ECO from the committed files (5 min 24 s) and gave a final DEF equal byte for byte to the one the last
attempt was closed on.

Function
--------

Revision 2's RTL, model, bench and tests are patches on revision 1's (``eco/rev2/``). The model gives every
expected count first: ``stall_over`` counts one event where revision 1 counted two (events at core cycles 24,975 and
25,071, one counted). The model picked seven unit cases in which the rule differs from wrong ones, and each faulty
rule fails them while the unchanged design passes, at 6.66 and 7.35 ns (``make -f eco/rev2/rev2.mk rev2-faults``):

================================== ======================== ==================================================
case                               OVERFLOW_COUNT / ERR     faulty rules it kills
================================== ======================== ==================================================
``two_sectors``                    2 / 01                   flags never cleared, ``word_late``
``queued_second``                  1 / 01                   flags never cleared, ``word_late``
``load_cycle``                     2 / 01                   flag moved without the load cycle's event
``last_word``                      1 / 01                   sector taken in the event's cycle, once per stall
``overrun``                        1 / 01                   none (the lower bound of review row M-1)
``err_clear``                      1 / 01                   ``ERR`` from counted events, ``count_once``
``count_clear``                    0 / 01                   once per stall, ``word_late``
================================== ======================== ==================================================

The bench's new ``stall_clear`` run clears ``ERR`` between ``stall_over``'s two events. It fails on ``ERR`` fed from
the counted events, on ``count_once`` and on ``word_late``. Flags never cleared passes both bench runs, so only the
unit cases catch it.

The first RTL form computed the counted event combinationally between ``u_merge.overflow`` and the counter's adder.
On the base's spares that path missed setup by 3.7 ns (below), so the counted event became a register of the merge,
formed a cycle early from the next state of the overflow rule, ``open_lanes``, ``dsk_req`` and the flags: 12
registers (8 flags, 4 counted events). ``make -f eco/rev2/rev2.mk rev2-forms-equiv`` proves the two texts equal,
register by register with the counted event cut and from reset with the registers free for its port, and refuses two
wrong registered texts. The unit suites, model cases, faulty rules at both periods and the bench at both clocks pass
on the registered form.

The ECO
-------

``make -f flow/rev2.mk`` synthesizes the revision's top, lists the changed cones against the base's synthesis (18
endpoints: ``overflow_count[15:0]``, ``bus_rdata[1:0]``, and 12 new registers), writes a patch over the spare types
from nets of the base's final netlist, assigns each cell to a free spare, routes the new and changed nets on Metal1
to Metal3 in a session read from the base's DEF with every other net held as special wiring, splices their wiring
into the base's DEF and streams the GDS again. The patch is proved equal to the revision's netlist at every endpoint
by random vectors, uniform and biased towards one and towards zero. The biased vectors were added after uniform ones
missed ``overflow_count[14]`` and ``[15]``, which a first patch got wrong.

========================================= ===================== =============== =============== ===============
attempt                                   patch as placed       6.66 ns slow    7.35 ns slow    slew faults
========================================= ===================== =============== =============== ===============
cones copied whole                        167 cells             not routed      not routed
substitution, counted event in logic      92 spares             -3.691 ns       -3.001 ns       113
substitution, counted event registered    102 spares            +0.220 ns       +0.525 ns       18
the same, buffers by estimated slew       115 spares            +0.285 ns       +0.525 ns       0
========================================= ===================== =============== =============== ===============

The first attempt was refused by the proof at ``overflow_count[12]`` to ``[15]``. In the second, the counted event
ran through four single-drive spare gates in groups about 128 um apart before the adder (about 4.6 ns at the slow
corner). In the third the adder reads the four new registers directly, but 18 slew faults remained on 5 long nets
(the worst a 632 um net at 1.65 ns against 0.75 ns), because each group holds one ``buf_4`` and 8 of 14 long nets
got one. In the fourth the assignment estimates each net's slow-corner slew from its driver's table, places a
buffer where the estimated delay through driver and buffer is least, gives the counted events' nets the ``buf_4``
first and takes a ``dlygate4sd3_1`` only where no ``buf_4`` serves. The substitution moves the adder's 8 input pins
from ``u_merge.overflow`` to the counted events, while ``ERR`` and the scan chain keep ``overflow``.

The fourth patch, as placed: 115 spares in 14 groups (g19 to g30, g36, g37). It holds 79 patch cells (inverters 18,
``nand2`` 18, ``nor2`` 15, ``o21ai`` 9, ``mux2`` 6, ``buf_4`` 1, scan flops 12), 13 more ``buf_4``, 4
``dlygate4sd3_1`` and 19 diodes; 479 spares are left. The 12 flops stay in chain 4 with their scan enable and reset.
84 nets are new, 6 are cut (``u_merge.overflow[3:0]``, ``_04824_``, ``_04839_``) and 59 existing nets are rerouted
(those the patch reads, the used flops' outputs and the 14 groups' tie nets). The router left no DRC or antenna
violation. Only Metal1 (393 polygons), Via1 (3,017), Metal2 (10,197), Via2 (9,923) and Metal3 (2,332) differ from the
base's GDS.

Timing of the ECO'd top from the project's own extraction, against the base under the same script (ns):

=============== ======================== ======================= ======================= ================
clock, corner   new paths, setup / hold  whole top, setup / hold base, setup / hold      slew faults
=============== ======================== ======================= ======================= ================
6.66 ns, slow   +0.498 / +1.057          +0.285 / +0.443         +0.285 / +0.442         0
6.66 ns, fast   +4.139 / +0.389          +1.360 / +0.161         +1.360 / +0.161         0
7.35 ns, slow   +1.188 / +1.057          +0.525 / +0.443         +0.525 / +0.442         0
7.35 ns, fast   +4.829 / +0.389          +1.600 / +0.161         +1.600 / +0.161         0
=============== ======================== ======================= ======================= ================

The tightest slew left is 0.67 ns against 0.75 ns, at ``spare_g30_buf_4/A`` on ``net1926``, which runs about
400 um north to g30 and back, because the buffers nearer its driver went to the counted events' nets. Two of the
counted events' inputs now pass a ``dlygate4sd3_1``, about 1 ns at the slow corner.

Own checks on the ECO
---------------------

- The spare check with the committed list of spares used (``eco/rev2/spares_used.txt``): every used spare wired as
  the patch says, every other spare as before. It refuses a used spare left on its tie net.
- The proof against the base's final netlist (review row M-4), with only the changed bits of ``overflow_count`` and
  the read data and the 12 used flops cut: exit 0. Its bad case, ``ERR`` fed from counted events, is refused at
  ``err[3:0]`` alone.
- The DEF comparison against the base refuses a moved cell, a changed Metal4 segment and an untouched net's Metal2;
  the GDS layer comparison refuses an added Metal4 shape.
- Scan shift through every chain with the 12 used flops marked, and the four-state reset simulation on the RTL, the
  synthesized and the ECO'd netlist: pass.

Own checks of the final ECO
---------------------------

``make rev2-checks-on-layout`` on the development build (31 min, exit 0): trunks at both levels (110 top trunk nets,
none failing), loop and link counts, the strict antenna deck on the ECO'd GDS (31 rules, no marker), the spare check
with the 115 spares used (38 groups, 479 spares left, worst spacing 184.9 um), scan shift through every chain (spare
flops per top chain 14, 2, 0, 0, 38, 1, 0, 0, 7, the 12 used ones in chain 4), the four-state reset simulation on the
RTL, the synthesized and the ECO'd netlist, and the proof against the base (exit 0). Each bad input was refused: a
used spare's input back on its tie net, a missing spare flop in the scan list, the scan and reset bad cases, the
proof with the read data left in and with ``ERR`` fed from counted events (refused at ``err[3:0]`` alone), three bad
DEFs and a GDS with a Metal4 shape added.

Sign-off at 6.66 ns
-------------------

A run on the third attempt's layout failed ``design`` alone by its early checks: the design's bench may hold twelve
runs, and ``stall_clear`` had made thirteen. It now runs in the extra bench with the envelope corners. The top's
configuration also needs the base lane's whole run of this build: a first run of ``rdc_top_150mhz-rev2``,
stopped in DRC, had failed ``lvs`` on "nothing shows that this macro is clean", because the lane's run in the folder
was run 25's, on a GDS that differs from this build's in its time stamps. ``rdc_lane_150mhz-base`` was then run on
this build: SIGNOFF PASS, 31 passed (34 min 27 s). ``rdc_top_150mhz-rev2`` with ``--record`` (the rows are in ``runs/signoff.csv``): SIGNOFF FAIL on one goal alone, ``nets_rerouted`` 143 against the 142 set from the patch; 31 checks passed, DRC with the kit's extra rules included (2,614 s), LVS, levels, frozen (``base_layers``, clock tree, pins, outline, every layer from Via3 up unchanged), equiv, rtl, bench, gatesim, coverage, mutants, slack, electrical, power and drop. The target was set from the patch and stays; the one net more than the patch names was not yet traced.


Not run or not closed
---------------------

- ``rdc_top-rev2`` (7.35 ns) was not run, and there has been no release run of revision 2.
- The hand-off sets of revision 2 were not written.
- Several settings of the spare assignment were set by trial on this change: the types left out of the mapping, one
  net avoided after its reroute left a spacing fault, a 150 um window, a 100 um diode reach, and the wire
  capacitance (0.2 fF/um) and 0.70 ns target of the slew estimate, which runs high on some existing nets
  (``u_merge.overflow[3]``: 0.99 ns estimated, 0.77 ns measured).
- The patch's function rests on random vectors before sign-off's own ``equiv``; the proof against the base cuts
  every changed register and used flop.
