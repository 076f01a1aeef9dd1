Top 25: clock-gate enables off late signals, and early endpoints raised
=======================================================================

Early endpoints
---------------

Top 23h's second worst path after routing ends at ``slot_conflict``. Its
path report clocks the launch register at 4.210 ns and ``slot_conflict`` at
3.681 ns (``runs/top24.rst``); most of the 0.53 ns is sign-off's derate (5%
late on the launch clock, 5% early on the capture clock, about 0.39 ns at
this insertion), and on the extraction without derate ``slot_conflict``
sits at 3.875 ns against a register tree mean of 3.827 ns. The ECO's balance
brings early sink groups up to their part's mean and no further, so a
register at the end of a long path gains nothing from it.

The top's ECO file now gives each register at the end of a failing setup
path buffers of its own in front of its clock pin, above the mean where
need be (useful skew) (``raise_early_endpoints``,
FLW-0141 to FLW-0143): as many buf_2 (0.1 ns each at the slow corner) as the
miss needs, up to 0.3 ns above the register tree's mean, and only where the
paths that the register launches have that much setup slack and hold at its
inputs has it at the fast corner (0.05 ns a buffer there). The ceiling keeps
a raised register below the latest sinks of both levels (flat timing of top
23h: 4.331 ns, against a register tree of 3.827 ns on the extraction), so
that skew across the levels does not grow, and within sign-off's 0.5 ns of
the mean for registers on port paths.

A probe on top 23h's final layout and extraction (one OpenROAD session, two
threads; the placement estimate under the extraction as in the ECO, then
the slow drivers' buffers, then the raise, with a ceiling of 0.2 ns and the
slow corner's step for hold) put one buffer at ``slot_conflict`` and one at
``u_register_file.g_counter[2].carry_in[3]``, and left ``count_zero`` for
its hold (0.109 ns at the fast corner)::

    [INFO FLW-0142] slot_conflict$_DFF_PN0_/CLK: 0.153 ns below the ceiling, slack -0.470, 1 buffers (launch 1.266, hold 0.277 ns)
    [INFO FLW-0141] u_directory.g_slot[56].count_zero$_DFF_PN1_/CLK: 0.230 ns below the ceiling, slack -0.189, not raised (launch 0.696, hold 0.109 ns)
    [INFO FLW-0142] u_register_file.g_counter[2].carry_in[3]$_SDFF_PN0_/CLK: 0.101 ns below the ceiling, slack -0.113, 1 buffers (launch 3.090, hold 0.380 ns)

.. list-table::
   :header-rows: 1

   * - step of the probe
     - WNS, ns
     - TNS, ns
     - ``slot_conflict``, ns
   * - extraction over the placement estimate
     - -0.606
     - -2.020
     - -0.606
   * - slow drivers' buffers (``_126679_/Y``, ``_180744_/Y``)
     - -0.470
     - -1.875
     - -0.470
   * - early endpoints raised
     - -0.433
     - -1.691
     - -0.382

The worst path left is the register file's counter gate from ``req_ready``,
which the RTL change of commit ``8a3a50d`` takes away
(``runs/rtl_after_freeze.rst``). The ECO file uses a ceiling of 0.3 ns and
a fast-corner step of 0.05 ns for the hold bound.

Top 25's placement, and two floorplans judged at placement
----------------------------------------------------------

Top 25 is built by ``make THREADS=8 top-gds`` in a clean clone holding
partition 11, from synthesis, with the RTL of the clock-gate change. Its
first placement (commit ``8a3a50d``) read -0.808 ns at the slow corner from
``req_ready`` into the tile counter's registers, which the counters' second
RTL change (commit ``8ed99bb``) brought to -0.307 ns
(``runs/rtl_after_freeze.rst``); top 25 was then built again from synthesis
on that RTL and goes on from that placement. Its clock-tree stage reads
-0.774 ns on the same path, since port budgets count from the registers'
mean arrival with the late derate and the capture register takes the early
one (0.39 ns at 4 ns of insertion). The request pins sit at the north row's
east end (x 3,576 um), and the counter's registers in the spine's middle
(x 968 to 2,979 um): the event crosses 1.7 ns of wire buffers.

