Top 9: wire buffers, gate trees and the spine's route
=====================================================

Top 9 is the RTL of commit ``7a801fb`` (top 8's synthesis and global
placement, reused), with the top's flow of commit ``c2bb8f9`` from detailed
placement on, built stage by stage in a build folder of its own against
partition 7's views, at eight threads (four for the global routes below).

Why the spine did not route
---------------------------

Top 8's detailed-route violations sat in rows at the spine's edges, mostly in
front of the staging macros. A count of cell area in 100 x 25 um bins of its
routed database showed those rows at 95 to 112% (cells counted at their
origin), where the spine averaged 65%. The largest share there was buffers
named ``wire*``: the resizer's long-wire repair, at a maximum wire length of
400 um, had put 10,145 buffers into the top, 657 of them on the fill-stream
ports alone. Nets from the north and south pins cross 1,190 um of partition
before they reach the spine, and the buffers meant for those stretches, over
the partitions and the staging macros, had been legalized into the nearest
free rows, in chains of three or four cells a few microns apart. The
resizer's own warning gives 1,471 um as the length below which a buffer only
adds delay.

The top's maximum wire length is now 1,000 um (``flow/jerboa_tfu/setup.tcl``).
The repair at placement inserted 3,188 buffers in 1,028 nets, against 8,296
in 2,432 nets in top 8, and the rows in front of the north staging pair fell
from 95-105% to 50-100%. The south pair's row, where the register file and the
broadcast meet the staging macros, stays near 100%.

The cost is at placement: top 9 places at -0.407 ns (TNS -0.671 ns), where
top 8 placed at 0.000, on ``slot_conflict``, whose path now has two gates
driving long unbuffered wires (129 and 45 fF, slews of 1.2 and 0.9 ns).

The clock gates' own trees
--------------------------

Top 8's tree brought each gated register a gate and a subtree after the
ungated ones, 0.6 ns later on average (``runs/top_first_route.rst``). In top 9
(``flow/jerboa_tfu/clock_tree.tcl``), after the tree builder:

