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
edge. The outline is about 2:1 with the long side south, and its exact size is
given by the block LEF. The block routes signals on M1 to M7 and carries its
supply mesh on M8 and M9. It uses all layers up to M9, so the chip routes
no signal over it.

The ports, their timing and protocols are given in the Horologium-DJD
interface specification. The design and its floorplan are given in the
Horologium-DJD specification.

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

Static IR drop within the block is at most 3% of the supply on each rail,
counted from the feed points. It is shared as 2.0% in the top and 1.0% in the
tiles. The chip's grid must deliver the supply to the feed points, and its
drop adds to the block's.

The macros are counted at 3 mW for each 256x64 macro and 5 mW for each
256x128 macro, 74 mW in all, as the IR-drop target states. They are not
measured, because the SRAM model is typical-only. The tiles' power is taken
from the tiles' own sign-off runs.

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
       no phase or frequency relation to ``clk``.
   * - ``rst_n``
     - Asserted asynchronously and released at any time, because it is
       synchronized inside. It must stay low for at least 16 ``clk`` cycles
       with ``clk`` running.
   * - ``hresetn``
     - Synchronous to ``hclk``, as AHB-Lite releases it, for at least one
       ``hclk`` cycle with ``hclk`` running.
   * - ``scan_en``, ``test_mode``
     - Both 0 in functional mode and both 1 in shift mode.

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
a chain follows the layout. The chain lengths are set by scan insertion and
are reported with the hand-off. The reset synchronizer flops are not on a
chain.

========================================================================
6  Tile abstracts and hand-off views
========================================================================

The tile is hardened once and placed twelve times. Its abstract is used by
the top and stays in the hand-off, so that the top can be checked and
rebuilt without the tile's database. The views of each level are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - View
     - Level
     - Contents
   * - LEF
     - tile, top
     - Outline, pins, supply pins (M5 for the tile, M9 for the top) and
       obstructions
   * - Liberty, SS
     - tile, top
     - Timing model at 0.63 V, 100 C, from the routed layout and extracted
       parasitics
   * - Liberty, FF
     - tile, top
     - Timing model at 0.77 V, 0 C, as above
   * - GDS
     - tile, top
     - Layout, the top's merged with the tile's. The kit has no SRAM layout,
       so the SRAM macros are instances without layout.
   * - Netlist
     - tile, top
     - Routed netlist with scan stitched
   * - SPEF
     - tile, top
     - Extracted parasitics at each corner
   * - SDC
     - top
     - Constraints for the functional and shift modes

The Makefile builds all views from a clean checkout. The SRAM timing inside
the views rests on the typical-only SRAM model and is an estimate. The run
records list what each run checked, and the README states whether the block
is signed off.
