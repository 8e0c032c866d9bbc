.. ============================================================================
.. integration.rst       Decoder pins, supply, clocks and views
.. ============================================================================

###################################
Horologium-DJD integration notes
###################################

========================================================================
1  Block
========================================================================

Horologium-DJD is delivered as one hard macro, ``djd_decoder``, for ASAP7. It
is placed four times on the chip beside the basecaller, which abuts its south
edge. The outline is 619.92 x 314.28 um (194,828 um2), 1.97 times as wide as
it is high, with the long side south. The block is placed in R0, so
that its south pins face the basecaller's and its register bus faces west. The block routes signals on M1 to M7 and
carries its supply mesh on M8 and M9. It uses all layers up to M9, so the
chip routes no signal over it.

The basecaller abuts the south edge with no channel. Its pins must meet the
block's south pins in the order of section 2.1, at the positions that the
block LEF gives, on M5.

The ports, their timing and protocols, the register map and the order of
requests that meet on one address are given in the Horologium-DJD interface
specification. The design and its floorplan are given in the Horologium-DJD
specification.

These notes describe release 1.2 (commit 18d1cd6, run release-7). It has
the traceback of release 1.1 (commit a8e76e9), which is deeper than that of
release 1.0 (commit 76fd456): a store of 170 diagonals in place of 128,
three trace units in place of two, 30-diagonal segments and a 44-diagonal
convergence region. Release 1.2 changes the table commit's handshake across
the two clocks. The outline, the pins, the supply and the tile are those of
release 1.0. For the integrator the differences from release 1.0 are the
ones in the following list.

- A segment's bases leave later after the array has passed it, because
  each is traced from the band best 44 diagonals after its end, not 28,
  and a read's final trace can cover up to 74 diagonals. The order of bases
  and the beat format are unchanged, and the output may still stall at any
  time.
- Short reads that follow a long read closely can wait for a trace unit in
  the drain slots of the read, so the next read's preload starts later
  (section 9.4 of the specification). No slot that runs a diagonal is held
  while the output is ready.
- A table commit survives a core reset for which STATUS.BUSY still reads 1
  when STATUS.CORE_RESET first reads 1, and an AHB reset leaves a whole
  table in the tiles or LOADED 0. STATUS.BUSY reads 1 for ten ``hclk``
  cycles after ``hresetn``, TABLE writes after a commit are refused until
  BUSY reads 0, and the copy takes 32 ``clk`` edges (Horologium-DJD interface
  specification, sections 6.5 and 7). Software writes and commits the
  table again after an AHB reset.
- The top's own cells and their power change with the new layout. The
  power, drop, clock and hand-off figures of sections 3, 4 and 6 are those
  of run release-7; the tile's views are unchanged in content.
- The scan chains of the top's ``clk`` domain have other lengths (section 5).

========================================================================
2  Pins
========================================================================

2.1  South edge
---------------

The south edge carries the three streams in the basecaller's pin order, on
M5. From west to east the pins follow the order in the following table, each
bus in ascending bit order.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Order
     - Pins
     - Position
   * - 1
     - ``tpl_axis_tdata[0]`` to ``[127]``, ``tpl_axis_tvalid``,
       ``tpl_axis_tlast``, ``tpl_axis_tready``
     - under the template frame buffers, west end
   * - 2
     - ``cpl_axis_tdata[0]`` to ``[127]``, ``cpl_axis_tvalid``,
       ``cpl_axis_tlast``, ``cpl_axis_tready``
     - under the complement frame buffers
   * - 3
     - ``base_axis_tdata[0]`` to ``[31]``, ``base_axis_tvalid``,
       ``base_axis_tlast``, ``base_axis_tuser``, ``base_axis_tready``
     - under the middle of the tile rows

2.2  West edge
--------------

