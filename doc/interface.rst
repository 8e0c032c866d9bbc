.. ============================================================================
.. interface.rst         Decoder ports, registers and protocols
.. ============================================================================

#########################################
Horologium-DJD interface specification
#########################################

========================================================================
1  Interfaces
========================================================================

The decoder (``djd_decoder``) takes one read's template and complement
emission frames on two 128-bit AXI4-Stream inputs and returns its bases and
final score on a 32-bit AXI4-Stream output, all on ``clk``. An AHB-Lite slave
on ``hclk`` holds the transition table and the control and status registers.
The algorithm and the internal structure are given in the Horologium-DJD
specification. The interfaces are summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 10 30

   * - Interface
     - Ports
     - Clock
     - Edge
     - Protocol
   * - Template emissions
     - ``tpl_axis_*``
     - ``clk``
     - south
     - AXI4-Stream, input
   * - Complement emissions
     - ``cpl_axis_*``
     - ``clk``
     - south
     - AXI4-Stream, input
   * - Bases and scores
     - ``base_axis_*``
     - ``clk``
     - south
     - AXI4-Stream, output
   * - Register bus
     - ``ahb_*``
     - ``hclk``
     - west
     - AHB-Lite slave
   * - Clocks, resets, test
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``, ``test_mode``
     -
     - west
     -

========================================================================
2  Top ports
========================================================================

The top's ports are listed in the following table. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 740.7 ps
   * - ``hclk``
     - in
     - 1
     - Register bus clock, 2.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, synchronous to ``hclk``
   * - ``scan_en``
     - in
     - 1
     - Scan enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Test mode, bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 52
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 52
     - Scan chain outputs
   * - ``tpl_axis_tdata``
     - in
     - 128
     - Template frame, byte s in bits [8s+7:8s]
   * - ``tpl_axis_tvalid``
     - in
     - 1
     - Template beat valid
   * - ``tpl_axis_tlast``
     - in
     - 1
     - Last frame of the template strand
   * - ``tpl_axis_tready``
     - out
     - 1
     - Template beat accepted
   * - ``cpl_axis_tdata``
     - in
     - 128
     - Complement frame, byte s in bits [8s+7:8s]
   * - ``cpl_axis_tvalid``
     - in
     - 1
     - Complement beat valid
   * - ``cpl_axis_tlast``
     - in
     - 1
     - Last frame of the complement strand
   * - ``cpl_axis_tready``
     - out
     - 1
     - Complement beat accepted
   * - ``base_axis_tdata``
     - out
     - 32
     - Sixteen bases, or the score and base count
   * - ``base_axis_tvalid``
     - out
     - 1
     - Base beat valid
   * - ``base_axis_tlast``
     - out
     - 1
     - Score beat, last beat of a read
   * - ``base_axis_tuser``
     - out
     - 1
     - Score beat
   * - ``base_axis_tready``
     - in
     - 1
     - Base beat accepted
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size
   * - ``ahb_hburst``
     - in
     - 3
     - Burst type, not used
   * - ``ahb_hprot``
     - in
     - 4
     - Protection, not used
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - Transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - Response, 0 OKAY, 1 ERROR

The port timing is given in the following table. Delays are external, at the
die edge, relative to the named clock.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``tpl_axis_*``, ``cpl_axis_*``, ``base_axis_*``
     - ``clk``
     - 0 to 300 ps
     - 0 to 340 ps
     - func
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 0 to 1.0 ns
     - 0 to 1.0 ns
     - func
   * - ``scan_in``, ``scan_out``
     - both
     - 0 to 3.0 ns
     - 0 to 3.0 ns
     - shift, 10 ns
   * - ``rst_n``
     - none
     - asynchronous
     -
     - all
   * - ``scan_en``, ``test_mode``
     - none
     - static in a mode
     -
     - all

All outputs are driven from registers, and the stream handshake outputs are
also gated by the core reset (section 7).

========================================================================
3  Emission streams
========================================================================

Each emission channel carries the frames of one strand per read, in frame
order, with ``tlast`` on the strand's last frame. A strand has 1 to 32767
frames. Frame i of the template and frame j of the complement form lattice
cell (i, j). The n-th template strand pairs with the n-th complement strand,
counted from the end of the last core reset.

