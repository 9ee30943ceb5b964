# Skikda-MEE

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel of a server processor's
secure memory controller. It authenticates every line of a 64 GB protected region against a tree
of split-counter blocks whose 64 top blocks stay on die, and answers each read or write of the
channel scheduler with pass or fail. The block is flat, in ASAP7, with 14 SRAM macros and a
1.1 GHz core clock.

![routed layout with fill, first pass, run route-2](runs/final/layout.png)

## Targets and measured results

Two passes stand in this table. The first full pass took the RTL of commit 765a59c, with the
synthesis script of commit f9a1cfe, through runs `synth-7`, `place-5`, `cts-6`, `groute-3` and
`route-2` to GDS with the flow of commit 03017fb, and `signoff run` judged it in both modes
(`runs/full-pass.rst`). Its first ECO round (`runs/eco-first.rst`, flow of commit dccad0a)
repaired that routed database; its routing was stopped in the detailed router's third
iteration, after 99,360 and 5,804 violations. The second
pass runs the current RTL, synthesis script and flow (commit e25cea8 and later) and has reached
the clock tree (runs `synth-8`, `place-6`, `cts-7`). Bench, mutant and coverage figures come
from the current RTL. `runs/signoff.csv` is not written, because no whole sign-off run has
ended (section State). No figure here is signed off.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, setup met | first pass, sign-off on the routed block: WNS -516.2 ps at SS with 9,676 of 57,184 endpoints failing (TNS -1,153 ns), -268.7 ps at TT, -135.6 ps at FF; its ECO round's repair -140.1 ps (TNS -200 ns) on extracted wires before routing its changes (`eco-1`); second pass -48.3 ps placed, -85.5 ps after the tree (`cts-7`) | missed |
| fabric clock | 2.0 ns | worst `hclk` setup slack +289.1 ps at SS on the first pass's routed block (sign-off's `func` SS report) | met, not signed off |
| hold at FF | met | first pass `func` -65.9 ps, 2,297 endpoints; `shift` -270.8 ps from `hclk` to `clk` flops; ECO repair -23.2 ps in `func`, with the `hclk` tree balanced to `clk` (mean register arrival 503.4 against 498.5 ps); second pass +1.3 ps after the tree | missed |
| throughput, `HASH_LANES` = 2 | at most 8 cycles a line per lane (one line every 4 cycles, 17.6 GB/s) | 2040 x 2 / 511 = 7.98 (`test=workload`) | met on RTL |
| counter-cache lookup | exactly 6 cycles at every bank and the root store | 6 at minimum and maximum (`test=latency`) | met on RTL |
| size | about 50,000 cells; sign-off bar 150,000 cells | 141,381 cells, 27,062 flops, 120 clock gates, 14 macros (`synth-8`); 165,059 placed cells (`place-6`) | bar met at `synth-7` (sign-off `size` PASS); planned size missed |
| outline | 1.5 to 1, 52% starting utilization | die 340.20 x 226.80 um, core 331.56 x 218.16 um, frozen; 52.4% at the floorplan and 54.5% placed in the second pass | met |
| SLVT share | at most 25% of cells | 1.04% of 171,990 cells in the first pass's final database (project's check); the ECO round swapped 2,719 cells to SLVT | met |
| scan | 16 chains within 10% | 16 chains of 1,678 to 1,679 flops in the first pass's final netlist, all flushed by the project's shift simulation with the 225 key flops read as zero after `test_mode`; 1,690 to 1,691 flops placed in the second pass | met |
| static IR drop | at most 3% per rail | VDD 3.43% (24 mV) at bank 1's tag macro (first pass, sign-off `ir`) | missed |
| global route | no overflow | first pass 1,018 (`groute-3`); the ECO round's global route 496 (`runs/eco-first.rst`); second pass 539 (`groute-4`: M4 294, M6 130, M2 100) | missed |
| detailed route, DRC, LVS | clean | first pass: 7 router violations (`route-2`), sign-off `drc` fails rule V7.M7.EN.1 at the grid's stub ends (100 markers on the 161 windows checked), `lvs` finds the router's 3 shorts; the stub ends are mended in the ECO round and in the grid script | missed |
| reserved M7 tracks | no block wire, pin or supply shape | 27,053 M7 shapes of the first pass's final database clear of the 1,772 reserved tracks (project's check) | met |
| clock tree, SS | skew and insertion written down | first pass `clk` 431.0 to 583.1 ps, skew 152.1 ps; `hclk` 136.2 to 144.3 ps before its ECO chain | written down |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | met |
| coverage | 90% of lines and branches | 99.0% of lines, 98.7% of branches | met |

