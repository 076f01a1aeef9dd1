The deal loop
=============

Top 4 placed at -1.576 ns (TNS -2,541.9 ns). Its worst paths ran from the
dealer's summary register through the tag muxes, the 15-bit tag compare of
every slot and the 64-input conflict OR to the deal at 6.4 ns, and then
through about 1.8 ns of repeated fan-out to some 900 slot registers::

    u_dealer.summary[99]$_DFF_P_/CLK                           0.000
    _097853_/Y (sg13g2_inv_8)                    deal          6.392
    place19768/X (sg13g2_buf_16)                               8.170
    u_directory.g_slot[57].row_value[1]$_DFFE_PP_/D            8.450
    slack (VIOLATED)                                          -1.576

RTL changes
-----------

Each step below was judged on the top's detailed placement (``floorplan``,
``place_global`` and ``place_detail`` at six threads, with the partition's
views of its clock tree) and on all twelve testbench runs.

1. The descriptor being dealt moves into a head register behind the summary
   buffer. The window directory loads the conflict flag for the descriptor
   that will be at the head in the next cycle, against the slot state that
   the cycle leaves behind. For slots that the current deal marks pending, the
   next descriptor's tags are compared with the head's tags (one compare per
   slot row and column) instead of the slot's own. The deal is then formed
   from registers. The link's first beat is offered in the deal cycle, which
   keeps the partition timing of every descriptor as it was. Without that, a
   link stayed busy one cycle longer and ``workload_two`` fell to 777.6 pixels
   per 1000 cycles.
2. The head's tag match per slot is loaded from the same compares a cycle
   ahead, so the head's own compare leaves the deal cycle.
3. The summary holds one tag per slot row and column instead of a corner, a
   next tag and wrap bits, so no mux sits ahead of the compares. The prefetch
   direction (``|dvdx| * 4 <= |dudx|``, two 20-bit negations and a compare)
   is computed at the input register and carried through the box pipeline in
   reserved descriptor bit 121. It had been the next path, at -0.461 ns into
   the summary register.

.. list-table::
   :header-rows: 1

   * - RTL
     - placed WNS ns
     - TNS ns
     - worst endpoint
     - top logic cells
   * - top 4
     - -1.576
     - -2,541.9
     - ``g_slot[57].row_value[1]``
     - 46,772
   * - step 1
     - -0.960
     - -1.037
     - ``slot_conflict``
     - 49,161
   * - steps 1 and 2
     - -0.502
     - -2.814
     - ``slot_conflict``
     - 47,769
   * - steps 1 to 3
     - -0.077
     - -0.206
     - ``scan_out[10]``
     - 47,969

Logic cells are the first synthesis's count without buffers and ties. The
placed figures come from the slow corner with the flow's 5% derate and
0.22 ns uncertainty.

Checks
------

Two simulation checks in ``window_directory`` compare the registered values
with the compares they replace, in every cycle with a valid head: the conflict
flag against the head's own conflict, and each slot's tag match (where the slot
holds a tile) against its compare. Both were seen to fail on copies of the RTL
with a fault applied by hand. With the bypass for dealt slots removed, four of
the twelve runs stop at the conflict check. With the tag match taken from the
next descriptor's compare alone, all twelve stop at the tag match check.

Every tile request now leaves one cycle later against the descriptor's arrival
at its partition. The two-probe rate is unchanged at the 8-cycle reader
(951.4), and the reader latency that keeps 930 fell from 13 to 12 cycles
(927.7 at 13). The specification's latency table was measured again.

After the freeze
----------------

The partition's whole ``signoff`` run failed its gate-level simulations (0 of
24): in the runs that start every register at one, the conflict check fired at
the first clock edge, before the core reset had reached the directory. The
checks now start once the directory has been in reset. The flag that says so
reads nothing but the reset and drives only the checks, so synthesis removes
it; it sits outside the simulation-only block, because the sign-off design
check refuses code other than assertions behind ``ifndef SYNTHESIS``. The
partition's gate-level simulations then passed 24 of 24, and all twelve
testbench runs pass. The top's netlist has no cell for the flag, and its
logic count at this synthesis is 47,842, against 47,969 at commit
``5eb3ca4``; the difference was not traced.
