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

The picture is top 12 after its detailed route, with the four partitions around the spine (`runs/pictures/`,
written by `scripts/layout_picture.tcl`); `runs/pictures/filter_partition_route.png` is the routed partition 11.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Nothing is signed off. Partition 11's whole `signoff` run passed 29 checks, `drc` with no marker and setup
and hold met at every corner, and failed only `record`, because `runs/signoff.csv` still held partition 7's
figures; the file now holds partition 11's, and the whole run has not been repeated. The figures come from
these runs, each named in [runs/index.rst](runs/index.rst):

- Partition 11: the partition RTL of commit `29ed5f1` (one kept read address register per bank), its own clock
  tree and 0.3 ns margins (commit `510bd45`), and the two-round ECO of commit `27037fc`, built by `make` to GDS
  and views (`runs/partition_clock_tree.rst`, `runs/incremental_eco.rst`), with its whole `signoff` run
  (power 97.33 mW from the two-probe workload).
- Top 12: the RTL of commit `9113161` and the flow of commit `24015ce`, built by `make` from synthesis in a
  clean clone against partition 7's views, routed, with its final stage run by hand on the detailed route
  (no ECO), and judged by `signoff run --only rtl,slack,clocks,electrical,routing` (`runs/top_rebuild.rst`).
- Flat timing, skew, insertion from the top's pin and the layout measurements were not run again: they are top
  11's with partition 7 (RTL `7a801fb`, `runs/top_gate_tree.rst`), and so is the top's row in `runs/signoff.csv`
  (top 9's whole run, power 489.27 mW).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | +0.305 ns (partition), -0.415 ns (top, `scan_out[10]` from a partition pin with ideal clocks) | partition 11, top 12 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition: setup +0.080 ns, hold +0.031 ns (`signoff`, both modes, every corner); -0.202 ns on the routed layout before the ECO. Top: setup -1.824 ns (slow, 642 endpoints), hold -0.147 ns (fast, 104 endpoints), without the ECO | partition 11, top 12 |
| flat timing across both levels | WNS 0, hold 0 | setup -1.717 ns (slow, 1,220 endpoints), hold -0.195 ns (slow), -0.149 ns (typical), -0.129 ns (fast) | `make flat-timing`, top 11 |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 951.4 | testbench `workload_two`, 8-cycle reader |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.2, 223.6, 497.4 | testbench `copy_one,rotate,zoom_out_tri` |
| cells, four partitions and the top | about 81,000 | 224,567 (partition 44,156 each, top 47,943) | synthesis, partition 11 and top 12 |
| top's own logic | 48,000 planned | 47,943; `signoff`'s `size` passes | top 12 |
| partition utilization | 52% within two points (final placement) | 51.59% | floorplan check, partition 11 |
| channels between partitions | at most 30 um | 29.76 um | `make measure`, top 11 |
| partition clock insertion | at most 2.7 ns | up to 2.15 ns (slow) from the partition's clock pin, mean 1.92 ns, spread 0.35 ns; 3.06 ns (slow) from the top's driver in flat timing with partition 7 | partition 11, top 11 |
| top clock insertion | at most 5.1 ns | 4.67 ns (slow) | `make flat-timing`, top 11 |
| skew, both levels together | at most 0.7 ns | 1.46 ns (slow), 0.94 ns (typical), 0.64 ns (fast) over 31,068 sinks; `axi_clk` 0.18 ns | `make flat-timing`, top 11 |
| static IR drop | 3% per rail, both levels together | 0.27% (VDD), 0.22% (VSS) | `make measure`, top 11 |
| grid current density | the technology LEF's limits | at most 25.8% of the limit | `make measure`, top 11 |
| fill path | at most 6 cycles | 5 cycles | `make measure`, top 11 |
| scan shift, reset | every chain shifts; no control output unknown after reset | 4 partition and 20 top chains pass; 3 and 11 control outputs known for 400 cycles | `make scan-sim reset-sim`, top 11 |
| detailed route | no violation | partition: none, none after each ECO round. Top: 987 router violations after three antenna rounds, 976 of them in one pocket; `signoff`'s routing check finds 161 | partition 11, top 12 |
| sign-off | SIGNOFF PASS at both levels | partition 11, whole run: SIGNOFF FAIL on `record` alone (29 pass, `drc` and `lvs` among them; four not applicable). Top 12, partial: `electrical` passes; `clocks` open on 3 counter clock pins at 196.8 ps against 150; `rtl` open on 98 registers in the dealer's bounds unit; `routing` fails (161); `slack` open | partition 11, top 12 |

## Closed and open

Closed:
- Specification, interface, review table (R1 to R12, the second review's cases and the release fault found
  by the protocol model) and integration notes (pins by edge, clocks and insertion, port budgets by mode,
  resets, supply, reader latency, fill envelope, scan, hand-off views and the port map).
- Both Murphi models pass under `make model` (outside CI).
- Full RTL of both levels, the bit-exact Python model (`model/`) and its generated cases (`tests/cases/`).
  The RTL is frozen with the outline in the specification (RTL freeze); the changes after the freeze are
  recorded with their reports (`runs/staging_first_row.rst`, `runs/rtl_after_freeze.rst`,
  `runs/partition_clock_tree.rst`). None changes the behaviour at the ports.
- The testbench passes all 12 runs; `signoff` passes `lock`, `design`, `bench`, `coverage` and `mutants` at
  both levels on the current RTL. The survivors of the current draws are kinds listed with their reasons in
  the specification's verification section.
- The RTL's default `REORDER_DEPTH` is 2, the depth that is laid out, so every check judges the layout's design.
- The status counters carry byte by byte: the 16-bit increment that missed by 1.717 ns (top 11) is gone,
  and the worst path into the counters had +0.891 ns at top 12's global route.
- The top's `rtl` check went from 717 unmatched registers to 98, all in one unit; the four partition reset
  flops are kept apart.
- The top's own logic meets its corrected planned size (`size` passes, 47,943 logic cells).
- Each staging macro pin has a buffer of its own in front of it; the top's `electrical` check passes (top 12).
- The partition has a clock tree of its own (`flow/filter_partition/clock_tree.tcl`): mean insertion 1.92 ns
  at the slow corner against 2.72 for partition 7, clock slew 54 ps against 150, port registers within
  0.226 ns of the mean, and one read address register per bank, so `clocks` and `electrical` pass on its
  routed layout.
- The ECO stage reroutes only what it touched, in two rounds, each on an extraction made in a session of its
  own, with every untouched wire and guide kept. On partition 11 it took setup from -0.202 ns to +0.080 ns in
  sign-off, with no routing violation (`runs/incremental_eco.rst`).
- `make` rebuilds the top from synthesis in a clean clone (top 12). The stage scripts hold every level's
  settings; the top's five wrappers are gone, and each level has its own setup, floorplan, clock and ECO
  files. A stage reruns when its inputs' content changes, and hashes only the level files it reads.
- The floorplan check holds the diagonal pairs, the channel blockages over their full height, the staging
  macros' halos and pin channel, and takes the fill pins from the partition report of the checked stage;
  each is seen to fail on a bad input.
- The sky130 reference synthesis, the port map and the cross-kit comparison run on the routed IHP netlists
  by default. With the RTL of commit `9113161`, `make port-compare` finds both kits cycle-identical on all
  twelve runs on top 12's routed netlist with partition 7's (`runs/sky130_reference.rst`), and
  `make port-sources` shows that both kits read the same RTL files apart from the four wrappers.
- `make views` writes both levels' hand-off views into `build/views/LEVEL` (`runs/handoff_views.rst`).
- Flat timing tables the insertion of each sink group (each partition, the staging macros, the top's units
  gated and ungated, `axi_clk`) at every corner.

Open:
- Partition 11's whole `signoff` run failed only `record`: `runs/signoff.csv` held partition 7's setup slack
  and wire length. The file was updated from that run's figures, and the whole run was not repeated, so the
  partition is not signed off. `signoff/pending` has no partition row.
- Top 12 was timed on partition 7's views. Its tree balances to partition 7's insertion, 0.8 ns more than
  partition 11's, so the top must be rebuilt on partition 11's views with its tree retargeted.
- Top 12's timing without the ECO stage: setup -1.824 ns on the counters' carry-flag write term, through
  two hold delay cells and a nor2_1 on 0.102 pF that the ECO would take out and size; the AND of the written
  word ahead of the flags could be registered in the `axi_clk` domain. Hold -0.147 ns at the fast corner on
  104 endpoints (directory tag rows into the staging stream's scan inputs). The top's ECO stage exists but has
  not run on a top.
- Top 12's route: 987 router violations, 976 of them in one pocket of the spine's north-west corner between
  the west staging macro's halo and the north-west partition, where the status counters were placed (34 in
  the same place in top 11). `signoff`'s routing check finds 161 there and one TopMetal1 short at the south
  edge.
- Top 12's clock slew: 196.8 ps against 150 at three counter clock pins. Flat skew (1.46 ns in top 11) is not
  measured on top 12; the tree still balances with delay cells, whose delay scales differently across corners
  from the tree's buffers.
- The top's `rtl` check: 98 registers of the dealer's `footprint_bounds` instance unmatched, different or
  undecided; not traced.
- No `drc` or `lvs` run on top 12. Top 9 had 69 `drc` markers, top 11 one `lvs` short between two partition
  pin diodes and top wires touching a partition's inner Metal3.
- The design is far above its cell estimate (224,567 against 81,000); `footprint_bounds` is instantiated five
  times and dominates.
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles; rotations beyond 4 degrees
  (at scale 1, level L alone; 1.0 degree at 1.1 x 1.04 with both levels) fall below 930 because each row the
  band drifts costs a whole two-row tile (second review, case 4).
- The port map fails on top 12's routed netlist: the top's timing repair cloned four clock gates
  (`clone_1_u_dealer.g_link[1].u_link_gate` and three more), which lie outside their wrappers. The flow
  should keep clock gates from being cloned. `runs/port_map.rst` holds the map of the routed partition and the
  top's synthesized netlist. `make views` has not run on top 12.
- The floorplan check still holds the staging pin channel to 80 um and the spine to 400 um, the first plan's
  figures, where the specification now gives about 400 um and 665.28 um.
- The ECO's second round repairs by sizing and cloning only: rebuffering a first-round net stopped the
  resizer (RSZ-0074) and removing a buffer crashed it on partition 7's layout.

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
| `make partition-gds partition-views`, `make top-gds` | synthesis, scan, floorplan, grid, placement, clock tree, routing, the ECO rounds and GDS of each level |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`: routed GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, routed netlist, SDC of each mode |
| `make floorplan-check` | the floorplan and scan targets on a placed level |
| `make port-map`, `make port-compare`, `make port-sources` | the sky130 port map and the cross-kit comparison on the routed IHP netlists, and both kits' RTL file sets |

Tools: the sign-off command `signoff` (its verdict is the project's sign-off, and only SIGNOFF PASS counts as
signed off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout's Python module, Verilator 5, Icarus
Verilog, Python 3, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and rumur (Debian package) for
`make model`. `build/` holds every result and is never committed.
