Jerboa-TFU interface specification
==================================

This is what is seen at the ports and registers of ``jerboa_tfu`` and of its partition ``filter_partition``. The behaviour behind them is in the plan (doc/plan.rst).

Every stream is valid/ready. A transfer happens at a rising ``clk`` edge where valid and ready are both 1 (``axi_clk`` for the AXI4-Lite channels). A source never drops valid or changes its data before the transfer. Data outputs have no defined value while their valid is 0.

Top ports
---------

The reset value is the value while the port's own domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 10 44

   * - Port
     - Width
     - Dir
     - Clock
     - Reset
     - Description
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 7.482 ns
   * - ``axi_clk``
     - 1
     - in
     -
     -
     - Register clock, ``clk`` divided by two, rising edges aligned with every other ``clk`` edge
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core reset, active low
   * - ``axi_rst_n``
     - 1
     - in
     - async
     -
     - Register reset, active low
   * - ``desc_valid``
     - 1
     - in
     - ``clk``
     -
     - Descriptor offered
   * - ``desc_ready``
     - 1
     - out
     - ``clk``
     - 0
     - Descriptor accepted
   * - ``desc_data``
     - 128
     - in
     - ``clk``
     -
     - Descriptor, one per output pixel
   * - ``req_valid``
     - 1
     - out
     - ``clk``
     - 0
     - Tile request offered
   * - ``req_ready``
     - 1
     - in
     - ``clk``
     -
     - Tile request taken by the frame-store reader
   * - ``req_data``
     - 32
     - out
     - ``clk``
     -
     - Tile request word
   * - ``fill_valid``
     - 1
     - in
     - ``clk``
     -
     - Fill beat offered
   * - ``fill_ready``
     - 1
     - out
     - ``clk``
     - 0
     - Fill beat accepted
   * - ``fill_data``
     - 128
     - in
     - ``clk``
     -
     - Four texels of one tile row
   * - ``pix_valid``
     - 1
     - out
     - ``clk``
     - 0
     - Pixel beat offered
   * - ``pix_ready``
     - 1
     - in
     - ``clk``
     -
     - Pixel beat taken
   * - ``pix_data``
     - 64
     - out
     - ``clk``
     -
     - Two pixels
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - 1, 12
     - in
     - ``axi_clk``
     -
     - Write address
   * - ``s_axi_awready``
     - 1
     - out
     - ``axi_clk``
     - 0
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 1, 32, 4
     - in
     - ``axi_clk``
     -
     - Write data and byte strobes
   * - ``s_axi_wready``
     - 1
     - out
     - ``axi_clk``
     - 0
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - 1, 2
     - out
     - ``axi_clk``
     - 0, 0
     - Write response, always OKAY
   * - ``s_axi_bready``
     - 1
     - in
     - ``axi_clk``
     -
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - 1, 12
     - in
     - ``axi_clk``
     -
     - Read address
   * - ``s_axi_arready``
     - 1
     - out
     - ``axi_clk``
     - 0
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 1, 32, 2
     - out
     - ``axi_clk``
     - 0, -, 0
     - Read data, always OKAY
   * - ``s_axi_rready``
     - 1
     - in
     - ``axi_clk``
     -
     -
   * - ``test_mode``
     - 1
     - in
     - ``clk``
     -
     - Reset synchronizers follow their pins, the core's clock gates open
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     -
     - Scan shift
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20, 20
     - in, out
     - ``clk``
     -
     - Chains 4k to 4k+3 run through partition k (NW 0, NE 1, SW 2, SE 3), chains 16 to 19 are the top's own

The AXI4-Lite port has no PROT signals. ``desc_ready`` and ``fill_ready`` are driven straight from registers. The parameter ``REORDER_DEPTH`` (2 to 8, default 2) changes no port, no pixel and no order. Under ``pix_ready`` back-pressure it moves the cycles of pixel beats and of ``desc_ready``.

Partition ports
---------------

