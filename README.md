# Skikda-MEE

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel of a server processor's
secure memory controller. It authenticates every line of a 64 GB protected region against a tree
of split-counter blocks whose 64 top blocks stay on die, and answers each read or write of the
channel scheduler with pass or fail. The block is flat, in ASAP7, with 14 SRAM macros and a
1.1 GHz core clock.

![routed layout with fill, second pass, run route-3](runs/second/layout.png)

## Targets and measured results

Five passes stand in this table. The first full pass took the RTL of
commit 765a59c, with the synthesis script of commit f9a1cfe, through runs `synth-7`, `place-5`,
`cts-6`, `groute-3` and `route-2` to GDS with the flow of commit 03017fb, and `signoff run`
judged it in both modes (`runs/full-pass.rst`). Its first ECO round (`runs/eco-first.rst`)
repaired that routed database, and its routing was stopped in the detailed router's third
iteration. The second pass took the RTL of commit a0148ba, the synthesis script of commit
c7cfea7 and the flow of commit 44ecbbe through runs `synth-8`, `place-6`, `cts-7`, `groute-5`
and `route-3` to GDS, and a whole `signoff run --record` judged it in both modes
(`runs/second-pass.rst`, verdict lines in `runs/second/signoff-whole.txt`). That run took the
tree of commit f905e7b, which is the RTL and flow of commit 44ecbbe with the pending rows of
commit 297fe8e, and it wrote the `runs/signoff.csv` that the fourth pass's whole run has since
replaced. Its verdict is SIGNOFF FAIL only because four
pending rows had become stale (crossings, routing, goals and record passed); the checks left
open are slack, electrical, clocks, drc, ir, rtl and gatesim.

