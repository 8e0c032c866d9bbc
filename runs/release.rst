.. ============================================================================
.. release.rst           Release runs from a clean checkout
.. ============================================================================

##################################
Run release-3: release 1.0
##################################

Commit 76fd456 was cloned into an empty folder, with ``build/`` a new empty
link, and built and checked with ``make signoff NUM_CORES=8``. The layouts
of both levels took 17 minutes, the tile's whole sign-off 88 minutes and
the top's 168 minutes, beside a run of continuous integration, the
mutant proofs of runs/mutants.rst and the release runs below, which made
every step slower than when run alone. The routed tile gave +19.3 / +5.7 ps
and the routed top +30.2 / +9.2 ps in the flow's final report.

Every figure below equals that of run release-2, on commit 859c8d9 of an
earlier history that was not kept (runs/runs.rst); the databases of the two
runs were not compared.

On the same layouts, ``signoff run --release`` was run at both levels, each
with ``-j 4`` and its own ``--out``, and ``make handoff
HANDOFF_RUN=release-3`` built the views.

1  Sign-off
===========

The verdicts and main figures of the four sign-off runs are given in the
following table. Slacks are the worst over both modes, setup at SS and hold
at FF. Power is at TT with the workload run's activity.

======================  ==============  ==============  ==========  ============================
run                     setup (ps)      hold (ps)       power (mW)  verdict
======================  ==============  ==============  ==========  ============================
tile, ``--record``      +31.8           +5.1            20.4        SIGNOFF PASS (26 passed)
tile, ``--release``     +31.8           +5.1            20.4        SIGNOFF PASS (27 passed)
top, ``--record``       +32.7           +7.1            424.3       SIGNOFF PASS (28 passed)
top, ``--release``      +32.7           +7.1            424.3       SIGNOFF PASS (29 passed)
======================  ==============  ==============  ==========  ============================

The top's static drop was 1.369% on VDD (9.58 mV at u_tile_10) and 1.244%
on VSS, against 2.0, with each tile at the 20.42 mW of its own run. The
tile's was 0.268% and 0.228%, against 1.0. DRC ran on 397 of the top's 1,984
windows and 36 of the tile's 88. The mutant checks passed with the
survivors of runs/mutants.rst (tile 18, 96, 102 and 108, where 18 is the
valid-history reset value listed there as survivor 19; top 29, 104 and
106). The report lines are in runs/excerpts/djd_tile_signoff.txt,
djd_tile_release.txt, djd_decoder_signoff.txt and djd_decoder_release.txt,
and the figures in runs/signoff.csv.

2  Project checks
=================

``make signoff`` ran every project check after the two whole runs. Their
results are given in the following table.

====================================  ==========================================================  =======
step of ``make signoff``              result                                                      verdict
====================================  ==========================================================  =======
``check-model``                       ties, seam reads (31 equal), 200 sequence-derived reads     pass
                                      equal; random scores 7,624 of 14,561 reads differ
``check-model-sequence``              2 of 2,000 sequence-derived reads differ                    fail
``check-bumps``                       feed points match their generator                           pass
``check-flow-*``                      tile +19.3 / +5.7 ps, top +30.2 / +9.2 ps, no router        pass
                                      violation and no unrouted net
``check-floorplan-*``                 tile 63.5% placed, top 61.3% placed, pins, rows, SRAMs,     pass
                                      layers and chains
``check-fanout-*``, ``-routed-*``     worst 19 and 6 synthesized, 20 and 7 routed, limit 24       pass
``check-flat-func-SS``                S1 36.5 ps, S4 35.4 ps, band ends to steering 30.9 ps,      pass
                                      46 groups