A beat is transferred on a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both high. The source follows the AXI4-Stream rules, so it
holds ``tvalid``, ``tdata`` and ``tlast`` until the beat is taken. The
decoder's ``tready`` depends only on the state of its buffer and on reset,
never on ``tvalid`` in the same cycle. It is registered and counts a beat in
every cycle in which it is high, whether a beat is taken or not. With a beat
offered in every cycle, ``tready`` stays high until 512 frames of the strand
wait in the buffer for injection, except for a cycle after an accepted beat
has waited for its frame buffer macro (section 8), so one channel can run up
to 512 frames ahead of the other. The decoder also keeps the ends of up to
four reads not yet decoded. Once the last beats of three such reads have
been taken, ``tready`` is high in at most every second cycle, and after the
fourth it stays low until the oldest of them has been decoded.

The two channels are independent. A source must not hold back one channel's
beats until the other channel takes a beat, because the decoder may need the
first channel's frames before it takes more of the second. A read starts
when both strands have delivered enough frames to preload the band and the
table is loaded (Horologium-DJD specification, section 6.3).

When the array holds, because the base output is stalled or frames are
missing, each buffer fills and its ``tready`` falls. No beat that was
accepted is ever lost except by a core reset.

========================================================================
4  Base stream
========================================================================

For each read, in the order in which the reads arrived, the base stream
carries the bases of the decoded sequence in forward order, packed 16 to a
beat, and then one score beat. The beat formats are given in the
Horologium-DJD specification, section 9.6. A read of n bases takes
ceil(n / 16) data beats and the score beat. If the end cell has no valid
state, the read's final trace emits no bases and the score field is not
specified.

``tvalid`` never waits for ``tready``. Once ``tvalid`` is high, ``tdata``,
``tlast`` and ``tuser`` stay stable and ``tvalid`` stays high until the beat
is taken. ``tvalid`` is low for at least one cycle after each beat is taken,
so beats are at least two cycles apart. When ``tready`` stays low, traceback
waits and then the array holds, and no base is lost.

The base count in the score beat counts the bases sent for the read, modulo
2^16. A read is traced in segments of 30 diagonals, each from the band best
44 diagonals after its end. Where the traces of two neighbouring segments
have not merged by then, the output joins two paths at the segment edge, and
a base can be duplicated or lost there (Horologium-DJD specification,
section 9.5). Otherwise the bases equal a trace of the whole read.

========================================================================
5  Register bus
========================================================================

The slave follows AHB-Lite with a 12-bit byte address and 32-bit little-endian
data. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ)
and ``ahb_hready`` are high in its address phase. IDLE and BUSY transfers get
OKAY and have no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a
burst is served transfer by transfer.

Byte, halfword and word transfers are served on their byte lanes, selected by
``ahb_haddr[1:0]`` for a byte and ``ahb_haddr[1]`` for a halfword. A larger
``ahb_hsize`` is treated as a word. ``ahb_hrdata`` is valid in the data phase
of a read. A read of a TABLE word in the transfer right after a write to it
returns the written value, unless the write was refused (section 6.5).

All transfers complete with zero wait states and OKAY, except the two cases
of the commit lock (section 6.5). A refused write gets the two-cycle ERROR
response, ``ahb_hreadyout`` low with ``ahb_hresp`` high, then
``ahb_hreadyout`` high with ``ahb_hresp`` high. A CTRL write that covers
byte 0 while BUSY is 1 first takes one wait state, ``ahb_hreadyout`` low with
OKAY, because its data arrive too late in the address phase to choose the
response. ``ahb_hreadyout`` is high with OKAY from the first ``hclk`` edge
at which ``hresetn`` is low until ``hresetn`` rises.

========================================================================
6  Registers
========================================================================

6.1  Map
--------

The register map is given in the following table. Offsets are values of
``ahb_haddr``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 18 42

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x444A_4401
     - Block identifier
   * - 0x004
     - CTRL
     - WO
     - 0x0000_0000
     - Commit request, reads 0
   * - 0x008
     - STATUS
     - RO
     - see 6.3
     - Commit and core state
   * - 0x100 + 4w
     - TABLE[w]
     - RW
     - 0x0000_0000
     - Transition table master, w = 0 to 27 (0x100 to 0x16C)
   * - other
     -
     - RO
     - 0x0000_0000
     - Reads 0, writes ignored, OKAY

6.2  CTRL
---------

The fields of CTRL are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Bits
     - Field
     - Access
     - Description
   * - 0
     - COMMIT
     - W
     - Writing 1 requests a table commit. Writing 0 has no effect.
   * - 31:1
     -
     -
     - Writes ignored

6.3  STATUS
-----------

