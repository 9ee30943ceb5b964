==============================
Sixth full pass
==============================

The sixth pass lays out the RTL of commit 4dbe17e, in which the scan interlock waits for the
test clear of the held AHB write data on `hclk` and a fabric reset clears the write data of an
access that it cuts (specification 8.4; interface specification 8.3 and 9), with the scan stitch
of commit 166f576, which ends no chain on a flop that holds key data. It starts from synthesis
in an empty build folder, with `THREADS=12 FINAL_FROM=route make final` and the flow otherwise
as in commit 019fdde, and ends in a whole sign-off run on the final database (section 8). Setup is timed at SS and hold at FF, with 5% derates and 27 ps of setup
uncertainty.

============ ============================================ ========== =========== ========== ========
run          stage                                        WNS (ps)   TNS (ns)    hold (ps)  overflow
============ ============================================ ========== =========== ========== ========
place-10     placement, ideal clocks (stitch of 4dbe17e)  -56.7      -1.30       +12.9      -
place-11     placement, ideal clocks (stitch of 166f576)  -56.7      -1.30       +12.9      -
cts-12       clock tree, gate taps, hclk chain, repair    -85.9      -18.21      +0.9       -
groute-11    global route, global-route parasitics        -336.0     -352.70     -          326
groute-11    setup repair, slow nets, incremental route   -210.3     -174.68     -56.5      -
route-9      detailed route, stage extraction at SS       -249.0     -329.36     -64.0      -
final-r9     sign-off `slack` (SS setup, FF hold)         -249.0     -359.9      -64.2      -
============ ============================================ ========== =========== ========== ========

1. Synthesis
============

Synthesis of the current RTL with the script of commit c7cfea7 (`synth-11`) gives 140,536
cells and 35,263.4 um2 of cells and macros, against 140,653 cells for the RTL of commit aebd153
(`synth-10`), which every earlier layout of the fifth pass used. The RTL change adds six flops
to the register block and one to the interlock.

2. Placement
============

The floorplan starts at 52.3% of the frozen core, and placement ends at 55% (39,427 um2) with
164,292 cells, 0.9% of them SLVT, and 16 chains of 1,690 or 1,691 flops. On placement estimates
with ideal clocks WNS is -56.7 ps (TNS -1.30 ns), against -16.2 ps in `place-9`; the worst path
runs through the sequencer, from `u_wb.current_level[1]_reg` to `u_wb.local_update[2]_reg`,
over four buffers of a high-fanout net (about 300 ps) and eleven logic levels. `route-7`'s worst
path after routing lay in the same logic.

The placement picture is `runs/sixth/place.png` (`place-11`).

3. Scan shift simulation on the placed netlist
==============================================

The project's scan shift simulation (`scripts/scan_shift.sh`, commit 4dbe17e) was run on a
netlist written from `place-10`'s database, with its chain report. It flushed all 16 chains and
found the 257 key flops, the 32 flops of the held AHB write data among them, clear after
`test_mode`, but failed both pairs of leak runs:

- Chain 7 ended on `u_csr.key_low[28]_reg`. A chain's last flop drives its `scan_out` port in
  functional mode, so `scan_out[7]` carried a key bit whenever a key was loaded, until the test
  clear landed (samples 0 and 1 of each pair differ in bit 7). The key readout, which compares
  flops only once the clear has been applied, cannot see it, and the chain ends of earlier
  passes were not checked for it.
- The first pair also differed in 255 samples of chain 3. Its first run followed the key
  readout's random shifts and its second a shift of zeros, so the macros took different writes
  from the chain data that passed their controls. A shift of zeros ahead of each pair removed
  these differences (commit 166f576; on `place-10`'s netlist the pairs then differed only in the
  two chain-7 samples).

Commit 166f576 swaps a flop that holds key data away from a chain's end, as the stitch already
did for a synchronizer's first stage. On `place-11`'s netlist chain 7 ends on
`g_lane[1].u_lane.accumulator[57]_reg`, and the whole script passes (run `scan-place-11`)::

    key       257 flops (32 of the held AHB write data), 0 unknown, 0 not cleared after 20 cycles of test_mode
    leak      KEY_HI write cut by a fabric reset: 0 of 1731 scan_out samples depend on the key
    leak      KEY_HI write in flight: 0 of 1731 scan_out samples depend on the key
    ports     8 gated outputs on 3446 shift edges, 0 failures
    SCAN PASS
    broken copy: chain 0 length 1690: 34 of 65 pattern bits wrong
    held-key copy: key       257 flops (32 of the held AHB write data), 0 unknown, 225 not cleared after 20 cycles of test_mode

