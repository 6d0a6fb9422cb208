150 MHz grade, first closure
============================

Run 21 closed revision 1 (release 1.1's function) again from synthesis at a ``clk`` period of 6.66 ns. The RTL is
ECO 1's patched copy and the testbench is ECO 1's, both unchanged. Synthesis, placement, clock tree and repair ran
for the new period with release 1.0's floorplan, pin, SRAM, grid, scan and trunk scripts, in ``build/150mhz``.
Each level was then signed off once in a whole run of ``signoff/rdc_lane_150mhz.toml`` and
``signoff/rdc_top_150mhz.toml`` (the top with ``--record``), with the kit's extra DRC rules. The layout that the
grade ships is this one. The run decided two things: the SRAMs' clock pins hang on their output registers' leaf
after the tree, and the bench's ``stall_over`` run stays a listed miss of the grade.

Flow figures
------------

Slack at the slow corner from the flow's own views at each saved stage (ideal clocks before the tree), ns:

============= ============ ============ ============ ============ ============ ============
level         synthesis    placed       tree         global route routed       after ECO
============= ============ ============ ============ ============ ============ ============
``rdc_lane``  met by 0.001 +0.476       +0.269       +0.265       +0.282
              (estimate)
``rdc_top``   missed by    +1.046       +0.182       +0.351       +0.348       +0.348, hold
              0.33                                                             0.048 -> 0.152
              (estimate)
============= ============ ============ ============ ============ ============ ============

Synthesis's own estimate at the top names ``presetn`` into the bridge's reset indication synchronizer, a path that
the constraints bound by ``set_max_delay`` and that the estimate times without the reset tree, so it did not
stop the run. Synthesis gave 17,518 cells for the lane and 9,277 for the top (17,520 and 9,234 at 7.35 ns). The
global route ended with no overflow at either level (``Total`` congestion 0 / 0 / 0). The placed slack at the
slow corner was positive at both levels, within the 5% of the period that the plan allows for going on to the
tree.

Named endpoints
---------------

The endpoint groups that the plan names as the likeliest limits of 6.66 ns, from the synthesized netlist (no
wires, ideal clocks), the placed database (placement estimate, ideal clocks) and the routed layout with sign-off's
slow-corner parasitics (``make grade150-lane-named grade150-top-named``, ``make grade150-reports``), ns:

============================== ========== ======== ========= =============================================
group                          synthesis  placed   sign-off  worst path at sign-off
============================== ========== ======== ========= =============================================
lane ``DET_COUNT`` increment   +1.888     +1.025   +0.952    ``det_count[1]`` to ``det_count[31]``
lane other revision 1 counters +2.392     +1.857   +1.564    ``slips_north[0]`` to ``slips_north[7]``
lane revision 1 read data      +3.615     +1.650   +1.427    ``word_access[5]`` to ``rb_rdata[5]``
lane deskew SRAM read          +0.640     +0.476   +0.290    ``u_sram_even`` ``A_DOUT[30]`` to
                                                             ``even_word[30]``
lane canceller into branch     +2.021     +0.919   +0.952    ``xt_sample[3]`` to ``g_level[8].value[3]``
metric
lane add-compare-select        +2.245     +1.155   +0.877    state 12 to state 14
lane, whole level                         +0.476   +0.290    the SRAM read
top ``OVERFLOW_COUNT``         +2.476     +1.712   +1.540    ``u_merge.overflow[0]`` to ``overflow_count[11]``
top other revision 1 counters  +2.278     +1.620   +1.542    ``u_skew.missing[2]`` to ``missing_count[2]``
top revision 1 read data       +3.291     +1.346   +1.272     ``u_regbus.ack[1]`` to ``bus_rdata[17]``
top AFE code launch            +1.721     +1.046   +0.302    ``u_afe3.afe_offset[7]`` to ``afe_offset[43]``
top AFE sample capture         +1.909     +1.616   +0.430    ``afe_sample[7]`` to ``u_afe0.smp_data[7]``
top, whole level                          +1.046   +0.302    the AFE code launch
============================== ========== ======== ========= =============================================

Revision 1's counters and read data were the plan's first worry (-0.21 and -0.31 ns by estimate from run 20,
where the ECO had placed them into a finished layout). Synthesized and placed with the rest, they closed with
about 1 ns left. The SRAM read is the lane's worst path, as the review expected.

SRAM clock
----------

The tree builder puts macros on a tree of their own. The grade's lane takes the SRAMs' clock pins off the clock
net before the tree (``flow/scripts/sram_clock_detach.tcl``) and hangs each one after it on the leaf that clocks
most of its output registers (``sram_clock_attach.tcl``). A leaf holds 8 sinks at most, the library's fanout
limit, so each SRAM shares its last buffer with 7 of its 32 output registers, and the other 25 sit on 7 other
leaves beside it. The tree stage's log::

    SRAM clock: u_deskew.u_sram_even.u_macro/A_CLK on clknet_leaf_222_clk (driver clkbuf_leaf_222_clk, 8 sinks), with 7 of its 32 output registers; the rest on 7 other leaves
    SRAM clock: u_deskew.odd_word\[23\]$_DFF_PN0_ moved from clknet_leaf_243_clk to clknet_leaf_244_clk
    SRAM clock: u_deskew.u_sram_odd.u_macro/A_CLK on clknet_leaf_243_clk (driver clkbuf_leaf_243_clk, 8 sinks), with 8 of its 32 output registers; the rest on 7 other leaves

Clock arrivals with sign-off's parasitics, SRAM clock pin against its output registers (``make grade150-reports``,
``build/checks/150mhz/sram_skew_*.txt``), ns:

