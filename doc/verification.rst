================================
Lobatse-CLS verification notes
================================

Two self-checking testbenches verify the block. The top testbench (``tb/cls_tb.sv``, with its directed runs in
``tb/cls_tb_directed.svh``) drives the block's ports. It checks every result against a walk of the tables it has
written and against the reference model's vectors in ``tests/cases``, and it reads back the error registers. It
also tests the walker and the four banks where they stand, so signoff runs it at all three levels. The bank
testbench (``tb/cls_bank_tb.sv``) drives one bank's pins and checks each response, credit and ECC event cycle by
cycle. Signoff runs it at the bank level beside the top testbench.

Signoff's mutant check inverts or sticks one bit of the RTL at a time and counts a mutant as caught when some run
fails. We answer a surviving mutant with a better test. Where no input that the interface allows can tell the
mutant from the design, we write down why. The design and the draw are never changed to remove a mutant.

Tests added for the survivors
=============================

* Commit data, both testbenches. A commit ignores the data that comes with it (the write data of COMMIT, and
  ``cfg_data`` with a commit on the configuration bus). Both testbenches used to send zero there, so a staging
  word written from it by mistake was not seen. Every commit now sends a word of its own. The ECC rows of the
  ``ecc_queues`` run moved to bank rows 176 to 191, whose commits name staging words 16 to 23. Words 0 to 15 are
  named by the rows of the stop-test table in ``stop_merge``. So every staging word of every bank is named by a
  commit whose row is read afterwards.
* Node data on an uncorrectable fetch, bank testbench. Decoding flips a bit only for a syndrome equal to a column
  (``doc/spec.rst``, SEC-DED), so an uncorrectable node is returned as read. The check of a fetch response now
  covers this case too. The sweep of every double flip of a node word gives every syndrome that one data bit and
  one check bit can make.
* Age rule on every port, bank testbench. The lone probe behind two streams of node fetches is now sent on each
  port in turn, where it was sent on port 2 alone.
* Issue rate of each port, ``flows``. Keys loop on one node for their eight fetches, in a bank chosen by the port
  that serves their slot, so each port sends one stream of fetches to a bank that no other port uses. The credit
  loop of the specification (``doc/spec.rst``, Queue depth and credits) lets such a port issue six requests in eight
  cycles at a depth of 6. Four batches of 63 keys give every port each bank once, and each batch must end within its
  busiest port's fetches at that rate plus 96 cycles of fill and drain. The design takes 286 to 291 cycles against
  limits of 320 and 330. A port that stalls at two credits left takes 429 to 432.
* Root commit behind a stalled port, ``commit``. The last key before a root COMMIT sits unpicked at a port that
  older keys of its batch keep stalled. They probe a row of bank 0 under a stream of node fetches, which the keys of
  the other two ports loop on in bank 0 and which the arbiter grants first. The rest of the batch is merged, so the
  last key alone still reads the root. A key accepted at the block before the COMMIT's handshake is at the walker
  before the root registers can load, so it must walk the old root (``doc/interface.rst``, Where requests meet). The
  two roots send it to a leaf that misses and to one that hits. Each batch moves the target 37 slots on, so 64
  batches make every slot the target once.
* Probes under fetch streams, ``flows``. Keys of two ports loop on a node of bank 0 while two keys of the third
  port read a leaf and probe a row of bank 0 four times each. Node fetches are granted ahead of probes, so these
  probes win only by the age rule, within 11 cycles of reaching the head of their queue (``doc/spec.rst``,
  Arbiter). The first key may therefore take at most 44 cycles more than the same walk on an idle block (82
  cycles), and the second, whose probes can wait behind the first key's, at most 88 more. Each port takes the
  probing role once. The design takes 107 cycles for the first key and 114 to 116 for the second, against limits
  of 126 and 170.
