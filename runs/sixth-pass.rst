==============================
Sixth full pass
==============================

The sixth pass lays out the RTL of commit 4dbe17e, in which the scan interlock waits for the
test clear of the held AHB write data on `hclk` and a fabric reset clears the write data of an
access that it cuts (specification 8.4; interface specification 8.3 and 9), with the scan stitch
of commit 166f576, which ends no chain on a flop that holds key data. It starts from synthesis
in an empty build folder, with `THREADS=12 FINAL_FROM=route make final` and the flow otherwise
as in commit 019fdde. Setup is timed at SS and hold at FF, with 5% derates and 27 ps of setup
uncertainty.

============ ============================================ ========== =========== ========== ========
run          stage                                        WNS (ps)   TNS (ns)    hold (ps)  overflow
============ ============================================ ========== =========== ========== ========
place-10     placement, ideal clocks (stitch of 4dbe17e)  -56.7      -1.30       +12.9      -
place-11     placement, ideal clocks (stitch of 166f576)  -56.7      -1.30       +12.9      -
cts-12       clock tree, gate taps, hclk chain, repair    -85.9      -18.21      +0.9       -
groute-11    global route, global-route parasitics        -336.0     -352.70     -          326
groute-11    setup repair, slow nets, incremental route   -210.3     -174.68     -56.5      -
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

6. Not run
==========

The detailed route (`route-8`) started from `groute-11` and was stopped for the session's time
in its first iteration, 60% through it with 36,884 violations counted (24.8 GB), without a
database. Detailed routing, the ECO round, fill, GDS, the
sign-off run and the project's checks on a final database of this RTL have not been run; the
layout figures of the README's other rows come from the fifth pass, whose netlist is of the
RTL of commit aebd153.