Every partition port is on ``clk`` and sits on the partition's spine edge. ``rst_n`` is the only asynchronous input. ``desc_ready`` comes only from flops, so it never depends on ``desc_valid`` in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Width
     - Dir
     - Reset
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Core clock
   * - ``rst_n``
     - 1
     - in
     -
     - Core reset, asynchronous. The partition synchronizes it again and releases its flops on the second ``clk`` edge after the pin rises. In test mode the flops follow the pin.
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     -
     - As at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4
     - in, out
     -
     - The partition's four chains
   * - ``desc_valid``, ``desc_data[63:0]``
     - 1, 64
     - in
     -
     - Descriptor link, two beats per descriptor
   * - ``desc_ready``
     - 1
     - out
     - 0
     -
   * - ``res_valid``, ``res_data[29:0]``
     - 1, 30
     - out
     - 0, -
     - Filtered pixel, in the partition's descriptor order. Both leave registers.
   * - ``res_ready``
     - 1
     - in
     -
     -
   * - ``fetch_done``
     - 1
     - out
     - 0
     - One-cycle pulse per descriptor when its last footprint has been read or skipped, in descriptor order
   * - ``bcast_valid``
     - 1
     - in
     -
     - One quad this cycle. No back-pressure.
   * - ``bcast_data``
     - 128
     - in
     -
     - One texel for each bank (see the broadcast quad below)
   * - ``bcast_addr_even``, ``bcast_addr_odd``
     - 8, 8
     - in
     -
     - Word address for the even-row banks and for the odd-row banks
   * - ``bcast_write_even``, ``bcast_write_odd``
     - 1, 1
     - in
     -
     - Write enable of the even-row banks and of the odd-row banks for this quad, 0 while ``bcast_valid`` is 0
   * - ``bcast_tag_level``, ``bcast_tag_row``, ``bcast_tag_column``
     - 4, 12, 8
     - in
     -
     - Tile tag: absolute level, first row, tile column
   * - ``bcast_last``
     - 1
     - in
     -
     - Last quad of the tile, 0 while ``bcast_valid`` is 0
   * - ``bcast_flush``
     - 1
     - in
     -
     - With ``bcast_valid`` 0, clears every scoreboard ready bit
   * - ``cfg_level``, ``cfg_width``, ``cfg_height``
     - 4, 12, 12
     - in
     -
     - Shadow configuration, changed only while the block is drained. Registered at the pins, so a change takes effect one cycle later.

Data formats
------------

Texel and pixel
~~~~~~~~~~~~~~~

=======  ======================================================
Bits     Field
=======  ======================================================
9:0      Y'
19:10    Cb
29:20    Cr
31:30    0 in a texel (ignored on input), absent in a pixel
=======  ======================================================

A pixel beat carries the older pixel in ``pix_data[29:0]`` and the next in ``pix_data[61:32]``, with bits 31:30 and 63:62 at 0. Pixels 2k and 2k + 1, counted in descriptor acceptance order from the end of ``rst_n``, form beat k, across frame boundaries too.

Descriptor
~~~~~~~~~~