* each clock's gates leave the builder's tree and hang on a tree of their
  own (buffers over groups of at most eight, by halving the gates' spread),
  taken from the register tree's input ahead of the delay above it; the
  builder's buffers left without loads (47) are removed;
* the delay above each register tree's root brings its ungated registers to
  the partitions' mean insertion, as before, now measured on those registers
  alone;
* clock nets that the builder left at more than eight loads (the dealer's
  link and input gates at 32, the record directory's at 16) get a small tree;
* delay cells go above each gate tree's root until the latest gate meets the
  target, and then in front of single gates, in rounds that learn each delay
  cell's delay from the last round.

The first version took every clock gate, ``axi_clk``'s four among them,
onto ``clk``'s gate tree; its tree showed ``s_axi_rdata`` launched 2.3 ns
after ``axi_clk``'s mean, and the version was not used further. The second
left ``axi_clk`` on its builder's tree at 0.5 to 2 ns, 1.7 ns ahead of
``clk``'s registers; the hold repair then put up to four delay cells on the
paths from ``axi_clk`` to ``clk``, and those missed setup by 1.4 ns on the
global route. Both clocks are now balanced to the same target, since the
paths between them are timed as synchronous.

From the stage log of top 9 (slow corner, estimated wires, each gate's
registers averaged):

.. code-block:: text

   clk:      263 gates on a tree of 48 buffers in 3 levels; 3 delay cells
             above the register tree; 1 above the gate tree; 428 in front
             of single gates; gate means 3.166 to 3.265 ns against 3.215
   axi_clk:  4 gates; 4 delay cells above the register tree; 4 above the
             gate tree; gate means 3.211 to 3.269 ns against 3.215

Within each gate's subtree and across the builder's own register tree the
registers still spread: the worst setup path after the tree runs from an
ungated register clocked at 3.892 ns to a gated one at 3.020 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - stage
     - top 8 WNS / TNS ns
     - top 8 hold ns
     - top 9 WNS / TNS ns
     - top 9 hold ns
   * - placed
     - 0.000 / 0.000
     -
     - -0.407 / -0.671
     -
   * - after the tree
     - -0.575 / -2.006
     - -0.345
     - -0.652 / -9.572
     - 0.000
   * - global route, after its repair
     - -1.306 / -14.481
     - -0.038
     - -0.878 / -6.688
     - -0.064

.. list-table::
   :header-rows: 1

   * - figure
     - top 8
     - top 9
   * - global-route overflow after the tree
     - 144
     - 9
   * - after the repair on the routes
     - 570
     - 13
   * - buffers inserted after the tree / on the routes
     - 1,705 / 2,744
     - 493 / 588
   * - hold buffers after the tree / on the routes
     - 1,038 / 534
     - 514 / 159
   * - die utilization after the global route (partitions included)
     - 93%
     - 92%

The adjustments that ``signoff help closing`` gives for IHP at size (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) were tried on the same tree (the first
balanced one, with ``axi_clk`` not yet balanced) beside the project's (0.4,
0.3, 0.1): 1,017 of overflow after the tree, 721 of it on Metal5, against 12.
That run was stopped, and the project's adjustments stay.

Detailed route
--------------

Top 9's detailed route ran with the first call limited to ten iterations and
each antenna round to three (``route_end_iterations {9 2}``):

.. code-block:: text

   iteration         0       1       2     3     4     5    6    7    8    9
   first call   43,872  14,912  13,830   727   201   126   39   23   13   13
   antenna 1     4,816     723     524                  (65 nets with diodes)
   antenna 2     1,270   1,077   1,068                  (5 nets)
   antenna 3     1,643   1,613   1,615                  (2 nets)

The first call took 37 minutes at eight threads and converged where top 8's
did not (2,942 after six iterations). The antenna check then found 65 nets,
with cumulative-area ratios of 1.0 to 5.0 times the limit (median 1.9): long
unbuffered wires into single gates, which the longer wire length allows. Each
round's diodes, with the fillers taken out and put back, sent the router back
to its first passes, and three iterations a round were too few: top 9 ends
with 1,615 violations (1,354 shorts, 261 spacing; Metal2 595, Metal5 520,
Metal3 279, Metal4 219, TopMetal1 2), spread over the spine's middle, and one
net over its antenna ratio. Each call now stops after ten iterations
(``route_end_iterations {9 9}``, commit ``5001445``).

Top 9's final stage reads -2.671 ns of setup (TNS -256.0 ns) and -0.061 ns of
hold on its own extraction at the slow corner. The worst path is the deal
loop into ``slot_conflict``: a flop driving 225 fF at a 1.42 ns slew, then a
``nor3_1`` driving 155 fF at 2.98 ns and a ``nand3_1`` at 1.81 ns. The
library allows 2.5 ns, so no repair saw the first two, and on the global
route the loop read -0.88 ns. The top's repairs now hold data slews to 1 ns
(commit ``5001445``).

Top 11
------

Top 11 is top 9's synthesis, floorplan and global placement with the flow
of commit ``5001445`` from detailed placement on: data slews held to 1 ns in
the top's repairs, and ten iterations for each call of the detailed router.
(Top 10, top 9's global route with only the antenna rounds changed, was
stopped in its detailed route when the slew limit was added.)

.. list-table::
   :header-rows: 1

   * - stage
     - top 9 WNS / TNS ns
     - top 9 hold ns
     - top 11 WNS / TNS ns
     - top 11 hold ns
   * - placed
     - -0.407 / -0.671
     -
     - -0.077 / -0.077
     -
   * - after the tree
     - -0.652 / -9.572
     - 0.000
     - -0.505 / -3.380
     - 0.000
   * - global route, after its repair
     - -0.878 / -6.688
     - -0.064
     - -0.504 / -3.361
     - -0.294
   * - final stage, own extraction
     - -2.671 / -256.0
     - -0.061
     - -1.717 / -210.8
     - -0.129

The repair at placement fixed 1,251 slew misses against the new limit and
inserted 3,995 buffers in 1,450 nets. The global route left 13 of overflow
after the tree and 22 after its repair.

.. code-block:: text

   iteration         0       1       2      3    4    5   6   7   8   9
   first call   44,095  15,411  13,485  1,002  234   68  60  42  34  34
   antenna 1     5,234     892     731    116   56   55  55  34  34  34
   antenna 2     1,020     176     132     38   34   34  34

The counts are the stage log's, one line per iteration; the second round's
log shows seven. The first call left 34
violations and 74 nets over their antenna ratio; the first round's diodes
brought the count back to 5,234 and ten iterations brought it to 34;
the second round (12 nets) ended at 34 with no antenna violation left. The 34
(24 shorts and 10 spacing; 30 on Metal2) sit in four 100 um squares: two at
the spine's north edge near its west end (x 900 to 1,100 um, y 1,800 to
1,900 um), one at (1,100, 1,500) and one at (2,100, 1,400) um. They were not
looked into further.

The worst setup path at the final stage is the register file's descriptor
counter, ``u_register_file.counter_value[48]`` to ``[63]`` (bits 16 to 31 of
its 32-bit increment): 21 gates of ripple carry (8.5 ns) with the capture
clock 0.4 ns ahead of the launch.
Hold misses by 0.129 ns at the fast corner, on the dealer's bounds pipeline.

