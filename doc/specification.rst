==========================================
Skikda-MEE counter-tree integrity engine
==========================================

1. Function
===========

Skikda-MEE authenticates every line of a 64 GB protected region behind one DDR5 channel. It
keeps a tree of split-counter blocks for the region, checks each data line's MAC against the
counter that encrypted it, and checks each counter block against its parent's counter up to a
root that never leaves the die. The channel scheduler sends it the line address of every read
and write, and it answers each request with pass or fail. It never carries plaintext. The
ciphertext and the pads come from the channel's AES pipeline, and the metadata is read and
written through the DRAM controller.

The counter format follows the split counters of "Cordelia: A Huffmanized Merkle Tree for
Secure Memory", section 2.2, with six-bit minors so that the block's own MAC fits beside its
counters. A verification walk stops at the first block found in the on-die counter cache, as in
section 2.3 of the same paper, because a cached block has already been verified. Parents are
computed from the address alone, and the tree has a fixed shape.

The block is flat, with 14 SRAM macros in ASAP7, and runs at 1.1 GHz. It was planned at about
50,000 standard cells, and its synthesized netlist holds about 145,000 (section 3). Its size is set by the number of hash lanes (`HASH_LANES`, 2 to 4). With counters
hitting in the cache it verifies one line every 8/`HASH_LANES` cycles. `HASH_LANES` is 2, so
the target is one line every 4 cycles, or 17.6 GB/s (35.2 GB/s at four lanes). The throughput
target applies to reads, and writes are not rated.

2. Tree and formats
===================

2.1 Region and tree levels
--------------------------