The third pass (`runs/third-pass.rst`) takes the RTL of commit aebd153 with the flow of
commits a6350cb, 815606e and ef12af2 through runs `synth-9`, `place-7`, `cts-9`, `groute-8` and
`route-4` (12 router violations at the root store's east macro, -317.3 ps on extracted wires at
SS); its ECO round (`eco-3`) repaired setup to -48.8 ps on estimates, and its routing was
stopped. The fourth pass (`runs/fourth-pass.rst`) repeats the third from synthesis in an empty
build folder with the flow of commits 8b807ac, 703e75d and 5d9c026 through runs `synth-10`,
`place-8`, `cts-10` and `groute-9` (781 overflow, -260.6 ps on global-route parasitics). Run
`route-5u` routed that pass's global route before any repair to a final database and GDS (15
router violations, -601.4 ps extracted), and a whole `signoff run --record` judged it in both
modes (`signoff-route-5u-whole`, section 7 of the record, verdict lines in
`runs/fourth/signoff-whole.txt`); it wrote `runs/signoff.csv`. The fifth pass
(`runs/fifth-pass.rst`) turns the root store's high macro so that its pins face east (commit
2153cab), which took the global route from 781 to 234 overflow (`groute-10`) at the same setup
(-269.4 ps on global-route parasitics; -277.6 ps and 52 minutes less with the repair bounded
in `groute-10b`, commit 6d47fae). Its detailed route of `groute-10` (`route-6`) left 2 router
violations (shorts on M6 at the turned macro's pin edge, against 15) and -318.0 ps on extracted
wires at SS; no ECO round, fill or sign-off has run on it. The current flow's detailed route
of `groute-10b` (`route-7`, commit c6c719a) leaves no router violation and no antenna
violation, and -334.2 ps (TNS -281.1 ns) and hold -38.0 ps on extracted wires at SS; sign-off's
`lvs` passes on its final database (`final-r7`, run `signoff-route-7-lvs`).

Every layout figure above and in the table comes from netlists of the RTL of commit aebd153,
which lacks the RTL changes of commits e73d863 and 4dbe17e. The sixth pass
(`runs/sixth-pass.rst`) lays out the current RTL (commit 4dbe17e, synthesis `synth-11`: 140,536
cells) with the scan stitch of commit 166f576: placed (`place-11`, -56.7 ps on estimates) and
through the clock tree (`cts-12`, -85.9 ps, hold +0.9 ps) and global routing (`groute-11`, 326
overflow, -210.3 ps after repair); its detailed route was stopped in the first iteration for
the session's time, so the current RTL has no routed layout, GDS or sign-off run. Bench,
four-state, mutant and coverage figures come from the current RTL and bench (commit 4dbe17e).
No figure here is signed off.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, setup met | sixth pass, current RTL: -56.7 ps placed (`place-11`), -85.9 ps after the tree (`cts-12`), -336.0 ps at global route and -210.3 ps (TNS -174.7 ns, hold -56.5 ps) after setup repair, slow nets and the incremental route (`groute-11`), not routed; fifth pass, current flow, `route-7`'s final database with no repair after routing (sign-off `slack`, run `signoff-route-7-timing`): `func` SS WNS -334.2 ps, 5,200 of 57,543 endpoints (TNS -280.4 ns), TT -134.6 ps, FF -36.9 ps, output setup -34.5 ps at `md_wd_valid`; the ECO round's repair on its extracted wires reached -65.4 ps (TNS -5.6 ns) with changed nets on placement estimates (`eco-7`) and -55.9 ps (TNS -3.4 ns) with clock-tree buffers sized up (`eco-8`, commit 9516728), its routing not yet ended in either; fourth pass's unrepaired route (`route-5u`), whole sign-off run: `func` SS WNS -601.4 ps, 6,726 of 57,543 endpoints (TNS -673.3 ns), TT -376.7 ps, FF -243.6 ps, output setup -217.8 ps at `md_wd_valid` (sign-off `slack`); fifth pass -82.1 ps after the tree (`cts-11`), -423.8 ps at global route and -269.4 ps after setup repair, slow nets and the incremental route (`groute-10`), not routed; second pass, sign-off's `func` SS timing on the routed block: WNS -573.6 ps with 7,659 of 57,787 endpoints failing (TNS -561.4 ns), -358.3 ps at TT and -246.5 ps at FF (sign-off `slack`), against -48.3 ps placed, -85.5 ps after the tree and -412.1 ps at global route; a repair-only ECO probe on its extracted wires reached -53.8 ps (TNS -10.9 ns) before routing its changes (`eco-2-probe`); fourth pass -141.2 ps after the tree (`cts-10`), -639.0 ps at global route and -260.6 ps after setup repair, slow nets and the incremental route (`groute-9`), not routed; third pass -83.9 ps after the tree (`cts-9`), -480.0 ps at global route and -258.5 ps after setup repair on global-route parasitics and the incremental route (`groute-8`), -317.3 ps routed and extracted (`route-4`, TNS -827.9 ns), -48.8 ps after the ECO round's repair sessions with changed nets estimated (`eco-3`, routing not ended); the ECO round's repair sessions took the second pass's routed database to -31.8 ps with changed nets estimated (`eco-trial-8`, not routed); first pass -516.2 ps at SS, -268.7 ps at TT, -135.6 ps at FF | missed |
| fabric clock | 2.0 ns | worst `hclk` setup slack +301.6 ps at SS on the second pass's routed block, +289.1 ps on the first (sign-off's `func` SS reports) | met, not signed off |
| hold at FF | met | fifth pass, `route-7`'s final database (sign-off `slack`, `signoff-route-7-timing`): `func` FF -47.8 ps, 1,680 endpoints (-12.8 ns), `shift` FF -47.8 ps, 1,733 endpoints; the ECO round's hold repair reached +2.0 ps in both modes before routing (`eco-7`, `eco-8`); fourth pass's unrepaired route (`route-5u`, sign-off `slack`): `func` FF -46.3 ps, 2,460 endpoints (-23.5 ns), `shift` FF -49.6 ps, 2,576 endpoints; third pass, ECO round's repair sessions with changed nets estimated (`eco-3`): `func` -75.9 ps left at one bank register (RSZ-0064), `shift` +2.0 ps; second pass: `func` FF -71.5 ps, 1,729 endpoints (-28.9 ns); `shift` FF -203.0 ps, 1,932 endpoints (-54.9 ns), from `hclk` to `clk` flops; first pass `func` FF -65.9 ps and `shift` FF -270.8 ps | missed |
| throughput of reads, `HASH_LANES` = 2 | at most 8 cycles a line per lane (one line every 4 cycles, 17.6 GB/s), writes not rated | 2040 x 2 / 511 = 7.98 (`test=workload`) | met on RTL |
| counter-cache lookup | exactly 6 cycles at every bank and the root store | 6 at minimum and maximum (`test=latency`) | met on RTL |
| size | about 50,000 cells; sign-off bar 150,000 cells | 141,381 cells, 27,062 flops, 14 macros (`synth-8`, sign-off `size` PASS on the second pass); 140,653 cells from the current RTL (`synth-9`); 165,059 placed cells (`place-6`), 165,391 (`place-7`) | bar met; planned size missed |
| outline | 1.5 to 1, 52% starting utilization | die 340.20 x 226.80 um, core 331.56 x 218.16 um, frozen; 52.4% at the floorplan and 54.5% placed in the second pass | met |
| SLVT share | at most 25% of cells | 1.62% of 172,320 cells in `route-5u`'s final database, 1.77% of 171,736 in the second pass's (project's check) | met |
| scan | 16 chains within 10% | sixth pass, a netlist written from `place-11`'s database (run `scan-place-11`, commit 166f576): 16 chains of 1,690 or 1,691 flops flushed, 257 key flops (32 of them the held AHB write data) clear after `test_mode`, no `scan_out` sample dependent on the key in the leak runs (a key write cut by a fabric reset, and one in flight, with the chains shifting from the interlock's opening), eight gated outputs held on 3,446 shift edges, broken and held-key copies rejected; on `place-10`'s netlist chain 7 ended on `u_csr.key_low[28]_reg`, which drove `scan_out[7]` in functional mode, and the leak runs failed; fourth pass, `route-5u`'s final netlist: 16 chains of 1,689 to 1,690 flops flushed, key clear, eight gated outputs held on 3,444 shift edges, broken and held-key copies rejected (`checks-route-5u`), and sign-off's `gatesim` passes all 24 items on that netlist (`signoff-route-5u-whole`); third pass, netlist of the tree stage (`cts-8`): 16 chains of 1,689 to 1,690 flops flushed by the project's shift simulation, the 225 key flops read as zero after `test_mode`, and the eight gated port outputs held on all 3,444 shift edges; copies with a broken chain and with a held key rejected. The second pass's final netlist (1,690 to 1,691 flops) fails the port test on all eight outputs. Sign-off's `gatesim` passes all 24 items on the `cts-9` netlist with the bench of commit 786d92d (scratch configuration, `gatesim-cts9-probe`) | met on the tree-stage netlist |
| static IR drop | at most 3% per rail | fourth pass's floorplan with the tag macros' straps, on `route-5u`'s final database: VDD 2.07% (14.5 mV), VSS 1.38%, at bank 1's tag macro (sign-off `ir`, whole run `signoff-route-5u-whole` and `--only` probe `signoff-route-5u-probe`); VDD 3.43% (24 mV) at bank 1's tag macro on the first two passes (sign-off `ir`); 2.07% with the ECO round's straps over the tag macros added to the second pass's final database (sign-off's drop script rerun in a scratch folder, `ir-tag-straps-probe`, not sign-off) | met on `route-5u`, not signed off |
| global route | no overflow | sixth pass 326 (`groute-11`: M4 191, M2 80, M6 47); fifth pass, root store's high macro turned: 234 (`groute-10`: M4 117, M2 59, M6 47), and 51 against 245 on the placed databases (`gr-probe-rootmy`, `gr-probe-base`); fourth pass 781 (`groute-9`: M4 332, M6 294, M2 131); third pass 805 (`groute-8`: M4 417, M6 253, M2 116), 864 from `cts-8` (`groute-6a`); second pass 539 (`groute-5`: M4 294, M6 130, M2 100), 533 with resistance-aware layer choice (trial); first pass 1,018 | missed |
| detailed route, DRC, LVS | clean | fifth pass, current flow (`route-7`): no router violation after 12 iterations, no antenna violation, and sign-off's `lvs` passes on its final database (`signoff-route-7-lvs`); sign-off's `routing` and `drc` have not judged it; fourth pass's unrepaired global route (`route-5u`): 15 router violations after 20 iterations, at the same macro edge as `route-4`; on its final database sign-off's `drc` finds no judged marker on the 161 of 805 windows it reads and `lvs` finds 4 shorts at that edge (whole run `signoff-route-5u-whole`); the fifth pass turns that macro and has not been routed; third pass: 12 router violations after 20 iterations (`route-4`), all at the root store's east macro; second pass: no router violation after 13 iterations (`route-3`); sign-off's `routing` and `lvs` pass; `drc` finds 4 markers of V7.M7.EN.1 at y = 6.75 um on the 161 of 805 windows it reads; first pass: 7 router violations, `drc` V7.M7.EN.1 (100 markers), `lvs` 3 shorts | router clean and LVS met on `route-7`; router and LVS missed on `route-5u` at one macro edge; DRC met on the windows read on `route-5u`; not signed off |
| reserved M7 tracks | no block wire, pin or supply shape | 27,400 M7 shapes of `route-5u`'s final database clear (project's check); 23,999 M7 shapes of the second pass's final database clear of the 1,772 reserved tracks (project's check) | met |
| clock tree, SS | skew and insertion written down | fourth pass, `route-5u`'s final database, extracted: `clk` 444.2 to 570.8 ps over 26,976 sinks, skew 126.6 ps; `hclk` 432.4 to 454.4 ps (project's clock report); second pass, routed and extracted: `clk` 462.3 to 576.0 ps over 26,976 sinks, skew 113.8 ps (first pass 152.1 ps); `hclk` 134.8 to 137.6 ps before an ECO chain (project's clock report); sign-off `clocks` on `route-7`'s final database (`signoff-route-7-timing`): port skew 49.4 ps against 45.45 ps (62 of 3,524 port registers) and clock slew 70.7 ps at TT against 60 ps (11 of 27,064 pins); on `route-5u`: port skew 69.5 ps against 45.45 ps (2 of 3,524 port registers, `mdc_rd_data[292]`) and clock slew 103.4 ps at TT against 60 ps (35 of 27,064 pins); on the second pass: port skew 46.1 ps against 45.45 ps (1 of 3,525 port registers) and clock slew 118.1 ps at TT against 60 ps (50 of 27,064 pins) | written down; sign-off `clocks` open |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (sign-off `mutants`, commit 4dbe17e) | met |
| coverage | 90% of lines and branches | 99.05% of lines, 98.68% of branches (sign-off `coverage`, commit 4dbe17e) | met |

## State

Closed: the specification, interface, integration notes and design review table; both
Murphi protocol models (`make model`); the full RTL at two lanes, which passes every run of the
bench, the four-state reset check and the mutant and coverage bars; synthesis under the size
bar; the floorplan, power grid and placement of the full design with the floorplan check
passing; the clock tree with its macro clock drivers; detailed routing of the second pass with
no router violation; the project's own checks on the second pass's final database (the
reserved-track check, with its copy holding a wire on a reserved track rejected, and the SLVT
share) and on the first pass's netlist (the scan shift simulation with 16 chains flushed and
key flops clear, and both a copy with a broken chain and a copy that holds the key in test
mode rejected). Sign-off's equivalence of the final netlist with the synthesized one passes
on both passes.

