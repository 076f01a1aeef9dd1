Hand-off views
==============

``make views`` collects the hand-off views of both levels in ``build/views/LEVEL``. It depends on
``partition-views``, ``top-views`` and both GDS targets, and takes their place in ``make signoff``.

==========  ================================================  ===============================
View        File                                              Written by
==========  ================================================  ===============================
GDS         ``6_final.gds``                                   ``scripts/def_to_gds.py``
LEF         ``LEVEL.lef`` (abstract)                          abstract session, slow corner
Liberty     ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``   one abstract session per corner
Netlist     ``6_final.v``                                     final stage
SPEF        ``6_final_slow.spef``, ``_typ``, ``_fast``        final stage (slow, fast) and the
                                                              typical abstract session
SDC         ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``           constraints/, as committed
==========  ================================================  ===============================

The final stage extracts once (``6_final.spef``) and writes the slow and fast copies with the
capacitance unit scaled by 1.12 and 0.88, as sign-off reads them. The typical copy
(``*C_UNIT 1.0 PF``) appears only when the typical abstract session runs. No rule names the SPEF
copies, so the target checks the files itself. A level fails when a view is missing or empty, or
when a view written by the flow is older than the level's ``6_final.odb``. The folder is removed
first, so a failed level leaves no views behind.

Partition run
-------------

We ran ``make views-filter_partition THREADS=1`` at this record's commit in a build folder of our
own holding a copy of partition 7's build. Every stage stamp was up to date. The views stamp was
newer than the abstract, so the three abstract sessions ran again, and the GDS was written again
because ``scripts/def_to_gds.py`` had changed since partition 7. The GDS has the same size as
before (73,354,140 bytes). The target took 1 min 35 s::

    6_final.gds                                  73354140
    6_final.v                                    15550026
    6_final_fast.spef                            59062733
    6_final_slow.spef                            59062733
    6_final_typ.spef                             59062732
    filter_partition.func.sdc                        3998
    filter_partition.lef                            51138
    filter_partition.shift.sdc                       1415
    filter_partition_fast.lib                      189978
    filter_partition_slow.lib                      189978
    filter_partition_typ.lib                       189977

With the typical SPEF moved away, and then with the typical Liberty dated before the final
database, the target failed::

    FAIL: build/filter_partition/6_final_typ.spef is missing or empty
    FAIL: build/filter_partition/filter_partition_typ.lib is older than build/filter_partition/6_final.odb

Open
----

- The top's views were not collected, since its final stage has not run in a build folder of ours.
- The slow and fast SPEF are one typical extraction with the capacitance scaled. Resistance is not
  scaled, and a reader other than OpenSTA may reject a capacitance unit of ``1.12 PF``.
- The netlist has no supply pins. ``6_final_power.v`` has them and is not among the views.
