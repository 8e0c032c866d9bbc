.. ============================================================================
.. design_review.rst     Review findings, fixes and covering runs
.. ============================================================================

##################################
Horologium-DJD design review
##################################

========================================================================
1  First review
========================================================================

The plan was reviewed before any design work against the requirements. Each
finding below was shown with a failing case. The fixes are part of the
Horologium-DJD specification, and the covering test or run is named in the
last two columns. A run that does not exist yet is marked open. The findings
are given in the following table, the most severe first.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - R1
     - The origin has only predecessors outside the lattice, so it was
       invalid, and with it every later cell. On diagonals 0 and 1 the
       registers still held the previous read's end cell at the positions
       that the origin reads. sh(-1), sh(0) and sh(1) had no source.
     - high
     - Candidates from diagonals before 0 are invalid. The origin is seeded
       valid in all 16 states with its emission sum and code 7.
       sh(-1) = sh(0) = sh(1) = 0.
     - Model and testbench: back-to-back reads whose previous end cell lies
       at p = 17 to 19 (rule 1 keeps every end cell at 17 or above), and a
       read with Nt = Nc = 1
     - bench review, short: pass
   * - R2
     - The last read never completed. After its final diagonal the next slot
       waited for the next read's frames, and the hold froze S2 to S4, the
       steering pipeline and the decision writer, so the final window was
       never traced.
     - high
     - Drain slots advance without the frame condition, with invalid frames
       and no decision writes, until the final band best is captured.
     - Testbench: a single read with no read after it, and a read followed
       by a long input gap
     - bench review: pass
   * - R3
     - The base stream could not give a read's length. A read of 17 bases
       and one of 32 whose last 15 bases are A gave the same beats.
     - high
     - Sixteen bases a beat, the last beat padded with zeros, and the score
       beat carries the base count in bits 31:16.
     - Testbench: reads of 1, 15, 16, 17 and 16k + 15 bases against the
       model
     - bench review (counts 2, 3, 15, 16, 17, 31, 47): pass
   * - R4
     - The steering rules conflicted and rule 3 had no tie. With both ends
       invalid at d = 0 they gave sh(2) = 0 or 1, and centring tied on every
       second diagonal, so RTL and model diverged from d = 3 on all reads
       of 26 frames or more.
     - high
     - Rules in a fixed order: lattice end, then centring when both ends are
       invalid (tie gives 0), then the larger end best (invalid loses, tie
       gives 0).
     - Model and testbench: equal strands of 1 to 200 frames, band
       position compared on each diagonal
     - bench review, long; model in-band check: pass
   * - R5
     - The steering tree broke the 24-load rule. Each steered bit is an
       AO22, so a tile put about 1,090 loads on the newest shift bit and 544
       on the previous one, and the single shift port and its register were
       over the limit. A deeper tree would miss the 8-cycle budget.
     - high
     - A wide tree: two copies at c6, three per tile at c7, leaf copies of at
       most 24 loads at c8, all explicit in the RTL. The previous bit is
       registered once a tile and reaches the joint selects only through
       one-hot source leaves.
     - Fanout script on the synthesized and final netlists, equivalence,
       steering path slack in flat timing
     - fanout check: pass (19, 8); flat timing top-c: steering pass,
       worst stage 46.3 ps at SS
   * - R6
     - A core reset during a held slot never reached the loop registers,
       whose clock gates stayed closed. Valid bits, steering history,
       injection and the bank select kept the old read while the sequencer
       and traceback restarted.
     - high
     - All loop clock gates are enabled while the core reset is active, and
       rst_n must stay low for at least 16 clk cycles. One empty slot follows
       every core reset.
     - Testbench: core reset during a long output stall and during input
       starvation, then a full read against the model
     - bench reset_core, stall: pass
   * - R7
     - The reset edges let transfers through. On assertion a ready flop
       with a synchronous reset stayed 1 for one more edge, so the source
       counted a dropped frame. On release a synchronizer on hresetn lost an
       AHB write in the first cycle after reset.
     - high
     - The stream handshake outputs are gated by the reset synchronizer's
       output after their flops. hresetn is a synchronous reset without a
       synchronizer.
     - Testbench: reset asserted mid-beat on each channel, and an AHB write
       and read in the first cycle after each reset
     - bench reset_core, reset_ahb: pass
   * - R8
     - A core reset alone mispaired all later reads. With template read n
       complete and complement read n partly sent, the channels restarted out
       of step.
     - high
     - A core reset ends all reads in flight, and the emission sources and
       the base sink are reset with it, a rule of the integration notes.
     - Testbench: core reset mid-traffic with the stream drivers and monitor
       reset with it, then reads against the model
     - bench reset_core: pass
   * - R9
     - The tile could not hold all-pairs comparison in 24,000 cells. Twenty-
       one comparators a lane took about 12,800 cells a tile on their own.
     - medium
     - The seven-way maximum is a fixed tree of six comparators over S2 to
       S4, which is also the stated order of modular comparison. The first
       synthesis gave 31,384 cells (9,516 flops) a tile at 16 lanes and
       24,518 cells (7,693 flops, 3,915 um2) at 12, about 407,000 and
       324,000 cells with the top. LANES is 12.
     - First synthesis cell count per level, recorded in the run records
       with the LANES choice
     - synth-lanes, top-a: 12 x 25,404 + 22,071 = 326,919 cells

