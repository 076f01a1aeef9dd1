Top 17: the ECO's opens and port shorts traced, far clock sinks rehung
======================================================================

Top 16 (runs/top16.rst) failed sign-off's ``routing`` and ``lvs`` on four
open nets and on port nets shorted to the partitions' supply straps, and
``clocks`` on the clock slew of the status counters. Each was traced in top
16's databases before top 17 was built. Every figure below names the run
that made it.

What top 16 showed
------------------

Open nets
~~~~~~~~~

Three of the four open nets had no wire at all in top 16's ``5_4_eco``
database (``write_def`` of the stage), and each had been merged by the
removal of a surplus hold delay cell in the ECO (``FLW-0071``: one cell in
the first round, 16 in the second)::

    5_2_route:  - _018664_ ( hold28246 A ) ( _097104_ Y )
    5_4_eco:    - _018664_ ( place10597 A ) ( _097104_ Y ) + USE SIGNAL ;

The top's ECO file closes the incremental global route around that removal
and dropped each merged net's wires and guides, since ``remove_buffers``
inside it had stopped on GRT-0703. The incremental route that follows
reroutes only nets that change while it is open, so a merged net that no
later repair touched got neither guides nor a wire. The fourth open,
``u_register_file.counter_write[2]`` (four pieces), is of the same kind.

A first fix disconnected and connected one pin of each merged net once the
incremental route was open again. Both ECO rounds run again from top 16's
route with it (top 16c, below) left the same four nets open. A merged net
now gets the guides of every net it was made of, which meet at the removed
cells, and only its wires are dropped; the incremental route starts from
those guides. A probe on top 16's route (the chain removal below) gave each
merged net 8 to 23 guides and no wire.

Port nets against the partitions' straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_data[122]`` enters on the north edge and, after the first route, ran
straight down one TopMetal1 track over the north-east partition (x 2,610
um, 26 lines of DEF). The ECO's hold repair put ``hold30119`` on the port
net itself, which made it a touched net. The incremental global route then
sent it across the partition in steps (167 lines of DEF, 28 of them on
TopMetal1), and TopMetal1 runs upright only, so every step crossed a supply
strap. Sign-off's routing check listed 11 TopMetal1 shorts and 4 Metal5
shorts of ``fill_data[122]`` and ``fill_data[44]``. The detailed router had
ended the second round with 252 violations, 237 of them shorts, all on the
``fill_data`` nets and the supplies over the north partitions; the first
route had ended with none.

