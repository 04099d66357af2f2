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

Final revision
==============

Both testbenches follow ``REVISION`` in ``cls_pkg``, so the same runs test either revision, and the final one is
built with the define ``CLS_FINAL`` (``designs/cls_top_final.json``, ``designs/cls_bank_final.json`` and the
bank's extra bench in ``signoff/cls_bank_final.toml``). In the final revision every run first writes all eight
stash entries empty, as the driver does after power-up, and the top testbench's walk compares the two entries of
the row's bank beside its ways. The base revision refuses a stash commit even when its six words are staged, and
both refuse one with a word missing.

The bank testbench keeps a copy of both entries. A probe in flight across a stash commit must return the old
answer when it was granted before the commit and the new one when it was granted after it. The bench finds both
grants at the pins, because a commit is granted two cycles after its transfer, ahead of every lookup, and a
probe five cycles before its response. Its final-revision content is:

* Priority. Each entry in turn holds the key of each way with a rule ID below, equal to and above the way's, then
  a key that no way holds, a key with another subtable ID and an invalid entry. Both entries then hold one key, in
  both orders of their rule IDs.
* ECC errors beside a stash hit. A row with an uncorrectable way 0 and a corrected way 2 is probed for each way's
  key while an entry holds it with a lower rule ID. The answer is the entry's rule with ECC status 2 and the
  ways' events.
* Moves under traffic. A rule moves eight times from its row to an entry and back under a stream of probes of its
  bucket, the new place written before the old one is cleared. No probe misses it
  (``FIGURE bank_stash_move_misses 0``). Then an entry that alone holds a key changes its answer twelve times
  under the same stream, so the probes granted next to each commit show whether it was applied in time.
* Random traffic and the core reset. 15% of the random probes are for an entry's key, on the entry's own row or
  another, and the reset with requests in flight is followed by such probes, which find the entries as they
  were.

We showed that the move test fails when the entry is written one cycle earlier or later than the marker's exit
from stage 7 (write at the end of cycle ``c`` + 2 or ``c`` + 5 for a commit granted in cycle ``c``), each on a
copy of the RTL. Writing it at the end of cycle ``c`` + 3 gives the same answers as ``c`` + 4, because no probe is
granted in cycle ``c``, so the bench cannot tell those two apart and need not.

The top testbench adds, in the final revision only:

* ``basic``: a stash commit with nothing staged, with word 5 missing, and with all six words.
* ``commit``: flow A's rule with a stash copy below, equal to and above its rule ID in each entry of its bank,
  a key that no row holds hit in one entry and in both, and the hot row's rule moved to the stash and back four
  times under pool traffic, in the driver's order. Keys in flight across a commit may see either content, and
  both hold the rule, so a key that misses it fails.
* ``staging``: a stash item refused after a core reset between its staged words, in each ``aclk`` phase, with and
  without a new SELECT. A pool key that only the refused entry would hit shows that nothing was written.
* ``reset_core``, ``reset_axi`` and ``reset_both``: a pool key that only a stash entry holds, so every result of
  it after each reset shows that the entry was kept.
* ``ecc_queues``: entry 0 of each bank holds the key of an ECC row's way 0 with a lower rule ID, so the key
  returns the entry's rule while the way's corrected bit is counted, and entry 1 holds the key of that bank's
  rows with uncorrectable ways, whose keys still end with the error result. At the end of the run a stash sweep
  fills one bucket in each bank (a full mask, so the key alone picks the bank) and gives each entry of the bank
  each way's key with a rule ID one below and one above the way's, so every compare of a way with an entry sees
  both orders. Both entries then hold a key that no way holds, with rule IDs one apart in both orders, and each
  entry holds a row's key with its valid bit clear. The keys are chosen so that every value bit of every entry
  is matched once as 1 and once as 0. The CRC is affine, so a key and its complement always hash one bank apart,
  and the sweep uses the complement less one key bit whose own CRC term keeps the bank.

Sign-off runs of both revisions
-------------------------------

``signoff run signoff/LEVEL_final.toml --only lock,design,bench,coverage,mutants -j 3`` for ``cls_top`` and
``cls_bank``, and ``signoff run signoff/LEVEL.toml`` with the same options on the base revision with the changed
testbenches:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 18 14 20

   * - Level and revision
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Survivors left
   * - ``cls_top``, final
     - 98.9% (979 of 990)
     - 97.8% (308 of 315)
     - 28 of 30, 1 set aside
     - 19 of 20
     - 15, 18 and 93 (equivalent, as base survivors 13, 17 and 93)
   * - ``cls_bank``, final
     - 100.0% (265 of 265)
     - 98.7% (74 of 75)
     - 29 of 30 (27 by the top testbench alone)
     - 20 of 20, 1 set aside
     - 18 (a push that meets a full queue, equivalent under the interface as base survivor 17)
   * - ``cls_top``, base
     - 98.9% (958 of 969)
     - 97.8% (305 of 312)
     - 28 of 30, 1 set aside
     - 19 of 20
     - 13, 17 and 93 (equivalent, as before)
   * - ``cls_bank``, base
     - 100.0% (244 of 244)
     - 98.6% (71 of 72)
     - 29 of 30 (28 by the top testbench alone)
     - 20 of 20, 1 set aside
     - 17 (equivalent under the interface, as before)
   * - ``cls_walker``, base
     - 100.0% (366 of 366)
     - 100.0% (92 of 92)
     - 29 of 30, 1 set aside, 1 proved equivalent
     - 19 of 20, 1 proved equivalent
     - 20 (port 0 inverts bit 4 of its stop threshold, open) and 107 (equivalent)

Every level gives ``PASS`` for lock, design, bench, coverage and mutants. The final revision's bench figures are
those of the base: 688.0 Mkeys/s for the stated workload, 1,165.8 and 807.4 Mkeys/s for one and four flows. Its
twelve runs simulate 348 us and took 30 s together on a loaded machine. The walker is the same in both revisions
and is signed off in the base one. The bank's final row is from a run before the stash sweep below, and the
sweep only adds to the top testbench.

A first run of the top's final revision caught 26 of 30 and left two survivors in the new logic. The stash sweep
of ``ecc_queues`` was written for them, and in the run above both fail ``ecc_queues``:

* 5, ``cls_bank_pick.sv:55``: in ``u_bank0`` bit 2 of way 2's rule ID stuck at 1 in one compare with a later
  candidate. Only a way and a stash entry that hit one key with rule IDs one apart tell it, and no earlier run
  had them in every way and entry. Now way 2's key misses where it must return rule 0x2AAA.
* 10, ``cls_bank_stash.sv:91``: value bit 62 of entry 0 of ``u_bank3`` stuck at 0. The only entry 0 of bank 3
  that a key hit had that bit clear. Now the entry misses its key, which returns the way's rule 0x5555 where
  it must return 0x5554.

Survivors 15, 18 and 93 of that run are the equivalents of base survivors 13, 17 and 93 (a stage 6 gate that
stores the same value, an old head that is always valid, a step bit of a finished slot).

Queue depth
===========

The define ``CLS_QUEUE_DEPTH`` sets ``QUEUE_DEPTH`` (6 without it), so that other depths can be built from the
same tree. ``tb/depth_rate.sh DEPTH`` runs the top testbench's ``workload`` run through signoff's bench on the
base revision at that depth, and prints its figures. Both depths pass the run.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ``FIGURE mkeys_per_s``
     - Cycles of the stream
   * - 6
     - 688.0
     - 7,113
   * - 8
     - 686.8
     - 7,123

The stated workload gains nothing from the deeper queues. Its average load is far below a port's credit loop
(see the specification, Queue depth and credits), and the two extra entries only change the order of some grants.

Open items
==========

* Walker survivor 20 (``cls_walker_port.sv:347``, port 0's ``hash_best[4]`` inverted) also survived the walker's
  run on walker RTL 6 before the stash work, so it predates the final revision. It shifts port 0's stop
  threshold by 16 and has no test yet.

* The six survivors marked equivalent stay in signoff's notes. Each is redundant logic, a value that no output
  reads or a case that the interface rules out, and the bars allow for them.
* At a release the bank's mutant 14 is caught by the bank testbench alone, since it changes only response data
  that the walker discards. A full single-error sweep of every data bit in every way (183 rows a bank) is also
  left to the bank testbench. The top testbench's ECC table flips data bits 0 to 175 once each, in one way of
  one bank, and its check-bit rows flip value bit 64 in every way.
* Bank 2's staging word 6, which the draw did not pick, is caught only by the bank testbench (see above).
* The top's core reset register has a copy for each placement region (``cls_top_reset``, seven copies of the
  second stage). The top testbench passes on the copies in both revisions with the same coverage and mutant
  scores as before (16 of 16 runs, 28 of 30 and 19 of 20 caught), but the draw put no mutant on a copy, so no run
  has shown that a copy stuck in one region is caught.

Traffic keys by build
=====================

The runs with free-running traffic do not apply the same keys in every build of the top testbench. At the freeze
RTL, ``test=stop_merge`` accepts 5,239 keys in 44,669 cycles in signoff's bench build and in 44,651 cycles in its
coverage build, and ``test=backpressure`` accepts 1,836 and 1,820 keys in the same 17,091 cycles. A cycle trace of
both builds agrees at every port and in the testbench's random state up to the first key from ``traffic_key()``
(cycle 39,236 of ``stop_merge``), and ``feed_random`` differs from that cycle on, before any output of the design
does. In the bench build Verilator merges the two arms of the choice in ``traffic_key()`` into one conditional on the
128-bit key and evaluates both, so both index draws are made and each traffic key takes three numbers from
``feed_random`` instead of two. The coverage counters in each arm keep the branches apart in the coverage build,
which draws as written. No fault is hidden, because every result is checked against the walk of the key that was
presented, both builds pass every check, and one key in five is still a repeat. The key and cycle counts of these
runs depend on the build, however, and coverage is measured on slightly different traffic from the one that the
bench and the mutants apply. Drawing the numbers into variables before the choice would give every build the same
stimulus. The mutant and gate-level builds accept a third count (5,254 keys in 43,835 cycles), which was not traced.