RTL freeze: the RTL was frozen at commit 765a59c, whose synthesis at `HASH_LANES` = 2 gave
140,830 cells, 21,743.8 um2 of standard cells, 204.5 um2 of taps and 15,833.4 um2 of macros.
The outline that this gives at 52% starting utilization and 1.5 to 1 is fixed from then on: a
die of 340.20 x 226.80 um (77,157.4 um2) and a core of 331.56 x 218.16 um (72,333.1 um2).
Since then the RTL has changed three times, each time for a failing check. Commit a0148ba gave the
core reset synchronizer a second stage ahead of its per-unit copies (`crossings`,
reset/rst_n) and gated the clk-domain port valids and readies with the test clear (`gatesim`,
final/test=csr). Commit e73d863 makes an initialization hold the root store, so that every
walk under way is discarded and none starts until the initialization's last write is accepted
(bench `test=walks`, a walk across `INIT_CMD` that filled the old tree; specification 4.7).
Commit 4dbe17e makes the scan interlock wait for the register block's `hclk` copy of the test
clear on the held AHB write data, and makes a fabric reset clear the write data of an access
that it cuts (register block unit bench: the interlock opened with a key half held after a key
write cut by a fabric reset or in flight; specification 8.4). The synthesis script keeps
don't-care state since commit c7cfea7 for the `rtl` check. The RTL of commit a0148ba
synthesizes to 141,381 cells and starts at 52.4% in the frozen outline; the current RTL gives
140,536 cells (`synth-11`) and starts at 52.3%.

