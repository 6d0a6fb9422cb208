# Harrisia-RDC

Harrisia-RDC is the read channel of a four-beam archival optical drive, built on IHP SG13G2 at 136 MHz. Four
beams read adjacent tracks at once. Each lane resamples its track with a 32-phase interpolator steered by a
timing loop, equalizes it, cancels crosstalk from its two neighbors, detects it with a 16-state PR(1,2,2,2,1)
Viterbi detector and delays it in a deskew buffer of two SRAMs, so that the four bit streams leave the block
aligned on their sync marks at up to 544 Mb/s. One hardened lane, `rdc_lane`, is placed four times under the
top level, `rdc_top`, which holds sample capture, sync detection and skew measurement, the output merge and an
APB3 register slave. Chip integration takes `rdc_top` as one hard macro (see the integration notes in `doc/`).

<img src="doc/images/rdc_top.png" width="260" alt="The top level: four lanes stacked north to south, the AFE column and the clock trunk on the west, sync and merge on the east">

## Status

Release 1.0.1 is commit `e96071f`. From a clean checkout of it with an empty build folder, `make` and
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at both levels under the release bars (run 19). Every own
check that `make signoff` runs passed, and the hand-off set agreed with sign-off at every port, in its netlist and
in its own Liberty. `signoff/pending` is empty. The record of the run is `runs/19-release-1.0.1.rst`.

Changes since release 1.0 (commit `bfa0228`, run 18), with no change to the RTL:

- `rst_n` and `presetn` are timed on their release as inputs of their own clock, with the default budget of 40% of
  the period from the mean clock arrival, in place of a maximum delay that left out the clock latency, so that the
  top's Liberty states the same bound as the netlist. The top was rebuilt with these constraints, and its
  placement changed with them. In the shift mode the two checks at the data inputs that a bypassed reset reaches
  across clocks are disabled, because the scan mux holds those inputs off.
- The Liberty comparison is part of `make handoff-check`, and a wrong `rst_n` arc is refused
  (`make handoff-check-liberty-bad`).
- The top's static drop is measured with the grid fed at the strap-end pins on the west and east edges, where the
  chip reaches it, from points taken out of the routed database (`make power-sources`).
- Top mutant 92 is proved invisible at every output of the APB bridge under the specified clocks
  (`make mutant92-proof`, run by CI).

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

Open: nothing.

Weaknesses we know of:

- the timing loop's pipeline is 11 registers (12 through a skip), but register paths through the interpolator's
  window and the equalizer's delay line run up to 24 (25), and a response to one disturbance came 15 cycles late
  where the only interpolator tap with weight held an older sample (run 15); the check judges the pipeline
- the mutants that survive the sign-off's benches (lane 6, 8, 12, 96, 102 and 107, top 1, 10, 14 and 99) are
  each killed by a unit test or unit bench, which the sign-off's mutant check does not run (run 19; top 10 is the
  APB request load, numbered 8 in run 18); top mutant 92
  (the bridge's `answer_toggle` set in ISSUE during an APB reset) cannot be seen at the ports with the specified
  clocks, as the formal proof shows, and so stays a survivor of any bench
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

## Targets and results

Every figure below comes from the release run, run 19 (release 1.0.1, commit `e96071f`). The lane's layout is
that of release 1.0, and its figures equal run 18's. Timing is sign-off's, on its own extraction, with the grade's derates and 5% OCV: setup at the slow corner
(1.08 V, 125 C) and hold at the fast one (1.32 V, -40 C). Figures that rest on the SRAM's own timing and power
views from the kit are marked (SRAM); figures that are estimates are marked as such.

| target | limit or plan | `rdc_lane` | `rdc_top` | run |
|---|---|---|---|---|
| clock `clk`, setup slack, slow corner | 7.35 ns, 220 ps uncertainty | +0.864 ns | +0.590 ns | 19 |
| hold slack, both modes, fast corner | 50 ps uncertainty | +0.079 ns (SRAM) | +0.095 ns (shift), +0.159 ns (func) | 19 |
| clock `pclk`, functional and scan shift | 20 ns, 40 ns | | met, TNS 0 | 19 |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | 544.2 Mb/s | 19 |
| cells, synthesized | 17,000 and 10,000 planned (estimates) | 17,413 | 9,223, 78,875 over both levels | 19 |
| cells, placed, with scan, tree and repair | | 19,619 | 13,221 | 19 |
| outline | lane 689,500 to 694,000 um2; top at most 4,085,000 um2 | 1,172.3 x 590.15 um, 691,833 um2 | 1,572.3 x 2,590.6 um, 4,073,200 um2 | 19 |
| utilization, final | 52% at the start (lane) | 60.1% | 74.7%, lanes counted as macros | 19 |
| channels between lanes | 30 um at most | | 20.1 um | 19 |
| clock latency, mean at the slow corner | about 1 ns at the top | 0.97 ns | 1.03 ns at the port registers, 1.10 ns over all registers | 19 |
| AFE registers' clock latency, slow corner | about 1.55 ns at most (1.2 ns aimed for) | | 1.160 ns at most | 19 |
| port registers from their mean arrival | 500 ps | 0.067 ns | 0.159 ns | 19 |
| static IR drop, VDD / VSS | 2.0% (lane, pins ideal), 1.0% (top, fed at its edge pins) | 0.066% / 0.040% | 0.145% / 0.103% | 19 |
| power, workload at 136 MHz, typical corner | | 25.0 mW (SRAM) | 117.3 mW with the lanes (SRAM) | 19 |
| global route overflow | none | 0 | 0 | 19 |
| router, DRC and LVS violations | none | 0, 0, pass | 0, 0, pass | 19 |
| clock trunks off Metal4/Metal5 or the trunk rule | none | 0 of 78 | 0 of 108 | 19 |
| supply current density, worst share of 70% of the LEF limits | at most 100% | 21.6% | 26.2% | 19 |
| timing loop, pipeline registers | at most 14 cycles | 11 (12 through a skip) | | 19 |
| decision link | 3 cycles | 3 | | 19 |
| coverage, lines and branches | 90% | 100%, 99.0% | 98.9%, 98.0% | 19 |
| mutants caught, all modules and control | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 | 19 |
| hand-off views against sign-off, port slack | a few ps | | within 2 ps at every port | 19 |
| top's Liberty against the netlist, port slack | 4 ps optimistic, 25 ps pessimistic | | at most 2.4 ps and 14.5 ps | 19 |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants) at both levels, the
unit suites against the reference model, the equivalence proof of the two modules recoded after RTL freeze, the
formal proof of top mutant 92 at the APB bridge's outputs, the
lane's flow through detailed placement with its floorplan check and equivalence check, every own check against
its bad input (`make checks-bad`), and the constraint checks before routing (`signoff run --early`) at both
levels. It takes about 15 minutes.

`make` rebuilds both levels to GDS, with the lane's abstract and its equivalence check, from the committed files.
`make signoff` then runs the whole sign-off at each level, one after the other, with the project's own checks
beside them and after them, names the worst paths of each mode and corner, writes the hand-off set
(`build/handoff/`) and checks its netlist and its Liberty in fresh timing sessions. `SIGNOFF_FLAGS=--record` writes the sign-off's
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` is the release run, which compares them with that
record. In run 19 `make` took 2 minutes and `make signoff` 33 minutes, most of it in DRC and LVS.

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
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | everything specific to the tools |