``check-flat-func-FF``                worst hold +5.7 ps                                          pass
``check-flat-shift-SS``, ``-FF``      worst hold +21.7 and +5.7 ps, scan links met                pass
``check-scan-*``                      4 tile chains, 52 top chains shifted                        pass
``check-fourstate``                   no control output unknown after reset                       pass
``check-vt``                          SLVT 13.9%, 11.0% and 13.6%; tile 68.1%, top 62.1%          pass
``equiv-routed-*``                    both routed netlists equivalent to their RTL                pass
``clock-report``                      written, equal to run release-2's (runs/clock_tree.txt)     done
====================================  ==========================================================  =======

3  Hand-off
===========

``make handoff HANDOFF_RUN=release-3`` wrote every view into
``build/handoff`` with its manifest (commit 76fd456, run release-3), read
each of the eight SDC files back into a fresh timer with no unconstrained
endpoint in the functional mode and no unmatched command, and ended with
``VIEWS CHECK PASS``. The readback and margin figures are those of the
integration notes, section 6.6, and equal the ones of runs release-1 and
release-2.

4  What failed or was not run
=============================

The model's sequence-derived workload (``check-model-sequence``) failed as
listed in signoff/pending: reads 1076 (704 x 703 frames) and 1846 (269 x
276 frames) of 2,000 differ from whole-read traceback. ``make signoff``
therefore ended with that step failed, and the block is not signed off.

Sign-off's DRC ran on the windows that its default draw gives, not on the
whole die. The SRAM figures rest on typical-only models and are estimates.

##################################################################
Runs release-4 and release-5: release 1.1 candidates
##################################################################

Run release-4 cloned commit 169f2c1 into an empty folder outside the
working checkout, with ``build/`` a new empty link, and ran ``make signoff
NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"``. Both levels were laid out
once, with DEF and netlist files equal to those of run trace3-5. The tile's
whole sign-off gave SIGNOFF PASS (26 passed, setup +31.8 ps, hold +5.1 ps
at FF, 20.15 mW), and ``signoff run --release`` on it SIGNOFF PASS (27
passed). The top's sign-off failed its design item::

    FAIL  design       13 of 14 items passed, 94 s
            fail bench/runs: 13 runs (at most 12)

The held run of the review's finding U1 had been added as a thirteenth
bench run, and the locked limits allow twelve. Every other item of the top
that ended had passed (slack, corners, electrical, equivalence, LVS,
bench 17 of 17, coverage, gatesim, IR at 1.35% VDD and 1.23% VSS against
2.0%); the run was stopped then, before DRC and mutants.

Commit 671a54b runs the held run after the core reset run in one
simulation, so that the bench keeps twelve runs, and run release-5 is
``make signoff`` from a clean checkout of it with the same options. Its
layouts equal those of release-4 (the layout record's hashes of every DEF,
netlist and view). Its tile gave SIGNOFF PASS (26 passed) and SIGNOFF PASS
with ``--release`` (27 passed). Its top's whole sign-off passed every item
that had ended when this was written: size, structure, placement,
crossings, design (14 of 14), equivalence, grid, parasitics, electrical,
slack (42 of 42), corners, bench (16 of 16), coverage, RTL, exceptions,
clocks, constrained, SDC, LVS, power, macros, routing, gatesim, IR and
mutants, with DRC still running. The lock item is not applicable in a
clone outside the working folder; ``signoff lock`` in the working checkout
passed (0 of 2 locked files missing or changed).

At hand-in the project checks of release-5's ``make signoff`` had not run,
the top's ``--release`` run was still going, and no ``make handoff`` was
made, so release 1.1 was not made by that run; run release-6 below made
it.

##################################
Run release-6: release 1.1
##################################

Commit a8e76e9 was cloned into an empty folder beside the working
checkout, with ``build/`` a new empty link, and built and checked with
``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"``. Commit a8e76e9
holds the RTL, bench, constraints and layout settings of commit 671a54b
(run release-5); the commits between them change records only. Both levels
were laid out once: their DEF files are equal to those of runs release-5
and trace3-5 (same hashes), and ``check-layout-once`` passed. Beside
``make signoff``, ``signoff run --release`` ran on the same layouts at both
levels, each with ``-j 4`` and its own ``--out``, and after it ``make
handoff HANDOFF_RUN=release-6`` built the views. ``make signoff`` took 3
hours, with the two ``--release`` runs beside it: 10 minutes for both
layouts, 24 for the tile's whole sign-off, 91 for the top's (DRC ended
last, after 5,470 s; mutants took 3,644 s beside it) and 54 for the
project checks. Because the clone lay beside
the working checkout, the lock item ran in every sign-off run and passed.

