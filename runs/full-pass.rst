==============================
First full pass
==============================

The full design was taken from the RTL of commit 765a59c and the synthesis script of commit
f9a1cfe through placement, the clock tree and global routing. Setup is timed at SS and hold
at FF, with 5% derates and 27 ps of setup uncertainty. The stages are given in the following
table, with cells counted without the 7,013 taps and end caps.

========= ============================================== ========== =========== ========== ========
run       stage                                          WNS (ps)   TNS (ns)    hold (ps)  cells
========= ============================================== ========== =========== ========== ========
synth-7   synthesis                                      -          -           -          140,830
place-5   placement, ideal clocks, no timing repair      -115.6     -4.31       +13.1      158,120
cts-6     clock tree, setup repair, then hold repair     -84.9      -24.19      +1.6       171,990
========= ============================================== ========== =========== ========== ========

1. Synthesis
============

Two changes to the synthesis script took the netlist from 153,875 to 140,830 cells, under the
size bar of 150,000. Flops that already sit behind one of the RTL's own clock gates keep their
enables as multiplexers, so that the tree has one gate level (1,536 flops, 118 gates in all).
The speed script of the flow runs without its buffer pass, since placement removes synthesis
buffers anyway. The netlist has 26,870 flops and 44 buffers, and its cell area is 21,744 um2
beside 15,833 um2 of macros.

2. Placement
============

The floorplan built from that area is a die of 340.20 x 226.80 um with a core of 331.56 x
218.16 um at 52.2% utilization, and a band from 53.28 to 172.80 um. Placement runs only
electrical repair, and 321 endpoints missed setup with ideal clocks, the worst in the
sequencer::

    u_wb.current_index[1]_reg/QN (SDFHx1)          82.4
    _130305_/Y (INVx1)                      99.5  228.2
    place35272/Y (BUFx2)                   131.4  490.8
    u_wb.local_update[1]_reg/D                    969.7
    -115.6   slack (VIOLATED)

Those misses are undersized drivers, which ABC's buffer pass used to cover and which setup
repair after the tree mends.

3. Clock tree
=============

The tree stage now repairs setup before hold, and hold repair may use the kit's delay cells.
Setup repair took the worst tenth of the 1,387 failing endpoints, and its last line read a
WNS of +0.06 ps::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |  StTNS  | EnTNS | Viol
       0 |       0 |       0 |        0 |      0 |   0 | +0.0% | -187.456 | -28839.1 | -36634.4 | 1387
   final |       4 |     767 |       87 |      3 |  33 | +0.0% |    0.058 |  -3415.0 |     0.0 |    0

Hold repair then found 8,110 endpoints, nearly all scan inputs, and inserted 7,332 cells
(16,529 in run cts-5). It may take setup slack, and its delay cells on input ports cost those
paths up to 85 ps, so after legalization WNS was -84.9 ps and TNS -24.2 ns. The worst path
comes from a scheduler address port through a delay cell::

    sch_req_addr[11] (in)                      767.0
    hold48663/Y (HB4xp67)               82.0   849.0
    input42513/Y (BUFx2)                91.8   940.8
    u_front.locked[10]_reg/D                  1333.0
    -84.9   slack (VIOLATED)

The project's clock report on the tree database (parasitics estimated from placement) is
given in the following table.

======= ======= ====== ============== ============== ======== ============
clock   corner  sinks  insertion (ps) mean (ps)      skew     OCV skew
======= ======= ====== ============== ============== ======== ============
clk     SS      26,780 449.0 to 538.4 489.6          89.4     153.8
clk     FF      26,780 297.8 to 374.6 326.3          76.8     117.3
hclk    SS      106    137.9 to 149.8 145.3          11.9     33.2
hclk    FF      106    84.2 to 99.7   93.0           15.5     28.6
======= ======= ====== ============== ============== ======== ============

The SDC sets no clock-path transition limit, so slew is listed there and not judged.

4. Global route
===============

