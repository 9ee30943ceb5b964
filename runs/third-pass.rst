==============================
Third full pass
==============================

The third pass takes the RTL of commit aebd153, the synthesis script of commit c7cfea7 and the
flow of commits a6350cb, 815606e and ef12af2 from synthesis, inside the outline frozen with the
first pass. Setup is timed at SS and hold at FF, with 5% derates and 27 ps of setup uncertainty.
It has been globally routed (run groute-8) and detail-routed (run route-4). The stages so far
are given in the following table.

============ ============================================ ========== =========== ========== ========
run          stage                                        WNS (ps)   TNS (ns)    hold (ps)  overflow
============ ============================================ ========== =========== ========== ========
synth-9      synthesis, 140,653 cells                     -          -           -          -
place-7      placement, routability-driven, ideal clocks  -64.9      -0.28       +12.6      -
cts-8        clock tree, hclk chain, setup then hold      -79.8      -11.43      +1.3       -
cts-9        cts-8 with the enable buffered after split   -83.9      -11.91      +1.1       -
groute-6a    global route, global-route parasitics        -488.0     -461.8      -56.9      864
groute-6a    after setup repair on those parasitics       -276.7     -312.2      -          -
groute-8     global route of cts-9, repair, incremental   -258.5     -360.2      -101.7     805
route-4      detailed route of groute-8, extracted (SS)   -317.3     -827.9      -122.2 SS  -
============ ============================================ ========== =========== ========== ========

The groute-6a repair row is the resizer's own last line. The stage's database was not written
(section 4). Runs groute-6 and groute-7 repeated the stage with the flow of commit 815606e and
were stopped before they ended. Run groute-8 is the whole stage on cts-9 (section 4.1).

1. Changes against the second pass
==================================

The RTL takes two changes. Commit e73d863 makes an initialization hold the root store (bench
`test=walks`), and commit aebd153 makes a lane step read zero at read pointer 0 instead of the
staging word 0 that nothing writes (sign-off `rtl` on the second pass, 128 `in_word`
registers). Bench, coverage and both mutant draws pass on the RTL of aebd153 (27 of 30 and 19
of 20, with the same survivors as before). Synthesis gives 140,653 cells, 963 fewer than the
RTL of e73d863.

The flow takes three changes, each from a report of the second pass.

- The scan swap leaves the test-mode synchronizer's output copies off the chains. Synthesis
  names each copy after the unit net that it drives (`u_md.test_clear_reg`,
  `u_front.test_clear_reg`, `u_csr.u_clear_sync.d[0]_reg` and five more), so the name pattern
  `u_test.*` had missed all eight, against specification 8.4. On chains they took chain data
  while shifting and opened the gated ports, which is what sign-off's gate-level csr run saw
  on both earlier passes. The floorplan now finds the copies from the synchronizer's first
  stage through at most one gate and reports them::

      scan: 8 test-clear copies left unscanned: g_lane\[0\].u_lane.test_clear_reg, test_clear\[6\]_reg, u_csr.u_clear_sync.d\[0\]_reg, u_front.test_clear_reg, u_md.test_clear_reg, u_walk.test_clear_reg, u_wb.test_clear_reg, u_xbar.test_clear_reg
      scan: 27038 flops swapped, 11 left unscanned, 92 clock gates joined to g_lane\[0\].u_lane.scan_enable

- The `hclk` delay chain is built with the trees, ahead of repair, instead of in the ECO stage
  that the second pass never completed. Twelve BUFx4 took the mean `hclk` register arrival at
  SS from 126.5 ps to 433.0 ps, against 435.8 ps for `clk`.
- The global route stage repairs setup on global-route parasitics and routes the changes
  incrementally, keeping the unrepaired database beside its own.

2. Scan shift with the ports held
=================================

The project's scan shift simulation now also checks, on every shift edge, the eight outputs
that specification 8.4 holds in test mode (`sch_req_ready` and the `sch_`, `aes_` and `md_`
valids low, and `aes_pad_ready`, `aes_ct_ready` and `md_rd_ready` high), with the list taken
from the RTL top. On the second pass's final netlist it fails on all eight while its chain and
key checks pass::

    SCAN FAIL: md_cmd_valid went 1 at edge 1 of the flush shift
    SCAN FAIL: md_cmd_valid off its test-mode value on 1020 of 3446 shift edges
    SCAN FAIL: md_wd_valid off its test-mode value on 767 of 3446 shift edges
    ports     8 gated outputs on 3446 shift edges, 6923 failures