* Check bits alone, ``ecc_queues``. A subtable whose four buckets are one row in each bank is rewritten ten
  times. In rewrite ``k`` below 9, way ``w`` of every row carries check bit (k + w) mod 9 flipped alone, so every
  check bit of every way of every bank is flipped once. The ECC table did not do this, as its three check-bit
  rows give way 3 only check bits 2, 3 and 7. The tenth rewrite flips value bit 64 in every way, which the ECC
  table holds in way 0 of bank 0 alone. Each key hits its own way, and each probe must count four corrected ways.

The twelve runs of the top testbench now simulate 318 us, against 287 us before (``commit`` went from 12 to 25
us, ``flows`` from 34 to 38 us and ``ecc_queues`` from 68 to 82 us), and took 26 s together in the sign-off run
below. The bank testbench still simulates 56 us a run.

Survivors and their outcome
===========================

Numbers are signoff's for the draw of signoff 1.6d on the present RTL. The top's survivors are those of the run
made after the walker gained its receipt registers. An earlier top run listed the same two staging mutants as 8
and 92, with the same outcome.

.. list-table:: Bank level (``cls_bank``)
   :header-rows: 1
   :widths: 8 36 56

   * - Survivor
     - Mutant
     - Outcome
   * - 1
     - ``cls_bank_arbiter.sv:35``: port 0's age counter counts from port 2's age
     - Killed by the age rule on every port. Port 0's lone probe waits 76 cycles behind the fetch streams
       against a limit of 17.
   * - 14
     - ``cls_bank_secded.sv:66``: ``u_node`` syndrome line 17 ignores syndrome bit 7
     - Killed by the node data check. A data bit whose column has bits 7:6 at 01 and check bit 7 flipped
       together give an uncorrectable syndrome, which the mutant turns into a flip of that data bit.
   * - 17
     - ``cls_bank_queue.sv:59``: ``push`` of queue 0 ignores ``full``
     - Equivalent under the interface. A push finds the queue full only if the walker sends more requests than it
       holds credits. It holds one credit per entry and gets it back at the dequeue (``doc/interface.rst``, Bank
       ports), so a request never meets a full queue.

.. list-table:: Top level (``cls_top``)
   :header-rows: 1
   :widths: 8 36 56

   * - Survivor
     - Mutant
     - Outcome
   * - 5
     - ``cls_walker_port.sv:393``: port 0 reads its credit count for bank 2 as zero at 2
     - Killed by the issue rate test: batch 2 takes 432 cycles against 330.
   * - 7, 92
     - ``cls_bank_config.sv:67``: ``u_bank3`` writes staging word 21 (7) or 19 (92) from every operation that
       names it, not only from STAGE
     - Killed by the commit data. The commit of bank 3's rows 181 and 179 of the ECC table writes its own data
       into the word, and keys of those rows return the error result where they expect rules 0x0444 and 0x0424
       (``ecc_queues``).
   * - 13
     - ``cls_bank_pipe.sv:97``: ``u_bank1`` stage 6 register loads every cycle
     - Equivalent. Stage 5's index and slot load only in the cycle after a grant, and stage 6 takes them one
       cycle later. In any other cycle stage 5 still holds what stage 6 took last, so loading stage 6 stores the
       same value. The reset term opens both gates, so this holds from the first reset cycle.
   * - 17
     - ``cls_bank_arbiter.sv:40``: ``u_bank2`` counts queue 0's head as old without its valid bit
     - Equivalent. The age clears in any cycle in which the head is invalid or granted, so an age of 8 means the
       head was valid and not granted a cycle earlier. The queue still holds that entry, so the head is valid.
   * - 93
     - ``cls_walker_slot.sv:127``: slot 63 inverts step bit 2 on an uncorrectable response
     - Equivalent. That response ends the walk with the error flag. A finished slot is never picked, and its step
       is next read after its next intake, which clears it.

