.. ============================================================================
.. traceback-a.rst       Segment traceback: model, bench and layout
.. ============================================================================

##############################################################
Run traceback-a: segment traceback, resized top and hold swap
##############################################################

Independent 64-diagonal windows duplicated or lost a base at a window edge
(case 1 of the second review). Traceback now emits 32-diagonal segments,
each traced from the band best 28 diagonals after it, with two trace units
over a store of the last 128 diagonals (the specification, sections 8.2
and 9). The tiles, the array pipeline and the macro placement are
unchanged.

1 Reference model
=================

The model's checks were run with ``bash model/run_check.sh CHECK 1``.

==========================================  ====================  ====================
check                                       windows (dcf9d22)     segments
==========================================  ====================  ====================
seam: the review's case (Nt = Nc = 40)      ACGG against ACG      equal (ACG)
seam: 30 reads across segment edges         not run               0 differ
random reads of 65 diagonals or more        8,684 of 14,561       7,624 of 14,561
sequence-derived reads, D 100 to 2,000      not run               2 of 2,000
==========================================  ====================  ====================

The first sequence workload put the true state 24 over zero-mean noise on
every byte. On it 1,784 of 2,000 reads differed, and the decoded reads held
about a fifth of their bases, because the recurrence adds both frames'
emissions at every cell and so rewards a path that holds one strand on a
matching frame. The workload was changed to the specification's
log-likelihood form (every state but the true one 24 below it), after which
the decoded reads follow the sequence. Both reads that still differ agree
with a 40-diagonal convergence region, which the store cannot give at one
diagonal in 4 cycles. They stay in signoff/pending. The sequence check
fails, as it must, when the true state has no margin (19 of 20 reads).

2 Review and bench
==================

The changed specification was reviewed on its own (the review table,
section 3). Its high finding, a request register that a last-segment and a
final capture one slot apart could overwrite behind a held output, was
fixed in the capture hold. All twelve bench runs pass on the simulator of
the local bench, among them the seam run (review case, 60 seam reads, read
ends at every offset of a segment, back-to-back reads, held outputs) and 64
sequence-derived reads with none differing from whole-read traceback. The
throughput run gives 4.00 cycles a diagonal on sequence-derived reads and
on reads of single-strand stays. Its earlier 3.98 came from averaging an
odd number of score-beat gaps, which alternate between the two trace units.

3 Layout
========

The top's own cells and taps grew from 6,384 to 6,441 um2 in the first
layout, which put the old core at 63.1%. The core gained 20 rows for the strip above the
traceback macros, and the top is at 62.1% on a 619.92 x 314.28 um die
(6,566 um2 of its own cells and taps in the final layout).
Flat timing of the first routed top gave the band ends into steering
19.4 ps against the 25 ps required:

.. code-block:: text

   band ends -> steering   setup 19.4 ps  hold 105.1 ps  FAIL
     ... _45399_/Y (AO32x1_ASAP7_75t_L)    50.06
         hold27382/Y (BUFx4_ASAP7_75t_R)   48.54

The hold buffer was placed before routing. In the finished layout its
endpoint had 87.4 ps of hold slack at FF. A stage before the final report
now swaps such buffers to SLVT (19 of them), and the path has 30.9 ps.

=======================================  ===========  ===========
figure (flow and flat timing, ps)        before swap  after swap
=======================================  ===========  ===========
top routed setup WNS (flow)              +18.1        +30.2
top routed hold WNS (flow)               +9.2         +9.2
band ends to steering (flat, SS)         19.4         30.9
S1, S4 (flat, SS)                        36.5, 35.4   36.5, 35.4
=======================================  ===========  ===========
