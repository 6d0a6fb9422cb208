Integration notes
=================

Harrisia-RDC is handed to chip integration as one hard macro, ``rdc_top``, which holds the four lanes. It is
1,572.3 by 2,590.6 um. These notes say what the hand-off set holds and what the chip must provide around the
block. Ports, registers and protocols are in the Harrisia-RDC interface specification, and the budgets below are
derived in the design plan.

Unless a figure names another run, it was measured on the layout of run 20 (release 1.1), with the parasitics of
that run's sign-off. Release 1.1 is ECO 1 on the routed layouts of release 1.0.1: the lanes' register blocks and
the top's register bus gained read-to-clear counter aliases and ``REVISION``, which reads 1 (interface
specification, "Changes at revision 1"). Pins, outline, grid and clock tree are those of release 1.0.1, and no
other cell moved. The hand-off set is written from the ECO'd layouts.

Hand-off set
------------

``make handoff`` writes the set under ``build/handoff/`` from the routed databases and from sign-off's extraction
of the same layout. It refuses to run when sign-off's layout of either level differs from the routed DEF, since
the parasitics would then belong to another layout. ``manifest.sha256`` holds the checksum of every view.

=============================== ============================================================================
view                            file
=============================== ============================================================================
layout, lanes merged in         ``rdc_top.gds``
abstract                        ``rdc_top.lef``
timing, functional mode         ``rdc_top_slow.lib``, ``rdc_top_typical.lib``, ``rdc_top_fast.lib``
timing, shift mode              ``rdc_top_shift_slow.lib``, ``rdc_top_shift_typical.lib``,
                                ``rdc_top_shift_fast.lib``
netlists                        ``rdc_top.v``, ``rdc_lane.v``
lane views for the top netlist  ``rdc_lane.lef``, ``rdc_lane_{slow,typical,fast}.lib``
parasitics, per corner          ``rdc_top_{slow,typical,fast}.spef``, ``rdc_lane_{slow,typical,fast}.spef``
constraints, per mode           ``rdc_top_func.sdc``, ``rdc_top_shift.sdc``
deliverable reports             ``reports/trunk_lane.rpt``, ``reports/trunk_top.rpt``,
                                ``reports/current_lane.rpt``, ``reports/current_top.rpt``
grade settings                  ``grade/grade.sdc``, ``grade/trunk_rule.tcl``, ``grade/current_limits.csv``,
                                ``grade/stamp``
=============================== ============================================================================

Notes on the views:

* The parasitics differ by corner. Each SPEF is one extraction with the kit's rules, with the capacitance scaled
  by 1.12 at the slow corner and by 0.88 at the fast one (the ``*C_UNIT`` line). Resistance is the same.
* Each Liberty file is written in a session with that corner alone, from the mode's constraints without
  ``set_driving_cell``, on the same parasitics. The shift-mode libraries are named ``rdc_top_shift_<corner>``
  inside, so that they can be told from the functional ones.
* The model writer times each input of a gate alone, as sign-off does. Its default times the inputs of a gate that
  carry one signal, such as a net and its inverse, as switching together, which shortens the early path through
  that gate. Release 1.3's models were written that way and asked up to 38.4 ps more hold time at ``apb_enable``
  than the netlist needs. Release 1.3.1 writes every set again with each input timed alone (run 26).
* The lane's Liberty is the view that the top's sign-off read for each lane instance. It is needed only to time
  ``rdc_top.v`` as a netlist.
* ``rdc_top_func.sdc`` and ``rdc_top_shift.sdc`` are generated from the sign-off constraints by
  ``flow/scripts/handoff_sdc.tcl``, as their first line says. They source nothing. Set ``::rdc_top_corner`` to
  ``slow``, ``typical`` or ``fast`` before reading either file. The grade's derates and the port delays of that
  corner are then applied, and the file stops with an error if the variable is missing.
* The SDC keeps the drive and load that sign-off assumed (``sg13g2_buf_4`` on every input, 10 fF on outputs and
  20 fF on the AFE codes). A chip that times the block in place replaces them with its own.

Clocks
------

``clk`` (136 MHz, 7.35 ns) enters on the west edge between lanes 1 and 2, on Metal5 at y = 1,226.6 um. ``pclk``
(50 MHz, 20 ns) enters on the north edge at x = 487.1 um and is asynchronous to ``clk``. The block holds its own
synchronizers for every crossing. In the shift mode both clocks run at 25 MHz (40 ns).

