Register port in test mode, counter steps and steep bands
=========================================================

Three RTL changes after the freeze, each with a failing testbench run or check
behind it, and a floorplan change at the top's staging macros. The partition's
RTL is unchanged, so partition 11 stands and was signed off again on the new
RTL. The top was laid out anew as top 30.

Register port in test mode
--------------------------

The top's test enable (``test_mode`` or ``scan_en``) opened every clock gate,
and the register file keeps its write address, write data and strobes,
CONTROL, LEVEL, WIDTH, HEIGHT and ``s_axi_rdata`` only behind closed gates.
``test_mode`` is set while it holds the core in reset, and the AXI domain
keeps running then, so those registers loaded at every ``axi_clk`` edge from
the idle bus. The four gates of the AXI domain now take ``scan_en`` alone as
their test enable. The counter gates keep the full test enable, since their
domain is in reset whenever ``test_mode`` is set.

The testbench's master now drives other payloads while a valid is low
(``+idle_payload=1``), writes to every configuration register on the idle
write channels while ``test_mode`` is set, and adds three 20-cycle core resets
with ``test_mode`` set around register accesses (``+test_mode_access=1``): no
transfer, a WIDTH write split across the window, and a WIDTH read held with
``s_axi_rready`` low. Both are on in the test-mode core-reset run. On the RTL
of commit ``07e4bbf`` that run failed with 28 errors, among them::

    BENCH ERROR cycle 4289: after a core reset in test mode with no transfer: register 000 reads 00000000, expected 00000001
    BENCH ERROR cycle 4687: after a core reset in test mode during a split WIDTH write: register 008 reads 00000539, expected 000001f4
    BENCH ERROR cycle 5059: rvalid or rdata changed before rready (0000003e9 then 1 000000009)

On the RTL of commit ``b2c1675`` it passes. The same run with ``test_mode``
never raised passed on the old RTL, so the new cases give no false failure.

Counter steps
-------------

Each status counter's gate opened on its count offer (``pix_valid``,
``desc_ready``, ``req_valid``), which the core reset clears at once, so the
gate's enable could change between ``clk`` edges and give a runt clock to the
counter's 32 bits. Each count handshake now passes a flop without reset, and
the gate opens on that flop, so the gate enable, the load and the step change
only at ``clk`` edges. A counter counts each event one ``clk`` edge after its
handshake, so a counter write now wins over the event one edge before its
load (interface specification, meeting requests). The read mask that returned
0 around a core reset is gone. The register file's clock-edge checks now also
watch the counter gates' enables and steps. With those checks on the RTL of
commit ``07e4bbf`` the edge-reset run stopped at::

    %Error: register_file.sv:456: ... counter step changed to 100 at 4702.237 ns, between clk edges

and on the new RTL every run passes. The floorplan places each step flop with
its counter at the spine's end.

Steep bands
-----------

At 4 degrees (scale 1, latency-0 reader) the band crosses three or four rows
in each tile column. Prefetch reserved the rows where the band meets the next
column, and each row crossed inside the column was fetched on demand as a
single-row tile, so the band waited for it. Over 16 phases of the row the RTL
ran at 927.3 to 937.0 turning one way and 926.2 to 937.2 the other. For a
band that slopes by a row or more per tile column, the first descriptor whose
box reaches a new column now reserves there every row from the move by D to
the move by 2D, in pairs. The second move is compared at the dealer's input
register beside the first and rides beside the box pipeline in a register
chain (54 flops). The reference model applies the same rule.

.. list-table::
   :header-rows: 1

   * - warp (latency-0 reader)
     - before (16 phases)
     - after
   * - s = 1, +4 degrees
     - 927.3 to 937.0
     - 981.8 to 992.0
   * - s = 1, -4 degrees
     - 926.2 to 937.2
     - 957.8 to 971.2
   * - 1.1 x 1.04, +0.75 degree
     - 929.1 to 947.2
     - the same
   * - 1.1 x 1.04, -0.75 degree
     - 923.0 to 938.6
     - the same
   * - s = 1, 5 degrees (three phases)
     - not run
     - 945.3 to 987.9

Those sweeps were run from scratch cases outside the project; the envelope
run holds three phases of each turn. The model's envelope at scale 1 rose
from 3.75 to 5.00 degrees (fill 923 at 5.25). Turns just above a row per
tile column lost some rate: at 3.6 degrees two phases fell from 979.6 and
973.9 to 944.9 and 945.6, still above 930.

