==============================
First ECO round
==============================

The ECO stage repairs the routed database of run route-2 (flow of commit 03017fb, netlist of
commit f9a1cfe) under the functional constraints and routes only what it changed. It runs in
two sessions (`make eco`): `flow/eco.tcl` repairs and legalizes and writes a checkpoint with
the list of cells as they were, and `flow/eco_route.tcl` reroutes every net of a new, moved or
resized cell and extracts the result. Setup is timed at SS and hold at FF on the route stage's
extracted wires, with estimated wires for changed nets.

1. Repair
=========

The repair session made the changes given in the following table, from its log.

=========================================== ==================================================
Step                                        Result
=========================================== ==================================================
grid stub ends (rule V7.M7.EN.1)            2,542 M7 stubs drawn 24 nm past their M8 edges
`hclk` tree against `clk`                   mean register arrival 141.1 to 503.4 ps at SS with
                                            14 BUFx4 at the root (`clk` 498.5 ps)
clock gates with slow register pins         none over 70 ps at SS
slew and capacitance (repair_design)        1,270 slew and 17 capacitance misses, 860 buffers,
                                            41 cells resized
setup, a quarter of 8,896 failing endpoints 3,691 cells resized (2,719 of them to SLVT), 172
                                            cloned, 654 pin swaps, 4 buffers
hold at FF                                  3,037 endpoints, 2,332 delay cells and buffers
=========================================== ==================================================

The slack before and after repair is given in the following table, from the session's own
reports at SS (setup) and FF (hold).

=================== ============ ============ ===========
point               WNS (ps)     TNS (ns)     hold (ps)
=================== ============ ============ ===========
route-2, extracted  -516.2       -1,125.6     -76.4
after setup repair  -140.1       -199.9       -76.4
after hold repair   -140.1       -200.1       -23.2
=================== ============ ============ ===========

Hold repair stopped with RSZ-0064 (unable to repair all hold checks within margin), because it
may not take setup slack here. The slew report after repair still listed the scan-enable
branches to the split clock gates at up to 2.18 ns. repair_design judges a changed net on its
own estimate, and with the routed wires read from SPEF it had no estimate for them (EST-0027,
and RSZ-0075 for the rebuffering of several drivers). On placement estimates the whole design
shows 147 slew misses against 5,285 on extracted wires, so those nets are slow because of the
route they were given, not their pins' spread.

2. Routing
==========

Legalization moved only new and resized cells (largest displacement 21.1 um). 13,792 nets
touched those cells, and 9,544 of them had wires, which were destroyed.

The first attempt kept the incremental global route of the repair session. With the maze
router's default iterations it had not ended after 45 minutes and was stopped. With 12
iterations it ended, but the detailed router was then killed for memory (21 GB of its own
beside a sign-off run of 19 GB and a global route of 5 GB). The routing part therefore moved to
a session of its own, which runs a whole global route (12 congestion iterations, congestion
allowed) for the guides, while the detailed router keeps every net that still has its wires.
That session was killed for memory once more beside the sign-off run (30 GB at iteration 0),
and the sign-off run was stopped. Alone, it stopped ten minutes into the detailed route with
DRT-1231 on two scan-enable pins of untouched flops beside moved cells::

    [ERROR DRT-1231] Pin u_front.u_macbuf.slot_mac\[5\]\[16\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_front.u_macbuf.slot_mac\[16\]\[54\]_reg/SE does not have access point

The stage now collects such pins from the router's log, destroys their nets' wires as well,
and tries again, up to three times. A second such pin (u_walk.slot_buffers\[1983\]_reg/D) stopped
the next attempt at iteration 0 in the same way, and the third attempt passed that point. The
global route of that attempt is given in the following table.

======== ========== =========
layer    usage      overflow
======== ========== =========
M2       18.2%      142
M3       17.0%      4
M4       17.8%      175
M5       12.6%      8
M6       10.8%      161
M7       4.5%       6
total    13.0%      496
======== ========== =========

The first routing session, without the three pins' nets, gave 553. Both lie under the 1,018
of run groute-3 before the repair, with the same settings.

The detailed router (14 threads, 20 iterations allowed) then ran with the counts given in the
following table, from its log. It needed 34.8 GB at iteration 1.

========= ========== ============================================
iteration violations note
========= ========== ============================================
0         99,360     route-2, the whole design: 87,161
1         5,804      route-2: 18,329
2         -          at 40% with 5,074 after 20 minutes
========= ========== ============================================

Iteration 2 stood at 40% for 20 minutes on stubborn tiles, as route-1's later iterations did,
and the run was stopped there, since it could not end with its extraction in this session and
the second pass's global route needed the memory. The round therefore has no routed database,
no extracted timing and no sign-off figures yet. Its repaired
checkpoint, the cell list and the pins without access stay in the build folder for the next
attempt.

3. Not run
==========

The routed result of this round was not judged: no extraction, no final stage and no sign-off
run on it.

The repaired database came from the repair script as it stood before the routing part was
split off. That script also opened an incremental global route ahead of the repair. The repair
should not read it, since every unchanged net kept its extracted wires and changed nets used
wire-load estimates, but the repair session was not run again in its split form to show that
it gives the same database. The shift
round (`make eco_shift`) was not run.
