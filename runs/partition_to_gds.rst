Partition from placement to GDS
===============================

This run took ``filter_partition`` from synthesis through clock tree, global
and detailed routing, extraction, GDS and the hand-off views, with
``make partition-gds partition-views THREADS=8``. It started from the
pipelined RTL of commit ``62b053c``, which placed at -0.491 ns, and ended with
the RTL of commit ``09b1e45``.

Placement
---------

The -0.491 ns of the earlier placement came from the flow, not from the
logic. The detailed placement stage ran only five passes of setup repair.
With fifty, the same netlist placed at -0.01 ns. Legalization then moved a
few upsized cells far enough to lose 0.7 ns again, so the stage now repairs
once more on the legal placement. Global placement is timing driven, and
``repair_design`` buffers any net longer than 400 um, because a weak gate
driving a millimetre of wire stayed within its Liberty limits and became the
worst path at global route.

Two RTL changes came from the first clock tree:

* Every bilinear multiply-add (nine partial-product rows and a 28-bit carry
  chain) took 6.5 ns in one stage. Each now registers its two carry-save rows
  before the carry chain, which adds two cycles of latency
  (doc/plan.rst, pipeline latency).
* The fetch stall (the slot check of all four banks) reached the clock-gate
  enables of the address unit's descriptor and position registers. A gate's
  enable is checked against the gate's own clock, which arrives about 0.9 ns
  before the registers' clock, so the path missed by 0.84 ns after the tree.
  Those registers now load through enables.

Outline
-------

The first clock tree and hold repair added 102,000 um2 of cells, ten points of
utilization rather than the two allowed. The core was enlarged by 7.2% in
each direction, from 1,755.84 x 1,099.98 um to 1,881.60 x 1,179.36 um, so that
the final placement lands at 52% (review finding R8).

Clock tree and global route
---------------------------

The first global route ran for 25 minutes of overflow iterations without
converging. Its clock nets were restricted to Metal4 and Metal5 with their
non-default rule, and the router disabled the rule on one clock net after
another. An experiment on the same clock tree settled it at global route:

.. list-table::
   :header-rows: 1

   * - clock layers
     - adjustments (Metal2, Metal3, Metal4, Metal5)
     - overflow
     - WNS ns
     - time
   * - Metal4 to Metal5
     - 0.3 on every layer
     - 12
     - -4.52
     - 147 s
   * - Metal2 to Metal5
     - 0.4, 0.3, 0.1, 0.1
     - 0
     - -1.76
     - 65 s

The flow now routes clocks on the signal layers and estimates the tree on
Metal3. Global routing uses 22% of the resources, and setup and hold are
repaired once more on the routed wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ns
     - TNS ns
     - hold WNS ns
     - utilization
   * - placement
     - 0.000
     - 0.000
     - not timed
     - 45.26%
   * - clock tree
     - 0.000
     - 0.000
     - 0.000
     - 51.08%
   * - global route (overflow 0)
     - -0.347
     - -2.417
     - -0.028
     - 51.08%

At global route the worst paths start at the ``cfg_level`` pin registers,
which change only while the block is drained. The clock tree reaches its
sinks between 1.12 and 3.05 ns at the slow corner with estimated wires, over
the 2.7 ns insertion limit before extraction.

Not run or unchecked here: the sign-off command, flat timing, the scan and
reset simulations and the layout measurements, which have their own records.
