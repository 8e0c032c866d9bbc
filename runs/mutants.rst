.. ============================================================================
.. mutants.rst           Surviving mutants of both levels' draws
.. ============================================================================

#########################################
Surviving mutants of runs tile-c, top-c
#########################################

1  Tile
=======

The tile's whole sign-off of run tile-c passed its mutant check with five
survivors. Each was worked through against the specification. One is
answered by a new test. Of the four that were recorded as equivalent on
reasoning alone, one is now proved with the equivalence checker and three
stay unproven (sections 3 and 6). The design and the draw were left as they
are.

=========  ======================================  ============================================
survivor   mutation                                outcome
=========  ======================================  ============================================
15         rtl/djd_lane.sv line 54, bit 5 of the   answered: the wrap test now sends joint-stay
           right metric stuck at 0 in the final    reads whose last joint stay ties with a
           comparison of lane 3, cell 1            joint shift at p = 1, for each base, with
                                                   tied metrics of several bit patterns; the
                                                   mutant gives a base count of 3 against the
                                                   model's 2 in four of the five reads
19         rtl/djd_metric_history.sv line 50,      unproven: the stray valid bit reaches the
           reset value 0001 in cell 1's valid      joint candidates of cells 0 to 2 three loop
           history                                 edges after a core reset, when no cell is
                                                   inside the lattice, so no valid bit changes;
                                                   it does change their codes and metrics (the
                                                   tile alone differs at dec_code[24] in frame
                                                   46), and such metrics are never cleared
                                                   (section 3.3)
96         rtl/djd_metric_history.sv line 50,      proved: ``make mutant-equiv-tile96`` shows
           the high history keeps no reset         u_hi_history equivalent with its real clock
                                                   gate, reset and valid input (section 3.2)
102        rtl/djd_band_cell.sv line 108,          unproven: with sh = 0, the own cell invalid
           complement-stay select stuck at 1 in    and the cell above valid, the complement
           cell 2                                  stay turns valid with the own cell's metric;
                                                   that cell lies outside the lattice, so its
                                                   valid bit is unchanged, but its code is, and
                                                   it is written to the traceback banks (tile
                                                   alone: dec_code[25] in frame 40, section
                                                   3.3)
108        rtl/djd_tile_control.sv line 244, the   unproven: the template frames and their
           template frame gate loses its reset     valid bits keep their values through a core
           term                                    reset (tile alone: lo_tpl_out[0] in frame
                                                   33); no cell turns valid before the preload
                                                   has replaced all 36 frames, but the stale
                                                   frames change metrics of invalid cells
                                                   (section 3.3)
=========  ======================================  ============================================

For each survivor the mutation was first written by hand into a copy of the
RTL outside the repository and switched on in one tile and in all twelve.
The new test failed on survivor 15 (``BENCH FAIL: 4 errors in test wrap``,
"base count 3, model 2") and passes on the design. For the four others all
bench runs passed with the mutation, and a trace of every cell's valid bit
over eight runs matched the design's. Whether sign-off's next draw catches
survivor 15 has not been run yet.

2  Top
======

The top's first whole sign-off of run top-c passed its mutant check with six
survivors. Two are answered by new checks. Of the four that were recorded as
equivalent, survivor 111 is now proved with the equivalence checker,
survivor 100 is shown not to be equivalent and is answered in section 5, and
survivors 28 and 101 stay unproven (sections 3 and 6).

=========  ======================================  ============================================
survivor   mutation                                outcome
=========  ======================================  ============================================
0          rtl/djd_tile_control.sv line 315, bit   answered: the wrap test now sends, for each
           6 of a joint-stay score stuck at 0 in   of the 16 states, a 19 by 19 read whose
           tile 11                                 last joint stays fall in tile 11, with stay
                                                   scores 8'h55 and 8'hAA; the mutant gives
                                                   score 0b2a against the model's 0bea
16         rtl/djd_reset_sync.sv line 16, the      answered: the monitor now fails a tready
           first synchronizer stage keeps no       that returns before the fourth edge after a
           reset                                   core reset, and the reset test releases
                                                   rst_n at four points of the clock period;
                                                   the mutant gives tready at the third edge
