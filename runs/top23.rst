Tops 21 to 23: the directory's request signed off, the level copies kept apart, the clock balanced on the extraction
=====================================================================================================================

Top 21 to GDS
-------------

Top 21 (the RTL of commit ``fe1eec1``, the flow of commit ``a688e24``; its
stages to the first ECO round are in ``top18.rst``) ran on through its second
ECO round to GDS in the same clone (``make THREADS=8 top-gds``, resumed at the
second round). The second round's repair, by sizing and cloning alone, took
the slow corner from -1.650 ns to -1.003 ns (52 endpoints), and its hold
repair added 12 buffers; it routed 473 touched nets again and ended with 16
router shorts, all of ``fill_data[85]`` and ``fill_data[90]`` to the VDD and
VSS straps on TopMetal1 over the north-west partition (x 1,763 to 1,885 um,
y 2,873 to 2,938 um).

Sign-off on top 21 (``signoff run --only`` all checks but ``drc``, bench,
coverage and mutants, ``-j 4``, in the clone, its own ``--out``)::

    FAIL  routing   fail shorts: 4 shorts: VSS to fill_data[85] on TopMetal1 at 1764.600 2910.000 um, ...
    OPEN  lvs       fail shorts: 1 shorts: VDD ... with VSS ... with fill_data[85] [ANTENNA_100/A ...]
    OPEN  slack     fail setup/func/slow_1p08V_125C: -1.3955 ns, u_dealer.summary[116]$_DFF_P_/Q to
                    slot_conflict$_DFF_PN0_/D; 69 of 18643 endpoints miss, by 16.28 ns in all
    OPEN  clocks    fail slew/func/typ_1p20V_25C: 245.29 ps (at most 150), u_dealer.summary[116]$_DFF_P_/CLK;
                    5 of 8521 pins over
    FAIL  levels    fail filter_partition: build/signoff/filter_partition/report.json says PASS, but
                    changed since: rtl/top/window_directory.sv
    figures: ... power_mw=499.13 ... setup_slack_ns=-1.3955 hold_slack_ns=0.04202
    SIGNOFF FAIL jerboa_tfu (not signed off): 20 passed; failed: routing, levels; open: lvs, slack, clocks

The other 20 checks pass (``lock``, ``design``, ``size``, ``placement``,
``antenna``, ``structure``, ``grid``, ``crossings``, ``equiv``,
``electrical``, ``parasitics``, ``corners``, ``exceptions``,
``constrained``, ``sdc``, ``macros``, ``power``, ``rtl``, ``ir``,
``gatesim``). The ``levels`` check holds the partition's whole run to the
RTL it was made on, and the directory's request changed a file of that set:
the partition needs a whole run again on the current RTL. On the same
netlists and layout: ``make port-map`` PORT MAP PASS (263 clock gates and 4
staging memories at the top, 97 clock gates and 4 bank memories in the
partition), ``make port-compare`` PORT COMPARE PASS (12 of 12 runs the same
on both kits), and the kit's Metal table alone on the GDS (574 s): no
marker. ``make flat-timing`` with partition 11 (FLAT TIMING FAIL)::

    func/slow  FAIL setup: WNS -1.395 ns, TNS -17.029 ns, 71 violating endpoints
               PASS insertion partitions clk: 2.104, 2.101, 2.100, 2.099 ns
               PASS insertion clk: 4.695 ns ... u_dealer.g_link[1].link_data[61]$_DFF_P_/CLK
               FAIL skew clk: 0.876 ns over 31145 sinks, 3.819 ns at u_partition_sw/...
               PASS skew axi_clk: 0.536 ns over 124 sinks
               boundary setup -0.529 ns: head_valid$_DFFE_PN0P_/Q -> u_partition_se/u_scheduler.u_low_gate.u_cell/GATE
    func/typical  PASS setup, PASS hold, PASS skew clk: 0.623 ns
    func/fast     PASS setup, PASS hold, PASS skew clk: 0.452 ns

So the directory's request took the old worst path away, but top 21 ended
worse than top 19 (-0.917 ns): its worst paths after routing run from the
dealer's summary registers into the directory's registered conflict flag and
from the dealer's ``local_level`` into the summary buffer (below).

The configured level kept apart
-------------------------------

