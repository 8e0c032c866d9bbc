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

*The routed top (run top-c): twelve tiles in two rows, the west column with
the four frame buffers, the eighteen traceback macros in the south strip.
Drawn by `make routed-picture-djd_decoder`.*

## Status

Figures come from the runs named in the table, on the RTL of commit 2eb09e9
(the tile's RTL unchanged since 5cac7e3) and the layout settings of commit
4979c4c; each run has a record in [runs/](runs/runs.rst), and sign-off
excerpts are in [runs/excerpts/](runs/excerpts/).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 740.7 ps | tile: setup +33.6 ps, hold +2.5 ps (sign-off); top: setup +42.8 ps, hold +6.9 ps (sign-off) | tile-c, top-c |
| setup margin of every recurrence and steering stage | 25 ps | S1 37.4 ps, S4 37.1 ps, steering 46.3 ps (flat timing at SS) | top-c |
| throughput | 4 cycles a diagonal | 4.00 (bench workload) | tile-c, top-c |
| size | about 320,000 cells, LANES 8 to 16 | LANES = 12: 12 x 25,404 + 22,071 = 326,919 synthesized; 428,636 after routing | synth-lanes, top-a, top-c |
| tile utilization | 68% | 68.3% | tile-c |
| top utilization | 62% | 63.0% (routed, with tile and SRAM footprints) | top-c |
| outline | about 2:1 | 619.92 x 308.88 um (2.01:1) | top-c |
| channels between tiles | at most 10 um | 8.64 um | top-c |
| IR drop | 3% (1.0% tile, 2.0% top) | tile: pass (sign-off); top: 1.39% VDD, 1.53% VSS with each tile's own 22.9 mW | tile-c, top-c |
| SLVT share | at most 32% | tile 14.6%, top's own 14.9%, block 14.6% | tile-c, top-c |
| 24-load rule | steering, stall, broadcast | tile worst 21, top worst 8 (routed netlists) | top-c |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF PASS | tile-c, top-c |

## What is closed and what is open

Closed: the specification, interface and review table; the reference
model; the RTL at 12 lanes, frozen (below); the testbench (12 runs, all
passing); coverage of both levels in continuous integration; the tile,
signed off whole in both modes with SIGNOFF PASS; the top routed with no
router violation and no unrouted net, signed off whole in both modes with
SIGNOFF PASS; flat timing of both
routed levels in both modes at SS and FF, with every recurrence and
steering stage above the 25 ps margin; the clock report at the tile pins,
SRAMs and port registers ([runs/clock_tree.txt](runs/clock_tree.txt)); scan
shift through all 52 chains of the routed netlists; a four-state run with no
unknown control output after reset; both routed netlists proved equal to
their RTL; the outline figures ([doc/outline.rst](doc/outline.rst)). The
project's checks and their results are listed in
[runs/checks.rst](runs/checks.rst).

Open, listed in [signoff/pending](signoff/pending) with its figure: the
window-seam case of the traceback, where independent 64-diagonal windows can
duplicate or lose a base at a window edge (the reference model's seam check
fails on the case, ACGG against ACG). Sign-off gives SIGNOFF PASS at both
levels, but the design is not signed off while this project check fails;
its fix needs a third window of traceback memory or half-rate interleaved
writes, an architecture change that has not been made. The top's utilization after routing, 63.0%, is
one point over the specification's 62%. Four surviving mutants of each
level's draw are recorded as equivalent, with their reasons, in
[runs/mutants.rst](runs/mutants.rst); the others are answered by new tests.

## RTL freeze

RTL freeze is declared on the RTL of commit 2eb09e9, which the layouts and
sign-off runs above were built from. From freeze on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and coverage of both levels
runs in continuous integration. The outline figures that freeze joins to the
targets (the tile's cell area and its outline at 68%, the top's own cell
area, the macro areas, and the die that 62% and a 2:1 outline give) are
derived from the routed layouts in [doc/outline.rst](doc/outline.rst).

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
clone with an empty HOME, on the code and testbench of commit 396dd6c,
passed in 31 minutes.

`make signoff-djd_tile` and `make signoff-djd_decoder` run a whole
sign-off. Flat timing of the routed levels is `make check-flat` (both modes
at SS and FF), the clock report `make clock-report`, the outline figures
`make outline`, scan shift `make check-scan-djd_tile check-scan-djd_decoder`,
the four-state run `make check-fourstate` and the threshold share and
utilization `make check-vt`. Other targets are listed in
[tools/README.rst](tools/README.rst) and the Makefile.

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