The AFE budget of 4.78 ns counts from the ``clk`` pin, because the AFE's retiming flops are clocked outside our
tree. ``clk`` must therefore reach the AFE with the same edge that reaches the block's pin. The formatter, APB
and scan budgets count from the mean clock arrival at the block's own registers. The hand-off SDC gives them
from the pin, with the arrival of the register nearest that mean:

======== ======= ================================================ ========== ========= ======== =================
corner   clock   reference register                               early ns   late ns   mean ns  used for
======== ======= ================================================ ========== ========= ======== =================
slow     clk     ``u_regbus.ack_rdata[62]``                       0.965      1.101     1.033    formatter, scan
                                                                                                chains 0 to 7,
                                                                                                ``rst_n``
slow     pclk    ``u_apb.request_wdata[7]``                       0.370      0.423     0.397    APB, scan chain 8,
                                                                                                ``presetn``
typical  clk     ``u_merge.read_position[58]``                    0.658      0.727     0.692
typical  pclk    ``u_apb.answer_delay[0]``                        0.253      0.279     0.266
fast     clk     ``u_fifo.entry[15][17]``                         0.480      0.530     0.505
fast     pclk    ``u_apb.u_core_sync.second_stage``               0.183      0.202     0.193
======== ======= ================================================ ========== ========= ======== =================

An input's setup budget and an output's setup budget move with the late arrival, and both hold budgets with the
early one, as the timer treats a port delay that counts from a register. These arrivals change with every new
clock tree, so they are taken from the SDC of the set in hand, never from this table.

Resets
------

``rst_n`` (west edge, beside ``clk``) and ``presetn`` (north edge, beside ``pclk``) may be asserted at any time.
Assertion clears the two flops of the domain's own reset synchronizer at once, and the synchronizer clears the
domain, so the chip needs no synchronizer of its own. Only the release is timed. Each reset is constrained as an
ordinary input of its own clock, with the default port budget of 40% of the period from the mean clock arrival
(2.94 ns for ``rst_n`` against ``clk``, 8.0 ns for ``presetn`` against ``pclk``) and with its removal (hold)
check kept. These checks fall on the synchronizer's two flops and nowhere else.

* A release inside that window raises the synchronizer's output on a known edge, the second after the release.
* A release outside it, such as one from a power-on reset that knows nothing of the clock, may leave the first
  flop metastable. The second flop gives it a full period to settle, so the domain leaves reset one edge later
  at most. This is the only cost.

The bound is written the same way into the hand-off SDC and the block's timing model, so the netlist, the SDC
and the Liberty agree on it (``make handoff-check``). The shortest pulses are given in the interface
specification. In ``test_mode`` the synchronizers are bypassed and both resets act straight from the ports,
timed as ordinary inputs of the shift mode. There each port also reaches the data input of the first flop of the
other clock's synchronizer of its reset indication, which the scan mux holds off in that mode. The shift
constraints disable those two checks by instance name, so a session that reads ``rdc_top_shift.sdc`` with the
block's Liberty alone warns that the two instances are not found. The warning is harmless, because the model was
written with the checks disabled.

Release 1.0 bounded the two ports with a maximum delay of one period that left out the clock latency. The timing
model folds that latency into its checks, so it read the two ports up to 0.941 ns (``rst_n``) and 0.446 ns
(``presetn``) more optimistic than the netlist at the slow corner (run 18).

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal2 on the block's horizontal straps, which reach the west and east edges.
Each net has 34 straps and 102 pin shapes, all 6 um wide. There are no other supply pins.

The block's static drop budget is 1.0% at the top and 2.0% inside each lane, which add to 3% on each rail
(design plan, "Power"). The abstract obstructs TopMetal2 over the block, so the chip reaches each strap only at
its pins on the west and east edges. The top's sign-off feeds the grid there, at the centre of each of the 68
edge pins of a net (``signoff/rdc_top.power.toml``, written from the routed database by ``make power-sources``).
Run 20 measured 0.145% on ``VDD``, at a clock relay buffer in the east column at mid-height (1,338 um,
1,228 um), and 0.102% on ``VSS``, at a supply pin of lane 0 half-way between the edges (739 um, 2,145 um), the
same as release 1.0.1 (run 19). Run 19's layout fed along the whole of every strap gave 0.112% and 0.063%. The chip's own grid adds its drop up to
the edge pins.

The current density reports (``reports/current_top.rpt``, ``reports/current_lane.rpt``) judge every layer and
via of the grid against 70% of the technology LEF's DC limit. At the top the worst is at 0.262 of the allowed
density, and in the lane at 0.213 (run 20).

Test
----

Every flop is a scan flop. Shift runs with ``scan_en`` and ``test_mode`` high.