The five worst paths of top 21's global route start at
``u_dealer.local_level[0]``, whose 266 loads lay in two clusters 2 mm apart:
synthesis had merged the directory's copy of the configured level into the
dealer's (``rtl_after_freeze.rst``). Both copies now carry a keep (commit
``f29242a``). Top 23 is ``make THREADS=8 top-gds`` at that commit in a clean
clone holding top 21's partition views, from synthesis (48,590 logic cells,
8,525 flops). Its two copies, traced through buffers on its placement: the
dealer's drives 120 leaves within 140 um of it (21 buffers), the directory's
149 leaves over x 2,392 to 3,659 um (27 buffers). Against top 21 (slow corner,
the flow's stage reports):

.. list-table::
   :header-rows: 1

   * - stage
     - top 21
     - top 23
   * - placement
     - 0.000 ns
     - +0.009 ns
   * - clock tree
     - -0.496 ns (TNS -3.94), target 4.035 ns
     - -0.486 ns, target 3.770 ns
   * - global route
     - -0.562 ns (TNS -4.34), hold -0.087 ns
     - -0.284 ns (TNS -0.41), hold -0.210 ns

Top 23's worst path after the tree and on the global route is ``req_ready``
into the register file's counter gate, a clock-gating check at the gate's
clock pin, which the gate's own subtree places 1.43 ns before the mean
arrival that the port's budget counts from; its worst hold on the global
route is ``register_width[11]`` into the dealer's ``cfg_width[11]``
(``axi_clk`` to ``clk``), which the hold repair there left at -0.310 ns.

The clock balanced on the extraction
------------------------------------

The tree step balances on an estimate of the clock wires, and routing moves
the parts apart. Measured on top 21's extraction before its second ECO
round (the slow corner, sign-off's scaled capacitance), each partition's
registers on average (the arrival at its clock pin plus its slow view's
mean insertion), the means of the gates' registers, and the register tree's
mean::

    u_partition_ne 4.252 ns   u_partition_nw 3.997 ns   u_partition_se 4.028 ns   u_partition_sw 3.961 ns
    gate means 3.979 to 4.519 ns                         register tree 4.361 ns

The tree step had left the branches within 0.046 ns of its 4.035 ns target.
The top's ECO file now (commit ``9005dfb``, ``flow/jerboa_tfu/clock_balance.tcl``)
measures the tree on the extraction at the start of each round and moves
each partition's branch and each clock gate to the register tree's mean:
buffers in front of the buffer at a partition's clock pin or of a gate's
clock pin where early, delay cells taken out or made smaller there where
late; first, inside each part, the sink groups more than 0.2 ns early of the
part's mean are raised to it. A first version raised the groups to each
part's latest, which would have put 1,964 buffers into the round (the
register tree's groups read 4.261 to 4.636 ns).

Top 21e is that flow (commit ``9005dfb``) run from top 21's routed database
(``make THREADS=8 top-gds`` in a clone holding top 21's stages to
``5_2_route``, with that stage kept): both ECO rounds again. Its first round
put in 543 buffers in front of 239 groups, gates and branches, made five
late gates' delay cells smaller (0.270 ns in all), and moved 17 new cells
behind port nets (below). Measured again at the start of its second round,
on its new extraction::

                  before the first round   before the second round
    u_partition_ne     4.252 ns                 4.352 ns
    u_partition_nw     3.997 ns                 4.516 ns
    u_partition_se     4.028 ns                 4.476 ns
    u_partition_sw     3.961 ns                 4.536 ns
    gate means         3.979 to 4.519 ns        4.292 to 4.570 ns
    register tree      4.361 ns                 4.357 ns

The gates came together (0.540 to 0.278 ns of spread). Three branches
overshot: the buf_4 chains added 0.519, 0.448 and 0.575 ns for four, three
and four cells, where the plan counted 0.1 ns a cell; the second round took
delay back from them and from 51 late gates (3.837 ns in all, one delay cell
taken out) and raised 15 groups. The branch cell is now counted at 0.14 ns
(commit ``def5ef0``).

Top 21e's second round started at -0.954 ns (TNS -136.5 ns; top 21: -1.650
ns), its repair ended at -0.705 ns (65 endpoints; top 21: -1.003 ns), and
its route of 740 touched nets ended with no violation::

    5,032  747  712  56  2  2  0

The clone's RTL files are those of commit ``9005dfb``, whose only RTL
change from top 21's is the two keep attributes, which leave the logic as
it is; top 21e's netlist is top 21's, synthesized without them (its ``rtl``
check passes). Sign-off on top 21e (the same checks as top 21's, ``-j 4``)::

    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire34360/X 366.9 fF (at most 300)
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.79226 ns (at least 0), u_dealer.head[169]$_DFF_P_/Q to
                       u_directory.u_records.u_main_gate.u_cell/GATE; 150 of 18643 endpoints miss, by 40.23 ns in all
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 359.03 ps (at most 150), u_dealer.summary[116]$_DFF_P_/CLK; 3 of 8521 pins over
    FAIL  levels       fail filter_partition: build/signoff/filter_partition/report.json says PASS, but changed since:
                       rtl/top/descriptor_dealer.sv, rtl/top/window_directory.sv
    figures: ... power_mw=501.18 ... setup_slack_ns=-0.79226 hold_slack_ns=0.026927
    SIGNOFF FAIL jerboa_tfu (not signed off): 21 passed; failed: clocks, electrical, levels; open: slack

The routing and ``lvs`` checks pass again (top 21 failed both on the port
net shorts). At the start of top 21e's second round, on its extraction,
eight pins were over their capacitance limit, the worst of them buf_1 wire
buffers that the first round's design repair had put in beside their
drivers: ``wire33972`` at 0.95 pF, ``wire33879`` at 0.71 pF (0.30 allowed),
each driving about 700 um of wire. The second round mended those. One
reading, not checked: inside a round the new nets have no extracted wire, so
the repairs size what they insert for the pins' load alone. ``wire34360`` is a buf_1 that the first round's repair put 790
um from the inverter it drives; the second round's antenna diode is on the
same net. The clock pin of ``summary[116]`` sits at the end of a long wire
from its leaf buffer (a buf_16 with eight loads and 0.316 pF); top 21 had
245.29 ps there. Neither is mended yet. On the same netlists and layout:
PORT MAP PASS, PORT COMPARE PASS (12 of 12 runs the same), the kit's Metal
table no marker, ``make measure`` 0 of its measurements failed (channels
29.76 um, fill path 5 cycles, IR drop 0.229% on VDD and 0.25% on VSS,
current density at most 29.5% of the limit), ``make scan-sim`` SCAN PASS (4
partition chains in 3,352 shift cycles, 20 top chains in 6,110) and ``make
reset-sim`` RESET PASS (3 and 11 control outputs known for 400 cycles).
``make flat-timing`` with partition 11 (FLAT TIMING FAIL)::

    func/slow  FAIL setup: WNS -0.792 ns, TNS -40.415 ns, 152 violating endpoints
               PASS hold
               PASS insertion partitions clk: 2.101, 2.096, 2.101, 2.100 ns
               PASS insertion clk: 4.645 ns ... u_dealer.u_bounds.descriptor_pipe[0][1042]$_DFFE_PN_/CLK
               FAIL skew clk: 0.805 ns over 31145 sinks, 3.841 ns at u_staging.g_pair[0].g_macro[1].u_memory.u_macro/A_CLK
               PASS skew axi_clk: 0.524 ns over 124 sinks
               boundary setup -0.103 ns: head_valid$_DFFE_PN0P_/Q -> u_partition_sw/u_scheduler.u_low_gate.u_cell/GATE
    func/typical  PASS skew clk: 0.587 ns
    func/fast     PASS skew clk: 0.435 ns

By sink group at the slow corner (midpoint of early and late arrival, from
the flat report)::

                       top 19                 top 21e
    u_partition_ne     3.934 / 4.070 / 4.285  4.206 / 4.342 / 4.557   (min / median / max, ns)
    u_partition_nw     4.085 / 4.222 / 4.436  4.289 / 4.426 / 4.640
    u_partition_se     4.004 / 4.140 / 4.355  4.247 / 4.383 / 4.598
    u_partition_sw     4.140 / 4.277 / 4.491  4.203 / 4.339 / 4.554
    register tree      3.961 / 4.304 / 4.556  4.259 / 4.352 / 4.645
    all sinks          3.934 to 4.797         3.841 to 4.645

Insertion by sink group from the flat reports (func mode, min / mean / max
in ns; ``make flat-timing``'s table), before the balance on the extraction
(top 21) and after it (top 21e), at each corner; hold passes in both modes
at every corner in both tops::

    group                     top 21 slow            top 21e slow           top 21e typical        top 21e fast
    u_partition_ne            4.109 / 4.236 / 4.460  4.206 / 4.332 / 4.557  2.646 / 2.728 / 2.885  1.765 / 1.831 / 1.953
    u_partition_nw            3.860 / 3.987 / 4.211  4.289 / 4.416 / 4.640  2.705 / 2.788 / 2.944  1.821 / 1.887 / 2.009
    u_partition_se            3.887 / 4.014 / 4.238  4.247 / 4.374 / 4.598  2.664 / 2.746 / 2.902  1.786 / 1.852 / 1.974
    u_partition_sw            3.819 / 3.946 / 4.170  4.203 / 4.330 / 4.554  2.655 / 2.737 / 2.894  1.796 / 1.861 / 1.983
    u_dealer gated            4.122 / 4.299 / 4.695  4.224 / 4.375 / 4.637  2.688 / 2.786 / 3.008  1.805 / 1.888 / 2.068
    u_dealer ungated          4.260 / 4.363 / 4.651  4.259 / 4.359 / 4.645  2.677 / 2.749 / 2.946  1.807 / 1.860 / 2.002
    u_directory gated         4.011 / 4.142 / 4.358  4.310 / 4.377 / 4.580  2.711 / 2.761 / 2.866  1.809 / 1.854 / 1.928
    u_staging gated           3.962 / 4.121 / 4.556  4.281 / 4.376 / 4.550  2.720 / 2.766 / 2.919  1.823 / 1.865 / 1.993
    staging macros            3.856 / 3.997 / 4.115  3.841 / 3.984 / 4.106  2.421 / 2.522 / 2.587  1.634 / 1.710 / 1.752
    register file, axi_clk    4.131 / 4.233 / 4.586  4.138 / 4.228 / 4.573  2.623 / 2.705 / 2.925  1.772 / 1.846 / 1.996

The balance cells are buffers, which scale across the corners as the tree's
own do: the partitions' means lie within 0.086 ns of each other at the slow
corner and within 0.060 ns at the typical and fast corners (top 21: 0.290
ns slow).

The four earliest sinks are the staging macros' clock pins (3.841, 3.946,
4.044 and 4.106 ns), which the balance did not read: without them the
sinks span 4.203 to 4.645 ns, 0.442 ns. The balance now raises them at the
buffers they hang on (commit ``0fb9261``); on top 21e's final extraction it
plans 11 buf_4 for the four.

New cells behind port nets
--------------------------

Top 21's 16 router shorts come from its first round's hold repair:
``hold33478`` went onto ``fill_data[85]`` 144 um from the buffer that had
ended the net (``wire32628``), beyond the 50 um within which a port net
keeps its old guides, so the net was globally routed again, and its new
column over the north-west partition on TopMetal1 met the straps
(``fill_data[90]`` the same with ``hold33636``). The ECO now moves each new
cell that a port net feeds, and any new cell behind it, onto the old cell
that the chain ends in before legalizing (commit ``9005dfb``; since commit ``e94d013`` only the hold repair's cells, so that
a buffer that the design repair puts along a port net stays). In top 21e's
first round: 17 cells moved, all of them hold cells on ``fill_data`` and
``s_axi_wdata`` ports, 3,261 nets routed again, and the detailed
route's violations by iteration, then after two antenna rounds (23 and 2
nets)::

    16,408  3,483  3,346  158  37  2  2  0;   3,081  397  290  42  6  6  1  0;   161  19  1  0

The round ended with no router violation (top 21's first round: 79).

The south staging pair's pin edge
---------------------------------

A whole ``drc`` run on top 19's GDS (``signoff run --only drc -j 4``, its own
``--out``, 7,632 s)::

    OPEN  drc          3 of 4 items passed, 7632 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                 at (2318.90, 1321.83) in jerboa_tfu, (1503.86, 1321.83) in jerboa_tfu
            note: density was not checked

No other rule has a marker (top 15's partial run had also found M2.b and
M4.b at the partitions' pin edges; the pin-edge abstract of top 18 took
those away). The two NW.b1 markers are in its wells deck (p-well width between
n-wells of different nets at least 1.8 um), each a strip 786 um long and
1.565 um high along a south staging macro's pin edge (x 1,111.6 to 1,897.0
um and 1,926.7 to 2,712.0 um, y 1,321.0 to 1,322.6 um): the first cell row
above the macro. The halo covers every edge but the pin edge, and the north
pair's pin edge, which faces the other way, has no marker. The floorplan now
keeps that one row clear with a hard blockage over each south macro's width
(commit ``9937ae7``); the floorplan check allows that one row in the pin
channel and fails a blockage two rows high there (a new test; commit named
with this record). No
top has been built with it. A whole ``drc`` run on top 21e's GDS (the same
command, 6,553 s) found the same two NW.b1 markers at the same places and
nothing else.

