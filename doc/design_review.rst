Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who worked concrete cases
through it. A second review of the plan added cases R2-1 to R2-5. Every finding below changed the plan, and each
has a bench run (``+test=NAME`` of the top-level testbench) or a script of the project that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Slicer behind the canceller: neighbor decisions arrive four symbols late and cancel almost nothing, and waiting for them would make the timing loop 17 cycles and circular between lanes.
     - serious
     - The slicer works on the equalizer output and feeds the TED, the loops and the neighbors. The canceller works on a delayed copy of the equalized sample. Loop 11 cycles. The timing loop therefore sees the crosstalk uncancelled, which bounds the crosstalk of the plan's operating envelope.
     - ``test=xtalk`` (detected words against the model with the canceller off and on, error counts printed), ``make latency-check``, and the envelope's corners ``test=edge_rate_low``, ``test=edge_rate_high`` and ``test=edge_rate_mixed`` (5% crosstalk from both neighbors)
   * - DR-2
     - Lanes skip in different cycles, so a fixed cycle delay on the links makes the neighbor index jump by one for half of all symbols.
     - serious
     - The link carries the level and its strobe, and the canceller buffers neighbor levels by strobe.
     - ``test=freq_offsets`` (adjacent lanes at different offsets, bit exact)
   * - DR-3
     - Skip then stuff at the phase wrap loses a bit, and the lane slips against the others for the rest of the sector.
     - serious
     - One extra integer bit in the phase accumulator and one spare sample in the interpolator. A second stuff before a skip sets ``PHASE_CLAMP``; it was clamped up to revision 3 and wraps the phase, dropping a symbol, from revision 4 (R4-8).
     - ``test=phase_wrap`` (zero offset at the wrap, 0.1% and 0.5%)
   * - DR-4
     - With valid, data and ready registered between the levels, lane and merge count a transfer in different cycles, so words are lost and repeated.
     - serious
     - Lane words are requested and returned at a fixed latency with no ready between the levels. ``fmt_ready`` loads the port registers, with a second word register.
     - ``test=backpressure`` (random ``fmt_ready``, every word once and in order)
   * - DR-5
     - A hidden sync mark makes the merge wait forever, and all four tracks overflow.
     - serious
     - The top waits 15,360 bits from the first mark. A lane with no mark by then is flagged, counted and left out of that sector.
     - ``test=missing_mark``
   * - DR-6
     - Reads paced at the write rate leave a backlog after a formatter stall, and about 950 cycles of stall overflow the earliest lane at a 15 Kbit offset.
     - serious
     - Reads follow the merge's requests at up to a word a cycle, and the plan states the longest stall tolerated at a 15,360-bit offset.
     - ``test=offset_15k`` (1,072 cycles, tolerated in every case) and ``test=stall_over`` (1,226 cycles, which overflows in every case: error flagged and counted)
   * - DR-7
     - ``presetn`` clears ``clk`` flops asynchronously, which can cut a register bus transfer or leave a stale acknowledge toggle.
     - serious
     - A reset reaches the other domain only through a synchronizer and acts there as a synchronous clear once any transfer under way has finished.
     - ``test=reset_core``, ``test=reset_apb`` (each reset alone with an access in flight)
   * - DR-8
     - An access whose setup phase falls in the APB reset completes without effect and without an error.
     - serious
     - ``apb_ready`` waits for this access's acknowledge or its decided error.
     - ``test=reset_core``, ``test=reset_apb`` (an access in the first cycle after each reset)
   * - DR-9
     - The SRAMs (416.64 um) do not fit the planned 408 um east zone.
     - serious
     - East zone of 550 um, SRAMs in its north and south corners facing inward, outputs registered beside them.
     - ``make floorplan-check`` in CI; placed density and congestion in the run records
   * - DR-10
     - Top rails only in the columns leave the north strip's cells and the tie cells without supply.
     - minor
     - Rails and TopMetal1 straps wherever top cells stand; tie cells in the columns.
     - The top's placement with the unconnected-supply check, and the grid check of sign-off (runs 07 and 09)
   * - DR-11
     - Metal1 and Metal5 are both horizontal, so lane Metal5 straps cross no rail.
     - minor
     - Rails join the vertical TopMetal1 straps at every crossing; Metal5 straps serve the SRAM supply pins.
     - The lane's grid and IR-drop checks of sign-off (run 08)
   * - R2-1
     - A new sector's mark moves the read side while 469 words of the old sector are unread, losing or repeating bits.
     - serious
     - Mark positions are queued, and a sector is read to its end before the next positions are loaded. Sector data is whole words.
     - ``test=sector_queue``
   * - R2-2
     - Lanes that skip a different number of times during acquisition leave the canceller buffers off their window for good.
     - serious
     - The canceller recentres its read position when the fill leaves the window, and counts it in ``XT_SLIPS``.
     - ``test=sector_queue`` (different acquisition, ``XT_SLIPS`` read back), ``test=freq_offsets``
   * - R2-3
     - Two word registers at the formatter port cannot hold the seven words in flight when ``fmt_ready`` falls again.
     - serious
     - A 16-word FIFO before the port, and a request only when an entry is reserved for its answer.
     - ``test=backpressure``, ``test=offset_15k``
   * - R2-4
     - The merge can request a word whose last bits are not yet written, when a mark does not end on a word boundary.
     - serious
     - Word ``k`` is requested only after ``32 k + 64`` bits after the lane's mark, and the lane reads both buffer words behind it.
     - ``test=workload``, whose lanes' marks lie 0, 9, 18 and 27 bits apart, so their words start at different bit offsets
   * - R2-5
     - A reset of one domain changes a bridge toggle, which can arrive before the reset indication and look like a request or an acknowledge.
     - serious
     - Each toggle crosses two more flops than the reset indication from its domain and is ignored while that indication is active.
     - ``test=reset_core``, ``test=reset_apb``; the top's unit comparison with forced late synchronizer resolution;
       ``make mutant92-proof``, which proves the bridge's outputs unchanged when the toggle is set instead of cleared
       on the indication's first cycle, under the specified clock ratio

