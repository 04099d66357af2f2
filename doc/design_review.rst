===================================
Lobatse-CLS design review findings
===================================

The plan was reviewed before design work by reading the requirements and the plan alone and working concrete cases
through it. R1 to R13 are the faults that review showed. R14 to R17 are cases from a second reading of the plan, which
the specification now settles. R18 was found while the interface was written. Each row gives the failing case, its
severity, the fix or the reason for none, and the run that covers it.

Testbench runs are named by their ``+test=`` value in ``tb/cls_tb.sv`` (top) or by their task in
``tb/cls_bank_tb.sv`` (bank). The top runs ``workload``, ``flows``, ``ecc``, ``backpressure``, ``commit``,
``staging``, ``reset_core``, ``reset_axi``, ``reset_both`` and ``basic`` all pass in the testbench's sign-off run
(``signoff run signoff/cls_top.toml --only bench``) on the landed commit. The state column says whether the case is
covered, and names what is still missing.

.. list-table::
   :header-rows: 1
   :widths: 7 7 29 28 19 10

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - high
     - A four-subtable leaf that hits in its third subtable, with the fourth's best rule ID above the hit. Two
       fetches, three probes, a descriptor read to decide the stop and a key-store read for the tag make seven port
       passes a key against six, a ceiling of 514 Mkeys/s.
     - Leaves list their subtables by ascending best rule ID. The stop test runs at receipt against the next listed
       subtable's best rule ID, looked up from a flop table during the probe's own pass. The tag is read at
       retirement from the third key-store register file, whose read port no pass uses. The case costs five port
       passes, as does a key of the stated workload.
     - ``workload`` (four-subtable leaves with early stops), 688 Mkeys/s
     - covered
   * - R2
     - high
     - One flow of minimum-size frames. Its five accesses always hit the same banks, three on one bank in 41% of
       flows, which caps the block at 400 Mkeys/s and then stalls all three ports on credits.
     - A key equal to one of the last four accepted keys is merged and takes the earlier result. Every commit clears
       the window. The specification states the key spread behind 600 Mkeys/s, including the five to sixteen flows in
       strict rotation that stay below it for some flow sets.
     - ``flows`` (one flow 1,165.8 Mkeys/s, four flows 807.4 Mkeys/s), ``commit`` (no merge across a commit)
     - covered
   * - R3
     - high
     - About 640 nets from the top logic under the walker climb the 12 um channel to bank 0, which has about 530
       usable vertical tracks (121%).
     - The walker brings each bank's request, credit and response pins out on the side edge facing that bank, with
       one copy of the request data per bank from the same issue register flops. Each bank's fan-out and return
       registers sit in the channel segment facing it.
     - top global route without overflow, with its congestion map
     - open. With the walker's bank-facing pins placed freely in their bands, the top's global route after the
       tree (top-9) pushed 25,018 overflow into the partitions. walker-11 puts each of them at the height and on the
       layer of the bank pin that its net reaches, and the top's global route after the tree then ends with 1,113
       (top-11); the detailed router, stopped after six rounds, leaves 278 violations
   * - R4
     - high
     - Seven macros in one row take 127 to 135 um of a 158 um bank, the strip left is too small for the cells, and
       about 1,550 row nets cross the inner macro (117%).
     - The ECC and compare of each way sit between the macros that hold it, the masked key is broadcast, rows are
       staged per macro, and the bank is sized from its row and strip.
     - bank global route of run bank-10, without overflow, and the routed bank (bank-12, no router violation)
     - covered, with the bank layout picture ``doc/bank_routed.png``
   * - R5
     - high
     - The base at 50% leaves 6 points for the stash (4.3 to 5.3 points) plus hold buffers on about 845 SRAM inputs and
       the clock tree (8 to 24% growth), so a figure read on the routed layout fails.
     - Utilization is read at one point, the placed design with scan before the clock tree, over the core less macros
       and halos. The stash has at most 6 points.
     - CI floorplan check (``scripts/check_floorplan.sh``), seen failing on planted faults
     - check written. The bank reads 49.9% (bank-10), the walker 52.3% (walker-9)
   * - R6
     - high
     - Word 13 of a row has been acknowledged when a core reset alone clears the staging. Words 14 to 23 and the
       commit follow, and the row is written with a stale word 13.
     - Each staging buffer keeps a written-word mask, cleared by a core reset. A commit with an incomplete mask writes
       nothing and returns SLVERR. STATUS bit 0 tells software that a core reset happened.
     - ``staging`` (a core reset between staged words and the commit, in each ``aclk`` phase, with and without a new
       SELECT)
     - covered
   * - R7
     - medium
     - Final revision. A probe granted in cycle c-1 reads the row before a rule moves into it at c, and compares the
       stash at c+3, after the rule left it at c+1, so it misses the rule.
     - A stash write is granted like a row write and applied as its marker leaves stage 7.
     - final revision: the top bench's ``commit`` run moves rules between the stash and their rows under traffic, and
       the bank bench checks that each probe sees the stash as of its own grant (it fails with the write applied a
       cycle early or late)
     - covered in function. A write applied one stage earlier answers the same and is not told apart; the stash's
       timing in stage 7 has no routed run yet (bank-16f is placed only, +82.7 ps)
   * - R8
     - medium
     - Two adjacent flips in one way drop the way, and a lower-priority rule wins with no trace in the result. Events
       reach 16 a cycle, which counters on ``aclk`` behind a handshake would lose.
     - The key ends with the error result (hit 0, rule ID 0xFFFF). Saturating counters per bank and kind run on
       ``clk`` and keep the first failing index. Only AXI reads cross.
     - ``ecc`` (single and double flips in values, rule IDs, check bits and empty ways of rows, and in nodes, with
       exact counts and first-fail registers)
     - covered
   * - R9
     - medium
     - A node whose child base points back to itself loops for ever, and in-order retirement then blocks every result.
     - A walk may fetch at most ``MAX_DEPTH`` nodes and then ends with the error result. Nodes carry SEC-DED.
     - ``ecc`` (a subtree that loops until the depth limit, node double flips, ERR_DEPTH)
     - covered
   * - R10
     - medium
     - At 0.15 um2 a cell, the bank's own 7,800 flops would take 86% of its cell area.
     - Areas are estimated with flops weighted apart from logic, and every outline is derived again from the first
       synthesis.
     - first synthesis of each level (``runs/first_synthesis.rst``) and the placed runs in ``runs/``
     - covered. The block is about 15% over 118,000 cells at ``QUEUE_DEPTH`` = 6, and the specification gives the
       counts per level
   * - R11
     - medium
     - At 2.2 to 2.5 W/mm2 the top's drop is 1.8 to 4.2% depending on its feed, while a partition fed over its M6 pins
       drops about 0.2%.
     - 0.5% to each partition and 2.5% to the top. The top has M5 and M6 straps in its own regions, via stacks from M8
       to the partitions' M6 pins are counted in the M7 budget, and sign-off gets the real feed points.
     - ``signoff`` IR check at each level
     - open. Fed over its 18 M6 pin shapes alone, the routed bank dropped 0.54% against 0.5% (bank-11). Its real
       feed points, the top's via stacks, are given to sign-off from bank-12 on
   * - R12
     - low
     - After a random start a gated slot holds a stale pending fetch. Its gate never opens during reset, so it issues
       a phantom access after reset.
     - The local reset is part of every clock gate's enable.
     - ``reset_core`` and ``reset_both`` at the minimum length; ``reset_both`` from random flop values
     - covered
   * - R13
     - low
     - The root registers have no defined reset value. A four-state run shows unknown bank selects, or keys walk from
       a zero root without software knowing.
     - A core reset sets the empty root, on which every key misses, and sets STATUS bit 0.
     - ``basic`` (a key on the empty root, STATUS after reset), ``reset_core`` (keys right after the reset), and the
       four-state Icarus run (``scripts/xcheck.sh``), in which no control output of the top or of a partition pin is
       unknown from the first cycle after reset
     - covered
   * - R14
     - high
     - Key A is every fourth key and the banks are busy. A commit of the leaf that the root selects clears the merge
       window before the node write is performed. A is accepted in between, reads the old leaf, and every later A
       merges with the one before it, so the old result outlives the write response.
     - The window is cleared only after the bank reports the write performed, and the COMMIT's write response follows
       the clear. Keys accepted after the response see the new leaf.
     - ``commit`` (flow A every fourth key among random keys, across six commits of that leaf)
     - covered
   * - R15
     - medium
     - A core reset alone that cleared the stash would lose a rule held there and return a lower-priority rule after
       software rewrites the root. A best-rule-ID table cleared to 0xFFFF would stop walks early, and one cleared to 0
       would disable the early stop and fill the ports.
     - Stash entries and the best-rule-ID table have no reset and survive a core reset, like the SRAMs. Software
       initialises them after power-up, before the first root write.
     - ``reset_core`` (results after a core reset and a root rewrite checked against the kept tables)
     - covered for the table, and in the final revision for the stash (entries kept across ``reset_core``,
       ``reset_axi`` and ``reset_both``)
   * - R16
     - high
     - Key A in slot 0 and an equal key merged in slot 1. Slot 0 retires, the result port stalls, slot 0 is reused by
       key B, and slot 1 then returns A's tag with B's result.
     - The walker keeps the last four retired results in registers and records each merged key's distance at intake.
     - ``backpressure`` (merges at distances 1 to 4 across a 400-cycle result stall while slots are reused)
     - covered
   * - R17
     - high
     - A row commit is under way on the ``clk`` side when an AXI reset alone drops the request. A new write raises the
       request again, the old commit's acknowledge answers it with OKAY, and the new write is lost.
     - After an AXI reset the port stays not ready until the ``clk`` side has finished the old operation and its
       acknowledge is low. The reset length stays 4 ``aclk`` cycles, and this wait follows it.
     - ``reset_axi`` (an AXI reset at twelve points of a commit behind busy banks, and in each cycle of a commit,
       then a write read back)
     - covered
   * - R18
     - medium
     - A core reset falls between the SELECT write and the first DATA write. SELECT returns to row 0, all 24 words are
       staged after the reset, and the COMMIT writes row 0 with another row's contents and returns OKAY.
     - A core reset sets SELECT to 0x0007_0000 (kind 7, invalid), so DATA and COMMIT answer SLVERR until software
       writes SELECT again.
     - ``staging`` (SELECT read after each reset, and the words and COMMIT after it refused without a new SELECT)
     - fixed in the RTL. In ``staging`` the reset always follows at least one DATA write, so the case as stated is
       not run

