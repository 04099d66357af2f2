=======================
Lobatse-CLS interface
=======================

This is what is seen at the ports and registers of the block and of its two partitions. The data formats (node,
descriptor, rule way, SEC-DED, CRC, request and response) and the walk itself are defined in the specification
(``doc/spec.rst``). Widths use the ``cls_pkg`` names. A "cycle" is a ``clk`` cycle unless it says ``aclk``.

Block ports (``cls_top``)
=========================

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - core clock, 1.20 GHz
   * - ``rst_n``
     - in
     - ``clk``
     - core reset, synchronous, active low
   * - ``aclk``
     - in
     -
     - AXI4-Lite clock, 600 MHz, rising edges on every other ``clk`` edge
   * - ``aresetn``
     - in
     - ``aclk``
     - AXI reset, synchronous, active low
   * - ``key_valid``, ``key_ready``
     - in, out
     - ``clk``
     - key stream handshake. ``key_ready`` is a flop output
   * - ``key_data[127:0]``
     - in
     - ``clk``
     - key
   * - ``key_tag[23:0]``
     - in
     - ``clk``
     - tag, returned with the key's result
   * - ``res_valid``, ``res_ready``
     - out, in
     - ``clk``
     - result stream handshake, one result per key in acceptance order
   * - ``res_tag[23:0]``
     - out
     - ``clk``
     - tag of the key
   * - ``res_hit``
     - out
     - ``clk``
     - 1 when a rule matched
   * - ``res_rule[15:0]``
     - out
     - ``clk``
     - rule ID of the hit, 0 on a miss, 0xFFFF with ``res_hit`` = 0 for the error result
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - ``aclk``
     - write address. Bits [1:0] are ignored
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - ``aclk``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - ``aclk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - ``aclk``
     - read address. Bits [1:0] are ignored
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - ``aclk``
     - read data and response
   * - ``scan_en``
     - in
     - all
     - scan shift enable, also the clock gates' test enable. 0 in ``func``
   * - ``scan_in[TOP_SCAN_W-1:0]``, ``scan_out[TOP_SCAN_W-1:0]``
     - in, out
     - shift clock
     - chains: the top's first, then the walker's, then those of bank 0 to 3. ``TOP_SCAN_W`` =
       ``TOP_CHAINS + WALKER_CHAINS + BANKS*BANK_CHAINS``

The AXI4-Lite port has no ``prot`` signals. The slave takes one transfer at a time. It takes a write when it has both
the address and the data, and it offers the read and write channels in turn while it is idle, so the order between a
read and a write that wait together is free.

Walker ports (``cls_walker``)
=============================

Every output is driven by a flop and every input is captured by a flop at the partition edge.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the core reset from the top's reset pipeline (registered once more inside)
   * - ``key_valid``, ``key_ready``, ``key_data[127:0]``, ``key_tag[23:0]``
     - in, out, in, in
     - keys from the top's key slice
   * - ``res_valid``, ``res_ready``, ``res_tag[23:0]``, ``res_hit``, ``res_rule[15:0]``
     - out, in, out, out, out
     - results to the top's result slice
   * - ``req_valid[PORTS*BANKS-1:0]``
     - out
     - request valid, bit ``p*BANKS+b`` for port ``p`` and bank ``b``
   * - ``req_data[BANKS*PORTS*REQ_W-1:0]``
     - out
     - one copy per bank, the request of port ``p`` for bank ``b`` at ``[(b*PORTS+p)*REQ_W +: REQ_W]``, meaningful
       when its valid bit is set. The four copies carry the same data and leave at their banks' heights
   * - ``crd_return[BANKS*PORTS-1:0]``
     - in
     - one credit back, bit ``b*PORTS+p``
   * - ``rsp_valid[BANKS-1:0]``
     - in
     - response valid, one per bank
   * - ``rsp_data[BANKS*RSP_W-1:0]``
     - in
     - response of bank ``b`` at ``[b*RSP_W +: RSP_W]``
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_op[2:0]``, ``cfg_addr[9:0]``, ``cfg_data[31:0]``
     - in, out, in, in, in
     - configuration bus
   * - ``cfg_done``, ``cfg_err``
     - out
     - one-cycle pulse when a commit or a clear has been performed, with ``cfg_err`` for a refused commit
   * - ``evt_depth``
     - out
     - one-cycle pulse when a key whose own walk ended with the error result at the depth limit (an internal node after
       ``MAX_DEPTH`` fetches) retires
   * - ``evt_error``
     - out
     - one-cycle pulse when an error result retires, merged keys included
   * - ``scan_en``, ``scan_in[WALKER_CHAINS-1:0]``, ``scan_out[WALKER_CHAINS-1:0]``
     - in, in, out
     - scan. Outputs are tied low in RTL and stitched in the flow

