Tops 18 to 21: the pin-edge abstract, balanced clock leaves, the directory's request, scan pins
===============================================================================================

Top 18 is the first top built on the partition's abstract whose pin-edge
band is obstructed but for each pin's own window (commit ``7cad7d1``,
runs/top17.rst). Tops 19 to 21 carry the changes that its results and
top 17's called for. Every figure below names the run that made it.

Top 18 to GDS
-------------

Top 18 is ``make THREADS=8 top-gds`` at commit ``7cad7d1`` in a clean clone
holding top 17's synthesis, run from the partition's views through both ECO
rounds to GDS (RTL ``25243fe``). Its global route is in runs/top17.rst
(-1.036 ns, overflow 22). The first detailed route ended with one short
(``s_axi_rdata[18]`` against ``VDD`` on TopMetal1 at the south edge's pins)
after these iterations::

    41,761  13,971  12,534  690  47  2  1  1  1

The first ECO round's route ended with two violations, the second's with
none. Setup at the slow corner on the flow's own extraction (the
``5_3_eco_before``, ``5_4_eco_before`` and ``6_final`` timing reports) and
the ECO's repair tables:

.. list-table::
   :header-rows: 1

   * - step
     - top 17
     - top 18
   * - routed, before the ECO
     - -1.603 ns
     - -2.141 ns (TNS -105.27), hold -0.082 ns
   * - end of round 1 (repair table)
     - -1.136 ns
     - -1.070 ns
   * - start of round 2
     - not kept
     - -1.938 ns (TNS -24.10)
   * - end of round 2 (repair table)
     - not kept
     - -1.142 ns, 60 endpoints
   * - final stage
     - -1.121 ns
     - -1.137 ns (TNS -18.68)

Sign-off on top 18
~~~~~~~~~~~~~~~~~~

