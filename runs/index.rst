Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cell area um2
   * - partition 1
     - ``filter_partition``
     - detailed placement
     - -13.358
     - -2,820.6
     - not run
     - not run
     - not run
     - 741,322 (53.28%)
   * - partition 2
     - ``filter_partition``
     - detailed placement
     - -10.892
     - -1,013.0
     - not run
     - not run
     - not run
     - 752,600 (50.18%)
   * - top 1
     - ``jerboa_tfu``
     - detailed placement
     - -15.146
     - -13,001.0
     - not run
     - not run
     - not run
     - 975,670 (58.49% of the spine)
   * - partition 3 (commit ``62b053c``)
     - ``filter_partition``
     - detailed placement
     - -0.491
     - -4.760
     - not run
     - not run
     - not run
     - 746,981 (50.99%)
   * - top 2 (commit ``62b053c``)
     - ``jerboa_tfu``
     - detailed placement
     - -6.494
     - -4,099.2
     - not run
     - not run
     - not run
     - 950,942 (58.29% of the spine)
   * - partition 4 (commit ``5c37601``)
     - ``filter_partition``
     - GDS and views
     - -0.717 (extracted)
     - -49.66
     - -0.065 (fast)
     - 0
     - see partition_to_gds.rst
     - 895,292 (51.08%)
   * - top 3 (commit ``5c37601``)
     - ``jerboa_tfu``
     - clock tree; global route stopped
     - -1.081 placed, -6.214 after the tree
     - -12,760.6
     - -1.367
     - not converged
     - not run
     - 1,139,813 (64.18% of the spine)
   * - partition 5 (flow of this record's commit, RTL of b44b7f4)
     - ``filter_partition``
     - detailed route; ECO stage stopped at global route
     - 0.000 (own extraction, slow)
     - 0.000
     - -0.045 (own extraction, fast)
     - 0
     - not read
     - not measured
   * - top 4 (same)
     - ``jerboa_tfu``
     - clock tree experiments
     - -1.576 placed
     - -2,541.9
     - not run
     - not run
     - not run
     - not measured

   * - partition 6 (commit ``cfa5ba5``)
     - ``filter_partition``
     - GDS, views and a whole ``signoff`` run
     - 0.000 (own extraction), -0.349 (``signoff``, slow)
     - 0.000 (own), -24.86 (``signoff``)
     - 0.000 (own), +0.059 (``signoff``)
     - 0
     - see below
     - 915,777 (52.25%)
   * - top 5 (commit ``5eb3ca4``)
     - ``jerboa_tfu``
     - clock tree; global route stopped
     - -0.027 placed, -4.686 after the tree
     - -384.5
     - -0.473
     - 299,425, not converged
     - not run
     - not measured
   * - top 6 (commit ``4ddc2fa``)
     - ``jerboa_tfu``
     - clock tree; global route stopped
     - -0.321 placed, -1.348 after the tree
     - -56.5
     - 0.000
     - not converged
     - not run
     - not measured
   * - partition 7 (commit ``0bb8bc0``)
     - ``filter_partition``
     - ECO on scaled extraction, GDS, views and a whole ``signoff`` run
     - -0.230 (own, scaled), -0.199 (``signoff``, slow)
     - -7.754 (own), -7.466 (``signoff``)
     - +0.050 (``signoff``)
     - 0
     - 0 (``signoff`` drc passes)
     - 916,591 (52.3%)
   * - top 7 (commits ``0bb8bc0`` to ``e9bebef``)
     - ``jerboa_tfu``
     - global route; antenna repair stopped (GRT-0232)
     - -0.787 placed, -0.854 after the tree, -0.757 on the second global route
     - -8.559 on the second global route
     - -0.158 on the second global route
     - 136, then 483 after the repair
     - not run
     - not measured
   * - top 7, detailed route
     - ``jerboa_tfu``
     - detailed route stopped in its tenth iteration (3,149 violations after the ninth)
     - as above
     - as above
     - as above
     - as above
     - not written
     - not measured
   * - partition 8 (experiment on partition 7's route)
     - ``filter_partition``
     - ECO with shared bank inputs split and wider margins, GDS; ``signoff --only slack,clocks,electrical``
     - -0.633 (own and ``signoff``, slow)
     - -5.569 (``signoff``)
     - +0.056 (``signoff``)
     - 0
     - 0 (detailed router)
     - not measured
   * - top 8 (commit ``7a801fb``, detailed route and final at ``1578a70``)
     - ``jerboa_tfu``
     - detailed route (limited to six iterations), GDS; ``signoff`` (see ``top_first_route.rst``)
     - 0.000 placed, -0.575 after the tree, -1.306 on the global route, -3.466 final (own extraction)
     - -462.3 final
     - -0.107 final
     - 144, then 570 after the repair
     - 6,303 (detailed router, 6,288 in the spine)
     - 1,388,143 (65.42% of the spine)
   * - top 9 (RTL ``7a801fb``, flow ``c2bb8f9``)
     - ``jerboa_tfu``
     - detailed route (antenna rounds limited to three iterations), GDS, views; whole ``signoff`` run
     - -0.407 placed, -0.652 after the tree, -0.878 on the global route, -2.671 (``signoff``)
     - -250.4 (``signoff``)
     - -0.023 (``signoff``, fast)
     - 9, then 13 after the repair
     - 1,615 (detailed router); 69 ``drc`` markers
     - 1,261,110 (``signoff``)
   * - top 11 (RTL ``7a801fb``, flow ``5001445``)
     - ``jerboa_tfu``
     - detailed route, GDS, views; ``signoff`` without ``drc``
     - -0.077 placed, -0.505 after the tree, -0.504 on the global route, -1.717 (``signoff``)
     - -211.3 (``signoff``)
     - -0.129 (``signoff``, fast)
     - 13, then 22 after the repair
     - 34 (detailed router), none in ``signoff``'s routing check; ``drc`` not run
     - 1,277,600 (``signoff``)

   * - partition 9 (flow ``f2b433f``, partition settings of ``29ed5f1``; RTL of ``29ed5f1`` from the second try)
     - ``filter_partition``
     - detailed placement stopped (RSZ-3006, macro pin buffers); then clock tree and global route on a Metal3 clock estimate
     - -0.022 on the global route
     - -0.022
     - 0.000
     - 0
     - not run
     - 895,298 after the tree (51.08%)
   * - partition 10 (commit ``29ed5f1``)
     - ``filter_partition``
     - detailed route; ``signoff --only slack,clocks,electrical`` on the routed layout, no ECO
     - +0.153 placed, +0.176 after the tree, -0.080 on the global route, -0.194 routed (own extraction and ``signoff``, slow)
     - -0.101 on the global route, -2.287 (``signoff``)
     - +0.007 (``signoff``, fast)
     - 0
     - 0 (detailed router), 0 antenna violations
     - 890,800 after the tree (50.82%)

   * - partition 11 (commit ``92c06cc``)
     - ``filter_partition``
     - detailed route; ``signoff --only slack,clocks,electrical`` on the routed layout, no ECO
     - +0.305 placed, +0.220 after the tree, +0.020 on the global route, -0.202 (``signoff``, slow)
     - 0.000 on the global route, -1.264 (``signoff``)
     - +0.006 (``signoff``, fast)
     - 0
     - 0 (detailed router), 0 antenna violations
     - 890,954 after the tree (50.83%)

   * - partition 11, ECO (commit ``27037fc``)
     - ``filter_partition``
     - two ECO rounds with the incremental reroute, final, GDS, views; whole ``signoff`` run: 29 checks pass (``drc`` and ``lvs`` among them), ``record`` fails on the csv's partition 7 figures
     - 0.000 final (own extraction, slow), +0.080 (``signoff``); the first round's repair ended at +0.081 before its reroute, and the second found no setup endpoint under its 0.05 ns margin (two hold buffers)
     - 0.000 final (own extraction and ``signoff``)
     - +0.031 (``signoff``)
     - 0
     - 0 after each round (detailed router)
     - 904,220 (``signoff``), 51.59% (floorplan check, final)
   * - partition 11, whole ``signoff`` run again (clean clone of commit ``dc92e00``)
     - ``filter_partition``
     - SIGNOFF PASS, 30 checks pass (``partition_signoff.rst``)
     - +0.080 (``signoff``)
     - 0.000
     - +0.031 (``signoff``)
     - 0
     - 0 markers (``drc``)
     - 904,220 (``signoff``)
   * - partition 7, ECO experiments (runs 1 to 6 and a second round)
     - ``filter_partition``
     - ECO repair and incremental reroute on partition 7's routed layout (see ``incremental_eco.rst``)
     - -0.299 after run 6, -0.043 after a second round (own extraction, slow)
     - -1.353 after run 6, -0.068 after the second round
     - 0.000
     - not measured
     - 0 after run 6 and after the second round
     - not measured
   * - top 12 (RTL ``9113161``, flow ``24015ce``, partition 7's views)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis; detailed route, final by hand without the ECO;
       ``signoff --only rtl,slack,clocks,electrical,routing``
     - -0.415 placed, -0.590 after the tree, -0.764 on the global route, -1.824 final and ``signoff``
     - -149.1 (``signoff``)
     - -0.147 (``signoff``, fast)
     - 55 on the global route
     - 987 (detailed router), 161 in ``signoff``'s routing check
     - not measured
   * - top 13 (RTL ``7a95be8``, flow ``98e50ac``, partition 11's views)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis to GDS with both ECO rounds; ``signoff`` without bench, coverage, mutants (``drc`` on its own); flat timing (``top13.rst``)
     - -0.257 placed, -0.430 after the tree, -0.368 on the global route, -2.355 routed before the ECO, -2.401 final and ``signoff``
     - -19.55 (``signoff``)
     - -0.281 (``signoff``, slow), -0.038 (fast)
     - 6, 19 after the repair
     - 0 (detailed router); ``signoff``: three opens, one short
     - 1,331,600 (``signoff``)
   * - top 14 (top 13's placement, gates to their registers' median, seven threads)
     - ``jerboa_tfu``
     - global route (``top13.rst``)
     - -0.506 after the tree, -0.343 on the global route
     - -2.012
     - -0.141 (fast)
     - 24, 55 after the repair
     - not run
     - not measured
   * - top 15 (top 13's placement, gates to their registers' box centre, flow ``2db2853``, seven threads)
     - ``jerboa_tfu``
     - both ECO rounds and final, no GDS; ``signoff --only slack,clocks,electrical,routing,parasitics,antenna`` (``top13.rst``)
     - -0.549 after the tree, -0.388 on the global route, -1.712 routed before the ECO, -1.128 final (own extraction)
     - -6.079 final
     - 0.000 final (own extraction)
     - 14, 32 after the repair
     - 0 (detailed router)
     - not measured

   * - top 16 (RTL ``25243fe``, flow ``c87343b``, partition 11's views)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis to GDS with both ECO rounds; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing; port map and comparison (``top16.rst``)
     - -0.266 placed, -0.676 after the tree, -0.923 on the global route, -1.605 routed before the ECO, -2.470 after the first round, -2.116 final and ``signoff``
     - -98.71 (``signoff``)
     - +0.008 (``signoff``)
     - 3, 21 after the repair
     - 0 (detailed router); ``signoff``: four opens, TopMetal1 shorts of two port nets
     - 1,310,200 (``signoff``)

   * - top 16b (top 16's route, both ECO rounds with old guides kept: the ECO files of commit ``66d0227`` in a clone of ``c87343b``, four threads)
     - ``jerboa_tfu``
     - final stage, no GDS; ``signoff --only slack,electrical,routing,parasitics,clocks,antenna`` (``top16.rst``)
     - -1.393 at the second round's start, -0.874 final and ``signoff``
     - -12.44 (``signoff``)
     - met (``signoff``)
     - as top 16
     - ``signoff``: four opens, TopMetal1 shorts of two port nets
     - not measured

   * - top 16c (top 16's route, both ECO rounds with merged nets reconnected and port nets on old guides: the ECO of commit ``c4e4e98``, six threads)
     - ``jerboa_tfu``
     - final stage and GDS; ``signoff --only slack,electrical,routing,parasitics,clocks,lvs,antenna`` (``top17.rst``)
     - -0.874 final and ``signoff``
     - -12.35 (``signoff``)
     - met (``signoff``)
     - as top 16
     - ``signoff``: the same four opens, TopMetal1 and Metal5 shorts of two port nets
     - not measured

   * - top 17 (RTL ``25243fe``, flow ``5a5c2f6``, partition 11's views)
     - ``jerboa_tfu``
     - built by ``make`` from the clock tree to GDS on top 16's placement; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing; port map and comparison; measurements; scan and reset simulations (``top17.rst``)
     - -0.752 after the tree, -1.216 on the global route, -1.603 routed before the ECO, -1.136 after the first round, -1.121 final and ``signoff``
     - -25.53 (``signoff``)
     - +0.035 (``signoff``)
     - 23 after the repair
     - 0 (detailed router, every round); ``signoff`` routing passes
     - 1,306,000 (``signoff``)

   * - top 18 (RTL ``25243fe``, flow ``7cad7d1``, partition 11's layout with the new abstract)
     - ``jerboa_tfu``
     - built by ``make`` from the partition's views to GDS in a clean clone holding top 17's synthesis; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing; the kit's Metal table (``top17.rst``, ``top18.rst``)
     - -1.036 on the global route, -2.141 routed before the ECO, -1.070 after the first round, -1.137 final and ``signoff``
     - -18.46 (``signoff``)
     - -0.0175 (``signoff``, removal of ``axi_rst_n``, shift, fast); func +0.048
     - 22 after the repair
     - 0 (detailed router, second round); ``signoff`` routing and ``lvs`` pass
     - 1,309,600 (``signoff``)

   * - top 19 (RTL ``25243fe``, flow ``4396516``: clock leaves balanced; top 18's synthesis and placement)
     - ``jerboa_tfu``
     - built by ``make`` from the clock tree to GDS; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing; the kit's Metal table (``top18.rst``)
     - -0.768 after the tree, -1.100 on the global route, -1.886 routed before the ECO, -1.314 after the first round, -0.917 final and ``signoff``
     - -12.70 (``signoff``)
     - -0.038 (``signoff``, removal of ``axi_rst_n``, shift, fast); func +0.022
     - 31 after the repair
     - 0 (detailed router, second round); ``signoff`` routing and ``lvs`` pass
     - 1,334,400 (``signoff``)

   * - top 20 (RTL ``fe1eec1``: the directory's request formed beside the search)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis, stopped in the clock-tree stage (``top18.rst``)
     - -0.545 placed
     - -3.99 (placed)
     - not timed
     - not run
     - not run
     - not measured

   * - top 21 (RTL ``fe1eec1``, flow ``a688e24``: scan pins at the spine's ends; top 20's synthesis)
     - ``jerboa_tfu``
     - built by ``make`` from the floorplan to GDS; ``signoff`` without bench, coverage, mutants and ``drc``; port map and compare; flat timing; the kit's Metal table (``top18.rst``, ``top23.rst``)
     - 0.000 placed, -0.496 after the tree, -0.562 on the global route, -1.554 routed before the ECO, -0.687 after the first round's repair, -1.650 at the second round's start, -1.003 after its repair, -1.396 ``signoff``
     - -16.28 (``signoff``)
     - +0.042 (``signoff``)
     - 49 after the repair
     - 79 after the first ECO round, 16 after the second (port-net shorts to the TopMetal1 straps); ``signoff`` routing fails
     - 1,357,300 (``signoff``)

   * - top 21e (top 21's routed layout, flow ``9005dfb``: the clock balanced on the extraction, port-net cells at their old ends)
     - ``jerboa_tfu``
     - both ECO rounds and GDS by ``make``; ``signoff`` without bench, coverage, mutants and ``drc``; ``drc`` in a run of its own (NW.b1 2); port map and compare; flat timing; measurements; scan and reset simulations; the kit's Metal table (``top23.rst``)
     - -0.687 after the first round's repair, -0.954 at the second round's start, -0.705 after its repair, -0.792 ``signoff``
     - -40.23 (``signoff``)
     - +0.027 (``signoff``)
     - not run (from top 21's route)
     - 0 after each ECO round; ``signoff`` routing and ``lvs`` pass
     - 1,362,100 (``signoff``)

   * - top 23 (RTL ``f29242a``: the level copies kept apart; flow ``f29242a`` to the global route, the ECO of commits ``def5ef0`` and ``e94d013``)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis to GDS; ``signoff`` without bench, coverage, mutants and ``drc``; port map and compare; flat timing; measurements; scan and reset simulations; the kit's Metal table (``top23.rst``)
     - +0.009 placed, -0.486 after the tree, -0.284 on the global route, -1.241 routed before the ECO, -0.322 after the first round's repair, -1.345 at the second round's start, -0.855 after its repair, -0.787 ``signoff``
     - -25.85 (``signoff``)
     - -0.142 (``signoff``, staging macros' data pins, fast)
     - 80 after the repair
     - 0 after each ECO round; ``signoff`` routing and ``lvs`` pass
     - 1,330,000 (``signoff``)

   * - top 23h (top 23's routed layout, flow ``e3e8f1d`` with the ECO's placement estimate under the extraction, commit ``47455e9``)
     - ``jerboa_tfu``
     - both ECO rounds and the final stage at four threads, GDS; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing (``top24.rst``)
     - -1.808 routed before the ECO, -0.534 after the first round's repair, -1.354 at the second round's start, -0.812 after its repair, -0.606 ``signoff``
     - -1.996 (``signoff``)
     - -0.005 (``signoff``, staging macros' data pins, fast)
     - not run (from top 23's route)
     - 0 after each ECO round; ``signoff`` routing and ``lvs`` pass
     - 1,330,300 (``signoff``)

   * - top 23s (top 23h's first round, a second round with the ECO of commit ``d9dfa5d`` and a 0.1 ns hold margin)
     - ``jerboa_tfu``
     - the second ECO round and the final stage at four threads (``top24.rst``)
     - -1.354 at the second round's start, -0.812 after its repair, -0.822 final stage
     - -2.309 (final stage)
     - met (final stage)
     - not run (from top 23's route)
     - 0 after the second round
     - not measured

   * - top 24 (RTL ``f29242a``; flow ``e3e8f1d``: the clear row above the south staging pin edge; the ECO of commits ``b4ac270`` and ``fdcf4c9``)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis to GDS at eight threads; ``signoff`` without bench, coverage, mutants and ``drc``; port map and compare (``top24.rst``)
     - 0.000 placed, -0.662 after the tree, -0.457 on the global route, -1.819 routed before the ECO, -0.808 after the first round's repair, -2.036 at the second round's start, -0.847 after its repair, -2.686 ``signoff``
     - -8.248 (``signoff``)
     - met (``signoff``)
     - 331 after the repair
     - 274 after the route stage, 28 after the first ECO round, 8 after the second; ``signoff`` routing and ``lvs`` fail (a VDD short to a clock net)
     - 1,361,100 (``signoff``)

   * - top 24 ``drc`` (commit ``9937ae7``'s cleared row)
     - ``jerboa_tfu``
     - ``signoff run --only drc`` on top 24's GDS, 7,390 s (``top25.rst``)
     - not timed
     - not timed
     - not timed
     - not run
     - NW.b1 4, at the outer corners of the cleared stretches; no other rule
     - not measured

   * - top 23k (top 23's routed layout; the ECO of commit ``b484266``: slow drivers, early registers raised in both rounds)
     - ``jerboa_tfu``
     - both ECO rounds and the final stage at eight threads, GDS; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing, port map and compare, scan, reset, measurements (``top25.rst``)
     - -0.945 after the first round's raises, -0.534 after its repair, -0.812 at the second round's start, -0.803 after its repair, -0.43384 ``signoff``; flat skew 0.899 (fails)
     - -1.651 (``signoff``)
     - -0.20848 (``signoff``, fast; a raised register's scan data pin)
     - not run (from top 23's route)
     - 0 after each ECO round; ``signoff`` routing and ``lvs`` pass
     - 1,332,500 (``signoff``)

   * - top 25 (RTL ``8ed99bb``: clock-gate enables off late signals; flow ``b484266``, the ECO of commit ``3eefd00``)
     - ``jerboa_tfu``
     - built by ``make`` from synthesis to GDS at eight threads; ``signoff`` without bench, coverage, mutants and ``drc``; flat timing, port map and compare (``top25.rst``)
     - -0.307 placed, -0.774 after the tree, -0.391 on the global route, -0.780 after the first round's repair, -1.038 at the second round's start, -1.017 after its repair, -0.53468 ``signoff``
     - -12.2 (``signoff``)
     - +0.025 (``signoff``)
     - 156
     - 4 after the route stage, 5 after the first ECO round, 0 after the second; ``signoff`` routing and ``lvs`` pass
     - 1,371,200 (``signoff``)

   * - top 26 (RTL ``8ed99bb``: clock-gate enables off late signals; the request pins in the north row's middle)
     - ``jerboa_tfu``
     - ``make`` from top 25's synthesis to detailed placement, stopped (``top25.rst``)
     - -1.041 placed
     - not summed
     - not run
     - not run
     - not run
     - not measured

   * - top 27 (RTL ``8ed99bb``; flow ``ed62d8d``: the status counters placed at the spine's ends)
     - ``jerboa_tfu``
     - ``make`` at four threads from synthesis to the global route, stopped (``top25.rst``)
     - -0.165 placed, -0.681 after the tree, -0.819 on the global route
     - not summed
     - not read
     - 70
     - not run
     - 1,147,109 placed

   * - partition 11, rebuilt (RTL ``0bb457f`` for the bench)
     - ``filter_partition``
     - built by ``make`` at eight threads from synthesis to GDS and views on a new machine; whole ``signoff`` run: 29 checks pass, ``record`` fails on the envelope run's three new bench figures missing from ``signoff.csv`` (``prefetch_and_reset_crossings.rst``)
     - +0.080 (``signoff``, the same as before)
     - 0.000
     - +0.031 (``signoff``)
     - 0
     - 0 markers (``drc``)
     - 904,220 (``signoff``)

   * - top 28 (RTL ``0bb457f``: sloping-band prefetch, reset crossings; flow ``d29e5f4``)
     - ``jerboa_tfu``
     - ``make`` at eight threads from synthesis on partition 11's rebuilt views; detailed route unfinished when recorded (``prefetch_and_reset_crossings.rst``)
     - -0.675 placed, -0.822 after the tree, -0.813 on the global route
     - -2.4 placed, -3.7 after the tree, -24.9 on the global route
     - -0.240 on the global route
     - 349
     - 49,508 after the router's first pass, 126 after nine iterations; 284 after the antenna rounds, all within 150 um of the north-west staging macro's pin edge (``register_port_and_steep_bands.rst``)
     - not measured

   * - top 29 (RTL ``de27c0b``: register port and counter steps; floorplan ``de27c0b``: clear strip at the staging pin edges)
     - ``jerboa_tfu``
     - ``make`` at eight threads from synthesis, stopped in the clock-tree stage (``register_port_and_steep_bands.rst``)
     - -0.923 placed
     - -33.5 placed
     - not run
     - not run
     - not run
     - 1,192,277 placed

   * - top 30 (RTL ``321def8``: steep-band prefetch; floorplan ``de27c0b``)
     - ``jerboa_tfu``
     - ``make`` at eight threads from synthesis; detailed route unfinished when recorded (``register_port_and_steep_bands.rst``)
     - -0.479 placed, -0.915 after the tree, -1.991 on the global route
     - -29.4 placed, -310.2 after the tree, -524.7 on the global route
     - -0.248 on the global route
     - 696
     - 51,499 after the router's first pass, 18,056 and 16,223 after the next two iterations; unfinished
     - 1,417,654 after the tree

   * - partition 11, whole ``signoff`` on commit ``bae3dc9``
     - ``filter_partition``
     - ``signoff run signoff/filter_partition.toml -j 6 --record`` on partition 11's layout (``register_port_and_steep_bands.rst``)
     - +0.080 (``signoff``)
     - 0.000
     - +0.031 (``signoff``)
     - 0
     - 0 markers (``drc``, 8,442 s); SIGNOFF PASS
     - 904,217 (``signoff``)

   * - partition 11, rebuilt again (commit ``2a49842``)
     - ``filter_partition``
     - ``make THREADS=8 partition-views partition-gds`` from synthesis on a new machine; ``signoff run signoff/filter_partition.toml -j 4 --record`` (``summary_stage.rst``)
     - +0.080 (``signoff``)
     - 0.000
     - +0.031 (``signoff``)
     - 0
     - 0 markers (``drc``, 8,061 s); SIGNOFF PASS, 29 checks
     - 904,217 (``signoff``)

   * - top 31, first try (RTL ``2a49842``)
     - ``jerboa_tfu``
     - ``make THREADS=8 top-route`` from synthesis, stopped in its clock-tree stage (``summary_stage.rst``)
     - -4.535 placed (the dealer's box pipeline)
     - -200.5 placed
     - not run
     - not run
     - not run
     - not measured

   * - placement of the RTL of ``b4fd8a3`` (box register alone)
     - ``jerboa_tfu``
     - ``make THREADS=4 top-place`` from synthesis in a build folder of its own (``summary_stage.rst``)
     - -2.65 placed
     - not summed
     - not run
     - not run
     - not run
     - not measured

   * - top 31 (RTL ``72b92e1``)
     - ``jerboa_tfu``
     - ``make THREADS=4 top-place`` from synthesis, then ``make THREADS=8 top-route`` (``summary_stage.rst``)
     - -0.123 placed, -0.362 after the tree, -0.714 on the global route
     - -0.4 placed, -1.8 after the tree, -27.8 on the global route
     - -0.200 on the global route (scan shift paths)
     - 421
     - 53,881 after the router's first pass, 19,271 after the next iteration; unfinished when recorded
     - 1,434,984 after the tree

   * - partition 11, rebuilt (commit ``0981f1e``), whole ``signoff`` on commit ``facba99``
     - ``filter_partition``
     - ``make THREADS=8 partition-views partition-gds`` from synthesis in an empty build folder; ``signoff run signoff/filter_partition.toml -j 2 --record`` (``prefetch_pairs.rst``)
     - +0.080 (``signoff``)
     - 0.000
     - +0.031 (``signoff``)
     - 0
     - 0 markers (``drc``, 10,349 s); SIGNOFF PASS, 29 checks
     - 904,217 (``signoff``)

   * - top 32 (RTL ``76f46c3``)
     - ``jerboa_tfu``
     - ``make THREADS=8 top-gds`` from synthesis (``prefetch_pairs.rst``)
     - -0.024 placed, -0.278 after the tree, -0.316 on the global route
     - -0.024 placed, -0.496 after the tree, -3.29 on the global route
     - -0.404 on the global route (``counter_write`` crossing)
     - 435
     - 52,022 after the router's first pass, 117 after nine iterations, 199 after the antenna rounds
     - 1,435,265 after the tree

   * - partition 11, rebuilt (commit ``ee604df``), whole ``signoff``
     - ``filter_partition``
     - ``make THREADS=8 partition-views partition-gds`` from synthesis in an empty build folder; ``signoff run signoff/filter_partition.toml -j 2`` (``top32_eco_rounds.rst``)
     - +0.080 (``signoff``)
     - 0.000
     - +0.031 (``signoff``)
     - 0
     - 0 markers (``drc``, 9,353 s); SIGNOFF PASS, 30 checks
     - 904,217 (``signoff``)

   * - top 32, rebuilt (commit ``ee604df``)
     - ``jerboa_tfu``
     - ``make THREADS=12 top-gds`` from synthesis in an empty build folder, stopped in its ECO rounds (``top32_eco_rounds.rst``)
     - -0.024 placed, -0.278 after the tree, -0.316 on the global route, -2.003 routed (own extraction), -0.738 first ECO round (own estimate), -3.488 after it (own extraction), -1.058 second round (own estimate)
     - -0.024 placed, -0.496 after the tree, -3.29 on the global route, -267.8 routed (own extraction), -99.5 first ECO round, -290.7 after it, -114.3 second round
     - -0.404 on the global route, -0.234 routed (own extraction), -0.029 after the first ECO round
     - 435
     - 52,022 after the router's first pass, 117 after nine iterations, 199 after the antenna rounds; first ECO round: 401 after its reroute, 773 after its antenna rounds; second round: 94 after its reroute, stopped in its antenna reroute
     - 1,435,265 after the tree

   * - boundary timing (top 23 with partition 11)
     - ``jerboa_tfu``
     - ``make boundary-timing``: the top alone on the partition's Liberty view against flat, func mode, slow and fast (``boundary_timing.rst``)
     - -0.177 top alone, -0.211 flat, worst partition pin (``fetch_done``, slow); the view up to 0.494 optimistic into the partitions
     - not summed
     - +0.043 flat, +0.112 top alone into the partitions (fast); the view up to 0.405 optimistic (``desc_ready``, slow)
     - not run
     - not run
     - not measured

   * - boundary timing (top 16 with partition 11, commit ``9c2d4d5``)
     - ``jerboa_tfu``
     - ``make boundary-timing``: the top alone on the partition's Liberty view against flat, func mode, slow and fast (``boundary_timing.rst``)
     - -0.412 top alone, -0.541 flat, worst partition pin (``scan_out[2]``, slow); the view up to 0.427 optimistic into the partitions
     - not summed
     - +0.203 top alone, +0.212 flat, worst partition pin (fast); the view up to 0.410 optimistic (``desc_ready``, slow)
     - not run
     - not run
     - not measured

Records: ``top32_eco_rounds.rst`` (partition 11 rebuilt and its whole run, top 32 rebuilt and its first ECO round), ``prefetch_pairs.rst`` (the prefetch pair rule, the compare in two stages, partition 11 rebuilt, top 32), ``summary_stage.rst`` (the dealer's box register, the prefetch fraction and held slots, the compare a stage later, partition 11 rebuilt again, top 31), ``prefetch_and_reset_crossings.rst`` (the RTL changes for sloping-band prefetch and the reset crossings, partition 11 rebuilt, top 28), ``top25.rst`` (early endpoints raised, tops 25 to 27, top 24's drc run, top 23k), ``top24.rst`` (the ECO's new nets timed with their wires, top 23h, the second round's hold margin), ``top23.rst`` (top 21 to sign-off, top 21e's clock balanced on the extraction and port-net cells, top 23's level copies and its sign-off, the south staging pair's pin edge), ``top17.rst`` (top 16's opens, port shorts and counter clock slew traced, far clock sinks, the ECO's guides for merged and port nets, buffer chains, top 16c and top 17), ``top16.rst`` (top 15 read in full, top 16: port buffers, the clock balanced to its latest group, the ECO's touched-only reroute and old guides), ``top13.rst`` (tops 13 to 15: pin fan-out strips, fixed clock gates, the top's ECO, sign-off and flat timing), ``partition_signoff.rst`` (partition 11's SIGNOFF PASS), ``rtl_after_freeze.rst`` (the status counters, the partition reset
flops and the reorder depth), ``incremental_eco.rst`` (the ECO's incremental
reroute and its second round), ``top_rebuild.rst`` (top 12: the staging pin
buffers and the top rebuilt by make), ``handoff_views.rst`` (``make views``),
``partition_clock_tree.rst`` (partitions 9 to 11: the partition's own clock
tree, one address register per bank), ``top_gate_tree.rst`` (tops 9 to 11: long-wire buffers, the clock
gates' trees, the spine's route), ``top_first_route.rst`` (tops 7 and 8 to their first routed layout),
``staging_first_row.rst`` (the RTL change after the freeze, top 8's
placement), ``partition_eco_reroute.rst`` (partition 8), ``top_routability.rst`` (tops 6 and 7, the causes of the failed
global routes), ``partition_extraction_corners.rst`` (partition 7),
``deal_loop.rst`` (the RTL change that took the top's placement from
-1.576 to -0.077 ns), ``partition_eco_and_top_congestion.rst`` (partition 6
and top 5), ``synthesis.rst`` (cell counts, reorder depth, synthesis run time),
``partition_floorplan.rst``, ``top_floorplan.rst`` and
``window_release_and_prefetch.rst`` (the testbench hang and the two-probe rate) and
``rtl_timing_closure.rst`` (the pipelining for 7.482 ns), ``partition_to_gds.rst``
(partition 4) and ``top_clock_tree.rst`` (top 3). Partition 3 and top 2 are
``make top-place THREADS=8`` on the pipelined RTL, with the partition narrowed to
1,755.84 um of core. Top 2's worst paths are the scan inputs in functional mode,
which cross from the south edge to the partitions' pins (-6.49 ns), and the
directory paths in ``rtl_timing_closure.rst``.