Bank ports (``cls_bank``)
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the core reset from the top's reset pipeline (registered once more inside)
   * - ``req_valid[PORTS-1:0]``
     - in
     - request valid, one per walker port
   * - ``req_data[PORTS*REQ_W-1:0]``
     - in
     - request of port ``p`` at ``[p*REQ_W +: REQ_W]``
   * - ``crd_return[PORTS-1:0]``
     - out
     - one-cycle pulse for each dequeue from the queue of port ``p``
   * - ``rsp_valid``, ``rsp_data[RSP_W-1:0]``
     - out
     - response
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_op[2:0]``, ``cfg_addr[9:0]``, ``cfg_data[31:0]``
     - in, out, in, in, in
     - configuration bus
   * - ``cfg_done``, ``cfg_err``
     - out
     - one-cycle pulse when a commit has been performed or refused, with ``cfg_err`` for a refused commit
   * - ``evt_row_ce[2:0]``, ``evt_row_ue[2:0]``
     - out
     - ways corrected, and ways uncorrectable, in the row access of this response (0 to 4)
   * - ``evt_node_ce``, ``evt_node_ue``
     - out
     - the node of this response was corrected, or is uncorrectable
   * - ``evt_index[7:0]``
     - out
     - bank row or node index of the access
   * - ``scan_en``, ``scan_in[BANK_CHAINS-1:0]``, ``scan_out[BANK_CHAINS-1:0]``
     - in, in, out
     - scan. Outputs are tied low in RTL and stitched in the flow

The ``evt_*`` outputs are registered and valid in the cycle of ``rsp_valid``. A bank sees at most one request a cycle
from each port, and it always has room for it because the walker holds one credit per queue entry.

Configuration bus
=================

The top's configuration master drives one configuration bus to the walker and one to each bank. A transfer happens
at an edge where ``cfg_valid`` and ``cfg_ready`` are both high. The master sends the next operation only after the
done of a commit, and STAGE has no done.

.. list-table::
   :header-rows: 1
   :widths: 6 16 39 39

   * - Op
     - Name
     - Walker
     - Bank
   * - 0
     - STAGE
     - staging word ``cfg_addr[4:0]``: descriptor words 0 to 7, root words 0 and 1. Words 8 to 23 are ignored
     - staging word ``cfg_addr[4:0]``, 0 to 23 (a node uses words 0 and 1)
   * - 1
     - COMMIT_A
     - commit descriptor ``cfg_addr[5:0]``, needs words 0 to 7
     - commit row ``cfg_addr[7:0]``, needs words 0 to 23
   * - 2
     - COMMIT_B
     - commit the root, needs words 0 and 1
     - commit node ``cfg_addr[7:0]``, needs words 0 and 1
   * - 3
     - CLEAR_MERGE
     - clear the merge window
     - not used
   * - 4
     - COMMIT_STASH
     - not used, refused
     - stash entry ``cfg_addr[0]``, needs words 0 to 5, in the final revision. Refused with ``cfg_err`` in the base
       revision