.. list-table:: Walker level (``cls_walker``)
   :header-rows: 1
   :widths: 8 36 56

   * - Survivor
     - Mutant
     - Outcome
   * - 29
     - ``cls_walker_slot.sv:190``: slot 56 does not hold the root while it waits for its first pick
     - Killed by the root commit test (``commit``). The new root loads while slot 56 still waits, and its key
       misses under the new root where the old one hits rule 0x0777.
   * - 107
     - ``cls_walker.sv:331``: port 0's key store also takes the keys of slots that ports 1 and 2 serve
     - Equivalent. The store is addressed by slot, and port 0 reads it only at slots that it serves (its picks,
       and retirement of a head that it serves), so the extra entries are never read.

At a release only a level's own testbench counts, and the bank's own is the top testbench, which tests
``u_bank0`` where it stands. A mutant of the bank is then placed in all four copies. These are the survivors of
the bank's draw without the bank testbench.

.. list-table:: Bank at a release, top testbench alone (``cls_bank``)
   :header-rows: 1
   :widths: 8 36 56

   * - Survivor
     - Mutant
     - Outcome
   * - 1
     - ``cls_bank_arbiter.sv:35``: port 0's age counter counts from port 2's age
     - Killed by the probes under fetch streams. Port 0's age stays near port 2's, which the fetch stream keeps
       low, so its probes never age, and its keys take 326 cycles against limits of 126 and 170.
   * - 2
     - ``cls_bank_secded.sv:92``: way 3 ignores syndrome bit 1 when it tests for a check-bit error
     - Killed by the check-bit rows. Rewrite 7 flips check bit 1 of way 3, which the mutant reads as
       uncorrectable, so the keys of those rows return the error result where they expect their rules.
   * - 14
     - ``cls_bank_secded.sv:66``: ``u_node`` syndrome line 17 ignores syndrome bit 7
     - Not observable at the block's ports. The extra flip needs an uncorrectable syndrome, and an uncorrectable
       node ends the walk with the error result whatever data the response carries (``doc/spec.rst``, The walk).
       The node's ECC status, and with it every counter and FIRST_FAIL, is decoded from the syndrome and does not
       change. The bank testbench, which checks the response data, catches it.
   * - 17
     - ``cls_bank_queue.sv:59``: ``push`` of queue 0 ignores ``full``
     - Equivalent under the interface, as at the bank level. The walker holds one credit per queue entry.
   * - 22
     - ``cls_bank_secded.sv:80``: way 1 flips data bit 64 for syndromes whose bits 8:6 differ from its column
     - Killed by the tenth check-bit rewrite. Signoff names the gate after ``g_flip[140]``, but in its mutated
       netlist the inverted AND reads syndrome lines 20, 10 and 4, which is the column of data bit 64 (0x114),
       and the gate of bit 140 is unchanged. Value bit 64 flipped alone in way 1 is left uncorrected, so the keys
       of way 1 miss.
   * - 96 (control)
     - ``cls_bank_arbiter.sv:32``: port 2's age clears while its head is valid and counts while the queue is
       empty
     - Killed by the probes under fetch streams. A probe that arrives at an empty queue is old at once, but one
       queued behind another never ages, and port 2's keys take 369 and 380 cycles against 126 and 170.

How the tests were shown
========================