===== ============== =============== ======= =================================================
chain in             out             length  path
===== ============== =============== ======= =================================================
0-7   ``scan_in[k]`` ``scan_out[k]`` 1,411   lanes 0 to 3, then the top's ``clk`` registers
      (north edge)   (south edge)    or
                                     1,415
8     ``scan_in[8]`` ``scan_out[8]`` 154     the top's ``pclk`` registers
===== ============== =============== ======= =================================================

The lengths are from the scan shift check of the routed netlists. No chain ends on a synchronizer's first
stage. Chain 8 counts from ``pclk`` and the others from ``clk``, in both modes.

Interfaces at the pins
----------------------

In the functional mode the budgets are set in the design plan from the clock or the mean arrival. Written from
the ``clk`` or ``pclk`` pin, they are (ns):

=============================== ============ ============ ============ ==========================
ports                           slow         typical      fast         budget
=============================== ============ ============ ============ ==========================
``afe_sample`` in, max / min    4.78 / 0     4.78 / 0     4.78 / 0     4.78 from the pin
``afe_gain``, ``afe_offset``    4.78 / 0     4.78 / 0     4.78 / 0     4.78 from the pin, 20 fF
out, max / min
``fmt_ready`` in, max / min     4.401 /      4.027 /      3.830 /      3.3 from the mean arrival
                                0.965        0.658        0.480
``fmt_*`` out, max / min        2.199 /      2.573 /      2.770 /      3.3 from the mean arrival
                                -0.965       -0.658       -0.480
``apb_*`` in, max / min         8.423 /      8.279 /      8.202 /      8.0 from the mean arrival
                                0.370        0.253        0.183
``apb_*`` out, max / min        7.577 /      7.721 /      7.798 /      8.0 from the mean arrival
                                -0.370       -0.253       -0.183
``rst_n`` in, release,          4.041 /      3.667 /      3.470 /      2.94 from the mean arrival
max / min                       0.965        0.658        0.480
``presetn`` in, release,        8.423 /      8.279 /      8.202 /      8.0 from the mean arrival
max / min                       0.370        0.253        0.183
=============================== ============ ============ ============ ==========================

A formatter stall of more than 1,072 cycles can overflow a lane's buffer when the tracks are 15,360 bits apart,
and the block then flags the lane in ``ERR``.

Outline and keep-outs
---------------------

* The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across the block
  and reaches every pin at the edge. The west and east pins are on Metal3, the north and south pins on Metal4,
  ``clk`` on Metal5 and the supplies on TopMetal2.
* The block's cells stand at least 4 um inside its outline. Its pins and TopMetal2 straps reach the outline, so
  the chip's own shapes must keep the kit's spacing from the edge except where they join a pin.
* The design plan sets no halo for the chip around the block.

What the block does not provide
-------------------------------

* Memory BIST. The SRAMs' BIST ports are tied off inside the block, so memory test must go through the
  functional path.
* Metal fill, a seal ring and pads. The GDS has the block's own cells and wires only.
* A clock source, or any retiming of the AFE's signals outside the block's own capture and launch registers.
* A power switch or a second supply. The block runs on one ``VDD`` domain.

What was run on the hand-off views
----------------------------------

The hand-off set of run 20 was read alone in a fresh timing session (openroad) at each corner in both
modes: ``rdc_top.v`` with the lane's Liberty, ``rdc_top_<corner>.spef`` and the hand-off SDC, nothing else
outside the kit. Each port's worst setup and hold slack was held against a reference session of the routed netlist
with sign-off's parasitics and the sign-off constraints read as sign-off reads them (``make handoff-check``). The
reference in turn agreed with sign-off's own figures to the picosecond, at the outputs and at every endpoint
whose worst path starts at an input. Every port agreed within the tolerance of 2 ps. The worst slacks at the
ports (ns) were:

====== ======= ================ ================ ================ ================
mode   corner  setup, inputs    setup, outputs   hold, inputs     hold, outputs
====== ======= ================ ================ ================ ================
func   slow    0.702            0.590            0.472            0.511
func   typical 1.420            1.257            0.288            0.293
func   fast    1.772            1.590            0.158            0.162
shift  slow    15.557           21.242           0.306            0.400
shift  typical 18.935           22.290           0.218            0.198
shift  fast    20.626           22.837           0.122            0.092
====== ======= ================ ================ ================ ================

Two faults of the views were found this way on run 13's layout and fixed:

* The set had carried the flow's own extraction as one ``rdc_top.spef`` for every corner. Read with it, port
  slacks were off by up to 0.228 ns above and 0.200 ns below sign-off's at the slow corner, and the shift
  mode's hold at the outputs read -0.002 ns at the fast corner against sign-off's 0.058 ns. The set now carries
  sign-off's extraction, one file a corner, and the Liberty is modelled on it.
