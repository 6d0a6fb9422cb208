# Harrisia-RDC

Harrisia-RDC is the read channel of a four-beam archival optical drive, built on IHP SG13G2 at 136 MHz, with a
faster speed grade at 150 MHz. Four beams read adjacent tracks at once. Each lane resamples its track with a
32-phase interpolator steered by a timing loop, equalizes it, cancels crosstalk from its two neighbors, detects it
with a 16-state PR(1,2,2,2,1) Viterbi detector and delays it in a deskew buffer of two SRAMs, so that the four bit
streams leave the block aligned on their sync marks at up to 544 Mb/s (600 Mb/s in the faster grade). One hardened lane, `rdc_lane`, is placed four times under the
top level, `rdc_top`, which holds sample capture, sync detection and skew measurement, the output merge and an
APB3 register slave. Chip integration takes `rdc_top` as one hard macro (see the integration notes in `doc/`).

<img src="doc/images/rdc_top_base.png" width="260" alt="The production base's top level: four lanes stacked north to south, the AFE column and the clock trunk on the west, sync and merge on the east">

## Status

Revision 4 is release 1.6, **signed off** at both clocks under the release bars (run 34, `runs/34-revision-4-last-repair.rst`).
Release 1.5 (revision 3, below) stays as recorded.

### Release 1.6

Release 1.6 is revision 4, made on the files of commit `57812e0` (layout and sign-off inputs; later commits add
documents and records). It repairs faults that release 1.5 and revision 4's earlier layouts show at their ports, and
changes nothing else a chip sees but `REVISION`, which reads 4, and `PHASE_CLAMP`'s meaning (see below):

- a clean lane at 0% near half a sample could stay at the timing detector's false lock point past symbol 4,000; the
  hang-up detector keeps its run through windows of 24 to 35 errors and moves only while a window's last 32 symbols
  hold six errors (design plan, "Timing loop"; design review, R4-1)
- at the envelope's corner (0.5%, 5% crosstalk from each neighbor, 2 LSB of noise) inner lanes pulled their
  frequency in too weakly and were moved again and again without effect, some past symbol 4,000. While the detector
  watches a lane the loop's integral path now takes `KI - 1`, twice its gain, the integrator is held at -2048 or
  above, and the detector moves a lane only while its frequency is below 80 (R4-5, R4-6)
- one window of fewer than 16 errors could put the detector to rest while a lane sat at the false lock point; it
  now takes two such windows in a row (R4-7)
- a lane at 0% locked with its stuff taken was held half a sample off for good once noise took its phase past the
  spare sample; a second stuff before a skip now wraps the phase and drops one symbol, so the lane locks again one
  symbol on, and sets `PHASE_CLAMP` as before (design plan, "Phase accumulator and skip/stuff"; R4-8)
- a lane missing from the current sector and from the first queue entry was never tested against the second entry,
  so a stall could overwrite its data with no `ERR.OVERFLOW` (design plan, "Merge and formatter port"; R4-2)

Both levels are closed again from synthesis with the production base's floorplan, stages and spare cells
(`build/rev4/`, `make rev4-all`, 4 to 7 minutes on this machine); pins, pin order, outline and grid are release
1.0.1's. The top's ECO gives the test-mode net's driver to lane 0 a stronger cell (`flow/rdc_top_rev4/eco_sizes.txt`)
and holds the `pclk` root buffer beside its pin (`flow/rdc_top_rev4/config.mk`). Run 34 gave:

- `rdc_lane_150mhz-rev4` and `rdc_top_150mhz-rev4` (6.66 ns): **SIGNOFF PASS** under the release bars (31 and 33
  passed), in `make signoff SIGNOFF_FLAGS=--release` (38 min 35 s)