Staging word ``w`` holds bits ``[32w+31:32w]`` of the item. The root's word 1 carries root bits [55:32] in its bits
[23:0], and its bits [31:24] are ignored. Each partition keeps a mask of the words written. A commit whose words are
not all staged writes nothing and gives ``cfg_done`` with ``cfg_err``. Every commit, performed or refused, clears the
mask, and so does a core reset. A bank gives ``cfg_done`` after the SRAM write has been clocked, and after a stash
entry has been written, which is four cycles later than a row commit's done (see Stash entries). The walker gives it
after the last of the three descriptor copies has been written, or the root registers loaded, and the merge window
cleared. It refuses COMMIT_STASH with ``cfg_err``.

Registers
=========

Addresses are byte addresses on 16 bits, and every register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x434C_5300 + revision (0 base, 1 final)
   * - 0x0004
     - PARAMS
     - RO
     - [3:0] ``QUEUE_DEPTH``, [10:4] ``SLOTS``, [15:11] ``MAX_DEPTH``. 0x0000_4406 with the values in the
       specification
   * - 0x0008
     - STATUS
     - RW1C, RO
     - [0] core reset seen, [1] configuration busy
   * - 0x0010
     - SELECT
     - RW
     - [18:16] kind, [9:0] index. Reset to 0x0007_0000 (kind 7, invalid) by a core reset
   * - 0x0014
     - COMMIT
     - WO
     - any write commits the selected item
   * - 0x0018
     - ERR_CLEAR
     - WO
     - any write clears every error counter and first-fail register
   * - 0x0100 + 4w
     - DATA[w], w = 0 to 23
     - WO
     - staging word ``w`` of the selected kind
   * - 0x0200 + 0x10b + 4k
     - ERR_COUNT[b][k]
     - RO
     - [15:0] saturating count, bank ``b``, kind ``k``
   * - 0x0240 + 4b
     - FIRST_FAIL[b]
     - RO
     - [31] valid, [8] node (1) or row (0), [7:0] index, of the first access of bank ``b`` with an ECC event
   * - 0x0250
     - ERR_DEPTH
     - RO
     - [15:0] saturating count of keys whose own walk ended with the error result at the depth limit (an internal
       node after ``MAX_DEPTH`` fetches)
   * - 0x0254
     - ERR_RESULTS
     - RO
     - [15:0] saturating count of error results returned, merged keys included
   * - 0x0300 to 0x03FC
     - reserved
     -
     - SLVERR in both revisions. The stash entries of the final revision are items of kind 4, written through
       SELECT, DATA and COMMIT

Every unlisted bit reads 0 and is ignored on a write. The access rules are:

* A write with ``axi_wstrb`` other than 0xF has no effect and returns SLVERR.
* A write to a read-only register has no effect and returns SLVERR.
* A read of a write-only register returns 0 with OKAY.
* Any access to an unlisted address returns SLVERR, with read data 0, and has no effect.

ID, PARAMS and STATUS are held on ``aclk`` and answered by the slave itself. SELECT, the error registers and every
write to SELECT, COMMIT, ERR_CLEAR and DATA pass through the request and acknowledge pair to the ``clk`` side.

STATUS
------

Bit 0 is 1 after an AXI reset and is set in every ``aclk`` cycle in which the slave sees the core reset. Writing 1
clears it. Writing 0 leaves it as it is. Software reads it to learn that the root has been reset to the empty root.

Bit 1 is 1 while the ``clk`` side holds an operation. The slave takes a transfer only while the ``clk`` side is idle,
so a read of STATUS returns 0 here.

SELECT
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Item
     - Index
     - Owning partition
     - Staging words
   * - 0
     - row
     - [9:0], global row address
     - bank ``index[1:0]``
     - 0 to 23
   * - 1
     - node
     - [9:0], global node address
     - bank ``index[1:0]``
     - 0 and 1
   * - 2
     - descriptor
     - [5:0], subtable ID
     - walker
     - 0 to 7
   * - 3
     - root
     - ignored
     - walker
     - 0 and 1
   * - 4
     - stash entry
     - [2:0], bank x 2 + entry
     - bank ``index[2:1]``
     - 0 to 5
   * - 5 to 7
     - invalid
     -
     -
     -

