Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second review followed the changes to the window protocol, and the protocol models found one further fault before the window RTL was final. Each finding below has its failing case, its severity, the change made and the test or run that covers it. Test names are testbench runs and case folders under tests/cases. The window protocol is also checked by the Murphi models ``window_messages`` and ``fetch_stage`` (``make model``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Levels 0 and 1, u = 100.5, v = 21.0, du/dx 1.99, dv/dy 7.9. Four probes span rows 17 to 24, two of whose tiles share a slot, so the descriptor waits for its own release.
     - critical
     - A box at L must fit in 7 rows and 49 columns, otherwise the descriptor filters at L+1 alone, compressed into the L+1 box if needed. Dealer and scheduler share ``footprint_bounds``.
     - ``r1_jacobian``, ``window_messages``
   * - R2
     - With tiles aligned to even rows, a 1:1 copy fetches 4.5 texels per pixel and the 4-texel stream caps the rate near 889 per 1000 cycles.
     - critical
     - Tiles of two rows from any row, one-row slots, no fetch for a level of weight 0. The envelope, counted in whole tiles by the reference model, is stated in the specification.
     - ``workload_two`` (pixels_per_kcycle), ``copy_one``, ``rotate``, ``zoom_out_tri``
   * - R3
     - A barn-door split at 1:1: pixel 701 needs slot column 2, held by pixel 700, which only leaves with 701. Release at exit also leaves about 16 cycles for reader latency.
     - high
     - Partitions report ``fetch_done`` and a slot is released once every descriptor using it has been read. Requests run ahead into staging, and prefetch runs two tile columns ahead on a flat band and one on a sloping band, on the rows that the band reaches there. Partly met: the rate holds up to a reader latency of 12 cycles (947.7 pixels per 1000 cycles at 12, 927.7 at 13), and the window bounds prefetch beyond that.
     - ``r3_barn_door,rotate90_odd +latency_min=40 +latency_max=120``, ``workload_two +latency_min=N +latency_max=N`` for N = 0 to 16
   * - R4
     - 16-bit sequence numbers at a 4x zoom: a slot last needed near 17,280 and next near 57,600 compares as negative and is never refilled.
     - high
     - Each slot counts the dealt descriptors that still need it and is refilled at zero. No sequence number is compared.
     - ``wrap``, ``window_messages``
   * - R5
     - ``rst_n`` after four of eight beats of the first of three requested tiles. The rest of the old tiles arrive as the new requests.
     - high
     - The frame-store reader shares ``rst_n``. The integration notes state it and the testbench's reader obeys it.
     - ``rst_n`` alone with tiles in flight, ``window_messages`` (reset)
   * - R6
     - A LEVEL write, or ``axi_rst_n`` alone, between dealing and scheduling. Level-0 tiles are never requested and the fetch stalls for ever, or low tag bits alias another level.
     - high
     - The core works from a shadow loaded only when drained. Tags hold the absolute level.
     - register writes during traffic, ``axi_rst_n`` alone, ``frames``
   * - R7
     - A 1.5x zoom-out at pixel (0, 0) samples texel -1, and at 1:1 the last pixel of a row reads texel 1920.
     - high
     - WIDTH and HEIGHT registers. Every texel is clamped to the picture before slot mapping and requests.
     - ``edges``
   * - R8
     - 1,380 by 880 um with 40 um halos leaves 570,000 um2 for 400,000 um2 of cells, 70% before growth.
     - high
     - Outline resized from the first synthesis and again after the first clock tree, banks sharing an 80 um pin channel. The partition is 1,891.20 by 1,186.92 um, at 45.26% after placement and 51.08% after the clock tree and hold repair. The die is 3,821.76 by 3,046.68 um.
     - ``make measure-utilization`` on the final placement
   * - R9
     - A partition holds its FIFO entry about 12 cycles per pixel at two probes, so a depth of 2 allows 0.67 pixels per cycle.
     - medium
     - Admission only when the partition's own output queue has room, counting pixels in flight. The reorder FIFOs only absorb skew.
     - ``bench-depth2`` and ``bench-depth8`` (two probes, ``pix_ready`` low in mid-frame)
   * - R10
     - A 0.5 ns macro clock offset plus 0.3 ns of register skew exceeds 0.7 ns, and fast-corner hold still needs delay cells.
     - medium
     - No offset. One or two delay cells on each of about 1,150 macro input pins.
     - skew and hold at both corners after the clock tree
   * - R11
     - A 360 um spine leaves 21 um strips beside the staging rows, about 100 tracks for the fill wires.
     - medium
     - A wider spine (400 um in the plan, 574.56 um in the first floorplan, 665.28 um since its global route failed to converge), fill pins outside the staging block's span, clock pins reached on TopMetal1 over the staging macros.
     - top global route with no overflow
   * - R12
     - A counter on ``axi_clk`` sees core events only every other ``clk`` cycle, so a beat every two cycles counts all or nothing by phase.
     - medium
     - Counters count in the ``clk`` domain and are read over the timed path.
     - ``wrap`` (counters near 2^32, read after the wrap)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The window is never invalidated between frames, so a new frame at the same positions reads the old frame's texels.
     - high
     - A ``frame_start`` descriptor waits for the drain, then the directory and scoreboards are flushed.
     - ``frames`` (new seed each frame), the ``fetch_stage`` counterexample for the flush path
     - fixed
   * - 2
     - A slot count that includes the waiting descriptor never falls to zero, so dealing deadlocks.
     - critical
     - Counts per tile, at most one pending tile per slot, reservation in descriptor order.
     - ``window_messages`` (the rejected per-slot count is kept as a switch and must fail), ``random``
     - fixed
   * - 3
     - A two-row tile must rewrite a row that is resident and held by its own descriptor, which can never be released.
     - high
     - Per-row write enables, so a tile fills one row and leaves the other.
     - ``rotate90_odd``, ``window_messages``
     - fixed
   * - 4
     - The fill envelope counted texels, not whole tiles, and ignored the probe spread and the slope of the band.
     - medium
     - The envelope is derived from whole tiles requested, with slope and spread. The tile width is unchanged, because the bank word mapping and the 64-slot directory are built on 16-texel slots.
     - ``python3 model/fill_envelope.py``, ``workload_two``, ``copy_one``, ``rotate``, ``zoom_out_tri``
     - open: a rotation beyond 4 degrees at s = 1 falls below 930
   * - 5
     - New register values take effect never, or in the middle of a frame.
     - high
     - The shadow loads at a marked frame start after the drain. Enable stops acceptance directly.
     - ``frames +regwrites=1`` (level change, register writes during traffic)
     - fixed
   * - 6
     - An asynchronous reset of one domain changes values that the other domain samples, untimed.
     - high
     - Cross-domain registers take a timed synchronous reset. Minimum reset lengths of 8 ``clk`` and 4 ``axi_clk`` cycles.
     - ``+core_reset=4``, ``+axi_reset=4`` and ``+joint_reset=1`` runs, at minimum length from a random start and in each cycle of a register transfer, sign-off clock-domain crossing check (passed in top 9's whole run)
     - fixed

Protocol model
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A box holds a row and tile column that no footprint reads, so ``fetch_done`` arrives while that tile is still pending. Decrementing the current count on ``fetch_done`` underflows it or frees the slot under an older reader. Replay: L = 0, u = 16.0, v = 10.0, dudx = dvdx = 2.0, dudy = -1.0, dvdy = 1.0.
     - critical
     - Releases run one per cycle in deal order from a 32-entry release queue. Each slot of the released box decrements its current count if non-zero, else its pending count, which equals a release by tag.
     - ``random,r1_jacobian,edges +stress=1 +seed=11`` (hung at pixel 526 before the fix), ``window_messages``
