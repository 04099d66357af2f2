==========================
Lobatse-CLS specification
==========================

The design
==========

Lobatse-CLS is one of the two packet classifiers of a 400G SmartNIC. It takes a 128-bit key and a 24-bit tag from
the parser, walks an equal-size cutting tree to a leaf, probes up to four masked hash subtables that the leaf lists,
and returns the tag, a hit bit and a 16-bit rule ID in arrival order. Software writes the tree, the subtable
descriptors and the rule rows over a 32-bit AXI4-Lite port.

The block is built in ASAP7 at 1.20 GHz as a hierarchy of three levels. The walker holds the keys in flight and does
the walk. Four copies of one bank partition hold the tree nodes and the rule rows. The top joins them, holds the port
slices and the AXI4-Lite register port, and carries requests, responses and credits between the partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Holds
   * - Walker partition
     - ``cls_walker``
     - ``u_walker``
     - 64 key slots, three issue ports, key stores and descriptor copies, root, best-rule-ID table
   * - Bank partition
     - ``cls_bank``
     - ``u_bank0`` to ``u_bank3``
     - 256 nodes, 256 rows of four rule ways, three request queues, SEC-DED and compare
   * - Top
     - ``cls_top``
     - the block
     - key and result slices, fan-out and return registers, AXI4-Lite slave, configuration master, counters

Every port, register and driver sequence is in the interface document (``doc/interface.rst``). The sizes below are
the parameters of ``cls_pkg``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``SLOTS``
     - 64
     - keys in flight in the walker
   * - ``PORTS``
     - 3
     - walker issue ports
   * - ``BANKS``
     - 4
     - bank partitions
   * - ``QUEUE_DEPTH``
     - 6
     - entries of each bank request queue, accepted from 6 to 12
   * - ``MAX_DEPTH``
     - 8
     - node fetches allowed in one walk
   * - ``MERGE_KEYS``
     - 4
     - length of the repeat-key window
   * - ``REQ_W``, ``RSP_W``
     - 149, 66
     - request and response buses
   * - ``RULE_ERROR``
     - 0xFFFF
     - rule ID of the error result

The walker
==========

Intake and slots
----------------

A key is accepted when ``key_valid`` and ``key_ready`` are both high at the walker. It takes the slot at the tail of
a circular buffer of 64 slots, so slots are allocated in acceptance order and results retire in that order from the
head. ``key_ready`` is low while all 64 slots are in use.

At intake the walker:

* writes the key into two of the three 64x64 register files of the key store of the port that serves the slot, and
  the tag, the merge flag and the merge distance into the third. Each port has its own key store, and the other two
  are not written.
* compares the key with the repeat-key window and, on a match, marks the slot merged with its distance
* otherwise applies the root, held in registers, to the key. An internal root gives the address of the first node
  to fetch. A leaf root gives the subtables to probe, and a leaf with no subtables completes the key at once.

A slot holds the state of one walk: the next access due, the current cut (offset, width and child base) or the leaf's
subtable list and probe index, the number of nodes fetched, the best hit so far and the error flag. A slot has at
most one access outstanding.

Issue ports
-----------

Slot ``s`` is served by port ``s`` mod 3, so every access of a key goes through one port and each field of a slot has
one writer. Each cycle a port picks the oldest of its own slots with an access due. The choice changes no result.

A port pass reads the key from the port's own key store and, for a probe, the subtable descriptor from the port's own
copy (one 64x256 macro a port). For a node fetch the port extracts the cut field from the key and forms the child
address. For a probe it masks the key, computes the CRC and forms the bucket row. The target bank is known only then,
so the credit check is made at the issue register. A port with no credit for its target bank holds its request there
and stalls. The other two ports go on.

The issue register drives ``req_valid`` and ``req_data`` directly. It is stage 0 of the round trip. ``req_data``
carries four copies of the three ports' requests, one for each bank (port ``p`` for bank ``b`` at
``[(b*PORTS+p)*REQ_W +: REQ_W]``). All four copies are driven by the same issue register flops, so each bank's
request pins can sit on the walker edge at that bank's height without extra flops.

Receipt and the stop test
-------------------------

The walker has one receipt register per bank for each port's slots: a response loads the copy of the port that
serves its slot, and the slot number is kept there as a one-hot match over that port's slots, so that each copy stands
among the 21 or 22 slots that it serves. Up to four responses arrive in a cycle, always for different slots,
and every one is applied in that cycle. A node response gives the next cut or the leaf. A probe response updates the
best hit and then runs the stop test.

A leaf lists its subtables in priority order, by ascending best rule ID, and software must keep that order. The next
listed subtable alone then decides whether a later probe can still win. During the pass of probe ``i`` the port
looks up ``best_id[sub[i+1]]`` in the best-rule-ID table (64 entries of 16 bits in flops, written at each descriptor
commit), one lookup a pass, and the slot keeps it with a flag for the last probe. The lookup runs in the port's hash
stage, from the subtable number kept in the read register, and the slot's copy is written as the request enters the
issue register, well ahead of the response. When the response of probe ``i``
arrives, the slot ends the walk if probe ``i`` was the last, or if a hit exists and ``best_id[sub[i+1]]`` is at or
above the best hit. The stop test spends no port pass.

Retirement
----------

The head slot retires when its walk is complete and the result output is free. It returns its own tag with the walk's
result. The tag, merge flag and distance are read from the third key-store register file of the slot's own port, whose
read port is used only at retirement, so no port pass is spent on them. A merged slot returns the result of the key at
its recorded distance, taken from four registers that hold the last four results retired. At most one result retires a
cycle. ``evt_depth`` pulses when a key whose own walk ended with the error result at the depth limit (an internal node
after ``MAX_DEPTH`` fetches) retires, and ``evt_error`` pulses for
every error result retired, merged ones included.

The bank
========

Queues
------

Each bank has an input register and a request queue of ``QUEUE_DEPTH`` entries for each issue port. The walker holds
one credit per entry, so a queue never overflows. The configuration port stages rows and nodes in the bank and keeps
one commit register, which is the configuration queue. A commit wins the grant in the cycle after it is registered,
so one entry is enough.

Arbiter
-------

One access is granted a cycle. The order is:

#. a configuration write
#. any queue head that has waited eight cycles without a grant, round robin among such heads
#. node fetches at the heads, round robin
#. probes at the heads, round robin

Round robin starts after the port granted last. A head is therefore granted at most 11 cycles after it reaches the
head of its queue (eight cycles of waiting, two other aged heads and one configuration write).

Grant, dequeue and the SRAM address select happen in one cycle. The SRAM captures the address at the end of that
cycle. ``crd_return`` for the granted port is registered at the same edge.