The 0.75 degree turn at 1.1 x 1.04 is not mended. The model with prefetch
gives fill limits of 952 to 962 at the envelope run's phases, but the RTL runs
at 929.1 and 920.6 at two of them. Traces at -0.75 degree with u0 = 2.2297 and
v0 = 178.5491 showed 36 idle runs of the fill stream, 120 cycles in all, each ending with
the first request of a new tile column or of a crossed row; in 119 of those
cycles no earlier descriptor had predicted the tile. The dealer was only 17
to 25 descriptors ahead of the partitions, and prefetch reaches one tile
column, so the lookahead is about one column. Prefetching two columns ahead
(692 to 821), the same at L+1 only (871 to 924), the multi-row prefetch from
every descriptor (4.7 to 6.2 texels a pixel) and the first-descriptor rule at
every slope (771 to 926) were all worse. The two cases run in the envelope
run and are reported, not held to 930.

Staging pin strip
-----------------

Each staging macro brings 346 Metal2 pins out along its channel edge. In top
28 the rows in front of the north-west macro's pins were 87 to 97% full at
the global route, and all 284 violations left after its detailed route and
antenna rounds lay within 150 um of that edge, with pin wires pushed onto
Metal4 into the macro's supply pins::

    violation type: Short
        srcs: net:VDD net:u_staging.stream_data\[103\]
        bbox = (1610.3000, 1723.6800) - (1610.5000, 1728.1000) on Layer Metal4

The floorplan now keeps two rows clear in front of each staging macro's pin
edge, short of the pin buffers 13 um out.

Layouts
-------

Top 29 (commit ``de27c0b``, the register file change and the strip, without
the steep-band change) ran from synthesis at eight threads and was stopped in
its clock-tree stage, so that the top could be laid out once on the final RTL.
It placed at -0.923 ns (TNS -33.5 ns) against top 28's -0.675 ns (-2.4 ns),
on a path from the north-west partition's ``fetch_done`` into the directory's
``count_zero`` flags; synthesis gave 52,406 logic cells (top 28: 53,022).

Top 30 (commit ``bae3dc9``, the RTL of commit ``321def8`` and the same
floorplan) ran from synthesis at eight threads into the detailed route, which
had not finished when this was recorded: 51,499 violations after the router's
first pass, 18,056 and 16,223 after the next two iterations (top 28: 49,508
after the first pass, 126 after nine). Synthesis gave 54,365 logic cells. Its global route is pictured in
``runs/pictures/top30_global_route.png``, written by ``scripts/layout_picture.tcl``.

.. list-table::
   :header-rows: 1

   * - stage
     - top 28
     - top 30
   * - placed, setup WNS / TNS (ns)
     - -0.675 / -2.4
     - -0.479 / -29.4
   * - after the tree
     - -0.822 / -3.7
     - -0.915 / -310.2
   * - global route, setup; hold (ns)
     - -0.813 / -24.9; -0.240
     - -1.991 / -524.7; -0.248
   * - global route overflow
     - 349 (Metal5 258, Metal3 77)
     - 696 (Metal5 516, Metal3 147)

The worst placed path ran from the dealer's ``step_u_magnitude`` through the
second move's compare and the slope select into its register chain; commit
``f7c1558`` moves the select one stage into the chain, with the same bench
figures, not yet laid out. From the tree on, the worst paths run from the
dealer's ``local_level`` through about 40 gates into the summary buffer
(``u_dealer.summary``, ``u_summary.spill_data``): the steep-band select of the
first prefetched row, the row span and the record's base row lies on that
path, which top 28 already missed by 0.72 ns, and hundreds of summary bits
now fail. The clear strip did not lower the overflow, which doubled with the
new dealer logic in the spine, so the two effects were not separated. The
steep-band logic must come off the summary path (a stage of its own after the
box pipeline, or the select formed from registered terms) before the top is
laid out again.

Partition 11's whole ``signoff`` run on commit ``bae3dc9``, with ``--record``
(``-j 6``), ended SIGNOFF PASS: 29 checks passed, and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` had nothing to judge. Setup +0.080249 ns
and hold +0.030967 ns, cell area 904,217 um2, power 97.334 mW from the
two-probe workload, ``drc`` with no marker in 8,442 s, ``lvs`` and routing
pass. Its bench runs used the top RTL of that commit; commit ``f7c1558``
changes only the dealer's register chain, with the same bench figures, and
the partition run was not repeated on it. ``runs/signoff.csv`` holds this
run's figures.

Not done: the top's ECO rounds, GDS and sign-off, flat timing and the port
comparison on the new RTL; the sky130 reference was not synthesized again.