Top 23 to GDS and sign-off
--------------------------

Top 23 (the RTL of commit ``f29242a``) ran on from its global route in the
same clone; the clone was brought to commit ``def5ef0`` before its first ECO
round and to commit ``e94d013`` before its second, so its first round ran
the clock balance without the staging pins and the slew buffers, and its
second round with them (its tree step is commit ``f29242a``'s, the same as
the current one's in effect: the later commits moved the clock procedures to
their own file). The flow's stages at the slow corner, against top 21e:

.. list-table::
   :header-rows: 1

   * - stage
     - top 21e
     - top 23
   * - routed, before the ECO
     - -1.554 ns (TNS -289.5), top 21's route
     - -1.241 ns (TNS -170.3)
   * - first round's repair
     - -0.687 ns (20 endpoints)
     - -0.322 ns (5 endpoints)
   * - second round's start
     - -0.954 ns (TNS -136.5)
     - -1.345 ns (TNS -125.3)
   * - second round's repair
     - -0.705 ns (65 endpoints)
     - -0.855 ns (5 endpoints)
   * - final, the flow's extraction
     - -0.792 ns
     - -0.787 ns (TNS -26.2), hold -0.142 ns at the fast corner

The first round's clock balance read the partitions at 3.699 to 3.826 ns
and the gates at 3.737 to 4.261 ns against a register tree of 3.804 ns, and
took 4.450 ns of delay cells' delay out of 107 late parts; the second read
the partitions at 3.744 to 3.862 ns, the gates at 3.764 to 4.101 ns and the
staging clock pins at 3.375 to 3.603 ns against 3.818 ns, and raised those
pins by 10 buf_4 (15 buffers in all); no clock pin was over the slew limit
at its start. Both rounds' routes ended with no violation. Between them the
first round's reroute cost 1.0 ns: at the second round's start the worst
path ran through ``fanout31875``, a buf_1 at 0.839 pF.