Addresses on every port count 64-byte lines. The protected region holds 2\ :sup:`30` lines
from the line address {`REGION_BASE`, 30'b0}. A request whose address bits 39:30 differ from
`REGION_BASE` lies outside the region. For a line inside it, the line index is i = address
bits 29:0, and every ancestor is found from i as the following table shows.

========== ========= ============= ================ ====================
Level      Blocks    Block index   Slot in parent   Kept in
========== ========= ============= ================ ====================
L0 (leaf)  2^24      i[29:6]       i[11:6]          DRAM, counter cache
L1         2^18      i[29:12]      i[17:12]         DRAM, counter cache
L2         2^12      i[29:18]      i[23:18]         DRAM, counter cache
L3 (root)  64        i[29:24]      none             root store
========== ========= ============= ================ ====================

A data line's counter is the counter of slot i[5:0] of its leaf.

2.2 Counter block
-----------------

A counter block is one 512-bit line. Its fields are given in the following table.

=============== ============ ==========================================
Bits            Field        Use
=============== ============ ==========================================
63:0            major        shared by all 64 children
64+6j+5:64+6j   minor j      j = 0 to 63, one per child
503:448         MAC          56-bit MAC of this block
511:504         zero
=============== ============ ==========================================

The counter of child j is {major, minor j}, 70 bits. A write of a data line adds one to its
minor. When a minor at 63 must be incremented, the block overflows instead (section 4.6).

2.3 MAC
-------

The MAC of a line is H[55:0] XOR pad. H is a polynomial hash over GF(2\ :sup:`64`) with the
reduction polynomial x\ :sup:`64` + x\ :sup:`4` + x\ :sup:`3` + x + 1 and the 64-bit hash key
K. The line is split into eight words, w\ :sub:`k` = line[64k+63:64k] for k = 0 to 7, and H is
computed by Horner's rule.

.. code-block:: text

   acc = 0
   for k = 0 to 7:  acc = (acc XOR w[k]) * K
   H   = acc

This equals the sum of w\ :sub:`k` K\ :sup:`8-k`. A counter block is hashed with its MAC field
zero. A data line is hashed as ciphertext. The pad is 56 bits from the AES pipeline, requested
with the 110-bit value {address, major, minor} given in the following table.

================ ==================================== ======================================
Line             Address in the pad request           Counter in the pad request
================ ==================================== ======================================
Data line        the data line address                the leaf's {major, minor i[5:0]}
L0, L1, L2 block the block's metadata line address    the parent's {major, minor of its slot}
================ ==================================== ======================================

L3 blocks never leave the die and carry no MAC that is checked. An all-zero line hashes to
zero, so an initialized block's MAC is its pad.

2.4 Metadata layout
-------------------

Metadata lines start at the line address MD = {`MD_BASE`, 28'b0}. The MAC lines come first,
then the counter blocks by level, so that every region is aligned to its own size with no gap.
The layout is given in the following table.

=========== =========== ===================================== =====================
Region      Lines       Line address                          Contents
=========== =========== ===================================== =====================
MAC lines   2^27        MD + i[29:3]                          eight 64-bit slots
L0 blocks   2^24        MD + 2^27 + b                         leaf b
L1 blocks   2^18        MD + 2^27 + 2^24 + b                  L1 block b
L2 blocks   2^12        MD + 2^27 + 2^24 + 2^18 + b           L2 block b
=========== =========== ===================================== =====================

The MAC of data line i is in slot i[2:0] of its MAC line, at bytes 8s to 8s+7. The MAC takes
bits 55:0 of the slot, and bits 63:56 are written as zero and ignored when read. One MAC line
covers eight data lines.

3. Units
========

The engine is built from the units in the following table. Cell counts are the planning
estimates, which the first synthesis replaces.

==================== ================ ================================================== ========
Unit                 Module           Contents                                           Cells
==================== ================ ================================================== ========
Request front end    `mee_front`      request queue (16), MAC-line buffer (4 lines),     6,000
                                      ciphertext staging, lane dispatcher, responses
Counter-cache bank   `mee_bank` x4    tag macro, two data macros, valid, dirty and LRU   1,800
                                      flops, in-bank read-modify-write, output register  each
Root store           `mee_root`       two data macros with the 64 L3 blocks              900
Crossbar             `mee_xbar`       arbiter, 5:1 return mux, return station,           2,500
                                      write-data register
Tree walker          `mee_walk`       two walk slots of three 512-bit buffers            4,500
Hash lane            `mee_lane`       GF(2^64) multiply-accumulate, pad XOR, compare     8,800
                                                                                         each
Write-back sequencer `mee_wb`         own slot of three buffers, evictions, parent       3,500
                                      increments, overflow, initialization
Metadata interface   `mee_md`         command order, write beats, read assembly by tag   1,500
Registers            `mee_csr`        AHB-Lite slave on `hclk`, handshake to `clk`,      1,200
                                      counters
==================== ================ ================================================== ========

The estimate is 27,300 cells plus 8,800 for each lane, which gives 44,900 cells at two lanes,
53,700 at three and 62,500 at four. The first synthesis runs at four lanes, and `HASH_LANES`
is then set once to the value whose synthesized count comes nearest 50,000 cells. The
throughput target follows the value chosen. No unit is shrunk or padded to move the count.

The first synthesis gave about 170,000 cells at four lanes and 142,000 at two, with about
25,000 and 23,000 flops, so the block is about three times the estimate at every lane setting.
The value nearest 50,000 is two, so `HASH_LANES` is 2 and the throughput target is one line
every four cycles. The counts at each setting stand in the run records.

The top module is `skikda_mee`. The crossbar instantiates the four banks and the root store,
so the macros sit at `u_xbar/u_bank0` to `u_xbar/u_bank3` and `u_xbar/u_root`. SRAMs, clock
gates and synchronizers sit behind the wrappers `mee_sram_64x256`, `mee_sram_32x46`,
`mee_clock_gate`, `mee_sync` and `mee_reset_sync`. The test-mode clear and scan interlock are
in `mee_test_ctrl`.

4. Operation
============

4.1 Read with the leaf cached
-----------------------------

The front end queues the request and looks up the leaf through the crossbar. The leaf block
reaches the front end's register six cycles after the grant. The front end sends the pad
request with the line address and the leaf's counter (kind read), and receives the pad and the
two ciphertext beats of the line from the AES pipeline. The stored MAC comes from the front
end's MAC-line buffer, or from the metadata port when its line is not buffered. One lane
hashes the eight ciphertext words in eight cycles, XORs the pad and compares the result with
the stored MAC. The response is pass when they are equal.

Requests to one line are looked up in acceptance order. A request whose line matches an older
entry whose lookup has not yet hit waits for it, so back-to-back requests to one line are
about seven cycles apart, while neighbouring lines of a page are not held back. The MAC steps
of one line also happen in acceptance order. A read takes its MAC only after every older entry
of its line has taken its MAC or written its slot, and a write updates its slot only after
every older entry of its line has done so. Requests that arrive before the key is loaded and
the tree is ready, and requests outside the region, take a queue entry and are answered fail
in order without a lookup.

4.2 Write
---------

A write sends an increment to the leaf's bank. The bank reads the row, adds one to the minor,
writes the row back, sets the dirty flop and returns the new block, all inside the bank. The
front end then sends the pad request with the new counter (kind write). The AES pipeline
encrypts the line under that pad and returns the pad and the new ciphertext. A lane computes
the new MAC, and the front end writes it into its MAC slot with a byte-strobed write. The
response is pass once the new MAC has been computed and its write issued.

The MAC-line buffer holds four lines. It allocates a line when its read is sent and keeps a
mask of the slots written since. A returning line fills only the slots not written since, and a
read of a slot that a lane is still writing waits for it. A write's slot update waits until
every earlier read of the same line has taken its old MAC, so that a read never compares old
ciphertext with a newer MAC. A read binds to its buffer line once its lookup has hit, which
keeps the line until its MAC is taken. Lines read at acceptance or ahead are not bound and may
be evicted, in which case the read sends the line's read again. Eviction takes an invalid line
first, else a line that is neither pending nor bound, round robin. Every slot write, from the
front end or the sequencer, updates a present or pending line with its mask bit and goes to
DRAM as a 512-bit write with one 8-byte strobe. The sequencer's slot writes go first, and a
slot write takes the command register ahead of a read allocated in the same cycle, so that the
read leaves behind the write.

4.3 Miss and walk
-----------------

A leaf miss goes to the walker. The walker first compares the leaf with the blocks of both
walk slots and with the blocks that the sequencer holds. A miss on a leaf whose walk is in
progress joins it, unless that walk has already ended, in which case a new walk starts and its
fill is dropped as present. A walk does not start while the other slot is fetching its L1 or L2
block, or while the sequencer holds any block on its path. If its own L1 or L2 lookup misses on
a block that the other slot is fetching, it drops its work and starts again when that fetch
ends. No block is therefore fetched by both walk slots at once. A walk that starts again fetches
its blocks again, including a leaf that it had already read.

A walk accepted in cycle m is granted its L1, L2 and L3 lookups in m+1, m+2 and m+3 when the
crossbar is free, and its leaf read is sent in m+1. All three lookups are always issued, and
responses above the first hit are ignored. L3 is always present in the root store, so the walk
ends at the first level that hits. Every level below it is read from the metadata port at once.

A fetched level's pad request goes out as soon as its parent's counter is known, either from
the lookup that hit or from the fetched parent's buffer before that parent is verified, top
level first. Each fetched block is hashed against its parent's counter, all levels in parallel,
and the walk passes only when every level matches, so the early pad request is safe. The walk
fails at the first level that does not match, and it never passes while the key is not loaded.
When a walk fails, every request waiting on its leaf is answered fail and the walk is counted.

Verified blocks are filled into their banks top down, one at a time. A fill whose block is
already present is dropped, and the walk still passes. The walk ends with the response of the
leaf's fill, and the requests that waited on the leaf then repeat their lookup. A fill that
replaces a dirty way hands the victim to the sequencer in the fill's own response. The walker
presents a fill only while the sequencer is idle with its victim register empty, while no other
fill of its own is in flight, and while no block is locked. The fill therefore waits on the
sequencer, and the sequencer never waits on a fill.

4.4 Write-back of a dirty block
-------------------------------

The sequencer takes one job at a time, initialization first, then an overflow from the front
end, then a victim. It owns one slot with L1 and L2 buffers and a separate victim register,
and never fills the cache. For a victim at level k it increments the parent at level k+1 in its
bank or in the root store. It then re-MACs the victim under the parent's new counter (pad kind 0
for the victim's address, hash with the MAC field zero) and writes it out. With a cached
parent this takes an increment, a pad round trip, a hash and a write, about 40 cycles at the
sustained run's latencies. No fill takes place during a chain, so no cached block is evicted
while it runs, and a walk whose fill evicts a dirty block waits for the chain before it.

When the increment of a parent misses, the sequencer holds the parent and every ancestor up to
L2, waits until no fill of a held block is queued or in flight, and repeats the increment. A hit
then means that a walk's fill landed in between, and the held ancestors are released. A second
miss means that the parent is absent for good, because no walk fills a held block. The
sequencer then looks up the ancestors to the first cached one, reads the absent ones into its
slot, verifies them top down and increments the parent's minor in the slot. After the victim
is written, the parent becomes the next victim, up to the first cached ancestor or the root
store. An ancestor that fails verification is counted as a walk failure, and the victim and the
chain are dropped without any write, because writing would re-MAC a tampered block.

The sequencer exports every block that it holds (the victim, the fetched ancestors and an
overflow child). A held block's DRAM copy is old or about to change. A walk that needs a held
block, or has fetched or is fetching one, is marked stale. It issues nothing more, waits for its
outstanding returns, and starts again from its lookups once the block is no longer held, instead
of filling a copy that the write has made old. A block stops being held in the cycle after its
write command is accepted by the metadata interface, so a walk's new read of it is ordered
behind the write.

4.5 Lock and drain
------------------

A block whose minors must be rewritten is locked. While a block is locked, the front end issues
no lookup for a line below it, and the walker presents no fill at all. Every walk through the
block is discarded, whatever its state, and starts again after the release. Requests of the
front end that already hold a counter from under the block drain. A write has drained only when
the metadata interface has taken its MAC-slot write command, so the sequencer's later read of
that MAC line is behind the write in command order, whatever back-pressure either metadata
channel applies. The sequencer changes the block only when the front end reports that drain
done and the walker reports that no walk through the block has anything outstanding and no
fill is in flight. The drain therefore never waits on a fill.

4.6 Minor overflow
------------------

An increment of a minor at 63 returns the block unchanged with an overflow flag. At a leaf, the
front end hands the leaf to the sequencer, which takes it only when idle, and parks the write
until the release. Inside the tree, the sequencer meets the overflow while incrementing a parent
for a victim and handles that parent first.

The sequencer locks the block and waits for the drain. It then reads the cached block. If the
block has been evicted meanwhile by a fill granted before the lock was visible, the lock is
released and nothing changes, and the repeated write or increment overflows again later.
Otherwise the 64 children are visited in order. Each is verified under its old counter and
re-MACed under {major+1, 0}.

* At a leaf, each data line is re-encrypted. Its MAC line is read once for every eight lines.
  A kind 1 pad request under the old counter returns the old pad and ciphertext, which are
  hashed and compared with the line's MAC slot. On a match, a kind 3 request under the new
  counter returns the new pad and ciphertext, which are hashed, and the new MAC goes to the
  front end's MAC-line buffer and written-slot mask, so that a buffered or returning MAC line
  takes it.
* At an inner block, a cached child is only marked dirty, so it is re-MACed when it is written
  back. An absent child is held, read, verified, re-MACed and written. The child that the
  chain is writing back is skipped, because its own write-back re-MACs it after the repeated
  increment.
* A child that fails its old-counter check keeps its old MAC, is counted once, and gets no
  new ciphertext and no write, so it keeps failing.

After the last child, the block is written as {major+1, all minors 0} and marked dirty, the
lock is released and the overflow is counted. An overflow released without a change is not
counted. The interrupted increment is then repeated and takes the minor from 0 to 1. A leaf
overflow takes about 4,400 cycles at an AES latency of 6 to 10 cycles when all 64 lines of the
leaf have been written. It is shorter with fewer lines written, because a line not written since
the initialization fails its old-counter check and is not re-encrypted. An L1 overflow with 62
absent children takes about 6,000 cycles. Requests below the block wait that long.

4.7 Initialization and reset
----------------------------

After a core reset the valid, dirty and LRU flops of every bank are clear, the hash key is not
loaded and the tree is not ready. Every request is answered fail until the key has been
written and the tree initialized since that reset.

The initialization waits until the sequencer's current job ends and no fill is in flight. It
then discards any victim, invalidates the cache without write-back, and writes the 64 root
blocks as zero blocks. It then writes a zero block with its MAC, which is the pad of
{address, 0, 0}, for every L2, then every L1, then every L0 block of the chosen leaf range. The
command ends when the last write command has been accepted. Blocks are written one at a time,
so a full region of 2^24 leaves with their ancestors takes about 17 million pad round trips.
No data MAC is written, so a data line must be written before it is first read. A read of a
line not written since the initialization is answered fail.

From the command until its last write command has been accepted, the sequencer holds the root
store, which lies on the path of every walk. Every walk that has not filled its leaf is
therefore discarded, as under a lock (section 4.5), and no walk starts and no fill is presented
until then. A fill in flight at the command completes before the cache is invalidated. A
discarded walk starts again after the last write, as does a walk for a request that repeats its
lookup meanwhile, so its reads are ordered behind the new blocks and no block read before the
initialization is filled.

4.8 Failures
------------

A response is fail when a MAC does not match, when a walk fails, when the line lies outside
the region, or when the key or the tree is not ready. Fail never changes a counter or a MAC. A
write answered fail has sent no pad request. The status counters of the interface
specification count each cause.

5. Counter cache and lookup
===========================

5.1 Organization
----------------

Each bank holds 32 sets of two ways, so the cache holds 256 blocks in 128 sets. The bank is
block index bits 1:0, the set is bits 6:2, and the tag is {level, index[23:7]}. One tag word of
46 bits holds both ways of a set, 23 bits each (level 2, tag 17, four spare). The tag macro
has no write mask, so the valid, dirty and LRU bits are flip-flops and only fills write the tag
macro. A data entry is two 256-bit rows, one in each data macro, at address {set, way}. The
root store holds the 64 L3 blocks at address i[29:24] and always hits.

5.2 Lookup schedule
-------------------

The crossbar grants one operation a cycle in all, round robin over the front end, the walker
and the sequencer. A requester that is not granted holds its register. Every operation takes
exactly six cycles from the cycle of its grant to the block in the requester's register, at
every bank and at the root store. The schedule is given in the following table.

====== ============================================= ===============================
Cycle  Work                                          Ends in
====== ============================================= ===============================
1      arbitration, wire to the bank                 tag macro address
2      tag read, forwarding, two compares            hit and way flops
3      data address {set, way}                       data macro address
4      data read, forwarding                         bank output register (512 bits)
5      wire to the hub, 5:1 return mux               return station (512 bits)
6      fan-out in the hub                            requester's block register
====== ============================================= ===============================

The return station is the only register between a bank and the requesters. Increments, fills
and writes are read-modify-writes inside the bank. A fill writes its tag word at the end of its
cycle 3, and every data write lands at the end of cycle 5. Both take the macro port that an
operation granted two cycles later would read from, so the crossbar grants nothing to the same
target in that cycle. The operation granted in the very next cycle reads before the writes land,
so the bank forwards its pending row and tag word to it. Each operation therefore sees every
operation granted before it, and no lookup returns a stale counter.

5.3 Cycle budgets
-----------------

The budgets below are for the slow corner (SS, 0.63 V, 100 C) at the 909 ps period, less 27 ps
of setup uncertainty and with 5% added for on-chip variation. Flop figures are from the scan
flop's Liberty at that corner, with 75 ps from clock to output and 30 ps of setup. The macro
model is typical-only, with 218 ps from clock to output and 50 ps of setup, so the constraints
derate its delay by 10% each way and the late figure becomes 240 ps, which takes no further
5%. Every figure here that rests on the macro model is an estimate. The macro
clock pins are clocked 60 ps ahead of the flops (section 6.2), which costs the paths into the
macros 60 ps and gives the paths out of them 60 ps. Wires are taken at 70 ps per 100 um,
buffered, on M4 to M6. The farthest bank's mouth is 140 um from the hub along the route, and
its tag macro another 40 um up the channel.

The delays are given in the following table.

====== =============================================================== ======== =========
Cycle  Path                                                            Delay    Available
====== =============================================================== ======== =========
1      register 75, grant 80, field mux 40, wire 130, address mux 30,  425 ps   822 ps
       macro setup 50
2      macro 240, wire 30, forwarding 40, compare 90, setup 30         440 ps   942 ps
3      register 75, address mux 50, wire 30, macro setup 50            215 ps   822 ps
4      macro 240, forwarding 40, wire 20, setup 30                     335 ps   942 ps
5      register 75, wire 100, 5:1 mux 60, setup 30                     278 ps   882 ps
6      register 75, fan-out 60, wire 35, setup 30                      210 ps   882 ps
====== =============================================================== ======== =========

Every cycle keeps at least 390 ps of slack, so the schedule does not depend on the macro's
typical-only figure. The lookup cannot be shorter than six cycles either, because the walker's
verify schedule is built on exactly six.

5.4 Hash lane
-------------

A lane takes one 64-bit word a cycle. It XORs the word into the accumulator (cleared on the
first word) and multiplies by K in the same cycle, with a flat carry-less AND-XOR tree and a
shallow reduction. The multiply cannot be pipelined, because the next word needs its result.
Its budget at the slow corner is about 800 ps of the 882 ps available. The MAC and the match
flag appear exactly two cycles after the last word.

6. Memories
===========

6.1 Macros
----------

The 14 macros are those of the installed ASAP7 platform. The platform has no simulation model
for them, so the project keeps its own behavioural models. The instances are given in the
following table.

=============================================== =============== ============== ===============
Instance                                        Macro           Size (um)      Use
=============================================== =============== ============== ===============
`u_xbar/u_bank0..3/u_tag/u_macro`               fakeram_32x46   6.08 x 11.2    tags of both
                                                                               ways
`u_xbar/u_bank0..3/u_data_lo/u_macro`           fakeram7_64x256 33.25 x 46.8   block bits
                                                                               255:0
`u_xbar/u_bank0..3/u_data_hi/u_macro`           fakeram7_64x256 33.25 x 46.8   block bits
                                                                               511:256
`u_xbar/u_root/u_data_lo/u_macro`, `u_data_hi`  fakeram7_64x256 33.25 x 46.8   L3 blocks
=============================================== =============== ============== ===============

Each macro is single-ported, with one read or one write a cycle and no write mask. A read
presents its data after the clock edge. Every pin lies on the left edge in M4, with the read
outputs in the lowest quarter of the edge (up to 12.3 um), the write data in the middle (19.5
to 31.8 um) and the address and controls at the top. The macros obstruct M1 to M4 and carry
M4 supply stripes.

6.2 Hold on macro inputs
------------------------

The macro model asks for 50 ps of hold at every corner. A flop that feeds a macro launches at
its clock edge T, and the macro captures at its own edge. Hold then needs

.. code-block:: text

   T + clock-to-output + path  >=  macro clock + 50 ps + 8 ps uncertainty

With both clocks balanced, the flop's fastest clock-to-output at FF is about 29 ps, so every one
of the 2,852 macro inputs would need about 40 ps of added delay once the on-chip variation of
the clock paths is counted, or three to five buffers each. Instead, the clock tree reaches the
macro clock pins 60 ps ahead of the flops that feed them. The inequality then holds with 2 ps to
spare before the flop's own delay, or about 31 ps at FF. On-chip variation of 5% on about 200 ps
of non-common clock path takes about 10 ps, which leaves a hold margin of about 20 ps at FF
without any buffer. The same 60 ps comes out of the setup budget of cycles 1 and 3, which keep
more than 390 ps of slack. The macro outputs launch 60 ps early, which their early
clock-to-output of 196 ps (218 ps less 10%) covers with more than 100 ps of hold margin. Each
channel still keeps room for hold buffers.

7. Throughput and queue depth
=============================

The throughput target is one line every 8/`HASH_LANES` cycles with counters hitting. It applies
to reads, and writes are not rated. It is measured from the first to the last pass response of
the sustained run, so the latency of the first line is not counted. At four lanes the
ciphertext port carries one beat in every cycle, two to a line, which is exactly the rate of the
lanes. The front end therefore accepts a beat in every cycle, and the next MAC line of a
sequential stream is read ahead.

A request holds a queue entry from its acceptance until its response is loaded into the
response register. In a stream of reads, a new entry waits for the compare of its line against
the open entries (section 4.1), so its lookup is granted three cycles after its acceptance and
not one cycle after as with the engine idle. For a read that hits in such a stream, the entry is
held for the times in the following table, where C is the number of cycles from the pad request
to the first ciphertext beat.

================================================= ==================
Step                                              Cycles
================================================= ==================
acceptance to pad request (section 5.2)           10
pad request to first ciphertext beat              C
beat register, eight words, lane result           11
entry done, response register loaded              2
total                                             23 + C
================================================= ==================

At one request every 8/`HASH_LANES` cycles, Little's law gives the number of entries needed as
(23 + C) x `HASH_LANES` / 8. A queue of 16 entries therefore sustains four lanes up to an AES
latency of 9 cycles, three lanes up to 19 and two lanes up to 41. The three-lane figure is
derived only, since no three-lane build is run. At the chosen two lanes, the 16 entries carry an
AES pipeline of up to 41 cycles, far deeper than the 8 cycles of the sustained run, at which
about 8 entries are needed. At four lanes the ciphertext port, at one beat a cycle, would be the
limit. A slower AES pipeline lowers the throughput in proportion and loses no request.

The front end reads a read's MAC line when the read is accepted. With the engine idle, the
command of a read accepted in cycle t is presented and taken at the metadata port in t+4. When
a read of the first line of a MAC line (i[2:0] = 0) is accepted, the next MAC line is read ahead
as well. The metadata latency is the number of cycles from the transfer of a read command to
that of its first read beat. A read with the engine idle is answered in t+21+C as long as that
latency is at most 9 + C (17 cycles at C = 8). With the read-ahead, which starts eight lines
earlier (16 cycles at four lanes, 32 at two), a latency of up to about 25 + C is hidden at four
lanes and 41 + C at two. The sustained run uses a metadata latency of 20 cycles, inside both
read-ahead bounds.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks and modes are given in the following table. Uncertainty is 27 ps for setup and 8 ps
for hold in every mode. Timing closes at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
also closes at FF.

========== ========== ==================================== ===================
Clock      Port       Period in `func`                     Period in `shift`
========== ========== ==================================== ===================
core       `clk`      0.909 ns                             10 ns
fabric     `hclk`     2.0 ns, asynchronous to `clk`        10 ns
========== ========== ==================================== ===================

The only crossings between `clk` and `hclk` are inside the register block. Each crosses as a
level through a two-flop `mee_sync`, with its data held steady by the four-phase handshake. The
constraints bound each crossing with a maximum delay of one core period that ignores clock
latency, and check no hold on it.

8.2 Clock tree
--------------

The core tree is built from the south pin. Wide registers that load rarely (the walk slots, the
sequencer's buffers, the return station and the lanes' key copies) sit behind `mee_clock_gate`,
an integrated clock gate whose test enable is the internal scan enable. Synthesis adds further
gates for register groups of eight or more flops with a common enable. The fabric tree is small
and serves the register block in the south gap.

A gate that drives hundreds of flops across a bank would put a deep tree below itself, and its
enable would lose that depth from its cycle. Before the tree is built, every gate with more than
40 flops is therefore split by location into gates of at most 40 flops, each placed at the
centre of its group. The tree is built with the settings in the following table.

=============================== ============================================================
Setting                         Value
=============================== ============================================================
root buffer                     BUFx16f
tree buffers                    BUFx4, BUFx8, BUFx12
sink clusters                   20 flops, 50 um across
wire RC for the estimate        M5 (the tree is routed on M4 to M7)
clock gates                     at most 40 flops each
macro clock pins                tapped 60 ps ahead of the mean register arrival
=============================== ============================================================

The tree builder balances macros on a tree of their own. The macro clock pins are therefore
taken off the clock net before the tree is built. Each is then driven by a BUFx8 of its own
beside the pin, whose input is tapped from the tree net near it whose arrival is closest to
60 ps ahead of the mean register arrival (section 6.2), less the driver's delay. Timing is then
repaired with propagated clocks, setup at SS and hold at FF.

The functional constraints hold `scan_en` and `test_mode` by case analysis, so the internal
scan enable, which reaches every scan flop and clock gate, is buffered with both ports free,
after the clock gates are split and before the tree is built.

In `shift` both clock ports carry one tester clock, so the fabric tree must match the core
tree. The core tree reaches its registers about 500 ps after the port at SS and the small
fabric tree about 140 ps, which fails hold from `hclk` to `clk` flops by up to 400 ps in that
mode. A chain of BUFx4 at the fabric tree's root therefore delays it until its mean register
arrival at SS is within half a buffer of the core tree's. The chain is built with the trees,
ahead of timing repair, and the ECO stage lengthens it if the routed trees still differ by more
than half a buffer. The functional timing does not
change, because port budgets follow each tree's mean arrival and the crossings are timed
without clock latency.

8.3 Resets
----------

`rst_n` resets the core and `hresetn` the fabric side. Each is asserted asynchronously and
released through a `mee_reset_sync` in its own domain. The fabric synchronizer has two flops
and releases on the second rising `hclk` edge after `hresetn` rises. The core synchronizer has
a release flop, a second stage and one output flop for each unit, so that no single flop drives
the reset of the whole die. The second stage lets a metastable release settle in one flop before
it fans out, so every output flop asserts and releases on the same edges, and the core reset is
released on the third rising `clk` edge after `rst_n` rises. All other flops reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Every valid and ready of a
port is the AND of a flop and the synchronized reset, so it drops in the cycle the reset
arrives. What each reset does alone and its minimum length are given in the interface
specification.

8.4 Test modes
--------------

The SDC modes are `func` and `shift`. In `shift`, `scan_en` is 1 by case analysis and both
clock ports carry the 100 MHz shift clock. Full scan has 16 chains whose lengths are within 10%
of each other, stitched by location after placement. A chain that passes from `hclk` flops to
`clk` flops does so through a lockup latch (DLLx1), and no chain ends on a synchronizer's first
stage. The reset synchronizers, the test-mode synchronizer and the scan interlock flop are not
scanned.

Raising `test_mode` clears, through their D inputs, the hash key, the valid state of the walk
slots and of the sequencer, the return station, the lane accumulators and held pads, and the
held AHB write data. The 512-bit block buffers keep their data, because it is counter and MAC
data that DRAM holds in the clear and it cannot be used once its valid state is cleared. The test-mode
synchronizer has one output flop for each unit that it clears or gates, so that no single flop
drives the clear of the whole die, and all copies change on the same edge. Scan flops take that
clear only in capture, so `mee_test_ctrl` keeps the internal scan enable low until every copy of
the clear has been applied for two cycles of its clock. The held AHB write data is on `hclk`:
the register block applies its copy of the clear there and returns an acknowledge to `clk`
through a `mee_sync`, which the interlock takes only after it has seen it low with the `clk`
copies applied. The interlock opens at the latest seven core cycles and five fabric cycles
after `test_mode` rises (16.4 ns), and shifting is possible from then on. It is cleared only by the core
reset, so leaving test mode needs a core reset, a new key and a new initialization.

Once the chains shift, the flops behind the ports on `clk` carry chain data, so the port outputs
are gated by the clear as well. `sch_req_ready` and every valid of the `sch_`, `aes_` and `md_`
ports are ANDed with the inverse of their unit's copy of the clear, in the same way as with the
synchronized reset (section 8.3). No request is accepted, and no response, pad request, command
or write beat is presented. The readies of the answer paths (`aes_pad_ready`, `aes_ct_ready` and
`md_rd_ready`) are ORed with the clear instead and stay high, so the AES pipeline and the DRAM
controller never wait on shifting flops, and what they deliver is dropped. The metadata port is
not cleared. It takes a copy of its own for these gates, which also holds its commands and write
beats in place. The test-mode synchronizer is not scanned, so the gates hold while the chains
shift. With `test_mode` low every gate is inactive. The AHB-Lite port on `hclk` is not gated,
because `STATUS` is read there in test mode, before the chains shift. Once `scan_en` has
shifted them, the register block's flops carry chain data like every other scanned flop, and
register reads have no defined answer until the resets and the new configuration that end test
mode.

9. Floorplan
============

9.1 Outline
-----------

The die is a rectangle 1.5 wide to 1 tall. The core is inset 4.32 um (16 rows) on every side
for the pins, and the standard cells, taps and macros fill 52% of it at the start. The planning
areas are given in the following table.

=============================================== ==============
Item                                            Area (um2)
=============================================== ==============
ten fakeram7_64x256 (33.25 x 46.8 um)           15,561
four fakeram_32x46 (6.08 x 11.2 um)             272
standard cells at four lanes, with scan         10,500
total                                           26,333
=============================================== ==============

The core area is 26,333 / 0.52 = 50,641 um2. A die of height H then satisfies
(1.5 H - 8.64) (H - 8.64) = 50,641, which gives H = 191.0 um. On the 0.54 um step of two rows
the first die is 286.7 x 191.2 um, with a core of 278.1 x 182.5 um that starts at 51.9%
utilization. About 13,000 scan flops (4,700 um2) and the lanes' multipliers (1,050 um2 each)
make up most of the cell area.

The macro rows set a lower bound. Each pair is 87.25 um wide (section 9.2), and three pairs
with two gaps of 4.32 um need a core 270.4 um wide. With the die at 1.5 to 1, that core holds
47,970 um2, which is reached at 52% with about 9,100 um2 of standard cells and taps.

The first synthesis at two lanes gives about 18,900 um2 of standard cells, nearly twice the
four-lane estimate. With about 200 um2 of taps, the outline that the flow builds from it in the
same way is a die of about 328.9 x 219.2 um with a core of 320.2 x 210.6 um. Its band is 117.0
um tall, its north gaps 29.2 um and its south gap 145.7 um. The budgets below are given for the
first, smaller outline, which is the tighter case for the corridors and the pins.

The RTL is frozen at commit 765a59c. Its synthesis at two lanes (`HASH_LANES` = 2) gives the
figures in the following table, and the outline that they give in the same formula is used from
then on. A later RTL change needs a reason from a report, a review finding or a failing test.

=============================================== ==============
Item                                            Value
=============================================== ==============
synthesized cells                               140,830
standard-cell area                              21,743.8 um2
tap and end-cap area                            204.5 um2
macro area                                      15,833.4 um2
die, width x height                             340.20 x 226.80 um
die area                                        77,157.4 um2
core, width x height                            331.56 x 218.16 um
core area                                       72,333.1 um2
starting utilization                            52.2%
=============================================== ==============

Commit a0148ba changed the RTL for two failing sign-off checks (sections 8.3 and 8.4), and the
synthesis script keeps don't-care state since commit c7cfea7. The design then synthesizes to
141,381 cells and 35,310.3 um2 of cells and macros, and starts at 52.4% in the same outline.
Commit e73d863 changed the RTL for a failing bench run, a walk across an initialization
(section 4.7), and synthesizes to 141,616 cells with the same 27,062 flops.

9.2 Arrangement
---------------

The data flow runs west to east through a band across the middle of the die, and the macros
stand in a row along each of the north and south edges. The arrangement is given in the
following table, from west to east.

======== ============================================================================
Row      Contents
======== ============================================================================
north    bank 0 (data pair and tag), root store pair, bank 1
band     front end, hash lanes, hub (crossbar, walker, sequencer), metadata interface
south    bank 2, gap for the register block and the south pins, bank 3
======== ============================================================================

Each bank's macro pair faces its pins into a shared channel, with the west macro mirrored (MY
in the north row). The south row is flipped (MX, and R180 for the west macro), so the
read-output end of every data macro faces the band. The root store's high macro is mirrored
too (MY), so that its pins face east into the 35.87 um gap towards bank 1 and the root store's
channel carries only its low macro's pins: with both root macros' 1,040 signal pins in one
channel, a global route of the placed design left 245 overflow, most of it at and below that
channel's mouth, and with the high macro turned it left 51 (runs `gr-probe-base` and
`gr-probe-rootmy`). The channel is at least 19.44 um wide, and the east macro
stands on a 2.16 um grid, so the channel is 20.75 um and a pair is 87.25 um wide. The tag macro
stands at the far end of its channel, centred, beside the address and control pins of the data
macros. Bank 0 and bank 2 sit against the west core edge, bank 1 and bank 3 against the east
edge, and the root store is centred. In the first core this leaves gaps of 8.2 um between the
north pairs and a south gap of 103.6 um. Both rows touch the core's north and south edges,
which leaves a band of 182.5 - 2 x 46.8 = 88.9 um. Every macro has a halo of 2.16 um, and the
channels take only repair buffers.

