Jerboa-TFU specification
========================

Jerboa-TFU is the anisotropic mip-map prefilter of the broadcast DVE processor. The warp engine sends one 128-bit descriptor per output pixel with the source position and the four Jacobian terms. The top level (``jerboa_tfu``) deals the descriptors in turn to four identical filter partitions (``filter_partition``), keeps a window of two pyramid levels filled in all four partitions at once, and returns the filtered pixels in raster order, two per 64-bit beat.

The block is built for IHP SG13G2 at 133.65 MHz with 20 SRAM macros. Synthesis is far above the planned 81,000 cells (see the size section under the floorplan). The sky130 build is a synthesized reference of the same RTL. The ports, formats and registers are given in the interface specification (doc/interface.rst), which belongs to this specification.

Levels and names
----------------

=============================  ===========================================================
Item                           Name
=============================  ===========================================================
Top module                     ``jerboa_tfu``
Partition module               ``filter_partition``, hardened once and placed four times
Partition instances            ``u_partition_nw``, ``u_partition_ne``, ``u_partition_sw``,
                               ``u_partition_se`` (partition index 0 to 3)
Core clock                     ``clk``, 7.482 ns (133.65 MHz, 1.8 times 74.25 MHz)
Register clock                 ``axi_clk``, 14.964 ns, ``clk`` divided by two outside the block
Resets                         ``rst_n`` (core), ``axi_rst_n`` (registers), active low
Modes                          ``func``, and ``shift`` (both clocks at 40 ns)
Sizing parameter               ``REORDER_DEPTH``, 2 by default, 2 to 8 allowed
=============================  ===========================================================

Throughput
----------

Each partition accepts one descriptor every two cycles and retires one footprint per cycle. A pixel of N probes needs 2N footprints (one at each of two levels per probe), so it takes 2N cycles, and the four partitions together deliver 4 / 2N pixels per cycle.

==================  ==========================  ==================  ==================
Format              Active pixel rate           Needed per 1000     Delivered per 1000
                                                cycles              cycles
==================  ==========================  ==================  ==================
1080p59.94, N = 2   1920 x 1080 x 59.94 Hz      930                 1000
1080i59.94, N = 4   1920 x 540 x 59.94 Hz       465                 500
==================  ==========================  ==================  ==================

The margin is 7.5% at both targets. It holds only while the fill stream keeps up, which sets the warp envelope derived below.

Probe scheduling
----------------

The descriptor carries the level-0 source position (u, v) and the Jacobian terms a = du/dx, b = dv/dx, c = du/dy, d = dv/dy in the fixed-point formats of the interface specification. The window level L comes from the shadow configuration, and W and H are the shadow's level-0 width and height.

The arithmetic below is bit exact. The reference model, the RTL and the testbench follow it to the bit.

#. The axis lengths squared are ``lx2 = a*a + b*b`` and ``ly2 = c*c + d*d`` (unsigned, 20 fraction bits, up to 41 bits).
#. If ``lx2 >= ly2``, then ``major2 = lx2``, ``minor2 = ly2`` and the major vector is (a, b). Otherwise ``major2 = ly2``, ``minor2 = lx2`` and the major vector is (c, d).
#. The probe count N is 1 if ``major2 <= minor2``, 2 if ``major2 <= 4*minor2``, 3 if ``major2 <= 9*minor2``, and 4 otherwise.
#. The filter width squared is ``w2 = max(minor2, major2 >> 4)`` for N = 4 and ``w2 = minor2`` otherwise.
#. The level of detail ``lod`` is signed with 8 fraction bits. For ``w2 = 0`` it is -32768. Otherwise p is the bit index of the leading one of ``w2``, m is the 8 bits just below it (zero filled when p < 8), ``l2 = (p - 20)*256 + m`` and ``lod = l2 >>> 1`` (arithmetic shift, which floors).
#. With ``rel = lod - 256*L``, the trilinear weight t of level L+1 is 0 for ``rel <= 0``, 256 for ``rel >= 256`` and ``rel`` in between.
#. The half step along the major axis uses r = 128, 64, 43, 32 for N = 1, 2, 3, 4. With (mu, mv) the major vector, ``su = (mu*r) >>> 8`` and ``sv = (mv*r) >>> 8`` (signed, 10 fraction bits).

Level of detail is taken from the minor axis, so the probes along the major axis cover the anisotropy. For N = 4 the width is at least a quarter of the major axis, which keeps four probes from leaving gaps.

Probe stepping and footprints
-----------------------------

Probe i (0 to N-1) sits at offset ``k = 2*i - (N - 1)`` half steps from the center, so its level-0 position is ``pu = (u << 2) + k*su`` and ``pv = (v << 2) + k*sv`` (signed, 10 fraction bits). At level l (L or L+1) the footprint is found as follows.

#. ``s = (pu >>> l) - 512``, which moves from texel centers to texel corners.
#. ``s`` is clamped to ``[0, (dim_l - 1)*1024]`` with ``dim_l = max(2, W >> l)``.
#. ``x0 = s >> 10`` and ``fx = (s >> 2) & 255``. If ``x0 = dim_l - 1``, then ``x0 = dim_l - 2`` and ``fx = 256``, so fx has 9 bits.
#. The same steps with pv and H give y0 and fy.

The footprint is the 2x2 group (x0, y0), (x0+1, y0), (x0, y0+1), (x0+1, y0+1). The address unit issues, for each probe in order, the footprint at L and then the footprint at L+1, so a descriptor always takes 2N footprint cycles. A footprint of an unused level (weight 0) takes its cycle but reads no bank and checks no scoreboard entry.

The texel box
-------------

The box of a descriptor at level l spans the footprints of its two outer probes (i = 0 and N-1). ``x_lo`` is the smaller x0 of the two and ``x_hi`` the larger x0 plus one, and the same holds for y. The box fits the window when it has at most 7 rows and 49 columns.

* If ``t < 256`` and the box at L does not fit, t is forced to 256 and the descriptor filters at L+1 alone.
* Level L is used when ``t < 256`` and level L+1 when ``t > 0``.
* For each used level, ``x_hi`` is limited to ``x_lo + 48`` and ``y_hi`` to ``y_lo + 6``. Every footprint then takes ``x0 = min(x0, x_hi - 1)`` and ``y0 = min(y0, y_hi - 1)`` with its fractions unchanged. This only bites at L+1, because a used level L always fits.

The middle probes (N = 3 and 4) are clamped into the same box by the address unit. The module ``footprint_bounds`` computes N, t, the half step, the used levels and both boxes. The dealer and the probe scheduler each hold an instance, so both sides always agree on the box.

Banks and word addresses
------------------------

Each partition has four two-port 256x32 banks. A texel (l, x, y) lives in exactly one bank, chosen by row and column parity, so a 2x2 footprint reads one texel from each bank in one cycle.

======  ==========  =============
Bank    Row parity  Column parity
======  ==========  =============
0       even        even
1       even        odd
2       odd         even
3       odd         odd
======  ==========  =============

The word address of texel (l, x, y) is ``{l[0], y[2:1], x[5:1]}`` (8 bits). The window slot of the texel is ``{l[0], y[2:0], x[5:4]}`` (64 slots), and its tag is ``{l[3:0], y[11:0], x[11:4]}`` (24 bits). Slots are mapped directly, so a slot holds one row of 16 texels of one tile column.

Filtering
---------

Each of the three 10-bit channels is filtered alone. For a footprint with texels t00, t10, t01 and t11 at (x0, y0), (x0+1, y0), (x0, y0+1) and (x0+1, y0+1):

* ``top = t00*(256 - fx) + t10*fx`` and ``bot = t01*(256 - fx) + t11*fx``.
* ``bil = top*(256 - fy) + bot*fy`` (16 fraction bits), then ``b = (bil + 128) >> 8`` (8 fraction bits, 18 bits).
* Per probe, ``tri = bL*(256 - t) + bL1*t`` and ``q = (tri + 128) >> 8``. The value of an unused level is defined as 0, whatever its banks return.
* Over the probes, ``sum`` is the sum of q, and the pixel channel is ``(sum + 128*N) // (256*N)`` (exact integer division, 0 to 1023).

The division by 3 must be exact over the whole range of ``sum``.

Window, tiles and slots
-----------------------