========================================================================
2  Second review
========================================================================

A second review of the revised plan reported four cases. Their status is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 11 28 14 10

   * - Case
     - Failing case
     - Severity
     - Status
     - Fix or reason
     - Covered by
     - Run
   * - 1
     - Independent window traces duplicate or lose bases at every 64-diagonal
       boundary. With Nt = Nc = 40 the output has two copies of a base where
       the best path has one.
     - high
     - fixed in part
     - Traceback emits 32-diagonal segments, each traced from the band best
       28 diagonals later, over a store of 128 diagonals with two trace
       units (specification, section 9). The case now equals whole-read
       traceback. Random scores need not merge within any depth, and
       7,624 of 14,561 random reads of 65 diagonals or more still differ
       (8,684 before). Sequence-derived reads differ in 2 of 2,000, which
       stay listed as open.
     - The reference model's seam, inband and sequence checks, and the
       bench's seam and sequence runs against the model
     - model seam: pass; model sequence: 2 of 2,000 differ (open);
       bench review,seam and sequence: pass
   * - 2
     - The top's IR-drop budget omitted the current of the twelve tiles,
       which hold about 288,000 of the 320,000 cells. Only the SRAMs' 74 mW
       was given.
     - medium
     - fixed
     - Sign-off takes each tile's power from the tile's own run, as the
       power of a hardened block, into the top's IR drop. The top's M8
       pairs are centred on each tile's middle, the tile's M5 pins are
       0.216 um wide, and M9 has a strap of each net every 5.4 um.
     - IR drop in the top's sign-off run
     - top-c: each tile counted with its own 22.9 mW; 1.39% (VDD) and
       1.53% (VSS) against 2.0%, pass (top-b: 3.50% and 3.79%, failed)
   * - 3
     - The first two bases of every read were never output, because the
       origin's code ended traceback without a base.
     - high
     - fixed
     - The origin emits b2 and then b1, a shift emits its new base b2, and
       the reversal buffer holds 33 entries.
     - Model and testbench: short reads and reads of one window, first
       bases and base count against the model
     - bench origin, short: pass
   * - 4
     - Software could change the master table while a commit was waiting or
       copying, so the tiles could load a mixed table.
     - medium
     - fixed
     - TABLE writes get ERROR and change nothing while a commit is
       outstanding, until STATUS.BUSY reads 0. A CTRL write that covers
       byte 0 in that time takes one wait state and gets ERROR when it sets
       bit 0.
     - Testbench: TABLE writes and a second commit while BUSY, checking the
       response and the table
     - bench commit, reset_ahb: pass

========================================================================
3  Review of the segment traceback
========================================================================

