# Skikda-MEE

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel of a server processor's
secure memory controller. It authenticates every line of a 64 GB protected region against a tree
of split-counter blocks whose 64 top blocks stay on die, and answers each read or write of the
channel scheduler with pass or fail. The block is flat, in ASAP7, with 14 SRAM macros and a
1.1 GHz core clock.

![placed layout](runs/place/layout.png)

## Targets and measured results

The figures below come from commit c1d4131 (bench, synthesis and the second placement,
run `place-2` in `runs/runs.csv`); coverage comes from the same RTL two commits later. Nothing beyond placement has been built yet, so no figure
here is signed off.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, setup met | placed WNS -117.6 ps, TNS -75.9 ns (ideal clocks) | open |
| fabric clock | 2.0 ns | no failing `hclk` endpoint at placement | open until sign-off |
| hold at SS and FF | met | not built (no clock tree yet) | open |
| throughput, `HASH_LANES` = 2 | at most 8 cycles a line per lane (one line every 4 cycles, 17.6 GB/s) | 2042 x 2 / 511 = 7.99 (`test=workload`) | met on RTL |
| counter-cache lookup | exactly 6 cycles at every bank and the root store | 6 at minimum and maximum (`test=latency`) | met on RTL |
| size | about 50,000 cells; sign-off bar 150,000 logic cells | 145,281 cells, 131,738 logic cells, 23,531 flops, 14 macros | bar met, planned size missed |
| outline | 1.5 to 1, 52% starting utilization | die 336.96 x 224.64 um, 52.1% | met at the floorplan |
| SLVT share | at most 25% of cells | 11.6% at synthesis, 4.2% after placement | met |
| scan | 16 chains within 10% | 16 chains at placement, lengths within one flop | open until stitched on the final netlist |
| static IR drop | at most 3% per rail | not run | open |
| reserved M7 tracks | no block wire, pin or supply shape | 1,755 tracks obstructed from the floorplan; not routed yet | open |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | met |
| coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | met |

## State

Closed: the specification, interface, integration notes and design review table; both
Murphi protocol models (`make model`); the full RTL at two lanes, which passes every run of
the bench, the four-state reset check and the mutant bars; synthesis with recorded cell counts
at four, three and two lanes; the floorplan, power grid and placement of the full design.

Open: placed setup timing misses by 117.6 ps (paths in the front end, the request port, the
crossbar and the write-data ready, listed in `runs/place-timing.rst`); the clock tree, routing,
GDS, the hand-off views and the full sign-off have not been run; the design is about three
times the planned 50,000 cells (`runs/synth-first.rst`). The open sign-off items stand in
`signoff/pending`. The block is not signed off.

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
- Mutant 28 (bank 3 ignoring an overflow in its row update) survives; by reasoning it changes
  no port behaviour. Control mutants 109 and 111 have no test yet.
- Word 0 of each lane's staging array in `mee_front_lanes` is never written, because that word
  goes straight to the lane, and is selected only by a read pointer value that never occurs.
  Yosys warns that it has no driver, and synthesis ties it to zero; the array should drop it.
- The scan shift simulation has run only on a trial stitch, not on the final netlist, and its
  key comparison has not been shown to fail on a design whose key is not cleared.

CI (`.ci/run`, which calls `make ci`) took 35 minutes in a clean clone, most of it synthesis, placement and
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
| `make signoff` | every stage to GDS, the hand-off views and the whole sign-off |

Build products go to `build/`. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review. Run records are in `runs/`.
