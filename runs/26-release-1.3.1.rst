Release 1.3.1, the base's hand-off models
=========================================

Run 26 is the release run of release 1.3.1. A clean clone of the project at ``c8a5b99`` with an empty build folder
ran ``make`` (8 min 41 s, exit 0), ``make build-compare`` against run 25's build folder, and ``make release-1.3.1``
(62 min 34 s, exit 0), which writes and checks the hand-off set of every release at both of the base's
clocks, writes the lanes' views with the hand-off settings beside their own, and traces the base lane's clock tree
and add-compare-select paths against release 1.2.1's. No layout changed, and no sign-off configuration was run
whole: run 25's verdicts stand for the base, and runs 20 and 23's for releases 1.1 and 1.2.1.

Cause
-----

Release 1.3's top Liberty gave ``apb_enable`` 38.4 ps and ``apb_sel`` 33.2 ps less hold slack than the routed
netlist at the slow corner, in both modes and at both clocks. We traced both ports in three sessions at 6.66 ns
(``make handoff-trace``): the netlist as sign-off reads it, the session that writes the model, and the model in the
check's wrapper. The netlist and the model's session end on the same register, ``u_apb.apb_slverr``, through the
same cells. The netlist's hold path from ``apb_enable``::

    0.0716    0.0004    0.9119 v _14244_/B2 (sg13g2_a22oi_1)
    0.0887    0.1011    1.0130 ^ _14244_/Y (sg13g2_a22oi_1)
    0.0378    0.0581    1.0713 v _14245_/Y (sg13g2_inv_1)
             -0.2238    0.2036   library hold time
                        0.8679   slack (MET)

The model's session has the same path with ``_14244_`` 33 ps faster::

    0.0716    0.0004    0.8245 v _14244_/B2 (sg13g2_a22oi_1)
    0.0760    0.0680    0.8925 ^ _14244_/Y (sg13g2_a22oi_1)
    0.0353    0.0536    0.9463 v _14245_/Y (sg13g2_inv_1)

``_14244_`` reads ``_13730_``'s output on ``B2`` and its inverse (``_13731_``) on ``A1``. The place and route tool,
which writes the views, times the inputs of a gate that carry one signal as switching together by default, and
shortens such a gate's early delay (its delay report on this arc is quoted in the tool notes). The check's reference
session and sign-off time each input alone. The model therefore holds a 37.6 ps shorter early path
(33.1 ps at ``_14244_`` and 4.5 ps of slew at ``_14245_``), and asks 38.4 ps more hold time of the chip: the
wrapper reads a hold constraint of -0.5142 ns, where the model written with each input alone reads -0.5526 ns and
gives the netlist's slack. ``apb_sel`` reaches the
same gate and loses 31.9 ps the same way (26.3 ps and 5.7 ps).

Release 1.2.1's netlist had no such gate on these ports' worst path. There ``apb_slverr`` came through a ``mux2``
(``_14291_``) with one signal on its select, and the gate that reads a net and its inverse (``_14289_``, also an
``a22oi``) lay on the path to ``apb_ready``. The model's session took ``apb_ready`` as the worst endpoint, at
0.7581 ns against 0.7685 ns for ``apb_slverr`` timed input by input, so release 1.2.1's model was 10.4 ps short in
its own session and 9.1 ps short in the wrapper.

Between the two netlists the APB bridge's next-state logic was mapped again, since the base's top was synthesized
again (9,250 cells against 9,273). The netlist's ``apb_enable`` slack rose 32 ps: the path to ``apb_slverr`` is 95 ps
longer inside the block, against 40 ps less arrival at the input's reference register, 14 ps less drive delay, 10 ps
less capture latency and 19 ps more hold time. The model's slack rose only 3 ps, because the new ``a22oi`` on the
worst path took 37.6 ps off it, where release 1.2.1's model had lost 10.4 ps on another path; the rest is the
tables' slew terms.

Fix
---