The traceback that replaced independent windows was reviewed against the
requirements and the specification alone. The reviewer worked the span of
back-to-back reads, read ends at every offset of a segment, a full output
during a trace, both units needing one bank, short reads, the reversal
buffer depth and the output order with a slot-level simulation of the
specification's rules. The findings and their fixes are given in the
following table, the most severe first.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - T1
     - A read with D = 188 and the output held from its start. Segments 2
       and 3 wait to emit, segment 4 is captured in slot D + 3 into the
       request register, and the final band best is captured one slot
       later into the same full register, so a segment or the final trace
       and its score beat are lost. It happens for every D of 60 or more
       with D mod 32 = 28.
     - high
     - A capture slot is held unless the register is sure to be empty at
       the capture: the waiting request cannot pass to its unit, or the
       slot before also captures for a unit that is still tracing
       (section 9.3).
     - Bench seam run: read ends at every offset of a segment and outputs
       held during traces, against the model. Reads of D = 188 to 191
       behind a held output, run on a copy of the bench, passed before the
       fix as well, so no run shows that the fault was in the design.
     - seam: pass
   * - T2
     - The drain slots were said to advance without any traceback hold,
       but the final capture is always in a drain slot, so the fault of T1
       also occurs for D mod 32 = 29 to 31.
     - medium
     - A drain slot that captures obeys the capture hold (section 6.3).
     - As T1
     - seam: pass
   * - T3
     - The drain slots were said to make no decision writes, but the words
       of diagonals D - 1 and D fall in the first two of them. Without them
       the final trace would read stale words.
     - medium
     - The specification states that exactly the words of diagonals 0 to D
       are written, whatever the slot, and that preload and drain slots
       write none of their own (sections 6.3 and 8.2). The design already
       wrote them so.
     - Every bench read's final trace against the model
     - all twelve runs: pass
   * - T4
     - Section 9 addressed the store and the shift history with the read's
       own diagonal d, where both are indexed by the number n counted
       across reads. A read that follows one with D = 99 would read the
       wrong words.
     - medium
     - The read's diagonal 0 has the number N0, and steps read
       2 * ((N0 + d) mod 128) + s[3] and the shifts of N0 + d - 1 and
       N0 + d - 2 (sections 8.2, 9.1 and 9.2). The design already counted
       n so.
     - Back-to-back reads in every bench run against the model
     - all twelve runs: pass
   * - T5
     - With the output ready, a read with D mod 32 = 29 had one drain slot
       held, because the capture hold read the request register's full
       bit in the cycle in which the waiting request passed to its unit.
     - low
     - Removed by the capture hold of T1, which counts a request that
       passes in the cycle of the decision as gone.
     - Throughput run, 4.00 cycles a diagonal on sequence-derived reads
       and on reads of single-strand stays
     - workload: pass
   * - T6
     - Section 9.4 counted 17 bases for a unit's previous trace, which can
       be a final trace of 31 bases and a score beat, left out that a final
       trace emits from its first step, and said that the store rule holds
       run slots between reads, which it never does with the output ready.
     - low
     - The three statements are corrected (section 9.4).
     - None needed
     - none

========================================================================
4  Review of the 170-diagonal store
========================================================================