Every partition holds the same window: for each level, 8 rows by 64 columns, kept as 32 slots of one row by 16 texels (8 rows by 4 tile columns). Level L sits in one half of the banks and L+1 in the other, selected by the level's low bit.

A tile is two adjacent rows of 16 texels starting at any row. It is 8 stream beats and 8 broadcast quads. Because two adjacent rows always differ in parity, every quad writes one texel into each bank. Each slot row of a tile can be written or skipped on its own (per-row write enables), so a tile can fill one row while the other row stays resident.

Dealing and the window directory
--------------------------------

The ``window_directory`` keeps for each slot a current tile (tag and count) and at most one pending tile (tag and count). A count is the number of dealt descriptors that use the tile and have not yet been released (see release and eviction). A pending tile is reserved and requested but not yet broadcast.

The dealer takes one decision per cycle, in descriptor order. For every used level of the descriptor and every row y and tile column c in its box, it looks at slot ``{l[0], y[2:0], c[1:0]}`` with tag g.

* If the slot has a pending tile, the descriptor joins it when its tag is g and waits otherwise.
* Without a pending tile, the descriptor joins the current tile when it is valid with tag g.
* Otherwise the descriptor reserves a pending tile g with count 1 and marks row y of column c missing.

A descriptor is dealt only when no slot makes it wait and every other resource is free (request record queue, in-flight cap, partition link). All its slots are updated in the same cycle, and the next decision sees those updates. Descriptor k after reset goes to partition k mod 4 over a two-beat 64-bit link, low half first. The first beat is offered in the deal cycle.

