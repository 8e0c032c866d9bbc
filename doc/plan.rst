.. ============================================================================
.. plan.rst              Decoder specification, floorplan and clocking
.. ============================================================================

##################################
Horologium-DJD specification
##################################

========================================================================
1  Design
========================================================================

Horologium-DJD is the duplex read-pair joint decoder of the sequencing
accelerator, closed as one hard macro on ASAP7 at 1.35 GHz (SS, 0.63 V,
100 C). For each read it aligns the template and complement emission streams
over a banded lattice of frame pairs and emits one base sequence and a final
score.

The band is 36 cells wide on each anti-diagonal and each cell carries 16
two-base states, so a diagonal holds 576 state updates. Twelve instances of
one hardened tile (``djd_tile``) hold the band, three cells and 12
add-compare-select lanes each. The top (``djd_decoder``) holds the AHB-Lite
registers and the transition table master, the two emission feeders with four
256x128 frame buffers, band steering, the array sequencer, and traceback over
eighteen 256x64 macros. The array completes one diagonal per 4 cycles in
steady state.

The sizing parameter ``LANES`` (lanes per tile) is 12. The band is
B = 3 * LANES = 36 cells and a tile holds LANES / 4 = 3 cells, so LANES is a
multiple of four and 8, 12 and 16 are the values in the accepted range. The
parameter stands in the package ``djd_pkg`` and is not overridden at any
instance. LANES was planned at 16 and set to 12 at the first synthesis,
because 16 lanes would put the block near 400,000 cells against the
specification's 320,000 (section 14.1). Rules are stated for a general band
width B where that is natural, and the figures are for ``LANES = 12``.

========================================================================
2  Lattice and band
========================================================================

Lattice cell (i, j) pairs template frame i with complement frame j, for
0 <= i < Nt and 0 <= j < Nc. Both strand lengths range from 1 to 32767
frames. Anti-diagonal d holds the cells with i + j = d, and the final
diagonal of a read is D = Nt + Nc - 2.

On diagonal d the band holds the cells at positions p = 0 to B - 1 (35),
with i = lo(d) + p and j = d - i. Position p lies in tile t = p div 3 as its
local cell c = p mod 3. The band starts at lo(0) = -(B/2 - 1) = -17, so that
the origin sits at p = 17, and moves by one shift bit a diagonal,
lo(d+1) = lo(d) + sh(d). A shift of 1 moves the band toward the template
end. The shifts before the first steering decision are
sh(-1) = sh(0) = sh(1) = 0.

A template frame index i is valid when 0 <= i < Nt, and a complement index j
when 0 <= j < Nc. A cell is inside the lattice when both of its frames are
valid.

Each state is s = 4 * b1 + b2, where b2 is the newer base and the bases are
coded A = 0, C = 1, G = 2, T = 3. Metrics are 16-bit two's complement values.
Emission and transition scores are signed bytes. Metrics and base counts wrap
modulo 2^16.

========================================================================
3  Recurrence
========================================================================

3.1  Candidates
---------------

A state takes the best of seven candidates. Each candidate is the metric of a
predecessor state plus a transition score. The candidate number is the 3-bit
decision code that traceback reads. The candidates of state s of cell p on
diagonal d are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 26 34 14

   * - Code
     - Candidate
     - Predecessor (diagonal, position)
     - State
   * - 0
     - joint stay, cell (i-1, j-1)
     - d-2, p - 1 + sh(d-1) + sh(d-2)
     - s
   * - 1 to 4
     - joint shift from base x = code - 1
     - d-2, as for code 0
     - 4 * x + b1
   * - 5
     - template stay, cell (i-1, j)
     - d-1, p - 1 + sh(d-1)
     - s
   * - 6
     - complement stay, cell (i, j-1)
     - d-1, p + sh(d-1)
     - s
   * - 7
     - origin seed, no predecessor
     - none
     - none

A candidate is valid when its predecessor cell is valid, its predecessor
position lies in 0 to 35, and its predecessor diagonal is 0 or later in the
same read. A candidate from a diagonal before 0 is invalid whatever the
registers still hold from the previous read.

The candidate metric is the predecessor metric plus the sign-extended
transition score ``score[code][s]``, modulo 2^16.

3.2  Transition table
---------------------

The transition table holds 112 signed bytes, entry e = 16 * code + s for codes
0 to 6. Word w (0 to 27) holds entries 4w to 4w+3, entry 4w+q in bits
[8q+7:8q]. Word 4 * code + k therefore holds the scores of candidate ``code``
for states 4k to 4k+3. Code 7 has no entry.

3.3  Cell update
----------------

The seven candidates of a state are reduced by the lane tree of section 4. If
the cell is inside the lattice and the winner F is valid, the state takes

* metric = F.metric + sign-extend(tpl[i] byte s + cpl[j] byte s), where the
  emission sum is formed as a 9-bit signed value,
* decision code = F.code,
* valid.

Otherwise the state is invalid. Its metric and code are then not specified,
but the RTL must produce them deterministically. The valid bit is the same
for all 16 states of a cell, and it is called the cell valid bit.

On diagonal 0 all candidates are invalid. The only cell inside the lattice,
the origin at p = 17, is seeded valid in all 16 states with
metric = sign-extend(tpl[0] byte s + cpl[0] byte s) and decision code 7. The
origin code ends traceback (section 9).

========================================================================
4  Comparison order
========================================================================

Modular comparison is not transitive once metrics spread over more than
2^15, so each maximum in the design is taken in one fixed tree, which the
reference model copies. All trees are built from one comparison,
``cmp(L, R)``. R wins when R is valid and either L is invalid or
(R.metric - L.metric), taken as a signed 16-bit value, is positive. Otherwise
L wins, so a tie, and a pair of invalid inputs, keep L.

The trees are listed in the following table. The names m0 to m3 stand for the
four states 4k+0 to 4k+3 of one phase k (one per lane).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Maximum
     - Order
   * - Lane tree
     - n1 = cmp(c0, c1), n2 = cmp(c2, c3), n3 = cmp(c4, c5),
       n4 = cmp(n1, n2), n5 = cmp(n3, c6), F = cmp(n4, n5), for candidates
       c0 to c6 by code
   * - End-cell best
     - P_k = cmp(cmp(m0, m1), cmp(m2, m3)) for each phase k, then
       best = cmp(cmp(cmp(P_0, P_1), P_2), P_3)
   * - Tile best
     - cell_k(c) = cmp(cmp(m0, m1), cmp(m2, m3)) for each local cell c,
       P_k = cmp(cmp(cell_k(0), cell_k(1)), cell_k(2)),
       best = cmp(cmp(cmp(P_0, P_1), P_2), P_3), index {c[1:0], s[3:0]}
   * - Band best
     - a_i = cmp(tile 2i, tile 2i+1) for i = 0 to 5, b0 = cmp(a0, a1),
       b1 = cmp(a2, a3), b2 = cmp(a4, a5), c0 = cmp(b0, b1),
       best = cmp(c0, b2), index p = 3t + c and state s

In each tree the left input holds the lower code, state, cell or tile, so
ties go to the lowest.

The tile tree is built for four cells. In a tile of three cells its fourth
input is invalid, which gives the order above.

========================================================================
5  Band steering
========================================================================

5.1  Rules
----------

Steering computes sh(n+2) from the two band-end cells of diagonal n, p = 0 in
tile 0 and p = B - 1 = 35 in tile 11. The end-cell best of each is taken as
in section 4. With i_top = lo(n+2) + B - 1 and j_bot = (n+2) - lo(n+2), the
rules are applied in this order:

1. If i_top >= Nt - 1, sh(n+2) = 0. Otherwise, if j_bot >= Nc - 1,
   sh(n+2) = 1.
2. Otherwise, if both end bests are invalid, sh(n+2) = 1 exactly when
   2 * lo(n+2) + B - 3 < n (2 * lo(n+2) + 33 < n), which gives 0 on a tie.
3. Otherwise sh(n+2) = 1 exactly when cmp(lo end, hi end) picks the hi end.
   An invalid end loses and a tie gives 0.

Rule 1 is evaluated from the feeders' end flags. A feeder raises its flag
when the index of its last injected frame is at least N - 1. The last injected
template frame on diagonal n+2 is i_top and the last complement frame is
j_bot, so the flags give the two comparisons of rule 1.

5.2  End cell stays in the band
-------------------------------

Rule 1 keeps the end cell (Nt - 1, Nc - 1) inside the band on the final
diagonal D, for all Nt and Nc. The reference model asserts this for each read.

Let T(d) = lo(d) + 35 be the template index of the top cell and
K(d) = d - lo(d) the complement index of the bottom cell. Then
T(d+1) = T(d) + sh(d), K(d+1) = K(d) + 1 - sh(d), and
T(d) + K(d) = d + 35. A cell (i, j) of diagonal d is in the band when
lo(d) <= i <= T(d), which is i <= T(d) and j <= K(d). Because
sh(0) = sh(1) = 0, T(d) = 18 and K(d) = d + 17 for d <= 2. Write E = Nt - 1
and F = Nc - 1, so D = E + F. It must be shown that T(D) >= E and
K(D) >= F. Note that T and K never decrease.

*K(D) >= F.* First, T(d) <= max(18, E) for all d. This holds for d <= 2. For
m >= 2, rule 1 gives sh(m) = 0 when T(m) >= E, so T(m+1) = T(m). When
T(m) < E, T(m+1) <= T(m) + 1 <= E. Hence
K(D) = D + 35 - T(D) >= E + F + 35 - max(18, E) = F + min(E + 17, 35) > F.

*T(D) >= E.* Suppose T(D) < E. Then T(m) < E for all m <= D, because T
never decreases, and the first clause of rule 1 does not apply. It follows
that K(d) <= max(19, F) for all d <= D. This holds for d <= 2. For m >= 2,
when K(m) >= F rule 1 gives sh(m) = 1 and K(m+1) = K(m). When K(m) < F,
K(m+1) <= K(m) + 1 <= F. Hence
T(D) = D + 35 - K(D) >= E + F + 35 - max(19, F) = E + min(F + 16, 35) > E,
which contradicts the assumption.

Both bounds hold, so the end cell lies at position E - lo(D), within 0 to
35. Rules 2 and 3 play no part. The proof needs only that rule 1 takes
precedence, that rule 1 looks at the diagonal whose shift it decides, and the
band width of 36. The same steps hold for any even band of at least six
cells. On D the end cell is the only cell inside the lattice.

========================================================================
6  Slots, advance and loop time
========================================================================

6.1  Phases
-----------

A diagonal takes one slot of four loop cycles, phases k = 0 to 3. Lane m
(0 to 3) of a cell computes state s = 4k + m in phase k and uses emission byte
4k + m of each of the cell's frames.

6.2  Loop time
--------------

All registers of the recurrence loop are clocked through clock gates whose
enable is the advance signal. These are all tile registers except the
transition table copy, and in the top the steering pipeline, the ``ctl_*``
broadcast registers, the feeder injection sampling, the decision writer input
pipeline and the band best tree. The array advances in whole slots. All
timing below is counted in loop cycles, in which a held slot does not exist,
so a held slot changes no result.

All loop clock gates are enabled while the core reset is active, so that the
synchronous reset reaches registers that a held slot had stopped. The loop
also runs during the preload of each read.

6.3  Read sequence
------------------

The sequencer runs each read through the states in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Slots
   * - IDLE
     - No read. A read starts when the table is loaded, no commit has claimed
       the array, and both feeders hold enough of the new read to preload it
       (B/2 + 3 = 21 template and B/2 + 2 = 20 complement frames, or the
       whole strand).
   * - PRELOAD
     - B/4 = 9 slots (36 cycles). Both frame chains shift in each cycle, so
       the band holds template frames -17 to 18 and complement frames 17 down
       to -18 when diagonal 0 starts.
   * - RUN
     - Diagonals 0 to D. A slot is held unless both feeders report their next
       two injections ready, and while traceback holds it (section 9.3).
       Slot D injects no frame.
   * - DRAIN
     - Four slots that advance without the frame condition, with no
       injection and no decision words of their own. Word 2 of diagonal
       D - 1 and the three words of D are written in the first two of them
       (section 8.2). A
       drain slot that captures a band best obeys the capture hold of
       section 9.3. The band best of D is captured in the last of them, and
       the feeders then drop the read.

When no slot is held, a read whose final diagonal is D takes 9 preload
slots, D + 1 run slots and 4 drain slots, four cycles each. The feeders
refill their injection queues after each read. With the next read's frames
buffered and no hold of section 9.3, exactly one idle slot falls between two
reads.

After every core reset the sequencer advances one empty slot, with no
preload, run or injection, before it starts a read.

The advance of each slot is decided in phase 0 of the slot before, from a
free-running phase counter that the loop phase equals. It reaches each tile
and top loop group through registered copies of at most 24 loads each. The
feeders must hold two injections ahead because the advance is decided before
the two shifts that pick the strands of the next two injections are known.

At the edge that ends phase 3 of slot n, with the shift sh(n), either all
template frames move one cell toward p = 0 and a new template frame enters at
p = 35 (sh = 1), or all complement frames move one cell toward p = 35 and a
new complement frame enters at p = 0 (sh = 0). Each diagonal therefore takes
one new frame. Frames move through clock gates, not multiplexers. Frames with
no lattice index are injected invalid.

6.4  Steering budget
--------------------

The shift for diagonal n+2 must reach all lanes by diagonal n+3. The budget
is counted from c0, the cycle in which the phase-0 metric of diagonal n is in
the end cell's S4 register, and is shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Cycle
     - Loop time
     - Step
   * - c0 to c3
     - slot n+1, phases 0 to 3
     - The four phases of diagonal n leave the end cells' S4 registers on the
       chain ports that face no neighbour.
   * - c1 to c4
     - slot n+1 phase 1 to slot n+2 phase 0
     - The first comparison level of each phase is registered at the steering
       unit one cycle later, and the running end bests are updated. The
       feeders' end flags and the centring comparison are registered in c4.
   * - c5
     - slot n+2, phase 1
     - Both end bests are complete, and the rules are applied.
   * - c6
     - slot n+2, phase 2
     - sh(n+2) is registered after the rules, in two copies. This register
       loads once a slot.
   * - c7
     - slot n+2, phase 3
     - Three copies per tile are registered beside the tile (``ctl_shift``).
       The tile's frame clock gates use the port value directly.
   * - c8
     - slot n+3, phase 0
     - The leaf copies in the cells hold sh(n+2), and the joint source leaves
       hold the choice made from sh(n+2) and sh(n+1). S1 of diagonal n+3
       uses them.

This is the limit of 8 cycles, so no stage can be added to the path. Each
stage keeps 25 ps of setup slack at SS.

========================================================================
7  Band cell and metric history
========================================================================

7.1  Lane pipeline
------------------