Global routing of run groute-3 started from the tree database of run cts-6 with M5 and M6
keeping a tenth of their tracks back (a quarter before) and stopped after 12 extra iterations
of about three minutes each (43 minutes in all). The last congestion report reads::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    M2      1109646    656491    59.16%      2 / 0 / 157
    M4      1628556    1029703   63.23%      3 / 0 / 475
    M6      1625005    872175    53.67%      3 / 0 / 349
    Total   9182132    4667800   50.84%      11 / 6 / 1018

The overflow fell from 11,568 (run groute-2, older netlist, M6 at a quarter) to 1,018, and no
gcell is over by more than three tracks. Of it, 838 lies between x = 240 and 280 um, the
column of the east banks' west macros, and most of that in the band below bank 1. The east
banks' operation logic is placed about 50 um west of its channel mouth (the median bank 1 flop
stands at x = 236 um, the mouth at 282 to 302 um), so the band in that column carries both the
banks' returns and their read data. The specification places that logic at the mouth, and the
placement does not yet hold it there. A trial placement that put each bank's named instances
(977 to 1,489 a bank) in a region of about 61 x 30 um at its mouth stopped both times with
the global placer's divergence error, with and without timing-driven mode::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

so regions are not a way to hold that logic in this OpenROAD build. A second trial placed each
bank's flops (972 to 1,484) in rows at its mouth, fixed through global placement and free
again for legalization and repair. It placed without error, with a placed WNS of -58.2 ps, TNS
of -4.02 ns and hold of +12.8 ps against -115.6 ps, -4.31 ns and +13.1 ps in run place-5 (ideal
clocks, no timing repair). Its ten-iteration global route trial, set up like the one on run
place-5's database, left 4,110 overflow against 565, with 22% more demand (5,393,548 against
4,403,907), M4 1,448 and M6 1,606. Holding only the flops at the mouths stretches the wires
to their logic, so it is not the fix.

The stage then repaired on global-route parasitics. Its first repair_design iteration had not
ended after 17 minutes, so the stage was stopped and its repair left to the ECO stage on the
routed database; the database written before the repair went on to detailed routing. On the
global-route estimate setup WNS was -479.3 ps at SS with 7,528 failing endpoints, and hold
-69.7 ps at FF. The worst path runs from the metadata interface through two BUFx3 drivers on
long wires in the congested column::

    u_md.beat_space_reg/QN (SDFHx1)                587.0
    place41040/Y (BUFx3)          52.4 fF   56.1   643.1
    _129993_/Y (AO21x1)                    297.1   940.3
    place27256/Y (BUFx3)          49.6 fF  210.0  1501.3
    _156692_/Y (OA21x2)                    246.7  1748.1
    md_cmd_addr[19]_reg/D                         1748.1
    -479.3   slack (VIOLATED)

Detailed routing was started from this database with 1,018 overflow left and setup far from
met, against the rule of starting it only from a clean and nearly closed global route, so that
this first pass reaches GDS and sign-off and shows every class of violation.

5. Detailed route
=================

Detailed routing (run route-1, 14 threads) started at 09:27 from the database of run groute-3.
The router's violation count after each optimization iteration is given in the following
table, from its log.

========= ========== ========= ==========
iteration violations iteration violations
========= ========== ========= ==========
0         87,161     7         200
1         18,329     10        142
2         15,754     13        79
3         861        20        7
4         277        21 to 26  6
========= ========== ========= ==========

Iteration 0 took 27 minutes at 30 GB, iteration 1 26 minutes, and from iteration 20 on each
pass took two minutes or more with four to eight violations left (eight after iteration 53,
whose successor had run for over 30 minutes). The run allows 64 iterations, so it had not
ended when this record was written, and no routed database, extraction, fill, GDS, view or
sign-off run exists yet for this pass.

6. Not run
==========

The ECO stage (`flow/eco.tcl`), the final stage, the hand-off views, the whole sign-off in
both modes, `runs/signoff.csv`, and the project's scan shift simulation, reserved-track check,
clock report and SLVT share on the final database have not run on this pass. `make signoff`
has not been run from a clean checkout. The final stage and the views were run once on the
unrouted tree database of run cts-5 to try the scripts: fill placement, the DEF, the netlist,
the GDS stream and the abstract were written, and the timing view stopped because extraction
found no routed wire.
