Clock trunks on the trunk layers, and the top's tree balanced to its own registers
===================================================================================

Both levels were rebuilt from their floorplans (lane from commit e9ec202, top tree from commit fd30dbf) to answer
the trunk report's misses of runs 08 and 10: 12 of 68 lane trunk nets and 9 of 72 top trunk nets had wires off
Metal4/Metal5 or below the rule's width more than one row height (3.78 um) from a pin.

Causes found in the routed DEFs of runs 08 and 10:

- The router's clock layer range covers only clock nets that reach no clock pin of a register or macro. The nets
  from the top's last buffers into the lanes' ``clk`` pins are such nets, so they routed as signals, and the flow's
  own walk had left them without the trunk rule, since a lane is no buffer (top: 0.20 um wide Metal4, 0.275 um from
  a neighbour). The clock gates' short output nets (``_00076_`` to ``_00089_`` in the lane) routed on Metal2 and
  Metal3 alone, up to 55.8 um.
- The lane's ``clk`` pin (Metal3) fed three tree cells 889 um apart directly; the router left the pin along the
  die's edge with a 19.3 um default-width stretch. The top's ``pclk`` pin fed the tree's root 344 um away, and the
  router ran a 344 um default-width Metal5 wire along the die's north edge.
- Where a lane's pin lay 0.11 to 0.35 um off the top's Metal5 tracks, the router jogged into it over 6 to 8 um at
  default width: the lanes' corners (x 150 um, y 20 + k x 610.15 um) were off the 0.48 / 0.42 um routing grid.

Changes: one walk (``flow/scripts/trunks.tcl``) names the trunk nets, with blocks as trunk loads, for the rule at
the tree and, before the global route, for per-net trunk layers; the lane's ``clk`` and the top's ``pclk`` drive a
``sg13g2_buf_16`` in the first row across from their pins; the lane's and the top's ``clk`` pins are Metal5 at the
rule's width; the lanes sit on the routing grid (x 149.76 um). The trunk report now treats a narrower piece that lies
wholly inside a rule-width wire of its net as no fault (the router wrote one 0.05 um taper piece inside a wide wire's
end on the lane's ``clknet_0_clk``); a second bad input shows that a piece outside one still fails.

With the trunks on their layers, the top's global route ended with 223 Metal2 gcell edges in the east column one
track over the held-back capacity (65% of Metal2 held back), each with free tracks. The top's rows are sparse (cells
cover about a third of the east column and a twentieth of the west column), so the top now holds back 50% of Metal2;
the route then ends with one edge, and two after the repairs at global route, each one track over and with free
tracks. Detailed routing ended with no violation at both levels.

The top's tree had balanced the lanes' clock pins against the lanes' own latency, which held the top's registers at
a mean of 1.53 ns at the slow corner and its AFE registers up to 1.528 ns, against the AFE budget's 1.55 ns. With the
lanes' pins balanced as plain sinks (the plan's arrangement: the lanes' registers come later than the top's by the
lanes' own latency), the top's registers sit at a mean of 1.13 ns.

Figures from the flow's own extraction at the slow corner, and from ``make trunk-report`` and
``checks/port_latency.tcl`` on the final layouts (``--`` where not measured):

======================================== ============== ============== ==============
figure                                   runs 08, 10    commit e9ec202 commit fd30dbf
======================================== ============== ============== ==============
lane trunk nets failing the report       12 of 68       0 of 78        0 of 78
top trunk nets failing the report        9 of 72        0 of 73        0 of 72
lane setup slack, flow, ns               0.963          0.883          0.883
top setup slack, flow, ns                --             0.224          0.484
top registers' mean clock arrival, ns    --             1.529          1.129
top AFE registers' latest clock, ns      --             1.528          1.190
top port registers, farthest from mean   --             -0.174 ns      -0.096 ns
top edges over held-back capacity        1 (run 04)     1              1, 2 after repair
lane cells, placed, without fill         19,527         19,618         19,618
======================================== ============== ============== ==============

The lane's setup slack fell by 0.08 ns: its root buffer adds that much to every register's clock, and the port
budgets count from the mean arrival. The lane and the top were signed off on these layouts in runs 12 and 13.
