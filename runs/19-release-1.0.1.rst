Release 1.0.1
=============

Release 1.0.1 is commit ``e96071f``. It changes no RTL. It constrains the reset inputs so that the top's
Liberty can state them, makes the Liberty comparison part of the hand-off check, measures the top's static drop
with the grid fed where the chip reaches it, and settles top mutant 92 with a proof.

The run was made from a clean clone of ``e96071f`` with an empty build folder::

    make THREADS=8                                  2 min 12 s
    make THREADS=8 signoff SIGNOFF_FLAGS=--release  32 min 34 s

The top's new figures had been recorded first in a sign-off run of their own without DRC and LVS, on the same
layout (``runs/signoff.csv`` at ``e96071f``), because sign-off does not allow ``--record`` in a release run. The
layouts of the release run were byte for byte those of that run (DEF of both levels compared). The lane's layout
is that of release 1.0.

Verdicts
--------

::

    SIGNOFF PASS rdc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rdc_top: 32 passed; not applicable: frozen, faults

Both ran with the release bars. ``signoff/pending`` and ``tb/pending`` were empty. The top's ``rebuilt`` check
held the committed feed points equal to the routed database's. DRC took 9 minutes on the lane and 16 on the top,
LVS 6 and 11. Every own check that ``make signoff`` runs passed, the hand-off set agreed with sign-off within
2 ps at every port in both modes and at every corner, its Liberty passed the comparison, and the bad Liberty was
refused.

Reset inputs
------------

Release 1.0 bounded ``rst_n`` and ``presetn`` in the functional mode with ``set_max_delay -ignore_clock_latency``
of one period and no hold check. The timing model folds clock latency into its checks, so the top's Liberty read
the two ports up to 0.941 ns and 0.446 ns more optimistic than the netlist (run 18).

Only the release of a reset is timed: assertion clears the synchronizer's two flops at once. Each reset is now an
ordinary input of its own clock, with the default budget of 40% of the period from the mean clock arrival and its
removal check kept. The checks fall on the synchronizer's two flops only. A release outside the window can leave
the first flop metastable, and the second gives it a full period, so the domain leaves reset one edge later at
most. The top's layout was rebuilt with these constraints: the synthesized netlist gained 12 cells and the
placement changed, because the reset paths no longer carry the slack of a whole period.

The first sign-off of the new layout then showed the same fault in the shift mode. With the synchronizers
bypassed, ``presetn`` reaches the data input of ``u_bridge.u_apb_sync.first_stage``, a ``pclk`` to ``clk``
crossing that sign-off requires to be bounded without clock latency, and the Liberty read it 0.128 ns optimistic
at the slow corner. ``rst_n`` reaches ``u_apb.u_core_sync.first_stage`` the same way. Two other forms were tried
on that layout and dropped:

* a false path from each reset port to the other clock: sign-off's ``constrained`` check failed it as a crossing
  with no bound
* ``clk`` and ``pclk`` timed together in the shift mode: hold failed by 0.10 ns at the fast corner on the
  request fields' synchronizer

The shift constraints now disable the setup and hold checks at those two data inputs, which the scan mux holds off
in that mode. Sign-off passed the constraints, and the comparison then passed in both modes.

Liberty against the netlist, worst difference per port class over the three corners (Liberty above the
reference is optimistic; bounds 4 ps and 25 ps):

============= ======= ===================================== =====================================
ports         mode    most optimistic                       most pessimistic
============= ======= ===================================== =====================================
rst_n         func    1.6 ps (setup, typical)               1.8 ps (hold, typical)
presetn       func    1.3 ps (setup, typical)               1.6 ps (hold, slow)
afe_*         func    2.2 ps (afe_sample, setup, slow)      13.8 ps (afe_gain, hold, fast)
fmt_*         func    2.4 ps (fmt_valid, hold, slow)        13.8 ps (fmt_data, hold, fast)
apb_*         func    1.7 ps (apb_rdata, hold, slow)        9.9 ps (apb_addr, hold, slow)
scan, test    func    2.2 ps (scan_out, hold, slow)         14.5 ps (scan_out, hold, fast)
rst_n         shift   0.9 ps (setup, fast)                  2.5 ps (hold, slow)
presetn       shift   1.2 ps (setup, typical)               1.6 ps (hold, slow)
other ports   shift   2.4 ps (fmt_valid, hold, slow)        14.5 ps (scan_out, hold, fast)
============= ======= ===================================== =====================================

The bad input, a copy of the set whose slow Liberty gives ``rst_n``'s release 0.2 ns less setup time, was
refused::

    FAIL func slow setup rst_n: Liberty 1.3798 ns, reference 1.1786 ns

Static drop at the edge pins
----------------------------

Sign-off now feeds the top's grid at the centre of each strap-end pin on TopMetal2, 34 on each edge for each
net, from ``signoff/rdc_top.power.toml``. ``make power-sources`` writes the points from the routed database, and
sign-off's ``rebuilt`` check holds the committed copy equal to them. The same layout was also run with the
straps fed along their whole length (``--only power,ir``, the configuration of release 1.0):

===== ================================================== ==================================================
net   fed along every strap                              fed at the edge pins
===== ================================================== ==================================================
VDD   0.112%, 1.34 mV at ``clk_relay_east_north_buf``   0.145%, 1.74 mV at ``clk_relay_east_north_buf``
      (1,338.5, 1,228.0)                                 (1,338.5, 1,228.0)