Several budgets of the plan were recomputed and close: the grant cycle, stage 4, the compare in stage 6 and the pick in
stage 7, the request wire across the channel, the port budgets with slices at the mouths, and the 10-cycle round
trip. The specification gives their figures. The round trip between the walker's issue and receipt registers is not
yet asserted in the top testbench, which times accesses only at the block ports.

Floorplan review of the near-2:1 die
====================================

The bank outline of 165.24 x 111.51 um, with 10 um SRAM channels and the way logic in the strip under the macro
row, was reviewed from the requirements, the specification and the floorplan scripts alone, with measurements on
the placed bank (bank-16's placement) and the scripts worked through for the walker and the top. F1 to F10 are the
faults found. The review found harmless: the bank pin table against the placed bank (634 pins, none differ), the
bank's utilization (49.8%), the SRAM pin escape (0 overflow on a global route of the placed bank, M5 over the macros
unused), the read data path to the strip (216 ps and more of slack in stages 5 to 7), the channel widths (11.74 to
11.93 um), the die (2.05:1, 117,100 um2), the M9 straps against every partition pin end, the request fan-out and
the top's M7 budget once F1 is fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 7 33 28 25

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - The top placed the walker with its lowest north response pin level with the channel's top edge. With the
       walker centred, that pin stands 23.5 um up the bank edge, so every bank-facing walker pin would land 23.5 um
       below its bank pin and the key and result pins below the middle channel.
     - ``flow/cls_top/macros.tcl`` sets the walker's bank 0 response valid pin level with bank 0's, and fails if
       either group of response pins reaches into the middle channel.
     - top-18's floorplan: every bank-facing walker pin within 0.05 um of its bank pin (covered)
   * - F2
     - high
     - The M6 track pattern through the mirrored banks' pins stopped at the old channel edge (98.7 um). 102 of the
       234 M6 pins of each south bank would have no track.
     - ``flow/cls_top/route_tracks.tcl`` takes the pattern's extent from the south banks' M6 pins.
     - the top's detailed route; top-18 stopped before it (open)
   * - F3
     - medium
     - The SRAM channels are 53 to 59% full at placement with the row staging and read registers, before the hold
       repair of about 830 write data inputs.
     - none; the SRAMs are clocked at the registers' mean arrival, so the hold repair is the SRAM's own hold
     - bank-16: tree stage and route with no placement failure, 0 router violations, hold met in signoff at every corner (covered)
   * - F4
     - medium
     - The bank pins were the pin placer's choice inside a region, so the final revision's netlist would move them.
     - In the final revision the bank's pins are placed from the base revision's bank pin table
       (``flow/cls_bank/pins.tcl``).
     - bank-16f, the final bank's trial placement: 634 of 634 pins as in the table (covered)
   * - F5
     - medium
     - The one-cycle grant is the bank's worst path (+128.5 ps placed), about 188 um from a queue head to the west
       SRAM's chip enable, and the SRAM clock branch and OCV can take most of it.
     - none
     - bank-16's signoff run: setup met at SS after routing, 36 of 36 slack items (covered)
   * - F6
     - low
     - The stash fits at 54.7% if about a sixth of its cells are flops, but at the bank's average cell size it would
       read 56.4%.
     - none
     - bank-16f: 54.5% at the specified point, placed WNS +82.7 ps at SS (covered)
   * - F7
     - low
     - About 30 of each bank's 234 M6 pins stand at the heights of the top's M6 straps in the channels, so those nets
       change layer in the 1 um gap.
     - none
     - the top's detailed route; top-18 stopped before it (open)
   * - F8
     - low
     - The bank's input registers lie up to 93 um from the pins (median 22 um); the input budget is still met at
       placement.
     - none
     - bank-16's port skew (24 of 607 port registers over 41.65 ps at SS); flat timing not run in the new die (open)
   * - F9
     - low
     - Stale text: old coordinates in the top grid script's comments, the walker's position in the floorplan notes,
       and the specification's estimate of 20 um channels beside its derived 10 um.
     - The floorplan notes and the specification's outline tables are written for the new outline; the estimate
       stays as the estimate it was.
     - reading
   * - F10
     - low
     - The north banks' pins beside the walker's descriptor SRAM tier, on the east edge, share a pocket with the third
       SRAM's pins (not measured).
     - none
     - the walker's detailed route; walker-16 stood at 1 violation when it was stopped (open)