28         rtl/djd_sequencer.sv line 443, first    unproven: tile 9's cells lie outside the
           leaf of tile 9 stuck at 0               lattice on diagonals 0 and 1, so no valid
                                                   bit changes; on diagonal 0 they lose the
                                                   origin code 7 for code 0, which is written
                                                   to the traceback banks, and their metrics
                                                   change (section 3.3)
100        rtl/djd_table_commit.sv line 108,       answered (section 5): the copy starts 0, 1,
           claim wait starts counted out           3 or 4 cycles earlier by loop phase, which
                                                   the interface specification now rules out
                                                   and the commit test measures; ``make
                                                   mutant-equiv-top100`` differs at
                                                   trn_wr_data_read[0] in frame 24
101        rtl/djd_steering.sv line 147, the       unproven: the sequencer's side is proved
           diagonal count keeps no reset           (``make mutant-equiv-run-order``), the
                                                   steering's side ends without an answer
                                                   (section 3.3), on the older RTL and again
                                                   on commit 8e860a8
111        rtl/djd_sequencer.sv line 320, the      proved: ``make mutant-equiv-top111`` shows
           traceback's unit tag keeps no reset     the sequencer driving traceback equivalent
                                                   (section 3.2), on the older RTL and again
                                                   on the rewritten sequencer of commit
                                                   8e860a8
=========  ======================================  ============================================

The check for survivor 16 holds the reset release to the fourth edge, which
the interface specification (section 7, Resets) now states; it had said
within four cycles. All bench runs pass on the design and on the four
mutants first recorded as equivalent. The second whole run of top-c, with
the tile's new test but before the two new checks, already caught survivor
0; survivors 16, 28, 100, 101 and 111 remained in it. Whether the next draw
catches survivor 16 has not been run. Survivor 100 is answered in section 5.

3  Equivalence runs
===================

3.1  Method
-----------

Each run compares the design's RTL with a copy that carries one mutant. The
copies are written to ``build/mutants`` by ``scripts/mutant_copy.py``, from
the place and change that sign-off's ``mutants.csv`` gives for the draw, and
the script stops when an edit does not match the RTL exactly once. Both
designs start from a reset of ``rst_n``, which stays free afterwards, so a
later reset can come at any time and last any number of cycles. ``scan_en``
is held at 0.

The mutated unit stands in a context module of ``tests/mutants``. A context
gives the unit the drivers that it has in the decoder, makes every other
input free, and shows what the decoder reads of the unit. Every behaviour of
the unit in the decoder is therefore one of the context's, and a proof in the
context holds in the decoder. The history context also holds the tile reset
low for at least 16 cycles, the minimum width of the specification, section
10.3, which the registered copy of the synchronized reset keeps. Where a
context restricts an input by the behaviour of another unit, a run of its own
proves the restriction on that unit. The make targets are in
``tools/mutant_equiv.mk``.

3.2  Results
------------

The runs were made again on the RTL of commit 8e860a8, with the rewritten
sequencer and the segment traceback, on the machine beside a whole sign-off
run, which makes the times longer than those of the first runs on this RTL
(commit 859c8d9 of the earlier history, see runs/runs.rst). The trace,
steering and commit contexts were first brought to the ports of that RTL. The trace context now
also joins the store hold, the two capture hold signals and the diagonal
number that pass between the sequencer and traceback (``store_hold``,
``request_blocked``, ``next_unit_busy`` and ``next_diagonal``). The commit
and run-order contexts leave those three hold inputs of the sequencer free.
The steering context's restriction still matches the sequencer. The held
slot inputs now carry the 7-bit diagonal index in place of the bank bit, and
the run-order run proves the restriction again on this RTL.

The runs are listed in the following table, with the checker's own wall
time. Frames count from the start of the reset. The checker's result lines
are kept in ``tools/mutant_equiv.txt``.

==========================  =============================================  =========================  =============
target                      mutant and context                             verdict                    time
==========================  =============================================  =========================  =============
``mutant-equiv-tile96``     tile 96, u_hi_history with its clock gate, a   equivalent                 15 s
                            tile reset of at least 16 cycles and the
                            neighbour's cell valid register, which the
                            same reset clears. The valid output is shown
                            outside the reset, because the tile reads it
                            only into cell 2's s1_joint_valid, which the
                            reset clears.