ECO 1
-----

The first change after release 1.0 (read-to-clear counter aliases and a ``REVISION`` register) was planned first
as "a clearing write counts the event of its own cycle", with a revision number in ``ID``. Before the review
``REVISION`` was given an offset of its own, because drivers match on ``ID``. The review worked cases through the
plan against the interface specification and the frozen RTL, and the change was rebuilt around read-to-clear
aliases. Minor points taken in: about one clear in eight meets a word at 544 Mb/s, the unit suites written for the
old rule are patched with the rest, and the cycle in which a value is taken is named at the lane's ports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - Firmware reads ``WORD_COUNT`` and then writes it to clear it. The write reaches the core about 30 core cycles after the read, and the words in between are in neither count. Counting the clearing cycle's event recovers about one of four.
     - serious
     - Read-to-clear aliases. The counter restarts in the cycle in which the value read is taken, holding that cycle's events. Plain offsets and the write rule stay as in release 1.0.
     - Patched top-level bench: alias reads during traffic and a final plain read sum exactly to the words and sectors seen at the ports (``test=workload``, ``test=missing_mark``, ``test=stall_over``)
   * - E1-2
     - The top-level bench cannot put an APB access in a chosen core cycle, and lane events are internal, so a bench test of an event in the clearing cycle passes on release 1.0 too.
     - serious
     - Conservation at the ports for the top's counters, and the cycle-exact rule in unit suites that drive the events directly.
     - ``make eco-bench-bad`` (the conservation checks fail on release 1.0's RTL and on a patch that drops the clearing cycle's word), ``make eco-units`` (lane register and ``rdc_regbus`` suites), ``make eco-units-bad``
   * - E1-3
     - The carry of ``WORD_COUNT`` between its halves comes after 65,535 words, beyond any top-level run, and cannot be seen at the ports.
     - serious
     - The specification states the outcome, and a register bus unit suite drives transfers across the 0xFFFF step with a clearing read.
     - ``rdc_regbus`` unit suite in ``make eco-units``
   * - E1-4
     - ECO targets set as bounded goals fail the release when missed, and the router moves neighbouring nets, so a target for rerouted nets taken from the cones alone is missed.
     - serious
     - Targets are set from the changed cones before the ECO runs, with a stated allowance for the repair and for rerouted neighbours. A miss stays in the pending list with its figure.
     - The ECO's sign-off goals and ``frozen`` check at both levels, the cones reports that the goals are taken from, and the run record
   * - E1-5
     - Equivalence against the patched RTL passes a slip in the patch, such as ``ERR`` losing its W1C rule, and the bench cannot aim at it.
     - serious
     - A proof of the ECO'd netlist against release 1.0's netlist at every register except the named counter and read data registers.
     - ``make eco-equiv-release``, and ``make eco-equiv-release-bad``, which is refused at the ``ERR`` bits alone