Each mutant was written by hand into a copy of the RTL, switched on at run time by a plusarg and limited to the
instance that signoff names, so that one Verilator build, made as signoff's bench makes it, holds them all. The
testbench was run on that build with the mutant on and off, and the testbench before these changes was run on it
for the bank mutants. The runs with every mutant off match the sign-off runs on the real RTL below. The bank's
release survivors were tried instead on signoff's own mutated build of the bank, rebuilt with the changed
testbench, in which a plusarg chooses the mutant.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 14 28

   * - Mutant
     - Run
     - Mutant on
     - Mutant off
     - Earlier testbench, mutant on
   * - bank 1
     - bank testbench, seeds 1 and 2
     - fail
     - pass
     - pass
   * - bank 14
     - bank testbench, seeds 1 and 2
     - fail
     - pass
     - pass
   * - bank 17
     - bank testbench, seeds 1 and 2
     - pass
     - pass
     - pass
   * - top 5
     - ``flows``
     - fail
     - pass
     - survived in signoff
   * - top 7, 92
     - ``ecc_queues``
     - fail
     - pass
     - survived in signoff
   * - top 13, 17, 25, 93
     - all twelve runs
     - pass
     - pass
     - survived in signoff
   * - walker 29
     - ``commit``
     - fail
     - pass
     - survived in signoff
   * - walker 107
     - all twelve runs
     - pass
     - pass
     - survived in signoff
   * - bank release 1, 96
     - ``flows``
     - fail
     - pass
     - survived in signoff
   * - bank release 2, 22
     - ``ecc_queues``
     - fail
     - pass
     - survived in signoff

The same copy swept the killed mutants' neighbours. The root commit test catches the root-hold mutant in every one
of the 64 slots, and the issue rate test catches the credit mutant for every one of the 12 ports and banks. The
staging mutant was tried on every word of every bank with ``stop_merge``, ``ecc_queues`` and ``commit``, and 95 of
the 96 are caught. Bank 2's word 6 is not. Of the rows that these runs read, only row 26 names it, and the word
falls in a way that only key 1 of leaf 44 hits, in its first probe. That key goes on to a lower rule in any case,
so losing the way changes neither its result nor its ECC counts. The bank testbench catches the staging mutant on
all 24 words.

Sign-off runs
=============

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3`` on the changed testbenches:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Level
     - Mutants, all
     - Mutants, control
     - Survivors left
   * - ``cls_bank``
     - 29 of 30 caught
     - 20 of 20 caught
     - 17 (equivalent under the interface)
   * - ``cls_top``
     - 28 of 30 caught, 1 set aside
     - 19 of 20 caught
     - 13, 17 and 93 (equivalent)
   * - ``cls_bank``, top testbench alone
     - 28 of 30 caught (93.3%)
     - 20 of 20 caught
     - 14 (not observable at the block's ports) and 17
   * - ``cls_walker``
     - 29 of 30 caught, 1 set aside, 1 proved equivalent
     - 19 of 20 caught, 1 proved equivalent
     - 107 (equivalent)

Every row is from a run on the present testbench and RTL (walker RTL 6, top RTL 7). Every
level gives ``PASS`` for lock, design, bench, coverage and mutants, and the verdict line ``SIGNOFF
PARTIAL`` (5 passed), as ``--only`` leaves the other checks out. The top went from ``FAIL mutants`` (25 of 30)
to ``PASS``. The bench figures are unchanged: 688 Mkeys/s for the stated workload, 1,165.8 and 807.4 Mkeys/s for
one and four flows.

The bank row for the top testbench alone is the rule that binds at a release, where a level's extra bench does
not count. A release cannot be limited to some checks, but the bank's function run above prints the figure in
its notes ("93.3% by the design's own bench alone"), and a run of the bank's mutants on a copy of its
configuration without the extra bench gives the same 28 of 30. Before the probes under fetch streams and the
check-bit rows the top testbench caught 25 of the 30 (83.3%, below the 85% bar) and 19 of the 20 in control
logic. Line and branch coverage of the bank by the top testbench alone are 100.0% and 98.6%.

Open items
==========

* The six survivors marked equivalent stay in signoff's notes. Each is redundant logic, a value that no output
  reads or a case that the interface rules out, and the bars allow for them.
* At a release the bank's mutant 14 is caught by the bank testbench alone, since it changes only response data
  that the walker discards. A full single-error sweep of every data bit in every way (183 rows a bank) is also
  left to the bank testbench. The top testbench's ECC table flips data bits 0 to 175 once each, in one way of
  one bank, and its check-bit rows flip value bit 64 in every way.
* Bank 2's staging word 6, which the draw did not pick, is caught only by the bank testbench (see above).