SRAM stage, ECC, compare and pick
---------------------------------

A node fetch reads the 256x64. A probe reads one row of 768 bits from the six 256x128 macros. The row holds four ways
of 192 bits, each with its own SEC-DED code, and all four are corrected and compared at once. The ECC and compare of
each way sit beside the macros that hold it, and the masked key is carried along the bank pipeline and broadcast to
them. Only each way's hit, rule ID and ECC status reach the pick, so the 768-bit row never crosses the bank.

A way hits when it is valid, its subtable ID equals the probe's and its value equals the masked key. The pick takes
the lowest rule ID among the hitting ways, and a tie goes to the lower way index. A way with an uncorrectable error
never hits.

Response
--------

The response register drives ``rsp_valid`` and ``rsp_data``. The ECC events of the access (``evt_*``) are registered
outputs valid in the same cycle. A row's ECC status is 2 if any way is uncorrectable, else 1 if any way was corrected,
else 0.

The top
=======

The key slice sits at the west mouth of the middle channel and the result slice at the east mouth. Each is a
two-entry register slice, so both ports are registered in both directions and run at one transfer a cycle. The
slices' data registers hold by enable rather than behind clock gates, because a gate's enable would be due at the gate,
which the tree clocks well ahead of the registers that the port budgets count from.

The fan-out register of each bank and port sits in the channel segment facing that bank. It registers the walker's
request data and the valid bit of that bank and port. The return register of each bank, in the same segment,
registers the bank's response, credits and ECC events.

The AXI4-Lite slave and the STATUS bit run on ``aclk``. Everything else on the register side (SELECT, the
configuration master, the error counters) runs on ``clk``, and the two meet through a request and acknowledge pair.
The configuration master turns register writes into operations on the configuration bus of the walker and of each
bank. It sends one operation at a time and waits for the done of a commit before it takes the next.

The error counters take the banks' ECC events after the return registers and the walker's ``evt_depth`` and
``evt_error``. Each is a 16-bit saturating counter. The first failing access of each bank since the last clear is kept
with its index.

The core reset enters a two-flop pipeline in the top, which resets the top's own logic and drives ``rst_n`` of the
partitions. Each partition registers it once more before use.

Round trip and grant
====================

The bank round trip, from the walker's issue register to its receipt register, is 10 cycles without contention. The
specification's limit is 12 cycles, and neither this figure nor the one-cycle grant may grow in either revision.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 0
     - issue register (``req_*`` outputs are flops)
     - walker
   * - 1
     - fan-out register, one per bank and port
     - top
   * - 2
     - input register, enqueue
     - bank
   * - 3
     - grant, dequeue, SRAM address select, ``crd_return`` registered
     - bank
   * - 4
     - SRAM read, data registered (macro clock-to-output 218 ps, typical view)
     - bank
   * - 5
     - ECC syndrome of four ways, or of the node, and the probe XORed with each way's value and subtable ID
     - bank
   * - 6
     - ECC correction, key compare of four ways
     - bank
   * - 7
     - pick. In the final revision also the compare of the two stash entries, and the write of an entry as its
       commit leaves the stage
     - bank
   * - 8
     - response register (``rsp_*`` outputs are flops)
     - bank
   * - 9
     - return register
     - top
   * - 10
     - receipt register
     - walker

The bank testbench checks the bank's share on an idle bank, 7 cycles from a request at the bank pins to its response
and 3 cycles to its credit, and that three requests arriving together are granted in three consecutive cycles. The
10-cycle figure between the walker's issue and receipt registers is not yet asserted in the top testbench, which
measures an access only at the block ports (15 cycles or less, with the port pipeline and the rescheduling).

We estimated 183 ps of slack at SS with RVT cells in the grant cycle and about 480 ps in stage 4, on the typical SRAM
view. Moving the key compare into stage 6 leaves stage 7 to the pick, which keeps room for the stash. The placed bank
meets setup at the slow corner with 129 ps (run bank-10), and its worst path is the one-cycle grant.

Data formats
============

Addresses
---------

A node address and a row address are both 10 bits wide (1,024 nodes and 1,024 rows of four ways, so 4,096 rules).
Bits [1:0] select the bank and bits [9:2] the index inside it. Siblings of a node therefore interleave across the
banks, and so do the buckets of a subtable.

Node
----

A node word is 64 bits: 56 data bits ``d[55:0]`` and 8 check bits in [63:56]. ``d[55]`` is the leaf flag.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - internal (``d[55]`` = 0)
     - ``d[6:0]``
     - cut offset in the key, 0 to 127
   * -
     - ``d[9:7]``
     - cut width minus one (width 1 to 8, so 2 to 256 children)
   * -
     - ``d[19:10]``
     - child base, a node address
   * -
     - ``d[54:20]``
     - zero
   * - leaf (``d[55]`` = 1)
     - ``d[2:0]``
     - subtable count, 0 to 4 (5 to 7 are read as 4)
   * -
     - ``d[8:3]``, ``d[14:9]``, ``d[20:15]``, ``d[26:21]``
     - subtables 0 to 3, by ascending best rule ID
   * -
     - ``d[54:27]``
     - zero

The field of a key is ``(key >> offset) & ((1 << width) - 1)``, with key bits above 127 read as 0. The child address
is ``(child base + field) mod 1024``.

The root is a 56-bit node in walker registers, without check bits. Its reset value is the empty root
``56'h80_0000_0000_0000``, a leaf with no subtables, on which every key misses.

Descriptor
----------

A descriptor is 256 bits, one per subtable ID (0 to 63), stored in the walker's three 64x256 copies.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - mask
   * - [137:128]
     - bucket base, a row address
   * - [141:138]
     - bucket count log2, 0 to 10 (11 to 15 are read as 10)
   * - [157:142]
     - best rule ID, the lowest rule ID in the subtable
   * - [255:158]
     - zero

The best rule ID is copied into the best-rule-ID table when the descriptor is committed. The table has no reset and
keeps its contents through a core reset. The best rule ID must never be above the lowest rule ID that the subtable
holds. A lower value is safe and only delays the stop.

Rule way and row
----------------

A way is 192 bits, 183 data bits in [182:0] and 9 check bits in [191:183].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - value, already masked
   * - [133:128]
     - subtable ID
   * - [149:134]
     - rule ID
   * - [150]
     - valid
   * - [182:151]
     - zero

A stash entry of the final revision is written in this format and keeps bits [150:0] (see Final revision).

