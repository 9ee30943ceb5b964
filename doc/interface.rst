=====================================
Skikda-MEE interface specification
=====================================

1. Ports
========

Every interface is valid/ready. A transfer takes place at a rising edge of its clock at which
valid and ready are both high. A sender holds valid and the fields steady until the transfer.
Every output comes from registers, and none depends combinationally on an input. Each valid and
ready of a port is also ANDed with its domain's synchronized reset, and those on `clk` are also
gated in test mode (section 9). The ports on `clk` are given in the following tables by
interface, and the budgets in section 7.

1.1 Channel scheduler (west)
----------------------------

The channel scheduler's ports are given in the following table.

================== ===== ====== ==================================================
Port               Dir   Width  Meaning
================== ===== ====== ==================================================
`sch_req_valid`    in    1      request presented
`sch_req_ready`    out   1      request accepted
`sch_req_addr`     in    40     line address (64-byte lines)
`sch_req_op`       in    1      0 read, 1 write
`sch_req_id`       in    8      returned with the response
`sch_rsp_valid`    out   1      response presented
`sch_rsp_ready`    in    1      response taken
`sch_rsp_id`       out   8      ID of the request
`sch_rsp_pass`     out   1      1 pass, 0 fail
================== ===== ====== ==================================================

1.2 AES pipeline (west)
-----------------------

The AES pipeline's ports are given in the following table.

================== ===== ====== ==================================================
Port               Dir   Width  Meaning
================== ===== ====== ==================================================
`aes_preq_valid`   out   1      pad request presented
`aes_preq_ready`   in    1      pad request taken
`aes_preq_data`    out   110    {address 109:70, major 69:6, minor 5:0}
`aes_preq_kind`    out   2      0 block, 1 read, 2 write, 3 reencrypt
`aes_preq_tag`     out   6      returned with the pad and the ciphertext
`aes_pad_valid`    in    1      pad presented
`aes_pad_ready`    out   1      pad taken
`aes_pad_data`     in    56     pad
`aes_pad_tag`      in    6      tag of the request
`aes_ct_valid`     in    1      ciphertext beat presented
`aes_ct_ready`     out   1      beat taken
`aes_ct_data`      in    256    beat 0 is line bits 255:0, beat 1 is 511:256
`aes_ct_tag`       in    6      tag of the request
`aes_ct_last`      in    1      high on beat 1
================== ===== ====== ==================================================

1.3 Metadata port (east)
------------------------

The metadata port to the DRAM controller is given in the following table.

================== ===== ====== ==================================================
Port               Dir   Width  Meaning
================== ===== ====== ==================================================
`md_cmd_valid`     out   1      command presented
`md_cmd_ready`     in    1      command taken
`md_cmd_write`     out   1      0 read, 1 write
`md_cmd_addr`      out   40     line address
`md_cmd_tag`       out   6      tag of a read (0 on a write)
`md_wd_valid`      out   1      write beat presented
`md_wd_ready`      in    1      write beat taken
`md_wd_data`       out   256    beat 0 is line bits 255:0, beat 1 is 511:256
`md_wd_strb`       out   32     byte strobes of the beat
`md_wd_last`       out   1      high on beat 1
`md_rd_valid`      in    1      read beat presented
`md_rd_ready`      out   1      read beat taken
`md_rd_data`       in    256    beat 0 is line bits 255:0, beat 1 is 511:256
`md_rd_tag`        in    6      tag of the read
`md_rd_last`       in    1      high on beat 1
================== ===== ====== ==================================================

1.4 Register bus, clocks, resets and test (south)
-------------------------------------------------

The south ports are given in the following table. The AHB-Lite ports are on `hclk`.