* The set had carried the sign-off constraints, which source the grade and sign-off's helper and count port
  budgets from a register that only a session with the tree can find. The hand-off SDC now writes them as
  numbers. A first version took the early arrival for an output's setup, which the check showed as 60 to 175 ps
  of difference at the APB and formatter outputs.

``make handoff-check`` refuses a set that lacks any view or whose SDC sources a file, names a ``build/`` path,
counts from a reference register or lacks a corner's block (``make handoff-check-bad`` shows it on a stand-in set).
A scratch copy of run 13's set without ``rdc_top_typical.spef`` was refused on that view.

The top's own Liberty is timed in a wrapper with the hand-off SDC against the same reference, as part of
``make handoff-check``. The model holds underated arcs, and the grade's cell derate applied to them also covers
the block's wires, which take the smaller net derate in the netlist. We take that to be its pessimism. The check
allows 4 ps above the reference and 25 ps below, and on run 20's set every port at every corner in both modes
was within that:

=============== ======= ============================================ ============================================
ports           mode    most optimistic                              most pessimistic
=============== ======= ============================================ ============================================
``rst_n``       func    1.6 ps (setup, typical)                      1.8 ps (hold, typical)
``presetn``     func    1.3 ps (setup, typical)                      1.6 ps (hold, slow)
``afe_*``       func    2.2 ps (``afe_sample``, setup, slow)         13.8 ps (``afe_gain``, hold, fast)
``fmt_*``       func    2.3 ps (``fmt_valid``, hold, slow)           13.9 ps (``fmt_data``, hold, fast)
``apb_*``       func    1.7 ps (``apb_rdata``, hold, slow)           9.9 ps (``apb_addr``, hold, slow)
scan and test   func    2.2 ps (``scan_out``, hold, slow)            14.5 ps (``scan_out``, hold, fast)
``rst_n``       shift   0.9 ps (setup, fast)                         2.5 ps (hold, slow)
``presetn``     shift   1.2 ps (setup, typical)                      1.6 ps (hold, slow)
other ports     shift   2.3 ps (``fmt_valid``, hold, slow)           14.5 ps (``scan_out``, hold, fast)
=============== ======= ============================================ ============================================

The check refuses a copy of the set whose slow Liberty gives ``rst_n``'s release 0.2 ns less setup time than
the block needs (``make handoff-check-liberty-bad``, run after each whole sign-off). In release 1.0, whose
reset constraint left out the clock latency, the Liberty read ``rst_n`` and ``presetn`` up to 0.941 ns and
0.446 ns optimistic (run 18).

Not run on the hand-off views: DRC and LVS of ``rdc_top.gds``. It is a copy of the GDS that run 20's sign-off
checked, with the lanes as black boxes that the lane's own sign-off checked. That DRC left out the kit's extra
rules, which sign-off does not run for a release of over 10,000 cells, and did not check density. Also not run
were a comparison of the LEF with the GDS, flat timing of ``rdc_top.v`` with ``rdc_lane.v`` and the lanes'
parasitics, a check of the lane's Liberty against its netlist, and anything at the chip level (abutment,
the chip grid's drop, fill).

150 MHz speed grade
-------------------

The 150 MHz grade is the same block, revision 1, closed again from synthesis at a ``clk`` period of 6.66 ns. Its
pins, pin order and outline are release 1.0.1's (sign-off's frozen check at both levels), and so are its grid, its
supply pins and the feed points of its drop analysis, so it drops into the same chip floorplan. The netlists,
placement, clock tree and routing are its own, and so is every view: ``make signoff`` writes the grade's hand-off
set under ``build/150mhz/handoff/`` with the same file names as the 136 MHz set. A chip uses one set whole and
never mixes views of the two grades. Unless a figure names another run, it comes from run 21.

Budgets. The grade's constraints state its period and port budgets once (``constraints/rdc_150mhz.sdc``):

========================================= ================== ==================
item                                      136 MHz (1.1)      150 MHz
========================================= ================== ==================
``clk`` period, functional mode           7.35 ns            6.66 ns
AFE ports, from the ``clk`` pin           4.78 ns            4.33 ns
formatter ports, from the mean arrival    3.3 ns             3.0 ns
APB ports, against ``pclk``               8.0 ns             8.0 ns
other ports, ``rst_n``, scan in func      2.94 ns (40%)      2.664 ns (40%)
``pclk``; both clocks in shift            20 ns; 40 ns       20 ns; 40 ns
AFE registers' latest clock allowed       1.55 ns            1.31 ns
========================================= ================== ==================