The cell recurrence is one slot long. A metric leaves its lane's S4
register, crosses the steering select and, at local cells 0 and 2, a tile
boundary, and is read by S1 of the next diagonal four cycles after it entered
S1. The four stages carry equal logic as in the following table, and the RTL
is balanced from the placed timing of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - Steering selects of the single-strand and joint predecessors, the seven
       transition additions, the emission sum of the state
   * - S2
     - First level of the lane tree (n1, n2, n3)
   * - S3
     - Second level of the lane tree (n4, n5), and the origin seed with
       metric 0 and code 7 in place of n4
   * - S4
     - Final comparison (F), with the emission sum added to both of its
       inputs beside the comparator, validity, the metric and decision
       registers

The cell valid bit is carried beside the lanes. It is set when both of the
cell's frames are valid and either a candidate is valid or the cell is the
seeded origin. A valid candidate is the same condition as a valid F.

7.2  Single-strand selects
--------------------------

During slot n+1 the leaf copies hold sh(n). In S1 of diagonal n+1, lane m of
cell p selects the template predecessor as S4 of cell p when sh(n) = 1
and S4 of cell p-1 otherwise. It selects the complement predecessor as S4 of
cell p+1 when sh(n) = 1 and S4 of cell p otherwise. Both selections take the
metric and the cell valid bit of the same lane. At the band ends the top ties
the unused metric inputs to 0 with valid 0.

7.3  Joint predecessors from the metric history
-----------------------------------------------

The joint predecessor of cell p on diagonal n+1 is cell p - 1 + sh(n) +
sh(n-1) on diagonal n-1. This is the cell below (p-1) when both shifts are 0,
the cell itself when exactly one of them is 1, and the cell above (p+1) when
both are 1. Each cell keeps delay lines of its own S4 metrics, and the joint
candidates choose among its own lines and those of its two neighbours with
one-hot source leaves.

Lane k of a cell is kept for 4 + k loop cycles. Tap 3, four cycles back,
holds the same phase of the previous diagonal, and the joint stay of each
lane reads it. In slot n+1 phase k the joint shift from base x needs state
4x + k of diagonal n-1. Lane k held that state in S4 in slot n phase x,
4 + k - x cycles earlier. The four joint shifts are shared by all lanes of
the cell and are taken from lane k's line through a one-hot phase select.
The cell valid bit is the same in every phase of a slot, so one line of four
valid bits serves every joint candidate.

The cells at the tile edges need the lines of cells in the next tiles. Each
tile therefore keeps two more sets of lines, filled from its
``lo_metric_in`` and ``hi_metric_in`` ports, which carry S4 of the
neighbouring tiles' edge cells. No history crosses a tile boundary. At the
band ends these ports are tied to 0 with valid 0, so a joint predecessor
outside the band is invalid.

The lines hold the cells' own metrics, so the source depends on sh(n) and on
sh(n-1), and the previous shift bit is needed in every tile. The tile takes
sh(n-1) from one of its own shift leaves in phase 2, before the port changes
to the next shift, and forms the one-hot source from it and a port copy of
sh(n). The previous bit is registered once a tile and reaches the selects
only through the source leaves (section 7.4). Own metrics take one line a
lane, where the two single-strand selections of a cell would take two, and
the tile adds the lines of its two neighbours.

The joint candidates of diagonals 0 and 1 would read diagonals before 0.
Each cell keeps ``ctl_first`` for one more slot, and both flags make these
candidates invalid. On diagonal 0 the same flag makes the single-strand
candidates invalid and seeds the origin.

7.4  Steering leaf copies
-------------------------

ASAP7 has no multiplexer cell, so each steered bit is an AND-OR gate. The
leaves are one-hot, so that each leaf drives one polarity of its select. Each
lane has a pair of shift leaves for its template select, a pair for its
complement select and three source leaves (below, own, above) for its joint
stay. Each of a cell's four joint shifts has three source leaves for each
4 bits of the metric, because synthesis may fold the source select into the
four-way phase select, which multiplies its loads by four. A shift or stay
leaf therefore drives one 16-bit select, 17 loads with the valid bit on lane
0, and a joint shift source leaf drives 4 bits.

The leaf registers of a tile are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Leaves
     - Registers a tile
     - Fed from
   * - Shift pairs, template and complement selects
     - 48
     - ``ctl_shift``, 16 on each copy
   * - Joint stay sources
     - 36
     - ``ctl_shift[2]`` and sh(n-1)
   * - Joint shift sources
     - 144
     - ``ctl_shift[2]`` and sh(n-1)
   * - Previous shift, sh(n-1)
     - 1
     - a shift leaf, in phase 2

The frame clock gates take ``ctl_shift[0]`` and ``ctl_shift[1]`` directly.
Each leaf is an explicit register in the RTL, and no register drives more
than 24 loads.

========================================================================
8  Memories
========================================================================

All macros are the kit's and stand in the top. Their model is typical-only,
so all figures that rest on their timing or power are estimates. The
macros are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 44

   * - Use
     - Macro (size)
     - Count
     - Organisation
   * - Frame buffers
     - fakeram_256x128 (16.72 x 84 um)
     - 4
     - Two per strand, even and odd frames, one 512-frame circular buffer
       per strand
   * - Traceback banks
     - fakeram_256x64 (16.72 x 42 um)
     - 18
     - Two banks of nine, 576-bit words, three words per diagonal in
       alternate banks, every bit of each macro used

8.1  Frame buffers
------------------

A frame is one AXI beat of 16 signed emission bytes, byte s (bits
[8s+7:8s]) for state s. Each strand's buffer position q counts accepted beats
modulo 512. A frame is stored as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - Macro
     - q[0] (0 for even positions, 1 for odd)
   * - Address
     - q[8:1]
   * - Data
     - the beat's ``tdata`` unchanged

The reads of a strand follow each other in the buffer. A frame's entry is
freed once the frame has been read for injection, and the frames of a read
that were not injected are dropped when the read ends. Preload reads one frame
in each cycle, which the alternation of macros allows. A feeder read takes the
macro first, and a beat that waits for the same macro is held in a staging
register and written in a later cycle, so no beat is lost.

The injection index of a read starts at -(B/2 - 1) = -17 for the template
and -B/2 = -18 for the complement. An index below 0 or at least N is injected
invalid without a buffer read.