``mutant-equiv-top111``     top 111, the sequencer and traceback as the    equivalent                 26 s
                            decoder connects them, with the store and
                            capture holds and the diagonal number between
                            them, on one reset, since their registered
                            copies of the core reset load at the same
                            edge
``mutant-equiv-run-order``  the sequencer against itself with its four     equivalent                 4 s
                            steering outputs held between phase 0 cycles
                            and the run slot held until two advancing
                            preload slots since the reset, every input
                            free
``mutant-equiv-top101``     top 101, the steering with the held inputs     no answer, the search's    729 s
                            above                                          share of the budget used
                                                                           up, no relation found
``mutant-top94-alone``      top 94, the template feeder alone, every       no answer, no relation     695 s
                            input free                                     between the registers
                                                                           found
``mutant-equiv-top94``      top 94, the template feeder with read_done     no answer, no relation     625 s
                            passed on only while it reports the read's     between the registers
                            length known, as the sequencer gives it        found
``mutant-equiv-top100``     top 100, the table commit beside the           differs at                 0.9 s
                            sequencer, write address and data shown with   trn_wr_data_read[100],
                            the enable                                     frame 24
``mutant-equiv-selftest``   top 28 in the context of top 111, and tile 96  differ at tile_first[9],   29 s, 0.6 s
                            with a one-cycle reset, which the decoder      frame 95, and at
                            never gives                                    stay_valid_read, frame 42
``mutant-tile-ports``       tiles 19, 96, 102 and 108, the tile alone      differ at dec_code[24],    5 to 6 s each
                                                                           [28] and [25] and at
                                                                           lo_tpl_out[0], frames 46,
                                                                           46, 40 and 33
``mutant-decoder-tile19``   tile 19 in all twelve tiles of the decoder,    differs at bank 0 macro 0  307 s
                            the macros as boxes                            wd_in[30], frame 77
==========================  =============================================  =========================  =============

Every verdict is the same as on the RTL of commit dcf9d22, where these runs
were first made. Survivor 111 stays equivalent on the rewritten sequencer.
Survivor 101 again ends without an answer: its search used up its share of
the 900 s budget at 728 s (419 s, with no relation found, on the first run
on this RTL), so it stays unproven (section 3.3). Survivor 94 was run for
the first time here, in two contexts, and both ended without an answer
(section 3.3). Survivor 100 now differs first at
trn_wr_data_read[100] instead of [0], in the same frame, and survivor 19 in
the decoder at bit 30 of the same macro's data pins instead of bit 33. The
tile's RTL is unchanged since commit dcf9d22.

Wider contexts were tried first, on the RTL of commit dcf9d22 alone, and
have not been repeated. The whole tile around survivor 96, with the same
reset and neighbour register, stopped at its budget after 819 s, and the top
with tiles and macros as boxes stopped after 672 s on survivor 111. On
survivor 100 the same top differs at the tile 0 write enable in frame 136.
The whole decoder with survivor 108 in all tiles, run as
``mutant-decoder-tile19`` runs survivor 19, stopped at its budget after
657 s with no relation between the registers found. The sequencer and
steering together, without the held inputs, ended on survivor 101 without
an answer. PDR runs of the open tools, on that pair and on the steering with
the held inputs, were stopped after 20 and 15 minutes without an answer.

3.3  What stays unproven
------------------------

Survivors 19, 102 and 108 of the tile and 28 of the top change no valid bit.
What they change is the metrics of invalid cells and, for 19, 102 and 28,
the decision codes of cells outside the lattice. The decision writer drives
the codes onto the traceback macros' data pins in every cycle, and for 102
and 28 it also writes them in run slots. At the ports these changes cannot
show, for five reasons. From diagonal 1 on, a cell of the band that lies
inside the lattice always has a valid candidate, because the band keeps
j >= 17 at p = 0 and i >= 18 at p = 35. A valid result takes only valid
candidates, since the comparison never lets an invalid input beat a valid
one. Traceback starts from a valid band best and follows each valid cell's
code to a valid predecessor. The score beat is the only port that carries a
metric, and its score is that of the end cell, which is valid. The AHB
registers show no metric.

