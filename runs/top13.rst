Top 13: partition 11's views, pin fan-out strips, fixed clock gates
===================================================================

Top 13 is the top built by ``make`` from synthesis in a clean clone on
partition 11's views (``make -o build/filter_partition/filter_partition.lef
top-gds``, eight threads): the RTL of commit 7a95be8 (the written bytes'
all-ones flags, runs/rtl_after_freeze.rst) and the flow of commit a88a8ce.
Against top 12 it changes four things:

- The top's tree balances to partition 11's insertion, read from its slow
  view (``partition_insertion`` in flow/jerboa_tfu/clock_tree.tcl), about
  0.8 ns less than partition 7's.
- Pin fan-out strips. Top 12's detailed router left 976 of its 987
  violations in one pocket under the north-west partition's edge, where that
  partition brings 186 of its pins out over 200 um (x 900 to 1,100 um). The
  placed cells there (long-wire and repair buffers, the diodes beside the
  partition pins, logic of the register file) filled the spine to 73% at
  global route. The floorplan now keeps four rows (15.12 um) free of cells in
  front of every run of partition pins, 10 um beyond its end pins::

      [INFO FLW-0097] u_partition_nw: 312 pins in 3 runs, each kept clear for 15.12 um

- Fixed clock gates. Top 12's port map failed on four clock gates that the
  tree builder had cloned outside their wrappers. The builder leaves fixed
  instances alone, so the gates are FIRM while it runs::

      [INFO FLW-0096] 263 clock gates fixed while the tree is built