Two floorplan changes were judged at placement (``3_place`` timing report,
slow corner, ideal clocks), each from the same synthesis in a clone of its
own:

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - worst setup path
     - WNS, ns
   * - top 25
     - as top 24
     - ``req_ready`` to ``u_register_file.counter_value[74]``
     - -0.307
   * - top 26
     - the request pins in the middle of the north row, between the halves of the fill pins
     - ``u_partition_ne`` (``fetch_done``) to ``u_directory.g_slot[55].count_zero``
     - -1.041
   * - top 27
     - each status counter's registers and gate placed FIRM at the spine's end nearest its event's pin, through the global placement
     - ``u_partition_se`` to ``u_directory.g_slot[55].count_zero`` (the next at +0.003 ns)
     - -0.165

With the request pins in the middle, the directory followed them and its
slot registers moved away from the north-east partition's ``fetch_done``;
top 26 was stopped after its placement and its floorplan is not taken. A
first version of top 27 fenced the counters in exclusive regions, and its
global placement diverged (``GPL-0304``, a step length of nan at the first
iteration); the counters' cells are therefore placed in rows by the
floorplan, FIRM through the global placement, and PLACED again after it
(``flow/jerboa_tfu/floorplan.tcl``, "STATUS COUNTERS";
``flow/place_global.tcl``).

Top 27 went on to the global route at four threads (the floorplan of commit
``ed62d8d``, whose row above the south staging pair is still cleared over the
macros' width only), beside top 25 (eight threads), and was stopped there:

.. list-table::
   :header-rows: 1

   * - stage
     - top 25
     - top 27
   * - placed (slow, ideal clocks)
     - -0.307 ns (``req_ready`` into the tile counter)
     - -0.165 ns (``u_partition_se`` into the directory)
   * - clock tree
     - -0.774 ns (``req_ready`` into the tile counter)
     - -0.681 ns (``u_partition_se`` into the directory)
   * - global route
     - -0.391 ns (``req_ready`` into the tile counter); overflow 156 (Metal5 128, Metal3 26)
     - -0.819 ns (``u_partition_se`` into the directory); overflow 70

Top 27's tile counter path is off the list of worst paths at every stage, and
its global route has less than half of top 25's overflow. Its worst path at
the global route is ``fetch_done`` of the south-east partition into the
directory's slot counters, through a nand3_1 and an a22oi_1 that each drive
about 0.06 pF at 0.85 to 0.97 ns of slew (0.819 and 1.049 ns), below the
flow's 1 ns slew limit, so neither repair took them up; whether the placement
of the counters moved the directory, or the two weak gates are the only
cause, was not traced. The floorplan with the counters at the spine's ends
stays in the flow; no top has been routed with it.

Top 24's whole drc run, and the clear row made as wide as the halo
------------------------------------------------------------------

``signoff run --only drc`` on top 24's GDS (the first top with the cleared
row above the south staging pair's pin edge, commit ``9937ae7``), in its
clone, with an ``--out`` of its own: 7,390 s, one item failing::

  OPEN  drc          3 of 4 items passed, 7390 s
        fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
             at (2711.21, 1321.83), (1896.17, 1321.83), (1926.57, 1321.83) and 1 more

The two markers that tops 19 and 21e had along the macros' channel edges
are gone, and four stand at the four outer corners of the cleared stretches
(the macros span x 1,111.62 to 1,896.10 um and 1,926.66 to 2,711.14 um, top
edge y 1,320.82 um): the row was cleared over each macro's width alone, and
the cells beside the cleared stretch keep their n-well within 1.8 um of the
macro's corner. No other rule has a marker; the partitions and the staging
macros are checked as black boxes, and density was not checked, as in every
top run. The floorplan now clears the row as wide as the macro's halo (10 um
beyond each side). No top has been built with it yet.

