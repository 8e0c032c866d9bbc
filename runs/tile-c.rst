.. ============================================================================
.. tile-c.rst            Tile with wide supply pins and setup margin
.. ============================================================================

##################################################
Run tile-c: wide supply pins, 30 ps repair margin
##################################################

The tile RTL of commit 5cac7e3 (unchanged since) was laid out again with
``make route-djd_tile views-djd_tile`` on the settings of commit 2cb66f4 and
signed off whole with ``signoff run signoff/djd_tile.toml -j 4 --record``.

Two causes asked for the run.

* The top's static drop (run top-b) lay along the tile's thin M5 supply
  pins: sign-off draws a tile's current at the middle of each pin, about
  1 um from the nearest via stack of the top, and 1 um of a 0.12 um pin is
  about 4 ohm. The pins are now 0.216 um wide, the width table's next step,
  which halves that resistance and leaves room for two columns of cuts.
* Flat timing of the routed top (run top-c, first layout) gave S1 20.9 ps
  and S4 15.1 ps against the specification's 25 ps margin. The flow's
  repair now aims at 30 ps of setup (SETUP_SLACK_MARGIN), 5 ps above the
  margin for what flat timing loses against the tile alone.

A layout of the same settings with and without the repair margin gave:

==========================  ==================  ==================
figure                      without margin      with 30 ps margin
==========================  ==================  ==================
flow setup / hold           +10.6 / +6.2 ps     +15.9 / +3.0 ps
flat S1 / S4 (top-c, SS)    20.9 / 15.1 ps      37.4 / 37.1 ps
==========================  ==================  ==================

The layout took about five minutes on 8 threads and routed with no router
violation. The whole sign-off run passed; its main figures follow, and the
report's key lines are in runs/excerpts/djd_tile_signoff.txt.

==========================  ========================================
figure                      value
==========================  ========================================
verdict                     SIGNOFF PASS, 18 minutes
setup slack                 +33.6 ps (func, SS)
hold slack                  +2.5 ps (func, FF)
power (workload)            22.9 mW
cell area, utilization      5,193 um2, 68.1% of the rows
router violations, DRC      0, pass
coverage, mutants, gatesim  pass
==========================  ========================================

The tile's hold slack at sign-off fell from +7.2 ps (run tile-b) to
+2.5 ps: the flow's hold repair at its 6 ps margin gave way to the setup
repair. Flat timing with the top (run top-c) reads the worst hold inside a
tile at FF as positive; it is listed with the top's figures.