The held-key copy also fails the leak runs, as the script requires. A netlist of the previous
RTL was not built, so the leak runs have not been seen to fail on the race that the RTL change
mends; the register block's unit bench has (commit 4dbe17e).

4. Clock tree
=============

The tree stage split 120 clock gates into 609, moved 18 of them to tree nets nearer the
register arrival, took the 14 macro clock pins off the tree and hung them on the register tree,
and built the `hclk` chain of 12 BUFx4::

    cts: 18 clock gates moved, 589 kept; gated registers' mean offset 7.1 -> 6.3 ps (tap estimate)
    cts: register mean arrival after the gate taps 440.2 ps
    clock: hclk mean register arrival 143.4 -> 449.2 ps (clk 441.3 ps) with 12 BUFx4_ASAP7_75t_L

Setup repair left -85.9 ps (TNS -18.21 ns; `cts-11` -82.1 ps, -16.52 ns) and hold repair added
6,891 buffers (`cts-11`: 7,309) for +0.9 ps. The worst setup paths are input ports:
`sch_req_addr[13]` to `u_front.own_lock[9]_reg` (-85.9 ps) and `md_cmd_ready` to
`u_md.cmd_space_reg` (-85.6 ps).

5. Global route
===============

The global route with twelve extra iterations (`groute-11`) left 326 overflow (M4 191, M2 80,
M6 47, M5 5, M3 2, M7 1) and 3,093,303 um of wire, against 234 in `groute-10`. On its
parasitics WNS is -336.0 ps with 4,719 failing endpoints (TNS -352.7 ns; `groute-10`
-423.8 ps). The bounded setup repair (300 iterations) inserted 134 buffers and resized 812
cells (615 to another flavour), the slow nets on placement estimates took 380 buffers in 305
nets, and after the incremental route the stage reads::

    worst slack max -210.3
    tns max -174678.1
    worst slack min -56.5

against -277.6 ps (TNS -181.5 ns) in `groute-10b`. The worst path starts at bank 0's high data
macro and ends at the crossbar's `u_xbar.bank_block[113]_reg` (-210.3 ps); the next ones end at
bank 0's dirty flops (-174.3 ps). The stage's electrical report lists slew misses up to
740.7 ps at `place34546/A` against 320 ps. The picture is `runs/sixth/groute.png`.

6. Detailed route
=================

The detailed route of `groute-11` (`route-9`, `THREADS=12 make route`, flow of commit 166f576)
ran ten iterations in 65 minutes (peak 31.2 GB) and ended with no router violation and no
antenna violation::

    violations after iterations 0 to 9: 82381 15653 13221 458 57 43 43 5 5 0

It left 2,632,579 um of wire (M2 344,811, M3 643,525, M4 634,366, M5 465,479, M6 499,075, M7
45,320) and 2,578,484 vias. An earlier start of the same stage (`route-8`) was stopped for the
session's time 60% through its first iteration, without a database. On the stage's own
extraction (one SS corner) the stage report reads::

    worst slack max -249.0
    tns max -329360.5
    worst slack min -64.0

