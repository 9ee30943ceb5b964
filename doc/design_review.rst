=============================
Skikda-MEE design review
=============================

1. Findings
===========

The architecture was checked against the requirements before design work by working concrete
cases through it. Every finding came with a failing case, and the architecture was changed
for each fix listed. R1 to R21 come from the first review of the architecture, and R22 to R27
from the second. The findings are given in the following table, with the bench run
(`test=NAME`) or flow run that shows each one closed.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two writes to one page a few cycles apart. The second reads the row before the first
       has written it, and the macro has no write mask, so the first minor goes back to its
       old value and a counter is reused.
     - serious
     - Increments, fills and writes are read-modify-writes inside the bank, which forwards its
       pending row to later operations on the same set.
     - `test=writes`, pipeline model
   * - R2
     - A write's MAC slot is written while the MAC line's read is outstanding. The line returns
       with the old slot, and a later read of that line fails.
     - serious
     - The MAC-line buffer allocates at the read and masks the slots written since. A read of
       a slot still being written waits.
     - `test=writes`
   * - R3
     - During a leaf overflow, traffic to the page or a walk through the overflowing parent
       sees a mix of old and new counters and fails, or loses a write. In one such case a write
       drains into the overflow while the write-data channel is stalled, and its MAC-slot write
       still waits in the front end's command register when the sequencer's read of that MAC
       line is granted. The child is checked against the old slot and keeps its old MAC, and a
       later read of the write fails. A slow command channel does the same through the arbiter.
     - serious
     - The overflowing block is locked. Traffic in flight drains, later traffic waits, and the
       new counters are written after the last child. The drain stays open while a MAC-slot
       write waits in the front end's command register, so every drained slot write precedes
       the sequencer's read of its MAC line in command order.
     - `test=overflow`, drain-order bench (`mee_drain_tb`: `test=wd_stall`, `test=cmd_stall`)
   * - R4
     - A fill evicts a dirty block whose parent is absent, and the parent's fill evicts
       another dirty block into the full sequencer. Neither can proceed.
     - serious
     - The sequencer has its own slot, which never fills the cache. An absent parent is
       verified into it and written back in turn, up to the first cached ancestor.
     - `test=evictions`
   * - R5
     - Two misses on one page start two walks. Both copies are filled into both ways, and a
       later increment lands in one way while lookups read the other.
     - serious
     - A miss and each level it needs are matched against both walk slots and the sequencer,
       and join a walk in progress. A fill of a block already present is dropped.
     - `test=walks`
   * - R6
     - The walker's L1 and L2 lookups granted together return in the same cycle into one
       register.
     - minor
     - One grant a cycle in all, and the walker issues L1, L2 and L3 in consecutive cycles.
     - `test=walks`, `test=latency`, pipeline model
   * - R7
     - Metadata ordered L0, L1, L2, MAC and aligned to size leaves a gap of about 7 GiB.
     - minor
     - The order is MAC lines, L0, L1, L2.
     - `test=walks` (metadata addresses against the reference model)
   * - R8
     - Setting the dirty bit of one way rewrites the tag word from an older read and undoes a
       fill of the other way.
     - minor
     - Valid, dirty and LRU bits are flip-flops, and only fills write the tag macro, with the
       tag word forwarded.
     - `test=writes`, pipeline model
   * - R9
     - At four lanes the ciphertext port is busy every cycle, so a window that includes the
       first line's latency cannot reach the target, and a slow MAC read stalls the lanes.
     - minor
     - The window runs from the first to the last pass response. The queue depth follows the
       AES and metadata latencies, and the next MAC line is read ahead.
     - `test=workload`
   * - R10
     - With a toggle handshake, a fabric reset alone invents a register access, and a core
       reset alone repeats the last one.
     - serious
     - A four-phase level handshake. Each side resets its own level, and the core acts only on
       a request that rises after its own reset.
     - `test=csr`
   * - R11
     - After a core reset the tags look valid, the key is zero and old dirty blocks can be
       written over a new tree.
     - serious
     - Every valid flop clears with the core reset. Requests fail until the key is written and
       the tree initialized, and initialization invalidates without write-back.
     - `test=resets`
   * - R12
     - Synchronous-reset flops see the reset one edge late, so a port can accept a transfer in
       the first cycle of reset.
     - minor
     - Every ready and valid of a port is gated by the reset synchronizer's output, which
       asserts at once.
     - `test=resets`
   * - R13
     - `ahb_hreadyout` low during the fabric reset stalls every other slave on the bus.
     - minor
     - It stays high with OKAY during the reset.
     - `test=csr`
   * - R14
     - In shift mode the key and the verified blocks can be shifted out, or forged values
       shifted in before returning to functional mode.
     - minor
     - Raising `test_mode` clears the key, the walk slots and the return station, and leaving
       test needs a core reset and a new initialization.
     - scan shift simulation on the final netlist of run route-2 (`runs/full-pass.rst`): the
       225 key flops read out as zero after `test_mode` rises, and a netlist copy that holds
       them in test mode fails the comparison. The gate-level csr run shows that the port
       valids carry chain data while `scan_en` shifts, which the finding does not cover.
       Commit a0148ba gates every clk-domain valid and ready with the test clear. On the
       second pass's final netlist the scan shift simulation's port test finds all eight
       gated outputs leaving their test-mode values (6,923 misses in 3,446 shift edges),
       because the synchronizer's output copies sat on chains; the flow of commit a6350cb
       leaves them unscanned, and on the third pass's tree-stage netlist (run `cts-8`) the
       port test holds all eight outputs on all 3,444 shift edges. Sign-off's gate-level
       csr run on the netlist of run `cts-9` still failed: its register read of `STATUS`
       came while `scan_en` shifted the register block's flops and ended with an error
       response. The bench now reads `STATUS` in test mode before the chains shift, and
       specification 8.4 and interface section 9 say that register transfers have no defined
       answer once they have shifted. On the final netlist of run route-9
       (`runs/sixth-pass.rst`) the scan shift simulation reads 257 key flops as zero and holds
       all eight outputs, and sign-off's gate-level runs all pass.
   * - R15
     - Recomputed bottom up, four lanes land near 62,500 cells, so the rule of the nearest
       50,000 picks fewer lanes.
     - serious
     - The unit estimates are corrected. The first synthesis runs at four lanes, and
       `HASH_LANES` is set to the value nearest 50,000 cells.
     - synthesis runs at each lane count
   * - R16
     - About 2,850 macro inputs need 50 ps of hold, at three to five buffers each, which is
       about 14,000 cells that no estimate carries.
     - serious
     - The macro clock pins are clocked about 60 ps ahead of the flops that feed them, which
       the setup slack of those paths pays for.
     - clock tree runs cts-3 to cts-5 (`runs/cts-first.rst`). Tied straight to tree nets, the
       macro pins missed hold by 110 to 140 ps at FF. With a driver at each pin the taps lie
       within 6 ps of the target. In run cts-6 (`runs/full-pass.rst`) the taps lay between
       348.5 and 363.8 ps against a target of 357.0 ps.
   * - R17
     - Scan flops and four multipliers make about 10,500 um2 of cells, so the first outline
       would start above 56% utilization.
     - minor
     - The first core is 276 x 184 um from the bottom-up area, and the outline is fixed at RTL
       freeze from the synthesized area.
     - floorplan check of the placed design
   * - R18
     - With the tag macro at the band end of a channel, about 1,140 wires cross a mouth of
       about 980 free tracks.
     - minor
     - The tag macro stands at the far end, every read-output end faces the band, and the
       write data leaves over the macros. Each channel's budget is written down.
     - global route groute-1 (`runs/groute-first.rst`). The east banks' column overflows on
       M4 and M6, so this finding is open again. In run groute-3 (`runs/full-pass.rst`) 838 of
       the 1,018 overflow lie in that column, in the band, because the east banks' logic is
       placed about 50 um west of its mouth. Still open. On the routed block (run route-2) the
       router's seven violations lie at the west edge of bank 1's west data macro, and the
       detours round that column cost most of the setup slack. Later passes place in
       routability-driven mode and still overflow: 326 in run groute-11 of the sixth pass
       (`runs/sixth-pass.rst`), most of it on M4 and M2. Still open.
   * - R19
     - The west banks' returns and write data, about 1,500 wires, cross the lanes through the
       lanes' own XOR wiring.
     - minor
     - Corridors along the band's north and south edges, partly on M6 over the macro rows, with
       the lanes at low density in the middle rows.
     - global route groute-1 (`runs/groute-first.rst`). The corridors over the lanes carry
       almost none of the overflow, nor in run groute-3 (`runs/full-pass.rst`).
   * - R20
     - The lookup figure came from one run, and a five-cycle lookup would pass a maximum of six
       although the walker needs exactly six.
     - minor
     - The goals bound the worst lookup to at most 6 and the best to at least 6, counted from
       the grant.
     - `test=latency` and every run that measures lookups
   * - R21
     - A planned size of 100,000 cells lets the netlist hold three times the required size.
     - minor
     - Not taken. The planned size is twice the estimate on purpose, because synthesis
       settings alone move the count by half. `HASH_LANES` and the cell count in the results
       hold the required size.
     - none
   * - R22
     - A walk fetches uncached parent P. The sequencer meanwhile fetches its own copy of P,
       increments it for another child's write-back and writes both out. The walk's older copy
       of P still verifies and is filled, so the genuine child fails and a replayed one passes.
     - serious
     - Every block that the sequencer holds is compared with the walk slots, reads still
       outstanding included. A matching walk is marked stale and starts again after the
       sequencer's write.
     - `test=evictions`, message model
   * - R23
     - The sequencer locks an overflowing parent and waits for the drain, while a walk under
       that parent waits for the sequencer to take its fill's victim. The engine hangs.
     - serious
     - The drain does not wait on fills. Walks through the locked block discard their clean
       blocks and start again after the release, and no fill is presented under a lock.
     - `test=evictions`, message model
   * - R24
     - After a leaf is re-encrypted, the front end's buffered MAC line still holds the old
       MACs, and a read of good data fails.
     - serious
     - The sequencer's new MACs pass through the MAC-line buffer and its written-slot mask, so
       buffered and returning lines both take them.
     - `test=overflow`
   * - R25
     - A core reset alone leaves pads, read returns and half-written lines in the neighbours.
       After the reset they answer new requests that reuse the tags, and the new tree fails.
     - serious
     - A core reset also makes the AES pipeline and the DRAM controller drop this engine's
       transfers, and the minimum `rst_n` length covers their flush.
     - `test=resets`
   * - R26
     - A read waits for its MAC line while a later write of the same line sets the new MAC
       and its mask bit. The returning line's old MAC is discarded, and the read fails on
       good data.
     - serious
     - A write's MAC update, in the buffer and to DRAM, waits until every earlier read of the
       line has taken its old MAC.
     - `test=writes`, `test=evictions` (second seed)
   * - R27
     - Raising `scan_en` with `test_mode` low, or both in the same cycle, shifts the key out
       before the clear is captured. The lane accumulators also reveal the key.
     - serious
     - The internal scan enable stays low until every copy of the clear, the `hclk` copy on
       the held AHB write data included, has been applied for two cycles, through an unscanned
       interlock that only the core reset clears. The lane accumulators and the held AHB write
       data are cleared too, and a fabric reset clears the write data of an access that it cuts.
     - `test=sweeps` (`scan_en` toggled in traffic with `test_mode` low), register block unit
       bench (interlock opening after a cut key write and during key writes in flight), scan
       shift simulation with its leak runs on the final netlist of run route-9
       (`runs/sixth-pass.rst`)