1  Sign-off
===========

The verdicts and main figures of the four sign-off runs are given in the
following table. Slacks are the worst over both modes, setup at SS and hold
at FF. Power is at TT with the workload run's activity.

======================  ==============  ==============  ==========  ============================
run                     setup (ps)      hold (ps)       power (mW)  verdict
======================  ==============  ==============  ==========  ============================
tile, ``--record``      +31.8           +5.1            20.15       SIGNOFF PASS (27 passed)
tile, ``--release``     +31.8           +5.1            20.15       SIGNOFF PASS (28 passed)
top, ``--record``       +27.1           +8.7            423.7       SIGNOFF PASS (29 passed)
top, ``--release``      +27.1           +8.7            423.7       SIGNOFF PASS (30 passed)
======================  ==============  ==============  ==========  ============================

The top's worst setup path is the port path from cpl_axis_tvalid to the
complement feeder's last pointer, against its port budget; its worst hold
at FF is inside the template feeder. The top's static drop was 1.350% on
VDD (9.45 mV at u_tile_10) and 1.227% on VSS, against 2.0, with each tile
at the 20.15 mW of its own run; the tile's was 0.266% and 0.228%, against
1.0. DRC ran on 397 of the top's 1,984 windows and 36 of the tile's 88.
The mutant checks passed; their survivors were tile 18, 96, 102 and 108
and top 31 and 106. Top 31 is the edit that runs/mutants.rst lists as
survivors 28 and 29 (tile 9's first leaf stuck at 0), numbered 31 in the
default draw of the current RTL; the others are listed there under their
own numbers. The report lines are in
runs/excerpts/release6_djd_tile_signoff.txt, release6_djd_tile_release.txt,
release6_djd_decoder_signoff.txt and release6_djd_decoder_release.txt, and
the figures in runs/signoff.csv.

2  Project checks
=================

``make signoff`` ran every project check after the two whole runs, and
ended with ``signoff: every step passed``. The results are in
runs/checks.rst.

3  Hand-off
===========

``make handoff HANDOFF_RUN=release-6 NUM_CORES=4`` wrote every view into
``build/handoff`` with its manifest (commit a8e76e9, run release-6), read
each of the eight SDC files back into a fresh timer with no unconstrained
endpoint in the functional mode and no unmatched command, and ended with
``VIEWS CHECK PASS``. The readback and margin figures are in the
integration notes, section 6.6; the least margin is 14.6 ps at
``cpl_axis_tvalid`` at the slow corner (50.2 ps at ``cpl_axis_tdata[64]``
in release 1.0).

4  What was not run
===================

Sign-off's DRC ran on the windows that its default draw gives, not on the
whole die. The SRAM figures rest on typical-only models and are estimates.

##################################
Run release-7: release 1.2
##################################

Release 1.2 mends the table commit's handshake across the two clocks. A
core reset that came while BUSY still read 1 after the copy lost the
commit, an AHB reset near the end of a copy let the dropped copy complete
and its acknowledge end a later request that was never copied, and an AHB
reset in the last cycles of a copy could load cleared master words with
LOADED 1. Commit ffb7f46 added bench tests of all three, which failed on the
RTL before the mend (the run ``reset_ahb,commit,commit_core_reset,
commit_ahb_reset`` with 92 errors), and commit fd74355 the unit bench of
the slow request crossing (``make check-commit-crossing``: 108 of 738
rounds loaded word 27 as 0). Commit bce3217 mends the slave and the commit
unit, and both pass on it (Horologium-DJD specification, section 10.2). The
tile is unchanged.

A trial layout of the top on the mended RTL in the working checkout, before
it was committed (named commit-a in runs/runs.rst), gave +24.7 ps setup and
+9.4 ps hold in the flow's final report and +32.4 / +9.4 ps (FF) in
sign-off's slack item, 53,708 cells. No ECO or metal change was needed, so
none was written.

Commit 18d1cd6 was cloned into an empty folder beside the working
checkout, with ``build/`` a new empty link, and built and checked with
``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"``. Both levels were
laid out once, and ``check-layout-once`` passed. The tile's whole sign-off
took about 25 minutes and the top's 125 (DRC ended last, after 7,494 s;
mutants took 4,391 s beside it), with the two ``--release`` runs beside it
from the tile's end on. The lock
item ran in every sign-off run and passed.

