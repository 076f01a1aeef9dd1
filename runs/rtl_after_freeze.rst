RTL changes after the freeze
============================

Three RTL changes followed top 11's sign-off run (commit 9113161). Each has a
report or a finding behind it, and none changes the behaviour at the ports.
The testbench passes all twelve runs on the new RTL (``make bench``), with the
same rate figures as before: 951.4 pixels per 1000 cycles at two probes, 500.2
at four, 999.2 on the copy, 223.6 on the rotation and 497.4 on the zoom-out.
``signoff run --only lock,design,bench,coverage,mutants`` passes at the top.

Status counters
---------------

Top 11's sign-off slack check failed at the slow corner on the register
file's descriptor counter (extracted, top 11's final stage)::

    u_register_file.counter_value[48]$_SDFFE_PN0P_/CLK    4.293
    ...                                                  (21 cells of ripple carry)
    u_register_file.counter_value[63]$_SDFFE_PN0P_/D     12.827
    clock network delay (propagated)                     3.895
    slack (VIOLATED)                                     -1.717

Each counter was kept as two 16-bit halves with a registered carry between
them, so the upper half's increment still ran through 16 bits, and its capture
clock arrived 0.4 ns before its launch clock. The counters now carry byte by
byte. A step carries into byte k when every counted bit below it is one, and
that flag is registered with the count, from a compare on the present value
(all ones but the lowest counted bit) or, on a write, on the written word. No
carry runs through more than eight bits. The testbench's ``wrap`` run writes
values just below the 32-bit wrap and checks every counter after traffic,
which covers the carries into all three upper bytes.

.. list-table::
   :header-rows: 1

   * - run
     - worst path into the counters, slow corner
     - slack
   * - top 11, final (extracted)
     - ``counter_value[48]`` to ``counter_value[63]``, 16-bit increment
     - -1.717 ns
   * - top 12, global route (estimated)
     - ``counter_write_seen[1]`` to ``counter_value[63]``, the write load
     - +0.891 ns

Top 12's figure is from the global route, read with the flow's own settings
(``report_checks -to u_register_file.counter_value*/D`` on 5_1_grt.odb); its
extracted figure comes with its sign-off run.

Partition reset flops
---------------------

Top 11's rtl check found 717 of 8,541 registers unmatched or different from
the RTL. Among them, the four ``partition_reset_q`` flops, one per partition
and meant to sit at each partition's ``rst_n`` pin, were one flop in the
netlist: Yosys merges registers with equal inputs. Their ``always_ff`` blocks
now carry ``(* keep *)``, which read_slang hands to the flops and which keeps
them apart through mapping. On a four-flop test module, Yosys
kept one flop with the keep on the variable and four with it on the
``always_ff`` blocks. The rest of the rtl check's list was not
traced here; top 12's sign-off run gives the new count.

Reorder depth
-------------

The RTL's default ``REORDER_DEPTH`` was 4, and the flow synthesized with 2
through a define. The testbench, coverage, mutants and the rtl check, which
read the RTL's default, therefore judged a different design from the one laid
out. The default is now 2, the depth the flow builds. The depth runs keep
their own builds: ``make bench-depth2`` and ``make bench-depth8``.

Written bytes' all-ones flags
-----------------------------

Top 12's worst setup path after routing (runs/top_rebuild.rst) ended in the
carry flags' write term: after an AXI write to a counter, each flag was the
AND of up to 31 bits of the merged word, each bit a multiplexer between the
written byte and the count under the byte's strobe::

    u_register_file.write_strobe[1]$_DFF_P_/CLK (axi_clk)    4.041
    hold30394/X (sg13g2_dlygate4sd3_1)                        6.032   +1.243
    hold30481/X (sg13g2_dlygate4sd3_1)                        8.269   +0.699
    _183152_/Y (sg13g2_nor2_1, 0.102 pF, slew 1.303)         12.376   +1.074
    u_register_file.g_counter[1].carry_in[3]$_SDFF_PN0_/D    12.407
    slack (VIOLATED)                                         -1.824

Most of that miss is the two hold delay cells and a weak gate on a detoured
wire, which the ECO stage now takes off (the top's ECO file removes surplus
delay cells first). The compare itself also sat in the ``clk`` cycle behind
the write data, and its cone added to the crowded cells of the register file
at the north-west partition's pins. The write channel now registers, with
the word and its strobes, whether each written byte is all ones, and whether
bits 7 to 1 are (the pixel counter counts from bit 1)::

    write_byte_ones[lane] <= &s_axi_wdata[8*lane +: 8];
    write_low_ones <= &s_axi_wdata[7:1];

