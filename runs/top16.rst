Top 16: ports buffered for good, the clock balanced to its latest group
======================================================================

Top 15 (runs/top13.rst) was read in full before top 16 was built: its
GDS, a ``drc`` and an ``lvs`` run of sign-off, flat timing across both
levels, and probes of its clock arrivals and port nets. Top 16 changes what
those readings pointed at. Every figure below names the run that made it.

What top 15 showed
------------------

Flat timing
~~~~~~~~~~~

``make flat-timing FLAT_RUN=top15`` on sign-off's netlist and extraction of
top 15 (the partial sign-off run of commit 2db2853) with partition 11's
(FAIL)::

    func/slow  setup: WNS -1.128 ns, TNS -6.008 ns, 22 violating endpoints
    func/slow  hold: WNS 0.000 ns
    func/slow  insertion partitions clk: 2.115, 2.102, 2.109, 2.103 ns ... limit 2.7 ns
    func/slow  insertion clk: 4.060 ns from the port to u_dealer.g_link[1].link_data[61]$_DFF_P_/CLK, limit 5.1 ns
    func/slow  skew clk: 1.456 ns over 31145 sinks, 2.604 ns at u_partition_sw/schedule_step_v[19]$_DFF_P_/CLK, limit 0.7 ns
    func/typical skew clk: 0.990 ns;  func/fast skew clk: 0.704 ns
    func/slow  skew axi_clk: 0.232 ns over 124 sinks

Against top 13 (skew 3.379 ns, top insertion 5.923 ns, hold -0.281 ns) the
box-centre gates and the gate trees bring every figure but setup and skew
within its limit. Insertion by sink group, func mode, slow corner (min /
mean / max, ns):

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - slow
     - fast
   * - partitions (each of the four)
     - 5,686
     - 2.604-2.661 / 2.731-2.788 / 2.955-3.012
     - 1.120-1.171 / 1.185-1.237 / 1.308-1.359
   * - top level ungated ``clk``
     - 38
     - 3.116 / 3.221 / 3.341
     - 1.319 / 1.372 / 1.452
   * - dealer gated
     - 2,075
     - 2.978 / 3.335 / 4.060
     - 1.287 / 1.444 / 1.824
   * - dealer ungated
     - 2,137
     - 3.016 / 3.242 / 3.556
     - 1.281 / 1.389 / 1.577
   * - broadcast gated
     - 356
     - 3.190 / 3.468 / 3.721
     - 1.412 / 1.550 / 1.659
   * - register file gated ``clk``
     - 105
     - 3.298 / 3.377 / 3.561
     - 1.449 / 1.496 / 1.619
   * - directory gated
     - 2,258
     - 2.952 / 3.083 / 3.264
     - 1.269 / 1.338 / 1.443
   * - staging gated
     - 640
     - 2.968 / 3.121 / 3.542
     - 1.289 / 1.364 / 1.569
   * - staging macros
     - 4
     - 3.107 / 3.199 / 3.258
     - 1.343 / 1.360 / 1.397
   * - top level gated ``axi_clk``
     - 61
     - 2.801 / 2.886 / 2.991
     - 1.164 / 1.213 / 1.276

The top's sinks sit 0.3 to 0.7 ns after the partitions' mean, and some gate
groups reach 3.7 to 4.06 ns. Hold at the fast corner is met (0.048 ns at the
partition boundary); the delay cells' cross-corner mismatch that left
``axi_clk`` 1 ns early at top 13's global route no longer shows: slow over
fast is 2.29 for the partitions, 2.33 for the top's ungated registers and
2.31 for the dealer's gated ones.

