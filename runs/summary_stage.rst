Summary stage, prefetch fraction and top 31
===========================================

Two RTL changes at the top after the freeze, the partition rebuilt from
synthesis on a new machine, and top 31 laid out on the new RTL. The
partition's RTL is unchanged.

Box register in the dealer
--------------------------

Top 30 missed setup by 1.991 ns (TNS -524.7 ns) at its global route. Its
worst paths ran from the dealer's copy of the configured level through the
slot-level select, the moves' fit checks (a 12-bit subtract and compares) and
the steep-band select of the first prefetched row into the summary buffer,
about 40 gates. A box register now sits between the box pipeline and the
summary buffer. It holds each slot level's box, the moves' checks and the
three candidate first rows with the tag of the group after each, so the
summary's cycle keeps only the fresh-column compare, the choice between the
moves and the slot rows and columns.

The links first stayed loaded at the box pipeline's output. A link was then
held one cycle longer than the descriptor four places behind could wait, and
``workload_two`` fell to 730.9. The links now load from the box register, so
the box register also holds the descriptor's 121 bits. The change adds one
edge from ``desc_valid`` to ``res_valid`` and 311 flops to the RTL. All 12
testbench runs passed with the figures of commit ``f7c1558`` (commit
``b4fd8a3``).

Prefetch fraction and held slots
--------------------------------

The 0.75 degree turn at 1.1 x 1.04 missed 930 at two of the envelope run's
three phases. A per-cycle trace of the ``_back`` case (u0 = 2.2297,
v0 = 178.5491, latency-0 reader), read from a monitor kept outside the
project, showed the run's 4,169 cycles as 509 tile requests of 8 beats plus
142 idle cycles in 38 runs of 2 to 6 cycles. The dealer was never held by a
conflict, a record or the in-flight cap. The phase needs at least 493 tiles.
The 16 extra tiles were:

- 4 prefetched past the end of each output row
- 12 from row pairs split across two requests (rows 165 and 166, then 164
  and 165)

Two causes split the pairs. The row fraction was taken to 1/16 at the middle
of its step, and at about 0.21 row per tile column that put descriptors up to
1/32 row from an edge on the wrong side (descriptor 928 has f = 0.199, taken
as 0.219, and moved by 0 where the band moves by -1). The directory also
prefetched only into a slot whose current count was 0, so the last holders of
a tile column dropped part of the prefetch of the column four places on, and
that row came later as a single-row tile.

The fraction is now taken to 1/64. It enters the carry-save compare as three
radix-4 digits that pick 0, 1, 2 or 3 times ``|dudx|``, and ``3|dudx|`` is
formed at the descriptor port and registered at the input register, so the
compare keeps its three adder rows. The 1/16 row-edge rule is unchanged. The
directory's prefetch now takes any slot without a pending tile that does not
hold the tag, and its broadcast waits for the current holders' releases as a
demand tile's does. Every tile that a holder needs was requested before the
prefetch, so nothing that the holder waits for queues behind it. The message
model does not model prefetch and was not run again. The reference model
takes both rules. Each rule alone was not enough: the directory rule alone
left +0.75 degree at 927.7, the fraction alone left -0.75 degree at 921.0.
On the traced case the tiles fell from 509 to 498 and the idle cycles from
142 to 134.

.. list-table:: ``make bench`` figures, pixels per 1000 cycles (commit ``b4fd8a3`` against ``8cf7406``)
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload_two`` (8-cycle reader)
     - 951.4
     - 965.3
   * - ``workload_four``, ``copy_one``, ``rotate``
     - 500.2, 999.2, 223.6
     - the same
   * - ``zoom_out_tri`` (reported only)
     - 497.4
     - 496.1
   * - ``rotate_four_degrees``, ``_offset``, ``_back``
     - 989.7, 987.1, 958.8
     - 991.0, 981.6, 962.1
   * - ``rotate_three_quarter_degree_both_levels``, ``_offset``, ``_back``
     - 936.1, 929.1, 920.6
     - 959.5, 950.5, 942.3
   * - ``rotate_one_degree_both_levels`` (reported only)
     - 905.8
     - 914.7

The testbench now holds the 0.75 degree ``_offset`` and ``_back`` turns to
930. Built from commit ``b4fd8a3`` with the new testbench, the envelope run
fails on them (929.1 and 920.6 below 930, BENCH FAIL).

Sweeps over 16 phases each (u0 = 2 + frac(0.618034 k + 0.0937),
v0 = 150 + 50 frac(0.7548777 k + 0.2113), latency-0 reader) were run from
scratch cases outside the project. They are not the phases of the earlier
sweeps.

.. list-table::
   :header-rows: 1

   * - warp
     - before
     - after
   * - 1.1 x 1.04, +0.75 degree
     - 925.3 to 946.3 (6 below 930)
     - 947.9 to 964.3
   * - 1.1 x 1.04, -0.75 degree
     - 919.3 to 936.8 (6 below 930)
     - 943.7 to 956.9
   * - s = 1, +4 degrees
     - 984.9 to 994.8
     - 977.6 to 990.7
   * - s = 1, -4 degrees
     - 962.1 to 971.2
     - 965.3 to 973.6

