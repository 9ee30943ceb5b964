==============================
Fifth full pass
==============================

The fifth pass takes the fourth pass's synthesized netlist (`synth-10`, RTL of commit aebd153)
and floorplan with one change, the root store's high data macro turned so that its pins face
east, and takes it through placement, the clock tree and global routing. Setup is timed at SS
and hold at FF, with 5% derates and 27 ps of setup uncertainty. It has not been detail-routed:
see section 5.

============ ============================================ ========== =========== ========== ========
run          stage                                        WNS (ps)   TNS (ns)    hold (ps)  overflow
============ ============================================ ========== =========== ========== ========
place-9      placement, routability-driven, ideal clocks  -16.2      -0.38       +13.4      -
cts-11       clock tree, gate taps, hclk chain, repair    -82.1      -16.52      +1.9       -
groute-10    global route, global-route parasitics        -423.8     -443.4      -45.3      234
groute-10    after setup repair on those parasitics       -229.9     -206.7      -45.3      -
groute-10    slow nets and incremental route after it     -269.4     -203.0      -45.3      234
groute-10b   as groute-10, setup repair of 300 iterations -231.1     -179.3      -45.3      234
groute-10b   slow nets and incremental route after it     -277.6     -181.5      -45.3      234
============ ============================================ ========== =========== ========== ========

Placement ran with 4 threads, the tree and global route with 8.

1. The root store's high macro
==============================

In the first four passes each data pair faced its pins into the channel between its two macros,
the root store's pair too. The root store has no tag macro, so its channel took both macros'
1,040 signal pins, and the global route's worst bins lay at and below that channel's mouth:
the fourth pass's congestion report (`groute-9`) gives, per 20 um bin, 127 to 175 overflow at
x = 180 to 200 um, y = 120 to 180 um, below the high macro, and 111 at its east edge, where the
detailed router left its last violations in `route-4` and `route-5u`. A count on `place-8`'s
database found 286 of the high macro's 520 signal nets reaching a cell east of the macro, whose
pins stood on its west edge, so those wires crossed the macro on M5 and M6.

The floorplan now mirrors the root store's high macro too (MY, commit 2153cab), so that its
pins face the 35.87 um gap towards bank 1, and the root store's channel carries only the low
macro's pins. Judged at placement, by a global route of the placed database with the flow's
layers, track budgets and 12 congestion iterations and no tree or repair
(`scripts/groute_probe.tcl`, 4 threads, about 17 minutes each)::

    run               placed database            overflow  M2  M3  M4   M5  M6   wire (um)
    gr-probe-base     place-8 (fourth pass)      245       39   2  122   8  74   2,980,007
    gr-probe-rootmy   place-9 (root high, MY)     51       11   5   22   1  12   2,906,639

The placement of the new floorplan (`place-9`) reads -16.2 ps on placement estimates against
-31.5 ps in `place-8`, with the same 55% utilization.

2. Clock tree
=============

The tree stage split 120 clock gates into 609 and built the trees. It moved 64 clock gates to
tree nets nearer their registers' mean arrival (the fourth pass moved 14)::

    cts: 64 clock gates moved, 543 kept; gated registers' mean offset 11.0 -> 8.0 ps (tap estimate)
    cts: register mean arrival after the gate taps 453.2 ps
    clock: hclk mean register arrival 128.6 -> 460.4 ps (clk 454.4 ps) with 13 BUFx4_ASAP7_75t_L

Setup repair took 132 of 1,320 failing endpoints, and hold repair then added 7,309 buffers
(`cts-10`: 7,386). The stage ends at -82.1 ps (TNS -16.5 ns), against -141.2 ps (-8.27 ns) in
`cts-10`.

3. Global route
===============

