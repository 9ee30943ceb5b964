==============================
Drain-order ECO
==============================

A write that drains into a leaf overflow could be lost under back-pressure on the metadata
port. The front end reported the drain done from its queue entries alone, and a write's entry
leaves the queue when the MAC-line buffer loads its slot write into the command register, not
when the metadata interface takes it. With the write-data channel stalled, the metadata
arbiter granted the sequencer's read of that MAC line ahead of the slot write, so the child
was checked against the old slot, failed, kept its old MAC, and a later read of a write
answered pass was answered fail. A slow command channel does the same through the arbiter.

The mend keeps the drain open while a slot write waits in the front end's command register
(specification 4.5). It is laid out as an ECO on the routed database of the sixth pass
(`route-9`), with the frozen RTL, tests and scripts left as they are:

* `eco/drain_order.patch` changes `mee_front.v` and adds the drain-order bench
  (`tb/mee_drain_tb.sv`). `make drain-src` applies it to a copy in `build/drain/src`.
* `eco/drain_order.tcl` makes the same change by hand on `route-9`'s database and routes the
  nets of the changed pins. `make drain` runs it, and the final stage (fill, netlist, DEF, GDS)
  on its result into `build/drain/final`.
* `signoff/skikda_mee_drain.toml` is the ECO's own sign-off configuration, with the same
  limits, a `[frozen]` table against `route-9` and its own targets. `equiv` compares the
  ECO's netlist with the patched RTL's synthesis (`drain-synth`), and `rtl` with the patched
  RTL.

============ ============================================ ========== =========== ========== ========
run          stage                                        WNS (ps)   TNS (ns)    hold (ps)  DRC
============ ============================================ ========== =========== ========== ========
route-9      detailed route, stage extraction at SS       -249.0     -329.36     -64.0      0
drain-eco    ECO, stage extraction at SS                  -249.0     -328.75     -64.4      0
============ ============================================ ========== =========== ========== ========

1. Bench
========

The drain-order bench (`mee_drain_tb`) repeats the failing case with a fresh leaf at every
point. Run `test=wd_stall` holds `md_wd_ready` low for 40 cycles, with the start swept from
16 to 64 cycles after the group's first pad request (49 points). Run `test=cmd_stall` opens
`md_cmd_ready` for 4 cycles of every 20 over a 400-cycle window, with the start swept over one
period, for the group on leaves from 0x2FAE and for a group with the write to line 0 four
requests after the overflowing write on leaves from 0x2EED (40 points). Every drained write
is read back and checked by the reference model. `scripts/drain_lanes.sh` (`make
drain-lanes`, in CI) builds it at two and four lanes on the frozen RTL and on the patched
copy (run `drain-lanes`):

======= ====================== ====================== ================== ==================
lanes   frozen, `wd_stall`     frozen, `cmd_stall`    patched, both      time a run
======= ====================== ====================== ================== ==================
2       FAIL, 5 of 49 points   FAIL, 8 of 40 points   PASS, 0 failures   about 2 s
4       FAIL, 2 of 49 points   FAIL, 8 of 40 points   PASS, 0 failures   about 2.5 s
======= ====================== ====================== ================== ==================

At each failing point the line that drained last fails its old-counter check, one line fewer
is re-encrypted, `CHILD_FAIL_COUNT` rises by one more than expected, and its read-back is
answered fail::

    BENCH FAIL CHILD_FAIL_COUNT at cycle 82713: wd_ready low from 41: rose by 58, expected 57
    BENCH FAIL scheduler at cycle 82753:  read of a9400bf1c6 id 155 answered fail, expected pass

What the bench does not reach:

* A strictly periodic `md_cmd_ready` high in one cycle of five never failed on the frozen RTL
  in any start, phase or traffic mix tried. The waiting slot write is then granted within
  about 11 cycles, and the sequencer's read comes about 13 cycles after the write was loaded.
  `test=cmd_stall` therefore opens the channel for 4 cycles of 20. A random 20% ready hit the
  case at 1 or 2 points in 60.
* The failing windows are narrow (starts 37 to 41 at two lanes, 33 and 34 at four), with at
  least 14 cycles of sweep on each side. A timing change elsewhere in the RTL can move them.
* Every group starts from an idle engine with the leaf's first MAC line not buffered. Only
  leaf overflows are swept, and the DRAM model neither reorders reads nor stalls on its own.

Sign-off's `bench` check runs the 12 runs of the top-level bench, which pass on the patched
copy. The drain-order bench is listed under `[[extra_bench]]`, which sign-off counts for
coverage and mutants and does not run in its `bench` check, so its verdicts come from
`scripts/drain_lanes.sh`.

2. Netlist change
=================