1  Sign-off
===========

The verdicts and main figures of the four sign-off runs are given in the
following table. Slacks are the worst over both modes, setup at SS and hold
at FF. Power is at TT with the workload run's activity.

======================  ==============  ==============  ==========  ============================
run                     setup (ps)      hold (ps)       power (mW)  verdict
======================  ==============  ==============  ==========  ============================
tile, ``--record``      +31.8           +5.1            20.13       SIGNOFF PASS (27 passed)
tile, ``--release``     +31.8           +5.1            20.13       SIGNOFF PASS (28 passed)
top, ``--record``       +32.4           +9.4            424.3       SIGNOFF PASS (29 passed)
top, ``--release``      +32.4           +9.4            424.3       SIGNOFF PASS (30 passed)
======================  ==============  ==============  ==========  ============================

The top's worst setup path runs from ``u_tile_6/best_metric[5]`` to the
traceback's ``level_a[3][24]``, and its worst hold at FF lies on a scan
path inside the traceback. Utilization is 62.44%. The top's static drop
was 1.349% on VDD (9.44 mV at u_tile_10) and 1.226% on VSS, against 2.0,
with each tile at the 20.13 mW of its own run; the tile's was 0.267% and
0.227%, against 1.0. DRC ran on 397 of the top's 1,984 windows and 36 of
the tile's 88. The bench runs took 142 s in all in the top's run. The
mutant checks passed; their survivors were tile 18, 96, 102 and 108 and
top 31 and 107. Top 107 is the steering mutant numbered 106 in run
release-6 (the diagonal count's reset), and top 31 the edit of tile 9's
first leaf; runs/mutants.rst lists both. No mutant drawn in the mended
slave or commit unit survived. The report lines are in
runs/excerpts/release7_djd_tile_signoff.txt, release7_djd_tile_release.txt,
release7_djd_decoder_signoff.txt and release7_djd_decoder_release.txt, and
the figures in runs/signoff.csv.

2  Project checks
=================

``make signoff`` ran every project check after the two whole runs,
``check-commit-crossing`` among them, and ended with ``signoff: every step
passed`` after 4 hours and 17 minutes in all (89 minutes of project checks,
beside the top's ``--release`` run and the hand-off). The results are in
runs/checks.rst.

3  Hand-off
===========

``make handoff HANDOFF_RUN=release-7 NUM_CORES=4``, run beside the project
checks, wrote every view into ``build/handoff`` with its manifest (commit
18d1cd6, run release-7), read each of the eight SDC files back, and ended
with ``VIEWS CHECK PASS``. The least margin is 27.4 ps at
``cpl_axis_tdata[55]`` at the slow corner (14.6 ps at ``cpl_axis_tvalid``
in release 1.1). The figures are in the integration notes, section 6.6.

4  What was not run
===================

Sign-off's DRC ran on the windows that its default draw gives, not on the
whole die. The SRAM figures rest on typical-only models and are estimates.
The bench's new commit tests place every reset at one clock alignment for
each offset, and the crossing bench models a slow request path in zero-delay
simulation, so the extra synchronizer edge of a metastable sample is argued
in the specification, section 10.2, and not simulated.
