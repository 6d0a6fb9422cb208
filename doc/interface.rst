Harrisia-RDC interface specification
====================================

This specification describes revision 3 of the block. Revision 1 (release 1.1, and release 1.3 as the production
base) added read-to-clear aliases of the event counters and a REVISION register to release 1.0. Revision 2 counts
at most one overflow event per lane and sector. Revision 3 keeps every lane in its own track sector after a lost
or early mark, recovers from a formatter stall of any length, locks every lane within the operating envelope and
forms the slicer's error from the LEVEL of its decision. Rows and rules that a revision added are marked
"(rev. 1)", "(rev. 2)" or "(rev. 3)".

The block has two clock domains. The core clock ``clk`` runs the four lanes and all of the top but the APB
slave, which runs on ``pclk`` (asynchronous to ``clk``). All inputs are sampled and all outputs change on the
rising edge of their clock. Arithmetic and the lane's signal processing are specified in the Harrisia-RDC design
plan.

Clocks
------

The block has two speed grades. ``pclk`` is 50 MHz in both:

=========== ============ ======== ===================================
speed grade ``clk``      ``pclk`` ``pclk`` period / ``clk`` period
=========== ============ ======== ===================================
136 MHz     7.35 ns      20 ns    2.72
150 MHz     6.66 ns      20 ns    3.003
=========== ============ ======== ===================================

The formal proof of the register bridge assumes a fixed ratio of the periods from 2.5 to 3.5, which holds both
grades. A ``pclk`` outside that range is not covered by it.

Top-level ports
---------------

================ ===== ====== ========================================================================
port             dir   clock  function
================ ===== ====== ========================================================================
clk              in    --     core clock
rst_n            in    async  core reset, active low
pclk             in    --     APB clock
presetn          in    async  APB reset, active low
afe_sample[31:0] in    clk    lane ``k`` sample on bits ``8k+7:8k``, 8-bit signed
afe_gain[47:0]   out   clk    lane ``k`` gain code on bits ``12k+11:12k``, unsigned
afe_offset[47:0] out   clk    lane ``k`` offset code on bits ``12k+11:12k``, unsigned
fmt_data[31:0]   out   clk    deskewed word, bit 0 detected first
fmt_lane[1:0]    out   clk    lane of ``fmt_data``
fmt_valid        out   clk    a word is offered
fmt_ready        in    clk    the formatter takes the word
apb_*            --    pclk   APB3 slave (``apb_addr[11:0]``, 32-bit data, ``apb_slverr``)
scan_en          in    --     scan shift enable
test_mode        in    --     test mode: reset synchronizers bypassed, clock gates open
scan_in[8:0]     in    --     scan chain inputs (chain 8 holds the ``pclk`` registers)
scan_out[8:0]    out   --     scan chain outputs
================ ===== ====== ========================================================================

A word crosses the formatter port in a cycle where ``fmt_valid`` and ``fmt_ready`` are both high.
``fmt_valid`` never falls and ``fmt_data`` never changes while a word waits. The top registers every port on a
register of its own (capture for ``afe_sample``, launch for the AFE codes).

AFE codes
~~~~~~~~~

The loops assume the usual AFE response: a gain code ``G`` scales the analog signal by ``G / 2048`` and an
offset code ``O`` subtracts ``(O - 2048) / 8`` LSB ahead of the converter. Codes leave reset at 2048.

Lane ports
----------

Every lane signal to or from the top is registered on both sides. The decision links run from lane to lane with
no flop in the channel.

==================== ===== ===== ===================================================================
port                 dir   edge  function
==================== ===== ===== ===================================================================
clk, rst_n           in    west  core clock, reset from the top's synchronizer through a register
scan_en, test_mode   in    west  as at the top
smp_data[7:0]        in    west  sample, one a cycle
afe_gain[11:0]       out   west  gain code
afe_offset[11:0]     out   west  offset code
xtn_dec_in[3:0]      in    north north neighbor's slicer level (signed) ...
xtn_stb_in           in    north ... and its strobe
xtn_dec_out[3:0]     out   north own slicer level to the north neighbor ...
xtn_stb_out          out   north ... and its strobe
xts_*                --    south the same four ports to and from the south neighbor
scan_in[7:0]         in    north scan chain inputs
scan_out[7:0]        out   south scan chain outputs
det_bit, det_valid   out   east  each detected bit, in order
mark_pos[13:0]       in    east  base bit position of the current sector
mark_load            in    east  loads ``mark_pos``
dsk_req              in    east  request for a deskewed word ...
dsk_word[8:0]        in    east  ... word index ``j`` within the sector
dsk_data[31:0]       out   east  the word
dsk_valid            out   east  ``dsk_data`` holds the answer to a request
rb_req               in    east  register bus request (one lane at a time) ...
rb_write             in    east  ... write when high
rb_addr[7:0]         in    east  ... byte offset in the lane's register window
rb_wdata[31:0]       in    east  ... write data
rb_rdata[31:0]       out   east  read data ...
rb_ack               out   east  ... and its strobe
==================== ===== ===== ===================================================================

