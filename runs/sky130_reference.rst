sky130 reference and netlist comparison
=======================================

The sky130 reference is the same RTL synthesized on sky130_fd_sc_hd with the wrappers of
rtl/sky130 in place of rtl/ihp. Each level is flattened as in the IHP flow (bank_fetch keeps its
own level in the partition, and the partition is a black box at the top). The SRAMs
(sky130_sram_1kbyte_1rw1r_32x256_8) are black boxes from their typical Liberty view, and the
clock gates are sky130_fd_sc_hd__sdlclkp_1 from the clock_gate wrapper. The netlist is never
placed.

We ran every step below on one copy of the working tree (commit 029a835 with the RTL edits then
in progress), because the RTL changed while the first netlists were built:

- ``make sky130-synth`` and ``make synth-partition synth-top`` for IHP.
- ``make port-map`` (runs/port_map.rst).
- ``make port-compare`` on the twelve runs of tb/runs.txt.
- ``make sky130-timing`` (OpenSTA, typical corner, ideal clocks), which gives estimates only.

Wrappers
--------

Both sky130 wrappers give the caller the IHP timing. The macro registers its inputs on the
rising edge and reads on the falling edge, so read data is at the wrapper output half a cycle
before the caller's capture edge. The kit's model drives X on its outputs 1 ns after each rising
edge. That value is never captured, because every caller register (texel in bank_fetch, the
staging read registers in fill_broadcast) is clocked through a gate that opens only in the cycle
after a read.

Note that the model's 3 ns read delay after the falling edge only fits a period above 6 ns, so a
gate-level bench of the sky130 netlist must not run faster than that. Both delays are typical
figures of a model that has no other corner, so the 6 ns bound is an estimate.

Synthesis
---------

=================  ===========  ==============  ======  ===========  ==================
Level              Kit          Cells           SRAMs   Clock gates  Area (um2)
=================  ===========  ==============  ======  ===========  ==================
filter_partition   sky130       43,742          4       97           1,068,526
filter_partition   IHP          51,540          4       97           1,058,101
jerboa_tfu         sky130       45,052          8       262          1,888,789
jerboa_tfu         IHP          91,484          4       262          1,551,842
=================  ===========  ==============  ======  ===========  ==================

Cell counts and areas are from Yosys ``stat`` and include the SRAMs. The IHP top holds 48,008
buffers from mapping, against 10,126 in the partition.

Port map
--------

``make port-map`` pairs every SRAM and clock gate through its wrapper instance and passes:

======================  ==========================================  ====================================
Wrapper                 sky130                                      IHP
======================  ==========================================  ====================================
bank_memory (4)         4 x sky130_sram_1kbyte_1rw1r_32x256_8       4 x RM_IHPSG13_2P_256x32_c2_bm_bist
staging_memory (4)      8 x sky130_sram_1kbyte_1rw1r_32x256_8       4 x RM_IHPSG13_1P_256x64_c2_bm_bist
clock_gate (97 + 262)   359 x sky130_fd_sc_hd__sdlclkp_1            359 x sg13g2_slgcp_1
======================  ==========================================  ====================================

The first run failed, because the IHP top had been synthesized before a change to
reorder_buffer and the sky130 top after it::

    UNMAPPED jerboa_tfu: clock_gate u_reorder.g_fifo[0].g_row[1].u_row_gate (sg13g2_slgcp_1) has no sky130 counterpart
    UNMAPPED jerboa_tfu: clock_gate u_reorder.g_fifo[0].u_head_gate (sky130_fd_sc_hd__sdlclkp_1) has no ihp counterpart
    PORT MAP FAIL (8 errors)

Rebuilding both from the same sources cleared it. ``make port-map-test`` also checks the script
on small netlists that leave a gate or an SRAM unmapped, or put one SRAM in a staging bank.

Netlist comparison
------------------

The top bench runs with both levels' netlists of one kit, cell models read from that kit's
Liberty, the kit's SRAM models and the bench's own clock-gate models. A monitor bound into
jerboa_tfu samples every output port on each rising clk edge and prints digests by interface
(pixel, request, ready, register) every 2,048 cycles. Each sample must also come exactly one
clk period after the one before, and ``make port-compare`` fails on a run whose monitor reports a
sample out of step. The Verilator builds take about 7 minutes each, and a run takes 0.7 to 20 s,
so every run of tb/runs.txt is compared.

The first comparison differed on three runs, all of which read registers over AXI in the
middle of traffic: ``+test=wrap +counters=3 +write_order=1 +seed=15``,
``+test=random +axi_reset=4 +test_mode_resets=1 +seed=17`` and
``+test=random,random +joint_reset=1 +seed=18``. The bench passed every run on both kits, and
the sky130 trace was always a few samples longer.