The descriptor being dealt sits in a head register behind the summary buffer, and whether one of its slots makes it wait is read from a register that the directory loads in the cycle before. In that cycle the directory compares the descriptor that will be at the head next (the head itself when it is not dealt, otherwise the summary buffer's output) with the slot state that the cycle leaves behind: a promotion clears its slots' pending tiles, and a deal marks every missing slot pending with the head's tag. For those slots the next descriptor's tags are compared with the head's tags, one compare per slot row and slot column, instead of the slot's own. The deal itself is then formed from registers only, and reaches the slot registers early in its cycle. The simulation checks in every cycle with a valid head that the registered flag equals the head's own conflict.

The directory stores one tag per slot. While a tile is pending the decision compares with the pending tag only, and at the broadcast the pending tag becomes the current one, so the current tag is never needed while a tile is pending.

Note that once a slot has a pending tile, no descriptor can join its current tile, so the current count can only fall. A tile is refilled only at a count of zero, so no sequence number is ever compared across a wrap.

Tile requests
-------------

Missing rows are turned into tiles per used level (L, then L+1) and tile column (ascending). In each column the missing rows are taken in ascending order and paired greedily.

* A missing row y forms a tile with y + 1 when y + 1 is also missing in that column, and both rows are written.
* Otherwise the tile is single-row. It starts at y when ``y + 1 <= dim_l - 1`` and at y - 1 otherwise, and only row y is written.

At most one request is issued per cycle, and only while staging has a free tile entry. The request word names the level, the first row and the tile column. The frame-store reader returns both rows of every tile in request order, even when only one row is written.

Prefetch
--------

A mostly horizontal move reaches the next tile column every ``16/s`` pixels, and without help every new column would wait for the reader. The dealer therefore also reserves tiles ahead of a descriptor's box when it deals it. For each used level, c_hi is the box's highest tile column. A candidate column c has ``16*c <= dim_l - 1`` and a slot column that is not one of the box's own. For each candidate column and each of its prefetch rows, a pending tile is reserved with count 0 when the slot has no pending tile and does not already hold that tag. A candidate column's rows are reserved together or not at all: while any of them has another pending tile, none is reserved, so that the rows of a pair go out in one tile request. As for a demand tile, the broadcast waits until the slot's current tile has no holder left.

* A flat band (``dvdx`` = 0) prefetches columns c_hi + 1 and c_hi + 2, with the box's own rows.
* A sloping band meets the next tile column ``D = 16*|dvdx/dudx|`` rows further on. It prefetches column c_hi + 1 alone, with the box's rows moved by ``floor(f + D)`` when v grows with u, or by ``-floor(1 - f + D)`` when it falls. Here f is the row fraction of ``v - 0.5`` at that level, taken to 1/64 at the middle of its step. At 0.75 degree a band moves about 0.2 row per tile column, and a coarser fraction puts the move on the wrong side of a row edge for some descriptors.
* A steep band (``16*|dvdx| >= |dudx|``, a row or more per tile column) crosses a row inside every column. The first descriptor whose box reaches a new tile column reserves there every row from the move by D to the move by 2D, in pairs, so that the band does not wait for the rows it crosses. Later descriptors of that column reserve the rows of their own first move, which lie inside that range. The dealer keeps, for each level, the box column of the last descriptor that did so.
* A sloping band's descriptor within 1/16 row of a row edge does not prefetch, because its probes can straddle the edge and give the box a row that the band leaves before the next column. Its neighbours prefetch for it.
* A level does not prefetch when the move exceeds three rows, when a moved row falls outside the picture, or when the rows span more than seven. A ``frame_start`` descriptor prefetches only for a flat band, since the level can change while it waits.

* The prefetched rows join the descriptor's request record after its own tiles and are paired and requested by the same rule.
* A later descriptor that needs a prefetched tile joins it as it would join any pending tile.
* A prefetched tile that nobody joins is still broadcast and then stays current with count 0.

The rows are moved because a sloping band would otherwise leave the prefetched tiles behind while they still hold slots. The column two ahead shares its slots with column c_hi - 2, whose descriptors are usually still in flight, so a sloping band does not reach it. Whether a candidate slot is free depends on when earlier releases and broadcasts happen, so the request sequence is not a fixed function of the descriptors. A testbench must check each request for legality (level L or L+1, both rows and the tile column inside the picture) rather than against a list. STATUS.busy stays 1 while prefetched tiles are outstanding, also after the last pixel has left.

Staging and the row swizzle
---------------------------

The ``staging_buffer`` holds 64 tiles in two ping-pong pairs of single-port 256x64 macros. Tile k (counted from reset) goes to pair k mod 2 at entry (k / 2) mod 32. Quad j (0 to 7) of the tile sits at word address ``entry*8 + j`` in both macros of its pair.

A 64-bit word holds two texels. A first-row beat (columns 4q to 4q + 3) writes its word of columns {4q, 4q + 1} to macro 0 and its word of columns {4q + 2, 4q + 3} to macro 1. A second-row beat does the opposite. Each beat therefore writes one word into each macro, and the first row's word j lands in macro j mod 2 while the second row's lands in macro (j + 1) mod 2. One read of both macros at word j then gives the 2x2 quad of columns {2j, 2j + 1}, with the macros swapped when j is odd.

A broadcast read of a pair wins over a stream write to the same pair, and ``fill_ready`` is low for that cycle. When the stream and the broadcast fall on the same pair, the stream loses one tile time and then runs on the other pair, so both keep 4 texels per cycle.

Fill broadcast
--------------

The oldest staged tile (all 8 beats written) is broadcast when the current count of every slot row it writes is zero. The start is taken from a registered slot-clear flag, so a broadcast that waits for a release can start one cycle after the count reaches zero. It is sent as 8 quads on 8 consecutive cycles to all four partitions, with no back-pressure. At its first quad the directory makes the pending tile of each written row current, with its tag and count. Quad j carries columns {16c + 2j, 16c + 2j + 1} of both rows, with one word address for the even-row banks and one for the odd-row banks.

Each staged tile keeps only 8 bits beside its texels: the slot of its written row, a pair flag (both rows written) and an upper-row flag (which row a single-row tile writes). Its level, row and tile column are read from the directory's pending tag of that slot when the broadcast starts, which is safe because the slot's pending tile cannot change before it is broadcast.

The fill path has a fixed latency of 5 cycles from the staging read to the bank write, and it may never exceed 6.

=====  ==========================================
Edge   Register
=====  ==========================================
0      staging macro takes the read address
1      staging read-data register, next to the macro
2      broadcast launch register
3      partition input register
4      bank write register, next to the bank
5      bank macro takes the write
=====  ==========================================

Each quad moves 4 texels, so the broadcast carries a tile in 8 cycles, the same as the stream.

Scoreboard and fetch
--------------------

Each partition has a scoreboard in its fetch stage with a tag and a ready bit per slot. A row's first quad (j = 0, write enable set) clears that slot's ready bit as it enters the bank write register. In the cycle after the last quad of a written row is written into the bank, the slot takes the new tag and its ready bit is set. When a first-quad clear and the previous tile's ready set fall on the same slot at the same edge, the clear wins. ``bcast_flush`` clears every ready bit. Because the broadcast never stalls, the four scoreboards hold the same state in every cycle.

Every footprint of a used level checks the slots of its four texels (tag equal and ready). If any check fails, the footprint stalls: the address unit and all four ``bank_fetch`` units hold, and no bank is read. The stall is computed from registered slot indices and is duplicated for each fetch unit, where it drives clock-gate enables. It cannot be pipelined, because the protocol relies on a stalled footprint never reading its banks.

Release and eviction
--------------------

A partition pulses ``fetch_done`` for one cycle when the last (2N-th) footprint of a descriptor has been read or skipped, in its own descriptor order. The top keeps one release queue of 32 entries in deal order, holding a compact box (the slot rows and slot columns of each level bit) for every dealt descriptor. It also keeps, per partition, a count of ``fetch_done`` pulses not yet released.

* One descriptor is released per cycle, in deal order.
* The head is released once its own partition has reported it, at the earliest in the cycle of its ``fetch_done``.
* For each slot of the released box, the current count is decremented if it is non-zero, and the pending count otherwise.
* A pending tile whose count reaches 0 is still broadcast.

This is the same as a release by tag. Every holder of a slot's current tile was dealt before the slot's pending tile was reserved, and releases run in deal order, so all holders of the current tile are released before any holder of the pending one. The released descriptor is always the oldest unreleased one, so it holds the current tile exactly when the current count is non-zero.

The release cannot simply decrement the current count on every ``fetch_done``. A box can contain a row and tile column that none of its footprints reads, and the partition can then report ``fetch_done`` while that tile is still pending. Decrementing the current count there underflows it or frees the slot under an older reader. The message model found this case, and it replays in the RTL with L = 0, u = 16.0, v = 10.0, dudx = dvdx = 2.0, dudy = -1.0 and dvdy = 1.0.

A slot is evicted only by the broadcast of its pending tile, which waits for a current count of zero. The in-flight cap of 8 descriptors per partition is counted from the deal to the release.

Frame start
-----------

A descriptor with ``frame_start`` set waits at the dealer until the block is drained. The drain requires that no descriptor is dealt and not released, that the broadcast is not in the middle of a tile, and that the staging and request queues are empty. The shadow configuration then loads from the registers, the directory empties and ``bcast_flush`` goes down the broadcast pipeline in the next cycle, and the descriptor enters the box pipeline one cycle later, so that the level dimensions have settled to the new sizes. A descriptor without ``frame_start`` uses the shadow as it is.

The path from a deal to the partition's address unit register must be at least as long as the flush path from the deal to the scoreboard clear. Otherwise the first footprint of the new frame can check a slot whose ready bit still belongs to the old frame and read old texels. The RTL meets this (see the pipeline latency below). The pipelining for 7.482 ns lengthened the descriptor path and left the flush path as it was, so the rule still holds, and the fetch stage model has a switch that shortens the descriptor path by one cycle and must then fail.

The drain costs the pipeline latency once per frame, a few tens of cycles against about 2.2 million cycles per frame at 59.94 Hz.

Output and reordering
---------------------

A partition admits a descriptor to its address unit only when its output queue (8 pixels, fixed) has room for the pixel, counting the pixels still in its pipeline. Behind the fetch stage nothing stalls, and the latency from a probe's last footprint to ``res_valid`` is fixed.

The ``reorder_buffer`` holds one FIFO of ``REORDER_DEPTH`` pixels per partition. It reads the FIFOs in deal order and packs pixel 2k and 2k + 1 (in acceptance order from reset) into beat k, across frame boundaries too.

Sizes and margins
-----------------

Window
~~~~~~

The four banks of a partition hold 4 x 256 = 1024 texels, and each texel is stored once, so the window holds 512 texels for each of the two levels. We spend them as 8 rows by 64 columns. Eight rows match the 3-bit row part of the slot, and 64 columns give 4 tile columns of 16.

A box must never place two of its tiles in one slot. A span of w columns touches at most ``(w - 1)/16 + 1`` tile columns (rounded up) whatever its alignment, so 49 columns is the widest span that stays within 4 tile columns. Eight rows would already avoid a shared slot. The limit of 7 keeps one row slot of every tile column outside the box, so a band that moves down by one row can have its next row filled while the descriptors before it still read the other seven.

At its own level of detail a footprint's major axis is at most 4 texels (the width is at least a quarter of it for N = 4, and a third for N = 3), and the outer probes of four are 0.75 of the major axis apart. The box is then at most 5 rows. With a vertical major axis it still fits at L for a level of detail up to about L + 0.7, where the outer probes are 5 rows apart and the box has 7. Beyond that the descriptor falls back to L+1.

Staging and run-ahead
~~~~~~~~~~~~~~~~~~~~~

The four staging macros hold 4 x 256 x 64 bits, which is 2048 texels or 64 tiles of 32. Two pairs let the stream write one pair while the broadcast reads the other. Requests stop when all 64 entries are requested and not yet broadcast, so the stream can never find staging full.

In-flight cap and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 8 descriptors per partition are dealt and not released, 32 in all. This bounds the release queue at 32 entries and every slot count.

==========================================  ==================  ======
Counter                                     Range               Bits
==========================================  ==================  ======
Slot current and pending counts             0 to 32             6
In-flight descriptors per partition         0 to 8              4
Unreleased ``fetch_done`` per partition     0 to 8              4
Release queue pointers                      0 to 63             6
Free staging entries                        0 to 64             7
Staging tile pointer                        tile k mod 64       6
Output queue, with pixels in the pipeline   0 to 8              4
Footprint within a descriptor               0 to 2N - 1         3
Deal index                                  k mod 4             2
PIXEL, DESCRIPTOR and TILE counters         wrapping            32
==========================================  ==================  ======

Each 32-bit counter is kept as four bytes. A step carries into a byte when every counted bit below it is one, and that flag is registered with the count, from a compare on the present value or on the written word. No carry therefore runs through more than one byte, and a register read still returns the exact 32-bit count. PIXEL_COUNT wraps after 2^32 pixels, which is 34.6 s at 930 pixels per 1000 cycles and 16.1 s at the port's peak of two pixels per cycle.

Pipeline latency
~~~~~~~~~~~~~~~~

The table follows one descriptor through an idle block with no stall, counting rising ``clk`` edges from the edge at which ``desc_ready`` and ``desc_valid`` transfer it. The figures are read from the RTL. No simulation trace was used to confirm the partition rows.

=============  ===============================================================
Edge           Event
=============  ===============================================================
0              descriptor accepted into the dealer's input register
1              enters the dealer's ``footprint_bounds`` (9 stages)
10             box register loaded: slot level's box, moves' checks, candidate first rows
11             summary buffer loaded: slot rows and columns with their tags
12             head register loaded
13             deal decision, slot counts updated; partition takes link beat 0
14             partition takes link beat 1 into its link register
15             descriptor enters the partition's ``footprint_bounds``
24             schedule register loaded
25             address unit admits the descriptor
26             first footprint in the level-shift register
27             first footprint in the fetch register, slot check
28             first bank read
29             first bank read-data register
26 + 2N        last footprint in the fetch register
27 + 2N        ``fetch_done`` pulse, the release updates the counts one edge later at the earliest
37 + 2N        ``res_valid``, read into the reorder FIFO at the next edge
=============  ===============================================================

``BOUNDS_LATENCY`` is 9 in both instances of ``footprint_bounds``. The register at the partition's link input and the ninth bounds stage add two edges between link beat 1 and the first bank read. From the last footprint in the fetch register to ``res_valid`` there are 11 edges, because each multiply-add of the bilinear blend takes two stages (partial products reduced to two rows, then the carry chain). ``res_valid`` and ``res_data`` leave registers.

The descriptor is written straight into its partition's two-beat link register as it leaves the dealer's box register, so the dealer's summary buffer carries no descriptor bits. The box register holds each slot level's box with its moves' checks and candidate first rows, so that the summary's cycle holds only the choice between the moves and the slot rows and columns. ``desc_ready`` and ``fill_ready`` of the top are driven from registers only, and so is ``desc_ready`` of a partition, which takes a high beat only into an empty link register. The ``cfg_*`` inputs are registered at the partition pins, which is safe without an enable because they change only while the block is drained. The fill path (staging read to bank write) is 5 edges, as given in the fill broadcast section.

Output queue and reorder depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition keeps its rate as long as its output queue covers the pixels between admission and exit. With 8 entries and one pixel every 2N cycles, the admission-to-result latency can be up to 7 x 2N cycles, which is 28 cycles at N = 2 and 14 at N = 1. In the RTL ``res_valid`` rises 12 + 2N cycles after admission (14 at N = 1, 16 at N = 2), and the read into the reorder FIFO and the room check take two more cycles. At N = 2 and above this is well inside the bound. At N = 1 the loop is 18 cycles for 8 pixels, so a single partition delivers 8 pixels every 18 cycles instead of one every 2 cycles. The block still keeps one pixel per cycle at its output, which is the port's own limit, because four partitions give 1.78 pixels per cycle (the copy run measures this). The room check counts an admission one cycle late. This is safe because two admissions are always at least two cycles apart.

Because each partition holds back on its own output queue, the reorder FIFOs only absorb the skew between partitions. Consecutive descriptors go to consecutive partitions one cycle apart, so a depth of 2 (the pixel being read and the next) keeps the rate. The head of every FIFO is registered, so a popped entry is freed one cycle later and the partition's ``res_ready`` returns one cycle later. The latency from a result to ``pix_valid`` is unchanged.

==================  ===========================  ==========================
Run                 ``REORDER_DEPTH``            Pixels per 1000 cycles
==================  ===========================  ==========================
``bench-depth2``    2                            974.1
``bench-depth8``    8                            980.1
==================  ===========================  ==========================

Both runs hold ``pix_ready`` low in mid-frame on the two-probe workload. They were measured with the current top and the partition from before its pipelining. A deeper FIFO gains 0.6% and adds area, so any depth from 2 to 8 meets the target.

Fill envelope
~~~~~~~~~~~~~

The stream delivers at most 4 texels per cycle, so at 930 pixels per 1000 cycles a pixel may fetch at most 4.30 texels. The fetch is counted in whole tiles, including the slope of the band and the spread of the probes.

No window survives from one output row to the next, because a row of 1920 pixels moves far past the 64 columns of the window. Each output row therefore fetches its source band again. For a level l, let the source move by (du, dv) level-l texels per output pixel along the row, with ``|du| >= |dv|``, and let h be the height of a descriptor's box in rows.

* The first descriptor that enters a tile column reserves its h rows, which pair into ``ceil(h/2)`` tiles of 32 texels. A tile column lasts ``16/|du|`` pixels.
* As the band slopes, ``16*|dv/du|`` further rows enter each tile column. Each arrives alone and costs a single-row tile of 32 texels.

Texels per pixel at level l are then about ``2*|du|*ceil(h/2) + 32*|dv|``. For a horizontal move at scale s (level-L texels per pixel) with both levels in use, this is 2s at L and s at L+1, so 3s in all, which would allow s up to 1.43.

The formula leaves out the probe spread, the rounding to whole tiles at the box edges and prefetch, so the envelope is taken from the reference model instead. The model's directory applies the prefetch rule above, and ``python3 model/fill_envelope.py`` counts every whole tile that it requests, prefetched tiles included, and reports::

    Horizontal two-probe move at L = 0, largest s with a fill-limited rate of 930
    both levels (minor axis 1.02 to 1.95): s = 1.29 (fill 928 at s = 1.30)
    level L alone (minor axis at most 0.98): s = 1.96 (two probes end)

    Largest rotation with a fill-limited rate of 930
    scale 1.00 x 1.00: 6.50 deg (fill 906 at 6.75 deg)
    scale 1.10 x 1.04: 0.75 deg (fill 901 at 1.00 deg)

The model's rows are at most 512 pixels long, so the tiles prefetched past a row's end weigh more than in a row of 1920 pixels. On the testbench's rotation cases, rows of 1920 pixels at three phases, the model gives 960 to 988 at 4 degrees (s = 1) and 966 to 980 at 0.75 degree (1.1 x 1.04).

The specification states this envelope for 930 pixels per 1000 cycles.

=============================================  ==========================  ===================
Warp                                           Holds 930 up to (model)     From the formula
=============================================  ==========================  ===================
Horizontal two-probe move, both levels         s = 1.29 (928 at 1.30)      s = 1.43
Horizontal two-probe move, level L alone       s = 1.96, where two probes  s = 2.15
                                               end before the fill limit
Rotation at s = 1 (level L alone)              6.5 deg (906 at 6.75 deg)   4.1 deg
Rotation at 1.1 x 1.04 (both levels)           0.75 deg (901 at 1.0 deg)
=============================================  ==========================  ===================

These figures are fill limits and hold only with a reader latency of 0. At that latency the level-L-alone move holds 930 at every phase of the row up to s = 1.9. The block reaches the fill limit only where prefetch runs ahead of the band. The testbench's envelope run, with a latency-0 reader, holds both rotations to 930 at three phases of the row each and the level-L-alone move at s = 1.9 at five phases. ``model/phase_sweep.py`` measures the same warps on the bench over many phases of the row.

A rotated row still fetches a whole two-row tile of 16 texels for every row that the band drifts, although it uses only a few texels of it. A narrower tile would cut that cost, but the bank word mapping and the 64-slot directory are built on 16-texel slots, so the tile width is unchanged. Rotations beyond these angles fall below 930 and their rates are reported as measured.

A probe spread across the rows raises h, so a vertical major axis at L costs ``2s*ceil(h/2)`` with h of 3 or 4, which is 4s. The four-probe target of 465 is not limited by the fill in the model's ``workload_four`` case (fill-limited rate 2000 against 500 from the partition rate). The throughput workload ``workload_two`` is a two-probe move at 1.1 x 1.04 with both levels, inside the envelope. The 1:1 copy, the 30 degree rotation and the two-probe trilinear zoom-out (du/dx 2.6, dv/dy 1.6) are measured as well. The rotation and the zoom-out lie beyond the envelope (fill-limited rates of 224 and 497 in the model), and their rates are reported as measured, not held to a target.

Frame-store latency
~~~~~~~~~~~~~~~~~~~

A tile is requested when the first descriptor that needs it is dealt, or earlier by prefetch, and it is needed when that descriptor reaches the fetch stage. From the request, a tile is usable after about ``Lat + 24`` cycles, where Lat is the reader's latency: 2 cycles to issue the request (the request generator is registered), 8 stream beats, 1 cycle for the tile to count as staged, 5 cycles of fill path, 7 further quads and 1 cycle for the ready bit.

Lat counts ``clk`` edges from the edge at which a request transfers to the edge at which ``fill_valid`` rises for its first beat (0: at that same edge). A rate counts the pixels between the first and the last pixel beat of a run over the cycles between them, leaving out cycles in which ``pix_ready`` is held low.

We measured the latency that the block tolerates with the testbench's reader model held at a fixed latency N, on ``workload_two`` (two probes, 1.1 x 1.04, both levels). The command, run from the repository root, is ``build/bench/default/obj/Vjerboa_tfu_tb +test=workload_two +latency_min=N +latency_max=N +period_ns=7.482``.

==================  ===========================
Reader latency      Pixels per 1000 cycles
==================  ===========================
0                   972.1
8                   965.3
12                  960.5
16                  955.7
20                  948.1
22                  938.4
23                  916.6
24                  923.5
==================  ===========================

The figures are from the RTL of commit ``0981f1e``. The specification states that 930 pixels per 1000 cycles holds for a reader latency of at most 12 cycles on ``workload_two``, which leaves about ten cycles of margin. Faster horizontal moves tolerate less. We measured them at 12 phases of the row each with ``model/phase_sweep.py`` (families ``both_S`` and ``alone_S``, rows of 1920 pixels):

==================  ==========================================  ==========================================
Reader latency      Both levels, minor axis 1.04                Level L alone, minor axis 0.98
==================  ==========================================  ==========================================
8 to 16             930 held up to s = 1.4 (934.0 at 16)        930 held up to s = 1.9 (970.9 at 16)
20                  930 held up to s = 1.3 (931.3)              930 held up to s = 1.5 (949.8)
22                  930 missed at s = 1.25 (920.8)              930 missed at s = 1.5 (921.3)
==================  ==========================================  ==========================================

s = 1.4 with both levels lies past the model's fill limit of 1.29, because the model's rows are shorter than 1920 pixels.

Longer latency is hidden only as far as the 64-column window lets prefetch run ahead. Prefetch reaches two tile columns past the box on a flat band and one on a sloping band, and the broadcast of each prefetched column waits for the column four behind it, which shares its slots, to be released. Above 22 cycles the reader is late for new tile columns and ``workload_two`` falls below 930.

Special cases
-------------

Back-pressure
~~~~~~~~~~~~~

Every interface is valid/ready, and no data is lost or repeated under back-pressure.

=====================  ===================================================================
Interface              Held back when
=====================  ===================================================================
Descriptors            ``desc_ready`` is low while the core is in reset, while CONTROL.enable
                       is 0, while a ``frame_start`` descriptor waits for the drain, while a
                       slot makes the descriptor wait, or while the in-flight cap, the request
                       record queue or the partition link is full
Tile requests          ``req_valid`` and ``req_data`` hold until ``req_ready``, and no
                       later request overtakes
Fill stream            ``fill_ready`` is low during core reset and in a cycle where the
                       broadcast reads the pair that the stream writes. Gaps in
                       ``fill_valid`` only delay the tile.
Pixels                 with ``pix_ready`` low the reorder FIFOs fill, then the partitions'
                       output queues, then admission, dealing and finally ``desc_ready``
Registers              each AXI4-Lite channel holds its response until the master accepts it
=====================  ===================================================================

A partition's result port is throttled by its reorder FIFO in the same way. The broadcast and ``fetch_done`` have no back-pressure.

Resets
~~~~~~

Each reset input passes through a ``reset_synchronizer`` (two flops, asserted asynchronously, released on the second clock edge of its domain). Every partition synchronizes its ``rst_n`` again, so its flops are released 2 edges after its pin rises. At the top, each partition's ``rst_n`` leaves a flop of its own next to the partition pin. That flop is cleared asynchronously by the core reset and released one ``clk`` cycle after the top's synchronized reset, so a partition leaves reset 3 edges after the top's core logic. Registers that the other domain reads take a synchronous reset from a flop that re-times the synchronizer output, so their reset is a timed path. These are CONTROL, LEVEL, WIDTH and HEIGHT on the register side, and the counters and STATUS sources on the core side. The terms that cross to the other domain or open a clock gate there (the write and read handshake state, the counter write strobe, the configuration gate's enable and the STATUS samples) come only from flops with the timed reset or with none, so they change only at clock edges. The AXI ready and response outputs still clear at once. The count handshakes clear at once with the core reset, so each passes a flop without reset before its counter, and a counter's gate enable, load and step also change only at ``clk`` edges. An event is therefore counted one ``clk`` edge after its handshake. All other flops use the synchronizer output as an asynchronous reset, or have no reset when they only hold data behind a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Directory, staging, scoreboards, pipelines and reorder FIFOs empty. The shadow returns to 0, 1920 and 1080, the counters to 0, and beat pairing restarts. The register file keeps its values. The frame-store reader must share this reset and drop its queue and any partial tile.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``clk``)
     - The register file returns to its reset values. Enable falls, so acceptance stops and the core drains. The shadow keeps its values until the next frame start. A transaction in progress is dropped.
   * - Both
     - as above
     - Both effects. The two may overlap in any way, and either may end first.

