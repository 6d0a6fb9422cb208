Unit tests against the frozen RTL
=================================

The unit tests compare each part of the design with the reference model or with a property of its ports: the
front end and its loop latency, the lane's back-end units and the whole lane, the top with behavioural lanes, and
three control benches for resets and bus fields. ``make units`` runs them. It was not run in CI, and on the RTL,
frozen at 4d74f24 apart from the two recoded modules, part of it failed. We found two stale harnesses and no RTL
fault. The RTL is unchanged.

Lane registers
--------------

``tests/unit/lane/run.py`` failed four tests on these reads::

    lane_regs: cycle 7: read of 04: rb_rdata is 100, expected a04
    lane_regs: cycle 15: read of 0c: rb_rdata is 605, expected c0c
    lane: cycle 66: read of 50 gave 0, expected 100

The harness's table of reset values held ``TR_GAIN`` = 0xA04 and ``LOOP_SHIFT`` = 0xC0C. The interface
specification (Lane registers) and the design plan (Timing loop, and Equalizer, slicer and the AFE loops) give
0x100 and 0x605, as do ``rdc_lane_regs``' parameters and the register model, so the table had been wrong since it
was written. The whole-lane test also took the centre equalizer tap of ``EQ_TAPS`` = 9 (0x50), while it builds
``rdc_lane`` at its own ``EQ_TAPS`` of 7, whose centre tap is at 0x4C. Both were corrected in the harness. The
comparisons against the model did not change.

Top with behavioural lanes
--------------------------

``tests/unit/top/run.py`` did not build, because its file list lacked ``rdc_reset_copy.v``::

    %Error-MODMISSING: rtl/rdc_top.v:119:13: Cannot find file containing module: 'rdc_reset_copy'

With the module added, 2 of its 12 checks passed (``stall_flags``, which runs the model alone, and ``bridge``,
which has no data stream). Every data scenario put its words one cycle after the model::

    queue: FAIL
      word 0: RTL (cycle, lane, data) 15511 0 08cd9302, model 15510 0 08cd9302

The cycle is the register ``g_lane_reset[k].u_copy.held`` that commit 4d74f24 placed between the core reset
synchronizer and each lane, to cut the reset's recovery path to the far lanes. It releases every lane one
``clk`` cycle after the top's own registers. The model and the top's bench count cycles from the synchronizer's
release, but the behavioural lane counts its stream from its own reset, so each stream reached the top one cycle
late. The harness now writes each lane's stream file from the top's cycle 1 (``LANE_RESET_CYCLES``), and refuses
a stream that has a bit in the cycle it drops. The comparisons stay exact to the cycle.

The interface specification still says only that a lane's reset comes from the top's synchronizer, and neither
document names the copy register. This does not contradict the RTL, because no cycle of the lane's release
against the top's is specified, but the plan should mention the register.

Control benches and the make target
-----------------------------------

``tests/unit/control/run.sh`` (``tb_lane_reset``, ``tb_bus_hold``) passed but was run by nothing. ``make units``
now runs it after the other four suites, runs every suite even after one fails, and exits with 1 if any failed.
``UNIT_BUILD`` sets the build folder (``build/units`` by default). The lane and top harnesses now take the
simulator's command from ``VERILATOR``, as the front end and control benches already did.

Survivor 92
-----------

The mutant check of ``signoff/rdc_top.toml`` (``--only mutants``, seed as drawn) passed its bars and left mutant 92
among the control draw's survivors::

    92,control,survived,,"rtl/rdc_bridge_core.v:119: bit 0 of a constant inverted in 'if (apb_in_reset) begin',
    in the logic of u_bridge.answer_toggle"

Its proof of no effect gave no verdict (``proofs/proof92.log`` is empty and ``spread92.log`` stops mid-search).
In the mutated netlist the inverted constant is the ``ISSUE`` value (1) of the state compare that selects the
answer toggle's next value, so in ``ISSUE`` the toggle takes the ``BUSY`` arm's update. There is no ``bus_done``
in ``ISSUE``, so the toggle is held where the design clears it. The two differ only when the APB reset indication first
appears in the issue cycle with the toggle high. The mutant then clears the toggle one cycle later in ``IDLE``,
provided that the indication lasts a second cycle.

We answered it with a test. ``tb_bridge_reset`` joins the APB slave and the bridge's core side through their
reset synchronizers. Of 1,500 accesses, a third get a ``presetn`` pulse that falls 0 to 45 ns after the request
toggle, half of them one ``pclk`` period long. The bench keeps its own two-flop copy of the APB reset indication
and requires the answer toggle to be clear after every edge at which the indication is active and no register bus
transfer is under way, as the plan's synchronous clear of the bridge asks. The mutant was written into a copy of
the RTL in the build folder from the netlist's logic, since the check's mutated netlist is the flattened top.

=================== ============== =================================================================
RTL                 verdict        bench's report
=================== ============== =================================================================
design              PASS           1,015 accesses completed, 485 abandoned, 24 issue cycles with the
                                   toggle high
mutant 92           FAIL           24 errors, "answer toggle not cleared in the cycle after the APB
                                   reset indication", one for each such issue cycle
=================== ============== =================================================================

Both rows ran under the same simulator command and seed, so they saw the same accesses and pulses.
``tb_bus_hold`` passes the mutant. The bench's other two checks were each seen to fail once on a copy of the RTL
altered for the purpose: an issue state that sets the toggle (116 errors, the toggle rising with no transfer
finished) and read data with bit 0 inverted (1,015 errors).

The sign-off's own count does not change, because the sign-off runs only benches of the whole top. At the top's
ports we expect no difference in normal operation. The late clear falls at most four ``clk`` cycles (29.4 ns)
after ``presetn`` falls, while the ``pclk`` side's answer synchronizer stays in reset for more than 40 ns (the
20 ns pulse and the two ``pclk`` edges of its release). In ``test_mode`` the APB reset synchronizer is bypassed,
and a 20 ns pulse can end before the late clear. This reasoning was neither proved nor simulated at the top.

Results
-------

We ran the new target (``make units UNIT_BUILD=...``) on the same RTL before and after the harness fixes. The
before column is the tree at 51af66d with only the top's file list completed, so that the top's suite builds.
Its lane and top suites ran under plain Verilator, the others under the simulator's command.

======================= ===================================== =====================================
unit                    before                                after
======================= ===================================== =====================================
front (5 scenarios)     pass                                  pass
loop latency            pass (11 cycles, 12 through a skip)   pass (11 cycles, 12 through a skip)
viterbi                 pass                                  pass
deskew                  pass                                  pass
lane_regs_7, 9 and 11   fail (TR_GAIN, LOOP_SHIFT reads)      pass
lane                    fail (TR_GAIN, LOOP_SHIFT, EQ_COEF_4) pass
top                     no build; 2 of 12 with the file added pass, 12 of 12
lane_reset              pass (not in the old target)          pass
bus_hold                pass (not in the old target)          pass
bridge_reset            (new)                                 pass
======================= ===================================== =====================================

The whole target took 145 s and 148 s in two runs with 4 jobs, each from an empty build folder, while other work
held the 15-core machine at a load average of about 12.

Not checked
-----------

* Survivor 92 at the top's ports, in normal operation and in ``test_mode``, as described above.
* The other survivors of the same run (1, 8 and 14 of the full draw and 99 of the control draw) were not looked at.
* ``lane``'s ``det_count`` test (2^32 strobes, ``--long``) is not part of ``make units`` and was not run.
