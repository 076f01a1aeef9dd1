Top 32's ECO rounds
===================

Top 32, the first top layout of the current RTL (commit ``76f46c3``), was
built again from synthesis in an empty build folder on commit ``ee604df``
(the same RTL and flow), to carry it through its ECO rounds to GDS and
sign-off. It did not get there: this record gives the state in which the
run was stopped, and what was run beside it.

Partition 11 rebuilt, and its whole run
---------------------------------------

``make THREADS=8 partition-views partition-gds`` rebuilt partition 11 from
synthesis on commit ``ee604df`` in 52 minutes, beside the top's synthesis
(``make THREADS=4 synth-top``). Its cell area is 904,217.1 um2, as in every
rebuild before. Its whole run, ``signoff run signoff/filter_partition.toml
-j 2`` on that layout (no ``--record``), ended SIGNOFF PASS with 30 checks
passed (not applicable: ``frozen``, ``rebuilt``, ``levels``, ``faults``):
setup +0.080249 ns and hold +0.030967 ns, power 98.934 mW, ``drc`` with no
marker after 9,353 s, and the bench's figures equal to those in
``runs/signoff.csv``.

The top's function checks
-------------------------

``signoff run signoff/jerboa_tfu.toml --only
lock,design,bench,coverage,mutants,size -j 2`` on commit ``ee604df``: all six
pass (SIGNOFF PARTIAL, the layout checks not run). The two surviving mutants
are those listed before: 19 (``g_slot[54].promote`` stuck at 0) and 106
(``g_slot[32].pending_hold[5]`` stuck at 0).

The top rebuilt
---------------

