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

The picture is top 13 after its ECO rounds, with the four partitions around the spine (`runs/pictures/`,
written by `scripts/layout_picture.tcl`); `runs/pictures/filter_partition_route.png` is the routed partition 11.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The partition is signed off; the top and so the block are not. Partition 11's whole `signoff` run ended
SIGNOFF PASS (`runs/partition_signoff.rst`). Top 13's sign-off run fails (`runs/top13.rst`). The figures come
from these runs, each named in [runs/index.rst](runs/index.rst):

- Partition 11: the partition RTL of commit `29ed5f1`, its own clock tree and 0.3 ns margins (commit `510bd45`)
  and the two-round ECO of commit `27037fc`, built by `make` to GDS and views; its whole `signoff` run on a clean
  clone of commit `dc92e00` (SIGNOFF PASS, power 97.33 mW from the two-probe workload), repeated on commit
  `2db2853` after the top's register file changed (SIGNOFF PASS again; the top's `levels` check then passes).
- Top 13: the RTL of commit `7a95be8` and the flow of commit `98e50ac`, built by `make` from synthesis in a clean
  clone on partition 11's views, through both ECO rounds to GDS; `signoff run --only` all checks but `drc`,
  bench, coverage and mutants, `drc` in a run of its own, and `make flat-timing` on sign-off's netlists and
  extraction of top 13 and partition 11 (`runs/top13.rst`).
- Tops 14 and 15: experiments from top 13's placement on the clock gates' placement, judged at global route
  and, for top 15, on its extracted route (`runs/top13.rst`).
- The layout measurements, scan and reset simulations are top 11's with partition 7 (`runs/top_gate_tree.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | +0.305 ns (partition), -0.257 ns (top) | partition 11, top 13 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition: setup +0.080 ns, hold +0.031 ns (`signoff`, both modes, every corner). Top: setup -2.401 ns (slow, 38 endpoints, TNS -19.55 ns), hold -0.281 ns (slow), -0.038 ns (fast) | partition 11, top 13 |
| flat timing across both levels | WNS 0, hold 0 | setup -2.401 ns (slow, 33 endpoints), hold -0.281 ns (slow), -0.140 ns (typical), -0.038 ns (fast) | `make flat-timing`, top 13 |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 951.4 | testbench `workload_two`, 8-cycle reader |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.2, 223.6, 497.4 | testbench `copy_one,rotate,zoom_out_tri` |
| cells, four partitions and the top | about 81,000 | 224,510 (partition 44,156 each, top 47,886) | synthesis, partition 11 and top 13 |
| top's own logic | 48,000 planned | 47,886; `signoff`'s `size` passes | top 13 |
| partition utilization | 52% within two points (final placement) | 51.59% | floorplan check, partition 11 |
| channels between partitions | at most 30 um | 29.76 um | `make measure`, top 11 |
| partition clock insertion | at most 2.7 ns | 2.11 ns (slow) from the top's driver of each partition's clock pin in flat timing | `make flat-timing`, top 13 |
| top clock insertion | at most 5.1 ns | 5.92 ns (slow), at the dealer's gated link registers | `make flat-timing`, top 13 |
| skew, both levels together | at most 0.7 ns | 3.38 ns (slow), 2.10 ns (typical), 1.35 ns (fast) over 31,145 sinks; `axi_clk` 1.04 ns (slow) | `make flat-timing`, top 13 |
| static IR drop | 3% per rail, both levels together | 0.27% (VDD), 0.22% (VSS) | `make measure`, top 11 |
| grid current density | the technology LEF's limits | at most 25.8% of the limit | `make measure`, top 11 |
| fill path | at most 6 cycles | 5 cycles | `make measure`, top 11 |
| scan shift, reset | every chain shifts; no control output unknown after reset | 4 partition and 20 top chains pass; 3 and 11 control outputs known for 400 cycles | `make scan-sim reset-sim`, top 11 |
| detailed route | no violation | partition: none. Top: none from the router after its antenna rounds and after each ECO round; `signoff`'s routing check finds three open nets and one TopMetal1 short | partition 11, top 13 |
| sign-off | SIGNOFF PASS at both levels | partition 11: SIGNOFF PASS, 30 checks. Top 13: SIGNOFF FAIL, 15 pass; fail `antenna` (one net), `parasitics` (three open nets), `electrical` (loads up to 903 fF); open `slack`, `clocks`, `routing`, `lvs`, `rtl`, and `levels` (stale partition run, since passed); `drc` not ended when this was written | partition 11, top 13 |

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
- The partition is signed off: partition 11's whole `signoff` run ended SIGNOFF PASS (30 checks, `drc` with no
  marker, `lvs`, setup +0.080 ns and hold +0.031 ns at every corner, `record`).
- The RTL's default `REORDER_DEPTH` is 2, the depth that is laid out, so every check judges the layout's design.
- The status counters carry byte by byte, and the carry flags after an AXI write read all-ones flags that are
  registered with the write data (`runs/rtl_after_freeze.rst`).
