.. ============================================================================
.. top-c.rst             Top on the wide-pin tile, new supply mesh
.. ============================================================================

############################################
Run top-c: top on run tile-c, new mesh
############################################

The top RTL of commit 2eb09e9 (unchanged since) was laid out with ``make
route-djd_decoder`` on the views of run tile-c, in three steps that each
changed the supply mesh or the repair margin, and the last layout (settings
of commit 4979c4c) was signed off whole with ``signoff run
signoff/djd_decoder.toml -j 4 --record``. Each layout took about 80 seconds
on 8 threads and routed with no router violation and no unrouted net.

The static drop was read after each step with ``signoff run --only
power,ir``, with each tile's power set to that of its own sign-off run
(22.9 mW). A first reading of 1.62% on the layout of commit 2cb66f4 counted
no tile current, since the tile had no sign-off run yet; it is left out of
the table below.

=============================================  ==========  ==========
top supply mesh                                VDD drop    VSS drop
=============================================  ==========  ==========
run top-b: M8 pairs 1.6 um on 10.936 um,       3.50%       3.79%
M9 every 10.8 um, 3 feed points a bump
M8 pairs 0.8 um on 5.468 um, tile pins         1.97%       2.23%
0.216 um (commit 2cb66f4)
as above, M9 every 5.4 um, 15 feed points a    1.39%       1.53%
bump over 3 straps (commit 4979c4c)
=============================================  ==========  ==========

The top's limit is 2.0%. The worst points lay at the tiles' middles, where
sign-off draws each tile's current on its M5 pins. With the first step the
M8 pairs were centred on each tile's middle, which brought the nearest cut
row of each net from about 1 um to about 0.37 um of the pins' middles. The
remaining drop was in the thin M9 (0.4 ohm a square) between the bumps, so
the second step doubled the M9 straps and fed each bump over the three straps
of its net that it covers. The VDD bump grid moved 2.7 um east onto a VDD
strap.

Repair aims at 30 ps of setup in the top too, so that the steering path
keeps the 25 ps margin in flat timing.

==========================  ==============  ==============
figure                      run top-b       run top-c
==========================  ==============  ==============
flow setup / hold           +10.4 / +8.9    +45.8 / +8.7
top's own cells             45,506          45,222
SLVT share of top cells     10.6%           14.9%
router violations           0               0
==========================  ==============  ==============

Flat timing of both routed levels (``make check-flat``) and the clock
report (``make clock-report``) ran on this layout; their results are in
runs/excerpts/flat_timing.txt and runs/clock_tree.txt.

The first whole sign-off run of this layout (about 90 minutes, beside the
tile's run and the flat timing) passed every check, DRC in 385 of the die's
1,922 windows included, and failed only on the pending list, which still
held the DRC row of run top-b. Its main figures follow.

==========================  ========================================
figure                      value
==========================  ========================================
setup slack                 +42.8 ps (SS)
hold slack                  +6.9 ps (FF)
power (workload)            450.6 mW, each tile at its own 22.9 mW
static IR drop              within 2.0% on both rails
router violations, DRC      0, pass (175,418 markers in the 16 rules
                            that stock blocks break, not judged)
mutants                     pass, six survivors listed in the report
==========================  ========================================

The DRC row was removed and the whole run repeated on the same layout with
the testbench of commit 4584b32 (about 110 minutes, beside a run of
continuous integration). It gave SIGNOFF PASS with 29 checks passed and the
same figures; survivor 0 of the first run's draw was caught, and five
survivors remained (runs/mutants.rst). The report's key lines are in
runs/excerpts/djd_decoder_signoff.txt.
