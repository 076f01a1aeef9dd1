# Jerboa-TFU

Jerboa-TFU is the anisotropic mip-map prefilter of a broadcast DVE processor. The warp engine sends one
128-bit descriptor per output pixel (source position and the four Jacobian terms). The top deals the
descriptors round-robin to four hardened `filter_partition` instances, keeps a window of two pyramid
levels filled in all four partitions at once from a 128-bit fill stream, and returns the filtered 10-bit
4:4:4 Y'CbCr pixels in raster order, two per 64-bit beat. Each partition schedules one to four probes along
the footprint's major axis, fetches one 2x2 footprint per cycle from four parity banks and blends
bilinear, then trilinear, then across the probes. The block is implemented on IHP SG13G2 at 133.65 MHz
(7.482 ns) with 20 SRAM macros; sky130 is kept as a synthesized reference of the same RTL.

![Routed partition](runs/pictures/filter_partition_route.png)

The picture is the routed `filter_partition` (`runs/pictures/`, written by `scripts/layout_picture.tcl`);
`runs/pictures/jerboa_tfu_cts.png` shows the top after its clock tree.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The testbench figures come from the partition's whole `signoff` run at commit `5c37601` (`runs/signoff.csv`),
the layout figures from the runs in [runs/index.rst](runs/index.rst) on the same flow (partition 4, top 3),
unless a row names partition 5 or top 4. Nothing
is signed off yet: the partition's whole run ends FAIL or OPEN on the items below, and the top has no
whole run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | 0.000 ns (partition), -1.081 ns (top; -1.576 ns in top 4) | partition 4, top 3, top 4 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition setup -0.717 ns (slow), hold -0.065 ns (fast); top not routed | `signoff` partition |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 951.4 | testbench `workload_two`, 8-cycle reader |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.5, 223.6, 497.4 | testbench `copy_one,rotate,zoom_out_tri` |
| cells, four partitions and the top | about 81,000 | 222,620 (partition 44,035 each, top 46,480) | synthesis, `runs/partition_to_gds.rst` |
| partition utilization | 52% within two points (final placement) | 51.08% after the clock tree and hold repair | partition 4 |
| channels between partitions | at most 30 um | 29.76 um (floorplan setting) | `flow/jerboa_tfu/setup.tcl` |
| partition clock insertion | at most 2.7 ns | 2.01 to 2.80 ns (slow, extracted, from the partition's timing view) | partition 4 |
| top clock insertion, skew | 5.1 ns, 0.7 ns | 2.34 to 7.04 ns, 4.70 ns after the top's first tree | top 3 |
| static IR drop | 3% per rail, both levels | partition 0.14% (1.7 mV); top not routed | `signoff` partition |
| fill path | at most 6 cycles | 5 cycles | `make measure-fill-path` on placed databases |
| sign-off | SIGNOFF PASS at both levels | partition: see below; top: not run | `make signoff` |

## Closed and open

Closed:
- Specification, interface, review table (R1 to R12, the second review's cases and the release fault found
  by the protocol model) and integration notes.
- Both Murphi models pass under `make model` (outside CI).
- Full RTL of both levels, the bit-exact Python model (`model/`) and its generated cases (`tests/cases/`).
- The testbench passes all 12 runs; `signoff` passes `lock`, `design`, `bench`, `coverage` and `mutants` at
  both levels. The reachable survivors of the current draw are caught; the unreachable ones are listed with
  their reasons in the specification's verification section.
- The partition is taken from RTL to GDS and hand-off views (LEF, Liberty at the slow, typical and fast
  corners each in a session of its own, netlist, SPEF) by `make partition-gds partition-views`. Global routing
  has no overflow and detailed routing ends with no violation and no antenna violation.
- The sky130 reference synthesis, the port map (every memory and clock-gate wrapper mapped) and the
  cross-kit comparison: `make port-compare` finds the two kits' netlists cycle-identical on all twelve runs.
- The project's own checks exist and are each seen to fail on bad inputs (`make checks-test`): flat timing
  across both levels, the scan shift through every chain, the four-state reset run, and the layout
  measurements (utilization, channels, fill path, IR drop, current density, clock slew).

Open:
- The partition's whole `signoff` run is not clean: setup -0.717 ns at the slow corner and hold -0.065 ns
  at the fast corner after routing, port-register clock skew 0.564 ns against 0.5, clock slew 223 ps against
  150 at three registers, and one slew and two capacitance limits. They stand in `signoff/pending`; an ECO
  stage on the routed database is the next step.
- The top reaches its clock tree only. The tree spreads from 2.34 to 7.04 ns (5.1 ns allowed) and leaves
  -6.2 ns of setup, and global routing did not converge within 20 minutes, so the top has no routed layout,
  GDS or `signoff` run. Every top check stands in `signoff/pending`. The top's placement misses the
  -0.37 ns goal at -1.081 ns on the deal loop (the deal decision reaches every slot's count registers in
  the same cycle), so the RTL is not frozen.
- The flow releases only `scan_en` from the functional case analysis. Before, it released `test_mode` too,
  which exposed `rst_n` to every reset pin through the test-mode reset bypass. Partition 5 ran with this fix
  and routed at 0.000 ns setup and -0.045 ns hold on the flow's own extraction. Its ECO stage
  (`make partition-eco`) does not route clean yet, so it stays outside the chain. Partition 5 has no GDS,
  views or sign-off run (`runs/partition_route_and_top_tree.rst`).
- The top's own clock steps (`flow/jerboa_tfu/clock_tree.tcl`) hold the partitions and staging macros apart
  from the tree builder. Its trees still spread by 3 to 4.5 ns, because gated trees are not balanced
  against the main tree. Top 4 placed at -1.576 ns on the deal loop.
- The design is far above its cell estimate (222,620 against 81,000). `footprint_bounds` is instantiated
  five times and dominates; `REORDER_DEPTH` moves the total by under 1% and is set to 2. The top's own logic
  is over its `size` limit (pending).
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles; rotations beyond 4 degrees
  fall below 930 because each row the band drifts costs a whole two-row tile (second review, case 4).
- Flat timing, the scan and reset simulations and the measurements have run on placed databases only, not
  on final layouts, because the top is not routed.

## Building and testing

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the partition flow through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, the floorplan
check and the tests of the floorplan check and the measurements, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make` or `make signoff` | both levels to GDS, both whole `signoff` runs, flat timing, scan and reset simulations, measurements, the cross-kit comparison and the checks' own tests |
| `make bench` | every testbench run, with the rate figures |
| `make bench-depth2`, `make bench-depth8` | the two-probe workload with `REORDER_DEPTH` 2 and 8 |
| `make model` | both Murphi models (rumur) |
| `make partition-gds partition-views`, `make top-gds` | synthesis, scan, floorplan, grid, placement, clock tree, routing and GDS of each level |
| `make floorplan-check` | the floorplan and scan targets on a placed level |
| `make port-map`, `make port-compare` | the sky130 port map and the cross-kit netlist comparison |

Tools: the sign-off command `signoff` (its verdict is the project's sign-off, and only SIGNOFF PASS counts as
signed off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout's Python module, Verilator 5, Icarus
Verilog, Python 3, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and rumur (Debian package) for
`make model`. `build/` holds every result and is never committed.
