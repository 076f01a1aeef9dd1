Boundary timing: the top on the partition's Liberty view against flat timing
==============================================================================

Sign-off times the top with each of the four partition copies as the
partition's Liberty view, which the abstract session writes with the timer's
``write_timing_model`` from the partition's final database. Flat timing links
the partition's own netlist and parasitics under ``u_partition_nw``, ``_ne``,
``_sw`` and ``_se`` instead. ``make boundary-timing`` times the top both ways
in func mode at the slow and fast corners, one single-threaded ``sta``
session per view and corner, and compares the worst setup and hold slack of
the paths through each signal pin of the four copies (311 a copy: every port
but ``clk``, and the view's ``VDD`` and ``VSS``).

Each figure is a path search with ``-through`` the pin: a leaf pin of the
Liberty cell in the top alone, the hierarchical pin in the flat session, which
the timer matches on the wires that cross it. We first tried the vertex slack
of the loads on the far side of the pin. It cannot serve, because the required
times that the timer propagates back carry the reconvergence credit of each
endpoint's own worst path, and a path from the top into a partition shares
less of the clock tree. The run below shows it reading up to 0.35 ns above
the path figure on hold (9 pins out of the partitions in the top alone, 8 in
and 8 out in flat, slow corner).

The run
-------

Top 16 with partition 11, on commit ``9c2d4d5``::

    make -j2 boundary-timing BOUNDARY_RUN=top16 FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... \
      FLAT_PARTITION_NETLIST=... FLAT_PARTITION_SPEF=... BOUNDARY_LIBERTY=...

The variables pointed at sign-off's netlist and extraction of top 16, sign-off's
netlist and extraction of partition 11 (the same files as top 16's flat
timing), and the slow and fast views from top 16's build, with which top 16
was signed off. Two sessions ran side by side at one thread each, and the run
took 15 minutes (top alone 3.2 and 2.7 minutes, flat 10.3 and 9.1).

The design's worst setup is -2.116 ns in both views at the slow corner, away
from the boundary. The flat session's worst boundary paths are those of top
16's flat timing run (``scan_out[2]`` at -0.542 ns setup, ``res_data[9]`` of
the south-west copy at 0.683 ns hold). No partition pin net is among the
drivers without parasitics (433 in the top alone and 2,693 in flat, of which
flat timing finds loads only on top 16's four open nets).

Results
-------

Slack in ns. A difference is top alone minus flat, so a positive one means that
the Liberty view is optimistic. Only pins timed in both views are counted.
Thirteen inputs of each copy have no timed path in either (``scan_en`` and
``test_mode``, held by case analysis, and 11 unused data bits that have no arc
in the view).

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - direction
     - pins
     - worst, top alone
     - worst, flat
     - mean difference
     - largest difference
   * - slow
     - setup
     - into partitions
     - 1,044
     - +0.143
     - +0.025
     - +0.205
     - +0.427 (``u_partition_nw/desc_data[10]``)
   * - slow
     - setup
     - out of partitions
     - 148
     - -0.412
     - -0.541
     - +0.033
     - +0.131 (``u_partition_ne/scan_out[3]``)
   * - slow
     - hold
     - into partitions
     - 1,044
     - +0.864
     - +0.808
     - +0.067
     - +0.275 (``u_partition_sw/scan_in[2]``)
   * - slow
     - hold
     - out of partitions
     - 148
     - +0.653
     - +0.683
     - -0.021
     - +0.410 (``u_partition_sw/desc_ready``)
   * - fast
     - setup
     - into partitions
     - 1,044
     - +2.613
     - +2.583
     - +0.086
     - +0.146 (``u_partition_nw/desc_data[10]``)
   * - fast
     - setup
     - out of partitions
     - 148
     - +2.204
     - +2.158
     - +0.012
     - +0.048 (``u_partition_ne/scan_out[3]``)
   * - fast
     - hold
     - into partitions
     - 1,044
     - +0.316
     - +0.284
     - +0.029
     - +0.108 (``u_partition_sw/scan_in[2]``)
   * - fast
     - hold
     - out of partitions
     - 148
     - +0.203
     - +0.212
     - -0.007
     - +0.147 (``u_partition_sw/desc_ready``)

The worst pin of each row is the same in both views, and no pin changes sign. Five fail
setup at the slow corner in both (``fetch_done`` and ``scan_out[1]`` to
``[3]`` of the north-west copy, ``scan_out[1]`` of the south-west one), and
hold is met at every pin. From the summary (``build/flat/boundary/top16/boundary.txt``)::

    worst setup, into partitions:
      u_partition_ne/desc_data[0]          top alone   0.143  flat   0.025  diff +0.119  slew 0.095 / 0.095
    worst setup, out of partitions:
      u_partition_nw/scan_out[2]           top alone  -0.412  flat  -0.541  diff +0.129  slew 0.568 / 0.573
    worst hold, out of partitions (fast):
      u_partition_sw/res_data[9]           top alone   0.203  flat   0.212  diff -0.009  slew 0.056 / 0.058

Causes
------

The path lines below come from a probe session on the same inputs (the session
script's setup, then ``report_checks -through`` the pin), slow corner.

**Derates inside the partition.** ``write_timing_model`` sets the derates aside
while it times the block, so the view's setup and hold margins are nominal,
and the top's 5% early and late derates never reach the partition's internal
clock and data paths. Flat timing derates them. On ``scan_in[2]`` of the
south-west copy (hold) the view's margin is 0.275 ns, while the flat path has
0.468 ns from pin to register (2.013 ns of clock, late, less 1.295 ns of data,
early, less the flop's -0.250 ns hold time). 5% of both paths accounts for
0.164 ns of that 0.193 ns. The clock-to-output arcs are derated as one piece in
the top, which comes out close to flat: the arrival at an output's driver is
within 0.04 ns in both views, except at ``desc_ready`` (see below).

**Input slew.** The view's checks are single numbers, computed with the
partition's constraints, which drive every data input from a buf_4. The top
drives some pins far more slowly, and the partition's first cell is slower
there in flat. ``desc_data[10]`` of the north-west copy comes from a buf_1 on
0.15 pF. Top alone::

       0.1506    0.7742    0.6811    6.5795 v wire29861/X (sg13g2_buf_1)
                 0.7770    0.0410    6.6205 v u_partition_nw/desc_data[10] (filter_partition)
                 0.0623    0.0109    9.5160 ^ u_partition_nw/clk (filter_partition)
                           0.4783    9.8576   library setup time
                                     3.2371   slack (MET)

Flat::

                 0.7773    0.0412    6.6208 v u_partition_nw/hold17423/A (sg13g2_dlygate4sd3_1)
       0.0034    0.0612    0.9512    7.5720 v u_partition_nw/hold17423/X (sg13g2_dlygate4sd3_1)
                 0.0388    0.0031   11.1939 ^ u_partition_nw/u_scheduler.low_half[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                          -0.4030   10.6542   library setup time
                                     2.8101   slack (MET)

Derates account for about 0.15 ns of the 0.427 ns here (1.678 ns of capture
clock and 1.224 ns of data inside). The rest follows the slew, as the whole
run shows. Mean difference into the partitions by the slew at the partition's
loads:

.. list-table::
   :header-rows: 1

   * - slew at the loads
     - pins, slow
     - setup, slow
     - hold, slow
     - pins, fast
     - setup, fast
     - hold, fast
   * - below 0.1 ns
     - 41
     - +0.089
     - +0.176
     - 255
     - +0.064
     - +0.051
   * - 0.1 to 0.2 ns
     - 126
     - +0.149
     - +0.115
     - 628
     - +0.089
     - +0.026
   * - 0.2 to 0.4 ns
     - 645
     - +0.189
     - +0.081
     - 161
     - +0.110
     - +0.005
   * - 0.4 to 0.7 ns
     - 179
     - +0.284
     - 0.000
     -
     -
     -
   * - 0.7 ns and above
     - 53
     - +0.346
     - -0.069
     -
     -
     -

A slow edge costs setup and helps hold in flat, so the view is optimistic on
setup everywhere (no pin below +0.009 ns) and pessimistic on hold where the
edge is slow.
Most scan inputs sit in the two lowest rows and add the port budget shift
below.

**Port budgets.** The top's port delays count from the register nearest the
mean clock arrival (``at_mean_arrival``), and that mean is taken over the
session's own registers. It is 4.015 ns in the top alone and 3.929 ns in flat
at the slow corner (1.722 and 1.690 ns at the fast one), since flat counts the
partition sinks too, which come earlier. Paths between a top port and a
partition pin move by the difference.
``scan_out[2]`` in the top alone::

       0.0896    0.5658    3.9373    6.1854 ^ u_partition_nw/scan_out[2] (filter_partition)
                 0.0786    0.0133    8.8896 ^ scan_out[2] (out)
                 0.0442    0.0035   11.6975 ^ u_dealer.u_bounds.descriptor_pipe[0][651]$_DFFE_PN_/CLK (sg13g2_sdfrbpq_1)
                          -3.0000    8.4775   output external delay
                                    -0.4121   slack (VIOLATED)

Flat::

       0.0896    0.5707    0.5161    6.2169 ^ u_partition_nw/output15192/X (sg13g2_buf_1)
                 0.0786    0.0133    8.9287 ^ scan_out[2] (out)
                 0.0380    0.0023   11.6071 ^ u_partition_ne/u_scheduler.u_bounds.spread4_v[12]$_DFFE_PN_/CLK (sg13g2_sdfrbpq_1)
                          -3.0000    8.3871   output external delay
                                    -0.5415   slack (VIOLATED)

Of the 0.129 ns, 0.090 ns is the reference and 0.039 ns the earlier arrival at
the port, 0.032 ns of it from the view's clock-to-output. The same shift is
most of the scan outputs' -0.115 ns on hold, and it delays the scan inputs'
data by 0.082 ns in the top alone (3.8141 against 3.7323 ns at the reference),
which flatters their hold and costs their setup. Sign-off times the top alone,
so its scan port budgets count from the top's registers only.

**Clock-to-output carries the late path only.** Each clock-to-output arc of the
view holds one table, the latest internal arrival, and the timer uses it for
hold too. The earliest internal path to ``desc_ready`` is about 0.4 ns shorter
than its latest. Top alone::

       0.0645    0.0515    0.1715    1.9636 ^ partition_clk_3buf/X (sg13g2_buf_16)
                 0.0538    0.0095    1.9731 ^ u_partition_sw/clk (filter_partition)
       0.0218    0.1334    3.1379    5.1110 v u_partition_sw/desc_ready (filter_partition)
                                     1.5106   slack (MET)

Flat::

       0.0645    0.0514    0.1711    1.9632 ^ partition_clk_3buf/X (sg13g2_buf_16)
                 0.0358    0.0008    3.7743 ^ u_partition_sw/u_scheduler.running$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.0162    0.1033    0.2519    4.7125 v u_partition_sw/output15157/X (sg13g2_buf_1)
                                     1.1004   slack (MET)

The view reads 0.40 to 0.41 ns optimistic on hold at the four ``desc_ready``
pins (0.145 ns at the fast corner, where flat leaves 0.281 ns). Registered
outputs such as ``res_data`` have one internal path and stay within 0.04 ns.

**The pin's load.** The arrival at the top's driver of every partition input
is the same in both views to 0.005 ns, except at the scan inputs, whose port
budget moves. The view's pin capacitance stands in well for the partition's
wire and first cell at the top's driver.

What was not run or checked
---------------------------

- The typical corner and shift mode were not run.
- The view was written from the flow's own extraction of the partition, and
  flat reads sign-off's. Their share of the difference was not separated, nor
  that of the view's ideal clock edge (the abstract session drives no clock
  port).
- Rise and fall were not separated. Each figure is the worst over every path
  group.
- The path lines above come from a probe session, not from the make run, whose
  ``paths.rpt`` holds the full paths of the two worst pins of each check and
  direction in each session.
- ``make boundary-timing-test`` passes (the good sessions and nine damaged
  copies, each failing with its cause). It is one of ``make checks-test``'s
  steps and of ``make ci``'s.
- Nothing here is a sign-off figure.

Top 23
------

The same run on top 23 with partition 11 (sign-off's netlists and
extraction, the partition's slow and fast views from its build; ``make -j2
boundary-timing BOUNDARY_RUN=top23 ...`` in top 23's clone, about 15
minutes). Worst slack in ns, top alone and flat, and the greatest
difference (top alone minus flat)::

    corner  check  direction          pins  top alone   flat   max diff  pin of the max diff
    slow    setup  into partitions    1044     0.155    0.029   +0.494   u_partition_sw/bcast_data[17]
    slow    setup  out of partitions   148    -0.177   -0.211   +0.059   u_partition_nw/scan_out[0]
    slow    hold   into partitions    1044     0.442    0.280   -0.211   u_partition_sw/bcast_data[17]
    slow    hold   out of partitions   148     0.704    0.736   +0.405   u_partition_ne/desc_ready
    fast    setup  into partitions    1044     3.305    3.250   +0.158   u_partition_nw/bcast_data[17]
    fast    setup  out of partitions   148     3.177    3.156   +0.023   u_partition_nw/scan_out[2]
    fast    hold   into partitions    1044     0.112    0.043   +0.087   u_partition_nw/scan_in[2]
    fast    hold   out of partitions   148     0.242    0.247   +0.147   u_partition_ne/desc_ready

The design's worst setup is -0.787 ns in both views at the slow corner, and
its worst hold -0.142 ns in both at the fast corner (the staging macros'
data pins), away from the boundary. The worst boundary path is the north-west
partition's ``fetch_done`` into the directory (-0.211 ns flat, -0.177 ns on
the view). The view again reads setup into the partitions optimistic, up to
0.494 ns at a ``bcast_data`` pin whose slew is 1.36 ns, and hold out of them at
the ``desc_ready`` pins (+0.405 ns slow, +0.147 ns fast); the typical corner
and shift mode were not run.