The root store sits over the hub, and the return station sits in the hub. Each bank's
operation logic and output register sit in the band at its channel mouth. The front end's
crossbar registers, its lane dispatcher and its MAC-line buffer are placed at the hub's west
edge, so that only the 70-bit counter, the requests and the ciphertext cross the lanes. The
lanes' XOR trees are placed with padding at low density in the band's middle rows.

9.3 Channel budget
------------------

A channel carries the pins of its two data macros and its tag macro. The vertical tracks across
the 20.75 um mouth are 576 on M3 (36 nm pitch), 432 on M5 (48 nm) and 324 on M7 (64 nm), of which
every third is reserved. The M5 straps of the grid take about 7% of M5 and the M6 straps about
12% of M6. M7 is kept for the supply stubs and as spare. The wires and tracks of a bank channel
are given in the following table.

=================================== ======= ============================== ======= =======
Wires                               Count   Route                          Tracks  Use
=================================== ======= ============================== ======= =======
read outputs, both data macros      512     mouth, M3 and M5
tag macro, all pins                 99      mouth, M3 and M5
data address and controls           8       mouth, M3 and M5
clocks                              2       mouth, M3 and M5
mouth total                         621     M3 576, M5 404                 980     63%
write data, each data macro         256     M6 over its own macro, 10 to   440     58%
                                            42 um from the band
