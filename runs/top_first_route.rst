Top to its first routed layout
==============================

Top 7 (commit ``5443324``) was the first top to pass its global route and
antenna repair, and its detailed route ran on from there. Top 8 is the RTL of
commit ``7a801fb`` (``runs/staging_first_row.rst``) with the same floorplan
and settings, built through global route by ``make top-gds THREADS=4`` in a
build folder of its own, against partition 7's views. Its detailed route and
final stage ran as the flow's stage scripts at commit ``1578a70``, whose only
change to the top's settings is the iteration limit below.

Global route
------------

.. list-table::
   :header-rows: 1

   * - stage
     - top 7 WNS / TNS ns
     - top 7 hold ns
     - top 8 WNS / TNS ns
     - top 8 hold ns
   * - placed
     - -0.787 / -3.309
     -
     - 0.000 / 0.000
     -
   * - after the tree
     - -0.854 / -3.840
     - -0.125
     - -0.575 / -2.006
     - -0.345
   * - global route, after its repair
     - -0.757 / -8.559
     - -0.158
     - -1.306 / -14.481
     - -0.038

Overflow after the tree was 136 (top 7) and 144 (top 8), and 483 and 570
after the repair on the routes, all of it in the spine. Top 8's worst paths
after the global route are clock-skew paths: the register file's counters
behind their clock gates (-1.31 ns), the scan input into ``u_partition_nw``
and ``slot_conflict`` (-1.00 ns).

Detailed route
--------------

Top 7's detailed route did not converge. Its violation count after each
iteration:

.. code-block:: text

   iteration   0      1      2     3     4     5     6     7     8
   top 7   52,459 23,110 21,938 6,521 4,749 4,033 3,801 3,657 3,149
   top 8   55,623 23,497 22,223 5,772