Index bits above those listed are ignored by the item, and SELECT reads back [18:16] and [9:0] as written.
SELECT is read back through the pair. After a core reset it holds kind 7,
so DATA and COMMIT answer SLVERR until software writes SELECT again.

DATA and COMMIT
---------------

A write to DATA[w] sends staging word ``w`` to the partition that owns the selected item and returns OKAY once the
partition has taken it. With an invalid kind it has no effect and returns SLVERR. The word goes to the owning
partition whatever the kind uses, so a word beyond the kind's own is staged (in a bank) or ignored (in the walker)
and has no effect on the commit. The staging buffer of a partition is shared by its kinds, and it is not tied to an
index until the commit.

A write to COMMIT commits the selected item in its owning partition. The write response comes after the item has been
written and the merge window cleared. It is OKAY when the commit was performed. It is SLVERR when the staging was
incomplete, for an invalid kind, and for a stash entry in the base revision, and then nothing was written.

Stash entries
-------------

In the final revision each bank holds two stash entries, selected by kind 4 with index ``2b + e`` for entry ``e``
of bank ``b``. An entry is written as a rule way in DATA[0] to DATA[5], in the way format of the specification,
and every probe of its bank compares it beside the ways of the row. The bank keeps the value, subtable ID, rule ID
and valid bit. The other bits of word 4, all of word 5 and the check bits are ignored, and software may write the
way's check bits there as for a row.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - DATA[0] to DATA[3]
     - all
     - value, already masked, bits [127:0] (DATA[0] holds bits [31:0])
   * - DATA[4]
     - [5:0]
     - subtable ID
   * -
     - [21:6]
     - rule ID
   * -
     - [22]
     - valid
   * -
     - [31:23]
     - ignored
   * - DATA[5]
     - all
     - ignored (way bits [191:160], zero bits and the check bits)

The COMMIT needs all six words staged, as every commit needs the words of its kind. It is answered SLVERR, and
nothing is written, when a word is missing and always in the base revision. Entries cannot be read back. They have
no reset, so a core reset and an AXI reset keep them.

Error registers
---------------

.. list-table::
   :header-rows: 1

   * - Kind ``k``
     - ERR_COUNT[b][k] counts
   * - 0
     - ways corrected in row accesses (0 to 4 an access)
   * - 1
     - ways uncorrectable in row accesses
   * - 2
     - node accesses corrected
   * - 3
     - node accesses uncorrectable

Counts are made per bank access, so a merged key adds nothing, and an error in a check bit counts as corrected.
Every counter stops at 0xFFFF. FIRST_FAIL[b] records the first access of bank ``b`` with any corrected or
uncorrectable event since the last clear, and it is not changed by later events. ERR_CLEAR and a core reset set every
counter and FIRST_FAIL to 0. An event that meets the clear in the same cycle may or may not be counted.

Driver sequences
================

Writing an item
---------------

Every item is written the same way.

#. Write SELECT with the kind and index.
#. Write DATA[0] up to the last staging word of the kind, in any order.
#. Write COMMIT and wait for its response. If it, or any DATA write of the item, answered SLVERR, write the item
   again from step 1.

A core reset during an item clears the staging and sets SELECT to an invalid kind, so the rest of the item is
refused and the COMMIT answers SLVERR.

A row is 24 words, the four ways with their check bits (way ``w`` in bits ``[192w+191:192w]``). A node is two words,
the 64-bit node with its check bits. A descriptor is eight words. The root is two words, the 56-bit node without check
bits. A stash entry is six words, one rule way. The driver computes every check bit. Rows and nodes cannot be read back, so the driver keeps its own copy of the
tables.