Cause
~~~~~

The netlists behave the same, and the monitor lost samples in the IHP build. The monitor then
sampled on the falling clk edge. We rebuilt both kits with a temporary probe that printed every
port value and the simulation time at each of those samples, and compared the two kits at equal
simulation times:

================  ==============  ==============  ====================  ==================
Run (seed)        sky130 samples  IHP samples     equal at common time  first lost sample
================  ==============  ==============  ====================  ==================
wrap (15)         41,828          41,825          41,825 of 41,825      8,881 ns
AXI reset (17)    5,160           5,156           5,156 of 5,156        8,327 ns
joint reset (18)  18,412          18,393          18,393 of 18,393      2,806 ns
================  ==============  ==============  ====================  ==================

Every missing sample is a falling clk edge at which the bench's AXI master ends a transfer
(``axi_read`` or ``axi_write`` returns after its half-period drive delay) and its caller at once
waits for ``@(posedge clk)``. In the AXI reset run the first one is cycle 1,113, right after
``axi_rst_n`` falls at 8,326 ns and cuts the STATUS read. The digests first differ at cycle 1,126,
where the register port next changes. The probe's lines around the lost sample (ps)::

    both    PROBE 1112 t=8320000 axi_clk 0 rst 11 sync 11
    both    PROBE EDGE axi_rst_n=0 t=8326000
    sky130  PROBE 1113 t=8327000 axi_clk 1 rst 10 sync 10
    IHP     PROBE 1113 t=8335000 axi_clk 0 rst 10 sync 10

Verilator 5.046 updates the previous value of ``clk`` when a process starts to wait on one of
its edges, and records only the edges that some process waits for. The IHP build has no
process that waits for a falling clk edge, so the monitor's ``always @(negedge clk)`` lost that
edge. In the sky130 build the SRAM model's falling-edge blocks contain delays, so Verilator runs
them as processes that wait for the falling edge, and both edges are recorded. The generated
code of the sky130 build waits on ``negedge clk``, and that of the IHP build never does. Where a
bench process starts to wait for ``posedge clk``, the IHP build, casts removed, records the rising
edge and drops the falling one::

    __VTmp[0U] = (clk & ~__Vtrigprevexpr___TOP__jerboa_tfu_tb__DOT__clk__0);
    __Vtrigprevexpr___TOP__jerboa_tfu_tb__DOT__clk__0 = clk;
    __VactTriggeredAcc[0U] = (__VactTriggeredAcc[0U] | __VTmp[0U]);

Nothing in the design depends on it. The IHP netlist has no falling-edge logic, the bench's clk
processes run on rising edges, and the clock-gate, buffer and SRAM models were ruled out by the
equal values above.

Fix
~~~

- The monitor samples at the rising clk edge, before any register updates, which is how the
  block's own registers see the ports. The rising edge is always recorded, because the bench
  waits on it.
- The monitor checks the spacing of its samples against ``+period_ns`` and prints
  ``PORT TRACE ERROR`` on a lost or extra edge, or when no period is given. ``make port-compare``
  fails on that line.
- ``make port-compare-test`` builds the monitor into a small stand-in design. A process resumes
  in a falling-edge slot and waits for a rising edge twelve times, and the monitor must take
  exactly one sample per rising edge. A clock that skips edge 40 and a run without
  ``+period_ns`` must both give ``PORT TRACE ERROR``. ``make port-compare`` runs it first::

    falling edges 399, seen by an always block 387
    PORT TRACE TEST PASS
    PORT TRACE ERROR cycle 40 at 303.021 ns: clk rose 14.964 ns after the previous sample, not 7.482 ns
    PORT TRACE ERROR no +period_ns, so a lost or extra clk edge cannot be seen

- The netlists compared are make variables (``COMPARE_NETLISTS_ihp``,
  ``COMPARE_NETLISTS_sky130``), so the final netlists can be compared when routing writes them.

Result
~~~~~~

We synthesized both kits again from the working tree at commit d02631c, with the filter_blend
and address_unit changes then in progress, and ran ``make port-compare`` with ``BUILD`` set to a
separate folder, so that the flow's own synthesis outputs were left alone. All twelve runs pass
the bench on both kits and give equal digests::

    SAME    +test=wrap +counters=3 +write_order=1 +seed=15
    SAME    +test=random +axi_reset=4 +test_mode_resets=1 +seed=17
    SAME    +test=random,random +joint_reset=1 +seed=18
    PORT COMPARE PASS

