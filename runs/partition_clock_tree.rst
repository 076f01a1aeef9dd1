Partitions 9 to 11: the partition's own clock tree and bank address registers
=============================================================================

Partition 7's whole sign-off run stayed open on setup (-0.199 ns), on clock
slew at the blend registers (168.9 ps against 150 at the typical corner) and
on the shared ``B_ADDR[7]`` net of banks 0 and 1 (0.696 ns against 0.595),
and flat timing read 3.06 ns of insertion inside the partition against 2.7.
Partitions 9 and 10 use the flow of commit ``f2b433f`` with the partition's
settings and ``flow/filter_partition/clock_tree.tcl`` of commit ``29ed5f1``,
at six threads, in a build folder of their own. Partition 9's first try
started from the main build's synthesis; from its second try on, both runs
use the RTL of commit ``29ed5f1`` (one kept address register per bank),
synthesized again. Partitions 10 and 11 are routed; partition 11 differs
only in its setup margins (commit ``92c06cc``).

Bank address pins
-----------------

The read address of each bank is ``{texture_level[0], bank_y[2:1],
bank_x[5:1]}``. The level bit is the same in all four banks and the row bits
are the same in each pair, so synthesis merged 32 address registers into 15,
and one register drove ``B_ADDR[7]`` of banks 0 and 1.

Partition 9 first tried the flow's macro pin buffers on every bank input
(``buffer_macro_pins``, 200 pins). The pin buffers are dont_touch, and the
long-wire repair right after them stopped on the shared net, whose driver sat
400 um from the two pins::

    [INFO FLW-0090] 200 macro pins buffered
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_bank\[1\].u_fetch/macro_pin_buffer_9515358/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net7726

The address unit now writes each bank's address in a loop of its own under
``(* keep *)``, as the top does for its partition reset flops, and synthesis
keeps all 32 registers (44,156 logic cells against 44,035). The flow's pin
buffers stay off at this level. Behaviour is unchanged: ``signoff run
--only design,bench`` passes on the new RTL with the same rates (951.4, 500.2,
999.2, 223.6 and 497.4 pixels per 1000 cycles).

``fill_texel[56]`` drives one register in bank 1's fetch unit, 400 um away,
and its scan successor. Its 395.3 fF came from a detour in partition 7's
last routes, not from the netlist: partition 8's reroute of the same
placement passed the capacitance check, and so does partition 10's detailed
route (below). Nothing in this change addresses it directly.

Clock tree
----------

The clock pin sits at the inner end of the spine edge under the bank column,
2.85 mm from the farthest register. The tree builder puts the 97 clock gates
and the bank clock pins on its macro tree and the 2,049 ungated registers on
an H-tree, builds a tree under each gate, and balances the two with delay
buffers above the register tree. In partition 7 it clustered the gates over
1,400 um, placed a buffer every 100 um (about 0.11 ns a step), and left the
stall path launched from ``fetch_select`` (under ``u_address``'s fetch gate)
0.67 ns after its capture at ``u_address.step_v``::

    3.0525 ^ fetch_select[15]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    ...
    9.8605 ^ u_address.step_v[4]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)    (7.482 + 2.379)

The partition's clock stage now works as follows
(``flow/filter_partition/clock_tree.tcl`` and ``setup.tcl``):

* the tree builder clusters gates within 300 um, in groups of eight, and
  places buffers every 350 um;
* a buf_16 beside the clock pin drives the wire to both roots, which behind
  the constraints' buf_4 took 0.83 ns;