write data, each data macro         256     M5 over its own macro to the   647     40%
                                            band
=================================== ======= ============================== ======= =======

The write data leaves the channel sideways over the macros because the mouth cannot carry all
1,133 wires. The root store's channel has no tag macro and holds only its low macro's pins, so
its mouth carries 261 wires (27%); the high macro's 520 signal pins open into the gap to its
east, whose 35.87 um also hold cells.

9.4 Corridors over the lanes
----------------------------

The west banks' returns and their write data cross the lanes to the hub. The north corridor
runs along the band's north edge and partly on M6 over the north row, and the south corridor
does the same on the south side. Other traffic between the front end and the hub crosses in the
middle rows. Horizontal tracks are counted on M4 (48 nm) and M6 (64 nm). The corridors may use
60% of M4, which leaves the rest to the cells below, and the 88% of M6 that the grid leaves.
The budget at the lanes is given in the following table.

.. list-table:: Corridor budget at the lanes
   :header-rows: 1
   :widths: 40 10 30 10 10

   * - Wires
     - Count
     - Route
     - Tracks
     - Use
   * - north corridor, with bank 0's return, write data and request (535 + 512 + 35)
     - 1,082
     - band strip of 28 um, and M6 over the north row
     - 1,378
     - 79%
   * - south corridor, the same for bank 2
     - 1,082
     - band strip of 28 um, and M6 over the south row
     - 1,378
     - 79%
   * - middle rows, with the counter, requests, ciphertext, pads and the pad requests of the
       walker and the sequencer
     - 680
     - middle 32.9 um
     - 863
     - 79%
   * - total across the lanes
     - 2,844
     -
     - 3,619
     - 79%