Latencies at the lane's ports are fixed, so that no ready signal crosses between the levels:

* ``dsk_valid`` is high exactly 5 cycles after a cycle with ``dsk_req`` high, with the word for ``dsk_word``
  as it stood in that cycle. Requests to one lane come at most every other cycle. A request may come as early as
  the cycle in which ``det_valid`` shows the bit that completes the buffer word holding the requested word's last
  bit, because a read that meets that word's write waits for it.
* ``rb_ack`` is high exactly 3 cycles after a cycle with ``rb_req`` high, with the read data (zero for a
  write). A write takes effect in the cycle of ``rb_ack``. The lane can take ``rb_req`` in every cycle, so the
  next request may come in the cycle after the last one.
* A ``mark_pos`` loaded by ``mark_load`` applies to requests from two cycles later.
* ``xt*_stb_out`` is high one cycle after the slicer register takes a level, and ``det_valid`` is high once for
  each detected bit.

Lane ``k``'s north link joins lane ``k - 1``'s south link. The north inputs of ``u_lane0`` and the south inputs
of ``u_lane3`` are tied low.

Registers
---------

The APB address is a byte address. Accesses must be word aligned. The map is:

================== ======================================================
address            contents
================== ======================================================
0x000 to 0x07C     top registers
0x400 + 0x100 k    lane ``k`` registers, offsets 0x00 to 0x7C
================== ======================================================

An access to any other address, or one that is not word aligned, completes with ``apb_slverr`` and changes
nothing. Within a window, an offset that holds no register reads as zero, ignores writes and gives no error.
Writes to read-only fields are ignored. Fields marked W1C are sticky: writing 1 clears a bit, and when hardware
sets a bit in the same cycle the bit stays set. Counters saturate at their width and clear on any write. An
event in the cycle of that write is lost.

Top registers
~~~~~~~~~~~~~

====== ================= ====== ======== ==========================================================
offset name              access reset    fields
====== ================= ====== ======== ==========================================================
0x00   ID                R      52444301 block identifier
0x04   CTRL              RW     0000000F [3:0] LANE_EN, lanes that take part in sync and merge
0x08   SECTOR_WORDS      RW     00000200 [9:0] data words a sector and lane, 481 to 1023
0x0C   SYNC_PATTERN      RW     1ACFFC1D 32-bit sync mark, bit 31 first
0x10   ERR               W1C    0        [3:0] OVERFLOW by lane, [7:4] OFFSET (mark missing) by lane
0x14   MISSING_COUNT     R      0        [15:0] lane-sectors left out
0x18   OVERFLOW_COUNT    R      0        [15:0] lane sectors in which the overflow rule fired (rev. 2)
0x1C   SECTOR_COUNT      R      0        [15:0] sectors whose last word the merge has requested
0x20   SKEW_0 to SKEW_3  R      0        [13:0] mark position less the sector's first, 0 for a lane left
                                          out, at 0x20 + 4 k
0x30   WORD_COUNT        R      0        [31:0] words taken at the formatter port
0x34   REVISION          R      00000004 revision of the register map (rev. 1), 4 from rev. 4
0x54   MISSING_COUNT_RC  RC     0        ``MISSING_COUNT``, read to clear (rev. 1)
0x58   OVERFLOW_COUNT_RC RC     0        ``OVERFLOW_COUNT``, read to clear (rev. 1)
0x5C   SECTOR_COUNT_RC   RC     0        ``SECTOR_COUNT``, read to clear (rev. 1)
0x70   WORD_COUNT_RC     RC     0        ``WORD_COUNT``, read to clear (rev. 1)
====== ================= ====== ======== ==========================================================

Lane registers
~~~~~~~~~~~~~~