The model writer's session times each input of a gate alone (``tools/handoff_model.tcl``). The hand-off sets'
models are written by ``flow/scripts/handoff_abstract.tcl``, which reads that file and then the unchanged view
script, so the lanes' views and every stage that reads them are untouched (review row M-5). Written both ways, each
lane's slow, typical and fast Liberty came out the same byte for byte at every release (``make
lane-settings-compare``, 12 of 12 equal), so the lanes' views carry no such difference and were left as they are.

``make handoff-compare`` writes each set's models again without the settings and times them in the wrapper beside
the set's own. The models written that way equal the released ones byte for byte, all 36 files: the base's at both
clocks against run 25's, and releases 1.1's and 1.2.1's against run 23's.

Results
-------

Every set's views, netlist check and Liberty check passed, and each set's bad Liberty (``rst_n``'s setup arc
0.2 ns short) was refused at that port. The worst model-against-netlist difference of each set, over every port,
both modes, three corners and both checks (3,180 slacks a set; below 0 is pessimistic, the check allows 4 ps above
and 25 ps below):

=============== ================================================ ================================================
set             before (release 1.3's writer)                    after (run 26)
=============== ================================================ ================================================
release 1.1     -14.5 ps ``scan_out[1]`` hold fast, +2.3 ps      -14.5 ps ``scan_out[1]`` hold fast, +2.3 ps
release 1.2.1   -13.7 ps ``scan_out[3]`` hold fast, +2.5 ps      -13.7 ps ``scan_out[3]`` hold fast, +2.5 ps
base, 6.66 ns   -38.4 ps ``apb_enable`` hold slow, +2.7 ps       -15.4 ps ``scan_out[2]`` setup slow, +2.7 ps
base, 7.35 ns   -38.4 ps ``apb_enable`` hold slow, +2.7 ps       -15.4 ps ``scan_out[2]`` setup slow, +2.7 ps
=============== ================================================ ================================================

The two ports at the slow corner, both modes and both clocks (ns):

================ =========== ========================= =========================
port, hold       netlist     model, release 1.3        model, run 26
================ =========== ========================= =========================
``apb_enable``   0.8679      0.8294 (-38.4 ps)         0.8679 (+0.0 ps)
``apb_sel``      0.7999      0.7667 (-33.2 ps)         0.7997 (-0.1 ps)
================ =========== ========================= =========================

The new models were compared with the old ones at every port in both directions. No slack fell, in any set, mode,
corner or check. Slacks rose at 180 of the base's 3,180 (at most 38.5 ps, ``apb_enable``), 72 of release
1.2.1's (at most 10.4 ps) and 52 of release 1.1's (at most 8.2 ps), all of them hold slacks at the APB inputs
(``apb_addr``, ``apb_wdata``, ``apb_write``, ``apb_enable``, ``apb_sel``). No port is missing on either side. ``runs/26/handoff-ports-150mhz.txt`` and
``runs/26/handoff-ports-136mhz.txt`` give every port of the base's sets at the slow and fast corners, reference and
both models, written by ``checks/handoff_compare.py`` from this run's results. An excerpt at 6.66 ns::

    port               mode                  slow setup                  slow hold                 fast setup                  fast hold
                              reference   unset     set  reference   unset     set  reference   unset     set  reference   unset     set
    apb_enable         func      9.6311    -1.2    -1.2     0.8679   -38.4    +0.0    10.9532    -0.4    -0.4     0.3034   -15.6    -0.3
    apb_sel            func      9.3405    -0.6    -0.6     0.7999   -33.2    -0.1    10.8351    -0.1    -0.1     0.2877   -14.0    -0.4

The remaining pessimism, up to 15.4 ps, is the one that run 19 described: the model holds underated arcs, and the
grade's cell derate on them also covers the block's wires. The settings changed no setup slack.

Builds
------

``make build-compare COMPARE_BUILD=`` run 25's build folder compared 32 files with ``cmp``: the final DEF and
netlist of both levels of releases 1.0.1, 1.1, 1.2.1 and the base, and each lane's LEF and slow, typical and fast
Liberty. All 32 are equal. The sign-off configurations were not run again. Each hand-off set counts from
sign-off's extraction, so ``make handoff-runs`` ran the parasitics, slack, power and drop groups alone for the eight
configurations that the sets read; their parasitics equal run 25's but for the date line.

Clock tree and add-compare-select recursion
-------------------------------------------

``make -f checks/tree_trace.mk tree-trace`` read the two lanes' final DEFs, the tree builder's logs and sign-off's
slow-corner parasitics of each (this run's ``handoff-runs`` gave release 1.2.1's lane run). Its report is
``runs/26/tree-trace.txt``. No layout was changed.

The base lane's tree has 613 buffers and inverters against 422, counted the same from the DEF's clock nets, from the
tree builder's log and in the timer. The tree has the same depth. The extra cells are leaves: 509 against 334, on
2,314 sinks against 2,278, so a leaf drives 4.55 sinks where it drove 6.82::

      buffers and inverters                                 422            613      +191
        leaves (drive registers)                            334            509      +175
      mean sinks per leaf                                  6.82           4.55     -2.27
      leaves of drive 1 (buf_1, inv_1)                       26            301      +275
      cell area of the tree (um2)                        3942.7         5276.3  +1333.60

The 36 spare flops are sinks of the tree, on 29 leaves with 156 sinks (5.38 a leaf). At the base's sinks per leaf
they account for 7.9 leaves. The other 167 come from the smaller leaves over the whole lane, the clock gates'
subtrees included, which hold no spare flops (``u_regs.u_xt_coef_s_gate``: 5 cells for 24 sinks before, 18 now).
The locked groups did not push the tree aside: 6 tree cells stand inside a group's box (9 in release 1.2.1), leaves
within 30 um of a group hold 4.92 sinks against 4.45 elsewhere, and a leaf stands 7.8 um from its sinks' centre near
the groups and 7.6 um away from them. The tree builder took single-drive cells for 301 leaves, where it took 26
before, with the same options. Its logs do not say why. A power and area recovery would build the lane's tree again
with ``buf_1`` and ``inv_1`` barred at the leaves, so that clusters fill to the fanout limit of 8. At release 1.2.1's
6.82 sinks a leaf and 0.263 cells above each, that gives about 429 cells, 184 fewer, or about 1,590 um2. This is
arithmetic on the figures above, not a built tree.

The add-compare-select group's worst setup path lost 242 ps at 6.66 ns (0.878 to 0.636 ns in this trace's own
timing, sign-off gave 0.877 and 0.636). The clock cost little: launch and capture latency moved by 4 ps net,
reconvergence pessimism by 35 ps and clock to output gained 78 ps back. The loss is in the data path's cells,
+370 ps, on a different pair of registers, three stages deeper, all of single drive::

                            release 1.2.1           base   change
      slack                         0.878          0.636   -0.242
      cell_delay                    4.555          4.925   +0.370
      wire_delay                    0.027          0.021   -0.006
      stages                           26             24       -2

