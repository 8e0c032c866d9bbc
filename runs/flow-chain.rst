.. ============================================================================
.. flow-chain.rst        Repaired placement carried on to the clock tree
.. ============================================================================

##################################################
Run flow-chain: repaired placement goes on
##################################################

The flow's timing repair after placement wrote its own database, but the
clock tree step read the detailed placement from before that repair. The
placed reports and the placed DEF described the repaired database, which
no later step used. Each level now writes the repaired database as its
placement result in a hook after the repair
(``POST_REPAIR_TIMING_POST_PLACE_TCL``), the clock tree starts from it,
and the placed reports read it. The place target stops when the placement
result differs from the repaired database.

Both levels were laid out on commit dcf9d22 with these changes, with
``make NUM_CORES=4 route-djd_tile views-djd_tile`` and ``make NUM_CORES=4
route-djd_decoder``. The layouts before the change were made the same way
on commit dcf9d22 itself, and give the flow's figures of runs tile-c and
top-c exactly. The tile took about 6.5 minutes from the floorplan to its
views, and the top about 2.5 minutes.

1 Hold of a scan link in the tile
=================================

The first tile layout with the chain missed hold at the fast corner on one
scan link, by 1.4 ps in the flow and by 0.8 ps in sign-off (``signoff run
signoff/djd_tile.toml --only timing``), in both modes.

.. code-block:: text

   fail hold/shift/FF: -0.000806 ns (at least 0),
     g_cell[2].u_cell.cpl_frame[46]$_DFF_P_/QN to g_cell[0].u_cell.cpl_frame[45]$_DFF_P_/SI

The two flops stand side by side under different frame clock gates, with
21 ps of clock skew between them, and the link has no cell. The driving
register also feeds the chain output ``hi_cpl_out[46]``, whose setup slack
(23.4 ps) is under the repair's setup margin of 30 ps. Hold repair passes
over a driver in that state, and both repair steps left the link at +2.4
and +1.5 ps, under the 6 ps hold margin. The tile's repair after the clock
tree now adds a hold pass with no setup margin. Its buffers drive only the
early loads, so the chain port keeps its path. The pass added 14 buffers and
brought every hold end to the 6 ps margin in the flow's estimate.

2 Results
=========

The figures before and after the change are given in the following table.
Slacks are the flow's final report in ps, setup at SS and hold at FF, where
both levels have their worst hold. Area is standard cells and taps after
routing, and utilization is counted as the specification counts it.

=============================  ==============  ==============  ==============  ==============
figure                         tile before     tile after      top before      top after
=============================  ==============  ==============  ==============  ==============
placed setup / hold            +20.6 / +1.7    +20.6 / +1.7    -24.8 / +11.8   -9.1 / +5.5
routed setup WNS               +15.9           +19.3           +45.8           +38.6
routed hold WNS (FF)           +3.0            +5.7            +8.7            +8.7
cells after routing            31,954          31,476          45,222          44,933
area, cells and taps (um2)     5,226           5,184           6,384           6,293
utilization                    68.7%           68.1%           63.1%           63.0%
SLVT share of cells            14.6%           13.9%           14.9%           10.2%
router violations, unrouted    0, 0            0, 0            0, 0            0, 0
=============================  ==============  ==============  ==============  ==============

The tile's placed figures do not change, because the repaired database was
already the one reported. The top's placed figures change with the tile's
new views. The tile with the chain alone, before the hold pass, routed at
+19.8 / -1.4 ps with 31,583 cells (5,197 um2), and the top on its views at
+39.7 / +10.0 ps. Global routing of the tile ends with an overflow of 122
tracks (141 before), which detailed routing clears.

Sign-off timing of the tile (``--only timing``, 7.5 minutes) passed on the
final layout, with every slack, clock, electrical, constraint and exception
check.

==========================  ==================  ==================
figure                      run tile-c          run flow-chain
==========================  ==================  ==================
setup slack (SS)            +33.6 ps            +31.8 ps
hold slack (FF)             +2.5 ps             +5.1 ps
==========================  ==================  ==================

Flat timing of both routed levels (``make check-flat``) passed in both
modes at both corners. Its main figures against run top-c are given below.

==========================  ==================  ==================
figure                      run top-c           run flow-chain
==========================  ==================  ==================
S1 / S4 setup (func, SS)    37.4 / 37.1 ps      36.5 / 35.4 ps
band ends to steering       46.7 ps             39.2 ps
register hold (func, FF)    +2.9 ps             +5.7 ps
register hold (shift, SS)   +13.9 ps            +16.0 ps
==========================  ==================  ==================

The top's setup fell by 7 ps on the steering path from the band ends, which
keeps 14 ps over the specification's 25 ps margin.

3 Project checks
================

Each project check ran once on these layouts. The results and run times are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check (make target)
     - Result
     - Time
   * - ``check-flow-djd_tile``, ``-djd_decoder``
     - pass, setup and hold as above, no router violation or unrouted net
     - under 1 s each
   * - ``check-floorplan-djd_tile``, ``-djd_decoder``
     - pass, placed utilization 63.5% and 62.3%
     - 5 s each
   * - ``check-fanout-djd_tile``, ``-djd_decoder``
     - pass, worst 19 and 7 loads
     - 7 s each
   * - ``check-fanout-routed-djd_tile``, ``-djd_decoder``
     - pass, worst 20 and 8 loads
     - 11 s, 9 s
   * - ``check-scan-djd_tile``, ``-djd_decoder``
     - pass, 4 and 52 chains
     - 40 s, 263 s
   * - ``check-flat`` (four runs)
     - pass at func and shift, SS and FF
     - 436, 415, 341, 359 s
   * - ``check-vt``
     - fail: top 63.02%, more than half a point from 62%; tile 68.1%, SLVT
       13.9%, 10.2% and 13.5%
     - 1 s
   * - ``check-model``
     - pass
     - 94 s
   * - ``check-bumps``
     - pass
     - under 1 s
   * - ``check-fourstate``
     - pass
     - 1 s
   * - ``clock-report``
     - written; tile flops end 17.4 ps (SS) and 9.3 ps (FF) after the latest
       top sink on clk
     - 603 s
   * - ``equiv-routed-djd_tile``, ``-djd_decoder``
     - pass, equivalent to the RTL with the scan enable held at 0
     - 14 s, 9 s
   * - ``equiv-djd_decoder`` (synthesized netlist)
     - pass
     - 8 s
   * - ``check-selftest``, ``check-netlist-selftest``
     - pass, each check failing on its bad input
     - 57 s, 48 s

The top's utilization fails as expected and stands in signoff/pending until
the die is resized. The clock report was not kept in runs/, which holds the
report of run top-c that the other records quote.

Continuous integration now proves the routed top's netlist in place of the
synthesized one. It took 9 seconds against 8, so the run keeps its length.
Continuous integration and a whole sign-off were not run.