================== ===== ====== ==================================================
Port               Dir   Width  Meaning
================== ===== ====== ==================================================
`clk`              in    1      core clock, 1.1 GHz
`hclk`             in    1      fabric clock, 500 MHz, asynchronous to `clk`
`rst_n`            in    1      core reset, active low
`hresetn`          in    1      fabric reset, active low
`ahb_hsel`         in    1      slave selected
`ahb_haddr`        in    12     byte address
`ahb_htrans`       in    2      transfer type
`ahb_hwrite`       in    1      write
`ahb_hsize`        in    3      size, only 3'b010 (32 bits) is served
`ahb_hwdata`       in    32     write data
`ahb_hready`       in    1      bus ready
`ahb_hrdata`       out   32     read data
`ahb_hreadyout`    out   1      slave ready
`ahb_hresp`        out   1      0 OKAY, 1 ERROR
`scan_en`          in    1      scan shift enable
`test_mode`        in    1      test mode
`scan_in`          in    16     scan chain inputs
`scan_out`         out   16     scan chain outputs
================== ===== ====== ==================================================

2. Channel scheduler port
=========================

2.1 Requests and responses
--------------------------

The engine accepts at most one request a cycle. Every accepted request gets exactly one
response, and responses leave in the order in which their requests were accepted. A read
passes when the line's ciphertext matches its MAC under a verified counter. A write passes when
the line's counter has been incremented in a verified leaf and the new MAC has been computed
and its write issued.

A request is answered fail, and changes no counter or MAC, in the following cases:

* its address bits 39:30 differ from `REGION_BASE` (counted in `RANGE_COUNT`),
* the key has not been written since the last core reset, or the tree has not been initialized
  since the last key write,
* a block on the path from its leaf to the root fails verification (counted in
  `WALK_FAIL_COUNT` once per walk),
* for a read, the line's MAC does not match.

Every fail is counted in `FAIL_COUNT`, and every pass in `PASS_COUNT`. A write answered fail has
sent no pad request. After an initialization no data line has a MAC, so a read of a line that
has not been written since is answered fail.

2.2 Latency
-----------

A request accepted in cycle t is transferred at rising edge t of `clk`, and an output presented
in cycle t+k is first sampled high at the k-th rising edge after that one. With the engine idle,
the timing at the ports is as follows for a request accepted in cycle t.

* A read or write whose leaf is cached is granted its lookup in t+1, and its pad request is
  first presented in t+8.
* A read whose L0, L1 and L2 blocks are all absent is granted its L1, L2 and L3 lookups in
  t+9, t+10 and t+11. The L3 block reaches the walker at the end of t+16, the walker's pad
  request register is loaded at the end of t+17, and the pad request for the L2 block (kind 0)
  is first presented at the port in t+19.

The first gives the lookup latency as the pad request's cycle minus t+2, and the second gives
the root store's latency as that cycle minus t+13. Both are exactly 6. With C the number of
cycles from the pad request's handshake to that of the line's first ciphertext beat, and the
MAC line already buffered, a read that hits is answered in t+21+C and a write in t+23+C.
Responses leave at most one a cycle.

3. AES pipeline port
====================

3.1 Pad requests
----------------

A pad request carries a 40-bit address and a 70-bit counter, and the tag that its answers
carry. The kinds and their answers are given in the following table.

====== ============= =================================== ======================================
Kind   Name          Address and counter                 Answer
====== ============= =================================== ======================================
0      block         metadata line of an L0, L1 or L2    pad only
                     block, the parent's counter
1      read          data line, its current counter      pad, and the two ciphertext beats of
                                                         the line as stored
2      write         data line, its new counter          pad, and the two beats of the line
                                                         encrypted under that pad
3      reencrypt     data line, its new counter          pad under the new counter, and the
                                                         two beats of the line re-encrypted
                                                         under it
====== ============= =================================== ======================================

A kind 2 request pairs with the channel's write data for that line address. A kind 3 request
always follows a kind 1 request of the sequencer for the same line. The AES pipeline decrypts
the line with the pad of that kind 1 request, encrypts it with the new pad, writes it to DRAM,
and returns the new pad and ciphertext. The tags are 0 to 31 for the front end, 32 to 47 for
the walker and 48 to 63 for the sequencer. A tag is not reused until its answer has been taken.

3.2 Answers
-----------

