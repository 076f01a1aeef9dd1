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

The picture is top 11 after its detailed route, with the four partitions around the spine (`runs/pictures/`,
written by `scripts/layout_picture.tcl`); `runs/pictures/filter_partition_route.png` is the routed partition 6.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The partition's figures come from its whole `signoff` run on partition 7 (`runs/signoff.csv`, power
98.65 mW), last repeated on the RTL of commit `7a801fb`. The top's come from top 11: the RTL of commit
`7a801fb` with the top's flow of commit `5001445` from detailed placement on, against partition 7's views. Its
`signoff` run left out `drc` (and the RTL-only `bench`, `coverage` and `mutants`, which passed on the same RTL),
so the top's `drc` figure and its row in `runs/signoff.csv` come from the whole run on top 9 (flow of commit
`c2bb8f9`), with setup -2.671 ns, hold -0.023 ns and power 489.27 mW (`runs/top_gate_tree.rst`). Other rows
name their runs in [runs/index.rst](runs/index.rst). Nothing is signed off: every run named here ends OPEN or
FAIL, with its open items listed below and in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | 0.000 ns (partition), -0.077 ns (top) | partition 6, top 11 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition setup -0.199 ns (slow, 96 endpoints), hold +0.050 ns; top setup -1.717 ns (slow, 826 endpoints), hold -0.129 ns (fast, 111 endpoints) | `signoff` partition 7, top 11 |
| flat timing across both levels | WNS 0, hold 0 | setup -1.717 ns (slow, 1,220 endpoints), hold -0.195 ns (slow), -0.149 ns (typical), -0.129 ns (fast) | `make flat-timing`, top 11 |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 951.4 | testbench `workload_two`, 8-cycle reader |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.2, 223.6, 497.4 | testbench `copy_one,rotate,zoom_out_tri` |
| cells, four partitions and the top | about 81,000 | 223,977 (partition 44,035 each, top 47,837) | synthesis, tops 8 to 11 |
| partition utilization | 52% within two points (final placement) | 52.30% | `make measure`, partition 7 |
| channels between partitions | at most 30 um | 29.76 um | `make measure`, top 11 |
| partition clock insertion | at most 2.7 ns | 3.06 ns (slow), 2.01 ns (typical), 1.45 ns (fast) | `make flat-timing`, top 11 |
| top clock insertion | at most 5.1 ns | 4.67 ns (slow) | `make flat-timing`, top 11 |
| skew, both levels together | at most 0.7 ns | 1.46 ns (slow), 0.94 ns (typical), 0.64 ns (fast) over 31,068 sinks; `axi_clk` 0.18 ns | `make flat-timing`, top 11 |
| static IR drop | 3% per rail, both levels together | 0.27% (VDD), 0.22% (VSS) | `make measure`, top 11 |
| grid current density | the technology LEF's limits | at most 25.8% of the limit | `make measure`, top 11 |
| fill path | at most 6 cycles | 5 cycles | `make measure`, top 11 |
| scan shift, reset | every chain shifts; no control output unknown after reset | 4 partition and 20 top chains pass; 3 and 11 control outputs known for 400 cycles | `make scan-sim reset-sim`, top 11 |
| top detailed route | no violation | 34 router violations (24 shorts, 10 spacing), no antenna violation; `signoff` finds no routing violation | top 11 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN (25 checks pass; open: slack, clocks, electrical). Top 11, without `drc`: SIGNOFF FAIL (17 pass, `antenna` among them; `routing` fails only because nothing is left under its pending row, so no routing violation; `clocks` fails on four port registers 0.646 ns from the mean against 0.5, and `goals` because the run measured no bench figures; open: size, rtl, lvs, slack, electrical, levels). Top 9, whole run: SIGNOFF FAIL (19 pass; `antenna` fails on one net, `clocks` on a pending row with nothing left under it; open: size, rtl, routing, drc with 69 markers, lvs, slack, electrical, levels) | `signoff` partition 7, tops 9 and 11 |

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
- Both levels place within the -0.37 ns goal at the slow corner: the partition at 0.000 ns and top 11 at
  -0.077 ns.
- The partition is taken from RTL to GDS and hand-off views (LEF, Liberty at the slow, typical and fast
  corners each in a session of its own, netlist, SPEF) by `make partition-gds partition-views`. Its ECO stage
  on the routed layout removes surplus hold delay cells, upsizes buffers into macro inputs, repairs on the
  extraction read with sign-off's corner scaling (1.12 and 0.88 times the capacitance) and reroutes; it ends
  with no routing or antenna violation (partition 7, `runs/partition_extraction_corners.rst`).