The fields of STATUS are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bit
     - Field
     - Reset
     - Description
   * - 0
     - BUSY
     - 1
     - A commit is outstanding, or the slave is settling after ``hresetn``
       (section 7). While a commit is outstanding, commit requests and TABLE
       writes are refused (section 6.5).
   * - 1
     - LOADED
     - core
     - The core holds a complete committed table.
   * - 2
     - CORE_RESET
     - core
     - The core domain is in reset.
   * - 31:3
     -
     - 0
     - Read 0

LOADED, CORE_RESET and the commit acknowledge follow the core domain through
two-stage synchronizers on ``hclk``, and ``hresetn`` does not change them.
CORE_RESET follows the core reset synchronizer's output, which is set when
``rst_n`` falls and cleared at the second rising edge of ``clk`` after
``rst_n`` rises (in test mode it follows ``rst_n`` itself). A change of any
of the three is seen by a transfer whose address phase ends at the third
rising edge of ``hclk`` after the change, or at the fourth when the
first stage samples the flag as it changes. A transfer whose address phase
ends earlier sees the old value.

BUSY reads 1 in any read whose address phase is at or after the data phase
of the CTRL write that set COMMIT. It falls after the core has copied the
table and the request and acknowledge have both returned to 0, in the second
``hclk`` cycle after the one in which a transfer would first see the
acknowledge low. In the first ten ``hclk`` cycles after ``hresetn`` rises
BUSY also reads 1 (section 7).

While BUSY is 1, LOADED follows the copy as section 6.5 gives. Once BUSY has
fallen after a completed copy, LOADED reads 1 until the next core reset or an
interrupted copy.

6.4  TABLE
----------

TABLE[w] bits [8q+7:8q] hold entry 4w + q of the transition table as a
signed byte, as the Horologium-DJD specification, section 3.2, lays out. The
master copy is used only when a commit copies it into the tiles, so a write
changes the decoding only after the next commit.

6.5  Commit and lock
--------------------

Software loads the table by writing the TABLE words, then writing 1 to
CTRL.COMMIT, then waiting for BUSY to read 0. The core copies the table when
no read is in progress. A read in progress finishes with the old table, and no
read starts between the request reaching the core and the end of the copy.
Which of the reads near the request is the first to use the new table depends
on the clock crossing and is not specified. Each read uses one table
throughout.

The table is locked while a commit is outstanding, from the data phase of
the CTRL write that set COMMIT until BUSY reads 0. A TABLE write in that time
gets an ERROR response and changes nothing. The lock lasts until BUSY falls,
because the slave requests the same table again after a core reset that
comes late in the handshake (section 7).

A CTRL write that covers byte 0 while a commit is outstanding takes one wait
state. Whether one is outstanding is taken as a read of BUSY in the write's
address phase would see it, except in the settling time after ``hresetn``
(section 7), and the outcome stands even if BUSY falls during the wait
state. With bit 0 set it
then gets an ERROR response and changes nothing, and with bit 0 clear it
completes with OKAY and no effect. A CTRL write that does not cover
byte 0 completes with OKAY and no wait state. Reads are served normally. This
lock settles case 4 of the second review in the Horologium-DJD design review,
section 2.

No read starts until LOADED is 1. Software must commit a table again after
an AHB reset, and after a core reset unless BUSY still read 1 for its commit
when CORE_RESET first read 1 (section 7). Frames are still accepted until the
buffers are full.

The steps of a commit are counted in rising edges of ``clk`` after the
``hclk`` edge that ends the data phase of the CTRL write, the first of them
being edge 1. With no read in progress and too few frames buffered to start
the next one, the steps fall on the edges given in the following table. The
copy starts in phase 1 or 2 of a slot, which the ports do not show, so the
start lies on edge 6, 7 or 8. The request synchronizer adds one edge when it
samples the request as it changes, which gives the last edge of each range.
The core's loaded flag is cleared when the copy starts, and it is set
together with the acknowledge exactly 32 edges later. The last two of them
let the core check that the request was still high when it took the last
word (Horologium-DJD specification, section 10.2).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - ``clk`` edge
     - Seen at the register bus
   * - Copy starts, loaded flag cleared
     - 6 to 9
     - LOADED reads 0
   * - Copy ends, loaded flag and acknowledge set
     - 38 to 41
     - LOADED reads 1