150 MHz speed grade
-------------------

The faster speed grade is revision 1 closed again from synthesis at a ``clk`` period of 6.66 ns, with the RTL and
the testbench unchanged. Its plan was reviewed by reading against the requirements, the specification, the
constraints, the sign-off configurations and the run records of releases 1.0.1 and 1.1, and then fixed. The
figures that the review recomputed and found to hold (600.6 Mb/s, the 4.33 ns and 3.0 ns budgets, the 46.66 ns
shortest reset pulse against the stated 48 ns) need no row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - Sign-off runs the bench at the design description's first clock. With ECO 1's descriptions (7.35 ns) the workload measures 544.2 Mb/s against the grade's 600, and the power check fails its 1% rule against the constraints' 6.66 ns.
     - serious
     - Design descriptions of the grade with ``clk`` at 6.66 ns, used by its sign-off configurations and by every bench run of the grade, in CI too.
     - The grade's workload run at 6.66 ns (``FIGURE throughput_mbps`` 600.6) and its power check, in the grade's sign-off; ``make function-lane-150mhz function-top-150mhz`` in CI
   * - G-2
     - The plan's worst paths came from release 1.0.1, which lacks revision 1. Revision 1's counters and read data would miss 6.66 ns by 0.21 to 0.31 ns by estimate from run 20.
     - serious
     - Revision 1's cones are synthesized and placed with the rest, and the named endpoints are reported from the first synthesis on.
     - ``make grade150-lane-named grade150-top-named`` (synthesis and placement) and ``make grade150-reports`` (sign-off parasitics), with the figures in run 21's record
   * - G-3
     - 20 / 6.66 = 3.003, so one ``pclk`` period can hold 4 ``clk`` edges and two can hold 7. The bridge proof and its unit benches assumed at most 3 and 6, and would prove nothing about the grade.
     - serious
     - The proof assumes 2 to 4 edges a period and 5 to 7 a pair (ratios 2.5 to 3.5), and its covers reach the mutant's branch at 4 and 7. The unit benches run at both half-periods.
     - ``make mutant92-proof`` and ``make mutant92-proof-bad`` (in CI and ``checks-bad``), ``tests/unit/control/run.sh`` at 3.675 and 3.33 ns in ``make units``
   * - G-4
     - The SRAM read leaves about 0.4 ns at 6.66 ns (6.66 - 0.22 - 5.68 derated clock-to-output - 0.30 setup), and no synthesis helps this path.
     - moderate
     - The SRAM clock pins leave the clock net for the tree and join the leaf buffer of their own output registers after it.
     - The grade lane's sign-off slack on the SRAM read paths and ``make grade150-reports`` (SRAM clock against its output registers at both corners), in run 21's record
   * - G-5
     - The port latency check held the AFE registers' latest clock to 1.55 ns, derived at 7.35 ns. At 6.66 ns the same derivation gives 1.31 ns, so the check would pass an AFE tree 0.24 ns too late.
     - minor
     - The check derives the limit from the clk period and the AFE output budget that the constraints set.
     - ``make port-latency`` on the grade (``grade150-checks-on-signoff``), and ``make port-latency-bad-150mhz``, whose AFE register at 1.423 ns passes at 7.35 ns and is refused at 6.66 ns

The stall_over miss at 6.66 ns
------------------------------