Sign-off on top 23 (the same checks, ``-j 4``, with partition 11's repeated
run in the clone)::

    FAIL  electrical   fail pending/*: nothing fails under the pending row jerboa_tfu:electrical: remove the row
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.78711 ns, u_dealer.head[34]$_DFF_P_/Q to
                       u_directory.u_records.u_main_gate.u_cell/GATE; 108 of 18651 endpoints miss, by 25.85 ns in all
                       fail hold/func/typ_1p20V_25C: -0.05599 ns, u_staging.stream_data[51]$_DFF_P_/Q to
                       u_staging.g_pair[0].g_macro[0].u_memory.u_macro/A_DIN[51]; 9 of 18647 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.14169 ns, u_staging.stream_data[86]$_DFF_P_/Q to
                       u_staging.g_pair[0].g_macro[0].u_memory.u_macro/A_DIN[22]; 51 of 18647 endpoints miss, by 2.873 ns
                       (the same in shift mode)
    OPEN  clocks       fail slew/func/typ_1p20V_25C: 152.18 ps (at most 150), u_staging.stream_data[46]$_DFF_P_/CLK; 1 of 8525 pins over
    PASS  routing, lvs, levels and 19 more
    figures: ... cell_area_um2=1.33e+06 ... power_mw=495.16 ... setup_slack_ns=-0.78711 hold_slack_ns=-0.14169
    SIGNOFF FAIL jerboa_tfu (not signed off): 22 passed; failed: electrical; open: slack, clocks

Every electrical item passes; the check fails only on the pending row left
over from top 21e. The hold misses are the staging macros' write data: the
second round raised those macros' clock pins by 0.3 to 0.4 ns, and its hold
repair timed the new buffers without extracted wire. The staging pins are
now raised in the first round only (commit named with this record), so that
the second round's hold repair sees them on its extraction. On the same
netlists and layout: PORT MAP PASS (the map it writes, ``runs/port_map.rst``,
is the committed one byte for byte), PORT COMPARE PASS (12 of 12), the kit's
Metal table no marker (407 s), ``make measure`` every measurement passes
(channels 29.76 um, fill path 5 cycles, IR drop 0.228% on VDD and 0.234% on
VSS, current density at most 24.9% of the limit), SCAN PASS (4 chains in
3,352 shift cycles, 20 in 6,114), RESET PASS (3 and 11 outputs).
``make flat-timing`` with partition 11 (FLAT TIMING FAIL)::

    func/slow     FAIL setup: WNS -0.787 ns, TNS -25.931 ns, 114 violating endpoints
                  PASS insertion partitions clk: 2.108, 2.101, 2.105, 2.097 ns
                  PASS insertion clk: 4.453 ns ... u_dealer.g_link[3].link_data[57]$_DFF_P_/CLK
                  FAIL skew clk: 0.826 ns over 31149 sinks, 3.627 ns at u_partition_sw/schedule_step_v[19]$_DFF_P_/CLK
                  PASS skew axi_clk: 0.279 ns over 124 sinks
                  boundary setup -0.211 ns: u_partition_nw/fetch_done$_DFF_PN0_/Q -> u_directory.g_slot[56].count_zero
    func/typical  FAIL hold: WNS -0.056 ns (9 endpoints)
    func/fast     FAIL hold: WNS -0.142 ns (51 endpoints)

By sink group (slow, min / mean / max in ns)::

    u_partition_ne      3.789 / 3.916 / 4.140     u_dealer gated      3.774 / 3.905 / 4.453
    u_partition_nw      3.720 / 3.847 / 4.071     u_dealer ungated    3.691 / 3.821 / 4.059
    u_partition_se      3.695 / 3.821 / 4.045     u_directory gated   3.759 / 3.857 / 4.031
    u_partition_sw      3.627 / 3.754 / 3.978     staging macros      3.775 / 3.863 / 3.985

The staging pins now sit with the rest. Skew is set by the dealer's gated
registers, whose groups under one gate span up to 0.68 ns (the link
registers by the partitions' pins, latest 4.453 ns), against the
south-west partition's earliest register at 3.627 ns: the balance raises
only the groups more than 0.2 ns early of their part's mean and cannot take
a late group back. The worst setup paths run from the dealer's head
register into the directory's record buffer. On top 23's final layout (a
probe of register places by name): the head's 468 registers lie at x 1,403
to 3,226 um (centre 2,072 um), the summary buffer's at x 1,322 to 2,904 um,
the directory's slot registers at x 1,423 to 3,634 um (centre 2,361 um), and
its record output registers at x 3,402 to 3,749 um, below the request port
pins, which sit on the north edge at x 2,739 to 3,606 um over the north-east
partition. The head feeds both the slots and the record buffer,
so one of the two is always far from it; a copy of the head's record fields
loaded beside the record buffer would move that distance onto the summary to
head load, which has no logic but its select. That is not built.

Late sink groups
----------------

On top 23's final extraction the balance, run alone on the database (a
probe that sources the flow's procedures, plans, applies and legalizes, and
writes nothing), found no group more than 0.2 ns early of its part's mean,
and 77 gates and partition branches late of the register tree's 3.820 ns; the groups inside the
parts spread widest in one link gate (3.977 to 4.453 ns) and in the
register tree (3.694 to 4.165 ns). The balance now also takes balance
buffers (buf_2, from the tree step's leaf and gate balance or from an
earlier round) out in front of a group that runs more than 0.2 ns late of
its part's mean, as it takes delay cells out in front of a late gate (commit
named with this record). In the same probe: 95 late parts and groups, 58
cells taken out, 7.858 ns of delay in all. No top has been routed with it.