Top 23k: top 23's route through the current ECO
-----------------------------------------------

Top 23k is top 23's detailed route (``5_2_route``, the RTL of commit
``f29242a``, before the clock-gate change) through both ECO rounds and the
final stage at eight threads in a clone of commit ``b3314e9``, with the ECO
file of commit ``b484266`` copied in (the slow drivers' buffers, the
estimate after the clock reductions, 0.05 ns of hold margin in both rounds,
and the early endpoints raised in both rounds up to 0.3 ns above the mean),
to GDS. The first attempt stopped after its first round's route, since the
clone's build folder had no reports folder for the router's marker file;
the round was run again from its saved extraction. From the stage logs and
reports, against top 23h (the same route):

.. list-table::
   :header-rows: 1

   * - step
     - top 23h
     - top 23k
   * - first round: early registers raised
     - none
     - 84 registers, 109 buffers
   * - first round: setup repair (its own estimate), hold buffers, nets routed again, router violations
     - -1.123 to -0.534 ns; 290; 2,078; 0
     - -0.945 to -0.534 ns; 289; 2,249; 0
   * - second round: slow drivers, early registers, repair, hold buffers, nets routed again
     - none; none; -1.318 to -0.812 ns; 10; 522
     - 3; 13 registers, 18 buffers; -0.812 to -0.803 ns; 1; 748
   * - ``signoff`` setup (slow)
     - -0.60558 ns, 11 endpoints, 1.996 ns in all
     - -0.43384 ns, 15 endpoints, 1.651 ns in all
   * - ``signoff`` hold
     - -0.005348 ns (fast, staging data pins)
     - -0.20848 ns (fast; -0.199 slow), ``u_staging.head_column[5]`` scan data pin
   * - flat skew, slow / typical / fast
     - 0.695 / 0.547 / 0.432 ns
     - 0.899 / 0.632 / 0.477 ns

``signoff run --only`` all checks but ``drc``, bench, coverage and mutants
(``-j 4``, its own ``--out``): 23 checks pass, ``routing``, ``lvs``,
``levels``, ``electrical`` and ``clocks`` among them, and ``slack`` fails
(power 495.36 mW). The worst setup path is the register file's counter gate
from ``req_ready`` (-0.434 ns), which the RTL change takes away; the path
through ``_180744_`` to ``slot_conflict`` is at -0.261 ns. ``make port-map``
(PORT MAP PASS), ``make port-compare`` (PORT COMPARE PASS), ``make
scan-sim`` (20 chains), ``make reset-sim`` and ``make measure`` (0 of 8
failed) pass on it; the kit's Metal table reports no marker.

The raises cost hold and skew. ``u_staging.head_column[5]``, raised by
three buffers in the second round on 0.279 ns of hold at its inputs, came
out of the last reroute as the latest of the 31,149 clock sinks (4.526 ns in
flat timing, against 4.331 ns in top 23h) and 0.208 ns short of hold at its
scan data pin, which the chain's previous register drives directly; the
leaf wire in front of the new buffers reads 0.34 ns at the fast corner. A
raise in the second round is timed on no extraction before the end. The ECO
file therefore raises registers in the first round only, as it raises the
staging macros' clock pins, and no higher than the balance's window (0.2 ns
above the mean), so that the second round measures them on its extraction,
takes back what the route added beyond the window and repairs hold on them.
Top 23k is not taken as the best top.

Top 25 to GDS
-------------

