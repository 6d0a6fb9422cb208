Harrisia-RDC design plan
========================

Harrisia-RDC is the read channel of a four-beam archival optical drive. Four beams read adjacent tracks at
once. Each track is resampled, equalized, cleaned of crosstalk from its two neighbors, detected by a Viterbi
detector and delayed in a deskew buffer, so that the four bit streams leave the block aligned on their sync
marks. The block is built on IHP SG13G2 at 136 MHz (7.35 ns) as one hardened lane, ``rdc_lane``, placed four
times as ``u_lane0`` (north) to ``u_lane3`` (south) under the top level ``rdc_top``.

This document is the specification. Ports, registers and protocols are in the interface specification
(Harrisia-RDC interface specification). Where a number is needed by verification it is given once, here or
there.

Number formats
--------------

All arithmetic is two's complement and exact. ``sat_n(x)`` clamps ``x`` to the range of an ``n``-bit signed
value, ``satu_n(x)`` to an ``n``-bit unsigned value, and ``x >>> s`` is an arithmetic shift (rounding toward
minus infinity). A sample is an 8-bit signed integer in ADC steps (LSB). Signals after the interpolator are
10-bit signed in quarter steps (Q.2).

Bits are written on the disc as NRZ symbols ``a = 2b - 1``. The channel target is PR(1,2,2,2,1)::

    y[k] = a[k] + 2 a[k-1] + 2 a[k-2] + 2 a[k-3] + a[k-4]       (even, -8 to 8)

and the level of symbol ``k`` is ``m[k] = y[k] / 2``, an integer from -4 to 4. An equalized sample ideally
equals ``m[k] * LEVEL``, where ``LEVEL`` is a lane register (default 80, that is 20 LSB per level step).

Lane pipeline
-------------

Samples arrive at one word a cycle. The interpolator produces at most one symbol a cycle with a strobe, and
every later stage moves only on that strobe.

========= ============================= ======== =========================================================
stage     unit                          cycles   notes
========= ============================= ======== =========================================================
1         sample input register         1        ``smp_data`` from the top's capture register
2         interpolator                  3        6 taps, 32 phases, coefficient table as logic
3         equalizer                     3        ``EQ_TAPS`` taps (7) from registers
4         slicer                        1        tentative level, to the TED, the loops and both neighbors
5         timing-error detector         1        Mueller and Mueller
6         PI loop filter                2        shifts from registers
7         phase accumulator             1        phase index, one extra integer bit, skip and stuff
8         cross-track canceller         1        on a delayed copy of the equalized sample
9         Viterbi detector              1/symbol 16 states, register-exchange survivors of depth 32
10        deskew buffer                 --       two 256 x 32 SRAMs, 16,384 bits
========= ============================= ======== =========================================================

Interpolator
~~~~~~~~~~~~

The interpolator keeps the last seven samples, ``x[0]`` being the newest, so that a 6-tap window has one spare
sample. The phase accumulator gives a base ``b`` (0 or 1) and a fraction ``mu`` (16 bits, 65,536 is one
sample). The symbol lies between ``x[b+3]`` and ``x[b+2]``, a fraction ``mu`` of a sample after ``x[b+3]``. With
``p = mu[15:11]`` the output is::

    s = sat_10((sum_{i=0..5} h[p][i] * x[b+5-i] + 8) >>> 4)

The coefficient table is fixed. Entry ``h[p][i]`` is a 6-tap Hann-windowed sinc at the distance
``d = i - 2 - p/32`` from the symbol, ``v = sinc(d) * (0.5 + 0.5 cos(pi d / 3))``, scaled so that each phase
sums to 64 and rounded: ``h[p][i] = round(64 v_i / sum_j v_j)``. The table and its generator are kept with the
reference model.

Phase accumulator and skip/stuff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol advances the phase by the loop filter output ``w`` (16-bit signed, same units as ``mu``). With
``t = mu + w`` after a symbol:

* ``0 <= t < 65536``: ``mu = t``, a symbol is produced in the next cycle.
* ``t >= 65536`` and ``b = 1``: ``b = 0``, ``mu = t - 65536``. A symbol is produced in the next cycle.
* ``t >= 65536`` and ``b = 0``: a skip. No symbol is produced in the next cycle, ``mu = t - 65536``, and the
  cycle after it produces the symbol without adding ``w`` again.
* ``t < 0`` and ``b = 0``: a stuff. ``b = 1``, ``mu = t + 65536``, a symbol is produced in the next cycle.
* ``t < 0`` and ``b = 1``: a second stuff before a skip, past the end of the spare sample. The phase wraps on the
  same base point (``mu = t + 65536``, ``b = 1``), which drops one symbol, and the sticky ``PHASE_CLAMP`` status
  bit is set.

So a stuff moves the base point back one sample and the next wrap forward moves it back again, and dither at
the wrap neither drops nor repeats a symbol. Skips and stuffs are counted in ``TR_EVENTS``. A symbol rate above
the sample rate is outside the range of the design. A lane at 0% can lock with its stuff taken and ``mu`` near half
a sample; noise and crosstalk that then take its phase down by more than half a sample carry it past the spare
sample's end. The loop goes on from the same fraction of a sample there, so the lane slips by one symbol and locks
again, as a lane with ``b = 0`` does when it slips the other way. A lane driven above the sample rate drops a symbol
at each pass, and ``PHASE_CLAMP`` is set again after each clearing write.