The store of three words a diagonal, the 41-diagonal segments and the
40-diagonal convergence region were reviewed against the requirements, the
specification and the interface specification alone, without the RTL or the
testbench. The reviewer worked read ends in every position of a segment for
reads of one to five segments, back-to-back reads of D = 0 to 204 with no
idle slot between them, a held output, core and AHB resets in mid-trace,
every unit needing one bank across the wrap of the store index, the word
layout by enumeration, and the derivation of section 9.4, with a
cycle-level script of the specification's rules that was seen to fail on
broken rules. No finding showed a base lost or a register overflowing. The
findings and their fixes are given in the following table, the most severe
first.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R2
     - When a unit stops having a trace in progress was stated two ways:
       a waiting request passing in phase 0 after a last step decided in
       phase 3 (section 9.3) or in phase 1 (the table of section 9.4). At
       D = 164 the second reading holds drain slot 168 and the first
       none, so a bench and a design built from different readings differ
       by a slot.
     - medium
     - Section 9.3 defines the trace in progress up to the cycle of its
       last step and the unit idle from the second cycle after it, which
       is what the design does, and the table of section 9.4 says that
       unit 0's first read falls in the same slot either way.
     - Not covered by a bench run; the reviewer's cycle-level script of
       both readings
     - script only
   * - R5
     - Section 9.5 required every read to agree while section 9.4 said
       that the check fails at L = 40, so a verifier could not tell
       whether the check is a pass criterion.
     - medium
     - Section 9.5 keeps the requirement on seeds 1 to 5 and states the
       one differing read as a listed miss, which signoff/pending
       carries.
     - check-model-sequence
     - fails, 1 of 10,000 (listed)
   * - R1
     - For D = 163 (and 204, 245, 286) the trace of segment 0 takes all
       81 steps and ends in the slot that captures segment 2, so the
       decision holds the final capture (a drain slot) for one slot,
       where section 9.4 said that no slot is held.
     - low
     - Section 9.4 states this hold of the final capture for D = e(J - 1)
       + 1 or + 2 and defines L by run slots, none of which is held.
     - Not covered by a bench run; the reviewer's script
     - script only
   * - R3
     - The final trace of a short read that follows a long one (D = 81,
       then D = 0) waits 67 slots for its unit, not 40 as section 9.4
       said for every final trace.
     - low
     - Section 9.4 gives 40 slots for reads with two or more segment
       traces and 67 for a short read after a long one. No run slot is
       held.
     - Back-to-back reads of the lengths run (D = 75 to 130) against the
       model, which does not measure the wait
     - lengths: pass
   * - R4
     - A final trace after segment traces yields up to 41 shifts (D =
       121), a case that the base count of section 9.2 did not name.
     - low
     - Section 9.2 names both cases under the bound of 42.
     - The model's check of every trace against the 42-entry buffer, in
       every model and bench run
     - all runs: pass
   * - R6
     - The third-unit count allowed L = 44 at S = 30 with one slot to
       spare in each condition, not none, and assumed one read a slot per
       unit.
     - low
     - Section 9.4 states the assumption and both spares.
     - None needed
     - none
   * - R7
     - The interface's shared resources left out the trace request
       register and the traceback banks, whose contention the
       specification resolves.
     - low
     - Two rows are added to the interface specification, section 8.
     - lengths run (back-to-back reads) and bank run (every trace on one
       bank)
     - lengths, bank: pass
   * - R8
     - A core reset in mid-trace did not say what traceback restarts
       from, and an AHB reset did not say that the base stream goes on.
     - low
     - Section 10.3 states that the units, request register and buffers
       are emptied, the counts restart at 0 and the macros and shift
       history are not cleared, and that an AHB reset leaves traceback
       alone.
     - reset_core and reset_ahb,commit runs against the model; neither
       places a reset in a trace with the output held
     - both: pass
   * - R9
     - With the output held the capture hold also stops the array, which
       section 9.3 left to the store hold.
     - low
     - Section 9.3 names both holds.
     - stall and review,seam runs (full-output holds) against the model
     - both: pass
   * - R10
     - Section 6.3 said that the words of D - 1 and D are written in the
       first two drain slots, but word 0 of D - 1 falls in run slot D.
     - low
     - Section 6.3 names the words of D - 1 and D that the drain slots
       write (word 2 of D - 1 and the three words of D, with the words
       written from the capture registers).
     - Every bench read's final trace against the model
     - all twelve runs: pass
   * - R11
     - One step in every slot holds only from a unit's first read on, and
       which of two free cycles a unit takes was open.
     - low
     - Section 9.3 says so, and a unit takes the first free cycle of its
       two.
     - bank run, under the local probes of the bench build
     - bank: pass

========================================================================
5  Review of the three trace units
========================================================================