Pads are returned in the order of their requests. Ciphertext beats carry the tag of their
request. The two beats of one line are presented back to back, beat 0 first, and lines may
arrive in any order. The engine holds `aes_pad_ready` high after reset. It drops `aes_ct_ready`
from the cycle after a first beat of a front-end line (tag 0 to 31) that found no free lane until
a lane takes that beat, and for no other reason. A second beat or a sequencer beat presented
meanwhile waits as well. On a sequential read stream the engine takes a line every
8/`HASH_LANES` cycles, which at four lanes would be a beat in every cycle. Ciphertext is
expected only for kinds 1, 2 and 3.

4. Metadata port
================

Every read command is answered by two beats with its tag. The two beats of one read are
presented back to back, and reads may return in any order. Write beats travel on their own
channel, exactly two for each write command and in command order, with byte strobes. They may
be presented before their command has been taken. The engine may hold `md_rd_ready` high at
all times.

The DRAM controller keeps order on one line. A read of a line returns the data of every write to
that line whose command was accepted before the read's command, and writes to one line take
effect in command order. Metadata lines are written only by this engine.

5. Register map
===============

5.1 Access
----------

The registers are 32 bits wide at the byte offsets of section 5.2. Only 32-bit transfers are
served. Any other `ahb_hsize` gets a two-cycle ERROR response and has no effect. A read of an
unmapped offset returns 0 and a write to one is ignored, both with OKAY. A write to a read-only
register is ignored with OKAY. ID, `HASH_LANES` and unmapped offsets are answered on `hclk`
with no wait state. Every other mapped register lives on `clk` and is reached through the
four-phase handshake, so its access is stretched by wait states, typically five to seven `hclk`
cycles. An access to a core register while the fabric side sees the core in reset gets a
two-cycle ERROR response and has no effect (section 8.2).

5.2 Registers
-------------

The registers are given in the following table. The core reset returns every core register to
its reset value.

======= ================== ====== =========== ==============================================
Offset  Name               Access Reset       Function
======= ================== ====== =========== ==============================================
0x000   ID                 RO     0x4D454501  block identifier
0x004   HASH_LANES         RO     parameter   number of hash lanes
0x008   STATUS             RO     0           bit 0 key loaded, bit 1 tree ready,
                                              bit 2 initialization busy
0x010   KEY_LO             WO     0           key bits 31:0, reads 0
0x014   KEY_HI             WO     0           key bits 63:32, reads 0. The write loads the
                                              64-bit key, sets key loaded and clears tree
                                              ready.
0x018   REGION_BASE        RW     0           bits 9:0 are line address bits 39:30 of the
                                              region
0x01C   MD_BASE            RW     0           bits 11:0 are line address bits 39:28 of the
                                              metadata
0x020   INIT_FIRST         RW     0           bits 23:0, first leaf of the initialization
0x024   INIT_COUNT         RW     0           bits 24:0, number of leaves
0x028   INIT_CMD           WO     0           writing bit 0 as 1 starts the initialization
                                              and clears tree ready. A write with bit 0
                                              clear does nothing.
0x040   PASS_COUNT         RO     0           responses with pass
0x044   FAIL_COUNT         RO     0           responses with fail, all causes
0x048   RANGE_COUNT        RO     0           requests outside the region
0x04C   OVERFLOW_COUNT     RO     0           minor overflows handled
0x050   CHILD_FAIL_COUNT   RO     0           children that failed their old-counter check
0x054   WALK_FAIL_COUNT    RO     0           walks and sequencer fetches that failed
======= ================== ====== =========== ==============================================

Bits outside a register's field read 0 and are ignored when written. The counters are 32 bits
and wrap. The initialization invalidates the cache without write-back, clears the root store,
and writes a zero block with its MAC for every L0 block from INIT_FIRST to
INIT_FIRST + INIT_COUNT - 1 and for every L1 and L2 ancestor of those blocks. Tree ready is set
when it ends. INIT_COUNT must be at least 1, and INIT_FIRST + INIT_COUNT at most 2^24.

