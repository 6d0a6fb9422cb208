Integration notes
=================

Harrisia-RDC is handed to chip integration as one hard macro, ``rdc_top``, which holds the four lanes. These
notes say what the chip must provide around it. Ports, registers and protocols are in the Harrisia-RDC interface
specification, and the budgets below are derived in the design plan.

Views
-----

``make`` builds every view from the repository. They are written under ``build/``:

=================================== ==========================================================
view                                file
=================================== ==========================================================
netlist                             ``build/rdc_top/final.v``, ``build/rdc_lane/final.v``
layout                              ``build/rdc_top/final.gds`` (lanes merged in)
abstract                            ``build/rdc_top/rdc_top.lef``
timing, per corner                  ``build/rdc_top/rdc_top_{slow,typical,fast}.lib``
parasitics                          ``build/signoff/rdc_top/parasitics/*.spef``
constraints, per mode               ``constraints/rdc_top_func.sdc``, ``constraints/rdc_top_shift.sdc``
=================================== ==========================================================

The constraints read the grade's settings from ``build/grade/``, which ``make grade`` writes from the installed
kit. A chip that takes the SDC must run that step, or give the same derates and limits.

Clocks and resets
-----------------

* ``clk`` enters on the west edge between lanes 1 and 2 and must arrive with the AFE's own retiming clock, since
  the AFE budget of 4.78 ns counts from the ``clk`` pin and leaves 2.35 ns for the block's clock latency,
  clock-to-output delay and output path at the slow corner.
* ``pclk`` enters on the north edge and is asynchronous to ``clk``. The block holds its own synchronizers.
* ``rst_n`` and ``presetn`` may be asserted asynchronously. Each is released inside the block through a
  synchronizer of its own clock. The shortest pulses are given in the interface specification.
* In ``test_mode`` both reset synchronizers are bypassed and the clock gates are open.

Power
-----

The block's supply pins are on TopMetal2 (``VDD``, ``VSS``). The chip grid must feed them at their full length,
because the block's static IR drop budget is 1.0% at the top and 2.0% inside each lane, which leaves nothing of
the 3% per rail for the chip's own grid. The sign-off IR figures assume feed points on every TopMetal2 strap.

Test
----

There are nine scan chains. Chain ``k`` (0 to 7) enters at ``scan_in[k]`` on the north edge, passes lanes 0 to
3 and the top's ``clk`` registers, and leaves at ``scan_out[k]`` on the south edge. Chain 8 holds the ``pclk``
registers. Shift runs at up to 25 MHz with ``scan_en`` and ``test_mode`` high. The SRAMs' BIST ports are tied
off inside the block, so memory test must go through the functional path.

AFE and formatter
-----------------

* The AFE's sample outputs must be valid 4.78 ns after the ``clk`` edge at the pin, at the latest, and held until
  the edge. Gain and offset codes are valid 4.78 ns before the next edge at the pin, into 20 fF.
* The formatter must meet 3.3 ns on ``fmt_ready`` and sees ``fmt_data``, ``fmt_lane`` and ``fmt_valid`` 3.3 ns
  before the edge. ``fmt_ready`` may be low for any number of cycles. A stall of more than 1,072 cycles can
  overflow a lane's buffer when the tracks are 15,360 bits apart, and the block then flags the lane in ``ERR``.