Open: both earlier passes reached a routed database, fill and GDS. The first pass was judged
by the whole sign-off in both modes, which never ended its routing, levels, goals and record
checks; every failing check stands in `signoff/pending` with its figure and in
`runs/full-pass.rst`. The second pass (`runs/second-pass.rst`) routed without a router
violation but misses setup at SS by 573.6 ps: global routing left 539 overflow in the east
banks' column, and the sequencer's high-fanout nets through it carry up to 427 ps of wire delay.
A repair-only ECO probe on its extracted wires reached -53.8 ps; routing those changes has not
been tried on it. Its whole sign-off run ended with 18 checks passing, among them routing,
lvs, crossings, equiv, power and grid, and with slack, electrical, clocks, drc, ir, rtl and
gatesim open. Its netlist fails `gatesim` final/test=csr, for two causes: the test-clear
copies on chains, which the third pass's flow removes, and a bench read of `STATUS` while the
chains shifted, which commit 786d92d moves ahead of the shifting. The third pass
(`runs/third-pass.rst`) has been globally routed with 805 overflow, mostly under the root store's
east macro, and -258.5 ps after setup repair on global-route parasitics (`groute-8`). Its
detailed routing (`route-4`) left 12 router violations at the root store's east macro and
-317.3 ps on extracted wires; on its netlist sign-off's `rtl` and `equiv` checks pass, and on
its tree-stage netlist `gatesim` passes (scratch configurations, `rtl-route4-probe` and
`gatesim-cts9-probe`). Its ECO round repaired setup to -48.8 ps and shift-mode hold to +2.0
ps on estimates (section 8 of the run record); the round's routing, fill, GDS and whole
sign-off have not ended. The fourth pass (`runs/fourth-pass.rst`) rebuilt every stage
up to global routing in an empty build folder, with the grid's stub ends and the tag macros'
straps drawn at the floorplan, and reads -260.6 ps on global-route parasitics after repair
(`groute-9`). Its unrepaired global route, detail-routed to GDS (`route-5u`), was judged by a
whole sign-off run (`signoff-route-5u-whole`: 23 checks pass, `rtl` and `gatesim` among them;
`routing` and `lvs` fail at the root store's high macro's east edge; `slack`, `clocks` and
`electrical` stay open). The fifth pass (`runs/fifth-pass.rst`)
turns the root store's high macro, leaves 234 overflow at global route (`groute-10`) and
-269.4 ps after repair; its detailed route (`route-6`, after that sign-off run, which left no
memory for it beside) leaves 2 router violations and -318.0 ps extracted, not yet repaired. The
current flow's detailed route (`route-7`, of the bounded repair `groute-10b`) leaves no router
violation and -334.2 ps extracted, and sign-off's `lvs` passes on its final database. On that
database sign-off's `slack` reads `func` SS -334.2 ps (5,200 endpoints), TT -134.6 ps, FF
-36.9 ps and hold -47.8 ps at FF in both modes, and `electrical` 3,061 slew pins (worst 0.792
ns); its `routing` check was stopped for memory and has not judged it. The ECO round on
`route-7` (`eco-7`) repaired setup to -65.4 ps and hold to +2.0 ps on estimates for its changed
nets; its first routing stopped with DRT-0206 on 29 nets whose pins had changed under kept
wires (fixed in commit 3a601cc), and its second routing (`eco-7b`) had not converged when the
session's time ran out (see `runs/fifth-pass.rst`, section 8). A second ECO round (`eco-8`, commit
9516728) also sizes up clock-tree buffers with slow or late sinks and frees resized cells in
legalization; it repaired setup to -55.9 ps on estimates, and its routing, after two attempts
stopped by pins without access (DRT-1231), stood at 93 violations after nine iterations, the
last two of which took 23 and 22 minutes on one thread, and was stopped for the session's time
without a database (section 10). A probe that also routes again every net with a pin at the
root store's high macro's east edge (`eco-8c`, commit 6f6c4e1) ended its twenty iterations
with 10 router violations, all at that edge, and reads -179.9 ps (TNS -48.4 ns) and hold
-21.0 ps on its extracted wires; no fill or sign-off has run on it. On `final-r7` the
project's scan shift simulation and clock report pass. All of these databases were lost when
the machine that held them was replaced; `eco-10`, a repeat of `eco-8c`'s routing, ended
there unread. They are of the RTL of commit aebd153, so none of them carries the RTL of
commits e73d863 and 4dbe17e. The sixth pass (`runs/sixth-pass.rst`) lays out the current RTL
from synthesis with the scan stitch of commit 166f576, which ends no chain on a key flop: it
is placed (`place-11`, -56.7 ps on placement estimates), its netlist passes the scan shift
simulation with the new leak runs, its tree stage (`cts-12`) reads -85.9 ps and hold +0.9
ps, and its global route (`groute-11`) leaves 326 overflow and -210.3 ps after repair; its
detailed route, ECO round, fill, GDS and sign-off have not run to an end.
Sign-off's `rtl`, `equiv`, `gatesim` and `crossings` therefore have no final netlist of the
current RTL to judge, and the acknowledge's crossing entry is unjudged. `make signoff` has not run from a clean checkout: its stages take about ten
hours in all here (detailed routing about 2.5 hours and a whole sign-off run about 5.5 hours),
and it has not been run end to end. The block is not signed off.

