Top to its first clock tree
===========================

This run took ``jerboa_tfu`` from synthesis through placement and its first
clock tree with ``make top-gds THREADS=8``, against the routed partition's
views (partition 4). Global routing was stopped after 20 minutes of overflow
iterations, so the top has no routed layout, GDS or sign-off run yet.

Before the run, the top's floorplan no longer passed its supply check on the
new partition outline (``PSM-0069``: the spine's rails, the north partitions
and the staging macros on VSS had no path to the TopMetal2 pins). Removing the
staging macros' grid made it pass, and so did moving the spine's TopMetal1
straps by 4.8 um onto the line of the unmirrored partitions' straps, which is
what the floorplan now does.

Placement
---------

An experiment with the partition's clock-tree views placed the top RTL of
commit ``62b053c`` at -0.73 ns after the first repair round. Its worst path carried
20 single buffers that setup repair had strung on the deal path and then
failed on, and the flat timing experiment showed ``fetch_done`` reaching the
slot clock-gate enables. The RTL was changed so that neither the deal nor
``fetch_done`` drives a gate's enable (commit ``09b1e45``), and the later
repair rounds of each stage only size and clone.

The run placed at -1.081 ns (TNS -1,238.3 ns). The worst paths are the deal
loop: the dealer's summary register, the tag compares of all 64 slots, the
conflict OR and the deal, which now reaches every slot's count registers and
their zero flag through their data inputs. The count-zero flag is compared
after the deal's select, so the next change forms it ahead of the deal, as
the counts already are.

Part of the TNS is not a real path. The flow releases ``test_mode`` from the
functional case analysis together with ``scan_en``, so ``rst_n`` reaches
every reset pin through the test-mode reset bypass under the port's 4.2 ns
bound (-0.56 ns). Only ``scan_en`` needs releasing.

Clock tree
----------

The first tree stopped in legalization (``DPL-0036``): 11 cells beside the
staging macros found no place within the default reach. With a reach of
2,000 sites and 300 rows the tree was built, but it is far from the plan:

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - specification
   * - clock latency at the top's registers, slow corner
     - 2.34 to 7.04 ns
     - at most 5.1 ns
   * - skew
     - 4.70 ns
     - at most 0.7 ns
   * - setup WNS, TNS
     - -6.214 ns, -12,760.6 ns
     - 0
   * - hold WNS, TNS
     - -1.367 ns, -19.1 ns
     - 0
   * - utilization of the spine
     - 64.18%
     -

The worst setup path has 12.4 ns of data path behind a 5.9 ns launch
latency, much of it delay cells that hold repair added across the skew. The
tree balances the top's registers to the partitions' internal insertion of
2.0 to 2.8 ns with delay cells low in the tree, so clock-gate enables are
checked against a gate clock that arrives far earlier than the registers
that drive them (``u_dealer.u_summary`` main gate at -2.58 ns after the first
repair).

Global route
------------

The tree has 3,595 clock nets, each with the tree builder's non-default rule.
The global router spent 20 minutes removing overflow and dropped the rule on
one clock net after another, as it had on the partition's first route. A
second global route of the same tree with ten iterations and
``-allow_congestion`` showed the same rounds.

Next steps, in this order: build the tree without the non-default rule on
leaf nets, run the trunk up the south channel to the spine's centre as the
plan says, keep the delay that matches the partitions above the clock gates,
release only ``scan_en`` in the flow, and form the slot count-zero flags ahead
of the deal.

Not run: detailed routing, GDS, the top's sign-off run, flat timing on final
netlists, and the top's scan and reset simulations on a final netlist.