Release 1.2 failed one run of revision 1's testbench at 6.66 ns: ``stall_over`` read two overflow events of lane 0
where the bench fixed one. We traced it before changing anything (run 23). The design follows its specification in
every run. The count of two is the overflow rule meeting another mark phase, because the run's stimulus was not exact
in ``clk`` cycles. The plan of the fix was reviewed by reading, against the specification, the testbench, the model,
the top's unit suite and the run records of the grade, and then fixed. Its rows are S-1 to S-5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S-0
     - ``stall_over`` counts two overflow events at 6.66 ns and one at 7.35 ns. The set-up writes run on ``pclk``, so the stream started 81 core cycles later at 6.66 ns (cycle 1,053 against 972 in run 23). The lanes detect one bit a cycle from reset on the idle input, so lane 0's mark, and with it its next unread word ``R``, moved 81 bits. The formatter stall and the merge round keep their place against the stream. When the stall ends the count stands 82 bits past the rule's value at 6.66 ns and 65 at 7.35 ns. Each read of lane 0 after the stall then moves ``R``, and the rule's value, by 32 bits while the count gains 4. At 6.66 ns the third read (word 107) lifts the value to 24,509, which the count reaches before the next read, so the rule fires again 16 cycles after the stall: ``R`` had moved 96 bits since the first event. At 7.35 ns the third read lifts the value from 11 bits below the count to 17 above it, and every later read raises it again before the count gets there. The old start also races with the bench's own clocked block (a nonblocking write just after a rising edge), and two builds of the same bench started the stream one cycle apart, with the same events.
     - serious
     - ``stall_over`` starts its stream in a fixed core cycle (1,596) from the core reset's release, after the set-up at every ratio from 2.5 to 3.5. The reference model gives its events from the case before any run (``model/stall_case.py`` in revision 1's model patch), and the bench reads them from revision 1's case data. The start was chosen where the model gives two events, so that the run also sees the rule fire after the stall.
     - ``make eco-stall-trace`` (the trace and its bad input), ``stall_over`` in every sign-off of revision 1, ``make eco-stall-case``
   * - S-1
     - A model fed the RTL's own detected bits would agree with any fault upstream of the top, and two events 96 cycles apart need ``R`` to move 96 bits, which the release 1.2 record did not explain.
     - serious
     - The model's bits come from the case alone: the case's samples through the lane model from reset, the set-up writes landing at any cycle before the stream (the model's bits are the same with every write at the lanes' first cycle and eight cycles before the stream), and the bench's ``fmt_ready`` rule. Every detected bit of every lane, every port word, both ``fmt_ready`` changes and each overflow event must equal the RTL's. The record shows where ``R`` moved.
     - ``make eco-stall-trace``: ten runs (release 1.0's bench on both RTLs and revision 1's bench with and without the alias reader, at 7.35 and 6.66 ns, and revision 1's bench at 8.0 and 5.714 ns), each equal to the model in every cycle, and a trace with one inverted bit refused
   * - S-2
     - With set-up on ``pclk``, the stream started in another core cycle at each period, so one count per period would be needed and the second could only come from the RTL.
     - serious
     - One stimulus, exact in core cycles, and one count computed by the model before any RTL run. The bench does not branch on the period, and fails if set-up ends after the stream's start.
     - ``stall_over`` at 7.35 ns (release 1.1's sign-off) and 6.66 ns (the grade's), and at 8.0 and 5.714 ns in the trace, all with events in cycles 24,975 and 25,071
   * - S-3
     - At one event, a mutant that counts a stall once and one that fires a word late both give the right count.
     - serious
     - The run's start gives two events. Both mutants (``tests/cases/stall_bad``) and the model's count plus one must fail ``stall_over`` on the count at both periods, and the top's unit cases compare event cycles and port words with the model.
     - ``make eco-stall-bad`` (in CI) and the ``stall_alias`` unit cases on both mutants, in run 23's record
   * - S-4
     - Revision 1's bench patch also builds release 1.1's bench, and ``offset_15k`` is read by release 1.0's locked bench, so either could change without a record.
     - serious
     - The change is confined to ``stall_over`` (``test_offset``'s overflow branch, a stream start at a fixed cycle, the model's expectation) and ``power_on``, which records the release cycle. Release 1.0's case data, model and unit suite are unchanged, and new data and cases come from revision 1's patches. Release 1.1 is signed off again with the changed bench.
     - Run 23's list of changed tasks, the byte comparison of release 1.0's files with release 1.2, and release 1.1's sign-off in run 23
   * - S-5
     - The top's unit suite ran only at 7.35 ns, with no APB traffic during a stall.
     - serious
     - Unit cases at 7.35 and 6.66 ns with alias reads during each stall, with stall starts and lengths from a model search that reaches one, two and three events of lane 0.
     - The ``stall_alias`` scenario of the top's unit suite (``make eco-units``, in CI), RTL events and every alias read equal to the model's

The production base with spare cells
-------------------------------------

Release 1.3 builds revision 1 again from the 150 MHz grade's flow, with groups of spare cells at both levels, and
signs the same databases off at 6.66 ns and 7.35 ns, as the layout that later metal-only changes are made on. The
plan was reviewed by reading, against the requirements, the design plan, the sign-off command's notes and the
project as built, and then fixed. Its rows are B-1 to B-5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - Plain spare flops outside the chains, exempt from the scan checks by name, would leave a register added on one of them without scan, and swapping in a scan flop later (68.95 against 52.62 um2) would move cells that a metal-only change must keep.
     - serious
     - The spare flops are ``sg13g2_sdfrbp_1`` with ``D`` tied low, reset on their domain's reset and scan enable on ``scan_en``. They are inserted before the chains are stitched and threaded by location like every other flop, and no check exempts them by name.
     - ``make scan-shift`` on the base (``base-checks-on-layout``), whose report gives the spare flops on each chain; the spare check's ``chain`` and ``scan enable`` rules; sign-off's scan items at all four configurations
   * - B-2
     - With every north-strip spare flop on ``clk``, a change on the APB side would need a new ``pclk`` to ``clk`` crossing or an edited clock net.
     - serious
     - Each north-strip group has one flop on ``pclk`` and one on ``clk``, each on its domain's reset.
     - The spare check's ``clock`` rule on the top's placed and final DEF, and ``make spare-check-bad-top``, whose north-strip flop moved onto ``clk`` is refused
   * - B-3
     - With no diode in the groups, a spare gate that reads a lane output, or a long rerouted net into a spare flop, could break the antenna rule with cells and fill frozen.
     - serious
     - Two ``sg13g2_antennanp`` in every group, tied low until a change moves them.
     - The spare check's ``content`` rule, sign-off's antenna item and ``make antenna-strict`` on the base's top GDS
   * - B-4
     - The drawn clock files every ``clk`` register of the west column under the nearest lane's AFE leaf, whose delay is balanced by measurement. A group between two lanes would hang its flops about 300 um from that leaf's registers.
     - serious
     - The west column's grid stands on the AFE clusters' pitch, so that each cluster holds a group, and only groups inside a cluster's height carry flops, on that cluster's leaf. The others carry gates only.
     - The spare check's ``clock`` rule (each west flop under its cluster's ``clk_afe`` net on the final DEF), and ``make port-latency`` at both clocks with the AFE registers' latest clock against the bound derived from each period
   * - B-5
     - Building the base in ``build/150mhz/`` under the grade's names would change the layout that release 1.2.1's recorded figures and ``record`` check describe, and the lane views that the grade's top reads.
     - serious
     - The base builds in ``build/base/`` under its own names (``rdc_lane_150mhz-base``, ``rdc_top_150mhz-base``, ``rdc_lane-base``, ``rdc_top-base``). Release 1.2.1's folder, configurations and rows are left as they are.
     - The release run's byte comparison of every earlier release's final DEF and netlists with run 23's, and the base's own rows in the run table

