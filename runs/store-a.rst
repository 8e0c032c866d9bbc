.. ============================================================================
.. store-a.rst           170-diagonal traceback store: model, bench, layout
.. ============================================================================

###############################################################
Runs store-1 to store-4: the 170-diagonal traceback store
###############################################################

With the 28-diagonal convergence region of release 1.0, the project check
``check-model-sequence`` failed on 2 of 2,000 sequence-derived reads. The
store now packs a diagonal's 1,728 code bits into three 576-bit words, so
that the eighteen macros hold 170 diagonals, and two trace units give a
40-diagonal region with 41-diagonal segments (the specification, sections
8.2 and 9.4). The tile does not change: its netlist was synthesized again
from the changed package and came out identical to that of run release-3,
and the flow found nothing to do for its layout, so its layout, views and
sign-off are those of run release-3.

1  Reference model
==================

The model was run with S = 41 and only L changed, on seeds 1 to 6 of 2,000
sequence-derived reads each. The counts of reads that differ from
whole-read traceback are given in the following table.

======  ======  ======  ======  ======  ======  ======
L       seed 1  seed 2  seed 3  seed 4  seed 5  seed 6
======  ======  ======  ======  ======  ======  ======
28      0       0       1       1       4       2
32      0       0       1       1       2       1
36      1       0       1       0       1       0
40      0       0       0       0       1       0
44      0       0       0       0       0       0
48      0       0       0       0       0       0
======  ======  ======  ======  ======  ======  ======

At the design's L = 40, ``make check-model-sequence`` (seeds 1 to 5) ends
with the following lines, and stays in signoff/pending::

    read 833 (647 x 667 frames) differs from whole-read traceback
    total      10000 reads      1 differ  4 of 5 seeds pass
    MODEL SEQUENCE FAIL

``make check-model`` passes: 31 seam reads equal, 0 of 200 sequence-derived
reads differ, and on random scores 5,497 of 13,320 reads of 82 diagonals or
more differ (7,624 of 14,561 reads of 65 or more at S = 32, L = 28, rerun on
the model of release 1.0). The check fails on the bad inputs of
``check-selftest`` (no margin on the true state: 38 of 40 reads differ).

2  Layouts
==========

The layouts of the top are given in the following table, each from the
committed RTL named, with the tile of run release-3 and ``NUM_CORES=8``.
Slacks are from the flow's final report.

=========  =========  =========  =========  =========  ===========================================
run        commit     setup      hold       cells      result
=========  =========  =========  =========  =========  ===========================================
store-1    567963d    +43.5      +7.8       52,779     history write from one flop: 60 loads
store-2    e8eb240    +32.7      +8.7       55,400     utilization 62.56%, over 62.0 + 0.5
store-3    d8870c0    +31.1      +8.7       52,497     62.3%; every layout check passes
=========  =========  =========  =========  =========  ===========================================

Store-1 failed the 24-load rule (``check-fanout-djd_decoder``)::

    FANOUT FAIL u_steering.shift_local$_DFFE_PP_ drives 60 loads

With 170 history entries, synthesis wrote every entry from ``shift_local``.
Eight copies of the shift now write 22 entries each (commit e8eb240), and
the synthesized top's worst is 23 loads (5 in store-3). Store-2 then failed
``check-vt``::

    error: djd_decoder: utilization 62.56%, more than 0.5 points from the target 62.0%

The top's own standard cells had grown by 882 um2 over release 1.0. The
576-bit write register between the capture registers and the macros was
removed, and each word is written from the capture registers in the cycle
after the loop edge (commit d8870c0). Store-3 gives 62.3% with the same
outline and pins, 0 router violations and 0 unrouted nets.

A trial sign-off of store-1 (not recorded in runs/signoff.csv) ran with the
bench of release 1.0, whose S = 32 expectations failed every bench run, so
bench, coverage, mutants, gatesim, power and IR failed or erred. Lock,
size, structure, placement, design, equiv, crossings, LVS, slack, corners,
clocks, constrained, exceptions, SDC and routing passed. It was stopped in
DRC.

3  Bench and review
===================

