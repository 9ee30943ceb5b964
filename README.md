# Skikda-MEE

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel of a server processor's
secure memory controller. It authenticates every line of a 64 GB protected region against a tree
of split-counter blocks whose 64 top blocks stay on die, and answers each read or write of the
channel scheduler with pass or fail. The block is flat, in ASAP7, with 14 SRAM macros and a
1.1 GHz core clock.

![routed layout with fill, run route-2](runs/final/layout.png)

## Targets and measured results

Bench, mutant and coverage figures come from commit 765a59c, the frozen RTL. Synthesis,
placement, clock tree and global route figures come from runs `synth-7`, `place-5`, `cts-6`
and `groute-3` on the netlist of commit f9a1cfe, which is that RTL under the current synthesis
script. Routing, final and sign-off figures come from run `route-2` and the sign-off run on its
final database, with the flow of commit 03017fb (`runs/full-pass.rst`, `runs/runs.csv`). That
run had not ended when this was written (its routing, levels, goals, faults and record checks
had not reported), so `runs/signoff.csv` is not written yet. No figure here is signed off.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, setup met | sign-off on the routed block: WNS -516.2 ps at SS with 9,676 of 57,184 endpoints failing (TNS -1,153 ns), -268.7 ps at TT, -135.6 ps at FF; after the tree -84.9 ps (`cts-6`) | missed |
| fabric clock | 2.0 ns | worst `hclk` setup slack +289.1 ps at SS on the routed block (sign-off's `func` SS report) | met, not signed off |
| hold at FF | met | `func` -65.9 ps, 2,297 endpoints (THS -27.2 ns); `shift` -270.8 ps, 2,500 endpoints, from `hclk` to `clk` flops | missed |
| throughput, `HASH_LANES` = 2 | at most 8 cycles a line per lane (one line every 4 cycles, 17.6 GB/s) | 2040 x 2 / 511 = 7.98 (`test=workload`) | met on RTL |
| counter-cache lookup | exactly 6 cycles at every bank and the root store | 6 at minimum and maximum (`test=latency`) | met on RTL |
| size | about 50,000 cells; sign-off bar 150,000 cells | 140,830 cells, 26,870 flops, 118 clock gates, 14 macros (`synth-7`); 171,990 placed cells after the tree | bar met (sign-off `size` PASS); planned size missed |
| outline | 1.5 to 1, 52% starting utilization | die 340.20 x 226.80 um, core 331.56 x 218.16 um, 52.2% at the floorplan, 54.5% placed | met, frozen with the RTL |
| SLVT share | at most 25% of cells | 1.04% of 171,990 cells in the final database (project's check) | met |
| scan | 16 chains within 10% | 16 chains of 1,678 to 1,679 flops in the final netlist; the project's shift simulation flushes all 16 and reads the 225 key flops as zero after `test_mode` | met |
| static IR drop | at most 3% per rail | VDD 3.43% (24 mV) at bank 1's tag macro (sign-off `ir`) | missed |
| global route | no overflow | 1,018 overflow, 838 of it in the east banks' column (`groute-3`) | missed |
| detailed route, DRC, LVS | clean | 7 router violations (`route-2`); sign-off `drc` fails rule V7.M7.EN.1 (100 markers on the 161 windows checked); `lvs` finds the router's 3 shorts | missed |
| reserved M7 tracks | no block wire, pin or supply shape | 27,053 M7 shapes of the final database clear of the 1,772 reserved tracks (project's check) | met |
| clock tree, SS | skew and insertion written down | `clk` 431.0 to 583.1 ps, skew 152.1 ps; `hclk` 136.2 to 144.3 ps (project's report on the final database) | written down |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | met |
| coverage | 90% of lines and branches | 99.0% of lines, 98.7% of branches | met |

## State

Closed: the specification, interface, integration notes and design review table; both
Murphi protocol models (`make model`); the full RTL at two lanes, frozen at commit 765a59c,
which passes every run of the bench, the four-state reset check and the mutant and coverage
bars; synthesis under the size bar; the floorplan, power grid and placement of the full design
with the floorplan check passing; the clock tree with its macro clock drivers; the project's own
checks on the final database and netlist: the scan shift simulation (16 chains flushed, key
flops clear, and both a copy with a broken chain and a copy that holds the key in test mode
rejected), the reserved-track check (and its copy with a wire on a reserved track rejected), the
clock report per stage, mode and corner, and the SLVT share. Sign-off's equivalence of the
final netlist with the synthesized one passes.

RTL freeze: the RTL is frozen at commit 765a59c. Synthesized at `HASH_LANES` = 2 it has 140,830
cells, 21,743.8 um2 of standard cells, 204.5 um2 of taps and 15,833.4 um2 of macros. The
outline that this gives at 52% starting utilization and 1.5 to 1 is fixed in the floorplan from
then on: a die of 340.20 x 226.80 um (77,157.4 um2) and a core of 331.56 x 218.16 um
(72,333.1 um2). A later RTL change needs a reason from a report, a review finding or a failing
test.

Open: the first full pass (`runs/full-pass.rst`) reached a routed database, fill, GDS and the
whole sign-off in both modes. Global routing left 1,018 overflow, and detailed routing was
started from it, against the flow's own rule of routing only a clean and nearly closed global
route, so that every class of violation shows. The route stage stops after 20 router
iterations (run `route-2`: 7 violations left). Sign-off's verdict on that database is not
PASS: setup, hold, slew, capacitance, clock port skew and clock slew, DRC (V7 enclosure at the grid's M7 stubs), LVS (the
router's three shorts), IR drop, the gate-level csr run, the RTL comparison, the structure
and crossing lists all fail, each with its figure in `signoff/pending` and in the run record.
The ECO stage (`flow/eco.tcl`) has not run, and `make signoff` has not run from a clean
checkout. The block is not signed off.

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
- The east banks' operation logic is placed about 50 um west of its channel mouth, against the
  arrangement of the specification, and the band in that column overflows in global routing.
  The congestion iterations then send long east-west nets round the crowded horizontal layers:
  on the routed block the worst nets run two to three times their bounding box, which accounts
  for most of the setup loss from -84.9 ps after the tree to -516.2 ps. A trial placement in
  routability-driven mode lowered a ten-iteration global route's overflow only from 565 to 449.
- In test mode with `scan_en` toggling, the netlist's flops shift their chains and the port
  valids carry chain data: the bench's csr run then sees scheduler responses and metadata
  writes that the interface specification rules out in test mode (sign-off gatesim on the
  final netlist, all four starts). The RTL has no chains and passes.
- The core reset synchronizer's release flop feeds the nine per-unit output flops directly, so
  a metastable release can reach the units in different cycles (sign-off `crossings`,
  reset/rst_n). A second release stage ahead of the copies would mend it.
- Sign-off's comparison of the final netlist with the RTL finds 28 outputs, 4,316 registers and
  20 macro inputs that differ from random start states, while the final netlist matches the
  synthesized one. 203 RTL registers have no partner in the netlist; the cause is not settled.
- The grid cuts each M7 strap to a stub exactly under its M8 strap, so the outermost M7-to-M8
  vias have no M7 enclosure at the stub's ends (DRC rule V7.M7.EN.1).
- The scan-enable nets to the split clock gates are buffered as long wires: one BUFx24 drives
  90 pins with 2.16 ns of slew at the far end.
- After routing, `clk` skew at SS grew from 89.4 ps (tree stage) to 152.1 ps, and hold misses
  of up to 72 ps appeared on scan connections between leaves; in `shift` the `hclk` tree is
  about 350 ps shorter than the `clk` tree, so hold fails from `hclk` to `clk` flops by up to
  397 ps.
- Hold repair after the tree may take setup slack. Its delay cells on input ports cost those
  paths up to 85 ps, and they hold the worst path of run `cts-6`.
- Repair on global-route parasitics did not finish its first `repair_design` iteration in 17
  minutes, so the global route stage no longer repairs.
- Every stage's content stamp includes `flow/setup.tcl`, so a change to any stage's setting
  reruns synthesis and every later stage. After such a change in this pass the stamps of the
  unaffected stages were rewritten by hand, which the stamps cannot tell from a rerun.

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
| `make eco` | timing repair on the routed database and routing of the touched nets (not run yet) |
| `make final` | fill, netlist, DEF and GDS, from the routed database or with `FINAL_FROM=eco` from the ECO's |
| `make signoff` | every stage to GDS, the hand-off views and the whole sign-off |

Build products go to `build/`. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review. Run records are in `runs/`.