Way ``w`` of a row occupies row bits ``[192w+191:192w]``, and macro ``m`` of the six 256x128 holds row bits
``[128m+127:128m]``. Way 0 is macro 0 and the low half of macro 1, way 1 the high half of macro 1 and macro 2, way 2
macro 3 and the low half of macro 4, and way 3 the high half of macro 4 and macro 5. An all-zero way is a valid empty
way.

SEC-DED
-------

Both codes are Hsiao codes with odd-weight columns. The driver computes the check bits and writes them with the data.
The hardware only decodes.

* Node code, 56 data and 8 check bits. The column of data bit ``i`` is the ``i``-th 8-bit value of weight 3 in
  increasing order (there are exactly 56, from 0x07, 0x0B, 0x0D, 0x0E, 0x13 up to 0xE0).
* Way code, 183 data and 9 check bits. Data bits 0 to 83 take the 9-bit values of weight 3 in increasing order (0x007
  to 0x1C0). Data bits 84 to 182 take the first 99 of the 9-bit values of weight 5 in increasing order (0x01F to
  0x199).
* The column of check bit ``j`` is ``1 << j`` in both codes. Check bit ``j`` is stored at bit 56 + ``j`` of a node
  and at bit 183 + ``j`` of a way.
* Encoding sets check bit ``j`` to the XOR of every data bit whose column has bit ``j`` set.
* Decoding forms the syndrome, the stored check bits XOR the check bits encoded from the stored data. A zero syndrome
  is clean. A syndrome equal to a column is corrected by flipping that bit (a check bit alone leaves the data as
  read). Any other syndrome is uncorrectable.

Examples for the testbench and the driver, as stored words:

.. list-table::
   :header-rows: 1

   * - Item
     - Data
     - Stored word
   * - leaf, one subtable (ID 5)
     - ``56'h80_0000_0000_0029``
     - ``64'hFC80_0000_0000_0029``
   * - internal, offset 100, width 3, child base 0x155
     - ``56'h00_0000_0005_5564``
     - ``64'h3E00_0000_0005_5564``
   * - way, value 0x0A000001 in bits [127:96], subtable 5, rule 1234, valid
     - ``183'h41_3485_0A00_0001_0000_0000_0000_0000_0000_0000``
     - check bits 0x07C

CRC
---

The bucket hash is CRC-32C (polynomial 0x1EDC6F41), initial value 0xFFFFFFFF, without reflection and without a final
XOR, over the 128-bit masked key from bit 127 down to bit 0. For each bit ``i``, ``fb = crc[31] ^ mk[i]`` and then
``crc = (crc << 1) ^ (fb ? 0x1EDC6F41 : 0)`` in 32 bits.

.. list-table::
   :header-rows: 1

   * - Masked key
     - CRC
   * - all zero
     - 0xA8A6F1BD
   * - 1
     - 0xB67A9EFC
   * - all ones
     - 0xF7CD0B08
   * - 0x000102030405060708090A0B0C0D0E0F
     - 0x8A3B08C1

The bucket row is ``(base + (crc & ((1 << size) - 1))) mod 1024``, with ``base`` and ``size`` from the descriptor.

Request and response
--------------------

