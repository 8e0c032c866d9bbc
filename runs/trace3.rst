.. ============================================================================
.. trace3.rst            Three trace units: model, schedule, layouts
.. ============================================================================

################################################################
Runs trace3-1 to trace3-5: three trace units and a 44-diagonal region
################################################################

With two trace units the region was at most 40 diagonals, and the project
check ``check-model-sequence`` failed on read 833 of seed 5. The design now
has three trace units, 30-diagonal segments and a 44-diagonal region, with
one store read a cycle to the oldest trace (the specification, sections
9.3 and 9.4). The tile's netlist was synthesized again from the changed
package and the flow found nothing to do for its layout.

1  Reference model
==================

The model was run with only S and L changed, on seeds 1 to 6 of 2,000
sequence-derived reads each. Reads that differ from whole-read traceback:

======  ======  ======  ======  ======  ======  ======  ======
S       L       seed 1  seed 2  seed 3  seed 4  seed 5  seed 6
======  ======  ======  ======  ======  ======  ======  ======
30      36      2       0       0       0       0       0
30      40      2       0       0       0       0       0
30      43      1       0       0       0       0       0
30      44      0       0       0       0       0       0
30      48      0       0       0       0       0       0
31      44      1       0       0       0       0       0
======  ======  ======  ======  ======  ======  ======  ======

The reads that differ at S = 30 are reads 284 and 964 (L = 36), 284 and
1382 (L = 40) and 1382 (L = 43) of seed 1; at S = 31, L = 44 it is read
1382. ``make check-model`` at S = 30, L = 44 passes: 31 seam reads equal,
0 of 200 sequence-derived reads differ, and on random scores 6,061 of
13,866 reads of 75 diagonals or more differ.

2  Schedule
===========

A first search in a script outside the repository showed that three units
with a three-cycle step (read, select, step) cannot hold L = 44 at S = 30:
a segment trace's unit was free only after 361 cycles, with 360 available.
With the read issued in the decision cycle, a unit reads in every second
cycle, and ``make check-schedule`` gives::

    segment traces (S = 30, L = 44): last read 352 cycles after the unit starts,
      unit free 356 cycles after it takes the request, next request of the unit at 360
      store span 168 slots of the 169 allowed
    read sequences: 868 run, 0 with a held run slot; 45 hold a drain slot's
      capture (270 slots in all); 3397 distinct unit searches
    SCHEDULE PASS

It fails at L = 45 (a store hold of a run slot), at S = 29 (the unit free
after 356 of 348 cycles) and with other than three units, and passes at
S = 31 with a span of 169 of 169 slots.

3  Layouts
==========

The layouts of the top, each from the committed RTL named, with the tile
of the same commit and ``NUM_CORES=8``. Slacks are from the flow's final
report; utilization from ``make check-vt``.

=========  =========  =========  =========  =========  =========  ===========================================
run        commit     setup      hold       cells      util.      result
=========  =========  =========  =========  =========  =========  ===========================================
trace3-1   b129f90    -124.0     +8.4       55,325     \-         macro read data to the read address register
trace3-2   cbdf4c4    -2.9       +5.5       55,486     62.58%     reset synchronizer to base_axis_tvalid
trace3-2   bc41cb2    +12.2      +5.5       55,486     62.58%     SLVT swap of that flop; utilization fails
trace3-3   (work)     -15.4      +8.7       55,466     62.54%     cell position through offsets to addresses
trace3-3   (work)     +24.5      +8.1       54,827     62.52%     shared next-cell block; utilization fails
trace3-4   25a1d46    +19.3      +9.4       51,825     62.3%      band best from the tile ports
trace3-5   169f2c1    +23.9      +9.0       53,300     62.4%      unit indices defined; RTL equivalence proved
=========  =========  =========  =========  =========  =========  ===========================================

Run trace3-1 had the register of the read address after the code select,
so the path ran from the macro's clock through 240 ps of read, the code
select, the step and the arbitration::

    u_decision_writer.u_bank1_ram8.u_macro/rd_out[39]   734.9
    u_traceback.read_address[7]$_DFF_P_/D              1258.2
    slack (VIOLATED)                                   -124.0

The code is now registered after the read, and the next read leaves in the
decision cycle with no register before the macros. Run trace3-2 then
missed only a port path by 2.9 ps, which a new final stage cures by SLVT
swaps of the same footprint, but its utilization was 62.58% against the
62% target and its band of half a point. The runs marked (work) were made
from RTL in the working checkout between the commits named. The first moved
the word add after the code select and missed setup by 15.4 ps from a
unit's cell position through the word offsets; the second formed the next
cell once, for the unit in its read cycle, and met timing at 62.52%.
Run trace3-4 also dropped the band best tree's first register level, since
the tiles load their best once a slot (with one more level removed, every bench
run fails), and passed at 62.3% with 51,825 cells.

Its project checks passed the flow check, floorplan, loads, and flat timing
at SS and FF in the functional mode (band ends to steering 30.3 ps at SS,
25 ps required), but the equivalence of the routed top with the RTL ended
INCONCLUSIVE::

    diagnosis: no trace: runs made paired registers differ, but no port
      showed it; 220 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted

The synthesized netlist ended the same way, and so did those of commit
b129f90, of the working RTL with the tile registers put back, and of the
working RTL with a budget of 2,400 s in place of 900 s (runs in copies
outside the repository). The sign-off command's own equivalence item
passed on trace3-4's layout (6 of 6). The cause was in the RTL: the 2-bit
request and output unit counters never hold 3, but an index of 3 read an
undefined array entry in the reference. With every such index taken through
a function that maps 3 to unit 0 (commit 169f2c1), the synthesized netlist
is EQUIVALENT. Run trace3-5 is the layout of that commit, which the release
run builds again from a clean checkout.