After a write, byte k carries when every merged byte below it is all ones,
each merged byte's flag taken from the written flag or from the count under
its strobe. That is the same function as the AND over the merged word, so
the counters read the same values cycle by cycle; ``write_byte_ones[3]`` is
unread and synthesis drops it. The top's logic went from 47,943 cells and
8,517 flops (top 12) to 47,886 cells and 8,521 flops (top 13's synthesis).
The testbench passes all twelve runs with the same rates (``make bench`` on
commit 7a95be8); the ``wrap`` runs load the counters near the wrap with all
four strobes and step them across it.

The probe count kept binary
---------------------------

Top 13's sign-off ``rtl`` check (commit 98e50ac) found 98 of 8,711 registers
of the dealer's ``footprint_bounds`` instance differing, without a partner or
undecided, and named its cause in two of its notes::

    note: 5 registers of the RTL have no partner: u_dealer.u_bounds.spread_v[18],
      u_dealer.u_bounds.spread_u[18], u_dealer.u_bounds.count_4[0], ...
    note: 1 registers of the final netlist have no partner: u_dealer.u_bounds.count_4[3]

The top's synthesis log shows why: Yosys took the three-bit probe count for
a state machine and re-encoded it one-hot::

    Found FSM state register jerboa_tfu.u_dealer.u_bounds.count_4.
    Recoding FSM `$fsm$\u_dealer.u_bounds.count_4$3756' ... using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

``count_4`` is data, copied into ``count_5`` and decoded by the next stage,
so its declaration now carries ``(* fsm_encoding = "none" *)``. The
partition's synthesis had kept the same register binary (its netlist has
``count_4[0]`` to ``[2]``). Top 16's synthesis (commit 25243fe) no longer
reports the register as a state machine, and its netlist holds
``count_4[0]`` to ``[2]``; the logic went from 47,886 to 48,020 cells with the
same 8,521 flops. The attribute changes nothing in simulation. Whether the
rtl check now passes is recorded with top 16's sign-off run (runs/top16.rst).

The request fields formed beside the search
-------------------------------------------

Top 18's global route and top 19's clock-tree stage report the same worst
setup path (``5_1_grt`` and ``4_cts`` timing reports, slow corner; -1.036 ns and -0.768 ns): from the
directory's record buffer valid flag or the generator's empty flag, through
the record select, the eight-group search and the first row's add, into the
request skid buffer's data register::

    u_directory.record_valid$_DFFE_PN0P_/CLK               4.349   (top 19, 4_cts)
    _091376_/Y (sg13g2_nand2_2)  record_take, six buf_16 after it
    ...  the eight-group search, row_offset, row_low add, carry select
    _116606_/X (sg13g2_mux2_2)                             11.535
    req_data[14]$_DFF_P_/D
    slack (VIOLATED)                                       -0.768

The data path alone is 7.06 ns against the 6.92 ns that a 7.482 ns cycle
leaves after setup time and uncertainty, so the path misses with any clock
tree. The tile generator formed the first row and the column after the
search: the search's group index chose the row base, the row offset was
added to its low bits, and the add's carry chose the precomputed upper bits.
Now each of the eight groups forms its own first row and column beside the
search, from its own lowest-row offset, upper flag and level (fixed for the
group), and the search's one-hot result only ORs the chosen group's fields
together; with no group filled the fields are those of group 0 with no
offset, as before. The slot, pair and upper outputs keep the encoded search.

Checks run on the change (commit named with the change):

- ``make bench``: all twelve runs pass with the same rates (951.4, 500.2,
  999.2, 223.6, 497.4 pixels per 1000 cycles).
- Sequential equivalence of the old and new ``window_directory`` in Yosys
  (``read_slang`` of both, ``proc; flatten``, ``async2sync``, ``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``):
  10,331 equivalence cells proven, 0 unproven. The same script on a faulted
  copy (each group's column offset taken modulo 2 instead of 4) ends with 15
  unproven cells on the request data and fails.

The timing that the change gains is recorded with top 20, the first top
built from it.

The configured level kept apart in the dealer and the directory
---------------------------------------------------------------

Top 21's global route (``5_1_grt`` timing report, slow corner) has its five
worst setup paths from one register, ``u_dealer.local_level[0]``, into the
dealer's summary buffer (-0.562 ns into ``summary[164]``), and the same
register starts the worst paths before and after the first ECO round
(-1.554 ns into ``u_summary.spill_data[96]``, -1.650 ns into ``summary[12]``).
Its loads, traced through buffers on top 21's placement (a probe on
``3_place.odb``)::

    driver at x 3228 um, y 1690 um
    buffers 49, leaves 266, x 1198..3568 um, y 1516..1814 um
    leaves by 200 um bin:  78 at x 1200,  29 at x 1400,  12 at x 2000,
                          ~150 at x 3000..3400

The leaves at x 3000 to 3400 include the directory's ``last_row``
registers: the dealer and the window directory each hold a copy of the
configured level (``local_level <= cfg_level``), and Yosys had merged the
two into the dealer's register (the netlist of top 21's synthesis has no
``u_directory.local_level``). One register then served two units that the
placement puts 2 mm apart on the spine. Both copies now carry a keep, as the
four partition reset flops do; the RTL's logic is unchanged and simulation
is the same. The synthesis of the change keeps both registers
(``u_dealer.local_level[3:0]`` and ``u_directory.local_level[3:0]``, 8,525
flops against 8,521 in top 20's synthesis, 48,590 logic cells against
48,598).

The timing that the change gains is recorded with top 23, the first top
built from it.

Clock-gate enables from late signals
------------------------------------

Top 23h's routed layout missed setup at three clock gates' enables (final
stage report, slow corner, ``runs/top24.rst``)::

    req_ready (input pin, 3.7 ns outside)  ->  u_register_file.g_counter[2].u_counter_gate   -0.433 ns
    u_dealer.head[34]                      ->  u_directory.u_records.u_main_gate            -0.283 ns
    u_dealer.head[34]                      ->  u_directory.u_records.u_spill_gate           -0.220 ns

A gate's clock pin comes the depth of its own subtree before its registers:
2.510 ns at the counter gate and 2.80 ns at the record gates, against about
4.0 ns at the registers, so an enable has 1.2 to 1.5 ns less than a
register's data input. The tile counter's enable was its count event,
``req_valid & req_ready``, whose ``req_ready`` is an input pin; the record
gates' was the directory's push, a deal with a missing slot, whose slot
search runs from the dealer's head register through about ten levels of
logic.

Each status counter's gate now opens on the registered half of its
handshake (``pix_valid``, ``desc_ready``, ``req_valid``), which every count
event needs, and the counter's registers load on the exact event behind the
gate. The skid buffer has an ``EARLY_GATE`` parameter: with it, its two
gates open on an input ``in_offer`` that is set whenever ``in_valid`` is,
and its data registers load on the exact condition. The directory's record
buffer sets it with the deal as the offer, since a record is pushed only on
a deal; every other skid buffer ties ``in_offer`` to ``in_valid`` and builds
as before. The gates open in more cycles than before: a counter's whenever
its registered half is set, the record buffer's on every deal.

The first placement of that RTL (commit ``8a3a50d``, ideal clocks) then read
-0.808 ns at the slow corner from ``req_ready`` into the tile counter's
registers (``3_place`` timing report): synthesis had folded the count event
into the registers' enable, and the event ran through seven levels of logic
after its 1.0 ns of wire from the north edge. The counters now form the value
and carry flags with a step and without one as wires of their own, kept
through synthesis (``(* keep *)``), from early signals, and the event only
selects between them in front of the registers (commit ``8ed99bb``).

Checks run on the change (commits ``8a3a50d`` and ``8ed99bb``):

- ``make bench``: all twelve runs pass with the same rates (951.4, 500.2,
  999.2, 223.6, 497.4 pixels per 1000 cycles).
- ``signoff run --only lock,design,bench,coverage,mutants`` at both levels
  (the partition's bench runs inside the top's): all five pass at each, on
  both commits.
- Differential simulation of the old and new modules (Verilator, random
  values on every input pin in every cycle, 200,000 cycles, ``test_enable``
  low): ``register_file``, wrapped so that each count event is its offer
  AND a free input, and ``window_directory``, the old one with the old skid
  buffer and both without their ``ifndef SYNTHESIS`` checks; every output
  is equal in every cycle. The AXI addresses are drawn from the first eight
  registers, since a first version that drew all 12 bits wrote a counter so
  seldom that it passed a copy whose carry flags ignored a write. Each bench
  fails on a faulted copy: the counter stepping on every gated edge (first
  version of the change), the carry flags left as they were after a write
  (383 mismatches), and the record buffer's offer taken from ``head_valid &
  !slot_conflict`` in place of the deal. The benches and the old copies were
  scratch files and are not in the repository.
- With ``test_enable`` high, which opens every gate, the old counters
  counted and the old record registers loaded in every cycle; the new ones
  load only on their own condition. The testbench raises ``test_mode`` only
  while ``rst_n`` holds the core, as the integration notes ask of the chip
  outside scan, so no function-mode behaviour at the ports changes.
- A Yosys sequential equivalence in the manner of the request change above
  did not close: with the gated clocks turned into logic (``clk2fflogic``),
  199 equivalence cells on the counters' registers stay unproven, since the
  induction may start where the two gates' latches differ. It is not a
  proof, and none is claimed.
- Synthesis: 49,076 logic cells at commit ``8a3a50d`` and 49,669 at commit
  ``8ed99bb``, against top 23's 48,590 (the hold multiplexers of 102 record
  bits twice and of three 35-bit counters, and the kept wires in front of
  the counters); ``size`` allows 1.5 times the planned 48,000.

The timing that the change gains is recorded with top 25, the first top
built from it.