The AFE launch is the grade's tightest port path: the code registers' clock latency and launch take 1.807 ns at
the slow corner of the 2.11 ns that the budget leaves (+0.303 ns), and the AFE registers' latest clock is 1.140 ns.

Liberty. The grade's timing views are written from its own layout, constraints and parasitics, so every arc
differs from the 136 MHz set. Read alone, the grade's set agreed with sign-off within 2 ps at every port in both
modes and at every corner, and its own Liberty was within 2.5 ps optimistic (``fmt_data[27]``, hold, slow) and
13.7 ps pessimistic (``scan_out[3]``, hold, fast, shift mode). Its worst port slacks (ns) were:

====== ======= ================ ================ ================ ================
mode   corner  setup, inputs    setup, outputs   hold, inputs     hold, outputs
====== ======= ================ ================ ================ ================
func   slow    0.430            0.303            0.498            0.560
func   typical 1.156            1.004            0.314            0.321
func   fast    1.517            1.348            0.180            0.181
shift  slow    17.720           21.317           0.498            0.401
shift  typical 20.183           22.331           0.314            0.202
shift  fast    21.431           22.861           0.180            0.099
====== ======= ================ ================ ================ ================

Clock ratio. ``pclk`` stays at 20 ns, so the ratio of the periods rises from 2.72 to 3.003, and one ``pclk``
period can hold 4 ``clk`` edges where it held 3. The register bridge's proof and its unit benches cover ratios
from 2.5 to 3.5, which hold both grades (interface specification, "Clocks"). The shortest legal ``rst_n`` pulse
(2 x 20 + 6.66 = 46.66 ns) stays within the 48 ns that the specification states.

Power. The workload at 6.66 ns draws 125.8 mW at the typical corner, the four lanes included (116.4 mW at
7.35 ns, run 20), and each lane 26.7 mW (24.8 mW). The static drop is 0.136% on ``VDD`` and 0.169% on ``VSS`` at
the top, fed at the edge pins, and 0.054% and 0.045% in each lane. The worst current density is 0.283 of the
allowed at the top and 0.259 in the lane. These figures rest on the SRAM's own power view from the kit.

Overflow events. One formatter stall past the limit can count more than one overflow event in a lane. The rule
fires when the lane's count reaches its value, and the value moves 32 bits with each read of the lane, so once the
merge resumes after the stall the count can reach it again before the next read. Whether it does depends on where
the leading lane's mark ends within a buffer word, which in turn depends on how many bits the lane detected before
its mark, so the same stall at another point of the stream can count one event or two. Software should take
``ERR.OVERFLOW`` as the sign of lost data and ``OVERFLOW_COUNT`` as a count of the rule's events, not of stalls or
of lost words. The grade's run 23 traced such a case, in which the stream started 81 cycles later after the
``pclk`` set-up at 6.66 ns and two events were counted where 7.35 ns gave one.

Production base (release 1.3)
-----------------------------

Release 1.3 is the layout on which later changes are made. It is revision 1, built again from synthesis with the
150 MHz grade's flow and with spare cells at both levels, in ``build/base/``. The same databases are signed off at
6.66 ns under the grade's limits and at 7.35 ns under the mission's (``rdc_lane_150mhz-base``,
``rdc_top_150mhz-base``, ``rdc_lane-base``, ``rdc_top-base``). Pins, pin order, outline, grid, supply pins and feed
points are release 1.0.1's, as for the grade, so the base drops into the same chip floorplan.

Views and clocks. ``make signoff`` writes one hand-off set for each clock, ``build/base/handoff_150mhz/`` and
``build/base/handoff_136mhz/``, with the file names of the table above. GDS, LEF, netlists and parasitics are the
same in both. The Liberty views, the stand-alone SDC and the current density reports are written for the set's
own clock: the Liberty and SDC from that clock's functional constraints and the shift mode at 40 ns, and the
current density from that clock's sign-off power. A chip uses the set of the clock it runs at.

Scan. The chains are stitched by location with the spare flops in them, so they are longer than in release 1.1.
Each lane chain holds 289 flops, chains 0 to 7 of the top 1,437 or 1,438 (the four lanes included) and chain 8
holds 161.

Spare cells
~~~~~~~~~~~