The estimate the tree was balanced on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step balances each gate group's mean arrival to a target on
placement parasitics, with the clock wires estimated on one layer. A probe
(clock arrivals by gate, the flow's own procedures) read top 15's routed and
extracted layout (the ECO stage's extraction with sign-off's scaling) and,
for the same clock tree, the estimate on the layer the flow used (Metal5)
and on Metal4:

.. list-table::
   :header-rows: 1

   * - estimate
     - routed minus estimated, gate groups' means
     - ungated ``clk`` mean
     - gate groups' means
   * - routed and extracted
     -
     - 3.240 ns
     - 2.955 to 3.910 ns
   * - Metal5 (the flow's setting)
     - 0.510 to 1.106 ns, 0.674 on average
     - 2.730 ns
     - 2.381 to 2.942 ns
   * - Metal4
     - 0.074 to 0.525 ns, 0.188 on average
     - 3.158 ns
     - 2.816 to 3.686 ns

The platform's resistance and capacitance table gives Metal5 0.086 fF/um,
half of Metal2 to Metal4, so the balance step saw every long clock wire too
fast, the more so the longer the wire, and the late groups looked on time.
The latest group, ``u_dealer.g_link[2]``'s 121 registers, came to 3.910 ns
with no delay cell in front of its gate; no delay can make it earlier.

Its largest single spread is inside ``u_dealer.g_link[1]`` (3.309 to 4.060
ns): the link registers span the spine's whole width (x 676 to 3,645 um), and
the tree builder hung the eastern ones on a leaf buffer at x 1,655 um, with
three repeaters of the clock-net repair on the 2 mm in between.

Port nets and the ECO's reroutes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 15's worst setup path (-1.161 ns in sign-off) began at ``scan_in[10]``,
whose port drove 659 fF at a 0.98 ns slew: the pin lies on the south edge at
x 2,789 um, over the south-east partition, and the port's first buffer stood
1.6 mm away in the spine. The placement stage had put a buffer at every port
(``buffer_ports``), but the legalizer moved those of ports over a partition
into the spine, and the setup repairs later took some out (``req_ready``'s
input buffer stood at 3,577, 1,839 um after placement and was gone in the
final layout, whose port drove 427 fF). The ECO's rounds route every port
and macro net again, and the stored wire of those nets grew in each round
(wire length as odb stores it):

.. list-table::
   :header-rows: 1

   * - net
     - routed
     - after ECO round 1
     - after ECO round 2
   * - ``scan_in[10]`` (port)
     - 82
     - 170
     - 242
   * - ``req_ready`` (port)
     - 77
     - 353
     - 328
   * - ``_011585_`` (counter carry, driver resized in round 1)
     - 352
     - 772
     - 772
   * - ``_015439_`` (driver resized in round 1)
     - 524
     - 722
     - 722

``_011585_`` is the net of top 15's electrical failures (5 slews up to
3.189 ns) and of its third-worst setup path (a nand2_2 on 577 fF). Round 1
starts from -1.712 ns and round 2 from -2.181 ns: the first round's reroutes
cost more than its repairs gained on the worst path.

The ECO's first round with the touched nets alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ECO round routes each port and macro net again, because the detailed
router once stopped on DRT-1010 (a non-orthogonal wire) reading back the
stored wires at SRAM pins (runs/incremental_eco.rst, run 1). That run had
the extraction in the same session, which drops the router's minimum-area
patches from the wires in memory. Top 15's first ECO round was run again
from its routed database (scratch clone of commit 2db2853, four threads)
with only the touched nets routed again:

.. list-table::
   :header-rows: 1

   * - first ECO round on top 15
     - nets routed again
     - router
     - violations after the antenna rounds
     - second round's start, slow
   * - touched, port and macro nets (top 15)
     - 4,622
     - 20,594 after the first iteration
     - 132
     - -2.181 / -26.158 ns
   * - touched nets alone
     - 1,957
     - 15,209 after the first iteration, no DRT-1010
     - 132, at the same places
     - -2.233 / -26.002 ns

The 132 are the same in both reports (114 shorts, 18 spacing), such as the
port net ``fill_data[125]`` against the north-east partition's Metal5
obstruction; top 15's sign-off routing check found none of them. The
touched nets alone give the same result at less than half the reroute, and
leave every untouched port and macro net as first routed, so the top's ECO
file now routes only the touched nets (``eco_reroute_pinned 0``). The
touched nets still come back long: ``scan_in[10]`` (touched by a hold
buffer) read 216 units after the round, ``_011585_`` 852.

Partition edges (lvs)
~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``lvs`` on top 15's GDS (``--only lvs``) found no short and no
open, and 16 points where a top wire touches a partition's inner Metal2 (1)
or Metal3 (15), all at y 1,856.40 um, the north partitions' pin edge. The
abstract left a 1.5 um band open at the pin edge on every layer, so that the
pins stay reachable; the partition's own Metal3 reaches into that band.

What top 16 changes
-------------------

- A buf_8 at every signal port (``port_buffer_cell``), and no setup repair of
  the top takes out a buffer (``-skip_buffer_removal``). Marking the port
  buffers dont_touch instead stopped the placement's ``repair_design`` on the
  first net that ended in one::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output22250/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net fill_ready7273

- The clock wires are estimated on Metal4 (``clock_wire_layer``).
- The target is the latest gate group's mean, at most 1.2 ns above the
  partitions' (``clock_target_raise``), and each partition's branch gets
  delay cells in front of the buffer at its clock pin. A delay cell that
  overshoots is replaced by the smaller cell that leaves least off the target.
  On top 15's placement (a clock-tree run of the new step alone, stopped in
  its setup repair)::

      [INFO FLW-0081] target 2.619 ns from the partitions, latest gate group 3.694 ns: target 3.694 ns
      [INFO FLW-0083] u_partition_ne: clock branch 0.805 ns early of the target
      [INFO FLW-0077] clk: 741 gate delay cells; gated registers' gate means 3.641 to 3.767 ns against 3.694
      [INFO FLW-0077] axi_clk: 7 gate delay cells; gated registers' gate means 3.684 to 3.772 ns against 3.694

