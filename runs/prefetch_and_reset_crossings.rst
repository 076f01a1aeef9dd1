Sloping-band prefetch and the reset crossings
=============================================

Two RTL changes after the freeze, both with a failing testbench run behind
them, went into one new top layout (top 28). Both change cycles at the ports
and no pixel.

Prefetch on a sloping band
--------------------------

A rotation by 4 degrees at scale 1 (level L alone, two rows of 1920 pixels,
reader latency 0) ran at 450 pixels per 1000 cycles and fetched 8.9 texels a
pixel. The dealer's direction test, ``|dvdx| * 4 <= |dudx|``, let prefetch run
on bands that slope by up to 14 degrees and reserved the box's rows in tile
columns c_hi + 1 and c_hi + 2. By the time the band reached those columns it
had drifted by a row or two, so the prefetched tiles were never read and held
slots that the band needed next. Request traces showed two more effects. The
column two ahead shares its slots with column c_hi - 2, whose descriptors are
still in flight, so its prefetch succeeded only in part and split row pairs.
Two probes that straddle a row edge give the box an extra row, which a moved
prefetch carries into the next column.

The dealer now prefetches for a sloping band only column c_hi + 1, on the
box's rows moved by ``floor(f + D)`` (``-floor(1 - f + D)`` for a rising band),
with ``D = 16*|dvdx/dudx|`` and f the row fraction of ``v - 0.5`` at the level.
A descriptor within 1/16 row of a row edge leaves prefetch to its neighbours.
A flat band keeps the two-column prefetch, which ``workload_two`` needs at a
12-cycle reader (898 with one column in a trial). The move is formed at the
dealer's input register in carry-save form and rides through the box pipeline
in the reserved descriptor bits 127:121. The directory's prefetch takes its
own row mask, and the deal decision, the registered conflict and the slot
enables get no new logic. The reference model's directory applies the same
rule.

Rates from the testbench's reader at a fixed latency, in pixels per 1000
cycles and texels a pixel, on the RTL of commit ``d29e5f4`` and the new RTL
(scratch cases of the same geometry for the angles that the bench does not
hold; the bench's own cases give the same figures):

.. list-table::
   :header-rows: 1

   * - warp
     - reader latency
     - before
     - after
   * - s = 1, 0.5 / 1 / 2 / 3 degrees
     - 0
     - 955 / 899 / 634 / 502
     - 993 / 993 / 993 / 993
   * - s = 1, 4 degrees
     - 0
     - 450.2 (8.89)
     - 937.2 (4.27)
   * - s = 1, 4.25 / 5 degrees
     - 0
     - 430 / 386
     - 913 / 822
   * - 1.1 x 1.04, 0.5 / 0.75 / 0.9 degree
     - 0
     - 775 / not run / not run
     - 953 / 936.1 / 926
   * - 1.1 x 1.04, 1 degree
     - 0
     - 582.3 (6.90)
     - 905.8 (4.40)
   * - s = 1, 4 degrees; 1.1 x 1.04, 1 degree
     - 8
     - 450 / 576
     - 905 / 843
   * - s = 1, 4 degrees; 1.1 x 1.04, 1 degree
     - 12
     - 450 / 572
     - 871 / 805
   * - ``workload_two``
     - 0 / 8 / 12
     - 960.9 / 951.4 / 947.7
     - 960.9 / 951.4 / 947.7

The 1 degree turn at 1.1 x 1.04 stays below 930. The model without prefetch
already fetches 4.31 texels a pixel there (fill limit 928), so no prefetch rule
reaches 930 at that angle with two-row tiles of 16 texels. With prefetch in
the model, ``python3 model/fill_envelope.py`` (54 s) gives the envelope that
the specification now states::

    both levels (minor axis 1.02 to 1.95): s = 1.27 (fill 928 at s = 1.28)
    level L alone (minor axis at most 0.98): s = 1.96 (two probes end)
    scale 1.00 x 1.00: 3.75 deg (fill 928 at 4.00 deg)
    scale 1.10 x 1.04: 0.75 deg (fill 889 at 1.00 deg)

The horizontal figure fell from 1.39 because the model's rows are at most
512 pixels long and the tiles prefetched past a row's end now count. The model
releases a descriptor 16 descriptors after its deal, which stands in for the
partitions' ``fetch_done``; windows of 8 and 24 gave the same rotation figures.

The envelope run ``+test=rotate_four_degrees,rotate_three_quarter_degree_both_levels,rotate_one_degree_both_levels
+latency_min=0 +latency_max=0`` holds the first two cases to 930 and reports
the third. It failed on the old RTL (450.2 and 582.3 with the 4 and 1 degree
cases). The 1 degree case is a miss of the envelope stated before.

Reset crossings
---------------

The register reset cleared ``address_held`` and ``data_held`` at once, and
``write_execute`` formed from them fed the D of ``counter_write`` (read in the
``clk`` domain as ``counter_load``) and the enable of the configuration gate.
The address, data and read gates' enables came from ready flops that the same
reset cleared. On the core side ``counter_write_seen`` was cleared at once and
fed ``counter_load``, and the STATUS sources sampled ``busy`` and the shadow,
which the core reset clears at once. A Yosys graph search on the register
file's generic netlist found these paths from each reset to a sampled D or a
gate enable.

The handshake state (``address_held``, ``data_held``, a new ``response_held``
and ``read_held``) now takes the timed reset, and the AXI ready and response
outputs, which still clear at once, follow it. The address and data gates open
in every cycle in which their channel holds nothing. ``counter_write_seen`` has
no reset; a timed reset would have moved the first write that loads after
``rst_n`` by one edge. STATUS passes a sampling flop before its timed
register, so a read sees it one ``clk`` cycle later. A counter read returns 0
from the edge at which the core's timed reset falls. After the change the
search finds each pin reset only at its re-timing flop and at the five port
flops.

The testbench's joint-reset run now first drops each reset 0.2 ns ahead of a
clock edge during a DESCRIPTOR_COUNT write, a CONTROL write and a STATUS read
(``+edge_resets=1``). The checks that the four crossing terms change only at
their clock's edges sit in the register file under ``ifndef SYNTHESIS``,
because the sign-off bench may not reach inside the design. On the register
file of commit ``d29e5f4`` with these checks, the edge run gave 4 configuration
enable, 1 counter strobe, 1 counter load and 31 STATUS changes between edges
(``+verilator+error+limit+200``), and the core and register reset runs failed
on the STATUS sources. On the new RTL every run passes.

A scratch simulation of the register file with both synchronizers, outside the
project, dropped ``axi_rst_n`` 0.05 to 3.95 ``clk`` periods after a counter
write's handshake: all 40 writes loaded whole, against 20 loaded and 20 lost
before. Synthesis of the register file alone: 1,536 to 1,559 cells, 233 to 237
flops, no latch other than the seven gates.

Open after the change:

* The counter gates' enables still follow the count offers, which the core
  reset clears at once, so they can change between ``clk`` edges at a core
  reset. The counter is cleared by its timed reset at the next edge, and a
  read returns 0 from the edge at which the timed reset falls, unless the
  re-timing flop itself misses the fall at that edge. No check covers these
  enables.
* The sampling flops and the handshake flops still sample signals that can
  change at a reset. Each has a full cycle to settle before a timed register
  reads it.
* The interface's figure for STATUS.busy (0 from 20 cycles after the last
  beat, latest fall 16 cycles) was measured before the sampling flop delayed
  STATUS by one cycle, and was not measured again.