Timing loop
~~~~~~~~~~~

The timing-error detector uses the equalized sample ``z`` and the slicer level ``m`` (Mueller and Mueller)::

    e[k] = z[k] * m[k-1] - z[k-1] * m[k]

The PI loop filter keeps a 24-bit integrator. With ``KP`` and ``KI`` the shifts in ``TR_GAIN``::

    integ = sat_24(integ + ((e <<< 4) >>> KI'))
    w     = sat_16((integ >>> 8) + ((e <<< 4) >>> KP))

The loop sign is such that the loop converges. The reset values are ``KP = 0`` and ``KI = 1`` (``TR_GAIN`` =
0x100). With ``TR_EN`` clear, ``w`` is held at ``integ >>> 8`` and the integrator does not move. While the hang-up
detector below watches the lane, from ``TR_EN`` set until the detector rests, the integral path takes
``KI' = KI - 1`` (``KI`` itself when it is 0), twice its gain, and an update that would leave the integrator below
-2048 (a frequency of -8, or -0.012%) sets it to -2048; at rest ``KI' = KI``. At the envelope's corner of offset,
crosstalk and noise an unlocked lane's detector error pulls the integrator weakly, and with ``KI`` alone a lane at
0.5%, which needs it near +84,000, could take thousands of symbols to learn its frequency. A symbol rate above the
sample rate is outside the design, and the same detector error could otherwise hold the integrator on the wrong side;
the margin below 0 leaves a lane at 0% its excursions on both sides while it acquires. Once the detector rests the
integrator is free, so a locked lane driven above the sample rate wraps as the phase accumulator section says. The
loop from
the interpolator's input register to the updated phase register is 3 + 3 + 1 + 1 + 2 + 1 = 11 cycles against the
limit of 14, and the skip cycle adds one, for 12.

The detector has a false lock point about half a sample from the symbol, where wrong decisions balance its error.
With no noise, crosstalk or frequency offset to move it, a lane that starts near it can stay there for thousands
of symbols. A hang-up detector therefore watches the slicer while the lane acquires. For each symbol whose level
``m`` is not 0 it counts an error when ``|z - m * LEVEL| > (LEVEL >> 2) + (LEVEL >> 4)``, with the ``LEVEL`` of
that decision, over windows of 128 such symbols. At the end of a window:

* 36 errors or more add one to a run, 24 to 35 keep the run and fewer than 24 clear it.
* A run of three gives a move if the window's last 32 symbols held six errors or more and the loop's frequency
  (``integ >>> 8``, as ``FREQ`` reads it) is below 80, or 0.12%, and the run starts again after a move. A lane that
  has just left the false lock point still ends its window with a high count, and the last quarter keeps it from
  being moved back. A lane whose integrator has learned an offset is pulling in, not held at the false lock point:
  its errors come from the phase lag of the pull-in and, at the envelope's corner, from its neighbors' crosstalk,
  up to about 40 in a window of a lane that detects without error, and a move would send it back into acquisition.
* Two windows in a row with fewer than 16 errors, the sixth move or the end of the eighteenth window put the
  detector to rest. A lane at the false lock point can show one such window and then go on at 30 errors or more.

A move adds half a sample to the next phase update (``t = mu + w + 32768``) under the skip and stuff rules above,
and a move that meets a skip cycle waits for the next symbol. The detector registers its error flag a cycle after
the slicer and decides a cycle later, so the move reaches the phase register outside the timing loop. Clearing
``TR_EN`` clears the detector, and setting it starts a new acquisition. At rest the detector does nothing, so the
locked loop behaves as without it. Symbols at level 0 are not counted, so an idle input never completes a window.

Equalizer, slicer and the AFE loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer is an FIR over the interpolated symbols with ``EQ_TAPS`` coefficients ``c[j]`` (10-bit signed,
256 is unity, register ``EQ_COEF_j``)::

    z[k] = sat_10((sum_{j} c[j] * s[k-j] + 128) >>> 8)

Reset leaves the centre tap ``j = (EQ_TAPS - 1) / 2`` at 256 and the others at 0.

The slicer gives the level ``m = -4 + #{ n in -4..3 : 2 z >= (2n + 1) * LEVEL }`` and the error
``err = z - m * LEVEL``. It sends ``m`` to the timing-error detector, to the AFE loops and to both neighbors.

The gain loop (``AGC_EN``) and offset loop (``OFS_EN``) run on every symbol::

    gacc = sat_24(gacc - err * m)          gain code   = satu_12(2048 + (gacc >>> AGC_SHIFT))
    oacc = sat_24(oacc + err)              offset code = satu_12(2048 + (oacc >>> OFS_SHIFT))

A write of ``GAIN_CODE`` or ``OFFSET_CODE`` sets the accumulator to ``sat_24((code - 2048) <<< shift)``. The reset
values are ``AGC_SHIFT = 5`` and ``OFS_SHIFT = 6`` (``LOOP_SHIFT`` = 0x605). The codes follow the slicer register
by 4 cycles and drive ``afe_gain`` and ``afe_offset`` through the lane's output register and the top's launch
register. A write of ``LEVEL`` reaches the slicer one cycle later, because its multiples are registered. The slicer
keeps the ``LEVEL`` of each decision beside it, and the AFE loops form that symbol's error with the same ``LEVEL``,
so a write changes the decisions and the errors from the same symbol on.

Cross-track canceller
~~~~~~~~~~~~~~~~~~~~~

The slicer level and its strobe leave the slicer register, are registered again at the lane's north and south
edges and registered once more at the neighbor's edge, 3 cycles in all, with no flop in the channel. For each
side the canceller writes the neighbor's levels into an 8-entry buffer on the neighbor's strobe and reads them
on its own strobe, so lanes that skip in different cycles keep a fixed symbol offset. The equalized sample is
delayed on the Viterbi path until the neighbor levels from one symbol before to one symbol after it are
present, with one symbol of slack::

    v[k] = sat_10(z[k] - sum_{j=0..2} (cn[j] * mn[k-1+j] + cs[j] * ms[k-1+j]))

The coefficients ``cn`` and ``cs`` are 8-bit signed in quarter steps per level (``XT_COEF_N``, ``XT_COEF_S``).
The canceller takes three register stages (read, multiply, sum), which lie outside the timing loop.

The buffers are aligned as follows. The canceller's read strobe is the own slicer strobe delayed by 2 cycles,
so it coincides with the neighbor strobes of a lane at the same rate and phase. The fill is the write pointer
less the read position (the entry of level ``k-1``), modulo 8, taken at the read strobe before that cycle's
write. Its nominal value is 4, and the window is 3 to 5. Reset gives a write pointer of 0 and a read position of
4, so no recentring is counted at start. The equalized sample is delayed by 2 cycles and 3 symbols, and ``v[k]``
leaves the canceller 8 cycles after the slicer strobe of symbol ``k + 3`` at full rate.

The buffer's fill (writes less reads) depends on the strobe counts since reset. When a side is enabled
(``XT_EN_N``, ``XT_EN_S``) and the fill at an own strobe lies more than one entry from its nominal value, the
read position is set back to the nominal distance behind the newest entry and the side's count in
``XT_SLIPS`` goes up by one. This restores the one-symbol window after lanes skip a different number of times,
for example during acquisition. A disabled side contributes nothing and is never recentred. The outer lanes'
missing inputs are tied low at the top, and their coefficients for that side must be written as zero.

Viterbi detector
~~~~~~~~~~~~~~~~

The detector has 16 states (the last four NRZ symbols) and 32 branches. The branch for input ``a[k]`` from a
state has level ``m`` as above. Branch metrics are computed one stage ahead of the recursion::

    bm(m) = (min(|v - m * LEVEL|, 127) >>> 3) ** 2          (8 bits)

Path metrics are 12-bit and wrap in two's complement, so no normalization sits in the loop. The compare takes
the sign of the 12-bit difference. Ties keep the branch from the state whose oldest symbol is -1. Survivors are
kept by register exchange at a depth of 32 and the detected bit is the oldest bit of state 0's survivor. The
survivors reset to zero and ``det_valid`` is high from the first step, so detected bits 0 to 26 after a core reset
are the reset zeros and not decisions. Bits 27 to 30 are the four symbols of the state from which the surviving
path starts, and bit 31 is the decision on the first symbol that reaches the detector. All of them are counted
and buffered like any other. The add-compare-select recursion closes in one cycle.

Deskew buffer
~~~~~~~~~~~~~

Detected bit ``n`` since the core reset (``n`` counted modulo 16,384) is packed into bit ``n mod 32`` of
buffer word ``n >> 5``. A word is written once its 32nd bit arrives. Word address bit 0 selects the SRAM and bits
8:1 address it. A read for output word ``j`` of the current sector, with the sector's base bit position ``P``
loaded through ``mark_pos``, returns the 32 bits from position ``A = (P + 32 j) mod 16384``: bit ``i`` of the
word is detected bit ``A + i``. The two buffer words that hold them are in different SRAMs and are read in the
same cycle. A write takes its SRAM first and a read that meets it waits one cycle, inside the fixed response
latency. Each SRAM's output is registered beside it.

Top level
---------

Sync marks and skew
~~~~~~~~~~~~~~~~~~~

Each lane's detected bits pass a 32-bit sync detector at the top. A mark is found when the last 32 bits equal
``SYNC_PATTERN`` (default ``0x1ACFFC1D``), whose bit 31 is the first bit of the mark and bit 0 the last. Its
position ``P`` is the count of that lane's detected bits after the mark's last bit, that is the position of the
first data bit. The sector rule takes ``P`` modulo 2^16 and the merge modulo 2^15. After a mark the lane's
detector rests for ``32 * SECTOR_WORDS`` bits, the sector's data.

A sector opens with the first mark that any enabled lane shows. From then on each enabled lane waits 15,360 of
its own detected bits for its mark. A mark joins the open sector if its lane is not in it yet, its wait has not
run out and the mark is in line with the lane's offset (below). Any other mark of an enabled lane, a mark that
comes after its lane's wait among them, closes the open sector and opens the next one, so no mark is dropped. The
wait ends as soon as every enabled lane has shown its mark, once every enabled lane is in or past its own wait,
and 15,488 cycles after the opening at the latest, so that a lane that gives no bits cannot hold the sector open.
A lane whose mark has not joined by the close is flagged (``ERR.OFFSET``), counted (``MISSING_COUNT``) and left
out of the merge for that sector. Its detector keeps looking, and it takes part again from the next sector.

Offsets of up to 15,360 bits between the marks of one sector are absorbed, counted in the later lane's bits, with
lanes at 0 and 0.5% in any mix. A sector (``32 * (SECTOR_WORDS + 1)`` bits) must be longer than the wait, so
``SECTOR_WORDS`` must be at least 481. A lane that loses its mark then shows its next one only after its own wait
has run out, unless it leads the lane that opened the sector. At 481 words a lane at 0.5% must also mark before a
lane at 0% shows its next mark, which limits its lag to 15,347 bits in the first sector after a core reset.

A lost mark of a leading lane is found from the lanes' offsets. Marks of one track sector advance every lane's
count by the same number of bits, so the difference between two lanes' mark positions stays the same from sector
to sector, whatever their rates. When a sector closes, each lane in it records its mark position less the
sector's base, and a lane that misses sectors keeps its record. The base is the position less the record of the
lowest lane in the sector that has one, taken a cycle after that lane's mark. A later mark is in line when its
position less the base and its lane's record lies within 8,192 bits of zero. A mark out of line belongs to a
later sector and opens it. Marks in the two cycles after the base lane's mark are not checked. A sector that
closes before it has a base takes its first lane's position as the base, and records offsets only if no lane
outside it has one. A lane forgets its record while it is disabled.

The records hold while the lanes' offsets stay within 8,192 bits of them, so the gaps between sectors must match
from lane to lane within that over the sectors that a lane misses. After the track offsets change, ``LANE_EN``
must be written to 0 and back. In the first sector after a core reset no lane has a record, and a lost mark of
a lane that leads by more than ``32 * (SECTOR_WORDS + 1) - 15,360`` bits cannot be told from a late lane. That
lane's next mark then takes the lost one's place without a flag, and the pairing is kept until the next core
reset. The skew registers hold each lane's mark position less the first lane's of the last sector, and 0 for a
lane that was not in it.

Each lane's mark positions are queued (two entries). The merge reads a sector to its end before it loads the
next queued positions into the lanes, so a new sector's mark never cuts the old sector short, and every bit of
a sector's data leaves exactly once. A sector that closes while both entries are taken pushes the older entry
out, and that sector is dropped. The queue is full only after a formatter stall has overrun the sector being
read, and the older entry's data then lies further behind the counts than the overflow rule's limit.

Merge and formatter port
~~~~~~~~~~~~~~~~~~~~~~~~

The merge requests word ``k`` of every enabled lane that is not left out, in lane order, then word ``k + 1``,
until ``SECTOR_WORDS`` words of each have been requested. It requests word ``k`` of a lane only once that lane
has detected ``32 k + 64`` bits after its mark, so that both buffer words behind the request are written. It
requests a lane at most every other cycle. A request is issued only when an entry of the output FIFO is
reserved for its answer, so words are never lost when the formatter stalls. The FIFO holds 16 words. The
formatter port registers load from the FIFO under ``fmt_ready``, with a second word register for the word in
flight.

A lane whose unread data would be overwritten is flagged (``ERR.OVERFLOW``) and counted: this happens when the
lane's detected-bit count reaches ``32 * (floor(R / 32) + 513) - 3``, where ``R`` is the bit position of the
lane's next unread word of the current sector, or of its next queued sector once it has no word of the current
sector left to request. The lane's next queued sector is the first queue entry that holds the lane, the second entry
when the first does not. For the second entry the test is the queue's own match of its limit (see "Longest
formatter stall"). The rule fires three bits before the word that holds ``R`` is overwritten, because a
request made in the three cycles before the top's count shows the overwrite reads the buffer after it. ``R``
moves 32 bits with each read of the lane, so when the merge resumes after a stall the count can reach the new
value before the next read, and the rule can fire more than once in one stall.

Each event sets the lane's ``ERR.OVERFLOW``. From revision 2 the count takes at most one event per lane and
sector. An event belongs to the sector whose ``R`` the rule tested in the cycle before the event, and it is counted
only if no earlier event of that lane was counted for that sector. The top keeps two flags a lane for this, one for
the current sector and one for the lane's next queued sector, read from registers that revision 1 already has:

* An event is of the current sector if the lane still has words of it to request (``open_lanes``), or if the
  cycle before it issued the lane's last word (``dsk_req``). Otherwise it is of the queued sector. An event in
  the cycle after a load was tested against the queued sector, which the load has made current and opened, so
  the same test holds.
* At the load (``queue_pop``) the queued flag of each lane of the loaded entry, with its queued event of the load
  cycle, becomes its current flag, and its queued flag clears. The other lanes keep their queued flag with that
  cycle's event, because it belongs to the entry that the load moves up. Otherwise each flag takes the events of
  its own sector.
* One cycle after a drop (``queue_dropped``), the lanes of the dropped entry, which ``queue_present`` showed in the
  cycle before, clear their queued flag, and the other lanes keep it.
* The counted events go to ``OVERFLOW_COUNT`` and its alias in place of all events, and ``ERR`` still takes
  every event.

The count is then the number of lane sectors in which the rule fired. It is a lower bound on the lane sectors
that lost data, since the rule looks for an exact crossing: a stall that overruns a second sector before the rule
turns to that sector's mark usually gives no event there. The counted event is a register too, formed a cycle
early from the next state of the overflow rule, ``open_lanes``, ``dsk_req`` and the flags, so that it holds in each
cycle the value that the rule above gives, and the counter's adder starts from a flop. The form costs sixteen
registers (eight flags, four counted events and the dropped entry's four lanes) and a few tens of gates in the merge, which suits the spare cells
of the production base.

Longest formatter stall
~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 16,384 bits. At the largest offset of 15,360 bits the leading lane holds 15,360 bits plus the
64 that the request rule keeps back before its oldest unread word can be requested. The overflow rule then
leaves between 958 and 989 bits, depending on where the leading lane's mark ends within a word, and 32 more when
the leading lane comes before the lagging one in lane order. The 16-word FIFO and the second word register let
the merge go on for 18 words after the formatter stops, which adds about four rounds of the lagging lane.

A formatter stall of at most 1,072 cycles is tolerated at a 15,360-bit offset with all four lanes at one bit a
cycle. This least case has the leading lane after the lagging one in lane order and its first data bit in bit 31
of a buffer word. The longest stall tolerated in any of the cases below is 1,225 cycles, so a stall of 1,226
cycles overflows in all of them. The figures come from the reference model's stall sweep in the top's unit
tests, over four lane orders, every mark phase and every start cycle of a merge round, and for the two extreme
phases over 400 start cycles around a sector boundary.

A longer stall is recovered from, whatever its length. Counts and read positions are 15 bits, two laps of the
buffer, so the request rule sees a lane's distance only modulo 32,768 bits. The top therefore keeps an overrun
flag a lane for the current sector and one a lane in each queue entry. A flag is set when the lane's count meets
the overflow rule's limit for the read position or for the entry's mark. The count moves one bit at a time, so
the exact match is never stepped over, and the flag holds through any number of laps. A load passes the entry's
flags to the current sector. An overrun lane is requested without waiting, because its words are lost already,
so the merge drains an overrun sector at the formatter's rate. The flags feed neither ``ERR`` nor the count. A
drop clears the queued sector's counted flags one cycle later, because an event in the cycle after the drop was
tested against the dropped sector.

After the stall the merge finishes the overrun sector, reads or drops the stale queued sectors, and every sector
that opens after the stall's end leaves whole. The model's recovery sweep in the top's unit tests covers stalls
of up to 200,000 cycles, sectors of 481 to 1,023 words and lane spreads up to 15,360 bits. The port was back on
the cycles of the same run without a stall within 6,522 cycles at up to 512 words, and within 21,434 cycles at
1,023 words.

APB bridge and resets
~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk`` and passes one access at a time to the core clock with a toggle request and
acknowledge pair. Each toggle crosses through a two-flop synchronizer wrapper followed by two more flops, so
that it arrives at least two cycles after the reset indication from the same domain, which crosses through a
two-flop synchronizer alone. While that indication is active the toggle is ignored. The register bus master on
``clk`` performs the access at the top or in a lane and returns the read data and error.

``apb_ready`` rises only when this access's acknowledge has returned or its error is decided. While the core
domain is in reset, an access completes with ``apb_slverr`` set and changes nothing. A reset of one domain
reaches the other only through a synchronizer and acts there as a synchronous clear of the bridge's state once
any register bus transfer under way has finished.

Each lane's ``rst_n`` comes from a register of its own at the top (``g_lane_reset[k].u_copy``), loaded from the
core reset synchronizer, so that the reset reaches the four lanes from four short nets. A lane therefore leaves
reset one ``clk`` cycle after the top's own registers.

Clocks
------

``clk`` is 136 MHz with a period of 7.35 ns rather than 7.353 ns, so that four bits a cycle read as at least
544 Mb/s (4 x 136.05 = 544.2). ``pclk`` is 50 MHz and asynchronous to ``clk``. In the ``shift`` mode both clocks
run at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` high.

The AFE's retiming flops are clocked outside our tree, so the AFE budget counts from the ``clk`` pin. A code
register's clock latency, its clock-to-output delay and its path to the pin must fit in 7.35 - 4.78 - 0.22 =
2.35 ns at the slow corner with the grade's derates. With a clock-to-output delay of about 0.5 ns and an output
buffer and wire of about 0.3 ns (both derated), the clock latency of the top's AFE registers may be up to about
1.55 ns. We keep the top's own registers on a short tree of about 1 ns at the slow corner. The sample inputs then
need hold delay at the fast corner, which costs nothing since their setup slack is about 2 ns.

The lane's tree starts at its ``clk`` pin in the middle of its west edge, so lane registers are later than the
top's by the lane's insertion delay. Paths from top to lane gain that difference and need hold repair, paths from
lane to top lose it, and so every signal between the levels is registered on both sides. The lane's port
budgets are 40% of the period on each side of a boundary, from the mean clock arrival: a top register launches
at about the top's mean, and the lane's insertion delay (under 1 ns) comes out of the 60% left to the lane's
capture side.

The reset inputs act on their synchronizers at once, so only their release is timed. ``rst_n`` and ``presetn`` are
inputs of ``clk`` and ``pclk`` with the same 40% budget from the mean clock arrival, checked for recovery and
removal at the synchronizer's two flops. A release outside that window costs at most one cycle, because the second
flop gives a metastable first flop a full period to settle.

Every clock net above the last buffer level, in both levels, uses Metal4 and Metal5 at double width and double
spacing through one non-default rule, which the grade set-up script derives from the technology LEF.

Grade
-----

The drive is qualified for ten years of continuous duty. A set-up script reads the installed kit at build time
and writes the grade's settings under ``build/grade/``, which the constraints and the flow read:

* a late cell derate of 1.092 at the slow corner (5% OCV times the 4% ageing derate)
* an early data cell derate of 0.92 at the fast corner (5% OCV less the 3% hold derate), and 5% on every other
  side, nets included
* a maximum transition of 0.75 ns on data nets and 0.4 ns on clock nets
* the trunk rule on Metal4 and Metal5 at twice the minimum width and spacing
* 70% of each layer's and via's DC current density limit from the technology LEF, for the grid's current check

Timing loop and decision link
-----------------------------

The timing loop runs from the interpolator's input register to the updated phase register: interpolator 3,
equalizer 3, slicer 1, timing-error detector 1, loop filter 2 and phase accumulator 1, that is 11 cycles, or 12
when a skip intervenes, against the limit of 14. These are pipeline stages, on which the newest sample travels.
The interpolator's window and the equalizer's delay line hold older samples too, so longer register paths run
through them (up to 25), but they are the filters' memory and add no latency. A response can still come up to
3 cycles late where the only tap with weight holds an older sample (at phase 0, ``x[3]``). The decision link takes 3 cycles: the slicer register, the
lane's edge register and the neighbor's edge register, with no flop in the channel between lanes.

The hang-up detector also reaches the phase register, from the slicer, but it moves the phase by a fixed half sample
at most six times while the lane acquires, at the end of a window of 128 symbols. It carries no error of the
loop, so its registers are not counted in the loop's latency.

Operating envelope
------------------

The lane is specified for the channel below, and the testbench runs it at the envelope's edges. The conditions
are those of the reference model's channel, which sends each target ``y[k]`` as a sinc with a Hann window reaching
32 symbols on each side, at 10 LSB for each unit of ``y``. Every track has its own frequency offset and starting phase,
takes a share of each neighbor's signal as crosstalk and gets white Gaussian noise at the ADC, where a level step
is 20 LSB. The AFE errors of the bench's cases stand throughout (gains of 0.97 to 1.03 and offsets of -2 to 1.5 LSB,
with the gain and offset loops on), and the canceller's coefficients match the crosstalk. The timing loop acquires
on random data with ``TR_GAIN`` and the equalizer at their reset values, and the envelope holds with ``LOOP_SHIFT``
at its reset value 0x605 and at 0x80C, which the bench's cases write.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - condition
     - envelope
     - reference model
     - testbench
   * - frequency offset
     - 0 to 0.5% below the sample rate (1 to 1.005 samples per symbol)
     - every lane of the grids locks at 0, 0.1, 0.25 and 0.5%; 60 of 60 lanes lock at 0.6% (5% crosstalk, 1 LSB); at 0.05% above the sample rate no lane locks; every lane wraps at the spare sample's end again and again
     - 0 and 0.5%, and lanes at 0 and 0.5% side by side
   * - starting phase
     - any
     - slowest at half a sample
     - 0.45 to 0.55 samples
   * - crosstalk from each neighbor
     - none to 5%
     - lanes stay unlocked at 0.5% offset with 7% and 2 LSB (1 of 20), 8% and 1 LSB (1) or 8% and 3 LSB (5), and at 0% with 8% and 2 or 3 LSB (1 each); at 10%, 5 to 10 of 20
     - 5% from both neighbors
   * - noise
     - none to 2 LSB rms
     - (with the crosstalk above)
     - 2 LSB
   * - lock time from the worst starting phase
     - 4,000 symbols
     - 2,944 symbols at most in the grids with drawn AFE errors, 3,712 with ``EQ_TAPS`` 11
     - the mark starts at symbol 4,000, also with no noise and no crosstalk
   * - bit error rate after lock
     - 1e-4
     - at most 1.6e-5 in each grid (1,216 errors in 80,000,000 bits at worst)
     - at most 6 errors in 61,568 bits

The figures come from the case generator's sweeps on revision 4's model (run 34, ``model/gen_cases.py --sweep FILE
--grid NAME``). The grids with drawn AFE errors (``drawn_*``, 1,000 draws of each seed) run the four lanes over 4,000
symbols of random preamble and 125 words of data. Each draw gives four starting phases between 0.45 and 0.55
samples, AFE gains between 0.97 and 1.03 and offsets between -2 and 1.5 LSB, and ``LOOP_SHIFT`` 0x605 or 0x80C by
turns, and half of each grid's lanes have a neighbor on both sides. A lane counts as locked from the end of the last
64-bit block that matches the track at no bit shift near its own with fewer than 16 errors, or in which it slips to
another shift, so that a lane that locks and later stays out of lock, or slips and locks again, counts from its last
loss; the errors after that are its errors after lock. A lane wraps where a second stuff meets the spare sample's
end.

.. list-table::
   :header-rows: 1

   * - grid
     - offset
     - crosstalk from each neighbor, noise
     - seeds
     - lanes
     - unlocked at symbol 4,000
     - slowest lock
     - errors after lock, in bits
     - moves
     - lanes that wrapped
   * - ``drawn_corner``
     - 0.5%
     - 5%, 2 LSB
     - 901 to 905
     - 20,000
     - 0
     - 2,432
     - 1,075 in 80,000,000
     - 582
     - 1
   * - ``drawn_zero``
     - 0%
     - 5%, 2 LSB
     - 911 to 915
     - 20,000
     - 0
     - 2,816
     - 1,090 in 80,000,000
     - 8,665
     - 129
   * - ``drawn_mixed``
     - 0 or 0.5%, lane by lane
     - 5%, 2 LSB
     - 921 to 925
     - 20,000
     - 0
     - 2,944
     - 1,047 in 80,000,000
     - 4,558
     - 41
   * - ``drawn_taps11``
     - 0.5%, ``EQ_TAPS`` 11
     - 5%, 2 LSB
     - 931 to 935
     - 20,000
     - 0
     - 3,712
     - 973 in 80,000,000
     - 932
     - 0
   * - ``drawn_quarter``
     - 0.25%
     - 5%, 2 LSB
     - 951 to 952
     - 8,000
     - 0
     - 1,088
     - 438 in 32,000,000
     - 23
     - 0
   * - ``drawn_clean0``
     - 0%
     - none
     - 941 to 945
     - 20,000
     - 0
     - 2,880
     - 1,216 in 80,000,000
     - 16,684
     - 0
   * - ``drawn_clean01``
     - 0.1%
     - none
     - 981 to 982
     - 8,000
     - 0
     - 1,984
     - 392 in 32,000,000
     - 1,353
     - 0
   * - ``drawn_clean025``
     - 0.25%
     - none
     - 971 to 972
     - 8,000
     - 0
     - 2,304
     - 419 in 32,000,000
     - 11
     - 0
   * - ``drawn_clean05``
     - 0.5%
     - none
     - 961 to 962
     - 8,000
     - 0
     - 512
     - 421 in 32,000,000
     - 0
     - 0

No lane of the 144,000 was unlocked at symbol 4,000, at either ``LOOP_SHIFT`` setting, as an inner or an outer lane,
and every lane that wrapped locked again. Lanes at 0% with crosstalk and noise wrap most often (129 of 20,000, 126 of
them inner lanes at 0x80C). The slowest lock is an inner lane at ``EQ_TAPS`` 11 at 0x80C,
at symbol 3,712; at ``EQ_TAPS`` 7 it is 2,944.

The envelope sweep's older grids ran on the same model with its fixed AFE errors and its own lock rule, under which
a lane counts as locked after its last burst of four errors within 64 symbols, so that one burst of detection errors
in the data counts as a late lock. In grid ``envelope`` (seeds 801 to 805, 960 lane runs) all 320 runs inside the
envelope locked, the slowest at symbol 1,249, with 45 errors in 1,280,000 bits after lock; the runs beyond it give
the table's rows of offset and crosstalk. In grid ``corner`` (5% and 2 LSB at 0, 0.25 and 0.5% from every set of
starting phases) all 180 locked, the slowest at symbol 1,686. In grid ``lock`` (0 to 0.5%, starting phases from 0.45
to 0.55 samples and at every eighth of a sample, no crosstalk and 5%, 0 to 2 LSB, both ``LOOP_SHIFT`` settings) all
5,120 lane runs locked, the slowest at symbol 1,817, and no lane was moved after its preamble.

* Frequency offset. A symbol rate above the sample rate is outside the design, as the phase accumulator section
  states. At 0.05% above it no lane locked, and each wrapped at the spare sample's end three or four times in its run. At 0.6%
  below, 60 of 60 lanes locked, by symbol 1,657 at worst. Inside the envelope the grids above lock every lane with
  some 1,000 symbols to spare, or 300 with ``EQ_TAPS`` 11.
* Crosstalk and noise. The timing loop works on the slicer ahead of the canceller, so it sees the neighbors'
  crosstalk uncancelled. From half a sample, some lanes never locked at the combinations in the table, and 5 to 10
  of 20 lanes at 10%. The nearest failures (7% with 2 LSB at 0.5%, 8% with 1 LSB) lie 2% beyond the envelope's
  corner, and 6% with 3 LSB and 7% with 3 LSB at 0% still locked.
* Lock time. In the grids above 4,000 symbols is 1.36 times the slowest lock seen at ``EQ_TAPS`` 7 and 1.08 times
  at ``EQ_TAPS`` 11.
* Acquisition. A periodic pattern in the preamble gives the Mueller and Mueller detector false lock points. With
  the acquisition of the bench's other channel cases (1,500 random symbols, then 2,000 of the 4T pattern, and
  their equalizer taps), 19 to 34 of 108 lane runs at each of four loop gain settings had not locked when the data
  began (grid ``gains``, seeds 601 to 603). The preamble must therefore carry random data up to the lock time.
* Error rate. The errors after lock are isolated single and double bit errors that recur at the same track
  positions with 1, 2 and 3 LSB of noise, so the noise level alone does not set them. The limit is about six times
  the rate seen.

Each testbench run plays one corner with its seed as drawn: ``edge_rate_low`` (all lanes at 0%),
``edge_rate_high`` (all at 0.5%) and ``edge_rate_mixed`` (0 and 0.5% alternating), all with 5% crosstalk from
both neighbors, 2 LSB of noise and the lanes between 0.45 and 0.55 samples. Every lane's mark starts at symbol
4,000 of random data, so a lane that finds its mark has locked in time. ``lock_clean`` runs four lanes at 0% from
0.45 to 0.55 samples with no noise and no crosstalk, and every lane register but ``LANE_CTRL`` at reset; its words
must equal the track. ``lock_pull`` plays the envelope sweep's point of seed 304 at the corner as the sweep draws it
(0.5%, 5% crosstalk, 2 LSB, the sweep's AFE errors, 125 words), where an inner lane pulls its integrator in slowly,
and
``lock_slip`` runs two lanes that lock at 0% with their stuff taken and whose symbols then come one sample early over
200 symbols of the preamble, which takes them past the spare sample's end. The words must equal the model's
detection, and the bit errors against the track must equal the model's count and stay within the rate. The
``xtalk`` run (8% with 2 LSB) lies outside the envelope and serves the canceller's comparison only.

Deskew capacity
---------------

The buffer holds 512 words of 32 bits, or 16,384 bits, against an offset of up to 15,360 bits between the first
and last lane's marks. The 64 bits that the request rule holds back and the word being packed leave between
961 and 992 bits, which sets the longest formatter stall above.

Floorplan
---------

The lane is a rectangle twice as wide as it is tall at 52% starting utilization (cells and macros over the
core). At about 17,000 cells of 17 um2 and two SRAMs of 49,489 um2 each, the core is about
(289,000 + 98,977) / 0.52 = 746,000 um2, or 1,221 by 611 um.

The outline is fixed at the figures of RTL freeze, so that a later change of the logic moves neither the lane nor
the top. The frozen RTL synthesized to 352,360 um2, the two SRAMs included (253,384 um2 of cells and 98,977 um2
of SRAM). At 52% that asks for a core of 677,616 um2, or 1,164.2 by 582.1 um at 1:2. With a 4 um margin on every
side, and the core's corners snapped to the cell sites (0.48 um) and rows (3.78 um), the lane is 1,172.3 by
590.15 um (691,832 um2) with a core from (4.32, 7.56) to (1,167.84, 585.90) um of 153 rows. The flow sets these
as coordinates. Data flows west to east:

* the interpolator and the timing loop in the west 350 um
* the equalizer, slicer and canceller in the next 325 um, with the link pins above and below them
* the Viterbi detector and the deskew buffer in the east 550 um, with one SRAM (416.64 by 118.78 um) against the
  north edge and one against the south edge, their pins facing the lane's centre (the south one mirrored) and a
  20 um halo

North and south link pins of one bit share their x position, so each link crosses its channel as a straight
wire. Signals route on Metal1 to Metal5.

.. figure:: images/rdc_lane.png

   The routed lane: the two deskew SRAMs at its east end, the clock pin at the middle of its west edge.

The top stacks the four lanes north to south, all in R0, with channels of 20 um (30 um at most) that hold only
wires. A west column of about 150 um holds each lane's AFE capture and launch registers at that lane's height, an
east column of about 250 um holds sync detection, skew measurement and the merge, and a north strip of about
150 um holds the APB slave and the register bus master. The register bus runs down the east column. The AFE
ports are on the west edge, the formatter ports on the east edge, the APB ports with ``pclk``, ``presetn``,
``scan_en``, ``test_mode`` and ``scan_in`` on the north edge, ``scan_out`` on the south edge, and ``clk`` and
``rst_n`` on the west edge between lanes 1 and 2. Signals route up to TopMetal1.

Power
-----

===== ============================================== =================================================== =========== ========
level rails                                          straps                                              pins        IR share
===== ============================================== =================================================== =========== ========
lane  Metal1                                         TopMetal1 vertical, joined to every rail it         TopMetal1   2.0%
                                                     crosses; Metal5 horizontal across the SRAMs'
                                                     Metal4 supply pins and between TopMetal1 straps
top   Metal1 wherever top cells stand                TopMetal1 vertical over those rows, TopMetal2       TopMetal2   1.0%
                                                     horizontal over the die
===== ============================================== =================================================== =========== ========

Metal1 and Metal5 are both horizontal, so rails are fed from TopMetal1 through stacked vias. The two shares add
to 3% on each rail, because the drops of the levels add. Tie cells for the outer lanes' unused link inputs stand
in the west or east column. The top joins each lane's TopMetal1 pins from its TopMetal2 straps.

Test
----

Every flop is a scan flop. The lane has eight chains of balanced length, entering on the north edge and leaving
on the south edge. At the top, chain ``k`` threads lanes 0 to 3 and then the top's own ``clk`` registers to
``scan_out[k]``, and the ``pclk`` registers form chain 8. No chain ends on a synchronizer's first stage. In
``test_mode`` the reset synchronizers are bypassed so that resets are controlled from the ports. Clock gates are
the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test enable driven by ``scan_en``.

Sizes
-----

=========== ================ ======
level       planned cells    SRAMs
=========== ================ ======
rdc_lane    17,000           2
rdc_top     10,000 (own)     0
total       78,000           8
=========== ================ ======

Equalizer tap count moves the lane's size most. ``EQ_TAPS`` may be 7 to 11 and was set at the first synthesis to
come nearest to the plan. Synthesis of the lane without timing constraints gave these counts (all cells, and in
brackets without buffers and tie cells), so ``EQ_TAPS`` is 7:

======== ================= ================
EQ_TAPS  cells             registers
======== ================= ================
7        17,337 (16,418)   2,248
9        18,588 (17,627)   2,329
11       19,807 (18,820)   2,410
======== ================= ================