Keys accepted after the first ``clk`` edge at which the COMMIT's ``axi_bvalid`` is high see the new item; this is
what "after the write response" means in the rest of this document. To keep keys in flight consistent, the driver
orders its commits:

* A subtable is added by writing its rows, then its descriptor, then the leaves that list it. It is removed in the
  reverse order.
* A leaf lists its subtables by ascending best rule ID (equal IDs in any order). The stop test looks only at the next
  listed subtable, so an unsorted list can miss a rule.
* A rule whose ID is below its subtable's best rule ID is added by lowering the best rule ID in the descriptor first,
  then rewriting every leaf that lists the subtable in the new order, then writing the row. A rule is removed by
  writing the row first, then rewriting the leaves, then raising the best rule ID. The best rule ID must never be
  above the lowest rule ID in the subtable, or the stop test can end a walk early and miss it.
* A rule whose bucket is full goes to a stash entry of the bucket's bank (final revision). A rule is moved between
  its row and the stash by writing its new place first and clearing the old one after that COMMIT's response, so
  that every lookup finds it in one place or both. The best rule ID rule applies to stash entries as to ways.
* Rule ID 0xFFFF is kept for the error result and is not given to a rule.

After power-up
--------------

The table memories, the best-rule-ID table and (in the final revision) the stash have no reset and hold random values
after power-up. The driver must initialise them before the first root write:

#. Wait until the resets have ended and the port accepts a transfer. Read ID and PARAMS.
#. Write every row and node that any descriptor or node can reach. All-zero words are valid empty ways, so writing
   all 1,024 rows as zero is the simple choice.
#. Write all 64 descriptors. An unused descriptor is written with a best rule ID of 0xFFFF.
#. In the final revision, write all eight stash entries, empty (all zero) where unused.
#. Write ERR_CLEAR, then write 1 to STATUS bit 0.
#. Write the root last.

Until the root is written, every key misses (hit 0, rule ID 0) because the root is empty. If ``rst_n`` ends before
``aresetn`` is asserted, SELECT is unknown until software writes it.

After a core reset
------------------

STATUS bit 0 reads 1. Rows, nodes, descriptors, the best-rule-ID table and the stash are kept. The driver clears
STATUS bit 0, writes the root again, writes again any item whose COMMIT returned SLVERR around the reset, and reads
STATUS once more to check that no further core reset has happened. Error counts from before the reset are lost.

After an AXI reset
------------------

The tables, SELECT and the staged words are kept. The last transfer before the reset may or may not have been
performed, and its response is lost, so the driver starts the item it was writing again from SELECT.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a row or node commit and lookups of the same row or node
     - The bank grants one access a cycle, configuration first. A lookup granted before the write reads the old row or
       node, and one granted after it reads the new one. A row is written in one cycle, so no lookup sees a mix of
       ways. Keys in flight may see either version on each access. Keys accepted after the COMMIT's write response
       see the new one.
   * - a stash commit and lookups of its bank (final revision)
     - The commit is granted like a row write, configuration first, and holds off every lookup of the bank for
       that cycle. A lookup granted before it sees the old entry and one granted after it the new one, on any row
       of the bank. Keys in flight may see either version on each access. Keys accepted after the COMMIT's write
       response see the new one. A rule moved in the driver's order is never missed.
   * - a descriptor commit and probes of the same subtable
     - The best-rule-ID table is written when the commit is taken, and each port's copy in a cycle in which that port
       yields, so a port pass reads its copy wholly old or wholly new. A key in flight may use the old or new
       descriptor for a probe and the old or new best rule IDs for its stop threshold, in any combination. Keys
       accepted after the write response use the new descriptor and table.
   * - a root commit and keys
     - A key takes the root at intake. Keys accepted at the walker before the root registers load use the old root,
       and later keys the new one. Keys accepted at the block after the write response use the new root.
   * - three requests to one bank in one cycle
     - Each port has its own queue in the bank, so all three are enqueued. They are granted one a cycle in the
       arbiter's order (configuration write, aged heads, node fetches, probes, round robin within each), and each is
       granted at most 11 cycles after it reaches the head of its queue. The order among them is free and changes no
       result, only latency.
   * - four responses in one cycle
     - One comes from each bank, always for four different slots, because a slot has at most one access outstanding.
       The walker applies all four in that cycle, and their order is free.
   * - a merge across a commit
     - Never. The window is cleared after the write has been performed and before the write response, and a key
       reaching intake after the clear cycle is not merged with an earlier one. A merged key takes its result from the
       retired-result registers, never from a reused slot.
   * - a key at intake in the cycle of a merge clear
     - The key was compared with the window before the clear, so it may merge with an earlier key. It does not stay in
       the window, and every later key starts from the empty window. The key was accepted at the block before the
       write response, so either result is allowed.
   * - a read and a write waiting at the AXI4-Lite port
     - The slave takes them one at a time, offering the read and write channels in turn. The order is free, so a read
       that must see a write's effect is issued after the write's response.
   * - an error event and ERR_CLEAR in the same cycle
     - The event may or may not be counted.

