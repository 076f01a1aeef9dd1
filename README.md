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

The picture is top 18 after its ECO rounds, with the four partitions around the spine (`runs/pictures/`,
written by `scripts/layout_picture.tcl`); `runs/pictures/filter_partition_route.png` is the routed partition 11.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The partition is signed off; the top and so the block are not. Partition 11's whole `signoff` run ended
SIGNOFF PASS (`runs/partition_signoff.rst`). The sign-off runs of tops 18 and 19 (all checks but `drc`, bench,
coverage and mutants) leave only `slack` open: setup, one func output budget and one shift-mode removal
(`runs/top18.rst`). The figures come from these runs, each named in [runs/index.rst](runs/index.rst):

- Partition 11: the partition RTL of commit `29ed5f1`, its own clock tree and 0.3 ns margins (commit `510bd45`)
  and the two-round ECO of commit `27037fc`, built by `make` to GDS and views; its whole `signoff` run on a clean
  clone of commit `dc92e00` (SIGNOFF PASS, power 97.33 mW from the two-probe workload), repeated on commit
  `2db2853` after the top's register file changed and on commit `c87343b` after `footprint_bounds` and the
  abstract changed (SIGNOFF PASS both times; top 16's `levels` check passes).
- Top 17: the RTL of commit `25243fe` and the flow of commit `5a5c2f6`, built by `make` at eight threads from its
  clock-tree stage, in a clean clone holding top 16's synthesis and placement, through both ECO rounds to GDS;
  `signoff run --only` all checks but `drc`, bench, coverage and mutants; `make flat-timing`, `make port-map`,
  `make port-compare`, `make measure`, `make scan-sim` and `make reset-sim` on its routed netlists and layout
  (`runs/top17.rst`).
- Top 18: the RTL of commit `25243fe` and the flow of commit `7cad7d1` (the partition's pin-edge band
  obstructed but for the pins' own tracks, far clock sinks grouped by spread), built by `make` in a clean clone
  holding top 17's synthesis, from the partition's views through both ECO rounds to GDS; `signoff run --only`
  all checks but `drc`, bench, coverage and mutants; `make flat-timing`; the kit's Metal table on its GDS
  (`runs/top18.rst`).
- Top 19: the RTL of commit `25243fe` and the flow of commit `4396516` (clock leaves balanced), built by `make`
  from the clock tree on top 18's placement to GDS; the same sign-off checks, `make flat-timing` and the kit's
  Metal table (`runs/top18.rst`).
- Top 21: the RTL of commit `fe1eec1` (the directory's request formed beside its search) and the flow of commit
  `a688e24` (scan pins at the spine's ends), built by `make` from the floorplan on top 20's synthesis; its
  stages to the first ECO round are recorded (`runs/top18.rst`); no sign-off run.
- Top 16: the RTL of commit `25243fe` and the flow of commit `c87343b`, built by `make` from synthesis at eight
  threads in a clean clone on partition 11's views, through both ECO rounds to GDS; `signoff run --only` all
  checks but `drc`, bench, coverage and mutants; `make flat-timing`, `make port-map` and `make port-compare`
  on its routed netlists (`runs/top16.rst`).
- Top 13: the RTL of commit `7a95be8` and the flow of commit `98e50ac`, built by `make` from synthesis in a clean
  clone on partition 11's views, through both ECO rounds to GDS; `signoff run --only` all checks but `drc`,
  bench, coverage and mutants, `drc` in a run of its own, and `make flat-timing` on sign-off's netlists and
  extraction of top 13 and partition 11 (`runs/top13.rst`).
- Tops 14 and 15: experiments from top 13's placement on the clock gates' placement, judged at global route
  and, for top 15, on its extracted route (`runs/top13.rst`); top 15's flat timing, `lvs` and part of its
  `drc` (`runs/top16.rst`).
- The layout measurements, scan and reset simulations are top 17's with partition 11 (`runs/top17.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | +0.305 ns (partition), -0.266 ns (top) | partition 11, top 16 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition: setup +0.080 ns, hold +0.031 ns (`signoff`, both modes, every corner). Top: setup -0.917 ns (slow, 40 endpoints, TNS -12.70 ns), removal -0.038 ns on `axi_rst_n` (shift, fast); top 18: -1.137 ns | partition 11, top 19 |
| flat timing across both levels | WNS 0, hold 0 | setup -0.917 ns (slow, 44 endpoints), hold met but for the two `axi_rst_n` removal endpoints (-0.038 ns, shift, fast) | `make flat-timing`, top 19 |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 951.4 | testbench `workload_two`, 8-cycle reader |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.2, 223.6, 497.4 | testbench `copy_one,rotate,zoom_out_tri` |
| cells, four partitions and the top | about 81,000 | 224,644 (partition 44,156 each, top 48,020) | synthesis, partition 11 and top 16 |
| top's own logic | 48,000 planned | 48,020; `signoff`'s `size` passes | top 16 |
| partition utilization | 52% within two points (final placement) | 51.59% | floorplan check, partition 11 |
| channels between partitions | at most 30 um | 29.76 um | `make measure`, top 17 |
| partition clock insertion | at most 2.7 ns | 2.10 ns (slow) from the top's driver of each partition's clock pin in flat timing | `make flat-timing`, top 19 |
| top clock insertion | at most 5.1 ns | 4.797 ns (slow), at the dealer's gated link registers | `make flat-timing`, top 19 |
| skew, both levels together | at most 0.7 ns | 0.864 ns (slow), 0.648 ns (typical), 0.495 ns (fast) over 31,145 sinks; `axi_clk` 0.447 ns (slow); top 18: 1.308 ns (slow) | `make flat-timing`, top 19 |
| static IR drop | 3% per rail, both levels together | 0.229% (VDD), 0.23% (VSS) | `make measure`, top 17 |
| grid current density | the technology LEF's limits | at most 25.2% of the limit | `make measure`, top 17 |
| fill path | at most 6 cycles | 5 cycles | `make measure`, top 17 |
| scan shift, reset | every chain shifts; no control output unknown after reset | 4 partition and 20 top chains pass; 3 and 11 control outputs known for 400 cycles | `make scan-sim reset-sim`, top 17 |
| detailed route | no violation | partition: none. Tops 18 and 19: none from the router after the second ECO round; `signoff`'s routing check passes | partition 11, tops 18 and 19 |
| sign-off | SIGNOFF PASS at both levels | partition 11: SIGNOFF PASS, 30 checks. Tops 18 and 19: SIGNOFF FAIL; `lvs` and `clocks` fail only on pending rows left with nothing under them (the rows are now removed); open `slack`; no `drc` run; power 494.08 mW (top 19) | partition 11, tops 18 and 19 |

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
- The top's own logic meets its corrected planned size (`size` passes, 48,020 logic cells in top 16).
- The top's `rtl` check passes (top 16): synthesis had re-encoded the bounds pipeline's probe count one-hot,
  and it now keeps the register binary (`runs/rtl_after_freeze.rst`). The check notes that 10 of 28,419
  compare points in `u_dealer.u_bounds` rest on 20,000 random cycles, not on a proof.
- Every signal port of the top has a buf_8, and no setup repair of the top takes out a buffer; in top 16 no
  load is over its limit and every port register is within 0.5 ns of the mean (`runs/top16.rst`).
- The top's clock tree is balanced to its latest gate group on a Metal4 estimate of the clock wires, and each
  partition's branch is delayed to it; the sinks under each gate and the register tree's leaves are first
  raised to their latest group by buffers. Func hold is met at every corner, and the top's insertion (4.797 ns
  in top 19) passes. Registers more than 400 um from their leaf buffer get a buffer of their own beside them,
  grouped by spread; top 18's clock slew is 130.84 ps against 150 and `clocks` passes (`runs/top18.rst`).
- Top 18's `lvs` passes: the partition's abstract obstructs the pin-edge band on the pin layers but for each
  pin's window, which took away top 17's diode short and its four edge touches (`runs/top18.rst`).
- The top's ECO routes only the nets it touched. A touched port net, or a net whose new guides grew over twice,
  keeps its old guides with a bridge to any new pin within 50 um; a net merged by removing buffers gets the
  guides of the nets it was made of; rebuffer chains of three or more go before the repairs. Top 17's ECO
  rounds ended with no router violation, and its routing check passes (top 16: four opens and port-net
  shorts, `runs/top17.rst`); so does top 18's.
- Each staging macro pin has a buffer of its own in front of it.
- The partition has a clock tree of its own (`flow/filter_partition/clock_tree.tcl`); in flat timing with
  top 16, its insertion from the top's driver is 2.11 ns at the slow corner against 2.7 (3.06 ns in top 11).
- Top 12's router pocket is gone: the floorplan keeps four rows clear in front of every run of partition pins,
  and the first detailed route of tops 13 and 16 ends with no violation after its antenna rounds.
- The tree builder no longer clones clock gates outside their wrappers: the top's gates are fixed while it runs.
- The ECO stage reroutes only what it touched, in two rounds, each on an extraction made in a session of its
  own; both levels' ECO files take surplus hold delay cells off failing setup paths first
  (`runs/incremental_eco.rst`, `runs/top13.rst`).
- `make` rebuilds the top from synthesis in a clean clone (tops 13 and 16). A stage reruns when its inputs' content
  changes, and hashes only the level files it reads; the floorplan stage hashes its level's settings and
  floorplan file alone.
- The floorplan check holds the specification's figures (spine 665.28 um, staging pin channel 400 um), the
  diagonal pairs, the channel blockages, the staging macros' halos, and takes the fill pins from the partition
  report of the checked stage; each is seen to fail on a bad input.
- Flat timing tables the insertion of each sink group at every corner (`runs/top13.rst`).
- `make views` writes both levels' hand-off views into `build/views/LEVEL` (`runs/handoff_views.rst`).
- `make top-views` wrote top 13's LEF abstract and Liberty at the slow, typical and fast corners, each in a
  session of its own.
- Port results on top 17's and partition 11's routed netlists: `make port-map` pairs every sky130 memory and
  clock gate (PORT MAP PASS; the map in `runs/port_map.rst` was written from top 13's), and `make port-compare`
  finds both kits cycle-identical on all twelve bench runs (PORT COMPARE PASS, `runs/top17.rst`).
- `make boundary-timing` times the top on the partition's Liberty view against flat timing, pin by pin at the
  partition edge: on top 16 the view reads setup into the partitions up to 0.43 ns optimistic at the slow corner,
  with the same failing pins and hold met in both (`runs/boundary_timing.rst`).

Open:
- Top 19's setup: -0.917 ns at the slow corner (40 endpoints, TNS -12.70 ns), from `u_directory.record_valid`
  to the port register `req_data[15]`: 7.06 ns of data path, and the 5% on-chip variation on about 3 ns of
  clock path that the register tree and the gate tree do not share. The directory now forms the request's row
  and column beside its search (`runs/rtl_after_freeze.rst`): top 21, built with it and with the scan pins at
  the spine's ends, placed at 0.000 ns and reached -0.562 ns on the global route (top 18: -1.036 ns) and
  -0.687 ns after its first ECO round's repair; it has no sign-off run. Func-mode `scan_out[9]` misses its
  output budget by 0.167 ns in top 19 (the pin on the south edge's centre, 3.5 mm from the partition's scan
  pins), and two removal endpoints of `axi_rst_n` in shift mode at the fast corner by 0.038 ns: the reset
  synchronizer is clocked after the mean arrival that the port's budget counts from; `axi_clk`'s leaves are
  now balanced too, not yet routed (`runs/top18.rst`). Top 21's first ECO round's route ended with 79
  violations, some over the north-east partition, not yet traced.
- Skew across both levels: 0.864 ns at the slow corner against 0.7 in top 19 (typical 0.648 ns and fast
  0.495 ns pass; top 18: 1.308 / 0.934 / 0.696 ns). The latest sink is a dealer link register at 4.797 ns,
  the earliest a north-east partition register at 3.934 ns (`runs/top18.rst`).
- `drc`: no whole run on tops 16 to 19. Top 15's run had not ended (one extra deck after four hours); its
  finished decks found NW.b1 twice at the south staging macros' channel edge, and M2.b 6 and M4.b 3 at the
  partitions' pin edges on the pin layers (`runs/top16.rst`). The kit's NWell table alone on top 17's GDS finds
  no marker; its Metal table alone finds none on the GDS of tops 18 and 19 (M2.b 5 and M4.b 6 on top 17's, at the
  partitions' pin edges).
- The port map and the cross-kit comparison have not been run on the RTL of commit `fe1eec1` (the directory's
  request); they pass on top 17's routed netlists of the RTL before it.
- The design is far above its cell estimate (224,644 against 81,000); `footprint_bounds` is instantiated five
  times and dominates.
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles; rotations beyond 4 degrees
  (at scale 1, level L alone; 1.0 degree at 1.1 x 1.04 with both levels) fall below 930 because each row the
  band drifts costs a whole two-row tile (second review, case 4).
- The ECO's second round repairs by sizing and cloning only: rebuffering a first-round net stopped the
  resizer (RSZ-0074) and removing a buffer crashed it on partition 7's layout. At the top, removing a buffer
  inside the incremental global route stops with GRT-0703, so the top's ECO closes the incremental route
  around its delay-cell removal.
- A clean `make signoff` has not been run: the partition's stages are stamped by an older flow and a clean
  build rebuilds both levels and runs both whole sign-off runs, more than eight hours of machine time.

## Building and testing

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the partition flow through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, the floorplan
check and the tests of the floorplan check, the measurements and the boundary timing comparison, and ends with
a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make` or `make signoff` | both levels to GDS, both whole `signoff` runs, flat timing, scan and reset simulations, measurements, the cross-kit comparison and the checks' own tests |
| `make bench` | every testbench run, with the rate figures |
| `make bench-depth2`, `make bench-depth8` | the two-probe workload with `REORDER_DEPTH` 2 and 8 |
| `make model` | both Murphi models (rumur) |
| `make partition-gds partition-views`, `make top-gds` | synthesis, scan, floorplan, grid, placement, clock tree, routing, the ECO rounds and GDS of each level |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`: routed GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, routed netlist, SDC of each mode |
| `make floorplan-check` | the floorplan and scan targets on a placed level |
| `make boundary-timing` | the top timed on the partition's Liberty view against flat timing, pin by pin at the partition edge (func mode, slow and fast) |
| `make port-map`, `make port-compare`, `make port-sources` | the sky130 port map and the cross-kit comparison on the routed IHP netlists, and both kits' RTL file sets |

Tools: the sign-off command `signoff` (its verdict is the project's sign-off, and only SIGNOFF PASS counts as
signed off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout's Python module, Verilator 5, Icarus
Verilog, Python 3, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and rumur (Debian package) for
`make model`. `build/` holds every result and is never committed.