.. list-table:: Request, walker to bank (149 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - masked key for a probe, zero for a node fetch
   * - [133:128]
     - subtable ID for a probe, zero for a fetch
   * - [141:134]
     - index in the bank, the bank row of a probe or the node index of a fetch
   * - [147:142]
     - slot
   * - [148]
     - kind, 1 for a probe and 0 for a node fetch

.. list-table:: Response, bank to walker (66 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [55:0]
     - corrected node data ``d[55:0]`` for a fetch, ``{40'b0, rule ID}`` for a probe (0 on a miss)
   * - [56]
     - hit, probes only
   * - [58:57]
     - ECC status, 0 clean, 1 corrected, 2 uncorrectable (3 is not used, and the walker reads it as uncorrectable)
   * - [59]
     - kind, copied from the request
   * - [65:60]
     - slot, copied from the request

The walk
========

The walker computes exactly this result for every key. The reference model does the same.

#. Merge. If the key equals one of the last four accepted keys since the last window clear, it is merged with the
   nearest of them (distance 1 to 4 in acceptance order). It issues nothing and returns that key's result with its own
   tag.
#. Start with the root and a fetch count of zero.
#. While the node is internal, end with the error result if the fetch count has reached ``MAX_DEPTH``. Otherwise
   fetch the child for this key and add one to the count. An uncorrectable node ends the walk with the error result.
#. At a leaf, take ``n`` = the subtable count (at most 4) and no best hit. For ``i`` from 0 to ``n`` - 1, probe
   subtable ``sub[i]``: mask the key, hash it, read the bucket row. An uncorrectable way in the row ends the walk with
   the error result. Otherwise the best hit becomes the lower of itself and the lowest hitting rule ID. After the
   response of probe ``i``, stop if ``i`` is ``n`` - 1, or if a best hit exists and ``best_id[sub[i+1]]`` is at or
   above it.
#. The result is hit 1 with the best rule ID, or hit 0 with rule ID 0 when nothing hit.

The stop test looks only at the next listed subtable, which is exact when the leaf lists its subtables by ascending
best rule ID. For a leaf whose list is not sorted, the result is still defined by this rule, and the model follows it,
although a lower rule further down the list can then be missed.

The error result is hit 0 with rule ID ``RULE_ERROR`` (0xFFFF). It ends a walk that meets an uncorrectable node or way
or that would fetch more than ``MAX_DEPTH`` nodes, so a looping node or a corrupted child base can never hold a slot
for ever. A tree may therefore have at most nine levels, the root and eight fetched nodes, and the last of them must
be a leaf. A correctable error is corrected, counted, and changes nothing else.

Repeat-key merge
================

The window holds the last four keys accepted since the last clear, merged keys included, so a run of equal keys
merges each key with the one before it. A merged slot records its distance at intake and issues nothing.

At retirement the walker keeps the results of the last four keys retired. Because results retire in acceptance order,
the key at distance ``d`` retired exactly ``d`` results before the merged key, so the merged key reads its result from
those registers. It never reads the earlier key's slot, which may already hold a newer key.

The window is cleared by a core reset and by every commit that reaches a partition, in this order:

#. The bank reports the row or node write performed (``cfg_done``), or the walker has written the descriptor or the
   root.
#. The window is cleared. For a bank commit the configuration master sends CLEAR_MERGE to the walker and waits for its
   done. A walker commit clears the window itself before its done.
#. The AXI4-Lite write response of the COMMIT is returned.

A key that reaches intake after the cycle of the clear is never merged with a key accepted before it, so it walks the
new content. A key at intake in the cycle of the clear was compared with the window before the clear and may merge,
but it does not stay in the window. Keys accepted after the COMMIT's write response (interface, Driver sequences) therefore see the new content,
whether they are merged or not. A commit refused by its partition clears the window too. Nothing was written, so no
result changes, although keys that would have merged now walk and are counted on their own. A COMMIT with an invalid
kind reaches no partition and leaves the window as it is.

Throughput
==========

Accesses, ports and banks
-------------------------

The block must sustain one key every two cycles, 600 Mkeys/s at 1.20 GHz, against 595 Mpps of minimum-size 400GbE.
The stated workload is a three-level tree (the root in registers, then two fetched nodes, the second a leaf) and three
probes a key on average, so five bank accesses a key and 2.5 a cycle. That takes 83% of the three issue ports and
62.5% of the four banks, each of which grants one access a cycle.

Port reads per key
------------------

Every port pass issues one bank access and reads the port's key store once, plus its descriptor copy for a probe.
Nothing else takes a port pass. The tag is read at retirement from the third key-store register file, and the stop
test runs at receipt against the next subtable's best rule ID, looked up from the flop table during the probe's own
pass. A key of the stated workload therefore costs five port passes, against six available in its two cycles (three
ports). A four-subtable leaf that hits in its third subtable, whose fourth subtable's best rule ID is above the hit,
also costs five, because the stop test skips the fourth probe. A leaf
that probes all four costs six, the whole port budget, so the workload's average of three probes is what leaves the
margin. A merged key costs nothing.

Key spread
----------

A bank grants one access a cycle, so the block keeps up only while no bank is asked for more than that on average.
The bank of an access is the low two bits of a node or row address. We treat it as uniform and independent over
keys, since child bases add the key's field and bucket rows add its CRC.

Many flows. Accesses spread evenly, 0.625 a cycle on each bank, and the queues absorb the bursts. This is the
sustained workload of the testbench and the case behind the 600 Mkeys/s figure.

One flow. All its keys are equal, so its five accesses always land on the same banks. Without merging, the most
loaded bank sets the rate:

.. list-table::
   :header-rows: 1

   * - Accesses on the busiest bank
     - Share of flows
     - Rate without merging
   * - 2
     - 58.6%
     - 600 Mkeys/s
   * - 3
     - 35.2%
     - 400 Mkeys/s
   * - 4
     - 5.9%
     - 300 Mkeys/s
   * - 5
     - 0.4%
     - 240 Mkeys/s

So 41% of single flows would fall to 400 Mkeys/s or less, and once the busy bank's credits are spent all three ports
stall behind it. With merging, only the first key after a window clear walks. Every later key merges at distance 1,
and the flow runs at the intake rate of one key a cycle.

Few flows. A key merges whenever its flow appears among the four keys before it. Up to four flows in strict rotation
merge completely. In random order a key of one of n flows walks with probability ((n - 1)/n)^4, which is
6%, 20% and 32% for two, three and four flows. Even if every walk of those flows lands on one bank, that bank then
sees at most 0.8 accesses a cycle, so up to four flows in random order keep 600 Mkeys/s. An order in which half the
keys walk, such as A B A B C D C D, falls to 480 Mkeys/s when every walk lands on one bank.

Five to sixteen flows in strict rotation never merge, and their fixed banks add up. We computed the busiest bank's
load over the five accesses of each flow in one rotation for random flow sets:

.. list-table::
   :header-rows: 1

   * - Flows in rotation
     - Flow sets below 600 Mkeys/s
     - Mean rate
   * - 5
     - 12%
     - 591 Mkeys/s
   * - 6
     - 9%
     - 594 Mkeys/s
   * - 8
     - 5%
     - 597 Mkeys/s
   * - 16
     - 0.4%
     - 600 Mkeys/s

We state the throughput for many flows and for one to four flows in random order. Five to about sixteen flows in strict rotation are
the weak spot, where an unlucky flow set loses up to a few percent on average and more in the worst case. These
figures are static bounds from bank load alone.

Measured throughput
-------------------

The top testbench measures the rate of accepted keys at 1.20 GHz, with ``QUEUE_DEPTH`` = 6, in its ``workload`` and
``flows`` runs (``signoff run signoff/cls_top.toml --only bench`` on the landed commit). The result port is always
ready in these streams.

.. list-table::
   :header-rows: 1

   * - Stream
     - Run
     - Rate
   * - stated workload, many flows
     - ``workload``
     - 688 Mkeys/s
   * - one flow
     - ``flows``
     - 1,165.8 Mkeys/s
   * - four flows
     - ``flows``
     - 807.4 Mkeys/s

All three are above the required 600 Mkeys/s.

Slots and latency
-----------------

Each access spends the 10-cycle round trip plus the port pipeline ahead of the issue register (about four cycles) and
one cycle from receipt to the next schedule, so about 15 cycles. A key of five accesses then takes about 80 cycles
with intake and retirement, and at one key every two cycles about 40 slots are in use. The 64 slots allow 128 cycles a
key, which leaves about 10 cycles of queueing per access on average. The port pipeline depth is an estimate until
the walker is synthesized.

Queue depth and credits
-----------------------

The walker starts with ``QUEUE_DEPTH`` credits for each port and bank. A request in the issue register spends one,
and each grant returns one through ``crd_return``. The credit loop is eight cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - request in the walker's issue register, credit spent
   * - 3
     - granted and dequeued in the bank, ``crd_return`` registered
   * - 4
     - ``crd_return`` at the bank output
   * - 5
     - top return register
   * - 6
     - walker receipt register, credit counter updated at the end of the cycle
   * - 7
     - the issue decision sees the credit
   * - 8
     - the next request that uses it is in the issue register

Eight requests are in the loop when one port sends one request a cycle to one bank and the bank grants each at once,
so with a depth of 8 a port never waits for a credit without contention. The walker must not add a cycle to this
loop. At a depth of 6 such a port stalls two cycles in eight. The average load is far lower (each port sends about
0.21 requests a cycle to each bank), so depth buys tolerance to bursts and to one hot bank. Each step of
``QUEUE_DEPTH`` adds 447 flops and their read multiplexer to every bank.

``QUEUE_DEPTH`` is the sizing parameter, set after the first synthesis to bring the block nearest 118,000 placed
cells. The first synthesis put the block well above that figure (see the sizes below), so the depth is 6, the lowest
allowed. The placed bank fell from 22,648 cells (run bank-8) to 20,773 (run bank-10), and the measured throughput
above is at this depth.

Configuration path
==================

A row, a node, a descriptor or the root is staged word by word and committed whole, so a lookup sees either the old
or the new item, never a mix. Rows and nodes are staged in the bank that owns them, each 128-bit slice beside its
macro, because the 256x128 has no write mask. Descriptors and the root are staged in the walker.

Each staging buffer keeps a mask of the words written. A commit with an incomplete mask writes nothing and is
refused. Every commit, performed or refused, clears the mask, and so does a core reset. A row commit writes all six
256x128 in one cycle and a node commit the 256x64, both at their grant. A descriptor commit writes the best-rule-ID
table at once and the three 64x256 copies each in a cycle that its port yields, and it is done when the last copy is
written. A root commit loads the root registers.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Drives
   * - ``clk``
     - 0.833 ns (1.20 GHz)
     - everything except the AXI4-Lite slave
   * - ``aclk``
     - 1.666 ns (600 MHz)
     - the AXI4-Lite slave and STATUS

``aclk`` is divided from the core clock outside the block, and its rising edges are aligned with every other ``clk``
edge. The design never needs to know which. The two clocks are related, so no crossing is asynchronous. In ``shift``
every clock runs at 10 ns with ``scan_en`` held at 1.

Transfers between the slave and the ``clk`` side use a four-phase request and acknowledge pair. The slave raises
``op_req`` with the operation held still. The ``clk`` side performs it and raises ``op_ack`` with the result. The
slave takes the result and lowers ``op_req``, and the ``clk`` side then lowers ``op_ack``. Each side holds its signal
until the other has taken it, so neither needs the ``aclk`` phase. The paths are timed as ordinary synchronous paths,
one ``clk`` period in each direction, without exceptions. The slave handles one transfer at a time.

Each partition has its own clock tree, built in LVT with no SLVT cell on it. The tree builder gives the clock gates a
tree of their own and delays the free registers by a chain of balancing buffers to match them. The SRAM clock pins are
taken off the clock net before the tree is built, because the builder would otherwise put them on a macro tree that
clocks them early, and each then gets a BUFx16f of its own, driven from the net that feeds the nearest leaf buffer of
the free register tree. In the bank the buffer stands at the SRAM's clock pin, and its input then moves up the tree,
one level a step, while that brings the SRAM nearer the mean register arrival: an SRAM clocked after the registers
that write it needs the skew again in hold cells on every input. In the walker the buffer stands beside that leaf
buffer and drives the wire to the SRAM itself, so that the tree's level-2 nets carry no SRAM wiring. A register that
the builder leaves on a net that also drives clock buffers moves to the nearest of their leaf nets. In the walker the
balancing buffers ahead of the free register tree are taken out one at a time while that brings the free registers'
mean arrival nearer the mean of all registers (walker-18's free registers came 45 ps after it). Leaf clusters hold at
most 12 registers within 20 um. Hold is repaired with the kit's delay cells (``HB*xp67``, LVT and RVT) and a 6 ps margin, and a
last ECO on the routed database repairs what extraction still shows, moving only the new cells.

Every port register of the block is clocked at one insertion delay, the mean arrival at the top's own registers at
SS. A partition's registers are clocked at the top's arrival at its clock pin plus the partition's own insertion (the
mean over its registers in its routed clock figures: about 410 ps in the bank and 420 ps in the walker at SS). After
the top's tree, each partition clock pin gets buffers in front of it until its registers' mean comes within half a
buffer delay (12 ps) of the top's. Within each level, port registers must lie within 41.65 ps of the mean at every
corner.
``aclk`` and ``clk`` have aligned edges, so after the tree a chain of buffers at the ``aclk`` port brings the mean
``aclk`` arrival to the mean ``clk`` arrival. Over the walker only the vertical M7 is free, so no clock net may join
the two channels beside it. A load that the tree builder hangs on a buffer across the walker moves to the clock net
on its own side whose arrival is nearest its own. The port budgets count from the mean register arrival, so a port
register that the tree clocks more than 15 ps early gets buffers on its clock pin until it is within 15 ps, a BUFx4
for every six such registers of a leaf net. The port registers are those on paths from the data and scan inputs and
to the data and scan outputs, the clock ports and ``scan_en`` aside. A flat
timing run across the hierarchy checks the paths that cross partition edges.

Clock gates are ``cls_clock_gate``, an ICG with its test enable on ``scan_en``. They gate the queue entries, the slot
state and the bank pipeline stages. The local reset is part of every gate's enable, so a synchronous reset reaches
gated flops.

Resets
======

Both resets are synchronous and active low: ``rst_n`` on ``clk`` and ``aresetn`` on ``aclk``. No port accepts a
transfer while the logic behind it is in reset.

Core reset alone
----------------

A core reset clears every key in flight and every result not yet taken, the merge window, the staging masks, the
configuration master, the request queues, the credits and the error counters. The root becomes the empty root, and
SELECT becomes 0x0007_0000 (kind 7, invalid), so DATA and COMMIT answer SLVERR until software writes SELECT again.
It keeps the table memories (rows, nodes, descriptors) and the best-rule-ID table, which has no reset at all. In the
final revision the stash entries are kept in the same way. Software initialises all of these after power-up, before
the first root write, and after a core reset alone it writes only the root again.

``key_ready`` and the AXI4-Lite ready signals are registered. The top builds their hold term from the ``rst_n`` input
and both of its reset flops, so each ready is loaded low at the first edge of its clock at which ``rst_n`` is sampled
low and stays low until the partitions have left reset. That first edge may still show the old value, and the ports
are closed from the next one. The slave sets STATUS bit 0 while it sees the core reset, so software learns that the
root is empty. A transfer that the slave took before the core reset and had not answered is held and performed after
it (see the interface).

AXI reset alone
---------------

An AXI reset returns the slave to idle and drops its request. The ``clk`` side finishes any operation it had already
taken, and its acknowledge falls once it sees the request low. The ready signals are registered, so they are low from
the second ``aclk`` edge at which ``aresetn`` is sampled low. The first such edge may still show the old value, which
AXI4-Lite allows because a master holds its valid signals low during reset. After ``aresetn`` rises, the slave keeps
its ready signals low until the ``clk`` side reports that it holds no operation and its acknowledge is low, so an old
acknowledge can never answer a new transfer. STATUS bit 0 is set by an AXI reset. The tables and the traffic are not
affected.

Both together
-------------

Each reset has the effect it has alone. The ports open once both have ended and the ``clk`` side is idle, which it is
after a core reset.

Minimum lengths
---------------

``rst_n`` must be low for at least 16 ``clk`` cycles, and ``aresetn`` for at least 4 ``aclk`` cycles. We derive what
each must cover from the pipeline depths.

.. list-table:: Core reset
   :header-rows: 1

   * - What must be covered
     - Need
   * - two reset flops in the top and one in each partition, so the partitions enter and leave reset one cycle after
       the top, and every crossing between them is one register
     - the top's and the partitions' resets overlap by a cycle, 2 ``clk`` cycles
   * - the ``aclk`` phase, an ``aclk`` edge on every other ``clk`` edge
     - the slave's view of the reset (input and both top flops) lasts the pulse plus 2 cycles, so 1 ``clk`` cycle is
       enough for an ``aclk`` edge to see it
   * - the request and acknowledge pair
     - nothing more, because the reset does not abort the exchange. The ``clk`` side restarts idle and takes the held
       request again. An acknowledge that the slave saw before the reset has already dropped its request, which the
       ``clk`` side sees low when it restarts.
   * - a random start state
     - nothing more, because gates open on the reset term and the reset flops fill with the input value in 2 cycles
       that do not count toward the length

The design needs 2 ``clk`` cycles. We keep the specification's 16, which leaves room for further reset stages on
either clock without changing the figure.

.. list-table:: AXI reset
   :header-rows: 1

   * - What must be covered
     - Need
   * - the slave's own flops, reset at the first ``aclk`` edge that samples ``aresetn`` low
     - 1 ``aclk`` cycle
   * - an operation that the slave raised at the last ``aclk`` edge before the reset
     - the ``clk`` side takes it one ``clk`` edge later and reports itself busy at once, which the slave reads when it
       leaves reset, so nothing more
   * - the wait for the ``clk`` side after the reset
     - not part of the length. The ports stay closed for as long as the ``clk`` side's operation lasts.

We keep the specification's 4 ``aclk`` cycles. The wait that follows is bounded because configuration writes take a
bank's arbiter first and a descriptor commit needs only one yielded cycle from each port.

Scan
====

Every level uses full scan, with chains of at most 300 flops kept within the level and within one clock. The top
therefore has separate chains for its ``clk`` flops and its ``aclk`` flops. ASAP7 scan flops have only a QN output,
so chains invert. Flops are swapped and chains stitched by location with the project's own OpenROAD scripts.

Scan ports are declared in the RTL of every level (``scan_en``, ``scan_in``, ``scan_out``), with the outputs tied low
until the flow stitches the chains, so the LEF and the RTL of each partition agree. Each chain count is the level's
synthesized flop count over 300, rounded up, plus two spare chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Parameter
     - Chains
   * - walker
     - 8,673 (run walker-2)
     - ``WALKER_CHAINS``
     - 31
   * - bank
     - 6,129 (run bank-10)
     - ``BANK_CHAINS``
     - 23
   * - top
     - about 3,150
     - ``TOP_CHAINS``
     - 13

Floorplan
=========

The outline is a rectangle near 2:1. Keys enter on the west edge, results leave on the east, and AXI4-Lite, scan,
clocks and resets are on the south. The banks sit at the four corners and the walker in the centre column, so each
bank faces the walker across one channel. Over a partition the top may use M7 only, and M7 is vertical, so the top
cannot run a bus east or west over a partition. Every long top-level bus crosses a channel rather than running
along it.

::

   west (keys)                                                  east (results)
   +------------------+---+-----------+---+------------------+
   | u_bank0          | F | u_walker  | F | u_bank1   (MY)   |
   |  macro row on    |   |           |   |                  |
   |  the outer side  |   | issue and |   |                  |
   +------------------+   | receipt   |   +------------------+
     middle channel:      | pins on   |     middle channel:
     key slice            | both side |     result slice
   +------------------+   | edges     |   +------------------+
   | u_bank2   (MX)   | F |           | F | u_bank3   (R180) |
   |                  |   +-----------+   |                  |
   |                  |   | AXI4-Lite,|   |                  |
   |                  |   | config    |   |                  |
   +------------------+---+-----------+---+------------------+
                  south (AXI4-Lite, scan, clocks, resets)
   F: fan-out and return registers of the bank that the channel segment faces

* The walker brings each bank's request valid, request data, credit and response pins out on the side edge facing that
  bank, each at the height and on the layer of the bank pin that its net reaches, so these nets cross the channel
  straight. Each bank's fan-out and return registers sit in the channel segment facing it. Only the
  configuration bus, scan, clock and reset of a bank (about 100 nets) climb a channel.
* Every bank pin is on the bank's inner edge, on M4 and M6, in the 62 um of that edge nearest the middle channel, at
  an even pitch (about 0.1 um, the two layers by turns): the walker-facing pins (request valids and data, credits,
  responses) in the 50 um nearest the channel, the configuration, event, scan, clock and reset pins beyond them. The
  copies are placed mirrored, so the pins of all four face the walker.
* Inside a bank the six 256x128 macros and the 256x64 (16.72 um wide, 84 um and 42 um tall) stand side by side in one
  row along the edge away from the middle channel, in facing pairs, because each has all its pins on one long edge
  (M4). The channels between facing pairs are 10 um, for pin escape and the SRAM inputs' hold buffers. The staging,
  ECC, compare and pick of the ways lie in the strip under the row, with the queues and arbiter at the pin edge, and
  the bank is sized from that strip. The strip keeps room for the stash.
* Inside the walker the three descriptor SRAMs (64x256) stand along the north edge and the nine register files
  (64x64) along the south edge, so that slots, ports and retirement share one open region between them. The first
  two descriptor SRAMs face east into channels that open south; the third stands against the east edge and faces
  west, away from the bank 1 pins. The register files face each other in pairs across 8.4 um channels. A single
  column of SRAMs down the middle of the walker left its logic two strips 24 um wide and did not route.
* The AXI4-Lite slave, the configuration master and the counters sit in the top region under the walker. The key
  slice sits at the west mouth of the middle channel with its 154 pins on M4 and M6, and the result slice at the east
  mouth.
* Channels between facing partition edges are at most 12 um.

Request data to the far banks
-----------------------------

Every bank needs the request data of all three ports (447 bits). With one copy of the pins, the copy for the two banks
on the far side would cross the walker column under the walker and climb the far channel, about 570 nets against
about 530 usable vertical tracks of a 12 um channel (107%). The walker therefore drives ``req_data`` as one copy per
bank, port ``p`` for bank ``b`` at ``[(b*PORTS+p)*REQ_W +: REQ_W]``, and each copy leaves on the side edge facing its
bank at that bank's height. All four copies hang on the same issue register flops, so the walker has 1,341 more pins
and no more flops, and no request bus climbs a channel (R3).

Sizes and outlines
------------------

Cell areas were estimated before the RTL with flops weighted apart from logic (0.36 um2 for a scan flop, 0.085 um2
for other cells). The measured cell counts that replace them follow the table.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area
     - Macros
     - Macro area
   * - walker
     - 20,000
     - 9,000
     - 4,175 um2
     - 9 x 64x64 (8.36 x 28 um), 3 x 64x256 (33.25 x 46.8 um)
     - 6,775 um2
   * - bank, each
     - 22,000
     - 7,800
     - 4,015 um2
     - 6 x 256x128 (16.72 x 84 um), 1 x 256x64 (16.72 x 42 um)
     - 9,129 um2
   * - top, own logic
     - 10,000
     - 3,300
     - 1,760 um2
     - none
     -
   * - block
     - 118,000
     - 43,500
     - 21,995 um2
     - 40
     - 43,291 um2

The top's flops are mostly the fan-out registers (12 x 150), the return registers (4 x 86), the two slices (about
390), the counters (about 330) and the configuration master and slave (about 400).

The first synthesis put the block above the 118,000 cells of the estimate, mostly because of the walker, whose
issue ports and slot array came out far larger than estimated. The corrected counts per level are:

.. list-table:: Cell counts, estimate and measured
   :header-rows: 1

   * - Level
     - Estimate
     - Measured
     - Where measured
     - Over the estimate
   * - walker
     - 20,000
     - 43,655
     - flow synthesis after the area work
     - +23,655 (+118%)
   * - bank, each, ``QUEUE_DEPTH`` = 8
     - 22,000
     - 22,635
     - first synthesis
     - +635 (+3%)
   * - bank, each, ``QUEUE_DEPTH`` = 6
     - 22,000
     - 20,773
     - placed, run bank-10
     - -1,227 (-6%)
   * - top, own logic
     - 10,000
     - about 8,500
     - synthesis
     - about -1,500
   * - block, ``QUEUE_DEPTH`` = 8
     - 118,000
     - about 142,700
     -
     - about +24,700 (+21%)
   * - block, ``QUEUE_DEPTH`` = 6
     - 118,000
     - about 135,250
     -
     - about +17,250 (+15%)

At the lowest queue depth the design is still about 17,000 cells (15%) over the specification's figure. Note that the
walker and top counts are from synthesis, and placement added 22% to the walker's cell area in run walker-2, so the
placed block will be further over.

Utilization is standard-cell area over the core area less the macros and their keep-out halos. Taps, ties and repair
buffers are counted, fill and decap are not. It is read on the placed design with scan flops, after detailed placement
and before the clock tree. That is the figure that CI holds, and the routed figure is reported for information. At
RTL freeze it must be 50% in the bank and 53% in the walker. The final revision must read at most 56% in the same
outlines, so the stash has at most 6 points of bank utilization (about 2,300 cells).

The core of a partition is its cell area over the target utilization, plus the macros, plus their 2 um keep-out
halos. In the bank the macros stand in one row with a 20 um channel between the pin edges of each facing pair, for the
staging, ECC and compare of the ways they hold. That row is 7 x 16.72 + 3 x 20 + 4 = 181 um long and sets the bank's
least width. Macros that stand back to back share no halo.

.. list-table:: Outlines (estimates)
   :header-rows: 1

   * - Level
     - Cells over utilization
     - Macros
     - Halos
     - Core
     - Outline
   * - bank
     - 8,030 um2 at 50%
     - 9,129 um2
     - about 1,900 um2
     - 19,060 um2
     - 185 x 103 um
   * - walker
     - 7,877 um2 at 53%
     - 6,775 um2
     - about 2,000 um2
     - 16,650 um2
     - 90 x 185 um
   * - die
     -
     -
     -
     - 109,400 um2
     - 484 x 226 um (2.14:1)

The die width is two banks, two 12 um channels and the walker column (2 x 185 + 2 x 12 + 90 = 484 um). The height is
two banks and the 12 um middle channel, with 4 um at the north and south edges (226 um). The walker column leaves
about 90 x 41 um under the walker for the top's own region, which needs about 500 um2 of cells there. Each outline is
derived again from the first synthesis.

The outlines derived from the first synthesis and set by placement are these (``flow/FLOORPLAN.rst`` gives the
derivation and the runs):

.. list-table:: Outlines (derived)
   :header-rows: 1

   * - Level
     - Outline
     - Utilization at the specified point
     - Run
   * - bank
     - 165.24 x 111.51 um
     - 49.8%
     - bank-16
   * - walker
     - 133.00 x 174.69 um
     - 52.9%
     - walker-15
   * - die
     - 489.51 x 239.22 um (2.05:1, 117,100 um2), 11.88 um channels
     -
     - FLOORPLAN.rst

The walker is 1.5 times as wide as planned, because its logic is twice the estimate. The first banks, with the way
logic in 18 um SRAM channels, were 189.22 x 97.47 um and made the die 537.46 x 211.14 um (2.55:1). The way logic
now lies in the strip under the macro row and the channels are sized for pin escape, so the bank is 24 um narrower
and 14 um taller at the same utilization and the die comes to 2.05:1.

Partition port budgets
----------------------

Every partition port is a flop at both ends. Inside a partition the port register sits at the pin, and across the
top there is exactly one register on each path: the fan-out register between the walker's issue register and a
bank's input register, the return register between a bank's response register and the walker's receipt register, and
a slice, configuration or counter register for the other ports. Each boundary path therefore runs from a flop in one
level to a flop in the next, and we split the 833 ps period, less 25 ps of setup uncertainty, between them.

The top's share is set by the length of its wire. A register in the channel segment facing the partition is at most
about 60 um from the pin. A register at a channel mouth or in the region under the walker is up to about 230 um away.
We give the top about twice what such a wire takes with its clock-to-output (estimated at 100 ps and 200 ps), because
the top's clock tree is matched to the partitions' insertion delay only after they are built. The partition takes the
rest.

.. list-table:: Partition port budgets, ``func``
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Ports
     - Top register
     - Input delay
     - Output delay
     - Partition keeps
   * - bank ``req_valid``, ``req_data``
     - fan-out register facing the bank
     - 250 ps
     -
     - 558 ps
   * - bank ``rsp_*``, ``crd_return``, ``evt_*``
     - return register facing the bank
     -
     - 200 ps
     - 608 ps
   * - bank ``cfg_*``, ``rst_n``, ``scan_*``
     - configuration master under the walker
     - 400 ps
     - 400 ps
     - 408 ps
   * - walker ``req_valid``, ``req_data``
     - fan-out register facing each bank
     -
     - 200 ps
     - 608 ps
   * - walker ``rsp_*``, ``crd_return``
     - return register facing each bank
     - 250 ps
     -
     - 558 ps
   * - walker ``key_*``
     - key slice at the west mouth
     - 400 ps
     - 400 ps
     - 408 ps
   * - walker ``res_*``
     - result slice at the east mouth
     - 400 ps
     - 400 ps
     - 408 ps
   * - walker ``cfg_*``, ``rst_n``, ``evt_*``, ``scan_*``
     - configuration master and counters under the walker
     - 400 ps
     - 400 ps
     - 408 ps

Delays are counted from the mean clock arrival at the partition's port registers, with a minimum of 0 for hold. In
``shift`` every port takes 2.5 ns in and out, as at the top.

The top's own ports keep the specification's limits (keys 290 ps in, results 330 ps out, AXI4-Lite 830 ps each way).
The slices at the mouths keep the long top wires off the port paths, which leaves about 460 ps on the key inputs.

Power grid and IR drop
======================

The partitions route signals and power on M1 to M6, with their power pins on M6. The top routes signals up to M7 and
keeps every third M7 track free for chip nets passing over the block. M8 and M9 carry the top's power grid over the
whole die and reach the partitions' M6 pins through via stacks, whose M7 landings are counted in the M7 signal budget.
The M8 straps run parallel to the partitions' M6 pins, between their pairs, and join every M9 strap that they cross,
so current spreads from the straps that carry a feed to all the stacks. The top's own regions (channels and the area
under the walker) also get M5 and M6 straps.

The static IR-drop limit is 3% per rail. A partition cell sees the top's drop and its own in series, so the limit
is shared as 2.0% in the top, which carries the whole block's current, and 1.0% in each partition, which is fed over
its M6 pins. The macros draw 27 mW in each bank (six 256x128 at 4 mW, one 256x64 at 3 mW) and 18 mW in the walker
(three 64x256 at 3 mW, nine 64x64 at 1 mW), 126 mW in all. The logic's power comes from the activity of the
sustained-workload run, and the real feed points are given to sign-off. At the top they are the crossings of the
chip's own supply straps above M9, a strap of each rail every 21.6 um, with the top's M9 straps (the integration
notes state that pitch as a requirement on the chip). A partition is fed by the top's via stacks from the M9 straps
onto its M6 pins. Each stack has up to seven cut columns, and each column, taken from the top's floorplan, is one of
the partition's sources. The M9 straps are placed so that every column stands on one of the M7 tracks that the top
gives up to its grid, and the tracks kept for chip nets stay free.

Final revision
==============

Each bank gains a two-entry stash for rules whose bucket is full. The bank outline and pins, the walker, and the
top outline and pins stay as they are, so the base revision keeps room for it: the register map reserves the stash
item kind, stage 7 keeps slack for a wider pick, and the compare region keeps placement headroom to reach at most
56%. Both revisions are built from one tree with identical limits.

Selection
---------

The define ``CLS_FINAL`` sets ``REVISION`` = 1 and ``STASH_ENTRIES`` = 2 in ``cls_pkg``, and the flow passes it
when its make variable selects the final revision. Without it both are 0.
The bank adds its stash ports, registers and logic under the same define rather than behind a generate on
``REVISION``, because even an unused port changes the order of Yosys's netlist. The base revision built from this
tree therefore gives netlists identical to the frozen ones, which we check at each level by synthesizing it and
comparing with the frozen netlist. The walker and the top have no stash logic, and the top differs only in the
revision field of ID.

Entries and compare
-------------------

An entry has the rule way format (see Rule way and row) and keeps its data bits [150:0]: the masked value, the
subtable ID, the rule ID and the valid bit. Bits [182:151] and the check bits are written but not kept, because
the entries are flops. A probe hits an entry when the entry is valid, its subtable ID equals the probe's, and its
value equals the masked key. Every probe of a bank is compared with both entries of that bank, whatever its row.

The masked key and subtable ID are carried in registers through stages 6 and 7 (268 flops), and the compare is made
in stage 7 between these registers and the entries. The pick of stage 7 then takes the lowest rule ID among the
hitting ways and entries. A tie goes to the ways before the stash and to entry 0 before entry 1. Every rule ID
compare of the pick is made between flops, in parallel with the stash compare, so the stash adds only its match and
two more candidates to the stage's path. An uncorrectable way still never hits, and the row's ECC status and events
come from the ways alone. A probe that hits an entry beside an uncorrectable way therefore returns ECC status 2,
and the walker ends the key with the error result.

Write path
----------

An entry is written through SELECT kind 4, DATA[0] to DATA[5] and COMMIT (see the interface), which the bank
receives as STAGE words 0 to 5 and COMMIT_STASH with the entry in ``cfg_addr[0]``. The commit needs staging words
0 to 5, takes the configuration slot of the arbiter like a row write and so holds off every lookup for that cycle,
and writes no SRAM. A marker then follows the grant through stages 4 to 7, and the entry is written from staging
words 0 to 4 as the marker leaves stage 7. ``cfg_done`` follows in the next cycle, four cycles later than for a row
commit, and the staging words and the entry index stay still until then because the master sends nothing before
it.

A probe granted in cycle ``g`` compares the stash in cycle ``g`` + 4. A stash commit granted in cycle ``c`` is
written at the end of cycle ``c`` + 4, and no probe is granted in cycle ``c``. So every probe granted before the
commit sees the old entry and every probe granted after it the new one, which is also how each probe sees its row.
The driver moves a rule between its row and the stash by writing the new place first and clearing the old one
after the first commit's response. Every probe then sees the rule in its row, in the stash or in both, and none
misses it (R7). Writing the entry at its grant would not do, because a probe granted in cycle ``c`` - 1 reads the
row in cycle ``c`` and would compare the stash after the entry had changed.

Reset
-----

The entries are flops without a reset, and their clock gates leave the reset out, so a core reset keeps them like
the table memories and an AXI reset does not reach them. A core reset clears the marker, so a stash commit caught
in the pipeline by the reset is lost with the rest of the configuration in flight, and the driver writes it again.
The entries hold random values after power-up, and software writes all eight, empty (all zero) where unused, before
the first root write.

Size
----

The stash adds 575 flops (302 for the entries, 268 for the key registers, the marker and the commit flag), 4 clock
gates and 1,217 other cells to a bank: 1,796 cells and 293 um2 in synthesis (18,782 cells and 12,220.2 um2 with the
macros, against 16,986 and 11,926.8 um2 in the base revision). That is within the budget of about 2,300 cells and
6 points of utilization. Placement grew the base bank's cell area from 2,798 um2 in synthesis to 3,608 um2 at the
specified point (run bank-14), and at that ratio the stash takes about 380 um2, or 5.3 points, which leaves the
final bank near 55%. That is an estimate until the final bank's own run reads the figure.