5.3 Programming order
---------------------

After a core reset, software writes REGION_BASE and MD_BASE, then KEY_LO and KEY_HI, then
INIT_FIRST and INIT_COUNT, then INIT_CMD, and waits for tree ready. A key write or an
initialization with requests in flight is allowed. Requests accepted before the write may be
answered pass or fail, and every request accepted after it is answered fail until tree ready
is set again. REGION_BASE and MD_BASE may be changed only while tree ready is clear, followed by
a new initialization. INIT_FIRST and INIT_COUNT must not be written while an initialization is
busy.

A key written while an initialization is busy applies to it, and the end of that initialization
sets tree ready. A MAC computed while the key is written may use the old key, the new key or
both. Any number of INIT_CMD writes while an initialization runs start one further
initialization in all, which begins when the running one ends. An initialization waits to start
until the sequencer's current job has ended, and INIT_CMD writes in that time start no further
one. Tree ready is set when the running initialization ends and stays set during the further
one, and requests accepted before the further one ends may pass or fail.

6. Requests that meet
=====================

The engine serves requests in acceptance order wherever they share a line, a block or a
resource, except where the following table leaves the order free. Each row gives the outcome
that the testbench checks.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 18 42 40

   * - Where
     - Case
     - Outcome
   * - one line
     - two reads
     - Both pass on intact data, in acceptance order.
   * - one line
     - read accepted before a write
     - The read uses the counter before the increment and the old MAC. The write's MAC update
       waits until the read has taken the old MAC. Both pass.
   * - one line
     - write accepted before a read
     - The read sees the incremented counter and waits for the new MAC. It passes on the new
       ciphertext.
   * - one line
     - two writes
     - The counter rises by one for each, in acceptance order, and the MAC line ends with the
       second write's MAC. No counter value is used twice.
   * - one page
     - writes to different lines in consecutive cycles
     - Each minor rises by exactly one. Each increment sees every increment granted before it.
   * - one leaf
     - two or more misses
     - One walk. Every waiting request repeats its lookup after the walk passes, or is
       answered fail when it fails.
   * - one set
     - operations of any requesters in consecutive cycles, including a fill of one way and a
       write or increment of the other
     - Each operation takes effect in grant order and sees every earlier one. Neither way is
       lost.
   * - one MAC line
     - a write's MAC and a read of another slot of the same line, with the line not buffered
     - The returning line fills only the slots not written since its read was sent. The read
       passes.
   * - one MAC line
     - a read of a slot whose new MAC is still being computed
     - The read waits for the new MAC.
   * - one MAC line
     - the sequencer's new MACs after a re-encryption, with the line buffered or being read
     - The buffer takes the new MACs, so later reads pass.
   * - one parent
     - misses on two leaves below one uncached parent
     - The parent is fetched once. Both walks pass on intact data. Which leaf is filled first
       is free.
   * - one parent
     - the sequencer increments or fetches a block that a walk has fetched or is fetching
     - The walk is marked stale, drops its copy and starts again after the sequencer's write.
       The cached parent always holds the counter under which each absent child was last
       written.
   * - a locked block
     - requests to lines below a block whose minor overflowed
     - Requests in flight finish. Later requests and walks through the block wait until the
       release, and then use the new counters. The overflowing write is repeated after the
       release and passes. A write answered pass before the release reads back pass, whatever
       back-pressure `md_cmd_ready` and `md_wd_ready` apply.
   * - a locked block
     - a walk through the block whose fill needs the sequencer
     - The walk discards its clean blocks and starts again after the release. The engine does
       not hang.
   * - responses
     - a request that misses, followed by requests that hit
     - Later requests may finish their checks first, but their responses wait, so responses
       stay in acceptance order.
   * - CSR
     - access across a fabric reset
     - A write whose request reached the core takes effect once, and one that did not takes no
       effect. Which of the two happens depends on the cycle of the reset. A read has no
       effect. No access is repeated or invented.
   * - CSR
     - access across a core reset
     - The access completes with ERROR once the fabric side sees the reset, and every core
       register is at its reset value afterwards. The core acts only on a request that rises
       after its own reset.
   * - CSR
     - INIT_CMD or KEY_HI with requests in flight
     - Requests accepted before may pass or fail, and requests accepted after fail until tree
       ready is set.