Within the block a reset needs two edges of its own clock after the pin falls. The first passes the re-timing flop and the second loads the timed registers, and every other flop clears asynchronously. We ask for 4 cycles of the slower clock for both resets (8 ``clk`` cycles, 4 ``axi_clk`` cycles). That covers the two edges with margin in either domain, whatever the phase of the fall, and gives the frame-store reader, which shares ``rst_n``, 8 cycles to drop its queue and any partial tile.

While ``rst_n`` is low, and until its synchronizer releases, ``desc_ready``, ``fill_ready``, ``req_valid`` and ``pix_valid`` are 0. While ``axi_rst_n`` is low, the AXI ready signals and ``bvalid`` and ``rvalid`` are 0. A transfer may be offered in the first cycle after a reset ends and is held until it is accepted. After ``rst_n`` the first descriptor should carry ``frame_start``, so that the shadow loads the registers, otherwise the reset values apply.

Register writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of LEVEL, WIDTH or HEIGHT changes only the register. The core keeps working from its shadow until the next ``frame_start`` descriptor, and STATUS.config_pending shows that the two differ. Clearing CONTROL.enable stops descriptor acceptance at once, without a frame start, and the descriptors already accepted finish.

A counter write is held for one ``axi_clk`` cycle and loads at the first ``clk`` edge that sees it. It wins over the step that falls on that edge, so the count event one edge before the load is lost. A counter write while ``rst_n`` holds the core completes on AXI with an OKAY response but is lost. The interface specification lists the other meetings.