=========  ===============  =============================================================
Bits       Field            Format
=========  ===============  =============================================================
19:0       ``u``            unsigned Q12.8, level-0 source x in texels
39:20      ``v``            unsigned Q12.8, level-0 source y
59:40      ``dudx``         signed Q10.10 (two's complement, value / 1024)
79:60      ``dvdx``         signed Q10.10
99:80      ``dudy``         signed Q10.10
119:100    ``dvdy``         signed Q10.10
120        ``frame_start``  1 on the first descriptor of a frame
127:121    reserved         ignored
=========  ===============  =============================================================

Texel x covers [x, x + 1), so its center is at x + 0.5. On the partition link, beat 0 carries descriptor bits 63:0 and beat 1 carries bits 127:64, with the reserved bits 127:121 at 0.

Tile request
~~~~~~~~~~~~

=======  ===============  ==========================================================
Bits     Field            Meaning
=======  ===============  ==========================================================
3:0      level            absolute pyramid level, L or L+1
15:4     first row        first of the tile's two rows, in rows of that level
23:16    tile column      texel columns 16c to 16c + 15 of that level
31:24    0
=======  ===============  ==========================================================

Both rows of a request lie inside the level's picture (``dim_l = max(2, dim >> l)`` rows), and its tile column starts inside the picture (``16*c <= dim_l - 1``). The columns of the last tile column may extend past the picture's width. The block never uses those texels, so the reader may return any value there.

Prefetch adds requests for up to two tile columns beyond a descriptor's box, on the box's rows or, for a sloping band, on rows moved by up to three, and whether a prefetched row is requested depends on when earlier slots are released. The order of requests is therefore not a fixed function of the descriptors. A testbench checks that each request is legal (level L or L+1 of the current frame, rows and tile column inside the picture) and that every pixel is correct, not that the requests match a list.

Broadcast quad
~~~~~~~~~~~~~~

==========  ===========  ==============  ======
Bits        Row          Column          Bank
==========  ===========  ==============  ======
31:0        even         even            0
63:32       even         odd             1
95:64       odd          even            2
127:96      odd          odd             3
==========  ===========  ==============  ======

A row whose write enable is 0 is carried but not written.

Fill stream
~~~~~~~~~~~

For every request, in request order, the frame-store reader returns 8 beats on ``fill_data``. Beat b (0 to 7) holds row ``first_row + b/4`` (integer division), and its bits ``[32i+31 : 32i]`` hold the texel at column ``16c + 4*(b mod 4) + i`` for i = 0 to 3. Both rows are always returned, even when only one is written. Gaps in ``fill_valid`` are allowed anywhere. The reader latency at which the throughput still holds is given in the plan's frame-store latency section.

Registers
---------

The register file is an AXI4-Lite slave on ``axi_clk`` with a 12-bit byte address and 32-bit data. Accesses are word aligned, and address bits 1:0 are ignored. Write address and write data may arrive in either order or together, and the write takes effect once both are accepted. A master must not rely on more than one outstanding transaction per direction.

Every response is OKAY. Unmapped offsets read 0 and ignore writes. Reserved bits read 0. Byte strobes apply to the writable fields, and a byte whose strobe is 0 keeps its value.

========  ===================  ======  ======================  ============================================
Offset    Name                 Access  Reset                   Description
========  ===================  ======  ======================  ============================================
0x000     CONTROL              RW      0 (``axi_rst_n``)       Enable
0x004     LEVEL                RW      0 (``axi_rst_n``)       Window level for the next frame
0x008     WIDTH                RW      1920 (``axi_rst_n``)    Level-0 picture width for the next frame
0x00C     HEIGHT               RW      1080 (``axi_rst_n``)    Level-0 picture height for the next frame
0x010     STATUS               RO      0 (``rst_n``)           Busy and configuration state
0x014     PIXEL_COUNT          RW      0 (``rst_n``)           Pixels sent on ``pix_*``
0x018     DESCRIPTOR_COUNT     RW      0 (``rst_n``)           Descriptors accepted on ``desc_*``
0x01C     TILE_COUNT           RW      0 (``rst_n``)           Tile requests accepted on ``req_*``
========  ===================  ======  ======================  ============================================

===================  ======  ==================  ============================================================
Register             Bits    Field               Description
===================  ======  ==================  ============================================================
CONTROL              0       ``enable``          1 lets the block accept descriptors. The core reads it
                                                 directly, so clearing it stops acceptance at once and the
                                                 block drains.
LEVEL                3:0     ``level``           Window level L. The window holds L and L+1. A written 15 is
                                                 stored and read back as 14, so L runs from 0 to 14.
WIDTH                11:0    ``width``           Level-0 width in texels. 0 and 1 act as 2.
HEIGHT               11:0    ``height``          Level-0 height in rows. 0 and 1 act as 2.
STATUS               0       ``busy``            A descriptor is dealt and not yet released, or a tile is
                                                 waiting to be requested, staged or broadcast. Prefetched
                                                 tiles keep it at 1 after the last pixel has left. With no
                                                 descriptor or request offered and every requested tile
                                                 delivered, it reads 0 from 20 ``clk`` cycles after the
                                                 later of the last pixel beat and the last fill beat.
STATUS               1       ``config_pending``  LEVEL, WIDTH or HEIGHT differs from the shadow.
PIXEL_COUNT          31:0    ``count``           Counts 2 per pixel beat, wraps at 2^32. A write loads it.
DESCRIPTOR_COUNT     31:0    ``count``           Counts 1 per accepted descriptor, wraps. A write loads it.
TILE_COUNT           31:0    ``count``           Counts 1 per accepted request, wraps. A write loads it.
===================  ======  ==================  ============================================================

LEVEL, WIDTH and HEIGHT reach the core only through its shadow copy. The shadow is reset by ``rst_n`` to 0, 1920 and 1080 and loads from the registers only when a ``frame_start`` descriptor is at the dealer and the block is drained. The counters and STATUS live in the ``clk`` domain and are read over a timed path, so a read returns all 32 bits from one ``clk`` cycle. A counter counts each event one ``clk`` cycle after its handshake. Each counter carries byte by byte from registered flags, and a read still returns the exact 32-bit count.

Reset behaviour at the ports
----------------------------

While ``rst_n`` is low, and until its synchronizer releases, ``desc_ready``, ``fill_ready``, ``req_valid`` and ``pix_valid`` are 0 and the frame-store reader must hold no request and send no beat from before the reset. While ``axi_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, and a transaction in progress is dropped without a response. The AXI port is not affected by ``rst_n`` alone, and the core ports are not affected by ``axi_rst_n`` alone except that the cleared enable stops descriptor acceptance. While ``rst_n`` holds the core, the warp engine may drop ``desc_valid`` or keep offering its descriptor, which is then the first after the reset.

Meeting requests
----------------

The table gives the outcome wherever two requests can meet on one address or resource in one cycle. Where the order is free, either outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Register write to a counter and a count event at the ``clk`` edge before its load
     - The write loads at the ``clk`` edge after the ``axi_clk`` edge at which ``s_axi_bvalid`` rises. An event is counted one edge after its handshake, so the write wins over the event at the edge before the load, which is lost. Events from the load edge on count from the written value.
   * - Register write to a counter while ``rst_n`` holds the core
     - The write completes on AXI with OKAY, but the counter keeps its reset value and the write is lost. The counters are held through the third ``clk`` edge after ``rst_n`` rises, one edge longer than the rest of the core, and a write whose load edge is one of those is lost too.
   * - ``axi_rst_n`` falling after a counter write's handshakes and before it loads
     - Order free. The write loads whole or is lost.
   * - Byte-strobed write to a counter and a count event at the edge before its load
     - The written bytes load, the other bytes keep their value from before the load edge, and the event is lost.
   * - AXI read and AXI write of the same register in the same ``axi_clk`` cycle
     - Order free. The read returns the old or the new value.
   * - AXI read of a counter or STATUS while it changes
     - The read returns one ``clk`` cycle's value, never a mix.
   * - Write of LEVEL, WIDTH or HEIGHT at the edge where the shadow loads
     - The shadow takes the value from before the edge. The new value waits for the next frame start, and ``config_pending`` is 1.
   * - CONTROL.enable cleared while a descriptor is offered
     - A descriptor transferred while ``desc_ready`` was 1 is kept and filtered. A write of CONTROL, LEVEL, WIDTH or HEIGHT takes effect at the ``axi_clk`` edge at which ``s_axi_bvalid`` rises, and a cleared enable holds ``desc_ready`` at 0 from that edge.
   * - Broadcast read and stream write on the same staging pair
     - The broadcast read wins and ``fill_ready`` is 0 in that cycle.
   * - Broadcast read and stream write on different staging pairs
     - Both proceed.
   * - Release and a dealing join on one slot's current tile
     - Both apply, so the count changes by the join minus the release. The tile stays current.
   * - ``fetch_done`` pulses from several partitions in one cycle
     - Every pulse is counted for its partition. Releases then follow one per cycle in deal order, each one at the earliest in the cycle of its own ``fetch_done``.
   * - ``fetch_done`` while a tile of the descriptor's box is still pending
     - Legal, because a box can hold a row and tile column that no footprint reads. The release decrements the pending count of that slot, since the current count is 0 by then.
   * - Broadcast's first quad (pending tile made current) and a dealing join of that pending tile
     - The join is counted in the tile's count as it becomes current.
   * - A dealing join of a current tile and the broadcast of that slot's pending tile
     - Cannot meet. Once a slot has a pending tile no descriptor joins its current tile, so a current count of zero stays zero.
   * - Scoreboard ready bit set and a footprint checking that slot in the same cycle
     - Order free. The footprint reads in that cycle or one cycle later, and the data is the same.
   * - A row's first quad clearing a slot's ready bit and the previous tile's ready set of that slot at the same edge
     - The clear wins.
   * - Prefetch and a dealing decision on one slot
     - Cannot meet. Prefetch is part of the deal of one descriptor, and a slot that the deal reserves or joins is not a prefetch candidate in the same cycle.
   * - Refill decision and a release decrement of the same slot in one cycle
     - The decision uses the count from before the decrement, so the broadcast starts one cycle later. The start also comes from a registered slot-clear flag, which can add one more cycle.
   * - Fill write and footprint read of one bank word
     - Cannot meet. Fills go only to slots whose ready bit is clear, and no footprint reads such a slot. The macros' same-address behaviour is not relied on.
   * - ``bcast_flush`` and ``bcast_valid``
     - Never asserted together. A flush is sent only after the drain.
   * - ``frame_start`` descriptor and tiles or descriptors still in flight
     - The descriptor waits at the dealer until the block is drained.
   * - Results of several partitions in one cycle
     - Each goes to its own reorder FIFO. The reorder buffer reads them in deal order.
   * - ``rst_n`` and ``axi_rst_n`` released in the same cycle, or overlapping in any way
     - Order free. Each domain leaves reset on its own synchronizer.
