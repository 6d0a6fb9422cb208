Release 1.3, the production base
================================

Run 25 is the release run of release 1.3. A clean clone of the project at ``ede75b9`` with an empty build folder
ran ``make`` (8 min 21 s, exit 0). It then took ``b1680e0``, which adds run 24's sign-off record at 6.66 ns, and
ran ``make signoff SIGNOFF_FLAGS=--release`` (71 min 53 s, exit 2). While that ran, the clone took ``5aa752a``
(the lane's record at 7.35 ns) before the lane's 7.35 ns configuration started, and ``4248676`` (the top's) only
after the top's 7.35 ns run had read the file, so that run failed ``record`` (below). These commits change only
``runs/signoff.csv``, and the ``make`` inside ``make signoff`` found every stage up to date, so no layout was
built again. The clone then took ``42da55f`` (the pictures of this run's layouts, and a make rule that runs each
hand-off set's checks on after a failing one), ran the top's 7.35 ns configuration again, and then the checks
that read it. Release 1.3 is commit ``42da55f``.

Verdicts
--------

================================ ============ ================================================================
configuration                    verdict      passed, not applicable
================================ ============ ================================================================
``rdc_lane_150mhz-base``         SIGNOFF PASS 31 passed; rebuilt, levels and faults not applicable
``rdc_top_150mhz-base``          SIGNOFF PASS 33 passed, ``levels`` on ``rdc_lane_150mhz-base``; faults not applicable
``rdc_lane-base``                SIGNOFF PASS 31 passed; rebuilt, levels and faults not applicable
``rdc_top-base``                 SIGNOFF PASS 33 passed, ``levels`` on ``rdc_lane-base``; faults not applicable
================================ ============ ================================================================

``rdc_top-base`` passed in a second run. In the first it failed ``record`` alone ("runs/signoff.csv has no row
for rdc_top-base"), with 32 other items passed: its record row came from run 24's ``--record`` run of the same
layout, which had not ended when the release run's record check read the file. The clone took the row's commit
(``4248676``), and once ``make signoff`` had ended, ``signoff run signoff/rdc_top_base.toml --release`` ran again
at ``42da55f`` (843 s) and passed. The checks that read that configuration's run (own checks at 7.35 ns, worst
paths, the hand-off set, the named endpoints and the comparison below) were then run again on it.

Key figures, sign-off's own:

======================================= ================ ================ ================ ================
figure                                  lane, 6.66 ns    top, 6.66 ns     lane, 7.35 ns    top, 7.35 ns
======================================= ================ ================ ================ ================
setup slack, slow corner (ns)           +0.209           +0.222           +0.623           +0.462
hold slack, fast corner (ns)            +0.086           +0.114           +0.086           +0.114
throughput, workload run (Mb/s)         600.6            600.6            544.2            544.2
power, workload, typical (mW)           27.3             128.8            24.9             117.3
static drop, worst rail                 0.073%           0.200%           0.067%           0.182%
coverage, lines and branches            99.5%, 98.7%     98.4%, 97.7%     99.5%, 98.7%     98.6%, 97.8%
mutants caught, all and control         27/30, 18/20     27/30, 18/20     27/30, 17/20     27/30, 18/20
cells synthesized                       17,516           9,250            17,516           9,250
cells placed (spares included)          20,274           14,211           20,274           14,211
======================================= ================ ================ ================ ================


Earlier releases
----------------

``make`` rebuilt releases 1.0.1, 1.1 and 1.2.1 beside the base. Their final DEF and netlists equal run 23's build
byte for byte, at both levels (``rdc_lane`` and ``rdc_top`` of ``build/``, ``build/eco/`` and ``build/150mhz/``,
12 files, compared with ``cmp``). The base's own final DEF, netlists, lane LEF and slow Liberty equal run 24's.
Their configurations were not signed off again in this run; their verdicts stand as recorded in runs 22 and 23.

Timing
------

Worst path of each kind at each corner from sign-off's own reports (``make worst-paths``), ns. The lane's worst
late path at both clocks is the reset's recovery into the deskew block: ``rst_n`` to ``u_deskew.base[8]``, with
2.664 ns (6.66 ns) or 2.940 ns (7.35 ns) of input budget and 4.178 ns of reset tree at the slow corner.

================================ ========================== ========================== ========================== ==========================
mode, corner, check              ``rdc_lane_150mhz-base``   ``rdc_top_150mhz-base``    ``rdc_lane-base``          ``rdc_top-base``
================================ ========================== ========================== ========================== ==========================
func, slow, late                 +0.209 recovery            +0.222 AFE output          +0.623 recovery            +0.462 AFE output
func, slow, hold                 +0.238 SRAM ``A_DIN``      +0.470 scan input          +0.238                     +0.470
func, typical, late              +1.671                     +0.942                     +2.085                     +1.182
func, typical, hold              +0.159                     +0.281                     +0.159                     +0.281
func, fast, late                 +2.431                     +1.305                     +2.845                     +1.545
func, fast, hold                 +0.086 ``rb_wdata[4]``     +0.146 scan input          +0.086                     +0.146
shift, slow, hold                +0.238                     +0.359 lane ``rst_n``      +0.238                     +0.359
shift, fast, hold                +0.086                     +0.114 AFE output          +0.086                     +0.114
================================ ========================== ========================== ========================== ==========================

The top's worst setup path at both clocks is the AFE code launch, ``u_afe0.afe_offset[11]`` to ``afe_offset[11]``:
1.137 ns of launch clock and 0.751 ns of data against 4.33 ns (4.78 ns) of output budget. The AFE registers'
latest clock is 1.155 ns against 1.31 ns at 6.66 ns and 1.55 ns at 7.35 ns (``make port-latency``; release
1.2.1: 1.140 ns).

Named endpoints
---------------

The plan's likeliest limits of the period, at the slow corner: synthesis (no wires, ideal clocks), placement
(estimate, ideal clocks) and sign-off (``make base-reports``, sign-off's parasitics), ns, with release 1.2.1's
sign-off figure (run 23) beside them:

=============================== ========== ======== ============ ============ ==============
group                           synthesis  placed   6.66 ns      7.35 ns      1.2.1, 6.66 ns
=============================== ========== ======== ============ ============ ==============
lane ``DET_COUNT`` increment    +1.888     +1.086   +0.947       +1.637       +0.952
lane other revision 1 counters  +2.392     +1.689   +1.429       +2.119       +1.564
lane revision 1 read data       +3.615     +1.372   +1.284       +1.974       +1.427
lane deskew SRAM read           +0.640     +0.480   +0.266       +0.956       +0.290
lane canceller into branch      +2.021     +0.862   +0.859       +1.549       +0.952
metric
lane add-compare-select         +2.245     +1.041   +0.636       +1.326       +0.877
top ``OVERFLOW_COUNT``          +2.376     +2.348   +2.195       +2.885       +1.540
top other revision 1 counters   +2.275     +1.716   +1.576       +2.266       +1.542
top revision 1 read data        +3.678     +2.030   +1.438       +2.128       +1.272
top AFE code launch             +1.721     +1.295   +0.222       +0.462       +0.302
top AFE sample capture          +1.909     +1.607   +0.427       +0.667       +0.430
=============================== ========== ======== ============ ============ ==============

Each SRAM is clocked before its earliest output register: by 0.087 ns (``u_sram_even``) and 0.048 ns
(``u_sram_odd``) at the slow corner, and 0.037 and 0.029 ns at the fast one (``make base-reports``; release 1.2.1:
up to 0.063 ns at the slow corner). The base's lane gives up 24 ps on the SRAM read and 241 ps on the
add-compare-select recursion against release 1.2.1 at 6.66 ns, and every named group keeps positive slack.

Comparison with release 1.2.1
-----------------------------

From ``make base-compare`` with release 1.2.1's runs and checks taken from run 23's build:

::

    Production base against release 1.2.1 (sign-off figures; the base at 6.66 ns and at 7.35 ns)

                                              1.2.1    6.66 ns    7.35 ns
    rdc_lane
      setup slack, func, slow (ns)            0.290      0.209      0.623
      hold slack, func, slow (ns)             0.236      0.238      0.238
      setup slack, func, typical (ns)         1.768      1.671      2.085
      hold slack, func, typical (ns)          0.145      0.159      0.159
      setup slack, func, fast (ns)            2.495      2.431      2.845
      hold slack, func, fast (ns)             0.063      0.086      0.086
      setup slack, shift, slow (ns)          20.348     20.213     20.213
      hold slack, shift, slow (ns)            0.236      0.238      0.238
      setup slack, shift, typical (ns)       21.772     21.675     21.675
      hold slack, shift, typical (ns)         0.145      0.159      0.159
      setup slack, shift, fast (ns)          22.499     22.435     22.435
      hold slack, shift, fast (ns)            0.063      0.086      0.086
      utilization (%)                          60.1       61.0       same
      cells, synthesized                      17516      17516       same
      cells placed, spares aside              19763      19950       same
      spare groups, cells                      none    18, 324       same
      clock buffers                             422        613       same
      power, workload, typical (mW)            26.7       27.3       24.9
      static drop, worst rail (%)             0.054      0.073      0.067
      current density, worst share            0.259      0.212      0.193

    rdc_top
      setup slack, func, slow (ns)            0.303      0.222      0.462
      hold slack, func, slow (ns)             0.478      0.470      0.470
      setup slack, func, typical (ns)         1.004      0.942      1.182
      hold slack, func, typical (ns)          0.280      0.281      0.281
      setup slack, func, fast (ns)            1.348      1.305      1.545
      hold slack, func, fast (ns)             0.161      0.146      0.146
      setup slack, shift, slow (ns)          17.720     17.786     17.786
      hold slack, shift, slow (ns)            0.401      0.359      0.359
      setup slack, shift, typical (ns)       20.183     20.245     20.245
      hold slack, shift, typical (ns)         0.202      0.218      0.218
      setup slack, shift, fast (ns)          21.431     21.487     21.487
      hold slack, shift, fast (ns)            0.099      0.114      0.114
      utilization (%)                          74.7       75.0       same
      cells, synthesized                       9273       9250       same
      cells placed, spares aside              13222      13541       same
      spare groups, cells                      none    38, 670       same
      clock buffers                             404        428       same
      power, workload, typical (mW)           125.8      128.8      117.3
      static drop, worst rail (%)             0.169      0.200      0.182
      current density, worst share            0.283      0.272      0.246

The base's lane has 191 more clock buffers than release 1.2.1's (613 against 422), and its top 24 more; the lane
holds 36 more clock sinks, and the cause of the rest was not traced in this run.

Own checks
----------

Every check passed on the base's layouts (``make base-checks-on-layout``): the trunk report (lane 120 trunk nets,
top 110, none failing), the scan shift through every chain (lane 289 flops a chain; top 1,437 or 1,438 through the
lanes and 161 on chain 8; spare flops per chain in the report), the four-state reset simulation on the RTL, the
synthesized and the final netlists, the loop and link counts (decision link 3 registers, timing loop 11), the
strict antenna deck on the top's GDS (31 rules, no marker) and the spare check on the placed and final DEF of both
levels. The spare check's five bad cases were each refused with the unchanged DEF passing first. At each clock
(``make base-checks-on-signoff``) the current density (lane 0.212 and top 0.272 of the allowed at 6.66 ns, 0.193
and 0.246 at 7.35 ns), flat timing in both modes at both corners (register paths: setup +0.266 ns at 6.66 ns and
+0.956 ns at 7.35 ns, hold +0.088 ns) and the port register latency passed.

Hand-off sets
-------------

The set of each clock agreed with sign-off within 2 ps at every port in both modes and at every corner
(``handoff-check-netlist``). The top's own Liberty did not pass its check at either clock: at the slow corner it
gives ``apb_enable`` 0.8294 ns of hold slack where the netlist has 0.8679 ns, and ``apb_sel`` 0.7667 against
0.7999 ns, in both modes, so the model is 38.5 ps and 33.2 ps pessimistic against the 25 ps that the check allows.
Every other port is within 4 ps optimistic and 25 ps pessimistic. Release 1.2.1's model was 9 ps pessimistic at
``apb_enable`` (0.8266 against 0.8358 ns): the netlist's slack rose by 32 ps in the base and the model's by 3 ps.
The worst hold endpoint from ``apb_enable`` is ``u_apb.apb_slverr``, whose path crosses seven cells of the APB
slave in the north strip. The cause of the model's larger pessimism was not found in this run, and the item is
open. In the first pass the failing Liberty check stopped each set's bad-Liberty case from running; the make rule
now runs on after a failing check.

What was not run
----------------

The configurations of releases 1.0, 1.1 and 1.2.1 were not signed off again (their layouts are unchanged). The
kit's extra DRC rules ran inside every sign-off run. The scan shift, reset simulation, loop counts and strict
antenna deck read no clock period and ran once for both clocks.

