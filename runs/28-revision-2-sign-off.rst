Revision 2: the rerouted-net target traced, and the 7.35 ns sign-off
=====================================================================

Run 28 continues run 27 on a new machine. A clean build folder was filled by ``make`` on ``3441c65`` (12 min 18 s,
exit 0); the revision 2 layout it gave is the one that run 27 signed off at 6.66 ns (the frozen comparison and the
goals give the same figures). Excerpts of every sign-off run named here are in ``runs/28/``.

The rerouted-net target
-----------------------

Run 27's 6.66 ns sign-off failed one goal alone, ``nets_rerouted`` 143 against the 142 set from the patch. A
``frozen`` and ``goals`` run of ``rdc_top_150mhz-rev2`` on this build gave the same 143, and sign-off's own start and
final DEF, compared net by net, hold 84 new nets and 59 existing nets whose pins changed; no net changed its wiring
alone. Against the patch (``eco/rev2/spares_patch.v``):

- new nets: the patch's 90 nets but the 8 flag flops' outputs (82), and 2 nets at the read data registers' D pins
  (``rev2_cut8``, ``rev2_cut9``), which patch gates now drive in place of their old nets;
- existing nets: the 12 used spare flops' outputs, the 33 base nets that patch gates read (6 of which lose a pin at
  the adder or the read data), and the 14 used groups' tie nets.

The first count took the 2 new read data nets for none and counted ``_00500_``, the core reset, as read; it reaches
only the spare flops' reset pins, which were on it already. The target is now derived by
``checks/rev2_net_target.py`` from the patch as placed and the base's final netlist (143, ``runs/28/net-target.txt``),
run in ``rev2-checks``, and refuses a configuration with the old 142 (``rev2-net-target-bad``). Both revision 2
configurations carry 143. No cell, wire or net of the layout changed.

Sign-off at 7.35 ns
-------------------

================================ ============ ========================================================== ========
configuration                    verdict      passed, not applicable                                     time
================================ ============ ========================================================== ========
``rdc_lane-base``                SIGNOFF PASS 31 passed; rebuilt, levels, faults not applicable           27 min
``rdc_top-rev2`` (``--record``)  SIGNOFF PASS 32 passed, ``levels`` on ``rdc_lane-base``; faults, record  45 min
                                              not applicable (the run wrote the record)
================================ ============ ========================================================== ========

Both ran on ``4179d0d``. The top's figures (recorded in ``runs/signoff.csv``): setup slack +0.462 ns, hold +0.113 ns,
544.2 Mb/s, 117.35 mW, 9,333 cells synthesized, DRC with the kit's extra rules (2,695 s), LVS, frozen (every layer
from Via3 up, the clock tree, pins and outline unchanged), the goals (0 cells added, removed, resized or moved, 143
nets rerouted), equiv and rtl against revision 2, coverage (lines 98.7%, branches 97.9% by the design's bench) and
mutants (90.0% all, 90.0% control) passed. The base's 7.35 ns top had +0.462 / +0.114 ns and 117.3 mW (run 25).

Own checks
----------

``make rev2-checks-on-layout`` on ``4179d0d``: exit 0 in 24 min (trunks, latency, strict antenna with no marker,
the spare check with 115 used spares in 14 groups and 479 left, the rerouted-net target, scan shift, four-state
reset on RTL, synthesized and ECO'd netlists, the proof against the base and each bad input refused).

On the 6.66 ns runs (the lane's and the top's parasitics, slack, power and drop groups alone, run for these checks):
current density passes (0.212 of the allowed at the lane, 0.272 at the top), flat timing passes in both modes (func
slow setup +0.170 ns, fast hold +0.088 ns). Two make rules fail, both faults of the project's rules, not of the
layout:

- the port register latency of the lane reads ``build/rev2/rdc_lane``, which revision 2 does not have (its lane is
  the base's); the top's passes;
- the hand-off set refuses the top's sign-off parasitics because sign-off's DEF of the top (written from the
  database) lists the spliced nets in another order than the ECO's DEF, so the byte comparison that ties the
  parasitics to the layout fails; no revision 2 hand-off set was written.

Open after run 28: those two rules, the own checks on the 7.35 ns runs, the hand-off sets of revision 2 at both
clocks, a whole 6.66 ns run with the new target, and the release 1.4 run.
