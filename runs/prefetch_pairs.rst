Prefetch row pairs and top 32
=============================

Two RTL changes at the top, the partition rebuilt from synthesis on an empty
build folder, and top 32 laid out on the new RTL. The partition's RTL is
unchanged.

Split row pairs
---------------

The level-L-alone move at s = 1.9 (dudx 1.9, dvdy 0.98, LEVEL 0, WIDTH 3800,
two rows of 1920 descriptors, latency-0 reader) ran at 820.1 pixels per 1000
cycles at u0 = 2.8195, v0 = 199.9006 on commit ``33e38aa``. In a sweep of
96 phases on that commit, most phases with u0 from about 3.9 to 9.0 fell to
819 or 820, and the rest ran at 973 to 992.

The prefetch of commit ``8cf7406`` takes a slot whose current tile still has
holders, but each row of a prefetched pair was still taken on its own slot's
state. In the second output row one row's slot often still had a pending
tile and was skipped, while the other row's slot held a current tile with
holders and was taken. The request rule then made that row a single-row tile,
and the skipped row later needed a tile of its own. The slots come round every
four tile columns, so the split repeated along the whole row. The rule before
``8cf7406`` split pairs the other way, where one row's slot was still held.

The directory now ORs, for each slot level and slot column, the prefetched
slots that hold another pending tile, and it takes none of that column's
prefetched slots while the OR is set. A later descriptor then reserves the
pair in one piece. The reference model applies the same rule. Its tile counts
for this move are the same with and without the rule, since it has no timing
of broadcasts, and the generated cases are unchanged.

The envelope run now also holds this move to 930 at five phases of the row
(``move_fast_phase_one`` to ``_five``). Four of them fail on ``33e38aa``,
and the five phases made 2,771 tile requests there against 2,310 now.

.. list-table::
   :header-rows: 1

   * - Case (u0, v0)
     - ``33e38aa``
     - ``0981f1e``
   * - ``move_fast_phase_one`` (2.8195, 199.9006)
     - 820.1
     - 992.2
   * - ``move_fast_phase_two`` (5.4656, 195.3270)
     - 819.7
     - 992.0
   * - ``move_fast_phase_three`` (6.8539, 205.2548)
     - 819.4
     - 991.5
   * - ``move_fast_phase_four`` (9.0062, 199.7487)
     - 818.9
     - 991.2
   * - ``move_fast_phase_five`` (14.2204, 185.3041)
     - 986.1
     - 991.5

``model/phase_sweep.py`` runs a warp on the bench at phases drawn from a fixed
seed over a tile column (u0 in [2, 18), v0 in [175, 200)). On ``0981f1e`` with
a latency-0 reader, 48 phases a family and turn direction:

.. code-block:: text

   alone_1.9            989.9 to   993.3  below 930:  0
   quarter_down         935.4 to   961.9  below 930:  0
   quarter_up           946.0 to   968.9  below 930:  0
   turn_3.75_down       960.7 to   972.9  below 930:  0
   turn_3.75_up         969.7 to   991.2  below 930:  0
   turn_4_down          956.4 to   977.3  below 930:  0
   turn_4_up            972.4 to   990.2  below 930:  0
   turn_5_down          950.9 to   991.2  below 930:  0
   turn_5_up            974.9 to   992.2  below 930:  0
   turn_6.5_down        963.4 to   980.6  below 930:  0
   turn_6.5_up          963.8 to   978.6  below 930:  0
   turn_7_down          753.7 to   776.8  below 930: 48
   turn_7_up            672.7 to   681.5  below 930: 48
   one_degree_down      895.3 to   911.6  below 930: 48
   one_degree_up        906.7 to   919.9  below 930: 48

The reference model's envelope moved with the rule. The rotation at s = 1
now holds 930 up to 6.5 degrees (906 at 6.75) against 5.0 degrees before, and
the both-levels move up to s = 1.29 against 1.27. The bench agrees at 6.5 and
7 degrees above. The 1 degree turn at 1.1 x 1.04 stays beyond the envelope.

``workload_two`` is unchanged at every reader latency of the plan's table
(965.3 at 8 cycles, 960.5 at 12). The faster horizontal moves were measured
at 12 phases each and 8 to 22 cycles. They hold 930 up to s = 1.4 with both
levels and s = 1.9 alone with a 16-cycle reader, and up to 1.3 and 1.5 with a
20-cycle one. The figures before this change were taken on older RTL and are
not comparable. Of the other bench figures only ``zoom_out_tri`` (496.1 to
499.8) and ``rotate_three_quarter_degree_back`` (942.3 to 943.0) moved.

The envelope holds only with a latency-0 reader. Over 16 phases of a tile
column, the turned warps fall below 930 with a real reader, on this commit as
on ``33e38aa`` (within 5 pixels per 1000 cycles):

.. code-block:: text

   reader      0.75 degree      -4 degrees       +4 degrees
   8 cycles    872.7 to 909.7   906.5 to 924.6   956.9 to 979.6
   12 cycles   835.1 to 878.1   833.8 to 848.0   918.4 to 935.2