A band strip of 28 um gives 350 M4 and 385 M6 tracks after the shares above, and M6 over a
macro row gives 643. The corridors climb onto M6 over the north row east of bank 0's
write-data fan-out, which takes the middle of that row's first 14 um. It was planned as the
tightest budget of the block. The first global route found these corridors nearly free of
overflow, and the column of the east banks' west macro and channel overflowing on M4 and M6
instead, where the east banks' returns and the metadata read data cross westward. With M5 and
M6 held back by a tenth in global routing, since the straps are obstructions already, that
column kept 838 of the 1,018 overflow of the frozen netlist's first global route. The east
banks' operation logic stood about 50 um west of its channel mouth there, against the
arrangement of section 9.2.

9.5 Pins, layers and grid
-------------------------

The west and east pins stand on the band's edges inside the macro halos, in pairs of one M4 and
one M6 pin every 192 nm. The south pins stand on M5, one every 192 nm, in the south gap. The
edge budget of the first die is given in the following table.

======== ====================== ====== ============================ ========= =====
Side     Interfaces             Pins   Edge                         Slots     Use
======== ====================== ====== ============================ ========= =====
west     `sch_`, `aes_`         511    84.6 um, M4 and M6           880       58%
east     `md_`                  605    84.6 um, M4 and M6           880       69%
south    `ahb_`, clocks,        124    99.3 um gap, M5              517       24%
         resets, test, scan
