Tops 23h and 24: the ECO's new nets timed with their wires
==========================================================

The ECO's new nets
------------------

Each ECO round of the top reads the routed layout's extraction and repairs on
it. The sessions of top 23's rounds warned ``EST-0027 no estimated
parasitics. Using wire load models`` as the design repair began: with the
extraction read alone there is no parasitics source, so every net that a
repair makes or changes is timed with its pins' load only. Top 23's second
round put ``wire32232``, a buf_1, behind ``u_dealer.head[34]``; the reroute
gave its net 0.256 pF, and it took 1.006 ns at 1.33 ns of slew on the worst
path of the routed top (-0.787 ns, ``top23.rst``). The first round's blind
repairs showed the same way at the start of the second round: -2.021 ns,
with ``fanout31875`` (a buf_1) at 0.839 pF and 3.01 ns.

A probe on top 23's second-round input (one OpenROAD session each way, four
threads) read the extraction alone and the extraction over a placement
estimate of every net, and ran the same design repair:

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS before, ns
     - TNS before, ns
     - design repair
     - WNS after, ns
     - TNS after, ns
   * - extraction alone
     - -2.021
     - -67.246
     - 36 resized, 9 buffers; EST-0027
     - -1.345
     - -4.668
   * - placement estimate, extraction read over it
     - -2.021
     - -67.246
     - 37 resized, 9 buffers
     - -1.055
     - -6.086

The figures before the repair are the same, so the extraction replaces the
estimate on every net it holds; after the repair the new nets carry their
estimated wires. The top's ECO file now makes the placement estimate and
reads the extraction over it before its repairs (``flow/jerboa_tfu/eco.tcl``,
"NEW NETS"). The partition's ECO is unchanged.

Top 23h
-------

Top 23h is top 23's detailed route (``5_2_route``, the RTL of commit
``f29242a``) through both ECO rounds and the final stage again with the flow
of commit ``e3e8f1d`` and the ECO file above (the commit that adds this
record), four threads, in a clone of its
own (the stage commands as ``make`` runs them, from top 23's route). Against
top 23's rounds (flow of commits ``def5ef0`` and ``e94d013``), from each
stage's reports and logs (slow corner for setup, fast for hold, extraction
scaled as sign-off scales it):

.. list-table::
   :header-rows: 1

   * - step
     - top 23
     - top 23h
   * - first round, before the repairs
     - -1.808 ns, TNS -52.757 ns; hold -0.094 ns
     - the same
   * - first round, setup repair (its own estimate)
     - -1.241 to -0.322 ns
     - -1.123 to -0.534 ns
   * - first round, hold buffers; nets routed again
     - 299; 2,208
     - 290; 2,078
   * - second round, before the repairs
     - -2.021 ns, TNS -67.246 ns; hold met
     - -1.354 ns, TNS -18.270 ns; hold -0.004 ns
   * - second round, setup repair (its own estimate)
     - -1.345 to -0.855 ns
     - -1.318 to -0.812 ns
   * - second round, hold buffers; nets routed again
     - 24; 381
     - 10; 522
   * - routed and extracted (final stage)
     - -0.787 ns, TNS -26.221 ns; hold -0.142 ns
     - -0.606 ns, TNS -2.020 ns; hold -0.005 ns

The repairs' own end figures read worse than top 23's, since they now count
the wires of their new nets, and the routed result is better on every line.
Top 23h's worst paths after routing (final stage report):

- -0.606 ns, ``u_dealer.summary[245]`` to the directory's ``slot_conflict``:
  a nand4_1 (``_180744_``, no larger nand4 in the library) drives 0.065 pF at
  1.19 ns of slew (0.993 ns), and the second round sizes only.
- -0.433 ns, ``req_ready`` (input port, 3.7 ns of external delay) into the
  register file's counter gate ``g_counter[2].u_counter_gate``: 2.1 ns of
  wire and buffers across the spine to a gate whose clock pin its own subtree
  places 1.5 ns before the registers' mean (2.510 ns against about 4.0).
- -0.283 and -0.220 ns, ``u_dealer.head[34]`` into the directory's record
  gates (``u_records.u_main_gate``, ``u_spill_gate``), whose clock pins sit at
  2.80 ns for the same reason; top 23's buf_1 ``wire32232`` is gone from it.
- hold -0.005 ns at the fast corner, two staging data pins (``A_DIN[15]`` of
  ``g_pair[0].g_macro[0]``) after the second round's reroute.

The gates' early clock pins are the common cause of three of the four worst
setup paths. Each gated group is balanced to the register tree's mean by
delay in front of its gate, so a gate's clock pin comes the depth of its own
subtree earlier (1.3 to 1.5 ns for these gates, three to four buffer levels
under a slgcp_1). A gate split into copies beside its sink clusters would
take that depth out; it changes the netlist's gate instances that the port
map pairs with the sky130 reference, and is not tried here.