Out-of-range inputs
~~~~~~~~~~~~~~~~~~~

=================================  =============================================================
Input                              Outcome
=================================  =============================================================
Zero Jacobian                      ``w2 = 0`` gives lod -32768, so t = 0, N = 1 and a zero step.
                                   The pixel is a plain bilinear sample at L.
Magnification (lod below L)        t = 0, level L alone
Minification beyond L+1            t = 256, level L+1 alone. A footprint larger than the window is
                                   compressed into a box of 7 rows and 49 columns, which
                                   approximates the filter.
Jacobian extremes (+-512)          ``lx2`` and ``ly2`` up to 2^39 fit their 41 bits, and N is 4 for
                                   any ratio above 3.
Positions outside the picture      every texel is clamped to the picture first, so edge texels
                                   repeat and no request falls outside it
Levels beyond the picture          ``dim_l = max(2, dim >> l)``, so a high level is a 2x2 picture
Width or height of 0 or 1          behaves as 2 through the same formula
LEVEL = 15                         stored as 14, because level L+1 must fit the 4-bit level of the
                                   request and the tag, so L runs from 0 to 14
=================================  =============================================================

Test mode
~~~~~~~~~

With ``test_mode`` set, each reset synchronizer output follows its pin, and a mux at the top passes ``rst_n`` to every partition pin around its re-timing flop, so a tester controls reset. Every clock gate of the core is open whenever ``test_mode`` or ``scan_en`` is set. The register file's gates open only with ``scan_en``, because the AXI port keeps running while ``test_mode`` holds the core in reset. With ``scan_en`` set the 20 scan chains shift (4 in each partition, 4 of the top's own). In ``shift`` mode both clocks run at 40 ns and every port has 10 ns, a quarter of the period, for the chip's test wiring. The SRAM macros are not in the chains, and their BIST inputs are tied off.

Memories
--------

=============================  ==================================  ======  ==================  ===================
Use                            Macro                               Count   Size (um)           Wrapper
=============================  ==================================  ======  ==================  ===================
Partition banks, by parity     RM_IHPSG13_2P_256x32_c2_bm_bist     16      702.83 x 136.97     ``bank_memory``
Staging, two ping-pong pairs   RM_IHPSG13_1P_256x64_c2_bm_bist     4       784.48 x 118.78     ``staging_memory``
=============================  ==================================  ======  ==================  ===================

Port A of a bank writes fills and port B reads footprints. The wrappers tie the BIST inputs off, tie ``A_DLY`` and ``B_DLY`` to 1 and hold the bit masks at all ones. Read data is valid 5.3 ns after the clock at the slow corner, so it is captured by a register next to the macro with no logic in front, which leaves about 1.3 ns of slack. The macros are clocked with their registers, with no offset.

Macro inputs need up to 1.03 ns of hold at the slow corner and 0.40 ns at the fast one, against about 0.4 ns of clock-to-output. We budget one or two ``sg13g2_dlygate4sd3_1`` (16.3 um2) on each of about 1,150 macro address, data and enable pins, which is 20,000 to 40,000 um2.

