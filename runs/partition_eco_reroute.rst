Partition ECO and its reroute
=============================

Partition 7's whole sign-off run stayed open on setup (-0.199 ns), on bank
address slew (``B_ADDR[7]`` of banks 0 and 1, one net behind a buf_8, 0.696 ns
against 0.595) and on one fill register's load (``fill_texel[56]``, 395.3 fF
against 300). Partition 8 is an experiment on partition 7's detailed route,
in a build folder of its own, with three changes to the ECO stage that are
not committed:

- every macro input pin on a net shared by two macros gets a buf_8 of its
  own beside the pin (12 pins, all bank address bits that two banks share),
- the ECO's design repair keeps a slew and capacitance margin of 30% in place
  of 10%,
- the ECO's setup repair aims at a margin of 0.3 ns in place of 0.05 ns.

Sign-off ran ``--only slack,clocks,electrical`` on it.

.. list-table::
   :header-rows: 1

   * - item
     - partition 7 (``signoff``, whole run)
     - partition 8 (``signoff --only``)
   * - setup, slow corner
     - -0.199 ns, 96 endpoints, TNS -7.47 ns
     - -0.633 ns, 82 endpoints, TNS -5.57 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.056 ns
   * - bank input slew, slow corner
     - 0.696 ns on the shared ``B_ADDR[7]``
     - 0.651 ns on bank 1 ``B_ADDR[2]``, a net of one pin
   * - capacitance
     - 395.3 fF on ``fill_texel[56]``
     - passes (worst 29.4 fF against a pin's own limit)
   * - clock slew, typical corner
     - 168.9 ps at 12 blend registers
     - 168.0 ps at 6

The split and the wider margins removed the items they were aimed at, but
the repair did not use the larger setup margin: in both runs it stopped at
-0.003 ns before the reroute (``u_address.in_flight[3]``), since the paths
left are sized out and buffering does not help them. The setup loss comes
from the reroute. The ECO destroys every signal wire and routes the whole
layout again on the guides, so nets that were not touched come back on
different tracks. In partition 8 the bank 1 texel register ``texel[10]``
drove 0.390 pF with a slew of 1.24 ns after the reroute, and its path into
``u_blend.down[0][20]`` lost 0.633 ns.

We did not commit the changes. A repair cannot foresee a full reroute, so the
next step is a reroute that keeps the untouched nets' wires, or a second
repair round on the rerouted layout's extraction. The clock slew at the blend
registers was not addressed here; it needs the tree's slew limit tightened at
the partition's clock stage.
