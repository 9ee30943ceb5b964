# Skikda-MEE

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel of a server processor's
secure memory controller. It authenticates every line of a 64 GB protected region against a tree
of split-counter blocks whose 64 top blocks stay on die, and answers each read or write of the
channel scheduler with pass or fail. The block is flat, in ASAP7, with 14 SRAM macros and a
1.1 GHz core clock.

![routed layout with fill after the drain-order ECO, run drain-eco on route-9](runs/drain/layout.png)

## Targets and measured results

The delivered layout is the drain-order ECO (`runs/drain-eco.rst`) on the sixth pass's routed
database. The sixth pass (`runs/sixth-pass.rst`) takes the frozen RTL of commit 4dbe17e with
the flow of commit 166f576 from an empty build folder through runs `synth-11`, `place-11`,
`cts-12`, `groute-11` and `route-9`. The ECO (`make drain`, commit baa842d) applies the RTL
change of `eco/drain_order.patch` by hand to `route-9`'s database, routes the five nets that it
touches (run `drain-eco`) and writes the final database with fill, netlist, DEF and GDS, from
which the hand-off views are written one corner a session. A whole `signoff run --record` with
the ECO's own configuration (`signoff/skikda_mee_drain.toml`) judged it (run `signoff-drain-whole`, verdict lines in `runs/drain/signoff-whole.txt`) and
wrote the ECO's rows of `runs/signoff.csv`. Its verdict is SIGNOFF FAIL: 25 checks pass,
`equiv` stops undecided on 130 accumulator registers against the patched RTL's own synthesis,
and `slack`, `clocks` and `electrical` stay open on their pending rows.
Every figure in this section comes from that run or from the project's own checks on the same
database (`checks-drain`), unless a row says otherwise. The frozen design's own final
database (`final-r9`, no ECO, run `signoff-route-9-whole`) had the same timing, clock and
electrical figures, to 0.1 ns of setup TNS.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, setup met | sign-off `slack`: `func` SS WNS -249.0 ps, 6,348 of 57,556 endpoints (TNS -359.8 ns), from bank 0's high data macro to `u_xbar.bank_block[113]_reg`; TT -82.1 ps (338 endpoints); FF met; output setup -17.0 ps at `md_wd_valid` (2 of 521). On the way: -56.7 ps placed, -85.9 ps after the tree, -336.0 ps at global route and -210.3 ps after its repair; no repair after detailed routing | missed |
| fabric clock | 2.0 ns | worst `hclk` setup slack +245.0 ps at `func` SS (sign-off's report) | met |
| hold at FF | met | sign-off `slack`: `func` FF -64.2 ps, 1,955 endpoints (-26.6 ns), `shift` FF -64.2 ps, 1,996 endpoints, the worst on scan connections in the root store (`u_xbar.u_root.increment_select[27]_reg` to `u_xbar.root_block[148]_reg/SI`); also -53.3 ps at SS and -58.6 ps at TT | missed |
| throughput of reads, `HASH_LANES` = 2 | at most 8 cycles a line per lane (one line every 4 cycles, 17.6 GB/s), writes not rated | 2040 x 2 / 511 = 7.98 (`test=workload`) | met on RTL |
| counter-cache lookup | exactly 6 cycles at every bank and the root store | 6 at minimum and maximum (`test=latency`) | met on RTL |
| reset release | every ready on `clk` first high at the fifth rising `clk` edge after `rst_n` rises; an AHB transfer sampled at the second `hclk` edge after `hresetn` rises has no effect, one at the third is served | the bench checks every core release in all 12 runs and reads ID at both `hclk` edges in `test=csr` (`function-release`), also on the ECO's final netlist (`gatesim-release-drain`); a copy with the reset synchronizer's fanout condition inverted fails all 12 runs (`bench-fanout-mut`), and four probe copies, each moving one release by one edge, fail `test=csr` (`release-probes`, `runs/release-edges.rst`) | met on RTL |
| size | about 50,000 cells; sign-off bar 150,000 cells | 140,536 cells in synthesis's count (`synth-11`; sign-off counts 140,522, `size` PASS), 164,292 placed, 171,244 function cells (taps and fill left out) in the final database; 27,069 flops, 14 macros | bar met; planned size missed |
| outline | 1.5 to 1, 52% starting utilization | die 340.20 x 226.80 um, core 331.56 x 218.16 um, frozen; 52.3% at the floorplan, 55% placed | met |
| SLVT share | at most 25% of cells | 3,022 of 171,244 cells, 1.76% (project's check) | met |
| scan | 16 chains within 10% | 16 chains of 1,690 or 1,691 flops flushed on the final netlist; 257 key flops (32 of them the held AHB write data) clear after `test_mode`; no `scan_out` sample depends on the key in the leak runs (a key write cut by a fabric reset, and one in flight); eight gated outputs held on 3,446 shift edges; copies with a broken chain and a held key rejected (project's scan shift simulation); sign-off `gatesim` passes all 24 items on the same netlist | met |
| static IR drop | at most 3% per rail | VDD 2.07% (14.5 mV), VSS 1.38%, at bank 1's tag macro (sign-off `ir`) | met |
| global route | no overflow | 326 (`groute-11`: M4 191, M2 80, M6 47) | missed |
| detailed route, DRC, LVS | clean | no router violation after 10 iterations and no antenna violation (`route-9`); the ECO's routing of its five nets ended with none (`drain-eco`); sign-off `routing` passes its six items; `drc` passes on the 161 of 805 windows that it reads; `lvs` passes | router, routing and LVS met; DRC met on the windows read |
| reserved M7 tracks | no block wire, pin or supply shape | 20,790 M7 shapes of 173,158 routed nets, the supply, pins and fill clear of the 1,772 reserved tracks (project's check; a copy with a wire on a reserved track rejected) | met |
| clock tree, SS | skew and insertion written down | `clk` 433.6 to 555.5 ps over 26,979 sinks, skew 121.9 ps (OCV skew 172.7 ps); `hclk` 455.2 to 458.7 ps over 106 sinks (project's clock report on extracted wires); sign-off `clocks`: port skew in `func` 50.2 ps at SS against 45.45 ps on 96 of 3,525 port registers (`mdc_rd_data[469]_reg`), 48.0 ps at TT and 46.7 ps at FF; clock slew 87.3 ps at TT against 60 ps on 7 of 27,071 register clock pins, in both modes | written down; sign-off `clocks` open |
| electrical | slew 0.32 ns, capacitance per Liberty | sign-off `electrical`: 2,566 pins over the slew limit at SS (worst 0.64 ns), 1,233 at TT, 1,284 at FF; 9 drivers over their capacitance limit at SS (worst 29.5 fF against 23.04 fF), in both modes | missed |
| drain-order ECO | a drained write reads back pass under any metadata back-pressure; layout changed only by the patch | the drain-order bench fails on the frozen RTL (5 of 49 stall starts, 8 of 40 command-channel points at two lanes) and passes on the patched copy at two and four lanes (`drain-lanes`); sign-off `frozen` passes (2 cells added, 8 nets rerouted, none moved); `rtl` passes; `equiv` undecided on 130 accumulator registers against the resynthesis and passes against `synth-11`'s netlist with the change | met but for `equiv` against the resynthesis |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (sign-off `mutants`; the same with the reset release checks on the frozen RTL, `function-release`) | met |
| coverage | 90% of lines and branches | 99.05% of lines, 98.68% of branches (sign-off `coverage` on the patched RTL with both benches; the same on the frozen RTL with the reset release checks, `function-release`) | met |

Earlier passes, each with its run record; their netlists are of older RTL, and none of their
databases is kept:

| pass | RTL and flow | runs | result |
|---|---|---|---|
| first (`runs/full-pass.rst`, `runs/eco-first.rst`) | RTL 765a59c, synthesis f9a1cfe, flow 03017fb | `synth-7` to `route-2` | routed to GDS (7 router violations), whole sign-off: `func` SS -516.2 ps, hold `func` FF -65.9 ps and `shift` FF -270.8 ps; `drc` V7.M7.EN.1 (100 markers), `lvs` 3 shorts |
| second (`runs/second-pass.rst`) | RTL a0148ba, synthesis c7cfea7, flow 44ecbbe | `synth-8` to `route-3` | no router violation; whole sign-off: SS -573.6 ps, hold FF -71.5 and -203.0 ps; `routing`, `lvs`, `crossings`, `equiv` pass; `gatesim` final/test=csr fails |
| third (`runs/third-pass.rst`) | RTL aebd153, flow a6350cb, 815606e, ef12af2 | `synth-9` to `route-4`, ECO `eco-3` | 805 overflow; 12 router violations at the root store's east macro; -317.3 ps extracted; ECO repair to -48.8 ps on estimates, not routed |
| fourth (`runs/fourth-pass.rst`) | RTL aebd153, flow 8b807ac, 703e75d, 5d9c026 | `synth-10` to `groute-9`, `route-5u` | 781 overflow; 15 router violations at one macro edge; whole sign-off: SS -601.4 ps, 23 checks pass, `routing` and `lvs` fail at that edge |
| fifth (`runs/fifth-pass.rst`) | RTL aebd153, root store's high macro turned (2153cab), flow up to 019fdde | `groute-10`, `route-7`, `final-r7`, ECO rounds `eco-7` to `eco-10` | 234 overflow; `route-7` clean, `lvs` passes, SS -334.2 ps, hold FF -47.8 ps; the ECO rounds repaired to -55.9 ps on estimates, and their routing did not end (best probe `eco-8c`: 10 router violations, -179.9 ps) |

## State

Closed: the specification, interface, integration notes and design review table; both
Murphi protocol models (`make model`); the full RTL at two lanes with the drain-order patch,
which passes every run of the bench, of the drain-order bench (at two and four lanes) and of
the unit benches, the four-state reset check and the mutant and coverage bars, and whose
reset release edges the bench checks at the ports (`runs/release-edges.rst`);
synthesis under the size bar; the floorplan, power grid and placement of the full design with
the floorplan check passing; the clock tree with its macro clock drivers; detailed routing of
the frozen RTL with no router violation (`route-9`) and the drain-order ECO on it with none
(`drain-eco`); the hand-off views (abstract, netlist, GDS and a timing view for each of SS, TT
and FF, each written in a session of its own). On the ECO's final database 25 of sign-off's
checks pass, among them `frozen` against `route-9` (two cells added, eight nets rerouted,
nothing moved), `lvs`, `drc` on the windows it reads, `crossings`, `rtl` and `gatesim`, and so
do the project's four-state check, scan shift simulation, reserved-track check, SLVT share and
clock report (`checks-drain`).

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
don't-care state since commit c7cfea7 for the `rtl` check. The current RTL gives 140,536 cells
(`synth-11`) and starts at 52.3% in the frozen outline.

The last RTL change is an ECO and leaves `rtl/` as frozen. `eco/drain_order.patch` keeps the
leaf-overflow drain open while a MAC-slot write waits in the front end's command register, so
that the sequencer's read of that MAC line follows the write in command order (specification
4.5, review item R3). The drain-order bench in the same patch fails on the frozen RTL and
passes on the patched copy at two and four lanes (`make drain-lanes`). The patched RTL
synthesizes to 141,067 cells in the synthesis script's count (`drain-synth`), and
`eco/drain_order.tcl` makes the change on `route-9`'s database with one OA21 and one buffer.

The whole sign-off run `signoff-drain-whole` ran the bench before its reset release checks
were added. With them, `bench`, `coverage` and `mutants` ran again on the frozen RTL
(`function-release`), and `gatesim` passed on a new synthesis of the same RTL (`synth-12`,
run `gatesim-release-synth`) and, with the ECO's configuration, on the ECO's final netlist and
the patched RTL's synthesis (24 of 24 items, run `gatesim-release-drain`). That final netlist
comes from a rebuild from an empty build folder (`route-10`, `drain-eco-2`) whose overflow,
router violations, routed timing and ECO routing repeat `groute-11`, `route-9` and
`drain-eco`. The other checks of `signoff-drain-whole` did not run again, and the frozen
design's own final netlist has not run the new checks.

Open, on the ECO's final database: sign-off's `equiv`, `slack`, `clocks` and `electrical`.
`equiv` leaves the next states of 130 accumulator bits of the hash lanes undecided against the
patched RTL's own synthesis, which maps their XOR trees differently from `synth-11`; `rtl`
passes against the patched RTL with the same accumulators resting on random runs, as on the
frozen design. Against `synth-11`'s netlist with the same change made by
`eco/drain_netlist.py`, `equiv` passes all six items (`make drain-equiv`, run
`signoff-drain-equiv-netlist`). Setup misses by 249.0 ps at SS, the worst paths on long wires from
bank 0's high data macro to the crossbar, and hold by 64.2 ps at FF, its worst on a scan
connection; 2,566 pins miss the slew limit on their routed wires. The stage that mends these is the ECO round
after routing (`make eco`, then `FINAL_FROM=eco make final`): setup, hold and slow-net repair
on the extracted wires and a routing of the changed nets. It has not run on the current
layout, whose ECO carries only the drain-order change. Its repair session alone ran on
`route-9` (`eco-11`): -69.9 ps of setup and -31.3 ps of hold in `func` on placement estimates,
not routed. Its scripts stay in the tree outside CI and `make signoff`, and ran last with
routing on the fifth pass's `route-7`: commit 9516728 for `eco-8`, commit 6f6c4e1 for the
probe `eco-8c`, and commit 019fdde for `eco-10`; no routing of their changes ended clean
(`eco-8c`: 10 router violations at one macro edge, -179.9 ps extracted). The block is not
signed off.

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
- Mutants 2, 10, 14 and 27 of the all-module draw survive (commit 4dbe17e, and the same with the
  drain-order patch in `signoff-drain-whole`), as does control mutant 95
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
- The leak runs of the scan shift simulation have not been seen to fail on the race that
  commit 4dbe17e mends, since no netlist of the RTL before it was built with the current scan
  stitch; the register block's unit bench has (12 errors on the old RTL).
- The drain-order bench's command-channel run opens `md_cmd_ready` for 4 cycles of every 20.
  A strictly periodic ready in one cycle of five never failed on the frozen RTL in any start,
  phase or traffic mix tried, because the waiting slot write is granted within about 11
  cycles and the sequencer's read comes about 13 cycles after it is loaded. Its failing
  windows are narrow (5 of 49 stall starts at two lanes, 2 at four), every group starts from
  an idle engine, and only leaf overflows are swept.
- Sign-off's `bench` check runs the 12 runs of the top-level bench and not the drain-order
  bench, which sign-off counts for coverage and mutants only (`[[extra_bench]]`). Its verdicts
  come from `scripts/drain_lanes.sh`. The drain-order bench repeats the top-level bench's
  set-up and register tasks.
- Word 0 of each lane's staging array in `mee_front_lanes` is never written, because that word
  goes straight to the lane. Since commit aebd153 a step reads zero at pointer 0, a value that
  never occurs in a step, instead of that word, for sign-off's `rtl` check. Yosys still warns
  that the word has no driver, because the array read is elaborated before the select drops it.
- 74 RTL register bits are never read (the upper bits of the crossbar's stage records, three
  low bits of the front end's bound line, one walker owner-count bit, one metadata ring bit and
  one root-store opcode bit), so synthesis drops them; they can change no output.
- Global routing overflows in every pass (326 in `groute-11`, most on M4 and M2). On earlier
  passes the east banks' operation logic was placed about 50 um west of its channel mouth,
  against the arrangement of the specification, and the long nets at the worst bins were the
  crossbar's returns to the front end and its one 512-bit write-block register, which feeds
  all four banks and the root store (`congestion-trace-8`, third pass). On the first pass's
  routed block the worst nets ran two to three times their bounding box, and in every pass
  setup fell from about -85 ps after the tree to between -249 and -601 ps routed.
- Nets that the router sent round the congestion miss the slew limit on extracted wires while
  their placement estimates pass, so the repairs before routing leave them (2,566 pins on
  the ECO's final database, as on `final-r9`). The ECO round opens those nets to repair on placement estimates with an 80 um
  wire limit; it has not run on this pass.
- The global route stage's repair works on global-route parasitics only for setup: a
  `repair_design` there did not finish its first iteration in 17 minutes, so slow nets are
  repaired on placement estimates, and its setup repair stalls (between -230 and -236 ps for
  1,600 iterations in `groute-10`), so it stops after 300 iterations.
- Hold repair after the tree may take setup slack; its delay cells on input ports cost those
  paths up to 85 ps in `cts-6`. In the ECO round hold repair may not take setup slack, and it
  left -75.9 ps at one bank register on the third pass (RSZ-0064): its launch register sits
  behind a clock gate on the upper tree, clocked 145 ps before the capture register at FF.
  Clock gates' branches against the register tree are not balanced by the flow, and the ECO
  round's clock-tree rule left 49 leaves late through their parents (`eco-8`).
- `clk` skew at SS grows from the tree stage to routing (121.9 ps on the ECO's final database; 89.4 to
  152.1 ps on the first pass). The worst hold miss (-64.2 ps at FF) is a scan
  connection from a root-store register on the register tree, clocked at 251.8 ps, to one
  behind a root-store clock gate on the upper tree, clocked at 357.3 ps: the gate's leaf
  buffer `clkbuf_leaf_52_clk` takes 99.4 ps behind `clkbuf_4_13__f_clk`, which drives 79.5 fF
  of routed wire, and whose leaf has the worst clock slew of the clock report.
- The ECO round's routing has not ended in any pass. On the fifth pass its first two attempts
  each stopped on a new scan pin without an access point (DRT-1231) on nets the round had not
  touched, and 92 of `eco-8b`'s 93 markers lay at the root store's high macro's east pin edge.
- The detailed router needs about 31 GB on this design, beside which a whole sign-off run does
  not fit in the machine's 48 GB (its routing check holds about 26 GB), so the two run one
  after the other.
- A bare `drt::check_drc` on the first pass's routed database found 45 markers in a box of
  15 x 60 um at bank 2's west channel, where the router's last iteration had reported none;
  sign-off's `routing` check leaves out the markers that its tiles' edges produce.
- Every stage's content stamp includes `flow/setup.tcl`, so a change to any stage's setting
  reruns synthesis and every later stage.

CI (`.ci/run`, which calls `make ci`) passes with an empty HOME; on the landing of commit
9941762 it passed in 1,641 s (27 minutes), most of it synthesis, placement and the mutants,
before the drain-order bench and the ECO's bench check joined it. With them, `make ci` from a
clean clone of commit 03ff391 passed here in about 26 minutes, against the 20 minutes aimed at.
With the reset-release probes added, `.ci/run` from a clean clone of commit 6ba2992 with an
empty HOME passed here in 31.7 minutes, beside a flow run on 12 threads.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS
signs the block off. It also uses Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as
installed, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's rumur for
the protocol models.

## Building

| command | result |
|---|---|
| `make ci` | the test command: unit benches, the reset-release probes, the drain-order bench at two and four lanes, lock, design, bench, coverage and mutant checks, the lock, design and bench checks with the ECO's configuration, the flow through placement, the floorplan check and the early sign-off run |
| `make bench` | every bench run on the RTL |
| `make unit` | the unit benches of the lanes and of the register block with the scan interlock (seconds) |
| `make release-probes` | the bench's register run on the RTL, which must pass, and on four copies of the reset synchronizer, each moving one release by one edge, which must fail with the check named in `scripts/release_probes.sh` (about 90 seconds) |
| `make model` | the Murphi protocol models (outside CI, several minutes) |
| `make place` | synthesis, scan flops, floorplan, grid (with the stub ends and the tag macros' straps) and placement |
| `make cts` | clock gate splitting, clock trees, macro clock drivers, clock gates moved to tree nets nearer the register arrival, `hclk` chain, setup and hold repair |
| `make groute` | global routing with the track budgets, setup repair on global-route parasitics, the nets slow on their global routes repaired on placement estimates, and an incremental route |
| `make route` | detailed routing and extraction |
| `make eco` | closure stage, not run on the current layout: the first ECO round: `hclk` chain, clock gates and clock-tree buffers sized up where their sinks are slow or late, nets slow on their routed wires, setup and hold repair in `func` on extracted wires, hold repair in `shift` in a session of its own, then one routing of the changed nets and of every net with a pin at the lower end of the root store's high macro's east pin edge (`ECO_REROUTE_ALL=1` routes the whole block again); the repair has a content stamp of its own, so a change to the routing alone reuses the repaired database |
| `make eco_shift` | closure stage, not run on the current layout: a second ECO round in `shift`, from the first round's routed database: slow nets and hold in shift mode |
| `make eco_last` | closure stage, not run on the current layout: the last ECO round, from the first round's routed database: nets slow on their extracted wires buffered, setup by sizing, pin and threshold swaps, hold in `func` and `shift`, and a routing of the changed nets alone |
| `make drain-src` | the frozen RTL and tests copied to `build/drain/src` with `eco/drain_order.patch` applied |
| `make drain-lanes` | the drain-order bench at two and four lanes: it must fail on the frozen RTL and pass on the patched copy (about four minutes) |
| `make drain` | the drain-order ECO: synthesis of the patched RTL (the netlist for `equiv`), the change made by hand on `route-9`'s database with its nets routed again (up to five attempts for DRT-1231), and the final stage on the result in `build/drain/final` |
| `make drain-equiv` | `equiv` of the ECO's final netlist against `synth-11`'s netlist with the same change (`eco/drain_netlist.py`) |
| `make drain-views`, `make drain-checks` | the hand-off views and the project's own checks (four-state, scan shift, SLVT share, reserved tracks, clock report) of the ECO's final database |
| `make final` | fill, netlist, DEF and GDS, from the routed database, or with `FINAL_FROM=eco` (or `eco_shift`, `eco_last`) from that ECO round's |
| `make signoff` | every stage to `route-9`'s database, the drain-order ECO, its views and own checks, `make drain-equiv` and the whole sign-off with the ECO's configuration (about six and a half hours here: synthesis and placement 20 minutes, the tree 20, global routing 55, detailed routing 80, the ECO 45, views and own checks 40, the whole sign-off run 2.5 hours); it has not run end to end as one command, and its parts ran one at a time |
| `make signoff-frozen` | the same for the frozen design's own final database with `signoff/skikda_mee.toml` (no ECO) |

Build products go to `build/`. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review. Run records are in `runs/`.