The west edge carries the register bus, the clocks, resets and mode pins, and
the scan chains, on M4. The groups are placed from north to south as in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Order
     - Pins, north to south
     - Position
   * - 1
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``, ``ahb_hrdata[0]`` to
       ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``
     - north end, beside the AHB slave
   * - 2
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``
     - at the height of the central channel, 2 um apart
   * - 3
     - ``scan_out[51]`` to ``[0]``, then ``scan_in[51]`` to ``[0]``
     - above the frame buffers

Exact pin coordinates, pitches and widths are given by the floorplan script
and the block LEF.

========================================================================
3  Power
========================================================================

The block has one supply, VDD and VSS, at 0.7 V nominal. The top carries it on
a mesh of M8 and M9 straps, which reaches down to the tiles' M5 pins and the
macros through via stacks. The M9 straps are 1.6 um wide and run north to
south, with a pitch of 5.4 um for each net. The M8 straps are 0.8 um wide and
run east to west in VDD and VSS pairs on a 5.468 um pitch, and one pair lies
across the middle of every tile.

The supply is fed through bumps on the M9 straps, not along every strap. Each
bump is 16 um square and lies centred on an M9 strap of its own net. The bumps
of each net form a 43.2 um square grid, and the VSS grid is displaced from the
VDD grid by 13.5 um east and 21.6 um south, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Net
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Count
   * - VDD
     - 23.06 + 43.2 i, i = 0 to 13
     - 32.4 + 43.2 j, j = 0 to 6
     - 98
   * - VSS
     - 36.56 + 43.2 i, i = 0 to 13
     - 10.8 + 43.2 j, j = 0 to 6
     - 98

Each bump covers three M9 straps of its net, its own and those 5.4 um east
and west. For the IR-drop analysis it is taken as five feed points on each of
them, at its centre row and 3.2 um and 6.4 um north and south of it.

The block LEF gives the supply pins exactly where the bumps cover the
straps. Each bump gives its net three M9 pin rectangles, 1.6 um wide (the
strap) and 16 um tall (the bump), centred on the bump's row and on its own
strap and the straps 5.4 um east and west, which is 294 rectangles for each
net. The chip must connect its bumps to these rectangles. A connection
elsewhere on the mesh is not covered by the IR-drop analysis, and the rest of
M9 is an obstruction in the LEF.

Static IR drop within the block is at most 3% of the supply on each rail,
counted from the feed points. It is shared as 2.0% in the top and 1.0% in the
tiles. The chip's grid must deliver the supply to the feed points, and its
drop adds to the block's.

The macros are counted at 3 mW for each 256x64 macro and 5 mW for each
256x128 macro, 74 mW in all, as the IR-drop target states, on top of the
power that their models give at the workload's activity (see below). They
are not measured, because the SRAM model is typical-only. The tiles' power is taken
from the tiles' own sign-off runs.

The block's power and the drops measured by sign-off in run release-7 are
given in the following table. Power is at sign-off's typical corner, with
the switching activity of the testbench's sustained workload run (reads
back to back at one diagonal in 4 cycles). The current is the power over
the nominal 0.7 V. The SRAM power comes from the kit's typical-only SRAM
models at that activity and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Power (mW)
     - Current (mA)
   * - One tile
     - 20.13
     - 28.8
   * - Twelve tiles
     - 241.6
     - 345.1
   * - The top's own cells
     - 25.2
     - 36.0
   * - SRAM macros, from their models (estimate)
     - 83.5
     - 119.3
   * - Block, the sum of the rows above
     - 350.3
     - 500.4
   * - Block as sign-off's power check gives it
     - 424.3
     - 606.1

