Jerboa-TFU integration notes
============================

Jerboa-TFU sits between the warp engine, the frame-store reader and the video output of the DVE processor. It is delivered as one hard block, ``jerboa_tfu``, with its four ``filter_partition`` instances already placed inside. These notes give what the chip must provide around the block and what it finds at the block's edge. Ports, formats and registers are in the interface specification (doc/interface.rst).

The layout figures come from top 11 (RTL of commit ``7a801fb``, top flow of commit ``5001445``) with partition 7's layout, a routed pair of runs/index.rst. The RTL changed once after them, in commit ``9113161``, where the register file's counters now carry byte by byte. That RTL passes the testbench but has not been laid out. Neither level is signed off, and a figure over a limit of the specification is marked open below.

The latest routed pair is top 17 (RTL of commit ``25243fe``, flow of commit ``5a5c2f6``) with partition 11, which is signed off (runs/top17.rst, runs/partition_signoff.rst). Its flat timing reads the partitions' insertion from the top's driver of their clock pins at 2.101 ns at the slow corner (1.373 typical, 0.967 fast), within 2.7 ns; the insertion from the block's ``clk`` pin at up to 4.806 ns at the slow corner, within 5.1 ns, at the dealer's gated link registers; ``clk`` skew over both levels at 1.327 ns (slow), 0.899 ns (typical) and 0.660 ns (fast); and ``axi_clk``'s insertion at up to 4.151 ns. The top's tree delays each partition's branch so that the partitions' registers arrive with the top's (means 3.61 to 3.78 ns at the slow corner, against 4.04 to 4.07 ns for the top's ungated registers). Top 17's ``signoff`` run finds every port register within 0.5 ns of the mean. The tables below were not rewritten for top 17 and keep top 11's and partition 7's figures, named where they stand.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Clock
     - Period
     - Pin
     - Source
   * - ``clk``
     - 7.482 ns
     - south edge, Metal4, on the die's vertical centre line (x 1,910.88 um)
     - core clock, 1.8 times the 74.25 MHz video clock
   * - ``axi_clk``
     - 14.964 ns
     - south edge, TopMetal1 (x 2,350.04 um)
     - ``clk`` divided by two outside the block

The two clocks are synchronous. Every rising edge of ``axi_clk`` must be aligned with a rising edge of ``clk``, because register values cross between the domains through timed paths with no synchronizer. The chip must therefore derive ``axi_clk`` from the same source as ``clk`` and balance the two to the block's pins. In the ``shift`` mode both run at 40 ns with aligned rising edges.

Inside the block the ``clk`` trunk runs from the pin up the south channel to the spine's centre, where it branches to the four partition clock pins and to the top's own tree. The top's registers and clock gates are delayed to the partitions' mean insertion, and the ``axi_clk`` registers are balanced to the same target (plan, clocking).

The port budgets count from the mean clock arrival at the block's registers, so a neighbour's interface registers should be clocked at that arrival, measured from the block's clock pin. Top 11's ``signoff`` run reads it as follows.

==============  ========  ========  ========
Mean arrival    Slow      Typical   Fast
==============  ========  ========  ========
``clk``         3.988 ns  2.525 ns  1.704 ns
``axi_clk``     3.759 ns  2.357 ns  1.572 ns
==============  ========  ========  ========

The specification's clock limits hold at the slow corner. The figures below are ``make flat-timing`` on top 11 with partition 7, which reads both netlists and their sign-off extractions flat (runs/top_gate_tree.rst, and the run's summary for the typical and fast columns).

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 10 10 22

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
     - Status
   * - ``clk``, pin to the latest sink of both levels
     - 5.1 ns
     - 4.671 ns
     - 2.992 ns
     - 2.058 ns
     - met
   * - ``clk`` inside a partition, from the top's cell that drives its clock pin
     - 2.7 ns
     - 3.064 ns
     - 2.008 ns
     - 1.451 ns
     - open, 0.36 ns over at slow
   * - ``clk`` skew over 31,068 sinks of both levels
     - 0.7 ns
     - 1.456 ns
     - 0.941 ns
     - 0.640 ns
     - open, over at slow and typical
   * - ``axi_clk``, pin to the latest sink
     - 5.1 ns
     - 3.844 ns
     - 2.417 ns
     - 1.616 ns
     - met
   * - ``axi_clk`` skew over 120 sinks
     - 0.7 ns
     - 0.176 ns
     - 0.131 ns
     - 0.105 ns
     - met