The base carries groups of spare cells for metal-only changes. They serve no function of revision 1. Every group
holds two ``sg13g2_sdfrbp_1``, one ``mux2_1``, two ``nand2_1``, two ``nor2_1``, one ``xor2_1``, one ``a21oi_1``,
one ``o21ai_1``, two ``inv_1``, one ``buf_4``, one ``dlygate4sd3_1`` for hold, two ``antennanp``, one ``tielo`` and
one ``tiehi``. Gate inputs and diodes are tied to the group's ``tielo`` and outputs are open. The flops are scan
flops with ``D`` tied low, reset on their domain's reset and scan enable on ``scan_en``, and sit in the chains like
every other flop, so a register added on one keeps full scan. Each flop hangs on the ungated clock leaf of the
logic around it. In the top's north strip one flop of each group is on ``pclk`` and one on ``clk``. In the top's
west column the ``clk`` registers hang on the AFE leaf of the nearest lane, whose delay is balanced by
measurement, so only the groups inside an AFE cluster's height carry flops, on that cluster's leaf. Instances are
named ``spare_gNN_<cell>``. The gates, diodes and ties are ``dont_touch``, and every spare is placed ``FIXED``.

Each region of standard cells has a grid of its own, with as few groups as keep every cell of the level's own
logic within 200 um (Manhattan, cell centre to group centre) of a whole group. Run 24 gave:

=============== ======= ============================================ ============= ================ ==========
level           groups  grid                                         spare flops   share of cells   worst
                                                                                   (count, area)    distance
=============== ======= ============================================ ============= ================ ==========
``rdc_lane``    18      4 x 3 west of the SRAMs, 3 x 2 between them  36            1.63%, 1.67%     183.8 um
``rdc_top``     38      12 in the west column on the AFE clusters'    62            5.24%, 4.04%     184.9 um
                        pitch, 19 in the east column, 7 in the north
                        strip
=============== ======= ============================================ ============= ================ ==========

The top's share is above the 1% to 4% that the plan expected, because its cells are few (12,777) and its regions
long and narrow: a column 146 um or 246 um wide needs a group every 200 to 250 um of its 2,436 um height
whatever it holds. Five of the west column's twelve groups carry flops (lane 1's cluster holds two). The spare
check (``make spare-check``) holds every group's content, ties, open outputs, clocks, resets, scan enable, place in
a chain and the spacing rule on the placed and final DEF of both levels.

.. image:: images/rdc_top_base_spares.png
   :width: 260
   :alt: The top's spare groups, gates in red and flops in blue, in the west column, the east column and the north strip

.. image:: images/rdc_lane_base_spares.png
   :width: 400
   :alt: The lane's spare groups west of the SRAMs and in the band between them

A group suits a change of tens of gates and a few registers near it: a fixed decode, a gated enable, a counter bit
or a retimed output, made by rerouting metal to spare inputs and outputs, with a diode beside any gate whose new
net runs long or reads a lane output. A change of ECO 1's size (about 800 cells at each level) is beyond them and
needs an all-layer ECO. The first change on the base will be a metal-only ECO, signed off with the base's layers
frozen.

Revision 2
----------

Revision 2 changes the overflow count and nothing else a chip sees. Pins, outline, grid, views and the lanes stay
those of the production base, and the change is built from the top's spare cells by a metal-only change on the
routed base. ``REVISION`` reads 2.

==================================== ========================================= ===============================
register                             revision 1 (release 1.3)                  revision 2
==================================== ========================================= ===============================
``OVERFLOW_COUNT``,                  every event of the overflow rule          at most one event per lane and
``OVERFLOW_COUNT_RC``                                                          sector
``ERR.OVERFLOW``                     set by every event                        unchanged
``REVISION``                         1                                         2
==================================== ========================================= ===============================

What the count means to software:

* ``ERR.OVERFLOW`` stays the sign of lost data. Every event sets it, counted or not, so a lane whose bit software
  has cleared shows it again at the next event even where the count does not move.