7. Port timing
==============

All ports except the register bus are timed on `clk`, and the register bus on `hclk`. Each
interface has the external delays given in the following table, which hold for inputs and
outputs alike in `func`.

=============== ============ ============ ====================================
Prefix          Clock        Delay        Outside
=============== ============ ============ ====================================
`sch_`          `clk`        320 ps       channel scheduler
`aes_`          `clk`        400 ps       AES pipeline
`md_`           `clk`        500 ps       DRAM controller, across the channel
`ahb_`          `hclk`       1.0 ns       fabric
scan            shift clock  2.0 ns       tester, `shift` mode only
=============== ============ ============ ====================================

8. Resets
=========

8.1 Scheme
----------

Each reset is asserted asynchronously and released through a `mee_reset_sync` in its own domain.
The core reset is released on the third rising `clk` edge after `rst_n` rises, and the fabric
reset on the second rising `hclk` edge after `hresetn` rises. Both clocks must run during either
reset. Every valid and ready of a port drops in the cycle its domain's reset arrives and stays
low while the logic behind the port is in reset, so no port accepts a transfer then.
`ahb_hreadyout` is the exception. It stays high with OKAY during the fabric reset, as AHB-Lite
requires, and a transfer presented then has no effect (section 8.3).

8.2 Core reset alone
--------------------

`rst_n` clears the whole core. The valid, dirty and LRU flops of every bank, the walk slots,
the sequencer, the request queue, the MAC-line buffer, the lanes, the key, the tree-ready flag,
REGION_BASE, MD_BASE, the initialization registers and the counters all return to their reset
values. The root store keeps no meaning, so the key must be written and the tree initialized
again. Requests accepted before the reset are never answered.

The fabric side keeps running. It learns of the core reset through a synchronized core-ready
level, and an access to a core register that it holds or receives while that level is low
completes with a two-cycle ERROR and has no effect. The level falls within three `hclk` edges
of the first `clk` edge of the reset. The fabric side sees the core out of reset at most five
`hclk` cycles (10 ns) after `rst_n` rises, so an access accepted in the first cycle after the
reset gets ERROR, and one accepted 10 ns after `rst_n` rises completes normally. ID,
`HASH_LANES` and unmapped offsets answer with no wait state throughout.

The AES pipeline and the DRAM controller also see `rst_n`, and must drop everything of this
engine that is in flight within 8 `clk` cycles of `rst_n` falling. That means every pad request
not yet answered, every pad and ciphertext beat not yet taken, every read return not yet taken,
and every write whose second beat was not taken. None of them may be presented after the reset,
and no write may be completed with a beat of a later write. A whole write taken before the reset
may complete or be dropped, but it takes effect before any later command to the same line.
Without this, old pads and read data would answer requests of the next initialization that reuse
their tags.

Every ready of the ports on `clk` is first high at the fifth rising `clk` edge after `rst_n`
rises, which is the first edge at which a transfer can take place. A request accepted then is
answered fail, because the key is not loaded.

8.3 Fabric reset alone
----------------------

`hresetn` clears the fabric side of the register block and nothing in the core. The key, the
tree, the counters and all traffic on `clk` are unaffected. The request level of the handshake
drops at the first `hclk` edge of the reset, and the held address and data are kept while the
core can still take the access, which it can for at most three `clk` cycles after that edge.
The held write data is cleared at the third `hclk` edge of the reset, at least 4 ns after the
first. An access already handed to the core therefore either completes there once with its own
address and data or is never seen, and its write data does not outlive it. After the reset, the
fabric side starts a new access only when it has seen the core's acknowledge low, because its
acknowledge synchronizer resets to busy.