## State

Closed: the specification, interface, integration notes and design review table; both
Murphi protocol models (`make model`); the full RTL at two lanes, which passes every run of the
bench, the four-state reset check and the mutant and coverage bars; synthesis under the size
bar; the floorplan, power grid and placement of the full design with the floorplan check
passing; the clock tree with its macro clock drivers; the project's own checks on the first
pass's final database and netlist: the scan shift simulation (16 chains flushed, key flops
clear, and both a copy with a broken chain and a copy that holds the key in test mode
rejected), the reserved-track check (and its copy with a wire on a reserved track rejected),
the clock report per stage, mode and corner, and the SLVT share. Sign-off's equivalence of the
final netlist with the synthesized one passes.

RTL freeze: the RTL was frozen at commit 765a59c, whose synthesis at `HASH_LANES` = 2 gave
140,830 cells, 21,743.8 um2 of standard cells, 204.5 um2 of taps and 15,833.4 um2 of macros.
The outline that this gives at 52% starting utilization and 1.5 to 1 is fixed from then on: a
die of 340.20 x 226.80 um (77,157.4 um2) and a core of 331.56 x 218.16 um (72,333.1 um2).
Since then the RTL has changed once, at commit a0148ba, for two failing sign-off checks: the
core reset synchronizer has a second stage ahead of its per-unit copies (`crossings`,
reset/rst_n), and the clk-domain port valids and readies are gated by the test clear
(`gatesim`, final/test=csr). The synthesis script keeps don't-care state since commit c7cfea7
for the `rtl` check. The current RTL synthesizes to 141,381 cells and starts at 52.4% in the
frozen outline.