The top's insertion meets the 5.1 ns that matches the neighbours. The partitions' insertion is over its 2.7 ns at the slow corner, also when counted from the first cell inside (3.009 ns), and it makes most of the skew. The earliest sink (``u_address.step_v[4]`` of a partition) arrives 3.215 ns after the ``clk`` pin and the latest (in the dealer's bounds pipeline) 4.671 ns after it. Both items stay in signoff/pending (``partition-insertion``, ``skew``). Top 11's ``signoff`` run also finds four port registers (``u_dealer.link_blocked``) 0.646 ns from the mean at the slow corner, against the command's 0.5 ns, so a path through them has up to 0.15 ns less than its budget suggests. That item is open as ``jerboa_tfu:clocks``.

Resets
------

Both resets are active low. They may be asserted and released asynchronously, because each passes through a two-flop reset synchronizer of its own domain, which clears at once and releases on the second rising edge after the pin rises. Registers that the other domain reads (CONTROL, LEVEL, WIDTH and HEIGHT on the register side, the counters and the STATUS sources on the core side) take a synchronous reset from a flop that re-times the synchronizer's output, so they clear on the second edge of their own clock after the pin falls. The partitions leave reset three ``clk`` cycles after the top's own logic, which is not visible at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Reset
     - Minimum low
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - directory, staging, scoreboards, pipelines and reorder FIFOs, the shadow configuration (LEVEL 0, 1920 by 1080), PIXEL_COUNT, DESCRIPTOR_COUNT, TILE_COUNT, STATUS and the beat pairing
     - CONTROL, LEVEL, WIDTH, HEIGHT and the AXI4-Lite port
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``clk``)
     - CONTROL, LEVEL, WIDTH and HEIGHT (to 0, 0, 1920 and 1080) and the AXI4-Lite channels
     - the shadow configuration, the counters, STATUS and the core's traffic

The minimum covers the two edges in either domain with margin, whatever the phase of the fall, and gives the frame-store reader, which shares ``rst_n``, 8 cycles to drop its queue. The two resets may overlap in any way, and either may end first.

A core reset alone holds ``desc_ready``, ``fill_ready``, ``req_valid`` and ``pix_valid`` at 0 until its synchronizer releases, and everything in flight is lost. The register port keeps working, but a counter written during the reset completes with OKAY and keeps its reset value. Because the shadow has returned to its reset values, the first descriptor after the reset should carry ``frame_start``, which loads the registers. A frame whose LEVEL, WIDTH and HEIGHT equal the reset values can go on without one.

A register reset alone holds the AXI ready signals, ``s_axi_bvalid`` and ``s_axi_rvalid`` at 0 and drops a transaction in progress without a response. CONTROL.enable falls, so the block stops accepting descriptors at once, finishes those it has accepted and waits until software enables it again. The shadow keeps its frame, so STATUS.config_pending reads 1 when the shadow differs from the reset values.