A read in progress holds the copy until the read ends, so the first edges of
both ranges still hold but the last do not. Each change is seen on the
register bus as section 6.3 gives, so LOADED reads 0 for the length of the
copy, give or take one ``hclk`` cycle. The request falls at the ``hclk`` edge
at which a transfer would first see the acknowledge (section 6.3), whether or
not a transfer is on the bus, provided that CORE_RESET would then read 0.
The acknowledge falls at the third ``clk`` edge after the request falls, or
at the fourth when the synchronizer samples the request as it changes, and
BUSY then reads 0 as section 6.3 gives.

========================================================================
7  Resets
========================================================================

No port accepts a transfer while the logic behind it is in reset. The
stream handshake outputs ``tpl_axis_tready``, ``cpl_axis_tready`` and
``base_axis_tvalid`` go low when ``rst_n`` falls, without waiting for a clock
edge, and stay low until at least the second rising edge of ``clk`` after
``rst_n`` rises. Both ``tready`` outputs are high again at the fourth rising
edge of ``clk`` after ``rst_n`` rises, and not before it: the release passes
the two synchronizer stages and the registered reset copy, and ``tready`` is
registered. The AHB slave takes no transfer while
``hresetn`` is low, and serves a transfer whose address phase is in the first
``hclk`` cycle after ``hresetn`` rises.

After ``hresetn`` the slave settles for ten ``hclk`` cycles, in which BUSY
reads 1, because the core can still finish or abandon a copy of the request
that the reset dropped. BUSY reads 1 longer only while the acknowledge of a
commit from before the reset is still seen. TABLE and CTRL writes in these
cycles are taken with OKAY and no wait state until a commit is written in
them. That commit locks the table as section 6.5 gives, and it is requested
when the settling ends, with BUSY 1 throughout. Once BUSY has
read 0, LOADED keeps its value until the next commit or core reset. The ten
cycles hold while the ``clk`` period is no longer than the ``hclk`` period,
as in both modes.

A reset of one domain alone has the effects given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Streams
     - Register bus
   * - ``rst_n`` alone
     - All reads in flight end and their remaining beats are dropped, on
       both inputs and the output. The first beats after the reset form the
       first read of each strand. The base beat on the output when the reset
       came is not completed.
     - Served normally. CORE_RESET reads 1 and LOADED reads 0. TABLE is
       kept. A commit for which BUSY still reads 1 when CORE_RESET first
       reads 1 completes after the reset: BUSY stays 1 until the core has
       copied the table again, then falls with LOADED 1. A reset that
       CORE_RESET first shows after BUSY has read 0 leaves LOADED 0, and
       software must commit again.
   * - ``hresetn`` alone
     - Decoding goes on with a whole table in the tiles. A copy that was
       under way either completes with the whole new table or is abandoned,
       and it can complete only if its last word was taken before the reset
       cleared the master. An abandoned copy leaves LOADED 0, and no further
       read starts until the next commit. A request that the core had not
       begun to copy leaves the tiles' table and LOADED as they were.
     - TABLE reads 0, the commit request is dropped, and BUSY reads 1 while
       the slave settles. LOADED, CORE_RESET and the acknowledge are not
       reset. Software must write and commit its table again.

The emission sources and the base sink must be reset with ``rst_n``, so that
the strands still pair after a core reset. The minimum width of ``rst_n``
is given in the Horologium-DJD specification, section 10.3.

========================================================================
8  Shared resources
========================================================================

The places where two requests can meet on one address or resource, and the
outcome, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Resource
     - Requests
     - Outcome
   * - Frame buffer macro
     - Feeder read and the write of an accepted beat
     - The read goes first. The beat is held and written in a later cycle,
       and ``tready`` is low in the cycle after a wait in which it was high
       (section 3).
   * - Transition table master
     - AHB write or ``hresetn`` and the core's copy
     - A write cannot meet the copy, because TABLE writes are refused with
       ERROR while a commit is outstanding. A copy that an AHB reset meets
       completes only if its last word was taken before the master was
       cleared (section 7).
   * - Tile table copies
     - Commit and decoding
     - The commit waits until no read is in progress, and no read starts
       from the core's claim of the array to the end of the copy.
   * - CTRL.COMMIT
     - A second request while a commit is outstanding
     - One wait state, then ERROR, and the first commit goes on.
   * - TABLE word
     - Write followed by a read of the same word
     - The read returns the written value, unless the write was refused.
   * - Any register
     - Access during a core reset
     - Served normally, with CORE_RESET reading 1.
   * - Traceback store
     - A trace that still needs diagonal m - 170 and the run slot of
       diagonal m
     - The array holds the slot of diagonal m until the trace ends. No
       decision or shift is lost.
   * - Trace request register
     - A trace capture while the previous request still waits for its unit
     - The capture slot is held until the register is empty. No trace
       request is lost.
   * - Traceback bank
     - A decision write and a trace read in the same cycle
     - The read waits for a cycle in which its bank is free. The two
       oldest traces keep one step a slot and the youngest one in two slots.
   * - Base output
     - Traceback bases and a stalled ``base_axis_tready``
     - Traceback waits. No base is lost.