against -210.3 ps after the global route's repair. The worst paths all start at bank 0's high
data macro and end at the crossbar's block registers (`u_xbar.bank_block[113]_reg` -249.0 ps,
then `[425]`, `[437]` and `[419]` at -230 ps). On the worst one the macro's read output drives
32.8 fF (158.5 ps to the next gate's output) and a BUFx10 drives 31.3 fF to an OR4x2 (168.1 ps):
two long wires between the bank and the crossbar make up about 330 ps of the 1,039 ps from the
macro's clock pin to the register's data pin.

7. Final database, views and the project's checks
==================================================

`THREADS=12 FINAL_FROM=route make final` (`final-r9`) placed 958,660 fill cells and wrote the
final database, netlist, DEF and GDS in about a minute. `make views` wrote the abstract (1,772
reserved-track obstructions left out of it) and a timing view for each of SS, TT and FF, each
in an OpenROAD session of its own, from an SDC without the port driving cell. The project's
own checks on the same database (`checks-final-r9`)::

    scan: 16 chains of build/final/skikda_mee.v flushed, key flops clear after test_mode, no key bit on scan_out, gated outputs held
    key       257 flops (32 of the held AHB write data), 0 unknown, 0 not cleared after 20 cycles of test_mode
    leak      KEY_HI write cut by a fabric reset: 0 of 1731 scan_out samples depend on the key
    leak      KEY_HI write in flight: 0 of 1731 scan_out samples depend on the key
    ports     8 gated outputs on 3446 shift edges, 0 failures
    reserved: 20787 M7 shapes of 173156 routed nets, supply, pins and fill against 1772 tracks
    vt: 3022 of 171242 cells SLVT, 1.76% against at most 25%
    clk      26979   5664   38308     433.6     485.9     555.5   121.9     172.7     199.2    none      -
    hclk       106     44     195     455.2     457.0     458.7     3.4      59.3      36.8    none      -

The last two lines are the clock report at `func` SS on extracted wires (sinks, cells, pins,
insertion minimum, mean and maximum, skew, OCV skew and worst slew, in ps). The broken-chain and
held-key copies of the netlist were rejected, and the copy of the database with a wire on a
reserved track too. The clock report passes at the tree stage and on the final database in
both modes at SS and FF.

8. Sign-off
===========

A whole `signoff run signoff/skikda_mee.toml -j 8 --record` on `final-r9`, from the tree of
commit 6fdbd83 (run `signoff-route-9-whole`, 9,130 s), ended::

    SIGNOFF FAIL skikda_mee (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its lines are in `runs/sixth/signoff-whole.txt`, and it wrote `runs/signoff.csv`. The `routing`
check passed its six items and failed its seventh because nothing failed any more under the
pending row that the fourth pass had left (`fail pending/*: nothing fails under the pending row
skikda_mee:routing: remove the row`); the row is removed. Among the 24 checks that pass are
`lvs`, `drc` (on 161 of the die's 805 windows, as the tool draws them), `ir` (VDD 2.07%, VSS
1.38%), `crossings` with the entry for the register block's acknowledge synchronizer, `equiv`,
`rtl`, `gatesim` (24 items on the final netlist), `bench`, `coverage` and `mutants`. Open:

- `slack`: `func` SS WNS -249.0 ps, 6,348 of 57,556 endpoints (TNS -359.9 ns), from bank 0's
  high data macro to `u_xbar.bank_block[113]_reg`; TT -82.1 ps (338 endpoints); output setup
  -17.0 ps at `md_wd_valid` (2 of 521); hold -64.2 ps at FF in `func` (1,955 endpoints) and
  `shift` (1,996), from `u_xbar.u_root.increment_select[27]_reg` to
  `u_xbar.root_block[148]_reg/SI`. That scan connection launches from the register tree at
  251.8 ps and captures behind a root-store clock gate on the upper tree at 357.3 ps; the
  gate's leaf buffer takes 99.4 ps behind `clkbuf_4_13__f_clk`, which drives 79.5 fF. The
  worst `hclk` path has +245.0 ps.
- `clocks`: port skew in `func` 50.2 ps at SS against 45.45 ps on 96 of 3,525 port registers,
  48.0 ps at TT (78), 46.7 ps at FF (30); clock slew 87.3 ps at TT against 60 ps on 7 of 27,071
  register clock pins.
- `electrical`: 2,566 pins over the 0.32 ns slew limit at SS (worst 0.64 ns), 1,233 at TT and
  1,284 at FF; 9 drivers over their capacitance limit at SS (worst 29.5 fF against 23.04 fF).

The pending rows of `slack`, `clocks` and `electrical` carry these figures since this run.

With the row removed, `signoff run --only routing -j 4` on the same database (run
`signoff-route-9-routing`, 1,361 s) passes all six items of `routing`.

9. Repair session after routing
===============================

The first ECO round's repair session ran alone on `route-9` (`eco-11`, flow of commit 166f576,
8 threads): setup and hold repair in `func` and hold repair in `shift` on placement estimates
of the changed nets. It reached -69.9 ps of setup (TNS -46.5 ns) and -31.3 ps of hold in
`func`, and +2.0 ps of hold in `shift`. Its routing (`make eco`) was not run, and the delivered
layout (`runs/drain-eco.rst`) does not use it.
