Partition ECO, and the top's global route
=========================================

This record covers partition 6 and tops 5 and 6. Partition 6 is the flow of commit
``4c93fb2`` rerun from its floorplan, with the ECO stage of commit ``cfa5ba5``
ahead of its final stage. Top 5 is the RTL of commit ``5eb3ca4`` on the
partition 6 views written before the ECO. Every stage ran at eight threads, or
six for the top.

Partition 6
-----------

Partition 6 placed and built its tree as partition 5 did, but its repair on
the global routes did not. The hold repair there met -0.807 ns at the scan
input of ``fill_write_even`` and put three delay cells on each of the
broadcast write-enable inputs, which cost them their setup. The difference
from partition 5's run was not traced. On the flow's own extraction of the
detailed route the delay cells were surplus, with 0.666 ns of hold slack
left::

    bcast_write_even (in)                                      7.441
    hold19042/X (sg13g2_dlygate4sd3_1)                         8.108
    hold19043/X (sg13g2_dlygate4sd3_1)                         8.962
    hold19044/X (sg13g2_dlygate4sd3_1)                        10.014
    fill_write_even$_DFF_PN0_/D                               10.417
    slack (VIOLATED)                                          -0.745

The ECO stage (``flow/eco.tcl``) now closes the partition. It extracts the
routed layout and reads the extraction back, so that repair sees the extracted
wires. It removes a delay cell from a failing setup path while the hold slack
through it stays above 0.05 ns plus 0.35 ns (the largest fast-corner delay of
such a cell), one a path in each round. Then it repairs setup and hold with
margins of 0.05 ns, legalizes only new and resized cells, and routes the whole
layout again on its guides.

Three attempts failed first:

1. Rerouting only the touched nets stopped with DRT-1010 (non-orthogonal
   wire). A new session's detailed router cannot read back the old wires from
   tie cells to SRAM pins, nor those to the block's ports.
2. With those nets' wires removed as well (1,633 nets), the router still
   routed every net, over the old wires. It counted 507,281 violations after
   its first pass and was stopped.
3. Removing the delay cells inside ``global_route -start_incremental``
   stopped with GRT-0703, so they go before the incremental global route
   starts.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ns (slow)
     - hold WNS ns (fast)
     - note
   * - detailed placement
     - 0.000
     - not timed
     - 45.26% utilization
   * - clock tree
     - -0.002
     - 0.000
     - 51.45%
   * - global route, after repair
     - -0.461
     - -0.145
     - overflow 0
   * - detailed route, own extraction
     - -0.745 (TNS -7.052)
     - -0.015
     - 0 violations, 0 antenna violations
   * - ECO
     - 0.000
     - 0.000
     - 6 delay cells removed, 27 cells resized; 0 routing and 0 antenna
       violations after one antenna round
   * - final, own extraction
     - 0.000
     - 0.000
     - 59,849 cells, 52.25% utilization

The ECO took 33 minutes, 25 of them in detailed routing.

Partition 6's whole ``signoff`` run (``signoff run signoff/filter_partition.toml
-j 6 --record``, at the RTL and flow of commit ``4ddc2fa``) ended SIGNOFF OPEN
in 60 minutes. 25 checks passed, among them drc, lvs, antenna, ir (VDD 0.15%,
VSS 0.10%), power (98.6 mW), gatesim and mutants. Three stay open in
``signoff/pending``:

* slack: setup -0.349 ns at the slow corner on 130 of 11,613 endpoints (TNS
  -24.86 ns), worst into ``u_address.step_v``; hold +0.059 ns. The sign-off
  extraction's slow corner takes 1.12 times the nominal capacitance, and the
  ECO repairs against the nominal one.
* clocks: clock slew 179 ps against 150 at six blend registers (typical).
* electrical: slew on seven bank address pins, up to 1.047 ns against 0.595
  at bank 1's ``B_ADDR[0]``, whose last wire carries 0.379 pF after the ECO's
  reroute, and 348.7 fF on ``fill_texel[58]`` against 300 fF.

An earlier whole run on the same layout, stopped before its drc, failed gatesim, which
``runs/deal_loop.rst`` (after the freeze) explains.

Top 5
-----

The top's detailed placement with the RTL of commit ``5eb3ca4`` came to
-0.027 ns (TNS -0.027 ns) at the slow corner, within the 0.37 ns allowed. Its
clock tree spread from 1.25 to 6.61 ns (skew 5.36 ns) and left -4.686 ns of
setup and -0.473 ns of hold after repair.

Its global route did not converge. After 15 of its 100 overflow iterations in
18 minutes it was stopped. A global route of the tree's database with three
iterations reported the overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - Metal2
     - 73.63%
     - 35,645
   * - Metal3
     - 101.29%
     - 125,464
   * - Metal4
     - 52.12%
     - 72,237
   * - Metal5
     - 60.43%
     - 56,281
   * - TopMetal1
     - 43.88%
     - 9,798

The wires come to 11.45 m for 80,534 cells. The first 20,000 entries of the
congestion report (the report holds more) put the overflow between x = 800
and 2,800 um, most of it between 1,200 and 1,600 um, and between y = 800 and
2,100 um, around the spine (y = 1,187 to 1,762 um). Which units sit there was
not read from the layout.

Experiments on the top's congestion
-----------------------------------

Each experiment ran a global route with three overflow iterations on the
database named, at three or four threads, from the flow's scripts with one
setting changed. None of them is in the flow except the tree settings.

.. list-table::
   :header-rows: 1

   * - database
     - change
     - wire m
     - overflow
     - note
   * - top 5, detailed placement
     - none
     - 7.05
     - 37,572
     - Metal4 22,679
   * - placement again
     - routability-driven global placement
     - 6.82
     - 30,383
     - placed WNS -0.162 ns
   * - placement again
     - spine of 264 rows instead of 152
     - 6.95
     - 30,884
     - routing resources 1.8 times; Metal4 still 18,896
   * - top 5 placement, tree only
     - none (buffers every 100 um, Metal3 estimate)
     - 8.48
     - 92,996
     - sinks 1.25 to 6.61 ns
   * - top 5 placement, tree only
     - buffers every 400 um, Metal5 estimate, clock nets repeated at 1,000 um
     - not read
     - 65,137
     - sinks 1.15 to 4.48 ns

The tree and its repair, not the placement, make most of the overflow. The
tree settings of the last row went into the flow (commit ``4ddc2fa``).
Top 6 ran the whole top flow with them, from synthesis, at six threads. It
placed at -0.321 ns (TNS -1.017 ns), and its tree spread the sinks over 1.11
to 4.19 ns (skew 3.09 ns, estimated wires). After the tree's repair, setup
stood at -1.348 ns (TNS -56.5 ns) and hold had no miss, against -4.686 ns and
-0.473 ns in top 5. Its global route was stopped after 23 of its 100
overflow iterations in 25 minutes. A taller spine left the vertical (Metal4) overflow
nearly as it was, 18,896 against 22,679, so the outline stays as frozen.
Where the Metal4 overflow sits was not mapped.
