Release 1.1 (ECO 1)
===================

Release 1.1 is ECO 1 on the routed databases that ``make`` rebuilds for release 1.0.1. It adds read-to-clear
aliases of the event counters at both levels and a ``REVISION`` register at the top, which reads 1. The RTL,
model, tests and flow scripts of release 1.0 are unchanged: the change is a set of patches under ``eco/``, which
make applies to a copy, and a scripted ECO stage on the routed databases.

The release run was made from a clean clone of ``406105d`` with an empty build folder, each
step with the flow's default of 8 threads::

    make                                               5 min 14 s
    make signoff SIGNOFF_FLAGS=--release               51 min 1 s, exit 2 (the top)
    make signoff-release-1.0 SIGNOFF_FLAGS=--release   29 min 50 s, exit 0
    make eco-compare

The ECO's figures had been recorded first (``runs/signoff.csv`` at ``a87663a``) in a whole non-release run of
the lane, which passed with the kit's extra DRC rules, and a run of the top without DRC and LVS over it, because
sign-off does not allow ``--record`` in a release run.

Verdicts
--------

::

    SIGNOFF PASS rdc_lane-eco1: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL rdc_top-eco1 (not signed off): 32 passed; failed: goals; not applicable: faults
    SIGNOFF PASS rdc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release 1.0's)
    SIGNOFF PASS rdc_top: 32 passed; not applicable: frozen, faults                     (release 1.0's)

Release 1.0's configurations passed on the layouts that ``make`` rebuilt, with their figures equal to release
1.0.1's record (``record``, 20 and 21 items: lane setup +0.864 ns and hold +0.079 ns, top +0.590 ns and
+0.095 ns), and the own checks that they run passed (lane current density 0.216, flat setup
+0.863 ns and hold +0.080 ns).

The top failed on one item alone, the ECO's target for added cells, which stands in ``signoff/pending`` (see "The
frozen check"). Under the release bars an open item fails the run, so the top of release 1.1 is not signed off.
Every figure equalled the recorded one (sign-off's ``record`` check, 20 and 21 items). The CI run of the same
commit's successor ran beside the sign-off for its first 23 minutes, so the times above are longer than on an idle
machine; DRC was the last check to end at both levels, 1,045 s into the lane's run and 938 s into the top's.

Every own check that ``make signoff`` runs on the ECO'd layouts passed: trunk report (0 of 78 and 0 of 108 trunk
nets failing), current density (0.213 and 0.262 of the allowed density), flat timing (register paths: setup
+0.380 ns at the slow corner, hold +0.082 ns at the fast one, in both modes), port register latency (lane
+0.042 ns, top -0.174 ns from the mean at the slow corner; AFE latest clock 1.160 ns), scan shift through every
chain (lane chains of 284 and 285, top chains of 1,411, 1,415 and 154), the four-state reset simulation of the
patched RTL and netlists, the timing loop and decision link counts, the strict antenna deck on the top's GDS (no
marker), and the unit suites' saturation runs of ``DET_COUNT`` and ``WORD_COUNT``. The hand-off set, written from
the ECO'd top, agreed with sign-off within 2 ps at every port in both modes and at every corner, its Liberty was
within 2.3 ps optimistic and 14.5 ps pessimistic, and the bad Liberty was refused.

Changed cones and targets
-------------------------

Before the ECO ran, the patched RTL was synthesized with the release's script and constraints, and every register,
macro pin and output was compared between that netlist and release 1.0's by simulating both with the same random
values (16,384 vectors) at the registers and ports. Synthesis restructured each level as a whole (structurally
equal endpoints: 5,530 of 7,291 in the lane, 5,760 of 7,624 at the top), so the comparison is by function. It
found exactly the registers that the patch changes, and the ECO's proofs then confirmed that nothing else differs.

============================ ===================================== =========================================
                             ``rdc_lane``                          ``rdc_top``
============================ ===================================== =========================================
changed registers            128: ``slips_north``, ``slips_south``,  113: ``missing_count``,
                             ``skips``, ``stuffs`` (16 each),      ``overflow_count``, ``sector_count``,
                             ``det_count`` (32), ``rb_rdata`` (32) ``word_low``, ``word_high`` (16 each),
                                                                   ``low_full``, ``bus_rdata`` (32)
cells of the new cones       824                                   739
old cone cells left dead     718 of 777                            677 of 724
nets of the patch            1,906                                 1,834
============================ ===================================== =========================================

