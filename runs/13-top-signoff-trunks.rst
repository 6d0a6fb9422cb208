Top sign-off with the trunks on their layers, and the project's own checks
==========================================================================

The top of commit 6ab669d (run 11's changes, the tree balancing the lanes' pins as plain sinks, and the scan stitch
that keeps synchronizer stages off the chains' ends) went through the whole sign-off with ``--record``, on the
lane of run 12. The verdict was OPEN::

    SIGNOFF OPEN rdc_top (not signed off): 28 passed; open: mutants, levels
    OPEN  mutants      the reference run fails on the RTL as its RTL reader writes it (listed, tool: row)
    OPEN  levels       build/signoff/rdc_lane/report.json says OPEN [open: listed at the block's level]
    PASS  drc          3 of 3 items passed, 3318 s

A first whole run on the top of commit fd30dbf had failed ``crossings``: chain 8 ended on
``u_apb.u_core_sync.first_stage``, whose data came from the core reset register through the reset's buffer tree,
deeper than the stitch script searched. It was stopped during its deck; the stitch was mended (commit 6ab669d) and
the top rebuilt, and the scan shift check now refuses such a chain end.

Timing at every mode and corner (ns; TNS was 0 everywhere):

=============== ====== ====== ====== ====== ====== ======
mode            setup  setup  setup  hold   hold   hold
corner          slow   typ    fast   slow   typ    fast
=============== ====== ====== ====== ====== ====== ======
func            0.325  1.088  1.479  0.492  0.289  0.154
shift           16.143 19.232 20.800 0.235  0.126  0.058
=============== ====== ====== ====== ====== ====== ======

================================ ========= =========
figure                           run 10    run 13
================================ ========= =========
setup slack, slow, ns            0.219     0.325
hold slack, fast, ns             0.012     0.058
clock latency, slow, ns          1.418     1.330
port skew, ns                    0.186     0.150
power, with the lanes, mW        116.7     117.2
IR drop, VDD / VSS, %            0.08      0.064 / 0.050
deck markers                     0         0
cells, both levels               75,260    75,314
================================ ========= =========

The project's own checks on both levels (``make checks``), on these layouts and this run's parasitics:

- trunk report: lane 78 and top 74 trunk nets, none failing
- strict antenna deck on the top's GDS, lanes included: 31 rules, no marker, in 20 minutes
- port register latency: top registers' mean arrival 1.418 ns at the slow corner (0.659 ns fast), port registers
  within 0.160 ns of it, the AFE registers at 1.456 ns at most (the AFE budget allows about 1.55 ns); lane within
  0.035 ns
- flat timing across the levels, register paths, both modes: setup +0.664 ns (func, slow), hold +0.080 ns (both
  modes, fast); the worst path across a lane boundary +0.117 ns (hold, AFE sample register into a lane). The port
  paths read flat count from a mean that takes in the lanes' registers (shift, fast: -0.218 ns on ``afe_gain``
  against a lane SRAM's clock pin); they are judged by the top's sign-off above, which passes them.
- current density at most 0.214 (top) and 0.216 (lane) of the allowed density

The top's registers sit at a mean of 1.42 ns at the slow corner by sign-off's parasitics (1.31 ns by the flow's
own extraction), against the plan's short tree of about 1 ns. The same tree options gave 1.13 ns by the flow's
extraction on the top of commit fd30dbf, before the stitch changed the placement: the tree builder's result moves by
about 0.2 ns with placement.

Three tree settings were then tried on the placed top of commit 6ab669d, each taken through detailed routing with
the flow's extraction at the slow corner (no hold ECO), to see whether the top's tree could come nearer the planned
1 ns. Stronger tree cells shortened the mean arrival by about 0.05 ns, well within the 0.2 ns that a new placement
alone moved it, so the committed tree options were kept:

=========================================== ========== ========== ============
tree cells                                  mean, ns   setup, ns  skew at CTS
=========================================== ========== ========== ============
as committed (builder's choice)             1.305      0.309      210 ps
sg13g2_buf_16 for root and tree             1.251      0.410      211 ps
the same, sg13g2_buf_8 at the leaves        1.233      0.376      303 ps
=========================================== ========== ========== ============

Sign-off log of this run, the lines of each check (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  crossings    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 91 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 109 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  grid         7 of 7 items passed, 137 s
    OPEN  mutants      0 of 1 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        48 of 48 items passed, 156 s
    PASS  gatesim      24 of 24 items passed, 166 s
    PASS  corners      12 of 12 items passed, 166 s
    PASS  macros       7 of 7 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 172 s
    PASS  clocks       16 of 16 items passed, 179 s
    PASS  constrained  19 of 19 items passed, 179 s
    PASS  exceptions   3 of 3 items passed, 179 s
    PASS  sdc          23 of 23 items passed, 181 s
    PASS  power        4 of 4 items passed, 271 s
    PASS  routing      6 of 6 items passed, 280 s
    PASS  ir           2 of 2 items passed, 422 s
    PASS  lvs          10 of 10 items passed, 661 s
    PASS  drc          3 of 3 items passed, 3318 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rdc_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Head of the trunk report (``make trunk-report``)::

    Clock trunks of rdc_top
    
    Rule grade_trunk: Metal4 0.4 um wide, 0.42 um apart, Metal5 0.4 um wide, 0.42 um apart
    Pin access: vias up to Metal5 anywhere; taper wires, patches and wires on Metal1, Metal2, Metal3 wholly within 3.78 um of a pin shape of the net
    Trunk nets 74, leaf nets 329
    
    net                                      root  level loads layers                    width um  length um access um  gap um  verdict
    -----------------------------------------------------------------------------------------------------------------------------------
    clk                                      clk       0     1 Metal4:34.0 Metal5:5.4        0.40       39.4      0.84   1.520  ok
    clknet_0_clk                             clk       1     1 Metal4:560.3 Metal5:123.8      0.40      684.1      0.00   0.540  ok
    clknet_1_0_0_clk                         clk       2     1 Metal4:711.1 Metal5:54.2      0.40      765.3      0.00   0.660  ok
    clknet_2_0_0_clk                         clk       3     2 Metal4:262.1 Metal5:297.6      0.40      559.7      0.00   0.540  ok