Partition 11 rebuilt and top 28
-------------------------------

This session's machine held no build, so ``make THREADS=8 partition-gds
partition-views`` rebuilt partition 11 from synthesis (its RTL and flow are
unchanged). Its whole ``signoff`` run on commit ``0bb457f`` gave the figures of
partition 11's earlier runs (setup +0.080249 ns, hold +0.030967 ns, 904,220 um2,
97.334 mW) and passed 29 checks, ``drc`` among them (7,363 s). ``record``
failed, because ``runs/signoff.csv`` did not yet hold the envelope run's three
new bench figures; the whole run again with ``--record``, started on the same commit, had not finished when this was recorded.

Top 28 is the RTL of commit ``0bb457f`` built by ``make THREADS=8 top-gds`` from
synthesis with the flow of commit ``d29e5f4`` (status counters at the spine's
ends, the widened clear row above the south staging pair). Synthesis gave
53,022 logic cells (49,669 at commit ``8ed99bb``), most of the growth in the
dealer's prefetch rows.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ns
     - TNS ns
     - worst path
   * - placed
     - -0.675
     - -2.4
     - ``u_staging.read_tile[0]`` to ``staged_count[6]``
   * - clock tree
     - -0.822
     - -3.7
     - ``read_tile[0]`` to ``staged_count[6]``
   * - global route (overflow 349, Metal5 258)
     - -0.813
     - -24.9
     - ``read_tile[0]`` to ``staged_count[4]``; then ``u_dealer.local_level[0]`` to the summary buffer (-0.720), through the new row logic

The staging path is unchanged RTL and was not among top 25's worst. The
global route's overflow is twice top 25's (156) and near top 24's (331), whose
detailed route left violations in the spine's middle. The detailed route's first run went from 49,508 violations after its first
pass to 126 after nine iterations (1 h 17 min). The antenna repair then found
70 nets, and the reroute after it ended with 206 violations: 145 shorts, 58
metal spacing and 3 cut spacing, all but two within 200 um of (1,600, 1,700)
um in the spine, most of them ``u_staging.stream_data`` nets against VDD on
Metal4 beside the north staging pair. A further antenna round (4 nets) was
running when this was recorded, so top 28 has no ECO round, GDS or sign-off
run.

Top 28's global-route database, drawn by ``scripts/layout_picture.tcl``
(a global route has no wires to draw). The violations lie in the spine left
of the middle, at the north staging pair's row.

.. image:: pictures/top28_global_route.png
   :alt: top 28 at its global route

Runs
----

``make bench`` on commit ``0bb457f``: all twelve runs pass, 951.4 (two probes),
500.2 (four), 999.2 / 223.6 / 497.4 (copy, 30 degree rotation, zoom-out),
937.2 / 936.1 / 905.8 (the envelope run). ``make bench-depth2`` 972.9,
``make bench-depth8`` 978.8. The model tests pass. The Murphi models were not
rerun.