The fabric reset ends when its synchronizer releases, at the second rising `hclk` edge after
`hresetn` rises. An AHB transfer whose address phase is sampled at that edge or at the one
before it meets the fabric logic still in reset. It has no effect and completes at once with
OKAY and read data 0. A transfer sampled at the third edge or later is served normally. A
transfer to a core register then waits about two `hclk` cycles for the acknowledge to be seen
idle before it proceeds.

8.4 Minimum lengths
-------------------

Each reset must stay asserted long enough for every clock, pipeline and handshake that it
clears. The parts of each minimum are given in the following table.

========== ======================================================== ===================
Reset      Part                                                     Length
========== ======================================================== ===================
`rst_n`    core flops, synchronous reset behind the synchronizer    1 `clk` cycle
`rst_n`    core-ready level held low for more than three `hclk`     7 `clk` cycles
           periods, so the fabric side sees it in any phase of its  (6.4 ns)
           synchronizer and state machine
`rst_n`    AES pipeline and DRAM controller dropping this engine's  8 `clk` cycles
           transfers (section 8.2), their own synchronizer          (7.3 ns)
           included
`hresetn`  fabric flops and the request level, synchronous reset    1 `hclk` cycle
           behind the synchronizer                                  (2.0 ns)
`hresetn`  acknowledge synchronizer refilled with its busy reset    2 `hclk` cycles
           value                                                    (4.0 ns)
`hresetn`  held write data of a cut access cleared at the third     2 `hclk` cycles
           `hclk` edge of the reset, which the synchronizer's       (4.0 ns)
           release leaves inside the reset
========== ======================================================== ===================

The minimum length of `rst_n` is therefore 8 `clk` cycles (7.3 ns), and that of `hresetn` is
2 `hclk` cycles (4.0 ns). A shorter core reset can escape the fabric side, which then lets an
access cut by the reset complete with OKAY after it. The two resets may overlap in any way.
Their release is synchronized inside the block, so it need not meet any timing to its clock.

9. Test mode
============

`test_mode` is synchronized to `clk`. While it is high, the key, the valid state of the walk
slots and of the sequencer, the sequencer's victim, the return station, the lane accumulators
and held pads, and the held AHB write data are cleared, and `STATUS` shows the key as not
loaded. The 512-bit block buffers keep their data, which is counter and MAC data that DRAM holds
in the clear, and which cannot be used once its valid state is cleared. The request queue is
held empty as in a core reset, so requests in flight are dropped without a response and no
request is accepted.

From the second rising `clk` edge after `test_mode` rises, the synchronized clear also gates the
ports on `clk`, and the gates hold while the chains shift. `sch_req_ready` and every valid of
the `sch_`, `aes_` and `md_` ports are low, so no response, pad request, command or write beat
is presented, and a write whose first beat was taken is left unfinished. `aes_pad_ready`,
`aes_ct_ready` and `md_rd_ready` are high, and the pads, ciphertext beats and read data taken
then are dropped. The AES pipeline and the DRAM controller drop the rest of this engine's
transfers at the core reset that ends test mode (section 8.2). The register bus is not gated:
`STATUS` is read in test mode before `scan_en` first rises. Once the chains have shifted, the
register block's flops hold chain data, and register transfers have no defined answer until the
core reset and the register writes that end test mode.

`scan_en` has no effect until every copy of the clear has been applied for two cycles of its
clock: the copies on `clk`, and the register block's copy on `hclk` that clears the held AHB
write data, whose acknowledge returns to `clk` through a synchronizer. This is at the latest
seven `clk` cycles and five `hclk` cycles after `test_mode` rises (16.4 ns at the rated
clocks), and both clocks must run until then. A fabric reset does not reset that copy, so the
clear holds through one. The scan interlock is cleared only by the core reset,
so returning to functional operation needs a core reset, a key write and an initialization.
`rst_n` must be asserted before the second rising `clk` edge after `test_mode` falls, because
the port gates open at that edge and the flops behind them can hold shifted values. In `func`
mode `scan_out` carries no meaning.