The targets follow one rule, written before either level's ECO ran: new cells plus 15% for their repair, old
cone cells plus 25% for the release's buffers and diodes inside them, no other cell resized or moved, and the
patch's nets plus 100% for the neighbours that the router rips up. The cones reports (``eco/rdc_lane.cones.txt``,
``eco/rdc_top.cones.txt``) hold the counts and the targets, and sign-off's ``rebuilt`` check holds them equal to
the ones that ``make`` writes. A trial ECO of the lane had been run once before the rule was written (839 added,
747 removed, 2,120 nets rerouted), on an earlier version of the patch that is described under "Faults found on the
way".

The frozen check
----------------

``[frozen]`` compares each ECO'd layout with release 1.0.1's routed layout as make rebuilds it, and keeps pins,
pin order, outline and the clock tree. All four kinds passed at both levels, with nothing listed under
``except``.

=============== ============ ============ ============ ============
figure          lane target  lane         top target   top
=============== ============ ============ ============ ============
cells_added     948          883          850          **951**
cells_removed   898          767          847          789
cells_resized   0            0            0            0
cells_moved     0            0            0            0
nets_rerouted   3,812        2,164        3,668        2,482
=============== ============ ============ ============ ============

The top missed ``cells_added``. Of its 951 new cells, 739 are the cones and 212 came from their repair, 28% where
15% was allowed. The read-data cone gathers the 128 bits of the lanes' answer registers, which stand beside the
lanes along the east column, 2.5 mm from end to end, and the synthesized cones drive those wires with
single-strength gates. Three attempts on the same cones:

* repair at placement, with the release's estimate, then a second round on extracted wires: 951 (the shipped
  layout)
* repair on global routes instead of the placement estimate: 961
* the new drivers of every net over its slew limit grown to the next size first, which costs no cell, and
  buffers only for what remained: 980; most violations sat on release registers' outputs, which may not grow

Where the repair's cells stand, read from the shipped layout's DEF by a scratch script that is not committed:
170 ``load_slew``, 41 ``fanout`` and 5 ``remap`` cells. 156 of the buffers sit on nets that new cone cells drive,
most of them two-point nets between chained new cells, 375 um long at the median and up to 1.1 mm, because each
new cell starts at the mean of its pins and a chain that crosses the lanes' 2.5 mm spreads evenly along it; about
55 sit on release nets that the new cones load. Reusing the release's buffer trees on those nets would save at
most the latter, fewer than the 101 cells of the miss, so it was not tried. The wires are as long as the lanes'
spread makes them, and the chained gates already stand along them as repeaters; stronger new gates move the load
onto release nets instead (the third attempt). The release's own cones, read the same way, held 169 repair
cells (159 of them ``rebuffer``) beside 620 synthesized cells among the 789 that the ECO removed, 27%: the share
that this geometry takes, where the rule allowed 15%. No fourth attempt was made.

The miss stands in ``signoff/pending`` with its figure and cause, and the target was not raised. The top's
configuration therefore fails under the release bars.

The ECO script
--------------

``flow/scripts/eco_cones.py`` writes the netlist patch from the changed cones, and ``flow/scripts/eco_function.tcl``
applies it to release 1.0.1's ``final.odb`` of each level:

* the changed registers' inputs leave their old cones, the old cells that then drive nothing are removed with
  their diodes, and the new cones are added under new names, connected to the release's register outputs by
  instance and pin
* new cells start at the mean of their pins and are legalized into free sites with every other instance locked
* the repair (slew, capacitance, fanout, setup with 0.2 ns in hand, hold with 0.1 ns) may change only the new
  cells and the nets that they are on; every other instance and net is held
* incremental global and detailed routing of the nets whose pins changed, antenna repair, and a second repair
  round on the extracted wires with 15% of slew and capacitance in hand, because sign-off reads the slow corner's
  wires at 1.12 times the extracted capacitance
* fill, then the stock flow's report and GDS steps, and the lane's views, one corner a session, from the ECO'd
  lane; the top's ECO is timed with those views and its GDS takes in the ECO'd lane

The whole stage takes under a minute a level.

Equivalence
-----------

* ``equiv``: the ECO'd netlist against the patched RTL's netlist, both levels: passed.
* ``rtl``: against the patched RTL, both levels: passed.
* ``make eco-equiv-release``: the ECO'd netlists against release 1.0.1's netlists of the same stage, every
  register and output proved equal except these, which are cut out of both netlists:

  ========= ======== ==============================================================================
  level     kind     name
  ========= ======== ==============================================================================
  rdc_lane  register ``u_regs.slips_north[15:0]``, ``slips_south[15:0]``, ``skips[15:0]``,
                     ``stuffs[15:0]``, ``det_count[31:0]``, ``rb_rdata[31:0]``
  rdc_lane  output   ``rb_rdata[31:0]``
  rdc_top   register ``u_regbus.missing_count[15:0]``, ``overflow_count[15:0]``,
                     ``sector_count[15:0]``, ``word_low[15:0]``, ``word_high[15:0]``, ``low_full``,
                     ``bus_rdata[31:0]``
  ========= ======== ==============================================================================

  Scan is held off, the scan outputs and antenna diodes are left out, and the lanes are compared at their pins at
  the top. ``make eco-equiv-release-bad`` synthesizes the top with ERR's clearing write removed and is refused at
  ``u_regbus.err[0]`` to ``err[7]`` alone.