The global route of `cts-11` (`groute-10`) leaves 234 overflow, against 781 in `groute-9`::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1108770        655493           59.12%             2 /  0 / 59
    M3             1949774       1109815           56.92%             1 /  2 /  6
    M4             1628164       1007245           61.86%             3 /  0 / 117
    M5             1971140        830357           42.13%             0 /  1 /  4
    M6             1625005        847031           52.12%             2 /  0 / 47
    M7              896332         97079           10.83%             0 /  1 /  1
    Total          9179185       4547020           49.54%             8 /  4 / 234
    [INFO GRT-0018] Total wirelength: 3074586 um

Per 20 um bin, the overflow left is at most 29, in the band below the root store (x = 180 to
220 um, y = 120 to 180 um) and in the column between bank 1's and bank 3's channels (x = 240 to
280 um); nothing is left over the root store's macros (y above 175 um), where `groute-9` had
111 in one bin.

Timing on global-route parasitics is -423.8 ps (TNS -443.4 ns), against -639.0 ps in
`groute-9`. Setup repair on those parasitics (583 of 5,832 endpoints; 870 cells resized, 48
buffers) took it to -229.9 ps; its worst slack stood between -230 and -236 ps from the 100th
to the last of about 1,700 iterations (about 70 minutes), as it stood at -228.7 ps in
`groute-9` until the last iterations. The slow nets (446 nets opened, 413 buffers) and the
incremental route then leave -269.4 ps (TNS -203.0 ns), hold -45.3 ps at FF, and 1,070 pins
over the slew limit (worst 946 ps; `groute-9`: 1,271). So the floorplan change cleared most of
the overflow but left setup where `groute-9` had it (-260.6 ps, TNS -189.7 ns).

The worst path again runs from the metadata port's `cmd_space` register to its command output
registers, through two long wires (the OR3 and OA211 inputs, 231 and 211 ps) and the 46-bit
selection of the accepted command::

     3   43.0   22.5   62.2  699.9 v rebuffer54203/Y (BUFx24_ASAP7_75t_SL)
     1    1.4   31.8  231.4  931.4 v _129784_/Y (OR3x1_ASAP7_75t_SL)
     5   33.9   32.4  152.2 1242.7 v place30368/Y (BUFx16f_ASAP7_75t_SL)
     7    7.4   53.5  211.0 1453.7 v _156721_/Y (OA211x2_ASAP7_75t_SL)
                            -269.4   slack (VIOLATED)

On these parasitics its launch register is clocked at 525.5 ps through the register tree, and
the output registers, behind the clock gate `_243259__split1` on the upper tree, at 402.0 ps,
so 123.5 ps of the miss is clock skew, where the tree's own estimates put both near the
453 ps register mean. Whether the skew stands on extracted wires is not yet known: on
`route-5u`'s extracted wires no gate's registers led the register mean by more than 37.2 ps
at FF (fourth pass, section 6).

3.1 Bounded setup repair
------------------------

Since the worst slack stood still for most of the repair in both `groute-9` and `groute-10`,
the stage now stops the setup repair after 300 iterations (commit 6d47fae, which also makes
the slow-net procedure one file for this stage and the ECO round). Run `groute-10b` is that
stage on the same `cts-11` database (8 threads, in a build folder of its own): the same global
route (234 overflow), then repair from -423.8 ps to -231.1 ps (TNS -179.3 ns; 1,288 cells
resized, 1,064 of them to another threshold flavour, 127 buffers), where the unbounded repair
reached -229.9 ps and -206.7 ns. Its last phase, which swaps thresholds on the critical paths,
still runs after the bound. The slow nets (429 opened, 391 buffers) and the incremental route
leave -277.6 ps, TNS -181.5 ns, hold -45.3 ps and 1,020 slew pins. The repair, slow nets and
incremental route took 22 minutes from the unrepaired database, against 74 minutes in
`groute-10`. So the bound gives up 8.2 ps of worst slack for 21.5 ns of total slack and
52 minutes; the worst path is the same metadata command path.

4. Files
========

The layout picture of `groute-10`'s database (`fifth/groute-10.png`, the stage's own picture,
supply nets hidden):

.. image:: fifth/groute-10.png