``signoff run signoff/jerboa_tfu.toml -j 4 --only`` every check but ``drc``,
bench, coverage and mutants, on the clone's files: SIGNOFF FAIL, 22 checks
pass. ``lvs`` and ``clocks`` fail only because nothing fails under their
pending rows any more::

    FAIL  clocks  fail pending/*: nothing fails under the pending row jerboa_tfu:clocks: remove the row
    FAIL  lvs     fail pending/*: nothing fails under the pending row jerboa_tfu:lvs: remove the row

- ``lvs``: no short and no open. Top 17's short between the diodes of two
  partition pins and its four points where a top wire touched a partition's
  inner metal at the pin edge are gone; the pin-edge band with a window of
  the pin and the layer's spacing on either side is what changed.
- ``clocks``: clock slew 130.84 ps at the typical corner against 150 (top
  17: 394.82 ps on four status counter pins, one far-sink buffer taking
  registers 960 um apart); the far sinks grouped by spread as well as count
  is what changed. Port skew 0.393 ns.
- ``slack`` (open): setup -1.1371 ns at the slow corner, 49 of 18,643
  endpoints (TNS -18.46 ns), ``u_directory.record_valid`` to
  ``req_data[15]``; the func output ``scan_out[1]`` -0.186 ns (2 of 145
  endpoints); removal in shift mode at the fast corner -0.0175 ns on
  ``axi_rst_n`` to ``u_axi_reset.second_stage`` (2 of 1,230 endpoints), the
  synchronizer being clocked 0.26 ns after the mean arrival that the port's
  budget counts from, behind a far-sink buffer pair. Hold in func mode
  +0.048 ns (fast).
- Power 487.50 mW, static IR drop 0.138%, wire 6,296,805 um.

The kit's Metal table alone on top 18's GDS (``run_drc.py --table=metaln``,
no FEOL, density, off-grid or angle rules, 338 s) finds no marker; on top
17 it found M2.b 5 and M4.b 6. Four of top 17's six M4.b markers lie at the
partitions' pin edges (x 1,096.8 and 2,725.0 um, y 1,190.4 to 1,190.6 um);
the other two, which runs/top17.rst and the drc pending row placed at the
die's south edge (x 1,092, y 0.1 um), are reported in the partition cell's
own frame and are the south-west partition's marker at x 1,096.8 um again
(its copy is placed MX at 4.8, 3.78 um). No whole ``drc`` run was made on
top 18.

Flat timing on top 18
~~~~~~~~~~~~~~~~~~~~~

``make flat-timing FLAT_RUN=top18`` on sign-off's netlist and extraction of
top 18 and partition 11 (FAIL): setup -1.137 ns at the slow corner (61
endpoints); hold met but for the two removal endpoints above in shift mode
at the fast corner (-0.018 ns); partition insertion 2.100 to 2.109 ns; top
insertion 4.848 ns at the dealer's link registers; ``clk`` skew 1.308 /
0.934 / 0.696 ns (slow / typical / fast), the earliest sink 3.540 ns inside
the south-east partition; ``axi_clk`` skew 0.427 ns.

The clock tree's leaves (top 19)
--------------------------------

Skew is still twice the limit, and the worst setup path is launched late
and captured early. Read on top 18's clock-tree database with the clock
wires estimated on Metal4 (as the tree step sees them), the 2,390 registers
with no clock gate above them arrive at 3.76 to 4.26 ns (median 3.92, mean
3.95) against the tree step's target of 3.722 ns: the tree builder's leaves
differ by half a nanosecond, the latest 119 registers lying behind a
repeater that the clock-net repair put on a long leaf wire, and the delay
above the root moves them all together. Under the dealer's link gates the
registers spread over 3.77 to 4.43 ns. The delay finish above the root also
overshot by 0.145 ns: it took the delay cell nearest the target at once,
where a smaller cell followed by a buffer would have come within 0.05 ns.

The top's clock file now (commit ``4396516``):

- groups every sink of ``clk`` by the pin in front of which its delay can
  go: the input of the buffer that drives it, if that buffer drives
  nothing but sinks, or else the sink's own clock pin;
- raises each group, one ``sg13g2_buf_2`` a round for up to six rounds, to
  the latest group under the same clock gate (or of the register tree),
  while the tree still runs over 1 ns early of the target. Buffers, not
  delay cells, since they scale across the corners as the tree's buffers
  do;
- balances the gates before the delay above the register tree's root,
  since the gates' delay cells and the legalizing around them had moved
  the register tree 0.105 ns later after it had met the target;
- finishes a delay by the largest smaller cell that still leaves delay
  missing, and only then by the nearest;
- lets the target rise 1.7 ns above the partitions' (1.2 before), since
  the latest gate group now comes later.

Top 19 is ``make THREADS=8 top-gds`` at commit ``4396516`` in a clean clone
holding top 18's synthesis and placement, run from the clock tree. Its tree
step (``FLW-0089``, ``FLW-0081``, ``FLW-0077``): 2,423 leaf buffers; the
widest spread of group means under one gate from 0.73 to 0.18 ns; the
register tree's groups from 2.330 to 2.435 ns before the root's delay;
target 3.993 ns (latest gate group); gate means 3.919 to 4.060 ns; the
register tree within -0.029 ns of the target, its registers at 3.984 to
4.090 ns (mean 4.023) at the end of the tree step. The same probe as above
on the clock-tree database of a six-thread run of the same tree step from
the same placement (the file before a rewrite of two procedures that left
every figure of the log above unchanged), after the timing repairs that
follow the tree: the register tree's registers at 4.10 to 4.21 ns (10th to 90th
percentile 4.104 to 4.194, mean 4.138), gate means 3.91 to 4.14 ns, the
latest gated register 4.21 ns.

Setup did not move with it: -0.768 ns after the tree (top 18: -0.752) and
-1.100 ns on the global route (TNS -13.10, hold -0.089; top 18: -1.036;
overflow 31 after the repair against 22). The first detailed route's
violations by iteration, then after the antenna rounds::

    42,700  14,593  12,950  528  81  37  16  16  0;   4,543  754  555  55  12  1  0

The worst path is still ``u_directory.record_valid`` to ``req_data[14]``,
now launched at 4.349 ns and captured at 3.766 ns: the register tree and
the gate tree part 0.85 ns after the clock port, so the 5% on-chip
variation of the SDC applies to about 3 ns of clock path on each side, and
a path between a register of the tree and a gated register pays about
0.3 ns for it whatever the balance. The data path alone is 7.06 ns, so the
path misses with any tree.

Top 19's ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

Top 19 ran on through both ECO rounds to GDS. Setup at the slow corner on
the flow's own extraction: -1.886 ns routed before the ECO (TNS -81.71,
hold -0.135), -1.314 ns at the end of the first round's repair, -2.170 ns
at the second round's start, -0.865 ns at the end of its repair, and
-0.917 ns in the final report (TNS -13.27). The first round's route ended
with 36 violations, the second's with none.

``signoff run --only`` every check but ``drc``, bench, coverage and
mutants, in the clone (its pending rows still those of commit
``4396516``): 20 pass. The clone held no copy of partition 11's own run and
no lock to compare, so ``lvs`` (partition unjudged), ``levels`` and
``lock`` were run again once both were in place (``--only
lock,lvs,levels,power``): all four pass but for the pending rows left with
nothing under them. Together:

- ``slack`` (open): setup -0.9173 ns at the slow corner, 40 of 18,643
  endpoints (TNS -12.70 ns), ``u_directory.record_valid`` to
  ``req_data[15]``; func output ``scan_out[9]`` -0.167 ns (3 endpoints, the
  south-west partition's chain through the south edge's centre); removal
  of ``axi_rst_n`` in shift mode at the fast corner -0.038 ns (2
  endpoints). Func hold +0.022 ns (fast).
- ``clocks``: passes; clock slew 124.35 ps, the top's own clock skew 0.729
  ns (top 18: 1.226 ns), port skew 0.347 ns, latency 4.30 ns (slow).
- ``lvs``, ``levels``, ``lock``, ``routing``, ``electrical``,
  ``antenna`` and the rest pass; power 494.08 mW, static IR drop 0.128%.

The kit's Metal table alone on top 19's GDS (510 s): no marker.

``make flat-timing FLAT_RUN=top19`` with partition 11 (FAIL):

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - top 18
     - top 19
   * - setup
     - -1.137 ns, 61 endpoints
     - -0.917 ns, 44 endpoints (TNS -13.33)
   * - hold
     - met but for two removal endpoints (shift, fast, -0.018 ns)
     - the same two (-0.038 ns)
   * - ``clk`` skew, slow / typical / fast
     - 1.308 / 0.934 / 0.696 ns
     - 0.864 / 0.648 / 0.495 ns
   * - latest and earliest sink (slow)
     - 4.848 ns (dealer link) and 3.540 ns (a partition)
     - 4.797 ns (``u_dealer.g_link[1].link_data[58]``) and 3.934 ns (``u_partition_ne``)
   * - partition insertion from the top's driver
     - 2.100 to 2.109 ns
     - 2.097 to 2.103 ns
   * - ``axi_clk`` skew, insertion
     - 0.427 ns, 4.179 ns
     - 0.447 ns, 4.483 ns

Skew now passes at the typical and fast corners. At the slow corner the
latest sink, a dealer link register, is 0.86 ns after the earliest, a
register of the north-east partition; the insertion of the other sink
groups was not tabled for top 19.

The directory's request (top 20)
--------------------------------

That path goes through the directory's record select, its eight-group
search and the first row's add. The request's first row and column are now
formed for each group beside the search (commit ``fe1eec1``,
runs/rtl_after_freeze.rst: bench passes, the old and new directory proven
sequentially equivalent). Top 20 is ``make THREADS=8 top-gds`` at that
commit in a clean clone on partition 11's views, from synthesis: 102,729
cells in the synthesis report (top 17's synthesis: 101,526). At placement the worst setup is -0.545 ns (top 18: -0.266 ns), on
two boundary paths of the north-west partition, ``scan_out[1]`` to its port
and ``fetch_done`` to the directory's slot counters; the directory's
request path is no longer among the worst. Top 20 was stopped in its
clock-tree stage in favour of top 21.

Scan pins at the spine's ends (top 21)
--------------------------------------

The func output budget of ``scan_out[1]`` (3.0 ns) is missed because the
pin sat on the south edge's centre, 3.5 mm of wire from the north-west
partition's scan pins, which lie 235 um from the die's west edge. The scan
pins of the chains through each partition now sit on the die's side edge at
the spine's end nearest it (commit ``a688e24``); the floorplan check holds
them there and fails a ``scan_out[1]`` pin on the south edge. Top 21 is
``make THREADS=8 top-gds`` at that commit in a clean clone holding top 20's
synthesis, run from the floorplan. Against top 18 (slow corner, the flow's
stage reports):

.. list-table::
   :header-rows: 1

   * - stage
     - top 18
     - top 21
   * - placement
     - -0.266 ns (TNS -1.07)
     - 0.000 ns (TNS 0.000)
   * - clock tree
     - -0.752 ns (TNS -10.23)
     - -0.496 ns (TNS -3.94)
   * - global route
     - -1.036 ns (TNS -11.08), hold -0.101 ns
     - -0.562 ns (TNS -4.34), hold -0.087 ns
   * - overflow after the repair
     - 22
     - 49

Top 21's tree step: 3,000 leaf buffers, the widest spread of group means
under one gate from 0.716 to 0.156 ns, the register tree's groups 2.491 to
2.704 ns before the root's delay (some groups needed more than the six
rounds allow), target 4.035 ns, gate means 3.961 to 4.105 ns, and the
register tree's registers at 3.947 to 4.160 ns (mean 4.032 ns) at the end
of the tree step: with the gates balanced first, the register tree now
ends on its target. The worst path after the tree runs from the north-west
partition's ``fetch_done`` to the directory's slot counters; on the global
route, from the dealer's ``local_level`` to its summary registers. The first
detailed route's violations by iteration, then after the antenna rounds::

    43,805  13,877  12,439  835  147  50  33  33  0;   3,717  656  466  25  7  7  0;   309  58  29  1  1  0

Routed before the ECO, on the flow's own extraction: -1.554 ns (TNS
-289.51 ns), hold -0.115 ns (top 19: -1.886 ns, TNS -81.71). The first ECO
round's repair ended at -0.687 ns (22 endpoints, TNS -7.0 ns; top 18:
-1.070 ns) with hold at +0.050 ns, its worst endpoint the dealer's
``summary[167]``. Its route ended with 79 violations (69 shorts, 10 metal
spacing; top 19: 36), some of them on TopMetal1 and Metal5 over the
north-east partition (x 2,153 to 2,157 um, y 2,937 to 2,939 um). The second
round started at -1.650 ns (TNS -96.02 ns; top 19: -2.170 ns). The rest of
top 21's run had not ended when this record was written; it has no
sign-off run, and its route's violations were not traced.

``axi_clk``'s leaves
--------------------

Top 19's two removal misses in shift mode at the fast corner
(``axi_rst_n`` to ``u_axi_reset``, -0.038 ns) come from the synchronizer
being clocked after the mean arrival of ``axi_clk``'s registers, from which
the reset port's budget counts: it sits behind a far-sink buffer pair, and
only ``clk``'s leaves were balanced. The top's clock file now balances
``axi_clk``'s leaves the same way (commit named with this record). A tree
step alone on top 21's placement at six threads (``make top-cts`` in a
scratch clone): 35 sink groups under 4 gates and the register tree, the
widest spread under one gate from 0.419 to 0.077 ns, the register tree's
groups from 1.870 to 2.288 ns to 2.266 to 2.309 ns, 49 buffers; ``axi_clk``'s
gate means 4.003 to 4.044 ns against the target of 4.035 ns. No top has
been routed with it.