Outside the envelope, with a 12-cycle reader, the +4 degree turns lost: their
lowest phase fell from 930.9 to 922.6 and 9 of the 16 phases lie below 930.
The finer fraction costs about two tiles a case there, and the model shows the
same. ``workload_two`` gained at every reader latency: 960.5 at 12 cycles
(947.7 before), 955.7 at 16 (881.9), 938.4 at 22 and 916.6 at 23. The
model's envelope stays at 0.75 degree at 1.1 x 1.04 (fill 901 at 1 degree,
889 before) and 5.00 degrees at s = 1.

Prefetch compare one stage later
--------------------------------

Commit ``8cf7406`` formed ``3|dudx|`` at the descriptor port, a 22-bit add
behind the port's 3.0 ns input budget. Top 31's first placement (RTL of
commit ``2a49842``, eight threads) missed setup by 0.44 ns on it, and by
4.535 ns (TNS -200.5 ns) in the dealer's box pipeline, whose cells the placer
had spread over about 1,000 um of the spine::

    u_dealer.u_bounds.major_v[2] -> u_dealer.u_bounds.step43_v[24]
    45 gates and 6 wire buffers between x = 80 and x = 1100 um    -4.535 slack (VIOLATED)

The compare now runs in the cycle after the input register, from registers
that move with the box pipeline (the steps, the triple, the fraction digits,
the band's direction and the frame start). Both moves ride in register chains
beside the pipeline, and the near move no longer passes through the
pipeline's reserved descriptor bits (commit ``72b92e1``). All 12 testbench
runs pass with the figures of commit ``8cf7406``. The moves' alignment with
the pipeline rests on those figures, which change when a move is taken one
descriptor off, not on a proof.

Both placements below ran ``make THREADS=4 top-place`` from synthesis on the
rebuilt partition, in build folders of their own. The slack is at the slow
corner with ideal clocks and estimated wires, read by ``report_checks`` on
``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - RTL
     - placed WNS (ns)
     - failing endpoints
     - worst endpoints
   * - ``b4fd8a3`` (box register alone)
     - -2.65
     - 99
     - ``u_bounds.step43_v`` (-2.65), ``high_v``, ``low_v``, the directory's counts (-0.41)
   * - ``2a49842`` (eight threads, the first try of top 31, stopped in its clock-tree stage)
     - -4.535
     - 72 (the repair's count)
     - ``u_bounds.step43_v``, ``low_v`` (-2.59), ``step_u_triple`` (-0.44)
   * - ``72b92e1``
     - -0.12
     - 6
     - the compare's result registers; summary buffer +0.86

Top 30 placed at -0.479 ns. The box pipeline's paths are the same RTL in all
three, so how far the placer spreads the dealer decides them, and it is not
understood why the first two spread it and the third did not.

Partition 11 rebuilt
--------------------

The build folder was empty on this machine, so ``make THREADS=8
partition-views partition-gds`` rebuilt the partition from synthesis in about
100 minutes. Its final report gives the cell area of the earlier build
(904,217.1 um2, 59,527 cells). The whole run ``signoff run
signoff/filter_partition.toml -j 4 --record`` started on commit ``2a49842``;
commit ``72b92e1`` changed the dealer in the working tree while its later
checks ran, with the same bench figures, and no partition file::

    PASS  slack        42 of 42 items passed, 789 s
    PASS  drc          3 of 3 items passed, 8061 s
    SIGNOFF PASS filter_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.080249 ns) and hold (+0.030967 ns) are those of the earlier runs.
The power rose from 97.33 to 98.93 mW, since the two-probe workload that sets
the activity now runs at 965.3 pixels per 1000 cycles.

Top 31
------

Top 31 is the RTL of commit ``72b92e1``, placed by ``make THREADS=4
top-place`` from synthesis on the rebuilt partition and carried on by ``make
THREADS=8 top-route``, with the flow and floorplan of top 30. Synthesis gave
55,599 logic cells (top 30: 54,365). Its global route is pictured in
``runs/pictures/top31_global_route.png``, written by
``scripts/layout_picture.tcl``.

.. list-table::
   :header-rows: 1

   * - stage
     - top 30
     - top 31
   * - placed, setup WNS / TNS (ns)
     - -0.479 / -29.4
     - -0.123 / -0.397
   * - after the tree, setup WNS / TNS (ns)
     - -0.915 / -310.2
     - -0.362 / -1.818 (``fill_ready``), hold met
   * - global route, setup WNS / TNS (ns)
     - -1.991 / -524.7
     - -0.714 / -27.8
   * - global route, hold WNS / TNS (ns)
     - -0.248
     - -0.200 / -15.3, on scan shift paths
   * - global route overflow
     - 696 (Metal5 516, Metal3 147)
     - 421 (Metal5 313, Metal3 89)

The summary buffer no longer appears among the failing paths. The worst
paths at the global route now start at the fraction digits' registers and
end at the moves' registers, through the whole compare::

    Startpoint: u_dealer.g_move[1].step[0]$_DFFE_PN_
    Endpoint: u_dealer.near_moves[2]$_SDFFCE_PP1N_
                                        -0.714   slack (VIOLATED)

Next come ``s_axi_araddr`` into ``s_axi_rdata`` and ``fill_ready``. The
compare fills its cycle by itself, so closing it needs the compare split over
two of the chain's stages, an RTL change that was not made here.

The detailed route had not finished when this was recorded: 53,881
violations after the router's first pass and 19,271 after the next iteration
(top 30: 51,499 and 18,056). No ECO, GDS, views or sign-off run of top 31
exists.