========================================================================
9  Tile ports
========================================================================

The tile (``djd_tile``) is hardened once and placed twelve times as
``u_tile_0`` to ``u_tile_11``. Its ports are listed in the following table.
Loop cycles and slots are those of the Horologium-DJD specification, section
6, and "slot n+1 phase k" is a loop cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - Port
     - Dir
     - Width
     - Function and timing
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's synchronizer, registered by the top,
       synchronous
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The tile's four scan chains
   * - ``ctl_advance``
     - in
     - 1
     - Enable of the loop clock gates for this cycle's rising edge, ORed with
       the reset inside the tile
   * - ``ctl_phase``
     - in
     - 2
     - Phase of the next loop cycle
   * - ``ctl_first``
     - in
     - 1
     - 1 when the next loop cycle belongs to diagonal 0 of a read
   * - ``ctl_preload``
     - in
     - 1
     - 1 when the next loop cycle is a preload cycle, in which both frame
       chains shift
   * - ``ctl_shift``
     - in
     - 3
     - Three equal copies of sh(n), valid from slot n phase 3 to slot n+1
       phase 2. The tile keeps sh(n-1) itself.
   * - ``trn_wr_en``, ``trn_wr_addr``, ``trn_wr_data``
     - in
     - 1, 5, 32
     - Write of one word of the tile's table copy, on the ungated clock
   * - ``lo_metric_in``, ``lo_metric_valid_in``
     - in
     - 64, 1
     - S4 of cell p-1 (tile t-1's ``hi_metric_out``)
   * - ``hi_metric_in``, ``hi_metric_valid_in``
     - in
     - 64, 1
     - S4 of cell p+1 (tile t+1's ``lo_metric_out``)
   * - ``lo_metric_out``, ``lo_metric_valid_out``
     - out
     - 64, 1
     - S4 of local cell 0, lane m's metric in bits [16m+15:16m]
   * - ``hi_metric_out``, ``hi_metric_valid_out``
     - out
     - 64, 1
     - S4 of local cell 2, as above
   * - ``lo_cpl_in``, ``lo_cpl_valid_in``
     - in
     - 128, 1
     - Complement frame into cell 0, from tile t-1 or the complement feeder
   * - ``hi_tpl_in``, ``hi_tpl_valid_in``
     - in
     - 128, 1
     - Template frame into cell 2, from tile t+1 or the template feeder
   * - ``lo_tpl_out``, ``lo_tpl_valid_out``
     - out
     - 128, 1
     - Cell 0's template frame register
   * - ``hi_cpl_out``, ``hi_cpl_valid_out``
     - out
     - 128, 1
     - Cell 2's complement frame register
   * - ``dec_code``
     - out
     - 36
     - S4 decision registers, local cell c and lane m in bits
       [3(4c+m)+2 : 3(4c+m)]
   * - ``best_metric``, ``best_index``, ``best_valid``
     - out
     - 16, 6, 1
     - Tile best of diagonal n during slot n+3, index {c[1:0], s[3:0]}

In slot n+1 phase k the metric outputs and ``dec_code`` carry diagonal n,
phase k (states 4k to 4k+3). A metric in S4 in that cycle is read by S1 of
diagonal n+1, phase k, in the same cycle. It is also kept in the metric
history of its own cell and, for an edge cell, of the neighbouring tile, for
the joint candidates of diagonal n+2. At the band ends the top ties the
unused metric inputs to 0 with valid 0.

At the loop edge that ends phase 3 of slot n, ``ctl_shift`` holds sh(n). With
sh(n) = 1 all template frames move one cell toward p = 0 and cell 2 takes
``hi_tpl_in``. With sh(n) = 0 all complement frames move one cell toward
p = 35 and cell 0 takes ``lo_cpl_in``. In a preload cycle both chains shift.

Each tile output is driven from a register, and each chain input reaches
at most a steering select and one adder before a register. The port delays
of the tile are given in the Horologium-DJD specification, section 14.4.
