# Horologium-DJD

Horologium-DJD is the duplex read-pair joint decoder of a nanopore sequencing
accelerator, closed as one hard macro on ASAP7 at 1.35 GHz (740.7 ps at SS,
0.63 V, 100 C). It aligns the template and complement emission streams of a
read pair over a banded lattice of 36 cells a diagonal, 16 two-base states a
cell, and emits one base sequence and a final score for each read. Twelve
instances of one hardened tile hold the band; the top holds the AHB-Lite
registers, the emission feeders with four 256x128 frame buffers, band
steering, the array sequencer, and traceback over eighteen 256x64 macros.
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst).

![Routed top](doc/images/top_layout.png)

*The routed top (run store-4, commit 61e93e2): twelve tiles in two rows, the west column
with the four frame buffers, the eighteen traceback macros in the south
strip. Drawn by `make routed-picture-djd_decoder`.*

## Status

This checkout holds the deeper traceback of the 170-diagonal store (41-diagonal
segments, a 40-diagonal convergence region) on top of release 1.0. Its RTL
is that of commit 61e93e2, laid out as run store-4, whose whole top
sign-off had passed every item that had ended (25) when this was written,
with DRC and mutants still running, so it has no verdict. Figures marked
store-3 come from the layout of commit d8870c0, whose project checks all
passed and whose whole sign-off was stopped in DRC (below).
The tile is unchanged since release 1.0 (identical netlist, and the flow
found nothing to do), so its figures are those of run release-3. Each run
has a record in [runs/](runs/runs.rst), and sign-off excerpts are in
[runs/excerpts/](runs/excerpts/).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 740.7 ps | tile: setup +31.8 ps, hold +5.1 ps at FF (sign-off); top: setup +46.0 ps, hold +5.0 ps at FF (sign-off slack items) | release-3, store-4 |
| setup margin of every recurrence and steering stage | 25 ps | S1 36.5 ps, S4 35.4 ps, band ends to steering 80.9 ps, all 46 groups met (flat timing at SS; 31.6 ps in store-3) | store-4 |
| throughput | 4 cycles a diagonal, 768 state updates at 16 lanes | 4.00 cycles a diagonal (492 slots for 492 more diagonals), 576 state updates every 4 cycles at 12 lanes (bench workload) | commit 90ea584 |
| traceback against whole-read traceback | equal | sequence-derived reads: 1 of 10,000 differ (model, seeds 1 to 5; read 833 of seed 5), 0 of 16 (bench); 31 seam reads equal; random scores: 5,497 of 13,320 reads of 82 diagonals or more differ | store-a |
| size | about 320,000 cells, LANES 8 to 16 | LANES = 12: 12 x 25,404 synthesized tile cells; 430,175 standard cells after routing (check-vt count) | store-3 |
| tile utilization | 68% | 68.1% | release-3 |
| top utilization | 62% | 62.3% (routed, with tile and SRAM footprints) | store-3, store-4 |
| outline | about 2:1; die at most 198,000 um2 (top), 7,900 um2 (tile) | 619.92 x 314.28 um (1.97:1, 194,828 um2), as release 1.0; tile 76.032 x 102.6 um (7,800.9 um2) | release-3 |
| IR drop | 3% (1.0% tile, 2.0% top) | tile: 0.27% VDD, 0.23% VSS; top: 0.98% VDD, 1.07% VSS, with the SRAMs at the target's 74 mW (estimate) | release-3, store-4 |
| SLVT share | at most 32% | tile 13.9%, top's own 19.5% (14.9% in store-3), block 14.0% in store-3 | store-3, store-4 |
| 24-load rule | steering, stall, broadcast | tile worst 20; top worst 5 synthesized, 6 routed | release-3, store-3 |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (release-3); top: every item that had ended passed (25), DRC and mutants still running at hand-in, so no verdict | release-3, store-4 |

## What is closed and what is open

Closed: the specification of the 170-diagonal store with its review (the
review table, section 4); the reference model and its five-seed sequence
check; the RTL; the testbench (12 runs, all passing, among them a trace run
on one bank, every read length from 75 to 130 diagonals back to back and a
run with the scan inputs toggling); the top laid out on the outline and
pins of release 1.0 at 62.3% with 0 router violations; the project's
floorplan, load, utilization, four-state, scan-shift, flat-timing and
clock-report checks on that layout; the views written once and the
layout-once check in `make signoff`.

Open: the design is not signed off. `check-model-sequence` fails on 1 of
10,000 sequence-derived reads (listed in [signoff/pending](signoff/pending)):
two trace units give at most L = 40, and every read agrees only from
L = 44, which needs a third trace unit that was not built (the
specification, section 9.4). The top's whole sign-off of store-4 had
no verdict at hand-in (DRC and mutants still running; mutants passed in
continuous integration on commit 61e93e2), and that of store-3 was stopped
in DRC (137 of 397 windows run). The clock report was run on store-3, not
store-4; flat timing passed on both. No `make signoff` from a clean checkout was run
for these commits, and no release 1.1 was made, so `check-layout-once` has
run only on copies of earlier layouts and in its self-test. The earliest cycles of the
table commit's acknowledge and of LOADED are still not specified, so top
mutant survivors 100 and 104 stay, and the unproven survivors of
[runs/mutants.rst](runs/mutants.rst) have no new tests. Every figure
through an SRAM rests on the kit's typical-only SRAM models and is an
estimate.