Sign-off and the project's checks
---------------------------------

Top 9 went through ``signoff run signoff/jerboa_tfu.toml -j 5 --record``,
which finished after 7,457 s with SIGNOFF FAIL. Its build folder had no
locked limits beside it, so ``lock`` was not applicable in that run; it
passes in the project's checkout (CI and the other runs).

.. list-table::
   :header-rows: 1

   * - verdict
     - checks, top 9 (whole run)
   * - PASS
     - design, structure, equiv, grid, placement, bench, crossings,
       parasitics, corners, coverage, power, macros, exceptions, constrained,
       sdc, ir, gatesim, mutants, goals
   * - FAIL
     - antenna (one net at a ratio of 403.6 against 200, left after three
       antenna rounds), clocks (its pending row had nothing left under it:
       the clock slew and both clocks' port skew passed)
   * - OPEN
     - size, rtl, routing (299 shorts), drc (69 markers: M2.b 36, M5.b 15,
       M4.b 12, M3.b 2, NW.b1 2, M5.e 1, TM1.b 1), lvs (116 shorts, and a
       wire touching a partition's inner Metal3), slack (setup -2.671 ns on
       766 endpoints, recovery -0.532 ns on 21 reset pins, hold -0.023 ns),
       electrical (61 slews over the library's 2.5 ns, up to 3.89 ns; loads
       up to 371.7 fF against 300; staging outputs at 72.1 fF against 64 at
       the fast corner only), levels

Its ``record`` wrote top 9's row of ``runs/signoff.csv`` (setup -2.671 ns,
hold -0.023 ns, power 489.27 mW, 1,261,110 um2 of cells).

Top 11 went through ``signoff run signoff/jerboa_tfu.toml -j 8 --only`` with
every check but ``drc`` and the RTL-only ``bench``, ``coverage`` and
``mutants``, with ``signoff/pending`` as its rows stood for top 8 but without
the ``clocks`` row: SIGNOFF FAIL, 17 checks pass, among them ``antenna`` and ``gatesim``.
``routing`` fails only because its pending row has nothing left under it;
``clocks`` fails on four port registers 0.646 ns from the mean against 0.5
(``u_dealer.link_blocked``); ``goals`` fails because the run measured no
bench figures. Open: size, rtl, lvs (one short between the diodes beside two
partition pins, and wires touching a partition's inner Metal3 at two points
of its spine-facing edge), slack (setup -1.717 ns on 826 endpoints, hold
-0.129 ns at the fast corner on 111), electrical (staging outputs at 91.6 fF
against 64 on 14 pins, their address and data inputs at slews up to 0.854 ns
against 0.595 on 13), levels. Power 491.04 mW, 1,277,600 um2 of cells.
``signoff/pending`` now describes top 11.

The project's own checks on top 11's final layout with partition 7's:

.. list-table::
   :header-rows: 1

   * - check
     - top 9
     - top 11
   * - flat timing, setup (slow)
     - -2.671 ns, 1,192 endpoints
     - -1.717 ns, 1,220 endpoints
   * - flat timing, hold (slow, typical, fast)
     - -0.237, -0.168, -0.110 ns
     - -0.195, -0.149, -0.129 ns
   * - skew over 31,068 sinks (slow, typical, fast)
     - 1.275, 0.835, 0.574 ns
     - 1.456, 0.941, 0.640 ns
   * - ``axi_clk`` skew (slow)
     - 0.143 ns
     - 0.176 ns
   * - insertion, top (slow)
     - 4.505 ns
     - 4.671 ns
   * - insertion, partitions (slow)
     - 3.053 ns
     - 3.064 ns
   * - scan shift, four-state reset
     - pass
     - pass
   * - measurements
     - not run
     - all pass: channels 29.76 um, fill path 5 cycles, IR drop 0.271% and
       0.219%, current density at most 25.8% of the limit

Top 8 read 1.909, 1.265 and 0.872 ns of skew and 0.936 ns at ``axi_clk``.
Most of what is left is the partitions' own spread, whose earliest sink
(``u_address.step_v[4]``) arrives about 3.2 ns after the top's clock pin,
and the tree builder's own spread within the top's register tree.

Hand-off views
--------------

``make top-views`` writes the top's abstract (``jerboa_tfu.lef``) and its
timing views at the slow, typical and fast corners, each from a session of
its own, from the final database and SPEF. The first attempt wrote the fast
view three times and no abstract: the top's settings loop over the corners
and left a variable of the same name behind, so the view corner is now read
after them. Views were written for tops 8, 9 and 11; ``fill_ready``'s
clock-to-output in top 8's views is 7.71 ns (slow), 4.85 ns (typical) and
3.25 ns (fast), the smallest load each.
