Partition 11: SIGNOFF PASS
==========================

The whole ``signoff`` run was repeated on partition 11's layout (the partition
RTL of commit 29ed5f1, the flow of commits 510bd45 and 27037fc: two ECO
rounds, final, GDS and views built by ``make``), from a clean clone of commit
dc92e00, whose ``runs/signoff.csv`` holds partition 11's figures. The command
was ``signoff run signoff/filter_partition.toml -j 4`` (signoff 1.6d). Its
verdict and figures, as printed::

    PASS  drc          3 of 3 items passed, 3358 s
    PASS  lvs          10 of 10 items passed, 1666 s
    PASS  slack        42 of 42 items passed, 471 s
    PASS  clocks       10 of 10 items passed, 709 s
    PASS  electrical   19 of 19 items passed, 470 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=55025 die_area_um2=2.2447e+06 core_area_um2=2.2191e+06
      cell_area_um2=9.0422e+05 wire_length_um=2.5418e+06 power_mw=97.334 period_ns=7.482
      setup_slack_ns=0.080249 hold_slack_ns=0.030967 timed_endpoints=23622 exceptions=4
    SIGNOFF PASS filter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 30 checks that passed: lock, design, size, structure, crossings,
antenna, equiv, grid, routing, parasitics, electrical, slack, corners,
power, placement, constrained, clocks, exceptions, sdc, ir, rtl, macros,
bench, lvs, coverage, gatesim, mutants, drc, goals, record. Not applicable:
frozen and rebuilt (the configuration lists nothing for them), levels (the
partition holds no hardened block) and faults (no fault is listed). The run
took 56 minutes, most of it ``drc``.

Power (97.334 mW) is sign-off's figure from the two-probe workload's
activity. The run judges the partition RTL at commit dc92e00; the partition
RTL has not changed since (commit 7a95be8 changes only the top's register
file).

Top 13's ``levels`` check counted that run as stale, because it reads
``rtl/top/register_file.sv`` as well, which commit 7a95be8 changed after it.
The whole run was repeated on a clean clone of commit 2db2853 (the same
partition layout, ``signoff run signoff/filter_partition.toml -j 3``)::

    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS filter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/jerboa_tfu.toml --only levels`` on top 13 then found
the partition's verdict current; it failed only on the pending row that had
nothing left under it, which is removed.

Commit 25243fe changed ``rtl/common/footprint_bounds.sv``, which the
partition also reads (the ``count_4`` register's ``fsm_encoding``
attribute), and regenerated the partition's abstract from the same layout
(the pin-edge band obstructed on Metal1, Metal3 and Metal5). The whole run
was repeated on a clean clone of commit c87343b, on the same partition 11
layout (``signoff run signoff/filter_partition.toml -j 4``, about 80
minutes)::

    PASS  rtl          6 of 6 items passed, 2672 s
    PASS  drc          3 of 3 items passed, 4808 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS filter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures (setup +0.080 ns, hold +0.031 ns, power 97.334 mW).
Top 16's ``levels`` check passed on it.

The two RTL changes after it (the directory's request, commit ``fe1eec1``,
and the dealer's and directory's level copies kept apart, commit
``f29242a``) touch files that the partition's run also reads, and top 21's
and top 21e's ``levels`` checks counted the run as stale. The whole run was
repeated on partition 11's layout in the working checkout (build folder
holding partition 11), started at commit ``9937ae7``; the commits made
during it changed only the top's flow and ECO files, the floorplan check and
records, not the partition's RTL or flow (``signoff run
signoff/filter_partition.toml -j 4``, about 77 minutes)::

    PASS  slack        42 of 42 items passed, 522 s
    PASS  lvs          10 of 10 items passed, 1510 s
    PASS  rtl          6 of 6 items passed, 2763 s
    PASS  mutants      2 of 2 items passed, 3276 s
    PASS  drc          3 of 3 items passed, 4263 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS filter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/jerboa_tfu.toml --only levels`` on top 21e (its own
``--out``, with that run's folder copied into the clone) then passed.