Function
--------

The patched testbench passed its twelve runs and the three envelope runs on the patched RTL and, in sign-off's
``gatesim``, on the ECO'd netlists, at 544.2 Mb/s. In ``workload``, ``missing_mark`` and ``stall_over`` a
background reader takes the four top counters' aliases during traffic, and each alias value must lie between what
the bench had seen at the ports when the access started and when it ended; after traffic a plain read is added
and the sums must equal the words and sectors seen at the formatter port and the missing marks and overflows that
the runs make. ``workload`` also shows a lane's ``DET_COUNT_RC`` restarting its count, and ``apb_regs`` reads
``REVISION`` and ``XT_SLIPS_RC`` at saturation. ``make eco-bench-bad`` runs the same bench on release 1.0's RTL,
where every new check but the ``ID`` read fails (``WORD_COUNT alias reads 0, so its reads took 0, outside 27 to
30``), and on a patch whose ``WORD_COUNT`` alias restarts at 0, where the sums come out short by exactly the
clearing cycles that met a word (``sum to 3817, the port took 3848``).

The cycle-exact rule is checked in the unit suites against the patched model (``make eco-units``, 2.5 minutes):
the lane register suite reads every counter's alias with an event in the taking cycle and the cycle before, at
saturation and next to a plain clearing write in both orders, and a new register bus suite covers the top's
aliases, ``REVISION``, ``ERR``'s W1C rule and the word count across 0xFFFF to 0x10000 with a transfer in the
clearing cycle. Both fail on release 1.0's RTL at their read data alone (``make eco-units-bad``). Release 1.0's
suites still pass on release 1.0 (``make units``).

Coverage and mutants, release 1.0.1 against release 1.1:

=================================== ======================== ========================
figure                              ``rdc_lane``             ``rdc_top``
=================================== ======================== ========================
lines, branches (%)                 100, 99.0 -> 99.5, 98.7  98.9, 98.0 -> 98.6, 97.8
mutants, all modules and control    27/30, 17/20 -> same     27/30, 18/20 -> same
=================================== ======================== ========================

The survivors are the mutation sites of run 19, six in the lane and five at the top, renumbered (lane 6, 8, 12,
96, 103 and 108, for run 19's 102 and 107; top 1, 8, 15, 92 and 98, for run 19's 10, 14 and 99), each with the
same description in the sign-off's notes. None lies in the ECO's logic.

Before and after
----------------

``make eco-compare`` set release 1.0.1's sign-off runs (release 1.0's configurations on the rebuilt layouts,
this run) beside the ECO's. Slack is sign-off's worst per mode and corner over every check of its side (setup,
recovery and output setup late; hold, removal and output hold early), in ns:

================================ ============ ============ ============ ============
figure                           lane before  lane after   top before   top after
================================ ============ ============ ============ ============
placed cells                     19,619       19,735       13,221       13,383
cell area (um2)                  305,427      306,225      245,599      247,043
utilisation (%)                  60.10        60.22        74.73        74.77
wirelength (um)                  694,703      730,469      1,041,974    1,123,489
vias                             142,775      145,431      103,952      109,618
power, typical corner (mW)       25.02        24.80        117.32       116.44
static drop (%)                  0.066        0.066        0.145        0.145
func slow, late                  0.864        0.483        0.590        0.381
func slow, early                 0.262        0.254        0.471        0.472
func typical, late               2.212        2.215        1.257        1.257
func typical, early              0.173        0.172        0.285        0.285
func fast, late                  2.885        2.887        1.589        1.589
func fast, early                 0.079        0.082        0.159        0.158
shift slow, late                 20.462       20.469       15.643       15.557
shift slow, early                0.262        0.254        0.304        0.306
shift typical, late              21.802       21.805       18.981       18.935
shift typical, early             0.173        0.172        0.201        0.198
shift fast, late                 22.475       22.477       20.651       20.626
shift fast, early                0.079        0.082        0.095        0.092
================================ ============ ============ ============ ============

Power fell a little at both levels (the cause was not traced), and the drop is the same to three places.

Worst paths that changed:

