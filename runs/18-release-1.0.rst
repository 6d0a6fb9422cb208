Release 1.0
===========

Release 1.0 is commit ``bfa0228``. It brings the drawn ``clk`` trunk down the top's west column (run 14), the
top's global route with no overflow (run 16), the lane's outline fixed at the figures of RTL freeze, the two
modules recoded after freeze for the sign-off command's mutant check, the operating envelope and its bench cases,
the timing loop counted on the netlist (run 15), the unit suites in CI (run 17) and the hand-off set.

The run was made from a clean clone of ``bfa0228`` with an empty build folder::

    make THREADS=8                                  2 min 35 s
    make THREADS=8 signoff SIGNOFF_FLAGS=--release  35 min 10 s

Sign-off does not allow ``--record`` in a release run, so the top's new figures had been recorded first in a run
of their own without DRC, on the same layout (commit ``bfa0228``, ``runs/signoff.csv``). The release run compared
its figures with that record and passed. The layouts of the release run were byte for byte those of that run.

Verdicts
--------

::

    SIGNOFF PASS rdc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ran with the release bars. ``signoff/pending`` and ``tb/pending`` were empty. DRC took 11 minutes on the
lane and 18 on the top, LVS 8 and 13.

Timing
------

The worst late and early check of each mode and corner (``make worst-paths``, from sign-off's reports), in ns.
TNS was 0 at every mode and corner of both levels.

======= ===== ======= ============= ======= ============================================================
level   mode  corner  check         slack   path, and what makes it up
======= ===== ======= ============= ======= ============================================================
lane    func  slow    setup         0.864   ``u_canceller.xt_sample[3]`` to ``u_branch.g_level[1].value[3]``:
                                            5.811 of data through the canceller's sum and the branch
                                            metric, launched at 1.043 and captured at 0.876
lane    func  slow    hold          0.262   ``u_deskew.packer[5]`` to the even SRAM's ``A_DIN[5]``: the
                                            SRAM's hold time of 0.835 (SRAM)
lane    func  typical recovery      2.212   ``rst_n`` to ``u_deskew.even_word[1]``: the input budget of 2.94
lane    func  typical hold          0.173   ``rb_wdata[10]`` to ``u_regs.wdata_port[10]``: no input delay
                                            for hold, 0.732 of data
lane    func  fast    recovery      2.885   ``rst_n`` to an ACS metric register: the input budget
lane    func  fast    hold          0.079   ``u_deskew.packer[13]`` to the odd SRAM's ``A_DIN[13]``: the
                                            SRAM's hold time of 0.337 (SRAM)
lane    shift slow    recovery      20.462  ``rst_n`` to an ACS metric register (40 ns period)
lane    shift fast    hold          0.079   as in the functional mode
top     func  slow    output setup  0.518   ``u_afe1.afe_offset[11]`` to ``afe_offset[23]``: the AFE budget
                                            of 4.78 from the pin, a clock latency of 1.108 and 0.725 of data
top     func  slow    hold          0.482   ``u_afe1.afe_gain[2]`` to ``u_afe1.afe_gain[3]``'s scan input
top     func  typical output setup  1.225   as at the slow corner
top     func  typical hold          0.281   as at the slow corner
top     func  fast    output setup  1.574   as at the slow corner
top     func  fast    hold          0.159   between two bits of the request fields' synchronizer (scan input)
top     shift slow    recovery      18.204  ``rst_n`` to ``u_bridge.bus_wdata[1]``: 6.122 of reset buffering
top     shift slow    removal       0.269   ``presetn`` to the APB reset synchronizer, bypassed in test mode
top     shift typical removal       0.144   as at the slow corner
top     shift fast    removal       0.069   as at the slow corner: a direct port path with no input delay
======= ===== ======= ============= ======= ============================================================

The next margin at the top's setup comes from the AFE's clock latency, and at its hold from the ``presetn``
bypass in the shift mode. The lane's setup is the canceller's path into the branch metric, and its hold margins
are the SRAM's own hold time.

The top's clock
---------------

Sign-off's parasitics, slow corner, ns:

==================================================== ====================== ======================
figure                                               run 13 (tree builder)  run 18 (drawn trunk)
==================================================== ====================== ======================
top registers' mean arrival (own check)              1.418                  1.042
mean arrival of the port registers (sign-off)        1.330                  0.978
AFE registers, latest clock (own check)              1.456                  1.133
port registers, farthest from the mean               0.160                  0.091
hold across a lane boundary, flat, fast corner       0.117                  0.136
==================================================== ====================== ======================

Layout
------

================================== ===================================== =====================================
figure                             ``rdc_lane``                          ``rdc_top``
================================== ===================================== =====================================
outline                            1,172.3 x 590.15 um, 691,833 um2      1,572.3 x 2,590.6 um, 4,073,200 um2
goal                               689,500 to 694,000 um2                at most 4,085,000 um2
global route overflow              0                                     0
router violations                  0                                     0
placed cells                       19,619                                13,278
utilization                        60.1%                                 74.7% (lanes as macros)
static drop, VDD / VSS             0.066% / 0.040%                       0.140% / 0.068%
power, workload, typical           25.0 mW                               117.6 mW with the lanes
================================== ===================================== =====================================

Function
--------

Both levels ran the twelve bench runs and the three at the envelope's corners, the gate-level runs from three
random starts and from all ones (24 of 24 at each level), coverage (lane 100% of lines and 99.0% of branches, top
98.9% and 98.0%) and the mutant check's full draw with nothing kept:

===== ================ ============= =========================================================================
level all modules      control       survivors and their answers
===== ================ ============= =========================================================================
lane  27 of 30 (90%)   17 of 20      6 (slicer ``z_valid`` stuck at 1) and 107 (deskew ``write_odd``): the
                       (85%)         front end's and the deskew's unit comparisons; 8, 12 and 96 (registers
                                     never reset): the ``lane_reset`` unit bench; 102 (canceller entry decode
                                     inverted): the front end's unit comparison
top   27 of 30 (90%)   18 of 20      1 (branch metric ``-distance`` bit): the Viterbi unit comparison; 8 and
                       (90%)         99 (APB request and ``rb_write``): the ``bus_hold`` unit bench; 14
                                     (survivor path never reset): ``lane_reset``; 92 (bridge
                                     ``answer_toggle``): the ``bridge_reset`` unit bench
===== ================ ============= =========================================================================

Each answer was shown on a copy of the RTL with the mutant applied by hand (runs 17 and the unit benches' own
commits). None of them is run by the sign-off command, whose mutant check uses the benches of the whole level.

Own checks
----------

Every own check passed on the release layouts::

    PASS trunk_report rdc_lane: 78 trunk nets, 17819 um on Metal4/Metal5, 0 failing
    PASS trunk_report rdc_top: 99 trunk nets, 23020 um on Metal4/Metal5, 0 failing
    PASS scan_shift: lane chains 284/285/284/285/284/285/284/285; top chains 1411/1415/.../154
    PASS latency_check: decision link 3 registers (limit 3), timing loop 11 registers (12 through a skip),
         filter memory up to 25 registers not judged (limit 14)
    PASS antenna_strict rdc_top: 31 rules, no marker
    PASS current_density rdc_lane: worst ratio 0.216 of the allowed density
    PASS current_density rdc_top: worst ratio 0.245 of the allowed density
    PASS flat_timing func fast hold register paths WNS 0.080 ns, worst boundary path 0.136 ns
    PASS port_latency rdc_top slow: ... AFE registers 128, latest clock 1.133 ns
    PASS handoff views: 30 views present and in form
    PASS handoff timing: 24 figures, every port within bounds

Hand-off set
------------

``make handoff`` wrote the set from the release layouts and sign-off's extraction, and ``make handoff-check``
read it alone in a fresh timing session at each corner. Every port agreed with the reference session and with
sign-off within the 2 ps tolerance. The worst slacks at the ports, in ns:

====== ======= ============ ============ ============ ============
mode   corner  setup, in    setup, out   hold, in     hold, out
====== ======= ============ ============ ============ ============
func   slow    0.746        0.518        0.504        0.544
func   typical 1.434        1.225        0.308        0.316
func   fast    1.776        1.574        0.179        0.179
shift  slow    18.204       20.603       0.269        0.465
shift  typical 20.453       21.945       0.144        0.244
shift  fast    21.593       22.644       0.069        0.134
====== ======= ============ ============ ============ ============

Failed or not checked
---------------------

* The top's own Liberty view is not part of ``make handoff-check``. Compared in a wrapper
  (``make handoff-check-liberty``, on the release set after the run) it reads ``rst_n`` and ``presetn`` in the
  functional mode up to 0.941 and 0.446 ns more optimistic than the netlist at the slow corner, and that check
  fails. Every other port was within 2.7 ps optimistic and 14.8 ps pessimistic, inside its bounds.
* Sign-off's DRC did not run the kit's extra rules: it leaves them out of a release of over 10,000 cells.
* The unit benches that answer the survivors are not part of the sign-off command's mutant check.
* IR drop is static, with every strap fed as a supply pin.