Each iteration took 11 to 16 minutes on eight threads, so the full 64 would
have taken most of a day. The top's detailed route therefore stops after
five iterations for this first pass, and each antenna round after one
(``flow/jerboa_tfu/setup.tcl``; the router takes the limit as its last
iteration's index, so it ran six and then two). Top 7's route was stopped
during its tenth iteration and has no routed database.

Top 8 ended its six iterations at 2,942 violations. The antenna check then
found 46 nets, whose diodes and reroute brought the count to 8,638 and, after
the second iteration, 6,303, with no antenna violation left. Of those 6,303,
6,288 lie in the spine (4,621 shorts, 1,587 metal spacing, 95 cut spacing
and cut shorts).

.. list-table::
   :header-rows: 1

   * - figure
     - top 8, final stage
   * - setup WNS / TNS, slow corner, own extraction
     - -3.466 / -462.3 ns
   * - hold WNS / TNS
     - -0.107 / -2.174 ns
   * - detailed-route violations
     - 6,303 (6,288 in the spine)
   * - cells in the top, spine utilization
     - 83,563, 65.42%

The worst setup paths are the same clock-skew paths as after the global
route, now with the detours of the unrouted spine: the register file's
counters (-3.47 ns), ``slot_conflict`` (-2.69 ns) and the dealer's last
column (-2.40 ns).

The GDS writer gave the partition's LEF to KLayout by a relative path, which
KLayout reads from the DEF's folder, so the first GDS of top 8 read the
partition as a dummy macro (``Macro not found in LEF file``). A mirrored
copy is placed from its macro's outline, so the writer now passes every LEF
by its absolute path and the GDS was written again. The first GDS was not
checked. The partition's own GDS was not affected, since all its LEFs come
from the kit by absolute paths.

Clock tree
----------

The probe read the top's clock arrivals on top 8's tree with estimated wires
at the slow corner, midway between early and late:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min ns
     - mean ns
     - max ns
   * - registers on the ungated tree
     - 2,387
     - 3.60
     - 3.86
     - 4.33
   * - registers behind the 263 clock gates
     - 6,001
     - 4.10
     - 4.46
     - 5.01
   * - staging macros
     - 4
     - 3.51
     -
     - 3.96
   * - partition clock pins (add 2.30 to 2.98 inside)
     - 4
     - 0.98
     -
     - 1.10

The delay above the register tree's root balances the ungated registers to
the partitions' mean insertion, but each gated register comes a clock gate
and a subtree later, about 0.6 ns on average and up to 1.1 ns. The tree
builder balances neither against the other. The next tree takes the clock
gates' clock from a tap that is that much earlier than the register leaves,
with a tree of its own.

Sign-off and the project's checks
---------------------------------

Top 8's GDS went through ``signoff run signoff/jerboa_tfu.toml -j 6 --record``
and the project's own checks, all on the final layouts of top 8 and
partition 7. The whole run was stopped in ``drc``: the kit's main deck ended
in about 30 minutes, but two of the extra-rule decks had not ended after 85
minutes (seen in a separate ``--only drc`` run started 20 minutes earlier),
and the session had to land. Every other check had finished:

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, bench, coverage, mutants, gatesim, structure, equiv,
       crossings, placement, macros, grid, antenna, power, ir, corners,
       parasitics, sdc, constrained, exceptions
   * - OPEN
     - size (47,837 cells), rtl, routing (1,157 shorts), lvs (203 shorts),
       slack (setup -3.466 ns, hold -0.115 ns), clocks (port skew 0.777 ns),
       electrical (staging outputs 175 fF against 64, six gate roots at a
       fanout of 32)
   * - not run
     - drc (stopped), levels, goals, faults, record

The separate ``signoff run signoff/jerboa_tfu.toml --only drc`` finished
after 6,519 s with ``drc`` OPEN on 11 of 14 rules: M2.b 248, M4.b 111, M5.b
92, TM1.b 36, M3.b 35, M4.e 22, V4.b 22, M5.e 4, M2.a 2, NW.b1 2 and TV1.a 1,
nearly all in the unfinished spine. One TM1.b marker lies at the south edge
(1,092.94, 8.15 um), next to the pins, and was not looked into. The
partitions were checked as black boxes on their own passing run, and
density was not checked.
An earlier run without ``drc`` had failed only on pending rows that no longer
failed, which were then removed.

Whole run
~~~~~~~~~

A later session ran ``signoff run signoff/jerboa_tfu.toml -j 6 --record`` on
the same top 8 and partition 7 layouts, after the partition's own whole run
was repeated on the current RTL (same verdict and figures, so its rows in
``runs/signoff.csv`` did not change). It finished after 6,544 s, most of it
in ``drc``, with SIGNOFF OPEN: 21 checks pass (those above and ``goals``),
and ``size``, ``rtl``, ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks``,
``electrical`` and ``levels`` are open with the same figures as above
(``drc`` with the same 575 markers). ``levels`` is open because the
partition's run is OPEN. ``record`` wrote top 8's row of ``runs/signoff.csv``
(setup -3.465 ns, hold -0.115 ns, power 492.24 mW, and 101,110 synthesis
cells as the command counts them).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, slow corner
     - setup -3.466 ns (1,544 endpoints), hold -0.570 ns (104 endpoints)
   * - flat timing, typical and fast corners
     - setup met; hold -0.418 and -0.332 ns
   * - clock insertion (slow)
     - top 4.870 ns (limit 5.1), partitions 3.05 ns (limit 2.7)
   * - skew over 31,068 sinks, both levels
     - 1.909 ns slow, 1.265 ns typical, 0.872 ns fast (limit 0.7)
   * - scan shift
     - 4 partition chains and 20 top chains pass
   * - four-state reset run
     - 3 partition and 11 top control outputs known for 400 cycles
   * - utilization, channels, fill path
     - 52.30%, 29.76 um, 5 cycles
   * - static IR drop, both levels
     - 0.27% (VDD), 0.216% (VSS)
   * - grid current density
     - at most 30.3% of the technology LEF's limit

The flat run's worst boundary setup path is the dealer's link register into
a partition's scheduler (-1.75 ns at the slow corner), and its worst hold
paths are the partitions' result registers into the reorder FIFOs (-0.007 ns
at the fast corner). The flat timing ran with its output folder outside the
build folder, since ``mk/flat.mk`` set ``FLAT_DIR`` before ``BUILD`` was
defined; the variable is now recursive.