- The top's own logic meets its corrected planned size (`size` passes, 47,886 logic cells).
- Each staging macro pin has a buffer of its own in front of it.
- The partition has a clock tree of its own (`flow/filter_partition/clock_tree.tcl`); in flat timing with
  top 13, its insertion from the top's driver is 2.11 ns at the slow corner against 2.7 (3.06 ns in top 11).
- Top 12's router pocket is gone: the floorplan keeps four rows clear in front of every run of partition pins,
  and top 13's detailed route ends with no violation after its antenna rounds and after each ECO round.
- The tree builder no longer clones clock gates outside their wrappers: the top's gates are fixed while it runs.
- The ECO stage reroutes only what it touched, in two rounds, each on an extraction made in a session of its
  own; both levels' ECO files take surplus hold delay cells off failing setup paths first
  (`runs/incremental_eco.rst`, `runs/top13.rst`).
- `make` rebuilds the top from synthesis in a clean clone (top 13). A stage reruns when its inputs' content
  changes, and hashes only the level files it reads; the floorplan stage hashes its level's settings and
  floorplan file alone.
- The floorplan check holds the specification's figures (spine 665.28 um, staging pin channel 400 um), the
  diagonal pairs, the channel blockages, the staging macros' halos, and takes the fill pins from the partition
  report of the checked stage; each is seen to fail on a bad input.
- Flat timing tables the insertion of each sink group at every corner (`runs/top13.rst`).
- `make views` writes both levels' hand-off views into `build/views/LEVEL` (`runs/handoff_views.rst`).
- `make top-views` wrote top 13's LEF abstract and Liberty at the slow, typical and fast corners, each in a
  session of its own.
- Port results on top 13's and partition 11's routed netlists: `make port-map` pairs every sky130 memory and
  clock gate (PORT MAP PASS, `runs/port_map.rst`), and `make port-compare` finds both kits cycle-identical on
  all twelve bench runs (PORT COMPARE PASS, `runs/top13.rst`).

Open:
- The top's clock tree. The dealer's and the register file's gated registers arrive late: up to 5.92 ns from
  the clock pin at the slow corner against a partition mean of about 2.7, so skew is 3.38 ns and the top's
  insertion 5.92 ns against 5.1. With the gates fixed beside their enable logic, some drive up to 900 um to their
  trees' roots, and the balancing can only delay early groups. Top 15, with each gate moved to its registers'
  box centre (commit `2db2853`), read -1.712 ns setup and -0.143 ns hold on its extracted route before the ECO,
  against top 13's -2.355 and -0.976; no top built by `make` at eight threads has that change yet. The late
  groups still need the target raised or an earlier feed. `axi_clk`'s registers sit about 1 ns ahead of the
  counters they feed at the fast corner (delay cells scale differently across corners).
- Top 13's setup -2.401 ns on the status counters' increment, after the ECO's reroute left a nand2_2 on 0.621 pF;
  hold -0.281 ns at the slow corner on 3 endpoints.
- The top's ECO rounds: every net of a macro or port pin is routed again, and some came back long (903 fF on one
  net, 831 fF on `s_axi_wready`), three nets were left open (`_037196_`, `_039664_`, `promote_pair`) and
  one antenna ratio of 383.5 against 200 (`s_axi_wdata[11]`). The first round's long-wire repair put a buf_1 on a
  net its reroute left at 0.952 pF.
- Top 13's `lvs`: two shorts (`fill_data[36]` with `fill_data[65]` on TopMetal1 over the north-west partition,
  and two partition diodes near 2,760, 1,210 um) and 15 points where a top wire touches a partition's inner
  Metal2 or Metal3 at its spine-facing edge; the cause in the abstract is not traced.
- Clock slew 231.9 ps against 150 on 19 status counter clock pins; port skew 0.765 ns (one `clk` port register)
  and 0.543 ns (32 `axi_clk` port registers) against 0.5.
- The top's `rtl` check: 98 registers of the dealer's `footprint_bounds` instance; not traced.
- The design is far above its cell estimate (224,510 against 81,000); `footprint_bounds` is instantiated five
  times and dominates.
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles; rotations beyond 4 degrees
  (at scale 1, level L alone; 1.0 degree at 1.1 x 1.04 with both levels) fall below 930 because each row the
  band drifts costs a whole two-row tile (second review, case 4).
- Top 15's flow (gates at their registers' box centre, commit `2db2853`) gave setup -1.161 ns, hold +0.034 ns
  and a clean routing check in a partial sign-off run, but was built at seven threads in a scratch clone; the
  next top must be built by `make` at its pinned eight threads on that flow, with its whole sign-off run.
- The ECO's second round repairs by sizing and cloning only: rebuffering a first-round net stopped the
  resizer (RSZ-0074) and removing a buffer crashed it on partition 7's layout. At the top, removing a buffer
  inside the incremental global route stops with GRT-0703, so the top's ECO closes the incremental route
  around its delay-cell removal.
- The layout measurements, scan and reset simulations were not run again on top 13.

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
