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

*The routed top (run release-7, commit 18d1cd6): twelve tiles in two rows, the west column
with the four frame buffers, the eighteen traceback macros in the south
strip. Drawn by `make routed-picture-djd_decoder`.*

## Status

This checkout holds release 1.2 (commit 18d1cd6, run release-7): three
trace units on the 170-diagonal store, 30-diagonal segments and a
44-diagonal convergence region (the specification, sections 8.2 and 9), with
the table commit's handshake mended so that a reset of either domain alone
leaves a whole committed table loaded or LOADED 0 (the specification,
section 10.2, and the interface specification, sections 6.5 and 7). One
`make signoff` from a clean checkout of commit 18d1cd6 gave SIGNOFF PASS at
both levels and passed every project check, `signoff run --release` gave
SIGNOFF PASS at both levels, and `make handoff` passed. The block is signed
off. The tile is unchanged since release 1.0. The commits after 18d1cd6
change records and documents only. Each run has a record in
[runs/](runs/runs.rst), and sign-off excerpts are in
[runs/excerpts/](runs/excerpts/).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 740.7 ps | tile: setup +31.8 ps, hold +5.1 ps at FF; top: setup +32.4 ps, hold +9.4 ps at FF (sign-off) | release-7 |
| setup margin of every recurrence and steering stage | 25 ps | S1 36.5 ps, S4 35.4 ps, band ends to steering 32.2 ps, all 46 groups met (flat timing at SS, both modes at SS and FF pass) | release-7 |
| throughput | 4 cycles a diagonal, 768 state updates at 16 lanes | 4.00 cycles a diagonal (540 slots for 540 more diagonals), 576 state updates every 4 cycles at 12 lanes (bench workload); the schedule search holds no run slot in 868 read sequences | commit 671a54b |
| traceback against whole-read traceback | equal | sequence-derived reads: 0 of 10,000 differ (model, seeds 1 to 5; also 0 on seed 6), 0 of 16 (bench); 31 seam reads equal; random scores: 6,061 of 13,866 reads differ (Horologium-DJD specification, section 9.5) | trace3 |
| size | about 320,000 cells, LANES 8 to 16 | LANES = 12: 12 x 25,404 synthesized tile cells; 431,386 standard cells after routing (check-vt count) | release-7 |
| tile utilization | 68% | 68.1% | release-7 |
| top utilization | 62% | 62.4% (routed, with tile and SRAM footprints) | release-7 |
| outline | about 2:1; die at most 198,000 um2 (top), 7,900 um2 (tile) | 619.92 x 314.28 um (1.97:1, 194,828 um2), as release 1.0; tile 76.032 x 102.6 um (7,800.9 um2) | trace3-5 |
| IR drop | 3% (1.0% tile, 2.0% top) | top: 1.35% VDD, 1.23% VSS; tile: 0.27% VDD, 0.23% VSS; SRAM power is an estimate (doc/integration.rst, section 3) | release-7 |
| SLVT share | at most 32% | tile 13.9%, top's own 16.4%, block 14.2% | release-7 |
| 24-load rule | steering, stall, broadcast | tile worst 20; top worst 16 routed | release-7 |
| table commit across resets | a reset of one domain leaves the committed table or LOADED 0 | bench: core reset at 29 clk offsets and hresetn at 15 hclk offsets in two forms, each read checked; crossing bench: 738 rounds with the request delayed 0 to 700 ps, none loaded a cleared word | commit 18d1cd6 |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 passed), with --release 28; top: SIGNOFF PASS (29 passed), with --release 30 | release-7 |

## What is closed and what is open

