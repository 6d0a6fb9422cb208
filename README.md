# Harrisia-RDC

Harrisia-RDC is the read channel of a four-beam archival optical drive, built on IHP SG13G2 at 136 MHz. Four
beams read adjacent tracks at once. Each lane resamples its track with a 32-phase interpolator steered by a
timing loop, equalizes it, cancels crosstalk from its two neighbors, detects it with a 16-state PR(1,2,2,2,1)
Viterbi detector and delays it in a deskew buffer of two SRAMs, so that the four bit streams leave the block
aligned on their sync marks at up to 544 Mb/s. One hardened lane, `rdc_lane`, is placed four times under the
top level, `rdc_top`, which holds sample capture, sync detection and skew measurement, the output merge and an
APB3 register slave.

![The top level: four lanes stacked north to south, the AFE column on the west, sync and merge on the east](doc/images/rdc_top.png)

## Targets and results

Figures are from the sign-off runs recorded in `runs/` (run 08 for the lane, run 10 for the top). Timing is
at the slow corner (1.08 V, 125 C) with the grade's derates, 5% OCV and extracted parasitics, and hold at the fast
corner.

| target | limit | `rdc_lane` | `rdc_top` |
|---|---|---|---|
| clock `clk`, setup slack | 7.35 ns, 220 ps uncertainty | +0.995 ns | +0.219 ns |
| hold slack, both modes | 50 ps uncertainty | +0.085 ns | +0.012 ns |
| clock `pclk`, scan shift | 20 ns, 40 ns | met | met |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | 544.2 Mb/s |
| cells, synthesized | 17,000 (lane), 10,000 (top) planned | 17,413 | 9,198 |
| cells, placed, with scan, tree and repair | | 19,527 | 13,704 (own) |
| lane outline | 1:2 at 52% starting utilization | 1172.3 x 590.2 um, 60.0% final | |
| die | near 1,650 x 2,700 um | | 1572.3 x 2590.6 um |
| channels between lanes | 30 um at most | | 20 um |
| static IR drop, worst rail | 2.0% (lane), 1.0% (top) | 0.05% | 0.08% |
| power, workload at 136 MHz, typical | | 24.9 mW | 116.7 mW (with the lanes) |
| router, DRC and LVS violations | none | 0, 0, pass | 0, 0, pass |
| timing loop latency | at most 14 cycles | 11 (12 through a skip) | |
| decision link | 3 cycles | 3 | |
| coverage, lines and branches | 90% | 100%, 99.0% | 98.9%, 98.0% |


## Status

Neither level is signed off. The figures above come from layouts built from the RTL as it stands since commit
`4d74f24` (no RTL file has changed since), with the flow scripts of the commits that record each run in `runs/`.

Closed:

- the design plan (the specification), the interface specification and the design review, with every finding
  covered by a named bench run or script
- the bit-accurate reference model, and the full RTL of both levels, matched against the model unit by unit
- the top-level testbench: 12 runs, all passing on the RTL and on the synthesized and routed netlists
  (gate level 24 of 24 at each level), 544.2 Mb/s on the workload, coverage above 98% of lines and branches
- constraints for both modes, the grade set-up script, and the flow from synthesis to GDS at both levels
- the lane's whole sign-off (run 08) is OPEN: 27 checks pass, and only the listed mutant item stays open
- the top's whole sign-off (run 10) is OPEN: 28 checks pass, DRC and LVS included, and only the listed mutant item
  and the lane's level stay open
- flat timing across the levels: setup +0.219 ns at the slow corner, hold +0.085 ns at the fast corner (run 10)
- the project's own checks: floorplan, scan shift through all chains, four-state reset simulation, grid current
  density, the decision link (3 cycles) and the timing loop (11 cycles)

Open, listed in `signoff/pending`:

- the sign-off command's mutant check stops before any mutant at both levels, because its simulator misreads an
  indexed part-select that its RTL reader writes (a `tool:` row). `make mutants-kept` stands in: the same draw with
  the two affected modules kept passes at both levels (top 27 of 30 and 18 of 20, lane 27 of 30 and 17 of 20).
- the trunk report fails on 12 of 68 lane trunk nets and 9 of 72 top trunk nets, whose pin access runs or tapers
  leave Metal4 and Metal5 for more than one row height.
- the top's `levels` check stays open while the lane's mutant item is.

Weaknesses we know of, not yet answered:

- the top's clock tree is the tree builder's own, not a trunk drawn down the west column, and the top's registers
  sit at a mean latency of about 1.5 ns rather than the planned 1 ns (the AFE budget is still met)
- global routing of the top ends with 1 to 7 gcell edges at or one track over the derated capacity (detailed
  routing is clean)
- the kit's stricter antenna deck, which would show whether the diodes beside the lanes' pins suffice, was not run
- the bench's channel cases are chosen by seed for clean detection, and the timing loop can take over 2,000 symbols
  to lock from a phase near half a sample
- flat timing was run in the functional mode only, and the top's hold margin in the shift mode is 12 ps

The RTL is not frozen.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants) at both levels, the lane's flow
through detailed placement with its floorplan check and equivalence check, and the constraint checks before
routing (`signoff run --early`) at both levels. `make` rebuilds every result from the committed files, and
`make signoff` runs the whole sign-off at each level.

The project needs the installed `signoff` command (its sign-off), the IHP SG13G2 kit under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, Yosys and Python 3 with NumPy. The synthesis, place and
route, simulation and equivalence tools, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `doc/` | the design plan (the specification), the interface specification, the design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `model/` | the bit-accurate reference model and the stimulus generator |
| `tb/`, `tests/` | the top-level testbench, generated cases, unit comparisons against the model |
| `constraints/` | SDC by level and mode |
| `flow/` | the grade set-up script, flow settings and layout scripts |
| `checks/` | the project's own checks beyond the sign-off command |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything specific to the tools |