- The partition's abstract opens the pin-edge band only on the pin layers
  (Metal2, Metal4), so Metal1, Metal3 and Metal5 stay obstructed to the edge.
- ``count_4`` of the bounds pipeline stays binary in synthesis
  (runs/rtl_after_freeze.rst).

- The top's ECO routes only the nets it touched.

Not changed: the tree builder's far leaf in ``g_link[1]``, and the detours
of the nets the ECO touches.

Top 16, stage by stage
----------------------

Top 16 is built by ``make THREADS=8 top-gds`` from synthesis in a clean clone
on partition 11's views with the abstract of commit 25243fe (the pin-edge
band obstructed on Metal1, Metal3 and Metal5), the RTL of commit 25243fe
and the flow of commit c87343b. Its first two clock-tree runs stopped with
EST-0104 in the new delay step (fixed in commits 37f8003 and d88acdf, see
below); the third ran through.

.. list-table::
   :header-rows: 1

   * - stage
     - top 15 (seven threads, scratch clone)
     - top 16 (``make``, eight threads)
   * - synthesis
     - 47,886 logic cells, 8,521 flops
     - 48,020 logic cells, 8,521 flops (``count_4`` binary)
   * - placed, setup WNS / TNS, slow
     - -0.257 / -0.484 ns (top 13's placement)
     - -0.266 / -1.071 ns; 320 input and 145 output ports on buf_8
   * - clock tree
     - -0.549 / -3.485 ns; gate means 2.381 to 2.942 ns against 2.430 (Metal5 estimate)
     - -0.676 / -9.157 ns; gate means 3.640 to 3.765 ns against 3.696 (Metal4 estimate, target raised from 2.619)
   * - global route
     - -0.388 / -2.525 ns, hold -0.255 ns, overflow 14, 32 after the repair
     - -0.923 / -9.629 ns, hold -0.026 ns, overflow 3, 21 after the repair
   * - detailed route
     - 0 violations after the antenna rounds
     - 41,527 after the first iteration, 0 after eight; antenna rounds 3 nets, then 0
   * - routed, extracted, before the ECO
     - -1.712 / -36.532 ns, hold -0.143 ns (fast)
     - -1.605 / -55.190 ns, hold -0.151 ns (fast)
   * - second ECO round's start
     - -2.181 / -26.158 ns
     - -2.470 / -378.298 ns
   * - final (the final stage's own extraction)
     - -1.128 / -6.079 ns, hold met
     - -2.116 / -100.454 ns, hold met

The global route's worst path was a launch on a gated register (4.062 ns)
captured by an ungated one (3.476 ns). Before the ECO the worst path had
its clocks together (4.001 ns launch on ``axi_clk``, 3.946 ns capture) and
ran 8.5 ns of logic from ``u_register_file.counter_write[2]`` through a hold
delay cell (0.88 ns) and weak gates on 0.13 to 0.23 pF.

The ECO's first round made top 16 worse: the second round started at
-2.470 ns (TNS -378.3 ns) against -1.605 ns before the first. Its worst
path::

    u_dealer.local_level[0]$_DFF_P_/CLK                         4.253
    u_dealer.local_level[0]$_DFF_P_/Q                            4.664
    rebuffer26741/X (sg13g2_buf_16, 0.855 pF)                    4.855
    place13687/X (sg13g2_buf_16)                                 6.856   +2.002
    ...
    u_directory.record_out[0]$_DFF_P_/D                         13.173
    slack (VIOLATED)                                            -2.470

The first round's hold repair put ``hold30062`` on one load of
``net26735``, so the net counted as touched and was routed again. The
incremental global route gave it 111 guide boxes against 11 before, and its
stored wire grew from 465 to 1,512 units between ``place13687`` at x 1,703 um
and its driver at x 2,401 um. The second round sized and cloned, and the
final stage read -2.116 ns.

Old guides for the detoured nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO frame now keeps each touched net's guides from before the
incremental global route, and a level's ECO file can set
``eco_guide_growth``: a touched net whose new guides are longer than that
many times its old ones gets the old ones back, where they still cover all
of its pins (FLW 99). Top 16's first ECO round was run again from its routed
database with the factor 2.0 (scratch clone of commit c87343b with the new
frame, four threads)::

    [INFO FLW-0070] 1838 nets touched by the ECO, 1838 nets routed again
    [INFO FLW-0099] 162 nets' guides grew more than 2.0 times; 11 of them keep their old guides

.. list-table::
   :header-rows: 1

   * - top 16's first ECO round
     - ``net26735`` after the round
     - router violations after the antenna rounds
     - second round's start, slow
   * - new guides for every touched net (top 16)
     - 111 guide boxes, 1,512 units of wire
     - 89
     - -2.470 / -378.298 ns, hold -0.009 ns
   * - old guides where they grew over 2 times and cover the pins
     - 9 guide boxes, 489 units
     - 80
     - -1.393 / -30.682 ns, hold -0.009 ns

The top's ECO file sets the factor to 2.0. Top 16 itself was built before
this change. 151 of the 162 grown nets did not keep their old guides, since
a new or moved pin lay outside them.

Top 16b is that scratch run carried on: its second ECO round (8 of 335
touched nets grown over twice, none of them kept) and the final stage with
the same flow, then ``signoff run --only
slack,electrical,routing,parasitics,clocks,antenna`` (eight jobs). It was not
built by ``make`` and has no GDS.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top 15
     - top 16
     - top 16b (old guides kept)
   * - setup, slow
     - -1.161 ns, 18 endpoints
     - -2.1158 ns, 145 endpoints, 98.71 ns in all
     - -0.8741 ns, 37 endpoints, 12.44 ns in all
   * - worst path
     - ``scan_in[10]`` into a partition
     - through ``net26735``
     - ``u_directory.generator_empty`` to ``req_data[15]``
   * - hold
     - met
     - met
     - met
   * - electrical
     - 5 slews, one load
     - one slew (``net26735``)
     - passes (fails only on its pending row)
   * - routing
     - passes
     - four opens, port-net shorts on TopMetal1
     - the same four opens and shorts

The four open nets and the shorts of ``fill_data[122]`` and ``fill_data[44]``
with the supply straps come from the first ECO round in both runs; their
cause was not traced. ``req_data[15]``'s path is the one that led top 16's
global route (a gated launch at 4.06 ns against an ungated capture at 3.48
ns there).

Sign-off on top 16
------------------

``signoff run signoff/jerboa_tfu.toml -j 6 --only`` every check but
``drc``, bench, coverage and mutants, on the clean clone of commit c87343b
(top 16's build), with partition 11's whole run of the same commit beside it
(SIGNOFF PASS, runs/partition_signoff.rst)::

    SIGNOFF FAIL jerboa_tfu (not signed off): 17 passed; failed: rtl, antenna; open: routing, lvs,
      parasitics, slack, clocks, electrical

- Passed: lock, design, size, placement, structure, crossings, equiv, grid,
  macros, corners, exceptions, constrained, sdc, power (487 mW), ir,
  gatesim, levels.
- ``rtl`` and ``antenna`` fail only on their pending rows, which now cover
  nothing: the comparison of registers with the RTL passes (top 13: 98
  registers of ``u_bounds``), and no antenna ratio is over. The ``rtl``
  check notes that 10 of 28,419 compare points (``u_dealer.u_bounds``:
  ``box_x_lo_1[11]``, ``box_y_lo_1[11]``, ``high_u[23]`` and 7 more) rest
  on 20,000 random cycles and not on a proof.
- slack: setup -2.1158 ns at the slow corner (145 of 18,643 endpoints, 98.71
  ns in all), from ``u_dealer.local_level[0]`` through the detoured
  ``net26735``; hold met (+0.008 ns). The shift mode's ``scan_out[2]`` from
  the north-west partition misses its output budget by 0.411 ns (5
  endpoints).
- electrical: one slew, ``place13687/A`` 2.552 ns against 2.507, on
  ``net26735``; no load over its limit (top 15: 5 slews up to 3.189 ns and
  659 fF).
- clocks: every port register within 0.5 ns of the mean (top 15: 0.551
  ns); clock slew 383.85 ps against 150 at the typical corner on 11 status
  counter clock pins. ``u_register_file.counter_value[23]`` hangs on a leaf
  buffer 740 um away (x 1,258 against 1,998 um), the same kind of far leaf as
  in ``g_link[1]``.
- routing and parasitics: four open nets (``_018664_``, ``_018671_``,
  ``_018678_``, ``u_register_file.counter_write[2]``: a Metal1 pin not
  reached after the ECO's reroutes), and TopMetal1 shorts of the port nets
  ``fill_data[122]`` and ``fill_data[44]`` with the partitions' supply
  straps over the north partitions, with four Metal5 shorts of
  ``fill_data[122]`` against the north-east partition. Top 15, whose ECO
  routed every port net again, had none.
- lvs: the four opens; two shorts (the supplies with ``fill_data[122]`` at
  ``ANTENNA_184``, and ``partition_diode_882`` with ``partition_diode_873``
  near 2,730, 1,230 um, as in top 13); six points where a top wire touches
  a partition's inner Metal2 or Metal4 at its pin edge (top 15: 16, 15 of
  them on Metal3, now obstructed).

Flat timing on top 16
---------------------

``make flat-timing FLAT_RUN=top16`` on sign-off's netlist and extraction of
top 16 and partition 11 (FAIL):

.. list-table::
   :header-rows: 1

   * - figure, func mode
     - top 15
     - top 16
   * - setup WNS, slow
     - -1.128 ns (22 endpoints)
     - -2.116 ns (152 endpoints)
   * - hold, every corner
     - met
     - met
   * - skew ``clk``, slow / typical / fast (limit 0.7)
     - 1.456 / 0.990 / 0.704 ns
     - 1.333 / 0.919 / 0.668 ns
   * - top insertion, slow (limit 5.1)
     - 4.060 ns
     - 4.935 ns
   * - partition insertion, slow (limit 2.7)
     - 2.115 ns
     - 2.112 ns
   * - skew ``axi_clk``, slow
     - 0.232 ns
     - 0.268 ns

Insertion by sink group, slow corner (min / mean / max, ns):

.. list-table::
   :header-rows: 1

   * - group
     - top 15
     - top 16
   * - partitions
     - 2.604 to 3.012, means 2.731 to 2.788
     - 3.602 to 4.235, means 3.729 (south-east) to 4.011
   * - top level ungated ``clk``
     - 3.116 / 3.221 / 3.341
     - 3.883 / 4.045 / 4.212
   * - dealer gated
     - 2.978 / 3.335 / 4.060
     - 3.855 / 4.041 / 4.935
   * - dealer ungated
     - 3.016 / 3.242 / 3.556
     - 3.900 / 4.086 / 4.440
   * - directory gated
     - 2.952 / 3.083 / 3.264
     - 3.784 / 3.936 / 4.151
   * - broadcast gated
     - 3.190 / 3.468 / 3.721
     - 3.935 / 4.153 / 4.296
   * - register file gated ``clk``
     - 3.298 / 3.377 / 3.561
     - 4.082 / 4.146 / 4.312
   * - staging gated
     - 2.968 / 3.121 / 3.542
     - 3.771 / 3.895 / 4.251
   * - top level gated ``axi_clk``
     - 2.801 / 2.886 / 2.991
     - 3.684 / 3.759 / 3.838

The group means now lie within 0.55 ns of each other (3.729 to 4.273 ns)
against 0.74 ns in top 15, and the skew falls by 0.12 ns. What is left is
the spread inside groups: the dealer's link registers reach 4.935 ns through
the tree builder's far leaves, the south-east partition's branch ends 0.2 ns
early (its second delay cell, a buf_4, overshot and was taken out again:
``u_partition_se_clk_delay_1 taken out again: 0.012 ns left``, while the
routed branch read 0.2 ns less than estimated), and the partitions' own
spread is 0.42 ns. The fast corner passes (0.668 ns); the slow and typical do
not.

Port results on top 16
----------------------

In the clone of top 16: ``make port-map`` pairs every sky130 memory and
clock gate with top 16's and partition 11's routed netlists::

    filter_partition: 4 bank_memory, 97 clock_gate
    jerboa_tfu: 263 clock_gate, 4 staging_memory
    PORT MAP PASS

and ``make port-compare`` finds all twelve bench runs the same on both
kits' netlists (``PORT COMPARE PASS``, 12 runs ``SAME``), with the sky130
reference synthesized again from the RTL of commit 25243fe.

DRC on top 15
-------------

``signoff run --only drc`` on top 15's GDS (scratch clone of commit
2db2853, four jobs) had not ended when this was written: one extra deck was
still running after more than four hours. The decks that ended:

.. list-table::
   :header-rows: 1

   * - deck
     - markers
     - where, and the step that made them
   * - wells
     - NW.b1: 2
     - y 1,321.0 to 1,322.6 um along the top edge of both south staging macros (x 1,111 to 1,897 and 1,926 to 2,712 um): the floorplan puts no halo on the channel side of the staging macros, and the first row there brings its NWell within 1.8 um of the macro's. Not fixed.
   * - metal (back end)
     - M2.b: 6, M4.b: 3
     - y 1,189.5 to 1,190.6 um and 1,857.0 um, at the partitions' pin edges on the pin layers, where the abstract leaves a 1.5 um band open: top wires beside the partition's own Metal2 and Metal4 there. Not fixed.
   * - extra decks 1, 2, 5
     - none
     -

Top 9 had 69 markers on 7 rules. Top 16 had no ``drc`` run.