====== ================ ====== ======== ===================================================================
offset name             access reset    fields
====== ================ ====== ======== ===================================================================
0x00   LANE_CTRL        RW     00000001 [0] TR_EN, [1] AGC_EN, [2] OFS_EN, [3] XT_EN_N, [4] XT_EN_S
0x04   TR_GAIN          RW     00000100 [3:0] KP, [11:8] KI (loop filter shifts)
0x08   LEVEL            RW     00000050 [9:0] slicer level step, quarter LSB
0x0C   LOOP_SHIFT       RW     00000605 [3:0] AGC_SHIFT, [11:8] OFS_SHIFT
0x10   GAIN_CODE        RW     00000800 [11:0] gain code, reads as the lane's ``afe_gain`` at ``rb_ack``
0x14   OFFSET_CODE      RW     00000800 [11:0] offset code, reads as the lane's ``afe_offset`` at ``rb_ack``
0x18   PHASE            R      0        [15:0] mu, [16] b
0x1C   FREQ             R      0        [15:0] loop integrator ``integ >>> 8``
0x20   LANE_STATUS      W1C    0        [0] PHASE_CLAMP
0x24   XT_SLIPS         R      0        [15:0] north recentrings, [31:16] south
0x28   TR_EVENTS        R      0        [15:0] skips, [31:16] stuffs
0x2C   DET_COUNT        R      0        [31:0] bits detected since reset
0x30   XT_COEF_N        RW     0        [7:0] tap k-1, [15:8] tap k, [23:16] tap k+1
0x34   XT_COEF_S        RW     0        the same for the south neighbor
0x40   EQ_COEF_0 ...    RW     see plan [9:0] tap ``j`` at 0x40 + 4 j, ``j`` below ``EQ_TAPS`` (7)
0x74   XT_SLIPS_RC      RC     0        ``XT_SLIPS``, read to clear (rev. 1)
0x78   TR_EVENTS_RC     RC     0        ``TR_EVENTS``, read to clear (rev. 1)
0x7C   DET_COUNT_RC     RC     0        ``DET_COUNT``, read to clear (rev. 1)
====== ================ ====== ======== ===================================================================

The lane's stages use ``LANE_CTRL``, ``TR_GAIN``, ``LEVEL``, ``LOOP_SHIFT``, ``XT_COEF_N``, ``XT_COEF_S`` and
``EQ_COEF_j`` as they stand in the cycle in which a symbol passes them, so a write reaches every stage in the cycle
of ``rb_ack``. The detector's branch metrics take ``LEVEL`` in that cycle too. The slicer takes it one cycle later
from a register, and the AFE loops and the hang-up detector take the ``LEVEL`` of each symbol's decision (design
plan, "Equalizer, slicer and the AFE loops"). A symbol already in the lane's pipeline at a write can therefore meet
the old value in one stage and the new value in a later one.

