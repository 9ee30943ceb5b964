==================================
Skikda-MEE integration notes
==================================

1. Block
========

Skikda-MEE is the counter-tree integrity engine of one DDR5 channel. The processor carries
twelve instances, one beside each channel's scheduler, AES pipeline and DRAM controller. The
block is flat, with its own clock trees and power grid, and is delivered as a hard macro for
the ASAP7 platform. With its two hash lanes it verifies one line every four cycles, or
17.6 GB/s, while counters hit in its cache. Its ports and registers are defined in the
interface specification, and these notes cover what the top level must provide around it.

2. Clocks
=========

The block takes the clocks in the following table. Both clock pins are on the south edge.

======= ============ ============= =================================================
Pin     `func`       `shift`       Notes
======= ============ ============= =================================================
`clk`   1.1 GHz      100 MHz       core, shared with the channel's scheduler, AES
                                   pipeline and DRAM controller interfaces
`hclk`  500 MHz      100 MHz       fabric, asynchronous to `clk`
======= ============ ============= =================================================

No phase relationship between `clk` and `hclk` is assumed, and all crossings are inside the
block. The interface budgets of the `sch_`, `aes_` and `md_` ports, given in the interface
specification, section 7, are referred to `clk` at the block's pin, so the top level balances
the neighbours' clocks to that pin. The block's own
insertion delay is reported with the hand-off views. Both clocks must run during every reset.

3. Resets
=========

`rst_n` resets the core and `hresetn` the fabric side. Both are active low, asserted
asynchronously, and synchronized inside the block, so their release need not meet timing. The
minimum lengths are given in the following table and derived in the interface specification,
section 8.

========== =============================== =============================================
Pin        Minimum length                  Dominated by
========== =============================== =============================================
`rst_n`    8 `clk` cycles (7.3 ns)         the neighbours' flush of section 4
`hresetn`  2 `hclk` cycles (4.0 ns)        the fabric side's acknowledge synchronizer
========== =============================== =============================================

Either reset may be asserted alone, at any time and in any cycle of a transfer. After `rst_n`
the hash key and the tree are lost, and software must write the key and start an
initialization before any request can pass. After `hresetn` alone the core keeps running.

4. Neighbours' duties
=====================

The block relies on its neighbours for the rules in the following table.

.. list-table:: Duties of the neighbouring units
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Duty
   * - channel scheduler
     - Releases a line only on a pass response. A request accepted before a core reset is never
       answered and is treated as failed. A write's data goes to the AES pipeline, which pairs
       it with the engine's pad request for that line.
   * - AES pipeline
     - Answers pad requests in request order, and presents the two ciphertext beats of a line
       back to back. Re-encrypts a line on a reencrypt request from the pad of the preceding
       read request for that line. Drops every transfer of this engine when `rst_n` falls, and
       presents none of them after the reset.
   * - DRAM controller
     - Keeps every read of a metadata line behind every earlier write to that line, and keeps
       writes to one line in order. Returns the two beats of a read back to back. Drops this
       engine's read returns and half-written lines when `rst_n` falls, and completes no write
       with a later write's beat.
   * - AES pipeline and DRAM controller
     - Finish that flush within 8 `clk` cycles of `rst_n` falling, their own synchronizer
       included, which the minimum `rst_n` length covers.

The metadata region of 2\ :sup:`28` lines from `MD_BASE` belongs to this engine alone, and
only this engine writes it.

5. Pins and layers
==================

The pins stand on three sides, as given in the following table. The north edge has no pins.

======== ================================== ================= ======================
Side     Pins                               Layers            Placement
======== ================================== ================= ======================
west     `sch_` (62), `aes_` (449)          M4, M6            band, mid-height
east     `md_` (605)                        M4, M6            band, mid-height
south    `ahb_` (86), clocks, resets,       M5                gap between banks 2
         `scan_en`, `test_mode`, scan (32)                    and 3
======== ================================== ================= ======================

West and east pins come in pairs of one M4 and one M6 pin every 192 nm, and south pins one every
192 nm. The pin order of each side is delivered with the views, and the top level should place the
scheduler, AES pipeline and DRAM controller interface registers facing their sides.

Signals inside the block route on M1 to M7. Every third M7 track over the block is left to the
top level for the channel's PHY buses. The block puts no wire, via landing, pin or supply shape
on those tracks, and the abstract leaves them open. The reserved tracks are the first track of
the platform's M7 grid, 16 nm from the die origin, and every third track after it at a pitch of
192 nm. The top level must keep its M7 grid aligned with the block's origin.

6. Power
========

M8 and M9 carry the block's supply straps, and the supply pins (VDD, VSS) are M9 straps across
the whole block. The top level connects to them with M9 or above. The block keeps its static IR
drop within 3% per rail measured from its M9 pins, with 4 mW for each 64x256 macro and 1 mW for
each tag macro, and the top level must budget its own drop on top of that.

7. Test
=======

Full scan has 16 chains on `scan_in` and `scan_out`, within 10% of each other in length. The
tester raises `test_mode` in functional mode with `clk` and `hclk` running and waits at least
16.4 ns (seven `clk` and five `hclk` cycles) before shifting, because the engine clears its key,
its held register write data and its verified blocks first and keeps shifting locked until
then. `scan_en` selects shift, and both clock pins carry the 100 MHz shift
clock. While `test_mode` is high the block presents no pad request, response, command or write
beat on its `clk` ports, and takes and drops every pad, ciphertext beat and read return offered
to it. Leaving test needs `test_mode` low, a core reset asserted before the second `clk` edge
after `test_mode` falls, a key write and an initialization.

8. Hand-off
===========

The views in the following table are to come from one build, made by `make views` after
sign-off. The flow stops after placement at this revision, so none of them exists yet.

=============== =====================================================================
View            Contents
=============== =====================================================================
GDS             the routed block
LEF             abstract with pins, obstructions up to M7 and the reserved M7 tracks
                left open, M9 supply pins
Liberty         timing model at SS and FF for `func`
netlist         the final Verilog netlist with scan
SPEF            parasitics extracted from the routed block
SDC             constraints for `func` and `shift`
pin order       pin names, sides, layers and positions
=============== =====================================================================