``make THREADS=12 top-gds`` ran from synthesis on the rebuilt partition,
while the partition's whole run took the other cores. Twelve threads in
place of eight changed no figure: every stage up to the first ECO round's
reroute gave the same figures as the first build of top 32
(``runs/prefetch_pairs.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - top 32, rebuilt (both builds alike)
     - wall time at twelve threads
   * - synthesis
     - 56,196 logic cells
     - under a minute
   * - placed, setup WNS / TNS (ns)
     - -0.024 / -0.024
     - 15 minutes (floorplan and placement)
   * - after the tree, setup WNS / TNS (ns)
     - -0.278 / -0.496, hold met
     - 30 minutes
   * - global route, setup WNS / TNS (ns), hold WNS / TNS (ns)
     - -0.316 / -3.286; -0.404 / -0.583 (``counter_write`` crossing, fast corner)
     - 12 minutes
   * - detailed route, violations
     - 52,022 after the router's first pass, 117 after nine iterations
     - about 44 minutes
   * - antenna rounds
     - 127 and 5 diodes; 199 violations after them
     - about 38 minutes
   * - routed layout on the ECO's own extraction, before the repairs
     - setup -2.003 ns (TNS -267.8 ns), ``u_staging.write_beat[2]`` into a staging macro's data pins; hold -0.234 ns (TNS -1.337 ns); ``axi_clk``: -0.471 ns, ``s_axi_araddr[6]`` into ``s_axi_rdata[8]``
     - 4 minutes (extraction)

Where the route's violations lie
--------------------------------

The route stage's report after its antenna rounds lists 199 violations
(shorts on Metal4 70, Metal3 42, Metal5 26, Metal2 7; spacing on Metal5 32,
Metal2 17, Metal3 1, Metal4 1; Via4 3), as in the first build. 159 lie at
the north staging pair and 40 at the south pair, and 107 involve VDD or VSS.
The staging macros of the north pair span y = 1,723.68 to 1,842.46 um, those
of the south pair y = 1,202.04 to 1,320.82 um, each with its pin edge toward
the spine. The shorts to the supplies are signal wires on Metal4 that run 3
to 7 um into a macro from its pin edge, across its upright Metal4 supply
pins, to reach a Metal2 pin::

    violation type: Short
        srcs: net:net24844 net:VDD
        bbox = (2067.2600, 1727.3150) - (2067.4600, 1730.9650) on Layer Metal4

The first ECO round
-------------------

The round took 2 surplus delay cells and 10 buffers in 2 chains out, put in
140 buffers on 378 nets in its design repair, and its setup repair ended on
its own estimate at -0.738 ns (TNS -99.5 ns; 12 buffers removed, 236 cells
resized), on ``fetch_done`` from partition SW into the directory's
``g_slot[18].count_zero``. Hold repair found 424 endpoints and put in 115
buffers (+0.050 ns on its estimate). It touched 4,421 nets and routed them
again; 458 of the 626 port nets or nets whose guides had grown kept their
old guides.

.. list-table::
   :header-rows: 1

   * - reroute of the first round
     - violations
   * - router's first pass, then iterations 1 to 9
     - 24,372; 6,179; 5,523; 1,181; 834; 593; 547; 525; 468; 401
   * - first antenna round (33 nets, 63 diodes), first pass, then iterations 1 to 9
     - 4,299; 1,137; 1,045; 724; 693; 672; 649; 638; 607; 606
   * - second antenna round (2 nets, 2 diodes), first pass, then iterations 1 to 9
     - 1,020; 861; 862; 817; 801; 797; 796; 783; 780; 773

A third antenna check found no violation, and the round wrote its database
(``5_3_eco.odb``) with 773 router violations, 1 h 37 min after the route
stage's database. Each reroute of the round starts from the violations that
the one before it left and ends above them: the second antenna round's
first pass, which routed two nets again, read 1,020 against the 606 before it.

The 401 violations after the round's own reroute lie mostly at the north
staging pair's pin edge: 140 in the 100 um square about x = 2,100 um, y =
1,750 um, 48 about x = 2,200 um, 45 about x = 1,600 um, and 25 at the south
pair about x = 2,100 um, y = 1,300 um. 194 of them involve VDD or VSS. By
layer: shorts on Metal5 128, Metal4 121, TopMetal1 21, Metal2 10, Metal3 5;
spacing on Metal5 55, TopMetal1 27, Metal4 22, Metal2 7, Metal3 1; Via4 4.

The 773 violations that the round ended with: shorts on Metal4 239, Metal5
196, TopMetal1 51, Metal2 44, Metal3 31; spacing on Metal5 97, TopMetal1 53,
Metal2 34, Metal4 22, Metal3 1; Via4 5. 701 lie at the north staging pair
(y above 1,600 um) and 72 at the south pair, and 385 involve VDD or VSS. The
layout after the round is pictured in ``runs/pictures/top32_eco1.png``,
written by ``scripts/layout_picture.tcl``.

The second ECO round
--------------------

The second round's extraction of that layout, before its repairs
(``5_4_eco_before.txt``), read setup -3.488 ns at the slow corner (TNS
-290.7 ns) and hold -0.029 ns (TNS -0.076 ns), with 190 pins over the
flow's 1 ns slew limit (up to 6.95 ns) and 7 over their capacitance limit
(up to 1.35 pF against 0.60). The worst path runs from
``u_staging.write_beat[2]`` through a chain of eight placement buffers
(buf_1 and buf_2, 0.55 to 0.71 ns each) into ``_114258_``, an o21ai_1 that
drives 0.278 pF at 4.14 ns of slew (3.24 ns of delay), and on into a
staging macro's ``A_DIN[22]``: the route after the first round is worse
than the one before it (-2.003 ns on the same path).

The round took one surplus delay cell out, put in 34 buffers on 96 nets in
its design repair, and its setup repair (sizing and cloning only) ended on
its own estimate at -1.058 ns (TNS -114.3 ns, 576 cells resized), on
``slot_conflict``. Hold repair found 180 endpoints and put in 85 buffers
(+0.050 ns on its estimate). It touched 1,605 nets and routed them again;
124 of 157 port nets or nets whose guides had grown kept their old guides.

.. list-table::
   :header-rows: 1

   * - reroute of the second round (twelve threads)
     - violations
   * - router's first pass, then iterations 1 to 9
     - 7,770; 1,355; 1,140; 202; 139; 135; 132; 124; 121; 94
   * - antenna check after it
     - 10 nets, 13 diodes put in; the reroute after them was stopped (451 violations at 60% of its first pass)

The 94 violations that the round's own reroute left: shorts on Metal5 27,
TopMetal1 21, Metal4 21, Metal2 4; spacing on TopMetal1 13, Metal5 8. 90 lie
at the north staging pair and 4 at the south pair, and 52 involve VDD or
VSS. The round took 36 minutes up to the end of that reroute.

The run was stopped there, by its process id, so that this work could land
within the working session: the second round's database, the final stage,
the GDS and any sign-off run of the top were not reached.

What this leaves
----------------

No top layout of the current RTL has GDS or a sign-off run. The last
finished top layout is top 25, on the RTL of commit ``8ed99bb``.

The first round's reroutes ended with more violations than the route stage
left (773 against 199), and the second round's with fewer (94), and nearly
all of them lie where the route stage's lie: at the staging macros' pin
edges, where the router reaches the macros' Metal2 pins
from above and meets their upright Metal4 supply pins. Top 25, whose route
stage left 4, ended its second round with none. A floorplan or pin-access
change at those edges is what the next layout needs; it was not made here.

At twelve threads the top took 2 h 19 min from its floorplan to the route
stage's database, the first round 1 h 37 min and the second round's repairs
and reroute 36 minutes. With
the partition's rebuild (52 minutes) ahead of it, a top built from an empty
build folder does not reach its GDS and sign-off within one working session
on this machine.