Read-to-clear aliases (rev. 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event counter can also be read at an alias (access RC). A read there returns what the plain offset returns, and
in the cycle in which the value is taken the counter restarts at that cycle's events. No event is lost between two
alias reads, so software that reads only the aliases sees every event once unless the counter saturates. Writes to
an alias are ignored. The plain offset keeps its rule, and a write there still clears the counter and loses the
event of its cycle.

* In a lane, the value is taken in the access stage. Counted at the lane's ports from the cycle with ``rb_req``
  high as cycle 0, the value read holds every event up to cycle 1, the counter restarts at the event of cycle 2
  (0 or 1), and ``rb_ack`` is high in cycle 3. ``XT_SLIPS_RC`` and ``TR_EVENTS_RC`` restart both halves
  together, each with its own event.
* At the top, the value is taken in the ``clk`` cycle in which the register bus master serves the access, and the
  counter restarts at the events of that cycle (up to four for ``MISSING_COUNT_RC`` and ``OVERFLOW_COUNT_RC``).
* A saturated counter reads its maximum (0xFFFF for a 16-bit field, 0xFFFFFFFF for ``DET_COUNT`` and
  ``WORD_COUNT``) and restarts at the events of the taking cycle. The events beyond the maximum are lost, as they
  are with the plain offset.
* ``WORD_COUNT`` is kept in two 16-bit halves with a registered carry, and an alias read returns the exact count at
  every point of the carry. A read at 0x0000FFFF with a word in the same cycle returns 0x0000FFFF and restarts the
  counter at 1, so the word that would have carried into the upper half is the first of the new count. A read in
  the cycle after the carry returns 0x00010000.

An alias read that an APB reset cuts short loses its value, because the counter restarts whether or not the answer
reaches software. The core side of the bridge takes the request fields in one ``clk`` cycle, checks the APB reset
indication in the next and raises the register bus request in the cycle after that. The indication is ``presetn``
through the core side's two-flop synchronizer, and it is active from the second ``clk`` cycle after the one in which
``presetn`` falls.

* If the indication is active in either of the two cycles before the bus request, the access is not issued and
  the counter keeps its count.
* Otherwise the access is issued and completes, and the counter restarts. The answer is discarded if the
  indication is active in any cycle from the bus request to the register bus master's answer, which is 2 ``clk``
  cycles for a top alias and 7 for a lane alias (the lane takes the value in the fourth of them). An APB reset
  after that and before ``apb_ready`` clears the APB side, which drops the answer as well.

When the answer is dropped, the events counted up to the taking cycle are lost to software. The events from the
taking cycle on are in the restarted count.

Overflow count (rev. 2)
~~~~~~~~~~~~~~~~~~~~~~~

The overflow rule (design plan, "Merge and formatter port") gives an event of a lane in a ``clk`` cycle. Every
event sets the lane's ``ERR.OVERFLOW`` bit, counted or not. ``OVERFLOW_COUNT`` and ``OVERFLOW_COUNT_RC`` take only
the counted events:

* An event belongs to the sector whose word or mark the rule was checking in the cycle in which it tested. The
  event shows one cycle later, so the sector is taken in the cycle before the event. It is the current sector while
  the lane has words of it left to request, and otherwise the lane's next queued sector, the first queue entry that
  holds the lane.
* A lane's event is counted only if no earlier event of that lane was counted for the same sector.

The table gives the cases that verification holds. "Cycle" is the cycle in which the rule tested.

.. list-table::
   :header-rows: 1
   :widths: 46 32 22

   * - case
     - sector of the event
     - counted
   * - the first event of a lane in a sector
     - as above
     - yes
   * - another event of the lane in that sector, in the same stall, in its catch-up or in a later stall
     - the same
     - no
   * - the event of the cycle that issues the lane's last word of the sector
     - the current sector
     - if none was counted there
   * - the lane has no word of the current sector left to request
     - the first queued sector that holds the lane
     - if none was counted there
   * - an event of a sector counted while it was queued, after a load or a drop moved it up or made it current
     - the same
     - no
   * - the event of the cycle in which the merge loads the queued sector
     - the queued sector, which the load makes current
     - if none was counted there
   * - one stall overruns a second sector before the rule turns to that sector's mark
     - usually no event in the second sector
     - --

The rule looks for an exact crossing of its limit. A stall that overruns a second sector before the rule has turned
to that sector's mark usually leaves no event there, although words of both sectors are lost.

The clearing write, the alias and saturation keep their rules and apply to the counted events. A clearing write of
``OVERFLOW_COUNT`` in the cycle of a counted event loses it, and later events of that lane and sector are still not
counted, because the event was counted for its sector. A W1C write of ``ERR`` between two events of one sector
clears the bit, and the second event sets it again although the count does not grow.

Order of requests that meet
---------------------------

* An APB access and the lane's own updates of ``GAIN_CODE`` or ``OFFSET_CODE`` in one cycle: the write wins.
* A W1C write and a hardware set in one cycle: the bit stays set.
* An SRAM write and a read of either SRAM in one cycle: the write goes first and the read waits one cycle,
  inside the fixed latency.
* Sync marks of several lanes in one cycle: each is recorded; the first mark of a sector is the one of the
  lowest-numbered lane among those in that cycle, for the skew registers.
* The register bus carries one access at a time, so APB accesses are served in order. An alias read and a
  clearing write of the same counter therefore never meet in one cycle. In consecutive accesses each keeps its own
  rule: the write loses the event of its cycle and the alias read keeps the event of its own (rev. 1).

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizers (two flops of their
own clock). In ``test_mode`` the synchronizers are bypassed.

Core reset alone (``rst_n`` low, ``presetn`` high):

* All lanes and all ``clk`` registers of the top are cleared. ``fmt_valid`` is low, ``afe_gain`` and
  ``afe_offset`` are 2048, and ``fmt_ready`` is ignored.
* An APB access that finds the core in reset completes with ``apb_slverr`` and changes nothing. An access under
  way when the core reset arrives completes with ``apb_slverr``.
* After the release, detected-bit counts, buffers and sectors start afresh.

APB reset alone (``presetn`` low, ``rst_n`` high):

* ``apb_ready`` is low and ``apb_rdata`` is zero. The data path keeps running, so the formatter port and the
  AFE codes are not disturbed.
* The core side of the bridge finishes any register bus transfer under way and then clears its state. No
  register is written by a request that was not made.

An access in the first cycle after either reset ends completes normally: it returns its data, or
``apb_slverr`` if the core is still in reset. The APB side sees the core leave reset through its own synchronizer,
up to two ``clk`` and two ``pclk`` periods after ``rst_n`` rises. An access whose setup phase starts within two
``clk`` periods and one ``pclk`` period of that edge (about 35 ns) can therefore still complete with
``apb_slverr``.

Shortest reset pulses: ``presetn`` must be low for at least one ``pclk`` period (20 ns), and ``rst_n`` for at
least two ``pclk`` periods and one ``clk`` period (48 ns), so that the other domain's synchronizer sees it.

Changes at revision 1
---------------------

* ``REVISION`` at top offset 0x34 reads 1. The offset read as zero in release 1.0, and ``ID`` is unchanged.
* Read-to-clear aliases of the top counters: ``MISSING_COUNT_RC`` (0x54), ``OVERFLOW_COUNT_RC`` (0x58),
  ``SECTOR_COUNT_RC`` (0x5C) and ``WORD_COUNT_RC`` (0x70).
* Read-to-clear aliases of each lane's counters: ``XT_SLIPS_RC`` (0x74), ``TR_EVENTS_RC`` (0x78) and
  ``DET_COUNT_RC`` (0x7C). These offsets were free in release 1.0 for every ``EQ_TAPS`` from 7 to 11.
* The plain counter offsets, their clearing write, saturation and the W1C rule of ``ERR`` and ``LANE_STATUS`` are
  unchanged. No register was added to hold the aliases' state.

Changes at revision 2
---------------------

Revision 2 changes the top alone. The lanes are those of revision 1.

=============================================== ================================ ==============================
item                                            revision 1 (release 1.3)         revision 2
=============================================== ================================ ==============================
``OVERFLOW_COUNT``, ``OVERFLOW_COUNT_RC``       every event of the overflow rule at most one event per lane and
                                                                                 sector
``ERR.OVERFLOW``                                set by every event               unchanged
``REVISION`` (0x34)                             1                                2
=============================================== ================================ ==============================

In revision 1 one stall can count two or more events of a lane. The rules are in "Overflow count (rev. 2)" above.

Changes at revision 3
---------------------

Revision 3 changes the registers' meaning in no row but ``REVISION``. It changes what reaches the formatter port in
the cases below, whose rules are in the design plan ("Sync marks and skew", "Longest formatter stall", "Timing
loop", "Equalizer, slicer and the AFE loops").

=============================================== ================================ ==============================
item                                            revision 2 (release 1.4)         revision 3
=============================================== ================================ ==============================
a lane's mark during the wait                   taken if its lane is not in yet  taken only in line with its
                                                                                 offset and in its own wait,
                                                                                 else the next sector opens
a lane's second mark during the wait            dropped                          opens the next sector
a sector closing on a full queue                dropped                          the older entry is dropped
after a long formatter stall                    can stay out of step             every later sector is whole
``SKEW_k`` of a lane left out                   0                                unchanged
``REVISION`` (0x34)                             2                                3
=============================================== ================================ ==============================

Changes at revision 4
---------------------

Revision 4 changes the registers' meaning in no row but ``REVISION``. The hang-up detector's rule changes, and
while the detector watches a lane the timing loop's integral path takes one step of ``KI`` less (twice its gain) and
its integrator is held at -2048 or above, so ``FREQ`` reads -8 or more until the detector rests (design plan, "Timing
loop"). ``PHASE_CLAMP`` is set where a second stuff before a skip wraps the phase and drops a symbol, which used to
hold the phase at the spare sample's end ("Phase accumulator and skip/stuff"). The overflow rule takes a lane's next
queued sector from the second queue entry when neither the current sector nor the first entry holds the lane
("Overflow count (rev. 2)" above).

=============================================== ================================ ==============================
item                                            revision 3 (release 1.5)         revision 4
=============================================== ================================ ==============================
overflow of a lane held only by the second      no event, no ``ERR.OVERFLOW``    event, ``ERR.OVERFLOW`` set,
queue entry                                                                      counted once for that sector
``FREQ`` while the hang-up detector watches     any value                        -8 or more
the lane
integral gain while the detector watches        ``KI``                           ``KI`` - 1 (``KI`` at 0 stays)
hang-up detector's move                         three windows of 36 errors or    run kept through windows of 24
                                                more in a row                    to 35, six errors in the last
                                                                                 32 symbols, ``FREQ`` below 80
hang-up detector's rest                         one window of fewer than 16      two such windows in a row
                                                errors
second stuff before a skip (``PHASE_CLAMP``)    phase held at ``mu`` = 0         phase wraps, one symbol dropped
``REVISION`` (0x34)                             3                                4
=============================================== ================================ ==============================