On sky130 the same wrappers hold ``sky130_sram_1kbyte_1rw1r_32x256_8`` (two side by side per staging macro) and absorb its falling-edge read, so the core RTL is the same for both kits. Clock gates use ``clock_gate`` around ``sg13g2_slgcp_1`` and ``sky130_fd_sc_hd__sdlclkp_1``. Timing figures from the sky130 typical-only memory models are estimates.

Floorplan
---------

Size
~~~~

The plan estimated about 81,000 cells, 17,000 in each partition and 13,000 at the top. Synthesis with Yosys against the IHP slow library is far above that. The first synthesis is in runs/synthesis.rst, and the figures after the pipelining for 7.482 ns are in runs/rtl_timing_closure.rst.

=========================================  ===========  ========  ============  ==============
Level                                      Logic cells  Flops     Area (um2)    Planned cells
=========================================  ===========  ========  ============  ==============
``filter_partition``, one copy             43,636       5,300     602,587       17,000
``jerboa_tfu`` own logic                   47,943                               48,000
Four partitions and the top                222,487                              81,000
=========================================  ===========  ========  ============  ==============

The top's figure is the synthesis of top 12 (commit 9113161). The plan's 13,000 cells for the top were corrected to 48,000, its own logic as first synthesized (47,970), and the sign-off size check holds the top to that figure. The total is 2.7 times the estimate. The estimate did not allow for the bit-exact arithmetic of ``footprint_bounds`` (41-bit axis squares, the probe-count compares and the boxes at two levels), which is instantiated five times, once in the dealer and once in each probe scheduler. It came to about 32,000 cells per copy in the first synthesis and is 16,668 cells per copy now. The window directory is next, at about 16,000. The reorder depth moves the total by 0.9% over its whole range, so it cannot close the gap.

The flow mapped every ``+`` and every compare to a ripple-carry chain, which made the wide arithmetic far too deep for 7.482 ns. The partition therefore spells it out:

* the squares of the Jacobian terms are explicit squarers, and the blend products are partial-product arrays
* wide adds and compares use the carry-select adder of "Design of Proficient Two Operand Adder Using Hybrid Carry Select Adder" (section 3) or parallel-prefix adders
* variable-latency adders are not used, because every stage must keep a fixed latency

Partition
~~~~~~~~~

The partition outline is sized from its first synthesis. The first placement allowed the planned 17.5% of growth and reached 53.28% at placement, because scan flops add 68,000 um2 and every flop without a reset takes its own tie cell (35,000 um2 in all). The outline was then enlarged for 50.18% at placement (runs/partition_floorplan.rst). The first clock tree showed that the tree, the hold buffers on the bank inputs and the repair add about 100,000 um2, ten points rather than the two allowed, so the outline was enlarged again by 7.2% in each direction to meet 52% at the final placement (runs/partition_to_gds.rst).

Outline
~~~~~~~

The outlines of the RTL freeze are limits of the specification, with 1% for closure. A partition's die may cover at most 2,267,000 um2 (1,891.20 x 1,186.92 um at the freeze, 52% at the final placement), and the top's at most 11,760,000 um2 (3,821.76 x 3,046.68 um). Sign-off's goals check holds each level's die to its figure, so closure must come from the layout inside the outline and not from a larger one.

==============================================  =======================================
Item                                            Figure
==============================================  =======================================
Die                                             1,891.20 x 1,186.92 um
Core                                            1,881.60 x 1,179.36 um, 2,219,083 um2
Four banks with their keep-outs                 466,389 um2
Placeable area                                  1,752,694 um2
Logic at synthesis                              619,775 um2 (44,035 cells)
Cells at placement (scan, ties, repair)         793,299 um2, 45.26%
Cells after the clock tree and hold repair      895,292 um2, 51.08%
==============================================  =======================================

Utilization is the standard-cell area of the final placement (fill and decap aside) over the core area left after the macros and their keep-outs, and the specification's 52% within two points is judged there.

* The four banks form one column of four on the east side of the NW master (placed R0), which is the side toward the die's vertical center line in every copy. The even-row pair sits next to the pin edge and the odd-row pair beyond it, and the two pairs face a shared 80 um channel. The other edges have 20 um keep-outs. The fetch units and the macros' delay cells sit in the channel.
* The probe scheduler, address unit and filter fill the outer side.
* Every pin sits on the spine edge. The descriptor, result, reset and test pins are at the outer end, the fill and configuration pins next to the bank column but outside the staging block's span, and the clock pin at the inner end.
* Signals route on Metal1 to Metal5. The grid is on Metal5 and TopMetal1, with Metal5 straps across the banks' Metal4 supply pins.

Top
~~~

The die is 3,821.76 um by 3,046.68 um, 1.25 wide per unit high. Across, it holds two partitions of 1,891.20 um, a 29.76 um channel and 4.8 um at each edge. Up, it holds two partitions of 1,186.92 um, a 665.28 um spine (176 rows) and 3.78 um at each edge.

The spine is higher than the 400 um first planned. At 400 um it would leave about 1.08 mm2 beside the staging macros for the top's 784,115 um2 of logic. The first floorplan's 574.56 um (152 rows) left about 1.72 mm2, which the placed cells filled to 65% and the clock tree and its repair to 75%, and the global route did not converge. At 665.28 um the spine leaves about 2.08 mm2, and the die is still about 1.3 wide per unit high (1.25).

* The spine runs the full width at mid-height and holds all top logic. The staging macros sit at its center in two rows of two, against the spine's north and south edges with 10 um halos, and face a pin channel of about 400 um that holds the staging, broadcast and directory logic; the row along the south pair's pin edge stays empty, since its n-well would lie 1.565 um from the macros' own against the 1.8 um that NW.b1 asks (runs/top23.rst). No logic sits above or below the rows, since only TopMetal1 crosses them. With an 80 um channel and 170 um strips above and below, 616 nets crossed the west pair after the clock tree (runs/top_routability.rst).
* The partitions sit above and below the spine, NW placed R0, NE MY, SW MX and SE R180, so every partition's pin edge faces the spine and its bank column faces the center line. The two channels carry only top routing.
* The dealer sits at the spine's west end and the reorder buffer at its east end, next to their pins. The register file sits beside the staging block, and the clock root at the spine's center.
* Pins follow the neighbors: descriptors on the west edge, fill stream and requests on the north, pixels on the east, registers, clocks, resets and test pins on the south. North and south pins reach the spine on TopMetal1, in corridors between the partitions' TopMetal1 straps, and through the channels.
* The top routes signals up to TopMetal1. TopMetal2 carries power only.

The fill pins lie outside the staging block's span, so the broadcast reaches every partition beside the staging macros rather than across them. The clock pins are reached on TopMetal1 over the staging macros. The top's placements, routes and their figures are in the run records (runs/index.rst); top 11 routes with 13 to 22 of global-route overflow and ends its detailed route with 34 violations (runs/top_gate_tree.rst).

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 1% for the top's grid and 2% inside a partition, because the drops of the two levels add. Every grid segment and via is held to the technology LEF's DC current limits.

Clocking
--------

``clk`` is the core clock at 7.482 ns. ``axi_clk`` is made outside the block by dividing ``clk`` by two, with its rising edges aligned to every other ``clk`` edge. The two domains are synchronous, so register values cross between them through timed paths with no synchronizer. Only the two reset inputs are asynchronous.

================================================  =============
Budget                                            Limit
================================================  =============
Insertion, partition clock pin to its sinks       2.7 ns
Insertion, top clock pin to any sink              5.1 ns
Skew across both levels, macro clock pins too     0.7 ns
Setup uncertainty                                 0.22 ns
Hold uncertainty                                  50 ps
================================================  =============

The trunk runs from the south pin up the south channel to the spine's center and branches to the four partition clock pins. That leaves 5.1 - 2.7 = 2.4 ns from the top's pin to a partition's clock pin. The top's own sinks are delayed to match a partition's internal insertion, so that every sink of both levels arrives together, at most 5.1 ns after the pin.

