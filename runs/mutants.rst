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
answered by a new test; the other four change only state that no port can
show, and are recorded here with the reason. The design and the draw were
left as they are.

=========  ======================================  ============================================
survivor   mutation                                outcome
=========  ======================================  ============================================
15         rtl/djd_lane.sv line 54, bit 5 of the   answered: the wrap test now sends joint-stay
           right metric stuck at 0 in the final    reads whose last joint stay ties with a
           comparison of lane 3, cell 1            joint shift at p = 1, for each base, with
                                                   tied metrics of several bit patterns; the
                                                   mutant gives a base count of 3 against the
                                                   model's 2 in four of the five reads
19         rtl/djd_metric_history.sv line 50,      equivalent: the stray valid bit reaches the
           reset value 0001 in cell 1's valid      joint candidate only during the empty slot
           history                                 that follows every core reset, or the first
                                                   preload slot, when no cell is inside the
                                                   lattice
96         rtl/djd_metric_history.sv line 50,      equivalent: the history's clock gate is
           the high history keeps no reset         open during reset, so it shifts in the
                                                   neighbour's cleared valid bit and holds 0
                                                   after five of the sixteen reset cycles
102        rtl/djd_band_cell.sv line 108,          equivalent: it matters only where the own
           complement-stay select stuck at 1 in    cell is invalid and the cell above valid;
           cell 2                                  such a cell lies outside the lattice, whose
                                                   metric and code are unspecified
108        rtl/djd_tile_control.sv line 244, the   equivalent: the preload of every read
           template frame gate loses its reset     shifts all 36 template registers before
           term                                    diagonal 0, and no cell can be valid
                                                   before it
=========  ======================================  ============================================

For each survivor the mutation was written by hand into a copy of the RTL
outside the repository and switched on in one tile and in all twelve. The
new test failed on survivor 15 (``BENCH FAIL: 4 errors in test wrap``,
"base count 3, model 2") and passes on the design. For the four others all
bench runs passed with the mutation, and a trace of every cell's valid bit
over eight runs matched the design's. Whether sign-off's next draw catches
survivor 15 has not been run yet.

2  Top
======

The top's first whole sign-off of run top-c passed its mutant check with six
survivors. Two are answered by new checks; the other four change nothing
that the specification lets a port show. The tests were run against the
sign-off's own mutant netlist, one mutant at a time.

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
28         rtl/djd_sequencer.sv line 443, first    equivalent: first matters only on diagonals
           leaf of tile 9 stuck at 0               0 and 1, where tile 9's cells lie outside
                                                   the lattice and are invalid
100        rtl/djd_table_commit.sv line 108,       equivalent within the specification: the
           claim wait starts counted out           copy starts a few clk cycles earlier, while
                                                   no read can start, and the commit's length
                                                   is left free
101        rtl/djd_steering.sv line 147, the       equivalent: every read's preload clears the
           diagonal count keeps no reset           count before a run slot reads it
111        rtl/djd_sequencer.sv line 320, the      equivalent: the stale tag lasts one cycle,
           traceback's unit tag keeps no reset     while the traceback's loop clock is off
=========  ======================================  ============================================

The check for survivor 16 holds the reset release to the fourth edge, which
the interface specification (section 7, Resets) now states; it had said
within four cycles. All bench runs pass on the design and on the four
equivalent mutants; that agrees with the arguments above but is not a
proof. The second whole run of top-c, with the tile's new test but before
the two new checks, already caught survivor 0; survivors 16, 28, 100, 101
and 111 remained in it. Whether the next draw catches survivor 16 has not
been run.