Resets at the ports
===================

Let F be the first ``clk`` edge at which ``rst_n`` is sampled low, and R the first at which it is sampled high again.
The specification gives the minimum lengths of both resets.

Core reset alone
----------------

* ``key_ready`` is 0 at every ``clk`` edge from F+1 to R+2. A key accepted at F or earlier whose result has not been
  transferred by F+2 is dropped, and its result never appears.
* Results may still be transferred up to edge F+2. ``res_valid`` is 0 from F+3 until a key accepted after the reset
  has completed.
* The first key can be accepted at R+3. Until software writes the root again it misses (hit 0, rule ID 0).
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 at every ``aclk`` edge after the first ``aclk`` edge at or
  after F, up to and including the first ``aclk`` edge at or after R+2. A transfer can therefore be accepted at that
  first edge, before any logic is in reset, and none is accepted while any level is in reset.
* STATUS bit 0 is set.
* The ``clk`` side enters reset at edge F+2. A transfer that it finished before then may be answered during the
  reset with its outcome before the reset.
* Any other transfer in progress when the core reset starts is held by the slave and performed after the reset ends. If the
  ``clk`` side had already performed it but the slave had not yet seen the acknowledge, it is performed again. A
  SELECT write takes effect after the reset. A DATA write answers SLVERR unless SELECT has been written after the
  reset. A read returns the value after the reset (0 for a counter). A COMMIT finds SELECT invalid and the staging
  cleared, so it returns SLVERR whether or not the item was written before the reset.
* A write response or read data already presented before the reset stays valid until it is taken.

AXI reset alone
---------------

Let G be the first ``aclk`` edge at which ``aresetn`` is sampled low, and H the first at which it is sampled high
again.

* From G the slave drops its request to the ``clk`` side and any response it had not delivered. A transfer in
  progress gets no response.
* The ``clk`` side finishes an operation that it had already taken, so a DATA, SELECT, COMMIT or ERR_CLEAR in progress
  may or may not take effect.
* The ready signals are registered. They are 0 at every ``aclk`` edge from G+1 up to and including the first edge at
  or after H at which the ``clk`` side is idle with its acknowledge low. Edge G may still show the old value, which
  AXI4-Lite allows because the master holds its valid signals low during reset. A new transfer therefore can never
  be answered by the old operation.
* STATUS bit 0 reads 1. The key and result streams and the tables are not affected.

Both resets
-----------

Each reset has the effect it has alone. The ready signals of the AXI4-Lite port open at the later of the two points
above. A key offered in the first cycle after ``rst_n`` rises, and a transfer offered in the first ``aclk`` cycle
after either reset ends, are held off by their ready signal and then accepted and handled normally.