Known weaknesses, found by tests, probes or reading, and not yet mended:

- A second `INIT_CMD` written during an initialization leaves tree ready set from the end of
  the first run through the whole second run.
- Misses on several leaves under one absent L1 block restart walks after merging on the
  parent: six reads fetched the leaves seven times. Answers are correct.
- The sequencer works on one job at a time. A leaf overflow takes about 4,400 cycles for its
  64 lines, and initialization writes one block per pad round trip. The walker has one fill in
  flight at a time.
- The test-mode clear leaves the data of the walk-slot buffers in place and clears their valid
  state; the data is counter and MAC data that DRAM holds in the clear.
- Mutants 2, 10, 14 and 27 of the all-module draw survive (commit 4dbe17e), as does control mutant 95
  (`locked_lookup_window` with its `S_WAIT_XB` term stuck at 1), which is equivalent: the
  sequencer has one crossbar request at a time and waits in `S_WAIT_XB` until its reply, so the
  term is true whenever a reply arrives. Mutant 2 (root store minor select of slot 33) acts only on root-store increments granted
  in back-to-back cycles, which the sequencer never issues, since it waits for each response.
  Mutant 27 (victim release for any source) needs a new victim during a write-back chain, and
  no fill takes place during a chain. Mutant 14 (one test-clear copy missing from the scan
  interlock) keeps the internal scan enable low, which only a netlist scan shift shows. A
  probe build with each mutant switched on gave the same checksum of every output port on
  every edge in all 12 bench runs. Mutant 10 (the register block's acknowledge of the
  applied test clear stuck at 0) also keeps the interlock closed; the sign-off bench may not
  reach inside the design, and the register block's unit bench (`make unit`) fails on it
  with the interlock still closed 40 cycles after `test_mode`.