* ``OVERFLOW_COUNT`` is the number of lane sectors in which the overflow rule fired. One stall no longer counts
  two or more events in one sector, as release 1.3 did where the merge's catch-up met the rule's limit again (run
  23's ``stall_over`` at 6.66 ns, which now counts one).
* The count is a lower bound on the lane sectors that lost data, not a count of them. The rule looks for an exact
  crossing, so a stall that overruns a second sector before the rule turns to that sector's mark usually gives no
  event there. Software that must know which sectors are intact should check them at the formatter.
* The read-to-clear alias, saturation and the clearing write apply to the counted events. A clearing write in the
  cycle of a counted event loses it, and that lane sector is not counted again.

Masks and spares. Only Metal1, Via1, Metal2, Via2 and Metal3 differ from release 1.3, so every other mask of the
base is reused. The change takes 115 of the top's 594 spares in the 14 groups round the merge and the register bus
(g19 to g30, g36, g37): 66 gates, 12 scan flops, 14 ``buf_4`` and 4 ``dlygate4sd3_1`` for long nets, and 19 diodes.
The flops stay in chain 4. 479 spares are left, and the other 24 groups are untouched. Groups g26 to g29 next to the
counter keep two or three spares each, so a later change there must take its gates from groups further out. The
list of spares used is ``eco/rev2/spares_used.txt``. The picture marks them in green over the spare groups
(``make rev2-pictures``).

.. image:: images/rdc_top_rev2_spares.png
   :width: 260
   :alt: Revision 2's top: the spares used marked green in the east column's groups beside the merge and the register bus

Hand-off sets. ``make rev2-handoff`` writes revision 2's set for each clock, ``build/rev2/handoff_150mhz/`` and
``build/rev2/handoff_136mhz/``, with the same writer, file names and checks as the base's. The lane's views are the
base's; the top's are written from revision 2's routed database and sign-off's extraction of it. Sign-off writes the spliced top's DEF from its database, which lists
the nets in another order, so the hand-off ties sign-off's parasitics to the layout by comparing the two DEFs
statement by statement rather than byte by byte (``checks/def_same.py``). At both clocks the set agrees with the
netlist's reference session to the picosecond at every port, and the top's own Liberty is within bounds at every
port: at most 2.7 ps optimistic and 15.4 ps pessimistic (``scan_out[2]``, setup, slow), the figures of the base's
set in release 1.3.1. The new paths start and end at registers inside the block.

Timing. With sign-off's parasitics the new paths' worst setup at the slow corner is +0.170 ns at 6.66 ns, the top's
worst path, 52 ps below the base's +0.222 ns (the AFE output), and +0.860 ns at 7.35 ns, where the AFE output stays
the worst at +0.462 ns (``make -f checks/rev2_checks.mk REV2_CLOCK=150mhz rev2-new-paths``). Their worst hold at the
fast corner is +0.377 ns. The ECO's own extraction gave +0.498 and +1.188 ns: it puts a third to a quarter of
sign-off's resistance on the long Metal1 to Metal3 nets, so a later change routed on the lower metals should be
judged on sign-off's extraction before it is taken.

The rule is specified in the interface specification, "Overflow count (rev. 2)", and its registers in the design
plan, "Merge and formatter port". Revision 2 is made with ``make -f eco/rev2/rev2.mk``, whose targets apply the
patches, run the unit suites, the model's cases, the bench runs that tell the rule from wrong ones and the faulty
rules.

Revision 3
----------

Revision 3 repairs four faults that revision 2 shows at its ports with inputs the documents allow. Pins, pin order,
outline and grid stay those of release 1.0.1 and the production base. Both levels are closed again from synthesis
with the base's floorplan, stages and spare cells, so every mask, the netlists and the timing views are new.
``REVISION`` reads 3.

==================================== ========================================= ===============================
behaviour                            revision 2 (release 1.4)                  revision 3
==================================== ========================================= ===============================
a lane's mark inside the open wait   taken, whichever of the lane's sectors    joins only if in line with the
                                     it belongs to                             lane's offset and inside the
                                                                               lane's own wait, else it opens
                                                                               the next sector
a second mark of a lane in the wait  dropped, and the detector rests over the  closes the sector and opens
                                     sector that follows                       the next
formatter stall over about two       the merge stays two sectors behind for    the merge catches up, and
sectors                              good, with no flag                        every later sector is whole
lane at 0% starting half a sample    can stay unlocked past symbol 4,000       locked within 4,000 symbols in
off, clean channel                                                             most cases (see revision 4)
slicer error at a ``LEVEL`` write    one symbol's error from the new ``LEVEL`` from its decision's ``LEVEL``
                                     against a decision from the old
``REVISION``                         2                                         3
==================================== ========================================= ===============================

What the sector and stall rules mean to software:

* Every sector that opens after the formatter resumes leaves whole and in order. Sectors read or queued during the
  stall can lose words, and from revision 4 each lane that lost words has ``ERR.OVERFLOW`` set. ``OVERFLOW_COUNT``
  stays a lower bound on the lane sectors that lost data.
* After a stall that spans more than two sectors only the last two closed sectors are kept. The others are
  dropped and leave no words, so software should follow ``SECTOR_COUNT`` or count ``SECTOR_WORDS`` words a present
  lane, and check each sector's contents at the formatter.
* A lane whose mark was lost is left out of that sector, flagged in ``ERR.OFFSET`` and counted in
  ``MISSING_COUNT``, and it is back in line from the next sector. In the first sector after a core reset the lanes
  have no recorded offsets, so a lost mark of a lane that leads by more than ``32 * (SECTOR_WORDS + 1) - 15,360``
  bits cannot be told from a late lane, and the pairing is then kept until the next core reset. After the track
  offsets change, ``LANE_EN`` should be written to 0 and back, so that the lanes learn their offsets again.

Hand-off sets. ``make rev3-handoff`` writes revision 3's set for each clock, ``build/rev3/handoff_150mhz/`` and
``build/rev3/handoff_136mhz/``, with the same writer, file names and checks as the base's, from revision 3's routed
databases and sign-off's extraction of them. In run 31 each set agreed with the netlist's reference session at every
port, and the top's own Liberty lay within 1.9 ps optimistic and 13.1 ps pessimistic.

Timing (run 31, sign-off's figures). Setup at the slow corner is +0.394 ns at 6.66 ns and +0.634 ns at 7.35 ns for
the top, both on the AFE gain launch, and +0.280 ns and +0.891 ns inside the lane. Hold at the fast corner is
+0.106 ns at the top and +0.081 ns in the lane. The AFE registers' latest clock is 1.151 ns against 1.310 ns at
6.66 ns, and the top's port registers stand within 0.167 ns of their mean arrival. The static drop is 0.142% at the
top and 0.060% in the lane at 6.66 ns, on the edge pins of release 1.0.1.

Revision 3 is made with ``make -f eco/rev3/rev3.mk`` and ``make rev3-all``, which apply the patches, write the
channel cases again and close both levels from synthesis. The layout changes of ECO 1 and revision 2 are not needed
by it and stay out of ``make`` and CI (``make eco-all``, ``make rev2-all``).

Revision 4
----------

Revision 4 is release 1.6. It repairs faults of revision 3 and of its own earlier layouts. Pins, pin order, outline
and grid stay those of release 1.0.1, and both levels are closed again from synthesis with the base's floorplan,
stages and spare cells. ``REVISION`` reads 4.

==================================== ========================================= ===============================
behaviour                            revision 3 (release 1.5)                  revision 4 (release 1.6)
==================================== ========================================= ===============================
clean lane at 0% near half a sample  about one in a thousand still hung at     locked by symbol 4,000 in
                                     symbol 4,000, missing its mark            every lane of the model's grids
lane at the envelope's corner (0.5%, some inner lanes unlocked at symbol       locked by symbol 4,000 in
5% crosstalk, 2 LSB) near half a     4,000, and lanes moved while pulling in   every lane of the model's grids
sample
lane at 0% locked with its stuff     held half a sample off for good           drops one symbol and locks again;
taken whose phase falls by half a                                              ``PHASE_CLAMP`` set
sample (``PHASE_CLAMP``)
stall over a lane that only the      data overwritten with no event and no     event, ``ERR.OVERFLOW`` set,
second queue entry holds             ``ERR.OVERFLOW``                          counted once for its sector
``REVISION``                         3                                         4
==================================== ========================================= ===============================

The advice to software under revision 3 holds, and ``ERR.OVERFLOW`` now marks every lane that lost words in the
cases above. While a lane acquires, ``FREQ`` reads -8 or more and the loop runs with twice the integral gain that
``TR_GAIN`` sets; a lane that has not found its mark by the end of the preamble is left out of its sector with
``ERR.OFFSET`` set, as before, and clearing and setting ``TR_EN`` starts a new acquisition. ``PHASE_CLAMP`` now marks
a symbol dropped at the spare sample's end: once in the data of a sector, it means that lane's words after it are one
symbol off.

Hand-off sets. ``make rev4-handoff`` writes revision 4's set for each clock (``build/rev4/handoff_150mhz/`` and
``build/rev4/handoff_136mhz/``). In run 34 each set agreed with the netlist's reference session at every port, and the
top's own Liberty lay within 2.3 ps optimistic and 16.8 ps pessimistic.

Timing (run 34, sign-off's figures). Setup at the slow corner is +0.254 ns at 6.66 ns and +0.494 ns at 7.35 ns for
the top, both on the AFE offset output, and +0.271 ns and +0.723 ns inside the lane. Hold at the fast corner is
+0.102 ns at the top and +0.066 ns in the lane. The AFE registers' latest clock is 1.168 ns against 1.310 ns at
6.66 ns. The static drop is 0.173% at the top and 0.103% in the lane at 6.66 ns, on the edge pins of release 1.0.1.

Revision 4 is made with ``make -f eco/rev4/rev4.mk`` and ``make rev4-all``. Revision 3's layouts are not needed by
it and stay out of ``make`` and CI (``make rev3-all``, with release 1.5's run at ``5e1b6fc``).