The testbench holds each reset for exactly its minimum length, except the three 20-cycle core resets with ``test_mode`` set, and checks the ports in every cycle of it. The runs below pass in ``make bench`` on the RTL of commit ``b2c1675``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Resets
   * - ``+test=frames,random +core_reset=4 +test_mode_resets=1 +test_mode_access=1 +idle_payload=1 +latency_min=60 +latency_max=200 +seed=16``
     - four core resets in traffic, with a tile partly sent or while a tile is broadcast after its last beat, two of them in test mode, and the registers read back after each; then three 20-cycle core resets with ``test_mode`` set from their second to their nineteenth cycle, one with no AXI transfer, one during a WIDTH write whose address is taken as ``test_mode`` rises and whose data 11 ``axi_clk`` cycles later, and one during a WIDTH read whose response waits with ``s_axi_rready`` low, with ``s_axi_rdata`` checked in every cycle; the idle write channels carry writes of other values to every configuration register while ``test_mode`` is set
   * - ``+test=workload_two,rotate,zoom_out_tri +core_reset=4 +plain_replay=1 +latency_min=200 +latency_max=260 +seed=19``
     - four core resets, each stream resumed without a frame start
   * - ``+test=random +axi_reset=4 +test_mode_resets=1 +seed=17``
     - four register resets during a STATUS read, two of them in test mode with the core reset in the same window, with the registers read in the first ``axi_clk`` cycle after the release and STATUS.config_pending checked
   * - ``+test=random,random +edge_resets=1 +joint_reset=1 +seed=18``
     - first six single resets that fall 0.2 ns ahead of a clock edge, each reset pin during a DESCRIPTOR_COUNT write (ahead of the edge at which ``s_axi_bvalid`` would rise, or for ``rst_n`` the edge that ends the counter write), a CONTROL write and a STATUS read, with the register file's clock-edge checks running; then 28 joint resets in traffic, 12 in successive cycles of a CONTROL write and 12 of a PIXEL_COUNT read with the two pins up to 3 ``clk`` cycles apart, and 4 at random moments up to 8 cycles apart

In the testbench ``test_mode`` rises only while ``rst_n`` is low and falls a cycle before its release, because every clock gate of the core is open while it is set. We expect the chip to use it the same way outside scan.

Frames
------

Software writes LEVEL, WIDTH and HEIGHT for a frame before the frame's first descriptor, and the warp engine sets ``frame_start`` on that descriptor. The block holds it until everything before it has been fetched, flushes its window, loads the new configuration and then goes on. Without ``frame_start`` a new frame would be filtered with the old configuration and could read texels of the old frame. A frame with a new picture also needs an idle block before its ``frame_start`` descriptor, because the reader switches pictures in that pause (frame-store reader, below).

LEVEL is 0 to 14, and a written 15 is stored as 14. STATUS.busy is not an end-of-frame flag, because tiles that the block prefetched keep it at 1 after the last pixel has left.

Pixels are paired into beats in acceptance order across frame boundaries, so every frame must have an even number of pixels. An odd count shifts the pairing of every later frame, and the last pixel of the frame stays in the block until the next pixel arrives.

Frame-store reader
------------------

The reader is outside the block, and the block relies on it as follows.

* It shares ``rst_n`` with the block and clears its request queue and its stream within the reset's minimum length. A core reset empties the block's directory and staging, so a beat of a tile requested before the reset must never arrive after it. The testbench's reader model behaves this way.
* It returns every tile in request order, as 8 beats holding both rows, and serves the requested level of the current frame's pyramid. Columns of the last tile column beyond the picture's width may hold any value.
* It serves any legal request, not only those of the descriptors' own boxes. Prefetch asks for up to two tile columns ahead of a box, and the request sequence depends on timing inside the block.
* The reader cannot see the frame boundary in the requests, so a frame with a new picture starts from an idle block: the warp engine holds its ``frame_start`` descriptor until the previous frame's last pixel has left and STATUS.busy reads 0, and the reader switches in that pause.
* Its latency from an accepted request to the tile's first beat (plan, frame-store latency) must be at most 12 cycles on ``workload_two`` for the block to hold 930 pixels per 1000 cycles. The testbench measured 960.5 at 12 cycles and 938.4 at 22 on ``workload_two``. Faster horizontal moves tolerate less: with a 16-cycle reader they hold 930 up to s = 1.4 with both levels and s = 1.9 at level L alone, and with a 20-cycle reader up to s = 1.3 and s = 1.5 (plan, frame-store latency). Longer latency stalls the filter at new tile columns and lowers the throughput.

