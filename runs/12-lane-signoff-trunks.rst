Lane sign-off with the trunks on their layers
=============================================

The lane of run 11 (commit e9ec202; nothing in the lane changed after it) went through the whole sign-off with
``--record``. The verdict was OPEN, as in run 08::

    SIGNOFF OPEN rdc_lane (not signed off): 27 passed; open: mutants

The mutant check was run again first, alone, in case the command had changed: its reference run still stops on
the RTL reader's part-select (``word 2541 lane 1: data 45c4c82f, expected 45c4cc2f`` on ``test=workload``), and the
item stays a ``tool:`` row. Every other check passed; the deck took 28 minutes and found nothing.

Timing at every mode and corner (ns; TNS was 0 everywhere):

=============== ====== ====== ====== ====== ====== ======
mode            setup  setup  setup  hold   hold   hold
corner          slow   typ    fast   slow   typ    fast
=============== ====== ====== ====== ====== ====== ======
func            0.864  2.212  2.885  0.262  0.173  0.079
shift           20.462 21.802 22.475 0.262  0.173  0.079
=============== ====== ====== ====== ====== ====== ======

================================ ========= =========
figure                           run 08    run 12
================================ ========= =========
setup slack, slow, ns            0.995     0.864
hold slack, fast, ns             0.085     0.079
clock latency, slow, ns          --        0.967
port skew, ns                    0.069     0.067
power, typical, mW               24.93     25.02
IR drop, VDD / VSS, %            0.05      0.066 / 0.040
placed cells                     19,527    19,619
utilization, %                   60.0      60.1
deck markers                     0         0
================================ ========= =========

The setup slack fell by 0.13 ns with the root buffer at the clock pin, which delays every register by the same
amount while the port budgets count from the mean arrival. The project's own checks on this lane: trunk report 78
trunk nets, none failing; current density at most 0.216 of the allowed density; port registers within 0.035 ns of
the mean arrival at both corners; scan shift through all eight chains.

Sign-off log of this run, the lines of each check (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  crossings    2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  macros       7 of 7 items passed, 63 s
    OPEN  mutants      0 of 1 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 85 s
    PASS  slack        42 of 42 items passed, 88 s
    PASS  corners      12 of 12 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 139 s
    PASS  clocks       10 of 10 items passed, 139 s
    PASS  constrained  19 of 19 items passed, 140 s
    PASS  sdc          22 of 22 items passed, 141 s
    PASS  routing      6 of 6 items passed, 249 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  power        3 of 3 items passed, 320 s
    PASS  rtl          7 of 7 items passed, 355 s
    PASS  ir           2 of 2 items passed, 392 s
    PASS  lvs          10 of 10 items passed, 397 s
    PASS  drc          3 of 3 items passed, 1686 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rdc_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record
