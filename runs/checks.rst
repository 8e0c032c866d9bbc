.. ============================================================================
.. checks.rst            Project checks on the routed levels
.. ============================================================================

###############################
Project checks on run release-3
###############################

The project's own checks ran on the routed tile and top of run release-3, a
clean checkout of commit 76fd456 laid out by ``make signoff NUM_CORES=8``,
which ran each of them after the two whole sign-off runs. The same checks
had given the same figures in run release-2 (commit 859c8d9 of an earlier
history, see runs/runs.rst). The hand-off check is run by ``make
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
     - ties, end cell in band, seam reads equal, 200 sequence-derived reads equal
     - pass
   * - sequence-derived workload (``check-model-sequence``)
     - 2 of 2,000 reads differ from whole-read traceback
     - fail, listed in signoff/pending
   * - flat timing, func at SS (``check-flat-func-SS``)
     - S1 36.5 ps, S4 35.4 ps, band ends to steering 30.9 ps; all 46 groups at or above their requirement
     - pass
   * - flat timing, func at FF (``check-flat-func-FF``)
     - worst hold between registers +5.7 ps
     - pass
   * - flat timing, shift at SS and FF (``check-flat-shift-SS``, ``-FF``)
     - worst hold between registers +21.7 ps (SS) and +5.7 ps (FF); scan links into and out of every tile met
     - pass
   * - clock report (``clock-report``)
     - at SS: tile pins 271.3 to 284.0 ps, flops in the tiles 502.0 to 542.9 ps, SRAMs 517.8 to 528.0 ps; at FF 163.7 to 178.9, 298.1 to 333.0 and 308.4 to 321.0 ps (runs/clock_tree.txt)
     - written
   * - scan shift, tile (``check-scan-djd_tile``)
     - 4 chains of 1,930 and 1,931 flops
     - pass
   * - scan shift, top (``check-scan-djd_decoder``)
     - 52 chains, the tiles' included
     - pass
   * - four-state run (``check-fourstate``)
     - no control output unknown after reset
     - pass
   * - SLVT share and utilization (``check-vt``)
     - tile 13.9%, top's own 11.0%, block 13.6%; tile 68.1% (68 wanted), top 62.1% (62 wanted)
     - pass
   * - 24-load rule, synthesized netlists (``check-fanout-*``)
     - tile worst 19, top worst 6
     - pass
   * - 24-load rule, routed netlists (``check-fanout-routed-*``)
     - tile worst 20, top worst 7
     - pass
   * - equivalence of the routed tile (``equiv-routed-djd_tile``)
     - equivalent to the RTL, scan enable held at 0
     - pass
   * - equivalence of the routed top (``equiv-routed-djd_decoder``)
     - equivalent to the RTL, 34 macros compared at their pins
     - pass
   * - flow checks (``check-flow-*``)
     - no router violation and no unrouted net at either level
     - pass
   * - floorplan and scan targets (``check-floorplan-*``)
     - utilization, keep-outs, pin sides, stream order, tile rows, SRAM pairs, routing layers and chains at both levels
     - pass
   * - feed points against their generator (``check-bumps``)
     - match
     - pass
   * - hand-off views (``handoff``)
     - eight SDC read back with no unconstrained endpoint and no unmatched command; views check pass
     - pass

Flat timing reads both levels' routed netlists with the one extraction that
the flow makes, and times the SS and FF libraries against it. In shift mode
it leaves the scan enable free, because the timer passes no clock edge
through a clock gate whose test enable is held at 1; scan and functional
paths are then timed together at the shift clock. Port paths are left to
sign-off, which times them against their budgets.