Open: the first full pass reached a routed database, fill, GDS and the whole sign-off in both
modes; its verdict is not PASS, and every failing check stands in `signoff/pending` with its
figure and in `runs/full-pass.rst`. A second whole sign-off run on the same database repeated
every reported figure and was stopped after 2 hours 41 minutes, before its routing, IR, LVS,
clock and record checks, to give the ECO round's router the memory it needs. The ECO round's
repair brought setup at SS from -516.2 to -140.1 ps on extracted wires; the routing of its
changes was killed twice for memory, stopped twice on pins without access, and stopped in the
detailed router's third iteration (5,804 violations after the second), so the round has no
routed database yet. The second pass, with the RTL and flow changes above and
routability-driven placement, has reached global routing (`groute-4`, 539 overflow against the first pass's 1,018), after
two earlier global routes were stopped to free memory for the ECO round. `make signoff` has not run from a clean checkout. The block
is not signed off.

Known weaknesses, found by tests, probes or reading, and not yet mended:

- A second `INIT_CMD` written during an initialization sets tree ready for a few cycles
  between the two runs.
- Misses on several leaves under one absent L1 block restart walks after merging on the
  parent: six reads fetched the leaves seven times. Answers are correct.
- The sequencer works on one job at a time. A leaf overflow takes about 4,400 cycles for its
  64 lines, and initialization writes one block per pad round trip. The walker has one fill in
  flight at a time.
- The test-mode clear leaves the data of the walk-slot buffers in place and clears their valid
  state; the data is counter and MAC data that DRAM holds in the clear.
- Mutants 2, 14 and 27 of the all-module draw survive, as do control mutants 94, 100, 107 and
  109. Mutant 2 (root store minor select of slot 33) acts only on root-store increments granted
  in back-to-back cycles, which the sequencer never issues, since it waits for each response.
  Mutant 27 (victim release for any source) needs a new victim during a write-back chain, and
  no fill takes place during a chain. Mutant 14 (one test-clear copy missing from the scan
  interlock) keeps the internal scan enable low, which only a netlist scan shift shows. A
  probe build with each mutant switched on gave the same checksum of every output port on
  every edge in all 12 bench runs. The control mutants have no test yet.
- Word 0 of each lane's staging array in `mee_front_lanes` is never written, because that word
  goes straight to the lane, and is selected only by a read pointer value that never occurs.
  Yosys warns that it has no driver, and synthesis ties it to zero; the array should drop it.
- 74 RTL register bits are never read (the upper bits of the crossbar's stage records, three
  low bits of the front end's bound line, one walker owner-count bit, one metadata ring bit and
  one root-store opcode bit), so synthesis drops them; they can change no output.
- The east banks' operation logic is placed about 50 um west of its channel mouth, against the
  arrangement of the specification, and the band in that column overflows in global routing.
  The congestion iterations then send long east-west nets round the crowded horizontal layers:
  on the first pass's routed block the worst nets run two to three times their bounding box,
  which accounts for most of the setup loss from -84.9 ps after the tree to -516.2 ps. The
  second pass places in routability-driven mode, which lowered a trial's ten-iteration
  overflow only from 565 to 449.
- Nets that the router sent round the congestion miss the slew limit on extracted wires while
  their placement estimate passes (5,285 pins against 147), so repair_design leaves them: the
  scan-enable branches to the split clock gates reach 2.18 ns. The ECO's shift round opens only
  those nets to repair on placement estimates with an 80 um wire limit; it has not run.
- The bench's csr run reads STATUS while `scan_en` still toggles in test mode. On a scanned
  netlist the `hclk` bus flops then take chain data, so that read can pass only by chance;
  the RTL gate of the port valids does not cover the register bus, which keeps working in
  test mode.
- After routing, `clk` skew at SS grew from 89.4 ps (tree stage) to 152.1 ps, and hold misses
  of up to 72 ps appeared on scan connections between leaves.
- Hold repair after the tree may take setup slack. Its delay cells on input ports cost those
  paths up to 85 ps, and they hold the worst path of run `cts-6`. In the ECO round hold repair
  may not take setup slack, and it left 23.2 ps (RSZ-0064).
- The detailed router needs about 32 GB on this design, beside which a whole sign-off run (19
  GB) does not fit in the machine's 48 GB.
- Repair on global-route parasitics did not finish its first `repair_design` iteration in 17
  minutes, so the global route stage no longer repairs.
- Every stage's content stamp includes `flow/setup.tcl`, so a change to any stage's setting
  reruns synthesis and every later stage. After such changes in the first pass the stamps of
  the unaffected stages were rewritten by hand, which the stamps cannot tell from a rerun. The
  ECO round's repaired database came from its script before the routing part was split off.

CI (`.ci/run`, which calls `make ci`) passed in 34 minutes in a clean clone of commit 267d4bc
with an empty HOME, most of it synthesis, placement and the mutants, against the 20 minutes
aimed at. That clone had no copy of the locked limits beside it, so its `lock` check read N/A.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS
signs the block off. It also uses Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as
installed, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's rumur for
the protocol models.

## Building

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and the early sign-off run |
| `make bench` | every bench run on the RTL |
| `make model` | the Murphi protocol models (outside CI, several minutes) |
| `make place` | synthesis, scan flops, floorplan, grid and placement |
| `make cts` | clock gate splitting, macro clock drivers, clock trees, setup and hold repair |
| `make groute` | global routing with the track budgets |
| `make route` | detailed routing and extraction |
| `make eco` | the ECO round in `func`: grid stub ends, `hclk` chain, repair on extracted wires, then routing of the changed nets |
| `make eco_shift` | the ECO round in `shift`: nets slow on their routed wires, and hold in shift mode |
| `make final` | fill, netlist, DEF and GDS, from the routed database or with `FINAL_FROM=eco` (or `eco_shift`) from an ECO round's |
| `make signoff` | every stage to GDS, the hand-off views and the whole sign-off |

Build products go to `build/`. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review. Run records are in `runs/`.
