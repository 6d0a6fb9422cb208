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

Figures are from the sign-off runs recorded in `runs/` (run 12 for the lane, run 13 for the top, both on the
layouts of commit 6ab669d). Timing is at the slow corner (1.08 V, 125 C) with the grade's derates, 5% OCV and
extracted parasitics, and hold at the fast corner.

| target | limit | `rdc_lane` | `rdc_top` |
|---|---|---|---|
| clock `clk`, setup slack | 7.35 ns, 220 ps uncertainty | +0.864 ns | +0.325 ns |
| hold slack, both modes | 50 ps uncertainty | +0.079 ns | +0.058 ns (shift), +0.154 ns (func) |
| clock `pclk`, scan shift | 20 ns, 40 ns | met | met |
| throughput, workload run | at least 544 Mb/s | 544.2 Mb/s | 544.2 Mb/s |
| cells, synthesized | 17,000 (lane), 10,000 (top) planned | 17,413 | 9,211 |
| cells, placed, with scan, tree and repair | | 19,619 | 13,357 (own) |
| lane outline | 1:2 at 52% starting utilization | 1172.3 x 590.2 um, 60.1% final | |
| die | near 1,650 x 2,700 um | | 1572.3 x 2590.6 um |
| channels between lanes | 30 um at most | | 20.1 um |
| clock latency, mean at the slow corner | about 1 ns at the top | 0.97 ns | 1.33 ns (sign-off), 1.42 ns (own check) |
| AFE registers' clock latency | about 1.55 ns at most | | 1.456 ns |
| port registers from their mean arrival | 500 ps | 0.035 ns | 0.160 ns |
| static IR drop, VDD / VSS | 2.0% (lane), 1.0% (top) | 0.066% / 0.040% | 0.064% / 0.050% |
| power, workload at 136 MHz, typical | | 25.0 mW | 117.2 mW (with the lanes) |
| router, DRC and LVS violations | none | 0, 0, pass | 0, 0, pass |
| clock trunks off Metal4/Metal5 or the rule | none | 0 of 78 | 0 of 74 |
| timing loop latency | at most 14 cycles | 11 (12 through a skip) | |
| decision link | 3 cycles | 3 | |
| coverage, lines and branches | 90% | 100%, 99.0% | 98.9%, 98.0% |

![The lane: the two deskew SRAMs at its east end, the clock pin at the middle of its west edge](doc/images/rdc_lane.png)

## Status

Neither level is signed off: each sign-off is OPEN, and every open item is listed in `signoff/pending`.

RTL freeze: the RTL is frozen at commit `4d74f24`; no file under `rtl/` has changed since, and the runs of this
pass (runs 11 to 13) called for no RTL change. The freeze is declared at the commit that brings this line. A
later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

- the design plan (the specification), the interface specification and the design review, with every finding
  covered by a named bench run or script
- the bit-accurate reference model, and the full RTL of both levels, matched against the model unit by unit
- the top-level testbench: 12 runs, all passing on the RTL and on the synthesized and routed netlists
  (gate level 24 of 24 at each level), 544.2 Mb/s on the workload, coverage above 98% of lines and branches
- constraints for both modes, the grade set-up script, and the flow from synthesis to GDS at both levels, with
  scan chains, clock trees whose trunks keep to Metal4 and Metal5 under the double-width rule, routing, antenna
  repair, fill and GDS; the lane's LEF and one Liberty view per corner, each written in a session of its own
- the lane's whole sign-off (run 12) is OPEN: 27 checks pass, and only the listed mutant item stays open
- the top's whole sign-off (run 13) is OPEN: 28 checks pass, DRC and LVS included, and only the listed mutant item
  and the lane's level stay open
- the project's own checks (`make checks`, run 13): trunk report, strict antenna deck on the top's GDS, port
  register latency, flat timing across the levels in both modes and at both corners, scan shift through all
  chains, four-state reset simulation, grid current density, the decision link (3 cycles) and the timing loop (11
  cycles); each is seen to refuse a bad input (`make checks-bad`, run by CI)

Open, listed in `signoff/pending`:

- the sign-off command's mutant check stops before any mutant at both levels, because its simulator misreads an
  indexed part-select that its RTL reader writes (a `tool:` row; tried again in runs 12 and 13 with the same
  result). `make mutants-kept` stands in: the same draw with the two affected modules kept passes at both levels
  (top 27 of 30 and 18 of 20, lane 27 of 30 and 17 of 20).
- the top's `levels` check stays open while the lane's mutant item is.

Weaknesses we know of, not yet answered:

- the top's clock tree is the tree builder's own, not a trunk drawn down the west column, and the top's registers
  sit at a mean latency of 1.42 ns at the slow corner (sign-off's parasitics) rather than the planned 1 ns; the
  AFE registers keep 0.09 ns to the AFE budget's 1.55 ns, and the tree builder's result moved by 0.2 ns between
  two placements of the same design; stronger tree cells gained only 0.05 ns (run 13)
- global routing of the top ends with one or two gcell edges in the east column one track over the held-back
  capacity, each with free tracks (detailed routing is clean)
- flat timing judges paths between registers only: read flat, the port budgets count from a mean that takes in
  the lanes' registers, so port paths are left to each level's sign-off (run 13)
- the bench's channel cases are chosen by seed for clean detection, and the timing loop can take over 2,000 symbols
  to lock from a phase near half a sample; heavy crosstalk (over about 8%) can stall the timing loop
- the latency check judges the timing loop's shortest latency; one of 211 disturbances measured 15 cycles
- IR drop is computed with ideal supplies on every block pin, so it shows little

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants) at both levels, the mutant stand-in,
the lane's flow through detailed placement with its floorplan check and equivalence check, every own check against
its bad input (`make checks-bad`), and the constraint checks before routing (`signoff run --early`) at both
levels. `make` rebuilds every result from the committed files, and `make signoff` rebuilds both levels to GDS, runs
the whole sign-off at each level and then the project's own checks (`make checks`; the strict antenna deck alone
takes about 20 minutes).

The project needs the installed `signoff` command (its sign-off), the IHP SG13G2 kit under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, Yosys, KLayout and Python 3 with NumPy and the `klayout`
module. The synthesis, place and route, simulation and equivalence tools, with their versions and the step each
runs, are listed in [tools/README.rst](tools/README.rst).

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