On a netlist written from the cts-8 database it passes::

    key       225 flops, 0 unknown, 0 not cleared after 5 cycles of test_mode
    ports     8 gated outputs on 3444 shift edges, 0 failures
    SCAN PASS
    broken copy: chain 0 length 1689: 34 of 65 pattern bits wrong
    held-key copy: key       225 flops, 0 unknown, 225 not cleared after 5 cycles of test_mode

Sign-off's `gatesim` has not run on a final netlist of this flow. On the cts-9 netlist it
passes with the bench of commit 786d92d (section 5).

3. Placement and clock tree
===========================

Placement ends at 54.6% of the frozen core with 16 chains of 1,689 or 1,690 flops, and the
floorplan check passes (`make check-placed`). The tree stage split 120 clock gates into 609,
built the trees and the `hclk` chain, and repaired 133 of 1,331 setup endpoints and then hold
with 6,946 buffers, most on scan inputs. Its worst setup path (-79.8 ps) is the timed maximum
delay from the `scan_in[6]` port to an `hclk` register.

The stage's own report shows the split clock gates' test-enable pins at up to 890 ps of slew
against the limit of 320 ps::

    u_walk.walk_slot[0].u_slot.block_buffer[2].u_gate.u_icg_split14/SE  320.00  889.82 -569.82 (VIOLATED)
    u_wb.u_l2_gate.u_icg_split13/SE       320.00  886.39 -566.39 (VIOLATED)

The stage buffered the scan enable before it split the gates, so each new gate joined a leaf
net of the enable's buffer tree, at the centre of its own flops and far from that net's
buffer. The same pins were the worst of the second pass's 4,299 routed slew misses (2.756 ns,
sign-off `electrical`). Since commit ef12af2 the enable is buffered after the split. Run cts-9
repeated the tree stage with it on the place-7 database: its report lists no slew or
capacitance violator, against 160 split-gate pins in cts-8, at -83.9 ps (TNS -11.91 ns) and
hold +1.1 ps with 6,933 hold buffers. The `hclk` chain came out the same (126.8 to 433.3 ps
against 436.8 ps). Run groute-7 takes cts-9 through the global route stage of commit 815606e
in the same build, and run groute-6 takes cts-8 through it.

4. Global route
===============

Run groute-6a routed the cts-8 database with 864 overflow, against 539 in the second pass. The
overflow moved: the east banks' column between x = 240 and 280 um holds 173 of it (385 in
groute-5), and the band under the root store's east macro and that macro itself, between
x = 180 and 220 um and y = 120 and 200 um, now holds 612 (109 in groute-5). The named nets
there belong to the root store (738 mentions in the congestion report) and bank 0's write data
(501), which crosses the north band westward; most nets are unnamed gates and buffers. On
global-route parasitics WNS is -488.0 ps, against -412.1 ps in groute-5.

Setup repair on those parasitics then took the worst tenth of the 6,145 failing endpoints in 45
minutes, resizing 1,667 cells (1,235 of them to a faster threshold), adding 157 buffers and
cloning 31 cells::

    Iter  Removed Resized Inserted Cloned Pin  Area   WNS       StTNS     EnTNS      Viol
       0*       0       0        0      0    0  +0.0% -487.951  -67260.0 -461822.6  6145
     240*       1     159       39     12   34  +0.0% -278.639  -59398.9 -403112.1  6145
    final       2    1667      157     31  116  +0.1% -276.672  -37473.2 -312156.7  5691

Most of the gain came in its first 240 iterations. The incremental global route that follows
was called without `-allow_congestion` and with the default 50 iterations. It printed nothing
for 45 minutes and was stopped, so the repaired database was lost and only the unrepaired one
was kept. The stage now gives the incremental route `-allow_congestion` and 5 iterations
(commit 815606e), and run groute-6 repeats it.

The stage had also asked global routing to give precedence to the worst tenth of the nets by
slack. A trial on the second pass's cts-7 database, without placement parasitics, gave a route
identical to groute-5 (539 overflow, -412.1 ps). A trial on cts-8 with placement parasitics
but without the option gave a route identical to groute-6a (864 overflow, -488.0 ps), so the
option changed nothing here and commit 815606e drops it.

Run groute-6 repeated the stage with that commit on cts-8. Its route is identical to
groute-6a (864 overflow, -488.0 ps). It was stopped for time in setup repair at -276.8 ps,
with its unrepaired database kept. Run groute-7 on cts-9 was stopped at the same moment in
its seventh extra iteration, without a database.

4.1 Run groute-8
----------------