5. Detailed route
=================

The first detailed route of `groute-10` (`route-6a`, 8 threads) was stopped in its first
iteration, because the whole sign-off run of the fourth pass's final database
(`runs/fourth-pass.rst`, section 7) held about 26 GB in its routing check at the same time, and
the router needs about 31 GB on this design. Once that run had ended, `route-6` routed
`groute-10` (12 threads, from a checkout of commit 4af649a, whose global route stage made it):
the router's violations fell from 76,688 after the first iteration to 524 after the fourth and
2 after the last, in 1 h 26 min (peak 31.4 GB), against 15 in `route-5u`. Both are shorts on M6
at the east edge of the root store's high macro, now its pin edge (x = 211.6 to 212.6 um,
y = 179.4 to 179.6 um), between two of its read outputs and two buffer nets::

    violation type: Short
        srcs: net:u_xbar.u_root.data_high_out\[101\] net:net55095
        bbox = (212.3410, 179.5840) - (212.6270, 179.6160) on Layer M6

On extracted wires at SS, setup is -318.0 ps (TNS -292.0 ns) and hold -36.8 ps, against
-269.4 ps on the same global routes' parasitics after repair; the worst path starts at the
sequencer's `current_index[0]` register. No ECO round, fill, GDS, own check or sign-off has run
on `route-6`; its database stays in its build folder. The build folder of the current flow
(commit 6d47fae) holds `groute-10b`, whose detailed route has not run.

6. Detailed route of the bounded repair
=======================================

`route-7` routed `groute-10b` with the route stage of the current flow (`THREADS=12 make
route`, commit c6c719a, whose route stage is that of commit 6d47fae). The router's violations
went from 77,415 after the first iteration to 465 after the fourth, 33 after the ninth to the
eleventh, and none after the twelfth, in 1 h 19 min (peak 31.2 GB). `check_antennas` finds no
violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

On extracted wires at SS (the stage's own report), setup is -334.2 ps (TNS -281.1 ns) and hold
-38.0 ps, against -277.6 ps on the same global routes' parasitics after repair. The worst paths
are those of `route-6`: the sequencer's `current_index[0]` register to its `local_update`
registers (-334.2 ps), and the metadata port's `cmd_space` register to the command output
registers (-324.2 ps). On `route-6`'s extracted wires (a timing session on its database, 2
threads) the second path's launch register is clocked at 539.7 ps and its capture register, behind
a clock gate on the upper tree, at 409.6 ps: 130 ps of skew against it, with two wires of
235.9 and 233.7 ps on the path. The first path carries wires of 259.6 and 194.0 ps. Those are
the slow nets and setup paths that the ECO round repairs on extracted wires.

7. Final database of route-7 and its LVS
========================================