The synthesized netlists of the two lanes are the same, so the deeper cone comes from the placement and repair steps.
Each layout's worst pair timed in the other has 1.2 to 1.4 ns of slack. The costliest stages are ``_28257_``
(``nor2_1`` driving 7 loads, 0.414 ns), ``_28211_`` (``xnor2_1``, 0.397 ns) and ``_28246_`` (``nand2_1``,
0.273 ns). In the timer, with the wires unchanged, ``_28257_`` as ``nor2_2`` and ``_28246_`` as ``nand2_2`` raise
the group's worst slack to 0.706 ns, about 7 um2 more. A recovery would size these and keep the recursion out of
area recovery. Neither trace found why the tree builder and the repair made these choices in run 24.

Not run or not checked
----------------------

- No sign-off configuration was run whole. Run 25's verdicts stand for the base's four configurations, whose
  layouts and lane views are unchanged, and runs 20 and 23's for releases 1.1 and 1.2.1.
- The parasitics, slack, power and drop groups ran alone into each run's folder, for the eight configurations that
  the hand-off sets read. Their slack and power figures were read only by the sets.
- The hand-off trace runs at the slow corner only; the comparison covers every corner.
- The tree and path traces time the slow corner's setup only. The recovery figures are estimates, and the reason
  for the tree builder's leaf cells and the repair's deeper cone was not found.
- CI does not run the hand-off targets, which need the sign-off groups above.