No tool computes the functional patch. The patched RTL adds one term to the next state of the
drain flag. Both command flops of the MAC-line buffer hold their value inverted on QN, so one
OA21 gives it::

    front_drained_reg/D = (QN(u_front.md_cmd_valid_reg) | QN(u_front.md_cmd_write_reg)) & drained_next

With route-9's parasitics the write flag's path had 1.0 ps of hold at FF, because that flop
sits behind a clock gate and is clocked 32 ps before the drain flop, so a BUFx2 on that input
adds delay (10.4 ps of hold before routing). Both cells start on the drain flop and are
legalized with every other cell locked (0.9 um of displacement in all).

3. Routing
==========

The five nets on changed pins lose their wires, and a global route with three extra iterations
and the detailed router's 20 iterations route them beside the kept wires. The first attempt
stopped in the router's first iteration on a scan pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_front.entry_acc\[13\]\[6\]_reg/SI does not have access point

The second attempt routed that pin's net again too, and ended clean in four iterations
(violations 34, 2, 1, 0) in 16 minutes, with no antenna violation. Wire length is 2,632,667 um
against 2,632,579 um, and vias 2,578,580 against 2,578,484. On the stage's extraction the new
term has +118.1 ps of setup at SS and +41.9 ps of hold at FF, and the block's figures are
those of route-9 within 0.4 ps.

4. Final database and the project's checks
==========================================

The final stage places 958,653 fill cells on the ECO's database and writes the netlist, DEF and
GDS into `build/drain/final`, and the hand-off views are written from it one corner a session
(`drain-final`). The project's own checks pass on it (`checks-drain`): the four-state check on
the patched RTL, the scan shift simulation (16 chains flushed, 257 key flops clear, no leak), the
SLVT share (3,022 of 171,244 cells, 1.76%), the reserved M7 tracks (20,790 shapes) and the clock
report in both modes at SS and FF (`clk` 433.6 to 555.5 ps, skew 121.9 ps), each figure as on
`final-r9` but for the two new cells and their wires.

5. Sign-off
===========

A whole run with the ECO's configuration (`signoff run signoff/skikda_mee_drain.toml -j 8
--record`, run `signoff-drain-whole`, 8,871 s, verdict lines in `runs/drain/signoff-whole.txt`)
gives SIGNOFF FAIL with 25 checks passed. `frozen` passes all eight items against `route-9`
(ports, clock tree, placement, pins, pin order, outline, M8 and M9 unchanged), with two cells
added and eight nets rerouted, and the ECO's targets in `goals` hold (no cell moved, resized or
removed; at most 50 nets rerouted). `bench` (the 12 runs of the top-level bench on the patched
RTL), `coverage` (99.05% of lines, 98.68% of branches), `mutants` (26 of 30 and 19 of 20),
`gatesim` (24 items on the resynthesis and on the final netlist), `rtl`, `crossings`, `routing`,
`drc`, `lvs` and `ir` pass as on `final-r9`.

`equiv` stops undecided::

    ERROR equiv        5 of 6 items passed, 2921 s
            error registers: 130 of 27069 registers' next states are undecided: g_lane[0].u_lane.accumulator[0]_reg, ...

Every undecided register is an accumulator bit of a hash lane's GF(2^64) multiply-accumulate.
The patched RTL's own synthesis (`drain-synth`) maps those XOR trees differently from
`synth-11`, from which the layout comes, and the proof does not close across the two
structures. The outputs, clocks, resets and macro inputs are proved, and `rtl` passes against
the patched RTL with 128 compare points, the same accumulators, resting on random runs, as on
the frozen design. The item stands in `signoff/pending` as a miss. `eco/drain_netlist.py` makes
the ECO's change on `synth-11`'s netlist instead, and `equiv` with that reference (`-D
reference=build/drain/netlist/skikda_mee.v`) is section 6.

`slack`, `clocks` and `electrical` are open with the figures of `final-r9`: `func` SS setup
-249.0 ps on 6,348 endpoints (TNS -359.8 ns), TT -82.1 ps, output setup -17.0 ps at
`md_wd_valid`, hold -64.2 ps at FF in both modes; port skew 50.2 ps at SS against 45.45 ps on 96
port registers, clock slew 87.3 ps at TT on 7 pins; 2,566 pins over the slew limit at SS and 9
drivers over their capacitance limit.

6. Equivalence against the frozen synthesis
===========================================

`eco/drain_netlist.py` adds the same two cells to `synth-11`'s netlist, from which the layout
comes, and `make drain-equiv` runs `equiv` with that netlist as the reference (run
`signoff-drain-equiv-netlist`)::

    PASS  equiv        6 of 6 items passed, 78 s

Every register's next state, output, clock, reset and macro input of the final netlist is then
proved equal to the frozen synthesis with the change. Together with `rtl` against the patched
RTL this covers the ECO, but the configuration's own `equiv`, against the resynthesis, stays a
miss in `signoff/pending`.
