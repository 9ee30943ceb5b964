# Skikda-MEE

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel of a server processor's
secure memory controller. It authenticates every line of a 64 GB protected region against a tree
of split-counter blocks whose 64 top blocks stay on die, and answers each read or write of the
channel scheduler with pass or fail. The block is flat, in ASAP7, with 14 SRAM macros and a
1.1 GHz core clock.

![placed layout](runs/place/layout.png)

## Targets and measured results

Bench, mutant and coverage figures come from commit d4c2d16. Synthesis, placement, clock tree
and global route figures come from runs `place-3`, `cts-5`, `groute-1` and `groute-2` on the netlist of
commit 153717c, whose RTL differs from d4c2d16 only in the walker's child-slot queue (see
`runs/runs.csv`). No figure here is signed off.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, setup met | placed WNS -23.0 ps, TNS -0.81 ns (ideal clocks); after the tree and hold repair WNS -260.0 ps, TNS -172.0 ns, without setup repair (`cts-5`) | open |
| fabric clock | 2.0 ns | no failing `hclk` endpoint after the tree | open until sign-off |
| hold at FF | met | WNS -35.9 ps at FF after repair with 16,529 hold buffers (`cts-5`) | open |
| throughput, `HASH_LANES` = 2 | at most 8 cycles a line per lane (one line every 4 cycles, 17.6 GB/s) | 2040 x 2 / 511 = 7.98 (`test=workload`) | met on RTL |
| counter-cache lookup | exactly 6 cycles at every bank and the root store | 6 at minimum and maximum (`test=latency`) | met on RTL |
| size | about 50,000 cells; sign-off bar 150,000 cells | 151,893 cells, 137,039 logic cells, 26,219 flops, 14 macros | bar missed by 1,893, planned size missed |
| outline | 1.5 to 1, 52% starting utilization | die 343.44 x 228.96 um, 52.1% at the floorplan, 53% placed | met at the floorplan |
| SLVT share | at most 25% of cells | 12.0% at synthesis, 4.4% after placement | met |
| scan | 16 chains within 10% | 16 chains at placement, lengths within one flop | open until stitched on the final netlist |
| static IR drop | at most 3% per rail | not run | open |
| global route | no overflow | 11,568 overflow with M4 at 0.25 (`groute-2`; 32,312 at 0.40 in `groute-1`), most of it on M4 and M6 in the east banks' column | open |
| reserved M7 tracks | no block wire, pin or supply shape | obstructed from the floorplan; not routed in detail yet | open |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | met |
| coverage | 90% of lines and branches | 98.7% of lines, 98.2% of branches | met |

## State

Closed: the specification, interface, integration notes and design review table; both
Murphi protocol models (`make model`); the full RTL at two lanes, which passes every run of
the bench, the four-state reset check and the mutant and coverage bars; synthesis with
recorded cell counts at four, three and two lanes; the floorplan, power grid and placement of
the full design, with placed setup WNS within 5% of the period (-23.0 ps, `runs/place-timing.rst`).

Open: the first full pass reached the clock tree and global routing (`runs/cts-first.rst`,
`runs/groute-first.rst`). After the tree, the clock-gate enables miss setup by up to 260 ps,
because each gate is clocked one gated branch ahead of its flops and several enables come
through deep logic, and hold repair needed 16,529 buffers, mostly on scan inputs behind two
clock gates in series. Setup repair has not run after the tree. Detailed routing, fill, GDS,
the hand-off views and the whole sign-off have not been run, so `flow/route.tcl`,
`flow/finish.tcl`, `flow/views.tcl` and `flow/timing_view.tcl` are written and untried. The
synthesized netlist is 151,893 cells, over the sign-off bar of 150,000 and about three times
the planned 50,000 cells (`runs/synth-first.rst`). A further RTL round that brought the placed
WNS to -7.7 ps was held back because it lowered the mutant score below its bar. The open
sign-off items stand in `signoff/pending`. The block is not signed off.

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
- The scan shift simulation has run only on a trial stitch, not on the final netlist, and its
  key comparison has not been shown to fail on a design whose key is not cleared.
- Synthesis inserts clock gates for register groups that already sit behind a gate of the RTL,
  and the tree builder does not balance the second level. Those flops are clocked about 85 ps
  ahead of their neighbours at FF, which drives most of the hold buffers.
- Every stage's content stamp includes `flow/setup.tcl`, so a change to any stage's setting
  reruns synthesis and every later stage.

CI (`.ci/run`, which calls `make ci`) took 39 minutes in a clean clone at commit 5408556, most of it synthesis, placement and
the mutants, against the 20 minutes aimed at.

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
| `make cts` | clock gate splitting, macro clock drivers, clock trees and hold repair |
| `make groute` | global routing with the track budgets, repair on routed estimates |
| `make route` | detailed routing (not run yet) |
| `make signoff` | every stage to GDS, the hand-off views and the whole sign-off |

Build products go to `build/`. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review. Run records are in `runs/`.