Not run: the message model, which has no prefetch. The alignment of the
prefetched rows with the band still rests on the bench figures, not a proof.

Prefetch compare in two stages
------------------------------

Top 31 missed setup by 0.714 ns (TNS -27.8 ns) at its global route. Its
worst paths ran from the dealer's held fraction digits (``step_held``) through
the digit select, three rows of carry-save adders, two more for the margins
and a 34-bit carry chain into ``near_moves`` and ``far_moves``, all in the
cycle after the input register. The carry-save reach (two 34-bit vectors for
each level and distance, 272 flops) is now registered, with ``|dudx|``, the
off flags, the direction and the steep flag beside it. The margins and carry
chains take the next cycle. Both move chains are one stage shorter
(``MOVE_STAGES`` = ``BOUNDS_LATENCY`` - 3), so each move meets its descriptor
at the same stage as before.

All 12 bench runs give the same rate lines, pixel and cycle counts as on
``0981f1e``. The latency-0 phase sweeps above and the latency-20 sweep of the
faster moves give the same lowest and highest figure in every family. No
equivalence proof was run.

Partition 11 rebuilt
--------------------

The build folder started empty, so ``make THREADS=8 partition-views
partition-gds`` rebuilt partition 11 from synthesis on commit ``0981f1e``
(the partition's files are those of its earlier runs). It took 40 minutes and
gave the same final setup slack (+0.080 ns in the flow's own report). Its
whole run, ``signoff run signoff/filter_partition.toml -j 2 --record`` on
commit ``facba99``, ended SIGNOFF PASS with 29 checks: setup +0.080 ns and
hold +0.031 ns at every corner, ``drc`` with no marker in 10,349 s, ``lvs``,
power 98.93 mW. It wrote the bench's new figures to ``runs/signoff.csv``
(the five s = 1.9 phases, ``zoom_out`` 499.8, the 0.75 degree ``_back``
case 943.0).

Top 32
------

Top 32 is the RTL of commit ``76f46c3``, built by ``make THREADS=8 top-gds``
from synthesis on the rebuilt partition, with the flow and floorplan of top
31. Synthesis gave 56,196 logic cells (top 31: 55,599). Its global route is
pictured in ``runs/pictures/top32_global_route.png``, written by
``scripts/layout_picture.tcl``.

.. list-table::
   :header-rows: 1

   * - stage
     - top 31
     - top 32
   * - placed, setup WNS / TNS (ns)
     - -0.123 / -0.397
     - -0.024 / -0.024
   * - after the tree, setup WNS / TNS (ns)
     - -0.362 / -1.818, hold met
     - -0.278 / -0.496, hold met
   * - global route, setup WNS / TNS (ns)
     - -0.714 / -27.8
     - -0.316 / -3.29
   * - global route, hold WNS / TNS (ns)
     - -0.200 / -15.3
     - -0.404 / -0.583
   * - global route overflow
     - 421 (Metal5 313, Metal3 89)
     - 435 (Metal5 330, Metal3 84)
   * - cell area after the tree (um2)
     - 1,434,984
     - 1,435,265

The compare no longer shows among the failing paths. At the global route
the worst setup path runs from partition SW's ``fetch_done`` into a slot's
``count_zero``, then the summary buffer's column compare and the
directory's request word::

    Startpoint: u_partition_sw (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_directory.g_slot[18].count_zero$_DFF_PN1_
                                        -0.316   slack (VIOLATED)

The worst hold path runs from the AXI domain's ``counter_write`` to the
core domain's ``counter_write_seen`` (-0.404 ns at the fast corner), where
the ``axi_clk`` tree reaches the launching flop 0.70 ns before the ``clk``
tree reaches the capturing one.

The detailed route went from 52,022 violations after the router's first
pass to 117 after nine iterations (about 70 minutes at eight threads, top 31
had 19,271 after two). The antenna rounds then put in 127 and 5 diodes, and
the reroutes after them ended with 199 violations:

.. code-block:: text

   Short  Metal4 70, Metal3 42, Metal5 26, Metal2 7
   Metal  (spacing) Metal5 32, Metal2 17, Metal3 1, Metal4 1
   Cut    Via4 3

The first ones listed lie on Metal4 at y = 1,727 um and 1,316 um, the pin
edges of the north and south staging pairs, as in top 28.

The first ECO round (``5_3_eco``) took 22 delay cells and 4.234 ns out of 24
late clock parts, put 535 buffers in front of early groups and 635 in front
of 416 early registers at failing endpoints, and its setup repair ended on
its own estimate at -0.738 ns (TNS -99.5 ns, 682 endpoints before the
repair), on ``fetch_done`` from partition SW into ``g_slot[18].count_zero``,
the release path that top 25 also listed. Hold repair put in 115 buffers
(+0.050 ns on its estimate). It touched 4,421 nets and routed them again,
and the router's first pass over them left 24,372 violations.