Throughput and the fill envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rates below come from ``make bench`` on the RTL of commit ``0981f1e``, with the reader at a fixed 8 cycles for the first five and at latency 0 for the envelope run.

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 20

   * - Run
     - Warp
     - Pixels per 1000 cycles
     - Target
   * - ``workload_two``
     - two probes, scale 1.1 by 1.04, both levels
     - 965.3
     - 930 (1080p59.94)
   * - ``workload_four``
     - four probes
     - 500.2
     - 465 (1080i59.94)
   * - ``copy_one``
     - 1:1 copy
     - 999.2
     - none
   * - ``rotate``
     - 30 degree rotation
     - 223.6
     - none, outside the envelope
   * - ``zoom_out_tri``
     - two-probe trilinear zoom-out (du/dx 2.6, dv/dy 1.6)
     - 499.8
     - none, outside the envelope
   * - ``rotate_four_degrees``, ``_offset``, ``_back``
     - 4 degree rotation at scale 1, level L alone, latency-0 reader, at three phases of the row, the last turned the other way
     - 991.0, 981.6, 962.1
     - 930 (the envelope)
   * - ``rotate_three_quarter_degree_both_levels``
     - ``workload_two``'s axes turned by 0.75 degree, latency-0 reader
     - 959.5
     - 930 (the envelope)
   * - ``rotate_three_quarter_degree_offset``, ``_back``
     - the same turn at two more phases, the second turned the other way
     - 950.5, 943.0
     - 930 (the envelope)
   * - ``rotate_one_degree_both_levels``
     - ``workload_two``'s axes turned by 1 degree, latency-0 reader
     - 914.7
     - none, outside the envelope
   * - ``move_fast_phase_one`` to ``_five``
     - horizontal move at scale 1.9, level L alone, latency-0 reader, at five phases of the row
     - 992.2, 992.0, 991.5, 991.2, 991.5
     - 930 (the envelope)

The rate holds only while the fill stream keeps up, which bounds the warp. The envelope below is from the reference model (``python3 model/fill_envelope.py``, plan, fill envelope), which counts every whole tile that the directory requests, prefetched tiles included.

=============================================  =====================================
Warp                                           Holds 930 up to
=============================================  =====================================
Horizontal two-probe move, both levels         scale 1.29 (928 at 1.30)
Horizontal two-probe move, level L alone       scale 1.96, where two probes end
Rotation at scale 1, level L alone             6.5 degrees (906 at 6.75)
Rotation at 1.1 by 1.04, both levels           0.75 degree (901 at 1.0)
=============================================  =====================================

These figures are fill limits and hold only with a reader latency of 0. At that latency the level-L-alone move holds 930 at every phase of the row up to scale 1.9. Over 48 phases of the row in each turn direction the block measured 935.4 to 968.9 at 0.75 degree (1.1 by 1.04), 950.9 to 992.2 at 3.75 to 5 degrees and 963.4 to 980.6 at 6.5 degrees (scale 1), and 989.9 to 993.3 on the move at scale 1.9 (``model/phase_sweep.py`` on commit ``0981f1e``).

Beyond the envelope the block still filters every pixel correctly, but more slowly, and ``desc_ready`` holds the warp engine back. A rotated band fetches a whole two-row tile of 16 texels for every row that it drifts, although it uses only a few of its texels, so rotations beyond these angles fall below 930. The 30 degree rotation reaches 223.6 against the model's fill limit of 224, and the zoom-out 499.8 against 497. This is case 4 of the second design review and stays open.

Pins
----