=========== ============ ======== ===================== ==========================
corner      SRAM         A_CLK    output registers      earliest register less the
                                                        SRAM
=========== ============ ======== ===================== ==========================
slow        even         1.038    0.975 to 1.038        -0.063
slow        odd          1.044    1.005 to 1.043        -0.039
fast        even         0.436    0.413 to 0.442        -0.023
fast        odd          0.449    0.422 to 0.448        -0.026
=========== ============ ======== ===================== ==========================

The SRAM sits at the end of its leaf's wire, so it is clocked up to 63 ps after the earliest of its registers.
Sign-off's worst path, ``A_DOUT[30]`` into ``even_word[30]``, has 5.686 ns of data (the SRAM's clock-to-output with
the late derate) between a launch clock of 1.038 ns and a capture clock of 0.856 ns (the register's 0.975 ns with
the early derate of OCV), and keeps +0.290 ns, against the review's estimate of about 0.4 ns before skew and wire.

Sign-off
--------

::

    SIGNOFF FAIL rdc_lane_150mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rdc_top_150mhz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: faults, record

Every timing, layout, deck, equivalence and power check passed at both levels: DRC with the extra rules (1,685 s
into the lane's run), LVS, the frozen check against release 1.0.1's layouts (pins, pin order and outline), the
drop and the power check at 6.66 ns. The record check failed at the lane because no figure of the grade had been
recorded yet. What failed otherwise is one run of the locked testbench, and with it the checks that need every
run to pass.

``stall_over`` at 6.66 ns::

    FAIL at 164731.0 ns: OVERFLOW_COUNT alias reads 2, so its reads took 2, outside 0 to 1

The run stalls the formatter for 1,226 cycles after word 400, and the testbench expects exactly one overflow event.
In an RTL run with a monitor bound to ``u_merge.overflow`` (a scratch build outside the project), lane 0 overflowed
once at 7.35 ns (179,402 ns) and twice at 6.66 ns (163,013 and 163,653 ns, 96 cycles apart). The overflow rule
(design plan, "Merge and formatter port") fires each time a lane's count reaches the word beyond its next unread
word, and the merge goes on taking words for a while after the formatter stops, so a stall can count more than one
event. The stall is counted in cycles, but the sector set-up and the alias reads run on the 20 ns ``pclk``, so at
6.66 ns the stall meets the merge at another point of its round. We did not trace which access moves it. The
testbench and the RTL are locked for the grade, so the run stays failed and stands in ``signoff/pending`` at both
levels, with ``gatesim`` (the same run on the netlists) and ``coverage`` and ``mutants``, which cannot run while
one of their runs fails. The workload run gave 600.6 Mb/s (``FIGURE throughput_mbps``).

Worst paths, before and after
-----------------------------

Before is release 1.1 (run 20, 7.35 ns), after is this run (6.66 ns). These are the worst late and early checks
of each mode and corner from sign-off's reports (``make worst-paths``), in ns. At the lane the worst setup path
moved from revision 1's ``DET_COUNT`` increment to the SRAM read, and at the top from the ``OVERFLOW_COUNT`` path
to the AFE code launch, whose clock latency and launch take 1.807 ns of the 2.11 ns that the AFE budget leaves. The
shift mode's recovery at the top gained 2.2 ns, because the reset tree was built again with the rest.

Lane, run 20::

    mode   corner           check         slack ns  path  (ns: what makes it up)
    func   fast_1p32V_m40C  recovery         2.887  rst_n to u_viterbi.g_state[0].u_acs.metric[0]$_DFFE_PN0P_/RESET_B  (input delay 2.940, data 1.614, capture clock 0.389, library -0.078)
    func   fast_1p32V_m40C  hold             0.082  u_deskew.packer[13]$_DFF_PN0_/Q to u_deskew.u_sram_odd.u_macro/A_DIN[13]  (launch clock 0.419, data 0.407, capture clock 0.370, library +0.337)
    func   slow_1p08V_125C  setup            0.483  u_regs.det_count[6]$_DFFE_PN0P_/Q to u_regs.det_count[23]$_DFFE_PN0P_/D  (launch clock 1.042, data 6.170, capture clock 0.926, library -0.401)
    func   slow_1p08V_125C  hold             0.254  u_deskew.packer[5]$_DFF_PN0_/Q to u_deskew.u_sram_even.u_macro/A_DIN[5]  (launch clock 0.947, data 1.009, capture clock 0.856, library +0.837)
    func   typ_1p20V_25C    recovery         2.215  rst_n to u_deskew.even_word[1]$_DFF_PN0_/RESET_B  (input delay 2.940, data 2.423, capture clock 0.585, library -0.137)
    func   typ_1p20V_25C    hold             0.172  rb_wdata[10] to u_regs.wdata_port[10]$_DFF_PN0_/D  (input delay 0.000, data 0.735, capture clock 0.652, library -0.139)
    shift  fast_1p32V_m40C  recovery        22.477  rst_n to u_viterbi.g_state[0].u_acs.metric[0]$_DFFE_PN0P_/RESET_B  (input delay 16.000, data 1.614, capture clock 0.389, library -0.078)
    shift  fast_1p32V_m40C  hold             0.082  u_deskew.packer[13]$_DFF_PN0_/Q to u_deskew.u_sram_odd.u_macro/A_DIN[13]  (launch clock 0.419, data 0.407, capture clock 0.370, library +0.337)
    shift  slow_1p08V_125C  recovery        20.469  rst_n to u_viterbi.g_state[0].u_acs.metric[0]$_DFFE_PN0P_/RESET_B  (input delay 16.000, data 3.987, capture clock 0.878, library -0.203)
    shift  slow_1p08V_125C  hold             0.254  u_deskew.packer[5]$_DFF_PN0_/Q to u_deskew.u_sram_even.u_macro/A_DIN[5]  (launch clock 0.947, data 1.009, capture clock 0.856, library +0.837)
    shift  typ_1p20V_25C    recovery        21.805  rst_n to u_deskew.even_word[1]$_DFF_PN0_/RESET_B  (input delay 16.000, data 2.423, capture clock 0.585, library -0.137)
    shift  typ_1p20V_25C    hold             0.172  rb_wdata[10] to u_regs.wdata_port[10]$_DFF_PN0_/D  (input delay 0.000, data 0.735, capture clock 0.652, library -0.139)

Lane, run 21::

    mode   corner           check         slack ns  path  (ns: what makes it up)
    func   fast_1p32V_m40C  recovery         2.495  rst_n to u_viterbi.g_state[6].u_acs.metric[7]$_DFFE_PN0P_/RESET_B  (input delay 2.664, data 1.553, capture clock 0.364, library -0.092)
    func   fast_1p32V_m40C  hold             0.063  rb_wdata[16] to u_regs.wdata_port[16]$_DFF_PN0_/D  (input delay 0.000, data 0.453, capture clock 0.434, library -0.094)
    func   slow_1p08V_125C  setup            0.290  u_deskew.u_sram_even.u_macro/A_DOUT[30] to u_deskew.even_word[30]$_DFF_PN0_/D  (launch clock 1.038, data 5.686, capture clock 0.856, library -0.312)
    func   slow_1p08V_125C  hold             0.236  u_deskew.packer[22]$_DFF_PN0_/Q to u_deskew.u_sram_even.u_macro/A_DIN[22]  (launch clock 0.923, data 1.273, capture clock 1.038, library +0.902)
    func   typ_1p20V_25C    recovery         1.768  rst_n to u_viterbi.g_state[6].u_acs.metric[7]$_DFFE_PN0P_/RESET_B  (input delay 2.664, data 2.395, capture clock 0.533, library -0.147)
    func   typ_1p20V_25C    hold             0.145  rb_wdata[16] to u_regs.wdata_port[16]$_DFF_PN0_/D  (input delay 0.000, data 0.675, capture clock 0.628, library -0.148)
    shift  fast_1p32V_m40C  recovery        22.499  rst_n to u_viterbi.g_state[6].u_acs.metric[7]$_DFFE_PN0P_/RESET_B  (input delay 16.000, data 1.553, capture clock 0.364, library -0.092)
    shift  fast_1p32V_m40C  hold             0.063  rb_wdata[16] to u_regs.wdata_port[16]$_DFF_PN0_/D  (input delay 0.000, data 0.453, capture clock 0.434, library -0.094)
    shift  slow_1p08V_125C  recovery        20.348  rst_n to u_viterbi.g_state[6].u_acs.metric[7]$_DFFE_PN0P_/RESET_B  (input delay 16.000, data 4.008, capture clock 0.830, library -0.254)
    shift  slow_1p08V_125C  hold             0.236  u_deskew.packer[22]$_DFF_PN0_/Q to u_deskew.u_sram_even.u_macro/A_DIN[22]  (launch clock 0.923, data 1.273, capture clock 1.038, library +0.902)
    shift  typ_1p20V_25C    recovery        21.772  rst_n to u_viterbi.g_state[6].u_acs.metric[7]$_DFFE_PN0P_/RESET_B  (input delay 16.000, data 2.395, capture clock 0.533, library -0.147)
    shift  typ_1p20V_25C    hold             0.145  rb_wdata[16] to u_regs.wdata_port[16]$_DFF_PN0_/D  (input delay 0.000, data 0.675, capture clock 0.628, library -0.148)

Top, run 20::

    mode   corner           check         slack ns  path  (ns: what makes it up)
    func   fast_1p32V_m40C  output_setup     1.589  u_afe0.afe_gain[9]$_DFF_PP0_/Q to afe_gain[9]  (launch clock 0.521, data 0.240, output delay 4.780)
    func   fast_1p32V_m40C  hold             0.158  fmt_ready to u_fmt.spare_valid$_DFFE_PP0P_/D  (input delay 0.000, data 0.618, capture clock 0.505, library -0.095)
    func   slow_1p08V_125C  setup            0.381  u_merge.overflow[0]$_DFF_PP0_/Q to u_regbus.overflow_count[7]$_DFF_PP0_/D  (launch clock 1.165, data 6.372, capture clock 1.014, library -0.350)
    func   slow_1p08V_125C  hold             0.472  fmt_ready to u_fmt.spare_valid$_DFFE_PP0P_/D  (input delay 0.000, data 1.308, capture clock 1.019, library -0.233)
    func   typ_1p20V_25C    output_setup     1.257  u_afe0.afe_gain[9]$_DFF_PP0_/Q to afe_gain[9]  (launch clock 0.727, data 0.365, output delay 4.780)
    func   typ_1p20V_25C    hold             0.285  u_afe1.afe_offset[1]$_DFF_PP0_/Q to u_afe1.afe_offset[2]$_DFF_PP0_/SCD  (launch clock 0.649, data 0.183, capture clock 0.718, library -0.152)
    shift  fast_1p32V_m40C  recovery        20.626  rst_n to u_fmt.spare_data[25]$_DFFE_PP0P_/RESET_B  (input delay 16.000, data 3.503, capture clock 0.458, library -0.109)
    shift  fast_1p32V_m40C  output_hold      0.092  u_afe2.afe_offset[7]$_DFF_PP0_/Q to afe_offset[31]  (launch clock 0.435, data 0.187, output delay 0.000)
    shift  slow_1p08V_125C  recovery        15.557  rst_n to u_fmt.spare_data[25]$_DFFE_PP0P_/RESET_B  (input delay 16.000, data 8.808, capture clock 0.895, library -0.310)
    shift  slow_1p08V_125C  hold             0.306  rst_n to u_lane1/rst_n  (input delay 0.000, data 1.682, capture clock 0.900, library +0.426)
    shift  typ_1p20V_25C    recovery        18.935  rst_n to u_fmt.spare_data[25]$_DFFE_PP0P_/RESET_B  (input delay 16.000, data 5.287, capture clock 0.618, library -0.177)
    shift  typ_1p20V_25C    output_hold      0.198  u_afe2.afe_offset[7]$_DFF_PP0_/Q to afe_offset[31]  (launch clock 0.615, data 0.290, output delay 0.000)

Top, run 21::

    mode   corner           check         slack ns  path  (ns: what makes it up)
    func   fast_1p32V_m40C  output_setup     1.348  u_afe3.afe_offset[7]$_DFF_PP0_/Q to afe_offset[43]  (launch clock 0.487, data 0.274, output delay 4.330)
    func   fast_1p32V_m40C  hold             0.161  u_afe0.afe_offset[0]$_DFF_PP0_/Q to u_afe0.afe_offset[1]$_DFF_PP0_/SCD  (launch clock 0.463, data 0.124, capture clock 0.517, library -0.095)
    func   slow_1p08V_125C  output_setup     0.303  u_afe3.afe_offset[7]$_DFF_PP0_/Q to afe_offset[43]  (launch clock 1.091, data 0.716, output delay 4.330)
    func   slow_1p08V_125C  hold             0.478  u_afe0.afe_offset[0]$_DFF_PP0_/Q to u_afe0.afe_offset[1]$_DFF_PP0_/SCD  (launch clock 0.981, data 0.304, capture clock 1.131, library -0.240)
    func   typ_1p20V_25C    output_setup     1.004  u_afe3.afe_offset[7]$_DFF_PP0_/Q to afe_offset[43]  (launch clock 0.685, data 0.421, output delay 4.330)
    func   typ_1p20V_25C    hold             0.280  u_afe0.afe_offset[0]$_DFF_PP0_/Q to u_afe0.afe_offset[1]$_DFF_PP0_/SCD  (launch clock 0.645, data 0.186, capture clock 0.720, library -0.154)
    shift  fast_1p32V_m40C  recovery        21.431  rst_n to u_fifo.entry[12][9]$_DFFE_PP0P_/RESET_B  (input delay 16.000, data 2.662, capture clock 0.423, library -0.111)
    shift  fast_1p32V_m40C  output_hold      0.099  u_afe2.afe_offset[1]$_DFF_PP0_/Q to afe_offset[25]  (launch clock 0.436, data 0.180, output delay 0.000)
    shift  slow_1p08V_125C  recovery        17.720  rst_n to u_bridge.u_request_fields_sync.first_stage[15]$_DFF_PP0_/RESET_B  (input delay 16.000, data 6.611, capture clock 0.826, library -0.274)
    shift  slow_1p08V_125C  output_hold      0.401  u_afe2.afe_offset[1]$_DFF_PP0_/Q to afe_offset[25]  (launch clock 0.946, data 0.447, output delay 0.000)
    shift  typ_1p20V_25C    recovery        20.183  rst_n to u_fifo.entry[12][9]$_DFFE_PP0P_/RESET_B  (input delay 16.000, data 4.006, capture clock 0.589, library -0.180)
    shift  typ_1p20V_25C    output_hold      0.202  u_afe2.afe_offset[1]$_DFF_PP0_/Q to afe_offset[25]  (launch clock 0.614, data 0.278, output delay 0.000)

Figures
-------

Sign-off's figures of run 21 beside release 1.1's (run 20, lane / top):

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 30

   * - figure
     - ``rdc_lane_150mhz``
     - ``rdc_top_150mhz``
     - release 1.1, run 20
   * - setup slack, slow corner
     - +0.290 ns (SRAM read)
     - +0.303 ns (AFE launch)
     - +0.483 / +0.381 ns
   * - hold slack, fast corner
     - +0.063 ns
     - +0.099 ns (shift), +0.161 ns (func)
     - +0.082 / +0.092 ns
   * - throughput, workload
     - 600.6 Mb/s
     - 600.6 Mb/s
     - 544.2 Mb/s
   * - power, workload, typical corner
     - 26.69 mW (SRAM)
     - 125.78 mW with the lanes (SRAM)
     - 24.80 / 116.44 mW
   * - static drop, VDD / VSS
     - 0.054% / 0.045%
     - 0.136% / 0.169%
     - 0.066% / 0.040%; 0.145% / 0.102%
   * - current density, worst share of the allowed
     - 0.259
     - 0.283
     - 0.213 / 0.262
   * - cells, synthesized / placed
     - 17,516 / 19,763
     - 9,273 / 13,222, 76,236 over both levels
     - 17,518 / 19,735; 9,230 / 13,383
   * - wire length
     - 704,937 um
     - 1,063,696 um
     - 730,469 / 1,123,489 um
   * - mean clock latency, slow corner
     - 0.93 ns
     - 1.01 ns
     - 0.97 / 1.03 ns
   * - AFE registers' latest clock, slow corner
     - 
     - 1.140 ns (limit 1.31 ns)
     - 1.160 ns (limit 1.55 ns)
   * - port registers from their mean (sign-off's port skew), limit 500 ps
     - 0.108 ns
     - 0.219 ns
     - 0.078 / 0.163 ns

Own checks
----------

On the grade's layouts and sign-off runs (``make grade150-checks-on-layout grade150-checks-on-signoff``), all
passed: trunk report (0 of 104 and 0 of 110 trunk nets failing), scan shift through every chain, the four-state
reset simulation, the timing loop and decision link counts, the strict antenna deck on the top's GDS (no marker),
current density, flat timing in both modes (register paths: setup +0.290 ns at the slow corner, hold +0.101 ns at
the fast one) and port register latency, whose AFE limit is now derived from the period. The grade's hand-off set
agreed with sign-off within 2 ps at every port, its Liberty was within 2.5 ps optimistic and 13.7 ps
pessimistic, and the bad Liberty was refused (``make grade150-handoff``).

What was not run
----------------

The reset simulation runs its own bench at 7.35 ns in both grades. It is a zero-delay simulation in which the
period only sets the clock ratio and the run's length, so it was not run at 6.66 ns. The bench's coverage and
mutant checks were not run on the grade (see above), so no mutant of the grade was judged.