Release 1.3.1 and revision 2
----------------------------

Release 1.3.1 writes the hand-off sets again to settle the base top's Liberty at ``apb_enable`` and ``apb_sel``, with
no layout change. Revision 2 then counts overflow events once per lane and sector by a metal-only change on the base's
top. Both plans were reviewed by reading, against the requirements, the design plan, the sign-off command's notes and
the project as released in 1.3, and then fixed. Row M-5 is release 1.3.1's; rows M-1 to M-4 belong to revision 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - A stall that overruns a second sector of a lane before the rule turns to that sector's mark gives no event there, so "a stall over two sectors counts twice" and "lane sectors that lost data" would mislead software.
     - serious
     - The count is the number of lane sectors in which the rule fired, at most one a lane and sector, a lower bound on the sectors that lost data. ``ERR.OVERFLOW`` stays the sign of loss. The interface specification and the integration notes say so.
     - The model-picked unit case ``overrun`` (one counted event, the second sector's first word lost with no event), in ``make -f eco/rev2/rev2.mk rev2-units``
   * - M-2
     - Under revision 2 ``stall_over`` and run 23's unit cases count 1, so revision 1's ``count_once`` and ``word_late`` mutants, flags never cleared and a flag moved without the load cycle's event would all pass.
     - serious
     - The model picks unit cases in which these rules give other counts: two sectors of one lane, a queued-sector event with a second firing after the load, an event in the load cycle, one in the last word's cycle, a second sector overrun in one stall, and ``ERR`` cleared between two events of one sector.
     - ``make -f eco/rev2/rev2.mk rev2-faults``: each faulty rule fails those cases and the unchanged design passes, at 6.66 and 7.35 ns (run 29, on the release commit); the bench's ``stall_clear`` run
   * - M-3
     - An incremental route on the routed top moves neighbours and trunks on every layer, so Metal4, Metal5 and Via3 would change.
     - serious
     - The new nets are routed in a session read from the base's final DEF with every other net held as special wiring, on Metal1 to Metal3 alone, and their wiring is spliced into the base's DEF.
     - The DEF comparison against the base (``rev2-check``, with bad copies) and the GDS layer comparison (``rev2-gds``, with a bad copy); ``[frozen]`` of ``rdc_top_150mhz-rev2`` and ``rdc_top-rev2`` in the release run of release 1.4 (run 29: ``base_layers``, ``clock_tree``, pins, pin order, outline and every layer from Via3 up unchanged, 13 of 13 at both clocks)
   * - M-4
     - A patch that sets ``ERR`` from the counted events would pass ``equiv`` and ``rtl``, which compare with revision 2's own synthesis and RTL.
     - serious
     - ``ERR.OVERFLOW`` keeps revision 1's rule. The ECO'd top is also proved against the base's final netlist with only the new flags, ``overflow_count``, the read data and the used spare flops cut.
     - ``make -f checks/rev2_equiv.mk rev2-equiv`` and its bad case ``rev2-equiv-bad`` (``ERR`` from counted events, refused at ``err[3:0]``), both in ``make signoff`` (run 29); the unit case ``err_clear``
   * - M-5
     - The top's hand-off Liberty and every lane's Liberty are written by the same view script, and the lane views are in the content stamps of every top's synthesis and floorplan. A fix in that script would rebuild the tops of releases 1.0.1, 1.1, 1.2.1 and the base, whose masks could then differ from release 1.3's.
     - serious
     - The view script is unchanged. The hand-off sets are written by ``flow/scripts/handoff_abstract.tcl``, which reads the model settings and then the view script, and no level's flow calls it.
     - Run 26 (release 1.3.1): every build's final DEF and netlists and every lane's LEF and Liberty equal run 25's byte for byte

Revision 3 repairs four faults that revision 2 showed at its ports with inputs that the documents allow. The plan's
repair was reviewed the same way, by working the failing cases and their neighbours through it, and rows R3-1 to
R3-6 belong to it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A leading lane whose mark is lost shows its next mark inside the wait that a later lane opened, whenever its lead exceeds ``32 (SECTOR_WORDS + 1) - 15,360`` bits, and that mark is taken as this sector's, so every later sector pairs that lane's track sector n + 1 with the others' n, with no flag.
     - serious
     - Each lane records its mark position less the sector's base in 16 bits. The differences stay the same from sector to sector whatever the lanes' rates, so a mark more than 8,192 bits out of line belongs to a later sector, and it closes the open sector and opens the next.
     - Unit cases ``lost_lead`` and ``sweep_0`` to ``sweep_11`` (``SECTOR_WORDS`` 481 to 1023, lost marks of the leading lane among them), the bench run ``lost_lead_mark``, and ``make -f eco/rev3/rev3.mk rev3-bad`` (``sector_rule``)
   * - R3-2
     - At 481 words a wait of 15,360 bits of a lane at 0.5% is longer than a sector of a lane at 0%, so such a lane's next mark joins or is dropped, and its detector then rests over the sector that needs it.
     - serious
     - Each lane waits 15,360 of its own bits. A mark of a lane already in the sector, or after its own wait, closes the sector and opens the next, so no mark is dropped.
     - Unit cases ``fast_lanes`` and ``fast_lane_alone``, the sweep points with mixed rates, ``rev3-bad`` (``sector_rule``)
   * - R3-3
     - After a stall of about two sectors the queued marks lie more than 32,768 bits behind the counts, so the 15-bit request rule takes them as not yet written, and the merge stays two sectors behind for good.
     - serious
     - An overrun flag a lane for the current sector and each queue entry, set by an exact match with the overflow rule's limit, lets the merge read overrun lanes at once. A full queue drops its older entry.
     - Unit cases ``stall_long``, ``stall_longer`` (30,000 to 200,000 cycles) and ``stall_drop``, the bench run ``stall_long``, the model's recovery sweep (``tests/unit/top/stall_recovery.py``), ``rev3-bad`` (``merge_rule``)
   * - R3-4
     - A lane at 0% offset that starts near half a sample off, with no noise and no crosstalk, stays near the Mueller and Muller detector's false lock point and is not locked by symbol 4,000.
     - serious
     - A hang-up detector counts slicer errors over windows of 128 symbols while the lane acquires and moves the phase by half a sample after a run of bad windows. It rests once a window is quiet. Its rule is that of R4-1.
     - The model's lock grid (``model/gen_cases.py --sweep FILE --grid lock``), the lane case ``lane_hangup``, the bench run ``lock_clean``, ``rev3-bad`` (``lock_rule``)
   * - R3-5
     - The hang-up detector reaches the phase register from the slicer, so the loop latency check finds register cycles (its counters) on the loop path.
     - minor
     - The check leaves the detector's registers out of the loop path. They move the phase by a fixed amount at most three times and carry no error of the loop. The loop stays 11 registers, 12 through a skip.
     - ``make latency-check`` on revision 3's netlists and ``latency-check-bad``
   * - R3-6
     - A write of ``LEVEL`` reaches the AFE loops' error one cycle before the slicer's decision, so one symbol's error is formed against another ``LEVEL`` than its level. A bench run that finds the write's landing from the ports alone cannot see it at a small step, because the fault then looks like a landing one cycle earlier.
     - minor
     - The slicer keeps each decision's ``LEVEL`` beside it, and the AFE loops and the hang-up detector take that one. The bench run writes ``LEVEL`` from 76 to 50, so that the symbol at the edge is decided differently under the two levels.
     - The front unit scenario ``level``, the bench run ``level_write``, ``rev3-bad`` (``level_rule``)

Revision 4 was reviewed the same way, and rows R4-1 to R4-8 belong to it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A clean lane near half a sample whose windows hover around 36 errors restarts the run at every window of 30 to 35, and one that leaves the false lock point inside a window is moved back onto it at the window's end. About one clean lane in a thousand at 0% was still hung at symbol 4,000 and missed its mark.
     - serious
     - Windows of 24 to 35 errors keep the run, and a move needs six errors in the window's last 32 symbols. The detector rests after six moves or eighteen windows instead of three and twelve.
     - The model's grid ``drawn_clean0`` (run 34) and, on run 33's rule, ``half`` (20,000 clean lanes near half a sample, none left at the false lock point, 8 with a late burst of detection errors that its lock rule counts as a late lock), the lane cases ``lane_hover_518``, ``lane_hover_470``, ``lane_hover_531`` and ``lane_hover_still``, the bench run ``lock_hover``, ``make -f eco/rev4/rev4.mk rev4-bad`` (``lock_rule``)
   * - R4-2
     - A lane that has no word of the current sector and is missing from the first queue entry is never tested against the second entry, so a stall overwrites its data there with no event and no ``ERR.OVERFLOW``.
     - serious
     - Such a lane takes the queue's own overrun match of the second entry as its overflow test. The queued count flag follows the first entry that holds the lane through loads and drops, so the event is counted once for its sector.
     - Unit cases ``stall_queued`` (the reported input, loads, drops and four random variants), ``stall_queued_absent``, ``stall_queued_reload``, ``stall_drop_load``, the bench run ``stall_queued``, ``rev4-bad`` (``merge_rule``)
   * - R4-3
     - Removing the queue-full term from the second entry's event (``queue_crossed``) is not killed by any test. A stale second entry should match only while the lane is open or held by the first entry, which masks the event, but this is argued, not proven.
     - minor
     - None in the design. Listed as an open weakness.
     - Not covered
   * - R4-4
     - Lane mutants 6 (the slicer registers in cycles without a new sample), 7 (the recent-error count restarts at 1 when ``TR_EN`` is cleared), 10 (the south strobe output left out of the reset) and 13 (the phase accumulator's clamp flag left out of the reset) survive the design's bench. Mutant 7 cannot change a move: the count is cleared at every window's end, and no window's end that follows a clearing of ``TR_EN`` can complete a run of three (reasoned, not proven). 6, 10 and 13 are the mutations of the mutant answers ``lane_6``, ``lane_8`` and ``lane_12``, which the unit cases ``front clamp`` and ``lane_reset`` kill (mutant 6 also keeps ``z_out`` updating, which ``lane_6``'s patch does not); the top's bench cannot see them.
     - minor
     - None in the design. The design's bench catches 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants (run 34).
     - ``rev4-mutant-answers`` for 6, 10 and 13; 7 not covered
   * - R4-5
     - At the envelope's corner of 0.5% offset, 5% crosstalk from each neighbor and 2 LSB of noise, about one inner lane in 340 at ``LOOP_SHIFT`` 0x605 had not acquired the frequency by symbol 4,000: the detector error of an unlocked lane held the integrator on the wrong side (-45,760 at symbol 3,000 where +84,000 is needed), and the hang-up detector moved lanes that were pulling in, up to 40 errors a window, as late as symbol 3,150. Such a lane missed its mark or filled its sector with errors.
     - serious
     - While the detector watches a lane, the integrator is held at -2048 or above, and the detector moves a lane only while its frequency is below 80 (0.12%).
     - The model's grid ``drawn_corner`` (run 34; ``edge`` on run 33's rule), the bench run ``lock_corner`` (lane 1 missed its mark on revision 4's first rule), the lane case ``lane_corner``, ``rev4-bad`` (``corner_rule``)
   * - R4-6
     - The mend of R4-5 left some lanes at the corner unlocked at symbol 4,000: in the model's grid ``edge`` two inner lanes of 6,000 at ``LOOP_SHIFT`` 0x605 (run 33), and at the ports inner lanes at 0.5% whose integrators stayed between -1,700 and +22,500 up to symbol 3,000 where +84,000 is needed, moved two to four times, the last as late as symbol 3,086, and a clean lane at 0% moved while it was already leaving the false lock point, past its lock point, with a wrong frequency learned on the way. With crosstalk from unlocked neighbors and noise the detector error pulls the integrator weakly, and a half-sample move supplies no frequency.
     - serious
     - While the detector watches a lane the integral path takes ``KI - 1``, twice its gain, so the lanes at the corner learn their frequency early and are seldom moved.
     - The model's grids ``drawn_corner``, ``drawn_mixed``, ``drawn_taps11`` and ``drawn_quarter`` (design plan, "Operating envelope"), the bench run ``lock_pull`` (the sweep's point of seed 304, whose lane 1 locked at symbol 4,169 after four moves on run 33's rule), ``rev4-bad`` (``pull_rule``)
   * - R4-7
     - A clean lane at 0% at the false lock point can count fewer than 16 errors in one window (34, then 15), which put the detector to rest at symbol 406 while the lane stayed at the false point up to symbol 4,350.
     - serious
     - Two windows in a row with fewer than 16 errors put the detector to rest.
     - The model's grid ``drawn_clean0``; ``rev4-bad`` (``pull_rule``) refuses run 33's detector. No case of the project shows a lane resting on one quiet window at the false lock point: 600 clean lanes near 0.53 samples searched on run 33's rule gave none (a weakness of the tests, listed)
   * - R4-8
     - A lane at 0% can lock with its stuff taken and ``mu`` near half a sample. Noise and crosstalk that take its phase down by half a sample bring it to a second stuff, which the phase accumulator held at ``mu`` = 0: the lane stayed half a sample from the symbol while the timing detector pushed on and the free integrator wound past -50,000, and it missed its mark or filled its sector with errors for good.
     - serious
     - A second stuff before a skip wraps the phase on the same base point, dropping one symbol, and sets ``PHASE_CLAMP``; the lane locks again one symbol on.
     - The lane case ``lane_slip``, the bench runs ``lock_slip`` and ``phase_wrap``, the model's grids ``drawn_zero`` and ``drawn_mixed`` (lanes that wrapped and locked again), ``rev4-bad`` (``slip_rule``)