- Word 0 of each lane's staging array in `mee_front_lanes` is never written, because that word
  goes straight to the lane. Since commit aebd153 a step reads zero at pointer 0, a value that
  never occurs in a step, instead of that word, for sign-off's `rtl` check, which on the second
  pass found the 128 `in_word` registers of the two lanes differing from the RTL from random
  start states; on the third pass's routed netlist the check passes (`rtl-route4-probe`).
  Yosys still warns that the word has no driver, because the array read is
  elaborated before the select drops it.
- 74 RTL register bits are never read (the upper bits of the crossbar's stage records, three
  low bits of the front end's bound line, one walker owner-count bit, one metadata ring bit and
  one root-store opcode bit), so synthesis drops them; they can change no output.
- The east banks' operation logic is placed about 50 um west of its channel mouth, against the
  arrangement of the specification, and the band in that column overflows in global routing.
  The congestion iterations then send long east-west nets round the crowded horizontal layers:
  on the first pass's routed block the worst nets run two to three times their bounding box,
  which accounts for most of the setup loss from -84.9 ps after the tree to -516.2 ps. The
  second pass places in routability-driven mode and still overflows there (539, of which the
  20 um squares between x = 240 and 280 um hold the most); its setup went from -85.5 ps after
  the tree to -412.1 ps at global route and -573.6 ps routed, the worst through two sequencer
  buffer nets (fanout 6 and 56) with 345 and 427 ps of wire delay. Resistance-aware layer
  choice in global routing changed neither (533 overflow, -419.1 ps), and critical-net
  precedence gave identical routes on both passes. In the third pass (`groute-6a`, 864
  overflow) the east column holds 173 and the band under the root store's east macro 612,
  with the root store's nets and bank 0's write data named there. Traced to their registers
  (`congestion-trace-8`), the long nets there are the crossbar's returns to the front end
  (about 540) and the crossbar's one 512-bit write-block register, which flattening names
  after bank 0's port and which feeds all four banks and the root store (about 310).