======== ====================== ====== ============================ ========= =====

Signals route on M1 to M7. Every third M7 track over the block is reserved for the top level's
PHY buses, counted from the first track of the platform's M7 grid at 16 nm from the die origin.
The reservation is a routing obstruction from the floorplan on, and no block wire, via landing,
pin or supply shape uses a reserved track. The grid has M1 and M2 rails, M5 and M6 straps, M7
stubs on unreserved tracks only where an M8 strap of the same net lies above, and M8 and M9
straps, with the supply pins on M9. Each M7 stub runs 24 nm past the edges of its M8 strap,
because the outermost M7-to-M8 vias stand at those edges and need 11 nm of M7 beyond them. Static IR drop stays within 3% per rail, with 4 mW for each
64x256 macro and 1 mW for each tag macro.

10. Internal interfaces
=======================

10.1 Crossbar and banks
-----------------------

The requesters are 0 (front end), 1 (walker) and 2 (sequencer). Each holds the fields in the
following table stable until its grant.

=============== ======= =======================================================
Signal          Width   Meaning
=============== ======= =======================================================
`req_valid`     1       operation presented
`req_gnt`       1       combinational grant in the cycle the operation is taken
`req_op`        3       0 LOOKUP, 1 INCR, 2 FILL, 3 WRITE, 4 DIRTY
`req_level`     2       level of the block
`req_index`     24      block index at that level, right-aligned
`req_slot`      6       minor to increment
`req_data`      512     verified block for FILL and WRITE
=============== ======= =======================================================

