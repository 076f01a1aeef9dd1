Partition route with the corrected flow, and the top's clock tree
=================================================================

This record covers partition 5 and top 4. Both ran the flow of the commit that
adds this record. The RTL is that of commit ``b44b7f4``. Every stage ran at
eight threads, or six for the top, from an empty build folder.

Flow changes
------------

* From the clock tree on, the flow releases only ``scan_en`` from the
  functional case analysis. ``test_mode`` stays low. Before, ``rst_n`` reached
  every reset pin through the test-mode reset bypass. No sign-off mode times
  that path, and repair went after it.
* The tree is built and repaired under a flow-only clock slew limit of 0.2 ns
  at the slow corner. Sign-off's clock slew limit is 150 ps at the typical
  corner.
* The tree's wires carry no non-default rule (``-apply_ndr none``). With the
  rule, the partition's incremental global route after repair ran 24 minutes
  of overflow iterations and was stopped. The router had dropped the rule on
  one clock net after another.
* After the repair on the global routes, the whole design is routed globally
  again instead of incrementally. The first global route took 31 s.
* The repair on the global routes has a setup margin of 0.15 ns, and slew and
  capacitance margins of 10%. Hold margin is 0.1 ns on the partition.
* The partition's Metal4 and Metal5 global-route adjustments are 0.05. At 0.1,
  the second global route overflowed by one Metal5 track in the channel
  between banks 0 and 1 (capacity 24, usage 25 at x = 1,188 to 1,195 um).

Partition 5
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ns (slow)
     - note
   * - placement
     - +0.043
     - 55,441 cells legalized
   * - clock tree
     - -0.002
     - hold 0 after repair
   * - global route, after repair
     - +0.053 against the 0.15 ns margin
     - overflow 0; hold -0.091 at ``fill_write_even`` is left
   * - detailed route, own extraction
     - 0.000 (TNS 0)
     - hold -0.045 ns, TNS -0.395 ns, at the fast corner

The route's antenna check found no violation. The detailed router's final
violation count is not recorded, because a later restart overwrote its log.
The route's database stayed.

The ECO stage (``flow/eco.tcl``, ``make partition-eco``) extracts the routed
layout and repairs it on the extracted wires. It then routes again only the
nets whose pins changed. Two attempts failed:

1. Legalization moved every cell, and 2,563 nets were touched. The
   incremental global route stopped with ``GRT-0232``.
2. With the unchanged cells locked, 486 nets were touched. The incremental
   global route ended in overflow (``GRT-0116``). Hold after repair was
   -0.032 ns.

The stage now lets the incremental route finish with its overflow and leaves
the judgement to the detailed router. That version has not run yet, so the
stage stays outside the chain that ``make`` builds. Not run on partition 5:
the final stage, GDS, views and the sign-off command. The figures of the last
whole sign-off run (commit ``5c37601``) are in ``runs/signoff.csv``.

Top 4: placement and clock tree
-------------------------------

The top's placement used the partition's clock-tree views (``VIEW_STAGE =
4_cts``). It reached -1.576 ns (TNS -2,541.9 ns). The worst paths are still
the deal loop. They run from the dealer's summary register through the tag
compares of all 64 slots and the conflict OR to the deal. The deal then fans
out to about 900 slot registers across the spine: 6.4 ns up to the deal, and
1.8 ns of buffer tree after it. Setting the slots' zero flag ahead of the
deal, as the counts already are, did not move the worst path. That change was
not kept. The loop needs the conflict check a cycle earlier, with a bypass for
the slots that the current deal writes.

The top now builds its tree in steps of its own (``flow/jerboa_tfu/clock_tree.tcl``):

* The partitions' and staging macros' clock pins are held back from the tree
  builder.
* The partitions get their own branch from the clock port.
* Delay cells go above the register tree's root, sized to the partitions'
  internal insertion. The mid-point of the slow view's clock-tree paths is
  2.48 ns.
* Each staging macro hangs on a buffer beside a leaf of the register tree
  that has no clock gate above it.

Tree-only runs on the top's placement gave these latencies at the slow
corner (placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree builder settings
     - register latency ns
     - skew ns
   * - buffer distance 100 um, cluster diameter 60 um
     - 3.06 to 6.11
     - 3.05
   * - buffer distance 250 um, cluster diameter 60 um
     - 1.08 to 5.22
     - 4.14
   * - buffer distance 400 um, cluster diameter 60 um
     - 0.63 to 5.26
     - 4.63

The register tree is already 0.64 ns later than the partitions' mean
insertion, so no delay cell was added. The latest sinks sit below clock
gates. For example, the reorder output's spill registers have a gate, then
two levels, after a main-tree branch of ten long-wire repeaters. The tree
builder does not balance the gated trees against the main tree.

One more attempt moved 252 gates up the main tree. Arrival plus wire estimate
gave each gate's new net. The added loads slowed the main tree, and the skew
grew to 5.35 ns. That attempt was removed.

With a 3 to 4.5 ns spread, the repair after the tree starts at -6.08 ns and
runs slowly. It was stopped. The top's repair is now bounded: ten setup
passes and 5% hold buffers.

Not run for the top: global and detailed routing, GDS, views and the sign-off
command.