- `rdc_lane-rev4` (7.35 ns): **SIGNOFF PASS** (31 passed) in the same run; `rdc_top-rev4` failed there only its
  `record` item, since its power had been recorded from a run whose lane report carried no layout (19.7 mW without
  the lanes, 120.8 mW with them); recorded again from the lane's release report, `signoff run
  signoff/rdc_top_rev4.toml --release` then gave **SIGNOFF PASS** (33 passed)
- the project's own checks on both layouts and both clocks' sign-off runs pass (trunks, scan shift, four-state
  reset, loop latency, strict antennas, spares and their bad inputs, current density, flat timing, port latency),
  and so do the hand-off sets at both clocks: every port within bounds, the top's Liberty at most 2.3 ps optimistic
  and 16.8 ps pessimistic against the reference session, the bad Liberty refused
- the lanes' mutants: 26 of 30 and 19 of 20 control by the design's own bench (survivors 6, 7, 10 and 13; design
  review, R4-4); the tops': 26 of 30 and 15 of 20
- each repair's unit cases and bench run refuse a copy with the earlier rule put back (`make -f eco/rev4/rev4.mk
  rev4-bad`, five rules, ten refusals); every unit suite, the whole bench list at 6.66 ns (25 runs) and the older
  mutant answers (11 of 11) pass on revision 4's tree
- from a clean clone of `915a248` with an empty home folder and an empty build folder, `make all -j4` took 5 min 46 s
  (exit 0), and revision 4's netlists and final DEFs came out byte for byte as run 34's; the GDS files have the same
  sizes and differ in about 1,300 bytes, the first of them the library header's date stamp
- CI on a clean clone of `677a98f` with an empty home folder: 31 steps passed in 13 min 14 s (on `57812e0`: 17 min
  15 s beside the model grids), `rev4-ci` with its ten refusals among them
- the model's grids (design plan, "Operating envelope"): in nine grids with drawn AFE errors, 144,000 lanes at 0,
  0.1, 0.25 and 0.5%, with 5% crosstalk and 2 LSB or clean, 0 and 0.5% side by side and `EQ_TAPS` 11 among them,
  every lane locked by symbol 4,000 (slowest 2,944, and 3,712 at `EQ_TAPS` 11), lanes that wrapped at the spare
  sample's end locked again, and the errors after lock stayed at 1.2e-5 to 1.6e-5; the older `lock`, `envelope`
  and `corner` grids locked every lane inside the envelope

Under `--release` the sign-off leaves out the kit's extra DRC rules and the density check for a design of over
10,000 cells. Run by themselves at 6.66 ns after the release run, with the extra rules, DRC passed on the lane (3 of 3
items, 587 s, the kit's SRAM a black box) and on the top (3 of 3, 978 s, the lanes black boxes as passed in their own
run; `runs/34/drc-lane.txt`, `drc-top.txt`). Run 33's top, whose lanes were not signed off, was checked inside the
lanes and failed `metal1_pin_Offgrid` on Metal1 pin boxes of the kit's SRAM cell there, as revision 2's top did in
run 29; the kit's SRAM layout is unchanged. Density was not checked.

<img src="doc/images/rdc_top_rev4.png" width="200" alt="Revision 4's top: four lanes stacked north to south, the AFE column and the clock trunk on the west, sync and merge on the east">

#### Release 1.6 against its targets

Figures of run 34, sign-off's own unless named.

| target | mission (136 MHz) | revision 4 at 7.35 ns | grade (150 MHz) | revision 4 at 6.66 ns |
|---|---|---|---|---|
| `clk` setup slack, slow corner, lane / top | 7.35 ns, 220 ps uncertainty | +0.723 ns (reset recovery) / +0.494 ns (AFE output) | 6.66 ns, 220 ps | +0.271 ns (SRAM read to deskew word) / +0.254 ns (AFE output) |
| hold slack, fast corner, both modes, lane / top | 50 ps uncertainty | +0.066 / +0.102 ns | 50 ps | +0.066 / +0.102 ns |
| AFE registers' latest clock, slow corner | 1.55 ns | 1.168 ns | 1.31 ns | 1.168 ns |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | at least 600 Mb/s | 600.6 Mb/s |
| lock by symbol 4,000, model's grids with drawn AFE errors | every lane | every lane (design plan, "Operating envelope") | the same | the same |
| power, workload, typical corner, lane / top with lanes | | 25.3 / 120.8 mW (SRAM) | | 27.7 / 132.6 mW (SRAM) |
| static drop, worst rail, lane / top | 2.0% / 1.0% | 0.094% / 0.157% | 2.0% / 1.0% | 0.103% / 0.173% |
| current density, worst share, lane / top | at most 100% | 25.3% / 25.1% | at most 100% | 27.9% / 27.5% |
| cells synthesized, lane / top | 34,000 / 20,000 | 17,883 / 11,545 | 34,000 / 20,000 | the same |
| spare groups and cells, lane / top | | 18, 324 / 38, 668 | | the same |
| outline, pins, pin order against release 1.0.1 | unchanged | unchanged | unchanged | unchanged |
| coverage, lines and branches, lane / top | 90% | 99.5%, 98.9% / 98.2%, 97.5% | 90% | 99.5%, 98.9% / 98.0%, 97.3% |
| mutants caught, all and control, lane / top | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 / 26 of 30, 15 of 20 | the same | the same |

#### Open in release 1.6

- Density was not checked at any level, and the extra DRC rules ran at 6.66 ns only (the 7.35 ns levels are the same
  layouts).
- No case of the project shows a lane resting its detector on one quiet window at the false lock point, the fault
  of R4-7: 600 clean lanes near 0.53 samples searched on run 33's rule gave none, so that repair is held only by the
  grids and by the model-to-RTL comparison that refuses run 33's detector (`rev4-bad`, `pull_rule`).
- At `EQ_TAPS` 11 the slowest lane of 20,000 at the corner locked at symbol 3,712, 288 symbols short of the limit.
- Locked lanes at the corner slip a symbol now and then and lock again (see the grids); lanes at 0% that wrap at the
  spare sample's end lose a symbol there. Both count in the grids' errors after lock, which stay within 1e-4.
- Why the hand-off's timer setting changes some hold arcs of the top's Liberty by up to 8 ps is not traced; with it
  every port is within bounds on run 34's layout.

### Release 1.5

Release 1.5 is commit `5e1b6fc`. It is revision 3, which repairs four faults that release 1.4 shows at its ports
with inputs the documents allow, and changes nothing else a chip sees but `REVISION`, which reads 3:

- a lane takes part in a sector only with its own mark of that sector: a lost mark of a leading lane, or a fast
  lane's next mark inside a slow lane's wait, no longer pairs one lane's track sector n + 1 with the others' n
  (design plan, "Sync marks and skew")
- after a formatter stall of any length the merge catches up, and every sector that opens after the stall leaves
  whole (design plan, "Longest formatter stall")
- every lane locks within 4,000 symbols inside the operating envelope, a clean channel at 0% offset and half a
  sample off included, through a hang-up detector beside the timing loop (design plan, "Timing loop")
- each symbol's slicer error is formed from the `LEVEL` of its own decision (design plan, "Equalizer, slicer and the
  AFE loops")

Both levels are closed again from synthesis with the production base's floorplan, stages and spare cells
(`build/rev3/`), so pins, pin order, outline and grid are release 1.0.1's and every mask is new. From a clean
checkout with an empty build folder (run 31, `runs/31-release-1.5.rst`), `make` took 13 min 53 s (on `318416a`,
to which `5e1b6fc` adds run 30's record rows alone) and `make signoff SIGNOFF_FLAGS=--release` 41 min 50 s (exit
0), and gave:

- `rdc_lane_150mhz-rev3` and `rdc_top_150mhz-rev3` (6.66 ns): **SIGNOFF PASS** under the release bars (31 and 33
  passed); `rdc_lane-rev3` and `rdc_top-rev3` (7.35 ns): **SIGNOFF PASS** (31 and 33 passed). `frozen` found pins,
  pin order and outline unchanged against release 1.0.1 at every level, and each top's `levels` read the lane's
  run at the same clock
- the project's own checks on revision 3's layouts at both clocks: trunks, scan shift, four-state reset on the RTL,
  synthesized and final netlists, loop and link counts, strict antenna deck, the spare check and its bad inputs,
  current density, flat timing and port register latency, all passed
- revision 3's hand-off sets at both clocks, each equal to sign-off at every port, the top's Liberty at most 1.9 ps
  optimistic and 13.1 ps pessimistic, and the bad Liberty refused
- each repair's unit cases and bench run refuse a copy with revision 2's rule put back
  (`make -f eco/rev3/rev3.mk rev3-bad`), and every mutant that survives a sign-off is killed by a unit case on the
  revision 3 tree (11 of 11, `rev3-mutant-answers`; top mutant 92 is settled by its proof)
- the model's lock grid on revision 3 locks all 5,120 lane runs by symbol 4,000, the slowest at 2,371, where
  revision 2 left 48 unlocked, and its recovery sweep brings the merge back in step after every stall of up to
  200,000 cycles (936 points)

Under `--release` the sign-off leaves out the kit's extra DRC rules and the density check for a design of over
10,000 cells. The lanes passed the extra rules in run 30, and run by themselves on revision 3's top after the release
run they passed too (862 rules, 0 violations, 20 min, `runs/31/drc-extra-rules-top-rev3.txt`), with the lanes as
black boxes. Density was not checked. Commits after `5e1b6fc` mend the list of rules put back in `rev3-bad`, take
ECO 1's and revision 2's layout changes out of `make` and CI (`make eco-all` and `make rev2-all` still build them,
and release 1.4's run 29 was made at `da8fead`), and add documents, records and pictures; none changes the RTL,
the constraints, the layout scripts or the sign-off configurations.

<img src="doc/images/rdc_top_rev3.png" width="200" alt="Revision 3's top: four lanes stacked north to south, the AFE column and the clock trunk on the west, sync and merge on the east">

#### Release 1.5 against its targets

Figures of run 31, sign-off's own unless named.

| target | mission (136 MHz) | revision 3 at 7.35 ns | grade (150 MHz) | revision 3 at 6.66 ns |
|---|---|---|---|---|
| `clk` setup slack, slow corner, lane / top | 7.35 ns, 220 ps uncertainty | +0.891 ns (reset recovery) / +0.634 ns (AFE launch) | 6.66 ns, 220 ps | +0.280 ns (canceller to branch metric) / +0.394 ns (AFE launch) |
| hold slack, fast corner, both modes, lane / top | 50 ps uncertainty | +0.081 / +0.106 ns | 50 ps | +0.081 / +0.106 ns |
| AFE ports against the `clk` pin | 4.78 ns | met | 4.33 ns | met |
| AFE registers' latest clock, slow corner | 1.55 ns | 1.151 ns | 1.31 ns | 1.151 ns |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | at least 600 Mb/s | 600.6 Mb/s |
| lock, model's lock grid, no noise and no crosstalk included | 4,000 symbols | every lane, 2,371 at most | the same | the same |
| sectors after a formatter stall of any length | whole and in line | 936 sweep points, none failed | the same | the same |
| power, workload, typical corner, lane / top with lanes | | 25.0 / 119.4 mW (SRAM) | | 27.4 / 131.0 mW (SRAM) |
| static drop, worst rail, lane / top | 2.0% / 1.0% | 0.055% / 0.129% | 2.0% / 1.0% | 0.060% / 0.142% |
| current density, worst share, lane / top | at most 100% | 24.7% / 30.0% | at most 100% | 27.1% / 33.1% |
| cells synthesized, lane / top | 34,000 / 20,000 | 17,794 / 11,516 | 34,000 / 20,000 | the same |
| cells placed, spares aside, lane / top | | 20,094 / 15,536 | | the same |
| spare groups and cells, lane / top | | 18, 324 / 38, 668 | | the same |
| outline, pins, pin order against release 1.0.1 | unchanged | unchanged | unchanged | unchanged |
| coverage, lines and branches, lane / top | 90% | 99.5%, 98.8% / 98.0%, 97.3% | 90% | 99.5%, 98.8% / 97.7%, 97.1% |
| mutants caught, all and control, lane / top | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 / 26 of 30, 17 of 20 | the same | the same |

Release 1.4 (revision 2, commit `da8fead`) keeps its verdicts as recorded below; its configurations were not signed
off again in run 31, and `make signoff-release-1.4` signs them off on the layouts that `make` rebuilds.

### Release 1.4

Release 1.4 is commit `da8fead`. It is revision 2, the first change made on the production base: the overflow count
takes at most one event per lane and sector, `ERR.OVERFLOW` is still set by every event, and `REVISION` reads 2.
The lane is the base's, unchanged. The top is the base's routed top changed by metal alone: `make` maps the change
onto 115 of the top's 594 spare cells in 14 groups and routes it on Metal1 to Metal3, so that only Metal1, Via1,
Metal2, Via2 and Metal3 differ from release 1.3 and every other mask is reused. No cell was added, removed, moved or
resized. From a clean checkout with an empty build folder (run 29, `runs/29-release-1.4.rst`), `make` took 7 min 33 s
and `make signoff SIGNOFF_FLAGS=--release` 37 min 3 s (exit 0), and gave:

- `rdc_lane_150mhz-base` and `rdc_top_150mhz-rev2` (6.66 ns): **SIGNOFF PASS** under the release bars (31 and 33
  passed); `rdc_lane-base` and `rdc_top-rev2` (7.35 ns): **SIGNOFF PASS** (31 and 33 passed). At both tops
  `frozen` found no change to the clock tree, pins, pin order, outline or any layer from Via3 up, and the ECO's goals
  held: 0 cells added, removed, resized or moved, 143 nets rerouted (84 new, 59 changed, as derived from the patch)
- the project's own checks at both clocks: trunks, loop and link counts, strict antenna deck, the spare check with
  the committed list of spares used (115 used, 479 left), scan shift with the used flops marked, four-state reset on
  the RTL, synthesized and ECO'd netlists, current density, flat timing and port register latency; the proof of the
  ECO'd top against the base's final netlist with only the changed registers and used spare flops cut; each bad
  input refused, the proof's `ERR` fed from counted events included
- revision 2's hand-off sets at both clocks, each agreeing with sign-off to the picosecond at every port, the top's
  own Liberty within bounds (at most 15.4 ps pessimistic) and the bad Liberty refused
- the model's cases and the faulty counting rules at 6.66 and 7.35 ns (each rule killed, the design passing), and
  every mutant that survives the top's sign-off killed by a unit case on the revision 2 tree (run 29)

Under `--release` the sign-off leaves out the kit's extra DRC rules and the density check for a design of over
10,000 cells. The extra rules passed on the same layout in runs 27 and 28, but run by themselves after the release
run they fail one rule, `metal1_pin_Offgrid`, on a Metal1 pin box of the kit's SRAM cell `RM_IHPSG13_1P_BLDRV`
drawn from x = 1 nm, inside the lanes (4,096 markers); the base shares it, and it stays open (below). At 6.66 ns the top's worst path is now a new one,
+0.170 ns against the base's +0.222 ns (below).

<img src="doc/images/rdc_top_rev2_spares.png" width="200" alt="Revision 2's top: the 115 spares used marked green in the east column's groups beside the merge and the register bus, the other spares in red and blue">

#### Release 1.4 against its targets

Figures of run 29, sign-off's own unless named. The lane is the base's, so its figures are release 1.3's. Spare
cells are counted apart from the design's cells.

| target | mission (136 MHz) | revision 2 at 7.35 ns | grade (150 MHz) | revision 2 at 6.66 ns |
|---|---|---|---|---|
| `clk` setup slack, slow corner, lane / top | 7.35 ns, 220 ps uncertainty | +0.623 ns (reset recovery) / +0.462 ns (AFE launch) | 6.66 ns, 220 ps | +0.209 ns (reset recovery) / +0.170 ns (new path into a counted-event flop) |
| new paths, setup slow / hold fast (own timing on sign-off's parasitics) | | +0.860 / +0.377 ns | | +0.170 / +0.377 ns |
| hold slack, fast corner, both modes, lane / top | 50 ps uncertainty | +0.086 / +0.113 ns | 50 ps | +0.086 / +0.113 ns |
| AFE ports against the `clk` pin | 4.78 ns | met | 4.33 ns | met |
| AFE registers' latest clock, slow corner | 1.55 ns | 1.155 ns | 1.31 ns | 1.155 ns |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | at least 600 Mb/s | 600.6 Mb/s |
| power, workload, typical corner, lane / top with lanes | | 24.9 / 117.4 mW (SRAM) | | 27.3 / 128.8 mW (SRAM) |
| static drop, worst rail, lane / top | 2.0% / 1.0% | 0.067% / 0.182% | 2.0% / 1.0% | 0.073% / 0.200% |
| current density, worst share, lane / top | at most 100% | 19.3% / 24.6% | at most 100% | 21.2% / 27.2% |
| cells synthesized, lane / top | 34,000 / 20,000 | 17,516 / 9,333 | 34,000 / 20,000 | the same |
| cells placed, spares aside, lane / top | | 19,950 / 13,541 (release 1.3's) | | the same |
| ECO: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; at most 143 | 0, 0, 0, 0; 143 | the same | 0, 0, 0, 0; 143 |
| masks changed against release 1.3 | Metal1 to Metal3 and Via1, Via2 at most | Metal1, Via1, Metal2, Via2, Metal3 | the same | the same |
| spares used / left, top | | 115 in 14 groups / 479 | | the same |
| outline, pins, pin order against release 1.0.1 | unchanged | unchanged | unchanged | unchanged |
| coverage, lines and branches, lane / top | 90% | 99.5%, 98.7% / 98.7%, 97.9% | 90% | 99.5%, 98.7% / 98.4%, 97.7% |
| mutants caught, all and control, lane / top | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 18 of 20 | the same | 27 of 30, 18 of 20 at both levels |

Earlier releases keep their verdicts as recorded: release 1.3 (the base) SIGNOFF PASS at both clocks (run 25),
release 1.3.1 its hand-off sets (run 26), release 1.2.1 and release 1.1 as below. Their configurations were not
signed off again in run 29. `make` rebuilt every earlier release beside revision 2, and the release build's final DEF
and netlists of every level and every lane's LEF and Liberty (34 files) equal those of a second build of this
session byte for byte (`make build-compare`). Run 25's build folder is not on this machine, so they were not compared
with release 1.3's build itself; the release runs' record check found every recorded figure of the base's lanes
unchanged. Their sums are now committed (`runs/build-views.sha256`, `make build-sums-check`), so that a later
rebuild is held against release 1.4 without its build folder.

Release 1.3.1 is commit `c8a5b99`. It changes no layout: it writes the hand-off sets of every release again with
the top's Liberty models timed as sign-off times the netlist. Release 1.3's models took the router's default of
timing the inputs of a gate that carry one signal, such as a net and its inverse, as switching together, which
shortened the early path through one `a22oi` of the APB bridge and made the base's Liberty 38.4 ps pessimistic at
`apb_enable` and 33.2 ps at `apb_sel`. From a clean checkout with an empty build folder (run 26,
`runs/26-release-1.3.1.rst`), `make` took 8 min 41 s, and `make release-1.3.1` 62 min 34 s (exit 0):

- every build's final DEF and netlists (releases 1.0.1, 1.1, 1.2.1 and the base) and every lane's LEF and Liberty
  equal run 25's byte for byte (`make build-compare`, 32 files), so run 25's sign-off verdicts stand for the base's
  unchanged layouts, and runs 20 and 23's for releases 1.1 and 1.2.1; no configuration was signed off again
- the hand-off sets of release 1.1, release 1.2.1 and the base at 6.66 and 7.35 ns: views, netlist and Liberty
  checks pass and each bad Liberty is refused; the worst model-against-netlist difference is now 15.4 ps
  pessimistic for the base (38.4 ps before), 13.7 ps for release 1.2.1 and 14.5 ps for release 1.1, unchanged
  there; no port's slack fell
- the lanes' views written with the same settings equal their own, so the lanes carry no such difference
- the base lane's extra clock buffers and its add-compare-select loss are traced (below, under weaknesses)

Release 1.3 is commit `42da55f`. It is the production base, the layout on which later changes are made:
revision 1 (release 1.2.1's function, unchanged) built again from synthesis with the 150 MHz grade's flow, with
groups of spare cells at both levels, in a build folder of its own (`build/base/`). The same databases are signed
off at 6.66 ns under the grade's limits and at 7.35 ns under the mission's. From a clean checkout with an empty
build folder, `make` took 8 min 21 s and `make signoff SIGNOFF_FLAGS=--release` 71 min 53 s (run 25,
`runs/25-release-1.3.rst`), and gave:

- `rdc_lane_150mhz-base` and `rdc_top_150mhz-base` (6.66 ns): **SIGNOFF PASS** under the release bars (31 and 33
  passed), with every bench run on the RTL and on both netlists at 6.66 ns, coverage, mutants and, at the top,
  `levels` on the lane run of the same clock
- `rdc_lane-base` and `rdc_top-base` (7.35 ns): **SIGNOFF PASS** under the release bars (31 and 33 passed), with the
  bench at 7.35 ns; the top first failed `record` alone, because its record row was committed after its run had read
  the file, and passed when run again
- the project's own checks on the base at both clocks, the spare check and its bad inputs: every one passed (trunks,
  scan shift with the spare flops per chain, four-state reset on the RTL, synthesized and final netlists, loop and
  link counts, strict antenna deck, current density, flat timing and port register latency at both clocks), and the
  spare check refused each of its five bad inputs
- the hand-off sets of both clocks: each agreed with sign-off within 2 ps at every port; the top's own Liberty was
  38.5 ps pessimistic at `apb_enable` and 33.2 ps at `apb_sel` (hold, slow corner, both modes) against the 25 ps
  allowed, at both clocks, which stands open below

`make` also rebuilt releases 1.0.1, 1.1 and 1.2.1, and their final DEF and netlists equal run 23's byte for byte.
The earlier releases keep their verdicts as recorded below; their configurations were not run again in run 25.

<img src="doc/images/rdc_top_base_spares.png" width="200" alt="The base's top with its spare groups marked: gates in red, flops in blue">

### Release 1.3 against its targets

Figures of run 25, sign-off's own. Spare cells are counted apart from the design's cells.

| target | mission (136 MHz) | base at 7.35 ns | grade (150 MHz) | base at 6.66 ns |
|---|---|---|---|---|
| `clk` setup slack, slow corner, lane / top | 7.35 ns, 220 ps uncertainty | +0.623 ns (reset recovery) / +0.462 ns (AFE launch) | 6.66 ns, 220 ps | +0.209 ns (reset recovery) / +0.222 ns (AFE launch) |
| hold slack, fast corner, both modes, lane / top | 50 ps uncertainty | +0.086 / +0.114 ns | 50 ps | +0.086 / +0.114 ns |
| AFE ports against the `clk` pin | 4.78 ns | met | 4.33 ns | met |
| AFE registers' latest clock, slow corner | 1.55 ns | 1.155 ns | 1.31 ns | 1.155 ns |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | at least 600 Mb/s | 600.6 Mb/s |
| power, workload, typical corner, lane / top with lanes | | 24.9 / 117.3 mW (SRAM) | | 27.3 / 128.8 mW (SRAM) |
| static drop, worst rail, lane / top | 2.0% / 1.0% | 0.067% / 0.182% | 2.0% / 1.0% | 0.073% / 0.200% |
| current density, worst share, lane / top | at most 100% | 19.3% / 24.6% | at most 100% | 21.2% / 27.2% |
| cells synthesized, lane / top | 34,000 / 20,000 | 17,516 / 9,250 | 34,000 / 20,000 | the same |
| cells placed, spares aside, lane / top | | 19,950 / 13,541 | | the same |
| spare groups and cells, lane / top | 1% to 4% of placed cells expected | 18, 324 (1.6%) / 38, 670 (5.2%, 4.0% by area) | | the same |
| outline, pins, pin order against release 1.0.1 | unchanged | unchanged | unchanged | unchanged |
| testbench runs, RTL and both netlists | every run | 12 of 12 and the 3 corner runs | every run | 12 of 12 and the 3 corner runs |
| coverage, lines and branches, lane / top | 90% | 99.5%, 98.7% / 98.6%, 97.8% | 90% | 99.5%, 98.7% / 98.4%, 97.7% |
| mutants caught, all and control | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 18 of 20 | the same | 27 of 30, 18 of 20 at both levels |

### Release 1.2.1

Release 1.2.1 is commit `941f632`, the 150 MHz grade (run 23, `runs/23-release-1.2.1.rst`); its configurations
are now signed off by `make signoff-release-1.2.1`, and release 1.1's by `make signoff-release-1.1`. It settles
release 1.2's one open item of the 150 MHz grade. The grade's `stall_over` run had read two overflow events at 6.66 ns where the bench fixed one. Run 23 traced it: the design
follows its specification in every run, and the count of two is the overflow rule meeting another mark phase,
because the set-up on `pclk` started the stream 81 core cycles later at 6.66 ns (`runs/23-release-1.2.1.rst`).
Revision 1's `stall_over` now starts its stream in a fixed core cycle, the same at every clock ratio, and takes its
count (two events) from the reference model's run of the case. The RTL, constraints, floorplans and flow scripts
are those of release 1.2. From a clean checkout of `941f632` with an empty build folder, `make` rebuilt every
layout byte for byte as in release 1.2 (the GDS apart from its time stamps), and
`make signoff SIGNOFF_FLAGS=--release` gave:

- `rdc_lane_150mhz` and `rdc_top_150mhz`: **SIGNOFF PASS** under the release bars (31 and 33 passed), with
  every bench run on the RTL and on both netlists, coverage, mutants and, at the top, `levels`. The grade is
  signed off.
- `rdc_lane-eco1` (release 1.1, signed off again with the changed bench): SIGNOFF PASS.
- `rdc_top-eco1`: SIGNOFF FAIL on the ECO's target for added cells alone (951 against 850), as since run 20; it
  stands in `signoff/pending`.

`make` took 11 min 32 s and `make signoff` 61 min 24 s; the hand-off sets of both releases and their checks gave
run 22's figures. Commits after `941f632` add the trace's list of set-up write cycles, the answer to release
1.1's lane survivor 103, the record and this README, and change no design, constraint, flow or bench file.

#### The 150 MHz grade (release 1.2.1) against its targets

Figures of run 23, sign-off's own, beside release 1.1's (at 7.35 ns). Every timing and layout figure equalled run
21's and run 22's.

| target | grade's limit | `rdc_lane_150mhz` | `rdc_top_150mhz` | release 1.1, lane / top |
|---|---|---|---|---|
| `clk` setup slack, slow corner | 6.66 ns, 220 ps uncertainty | +0.290 ns (SRAM read) | +0.303 ns (AFE launch) | +0.483 / +0.381 ns |
| hold slack, fast corner, both modes | 50 ps uncertainty | +0.063 ns | +0.099 ns | +0.082 / +0.092 ns |
| `pclk` 20 ns, shift 40 ns | met | | met, TNS 0 | met |
| AFE ports against the `clk` pin | 4.33 ns in and out, 20 fF | | met, +0.303 ns | 4.78 ns, met |
| formatter and APB ports | 3.0 ns and 8.0 ns | | met | 3.3 and 8.0 ns, met |
| throughput, workload run | at least 600.0 Mb/s | 600.6 Mb/s | 600.6 Mb/s | 544.2 Mb/s |
| outline | lane 689,500 to 694,000 um2, top at most 4,085,000 um2 | 691,833 um2 | 4,073,200 um2 | the same |
| pins, pin order, outline against release 1.0.1 | unchanged | unchanged | unchanged | unchanged |
| static drop, worst rail | 2.0% (lane), 1.0% (top, fed at its edge pins) | 0.054% | 0.169% (`VSS`) | 0.066% / 0.145% |
| cells, synthesized | at most 34,000 (lane), 20,000 (top, lanes aside) | 17,516 | 9,273 | 17,518 / 9,230 |
| power, workload, typical corner | | 26.7 mW (SRAM) | 125.8 mW with the lanes (SRAM) | 24.8 / 116.4 mW |
| current density, worst share of the allowed | at most 100% | 25.9% | 28.3% | 21.3% / 26.2% |
| AFE registers' latest clock, slow corner | 1.31 ns, from the period | | 1.140 ns | 1.160 ns (limit 1.55 ns) |
| SRAM clock against its output registers, slow | shared last buffer | -0.063 ns at most | | not measured |
| bridge proof, clock ratios | 2.5 to 3.5 | | passes, bad case refused | ratios 2.5 to 3 |
| testbench runs at 6.66 ns, RTL and both netlists | every run passes | 12 of 12 and the 3 corner runs | 12 of 12 and the 3 corner runs | all pass at 7.35 ns |
| coverage, lines and branches | 90% | 99.5%, 98.7% | 98.4%, 97.7% | 99.5%, 98.7% / 98.6%, 97.8% |
| mutants caught, all modules and control | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 / 27 of 30, 18 of 20 |
| hand-off set against sign-off | a few ps | | within 2 ps; Liberty 2.5 / 13.7 ps | within 2 ps; 2.3 / 14.5 ps |

### Release 1.2

Release 1.2 is commit `73af8c8` (run 22, `runs/22-release-1.2.rst`). It added the 150 MHz grade: revision 1
(release 1.1's function) closed again from synthesis at a `clk` period of 6.66 ns, with the same RTL, floorplan,
pins, outline and grid, in a build folder of its own (`build/150mhz/`), closed in run 21
(`runs/21-150mhz-grade.rst`). Every timing, layout, deck, power and own check of the grade passed at both levels,
and its `stall_over` run failed, with the checks that need every run; release 1.2.1 settles that.

### Release 1.1

Release 1.1 is commit `406105d`. It is ECO 1 on the routed layouts of release 1.0.1: read-to-clear aliases of
the event counters at both levels and a `REVISION` register at top offset 0x34, which reads 1 in the hand-off set
(`ID` is unchanged). From a clean checkout of it with an empty build folder, `make` and
`make signoff SIGNOFF_FLAGS=--release` gave (run 20, `runs/20-release-1.1.rst`):

- `rdc_lane-eco1`: SIGNOFF PASS under the release bars, the frozen check within its targets.
- `rdc_top-eco1`: SIGNOFF FAIL under the release bars on one item alone, the ECO's target for added cells (951
  against 850), which stands in `signoff/pending` with its cause. All 32 other checks passed. **The top of release
  1.1 is therefore not signed off.**
- Every own check on the ECO'd layouts passed. The hand-off set, written from the ECO'd top, agreed with sign-off
  within 2 ps at every port, and its Liberty within 2.3 ps optimistic and 14.5 ps pessimistic. The ECO'd netlists
  were proved equal to release 1.0's at every register but the listed counters and read data, and the proof
  refused a top whose `ERR` lost its W1C rule.
- Release 1.0's configurations on the layouts that `make` rebuilt (`make signoff-release-1.0
  SIGNOFF_FLAGS=--release`): SIGNOFF PASS at both levels, with figures equal to release 1.0.1's record.

Changes since release 1.0.1 (commit `e96071f`, run 19):

- The change is made as an ECO. Release 1.0's RTL, model, tests and scripts are unchanged, and `make` still
  rebuilds its layouts. Patches under `eco/` change a copy of the RTL, the model, the unit suites and the
  testbench, and a scripted stage (`flow/scripts/eco_function.tcl`) puts the changed registers' cones into the
  routed databases, lane first, then the top with the ECO'd lane's views. `signoff/rdc_lane_eco.toml` and
  `signoff/rdc_top_eco.toml` sign it off with the same locked limits, a `[frozen]` table against release 1.0.1's
  layouts (pins, pin order, outline, clock tree) and targets set from the changed cones before the ECO ran.
- `make signoff` signs off release 1.1 with the own checks on the ECO'd layouts and writes the hand-off set from
  the ECO'd top. `make signoff-release-1.0` signs off release 1.0's configurations on their rebuilt layouts.
- CI runs ECO 1's function checks at both levels, its unit suites, and its unit and bench checks against
  release 1.0's RTL, beside release 1.0's.

After release 1.1, commit `1e078a7` changed CI alone: `.ci/run` now calls the test command, `make ci`, which runs
the steps in their four chains, where `406105d`'s `.ci/run` ran them itself. The design, flow and sign-off files
are those of `406105d`.

RTL freeze: the RTL was frozen at commit `4d74f24` (declared at `86fde52`). Two modules changed after it, in
commit `a05fdb7`: `rdc_canceller` and `rdc_merge` write their indexed entries under a decode with constant
part-selects, because the sign-off command's mutant check misread the variable-base form and stopped before any
mutant. Both are proved equal to their frozen text, register by register, by `make rtl-equiv`, which CI runs. No
other file under `rtl/` has changed since the freeze.

Closed:

- the design plan (the specification) with the lane's operating envelope, the interface specification and the
  design review, each finding covered by a named bench run or script
- the bit-accurate reference model, the RTL of both levels, and unit tests of every part against the model
  (`make units`, run by CI)
- the top-level testbench: twelve runs and three runs at the corners of the operating envelope, all passing on the
  RTL and on the synthesized and routed netlists, with coverage, 544.2 Mb/s on the workload, and the sign-off
  command's own mutant check passing at both levels
- constraints for both modes, the grade set-up script, and the flow from synthesis to GDS at both levels: scan
  chains, the lane's clock tree and the top's drawn `clk` trunk down the west column (run 14), trunks on Metal4 and
  Metal5 under the double-width rule, a global route with no overflow (run 16), routing, antenna repair, fill and
  GDS, and the lane's abstract with one Liberty view per corner, each written in a session of its own
- the lane's outline fixed at the figures of RTL freeze, within the outline goals at both levels
- the whole sign-off of both levels (run 19) and the project's own checks: trunk report, strict antenna deck on
  the top's GDS, port register latency, flat timing across the levels in both modes and at both corners, scan
  shift through all chains, four-state reset simulation, grid current density, and the timing loop and decision
  link counted on the netlists; each check is seen to refuse a bad input (`make checks-bad`, run by CI)
- the hand-off set of `rdc_top` (`make handoff`): GDS with the lanes, LEF, Liberty per corner and mode, netlists,
  parasitics per corner, stand-alone SDC per mode, the trunk and current density reports and the grade's
  settings, read alone in a fresh timing session and compared with sign-off at every port, and the top's own
  Liberty timed in a wrapper against the same reference at every port (`make handoff-check`)
- the reset constraints, stated alike in the netlist, the hand-off SDC and the Liberty (run 19)
- the static drop with the grid fed at the edge pins: 0.145% on `VDD` and 0.103% on `VSS` (run 19)
- ECO 1 (run 20): the interface specification of revision 1, patched model, unit suites (`make eco-units`,
  including a new register bus suite that crosses the word count's carry) and testbench, with conservation of
  words, sectors, missing marks and overflows at the ports; each new check seen to fail on release 1.0's RTL
  (`make eco-units-bad`, `make eco-bench-bad`); the ECO stage at both levels, the frozen check, and the proofs
  against the patched netlist, the patched RTL and release 1.0's netlist (`make eco-equiv-release`); review rows
  E1-1 to E1-5 in the design review
- the 150 MHz grade's flow and closure (run 21): constraints that state its period and budgets once, synthesis,
  placement, tree and repair at 6.66 ns with release 1.0's floorplan scripts, the SRAMs' clock pins on their
  output registers' leaf, every timing, layout and deck check of sign-off at both levels, the frozen pins and
  outline, the own checks with the AFE limit derived from the period (and refused at 1.423 ns by
  `make port-latency-bad-150mhz`), the bridge proof and unit benches over ratios 2.5 to 3.5, the grade's
  hand-off set and its check, and review rows G-1 to G-5
- the 150 MHz grade's sign-off (run 23): the `stall_over` miss traced with probes on release 1.0's and revision
  1's benches at 8.0 to 5.714 ns, every detected bit, port word and overflow event equal to the reference model's
  built from the case alone (`make eco-stall-trace`); the run's stream from a fixed core cycle with the model's
  count (`make eco-stall-case`), seen to fail with the count plus one and with two mutants of the overflow rule
  (`make eco-stall-bad`); the top's unit cases with alias reads during stalls at both periods and one, two and
  three events; every surviving mutant killed by a unit case on the patched RTL (`make eco-mutant-answers`);
  review rows S-0 to S-5
- the production base (runs 24 and 25): spare cell groups at both levels on grids found by query, inserted after
  global placement, threaded into the chains and held in place once legalized; the spare check on the placed and
  final DEF of both levels with its three bad inputs (`make spare-check`, `make spare-check-bad-*`, the lane's in
  CI); the four configurations signed off on the same databases at 6.66 and 7.35 ns; the own checks at both clocks,
  with the scan shift counting spare flops per chain and the reset simulation on the final netlists too; the
  hand-off set of each clock; review rows B-1 to B-5
- release 1.3.1 (run 26): the hand-off models written with each gate input timed alone through a step that only
  the hand-off sets use, the sets of every release written again and checked, every port compared with the models
  written the old way (`make handoff-compare`), the two ports traced path by path (`make handoff-trace`), and every
  build compared with run 25's byte for byte; review row M-5

Open:

- the top's ECO target for added cells: 951 against 850, with 739 cells in the new cones and 212 from their
  repair, mostly buffers on the long wires between the lanes' answer registers and the register bus; two other
  ways of repairing gave 961 and 980, and the release's own cones held 27% repair cells where the rule allowed
  15% (run 20). The top of release 1.1 is not signed off until this is settled.
- the density check has not run on revision 3 at either level in any run: the release run leaves it out above
  10,000 cells. The kit's extra DRC rules passed at both lanes (run 30) and at the 6.66 ns top, whose layout the
  7.35 ns top shares (run 31, run by themselves); the tops' own record runs left `drc` out

Weaknesses we know of:

- revision 3's sector rule cannot settle the first sector after a core reset, when no lane has a recorded offset:
  a lost mark of a lane that leads by more than `32 * (SECTOR_WORDS + 1) - 15,360` bits is taken for a late lane's,
  without a flag, and that pairing is then kept until the next core reset (seen in a model run of case A's
  geometry with lane 1's first mark lost). At 481 words a lane at 0.5% behind one at 0% must also lag by less than
  15,347 of its own bits in that first sector. Both are stated in the design plan, "Sync marks and skew"
- the lanes' offset records assume that the gaps between sectors match from lane to lane within 8,192 bits over
  the sectors a lane misses; after the track offsets change, `LANE_EN` must be written to 0 and back, and no test
  writes `LANE_EN` in mid-stream, so the forgetting of records while a lane is disabled is untested. Marks in the
  two cycles after the base lane's mark are not checked against their records
- the hang-up detector cannot tell a locked lane from a hung one by its slicer errors at 5% crosstalk and more: a
  lane that detects without error can count up to about 40 errors in a window. It moves a lane only while the loop's
  frequency is below 80 (0.12%), so a lane at 0% beside two neighbors at 5% can still be moved while it is locked,
  and a lane hung at the false lock point with its frequency learned, or after the detector rests, is not moved.
  Whether any lane of the grids was moved while locked is not counted by the grids. With the bench's slower loop
  (`TR_GAIN` KP 1, KI 3) and the 4T preamble, the plan's `gains` grid (19 to 34 of 108 before revision 3) was not
  run again on revision 4; at KP 1 and KI 3 a lane at 0.5% can still be short of lock 3,500 symbols in, and the
  case `sector_queue` takes up to 24 draws to find its exact detection
- after a drop the unit cases make no load in the cycle right after the drop, so a counted flag carried over in that
  cycle is untested; the second queue entry's overflow event takes the queue's own overrun match, whose queue-full
  term no test removes (design review, R4-3); the recovery sweep covers clean streams only
- the loop latency check leaves the hang-up detector's registers out of the loop path by name; since revision 4
  the detector's rest flag also holds the integrator's floor and sets the integral gain, a control path into the
  loop filter that the check does not count

- the ECO's own timing, on which revision 2's four attempts were judged, extracts the long Metal1 to Metal3 nets
  with a third to a quarter of sign-off's resistance: it gave the new paths +0.498 ns at 6.66 ns where sign-off's
  parasitics give +0.170 ns, now the top's worst path. A later change on the lower metals should be judged with
  `make -f checks/rev2_checks.mk REV2_CLOCK=150mhz rev2-new-paths` on sign-off's parasitics (run 29)
- revision 2 moved the shift mode's reset paths at the top by up to 5 ps and the AFE output hold by 0.3 ps; the
  patch's nets are not on those paths, and the cause was not traced (run 29)
- the release runs leave the kit's extra DRC rules and the density check out for designs of over 10,000 cells.
  Run alone on revision 2's top after the release run, the extra rules fail `metal1_pin_Offgrid` with 4,096
  markers, every one on a Metal1 pin box of the kit's SRAM cell `RM_IHPSG13_1P_BLDRV` (from x = 1 nm in the kit's
  own GDS) inside the lanes, where the lane's sign-off treats the SRAM as a black box; revision 2 draws nothing
  there and the base lane holds the same box, so every release with this lane shares it (reasoned from the GDS; the
  base's top was not run). Not waived and not fixed: the SRAM's layout is the kit's (run 29). Density was not
  checked. Revision 3's lanes hold the same SRAM; in run 31 the top's extra rules took the lanes as black boxes and
  the lanes' runs take the SRAM as one, so no run of revision 3 looked at that box
- groups g26 to g29 beside the overflow counter keep two or three spares each after revision 2

- the base lane's tree has 613 buffers where release 1.2.1's had 422: the same depth, but 509 leaves of 4.55 sinks
  against 334 of 6.82, with 301 single-drive leaf cells against 26; the spare flops account for about 8 leaves.
  Barring `buf_1` and `inv_1` at the leaves in a later power and area recovery should give about 429 cells, 184
  fewer (an estimate). The tree builder's reason for those cells was not found (run 26)
- the base lane's add-compare-select recursion has 0.636 ns of setup slack at 6.66 ns against 0.877 ns: its worst
  path is a pair three stages deeper, all single-drive cells, with 370 ps more cell delay; sizing two gates up gave
  0.706 ns in the timer alone. The synthesized netlists are the same, and why the repair deepened the cone was not
  found (run 26)

- the top's spares are 5.2% of its placed cells by count (4.0% by area), above the 1% to 4% that the plan
  expected: the spacing rule needs 38 groups over regions 146 to 246 um wide and 2,436 um tall that hold only
  12,777 cells (run 24)
- the east column's groups stand in one column, so 38 of the top's 62 spare flops fall in the stripe of chain 4;
  a register added on a spare flop there lengthens no chain, but the top's spare flops are unevenly spread over
  the chains
- the base's lane at 6.66 ns has its worst path in the reset's recovery into the deskew block, +0.209 ns, where
  the grade's lane had about +0.34 ns on the same kind of path: the reset tree's data delay is 4.178 ns against
  4.008 ns. The spare flops add 36 loads to the lane's reset, and the cause of the longer tree was not traced
  further (run 24)
- where every leaf of an SRAM's output registers is full, the SRAM clock hook now moves one register to a twin of
  its leaf's buffer on the same parent net; an intermediate build of run 24 used it, but its sign-off was stopped
  when the spare groups changed, and the released base's tree left room on a leaf of the output registers, so no
  released layout holds a twin and the fallback has not been through a sign-off
- west-column groups outside the AFE clusters' heights carry gates only, so a change there that needs a register
  must take one from the nearest cluster's group, up to about 200 um away
- release 1.0's locked testbench fixes `stall_over` at one overflow event, a figure of its own stimulus at
  7.35 ns; the same stimulus counts two at 6.66 ns, as the rule allows (run 23). Revision 1's `stall_over` starts
  its stream in a fixed core cycle chosen where the model gives two events (4 of the 32 mark phases do), so the
  run sees the rule fire after a stall; the other phases are seen only in the top's unit cases
- the top's unit case with three overflow events from one stall needs a 33,962-cycle stall and the 15-bit count's
  wrap, and ends with the merge waiting for words the streams no longer bring; a second case reaches three events
  with two stalls of ordinary length (run 23)
- each SRAM of the grade's lane shares its last clock buffer with 7 or 8 of its 32 output registers, since a
  buffer drives 8 sinks at most, and is clocked up to 63 ps after the earliest of them at the slow corner; the
  SRAM read keeps +0.290 ns and is the lane's worst path (run 21)
- the grade's top port registers stand up to 0.219 ns from their mean clock arrival (sign-off's port skew; 0.163 ns
  in release 1.1), within the limit of 500 ps
- the four-state reset simulation runs its own clocks at 7.35 ns for both grades; it has no delays, so the period
  only sets the clock ratio and the run's length
- ECO 1 cost setup slack on its own paths: the lane's worst path is now the `DET_COUNT` increment, +0.483 ns
  (+0.864 ns before), and the top's an `OVERFLOW_COUNT` path, +0.381 ns (+0.590 ns). Outside the changed
  registers, thousands of endpoints moved by more than 20 ps: registers whose outputs the new cones load, nets
  that the router rerouted around the patch (the top's reset tree lost about 50 ps of recovery slack), and a few
  clock arrivals (run 20's comparison, `make eco-compare`)
- the ECO's targets were written after one trial ECO of the lane, on an earlier patch; the top's were written
  before its first ECO
- the saturation runs of `DET_COUNT` and `WORD_COUNT` take 18 minutes and run in `make signoff`, not in CI; the
  top-level bench does not read `TR_EVENTS_RC`, and only `WORD_COUNT`'s conservation would show one event lost in
  a clearing cycle; the 7-cycle window in which an APB reset drops a lane alias's answer was derived from the RTL,
  not simulated through a lane
- the timing loop's pipeline is 11 registers (12 through a skip), but register paths through the interpolator's
  window and the equalizer's delay line run up to 24 (25), and a response to one disturbance came 15 cycles late
  where the only interpolator tap with weight held an older sample (run 15); the check judges the pipeline
- the mutants that survive the sign-off's benches (run 23 at 6.66 ns: lane 6, 8, 12, 96 and 108, top 1, 8, 15
  and 98; release 1.1's at 7.35 ns are the same, with lane 103 besides) are each killed by a unit case on
  revision 1's RTL (`make eco-mutant-answers`, in CI), which the sign-off's mutant check does not run; for a lost
  reset the patch removes the reset assignment, where the sign-off ties the reset pin off, and the two were
  reasoned, not simulated, to act alike in the reset bench; top mutant 92 (the bridge's `answer_toggle` set in
  ISSUE during an APB reset) cannot be seen at the ports with the specified clocks, as the formal proof shows, and
  so stays a survivor of any bench
- the APB bridge relies on the ratio of its clocks: with `pclk` as fast as `clk`, which the interface
  specification does not allow, the design itself can issue again a request that an APB reset abandoned (seen in
  a counterexample of the equivalence check for mutant 92, replayed on the RTL); in `test_mode` the proof does not
  hold
- the top's port registers stand up to 0.159 ns from their mean clock arrival (0.084 ns in release 1.0), within
  the limit of 500 ps, because the top was placed again for release 1.0.1
- the drawn trunk gives the north strip's registers their clock first (top registers from 0.84 to 1.11 ns at
  global route), and the scan-shift hold of the AFE outputs at the fast corner depends on the lane chain's length
  (run 14)
- the older channel cases keep hand-picked seeds and a 4T preamble under which many lanes would not lock;
  crosstalk above 5% can stall the timing loop, and detection has an error floor of about 3.4e-5 after lock
  (design plan, "Operating envelope")
- the envelope's corner runs are an extra bench of the sign-off, which counts for coverage and mutants but not
  at a release
- flat timing judges paths between registers only; port paths are left to each level's sign-off
- the lane's drop is measured with its TopMetal1 pins fed as ideal supplies; the top's grid down to those pins is
  measured at the top, and the two are added against the 3% budget

## Release 1.1 against the mission's targets

Release 1.3's figures are in its table under Status. Every figure below comes from the release run of release 1.1, run 20 (commit `406105d`), on the ECO'd layouts.
Timing is sign-off's, on its own extraction, with the grade's derates and 5% OCV: setup at the slow corner
(1.08 V, 125 C) and hold at the fast one (1.32 V, -40 C). Figures that rest on the SRAM's own timing and power
views from the kit are marked (SRAM); figures that are estimates are marked as such. Run 20's record gives
release 1.0.1's figures beside them.

| target | limit or plan | `rdc_lane` | `rdc_top` | run |
|---|---|---|---|---|
| clock `clk`, setup slack, slow corner | 7.35 ns, 220 ps uncertainty | +0.483 ns | +0.381 ns | 20 |
| hold slack, both modes, fast corner | 50 ps uncertainty | +0.082 ns (SRAM) | +0.092 ns (shift), +0.158 ns (func) | 20 |
| clock `pclk`, functional and scan shift | 20 ns, 40 ns | | met, TNS 0 | 20 |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | 544.2 Mb/s | 20 |
| cells, synthesized (patched RTL) | 17,000 and 10,000 planned (estimates) | 17,518 | 9,230, 79,302 over both levels | 20 |
| cells, placed, with scan, tree and repair | | 19,735 | 13,383 | 20 |
| ECO 1, cells added, removed, resized, moved | targets from the cones: lane 948, 898, 0, 0; top 850, 847, 0, 0 | 883, 767, 0, 0 | **951**, 789, 0, 0 | 20 |
| ECO 1, nets rerouted | lane 3,812, top 3,668 | 2,164 | 2,482 | 20 |
| outline | lane 689,500 to 694,000 um2; top at most 4,085,000 um2 | 1,172.3 x 590.15 um, 691,833 um2 | 1,572.3 x 2,590.6 um, 4,073,200 um2 | 20 |
| utilization, final | 52% at the start (lane) | 60.2% | 74.8%, lanes counted as macros | 20 |
| channels between lanes | 30 um at most | | 20.1 um | 19 |
| clock latency, mean at the slow corner | about 1 ns at the top | 0.97 ns | 1.03 ns at the port registers, 1.10 ns over all registers | 20 |
| AFE registers' clock latency, slow corner | about 1.55 ns at most (1.2 ns aimed for) | | 1.160 ns at most | 20 |
| port registers from their mean arrival | 500 ps | 0.078 ns | 0.163 ns | 20 |
| static IR drop, VDD / VSS | 2.0% (lane, pins ideal), 1.0% (top, fed at its edge pins) | 0.066% / 0.040% | 0.145% / 0.102% | 20 |
| power, workload at 136 MHz, typical corner | | 24.8 mW (SRAM) | 116.4 mW with the lanes (SRAM) | 20 |
| global route overflow | none | 0 | 0 | 19 |
| router, DRC and LVS violations | none | 0, 0, pass | 0, 0, pass | 20 |
| clock trunks off Metal4/Metal5 or the trunk rule | none | 0 of 78 | 0 of 108 | 20 |
| supply current density, worst share of 70% of the LEF limits | at most 100% | 21.3% | 26.2% | 20 |
| timing loop, pipeline registers | at most 14 cycles | 11 (12 through a skip) | | 20 |
| decision link | 3 cycles | 3 | | 20 |
| coverage, lines and branches | 90% | 99.5%, 98.7% | 98.6%, 97.8% | 20 |
| mutants caught, all modules and control | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 | 20 |
| hand-off views against sign-off, port slack | a few ps | | within 2 ps at every port | 20 |
| top's Liberty against the netlist, port slack | 4 ps optimistic, 25 ps pessimistic | | at most 2.3 ps and 14.5 ps | 20 |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants) at both levels, the
unit suites against the reference model, the equivalence proof of the two modules recoded after RTL freeze, the
formal proof of top mutant 92 at the APB bridge's outputs, the
lane's flow through detailed placement with its floorplan check and equivalence check, every own check against
its bad input (`make checks-bad`), and the constraint checks before routing (`signoff run --early`) at both
levels; then ECO 1's function checks at both levels, its unit suites, its unit and bench checks against
release 1.0's RTL, the unit cases that kill the surviving mutants, the model's `stall_over` expectation made again
and `stall_over` against its bad inputs at 7.35 and 6.66 ns; then the production base's lane through detailed
placement with its floorplan check, the spare check and the spare check's bad inputs, the base's constraint checks
before routing at both levels, and its lock, design and bench checks at 6.66 ns. The 150 MHz grade runs the same
stages and bench, so its own placement is left to `make`. Revision 4's patches with the register bus suite, the
overflow count cases at 6.66 ns and the model's cases of revision 2, the unit cases and bench runs of revisions 3
and 4, revision 4's repairs seen to fail with the earlier rules put back (`make rev4-ci`, five rules) and its lock, design
and bench checks at 6.66 ns run as a chain of their own. The steps run in six chains side by side (`CI_CHAINS` in the
Makefile), after the inputs that several of them share, and a step that never reports counts as failed. On a clean
clone of `ca1b7ed` with an empty home folder it took 14 min 44 s (31 steps, all passed) on this machine.

`make` rebuilds both levels of release 1.0 to GDS, with the lane's abstract and its equivalence check, from the
committed files, then ECO 1 on their routed databases (`build/eco/`), the 150 MHz grade from synthesis
(`build/150mhz/`), the production base from synthesis (`build/base/`) and revision 2 on the base's routed top
(`build/rev2/`, by `eco/rev2/rev2.mk` and `flow/rev2.mk`) and revision 4 from synthesis (`build/rev4/`, by
`eco/rev4/rev4.mk`, which applies the patches of revisions 1 to 4 and writes the channel cases again, and
`flow/rdc_rev4.mk`); revision 3 (`make rev3-all`) is no longer part of it. Each stage of the grade, the base and
revisions 3 and 4 is also a target of its own, such as `make grade150-lane-place`, `make base-top-final` or
`make rev4-top-final`. `make signoff` signs off revision 4's lane and top at 6.66 and 7.35 ns, the lane before the top at each clock, with the project's own checks on revision 4's layouts beside them,
then the checks that read each clock's sign-off runs, the worst paths, the hand-off set of each clock
(`build/rev4/handoff_150mhz/`, `build/rev4/handoff_136mhz/`) and the pictures. In run 34 `make signoff
SIGNOFF_FLAGS=--release` took 38 min 35 s; in run 31 `make` took 14 minutes. `make signoff-release-1.5` signs
off release 1.5's four configurations as run 31 did, and `make signoff-release-1.4` release 1.4's as run 29 did.
`make -f eco/rev4/rev4.mk rev4-units`, `rev4-bench`, `rev4-bad` and `rev4-mutant-answers` run revision 4's unit
suites, its bench list, its repairs against the earlier rules and the answers to the surviving mutants, and
`eco/rev3/rev3.mk` does the same for revision 3. The model's grids run from `build/rev4/src` as
`python3 model/gen_cases.py --sweep FILE --grid half` (or `edge`, `lock`, `envelope`, `corner`), and the grids with
drawn AFE errors as `--grid drawn_corner --seeds 901 902 903 904 905 --draws 1000` (grids and seeds in run 34's
record).
`make -f checks/rev2_checks.mk REV2_CLOCK=150mhz rev2-new-paths` (or `136mhz`) times the paths through revision 2's
new and rerouted nets on that clock's sign-off parasitics, and `make -f eco/rev2/rev2.mk rev2-mutant-answers` kills
each surviving mutant on the revision 2 tree.
`make signoff-release-1.3` signs off the base's four configurations as release 1.3 did, with its own checks, the
hand-off set of each clock (`build/base/handoff_150mhz/`, `build/base/handoff_136mhz/`), the named endpoints and
SRAM clock skew at both clocks, and the pictures. `make signoff-release-1.2.1`,
`make signoff-release-1.1` and `make signoff-release-1.0` sign off the earlier releases' own configurations on
their rebuilt layouts, with the own checks as they ran for each, and `make base-compare` sets the base beside
release 1.2.1's runs. `SIGNOFF_FLAGS=--record` writes the sign-off's figures to `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` is the release run, which compares them with that record. In run 25 `make` took
8 minutes and `make signoff` 72 minutes, most of it in DRC.

`make release-1.3.1` writes the hand-off sets of every release without a whole sign-off (`make handoff-releases`):
where the build folder holds no whole run of a configuration, it runs sign-off's parasitics, slack, power and drop
groups alone for it, then writes each set, checks it, writes its models again without the model settings and
compares every port (`handoff-compare`), and traces `apb_enable` and `apb_sel` (`handoff-trace`). It also writes
the lanes' views with the same settings beside their own (`make lane-settings-compare`) and traces the base lane's
clock tree and add-compare-select paths against release 1.2.1's (`make -f checks/tree_trace.mk tree-trace`).
`make build-compare COMPARE_BUILD=FOLDER` compares every build's final DEF and netlists and every lane's views with
another build folder, byte for byte, and `make build-sums-check` with the sums of release 1.4's build
(`runs/build-views.sha256`, written by `make build-sums`).

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, Yosys, SymbiYosys with ABC, KLayout and Python 3
with NumPy and the `klayout` module. The synthesis, place and route, simulation and equivalence tools, with their versions and the
step each runs, are listed in [tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `doc/` | the design plan (the specification), the interface specification, the design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `model/` | the bit-accurate reference model and the stimulus generator |
| `tb/`, `tests/` | the top-level testbench, generated cases, unit tests against the model, bad inputs for the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the grade set-up script, flow settings, layout scripts and the hand-off set |
| `checks/` | the project's own checks beyond the sign-off command |
| `eco/` | ECO 1: the patches to a copy of the RTL, model and tests, their make rules and the changed cones' reports |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | everything specific to the tools |