Run groute-8 took cts-9 through the stage of commit 815606e with 4 threads. Global routing
took 47 minutes and left 805 overflow (M4 417, M6 253, M2 116, M5 8, M3 6, M7 5), with the
same hotspot as groute-6a: the 10 um bins with most overflow lie between x = 170 and 220 um and
y = 110 and 190 um, and the named nets there are again the root store's (827 mentions) and bank
0's (449). On global-route parasitics WNS was -480.0 ps. Setup repair took the worst tenth of
8,212 failing endpoints in about 40 minutes::

    Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -479.978 |   -72647.8 |  -668545.5 |   8212
     final |       3 |    2072 |      247 |     53 |   147 |    +0.1% | -204.876 |   -39971.0 |  -353227.0 |   6559

The bounded incremental route then ended in a few minutes (`Global routing finished with
congestion`), and the stage's report on the result reads -258.5 ps, TNS -360.2 ns and hold
-101.7 ps, at 58% utilization. Detailed routing was started on this database although the
overflow is not cleared and timing is far from met: the second pass's router cleared 539
overflow without a violation, and the ECO stage, whose repair sessions took the second pass's
routed database from -573.6 ps to -31.8 ps (run eco-trial-8, changes not routed), is where the
remaining setup is meant to go. The hotspot is left for a later placement.

Most nets named in the hotspot are gates' and buffers' nets, whose flat names tell nothing, so
the 1,153 nets there whose pins spread over more than 60 um east to west were traced on groute-8's unrepaired
database through up to eight cells each way to the first registers with a unit's name. About
540 run from crossbar registers to the front end, and about 310 from the crossbar's 512-bit
write-block register to the four banks and the root store. Flattening names that register
after bank 0's `write_data` port (`u_xbar.u_bank0.write_data[*]_reg`), which is why the
congestion reports name bank 0: it is the one register of the RTL (`mee_xbar`) that feeds every
bank's `bank_write_data` and the root store, each at a corner or the north edge, and placement
put it at (233, 111) um on average. The trace (`congestion-trace-8`) is a scratch script's
reading of that database, not committed.

5. Gate-level csr run on the tree-stage netlist
===============================================

Sign-off's `gatesim` ran on a netlist of the cts-9 database through a scratch configuration
(run gatesim-cts9-probe, not sign-off). final/test=csr still failed from all four starts::

    BENCH FAIL register read at cycle 16845: read of 008 ended with response 1

The bench read `STATUS` in test mode while `scan_en` toggled, which shifts the register block's
flops in a scanned netlist, so the transfer's state was chain data. The synthesized netlist has
no chains, which is why it passed there. Commit 786d92d reads `STATUS` after the clear and
before the chains shift, and specification 8.4 and interface section 9 now say that register
transfers have no defined answer once the chains have shifted. With that bench, all 24 items
of `gatesim` pass on the cts-9 netlist, and bench, coverage and mutants pass on the RTL with
the same survivors.

6. ECO stage
============

An ECO round routes its changes with a whole global route and a detailed route. Two rounds
would take about five hours here, so since commit 574931c the first round also repairs nets
slow on their routed wires (formerly the shift round's work) ahead of setup repair, then hold in
`func`, and then, in a session of its own with the `shift` constraints, hold in shift mode,
before one routing of all the changes. A trial of those repair sessions on the second pass's
routed database (run eco-trial-8, 4 threads, 38 minutes) gave::

    before         worst slack max -573.6   tns max -559412.3   worst slack min -71.5
    slow nets      worst slack max -308.0   (1,022 nets repaired on placement estimates)
    setup          worst slack max -31.8    tns max -6407.5
    func hold      worst slack min -14.9    (2,534 buffers; RSZ-0064 on mdc_rd_data[464]_reg/D)
    shift hold     worst slack min -48.9 -> +2.0 with 53 buffers

The round also adds supply straps over the tag macros. Each of these macros is 6.08 um wide, so
the grid's 5.4 um M5 pitch crosses it with one strap of each net, and the macro's whole current
runs through that strap: the second pass's 3.43% static drop sat on bank 1's tag macro, and the
other three tag macros were the next three worst points. M5 straps at a 1.35 um pitch over
those macros, with vias to every M4 supply pin and every M6 strap of their net (26 straps, 444
vias), brought a rerun of sign-off's own VDD script on the second pass's final database to
2.07% (run ir-tag-straps-probe, scratch folder, not sign-off)::

    Worstcase IR drop: 1.45e-02 V
    Percentage drop  : 2.07 %

7. Detailed route
=================

Run route-4 routed groute-8's database in 2 h 20 min with 14 threads (peak 31.7 GB). The
router's violations fell from 78,153 after the first iteration to 613 after the fourth, stayed
between 100 and 185 from the fifth to the twelfth, and ended at 12 after the twentieth and last
iteration that the stage allows. All 12 lie between x = 212.0 and 212.7 um, along the east edge of the root
store's east macro between y = 177 and 186 um, in the congestion hotspot: three M4 wires too
close to the macro's obstruction, three M6 wires too close to grid straps, five shorts and one
end-of-line spacing::

    violation type: Short
            srcs: net:_016236_ net:net35645
            bbox = (212.6610, 181.7600) - (212.7710, 181.7920) on Layer M6

On extracted wires with the SS libraries, setup is -317.3 ps (TNS -827.9 ns) and hold at SS
-122.2 ps; the second pass's routed block read -573.6 ps. The worst path runs from the metadata
port's `beat_space` register to a command address register through an AOI21x1 that drives 29.7
fF with 378.5 ps of slew, the kind of slow net that the ECO round repairs first. The ECO's
routing runs the detailed router again on the whole block, which also takes up these 12.

.. image:: third/route-4.png

The picture of route-4's database (`third/route-4.png`, written by `scripts/layout_picture.tcl`,
supply nets hidden) shows M6 wires (blue) across the whole core and the M5 verticals (pink)
densest in the centre, where the crossbar, sequencer and walk slots meet.