The second round's hold margin
------------------------------

Top 23h's second round ended its hold repair at +0.050 ns, the margin it
repairs to, and its reroute, the last of the flow, left two staging data pins
at -0.005 ns at the fast corner: the reroute took up to 0.055 ns from them.
The top's ECO file then repaired hold to 0.1 ns in the second round (the
first kept 0.05 ns); that was taken back after top 23s (below).

Top 23h's sign-off and flat timing
----------------------------------

``signoff run --only`` all checks but ``drc``, bench, coverage and mutants
(``-j 4``, in top 23h's clone, its own ``--out``); ``size``, ``equiv`` and
``gatesim`` had started before the synthesis netlist was in the clone's build
folder and were run again in a second ``--out`` (all three pass)::

  OPEN  slack        39 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.60558 ns (at least 0), u_dealer.summary[245]$_DFF_P_/Q to slot_conflict$_DFF_PN0_/D; 11 of 18651 endpoints miss, by 1.996 ns in all
        fail hold/func/fast_1p32V_m40C: -0.005348 ns (at least 0), u_staging.stream_data[20]$_DFF_P_/Q to u_staging.g_pair[0].g_macro[0].u_memory.u_macro/A_DIN[20]; 2 of 18647 endpoints miss, by 0.01068 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.005343 ns (at least 0), ...; 2 of 18647 endpoints miss
  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row jerboa_tfu:clocks: remove the row
  figures: ... power_mw=495.15 period_ns=7.482 setup_slack_ns=-0.60558 hold_slack_ns=-0.005348 ...

Every other check run passes: ``lock``, ``design``, ``size``, ``placement``,
``structure``, ``antenna``, ``crossings``, ``grid``, ``parasitics``,
``electrical``, ``corners``, ``power``, ``exceptions``, ``constrained``,
``sdc``, ``routing``, ``macros``, ``ir``, ``rtl``, ``equiv``, ``gatesim``,
``lvs`` and ``levels``. The clock slew that top 23 missed at
``u_staging.stream_data[46]`` (152.18 ps) is met: the ECO's buffer at each
register whose clock slew is over the flow's limit ran in top 23h's rounds and
not in top 23's.

``make flat-timing`` with partition 11 (FLAT TIMING FAIL), from
``build/flat/top23h/summary.txt``::

  func/slow   FAIL setup: WNS -0.606 ns, TNS -2.099 ns, 17 violating endpoints
              PASS skew clk: 0.695 ns over 31149 sinks, 3.636 ns at u_partition_sw/schedule_step_v[19]$_DFF_P_/CLK, limit 0.7 ns
  func/fast   FAIL hold: WNS -0.005 ns, TNS -0.011 ns, 2 violating endpoints
  shift/fast  FAIL hold: WNS -0.005 ns, TNS -0.011 ns, 2 violating endpoints
  worst insertion clk: 4.331 ns in func/slow
  worst insertion partitions clk: 2.108 ns in func/slow
  worst skew axi_clk: 0.291 ns in func/slow
  worst skew clk: 0.695 ns in func/slow

Skew across both levels passes at every corner (top 23: 0.826 ns at the slow
corner), with 5 ps to spare at the slow corner; the latest top sink comes at
4.331 ns against top 23's 4.453 ns. The first round's clock balance on the
extraction took out more in top 23h (FLW-0133: "119 late parts, 52 delay
cells taken out, 11.181 ns taken out in all") than in top 23 ("107 late
parts, 1 delay cells taken out, 4.450 ns taken out in all"); which groups
moved was not traced further.

EST-0104 after the clock reductions
-----------------------------------

A third ECO round on top 23h's layout (an experiment whose setup repair may
buffer, four threads) stopped at its first clock raise::

  [INFO FLW-0133] clk: 72 late parts, 6 delay cells taken out, 0.910 ns taken out in all
  [ERROR EST-0104] inconsistent parasitics state

The clock reductions take delay cells out and swap masters in the database
directly. With the placement estimate as the parasitics source, those edits
are left pending, and the next command that opens the estimator's
incremental update (``insert_buffer`` in the raises) refuses to start. Two
probes on the same input, with a marker after each step, located the stop
at the raises (the first) and ran past it when the estimate is made again and
the extraction read over it right after the reductions (the second; the only
extraction warnings were the nets the reductions had taken out). The top's
ECO file now does that. The nets that the reductions merged keep the part of
their wire that the extraction holds, as every merged net did before the
placement estimate. Top 23h's own two rounds had not stopped on this, and why
they did not was not traced.

A third round on top 23h
------------------------

With the EST-0104 mend, the third round on top 23h's layout (its setup
repair allowed to buffer, hold repaired to 0.1 ns, four threads) ran to the
final stage. Its repair put in 30 buffers and resized 47 cells, its hold
repair 32 buffers, and it routed 2,656 nets again. From the final stage's
report (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
   * - top 23h
     - -0.606
     - -2.020
     - -0.005
   * - top 23h and the third round
     - -0.642
     - -1.391
     - met

The worst path is the same: the setup repair, though free to buffer, left
``_180744_`` (nand4_1, 0.065 pF, 1.196 ns of slew) as it was. A third round
is not taken into the flow.

Slow drivers
------------

The design repair plans its buffers on its own estimate of each wire, which
reads ``_180744_``'s net lighter than the extraction does, so neither the
design repair (the slew is over the flow's 1 ns limit) nor the setup repair
buffers it. The top's ECO file now gives each output on a failing setup path
whose slew is over the limit, and whose cell has no larger size, a buf_4 at
its own place in front of its loads (``buffer_slow_drivers``, FLW-0139). A
probe on top 23h's layout and extraction (one session, two threads) found two
such drivers (``_126679_/Y`` and ``_180744_/Y``); with their buffers the worst
slack read -0.470 ns against -0.606 ns (TNS -1.875 ns against -2.020 ns), and
the path through ``_180744_`` +0.322 ns, on the extraction for every net but
the two split ones, which carry the placement estimate.

Top 24
------

Top 24 is the first build with the floorplan's clear row above the south
staging macros' pin edge (commit ``9937ae7``) and the routed balance of commit
``e3e8f1d`` in its clock tree: ``make THREADS=8 top-gds`` in a clean clone
of commit ``e3e8f1d`` holding partition 11, from synthesis (the RTL of commit
``f29242a``). Its first ECO round ran with the top's ECO file of commit
``b4ac270`` (placement estimate under the extraction), its second with that
of commit ``fdcf4c9`` (the estimate made again after the clock reductions);
the slow drivers' buffers came after both had started. Stage by stage, from
the stage reports and logs, against top 23 (the same RTL, the floorplan and
clock files before those commits):

.. list-table::
   :header-rows: 1

   * - stage
     - top 23
     - top 24
   * - placed (slow)
     - 0.000 ns
     - 0.000 ns
   * - clock tree
     - -0.486 ns, TNS -0.781 ns
     - -0.662 ns, TNS -1.284 ns
   * - global route
     - -0.284 ns; hold -0.210 ns; overflow 80 (Metal5 68, Metal3 11)
     - -0.457 ns; hold -0.154 ns; overflow 331 (Metal5 236, Metal3 81, Metal4 11, TopMetal1 3)
   * - detailed route (violations)
     - 0 after its first call and each antenna round
     - 118 after the first call's ten iterations, 274 after three antenna rounds
   * - first ECO round, before the repairs
     - -1.808 ns, TNS -52.757 ns
     - -1.819 ns, TNS -56.291 ns
   * - first round: repair (its own estimate), hold buffers, nets routed again, router violations
     - -1.241 to -0.322 ns; 299; 2,208; 0
     - -1.205 to -0.808 ns; 126; 2,613; 28 (Metal2 shorts and spacing near x 2,200 um, y 1,690 um)
   * - second round, before the repairs
     - -2.021 ns, TNS -67.246 ns
     - -2.036 ns, TNS -11.426 ns (``u_register_file.g_counter[1].carry_in[3]``)
   * - second round: repair (its own estimate), hold buffers, nets routed again
     - -1.345 to -0.855 ns; 24; 381
     - -2.036 to -0.847 ns; 61; 3,147

Top 24 then ran on to GDS (second round: 8 router violations after its
antenna rounds; the slow-driver buffers were not in its rounds). Its final stage
reads setup -2.686 ns at the slow corner (TNS -7.934 ns) and hold met; the
worst path starts at ``u_dealer.summary[192]``, whose Q net came out of the
second round's reroute at 0.682 pF (1.396 ns, 2.09 ns of slew): that round
routed 3,147 nets again, and of the 278 whose new guides grew more than twice
or that reach a port, 82 lay too far from their old guides to keep them
(FLW-0099). ``signoff run --only`` all checks but ``drc``, bench, coverage and
mutants (``-j 4``, in the clone, its own ``--out``; SIGNOFF FAIL, 20 checks
pass)::

  FAIL  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 9 pins over; worst wire24612/A 3.16 ns (at most 2.507), _176251_/B1 2.802 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_dealer.summary[192]$_DFF_P_/Q 682.1 fF (at most 600), u_dealer.summary[198]$_DFF_P_/Q 667.2 fF (at most 600)
  OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -2.6856 ns (at least 0), u_dealer.summary[192]$_DFF_P_/Q to slot_conflict$_DFF_PN0_/D; 31 of 18651 endpoints miss, by 8.248 ns in all
  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row jerboa_tfu:clocks: remove the row
  FAIL  lvs          10 of 11 items passed
        fail shorts: 1 shorts: VDD [_092608_/VDD (1239.60, 1449.63)] with clknet_5_22_0_u_staging.stream_clk [clkload104/A (2279.76, 1374.03)]
  FAIL  routing      4 of 6 items passed
        fail rules/Short/Metal4: 2 ...: VDD and clknet_5_22_0_u_staging.stream_clk at 2247.360 1314.600 um, VDD and clknet_5_22_0_u_staging.stream_clk at 2247.360 1317.637 um
        fail shorts: 1 shorts: VDD to clknet_5_22_0_u_staging.stream_clk on Via4 at 2247.360 1314.600 um
  figures: ... cell_area_um2=1.3611e+06 ... power_mw=497.79 period_ns=7.482 setup_slack_ns=-2.6856 hold_slack_ns=0.016149 ...

The clock slew is met (``clocks`` fails only on the pending row that top 23
needed, which the clone still held), hold is met in both modes at every
corner (+0.016 ns), and the short is one of the router's violations left in
the spine's middle. ``make port-map`` (PORT MAP PASS) and ``make port-compare`` (PORT COMPARE
PASS) passed on its netlists, and ``make scan-sim``, ``make reset-sim`` and
``make measure`` (0 of 8 measurements failed) on its layout. ``make
flat-timing`` with partition 11 (FLAT TIMING FAIL, from
``build/flat/top24/summary.txt``)::

  func/slow   FAIL setup: WNS -2.686 ns, TNS -8.962 ns, 38 violating endpoints
  worst insertion clk: 4.443 ns in func/slow
  worst insertion partitions clk: 2.108 ns in func/slow
  worst skew axi_clk: 0.326 ns in func/slow
  worst skew clk: 0.570 ns in func/slow

Hold is met flat in both modes at every corner, and skew across both levels
is 0.570 ns at the slow corner (top 23h: 0.695 ns).

The second rounds with a 0.1 ns hold margin routed far more nets again than
top 23h's second round at 0.05 ns (522): top 24's 3,147, top 23h's third
round 2,656. Why the count grows that much more than the hold buffers do (61
and 32) was not traced, and the margin stays under watch.

Top 24's global route has four times top 23's overflow, and its detailed
routes end with violations in the spine's middle (x 2,100 to 2,250 um, y
1,300 to 1,700 um, the directory's slot logic), where top 23's converged. The
clock tree differs as well as the row: its first ECO round raised 206 early
sink groups with 324 buffers (top 23h: 14 groups, 19 buffers). Which of the
two changes brought the congestion was not traced.

The kit's nwell table alone
---------------------------

To check the NW.b1 row without a whole ``drc`` run (about two hours), the
kit's DRC script ran its nwell table alone on top 23h's GDS (``--table=nwell
--no_beol --no_density --no_offgrid --no_angle --no_recommended
--disable_extra_rules``, 687 s). It executed NW.b1 and reported no marker.
Top 23h keeps the floorplan under which the whole ``drc`` runs of tops 21e and
19 found NW.b1 twice, and top 23 and 23h were never run whole, so whether
top 23h has those markers is not known; the table alone is not taken as a
stand-in for sign-off's ``drc``, and was not run on top 24.

Top 23s, and the hold margin taken back
---------------------------------------

Top 23s is top 23h's first round through a second round again with the
flow of commit ``d9dfa5d`` (the slow drivers' buffers, the estimate after the
clock reductions and the 0.1 ns hold margin), four threads, to the final
stage. Its second round buffered three slow drivers (``_123730_/Y`` 1.060 ns,
``_126679_/Y`` 1.410 ns, ``_180744_/Y`` 1.187 ns of slew), found 1,284
endpoints under the hold margin and put in 137 hold buffers, and routed 2,881
nets again (top 23h's second round: 10 hold buffers, 522 nets), with no router
violation at the end. From the final stage's report:

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
   * - top 23h
     - -0.606
     - -2.020
     - -0.005
   * - top 23s
     - -0.822
     - -2.309
     - met

The worst path still ends at ``slot_conflict``. The three second rounds that
repaired hold to 0.1 ns (top 24, top 23h's third, top 23s) routed 2,656 to
3,147 nets again and none came out better on setup than top 23h, whose second
round kept 0.05 ns; top 24's left a 0.682 pF net behind. The top's ECO file
keeps 0.05 ns in both rounds again. The slow drivers' buffers stay: they have
been measured only in the probe and in top 23s, where the larger reroute
comes with them, so their routed effect alone is not known. Top 23s was not
run through sign-off.