Level 3 goes to the root store at index[5:0]. Other levels go to bank index[1:0], set
index[6:2], tag {level, index[23:7]}. The operations are given in the following table. Each
takes effect in grant order.

========= ===================================================================================
Op        Effect and response
========= ===================================================================================
LOOKUP    hit and block. A hit makes the way most recently used.
INCR      on a hit with the minor below 63, adds one, sets dirty and returns the new block.
          With the minor at 63, returns the old block and the overflow flag.
FILL      drops the block if present (hit). Otherwise installs it clean in the invalid way,
          else in the LRU way. A valid dirty way that is replaced returns as the victim with
          its level and index.
WRITE     on a hit, replaces the block and sets dirty. No block returns.
DIRTY     on a hit, sets dirty.
========= ===================================================================================

At the root store every operation hits, FILL acts as WRITE and DIRTY does nothing. The response
comes exactly six cycles after the grant and is captured by the requester at the end of that
cycle. It carries a one-hot `rsp_valid` and the shared fields op, level, index, hit, overflow,
victim, victim level, victim index ({victim tag, index[6:0]}) and block.
Two grant rules apply beyond one grant a cycle. An INCR, FILL or WRITE granted to a target in
cycle t blocks every grant to that target in t+2, which is its write slot. A FILL or WRITE
granted in cycle t blocks FILL and WRITE grants to any target in t+1 to t+3, because the block
to be written is held in one shared write-data register.

`inval_all` from the sequencer clears every valid, dirty and LRU flop of the four banks at
once, with no write-back. The sequencer raises it only with the cache idle. `test_clear`
clears the return station.

10.2 Hub interfaces
-------------------

The tags of the AES and metadata ports are divided as given in the following table.

============== ==================== ===================
Unit           AES pad tags         Metadata read tags
============== ==================== ===================
front end      0 to 31              0 to 15
walker         32 to 47             16 to 47
sequencer      48 to 63             48 to 63
============== ==================== ===================

The front end uses its queue entry as its pad tag and its MAC-line buffer entry as its read
tag. The walker uses tag 32 + 4 x slot + level for pads and hash jobs, and 16 + 4 x slot + level
for reads. A discarded walk reuses its tags only after every outstanding return has arrived.
The sequencer's pad and hash tags are 48 (victim), 49 and 50 (L1 and L2 ancestors), 51
(overflow child), 52 and 53 (old and new data line) and 55 (initialization), and its read tags
are 49, 50, 51 and 54 (MAC line).

The interfaces between the hub units and the front end are given in the following table.

.. list-table:: Hub interfaces
   :header-rows: 1
   :widths: 32 20 48

   * - Signals
     - Direction
     - Meaning
   * - `miss_valid`, `miss_ready`, `miss_leaf` (24)
     - front end to walker
     - A lookup of this leaf missed. The walker starts or joins a walk and never drops it.
   * - `done_valid`, `done_leaf` (24), `done_pass`
     - walker to front end
     - One-cycle pulse at the end of the walk. With pass, the leaf is in its bank and the
       waiting requests look it up again. With fail, they are answered fail.
   * - `ovf_valid`, `ovf_ready`, `ovf_leaf` (24)
     - front end to sequencer
     - An INCR of this leaf overflowed. The write is parked until the lock is released.
   * - `lock_valid`, `lock_level` (2), `lock_index` (24)
     - sequencer to front end and walker
     - The locked block. From the cycle after the lock is raised, no lookup is issued for a
       line whose ancestor at that level is that index.
   * - `front_drained`
     - front end to sequencer
     - Nothing under the locked block is in flight in the front end, and no MAC-slot write
       waits in its command register. It is valid from the third cycle of a lock.
   * - `walks_parked`
     - walker to sequencer
     - No walk through the locked block has anything outstanding, and no fill is in flight.
   * - `mwr_valid`, `mwr_ready`, `mwr_line` (30), `mwr_mac` (56)
     - sequencer to front end
     - A data MAC to apply to the MAC-line buffer and its mask, and to send as a strobed write.
   * - `hold_valid` (4), `hold_level` (8), `hold_index` (96)
     - sequencer to walker
     - The blocks that the sequencer holds. The walker reads none of them, and a walk that has
       fetched one is marked stale. An entry at level 3 (the root store, held during an
       initialization) makes every walk stale.
   * - `vic_free`
     - sequencer to walker
     - The victim register is empty, so the walker may present a fill.
   * - `fill_busy`, `fill_level` (2), `fill_index` (24)
     - walker to sequencer
     - A fill of this block is in the request register or in flight.
   * - `seq_fail`
     - sequencer to walker
     - A block fetched by the sequencer failed verification. It is counted as a walk failure.

Pad requests of the walker and the sequencer pass through the front end's arbiter on
`xpreq_*` (index 0 walker, 1 sequencer). Pads with a tag of 32 or more and ciphertext beats
with a tag of 48 or more are broadcast to the walker and the sequencer, which always accept
them. Hash jobs of the walker and the sequencer enter the front end's lane dispatcher on
`hjob_*` with the block, pad, expected MAC and tag, and results are broadcast on `hres_*`.