Sign-off's total is 74.0 mW above the sum of its parts: it adds the
limits' 74 mW for the SRAMs (3 mW for each 256x64 and 5 mW for each
256x128 macro) to the SRAMs' power from their models, so it counts the
SRAMs twice. That figure is read from the run's own report (the power of
each instance, the tiles' runs and the total), and the larger one is the
safe one to plan with. The same current flows in VDD and in VSS. The drop
analysis takes the same power for each instance as that total, so it
counts the 22 SRAMs at 157.5 mW together (their models' power and the
limits' 74 mW), more than either figure alone. The measured static drop
is 0.27% (VDD) and 0.23% (VSS) in a tile and 1.35% and 1.23% in the top,
at most 1.62% together against the 3% that the block's limits take. The
block's limits use the whole 3%, so the chip's own grid up to the bumps is
not part of this budget, and the margin left inside the block is 1.38
points.

========================================================================
4  Clocks and resets
========================================================================

The clock and reset requirements are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Requirement
   * - ``clk``
     - 1.35 GHz (740.7 ps) in functional mode and 100 MHz in shift mode.
   * - ``hclk``
     - 500 MHz (2.0 ns) in functional mode and 100 MHz in shift mode. It has
       no phase relation to ``clk``, and its period must not be shorter than
       the ``clk`` period (Horologium-DJD interface specification, section 7).
   * - ``rst_n``
     - Asserted asynchronously and released at any time, because it is
       synchronized inside. It must stay low for at least 16 ``clk`` cycles
       with ``clk`` running.
   * - ``hresetn``
     - Synchronous to ``hclk``, as AHB-Lite releases it, for at least one
       ``hclk`` cycle with ``hclk`` running. STATUS.BUSY then reads 1 for ten
       ``hclk`` cycles, and software writes and commits the table again
       (Horologium-DJD interface specification, section 7).
   * - ``scan_en``, ``test_mode``
     - Both 0 in functional mode and both 1 in shift mode.

The clock arrives at the registers through the block's own trees. At the
slow corner the clock report of run release-7 gives an arrival of 510.1 to
569.0 ps at the tiles' flops, 512.5 to 551.2 ps at the SRAMs and 512.0 to
560.7 ps at the registers behind the ``clk`` input ports, against 279.1 to
311.2 ps at the tiles' clock pins. At the fast corner it gives 302.4 to
356.0 ps at the tiles' flops, 311.5 to 336.9 ps at the SRAMs and 307.5 to
348.0 ps at the input port registers. The ``hclk`` registers see 152.3 to
155.7 ps at the slow corner and 91.5 to 95.1 ps at the fast one. The full
table is kept in the run records. The port budgets already hold these
arrivals, so the chip needs no allowance for them beyond the constraints of
the views.

Either reset can be applied alone. What each does is given in the
Horologium-DJD interface specification, section 7. The emission sources and
the base sink must be reset with ``rst_n``, because a core reset ends all
reads and the n-th template and complement strands would otherwise no longer
pair.

========================================================================
5  Scan
========================================================================

The block has 52 scan chains, each inside one clock domain, shifted at 10 ns
with ``scan_en`` and ``test_mode`` at 1. The chains are assigned to the ports
as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - Chains
   * - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - Four chains of tile t, t = 0 to 11, in tile order
   * - ``scan_in[50:48]``, ``scan_out[50:48]``
     - Three chains of the top's ``clk`` domain
   * - ``scan_in[51]``, ``scan_out[51]``
     - One chain of the top's ``hclk`` domain

Chains are stitched by location within each level, so the order of flops in
a chain follows the layout. Each tile chain holds 1,930 or 1,931 flops, the
top's ``clk`` chains 1,752 each and its ``hclk`` chain 951, as the
floorplan check of the placed layouts counts them (run trace3-5), so a full
load of every chain takes 1,931 shift cycles of 10 ns. The reset synchronizer flops are
not on a chain.

The scan outputs carry chain data only in shift and must be sampled only
then. In functional mode they follow the last flop of each chain and are
not timed to any cycle, and the scan inputs drive no flop's data while
``scan_en`` is 0.

========================================================================
6  Hand-off views
========================================================================

6.1  Views
----------

The tile is hardened once and placed twelve times. Its views are the ones
that the top was built with, so that the top can be checked and rebuilt
without the tile's database. Every view is built from the final
databases by ``make handoff`` into ``build/handoff``, one folder for each
level, and is never committed. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - File
     - Level
     - Contents
   * - ``djd_decoder.gds``
     - top
     - Layout, merged with the tile's. The kit has no SRAM layout, so the SRAM
       macros are instances without layout.
   * - ``djd_decoder.lef``, ``djd_tile.lef``
     - both
     - Outline, signal pins as placed, supply pins (M9 at the feed points for
       the top, M5 straps for the tile) and obstructions over the whole die
       on every layer in use (M1 to M9 for the top, M1 to M5 for the tile)
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - both
     - Timing model at each corner, from the routed layout and extracted
       parasitics
   * - ``LEVEL.v``
     - both
     - Routed netlist with scan stitched
   * - ``LEVEL.spef``
     - both
     - Extracted parasitics
   * - ``LEVEL_MODE_CORNER.sdc``
     - both
     - Constraints of the functional (``func``) and shift (``shift``) modes
       at each corner
   * - ``MANIFEST``
     -
     - Each file with its checksum and the database it comes from, the
       commit and the name of the run

6.2  Corners
------------

The views are given at the two corners of the following table. The kit has
one set of extraction rules, so one SPEF of each level serves both corners.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Corner
     - Conditions
     - Use
   * - ``slow``
     - SS, 0.63 V, 100 C
     - The specification's corner, setup and hold
   * - ``fast``
     - FF, 0.77 V, 0 C
     - Hold and setup

The SRAM models are typical only and serve both corners, with 10% of derate
on their own delays. Timing through the SRAMs in every view is therefore an
estimate.

6.3  Constraints
----------------

Each SDC holds the constraints that sign-off reads for its mode, written out
as plain commands by the timer, so that it sources no other file and needs
nothing but the views and the kit's libraries. Times are in ps and loads in
fF. In the source constraints the port budgets count from the mean clock
arrival at the registers. In the hand-off files each port delay counts from
the clock edge at the port and holds that arrival as a number: the arrival
at the register nearest the mean, late for ``-max`` and early for ``-min``.
The arrival differs between the corners, so each mode has one file for each
corner. A south input of the top, with its budget of 300 ps, therefore reads
300 ps plus the core clock's arrival at that corner.

Each file is read back into a fresh OpenSTA session with its level's
netlist, SPEF and libraries (the tile's timing model for the tile instances
of the top). The build fails where a command matches nothing or gives any
other message, or where an endpoint is unconstrained.

Note that OpenSTA passes no rising clock edge through the kit's clock gate
while its test enable is held at 1. In the shift mode it leaves the
registers behind the clock gates unclocked: 3,524 endpoints of the top and
13,951 of the tile (run release-7). The readback therefore checks the shift-mode endpoints
with ``scan_en`` free, and the shift-mode delays are computed with
``scan_en`` free while the reference register is chosen. A timer that
passes the edge needs no such step.

6.4  Timing models
------------------

Each model is written in a session of its own, because with several
corners loaded the fast model takes the slow corner's clock to output,
which would hide hold misses at the chip. The top's models are written from
the functional constraints of their corner without the driving cells, which
the model would count into every arc through the clock port. The scan
enable is held at 0 there, so the top's model holds no arc from
``scan_en``, and shift mode is timed on the netlist. The tile's models are
written with the scan controls free.

The models' clock-to-output arcs hold no on-chip variation of their own, so
the chip must derate them, as the hand-off constraints do with 5% late.

6.5  Building and checks
------------------------

The views are built by ``make handoff HANDOFF_RUN=NAME``, where ``NAME`` is
the run of the final databases as the run records name it. The target first
brings both layouts up to date and stops if the tile's views are older than
its routed database. It then checks the views against each other. The
checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Pins
     - LEF pins, netlist ports and Liberty pins are the same set, with the
       same directions, at each level and corner
   * - Pin order
     - The top's south and west edges hold their pins in the order of
       section 2, on M5 and M4, and no pin stands elsewhere
   * - Supply pins
     - Every feed point of the IR-drop analysis lies in a pin of its net on
       M9, and every pin holds one
   * - Obstructions
     - The top's LEF blocks M1 to M9 over the whole die
   * - Port budgets
     - At each corner, setup + D <= T - U at every south input and register
       bus input, and 1.05 x clock to output + D <= T - U at every output,
       with the port delay D, period T and setup uncertainty U of the
       constraints. Inputs that the register bus does not read have no arc.

The model's setup and clock-to-output arcs count from the clock edge at the
port, as the port delays do, so the budget rule leaves 418.7 ps at ``clk``
for an input's setup plus the mean clock arrival, and 378.7 ps for an
output's clock to output less that arrival. The register bus leaves 978 ps
on each side. ``make handoff-selftest``, which ``make check-selftest`` runs,
sees the views check fail on the top's LEF with two south pins swapped, and
the readback fail on constraints that lose an output's delays and name a
port that does not exist.

6.6  Figures
------------

The figures of the following table come from ``make handoff
HANDOFF_RUN=release-7`` on the layouts of run release-7 (commit 18d1cd6),
which ended with ``VIEWS CHECK PASS``.
The readback gives the worst slack of the hand-off constraints on the
netlist and SPEF, and the margin is the least one of the port budget rule.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - slow
     - fast
     - Unit
   * - Top, func mode, worst setup and hold
     - 29.8, 26.5
     - 198.2, 9.4
     - ps
   * - Top, shift mode, worst setup and hold (gated registers unclocked)
     - 200.2, 28.4
     - 423.7, 9.8
     - ps
   * - Tile, func mode, worst setup and hold
     - 31.1, 20.4
     - 100.0, 5.7
     - ps
   * - Tile, shift mode, worst setup and hold (gated registers unclocked)
     - 9,349.1, 107.1
     - 9,519.8, 51.9
     - ps
   * - Least margin, inputs at ``clk`` (slow ``cpl_axis_tdata[55]``, fast
       ``cpl_axis_tvalid``)
     - 27.4
     - 195.8
     - ps
   * - Least margin, inputs at ``hclk`` (``ahb_haddr[10]``)
     - 180.8
     - 550.1
     - ps
   * - Least margin, outputs at ``clk`` (``base_axis_tvalid``)
     - 127.5
     - 218.5
     - ps
   * - Least margin, outputs at ``hclk`` (``ahb_hrdata[4]``)
     - 543.7
     - 761.8
     - ps

In shift mode 3,524 endpoints of the top and 13,951 of the tile are left
unclocked by the timer with ``scan_en`` held (section 6.3). On a trial
build of commit dcf9d22 the models agreed with timing on the netlist to
within about 20 ps at the ports at the slow corner, the model being the
more optimistic at the ``clk`` inputs and the register bus outputs. That
comparison was not repeated on runs release-2, release-3, release-6 and release-7.

The run records list what each run checked, and the README states whether
the block is signed off.

========================================================================
7  Known limits
========================================================================

The block has the following known limits, each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Figure and reason
   * - Segment seams
     - Traceback emits 30-diagonal segments, each traced from the band best
       44 diagonals later. Where the traces of neighbouring segments have not
       merged, a base can be duplicated or lost at the segment edge. On the
       reference model's sequence-derived workload every read of seeds 1 to
       6 (12,000 reads) equals whole-read traceback. On random scores 6,061
       of 13,866 reads differ, since random scores need not merge within any
       depth. The Horologium-DJD specification, section 9.5, gives both
       workloads.
   * - SRAM timing and power
     - The kit's SRAM models are typical-only. Every timing figure through an
       SRAM, the SRAMs' hold buffers and their 74 mW are estimates.
   * - Hand-off models
     - The timing models agree with timing on the netlist to within about
       20 ps at the ports (section 6.6), and hold no arc from the scan
       controls.
   * - Sign-off of the design
     - Release 1.2 (run release-7) gives SIGNOFF PASS at both levels, with
       and without the release bars, and every project check passes; the
       README gives the state. Sign-off's DRC runs on the windows of its
       default draw, not on the whole die.