* lane, func slow, late: before ``u_front.u_canceller.xt_sample[3]`` to ``u_viterbi.u_branch.g_level[1].value[3]``
  (+0.864); after ``u_regs.det_count[6]`` to ``u_regs.det_count[23]`` (+0.483), the ECO's new increment and
  clearing logic of ``DET_COUNT``
* top, func slow, late: before the output setup of ``u_afe3.afe_offset[9]`` to ``afe_offset[45]`` (+0.590);
  after ``u_merge.overflow[0]`` to ``u_regbus.overflow_count[7]`` (+0.381), the new next-state logic of
  ``OVERFLOW_COUNT``, which adds up to four events a cycle
* top, shift slow, late: the recovery path ``rst_n`` to ``u_fmt.spare_data[25]`` stays the worst, 86 ps less
  (+15.643 to +15.557), because the reset tree's nets were rerouted around the patch (below)

Every other worst path is the same path before and after. The top's shift-mode late paths at the typical and
fast corners (that same recovery path) lost 46 and 25 ps; the rest moved by 8 ps or less.

Endpoints outside the changed registers whose slack moved by more than 20 ps, with the cause that
``checks/eco_compare.py`` gives each (counted over both modes and three corners):

========================================== ========== ==========
cause                                      lane       top
========================================== ========== ==========
its start register loads the new cones     2,537      3,856
the data path changed                      1,474      21,607
clock arrivals explain the change          198        1,676
all                                        4,209      27,139
========================================== ========== ==========

* Start registers that load the new cones: the release registers whose outputs now also feed the alias and
  read-data cones drive more load, and their other paths slowed by up to 0.59 ns of setup at the top (the lanes'
  answer registers ``u_regbus.ack_rdata`` to scan inputs, which had over 5.7 ns left) and 0.34 ns in the lane.
* Data path changed: at the top most of these are recovery and removal checks behind the reset tree, whose nets
  the incremental route rerouted around the patch; at func slow the top's 2,354 recovery endpoints moved by a
  median of -50 ps (-100 ps at most), with recovery slack of several ns left. In the lane they are setup paths that
  slowed, and the same paths' hold checks that gained, where the router moved nets beside the patch; the
  largest, the canceller's ``read`` register to ``gen_side[1].levels[7]``, lost 232 ps of its 2.5 ns.
* Clock arrivals: the clock tree's cells and wires are kept, but its nets' neighbours changed, so sink arrivals
  moved by a few ps, which crosses 20 ps on paths that were near it.

None of these broke a limit: every mode and corner kept its slack within the same limits at both levels.

Faults found on the way
-----------------------

* The first patch reached into nets of the release database whose structure equalled a net of the new cones, by
  the driving instance's name. Sign-off's ``equiv`` then found three bits of the lane's ``rb_rdata`` unlike the
  patched netlist: the release's repair had rebuilt cones and kept instance names with other functions. The
  cones are now copied whole.
* Fanout (9 on two release nets) and slew (0.80 ns) at the lane: the release nets that the new cones load were
  held, so nothing could buffer them. The repair may now buffer any net that a new cell is on.
* One release cell (``rebuffer2215``) moved a site during the repair, which unlocks cells for its own
  legalization. Every release cell now stays locked until the repair's cells are legalized.
* Slew at the top (0.772 ns against 0.75 on six pins) that the router's extraction put under the limit: the second
  repair round on extracted wires, with 15% in hand, added three buffers.

Not checked, or weak
--------------------

* The targets' rule was written after one trial ECO of the lane on an earlier patch; the top's targets were set
  before its first ECO.
* Thousands of endpoints outside the changed registers moved by more than 20 ps (see "Before and after"). None
  broke a limit, and no extra margin was taken for them.
* The top-level bench does not read ``TR_EVENTS_RC``, and only the ``WORD_COUNT`` sum would show a single event
  lost in a clearing cycle. The saturation runs of ``DET_COUNT`` and ``WORD_COUNT`` take 18 minutes and run in
  ``make signoff``, not in CI.
* The 7-cycle window in which an APB reset drops a lane alias's answer is derived from the RTL and was not
  simulated through a lane; the top's window was simulated (3,000 trials in a scratch bench, not committed).
* The other two repair variants for the top's added cells ran as scratch copies of the ECO script; only the
  shipped variant is committed.
* The ECO's incremental global route left an overflow of 17 in the lane and 186 at the top after its first pass
  and rerouted around it in up to three passes; the router prints no final count, so none is recorded (an
  earlier run of the same layouts read one gcell edge over its adjusted capacity by one track in the lane).
  Detailed routing finished with no violation at both levels, and sign-off's routing, DRC and LVS checks passed.