- Nets that the router sent round the congestion miss the slew limit on extracted wires while
  their placement estimate passes (5,285 pins against 147), so repair_design leaves them: the
  scan-enable branches to the split clock gates reach 2.18 ns. On the second pass the same
  branches reach 2.76 ns, with 4,299 pins over at `func` SS and 22 drivers over their
  capacitance limit (sign-off's reports). The first ECO round opens only those nets to repair
  on placement estimates with an 80 um wire limit (since commit 574931c; formerly the shift
  round's work); in the trial on the second pass it repaired 1,022 nets, and 912 pins over the
  slew limit and one driver over its capacitance limit were left on estimates, 296 of them the
  split gates' test-enable pins of that pass. The worst of them
  come from the tree stage itself: the split clock gates joined the scan enable's leaf nets
  after those were buffered, and on `cts-8` their test-enable pins already show up to 890 ps.
  Since commit ef12af2 the enable is buffered after the split, and run `cts-9` shows no slew or
  capacitance violator at the tree stage; no routed block has it yet.
- `gatesim` final/test=csr failed on both earlier passes' netlists from all four starts, for
  two causes. Synthesis names the test-mode synchronizer's eight output copies after the unit
  nets they drive (`u_md.test_clear_reg`, `u_csr.u_clear_sync.d[0]_reg` and the like), so the
  scan swap's name pattern missed them and they sat on chains, against specification 8.4; the
  metadata port then presented writes during shifting. The flow leaves them unscanned since
  commit a6350cb, and the scan shift simulation's port test, added for this, fails on the
  second pass's netlist and passes on the third pass's tree-stage netlist. The bench also read
  `STATUS` while `scan_en` toggled in test mode, which on a scanned netlist shifts the register
  block's flops, so the read ended with an error response even on the `cts-9` netlist. Since
  commit 786d92d the bench reads it before the chains shift, and the specification says that
  register transfers have no defined answer once the chains have shifted. On `route-5u`'s
  final netlist (fourth pass) all 24 `gatesim` items pass (`signoff-route-5u-whole`).
- A bare `drt::check_drc` on the first pass's routed database found 45 markers (end-of-line
  keep-out, corner and metal spacing, minimum width) in a box of 15 x 60 um at bank 2's west
  channel, where the router's last iteration had reported none. Sign-off's `routing` check
  leaves out the markers that its tiles' edges produce. It passes on the second pass's routed
  block and has not reported on the first, so whether these markers stood there is not known.
- After routing, `clk` skew at SS grew from 89.4 ps (tree stage) to 152.1 ps, and hold misses
  of up to 72 ps appeared on scan connections between leaves.
- Hold repair after the tree may take setup slack. Its delay cells on input ports cost those
  paths up to 85 ps, and they hold the worst path of run `cts-6`. In the ECO round hold repair
  may not take setup slack, and it left 23.2 ps (RSZ-0064).
- The detailed router needs about 32 GB on this design, beside which a whole sign-off run does
  not fit in the machine's 48 GB: in `signoff-route-5u-whole` its main process held 14.6 GB and
  a routing-check tile 11 GB at once, and the fifth pass's route (`route-6a`) was stopped for
  that.
- Repair on global-route parasitics did not finish its first `repair_design` iteration in 17
  minutes, so the global route stage runs only setup repair (about 40 minutes) on those
  parasitics. Opened only to the 2,264 slow pins, it was still in its first iteration after
  16 minutes in `groute-9a`, its stack in the global router, which the resizer calls for each
  new buffer; since commit 5d9c026 the stage repairs those nets on placement estimates, which
  left 1,271 of them slow on their global routes (`groute-9`). Its
  incremental route afterwards ran over 45 minutes without output in `groute-6a`, with the
  default 50 iterations and no congestion allowed, and was stopped; bounded since commit
  815606e, it ended in a few minutes in `groute-8`.
- The ECO round's functional hold repair left 14.9 ps at `mdc_rd_data[464]_reg/D` in the trial
  on the second pass (RSZ-0064), and stopped at -75.9 ps at `u_xbar.u_bank1.bus_minor[0]_reg/D`
  on the third pass. That endpoint shows the cause: its hold path starts at a register behind
  bank 1's write-copy clock gate, clocked at 248.2 ps at FF, and ends at a register of the
  register tree, clocked at 393.4 ps, because the gate hangs on the upper tree above the
  register tree's two delay buffers (scratch timing of the ECO's repaired database on route-4's
  wires, `holdpath-eco-3`). The hold buffers then sit on a chain that the endpoint's setup
  paths share, which reads -270.6 ps there in the same scratch timing. Clock gates' branches
  against the register tree are not balanced by the flow.
- Both detailed routes of the congested hotspot left their last violations at one place: the
  east edge of the root store's high data macro (x = 212.53 um, off the 54 nm site grid),
  between y = 175 and 193 um, on M4 at the macro's edge and on M6 (12 in `route-4`, 15 in
  `route-5u`), and sign-off's `lvs` finds 4 shorts there on `route-5u`. The fifth pass turns
  that macro (commit 2153cab) and its global route leaves no overflow over it; whether the
  violations and shorts go is known only after its detailed route.