Closed: the specification of three trace units, 30-diagonal segments and
a 44-diagonal region, with the derivation of L from the banks' read
capacity and an exhaustive search of the read schedule (`make
check-schedule`: a unit free 356 of 360 cycles after its request, a store
span of 168 of 169 slots, no run slot held in 868 read sequences), and its
review (the review table, section 5, seven findings, all answered); the
reference model at S = 30, L = 44, whose five-seed sequence check passes (0
of 10,000 reads differ, and 0 on seed 6); the RTL; the testbench (12 runs,
all passing, among them the store reads of every trace predicted word by
word with all three units tracing, every read length from 58 to 113
diagonals back to back, captures in consecutive slots under a held output,
and the table commit's clk edges, which kill top mutants 100 and 104); the
top laid out on the outline and pins of release 1.0 at 62.4% with 0 router
violations, the routed top EQUIVALENT to the RTL; the project's flow,
floorplan, load, utilization and threshold, four-state, scan-shift, flat
timing (both modes at SS and FF) and clock-report checks on that layout;
`check-layout-once` in a real `make signoff`; signoff/pending holds no
open item; the table commit across resets of one domain (a core reset that
CORE_RESET shows while BUSY reads 1 lets the commit complete after it, an
AHB reset leaves a whole table or LOADED 0 after ten settling cycles, and a
copy ends only when the request is still seen three edges after its last
word), with bench tests at every reset offset around the copy's end and a
crossing bench with the request delayed up to 700 ps (`make
check-commit-crossing`), both of which failed on the RTL before the mend;
and release 1.2 itself: run release-7 was `make signoff` from a clean
checkout of commit 18d1cd6, with SIGNOFF PASS at both levels and every
project check passed (`signoff: every step passed`, check-model-sequence,
check-commit-crossing and check-layout-once included), `signoff run
--release` at both levels with SIGNOFF PASS, and `make handoff
HANDOFF_RUN=release-7` with VIEWS CHECK PASS
([runs/release.rst](runs/release.rst), [runs/checks.rst](runs/checks.rst)).

Earlier candidates: run release-4 (commit 169f2c1) failed the top's
design item on a thirteenth bench run (twelve allowed), which commit
671a54b fixes; run release-5 (commit 671a54b) gave the tile SIGNOFF PASS
and had passed every top item that ended when its session ended, DRC still
running.

Open: a bench case with every trace unit on one bank for a whole trace
could not be built: at S = 30 and L = 44 every segment trace starts on an
odd diagonal, and no path found keeps one bank for a whole trace, so the
bank run predicts every read's word instead. The unproven mutant survivors
of [runs/mutants.rst](runs/mutants.rst) (tile 18/19, 102, 108; top 23,
28/29, 94, 101/106; top 31 and 107 in the draw of run release-7) have
reasons there but no test, since no difference at a port or register was
found. Short reads that follow a long read closely
can hold a drain slot's capture while they wait for a unit (45 of the 868
searched sequences); no run slot is held. Every figure through an SRAM
rests on the kit's typical-only SRAM models and is an estimate. Sign-off's
power total (424.3 mW) counts the SRAMs twice, at their models' power and
at the limits' 74 mW, and the drop analysis takes the same figures; the
integration notes, section 3, give the parts. Sign-off's DRC ran on 397 of
the top's 1,984 windows and 36 of the tile's 88 (its default draw), not on
the whole die. The bench's commit tests place each reset at one clock
alignment per offset, and the extra synchronizer edge of a metastable
sample is argued in the specification, section 10.2, not simulated. The
bench runs take 55 s locally (142 s in sign-off's run) against the 40 s
that sign-off suggests for its gate-level and mutant runs. No ECO script or
metal patch was needed for this layout; the flow's own ECO stages
(flow/djd_decoder/eco_setup_vt.tcl, eco_hold_vt.tcl) run in every layout.

## Release 1.2

Release 1.2 is commit 18d1cd6: release 1.1 with the table commit's
handshake mended (commit bce3217) and its tests. One `make signoff
NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"` from a clean checkout of that
commit (run release-7) gave SIGNOFF PASS at both levels (tile 27 items
passed, top 29) and passed every project check; `signoff run --release` on
the same layouts gave SIGNOFF PASS for the tile (28) and for the top (30);
and `make handoff HANDOFF_RUN=release-7` ended with VIEWS
CHECK PASS. The run and its report lines are recorded in
[runs/release.rst](runs/release.rst), and what changed for the integrator
in [doc/integration.rst](doc/integration.rst), section 1.

## Release 1.1

Release 1.1 is commit a8e76e9, with three trace units, the 170-diagonal
store and the 44-diagonal region. One `make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 6 --record"` from a clean checkout of that commit (run
release-6) gave SIGNOFF PASS at both levels (tile 27 items passed, top 29)
and passed every project check; `signoff run --release` on the same
layouts gave SIGNOFF PASS for the tile (28) and for the top (30); and `make
handoff HANDOFF_RUN=release-6` ended with VIEWS CHECK PASS. The run and
its report lines are recorded in [runs/release.rst](runs/release.rst),
and what changed for the integrator in
[doc/integration.rst](doc/integration.rst), section 1.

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
61e93e2). Five more built the three trace units: the units, segments and
region (the failing sequence check, commit b129f90), reads issued in the
decision cycle from a registered code (a setup miss of 124 ps, commit
cbdf4c4), one next-cell block and the band best taken from the tile ports
(a setup miss and the utilization check, commit 25a1d46), and defined unit
indices (the equivalence check, commit 169f2c1). The tile's netlist is
unchanged by them. The outline figures that
freeze joins to the targets are derived from the routed layouts in
[doc/outline.rst](doc/outline.rst).

## Build and test

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, GNU make, Python 3,
bc and a C++ compiler (g++, for the schedule search). `build/` may be a link to a folder outside the checkout.

The test command, which continuous integration runs, is:

    make ci

It runs two halves side by side: the lock, design, bench and mutants
checks of sign-off on the top, coverage of both levels, the reference
model's checks, the traceback's worst-case schedule search (`make
check-schedule`), the feed points against their generator and the commit
crossing bench (`make check-commit-crossing`) in the background (log in `build/ci/function.log`, printed after it), and both
levels through detailed routing, their early sign-off, equivalence of
their last netlists, and the project's own checks (floorplan and scan
targets, the 24-load rule on the synthesized and routed netlists, flow
slack, router violations and unrouted nets against the pending list); then
each check's failure on a bad input. It fails when either half or the
self-tests fail. A run from a fresh clone of commit 50cd8d2's tree with an
empty HOME passed in 1,378 s (23 minutes), beside `make handoff` of run
release-6 for its first minutes. The serial target it replaced took 2,275
s in the last run recorded before it, and 28 to 61 minutes in earlier
runs.

`make signoff-djd_tile` and `make signoff-djd_decoder` run a whole
sign-off. Flat timing of the routed levels is `make check-flat` (both modes
at SS and FF), the clock report `make clock-report`, the outline figures
`make outline`, scan shift `make check-scan-djd_tile check-scan-djd_decoder`,
the four-state run `make check-fourstate`, the commit crossing bench `make
check-commit-crossing` and the threshold share and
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