- The top's ECO file removes surplus hold delay cells from failing setup
  paths before it repairs, as the partition's does (the procedure now lives
  in the ECO frame, flow/eco.tcl).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - top 12 (partition 7's views)
     - top 13 (partition 11's views)
   * - synthesis
     - 47,943 logic cells, 8,517 flops
     - 47,886 logic cells, 8,521 flops
   * - placed, setup WNS / TNS, slow
     - -0.415 / -0.415 ns
     - -0.257 / -0.484 ns
   * - clock tree
     - -0.590 / -2.146 ns
     - -0.430 / -2.924 ns, hold met
   * - global route (stage report)
     - -0.764 / -5.024 ns, hold -0.148 ns, overflow 55
     - -0.368 / -2.497 ns, hold -0.398 / -19.068 ns (fast), overflow 6, 19 after the repair
   * - detailed route, first call
     - 41,167 violations after the first iteration, 330 after ten
     - 42,993 after the first iteration, 0 after eight
   * - antenna rounds
     - 987 violations left after three rounds
     - 72 nets, then 6, then 0; 0 router violations

The router's pocket is gone: the cells under the north-west partition's pin
run are as dense as before (62% of the 100 x 56 um box that held top 12's
pocket at global route, against 73%, with the strip's 15 um empty), but
the pins now turn into the spine above them, and the first detailed route
ends with no violation.

Routed and extracted
--------------------

The ECO stage's extraction of the detailed route (sign-off's scaling, the
flow's own extractor) reads far worse than the global route::

    tns max -117.409    wns max -2.355     (slow)
    tns min -139.854    wns min -0.976     (fast)

The worst path shows why: it is launched 1.33 ns after it is captured::

    u_dealer.head[34]$_DFF_P_/CLK   clock network delay 4.277
    u_dealer.head[34]$_DFF_P_/Q     (sg13g2_sdfrbpq_1, 0.196 pF, slew 1.238)   +1.176
    _180351_/Y                      (sg13g2_nand3_1, 0.105 pF)                  +1.220
    _180484_/Y                      (sg13g2_a221oi_1, 0.065 pF)                 +0.932
    slot_conflict$_DFF_PN0_/D                                                  12.019
    slot_conflict$_DFF_PN0_/CLK     clock network delay 2.950
    slack (VIOLATED)                                                           -2.355

The dealer's clock gates are the late ones. The tree step balances each
gate's registers to the partitions' mean insertion by delay cells in front
of the early gates, and can do nothing for a late gate. With the gates
fixed where the placer left them, beside their enable logic, some drive a
wire of up to 900 um to the root the tree builder made at their registers'
centre (``u_dealer.g_link[3].u_link_gate`` at 1,267, 1,410 um, its tree's
root at 2,160, 1,323 um); the flow's own estimate after the tree put the
gated registers' means between 2.381 and 3.292 ns against a target of
2.430 (FLW-0077). At the fast corner the ``axi_clk`` registers arrive about
1 ns before the counters they feed (1.202 against 2.270 ns at global route),
the delay cells' cross-corner mismatch, which the hold repair pays for.

Two experiments from top 13's placement, judged at global route with seven
threads (scratch clones, not committed): each clock gate moved, before the
tree, to the median of its registers (top 14), or to the centre of their
box (top 15), and fixed there.

.. list-table::
   :header-rows: 1

   * - run
     - gated registers' means (FLW-0077)
     - clock tree WNS / TNS
     - global route WNS / TNS, slow
     - hold WNS / TNS, fast
     - overflow
   * - top 13 (gates fixed in place)
     - 2.381 to 3.292 ns
     - -0.430 / -2.924
     - -0.368 / -2.497
     - -0.398 / -19.068
     - 6, 19 after the repair
   * - top 14 (median)
     - 2.381 to 3.303 ns
     - -0.506 / -3.005
     - -0.343 / -2.012
     - -0.141 / -3.750
     - 24, 55 after the repair
   * - top 15 (box centre)
     - 2.381 to 2.942 ns
     - -0.549 / -3.485
     - -0.388 / -2.525
     - -0.255 / -12.354
     - 14, 32 after the repair

Moving the gates shortens some gate-to-root wires and lengthens the enable
paths, and the median pulls a gate into one of two distant clusters; the
box centre brings the latest group from 0.86 to 0.51 ns after the target.
Neither changes setup at global route, whose worst paths are the same
launch-late pairs. Top 15 was routed as well (seven threads, flow of commit
2db2853, which holds the box-centre move), and its extracted route before
the ECO reads much better than top 13's:

.. list-table::
   :header-rows: 1

   * - routed, extracted, before the ECO
     - setup WNS / TNS, slow
     - hold WNS / TNS, fast
   * - top 13
     - -2.355 / -117.409 ns
     - -0.976 / -139.854 ns
   * - top 15
     - -1.712 / -36.532 ns
     - -0.143 / -7.171 ns

The box-centre move is therefore committed (2db2853) for the next top. Balancing the late groups needs the target raised to
the latest gate (every other group and the partition branches delayed to
it, within the 5.1 ns top insertion) or the late gates fed from an earlier
point of the gate tree; neither was tried.

ECO
---

The first ECO round stopped in its surplus delay-cell removal: inside the
incremental global route, ``remove_buffers`` on one delay cell ended with
``[ERROR GRT-0703] No segment was found in the routing that connects to the
pin position``, also with the cell's nets' wires and guides dropped first.
Outside the incremental route it removed the cell, and the incremental
route took the merged net as new. The top's ECO file now closes the
incremental route around the removal (commit 98e50ac). In the round that
followed, the removal took one delay cell; the setup repair, which at the
top only sizes (``legal_repair_args``), resized 230 cells and ended at
-2.057 ns, and the hold repair inserted 828 buffers.

The second round, which only sizes and clones, started from -3.824 ns: the
first round's long-wire repair had put a buf_1 (``wire30995``) on a net that
its reroute left at 0.952 pF (a 5.97 ns slew). It ended at -1.887 ns, with
57 hold buffers. The final stage's own extraction read -2.401 ns (TNS
-16.840 ns) and hold -0.281 ns.

Sign-off on top 13
------------------

``signoff run signoff/jerboa_tfu.toml --only lock,design,size,structure,crossings,antenna,equiv,grid,routing,parasitics,electrical,slack,corners,power,placement,constrained,clocks,exceptions,sdc,ir,rtl,macros,lvs,gatesim,levels``
on the clean clone of commit 98e50ac (``drc`` in a run of its own, below;
bench, coverage and mutants passed on the same RTL in the continuous checks'
run)::

    SIGNOFF FAIL jerboa_tfu (not signed off): 15 passed; failed: antenna, parasitics,
      electrical; open: rtl, routing, lvs, slack, clocks, levels; not applicable: lock

- Passed: design, size, structure, grid, placement, crossings, equiv,
  corners, macros, constrained, exceptions, sdc, power (488.75 mW), ir,
  gatesim. ``lock`` was not applicable in the scratch clone, which has no
  copy of the locked limits beside it.
- slack: setup -2.4005 ns at the slow corner, 38 of 18,643 endpoints, 19.55
  ns in all (top 12: -1.824 ns, 642 endpoints, 149.1 ns), from the status
  counters' increment (``counter_value[81]`` to ``counter_value[87]``: a
  nand2_2 on 0.621 pF that the ECO's reroute left, and an a22oi_1 on 0.065
  pF). Hold -0.281 ns slow, -0.140 ns typical, -0.038 ns fast, on 2 or 3
  endpoints (``u_dealer.u_bounds.descriptor_pipe[0][1126]`` into a link
  register's scan input).
- routing: three nets open (``_037196_``, ``_039664_``, ``promote_pair``, a
  Metal1 pin not reached in the spine) and one TopMetal1 short between
  ``fill_data[36]`` and ``fill_data[65]`` over the north-west partition. The
  pocket of top 12 is gone.
- parasitics: the same three open nets have partial parasitics.
- antenna: one net, ``s_axi_wdata[11]`` on Metal2 at ``wire29947/A``, ratio
  383.5 against 200.
- electrical: 9 slews and 6 loads over the limits at the slow corner, worst
  ``_093663_/A`` 4.151 ns (2.507) and ``_093661_/X`` 902.9 fF (600);
  ``s_axi_wready``'s register drives 831.2 fF. These are nets that the ECO
  rounds routed again (every net of a macro or port pin is routed again).
- clocks: slew 231.9 ps against 150 at the typical corner on 19 status
  counter clock pins; port skew 0.765 ns on one ``clk`` port register
  (``u_dealer.head[200]``) and 0.543 ns on 32 of 90 ``axi_clk`` port
  registers, against 0.5.
- lvs: the three opens; two shorts (``fill_data[65]`` with ``fill_data[36]``,
  and two partition diodes, ``partition_diode_882`` and ``_873`` near 2,760,
  1,210 um, beside the south-east partition's pin run); and 15 points where a
  top wire touches a partition's inner Metal2 or Metal3 at its spine-facing
  edge (y 1,856.40 um). The cause in the abstract was not traced.
- rtl: 98 of 8,711 registers of ``u_dealer.u_bounds`` differ, as in top 12.
- levels: the partition's whole run (SIGNOFF PASS) was made before commit
  7a95be8 changed ``rtl/top/register_file.sv``, which it also reads, so it
  counts as stale. The partition's whole run was started again on the
  current RTL.

Flat timing on top 13
---------------------

``make flat-timing FLAT_RUN=top13`` with sign-off's netlist and extraction
of top 13 and partition 11 (FAIL):

.. list-table::
   :header-rows: 1

   * - figure, func mode
     - slow
     - typical
     - fast
   * - setup WNS
     - -2.401 ns (33 endpoints)
     - met
     - met
   * - hold WNS
     - -0.281 ns
     - -0.140 ns
     - -0.038 ns
   * - skew, ``clk``, 31,145 sinks (limit 0.7)
     - 3.379 ns
     - 2.102 ns
     - 1.347 ns
   * - skew, ``axi_clk``, 124 sinks
     - 1.036 ns
     - 0.577 ns
     - 0.298 ns
   * - insertion from the top's clock pin (limit 5.1)
     - 5.923 ns (``u_dealer.g_link[1]``)
     - 3.726 ns
     - 2.447 ns
   * - partition insertion from the cell driving its pin (limit 2.7)
     - 2.110 ns
     - 1.379 ns
     - 0.972 ns

Partition insertion now passes (3.06 ns in top 11, with partition 7). By sink
group at the slow corner (min / mean / max, ns): the partitions 2.54 /
2.67 to 2.73 / 2.96; the dealer's gated registers 3.16 / 4.07 / 5.92; the
register file's gated ``clk`` registers 3.62 / 4.38 / 5.29; the broadcast's
gated registers 3.62 / 3.72 / 3.83; the directory's 2.89 / 3.08 / 3.61;
the staging macros 3.05 / 3.14 / 3.25. The late gated groups are what the
gate moves of tops 14 and 15 address. The full table is in the run's
summary (``build/flat/top13/summary.txt``); its sink group table lost the
space between a corner's sink count and the next corner's minimum, which
``scripts/flat/summarize.py`` now puts back.

Top 15 to its final stage
-------------------------

Top 15 (gates at their registers' box centre, the flow of commit 2db2853, seven
threads in a scratch clone) went on through both ECO rounds and the final
stage; no GDS was written. The final stage's own extraction read -1.128 ns
(TNS -6.079 ns) and met hold. ``signoff run --only
slack,clocks,electrical,routing,parasitics,antenna`` on it::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   15 of 19 items passed     5 slews up to 3.189 ns (2.507), one load 659 fF (600)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        41 of 42 items passed     setup -1.1614 ns, 18 endpoints, 7.18 ns in all;
                                                 worst scan_in[10] into u_partition_sw's scan input
    FAIL  routing      6 of 7 items passed       every rule passes; the pending row has nothing under it
    OPEN  clocks       13 of 16 items passed     port skew 0.551 ns (121 of 353 clk port registers),
                                                 clock slew 305.6 ps on 21 counter clock pins
    figures: wire_length_um=6.5235e+06 setup_slack_ns=-1.1614 hold_slack_ns=0.034482

Against top 13, setup goes from -2.401 to -1.161 ns, hold from -0.281 to
+0.034 ns, and the routing check from three opens and a short to none. Its
drc, lvs and flat timing were not run. Since top 15 was built at seven
threads, ``make`` at its pinned eight threads will not repeat it exactly.

Cross-kit results on top 13
---------------------------

``make port-map`` on top 13's and partition 11's routed netlists pairs
every sky130 memory and clock gate: PORT MAP PASS, 263 top clock gates and
97 partition clock gates, none cloned (``runs/port_map.rst``).
``make port-compare`` on the same netlists: all twelve bench runs give the
same trace digest on the IHP netlists and the sky130 reference, PORT COMPARE
PASS.