* roots that the builder left driving 16 or 32 buffers (nine gated trees,
  where the H-tree's upper levels were shorter than a buffer step) are cloned
  on their own input, or split by a buffer level behind a clock gate, to at
  most eight loads;
* registers more than 200 um from their leaf driver get a buf_8 beside them;
* whole buffers, not delay cells, then balance the tree at the slow corner:
  above the register tree's root until the ungated registers meet the gated
  ones, in front of each gate whose registers are early of the mean, and in
  front of each group of registers that is more than 0.04 ns early (502
  buf_8 in partition 10).

Partition 10's clock stage logged::

    [INFO FLW-0120] 24 clock buffers added to nets of more than 8 pins
    [INFO FLW-0122] 74 clock sinks beyond 200 um of their driver moved to 48 leaf buffers
    [INFO FLW-0124] 0 buffers above the register tree: ungated registers 1.824 ns, gated 1.866 ns on average
    [INFO FLW-0125] 8 buffers in front of clock gates: gate means 1.840 to 1.981 ns, every register 1.874 ns on average
    [INFO FLW-0126] 502 buffers in front of early registers

Partition 9's first tree, without the balancing, spread its sinks over 2.01
to 2.56 ns, with the gated registers 0.13 ns later than the ungated ones on
average and one gate loaded by the copies of its root. With the balancing on
a Metal3 estimate the clock stage read 2.06 to 2.40 ns, but the global routes
took the long wires to the gates 0.2 ns faster than the estimate and left the
sinks over 1.88 to 2.48 ns. Partition 10 estimates the tree on Metal4, where
the gates' arrival on the estimate and on the global routes agreed within
0.03 ns for partition 9's tree, and its tree reads as below.

.. list-table:: Clock arrival in ns, clock stage (placement estimate)
   :header-rows: 1

   * - sinks
     - partition 7, slow
     - partition 10, slow
     - partition 7, fast
     - partition 10, fast
   * - ungated registers (2,049)
     - 2.509 / 2.642 / 2.740
     - 1.824 / 1.905 / 1.961
     - 1.176 / 1.236 / 1.318
     - 0.820 / 0.849 / 0.869
   * - gated registers
     - 2.367 / 2.672 / 2.907
     - 1.809 / 1.918 / 2.099
     - 1.173 / 1.297 / 1.425
     - 0.838 / 0.893 / 0.974
   * - clock gates (97)
     - 1.439 / 2.106 / 2.362
     - 0.967 / 1.356 / 1.437
     - 0.745 / 1.039 / 1.163
     - 0.482 / 0.645 / 0.678
   * - bank clock pins (8)
     - 2.630 / 2.841 / 2.891
     - 1.892 / 1.909 / 1.999
     - 1.266 / 1.376 / 1.417
     - 0.882 / 0.888 / 0.925
   * - every sink, spread
     - 0.540
     - 0.291
     - 0.252
     - 0.155

Figures are min / mean / max, midway between early and late, on the
estimate that each run's clock stage used (Metal3 for partition 7, Metal4 for
partition 10).

On the global routes and after the detailed route, with the partition's own
extraction read at sign-off's corner scaling, partition 10's tree reads:

.. list-table:: Clock arrival in ns, partition 10, every sink (min / mean / max, spread)
   :header-rows: 1

   * - stage
     - slow
     - typical
     - fast
   * - clock stage (Metal4 estimate)
     - 1.809 / 1.913 / 2.099, 0.291
     - not read
     - 0.820 / 0.877 / 0.974, 0.155
   * - global route
     - 1.811 / 1.962 / 2.261, 0.449
     - 1.212 / 1.318 / 1.561, 0.349
     - 0.865 / 0.951 / 1.166, 0.301
   * - detailed route, extracted
     - 1.808 / 1.937 / 2.171, 0.363
     - 1.166 / 1.248 / 1.412, 0.246
     - 0.795 / 0.860 / 0.988, 0.193

After the detailed route the ungated registers read 1.929 / 1.968 / 2.171 ns
at the slow corner, the gated ones 1.808 / 1.919 / 2.124, the gates
0.923 / 1.345 / 1.452 and the bank clock pins 1.948 / 1.984 / 2.046. The
worst register clock slew is 52 ps at the typical corner (75 ps slow), on
``u_scoreboard.g_tag[30].odd_entry[17]``. Partition 7's tree read 2.72 ns on
average in ``signoff`` and 3.06 ns at its slowest sink in flat timing, so the
partition now keeps about 0.5 ns of the 2.7 ns allowed at its slowest sink
before the top's driver is counted. The spread of 0.36 ns at the slow corner
still takes half of the 0.7 ns that both levels share.

Setup into routing
------------------

The last repair of placement and of the clock stage now keeps the route's
0.15 ns setup margin (``legal_repair_args``). At placement only two
endpoints were within it; the clock stage closed with no endpoint under it.