Sign-off's `rtl` and `equiv` checks ran on a netlist of this database through a scratch
configuration (run rtl-route4-probe, not sign-off). `equiv` passes, and `rtl` passes every item
but the pending row, which has become stale, so the row is removed::

    PASS  equiv        6 of 6 items passed, 165 s
    FAIL  rtl          7 of 8 items passed, 794 s
            fail pending/*: nothing fails under the pending row skikda_mee:rtl: remove the row
            note: not a full proof: 128 of 84548 compare points rest on 20000 random cycles (g_lane[0].u_lane.accumulator[0], ...)

The 128 `in_word` registers that failed on the second pass now match the RTL, after commit
aebd153.

8. ECO round
============

The first ECO round (run eco-3; flow of commit 45a6d4c, 14 threads) started on route-4's
database and its extracted wires. Its functional session drew out 124 grid stub ends, added 26 M5 straps and
444 vias over the tag macros, added two buffers to the `hclk` chain (mean register arrival
439.3 to 489.4 ps against 485.0 ps for `clk` on extracted wires), repaired 1,118 nets that were
slow on their routed wires, then setup on a quarter of the 9,283 failing endpoints, then hold.
Its reports, with changed nets on placement estimates::

    before (route-4)     worst slack max -317.3   tns max -828296.2   worst slack min -122.2
    after slow nets      worst slack max -287.3   tns max -703565.5
    after setup          worst slack max  -48.8   tns max   -8440.6
    after hold           worst slack max  -48.8   tns max   -9110.8   worst slack min  -75.9

Hold repair took 3,679 failing endpoints (TNS -110.2 ns) to -1.5 ns with 271 buffers and then
stopped at `u_xbar.u_bank1.bus_minor[0]_reg/D` (-75.9 ps), where a delay would break setup
(RSZ-0064). The shift-hold session then read the `shift` constraints and took hold in that mode
from -103.8 ps (422 endpoints) to +2.0 ps with 539 buffers. Slew and capacitance misses on
estimates fell from 4,271 to 613 pins. The round's routing found 18,299 nets on new, moved or
resized cells and destroyed the wires of the 10,165 that had them; its global route of those
nets around the kept wires took 1 min 23 s and left 7,038 overflow (M2 2,670, M4 2,488, M6
1,850), since the kept wires fill most of the tracks. The first detailed routing attempt
stopped five minutes into its first iteration on a pin without an access point::

    [ERROR DRT-1231] Pin hjob_mac\[64\]_reg/SE does not have access point

and the stage started its second attempt with that pin's net unrouted as well, as it is
written to do. The second attempt's first router iteration ended with 101,089 violations
(route-4's first: 78,153), so the router is working over much of the block again. It was
stopped in its second iteration at the end of the working session; `make eco_resume` routes the
kept repaired database again.

A scratch timing of the repaired database on route-4's extracted wires (new nets without
parasitics; `holdpath-eco-3`) shows why hold repair stopped at bank 1. The hold path into
`u_xbar.u_bank1.bus_minor[0]_reg/D` starts at `bank_write_data[256]_reg`, behind bank 1's
write-copy clock gate, clocked at 248.2 ps at FF, and ends at a register of the register
tree, clocked at 393.4 ps. The gate hangs on the upper tree (`clkbuf_leaf_63_clk`), above the
two delay buffers and the root of the register tree (`delaybuf_50_clk`, `delaybuf_51_clk`,
`clkbuf_regs_0_clk`), so its registers lead by about 145 ps. The hold buffers on that path
(six HB4xp67 in all) lie on a chain of OR4 gates that the endpoint's setup paths share, and in
the same scratch timing its setup reads -270.6 ps at SS.