## Release 1.0

Release 1.0 is commit 76fd456, with the 28-diagonal region and the
128-diagonal store. One `make signoff NUM_CORES=8` from a clean
checkout of that commit (run release-3) gave SIGNOFF PASS at both levels,
and `signoff run --release` on the same layouts gave SIGNOFF PASS for the
tile and for the top. Every project check of the run passed except
the model's sequence-derived workload (2 of 2,000 reads), so the block was
not signed off. The run and its report lines are recorded in
[runs/release.rst](runs/release.rst).

The hand-off views are built from the routed layouts of both levels:

    make route-djd_tile views-djd_tile route-djd_decoder
    make handoff HANDOFF_RUN=name

This writes the merged GDS, LEF, Liberty at SS and FF, netlists, SPEF and
SDC by mode into `build/handoff`, with a manifest that names each file, its
source, the run and the commit, and checks the views against each other.
The views and their use are described in
[doc/integration.rst](doc/integration.rst).

## RTL freeze

RTL freeze was declared on the RTL of commit 2eb09e9. From freeze on, an
RTL change needs a reason from a report, a review or a failing test, named
in its commit, and coverage of both levels runs in continuous integration.
Three changes followed, committed together as commit 8e860a8: the feeder's
injection queue written from one process per variable (the simulator's
second-writer warning), the segment traceback (case 1 of the second review)
and its capture hold (the review of the segment traceback). The tile's logic is unchanged since freeze; its package only
replaced the window length by the segment sizes. Four further changes built the
170-diagonal store, each naming its reason: the store, segment and
region sizes (the failing sequence check, commit 567963d), the shift
copies of the history write (the 24-load rule, commit e8eb240), words
written from the capture registers (the utilization check, commit d8870c0)
and the shift history lookup (the routed top's equivalence, commit
61e93e2). The tile's netlist is unchanged by them. The outline figures that
freeze joins to the targets are derived from the routed layouts in
[doc/outline.rst](doc/outline.rst).

## Build and test

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, GNU make, Python 3
and bc. `build/` may be a link to a folder outside the checkout.

The test command, which continuous integration runs, is:

    make ci

It runs the lock, design, bench and mutants checks of sign-off on the top,
coverage of both levels, the reference model's checks, the feed points
against their generator, both levels through detailed routing, their early
sign-off, equivalence of their last netlists, and the project's own checks
(floorplan and scan targets, the 24-load rule on the synthesized and routed
netlists, flow slack, router violations and unrouted nets against the
pending list, and each check's failure on a bad input). A run from a fresh
clone with an empty HOME passed on commit 61e93e2 in 39 minutes, beside the
top's whole sign-off and flat timing of run store-4. Earlier runs passed on
commit ff29d64 in 47 minutes, beside the
project checks of run release-3, and on commit 76fd456 in 61 minutes, beside
that run's whole sign-off runs and the mutant proofs. Runs of the same
target without other work beside them took 28 to 32 minutes (on commits of
the earlier history named in runs/runs.rst).

`make signoff-djd_tile` and `make signoff-djd_decoder` run a whole
sign-off. Flat timing of the routed levels is `make check-flat` (both modes
at SS and FF), the clock report `make clock-report`, the outline figures
`make outline`, scan shift `make check-scan-djd_tile check-scan-djd_decoder`,
the four-state run `make check-fourstate` and the threshold share and
utilization `make check-vt`. `make handoff` builds the hand-off views of
both levels (GDS, LEF, Liberty, netlist, SPEF and SDC) into `build/handoff`
and checks them, and the integration notes describe the views. `make
signoff` builds both levels, runs the tile's whole sign-off and then the
top's, and then every one of these checks with the model's, flow,
floorplan, load and equivalence checks. It runs each step even after one
fails, and fails when any step failed. It records the hash and date of
every layout result and tile view once both levels are routed, and its
last step, `check-layout-once`, fails when any of them changed during the
run. The tile's views are written only when the routed tile or their
script changes, and replace a view only where they differ. Other
targets are listed in [tools/README.rst](tools/README.rst) and the Makefile.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; `djd_pkg.sv` holds LANES |
| model/ | untimed reference model and its checks |
| tb/ | self-checking testbench and local simulation models |
| doc/ | specification, interface, integration notes, review table |
| constraints/ | SDC by level and mode |
| flow/ | layout settings and hook scripts by level |
| tools/ | synthesis script, the tools' make rules and notes |
| signoff/ | sign-off configurations, locked limits, pending items |
| scripts/ | the project's own checks |
| runs/ | table and records of the runs, sign-off excerpts |
| tests/cases/ | inputs the project's checks use |