Partition 9's global route read -0.022 ns on one endpoint,
``config_level[2]`` into ``u_address.offset_u[21]``, captured 0.40 ns before
its launch on the early tail of the Metal3 tree. Partition 10's global route
reads -0.080 ns (TNS -0.101 ns) on two endpoints, both from ``res_ready``
(``u_blend.fill[3]`` and ``u_address.in_flight[3]``), with the next at
+0.03 ns. Hold is met and the route has no overflow. The input delay there
counts from a reference register at 2.253 ns, while the sinks average
1.962 ns on the global routes::

    2.253    2.253   clock network delay (propagated)
    4.500    6.753 v input external delay
    ...
    1.869    9.351   clock network delay (propagated)    (u_blend.fill[3])
   -0.080   slack (VIOLATED)

``at_mean_arrival`` picks the register nearest the mean when the global-route
stage reads its constraints, before any parasitics are estimated, and on the
routes that register is 0.29 ns late. The input paths lose that much there
and the output paths gain it. Sign-off reads the constraints after its
extraction, and the port paths do not lead the routed layout's list below.

After the detailed route (no violation after the fourth iteration, one
antenna violation repaired in one round), the flow's own extraction at
sign-off's scaling reads -0.194 ns at the slow corner on the stall path, now
from ``fetch_select[92]`` through bank 2's slot check into
``u_address.position_v[7]``. The launch is 0.21 ns after the capture, and two
weak cells in bank 2's fetch unit drive routed wires far longer than their
estimate::

    0.145    0.741    0.704    3.209 v g_bank[2].u_fetch/fanout15767/X (sg13g2_buf_1)
    0.066    0.853    0.700    4.548 ^ g_bank[2].u_fetch/_1784_/Y (sg13g2_nor2_1)

Those are for the ECO's repair on the extracted layout. The worst hold slack
is +0.01 ns, at bank 1's ``A_DIN[25]``.

Sign-off on the routed layout
-----------------------------

``signoff run signoff/filter_partition.toml --only slack,clocks,electrical
-j 1`` ran on partition 10's detailed route, before any ECO, with the
configuration's ``build`` set (``-D``) to a folder whose ``6_final.odb`` links
to ``5_2_route.odb``. It took 7 minutes and ended SIGNOFF FAIL, as a partial
run must: ``clocks`` and ``electrical`` pass every item and fail only because
their pending rows now have nothing under them, and ``slack`` stays open::

    OPEN  slack        41 of 42 items passed, 301 s
            fail setup/func/slow_1p08V_125C: -0.19383 ns (at least 0), fetch_select[92]$_SDFF_PN0_/Q to u_address.position_v[7]$_DFFE_PP_/D; 55 of 11647 endpoints miss, by 2.287 ns in all
    figures: period_ns=7.482 setup_slack_ns=-0.19383 hold_slack_ns=0.006691

.. list-table::
   :header-rows: 1

   * - item
     - partition 7 (whole run, after its ECO)
     - partition 10 (routed, no ECO)
   * - setup, slow corner
     - -0.199 ns, 96 endpoints, TNS -7.466 ns
     - -0.194 ns, 55 endpoints, TNS -2.287 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.007 ns (bank 1 ``A_DIN[25]``)
   * - mean clock arrival, slow / typical / fast
     - 2.723 / 1.758 / 1.221 ns
     - 1.937 / 1.248 / 0.860 ns
   * - clock skew (sign-off figure)
     - not recorded
     - 0.363 ns
   * - port registers from the mean, slow
     - 0.399 ns
     - 0.235 ns
   * - clock slew, typical corner
     - 168.9 ps on 12 pins
     - 51.6 ps, none over
   * - worst input slew, slow corner
     - 0.696 ns at ``B_ADDR[7]``
     - 0.398 ns at bank 2 ``A_DIN[15]``
   * - worst capacitance
     - 395.3 fF at ``fill_texel[56]``
     - 12.3 fF at bank 2 ``B_DOUT[16]`` (macro limit 64)

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ns, slow (partition 7)
     - setup WNS ns, slow (partition 10)
     - hold WNS ns (partition 10)
     - note (partition 10)
   * - placement
     - 0.000
     - +0.153
     - not timed
     - 45.32%
   * - clock tree
     - -0.002
     - +0.176 after the last repair
     - 0.000
     - 50.82%, 685 hold buffers
   * - global route, after repair
     - -0.461 (TNS -6.69)
     - -0.080 (TNS -0.101)
     - 0.000
     - overflow 0, 318 hold buffers
   * - detailed route, own extraction at sign-off's scaling
     - -0.611 (TNS -106.3)
     - -0.194
     - +0.01
     - 0 router violations, 0 antenna violations after one round
   * - ``signoff``, routed layout
     - (-0.199 after the ECO)
     - -0.194 (TNS -2.287)
     - +0.007 (fast)
     - clocks and electrical pass