============================================================  =====================  =============
Run                                                           Before (sky130 / IHP)  After
============================================================  =====================  =============
+test=wrap +counters=3 +write_order=1 +seed=15                differ, 41,826/41,823  same, 41,833
+test=random +axi_reset=4 +test_mode_resets=1 +seed=17        differ, 5,186/5,183    same, 5,315
+test=random,random +joint_reset=1 +seed=18                   differ, 18,404/18,385  same, 18,881
The other nine runs                                           same                   same
============================================================  =====================  =============

The cycle counts before and after come from different RTL, since the pipelined RTL landed in
between and the filter_blend and address_unit changes were in the working tree.

Not checked
~~~~~~~~~~~

- The final netlists do not exist yet, so only the synthesized netlists were compared.
- The comparison runs on Verilator alone. No event-driven simulator was run on the netlists.
- In the test-mode register reset the bench raises ``test_mode`` exactly on a falling clk edge
  and drops it exactly on a rising one (0.3 + 0.2 + 6.5 periods after a rising edge). The
  clock-gate latches then see ``test_enable`` fall in the same time slot as the clock rises. Both
  kits agree today, but the order is up to the simulator.

Routed netlists
---------------

Both port results now read the routed IHP netlists (``6_final.v`` of each level) unless
``PORT_NETLIST_PARTITION`` and ``PORT_NETLIST_TOP`` name others. Neither target starts the flow, and a
missing netlist fails. The sky130 side stays the synthesized reference.

A routed netlist has no source attributes, so the port map finds each wrapper from its cell type and
instance name (``u_macro`` for the memories, ``u_cell`` for the clock gate). On a synthesized netlist
the instance name must agree with the source file as well. Fill, decap, diode, clock-tree and scan
cells are none of the watched cells, and a clock gate that the flow added or renamed has no wrapper
name and fails the map. ``make port-map-test`` covers both netlist styles.

In the comparison no instance is removed from the netlists. read_liberty writes the fill and decap
cells as modules without pins and the antenna diode as a module with one input, so they are kept and
do nothing. The clock gate is the only cell without a function, and the bench's model stands in for
it. Scan is held off as follows:

- The bench ties ``scan_en`` low, and the chain trace of ``make scan-sim`` checks that every scan
  flop's enable comes from ``scan_en`` through buffers only, so every scan mux passes its data input.
  ``make port-compare-scan`` runs both checks on the levels in ``COMPARE_SCAN_LEVELS``. It fails on a
  bench that drives ``scan_en`` from ``test_mode`` and on the partition's synthesized netlist, whose
  chains are not stitched.
- ``test_mode`` is raised only in the test-mode reset runs, where it opens the clock gates and passes
  the reset pins through the synchronizers on both kits. ``scan_out`` is not compared.

``make port-sources`` lists each level's RTL files for both kits from the make variables that feed
the two syntheses and diffs the lists. It fails unless they differ only in the wrappers, each wrapper
has the same ports on both kits, and design.json lists the IHP files of both levels.
``make port-compare`` runs it first::

    filter_partition: 8 files shared, 4 wrappers per kit with equal ports
    jerboa_tfu: 16 files shared, 4 wrappers per kit with equal ports
    design.json: the IHP files of both levels

It failed, as it should, on a sky130 top list without ``skid_buffer.sv``, on a sky130 clock gate with
a renamed port and on a design.json list of one file.

Partition run
~~~~~~~~~~~~~

The top's routed netlist does not exist yet, so we compared the partition's routed netlist
(partition 7, whose RTL has not changed since ``7a801fb``) under the top's synthesized netlist, with
the RTL of commit ``9113161`` on both kits::

    make sky130-synth
    make port-map PORT_NETLIST_TOP=build/jerboa_tfu/synth.v
    make port-compare PORT_NETLIST_TOP=build/jerboa_tfu/synth.v COMPARE_SCAN_LEVELS=filter_partition

The map passes with 4 banks and 97 gates in the partition and 4 staging pairs and 263 gates at the
top. All twelve runs give equal digests::

    filter_partition: PASS: 4 chains traced in filter_partition
    scan enables not traced: jerboa_tfu
    SAME    +test=workload_two +latency_min=8 +latency_max=8
    SAME    +test=workload_two,rotate,zoom_out_tri +core_reset=4 +plain_replay=1 +latency_min=200 +latency_max=260 +seed=19
    PORT COMPARE PASS

=============================================  ==================================  ==========  ===========
Verilator build                                Instances                           Wall time   Peak memory
=============================================  ==================================  ==========  ===========
sky130, both levels synthesized                45,292 + 45,771                     7 min 19 s  2.36 GB
IHP, partition routed, top synthesized         293,306 (59,831 logic) + 101,302    6 min 24 s  3.38 GB
=============================================  ==================================  ==========  ===========