The changed specification was reviewed on its own (the review table,
section 4), and its findings were entered in the specification. The bench
runs of the new sizes (the bank, lengths and scan_in=toggle runs among
them) all pass on commit 90ea584 under the local simulator build. On commit
d8870c0 the workload run failed once with 1,969 cycles for 492 diagonals
against 1,968, with no slot held: the last repeated read has no read after
it, so its trace reads find their bank free a cycle earlier. The check now
counts whole slots (commit 90ea584).

4  Sign-off of store-3
======================

The top's whole run, ``signoff run signoff/djd_decoder.toml -j 6 --record``
on the layout of store-3 with the bench of commit 90ea584 (checkout at
commit 8fcb7dc), was stopped after 57 minutes, while DRC had run 137 of its
397 windows and the mutant item had not ended, because the equivalence
check below needed a change of the RTL. The run so has no verdict, and it
wrote no figures to runs/signoff.csv. Every item that ended passed: lock,
size, structure, design, equiv, grid, parasitics, electrical, slack,
corners, crossings, placement, bench (16 of 16), constrained, exceptions,
clocks, sdc, rtl, coverage, macros, power, LVS, routing, gatesim (24 of 24)
and IR, 25 items. Its reports give the following figures.

==========================================  ==============  ==============
figure                                      store-3         release-3
==========================================  ==============  ==============
setup, functional mode at SS (ps)           +32.4           +32.7
hold, functional mode at FF (ps)            +8.4            +7.1
static drop, VDD and VSS (%)                0.98, 1.06      1.369, 1.244
==========================================  ==============  ==============

The project's checks on the store-3 layout passed: floorplan, the 24-load
rule on the synthesized and routed top (worst 5 and 6 loads), utilization
and threshold share (62.3%, top's own SLVT 14.9%), the four-state run, scan
shift through every chain of both levels, flat timing in both modes at SS
and FF (all 46 groups, worst band ends to steering 31.6 ps at SS) and the
clock report (runs/clock_tree.txt). Equivalence of the routed top to its
RTL (``make equiv-routed-djd_decoder``) ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 742 s

Four compare points stayed open, the two shift registers of each trace
unit, and synthesis of the reference warned that the read of the
170-entry shift history can pass its end, where simulation gives x and
each netlist its own value. The lookup now gives 0 past the last entry
(commit 61e93e2), and the top was laid out again as run store-4.

Continuous integration from a fresh clone of commit 8fcb7dc (empty HOME)
passed lock, design, bench, mutants (2 of 2) and coverage of both levels,
routed both levels, and failed on the same equivalence check after 48
minutes.

5  Store-4
==========

The top of commit 61e93e2, laid out with ``NUM_CORES=8`` on the tile of
run release-3, gave setup +40.5 ps and hold +6.2 ps in the flow's final
report, 0 router violations, 0 unrouted nets and 52,103 cells, 62.3%
utilization with the top's own SLVT share at 19.5%, and a worst of 6 loads
in the routed top. ``make equiv-routed-djd_decoder`` then ended with::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The bench's twelve runs pass on this RTL under the local simulator build.
``make check-flat`` passed on this layout in both modes at SS and FF (all
46 functional groups, S1 36.5 ps, S4 35.4 ps, band ends to steering
80.9 ps at SS). The clock report was not run again, and runs/clock_tree.txt
is that of store-3. The top's
whole run, ``signoff run signoff/djd_decoder.toml -j 6 --out
build/signoff/store4`` (without ``--record``), had passed every item that
had ended when this record was written, 25 items from lock to IR, with DRC
and the mutant item still running, so it has no verdict here. Its reports
give setup +46.0 ps in functional mode at SS, hold +5.0 ps at FF, and a
static drop of 0.98% on VDD and 1.07% on VSS.

Continuous integration (``.ci/run``) from a fresh clone of commit 61e93e2
with an empty HOME passed in 39 minutes, beside that run and flat timing,
with both routed levels proved equal to their RTL.

6  Not done
===========

No ``make signoff`` from a clean checkout was run for these commits, and
``signoff run --release`` and ``make handoff`` were not run on them, so
there is no release 1.1. The tile's sign-off is that of run release-3.