The change to three trace units, 30-diagonal segments, a 44-diagonal
convergence region, one store read a cycle to the oldest trace and two-cycle
steps was reviewed against the requirements, the specification and the
interface specification alone, without the RTL or the testbench, and no
bench run was made. Read ends in every position of a segment for reads of
one to four segments and the final trace, back-to-back reads of D = 0 to 80
with no idle slot, a held output that is later freed, core and AHB resets in
mid-trace, every unit needing one bank, and captures in consecutive slots
were worked with a cycle-level script of the rules of sections 8.2 and 9.3
(kept outside the repository). The script was seen to fail when the store
hold was moved one slot late. The schedule search was run as it stands
(check-schedule), at S = 29, at L = 45 and at S = 31, and every figure of
section 9.4 was reproduced: the last read 352 cycles after the unit starts,
the unit free after 356 of 360 cycles, a store span of 168 of 169 slots, 868
read sequences with 45 holding drain-slot captures for 270 slots, the
failures at L = 45 and S = 29, and 169 of 169 slots at S = 31. With all three
units on one bank the youngest trace reads once in two slots, and this gives
T = 2L = 88, as the table of section 9.4 states. With the output ready, the
script found no run slot held and no request lost. The AHB reset leaves
traceback alone (section 10.3), and no failing case of it was found. The findings are given in the
following table, the most severe first.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - U1
     - A request is lost when two captures fall in consecutive slots and
       the unit of the first can no longer take it only because of its
       bases. The second condition of the capture hold asks only whether
       that unit is still tracing. Case 1 is the first read after a core
       reset, D = 164, with the output held from its start, where the bases
       of the trace just ended keep a unit from its next request. Unit 0
       has ended segment 0, but its bases still wait, so segment 3,
       captured in drain slot 167, stays in the request register. Slot
       168 is not held, and the final capture (unit 1) finds the register
       full. D = 194 fails in
       the same way (segment 4, unit 1) in the slot after a 20,000-cycle
       hold ends. Case 2 is for the other reading, in which only the bases
       of an earlier trace block a unit. It is D = 254 with the output
       held and a table whose best path has no joint step (joint entries -128, single-strand
       stays 0, emissions 0). Unit 0 ends segment 3 without a base while
       the two origin bases of segment 0 wait, so segment 6 (slot 257)
       stays in the register, and the final capture in slot 258 is lost.
     - high
     - The second condition of the capture hold reads: the slot before it
       also captures, and the unit that request goes to cannot take a
       request in the cycle of the decision, because it is still tracing or
       its bases block it (section 9.3). Only final captures, in drain
       slots, can be held by it.
     - Bench run held: after a core reset, reads of D = 164, 194, 224 and
       254 with the output held for 20,000 cycles (these do not reach the
       case, since a unit takes a request while the bases of its last
       trace wait), a built read of D = 314 that does (2 slot decisions
       held by the busy unit alone), and 24 reads of D = e(J-1) + 1 with
       random output stalls, every read against the model
     - script: fails on the rule as written, passes with the fix (1,600
       held-output runs)
   * - U2
     - Which bases keep a unit from its next request is stated
       ambiguously ("unless its previous bases are still waiting"), and so
       is which step waits ("a step that emits"). The search takes the
       bases of the trace before the one just ended. If the bases of the
       trace just ended count as well, a copy of the search changed only in
       this respect holds drain-slot captures in 201 of the 868 sequences,
       for 1,086 slots, against the 45 sequences and 270 slots of section
       9.4. The two readings also fail U1 at different lengths.
     - medium
     - Section 9.3 states that a unit takes a new request from the cycle
       after its last step is decided once no bases of an earlier trace
       are left in its reversal buffer. It also states that a step that
       yields a base waits until those bases are sent.
     - check-schedule for the output-ready figures; the new test of U1 for
       held outputs
     - check-schedule: pass (first reading only)
   * - U3
     - The interface specification still gives the two-unit design.
       Section 4 says that segments of 41 diagonals are traced from the
       band best 40 diagonals later. The traceback bank row of section 8
       says that the unit reads in its other cycle and keeps one step a
       slot, which fails for the youngest trace, which can go a slot
       without a read.
     - medium
     - Section 4 gives 30 and 44 diagonals. The bank row says that the read
       goes to the oldest trace whose bank is free and that has not read
       in the slot, and that the others read in a later cycle.
     - None needed
     - none
   * - U4
     - The step timing of section 9.3 contradicts itself. If a read is made
       in the second cycle of a step, a unit reads in consecutive cycles,
       not in every other one. The search decides a step two cycles after
       its read and counts from the first cycle after the request passes,
       so its last read falls 353 cycles after a request passes, not the
       352 of the first row of the section 9.4 table.
     - low
     - Section 9.3 gives the cycles. The read is in cycle c, the cycle
       that is checked against the write table. The code is registered at
       the end of c + 1, and the step is decided and the next read made in
       c + 2. The table row counts from the first cycle after the request
       passes.
     - check-schedule, which counts this timing
     - check-schedule: pass
   * - U5
     - Section 10.3 says that every shift history entry that a trace reads
       after a core reset is written after it. To form the next cell for
       every code, a step at diagonal 0 or 1 of the first read after the
       reset needs the shifts of numbers -1 and -2 (entries 169 and 168),
       which are not written. No code can select them, so no base is
       wrong, but after power-up they are unknown in a four-state
       simulation.
     - low
     - Proposed: take the shifts before diagonal 0 as 0. Applied instead:
       section 9.2 states that those entries reach only the next cell of a
       step that stops and never an output, and the RTL is unchanged.
     - None. A new test is needed: a four-state simulation from power-up
       with a core reset in mid-trace and then reads of D = 1 to 3,
       checking that no store read address is unknown
     - none
   * - U6
     - Section 9.5 places the seam at diagonal 41j + 41, where it now lies
       at 30j + 30. Section 9.4 says that check-schedule is described in
       section 9.5, which does not describe it.
     - low
     - Both sentences are corrected.
     - None needed
     - none
   * - U7
     - The requirements give traceback over a 64-diagonal window. Every
       trace now covers S + L = 74 diagonals, and no section states the
       departure or its reason.
     - low
     - Section 9.1 states the departure, with the seams of the second
       review (case 1) as its reason.
     - None needed
     - none