The builds ran with ``-j 2``, one after the other. The partition is one module instantiated four
times, and 233,475 of its instances are fill, decap and diode cells. The twelve runs took 97.3 s on
sky130 and 59.2 s on IHP (1.1 to 23.2 s and 0.9 to 10.8 s a run), and the whole target 2 min 55 s
with its checks.

To see the comparison fail on a routed netlist, we replaced the output buffer of ``res_data[0]`` in a
copy of the partition's netlist with an inverter and ran the first three runs. The IHP bench failed
and every run differed from the first window::

    ihp        1.7 s  bench FAIL  PORT TRACE END cycle 4359 digest 8c5848dc5fe04d81 pixel cycles 1968
    DIFFER  +test=workload_two +latency_min=8 +latency_max=8, first window: < PORT TRACE cycle 2048 ...
    PORT COMPARE FAIL

Placed top
~~~~~~~~~~

The top run now in progress placed the same RTL (``3_place.odb``, scan stitched). We wrote its
netlist with ``scripts/netlist/write_netlist.tcl`` into a folder of our own and ran both results on it
with the partition's routed netlist, which also traced the top's scan enables::

    make port-compare PORT_NETLIST_TOP=build/placed/jerboa_tfu.v
    jerboa_tfu: PASS: 20 chains traced in jerboa_tfu
    scan enables not traced: none
    PORT COMPARE PASS

``scripts/port_map.py`` passed on the placed top with 263 gates and 4 staging pairs. The placed top
holds 69,860 instances against 101,302 in synthesis, since placement removes the mapping buffers.
The IHP build took about 5.5 min and the whole target 8 min 51 s, with 3.22 GB at most. The runs took
106.3 s on sky130 and 71.0 s on IHP. Each run ends with the same digest as in the partition run.

Routed top
----------

Top 12's routed netlist (RTL of commit 9113161, its final stage run by hand on the detailed route)
with partition 7's routed netlist, both scan-stitched, from the top's clean clone at commit
cbe8352 (``make port-map port-compare``):

- ``make port-compare``: both levels' scan chains traced (4 in the partition, 20 at the top, every
  scan enable from ``scan_en``), then ``SAME`` on all twelve runs and ``PORT COMPARE PASS``. The runs
  took 86.4 s on sky130 and 55.3 s on IHP.
- ``make port-map`` fails on the routed top::

      UNMAPPED jerboa_tfu: clock_gate clone_1_u_dealer.g_link[1].u_link_gate (sg13g2_slgcp_1) has no sky130 counterpart
      UNMAPPED jerboa_tfu: clock_gate clone_1_u_dealer.g_link[3].u_link_gate (sg13g2_slgcp_1) has no sky130 counterpart
      UNMAPPED jerboa_tfu: clock_gate clone_1_u_reorder.u_output.u_main_gate (sg13g2_slgcp_1) has no sky130 counterpart
      UNMAPPED jerboa_tfu: clock_gate clone_1_u_reorder.u_output.u_spill_gate (sg13g2_slgcp_1) has no sky130 counterpart
      PORT MAP FAIL (4 errors)

  The top's timing repair cloned four clock gates, splitting their registers between the gate and
  its copy. The copies behave as the gate does (the comparison above passes), but they lie outside
  the wrapper, and the map rejects them as it was written to. The flow should keep clock gates from
  being cloned; that is not done, so runs/port_map.rst still holds the map of the routed partition
  and the top's synthesized netlist.

Still open
----------

- ``make port-compare-scan`` traces the netlists named by ``PORT_NETLIST_PARTITION`` and
  ``PORT_NETLIST_TOP``, so a run that sets ``COMPARE_NETLISTS_ihp`` alone is traced on other
  netlists than it simulates.
- The comparison has not run on partition 11's routed netlist with a top built on it.

Timing estimate
---------------

These figures rest on the SRAM's typical-only Liberty and the typical cell corner, with ideal
clocks and no wires, so they are estimates.

- Staging read: the falling edge at 3.741 ns plus 0.339 ns of clock-to-output reaches the
  fill_broadcast read register with 3.080 ns of slack.
- SRAM inputs: the worst (csb1 of a bank, from fetch_address) has 4.833 ns of slack.
- The netlist as a whole reads WNS -50.0 ns, because synthesis leaves high-fanout nets
  unbuffered (the core reset reaches bcast_flush through one nand2_1 with 25.9 ns). The
  reference is never placed or repaired, so this figure does not judge the RTL.

Not run
-------

No slow or fast corner was timed for sky130, since the SRAM has only a typical view. The
sky130 netlists were not placed or checked by signoff.
