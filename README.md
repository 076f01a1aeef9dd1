# Jerboa-TFU

Jerboa-TFU is the anisotropic mip-map prefilter of a broadcast DVE processor. The warp engine sends one
128-bit descriptor per output pixel (source position and the four Jacobian terms). The top deals the
descriptors round-robin to four hardened `filter_partition` instances, keeps a window of two pyramid
levels filled in all four partitions at once from a 128-bit fill stream, and returns the filtered 10-bit
4:4:4 Y'CbCr pixels in raster order, two per 64-bit beat. Each partition schedules one to four probes along
the footprint's major axis, fetches one 2x2 footprint per cycle from four parity banks and blends
bilinear, then trilinear, then across the probes. The block is implemented on IHP SG13G2 at 133.65 MHz
(7.482 ns) with 20 SRAM macros; sky130 is kept as a synthesized reference of the same RTL.

![Routed top](runs/pictures/jerboa_tfu_route.png)

The picture is top 8 after its detailed route, with the four partitions around the spine (`runs/pictures/`,
written by `scripts/layout_picture.tcl`); `runs/pictures/filter_partition_route.png` is the routed partition 6.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The partition's figures come from its whole `signoff` run on partition 7 at commit `0bb8bc0`
(`runs/signoff.csv`, power 98.65 mW). The top's come from top 8 (RTL of commit `7a801fb`, detailed route
and final stage at `1578a70`, against partition 7's views): its `signoff` runs, flat timing, scan and reset
simulations and layout measurements (`runs/top_first_route.rst`). Other rows name their runs in
[runs/index.rst](runs/index.rst). Nothing is signed off: the partition's sign-off run ends OPEN, and the top's was stopped in `drc` with
open items. Both are listed below and in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | 0.000 ns (partition), 0.000 ns (top) | partition 6, top 8 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition setup -0.199 ns (slow, 96 endpoints), hold +0.050 ns; top setup -3.466 ns (1,014 endpoints), hold -0.115 ns (fast) | `signoff` partition 7, top 8 |
| flat timing across both levels | WNS 0, hold 0 | setup -3.466 ns (slow), hold -0.570 ns (slow, 104 endpoints) | `make flat-timing`, top 8 |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 951.4 | testbench `workload_two`, 8-cycle reader |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.2, 223.6, 497.4 | testbench `copy_one,rotate,zoom_out_tri` |
| cells, four partitions and the top | about 81,000 | 223,977 (partition 44,035 each, top 47,837) | synthesis, top 8 |
| partition utilization | 52% within two points (final placement) | 52.30% | `make measure`, partition 7 |
| channels between partitions | at most 30 um | 29.76 um | `make measure`, top 8 |
| partition clock insertion | at most 2.7 ns | 3.05 ns (slow), 2.00 ns (typical), 1.44 ns (fast) | `make flat-timing`, top 8 |
| top clock insertion | at most 5.1 ns | 4.87 ns (slow) | `make flat-timing`, top 8 |
| skew, both levels together | at most 0.7 ns | 1.91 ns (slow), 1.27 ns (typical), 0.87 ns (fast) over 31,068 sinks | `make flat-timing`, top 8 |
| static IR drop | 3% per rail, both levels together | 0.27% (VDD), 0.22% (VSS) | `make measure`, top 8 |
| grid current density | the technology LEF's limits | at most 30.3% of the limit | `make measure`, top 8 |
| fill path | at most 6 cycles | 5 cycles | `make measure`, top 8 |
| scan shift, reset | every chain shifts; no control output unknown after reset | 4 partition and 20 top chains pass; 3 and 11 control outputs known for 400 cycles | `make scan-sim reset-sim`, top 8 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN (25 checks pass; open: slack, clocks, electrical); top: whole run stopped in `drc` after more than 70 minutes in the kit's extra rules; of its other checks 20 pass and 7 are open (size, rtl, routing, lvs, slack, clocks, electrical), and levels, goals, faults and record did not run | `signoff` partition 7, top 8 |

## Closed and open

Closed:
- Specification, interface, review table (R1 to R12, the second review's cases and the release fault found
  by the protocol model) and integration notes.
- Both Murphi models pass under `make model` (outside CI).
- Full RTL of both levels, the bit-exact Python model (`model/`) and its generated cases (`tests/cases/`).
  The RTL is frozen with the outline in the specification (RTL freeze). One change followed, for a placed
  report: the staging buffer registers the directory's tag row before its first-row subtract
  (`runs/staging_first_row.rst`), with the same cycle behaviour.
- The testbench passes all 12 runs; `signoff` passes `lock`, `design`, `bench`, `coverage` and `mutants` at
  both levels. The survivors of the current draws are kinds listed with their reasons in the
  specification's verification section.
- Both levels place within the -0.37 ns goal at the slow corner: the partition at 0.000 ns and top 8 at
  0.000 ns.