As a fallback beside the ECO round, the final stage ran on `route-7` itself (`FINAL_FROM=route
make final`, in a copy of the build folder; run `final-r7`): 955,774 filler cells and a GDS of
368 MB, with the two SRAM views empty as the kit has no layout for them. Sign-off's `lvs` on it
(`signoff run --only lvs`, `signoff-route-7-lvs`, 351 s) finds nothing left of the four shorts of
`route-5u`; the one failing item was the stale pending row, which has been removed::

    FAIL  lvs          7 of 8 items passed, 351 s
            fail pending/*: nothing fails under the pending row skikda_mee:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The stage's own picture of `final-r7` (supply nets hidden):

.. image:: fifth/route-7.png

8. ECO round on route-7
=======================

The ECO round (`THREADS=12 make eco`, flow of commit a21bdaf; run `eco-7`) repaired `route-7`
on its extracted wires in 25 minutes:

============================== =========== ============ ==========
step                           setup (ps)  TNS (ns)     hold (ps)
============================== =========== ============ ==========
before (extracted, SS and FF)  -334.2      -316.0       -47.8
slow nets (533 opened)         -326.9      -289.5       -47.8
repair_design, repair_timing   -65.4       -5.6         -47.8
func hold (2,635 buffers)      -65.4       -5.6         +2.0
shift hold (101 buffers)       +764.7      0.0          +2.0
============================== =========== ============ ==========

The last row is read in `shift` mode (from -29.0 ps of hold). The slow nets took 310 buffers in 268 long nets; `repair_design` 299 buffers in 430 nets;
`repair_timing` 236 buffers, 1,612 resized cells (1,351 of them to another threshold flavour),
62 pin swaps, 7 clones and 38 removed buffers. Changed nets are on placement estimates at this
point.

Its routing stopped after the router's fourth iteration (58,308 violations after the first,
258 after the fourth) with `[ERROR DRT-0206] checkConnectivity error.`: 29 nets that kept their
wires left one pin unreached each, for example::

    Error: _040342_ 1 pin not visited #guides = 18
    INSTTERM: (INST/CELL/TERM/NET) _177898_ OR4x1_ASAP7_75t_L Y _040342_

The routing session rerouted the nets of every cell whose location or master had changed, but
a pin swap or a removed buffer leaves a cell in place with another net on a pin. Since commit
3a601cc each cell's place also holds the nets on its pins, and the nets of changed pins and of
removed cells are routed again. On `eco-7`'s repaired database that rule takes 10,457 nets
(10,383 before) and covers all 29 nets that the router named; the old rule covered none. The
routing was then run again from the kept repaired database (`make eco_resume`, run `eco-7b`),
with the cell places of `route-7` written by the new rule (the repair itself does not read them).

The first attempt of `eco-7b` stopped in the router's third iteration with DRT-1231 (pin
`u_xbar.root_block[342]_reg/SE` without an access point); the make rule's second attempt
routed that pin's net again too (10,458 nets, 6,870 wires destroyed). Its violations went
58,650, 4,286, 2,381, 182, 120, 105, 93, 92, 92, 68, 68, 45 and 45 after the first thirteen
iterations, about 2.5 minutes an iteration after the fourth (peak about 34 GB). It was stopped
there, without a database, because the session's time ran out: the ECO round's routing has
not yet ended in any pass. The build folder keeps `eco-7`'s repaired database; the ECO stage's
inputs changed (commit 3a601cc), so the next `make eco` repeats the repair and its routing.

9. Sign-off timing of route-7's final database
==============================================

`signoff run --only slack,clocks,electrical,parasitics` on `final-r7` (`signoff-route-7-timing`,
6,685 s, 6 jobs; excerpt with the pending rows' text cut in `fifth/signoff-route-7-timing.txt`)::

    OPEN  electrical   1 of 13 items passed, 2696 s
            fail slew/func/SS: 3061 pins over; worst _158772_/B1 0.7922 ns (at most 0.32)
    OPEN  slack        32 of 42 items passed, 2710 s
            fail setup/func/SS: -0.33422 ns (at least 0), u_wb.current_index[0]_reg/QN to u_wb.local_update[2]_reg/D; 5200 of 57543 endpoints miss, by 280.4 ns in all
            fail output_setup/func/SS: -0.034546 ns (at least 0), u_md.test_clear_reg/QN to md_wd_valid; 3 of 521 endpoints miss
            fail hold/func/FF: -0.04783 ns (at least 0), u_xbar.root_block[27]_reg/QN to u_front.xb_rsp_block[27]_reg/D; 1680 of 57539 endpoints miss
    OPEN  clocks       13 of 16 items passed, 6685 s
            fail port_skew/func/SS/clk: 0.049435 ns (at most 0.04545), mdc_rd_data[304]_reg/CLK at 0.5126, mean 0.4632; 62 of 3524 port registers over
            fail slew/func/TT: 70.662 ps (at most 60), u_wb.chain_counter[0]_reg/CLK; 11 of 27064 pins over

Against `route-5u` (fourth pass, whole run) setup at SS improves from -601.4 to -334.2 ps and
from 6,726 to 5,200 failing endpoints, output setup from -217.8 to -34.5 ps, slew pins from
4,576 to 3,061 and the worst slew from 1.549 to 0.792 ns; hold is about the same (-47.8 against
-46.3 ps at FF), since neither database had hold repair after routing. The ECO round (section
8) is meant to take these; its routed result has not been judged.

10. Second ECO round on route-7 (eco-8)
=======================================

Two changes to the ECO round (commit 9516728) came from sign-off's reading of `final-r7`
(section 9). Its clock-slew misses sat on register clock pins behind BUFx8 leaves (up to 98 ps
at SS in a scratch session on `route-7`'s extracted wires), and the port registers over the
port-skew limit sat on seven BUFx8 leaves of 20 registers each. The functional round now gives
a clock-tree buffer the next size (BUFx4, BUFx8, BUFx12, BUFx16f) where a pin it drives is over
68 ps at SS, or where a register it clocks is more than 38 ps past clk's mean register arrival.
And legalization no longer locks resized cells: it had locked every cell that was placed
before the round, so that a wider master could stay over its neighbours; it now locks only
cells that kept their master, and `check_placement` follows it.

`THREADS=12 make eco` (run `eco-8`) repaired `route-7` in 23 minutes::

    eco: clock-tree buffers: mean clk register arrival 495.4 ps; worst pin slew 155.6 ps (15 buffers over 68); latest register +78.1 ps over the mean (48 buffers over 38); 37 given the next size
    eco: clock-tree buffers: mean clk register arrival 495.3 ps; worst pin slew 157.7 ps (13 buffers over 68); latest register +74.9 ps over the mean (49 buffers over 38); 36 given the next size
    eco: clock-tree buffers: mean clk register arrival 495.3 ps; worst pin slew 164.9 ps (11 buffers over 68); latest register +68.6 ps over the mean (49 buffers over 38); 7 given the next size

The flow reads arrivals with the SDC's late derate, so its mean (495.4 ps) stands above
sign-off's (463.2 ps). The rule took 80 clock-tree buffers one size up and the latest register
from 78.1 to 68.6 ps past the mean, but left the count of late leaves as it was: those leaves
are late through their parents, not their own drive. The worst pin slew that the rule reads
rose from 155.6 to 164.9 ps, and 11 buffers stayed over 68 ps, 4 of them already BUFx16f; the
procedure prints counts only, so which pins these are, and whether sign-off's register-pin slew
counts them, is not known from this run.

============================== =========== ============ ==========
step                           setup (ps)  TNS (ns)     hold (ps)
============================== =========== ============ ==========
before (extracted, SS and FF)  -334.2      -316.0       -47.8
slow nets (533 opened)         -326.8      -281.0       -49.1
repair_design, repair_timing   -55.9       -3.4         -49.1
func hold (2,571 buffers)      -55.9       -3.4         +2.0
shift hold (111 buffers)       +764.7      0.0          +2.0
============================== =========== ============ ==========

The last row is read in `shift` mode (from -36.9 ps of hold). `repair_timing` added 232
buffers, resized 1,484 cells (1,231 to another threshold flavour), swapped pins on 61, cloned 7
and removed 33 buffers. Legalization moved 4,790 cells (3,588 in `eco-7`, where resized cells
stayed locked), by 17.5 um at most, and `check_placement` passed. Changed nets are on
placement estimates at this point.

Its routing touched 10,021 nets and destroyed 6,491 wires; the incremental global route took
a minute. The first attempt stopped in the router's third iteration with DRT-1231 on
`u_xbar.root_block[342]_reg/SE`, the pin that stopped `eco-7b`'s first attempt; the second on
another scan pin, `g_lane[0].u_lane.in_word[55]_reg/SI`. The third attempt, with both nets
routed again, went::

    violations after iterations 0 to 8: 60749 4018 2401 184 117 105 97 93 93
    [INFO DRT-0267] cpu time = 00:23:03, elapsed time = 00:23:01, memory = 31785.93 (MB), peak = 34617.97 (MB)
    [INFO DRT-0267] cpu time = 00:22:04, elapsed time = 00:22:02, memory = 31785.93 (MB), peak = 34617.97 (MB)

    Viol/Layer          M3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      1      0      6      0      0      0
    EOL                  0      2      0      1      0      3      0      0
    Metal Spacing        1      1      0      1      0      5      0      0
    Short                0      5      0      6      0     29      1      1
    eolKeepOut           0     12      0      6      0     12      0      0

The two `DRT-0267` lines are its seventh and eighth iterations ("guides tiles"): each ran 23
and 22 minutes on one thread (CPU time equal to elapsed) and left 93 violations as they were,
where `eco-7b`'s took about 2.5 minutes. Which tile held them is not known: the router wrote no
marker file before its end. The round was stopped in its ninth iteration, at 2 h 36 min of
routing, because the iterations left (to the twentieth) at that pace would not have ended with
time for fill, GDS and a sign-off run in the session. The ECO round's routing has therefore
still not ended in any pass. What differs from `eco-7b` is the 80 resized clock-tree buffers
(clock nets carry the tree's non-default double spacing), the resized cells now moved in
legalization (4,790 cells moved against 3,588), and 437 fewer touched nets; which of them slows those iterations has not been
found. Since commit 01b57f0 the routing session writes the router's markers after every
iteration, and the make rule allows five attempts for pins without access.

To find where those violations lie, the routing part alone was run again on `eco-8`'s kept
repaired database with the flow of commit 01b57f0 (`make eco_resume`, run `eco-8b`), with the
two scan pins of `eco-8` already in its list of pins without access. It routed without
DRT-1231 and repeated `eco-8`'s third attempt exactly (10,023 nets; violations 60749 4018 2401
184 117 105 97 93 after iterations 0 to 7; the seventh took 18 min 36 s on one thread), and it
was stopped in its eighth iteration. The markers after the seventh iteration
(`fifth/eco-8b-markers.txt`) put 92 of the 93 in one box of about 3 x 10 um, x = 210.3 to
212.7 um and y = 175.5 to 184.8 um: the east pin edge of the root store's high macro
(x = 212.53 um), where `route-4`, `route-5u` and `route-6` left theirs, and where `route-7`'s
whole routing ended clean. The one other is a metal spacing to VDD on M3 at (258.66, 123.37)
um. The markers name 64 nets, among them the macro's `u_xbar.u_root.data_high_out` outputs and 7
nets that the round's buffers created. So the round's changes at that macro edge, on nets whose
old wires around them stay fixed, are what the incremental routing cannot clear, and the
slow iterations are most likely that tile's worker; which changed cells those are has not been
listed.

A second probe (`eco-8c`, `ECO_REROUTE_BOX="205 170 216 190" make eco_resume`, flow of commit
6f6c4e1) also routed again every net with a pin in a box around that macro edge (459 more
nets, 10,482 in all, 6,952 wires destroyed). It ran all twenty iterations (violations 61904
4500 2635 256 146 127 126 126 122 85 47 47 19 19 17 17 17 17 17 10 10, about 1 h 15 min) and
wrote a database with 10 violations left, all at the same edge (x = 211.6 to 212.5 um,
y = 177.5 to 183.2 um: shorts and metal spacings, 8 on M6 and 2 on M4), and no antenna
violation. On its extracted wires the stage report reads::

    worst slack max -179.9
    tns max -48402.1
    worst slack min -21.0

that is setup -179.9 ps at SS (TNS -48.4 ns) against -334.2 ps before the round and -55.9 ps on
placement estimates, and hold -21.0 ps. The routed changes cost 124 ps against their
estimates; the paths that lost it have not been read. No fill, GDS or sign-off has run on this
database, and its stamp does not match the ECO stage's inputs (the probe ran the routing
alone), so `make eco` repeats the round.

11. Whole reroute after the ECO repair (eco-9)
==============================================

Since `route-7`'s whole routing of nearly the same placement had ended clean while the
routing of the changed nets alone had not, the ECO round's routing was made to route the
whole block again from a new global route (commit ec58d94, `ECO_REROUTE_ALL=1`). The repair
got a content stamp of its own in the same commit, so that a change to the routing alone
reuses the repaired database; its inputs hash as those of `eco-8`'s repair did (the route
database, `setup.tcl`, `clock.tcl`, `slow_nets.tcl`, `eco_places.tcl`, `eco.tcl` and both SDC
files), so `eco-8`'s repaired database was kept.

`THREADS=12 make eco` (run `eco-9`, flow of commit f767b3d) destroyed 174,299 wires of
177,842 nets. The global route with the global route stage's twelve extra iterations took 26
minutes and left 359 overflow (234 in `groute-10`). The detailed route took 1 h 29 min (peak
36.3 GB, against 31.2 in `route-7`)::

    violations after iterations 0 to 20: 77907 13918 11404 563 186 127 113 101 101 55 55 42 42 27 27 27 21 21 21 14 14

    Viol/Layer          M2     M3     M4     V5     M6
    CutSpcTbl            0      0      0      1      0
    Metal Spacing        1      1      1      0      6
    Short                0      0      1      0      3

All 14 lie at the root store's high macro's east pin edge again (x = 210.8 to 212.5 um, y =
179.7 to 185.9 um), where `route-7` had ended clean after 12 iterations; no antenna
violation. On its extracted wires the stage report reads::

    worst slack max -324.5
    tns max -432629.5
    worst slack min -56.2

so the whole reroute undid the repair: -324.5 ps (TNS -432.6 ns) against -55.9 ps on the
repair's placement estimates, -179.9 ps for the changed nets alone (`eco-8c`) and -334.2 ps
before the round; hold -56.2 ps; 1,624 slew pins over their limit at SS in the stage's own
report (worst 885 ps at `_180226_/A1`). The worst path runs from `u_walk.xb_req_op[0]_reg`
to `u_front.u_lanes.stage[13][22]_reg`; two of its stages carry 298.3 ps (`place30760`, a
BUFx5 with fanout 33 fed over a long wire by `_141630_`) and 161.1 ps (`place29649` to
`_145160_`), that is nets whose new routes are long, where the repair had buffered their old
ones. Routing every net again throws away the routes that the repair was made on, so the
round's default went back to routing the changed nets alone, with the box of `eco-8c` and the
two scan pins that had each stopped an attempt with DRT-1231 routed again from the start
(commit 019fdde).

12. The last repair round and the changed-net routing (eco-10)
==============================================================

The last round (`make eco_last`, commit f767b3d) was probed in a scratch folder on `eco-9`'s
routed database with 3 threads, its repair session alone (run `eco-last-probe-9`): 488 slow
nets opened on extracted wires (354 buffers), `repair_design` 106 buffers and 19 resized
(-198.6 ps), the sizing-only setup repair 1,131 resized (938 to another flavour) and 270 pin
swaps, to -77.1 ps (TNS -15.5 ns) on placement estimates of the changed nets; hold repair
1,750 buffers to +2.0 ps; 181,877 unchanged cells locked and a largest move of 21 um in
legalization. It was not routed.

`THREADS=12 make eco` with the flow of commit 019fdde (run `eco-10`) routed the changed nets
of `eco-8`'s kept repaired database again with the box and the two listed pins. Its touched
set equalled `eco-8c`'s (459 box nets, 10,482 nets, 6,952 wires destroyed), and its router
repeated `eco-8c`'s counts for the ten iterations that were read (61904 4500 2635 256 146 127
126 126 122 85). The machine that held the run and its databases was replaced before its end
was read, so no result of `eco-10`, nor of the `eco_last` round that was to follow it, exists.
The sixth pass (`runs/sixth-pass.rst`) starts again from synthesis for an RTL change, so these
databases are not rebuilt.