VSS   0.063%, 0.76 mV at a filler beside that buffer     0.103%, 1.24 mV at a supply pin of ``u_lane0``
      (1,334.4, 1,224.7)                                 (739.1, 2,145.2)
===== ================================================== ==================================================

Fed along the straps, the drop sits at the east column's clock relays, where the buffers draw most current
through the lower layers. Fed at the edges, the straps themselves add about 0.03 to 0.04% on the way to the
middle of the die, so the worst ``VSS`` point moves to lane 0's pins half-way between the edges. Both are well
under the share of 1.0%. Run 18's layout read 0.140% and 0.068% fed along the straps.

Top mutant 92
-------------

The survivor is ``rtl/rdc_bridge_core.v`` line 120: in state ISSUE under the APB reset indication, the answer
toggle is set instead of cleared. It is an equivalent mutant for the specified clocks, and no bench can kill it
at the ports. ``make mutant92-proof`` proves every output of the APB bridge (APB outputs, register bus request
fields and the core reset) equal to the design's, with both clocks free inputs whose rising edges keep the ratio
of 7.35 ns to 20 ns (two or three ``clk`` edges in a ``pclk`` period, five or six in two) and both resets free. The
proof is complete (property-directed reachability), with lemmas that every other register is equal. It took 95 s.
``make mutant92-proof-bad`` runs it with ``pclk`` allowed as fast as ``clk`` and ends in a difference at the
outputs, as it must.

Why the mutant is hidden: ISSUE lasts one cycle and is entered only without the indication, so the mutant acts at
the first ``clk`` edge that sees it, and the IDLE branch clears the toggle at the next edge, at most 29.4 ns after
``presetn`` falls. The APB side's answer synchronizer is held in reset until two ``pclk`` edges after ``presetn``
rises and first samples at least 40 ns after the fall. The clear in ISSUE is still needed: it keeps the toggle at
its reset value from the first cycle in which the core sees an APB reset, so the bridge does not depend on that
margin. With ``pclk`` as fast as ``clk`` the mutant is seen, and the design itself can issue again a request
that the reset abandoned (outside the interface specification, listed as a weakness).

The release run's mutant check caught 27 of 30 and 17 of 20 (control) at the lane, and 27 of 30 and 18 of 20 at
the top. The survivors were lane 6, 8, 12, 96, 102 and 107 and top 1, 10, 14, 92 and 99, the same mutants as in
run 18 with the APB request load numbered 10 where it was 8.

Timing
------

The lane's worst paths are those of run 18. The top's, from ``make worst-paths`` (ns), with TNS 0 at every mode
and corner:

===== ======= ============= ======= ============================================================
mode  corner  check         slack   path, and what makes it up
===== ======= ============= ======= ============================================================
func  slow    output setup  0.590   ``u_afe3.afe_offset[9]`` to ``afe_offset[45]``: the AFE budget of 4.78
                                    from the pin, a clock latency of 1.106 and 0.654 of data
func  slow    hold          0.471   ``fmt_ready`` to ``u_fmt.spare_valid``: no input delay for hold
func  typical output setup  1.257   ``u_afe0.afe_gain[9]`` to ``afe_gain[9]``
func  typical hold          0.285   ``u_afe1.afe_offset[1]`` to ``u_afe1.afe_offset[2]``'s scan input
func  fast    output setup  1.589   as at the typical corner
func  fast    hold          0.159   ``fmt_ready`` to ``u_fmt.spare_valid``
shift slow    recovery      15.643  ``rst_n`` to ``u_fmt.spare_data[25]``: 8.720 of reset buffering
shift slow    hold          0.304   ``rst_n`` to lane 1's ``rst_n`` pin, bypassed in test mode
shift typical output hold   0.201   ``u_afe2.afe_offset[7]`` to ``afe_offset[31]``
shift fast    output hold   0.095   as at the typical corner, with no output delay for hold
===== ======= ============= ======= ============================================================

Release 1.0's worst setup path was ``u_afe1.afe_offset[11]`` to ``afe_offset[23]`` at 0.518, and its worst hold
``presetn`` to the APB reset synchronizer in the shift mode at 0.069. Both moved with the new placement.

Figures
-------

================================ ============== ==============
figure (``rdc_top``)             run 18 (1.0)   run 19 (1.0.1)
================================ ============== ==============
setup slack, func, slow          +0.518 ns      +0.590 ns
hold slack, shift, fast          +0.069 ns      +0.095 ns
hold slack, func, fast           +0.159 ns      +0.159 ns
synthesized cells                9,211          9,223
placed cells                     13,278         13,221
wire length                      1,042,570 um   1,041,974 um
clock trunk nets                 99             108
port registers' spread           0.084 ns       0.159 ns
AFE registers' latest clock      1.133 ns       1.160 ns
flat boundary hold               0.136 ns       0.151 ns
static drop VDD / VSS            0.140 / 0.068% 0.145 / 0.103% (edge pins)
power                            117.6 mW       117.3 mW
current density, worst share     0.245          0.262
exceptions, functional and shift 16            13
================================ ============== ==============

Not run or not checked
----------------------

* DRC at release leaves out the kit's extra rules, which sign-off does not run for a release of over 10,000
  cells. The sign-off of the same layout without ``--release`` ran them and passed. Density was checked in
  neither.
* The mutant 92 proof covers the functional mode. In ``test_mode`` the synchronizers are bypassed and the outputs
  can differ; that was not pursued.
* The drop of the chip's own grid up to the edge pins is the chip's.