The detailed route took 46 minutes and converged in five iterations (17,710,
5,902, 5,462, 108 and 0 violations). On the same routed layout ``signoff
--only placement,routing,antenna`` passes (cell area 902,980 um2, wire
length 2.54 m).

Partition 11: a wider margin into the route
-------------------------------------------

The repair after global routing takes its margin from ``legal_repair_args``,
which comes last on its command line, so partition 10's route repair kept
0.15 ns. Partition 11 (``setup.tcl`` of commit ``92c06cc``, in a build folder of its
own) raises both margins to 0.3 ns. Its placement closes at
+0.305 ns and its clock stage at +0.220 ns, with the same tree (sinks 1.809
/ 1.913 / 2.099 ns at the slow corner on the estimate). Its global route
reads +0.020 ns at the slow corner, the input paths from ``res_ready``
leading it and every internal endpoint at +0.2 ns or more
(``u_address.position_v[7]`` at +0.29 ns), with hold met after two hold
buffers and no overflow. The sinks read 1.809 / 1.962 / 2.257 ns there (slow),
1.210 / 1.317 / 1.563 (typical) and 0.863 / 0.950 / 1.171 (fast).

The route does not keep it. The detailed route (no violation after one
antenna round with two diodes) reads the same path at -0.20 ns on the flow's
extraction and in ``signoff``, through the same two cells in bank 2's fetch
unit, whose routed loads are about three times their global-route estimate::

    0.157    0.806    0.746    3.228 v g_bank[2].u_fetch/fanout15767/X (sg13g2_buf_1)
    0.061    0.789    0.653    4.531 ^ g_bank[2].u_fetch/_1784_/Y (sg13g2_nor2_1)

.. list-table:: ``signoff --only slack,clocks,electrical`` on the routed layouts, no ECO
   :header-rows: 1

   * - item
     - partition 10
     - partition 11
   * - setup, slow corner
     - -0.194 ns, 55 endpoints, TNS -2.287 ns
     - -0.202 ns, 34 endpoints, TNS -1.264 ns
   * - hold, fast corner
     - +0.007 ns
     - +0.006 ns
   * - mean clock arrival, slow / typical / fast
     - 1.937 / 1.248 / 0.860 ns
     - 1.921 / 1.237 / 0.853 ns
   * - clock skew (sign-off figure)
     - 0.363 ns
     - 0.351 ns
   * - port registers from the mean, slow
     - 0.235 ns
     - 0.226 ns
   * - clock slew, typical corner
     - 51.6 ps
     - 54.0 ps
   * - electrical
     - passes
     - passes

Partition 11 leaves fewer endpoints for the ECO and is the one to continue
from. Its slowest sink reads 2.147 ns at the slow corner on the flow's
extraction.

Not run or unchecked
--------------------

* No ECO, final stage, GDS or views were run on partitions 10 and 11; their
  databases stop at ``5_2_route.odb``, for the ECO that routes only the
  touched nets. The ECO stage of commit ``f2b433f`` would reroute the whole
  layout.
* The extra sign-off checks listed below ran on partition 10's layout only.
* On partition 10's routed layout ``signoff`` also passes ``placement``, ``routing``,
  ``antenna``, ``size``, ``structure``, ``equiv``, ``crossings``, ``rtl``,
  ``sdc``, ``constrained``, ``exceptions``, ``macros``, ``grid``, ``corners``
  and ``parasitics`` (each run with ``--only``), and ``design`` and ``bench``
  pass on the new RTL. Gatesim, coverage, mutants, power, ir, drc and lvs did
  not run on the new synthesis or layout; there is no GDS.
* Flat timing with the top, and so the skew over both levels and the
  insertion from the top's driver, was not measured. The partition's own
  spread (0.36 ns at the slow corner) leaves the top 0.34 ns of the 0.7 ns.
* The group figures above come from the flow's own extraction and the
  global routes; only the means, the port skew and the slew are sign-off's.
* A trial global route of the same placement on the Metal4 estimate spread
  the sinks over 0.41 ns (the figure in ``setup.tcl``); partition 10's own
  global route read 0.45 ns.
* ``split_by_place`` in ``clock_tree.tcl`` repeats the top's proc of the same
  name; it belongs in the flow library.