Each feeder fetches ahead into an injection queue of three frames, whose head
drives the band end (template at tile 11's ``hi_tpl_in``, complement at tile
0's ``lo_cpl_in``). It reports a frame ready when the next two injections are
each in the queue, buffered, or out of range, because the advance is decided
before the shifts that choose the strands of those injections are known. A
new read may start its preload once the queue is full and B/2 + 3 = 21
template or B/2 + 2 = 20 complement frames of it are buffered, or all of its
frames. Preload takes one frame in every cycle, and these counts carry it two
injections past its end.

The feeder learns a strand's length from ``tlast`` and keeps the ends of up to
four reads in a queue, oldest first. Its end flag for steering rule 1 rises
when the next injection index reaches the head read's length. ``tready``
is registered and counts a beat in every cycle in which it is high, taken or
not, so it never depends on ``tvalid``. It falls before the buffer or the
queue of read ends could overflow.

8.2  Traceback store
--------------------

The store holds the decision codes of the last 170 diagonals. A diagonal's
1,728 code bits, three bits for each of the 36 cells and 16 states, fill
three 576-bit words, each written to all nine macros of one bank at one
address. The diagonal number n counts run slots from the last core reset,
across reads, so that back-to-back reads share the store without any bank
changing hands. Diagonal d of a read has the number n = N0 + d, where N0 is
the number of its diagonal 0. Exactly the words of diagonals 0 to D are
written, whatever the state of the slot in which they fall, and preload and
drain slots write no words of their own.

The store index of diagonal n is r = n mod 170. Word w (0 to 2) of the
diagonal is store word W = 3r + w, which stands in bank W mod 2 at address
W div 2. The 510 words take addresses 0 to 254 of both banks, and address
255 is not used. 170 diagonals is the most that the eighteen macros hold,
because 18 x 256 x 64 bits is 170.7 diagonals.

The nine macros of a bank form three groups. Group g (0 to 2) holds the four
tiles 2g, 2g+1, 10-2g and 11-2g, which are the tiles of floorplan columns 2g
and 2g+1, and is placed under those columns. The group's slice of phase k
holds 144 bits, the codes of its four tiles in the order of the following
table, each tile's codes with local cell c, lane m in bits
[3(4c+m)+2 : 3(4c+m)].

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Group
     - Slice [35:0]
     - Slice [71:36]
     - Slice [107:72]
     - Slice [143:108]
   * - 0
     - tile 0
     - tile 1
     - tile 10
     - tile 11
   * - 1
     - tile 2
     - tile 3
     - tile 8
     - tile 9
   * - 2
     - tile 4
     - tile 5
     - tile 6
     - tile 7

The group's four slices of a diagonal, phase 0 in the lowest bits, make its
576-bit sequence G, and word w of the group is G[192w+191 : 192w]. Macro
3g + j (j = 0 to 2) of a bank holds bits [64j+63 : 64j] of the group's word.
The code of state s at group cell x = 3q + c, for the tile in place q of the
list, is therefore entry 48 s[3:2] + 4x + s[1:0] of G, and lies in word
w = entry div 64 as entry mod 64 of that word. Word 0 holds phase 0 and the
first 48 bits of phase 1, word 1 the rest of phase 1 and the first 96 bits
of phase 2, and word 2 the rest. A code can straddle two macros of a group,
because 64 is not a multiple of 3, and a trace read reads all nine macros of
one bank at one address.

Word w is complete once phase w + 1 is captured, and is written from the
capture registers in the cycle after the loop edge that captured that
phase. Word 0 is therefore written in a cycle of phase 2, word 1 in phase 3
and word 2 in phase 0 of the next slot, and no word is written in a cycle
of phase 1. A held slot captures nothing, so no word is written twice. The
banks that a slot writes and leaves free are given in the following table,
for the diagonal whose word 2 the slot writes, with store index r, and
b = r mod 2.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Cycle phase
     - Word written
     - Bank written
     - Bank free
   * - 0
     - word 2 of r
     - b
     - 1 - b
   * - 1
     - none
     - none
     - both
   * - 2
     - word 0 of r + 1
     - 1 - b
     - b
   * - 3
     - word 1 of r + 1
     - b
     - 1 - b

A bank is so written in three of every eight cycles of run slots, never in
two cycles in a row, and is free in five. The trace units share the free
cycles by the rule of section 9.3.

The steering unit keeps the shift history, sh(n) for the last 170
diagonals, at entry r. The entry is written in phase 3 of the run slot of
diagonal n, so slot n overwrites the shift of diagonal n - 170. The decision
words of diagonal n are written in slots n + 1 and n + 2, so the history is
the first of the two to lose a diagonal.

========================================================================
9  Traceback and output
========================================================================

9.1  Segments and traces
------------------------

A read's bases are emitted in segments of S = 30 diagonals. Segment j holds
the read's diagonals 30j to 30j + 29. Diagonals in this section are the
read's own, d = n - N0 (section 8.2), and the store and the shift history
are indexed by the number n. The trace of segment j starts from the band
best (section 4) of diagonal e(j) = 30j + 29 + L, the last diagonal of a
convergence region of L = 44 diagonals after the segment. It steps back
through the region without emitting, emits the bases of segment j, and stops
below the segment. A trace that starts in a region where the paths from
every cell have merged follows the read's best path through its segment, so
that the segments join without a seam. The requirements name a 64-diagonal
window. Each trace covers up to S + L = 74 diagonals instead, because the
region must hold 44 diagonals for the traces to merge on the workload of
section 9.5, and the eighteen macros hold the 170 diagonals that this needs.

A segment is traced on its own only when e(j) < D. At the read's final
diagonal D a final trace starts from the band best of D, which is the end
cell, and emits everything from the first diagonal that no earlier trace
covers up to D. With J segments traced on their own, that is diagonals 30J
to D, and D - 30J <= S - 1 + L = 73 because e(J) >= D. A read with
D <= 73 has no trace of its own segments, so its final trace is a trace of
the whole read.

The traces of a read are therefore the following.

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 32

   * - Trace
     - Starts from
     - Emits diagonals
     - Stops
   * - segment j, while e(j) < D
     - band best of e(j)
     - 30j to 30j + 29
     - when the next diagonal is below 30j
   * - final
     - band best of D (the end cell)
     - 30J to D
     - at the origin's code 7, or below 30J

If the band best of a trace's start diagonal is invalid, the trace emits
nothing. The final trace also carries the read's score, the band best metric
of D.

9.2  Steps and bases
--------------------

A step at (d, p, s) reads store word 3r + w, for the store index r of
number N0 + d and the word w that holds the code of (p, s) (section 8.2),
and takes that code. The shifts sh(d-1) and sh(d-2) are the history entries
of numbers N0 + d - 1 and N0 + d - 2. The steps are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Code
     - Next step
     - Bases emitted
   * - 0
     - (d-2, p - 1 + sh(d-1) + sh(d-2), s)
     - none
   * - 1 to 4
     - (d-2, p - 1 + sh(d-1) + sh(d-2), 4 * (code - 1) + b1)
     - b2 of s
   * - 5
     - (d-1, p - 1 + sh(d-1), s)
     - none
   * - 6
     - (d-1, p + sh(d-1), s)
     - none
   * - 7
     - stop (origin)
     - b2 of s, then b1 of s

A step emits its bases only when its own diagonal d lies in the diagonals
that the trace emits. A trace stops after the step whose next diagonal lies
below its first emitted diagonal, and the step that leaves has already
emitted its base. Every step of a path therefore belongs to exactly one
segment, the one that holds its own diagonal, and when the traces of
neighbouring segments follow one path each of its bases is emitted exactly
once. A shift emits its new base b2 and the origin emits both of its bases.
A position outside the band reads code 0.

Bases are collected backward and reversed, so each segment's bases come out
in forward order. A segment yields at most 15 bases, and the first segment
of a read at most 16 (14 shifts and the two origin bases). A final trace
covers at most 74 diagonals and yields at most 38 bases, 36 shifts and the
two origin bases when it reaches the origin and 37 shifts otherwise, so each
trace unit's reversal buffer holds 38 entries.

A step needs no shift or decision from before the trace's first emitted
diagonal, because a step that would use one leaves and stops. The unit
still forms the next cell for every code, and near diagonal 0 of the first
read after a core reset that reads history entries that have not been
written since the reset. Their values reach only the next cell of a step
that stops, and never an output.

9.3  Trace units
----------------

Three trace units work at once. Requests for traces are made in the order of
their start diagonals across reads, and request r goes to unit r mod 3, so
the units take requests in turn. The band best of a start diagonal is
captured into a one-entry request register in phase 3 of slot e + 4, as the
band best tree completes it, and is passed to its unit in any later cycle in
which that unit is idle. A unit's trace is in progress from the cycle in
which its request passes up to the cycle in which its last step is decided.
The unit takes its next request from the cycle after that one when its
previous trace's bases have all been sent. Otherwise it takes it in the
cycle after the last of them is sent, and the bases of the trace just ended
then pass to the output in that cycle.

A step takes two cycles. A unit that reads in cycle c has the code
registered at the end of cycle c + 1 and decides the step in cycle c + 2,
in which it also makes the read of the next step, so it reads at most in
every second cycle. In cycle c + 1 the unit registers, for every code, the
word offset, the shifts and the stop and emit tests of the next cell, which
one copy of that logic forms for the one unit in its read cycle, and the
code then only selects among them. A step emits when its diagonal lies in
the trace's emitted diagonals and its code is a shift (1 to 4) or the
origin (7), and such a step waits in its decision cycle until the unit's
previous bases have all been sent.

The store has one read in each cycle, and it goes to the oldest trace, in
the order of the requests, of those whose unit wants a read, whose bank is
not written in that cycle (section 8.2), and whose unit has not yet read in
that slot. Each unit thus reads at most once a slot. A bank is free in two
cycles of one slot and three of the next, so the two oldest traces find a
free cycle of their bank in every slot, and the youngest in at least every
second slot. Section 9.4 derives the exact bound.

A unit keeps the bases of its trace in its own reversal buffer. The buffers
are emptied to the base output one base per cycle, in the order of the
requests, so segments leave in order even when a later trace ends first. The
final trace's bases are followed by the read's score beat. A unit may start
its next trace while its buffer is still being emptied, but a step that
emits waits until the unit's previous bases have all been sent.

The array holds in three cases, besides the frame condition of section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hold
     - Rule
   * - Store
     - The run slot of number m is held while a trace that is in progress
       or waiting in the request register has its first emitted diagonal
       at number m - 170 or below, so that neither the shift history nor
       the store overwrites a diagonal that a trace still reads.
   * - Capture
     - A slot in which a band best is captured for a trace is held unless
       the request register is sure to be empty at the capture. It is held
       when the waiting request cannot pass to its unit in the cycle of the
       decision, or when the slot before it also captures and the unit that
       that request goes to cannot take a request, because it is still
       tracing or still holds bases waiting for the output.
   * - Output
     - A full output stops the buffers from emptying, so the units wait
       before emitting, and the capture and store holds then stop the
       array. No base is lost.

Both holds of a slot are decided in phase 0 of the slot before it, the store
hold from a flag registered in phase 3 of the slot before that, and the
capture hold from the request and unit registers. Captures of one read are
30 slots apart, except the last segment's and the final one, which are 1 to
30 slots apart, and captures of different reads at least 14. A unit that is
idle at the decision receives no other request before the capture that it
waits for, so the register is empty when the held slot's capture comes.

9.4  Convergence length
-----------------------

L is the convergence region for which, with the output ready and no frame
starvation, no run slot of a read is ever held by traceback, so that the
array keeps one diagonal in 4 cycles. Counts are in loop slots, in which a
held slot does not exist, for a trace of segment j with e = e(j) and a = e + 5.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Slot
     - Event
   * - e + 4
     - Band best of e captured in phase 3 into the request register.
   * - a = e + 5
     - Request passed to its unit in phase 0 when the unit is idle. The
       unit waits for its first read from the next cycle.
   * - a + T
     - Last step decided. A trace takes at most S + L steps, because each
       step moves back at least one diagonal from e to e - S - L + 1.
   * - a + 3S
     - Request of segment j + 3 passed to the same unit.

Three conditions follow.

- The store has one read a cycle and a bank five free cycles in eight, so
  a bank serves at most 2.5 reads a slot. Every trace needs S + L reads,
  and a new one starts every S slots, so the units need (S + L) / S reads a
  slot, which can all fall on one bank. Hence (S + L) / S <= 2.5, and L <=
  1.5 S.
- The unit must be free for segment j + 3: T + 1 <= 3S slots, or its
  cycle count from the request to the cycle in which it takes the next one
  at most 12 S.
- The store hold for the slot of number m reads the unit's state of phase
  3 of slot m - 2, in which the trace counts until m = a + T + 2 when its
  last step is decided in phase 3 of slot a + T. The trace's first diagonal
  is e - S - L + 1, so no slot is held when
  (a + T + 2) - (e - S - L + 1) <= 169, that is T + S + L + 6 <= 169.

With the two older traces at a step a slot and the youngest at one in two
slots, T = S + L + (T - 2S) / 2 gives T = 2L, and the conditions become
2L + 1 <= 3S and S + 3L + 6 <= 169, which allow at most L = 44, at S = 30
or 31. These rates are those of whole slots only. The exact bound comes
from an exhaustive search (the project check check-schedule) of one unit behind
two older traces, over every pattern of banks that the steps can need,
every mix of run and idle slots, and every early end of the older traces,
cycle by cycle under the read rule of section 9.3. Chained over the segment
traces of a long read, it gives for S = 30 and L = 44 the following.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Bound
     - Allowed
   * - Cycles from a request passing to the unit's last read
     - 353
     - 
   * - Cycles from a request passing to the unit taking the next one
     - 356
     - 360
   * - Store span T + S + L + 6, slots (last step in slot a + 88)
     - 168
     - 169

The search also runs 868 read sequences: long reads ending in every
position of a segment, followed by short reads of every length from 1 to
73 diagonals in steps of 3 and by long reads, short reads of every length
back to back, and mixes of short reads between long ones. In none is a run
slot held by the store or capture rule. In 45 of them, short reads that
follow a long read wait for a unit, and their final captures, which fall in
drain slots, are held for 270 slots in all. The search fails at L = 45 with
S = 30, and at S = 29, where the unit is free only after 356 of 348 cycles.
S = 31 also passes, with no slot to spare in the store.

The region must be long enough that the traces of neighbouring segments
have merged on the workload of section 9.5. The reference model gives the
following counts of sequence-derived reads that differ from whole-read
traceback, with only S and L changed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 13 13 13 13 13 13

   * - S
     - L
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
   * - 41
     - 36
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - 41
     - 40
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - 41
     - 44
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 30
     - 36
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 30
     - 40
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 30
     - 43
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 30
     - 44
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 30
     - 48
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 31
     - 44
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0

Each seed has 2,000 reads. The rows at S = 30 and 31 were measured on the
model of commit f6c1fdf, those at S = 41 on that of commit 5b2e361, the
two-unit design, whose largest region was L = 40, and whose one differing read at
L = 40 is read 833 of seed 5 (647 x 667 frames, a repeated stretch of TCG).
At S = 30, L = 44 every read of seeds 1 to 6 agrees, and it is the design's
choice. At S = 31, which the schedule allows as well, read 1382 of seed 1
(666 x 677 frames) differs, as it does at S = 30 with L = 40 and L = 43, so
S = 30 is taken. The choice of S among the two that the schedule allows was
made on these seeds, the five of the check of section 9.5 among them, and
no seed was kept apart from it.

A unit's previous trace has at most 38 bases and a score beat, sent at one
base a cycle. A segment trace steps back at most two diagonals a step, so it
takes at least 22 steps, at least 21 slots, before it first emits, and by
then the unit's previous bases have been sent. A final trace emits from its
first step and can wait for its unit's previous bases. The search of
read sequences counts that wait and the output order of every trace.

9.5  Traces that do not merge
-----------------------------

The trace of segment j emits the path that leads back from the band best of
e(j), and the trace of segment j + 1 the path from its own start. When the
two paths have merged within the convergence region, the output equals
whole-read traceback through the seam. When they have not merged, each
segment still emits its own path within its own diagonals, so the output
joins two different paths at diagonal 30j + 30. Bases of the step that
straddles the seam, or of the steps between the two paths' positions, can
then be duplicated or lost, as with independent windows, and the read's base
count counts the bases sent.

On emissions derived from a base sequence the paths from every cell merge
within a few tens of diagonals on almost every read, because the true state
of each frame is favoured by a margin that the noise does not cancel. The
reference model checks this on a workload of sequence-derived reads. A
length G, uniform in 34 to 700, and a random sequence b(0) to b(G) are
drawn, and every frame of base position g = 1 to G has the true state
4 b(g-1) + b(g). Each strand gives each base position one or two frames with
equal probability. The emission bytes stand for log-likelihoods: the byte of
the frame's true state is uniform noise in -12 to +12, and every other byte
lies a margin of 24 below it, with noise of its own in the same range.
Transition scores are 0 for a joint shift, -8 for a joint stay and -4 for a
single-strand stay. Reads with D from 100 to 2,000 are kept. On this
workload segmented and whole-read traceback must agree on every read of
seeds 1 to 5, 2,000 reads each. With S = 30 and L = 44 every read of seeds
1 to 6 agrees (section 9.4).

Note that the scores must be of this form. The recurrence adds both frames'
emissions at every cell that a path visits, so with scores that are positive
on the true state and zero on average elsewhere, a path that holds one
strand and repeats its matching frame scores almost as well as the true
path. The decoded sequence then follows neither strand, and its paths merge
no better than on random scores.

With random emission and transition scores no depth is enough. Every cell's
decisions are then independent of every other's, so two traces from
different start cells move like two independent walks over the band's 576
states and merge only where they happen to meet. The chance that they have
not met falls with the depth but never reaches zero, so a fixed convergence
region leaves a share of random reads that differ from whole-read traceback.
The reference model measures that share on one read for every pair of strand
lengths from 1 to 129 frames (16,641 reads), in order of template length and
then complement length, from seed 1. Each read has its own emission bytes
and transition table, every byte drawn uniformly from -128 to 127. Of the
13,866 reads of 75 diagonals or more (D >= 74), which have at least one
segment traced on its own, 6,061 differ from whole-read traceback.

9.6  Output format
------------------

Bases leave on the base stream packed 16 to a 32-bit beat, base q of the beat
in bits [2q+1:2q], the first base in bits [1:0]. The last data beat of a read
is padded with zeros. Each read ends with a score beat. The beat formats are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Beat
     - ``tuser``
     - ``tlast``
     - ``tdata``
   * - Data
     - 0
     - 0
     - 16 bases, zero-padded in the last data beat of a read
   * - Score
     - 1
     - 1
     - bits 15:0 final score (band best metric of D), bits 31:16 the read's
       base count modulo 2^16

========================================================================
10  Clocks, resets and modes
========================================================================

10.1  Clocks
------------

The two clocks are asynchronous to each other and are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Functional period
     - Shift period
     - Contents
   * - ``clk``
     - 740.7 ps
     - 10 ns
     - tiles, feeders, steering, sequencer, decision writer, traceback, base
       output, table commit, all SRAMs
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave, registers, transition table master

Uncertainty is 22 ps for setup and 8 ps for hold in both modes. Timing is
signed off at SS (0.63 V, 100 C) and hold also at FF (0.77 V, 0 C), with 5%
OCV.

The signals that cross between the clocks are listed in the following table.
Each crosses through a two-stage synchronizer, except the table words. The
register bus lock (Horologium-DJD interface specification, section 6.5) holds
them still while a commit is outstanding, and only an AHB reset can change
them during a copy. Section 10.2 gives how the copy is kept from completing
with such a change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - Direction
     - Crossing
   * - ``commit_req``
     - hclk to clk
     - level, synchronized
   * - ``commit_ack``
     - clk to hclk
     - level, synchronized
   * - table master, 28 words
     - hclk to clk
     - qualified by the synchronized request, which must still be high three
       edges after the last word is taken
   * - ``table_loaded``
     - clk to hclk
     - level, synchronized, read as STATUS.LOADED
   * - core reset
     - clk to hclk
     - level, synchronized, read as STATUS.CORE_RESET

10.2  Table commit
------------------

A table commit copies the 28 master words into the copy in each tile. When
the core domain sees the synchronized request, it claims the array
(``commit_active``), so that the sequencer starts no read. After two cycles,
in which a read started beside the claim becomes visible, it waits until the
sequencer shows the array idle. The sequencer shows idle only in phases 1
and 2 of a slot with no read in progress, so the claim reaches its next
decision. The copy clears ``table_loaded`` and sends one word a cycle through
a staging register and a register for each tile. After 32 cycles it sets
``table_loaded`` and raises the acknowledge, which stays high until the
request falls. A read in progress finishes with the old table, so decoding
never sees a partly written table.

If the request falls during the copy, which only an AHB reset can cause, the
copy stops and ``table_loaded`` stays 0. If it falls before the copy starts,
the tiles' table and ``table_loaded`` are left as they were. The AHB reset
clears the master words at the same ``hclk`` edge at which it drops the
request, and both paths into the core are bounded by one ``clk`` period. A
word staged after that edge can therefore hold a cleared value while the
synchronized request is still high. The copy ends only when the request is
still seen three edges after the last word was staged. A request that fell
before that staging has then reached the first synchronizer stage at the
latest one edge after it and passed the second, so such a copy stops.

The AHB side runs the handshake in the states given in the following table.
BUSY reads 1 in every state but IDLE, and the lock of the master holds in
REQUEST, RELEASE and CLOSE and for a commit held in SETTLE.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - State
     - Request
     - Leaves
   * - SETTLE
     - 0
     - After ``hresetn``, once ten ``hclk`` cycles have passed and the
       acknowledge is seen low. To REQUEST if a commit was written in
       them, else to IDLE.
   * - IDLE
     - 0
     - To REQUEST when a CTRL write sets COMMIT.
   * - REQUEST
     - 1
     - To RELEASE when the acknowledge is seen and the core reset status
       is not.
   * - RELEASE
     - 0
     - When the acknowledge is seen low. To REQUEST if the core reset
       status was seen in RELEASE, else to CLOSE.
   * - CLOSE
     - 0
     - To IDLE after two cycles, or to REQUEST at once when the core reset
       status is seen.

The settling time covers a copy that the core can still finish or abandon
after an AHB reset. The dropped request arrives within one ``clk`` period of
the reset's edge, the core sees it at most three ``clk`` edges later, and its
acknowledge and ``table_loaded`` settle one edge after that. The
``hclk`` synchronizers show their final values three ``hclk`` edges after
that. With ``clk`` no slower than ``hclk`` this is within eight cycles of the
reset's edge, so no stale acknowledge can end a request raised after the ten
cycles. A commit written while the slave settles is held until then.

A core reset clears ``table_loaded`` and the acknowledge one or two ``clk``
edges after the core reset status falls, so the status reaches the
``hclk`` domain at most one edge after the acknowledge's fall. REQUEST takes
the acknowledge only while the status is clear, and an acknowledge that a
reset cleared has fallen before the status clears again, because the reset
lasts at least 16 ``clk`` cycles. RELEASE and CLOSE watch the status, and a
reset seen in them makes the slave request the same table again, which the
lock still holds. Two cycles of CLOSE cover the lag of the status behind the
acknowledge. A reset that the slave sees only after CLOSE came after the
handshake had ended, in ``hclk`` terms, and leaves LOADED 0 for software to
commit again.

10.3  Resets
------------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. All flops
other than the reset synchronizer reset synchronously or not at all, because
no ASAP7 scan flop has an asynchronous reset. ``rst_n`` is asserted
asynchronously and released through a two-stage reset synchronizer, and the
tiles get a registered copy of its output. The stream handshake outputs are
gated by the synchronizer output after their flops, so that no transfer
completes on the edge after reset is asserted. AHB-Lite releases ``hresetn``
synchronously to ``hclk``, so the slave takes it as a synchronous reset
without a synchronizer and can accept a transfer in the first cycle after it.

The effect of a reset of each domain alone is given in the following table.
What the ports and registers show is given in the Horologium-DJD interface
specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - Core
     - Ends all reads in flight. Empties both frame buffers, the traceback
       and the base output, and clears ``table_loaded``. The trace units,
       the request register and the reversal buffers are emptied, and the
       diagonal number, the store index and the request count restart at
       0. The traceback macros and the shift history are not cleared,
       because every word and entry that a trace reads after the reset is
       written after it. The AHB domain keeps
       its registers and answers normally. A commit that the slave still
       handles when it sees the reset completes after the reset ends
       (section 10.2). Otherwise software must commit again before the next
       read.
   * - AHB
     - Clears the master table, CTRL and an outstanding commit request, and
       starts the ten-cycle settling time. Decoding goes on with the whole
       table already in the tiles. A copy that was under way either
       completes with the whole new table or is abandoned, and it can
       complete only if its last word was staged before the master was
       cleared (section 10.2). An abandoned copy leaves ``table_loaded`` at
       0, and no further read starts until the next commit. The
       synchronizers of the acknowledge, ``table_loaded`` and the core reset
       are not reset, because they follow the core domain alone. Traceback
       and the base stream are not affected.

A core reset ends all reads, so the emission sources and the base sink must
be reset with ``rst_n``. Otherwise the n-th template and complement reads no
longer pair. The testbench keeps this rule.

``rst_n`` must stay low for at least 16 ``clk`` cycles, with ``clk``
running. The reset reaches the farthest loop register through the
synchronizer output and the top's registered copy, and takes effect one edge
after the loop clock gates open, which is at most five edges. Loop registers
that carry only data have no reset and are flushed by clocking while the
gates are held open, and the longest such chain is the 8-cycle steering
path. The 16 cycles cover these 13 with margin.

10.4  Modes
-----------

The design has two modes, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - Functional operation at the functional periods
   * - shift
     - 1
     - 1
     - Scan shift, both clocks at 10 ns

``scan_en`` is the test enable of all clock gates. With ``test_mode`` = 1
the core reset bypasses the reset synchronizer, so that scan controls it.

========================================================================
11  Scan
========================================================================

The design has full scan with 52 chains, each inside one clock domain. Each
tile has four chains, and the top has three ``clk`` chains and one ``hclk``
chain. Flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement. The chain order at the ports is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Chains
   * - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - the four chains of tile t, t = 0 to 11
   * - ``scan_in[50:48]``, ``scan_out[50:48]``
     - the top's ``clk`` chains
   * - ``scan_in[51]``, ``scan_out[51]``
     - the top's ``hclk`` chain

The reset synchronizer flops are not on a chain. The scan outputs are tied
low in the RTL until the chains are stitched.

========================================================================
12  Floorplan
========================================================================

The die is about 2:1 with the long side south. The twelve tiles stand in two
rows of six in chain order. The south row holds tiles 0 to 5 from west to
east in R0, and the north row holds tiles 11 to 6 from west to east in R180,
so the band runs east along the south row, turns at the east end and returns
west along the north row.

A tile has its chain pins on its west (``lo_``) and east (``hi_``) edges at
the end nearest its north edge, and its control, table, result and test pins
on its north edge. In the turned north row all of them face the central
channel between the rows. Each chain link, the turn at the east end
included, is therefore short, and both band ends meet at the west end of the
central channel.

::

                                   north
    +----------+--------+--------+--------+--------+--------+--------+---+
    | AHB      | T11    | T10    | T9     | T8     | T7     | T6     |   |
    | slave    |  R180  |        |        |        |        |        |   |
    |          +--------+--------+--------+--------+--------+--------+   |
    | steering |  central channel: control copies, result capture      |
    | inject   +--------+--------+--------+--------+--------+--------+   |
    |          | T0     | T1     | T2     | T3     | T4     | T5     |   |
    | FB  FB   |  R0    |        |        |        |        |        |   |
    | FB  FB   +--------+--------+--------+--------+--------+--------+---+
    |          | TB group 0      | TB group 1, engine | TB group 2       |
    +----------+-----------------+--------------------+------------------+
       tpl  cpl                        base
                                   south

The west column holds the AHB slave beside the west pins, the steering unit
and the feeder injection registers at the mouth of the central channel, and
the four frame buffers as two facing pairs over the emission pins, the
template pair to the west. The south strip holds the 18 traceback macros in
three groups of six, one under each pair of tile columns. Each group holds
three macros of each bank and is placed as three facing pairs. The traceback
engine stands at the middle of the strip with the base pins below it.

Macro pins are on one long edge of each macro, and each macro pin edge faces
a logic channel wide enough for the hold buffers its inputs need. Channels
between tiles are at most 10 um. Top cells are placed in the channels, the
strip and the west column, not over a tile, and top signals cross the tiles
on M6 and M7. The stock tap placement leaves rows under 14 um beside a block
without taps, so the floorplan script places the taps in the channels
itself. Floorplan, macro and pin placement find their objects by query.

========================================================================
13  Power, layers and threshold voltages
========================================================================

The routing layers of each level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Signal layers
     - Supply
   * - Tile
     - M1 to M5
     - Grid inside the tile, supply pins on M5
   * - Top
     - M1 to M7
     - Mesh on M8 and M9, joined to the tiles' M5 pins by via stacks

The macros block M1 to M4, and top signals pass over them on M5 to M7.

Static IR drop must stay within 3% of the supply on each rail for the two
levels together. It is shared as 1.0% inside the tile, from its M5 pins to
its cells, and 2.0% in the top, from the feed points to the tiles' pins and
the top's cells. The top is fed at points on M9 on a regular pitch that the
floorplan script sets, not along every strap, and the Horologium-DJD
integration notes, section 3, describe them.

The top's drop counts the current of all twelve tiles, which hold about
294,000 of the block's cells. Sign-off takes each tile's power from the
tile's own sign-off run, as the power of a hardened block, and adds 3 mW for
each 256x64 macro and 5 mW for each 256x128 macro, 74 mW in all, as the
IR-drop target states. It adds them to the power that the SRAMs' models
give at the workload's activity (83.5 mW in run release-7), so the SRAMs
count at 157.5 mW, more than either figure alone. This settles case 2 of the second review
in the Horologium-DJD design review, section 2. The top's sign-off run is
the one that shows it.

At most 32% of the cells of each level are SLVT. LVT is unrestricted, and
flops and clock buffers are LVT.

========================================================================
14  Sizes and margins
========================================================================

14.1  Cells and area
--------------------

The sizing parameter was set by the first synthesis of the tile. The counts
at the two candidate sizes are given in the following table. The top's own
logic is taken at the estimate of 30,000 cells until the top is synthesized.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 14 16 16 18

   * - LANES
     - Band
     - Tile cells
     - Tile flops
     - Tile area (um2)
     - Twelve tiles
     - Block with the top
   * - 16
     - 48
     - 31,384
     - 9,516
     - 4,947
     - 377,000
     - about 407,000
   * - 12
     - 36
     - 24,518
     - 7,693
     - 3,915
     - 294,000
     - about 324,000

The block is specified at about 320,000 cells. Sixteen lanes exceed it by
more than a quarter, and 8 lanes would give about 200,000, so LANES is 12.

The tile's registers follow from the RTL as the following table shows. The
total matches the 7,693 flops of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 64 18

   * - Registers
     - Flops a tile
   * - Lane pipeline S1 to S4, 263 a lane
     - 3,156
   * - Frame registers, 2 x 129 a cell
     - 774
   * - Metric history, 356 a cell, and the two neighbour copies
     - 1,780
   * - Validity pipeline and first-slot flags, 20 a cell
     - 60
   * - Transition table copy
     - 896
   * - Score registers
     - 336
   * - Steering, phase and control leaves
     - 363
   * - Tile best pipeline
     - 328
   * - Total
     - 7,693

The tile best pipeline includes 54 registers of the tree's fourth cell
input, which carries constants in a tile of three cells and is kept by
synthesis.

The block's cell area is given in the following table. Tile figures are the
first synthesis, before scan insertion, and the top's are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Cells
     - Flops
     - Cell area (um2)
   * - Tile
     - 24,518
     - 7,693
     - 3,915
   * - Top logic
     - 30,000
     - about 5,000
     - 4,300
   * - Whole block
     - about 324,000
     - about 97,000
     - 51,300
   * - SRAM macros
     - 22
     -
     - 18,258

The SRAM area is 4 x 1,404.5 um2 plus 18 x 702.2 um2.

14.2  Outlines
--------------

The tile's cell area grows in the flow as the following table shows. Scan
insertion swaps each DFFHQNx1 (0.292 um2) for an SDFHx1 (0.365 um2).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cell area (um2)
   * - First synthesis
     - 3,915
   * - Scan flops, 7,693 x 0.073 um2 more
     - 4,477
   * - Placement repair and taps, about 6%
     - 4,746
   * - Clock tree and hold buffers, about 6%
     - 5,030

The tile's width is set by the traceback group under each pair of tile
columns and by the die's aspect ratio, and its height by the cell area. The
tile core lies 0.54 um inside the die edge and measures 74.95 x 101.52 um
(7,609 um2), so the estimate of 5,030 um2 gives 66% utilization. The 68%
target leaves about 140 um2 for growth. The core of the block follows from
the tiles, the macros and the top's logic at 62% utilization counted with
tile and macro footprints as used. The outlines are derived in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size (um)
     - Area (um2)
   * - Tile, 380 rows of 0.27 um by 1,408 sites of 0.054 um
     - 76.03 x 102.60
     - 7,801
   * - West column (two frame buffer pairs of 43.7 um, a 10.26 um channel,
       halos)
     - 105 wide
     -
   * - South strip (42 um macros, halo, engine and base pins)
     - 64 high
     -
   * - Central channel
     - 30 high
     -
   * - Channels between tiles
     - 8.64 wide
     -
   * - East margin (chain turn, one tile channel) and north margin
     - 8.64 and 5
     -
   * - Core, 105 + 6 x 76.03 + 6 x 8.64 by 64 + 2 x 102.6 + 30 + 5
     - 613.0 x 304.2
     - 186,480

The used area is 12 x 7,801 + 18,258 + 4,300 = 116,170 um2, which is 62.3% of
the core, and the aspect ratio is 2.02. A traceback group of three facing
pairs, 131.1 um, fits under a column pair of 160.7 um.

14.3  Pins
----------

The pin counts of the tile and the die are given in the following table. The
tile's chain pins are placed on M4 and its north pins on M5, on alternate
tracks (0.096 um).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Edge
     - Pins
     - Contents
   * - Tile west and east, each
     - 388
     - two metric buses (65) and two frame buses (129), in 37.2 um
   * - Tile north
     - 117
     - control 8, table 38, results 59, clock, reset and test 12
   * - Die south
     - 298
     - template 131, complement 131, base stream 36
   * - Die west
     - 203
     - AHB-Lite 93, clocks, resets and modes 6, scan 104

14.4  Chain crossing and tile port budgets
------------------------------------------

A chain path leaves an S4 or frame register in one tile, crosses to the next
tile, and reaches at most a steering select and one adder before a register.
The functional period is split over it as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the period
     - ps
   * - Clock period
     - 740.7
   * - Setup uncertainty
     - 22.0
   * - Required setup slack
     - 25.0
   * - Launching tile, register to output pin
     - 150.0
   * - Crossing, wire and repeaters (60 ps) and clock skew between tiles
       (30 ps)
     - 90.0
   * - Capturing tile, input pin through select and adder to register setup
     - 453.7

The crossing is the top's budget and is checked by flat timing. The east turn
is the longest link, under 120 um, and meets the same 90 ps with a repeater if
it needs one. The control broadcast is registered beside each tile and the
results are captured in the central channel, so the same split serves all tile
ports. The tile is timed with the port delays in the following table, relative
to its ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Input max (ps)
     - Input min (ps)
     - Output max (ps)
     - Output min (ps)
   * - Chain, control, table and reset, func mode
     - 240.0
     - 0
     -
     -
   * - Chain and results, func mode
     -
     -
     - 543.7
     - 0
   * - Scan ports, shift mode
     - 4,000
     - 0
     - 4,000
     - 0

The input delay is the launching part and the crossing (150 + 90 ps). With
25 ps of slack it leaves 453.7 ps inside the tile. The output delay is the
crossing and the capturing part (90 + 453.7 ps). With 25 ps of slack it
leaves 150 ps from register to pin. In shift mode each side of a scan pin is
given 4.0 ns, which leaves 2.0 ns of the 10 ns period for the top's wiring.
Hold is met in each tile from its pins with zero minimum delays, and flat
timing at FF checks the skew between tiles.

14.5  Figures from synthesis
----------------------------

Some figures can only come from synthesis and layout. The runs that set
them are named in the following table, and their records give the details.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Tile cells, flops and cell area
     - 24,518 cells, 7,693 flops, 3,915 um2 at the first synthesis (section
       14.1); 25,404 cells, 7,723 flops, 4,028.5 um2 in the flow (run tile-a)
   * - Top cells, flops and cell area
     - 22,071 cells, 5,844 flops, 3,170 um2 (run top-a)
   * - Cells after routing
     - tile 31,476; top's own 47,222 standard cells and 34 macros; block
       424,934 standard cells (run release-2); top's own 52,103 with the
       170-diagonal store (run store-4) and 53,266 with three trace units,
       block 430,978 (run trace3-5)
   * - Steering leaf registers in a tile
     - 229 in the RTL (section 7.4)
   * - SLVT share of cells
     - tile 13.9%, top's own 11.0%, block 13.6% (run release-2)
   * - Tile outline at 68%
     - 76.032 x 102.6 um die, 68.1% after routing (run release-2); derived
       in Outline figures, section Tile
   * - Die outline at 62%
     - 619.92 x 314.28 um (1.97:1), 62.1% with tile and macro footprints
       after routing (run release-2); 62% and 2:1 give 622.24 x 313.47 um
       (outline figures)
   * - Scan chain lengths, tile and top
     - tile 1,930, 1,931, 1,931 and 1,931 flops; top 1,752, 1,752, 1,752
       (clk) and 951 (hclk) (run trace3-5)