- The global route stage's setup repair stalls: its worst slack stood between -230 and -236 ps
  from about the 100th to the 1,700th iteration in `groute-10` (about 70 minutes), as at
  -228.7 ps in `groute-9`, while its total fell by about 5%. Since commit 6d47fae it stops
  after 300 iterations (`groute-10b`: -277.6 ps and TNS -181.5 ns after the incremental route,
  against -269.4 ps and -203.0 ns, in 22 minutes against 74).
- On `groute-10`'s global-route parasitics the worst path (the metadata port's `cmd_space` to
  its command output registers) has 123.5 ps of clock skew against it: the launch register
  sits on the register tree (525.5 ps), the output registers behind a clock gate on the upper
  tree (402.0 ps), where the tree's estimates put both near 453 ps. It has not been measured
  on extracted wires.
- The ECO round's routing has not ended in any pass. In `eco-7b` and `eco-8` it left 45 and
  93 violations when stopped, most of them shorts on M6; `eco-8`'s first two attempts each
  stopped on a new scan pin without an access point (DRT-1231), on nets the round had not
  touched, and its seventh and eighth iterations ran 23 and 22 minutes on one thread without
  removing a violation. The routing session writes the router's markers after every
  iteration since commit 01b57f0, and the probe `eco-8b` (the same routing again) put 92 of its
  93 markers at the east pin edge of the root store's high macro, the place where every
  detailed route before `route-7` ended with violations and where `route-7`'s whole routing
  ended clean.
- Until commit 9516728 the ECO round's legalization locked every cell placed before the round,
  resized ones too, so that a wider master could stay over its neighbours; `eco-7`'s repaired
  database (1,612 resized cells) was never put through `check_placement`. `eco-8`'s passed it.
- The ECO round's clock-tree rule took the latest register from 78.1 to 68.6 ps past clk's
  mean arrival but left 49 leaves over its 38 ps limit (`eco-8`): those leaves are late through
  their parents in the tree, which a leaf's own size does not mend.
- Every stage's content stamp includes `flow/setup.tcl`, so a change to any stage's setting
  reruns synthesis and every later stage. After such changes in the first pass the stamps of
  the unaffected stages were rewritten by hand, which the stamps cannot tell from a rerun. The
  ECO round's repaired database came from its script before the routing part was split off.

CI (`.ci/run`, which calls `make ci`) passed in 34 minutes in a clean clone of commit 267d4bc
with an empty HOME, most of it synthesis, placement and the mutants, against the 20 minutes
aimed at. That clone had no copy of the locked limits beside it, so its `lock` check read N/A.
On the landing of commit 2f51820 it passed in 1,925 s (32 minutes), and on that of commit
a871b2e in 1,690 s (28 minutes).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS
signs the block off. It also uses Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as
installed, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's rumur for
the protocol models.

## Building

| command | result |
|---|---|
| `make ci` | the test command: unit benches, lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and the early sign-off run |
| `make bench` | every bench run on the RTL |
| `make unit` | the unit benches of the lanes and of the register block with the scan interlock (seconds) |
| `make model` | the Murphi protocol models (outside CI, several minutes) |
| `make place` | synthesis, scan flops, floorplan, grid (with the stub ends and the tag macros' straps) and placement |
| `make cts` | clock gate splitting, clock trees, macro clock drivers, clock gates moved to tree nets nearer the register arrival, `hclk` chain, setup and hold repair |
| `make groute` | global routing with the track budgets, setup repair on global-route parasitics, the nets slow on their global routes repaired on placement estimates, and an incremental route |
| `make route` | detailed routing and extraction |
| `make eco` | the first ECO round: `hclk` chain, clock gates and clock-tree buffers sized up where their sinks are slow or late, nets slow on their routed wires, setup and hold repair in `func` on extracted wires, hold repair in `shift` in a session of its own, then one routing of the changed nets and of every net with a pin at the lower end of the root store's high macro's east pin edge (`ECO_REROUTE_ALL=1` routes the whole block again); the repair has a content stamp of its own, so a change to the routing alone reuses the repaired database |
| `make eco_shift` | a second ECO round in `shift`, from the first round's routed database: slow nets and hold in shift mode |
| `make eco_last` | the last ECO round, from the first round's routed database: nets slow on their extracted wires buffered, setup by sizing, pin and threshold swaps, hold in `func` and `shift`, and a routing of the changed nets alone |
| `make final` | fill, netlist, DEF and GDS, from the first ECO round's database, or with `FINAL_FROM=route` (or `eco_shift`, `eco_last`) from that stage's |
| `make signoff` | every stage to GDS, the hand-off views and the whole sign-off |

Build products go to `build/`. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review. Run records are in `runs/`.