Inside a partition the clock pin sits at the inner end of the spine edge, under the bank column, 2.85 mm from the farthest register, and the tree must reach every sink within 2.7 ns at the slow corner with room for the top to balance to it. A buffer step of 100 um costs about 0.11 ns, so the tree takes a buf_16 beside the pin and buffers every 350 um, estimated on Metal4, where the estimate and the global routes agree within 0.03 ns. The builder clusters the 97 clock gates within 300 um in groups of eight, and no root drives more than eight buffers. Registers more than 200 um from their leaf get a buf_8 of their own. Whole buffers, not delay cells, then balance the ungated registers, each gate and each early group of registers to the mean, so that the balance holds at every corner. In partition 11 the sinks span 0.35 ns up to 2.15 ns at the slow corner, with a mean of 1.92 ns, which leaves the top about 0.35 ns of the 0.7 ns of skew (runs/partition_clock_tree.rst). The structure is in the partition's own clock file (flow/filter_partition/clock_tree.tcl).

At the top, the tree builder clocks only the top's registers and clock gates; the partitions' clock pins hang on a branch of their own. Delay cells above the register tree's root bring the registers with no clock gate above them to the partitions' mean insertion. The clock gates of each clock hang on a tree of their own, taken from the register tree's input ahead of that delay, and each gate has delay cells in front of its clock pin until its registers' mean arrival meets the same target. ``axi_clk``'s registers and gates are balanced to the same target as ``clk``'s, since the paths between the two are timed as synchronous. Before this, each gated register came a gate and a subtree after the ungated ones, 0.6 ns later on average (runs/top_gate_tree.rst). The target is the latest gate group's mean, at most 1.7 ns above the partitions' mean insertion, and each partition's branch is delayed to it. The tree builder's leaves reach their registers up to 0.5 ns apart, so before the gates and the root are balanced, every leaf group (the registers on one buffer that drives only sinks, or a single register elsewhere) is raised by whole buffers to the latest group under the same gate or of the register tree; in top 21's tree step the widest spread of group means under one gate fell from 0.72 to 0.16 ns, and the register tree's registers span 3.95 to 4.16 ns at a target of 4.035 ns (runs/top18.rst). The structure is in the top's own clock file (flow/jerboa_tfu/clock_tree.tcl).

The tree is balanced on an estimate of its wires, and routing moves its parts apart by up to 0.5 ns: on top 21's extraction the partitions' registers averaged 3.96 to 4.25 ns and the gates' 3.98 to 4.52 ns against a register tree of 4.36 ns. Each ECO round of the top therefore measures the tree on the layout's extraction at the slow corner and moves each part that has a pin of its own to the register tree's mean: a partition's branch at the buffer in front of its clock pin, each clock gate at its clock pin, each staging macro at the buffer it hangs on. An early part gets buffers there, a late one loses delay cells or has them made smaller; first, inside each part, the sink groups more than 0.2 ns early of its mean are raised to it, those as late lose the balance buffers in front of them, and a register whose clock slew is over the tree's limit gets a buffer at its pin. The staging macros' pins are raised in the first round only, so that the second round's hold repair times their buffers on its extraction. In top 21e the partitions' means came to 4.35 to 4.43 ns and the gates' to 4.31 to 4.58 ns against 4.36 ns, and flat skew at the slow corner fell from 0.876 to 0.805 ns, 0.442 ns without the staging macros' clock pins, which the first version left out (runs/top23.rst); top 23h, whose rounds ran the whole of it, meets skew at every corner (0.695 ns at the slow corner, runs/top24.rst). The procedures are in flow/jerboa_tfu/clock_balance.tcl, read by the top's clock file and its ECO file.

Port budgets count from the mean clock arrival at the registers and apply to both directions of an interface.

==========================  ==========  ============================
Interface                   Edge        Budget
==========================  ==========  ============================
Descriptors                 west        3.0 ns
Fill stream, requests       north       3.7 ns
Pixels                      east        3.0 ns
AXI4-Lite                   south       6.0 ns on ``axi_clk``
Test pins                   south, W/E  3.0 ns in ``func``
Every port in ``shift``     all         10.0 ns
==========================  ==========  ============================

The scan pins of the chains through each partition sit on the west or east edge at the spine's end nearest that partition's scan pins; the other test pins are on the south edge. Ports are driven by ``sg13g2_buf_4`` and loaded with 10 fF. In ``func`` the reset pins are not held to the 3.0 ns input budget. They enter the reset synchronizers asynchronously and are bounded by ``set_max_delay 4.2 -ignore_clock_latency`` with no hold check.

The partition's own port budgets are derived from the top's floorplan and kept in its constraints. They are the time allowed outside the partition, out of the 7.262 ns left after the 0.22 ns setup uncertainty, counted from the mean clock arrival.

==================================================  ===============  ===============
Partition ports                                     Outside          Inside
==================================================  ===============  ===============
Descriptor link, result, ``fetch_done``             4.5 ns           2.76 ns
Fill broadcast (``bcast_*``)                        4.5 ns           2.76 ns
Configuration (``cfg_*``)                           4.5 ns           2.76 ns
Scan in ``func``                                    4.5 ns           2.76 ns
``rst_n`` (asynchronous)                            3.0 ns           4.26 ns
Every port in ``shift``                             15.0 ns
==================================================  ===============  ===============

The basis is a repeated wire of about 0.5 ns per mm at the slow corner and about 0.45 ns of clock-to-output. The dealer is 2.7 mm from the east partitions' pins (about 1.9 ns), and the reorder buffer is as far from the west ones. The 4.5 ns is also enough for ``desc_ready`` to reach the dealer's decision. ``rst_n`` at a partition is an asynchronous input. It leaves a re-timing flop next to the partition pin and enters the partition's own synchronizer, so the budget covers only the wire into those two flops, and recovery checks start inside the partition. In ``shift`` a partition port gets the chip's 10 ns plus 5 ns of top wiring.

Verification
------------

The specification and the bit-exact Python reference model (model/jerboa_model.py) came before the RTL. The self-checking top testbench checks every pixel against the model's expected output, every tile request for legality and the 2N-cycle partition rate, and a stall watchdog ends a run that stops making progress. Evicting a tile that a dealt descriptor still needs shows up as such a hang, not as a wrong pixel. The testbench runs are listed in tb/runs.txt, among them the sustained ``workload_two`` run (FIGURE ``pixels_per_kcycle``, at least 930) and ``workload_four`` (FIGURE ``pixels_per_kcycle_four``, at least 465), both with an 8-cycle reader.

Protocol models
~~~~~~~~~~~~~~~

The window protocol was model-checked in Murphi before its RTL was written (``make model``, rumur). Both models work at two slots of one tile column at one level, the smallest size at which two tiles compete for a slot.

* ``window_messages`` covers the directory, the stream, the broadcast and two partitions at the message level. A switch restores the rejected per-slot count (waiting descriptors included), and the model must then fail.
* ``fetch_stage`` covers the partition fetch stage cycle by cycle. A switch shortens the descriptor path by one cycle against the flush path, and the model must then read a stale word.

The message model's default run delivers a tile as one beat and leaves ``frame_start`` out. Constants in the model restore both (``TILE_BEATS`` = 2, ``FRAME_START``), and frame starts are covered cycle by cycle in the fetch stage model.

The models settled the following points, which are stated in the sections above:

* the release rule, after the model showed a ``fetch_done`` arriving while a box slot's tile was still pending
* the first quad's ready clear, at the bank write register, winning over the previous tile's ready set
* the descriptor path from the deal to the address unit being at least as long as the flush path
* the drain before a frame start, which waits for the broadcast to finish its tile and for staging and requests to empty
* the refill decision, which uses the current count from before a ``fetch_done`` decrement in the same cycle

Each counterexample became a testbench case. The release fault replays in ``+test=random,r1_jacobian,edges +stress=1 +seed=11``, which hung at pixel 526 before the change and passes now.

Mutants
~~~~~~~

Both levels run the sign-off mutants in every continuous check, and both meet the bars. The draw follows the
RTL text, so the survivors change as the RTL changes. A survivor that a legal stimulus can reach gets a
testbench case. The kinds below stay listed, because no legal test can reach them.

==========================================================  ==========================================================
Surviving mutant                                            Why no test kills it
==========================================================  ==========================================================
``bank_fetch`` read enable stuck at 1                       an extra bank read that never reaches the data
A step bit with N = 1                                       the step is unused when there is one probe
Scoreboard first-quad ready clear stuck or inverted         no descriptor reads a slot whose count is 0 while it is
                                                            refilled, so the clear is redundant under the protocol