- The partition is taken from RTL to GDS and hand-off views (LEF, Liberty at the slow, typical and fast
  corners each in a session of its own, netlist, SPEF) by `make partition-gds partition-views`. Its ECO stage
  on the routed layout removes surplus hold delay cells, upsizes buffers into macro inputs, repairs on the
  extraction read with sign-off's corner scaling (1.12 and 0.88 times the capacitance) and reroutes; it ends
  with no routing or antenna violation (partition 7, `runs/partition_extraction_corners.rst`).
- The top reaches a routed database and GDS (top 8). Its `signoff` run passes `structure`, `equiv`,
  `gatesim`, `crossings`, `placement`, `macros`, `grid`, `antenna`, `power`, `ir`, `corners`, `parasitics`,
  `sdc`, `constrained` and `exceptions` besides the RTL checks (`lock`, `design`, `bench`, `coverage`,
  `mutants`).
- The project's own checks ran on the final layouts of both levels: flat timing (fails, below), the scan
  shift through all 24 chains and the four-state reset run (pass), and the layout measurements
  (utilization, channels, fill path, IR drop and current density pass; the clock-slew measurement finds
  no clock-path slew limit in either level's constraints and so judges nothing). Each is seen to fail on
  bad inputs (`make checks-test`), and the floorplan check's top part now has tests of its own.
- The sky130 reference synthesis, the port map (every memory and clock-gate wrapper mapped) and the
  cross-kit comparison: `make port-compare` found the two kits' netlists cycle-identical on all twelve runs
  with the RTL of commit `7a801fb`.

Open:
- The partition's whole `signoff` run (partition 7) is OPEN on three items, listed in `signoff/pending`:
  setup -0.199 ns at the slow corner on 96 endpoints, clock slew 168.9 ps against 150 at 12 blend
  registers, and slew 0.696 ns against 0.595 on one bank address net shared by two banks, with one fill
  register's load at 395.3 fF against 300. The ECO's repair stops at -0.003 ns and its full reroute then
  costs about 0.2 ns. Splitting the shared bank nets and wider margins (partition 8,
  `runs/partition_eco_reroute.rst`) removed the slew and load items but lost 0.63 ns in the reroute, so
  they are not in the flow.
- The top's spine does not route. Its global route leaves 144 of overflow after the tree and 570 after the
  repair (top 8), all in the spine, and the detailed router cut its violations by under 10% an iteration
  after the fourth. The top's detailed route therefore stops after six iterations for this first pass.
  Top 8 ends with 6,303 violations, 6,288 of them in the spine, so `routing`, `drc` and `lvs` (203 shorts)
  fail on it.
- The top's clock tree does not balance its gated registers, which arrive about 0.6 ns after the ungated
  ones on average. With the partition's own spread, flat skew is 1.91 ns at the slow corner against 0.7,
  and the partitions' insertion reads 3.05 ns against 2.7 in flat timing. Top 8's setup is -3.466 ns
  (register file counters behind their gates), and hold -0.115 ns at the fast corner on fill_data inputs.
- The top's whole `signoff` run did not finish. Two of the kit's extra-rule decks had not ended after 85
  minutes, and the run was stopped in `drc`. So `levels`, `goals`, `faults` and `record` have no verdict at
  the top, and `runs/signoff.csv` has no top row. A separate `--only drc` run finished after 6,519 s with
  `drc` OPEN on 11 rules (575 markers, mostly Metal2 to TopMetal1 spacing in the unfinished spine, and 2
  NW.b1).
- The top's `rtl` check finds 717 of 8,541 registers unmatched or different from the RTL, while `equiv`
  against the synthesis and `gatesim` pass on the same netlist. The cause is not traced.
- The top's `electrical` check: the staging macros' outputs drive up to 175 fF against their 64 fF limit,
  and six dealer link clock gates drive 32 sinks against a fanout of 8.
- The top has no hand-off views (LEF abstract, Liberty) yet.
- Four workarounds sit in the top's own settings because the shared stage scripts feed the finished
  partition's stamps. The top wraps `global_placement` (one timing-driven repair), `global_route` (three
  iterations, congestion allowed), `repair_antennas` (congestion allowed) and `detailed_route` (six
  iterations). They belong in the stage scripts when the partition is next rebuilt.
- The floorplan check does not compare partitions on a diagonal, checks the channel blockage only over the
  west partition's height, does not check the blockages around the staging macros, and takes the fill
  pins from the partition's placed report whatever stage the top is checked at.
- The design is far above its cell estimate (223,977 against 81,000). `footprint_bounds` is instantiated
  five times and dominates; `REORDER_DEPTH` moves the total by under 1% and is set to 2. The top's own logic
  is over its `size` limit (pending).
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles; rotations beyond 4 degrees
  fall below 930 because each row the band drifts costs a whole two-row tile (second review, case 4).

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
