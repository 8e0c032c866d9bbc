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

*The routed top (run release-3): twelve tiles in two rows, the west column
with the four frame buffers, the eighteen traceback macros in the south
strip. Drawn by `make routed-picture-djd_decoder`.*

## Status

Figures come from run release-3, one `make signoff NUM_CORES=8` from a clean
checkout of commit 76fd456 (the RTL of commit 8e860a8), unless the table
names another run. Later commits change only records, documents and the
contexts of the mutant proofs. Each run has a record in [runs/](runs/runs.rst), and sign-off excerpts
are in [runs/excerpts/](runs/excerpts/). Power is at sign-off's typical
corner, with the activity of the bench's sustained workload run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 740.7 ps | tile: setup +31.8 ps, hold +5.1 ps at FF; top: setup +32.7 ps, hold +7.1 ps at FF (sign-off) | release-3 |
| setup margin of every recurrence and steering stage | 25 ps | S1 36.5 ps, S4 35.4 ps, band ends to steering 30.9 ps, all 46 groups met (flat timing at SS) | release-3 |
| throughput | 4 cycles a diagonal, 768 state updates at 16 lanes | 4.00 cycles a diagonal, 576 state updates every 4 cycles at 12 lanes (bench workload) | release-3 |
| traceback against whole-read traceback | equal | review case and 60 seam reads equal; sequence-derived reads: 2 of 2,000 differ (model), 0 of 64 (bench); random scores: 7,624 of 14,561 reads of 65 diagonals or more differ (8,684 with windows) | traceback-a, release-3 |
| size | about 320,000 cells, LANES 8 to 16 | LANES = 12: 12 x 25,404 synthesized tile cells; 424,934 standard cells after routing (check-vt count) | release-3 |
| tile utilization | 68% | 68.1% | release-3 |
| top utilization | 62% | 62.1% (routed, with tile and SRAM footprints) | release-3 |
| outline | about 2:1; die at most 198,000 um2 (top), 7,900 um2 (tile) | 619.92 x 314.28 um (1.97:1, 194,828 um2); tile 76.032 x 102.6 um (7,800.9 um2) | release-3 |
| channels between tiles | at most 10 um | 8.64 um | release-3 |
| IR drop | 3% (1.0% tile, 2.0% top) | tile: 0.27% VDD, 0.23% VSS; top: 1.37% VDD, 1.24% VSS, with the SRAMs at the target's 74 mW (estimate) | release-3 |
| SLVT share | at most 32% | tile 13.9%, top's own 11.0%, block 13.6% | release-3 |
| 24-load rule | steering, stall, broadcast | tile worst 20, top worst 7 (routed netlists) | release-3 |
| power at the sustained workload | | at TT: tile 20.4 mW; block 424.3 mW (twelve tiles 245.1, the top's own cells 21.6, SRAMs 83.6 from their typical-only models, an estimate) | release-3 |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF PASS; with `--release`: tile SIGNOFF PASS, top SIGNOFF PASS | release-3 |

## What is closed and what is open

Closed: the specification with the segment traceback, the interface and
the review table with its third section; the reference model; the RTL at 12
lanes; the testbench (12 runs, all passing); continuous integration of both
levels; both levels signed off whole in both modes with SIGNOFF PASS from a
clean checkout (run release-3), and again with the release bars
(`signoff run --release`); flat timing of both routed levels in both modes
at SS and FF, with every recurrence and steering stage above the 25 ps
margin; the clock report ([runs/clock_tree.txt](runs/clock_tree.txt)); scan
shift through all 52 chains of the routed netlists; a four-state run with no
unknown control output after reset; both routed netlists proved equal to
their RTL; the outline at 62% for the top and 68% for the tile
([doc/outline.rst](doc/outline.rst)); the hand-off views, built and checked
against each other by `make handoff` on the layouts of run release-3. The
project's checks and their results are listed in
[runs/checks.rst](runs/checks.rst), and the release run in
[runs/release.rst](runs/release.rst).

Open: the design is not signed off, because one project check fails. On
the reference model's workload of sequence-derived reads, segment traceback
differs from whole-read traceback on 2 of 2,000 reads (seed 1), listed in
[signoff/pending](signoff/pending). A 40-diagonal convergence region makes
all 2,000 agree, but the 128-diagonal store at one diagonal in 4 cycles
allows 28. On random scores, which need not merge within any depth, 7,624 of
14,561 reads of 65 diagonals or more differ (8,684 with the former
independent windows). Of the recorded mutant survivors, three of the tile and
five of the top stay unproven and one of the top is shown not equivalent,
each with its reason in [runs/mutants.rst](runs/mutants.rst). Every figure
through an SRAM rests on the kit's typical-only SRAM models and is an
estimate.

## Release 1.0

Release 1.0 is commit 76fd456. One `make signoff NUM_CORES=8` from a clean
checkout of that commit (run release-3) gave SIGNOFF PASS at both levels,
and `signoff run --release` on the same layouts gave SIGNOFF PASS for the
tile and for the top. Every project check of the run passed except
the model's sequence-derived workload, so the release carries that check
open, as stated above, and the block is not signed off. The run and its
report lines are recorded in [runs/release.rst](runs/release.rst).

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
replaced the window length by the segment sizes. The outline figures that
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
clone with an empty HOME passed on commit ff29d64 in 47 minutes, beside the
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
fails, and fails when any step failed. Other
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