- The top routes. The long-wire repair no longer piles buffers at the spine's edges (1,000 um instead of
  400), its global route leaves 13 to 22 of overflow where top 8 left 570, and top 11's detailed route ends
  with 34 violations and no antenna violation; `signoff`'s `routing` check finds none, and its `antenna`
  check passes (`runs/top_gate_tree.rst`).
- The top's clock gates hang on trees of their own and are delayed to the register trees' target, `axi_clk`
  is balanced to `clk`'s target, and no clock net drives more than eight pins. The top's clock slew and
  `axi_clk`'s port skew now pass `signoff`, and `axi_clk`'s skew is 0.18 ns.
- The top's hand-off views (LEF abstract, Liberty at the slow, typical and fast corners each in a session of
  its own) are written by `make top-views`, with the netlist and SPEF of its final stage.
- Whole `signoff` runs of the top finished on top 8 and top 9 (`runs/top_first_route.rst`,
  `runs/top_gate_tree.rst`); top 9's is the top's row in `runs/signoff.csv`.
- The project's own checks ran on the final layouts of both levels (top 11 with partition 7): flat timing
  (fails, below), the scan shift through all 24 chains and the four-state reset run, and the layout
  measurements. Each is seen to fail on bad inputs (`make checks-test`).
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
  they are not in the flow. The partition's insertion reads 3.06 ns against 2.7 in flat timing.
- Top 11's timing: setup -1.717 ns at the slow corner on 826 endpoints (the register file's descriptor
  counter, bits 16 to 31 of its 32-bit increment in 21 gates of ripple carry, with the capture clock 0.4 ns early), hold -0.129 ns at the fast
  corner on 111 endpoints (the dealer's bounds pipeline). Within each gate's subtree and across the tree
  builder's own register tree the top's registers still spread by about 0.9 ns, so flat skew is 1.46 ns at
  the slow corner against 0.7, and four port registers sit 0.646 ns from the mean against 0.5.
- Top 11 has no `drc` run. Top 9's whole run found 69 markers on 7 rules (M2.b 36, M5.b 15, M4.b 12, M3.b 2,
  NW.b1 2, M5.e 1, TM1.b 1) where its detailed route ended with 1,615 violations after three short antenna
  rounds; the two NW.b1 markers at the spine's south staging pair were also in top 8 and are not traced.
- Top 11's `lvs` finds one short, between the diodes beside two partition pins (`partition_diode_734` and
  `_736`, near (2,860, 1,200) um), and wires that touch a partition's inner Metal3 at two points of its
  spine-facing edge ((2,702, 1,857) and (2,719, 1,190) um). Not looked into further.
- The top's `electrical` check: the staging macros' outputs drive up to 91.6 fF against their 64 fF limit
  (14 pins), and their address and data inputs see slews up to 0.854 ns against 0.595 (13 pins).
- The top's `rtl` check finds 717 of 8,541 registers unmatched or different from the RTL, while `equiv`
  against the synthesis and `gatesim` pass on the same netlist. Synthesis merges registers that the RTL
  keeps apart: the four partition reset flops (one per partition, meant to sit at each partition's pin) are
  one flop in the netlist, and 421 RTL registers have no partner. Not traced further, and not changed.
- The antenna rounds of the top's detailed route each send the router back to its first passes; with ten
  iterations a round they reconverge (top 11), but a round costs about 15 minutes.
- Five workarounds sit in the top's own settings because the shared stage scripts feed the finished
  partition's stamps. The top wraps `global_placement` (one timing-driven repair), `global_route` (three
  iterations, congestion allowed), `repair_antennas` (congestion allowed), `detailed_route` (ten iterations
  a call) and `read_flow_constraints` (a 1 ns data slew limit). They belong in the stage scripts when the
  partition is next rebuilt.
- The floorplan check does not compare partitions on a diagonal, checks the channel blockage only over the
  west partition's height, does not check the blockages around the staging macros, and takes the fill
  pins from the partition's placed report whatever stage the top is checked at.
- The design is far above its cell estimate (223,977 against 81,000). `footprint_bounds` is instantiated
  five times and dominates; `REORDER_DEPTH` moves the total by under 1% and is set to 2. The top's own logic
  is over its `size` limit (pending).
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles; rotations beyond 4 degrees
  fall below 930 because each row the band drifts costs a whole two-row tile (second review, case 4).
- Tops 9 to 11 were built stage by stage in build folders of their own from top 8's synthesis and global
  placement; the main build folder holds neither, so `make` rebuilds the top from synthesis.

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
