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
groute-3  global route, no repair (GR parasitics)        -479.3     -           -69.7      171,990
route-2   detailed route, extracted, SS only             -516.2     -1,116.7    -          171,990
========= ============================================== ========== =========== ========== ========

The route-2 row is the project's own report at SS from the route stage. Sign-off's figures
for each mode and corner are in section 7.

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

The first detailed route (run route-1, 14 threads, 64 iterations allowed) had 7 violations
after iteration 16 and four to eight from iteration 21 to 53, whose stubborn-tile iterations
took up to 20 minutes each; it never ended. The route stage now stops after 20 iterations.
Run route-2 started again from the database of run groute-3 at the same thread count and
repeated route-1's counts iteration for iteration. The router's violation count after each
iteration is given in the following table, from its log.

========= ========== ========= ==========
iteration violations iteration violations
========= ========== ========= ==========
0         87,161     7         200
1         18,329     10        142
2         15,754     13        79
3         861        16        7
4         277        20        7
========= ========== ========= ==========

It took 2 hours 28 minutes (peak 32 GB) and left 2,698,274 um of wire, against 3,169,062 um
estimated by the global route. The seven violations lie within 1 um of the west edge of bank
1's west data macro (x = 248.2 to 249.0 um, y = 176.9 to 183.5 um)::

    violation type: Short            u_xbar.u_bank1.data_low_out[168] / net34007       M6
    violation type: Short            u_xbar.u_bank1.data_low_out[197] / net34023       M6
    violation type: Short            u_xbar.u_bank0.write_data[402] / ...data_low_out[153] M6
    violation type: Metal Spacing    three wires against the macro's obstruction    M2, M4
    violation type: Lef58SpacingEndOfLine  one wire against the macro's obstruction    M4

Extraction at SS gave WNS -516.2 ps and TNS -1,116.7 ns. The worst paths are those of the global
route, now on routed wires. Their long nets run two to three times their pins' bounding box,
as the following table shows (from the DEF and the database).

========== ========= ============ ========================================
net        HPWL (um) routed (um)  routed per layer (um)
========== ========= ============ ========================================
net27174   105.3     257.9        M2 16.6, M3 35.8, M4 51.5, M5 109.6, M6 37.8, M7 6.6
net27255   128.2     277.1        M2 4.7, M3 32.3, M4 39.2, M5 104.3, M6 96.6
net27256   70.6      205.6        M2 9.5, M3 82.6, M4 57.5, M5 55.1, M6 0.9
net41038   134.6     285.4        M2 26.3, M3 104.6, M4 45.6, M5 41.7, M6 67.2
========== ========= ============ ========================================

Each of these nets runs east and west within a micron of one row, yet carries 40 to 110 um of
vertical M3 and M5 wire. The global route's congestion iterations sent them round the crowded
horizontal layers, and the buffers that placement sized for the direct wire (BUFx3 to BUFx6f)
drive them with 200 to 350 ps of wire delay. The setup loss from the tree (WNS -84.9 ps) to
the route comes mostly from these detours, so the congestion of the band, not repair, is
what the next pass must mend first.

6. Final stage
==============

The final stage (`make final`, from the routed database) placed 959,493 filler cells, wrote
the database, DEF, netlist and GDS (381 MB) and the picture below, in about two minutes. The
M7 stubs of the grid, the reserved tracks and the fill are in the GDS; the two SRAM masters
are empty cells taken as their LEF pins.

.. image:: final/layout.png

7. Sign-off
===========

`signoff run signoff/skikda_mee.toml -j 10 --record` ran on the final database, GDS and
netlist (signoff 1.6d). Its lines for the failing checks follow, shortened to the figures.
Setup is judged in `func` at SS, TT and FF, and hold in both modes at each corner.

==================== ========== =========================== ===========================
mode / corner        setup WNS  setup failing (TNS)         hold WNS, failing (THS)
==================== ========== =========================== ===========================
func SS              -516.2 ps  9,676 of 57,184 (-1,153 ns) -72.0 ps, 487 (-6.7 ns)
func TT              -268.7 ps  595 (-21.7 ns)              -67.2 ps, 974 (-14.0 ns)
func FF              -135.6 ps  20 (-0.98 ns)               -65.9 ps, 2,297 (-27.2 ns)
shift SS             met        -                           -396.9 ps, 690 (-48.2 ns)
shift TT             met        -                           -317.5 ps, 1,177 (-48.7 ns)
shift FF             met        -                           -270.8 ps, 2,500 (-58.2 ns)
==================== ========== =========================== ===========================