Top 25 went on from its clock tree at eight threads through the global and
detailed route, both ECO rounds with the ECO file of commit ``3eefd00``
(early registers raised in the first round only, up to 0.2 ns above the
mean), and the final stage, to GDS. From the stage reports and logs (slow
corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - step
     - top 25
   * - global route
     - -0.391 ns; overflow 156
   * - detailed route (violations)
     - 4 after the antenna rounds
   * - first round: early registers raised, setup repair (its own estimate), hold buffers, nets routed again, router violations
     - 197 registers, 342 buffers; -0.879 to -0.780 ns; 107; 3,314; 5
   * - second round, before the repairs
     - -1.038 ns (``u_staging.write_beat[2]`` into a staging macro's ``A_DIN``)
   * - second round: setup repair, hold buffers, nets routed again, router violations
     - -1.038 to -1.017 ns; 44; 780; 0
   * - final stage
     - -0.575 ns (``req_ready`` into the tile counter), then -0.530 ns (``fill_valid`` into ``u_staging.u_stream_gate``), -0.453 ns (``u_partition_nw`` into the directory)

``signoff run --only`` all checks but ``drc``, bench, coverage and mutants
(``-j 4``, its own ``--out``; SIGNOFF FAIL, 21 checks pass, ``routing``,
``lvs``, ``clocks`` and ``antenna`` among them)::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_dealer.g_link[1].u_link_gate.u_cell/SCE 7.966 ns (at most 2.507), u_dealer.u_summary.u_main_gate.u_cell/SCE 7.955 ns (at most 2.507)
  OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.53468 ns (at least 0), req_ready to u_register_file.counter_value[74]$_SDFFE_PN0P_/D; 61 of 18651 endpoints miss, by 12.2 ns in all
  FAIL  levels       0 of 1 items passed
        fail filter_partition: build/signoff/filter_partition/report.json says PASS, but changed since: rtl/top/skid_buffer.sv, rtl/top/register_file.sv, ...
  figures: ... power_mw=502.99 period_ns=7.482 setup_slack_ns=-0.53468 hold_slack_ns=0.025047 ...

Hold is met in both modes at every corner. ``levels`` fails because the
partition's whole run predates the RTL change (the partition's bench runs
inside the top's); it is run again. The slew misses are on nets that the
first round's design repair made (``load_slew`` buffers, each a buf_8
driving a long wire into a ``wire`` buffer, 3.3 to 4.2 ns of slew), and
two of them feed the scan-enable pins of seven of the dealer's clock gates;
why the routed wires came out that much longer than the repair planned was
not traced. ``make flat-timing`` with partition 11 (FLAT TIMING FAIL, from
``build/flat/top25/summary.txt``): setup -0.524 ns (69 endpoints), hold met,
skew 0.697 ns at the slow corner (0.484 typical, 0.378 fast), top insertion
4.795 ns and partition insertion 2.102 ns, both within their limits. ``make
port-map`` (PORT MAP PASS) and ``make port-compare`` (PORT COMPARE PASS)
pass on its netlists, and the kit's Metal table reports no marker.

The RTL change took the clock gates off the worst paths, but the tile
counter's registers in the spine's middle still miss from ``req_ready``
(-0.535 ns): its wire from the north row's east end is what top 27's
floorplan moves. ``fill_valid``, an input pin, still reaches a gate enable
(the staging stream gate, ``stream_load = fill_valid & fill_ready``), the
case the counters had; giving that gate the same treatment is not done. The
second round's worst paths started at ``u_staging.write_beat[2]``, whose
loads hang on a chain of placement buffers (buf_1 and buf_2 at 0.6 to 0.96
ns of slew each, under the flow's 1 ns limit); they are not among the final
stage report's worst paths. Against top 23h, top 25's setup is 0.07 ns better and its
hold met, with more failing endpoints (61 against 11) and the slew misses.

Top 25's scan, reset and measurements
-------------------------------------

``make scan-sim`` (20 chains, 6,114 shift cycles) and ``make reset-sim`` (11
control outputs known for 400 cycles) pass on top 25's layout. ``make
measure`` ran while the partition's whole ``signoff`` run, started again on
the current RTL, had emptied ``build/signoff/filter_partition``: the IR drop
and the partition's current density failed on the missing report, and the
other six items pass (channels 29.76 um, fill path 5 cycles, the top's
current density at most 26.0% of the limit). It was not run again before
this record.