The checker cannot take these steps. Metrics of invalid cells have no reset
and pass from cell to cell through further invalid cells, so once they
differ the mutant's state does not rejoin the design's. A proof needs the
relation that the two agree wherever a cell is valid, and the checker found
no such conditional relation in any run here. It compares the macros at
their pins in every cycle, so the codes on the data pins fail the decoder
even where no write follows, as the run on survivor 19 shows. A proof would
need an invariant over the validity of every cell, or the macros modelled
as memory together with the trace. The bench runs pass on these four
mutants, and sign-off's gate-level runs pass from random register contents,
but neither is a proof.

Survivor 101's stale count lasts until the next preload, for any number of
cycles. The run-order proof shows that the sequencer gives the steering no
run slot before that, and changes its slot inputs only in phase 0, but the
steering behind those inputs still needs the relation that the counts agree
after a preload, which the search did not find.

Survivor 94 removes one term of the feeder's end flag. The term counts
only in the cycle after the read's last beat was taken, while that read's
end is not yet in the queue of read ends, and only with a pop, and it then
asks whether the frame being injected is the read's final frame. That frame
is written to the buffer from the stage at the earliest in the cycle of
that term, and reaches the injection queue two cycles later, so the frame
being injected is an earlier one and the term is 0 in the design too. The
argument needs a read to end only after its length is known, since a read
end that comes before it leaves the buffer's read pointer inside the read
while the injection count starts again. The sequencer ends a read only
after both feeders have reported its length. eqcheck found no relation
between the registers in either context, the feeder alone or with that
restriction, so the survivor stays unproven; a proof would need the
relation between the injection count, the buffer pointers and the stage as
an invariant.

Survivor 100 is not equivalent. The claim's two-cycle wait is redundant,
since the idle flag is low in the cycle after any decision that starts a
read, so the earlier copy never meets a read. It moves the tile writes, the
acknowledge and ``table_loaded`` earlier by up to four cycles. While the
interface bounded their lag only from above, the earlier copy broke no
stated rule. The interface specification, section 6.5, now gives their
earliest edges, and section 5 gives the check that catches it.

4  Draws on the segment traceback
=================================

The top was drawn again after the traceback change, on commit 3065da9 of the
earlier history (the RTL of commit 8e860a8), by
continuous integration's mutant check (the default draw) and by one run with
``--seed 2`` (``signoff run signoff/djd_decoder.toml --only mutants --seed
2``). Both passed. Every mutant of traceback, the decision writer and the
store holds in either draw was caught, most by the ``short,origin`` and
``review,seam`` runs. The survivors are given in the following table.

=========  ======================================  ============================================
survivor   mutation                                outcome
=========  ======================================  ============================================
29         rtl/djd_sequencer.sv line 433, first    no port difference (section 6), as
(default)  leaf of tile 9 stuck at 0               survivor 28 of section 2 (the same leaf)
101        rtl/djd_tile_control.sv line 74, the    answered: the wrap run now sends reads
(default)  tie term of the tile best stuck at 1    whose sixteen states tie everywhere, with
           in tile 6                               a trace start in every tile; on the
                                                   check's own mutant build it fails with
                                                   "read 9: base 0 is 3, model 0 (got
                                                   TAAAAAAA, model AA)" and the same for read
                                                   10, the two reads that start in tile 6
104        rtl/djd_table_commit.sv line 108,       answered (section 5), the same edit as
(default)  claim wait constant bit inverted        survivor 100 of section 2
106        rtl/djd_steering.sv line 147, the       no port difference (section 6), as survivor
(default)  diagonal count keeps no reset           101 of section 2 (the same register)
23         rtl/djd_sequencer.sv line 370, slot D   unproven: the extra injection of slot D has
(seed 2)   injects a frame                         an index past the strand's end, so it is
                                                   injected invalid without a buffer read, and
                                                   the drain slots use no frame; not proved
                                                   (section 6)
94         rtl/djd_feeder.sv line 132,             unproven: the flag is read only in the
(seed 2)   inject_before_taken stuck at 0          cycle after a read's last beat was taken,
                                                   before its end is queued, and with a pop;
                                                   it then needs the final frame at the queue
                                                   head, which that beat has not yet reached
                                                   through the stage and the buffer; eqcheck
                                                   found no relation (section 3.3)