The metadata interface serves three clients (0 front end, 1 walker, 2 sequencer). A command
carries a 40-bit line address, a tag for reads, and for writes a whole 512-bit line with 64
byte strobes. Commands leave in the order accepted. Read returns are broadcast as whole lines
with their tag, and every client accepts them.

A lane takes `in_valid`, `in_first`, `in_last` and `in_word` (64) each cycle, with the pad,
expected MAC and tag sampled with the last word. It gives `out_valid`, `out_mac` (56),
`out_match` and `out_tag` exactly two cycles after the last word, from registers. The lane
multiplies by a local copy of the key that follows `key` one cycle later.

The lane dispatcher gives a line of the front end a free lane on its first ciphertext beat, and
the second beat goes to the lane that holds its tag. A lane is free again eight cycles after its
first beat. A hash job of the walker or the sequencer brings the whole block at once and takes a
free lane that is not loading, at most one job a cycle, round robin between the two. For its
own lines the front end runs the lane with pad and MAC zero and folds the pad, the hash and the
stored MAC into one register per entry, so that a read passes when the sum is zero and a write
keeps the hash XOR the pad as its new MAC. Results of jobs are broadcast on `hres_*` one cycle
after the lane's result.

The metadata interface grants its three clients round robin into a command queue of two entries
and a write-data queue of four beats. A write is taken only with two beats free, so a grant
depends on registered occupancy alone. `md_rd_ready` is held high after reset, and a read line
is broadcast in the cycle after its last beat.

11. Protocol models
===================

11.1 Models and results
-----------------------

The protocol of walks, fills, evictions, parent increments and the overflow lock was
model-checked in Murphi before the walker, sequencer and bank RTL were written. `make model`
builds both models with rumur, compiles them with `-O2 -mcx16` and runs each with a limit of
five minutes. Each fix stands behind a constant, and a variant without it must fail with the
named error, so every check is seen to fail once. The runs are given in the following table.

=================== ============================== =============================== ============
Run                 Model                          Result                          States
=================== ============================== =============================== ============
messages, pass      messages, both fixes           no error, can always return to  1,668,315
                                                   idle
messages, stale     messages, no stale marking     order error (R22)               406,075
messages, drain     messages, drain waits on       liveness error (R23)            1,569,015
                    fills
pipeline, pass      pipeline, write-slot stall     no error                        10,062,230
pipeline, bubble    pipeline, no write-slot stall  macro read and written in one   119,546
                                                   cycle
=================== ============================== =============================== ============

11.2 Message model
------------------

The message model holds the root store, one inner block with two leaves, and two more leaves
directly under the root. The cache is one set of two ways with LRU replacement, as in a bank.
There are two walk slots, the sequencer's slot and two request slots. Metadata reads return in
any order by tag, and writes take effect in issue order. Minors count to 1, so the second
increment overflows, and one child of the inner block starts at its maximum so that a parent
overflow is reached. The model checks ownership (at most one writable copy of a block), data
(a clean cached copy equals DRAM, an absent child's MAC counter equals its parent's newest
counter for it, and no counter is used twice), order (no metadata read while a newer copy is
held on die), unexpected messages, and that the engine can always return to idle.

Without stale marking, the model reaches the case of R22 in 37 steps. A walk reads an old copy
of the inner block while the sequencer holds a newer one. Without the drain rule it reaches the
hang of R23 in 37 steps, with a walk's fill waiting on the sequencer and the sequencer waiting
for that walk to drain. Both traces became bench cases of `test=evictions`.

11.3 Rules settled by the model
-------------------------------

The model settled five rules that the architecture left open, and section 4 states each of
them. The sequencer holds an absent parent from the cycle in which its increment misses, not
from the arrival of the block (section 4.4). A stale walk keeps its tags until their returns
have arrived, so that a late return is never taken by the next walk on that tag (sections 4.4
and 10.2). Taking a lock discards every walk through the block, so the drain waits only for
the front end (section 4.5). No fill is presented under a lock (section 4.3). A miss that needs
a block that another walk is fetching waits for that walk instead of starting its own
(section 4.3).

11.4 Pipeline model
-------------------

The pipeline model is one bank, cycle by cycle, with two sets and two ways, the tag word of both
ways, the data rows, and the valid, dirty and LRU flops. Every cycle grants any operation or
none. It checks each response against a reference that applies every operation at its grant,
the bank's state against the reference whenever the pipeline is empty, and that neither
single-port macro is read and written in one cycle.

With only one grant a cycle and the forwarding of the pending row and tag word, an operation
granted two cycles after a writing one reads a macro in the cycle in which it is written. The
shortest case is a fill and two lookups of one set in consecutive cycles. The model passes
with the stall of section 5.2, in which the crossbar grants nothing to a bank two cycles after
a grant of an INCR, FILL or WRITE to it. The case became a bench case of `test=writes`.

11.5 What the models leave out
------------------------------

The message model has one inner level instead of L1 and L2, two children a block, at most four
requests with two writes, and one write in flight for each line. It leaves out the MAC-line
buffer, tampering and replay, the hash lanes, pad order, the re-encryption path (a leaf's lines
are re-encrypted in one step), initialization and resets. Overflow at the root store is
modelled but needs more writes than the bound allows. The pipeline model leaves out the root
store, the round robin over several requesters, `inval_all`, reset, the 64 minors of a block
(one value stands for the slot), sequences of more than five operations, and the return
station. The MAC-line buffer rules (R2, R24 and R26) are covered by bench runs only.

12. Limits and verification
===========================

The block has one level, `skikda_mee`, with its limits in the sign-off configuration. They fix
the clocks by mode, the port budgets by prefix in `func`, a planned size of 100,000 cells, M7
as the top signal layer, the 3% drop, the macro powers and two goals from the testbench. The
planned size is twice the estimate because synthesis settings alone move the count by half,
and the required size is held by `HASH_LANES`.

The first goal is the throughput of the run `test=workload`, from its figures
`sustained_cycles`, `sustained_lines` and `hash_lanes`. The product of cycles and lanes
divided by lines must not exceed 8.0. The second is the lookup latency, `lookup_cycles`, which
every run that measures lookups prints with its worst case, and which must be exactly 6 at its
minimum and its maximum over the runs.

The bench also judges both resets' release edges at the ports in every run. After each core
reset, every ready of the ports on `clk` must be low at the first four rising `clk` edges after
`rst_n` rises and, with `test_mode` low, high at the fifth (interface specification, section
8.2). The register run reads ID with its address phase sampled at the second and at the third
rising `hclk` edge after `hresetn` rises, and must get 0 and then the ID (interface
specification, section 8.3). Four copies of the reset synchronizer, each moving one release by
one edge, must fail that run (`make release-probes`).

The project's own scripts measure the scan chains, the four-state reset check, the reserved
tracks, the SLVT share (at most 25% of cells), utilization, skew and insertion delay. The block
is flat, so no timing across a hierarchy applies.