Marking the port nets dont_touch for the ECO's repairs changed nothing: a
rerun of top 16's first round with the mark inserted the same 323 hold
buffers and touched the same 1,838 nets, since the hold repair does not read
the mark. A touched port net now gets its old guides back wherever they
cover its pins (``eco_keep_port_guides`` in the top's ECO file), as the
detoured nets of top 16b did.

Clock slew of the status counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's typical corner on top 16's extraction (``report_net`` and the
clock path of ``u_register_file.counter_value[23]``)::

    Net clknet_3_3_0_u_register_file.g_counter[0].u_counter_gate.gated_clk
     Wire capacitance: 0.310-0.310
    Driver pins
     clkbuf_3_3_0_u_register_file.g_counter[0].u_counter_gate.gated_clk/X output (sg13g2_buf_16) (1263, 1692)
    Load pins
     u_register_file.counter_value[11]$_SDFFE_PN0P_/CLK ... (1012, 1805)
     u_register_file.counter_value[23]$_SDFFE_PN0P_/CLK ... (2010, 1718)

                   0.384    0.180    2.650 ^ u_register_file.counter_value[23]$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The tree builder's leaf buffer drives five registers spread over 1,000 um,
and the register 750 um away sees 384 ps of slew. The clock-net repair
splits only wires over 1,000 um. A first tree of top 17 with that limit at
400 um for every clock net split the leaf, but also the gate trees and the
partitions' branches: the latest gate group came to 4.774 ns against 3.694
in top 16, beyond the 1.2 ns the target may rise, and the run was stopped in
its clock-tree stage. The tree step now hangs each group of up to eight
registers that lie more than 400 um from their leaf on a buffer of its own
beside them, fed from the leaf by buffers at most 400 um apart
(``hang_far_sinks`` in the top's clock file).

Rebuffer chains
~~~~~~~~~~~~~~~

Top 16b's worst path (-0.874 ns, ``u_directory.generator_empty`` to
``req_data[15]``) holds four buf_1 in a row behind ``_091770_``, 0.54 ns of
its 7.25 ns of logic::

     1    0.003    0.046    0.205    6.134 ^ rebuffer26808/X (sg13g2_buf_1)
     1    0.003    0.036    0.103    6.237 ^ rebuffer26807/X (sg13g2_buf_1)
     1    0.006    0.053    0.112    6.349 ^ rebuffer26806/X (sg13g2_buf_1)
     1    0.006    0.055    0.123    6.473 ^ rebuffer26803/X (sg13g2_buf_1)

The stages take out chains of eight or more such cells; shorter ones stay.
The top's ECO now takes out chains of three or more before its repairs, in
the same closed window as the surplus delay cells, and their merged nets get
the guides of the nets they were made of. A probe on top 16's route found 27
buffers in 7 such chains.

Both ECO rounds again on top 16's route (top 16c)
-------------------------------------------------

Both ECO rounds and the final stage were run again at six threads in a
scratch clone from top 16's ``5_2_route`` database, with the ECO of commit
``c4e4e98``: the merged nets reconnected (the first fix above), and a
touched port net keeping its old guides where they covered every pin (no
bridges yet). ``signoff run --only slack,electrical,routing,parasitics,clocks,lvs,antenna``
on its GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - top 16
     - top 16b (old guides for grown nets)
     - top 16c
   * - setup, slow
     - -2.116 ns (145 endpoints)
     - -0.874 ns (37)
     - -0.874 ns (38), -12.35 ns in all
   * - electrical
     - one slew
     - passes
     - passes
   * - routing opens
     - 4
     - 4
     - the same 4
   * - port-net shorts (routing check)
     - 11 TopMetal1, 4 Metal5
     - as top 16
     - 15 TopMetal1, 6 Metal5, all ``fill_data[122]`` and ``fill_data[44]``
   * - clock slew, typical
     - 383.85 ps
     - not run
     - 383.98 ps (the tree is top 16's)

The first round touched the same 1,838 nets as top 16's. 187 of them were
port nets or nets whose guides had more than doubled, and only 12 kept their
old guides, since the old guides missed a new pin: ``hold30119``, the hold
buffer on ``fill_data[122]``, stood at (2,746, 1,807) um, 30 um from the gcell
of the buffer it fed (the gcell is 7.2 um). Kept guides now get a bridge
from the nearest point of the nearest old guide to each pin within 50 um, on
every layer from Metal1 up to that guide's.

Top 17, stage by stage
----------------------

Top 17 is built by ``make THREADS=8 top-gds`` in a clean clone that holds top
16's build folder up to placement. The synthesis, floorplan and placement
stamps matched, so ``make`` started at the clock tree (flow of commit
``aed0cea``). Commits up to ``5a5c2f6`` were pulled into the clone while the
route ran, and the ECO stages, whose stamps are taken when they start, ran
with that commit's files. The chain search moved into a shared procedure in
``373ec60`` with the same behaviour; the clock-tree to route stamps predate
it, so a ``make`` at ``5a5c2f6`` would run those stages again. The RTL is
commit ``25243fe``'s, as in top 16.

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - top 16
     - top 17
   * - clock tree
     - -0.676 ns; target 3.694 ns
     - -0.752 ns; target 3.722 ns; 111 far sinks under 45 buffers
   * - global route
     - -0.923 ns, hold -0.026 ns, overflow 21
     - -1.216 ns (TNS -13.09), hold -0.063 ns, overflow 23
   * - detailed route, first iteration
     - 41,527, then none
     - 41,283, then none
   * - routed, before the first ECO round
     - -1.605 ns (TNS -55.19), hold -0.151 ns
     - -1.603 ns (TNS -237.3), hold -0.107 ns
   * - first round
     - 1,838 nets touched; router ends at 89
     - 22 chain buffers out, 227 hold buffers, 1,740 nets touched, 85 of 92 port or grown nets on old guides; router ends at 0
   * - before the second round
     - -2.470 ns (TNS -378.3)
     - -1.136 ns (TNS -20.31), hold met
   * - second round
     - 1,181 nets touched; router ends at 252
     - 286 nets touched, 4 of 4 on old guides; router ends at 0
   * - final
     - -2.116 ns
     - -1.121 ns (TNS -25.77)

The clock-tree stage's far-sink step::

    [INFO FLW-0084] 111 clock sinks beyond 400 um of their leaf moved to 45 buffers of their own
    [INFO FLW-0081] target 2.619 ns from the partitions, latest gate group 3.722 ns: target 3.722 ns
    [INFO FLW-0077] clk: 755 gate delay cells; gated registers' gate means 3.667 to 3.791 ns against 3.722

The worst path from global route on is the one top 16b ended with:
``u_directory``'s gated registers (``generator_empty``, ``record_valid``)
through 7.3 ns of logic into the port register ``req_data[15]``, launched at
4.23 ns and captured at 3.47 ns. The two rounds took it from -1.603 to
-1.121 ns; the clock arrival difference of 0.76 ns is most of what is left.

Sign-off on top 17
------------------

``signoff run signoff/jerboa_tfu.toml -j 6 --only`` every check but
``drc``, bench, coverage and mutants, in top 17's clone, with partition 11's
whole run beside it::

    SIGNOFF FAIL jerboa_tfu (not signed off): 19 passed; failed: routing, parasitics, electrical; open: lvs, slack, clocks

- ``routing``, ``parasitics`` and ``electrical`` fail only on their pending
  rows, which cover nothing now: no open, no short, no slew or load over its
  limit. The rows are removed.
- slack: setup -1.1213 ns at the slow corner (68 of 18,643 endpoints, 25.53
  ns in all), ``u_directory.record_valid`` to ``req_data[15]``; func-mode
  output ``scan_out[1]`` -0.120 ns (3 endpoints); hold met (+0.035 ns).
- clocks: 394.82 ps against 150 at the typical corner on 4 pins; every port
  register within 0.5 ns of the mean. ``counter_value[23]``, the worst pin of
  top 16 at 384 ps, now hangs on its own buffer at 22 ps. The worst pin now,
  ``u_register_file.g_counter[1].carry_in[2]`` at (1,862, 1,563) um, shares a
  far-sink buffer at (1,099, 1,797) um with three registers near x 900 um
  (0.301 pF of wire): the far sinks had been grouped by count alone. They are
  now split until a group spans at most 400 um (commit ``906653c``). A
  clock-tree stage run alone with it on top 17's placement (six threads)
  gave 50 far-sink buffers, the widest group spanning 235 um (top 17's
  stage: 45 buffers, 1,102 um), with the same gate means (3.667 to 3.791 ns
  against 3.722) and the same -0.752 ns after its setup repair. No top has
  been routed with it.
- lvs: no open; one short between ``partition_diode_811`` (2,803, 1,242 um)
  and ``partition_diode_809`` (2,852, 1,211 um), the same kind as tops 13 and
  16; four points where a top wire touches a partition's inner Metal2 or
  Metal4 at its pin edge (top 16: six).
- Passed: lock, design, size, placement, structure, antenna, crossings, grid,
  equiv, macros, corners, constrained, exceptions, sdc, power (487.24 mW), ir,
  gatesim, rtl, levels.

Flat timing, ports and measurements on top 17
---------------------------------------------

``make flat-timing FLAT_RUN=top17`` on sign-off's netlist and extraction of
top 17 and partition 11 (FAIL): setup -1.121 ns at the slow corner (74
endpoints), hold met at every corner, partition insertion 2.097 to 2.101 ns,
top insertion 4.806 ns, ``clk`` skew 1.327 / 0.899 / 0.660 ns (slow /
typical / fast), ``axi_clk`` skew 0.421 ns. Insertion by sink group, func
mode, slow corner (min / mean / max, ns):

.. list-table::
   :header-rows: 1

   * - group
     - top 16
     - top 17
   * - partitions (the four means)
     - 3.729 to 4.011
     - 3.605 to 3.779
   * - ``u_dealer`` gated
     - 3.855 / 4.041 / 4.935
     - 3.634 / 3.836 / 4.806
   * - ``u_dealer`` ungated
     - 3.900 / 4.086 / 4.440
     - 3.951 / 4.069 / 4.431
   * - ``u_directory`` gated
     - 3.784 / 3.936 / 4.151
     - 3.579 / 3.747 / 3.950
   * - ``u_register_file`` gated ``clk``
     - 4.082 / 4.146 / 4.312
     - 3.825 / 3.908 / 4.327
   * - top level ungated ``clk``
     - 3.883 / 4.045 / 4.212
     - 3.872 / 4.039 / 4.201
   * - staging macros
     - 4.011 / 4.127 / 4.337
     - 4.012 / 4.116 / 4.332

The gate groups and the partitions now sit near the 3.722 ns target, but the
builder's register tree, which the target is taken from at placement, comes
out 0.3 ns later once routed (4.04 to 4.07 ns on average), and the dealer's
far link registers 1.1 ns later. Skew is that spread.

``make port-map`` (PORT MAP PASS: 4 bank memories and 97 clock gates in the
partition, 263 clock gates and 4 staging memories in the top) and ``make
port-compare`` (PORT COMPARE PASS, twelve runs SAME on both kits) on top 17's
routed netlist. ``make measure`` on top 17's layout and sign-off run: 0 of 8
measurements failed (channels 29.76 um, fill path 5 cycles, IR drop 0.229% on
VDD and 0.23% on VSS, current density at most 25.2% of the limit). ``make
scan-sim`` shifts all 4 partition and 20 top chains (SCAN PASS, 6,110 shift
cycles at the top), and ``make reset-sim`` finds 3 and 11 control outputs
known for 400 cycles after reset (RESET PASS) on top 17's and partition 11's
routed netlists.

The tree step's estimate against the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock arrivals of top 17 by gate group were read twice at the slow
corner: on the clock-tree stage's database with the clock wires estimated on
Metal4, as the tree step sees them, and on the final database with the
flow's own extraction (the probes of runs/top16.rst). Over the 260 gate
groups of ``clk`` the routed mean is 0.016 ns later on average; the ends:

.. list-table::
   :header-rows: 1

   * - group (gate)
     - registers
     - estimate, mean ns
     - routed, mean ns
   * - ungated register tree
     - 2,390
     - 3.953
     - 4.066
   * - ``u_broadcast.g_read_data[1].u_pair_gate``
     - 128
     - 3.696
     - 4.039
   * - ``u_dealer.g_link[3].u_link_gate``
     - 121
     - 3.706
     - 4.016
   * - ``u_dealer.g_link[1].u_link_gate``
     - 121
     - 3.764
     - 4.052
   * - ``u_dealer.u_summary.u_main_gate``
     - 234
     - 3.701
     - 3.929
   * - ``u_reorder.g_fifo[1].g_row[0].u_row_gate``
     - 30
     - 3.705
     - 3.600

The ungated register tree was already 0.23 ns past the 3.722 ns target on
the stage's own estimate. The delay in front of its root overshot by 0.145
ns (``FLW-0067] clk_delay_2 sg13g2_dlygate4sd3_1: -0.145 ns left``), and the
steps after the balance added about 0.09 ns more; which of them (the staging
clock buffers on its leaves, legalization, the setup repair) was not traced. The wide gate groups, whose
registers span much of the spine, come out 0.2 to 0.35 ns later once
routed, the others within 0.1 ns.

NWell rules on top 17
~~~~~~~~~~~~~~~~~~~~~

Top 15's unfinished ``drc`` run had NW.b1 twice along the channel edge of the
south staging macros. The kit's DRC script was run on top 17's whole GDS
with the NWell table alone (``run_drc.py --table=nwell --no_beol
--no_density --no_offgrid --no_angle --no_recommended
--disable_extra_rules``, 773 s): rules NW.b, NW.b1, NW.f1 and NW.f1.digibnd
ran, with no marker. The staging macros and their halos stand where they
stood in top 15, but the cells beside them were placed again from top 16 on,
so the markers may have come with top 15's placement; that was not traced,
and the floorplan was not changed for them. This is not sign-off's ``drc``,
which was not run on top 17, and the pending row stays.

Left open
---------

- The register tree's routed arrival against the placement estimate the
  target is taken from (0.3 ns), and the dealer's far link registers.
- ``req_data[15]``'s path, launched 0.76 ns after its capture clock.
- The partition-pin diode short, the four edge touches on Metal2 and Metal4,
  and the ``drc`` items of top 15 (no ``drc`` run on top 17). The kit's Metal
  table (``run_drc.py --table=metaln``, 372 s) on top 17's GDS found M2.b 5
  and M4.b 6 (edge pairs), at y 1,190.4 to 1,190.6 um and 1,856.5 um, the
  partitions' pin edges (two M4.b markers first read here as lying at the
  die's south edge, x 1,092 um, are the south-west partition's marker at
  x 1,096.8 um reported in the partition cell's own frame; runs/top18.rst). At
  (1,046.88, 1,190.5) um a top Metal2 wire ran on the track next to a
  partition pin, inside the 1.5 um band, and ended 0.175 um from the Via2
  pad of the partition's own wire on that track; at (1,068.96, 1,856.6) um
  the same. The partition's abstract now obstructs the band on Metal2 and
  Metal4 too, but for a window over each pin the layer's minimum spacing
  wider on either side, so that only the pin's own track is open (158
  rectangles on each layer in an abstract session on partition 11). A first
  version of commit ``06cc7eb`` left a routing pitch on either side, which
  would have kept both tracks above open. No top has been routed on the new
  abstract.

Top 18, started
---------------

Top 18 is ``make THREADS=8 top-gds`` at commit ``7cad7d1`` in a clean clone
holding top 17's synthesis: the partition's views written again with the
new abstract, then floorplan, placement, the clock tree with far sinks
grouped by spread, and global route. Against top 17 at global route:

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - top 17
     - top 18
   * - clock tree
     - 45 far-sink buffers; gate means 3.667 to 3.791 ns
     - 50 far-sink buffers; the same gate means
   * - global route setup
     - -1.216 ns (TNS -13.09)
     - -1.036 ns (TNS -11.08)
   * - global route hold
     - -0.063 ns
     - -0.101 ns
   * - overflow after the repair
     - 23
     - 22

The band obstructed but for the pins' own tracks left the global route's
overflow where it was. The first detailed route had run eight of its nine
iterations when this record was written, close to top 17's (violations
after each)::

    top 18: 41,761  13,971  12,534  690  47  2  1  1
    top 17: 41,283  13,807  12,274  425  43  16  2  2  0

It had not ended, and no antenna round, ECO or sign-off has run on top 18.

Top 18's detailed route, ECO rounds and sign-off are in runs/top18.rst.
