Top 12: the top rebuilt by make, with staging pin buffers
=========================================================

Top 12 is the first top since top 8 that ``make`` built from synthesis in a
clean clone: the RTL of commit 9113161 (status counters by byte, partition
reset flops kept), the flow of commit f2b433f with the five stage-script
wrappers folded into per-level settings, and the staging pin buffers of
commit 24015ce from detailed placement on. The partition views are partition
7's, taken as they stood (``make -o build/filter_partition/filter_partition.lef``),
since the partition flow had changed under them. Eight threads throughout.
The ECO stage was not run on top 12: its final stage was run by hand on the
detailed route (``flow/final.tcl`` with ``INPUT_DB=5_2_route.odb``), and
``signoff run --only rtl,slack,clocks,electrical,routing`` judged that.

Staging pin buffers
-------------------

Top 11's electrical check failed on the staging macros: ``A_DOUT`` pins drove
up to 91.6 fF against 64, and address and data inputs saw slews up to 0.854 ns
against 0.595. Each signal pin of the four staging macros now gets a buf_4 of
its own 3 um beyond the halo in front of it (``buffer_macro_pins`` in
flow/lib/pins.tcl), and the short net between buffer and pin is dont_touch::

    [INFO FLW-0090] 556 macro pins buffered

The first attempt marked the buffers themselves dont_touch, and the long-wire
repair then stopped on the net that drives one (RSZ-3006, ``Load pin
'macro_pin_buffer_54622968/A' is dont_touch``). With the net marked instead,
sign-off's electrical check passes every item on top 12 (19 of 20, the
twentieth being the pending row that has nothing left under it).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow
     - hold
     - other
   * - synthesis
     -
     -
     - 47,943 logic cells, 8,517 flops
   * - placed
     - -0.415 / -0.415 ns (``scan_out[10]`` from a partition pin, ideal clock)
     -
     - 556 staging pins buffered
   * - clock tree
     - -0.590 / -2.146 ns
     - met
     - setup skew 1.411 ns (report_clock_skew)
   * - global route
     - -0.764 / -5.024 ns
     - -0.148 ns
     - overflow 55; worst path ``u_directory.generator_empty`` to ``req_data[14]``, launch clock 0.685 ns after capture
   * - detailed route
     -
     -
     - 41,167 violations after the first iteration, 330 after ten; 987 after three antenna rounds
   * - final, own extraction
     - -1.824 / -148.4 ns
     - -0.147 ns
     -
   * - ``signoff`` (slack, clocks, electrical, rtl, routing)
     - -1.824 ns, 642 of 18,639 endpoints, TNS -149.1 ns
     - -0.147 ns fast, 104 endpoints
     - see below

The status counters' increment no longer limits: at global route the worst
path into them was +0.891 ns (runs/rtl_after_freeze.rst). After routing, the
worst setup path of the top ends in the new carry flags' write term instead::

    u_register_file.write_strobe[1]$_DFF_P_/CLK (axi_clk)    4.041
    hold30394/X (sg13g2_dlygate4sd3_1)                        6.032   +1.243
    hold30481/X (sg13g2_dlygate4sd3_1)                        8.269   +0.699
    _183152_/Y (sg13g2_nor2_1, 0.102 pF, slew 1.303)         12.376   +1.074
    u_register_file.g_counter[1].carry_in[3]$_SDFF_PN0_/D    12.407
    slack (VIOLATED)                                         -1.824

Two hold delay cells from the global-route repair (1.94 ns together) and a
nor2_1 that its route left driving 0.102 pF make up more than the miss. Both
are what the ECO stage removes and sizes (surplus delay cells on failing setup
paths, then setup repair on the extraction); it did not run on top 12. The
AND of the written word's bytes ahead of the carry flags is the RTL's part of
the path, and registering it with the write data in the ``axi_clk`` domain
would take it off; that is not done.

Sign-off on top 12
------------------

- electrical: passes every item.
- clocks: 14 of 16 items pass. The port registers are now within 0.5 ns of
  the mean (top 11 had four at 0.646 ns). Three counter clock pins
  (``counter_value[80]``) see 196.8 ps of slew at the typical corner against
  150, in both modes.
- rtl: 98 of 8,707 registers differ or lack a partner, against 717 of 8,541 in
  top 11, and the partition inputs and ``fill_ready`` now match. All 98 lie in
  the dealer's ``footprint_bounds`` instance (``u_dealer.u_bounds``: 60
  ``low_u``, ``high_u``, ``low_v``, ``high_v`` and ``spread`` bits unmatched,
  38 differing, 10 undecided). The cause there was not traced.
- routing: 161 violations, all but one in a pocket of about 60 x 30 um at
  (980 to 1,045, 1,814 to 1,841) um, the spine's north-west corner between
  the west staging macro's halo and the north-west partition's edge, where
  the register file's counters were placed. Top 11 had 34 router violations
  in the same place. The one other is a TopMetal1 short between VDD and
  ``s_axi_rdata[14]`` at the south edge.
- slack: setup and hold as in the table. The hold misses (104 endpoints at
  the fast corner) run from the directory's tag rows into the staging
  stream's scan inputs.

Not run on top 12: the ECO stage, drc, lvs, the rest of sign-off, flat
timing, scan, reset and the measurements.