Partition reset synchronizer, second stage not reset        the partition enters reset one edge late, inside the
                                                            top's reset, and the scoreboard reset hides any bank
                                                            word written on that edge
Output queue ``fill == 1`` with a constant bit inverted     a result leaves one cycle late only after the reorder
                                                            FIFO was full, so every pixel beat keeps its cycle
Directory pending count kept at a promotion (one slot)      nothing reads the pending count between a promotion
                                                            and the next reservation, which overwrites it
Directory held pending count, bit 5 stuck at 0 (one slot)   a pending tile has at most 31 holders (seven waiting in
                                                            each partition, one fetched and unreleased in three),
                                                            so bit 5 stays 0
Staging ``quad`` not reset                                  read only during a broadcast, which loads it at its start
==========================================================  ==========================================================

For the output queue mutant we compared the pixel beat cycles of all twelve runs on the RTL and on a copy with
the mutation applied by hand, and they were equal, although the mutated condition occurs in two of the runs.
The reset synchronizer mutant gave equal beat cycles in the four reset runs in the same way.

Three survivors of the top draw are caught by cases of their own. Each was seen to fail on a copy of the RTL with
the mutation applied by hand, and to pass on the RTL.

* ``slot_reuse`` (in the ``r3_barn_door`` run) catches a scoreboard slot compare bit stuck at 0 in partition
  NW, with which the row 5 tile of tile column 3 also sets the ready bit of the row 1 slot. That slot still
  holds the tag of the previous frame. The case loads row 1 in one frame, then in a frame with a new seed loads
  rows 2 to 5 and needs row 1 again. The 36 descriptors on rows 4 and 5 exceed the in-flight cap, so the row 1
  descriptors are dealt only after the row 5 tile has been written. On the mutated copy, pixel 46 of the case
  is filtered from the old frame's texels.
* ``wide_box`` (in the ``frames`` run) catches the request generator's pair clear at row offset 5 stuck at 0 in
  the fourth L+1 tile column. Its descriptors filter at L+1 alone, with boxes compressed to 49 columns by 7
  rows. The generator then asks for rows 5 and 6 as a second pair, whose broadcast waits for the holders of
  row 5, and the first of those waits for row 6. The run ends at the stall watchdog.
* ``row_carry`` (in the ``frames`` run) catches the record select stuck at 0 in the upper row bits of a request
  (``row_high_up``). The generator then takes those bits from the previous record, so a record whose first
  missing row lies in the band of eight rows above its box corner asks for a row in the wrong band. The case
  loads rows 206 and 207, then rows 100 and 101, and then needs row 208. On the mutated copy, pixel 8 of the
  case is filtered from row 104 instead of row 208.

With these cases we reran the sign-off mutants on the RTL of commit ``09b1e45``. The first draw below was
taken on the RTL before that commit, whose directory change moved the top draw. Every survivor of either draw
is one of the kinds in the table above.

=========  ==========================  ==========================
Draw       All modules, caught         Control logic, caught
=========  ==========================  ==========================
Top        27 of 30 first, 29 final    18 of 20 first, 19 final
Partition  28 of 30 first and final    18 of 20 first and final
=========  ==========================  ==========================

The deal loop change (runs/deal_loop.rst) moved the top draw again. It caught 29 of 30 and 19 of 20 of the
control logic, and both survivors are directory pending-count kinds from the table above.

RTL freeze
----------

The RTL is frozen. The placed and routed runs called for three changes, which are the last. The bilinear multiply-adds take two stages, and neither the deal, ``fetch_done`` nor the fetch stall drives a clock gate's enable (runs/partition_to_gds.rst). The deal reads its conflict flag and each slot's tag match from registers loaded a cycle ahead, and the prefetch direction is compared at the dealer's input register (runs/deal_loop.rst). With them the partition placed at 0.000 ns and the top at -0.077 ns at the slow corner. The outline gives 52% at the partition's final placement:

==============================  ===========================
Item                            Size
==============================  ===========================
Partition die                   1,891.20 x 1,186.92 um
Partition core                  1,881.60 x 1,179.36 um
Top die                         3,821.76 x 3,046.68 um
Spine                           665.28 um (176 rows)
Channel between partitions      29.76 um
==============================  ===========================

The spine grew from 152 to 176 rows after the freeze, since the top's global route did not converge at 152 (runs/top_routability.rst). The RTL did not change.

The first RTL change after the freeze was for a placed report. With the staging rows at the spine's edges, the staging buffer's head first row missed setup by 0.787 ns at top 7's placement, because the row was subtracted behind the directory's 64-way tag multiplexer. The tag's row is now registered and the row formed after the register, with the same cycle behaviour at the broadcast (runs/staging_first_row.rst).

Three more followed, recorded in runs/rtl_after_freeze.rst. The status counters carry byte by byte, because the upper half's 16-bit increment missed setup by 1.717 ns in top 11's sign-off run. The four partition reset flops carry a keep, because synthesis had merged them into one flop against the RTL, and the sign-off rtl check found the difference. The RTL default of ``REORDER_DEPTH`` is now 2, the depth that the flow builds, so that the testbench, coverage, mutants and the rtl check judge the design that is laid out. None of the three changes the behaviour at the ports, cycle by cycle. A fifth registers, with the AXI write data, whether each written byte is all ones, so that the counters' carry flags after a write no longer compare 31 bits of the merged word in the core clock's cycle; the function is the same (runs/rtl_after_freeze.rst). A sixth keeps the dealer's three-bit probe count binary in synthesis (an ``fsm_encoding`` attribute), since Yosys had re-encoded it one-hot and the sign-off rtl check then found the bounds pipeline's registers without partners; simulation is unchanged (runs/rtl_after_freeze.rst). A seventh forms the directory's request row and column for each of the eight groups beside the search, and lets the search only pick one, since the first row's add after the search ended the top's worst setup path (-0.768 ns at top 19's clock-tree stage, 7.06 ns of data path); the old and new directory are proven sequentially equivalent (runs/rtl_after_freeze.rst). An eighth keeps the dealer's and the directory's copies of the configured level apart in synthesis, as the partition reset flops are kept, since Yosys had merged them into one register whose loads lay 2 mm apart and which started the top's worst paths from top 21's global route on; the logic and simulation are unchanged (runs/rtl_after_freeze.rst). A ninth takes two late signals off clock-gate enables, since a gate's clock pin comes its subtree's depth before its registers and top 23h's routed layout missed setup there (-0.433 ns from the ``req_ready`` pin into the tile counter's gate, -0.283 ns from the dealer's head into the directory's record gates): each status counter's gate opens on the registered half of its handshake, with the count event as the last select in front of its registers, and the record buffer's gates open on the deal, with the exact load behind them. In function mode every output is the same in every cycle (a differential simulation of the old and new modules, runs/rtl_after_freeze.rst). A tenth moves the rows that a sloping band prefetches to where the band meets the next tile column. An eleventh forms every term that crosses between the register and core domains from flops that only the timed reset clears. Both change cycles at the ports, and both are recorded in runs/prefetch_and_reset_crossings.rst. Three more change cycles at the ports and are recorded in runs/register_port_and_steep_bands.rst. The register file's gates in the AXI domain open for scan shift only. Each count handshake passes a flop before its status counter. A steep band reserves every row that it crosses in the next tile column. A last one puts a box register between the dealer's box pipeline and its summary buffer, since top 30's global route missed setup by 1.991 ns from the dealer's level copy through the steep-band select into the summary buffer; it adds one edge from ``desc_valid`` to ``res_valid``, and the testbench's figures are unchanged (runs/summary_stage.rst). Then the prefetch takes the row fraction to 1/64 and reserves slots whose current tile is still held (runs/summary_stage.rst). The prefetch compare then moved to the cycle after the input register, with both moves in register chains beside the box pipeline, since forming three times the u step at the descriptor port missed setup at the top's placement; the testbench's figures are unchanged (runs/summary_stage.rst). Then the prefetch takes the prefetched rows of a tile column together or not at all, so that the rows of a pair go out in one tile request. The last registers the compare's carry-save reach ahead of its thresholds, with both move chains a stage shorter, and the testbench's figures are unchanged. Both are recorded in runs/prefetch_pairs.rst.

Coverage runs in the continuous checks. After the freeze, any RTL change needs a reason from a report, a review finding or a failing test, and is recorded in runs/ with that reason.
