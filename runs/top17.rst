Top 17: the ECO's opens and port shorts traced, far clock sinks rehung
=====================================================================

Top 16 (runs/top16.rst) failed sign-off's ``routing`` and ``lvs`` on four
open nets and on port nets shorted to the partitions' supply straps, and
``clocks`` on the clock slew of the status counters. Each was traced in top
16's databases before top 17 was built. Every figure below names the run
that made it.

What top 16 showed
------------------

Open nets
~~~~~~~~~

Three of the four open nets had no wire at all in top 16's ``5_4_eco``
database (``write_def`` of the stage), and each had been merged by the
removal of a surplus hold delay cell in the ECO (``FLW-0071``: one cell in
the first round, 16 in the second)::

    5_2_route:  - _018664_ ( hold28246 A ) ( _097104_ Y )
    5_4_eco:    - _018664_ ( place10597 A ) ( _097104_ Y ) + USE SIGNAL ;

The top's ECO file closes the incremental global route around that removal
and dropped each merged net's wires and guides, since ``remove_buffers``
inside it had stopped on GRT-0703. The incremental route that follows
reroutes only nets that change while it is open, so a merged net that no
later repair touched got neither guides nor a wire. The fourth open,
``u_register_file.counter_write[2]`` (four pieces), is of the same kind.

A first fix disconnected and connected one pin of each merged net once the
incremental route was open again. Both ECO rounds run again from top 16's
route with it (top 16c, below) left the same four nets open. A merged net
now gets the guides of every net it was made of, which meet at the removed
cells, and only its wires are dropped; the incremental route starts from
those guides. A probe on top 16's route (the chain removal below) gave each
merged net 8 to 23 guides and no wire.

Port nets against the partitions' straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_data[122]`` enters on the north edge and, after the first route, ran
straight down one TopMetal1 track over the north-east partition (x 2,610
um, 26 lines of DEF). The ECO's hold repair put ``hold30119`` on the port
net itself, which made it a touched net. The incremental global route then
sent it across the partition in steps (167 lines of DEF, 28 of them on
TopMetal1), and TopMetal1 runs upright only, so every step crossed a supply
strap. Sign-off's routing check listed 11 TopMetal1 shorts and 4 Metal5
shorts of ``fill_data[122]`` and ``fill_data[44]``. The detailed router had
ended the second round with 252 violations, 237 of them shorts, all on the
``fill_data`` nets and the supplies over the north partitions; the first
route had ended with none.

Marking the port nets dont_touch for the ECO's repairs changed nothing: a
rerun of top 16's first round with the mark inserted the same 323 hold
buffers and touched the same 1,838 nets, since the hold repair does not read
the mark. A touched port net now gets its old guides back wherever they
cover its pins (``eco_keep_port_guides`` in the top's ECO file), as the
detoured nets of top 16b did.

Clock slew of the status counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's typical corner on top 16's extraction (``report_net`` and the
clock path of ``u_register_file.counter_value[23]``)::

    Net clknet_3_3_0_u_register_file.g_counter[0].u_counter_gate.gated_clk
     Wire capacitance: 0.310-0.310
    Driver pins
     clkbuf_3_3_0_u_register_file.g_counter[0].u_counter_gate.gated_clk/X output (sg13g2_buf_16) (1263, 1692)
    Load pins
     u_register_file.counter_value[11]$_SDFFE_PN0P_/CLK ... (1012, 1805)
     u_register_file.counter_value[23]$_SDFFE_PN0P_/CLK ... (2010, 1718)

                   0.384    0.180    2.650 ^ u_register_file.counter_value[23]$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The tree builder's leaf buffer drives five registers spread over 1,000 um,
and the register 750 um away sees 384 ps of slew. The clock-net repair
splits only wires over 1,000 um. A first tree of top 17 with that limit at
400 um for every clock net split the leaf, but also the gate trees and the
partitions' branches: the latest gate group came to 4.774 ns against 3.694
in top 16, beyond the 1.2 ns the target may rise, and the run was stopped in
its clock-tree stage. The tree step now hangs each group of up to eight
registers that lie more than 400 um from their leaf on a buffer of its own
beside them, fed from the leaf by buffers at most 400 um apart
(``hang_far_sinks`` in the top's clock file).

Rebuffer chains
~~~~~~~~~~~~~~~

Top 16b's worst path (-0.874 ns, ``u_directory.generator_empty`` to
``req_data[15]``) holds four buf_1 in a row behind ``_091770_``, 0.54 ns of
its 7.25 ns of logic::

     1    0.003    0.046    0.205    6.134 ^ rebuffer26808/X (sg13g2_buf_1)
     1    0.003    0.036    0.103    6.237 ^ rebuffer26807/X (sg13g2_buf_1)
     1    0.006    0.053    0.112    6.349 ^ rebuffer26806/X (sg13g2_buf_1)
     1    0.006    0.055    0.123    6.473 ^ rebuffer26803/X (sg13g2_buf_1)

The stages take out chains of eight or more such cells; shorter ones stay.
The top's ECO now takes out chains of three or more before its repairs, in
the same closed window as the surplus delay cells, and their merged nets get
the guides of the nets they were made of. A probe on top 16's route found 27
buffers in 7 such chains.

Both ECO rounds again on top 16's route (top 16c)
-------------------------------------------------

Both ECO rounds and the final stage were run again at six threads in a
scratch clone from top 16's ``5_2_route`` database, with the ECO of commit
``c4e4e98``: the merged nets reconnected (the first fix above), and a
touched port net keeping its old guides where they covered every pin (no
bridges yet). ``signoff run --only slack,electrical,routing,parasitics,clocks,lvs,antenna``
on its GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - top 16
     - top 16b (old guides for grown nets)
     - top 16c
   * - setup, slow
     - -2.116 ns (145 endpoints)
     - -0.874 ns (37)
     - -0.874 ns (38), -12.35 ns in all
   * - electrical
     - one slew
     - passes
     - passes
   * - routing opens
     - 4
     - 4
     - the same 4
   * - port-net shorts (routing check)
     - 11 TopMetal1, 4 Metal5
     - as top 16
     - 15 TopMetal1, 6 Metal5, all ``fill_data[122]`` and ``fill_data[44]``
   * - clock slew, typical
     - 383.85 ps
     - not run
     - 383.98 ps (the tree is top 16's)

The first round touched the same 1,838 nets as top 16's. 187 of them were
port nets or nets whose guides had more than doubled, and only 12 kept their
old guides, since the old guides missed a new pin: ``hold30119``, the hold
buffer on ``fill_data[122]``, stood at (2,746, 1,807) um, 30 um from the gcell
of the buffer it fed (the gcell is 7.2 um). Kept guides now get a bridge
from the nearest point of the nearest old guide to each pin within 50 um, on
every layer from Metal1 up to that guide's.