105        rtl/djd_metric_history.sv line 50, the  proved by ``make mutant-equiv-tile96``, the
(seed 2)   valid history of tile 5, cell 2 keeps   same edit as tile survivor 96 in another
           no reset                                history with the same drivers (section 6)
=========  ======================================  ============================================

The default draw caught 29 of 30 mutants (one proved equivalent by the
check itself) and 17 of 20 control mutants, and the draw of seed 2 caught
29 of 30 and 18 of 20, against bars of 85% and 70%.

5  Commit timing
================

Survivor 100 of section 2 and survivor 104 of section 4 are one edit in two
draws: ``claim_wait <= '0`` at rtl/djd_table_commit.sv line 108 becomes
``2'b10``. The claim is then settled as soon as the request is seen, and
the copy starts 0, 1, 3 or 4 clk edges early by the loop phase. Neither
specification gave an earliest edge for the copy, so no test could fail on
it. The interface specification, section 6.5, now gives the edges, counted
from the hclk edge that ends the CTRL write's data phase: the copy starts
and clears the loaded flag at edge 6 to 9, and the flag and the acknowledge
are set 30 edges later, at 36 to 39. Section 6.3 gives how the register
bus sees each change.

The commit test (run ``reset_ahb,commit``) now ends with twelve pairs of
commits of an idle array, at clock and loop-phase alignments spread by the
waits between them. One commit of each pair reads STATUS in every hclk
cycle and places each change of LOADED and BUSY in a window of clk edges,
and the other writes TABLE until a write is taken, which places the
acknowledge. A window that holds no edge of the specified range fails.

The check was first run on copies of the RTL in the build folder, built with
the bench. Its results are given in the following table.

==================================  ===============================================
RTL                                 run ``reset_ahb,commit``
==================================  ===============================================
design                              BENCH PASS
``claim_wait`` reset ``2'b10``      BENCH FAIL: 10 errors, first "commit trial 2:
(survivors 100 and 104)             table_loaded rose at clk edge 34 to 35, 36 to
                                    39 specified"
``claim_wait`` reset ``2'b01``      BENCH FAIL: 8 errors, as above
==================================  ===============================================

The default draw (``signoff run signoff/djd_decoder.toml --only mutants``)
was then run with the bench before and after the change. The results are
given in the following table.

=========  ===================================  ===================================
item       bench of commit f6c1fdf              with the commit timing check
=========  ===================================  ===================================
all        29 of 30 (96.7%), survivor 29,       29 of 30 (96.7%), survivor 29,
           mutant 9 proved equivalent           mutant 9 proved equivalent
control    19 of 20 (95%), survivor 104,        20 of 20 (100%), 104 caught by
           99 proved, 106 set aside             ``reset_ahb,commit``, 99 proved,
                                                106 set aside
time       1129 s                               1102 s
=========  ===================================  ===================================

Both runs, and the mutant builds above, used a copy of the tree in the build
folder with model/djd_model_pkg.sv and model/djd_model_check.sv of commit
e57c615, whose segment sizes (S = 41, L = 40) are those of the RTL. With the
model of commit f6c1fdf (S = 30, L = 44) the check stops before any mutant,
because the bench fails with no mutant on: "run test=random,seed=1 of djd_tb
does not pass on the RTL as Yosys reads it: ... read 12: base 2 is 2, model
0". The mutant check fails on that ground until the RTL takes the model's
sizes. All twelve bench runs passed on the copy (``tb/run.sh``, 32.8 s of
runs in all).

6  Survivors without a difference at the ports
==============================================

The survivors still open were worked through again for a difference at a
port or a register that a test could show. None was found. Survivor 105 is
proved equivalent by an existing run, and for the others the following table
gives the reason that no difference can reach a port or a register. These
reasons are arguments from the RTL, not proofs, and none of these survivors
has a test. Four facts carry most of the reasons. A cell is valid only
when both its frames are valid, which is inside the lattice. Diagonal 0 takes
no candidate from before it, and diagonal 1 no joint candidate. A valid
result takes only valid candidates, and from diagonal 1 on every lattice cell
of the band is valid. Traceback follows only the codes of valid cells, and
the score beat and the band best carry only valid metrics.