The worst setup path at SS is the metadata interface path of section 4 (`u_md.beat_space_reg`
to `md_cmd_addr[19]_reg`). The worst hold path in `func` is a scan connection in bank 2 whose
capture leaf is 104 ps later than its launch leaf at FF (`clkbuf_leaf_396_clk_regs` at 265.9 ps,
`clkbuf_leaf_381_clk_regs` at 369.7 ps)::

    u_xbar.u_bank2.compare_tag[6]_reg/QN (SDFHx1)       0.3050
    u_xbar.u_bank2.valid_way0[20]_reg/SI (SDFHx1)       0.3051
    -0.0659   slack (VIOLATED)

In `shift` the worst hold misses go from `hclk` flops to `clk` flops, which in that mode share
the tester clock while the `hclk` tree is about 350 ps shorter (`u_csr.u_request_sync.d[0]_reg`
to `u_csr.u_request_sync.first_stage[0]_reg`, -396.9 ps at SS), and 34 output hold misses on
`ahb_hreadyout` and its neighbours (-226.0 ps at SS).

The other failing checks read::

    electrical  slew/func/SS: 5216 pins over; worst ...block_buffer[0].u_gate.u_icg_split15/SE 2.159 ns (at most 0.32)
                capacitance/func/SS: 15 pins over; worst u_xbar.bank_block[1922]_reg/QN 64.57 fF (at most 46.08)
    drc         rule/V7.M7.EN.1: 100 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                at (267.92, 68.85) ... (the deck ran on 161 of the die's 805 windows)
    lvs         shorts: 3 shorts: u_xbar.u_bank0.write_data[402] to u_xbar.u_bank1.data_low_out[153], ...
    ir          drop/VDD: 3.4307 % (at most 3), 24 mV at u_xbar.u_bank1.u_tag.u_macro (291.832, 214.944)
    gatesim     final/test=csr: fails from seed1, seed2, seed3, ones: BENCH FAIL scheduler at cycle
                16804: response id 238 with no request outstanding
    rtl         outputs: 28 of 505 outputs differ from the RTL: md_wd_strb[1], ...
                registers: 4316 of 26962 registers' next states differ from the RTL
                macros: 20 of 2866 macro inputs differ from the RTL: ...u_tag.u_macro/addr_in[0], ...
    structure   latch: scan_lockup_6, scan_lockup_7 not listed; unread_input: ahb_haddr[0],
                ahb_haddr[1], ahb_htrans[0] not listed
    crossings   unlisted/func: 2407 crossings with no [[crossing]] entry; unlisted/shift: 3777

Reading of each:

- Slew: the worst pins are clock-gate test enables (`SE`) on a scan-enable net that one BUFx24
  (`wire43819`) drives to 90 pins, 48 of them clock gates, with 2.16 ns of slew at its far
  end. Capacitance: 15 flop outputs in the crossbar drive up to 65 fF after routing.
- DRC: the grid cuts each M7 strap back to a stub exactly under its M8 strap, so the outermost
  M7-to-M8 vias of each stub have no M7 beyond them. The stubs need about 20 nm more at each end.
- LVS: the three shorts are the router's three M6 shorts of section 5.
- IR drop: the static VDD drop reaches 3.43% at bank 1's tag macro in the north-east corner.
- gatesim: the bench's csr run toggles `scan_en` for 40 cycles in test mode. In the netlist the
  flops then shift their chains, so the valid outputs of the scheduler, metadata and pad ports
  carry chain data, and the bench sees responses and writes that the interface specification
  (section 9) rules out in test mode. The RTL has no chains, so it passes there.
- rtl: the final netlist matches the synthesized one (`equiv` has no miss), so these are
  differences between synthesis and the RTL from the check's random start states. 203 RTL
  registers have no partner in the netlist (for example the top bits of `lock_index`), which
  suggests registers that synthesis removed as constant after reset; this is not yet settled.
- structure and crossings: the configuration listed no lockup latch, unread input or crossing;
  section 9 gives the entries written after this run.

The clock check reads::

    clocks  port_skew/func/SS/clk: 0.070461 ns (at most 0.04545), u_xbar.u_bank3.compare_tag[18]_reg/CLK
            at 0.5368, mean 0.4663; 20 of 3493 port registers over (TT 62.6 ps, FF 57.4 ps)
            slew/func/TT: 137.35 ps (at most 60), u_front.u_macbuf.slot_mac[19][52]_reg/CLK; 258 of 26872 pins over

Passed: lock, size, design, bench (16 runs), coverage, mutants, equiv, placement, grid, power,
parasitics, corners, macros and antenna (the kit has no antenna rules), with their stale
pending rows the only failing items, and sdc, constrained and exceptions. The run's routing,
levels, goals, faults and record checks had not reported after 2 hours 57 minutes, when this
record was written (the routing check was reading its tiles), so the run has no verdict line
here and `runs/signoff.csv` is not written.

8. Configuration entries after the run
======================================

The configuration then got `[[allow]]` entries for the two lockup latches and the three AHB
inputs that the register block does not read (only 32-bit transfers are served, and
`ahb_htrans[1]` alone tells a transfer from IDLE and BUSY), and `[[crossing]]` entries for the
register handshake, the two flags into the fabric side, both resets, the held register data in
each direction and the shift mode, where both clock ports carry the one tester clock. A run of
`--only structure,crossings` on the same netlist then read::

    FAIL  structure    7 of 8 items passed
            fail pending/*: nothing fails under the pending row skikda_mee:structure: remove the row
    OPEN  crossings    10 of 11 items passed
            fail reset/rst_n: rst_n to u_core_reset.release_stage_reg: stage 1 of 2
            (u_core_reset.release_stage_reg) must feed one flip-flop of its own clock and nothing
            else, and feeds g_lane[0].u_lane.rst_n_reg, u_csr.rst_n_reg, u_front.rst_n_reg and 6 more

The core synchronizer follows specification 8.3 (one release flop, one output flop a unit), and
the check is right that its release flop feeds several second stages, which a metastable
release could reach in different cycles. It stays open, with an RTL change (a second release
stage ahead of the copies) for the next RTL round.

9. The project's own checks
===========================

On the final database and netlist of run route-2:

- Scan shift simulation (`make check-scan`, Verilator, three builds in parallel, about 40
  minutes): 16 chains of 1,678 or 1,679 flops flushed, 64 or 65 pattern bits matched each; the
  225 key flops read 0 after five cycles of `test_mode`; the copy with a broken chain 0 failed
  (34 of 65 pattern bits wrong) and the copy that holds the key in test mode failed (225 flops
  not cleared).
- Reserved M7 tracks (`make check-reserved`): 27,053 M7 shapes of 173,910 routed nets, supply,
  pins and fill against 1,772 reserved tracks, `RESERVED M7 PASS`; the copy with one wire on a
  reserved track at x = 170.128 um was rejected.
- SLVT share (`make check-vt`): 1,781 of 171,990 cells, 1.04%, `VT SHARE PASS`.
- Clock report (`make check-clocks`, one session per stage, mode and corner): all eight
  `CLOCKS PASS`. On the final database (extracted) `clk` has 26,780 sinks, insertion 431.0 to
  583.1 ps at SS (skew 152.1 ps, OCV skew 203.8 ps) and 268.2 to 381.2 ps at FF (skew 113.1
  ps); `hclk` 136.2 to 144.3 ps at SS and 81.3 to 88.8 ps at FF. The SDC sets no clock-path
  transition limit, so slew is listed and not judged.
- Four-state reset check (`make check-fourstate`): every control output known after both
  resets, `FOURSTATE PASS`.
- Views (`make views`): abstract LEF, pin list, netlist, both SDC modes, and a Liberty view and
  SPEF for SS, TT and FF, each corner in a session of its own.

10. Trials for the next pass
============================

A placement with the global placer's routability mode (same inputs as place-5, four threads)
reached a placed WNS of -112.8 ps and TNS of -16.1 ns (place-5: -115.6 ps, -4.31 ns), with
3.74% of artificial cell inflation and the note that it could not reach its congestion
target. Its ten-iteration global route left 449 overflow (M4 228, M6 129, M2 74) against 565
on place-5's database, with 4,447,248 of demand against 4,403,907. That mends a fifth of the
overflow, not the column.

The repair part of the ECO stage was tried on the routed database (`flow/eco.tcl` up to its
hold repair, eight threads, route-2's SPEF at SS and FF, new wires estimated), without
legalization or routing. Before it the session read WNS -516.2 ps, TNS -1,125.6 ns and hold
-76.4 ps. repair_design took 55 s (860 buffers on 1,270 nets); setup repair of the worst
tenth (889 of 8,896 endpoints) took 17 minutes and ended at::

    final |  0 | 3679 |  4 | 172 | 649 | +0.1% | -140.052 | -29480.0 | -200201.7 | 4689

and hold repair then inserted 2,306 buffers in about two minutes, leaving -23.2 ps
(`RSZ-0064`). The session's last figures were WNS -140.1 ps, TNS -200.4 ns and hold -23.2 ps,
before legalization moves and reroutes any of it, so the ECO stage is worth its routing run.

11. Not run
===========

The ECO stage (`flow/eco.tcl`) has not run in full on the routed database (section 10 gives
its repair part alone), so sign-off judged the database as routed. `make signoff` has not been run from a clean checkout. The flat block has
no hierarchy of its own, so flat timing across a hierarchy does not apply.
