.. ============================================================================
.. checks.rst            Project checks on the routed levels
.. ============================================================================

###############################
Project checks on run release-7
###############################

The project's own checks ran on the routed tile and top of run release-7,
a clean checkout of commit 18d1cd6 (release 1.2) laid out by ``make
signoff NUM_CORES=8``, which ran each of them after the two whole sign-off
runs and ended with every step passed. The hand-off check is run by ``make
handoff``, outside ``make signoff``. Each check is also run once on a bad
input by ``make check-selftest`` and seen to fail there. The results are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 50 12

   * - Check (make target)
     - Result
     - Verdict
   * - reference model (``check-model``)
     - ties, end cell in band (16,641 reads), 31 seam reads equal, 200 sequence-derived reads equal; random scores: 6,061 of 13,866 reads of 75 diagonals or more differ from whole-read traceback
     - pass
   * - sequence-derived workload (``check-model-sequence``)
     - seeds 1 to 5, 2,000 reads each: 0 of 10,000 reads differ from whole-read traceback
     - pass
   * - read schedule (``check-schedule``)
     - S = 30, L = 44: a unit free 356 cycles after its request (360 allowed); 868 read sequences, no run slot held, 45 hold a drain slot's capture
     - pass
   * - feed points against their generator (``check-bumps``)
     - match
     - pass
   * - flow checks (``check-flow-*``)
     - tile +19.3 / +5.7 ps, top +24.7 / +9.4 ps; no router violation and no unrouted net at either level
     - pass
   * - floorplan and scan targets (``check-floorplan-*``)
     - tile 63.5% placed, top 61.6% placed; keep-outs, pin sides, stream order, tile rows, SRAM pairs, routing layers and chains at both levels
     - pass
   * - 24-load rule, synthesized netlists (``check-fanout-*``)
     - tile worst 19, top worst 15
     - pass
   * - 24-load rule, routed netlists (``check-fanout-routed-*``)
     - tile worst 20, top worst 16
     - pass
   * - flat timing, func at SS (``check-flat-func-SS``)
     - S1 36.5 ps, S4 35.4 ps, band ends to steering 32.2 ps (25 required), register to register 29.8 ps; all 46 groups at or above their requirement
     - pass
   * - flat timing, func at FF (``check-flat-func-FF``)
     - worst hold between registers +5.7 ps
     - pass
   * - flat timing, shift at SS and FF (``check-flat-shift-SS``, ``-FF``)
     - worst hold between registers +21.7 ps (SS) and +5.7 ps (FF); 25 groups each
     - pass
   * - scan shift, tile (``check-scan-djd_tile``)
     - 7,723 scan flops in 4 chains traced and shifted
     - pass
   * - scan shift, top (``check-scan-djd_decoder``)
     - 6,218 own scan flops, 52 chains (the tiles' included) traced and shifted
     - pass
   * - four-state run (``check-fourstate``)
     - no control output unknown after reset
     - pass
   * - SLVT share and utilization (``check-vt``)
     - tile 13.9%, top's own 16.4%, block 14.2%; tile 68.1% (68 wanted), top 62.4% (62 wanted)
     - pass
   * - equivalence of the routed tile (``equiv-routed-djd_tile``)
     - EQUIVALENT to the RTL, scan enable held at 0
     - pass
   * - equivalence of the routed top (``equiv-routed-djd_decoder``)
     - EQUIVALENT to the RTL, 34 macros compared at their pins
     - pass
   * - table commit across a slow request crossing (``check-commit-crossing``)
     - 738 rounds, request delayed 0 to 700 ps, 126 with hresetn 0 to 300 ps before the last word's staging, none loaded a cleared word
     - pass
   * - clock report (``clock-report``)
     - at SS: tile pins 279.1 to 311.2 ps, flops in the tiles 510.1 to 569.0 ps, SRAMs 512.5 to 551.2 ps; at FF 168.1 to 201.7, 302.4 to 356.0 and 311.5 to 336.9 ps (runs/clock_tree.txt)
     - written
   * - layout written once (``check-layout-once``)
     - 31 tile files and 26 top files unchanged from the record made once both levels were routed
     - pass
   * - hand-off views (``handoff``)
     - eight SDC read back with no unconstrained endpoint in the functional mode and no unmatched command; VIEWS CHECK PASS (``make handoff HANDOFF_RUN=release-7``)
     - pass

Flat timing reads both levels' routed netlists with the one extraction that
the flow makes, and times the SS and FF libraries against it. In shift mode
it leaves the scan enable free, because the timer passes no clock edge
through a clock gate whose test enable is held at 1; scan and functional
paths are then timed together at the shift clock. Port paths are left to
sign-off, which times them against their budgets.
