.. ============================================================================
.. checks.rst            Project checks on the routed levels
.. ============================================================================

####################################
Project checks on runs tile-c, top-c
####################################

The project's own checks ran on the routed tile of run tile-c and the routed
top of run top-c (layout settings of commit 4979c4c, RTL of commit 2eb09e9).
Each check is also run once on a bad input by ``make check-selftest`` and
seen to fail there. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 50 12

   * - Check (make target)
     - Result
     - Verdict
   * - flat timing, func at SS (``check-flat-func-SS``)
     - S1 37.4 ps, S4 37.1 ps, steering worst 46.3 ps; all 46 groups at or above their requirement
     - pass
   * - flat timing, func at FF (``check-flat-func-FF``)
     - worst hold between registers +2.9 ps
     - pass
   * - flat timing, shift at SS and FF (``check-flat-shift-SS``, ``-FF``)
     - worst hold between registers +13.9 ps (SS) and +2.9 ps (FF); scan links into and out of every tile met
     - pass
   * - clock report (``clock-report``)
     - at SS: tile pins 233.6 to 256.9 ps, flops in the tiles 472.8 to 525.9 ps, SRAMs 434.0 to 494.7 ps; at FF 155.0 to 170.7, 293.4 to 329.5 and 270.9 to 300.4 ps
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
     - tile 14.6%, top's own 14.9%, block 14.6%; tile 68.3%, top 63.0%
     - pass
   * - 24-load rule, synthesized netlists (``check-fanout-*``)
     - tile worst 19, top worst 8
     - pass
   * - 24-load rule, routed netlists (``check-fanout-routed-*``)
     - tile worst 21, top worst 8
     - pass
   * - equivalence of the routed tile (``equiv-routed-djd_tile``)
     - equivalent to the RTL, scan enable held at 0
     - pass
   * - equivalence of the routed top (``equiv-routed-djd_decoder``)
     - equivalent to the RTL, 34 macros compared at their pins
     - pass
   * - flow slack, router violations, unrouted nets (``check-flow-*``)
     - tile +15.9 / +3.0 ps, top +45.8 / +8.7 ps; none and none at both levels
     - pass
   * - feed points against their generator (``check-bumps``)
     - match
     - pass

Flat timing reads both levels' routed netlists with the one extraction that
the flow makes, and times the SS and FF libraries against it. In shift mode
it leaves the scan enable free, because the timer passes no clock edge
through a clock gate whose test enable is held at 1; scan and functional
paths are then timed together at the shift clock. Port paths are left to
sign-off, which times them against their budgets.

The utilization of the top, 63.0%, is one point over the specification's
62%: the top's own cells and taps take 6,309 um2 after routing, against
4,860 um2 estimated for the outline. The outline derivation is in
the Outline figures.