The block is 3,821.76 um by 3,046.68 um. Signal pins sit on the edge that faces each neighbour, along the spine (665.28 um at mid-height) that holds all of the top's logic. The table gives the port groups as top 21's floorplan places them. The port list itself is in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 8 44 7 17 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um from the lower left corner)
   * - West
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 130
     - Metal3 and Metal5 in turn
     - y 1,273 to 1,774
   * - North
     - ``fill_valid``, ``fill_ready``, ``fill_data``, ``req_valid``, ``req_ready``, ``req_data``
     - 164
     - TopMetal1
     - x 216 to 3,606
   * - East
     - ``pix_valid``, ``pix_ready``, ``pix_data``
     - 66
     - Metal3 and Metal5 in turn
     - y 1,294 to 1,752
   * - South
     - ``clk``
     - 1
     - Metal4
     - x 1,910.88
   * - West, at the spine's ends
     - ``scan_in`` and ``scan_out`` 0 to 3 (north end) and 8 to 11 (south end)
     - 16
     - Metal3 and Metal5 in turn
     - y 1,798 to 1,834 and 1,213 to 1,248
   * - East, at the spine's ends
     - ``scan_in`` and ``scan_out`` 4 to 7 (north end) and 12 to 15 (south end)
     - 16
     - Metal3 and Metal5 in turn
     - y 1,798 to 1,834 and 1,213 to 1,248
   * - South
     - ``s_axi_*``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` 16 to 19
     - 119
     - TopMetal1
     - x 218 to 3,604

North and south pins are spread over 3,400 um centred on the die, on the TopMetal1 tracks left free between the partitions' supply straps and the top's, so the chip reaches them on TopMetal1 at the edge. The block routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for its supply. ``make floorplan-check-final`` holds the top's pins to these edges (``TOP_SIDES`` in scripts/check_floorplan.py).

Inside, every partition pin is on the partition's edge that faces the spine. NW is placed R0, NE MY, SW MX and SE R180, so each copy's clock pin is at its end nearest the die's vertical centre line. The partition is 1,891.20 um by 1,186.92 um, and partition 7's abstract places its pins as follows (offsets along the pin edge of the unmirrored master).

.. list-table::
   :header-rows: 1
   :widths: 20 44 8 14 14

   * - Group
     - Ports
     - Pins
     - Layers
     - Offset (um)
   * - Outer end
     - ``desc_*``, ``res_*``, ``fetch_done``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 110
     - Metal2, Metal4
     - 21 to 239
   * - Beside the bank column
     - ``bcast_*``, ``cfg_*``
     - 201
     - Metal2, Metal4
     - 934 to 1,093
   * - Inner end
     - ``clk``
     - 1
     - Metal4
     - 1,856.64

The fill pins lie outside the staging block's span, so the broadcast reaches each partition beside the staging macros rather than across them.

Port budgets
------------

A budget is the time allowed outside the block, counted from the mean clock arrival at the block's registers (see clocks). Every minimum input and output delay is 0 ns. Every input is driven by ``sg13g2_buf_4`` and every output is loaded with 10 fF. Setup uncertainty is 0.22 ns and hold uncertainty 50 ps, with 5% of on-chip variation on cells and wires. The figures are those of constraints/ and of the sign-off configurations in signoff/. There is no capture mode (see scan and test).

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 22 18

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift`` (40 ns)
   * - Descriptors
     - ``desc_*``
     - ``clk``
     - 3.0 ns
     - 10.0 ns
   * - Fill stream, requests
     - ``fill_*``, ``req_*``
     - ``clk``
     - 3.7 ns
     - 10.0 ns
   * - Pixels
     - ``pix_*``
     - ``clk``
     - 3.0 ns
     - 10.0 ns
   * - Registers
     - ``s_axi_*``
     - ``axi_clk``
     - 6.0 ns
     - 10.0 ns
   * - Scan data
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.0 ns
     - 10.0 ns
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 3.0 ns outside, 4.2 ns inside
     - 10.0 ns
   * - Register reset
     - ``axi_rst_n``
     - ``axi_clk``
     - 3.0 ns outside, 4.2 ns inside
     - 10.0 ns
   * - Test controls
     - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

In ``func`` the reset pins are not timed as synchronous inputs. They reach only the first two flops of their synchronizers, and the wire to them is bounded by ``set_max_delay 4.2 -ignore_clock_latency``, which is what a core cycle leaves after the chip's 3.0 ns and the setup uncertainty. They have no hold check. ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no mode times a change of either.

The partition's budgets are the top's share of each link, derived from the top's floorplan (plan, clocking). The partition keeps the rest of the 7.262 ns left after setup uncertainty, which is 2.76 ns of each link and 4.26 ns for its reset.

.. list-table::
   :header-rows: 1
   :widths: 30 36 18 16

   * - Partition interface
     - Ports
     - ``func``, outside
     - ``shift``
   * - Descriptor link
     - ``desc_*``
     - 4.5 ns
     - 15.0 ns
   * - Result and fetch report
     - ``res_*``, ``fetch_done``
     - 4.5 ns
     - 15.0 ns
   * - Fill broadcast
     - ``bcast_*``
     - 4.5 ns
     - 15.0 ns
   * - Configuration
     - ``cfg_*``
     - 4.5 ns
     - 15.0 ns
   * - Scan data
     - ``scan_in``, ``scan_out``
     - 4.5 ns
     - 15.0 ns
   * - Reset
     - ``rst_n``
     - 3.0 ns
     - 15.0 ns
   * - Test controls
     - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

The partition's ``rst_n`` is timed as a synchronous input, which is stricter than the asynchronous bound it needs. In ``shift`` a partition pin gives 15 ns to the outside, the chip's 10 ns and up to 5 ns of the top's wiring.

Supply
------

Power enters the block on TopMetal2 only. ``VDD`` and ``VSS`` each have 38 horizontal straps 5 um wide across the core (x 4.8 to 3,816.96 um), one every 80 um, with the two nets alternating 40 um apart. These straps are the block's supply pins. The chip must connect to them on TopMetal2, and it cannot route over the block, whose abstract obstructs every layer.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 10 20

   * - Level
     - Layer
     - Use
     - Width
     - Pitch of each net
   * - ``jerboa_tfu``
     - TopMetal2
     - horizontal straps, the block's supply pins
     - 5.0 um
     - 80 um
   * - ``jerboa_tfu``
     - TopMetal1
     - vertical straps, in line with those of the unmirrored partitions
     - 3.0 um
     - 60 um
   * - ``jerboa_tfu``
     - Metal5
     - straps over the staging macros, to their Metal4 supply pins
     - 2.0 um
     - 20 um
   * - ``jerboa_tfu``
     - Metal1
     - rails on the cell rows
     - 0.44 um
     - every row
   * - ``filter_partition``
     - TopMetal1
     - vertical straps, the partition's supply pins, joined to the top's TopMetal2
     - 3.0 um
     - 60 um
   * - ``filter_partition``
     - Metal5
     - straps over the banks, to their Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - 2.0 um
     - 20 um
   * - ``filter_partition``
     - Metal1
     - rails on the cell rows
     - 0.44 um
     - every row

The settings are in flow/jerboa_tfu/setup.tcl and flow/filter_partition/setup.tcl, and the grids in each level's floorplan.tcl. The specification's 3% static IR drop per rail is split into 1% for the top's grid and 2% inside a partition, because the drops of the two levels add. Each level's share comes from its own ``signoff`` run, at the power of the ``workload_two`` run (98.65 mW for a partition, 491.04 mW for the top with its four partitions), and ``make measure`` on top 11 adds them.

==========================  ========  ==================  ==================  =====================
Level                       Share     VDD                 VSS                 Run
==========================  ========  ==================  ==================  =====================
``filter_partition``        2%        0.146% (1.76 mV)    0.097% (1.16 mV)    partition 7
``jerboa_tfu`` own grid     1%        0.125% (1.50 mV)    0.122% (1.47 mV)    top 11
Both levels                 3%        0.271%              0.219%              ``make measure``, top 11
==========================  ========  ==================  ==================  =====================

Every grid segment and via carries at most 25.8% of the technology LEF's DC current limit on either level (``make measure``, top 11). Note that both ``signoff`` runs feed each net over the whole length of its supply pins, since no feed points are configured. The top's figure therefore assumes that the chip holds every TopMetal2 strap at the supply along its length. The chip's analysis should take the block's grid with the real feed points.

Scan and test
-------------

The block has 20 scan chains: four in each partition and four of the top's own. Chains 4k to 4k + 3 run from the top's pins straight through partition k (NW 0, NE 1, SW 2, SE 3). The flow stitches each chain within one clock domain in placement order (flow/scan.tcl), and no chain ends on a reset synchronizer's first stage.

=====================  ===========  ==========================  ================
Chains                 Clock        Flops per chain             Run
=====================  ===========  ==========================  ================
0 to 15                ``clk``      1,416, 1,416, 1,416, 1,413  partition 7
16 to 18               ``clk``      2,796                       top 11
19                     ``axi_clk``  120                         top 11
=====================  ===========  ==========================  ================

A full load therefore takes 2,796 shift cycles. ``make scan-sim`` shifts through all four partition chains and all 20 top chains, and the four-state reset run leaves no control output unknown, both on top 11 with partition 7 (runs/top_gate_tree.rst). The chip must provide the following.

* ``scan_in[19:0]`` and ``scan_out[19:0]`` connected to the tester, with ``scan_en`` and ``test_mode``.
* A 25 MHz shift clock on both ``clk`` and ``axi_clk`` (40 ns in the ``shift`` mode).
* Test wiring that uses at most 10 ns of the 40 ns shift period at each port.
* Control of ``rst_n`` and ``axi_rst_n`` from the tester. With ``test_mode`` set the reset synchronizers pass their pins straight through, and a mux takes each partition's ``rst_n`` around its re-timing flop.

Every clock gate of the core is open while ``test_mode`` or ``scan_en`` is set, and those of the register file only while ``scan_en`` is set, since the AXI port keeps running through a core reset in test mode. The SRAM macros are not in the chains and their BIST inputs are tied off inside the block, so the chip gets no memory BIST access through this block.

There is no capture mode. A capture at the shift rate runs with ``scan_en`` low and ``test_mode`` high, which neither mode times. Its data paths are those of ``func`` at 40 ns instead of 7.482 ns and its clock paths those of ``shift``, so we expect no miss there, but no run has checked it.

Hand-off views
--------------

``make views`` (part of ``make signoff``) builds every view from a clean checkout and copies each level's views into build/views/LEVEL/, for ``filter_partition`` and for ``jerboa_tfu``. It fails when a view is missing or empty, or when a view that the flow writes is older than the level's final database.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - View
     - Files
     - What it leaves out
   * - GDS
     - ``6_final.gds``
     - The top's holds the partitions' and the macros' layouts. Neither holds density fill. The top's has had no ``drc`` run since top 9 (69 markers), and top 11's ``lvs`` finds one short and wires that touch a partition's inner Metal3. The partition's passes both (partition 7).
   * - LEF abstract
     - ``LEVEL.lef``
     - No antenna values, so nets into the block's pins can break the antenna rule in the GDS while ``check_antennas`` passes (``signoff help closing``). The top protects the partitions' pins with an ``sg13g2_antennanp`` beside each partition input and beside each gate that a partition output drives (flow/jerboa_tfu/diodes.tcl), and the chip should do the same at ``jerboa_tfu``'s pins. The top's abstract obstructs every layer from Metal1 to TopMetal2 over the whole die. The partition's obstructs Metal1 to Metal5 from 1.5 um above its pin edge and leaves TopMetal1 open but for its supply straps, and it is marked mirrorable.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - OpenROAD's timing model, a path-based abstract at one corner each (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), each written by an OpenROAD run of its own because with several corners loaded the fast view gets the slow clock-to-output. It models the ``func`` mode only, with the clock port's driving cell left out and zero source latency. The insertion appears as the clock pins' minimum and maximum clock tree path. It has no power data and no supply pin groups (``VDD`` and ``VSS`` are plain inputs), no slew or load limits on its pins, and no arcs for ``scan_en`` and ``test_mode``. The top's view reads the partitions through their own views, so its arcs through a partition rest on an abstract.
   * - Netlist
     - ``6_final.v``, ``6_final_power.v``
     - The top's netlist names ``filter_partition`` as a cell, so the partition's netlist must be read with it. Neither has supply pins; ``6_final_power.v`` in the build folder adds the supply connections but is not among the copied views. Both include filler cells and antenna diodes.
   * - SPEF
     - ``6_final.spef``, ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
     - One extraction with the kit's rules. The corner files scale only its capacitance (1.12 at slow, 0.88 at fast), not its resistance. The ``signoff`` runs extract each corner on their own (build/signoff/LEVEL/parasitics/), and flat timing reads those. The top's SPEF stops at the partitions' pins.
   * - SDC
     - constraints/LEVEL.func.sdc, constraints/LEVEL.shift.sdc
     - No capture mode. The budgets are set through ``at_mean_arrival`` of the sign-off command's /opt/signoff/sdc.tcl, so elsewhere they must be set again against the mean arrivals given under clocks.
   * - Port map
     - runs/port_map.rst
     - See below.

Timing figures that rest on an abstract, or on the sky130 typical-only SRAM models, are estimates. The SRAM timing in every IHP view rests on the kit's own models at slow, typical and fast, and at the fast corner the kit's SRAM view is at -55 C where the cells' is at -40 C. Top 11's slow Liberty view gives ``clk`` a clock tree path of 0.590 to 4.384 ns and ``axi_clk`` one of 3.329 to 3.505 ns, and partition 7's gives ``clk`` 2.298 to 2.981 ns. These are estimates from the flow's own extraction, and the 0.590 ns minimum has not been traced to its sink.

Port map
--------

runs/port_map.rst pairs every memory and clock-gate instance of the sky130 reference netlist with its IHP counterpart in the routed netlist. It is written by scripts/port_map.py (``make port-map``) from the sky130 synthesized netlists and, by default, the IHP routed netlists of both levels (``PORT_NETLIST_PARTITION`` and ``PORT_NETLIST_TOP`` choose others), and says so in its first line. The script takes every leaf instance of an SRAM or clock-gate cell of either kit (``sky130_sram_*``, ``sky130_fd_sc_hd__sdlclkp_*``, ``RM_IHPSG13_*``, ``sg13g2_slgcp_*`` and their variants without a test enable), finds the wrapper that holds it (from the synthesis source attribute, or in a routed netlist, which carries none, from the cell type and the instance name ``u_macro`` or ``u_cell``), and pairs the two kits through the wrapper's instance in the core RTL. It fails and writes no map when a cell sits outside a wrapper, a wrapper instance exists on one kit only or is a different wrapper on the other, or a wrapper holds other cells than expected.

The summary has one row per level and wrapper.

=================  ==========================================================
Column             Meaning
=================  ==========================================================
Level              ``filter_partition`` or ``jerboa_tfu``
Wrapper            ``bank_memory``, ``staging_memory`` or ``clock_gate``
Instances          wrapper instances at that level
sky130 cells       the sky130 cells they hold, with counts
IHP cells          the IHP cells they hold, with counts
=================  ==========================================================

Each level then has a section that names the two netlists read and gives one row per wrapper instance.

=================  ==========================================================
Column             Meaning
=================  ==========================================================
Wrapper instance   the instance path in the level's RTL, without the
                   wrapper's own cell instance and generate scopes
Wrapper            the wrapper module
sky130             the sky130 cell it holds (``2 x`` for a staging bank)
IHP                the IHP cell it holds
=================  ==========================================================

The partitions are black boxes at the top, so the top's table covers only the top's own logic, and one partition table serves all four copies. The committed map lists 4 banks and 97 clock gates in the partition, and 4 staging banks (8 sky130 SRAMs against 4 IHP macros) and 261 clock gates at the top. It was generated at commit ``46c78c2``, before the deal loop change of commit ``5eb3ca4`` added ``u_dealer.u_head_gate`` and ``u_directory.u_match_gate``, so it must be generated again before hand-off.