=============  ======================================  ============================================
survivor       mutation                                why no port or register can show it
=============  ======================================  ============================================
tile 18, 19    cell 1's valid history resets to 0001   The stray bit reaches stay_valid three loop
                                                       edges after the reset, in the flush slot,
                                                       while every frame is still reset invalid,
                                                       so no valid bit changes. Only metrics and
                                                       codes of invalid cells change, which the
                                                       four facts keep from every port.
tile 102       cell 2's complement-stay valid also     With sh = 0 the candidate of lattice cell
               takes the cell above when sh = 0        (i, j) is (i, j-1) at the same position,
                                                       and the cell above is (i+1, j-2). That one
                                                       is valid only with j >= 2, and then
                                                       (i, j-1) is a lattice cell of the band
                                                       after diagonal 0, so it is valid already.
                                                       A lattice cell's candidates therefore do
                                                       not change, and cells outside the lattice
                                                       stay invalid.
tile 108       the template frame gate loses its       The template frames keep their values
               reset term                              through a core reset. Every read starts
                                                       with 36 preload cycles in which both
                                                       chains shift, which replace all 36 frames
                                                       before diagonal 0, and diagonal 0 takes
                                                       nothing from before it.
top 23         slot D of a read's final diagonal       Rule 1 keeps the end cell in the band, so
               injects a frame                         the frame injected after diagonal D has an
                                                       index past its strand's end. The feeder
                                                       sends it invalid without a buffer read,
                                                       the read end flushes its queue, and the
                                                       frame reaches only drain diagonals, which
                                                       write no decisions.
top 28, 29     tile 9's first leaf stuck at 0          Tile 9 holds p = 27 to 29, and the lattice
                                                       cells of diagonals 0 and 1 lie at p = 23
                                                       and 24, so tile 9's cells stay invalid on
                                                       both diagonals whatever the flag. From
                                                       diagonal 2 on the flag is not used.
top 94         inject_before_taken stuck at 0          The term counts only in the cycle after a
                                                       read's last beat is taken, before its end
                                                       is queued, and with a pop. The final frame
                                                       is then still on its way through the stage
                                                       and the buffer, so the term is 0 in the
                                                       design as well (section 3.3). Not proved.
top 101, 106   the steering's diagonal count keeps     The count is read only in run slots, and
               no reset                                the sequencer gives none after a reset
                                                       before a preload slot (``make
                                                       mutant-equiv-run-order``), which clears
                                                       it. The current check sets 106 aside as
                                                       touching only unused reads.
top 105        the valid history of tile 5, cell 2     Proved: the edit of tile survivor 96 in
               keeps no reset                          another history. Both histories take a
                                                       valid register that the tile reset clears,
                                                       their clock gates open during the reset,
                                                       and their output is read only into
                                                       s1_joint_valid registers that the reset
                                                       clears, which is the context of ``make
                                                       mutant-equiv-tile96``. That run gives
                                                       EQUIVALENT again on the current RTL (5 s).
=============  ======================================  ============================================

On the RTL of commit 169f2c1 (runs release-5 and release-6) the default
draw numbers the edit of survivors 28 and 29 as survivor 31, at line 446
of rtl/djd_sequencer.sv; the reason in the table above holds for it.
On the RTL of commit 18d1cd6 (run release-7, with the mended table commit)
the top's default draw left two survivors: 31, the same edit, and 107, the
steering diagonal count's lost reset at line 147 of rtl/djd_steering.sv,
which is survivor 106 of run release-6 and the edit of survivors 101 and
106 above. The five mutants drawn in the register slave, the commit unit
and their synchronizers were caught, four by the bank run and one by the
run ``reset_ahb,commit,commit_core_reset,commit_ahb_reset``. The tile's survivors were 18, 96, 102
and 108, as before.

The decision writer drives the codes of invalid cells onto the traceback
macros' data pins, so an equivalence check that compares the macros at
their pins still finds survivors 18, 19, 102 and 28 different (section 3.2).
That difference stays inside the block.

The draw of seed 2 was run again with the commit timing check, on the same
copy of the tree as section 5 (``signoff run signoff/djd_decoder.toml --only
mutants --seed 2``, 954 s). It passed with 29 of 30 mutants and 18 of 20
control mutants caught, and its survivors are still 23, 94 and 105 of the
table above, as in section 4.
