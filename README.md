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

The picture is top 25 after its ECO rounds, with the four partitions around the spine (`runs/pictures/`,
written by `scripts/layout_picture.tcl`); `runs/pictures/filter_partition_route.png` is the routed partition 11.
The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The top and so the block are not signed off, and the current RTL (commit `76f46c3`) has no finished top
layout. Its changes since top 25 each come with a testbench run or check that fails on the RTL before it, or
with the top's timing behind it (`runs/prefetch_and_reset_crossings.rst`,
`runs/register_port_and_steep_bands.rst`, `runs/summary_stage.rst`, `runs/prefetch_pairs.rst`). Both levels'
function checks (`lock`, `design`, `bench`, `coverage`, `mutants`) pass on it. Partition 11, rebuilt from
synthesis, ended its whole `signoff` run SIGNOFF PASS on it (commits `facba99` and `ee604df`). Top 32, its first
top layout, was built twice from synthesis (`make THREADS=8 top-gds`, `make THREADS=12 top-gds`), with the same figures: setup -0.024 ns placed
and -0.316 ns (TNS -3.29 ns) at the global route, overflow 435; its route stage left 199 router violations at
the staging macros' pin edges, and its first ECO round's reroutes left 773; the second round's reroute left 94, and the run was stopped in its antenna reroute. It has no GDS and no
sign-off run (see Open). The last finished top is top 25, on the RTL of commit `8ed99bb`: it failed
sign-off on `slack` (setup -0.535 ns at the slow corner, 61 endpoints; hold met), `electrical` (slew at the
scan-enable pins of seven clock gates) and `levels`, and passed routing, `lvs`, clock slew and flat skew (0.697
ns against 0.7). Every routed top figure below is of that RTL or an older one. The figures come from these
runs, each named
in [runs/index.rst](runs/index.rst):

- Partition 11: the partition RTL of commit `29ed5f1`, its own clock tree and 0.3 ns margins (commit `510bd45`)
  and the two-round ECO of commit `27037fc`, built by `make` to GDS and views; its whole `signoff` run on a clean
  clone of commit `dc92e00` (SIGNOFF PASS, power 97.33 mW from the two-probe workload), repeated on commit
  `2db2853` after the top's register file changed and on commit `c87343b` after `footprint_bounds` and the
  abstract changed (SIGNOFF PASS both times; top 16's `levels` check passes), and again in a checkout at
  commit `9937ae7` after the two top RTL changes that followed (SIGNOFF PASS; the `levels` checks of tops 21e and
  23 pass).
  Rebuilt by `make THREADS=8 partition-gds partition-views` on this session's machine with the same figures,
  and its whole run on commit `0bb457f`, 29 checks passing, `record` failing (`runs/prefetch_and_reset_crossings.rst`).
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
  Metal table (`runs/top18.rst`); `drc` in a run of its own (`runs/top23.rst`).
- Top 21: the RTL of commit `fe1eec1` (the directory's request formed beside its search) and the flow of commit
  `a688e24` (scan pins at the spine's ends), built by `make` from the floorplan on top 20's synthesis to GDS;
  `signoff run --only` all checks but `drc`, bench, coverage and mutants, `make port-map`, `make port-compare`,
  `make flat-timing` and the kit's Metal table (`runs/top18.rst`, `runs/top23.rst`).
- Top 21e: top 21's routed layout through both ECO rounds again with the flow of commit `9005dfb` (the clock
  tree balanced on the extraction, new cells behind port nets kept at their old ends), to GDS; the same
  sign-off checks, `make port-map`, `make port-compare`, `make flat-timing`, `make measure`, `make scan-sim`,
  `make reset-sim` and the kit's Metal table (`runs/top23.rst`).
- Top 23: the RTL of commit `f29242a` (the dealer's and the directory's level copies kept apart), built by
  `make` from synthesis to GDS at eight threads, its first ECO round with the flow of commit `def5ef0` and its
  second with that of commit `e94d013`; the same sign-off checks and make targets as top 21e
  (`runs/top23.rst`).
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
- Top 23h: top 23's detailed route through both ECO rounds and the final stage again at four threads with the
  flow of commit `e3e8f1d` and the ECO's placement estimate under the extraction (commit `47455e9`), to GDS;
  `signoff run --only` all checks but `drc`, bench, coverage and mutants, and `make flat-timing`
  (`runs/top24.rst`).
- Top 24: the RTL of commit `f29242a`, built by `make` at eight threads from synthesis in a clean clone of commit
  `e3e8f1d` (the clear row above the south staging pin edge, the clock files of that commit), its ECO rounds with
  the ECO files of commits `b4ac270` and `fdcf4c9`, to GDS; part of `signoff run --only` all checks but `drc`,
  bench, coverage and mutants (`runs/top24.rst`): SIGNOFF FAIL with 20 checks passing; setup -2.686 ns (a Q net
  that the second round's reroute left at 0.682 pF), hold and clock slew met, `electrical` failed, and `routing`
  and `lvs` failed on one VDD short to a clock net, among the 8 router violations left after the second round.
- Top 23k: top 23's route through both ECO rounds with the ECO of commit `b484266` (slow drivers' buffers,
  early registers raised in both rounds), eight threads, to GDS; `signoff run --only` all checks but `drc`,
  bench, coverage and mutants, `make flat-timing`, `make port-map`, `make port-compare`, `make scan-sim`,
  `make reset-sim`, `make measure` (`runs/top25.rst`): setup -0.434 ns, hold -0.208 ns at a raised register's
  scan data pin, flat skew 0.899 ns.
- Top 24's whole `drc` run (`signoff run --only drc`, 2 h 3 min, `runs/top25.rst`).
- Top 25: the RTL of commit `8ed99bb` (clock-gate enables off late signals), built by `make` at eight threads
  from synthesis in a clean clone holding partition 11, with the ECO file of commit `3eefd00`, to GDS;
  `signoff run --only` all checks but `drc`, bench, coverage and mutants, `make flat-timing`, `make port-map`
  and `make port-compare` (`runs/top25.rst`). Tops 26 and 27: floorplans judged at placement and, for top 27,
  at the global route.
- Top 28: the RTL of commit `0bb457f`, built by `make THREADS=8 top-gds` from synthesis with the flow of commit
  `d29e5f4` on the rebuilt partition 11, into the detailed route (`runs/prefetch_and_reset_crossings.rst`).
- Tops 29 and 30: the floorplan of commit `de27c0b` (two rows clear in front of each staging macro's pin edge),
  built by `make THREADS=8 top-route` from synthesis on partition 11; top 29 on the RTL of commit `de27c0b`,
  stopped in its clock-tree stage, and top 30 on the RTL of commit `321def8` (`runs/register_port_and_steep_bands.rst`).
- Partition 11's whole `signoff` run with `--record` on commit `bae3dc9` (`runs/register_port_and_steep_bands.rst`).
- Partition 11 rebuilt by `make THREADS=8 partition-views partition-gds` from synthesis on this session's machine
  (cell area 904,217.1 um2, as before), and its whole `signoff` run with `--record` (`runs/summary_stage.rst`).
- Top 31: the RTL of commit `72b92e1`, placed by `make THREADS=4 top-place` from synthesis on the rebuilt
  partition, then `make THREADS=8 top-route` (`runs/summary_stage.rst`).
- Partition 11 rebuilt by `make THREADS=8 partition-views partition-gds` from synthesis in an empty build folder
  on commit `0981f1e`, and its whole `signoff` run with `--record` on commit `facba99`
  (`runs/prefetch_pairs.rst`).
- Top 32: the RTL of commit `76f46c3`, built by `make THREADS=8 top-gds` from synthesis on that partition
  (`runs/prefetch_pairs.rst`).
- Partition 11 rebuilt by `make THREADS=8 partition-views partition-gds` from synthesis in an empty build folder
  on commit `ee604df`, and its whole `signoff` run (SIGNOFF PASS, 30 checks); the top's function checks
  `lock`, `design`, `bench`, `coverage`, `mutants` and `size` on the same commit; top 32 built again by `make
  THREADS=12 top-gds` from synthesis on that partition, stopped in its ECO rounds (`runs/top32_eco_rounds.rst`).
- The layout measurements, scan and reset simulations are top 23's with partition 11 (`runs/top23.rst`), and
  top 23k's (`runs/top25.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -0.37 ns | +0.305 ns (partition), -0.266 ns (top) | partition 11, top 16 |
| core clock, routed and extracted | WNS 0, hold 0 at every corner | partition: setup +0.080 ns, hold +0.031 ns (`signoff`, both modes, every corner, on the current RTL). Top 25: setup -0.535 ns (slow, 61 endpoints, TNS -12.2 ns), hold met (+0.025 ns). Top 23h: setup -0.606 ns (slow, 11 endpoints, TNS -2.00 ns), hold -0.005 ns (fast, 2 endpoints at a staging macro's data pins). Top 23: setup -0.787 ns, hold -0.142 ns; top 21e: setup -0.792 ns, hold +0.027 ns | partition 11, tops 25, 23h, 23 and 21e |
| flat timing across both levels | WNS 0, hold 0 | top 25: setup -0.524 ns (slow, 69 endpoints), hold met; top 23h: setup -0.606 ns (slow, 17 endpoints), hold -0.005 ns (fast, 2 endpoints at a staging macro's data pins), met at the typical corner; top 23: setup -0.787 ns, hold -0.142 ns | `make flat-timing`, tops 25, 23h and 23 |
| two-probe rate (1080p59.94) | at least 930 pixels per 1000 cycles | 965.3 | testbench `workload_two`, 8-cycle reader, commit `76f46c3` |
| four-probe rate (1080i59.94) | at least 465 | 500.2 | testbench `workload_four` |
| 1:1 copy, 30 degree rotation, trilinear zoom-out | reported | 999.2, 223.6, 499.8 | testbench `copy_one,rotate,zoom_out_tri` |
| fill envelope, latency-0 reader | at least 930 at 4 degrees (s = 1), 0.75 degree (1.1 x 1.04) and the level-L-alone move at s = 1.9, every phase | 4 degrees: 991.0, 981.6, 962.1; 0.75 degree: 959.5, 950.5, 943.0; s = 1.9: 992.2, 992.0, 991.5, 991.2, 991.5; 914.7 at 1 degree (beyond the envelope). Over 48 phases in each turn direction: 935.4 to 968.9 at 0.75 degree, 950.9 to 992.2 at 3.75 to 5 degrees, 963.4 to 980.6 at 6.5 degrees, 989.9 to 993.3 at s = 1.9 | testbench envelope run, commit `76f46c3`; `model/phase_sweep.py` on commits `0981f1e` and `76f46c3` |
| cells, four partitions and the top | about 81,000 | 224,644 (partition 44,156 each, top 48,020) | synthesis, partition 11 and top 16 |
| top's own logic | 48,000 planned | 48,020; `signoff`'s `size` passes | top 16 |
| partition utilization | 52% within two points (final placement) | 51.59% | floorplan check, partition 11 |
| channels between partitions | at most 30 um | 29.76 um | `make measure`, top 23 |
| partition clock insertion | at most 2.7 ns | 2.11 ns (slow) from the top's driver of each partition's clock pin in flat timing | `make flat-timing`, top 23 |
| top clock insertion | at most 5.1 ns | 4.795 ns (slow) in top 25; 4.331 ns in top 23h | `make flat-timing`, tops 25 and 23h |
| skew, both levels together | at most 0.7 ns | top 25: 0.697 ns (slow), 0.484 ns (typical), 0.378 ns (fast), `axi_clk` 0.339 ns. Top 23h: 0.695 ns (slow), 0.547 ns (typical), 0.432 ns (fast) over 31,149 sinks, `axi_clk` 0.291 ns (slow). Top 23k: 0.899 ns; top 23: 0.826 ns (slow); top 21e: 0.805 ns | `make flat-timing`, tops 25, 23h, 23k and 23 |
| static IR drop | 3% per rail, both levels together | 0.228% (VDD), 0.234% (VSS) | `make measure`, top 23 |
| grid current density | the technology LEF's limits | at most 24.9% of the limit | `make measure`, top 23 |
| fill path | at most 6 cycles | 5 cycles | `make measure`, top 23 |
| scan shift, reset | every chain shifts; no control output unknown after reset | 4 partition and 20 top chains pass; 3 and 11 control outputs known for 400 cycles | `make scan-sim reset-sim`, top 23 |
| detailed route | no violation | partition: none. Top 25: none after the second ECO round, `signoff`'s routing and `lvs` pass. Tops 23 and 21e: none from the router after either ECO round; `signoff`'s routing check passes (top 21: 16 port-net shorts to the TopMetal1 straps) | partition 11, tops 23 and 21e |
| sign-off | SIGNOFF PASS at both levels | partition 11: SIGNOFF PASS on commit `facba99` (the current RTL), rebuilt from synthesis (29 checks pass, setup +0.080 ns, hold +0.031 ns, `drc` with no marker, `lvs`; run with `--record`). Top 25: SIGNOFF FAIL, 21 checks pass; `slack` open, `electrical` and `levels` fail; power 502.99 mW. Top 23h: SIGNOFF FAIL, 23 checks pass (`routing`, `lvs`, `levels`, `electrical` among them); `slack` open, `clocks` failed only on the pending row left from top 23, now removed; no `drc` run on it (top 21e's and top 19's: NW.b1 twice, nothing else); power 495.15 mW | partition 11, tops 25 and 23h |

## Closed and open

Closed:
- Specification, interface, review table (R1 to R12, the second review's cases and the release fault found
  by the protocol model) and integration notes (pins by edge, clocks and insertion, port budgets by mode,
  resets, supply, reader latency, fill envelope, scan, hand-off views and the port map).
- Both Murphi models pass (outside CI). On this session's machine, with rumur 2025.02.02 from Debian and the
  layout runs beside it, `make model` stopped `window_messages` at its five-minute limit; the same rumur and cc
  commands run by hand without the limit ended with no error found after 5 min 25 s, `fetch_stage` with no
  error after 2 min 58 s, and its copy with the shortened descriptor path with the expected stale-read
  counterexample.
- Full RTL of both levels, the bit-exact Python model (`model/`) and its generated cases (`tests/cases/`).
  The RTL is frozen with the outline in the specification (RTL freeze); the changes after the freeze are
  recorded with their reports (`runs/staging_first_row.rst`, `runs/rtl_after_freeze.rst`,
  `runs/partition_clock_tree.rst`, `runs/prefetch_and_reset_crossings.rst`,
  `runs/register_port_and_steep_bands.rst`, `runs/summary_stage.rst`, `runs/prefetch_pairs.rst`). Nine of them
  change cycles at the ports:
  a sloping band prefetches the rows it reaches in the next tile column and a steep band every row it crosses
  there, with the row fraction to 1/64 and into slots still held, every term that crosses between the register
  and core domains comes from flops that only the timed reset clears, the count handshakes pass a flop before
  the counters, the register file's gates open for scan shift only, the dealer has a box register and makes
  its prefetch compare a stage later, and prefetch takes a tile column's rows together. The last change
  registers the compare's carry-save reach and keeps the moves in step, with the same cycles at the ports.
- The fill envelope holds 930 with a latency-0 reader at every phase tried. The envelope run gives 991.0,
  981.6 and 962.1 at 4 degrees (s = 1), 959.5, 950.5 and 943.0 at 0.75 degree (1.1 x 1.04), and 991.2 to
  992.2 on the level-L-alone move at s = 1.9 at five phases, and holds all of them to 930. Over 48 phases in
  each turn direction, `model/phase_sweep.py` gives 935.4 to 968.9 at 0.75 degree, 950.9 to 992.2 at 3.75 to
  5 degrees, 963.4 to 980.6 at 6.5 degrees and 989.9 to 993.3 at s = 1.9. Prefetch takes the rows of a tile
  column together or not at all (`runs/prefetch_pairs.rst`). The reference model applies the RTL's prefetch
  rule, and the envelope in the specification is derived from it.
- The counter write strobe, the configuration gate's enable, `counter_load`, the counter gates' enables and
  steps, and the STATUS sources' inputs change only at their clock's edges, checked in the register file while
  the joint-reset run drops each reset 0.2 ns ahead of an edge during a counter write, a CONTROL write and a
  STATUS read.
- A core reset in test mode leaves the register port alone: the register file's gates open for scan shift only,
  and the test-mode core-reset run, with idle AXI payloads and three resets around a quiet bus, a split WIDTH
  write and a held WIDTH read, passes.
- The testbench passes all 12 runs; `signoff` passes `lock`, `design`, `bench`, `coverage` and `mutants` at
  both levels on the current RTL. The survivors of the current draws are kinds listed with their reasons in
  the specification's verification section.
- Partition 11's layout: rebuilt from synthesis in an empty build folder with the same cell area, its whole
  `signoff` run ended SIGNOFF PASS on the current RTL (commit `facba99`; 29 checks, `drc` with no marker in
  10,349 s, `lvs`, setup +0.080 ns and hold +0.031 ns at every corner, power 98.93 mW), with its figures
  written to `runs/signoff.csv` (`runs/prefetch_pairs.rst`); earlier runs passed on the RTL of tops 19 to 31
  (`runs/partition_signoff.rst`, `runs/register_port_and_steep_bands.rst`, `runs/summary_stage.rst`).
- The RTL's default `REORDER_DEPTH` is 2, the depth that is laid out, so every check judges the layout's design.
- No late signal drives a clock gate's enable at the top: each status counter's gate opens on its count
  handshake registered a cycle earlier (commit `b2c1675`), and the directory's record buffer's gates open on
  the deal (commits `8a3a50d`, `8ed99bb`). Every output is the same in every
  cycle in function mode (a differential simulation of the old and new modules, random inputs, 200,000 cycles);
  the bench and both levels' function sign-off checks pass (`runs/rtl_after_freeze.rst`).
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
- Each ECO round of the top measures the clock tree on the layout's extraction and moves the partitions'
  branches, the clock gates and the staging macros' clock pins to the register tree's mean, after raising
  the early sink groups inside each; in top 21e the partitions' means came from 3.961 to 4.252 ns to 4.348 to
  4.434 ns against 4.359, and the gate means from 3.979 to 4.519 ns to 4.312 to 4.575 ns (`runs/top23.rst`).
- The top's ECO makes a placement estimate of every net and reads the extraction over it, so that its repairs
  time each net they make or change with its wire; top 23h's routed setup came to -0.606 ns (TNS -2.00 ns)
  against top 23's -0.787 ns (TNS -26.2 ns) from the same route (`runs/top24.rst`).
- After its design repair, the top's ECO puts a buf_4 at each driver on a failing setup path whose slew is over
  the flow's 1 ns limit and whose cell has no larger size (top 23h's worst path ran through such a nand4_1), and
  it estimates again after the clock reductions, which a third round needed to go on (EST-0104). Both are in the
  flow since commits `d9dfa5d` and `fdcf4c9`; tops 23k and 25 ran both rounds with them, and in top 23k the path
  through that nand4_1 came to -0.261 ns from -0.606 (`runs/top24.rst`, `runs/top25.rst`).
- Top 23h's clock slew is within sign-off's limit at every register (`clocks` passes; top 23: 152.18 ps at one
  register), and skew across both levels passes at every corner (0.695 ns at the slow corner against 0.7).
- A hold cell that the ECO puts behind a port net goes onto the old cell its chain ends in, so the net keeps
  its old guides: the routing and `lvs` checks of tops 21e and 23 pass where top 21's failed on port-net
  shorts to the TopMetal1 straps (`runs/top23.rst`).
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
- Port results on top 23's and partition 11's routed netlists (the current RTL), and on top 21e's: `make
  port-map` pairs every sky130 memory and clock gate (PORT MAP PASS; `runs/port_map.rst` as written from top 23's
  netlists is the same file as the one committed from top 13's), and `make port-compare` finds both kits cycle-identical on all twelve bench runs (PORT
  COMPARE PASS, `runs/top23.rst`).
- `make boundary-timing` times the top on the partition's Liberty view against flat timing, pin by pin at the
  partition edge: on top 23 the view reads setup into the partitions up to 0.49 ns optimistic at the slow corner
  (a `bcast_data` pin at 1.36 ns of slew) and hold out of them up to 0.41 ns at the `desc_ready` pins; the worst
  boundary path, `fetch_done` out of the north-west partition, misses by 0.211 ns flat and 0.177 ns on the view
  (`runs/boundary_timing.rst`; top 16: up to 0.43 ns).

Open:
- Top setup: -0.535 ns at the slow corner in top 25 (61 endpoints, TNS -12.2 ns; top 23h: -0.606 ns, 11
  endpoints). The clock-gate change took the gates off the worst paths. The worst is now `req_ready`, at the
  north row's east end, into the tile counter's registers in the spine's middle (1.7 ns of wire buffers); the
  floorplan now places each counter at the spine's end nearest its event's pin (top 27: -0.165 ns placed against
  -0.307, overflow 70 against 156 at the global route, but -0.819 ns there on `fetch_done` into the directory
  through two weak gates), not yet routed. Next come `fill_valid`, an input pin, into the staging stream gate's
  enable (the case the counters had, not yet changed) and `fetch_done` into the directory (`runs/top25.rst`).
- The ECO raises early registers at failing endpoints (useful skew) in its first round only: top 23k, which
  raised them in both rounds, reached setup -0.434 ns but missed hold by 0.208 ns at a raised register's scan
  data pin and flat skew at 0.899 ns (`runs/top25.rst`).
- Top 25's `electrical` check: 8 pins over the slew limit, the scan-enable pins of seven of the dealer's clock
  gates at up to 7.966 ns against 2.507, behind buffers that the first ECO round's design repair put in and whose
  routed wires came out long; not traced. Tops 23h and 23k pass it.
- The current RTL (commit `76f46c3`) has no finished layout. Top 32, its first layout, was built twice from
  synthesis (`make THREADS=8 top-gds`, then `make THREADS=12 top-gds` in an empty build folder on commit
  `ee604df`) with the same figures: setup -0.024 ns placed, -0.278 ns after the tree and -0.316 ns (TNS -3.29
  ns) at the global route, hold -0.404 ns there on the AXI-to-core `counter_write` crossing, overflow 435. Its
  routed layout read -2.003 ns (TNS -267.8 ns) on its own extraction, `u_staging.write_beat[2]` into a staging
  macro. Its route stage left 199 router violations, all at the staging macros' pin edges, where signal wires
  on Metal4 cross the macros' upright Metal4 supply pins to reach their Metal2 pins. Its first ECO round
  repaired setup to -0.738 ns on its own estimate (`fetch_done` from partition SW into the directory's
  `count_zero`), put in 115 hold buffers and routed 4,421 nets again; its reroutes left 401 violations, then
  773 after its antenna rounds, at the same pin edges. The second round started at -3.488 ns on its
  extraction (TNS -290.7 ns; `u_staging.write_beat[2]` through eight placement buffers and an o21ai_1 driving
  0.278 pF into a staging macro; 190 pins over the flow's slew limit), repaired setup to -1.058 ns on its own
  estimate, routed 1,605 nets again and left 94 violations, 90 of them at the north staging pair; the run was
  stopped in the reroute after that round's first antenna repair, to land within the working session. No top of the current RTL has GDS
  or a sign-off run; the pin edges need a floorplan or pin-access change that was not made
  (`runs/top32_eco_rounds.rst`). The last finished top layout is top 25, on the RTL of commit `8ed99bb`, and
  every routed top figure in this file is of that RTL or an older one.
- Top 25's `make measure` ran while an
  earlier partition run had emptied the partition's report folder, and its IR-drop and partition current-density
  items failed on the missing report (6 of 8 pass); its `make scan-sim` and `make reset-sim` pass.
- Top 24's global route has four times top 23's overflow (331 against 80) and its detailed routes end with
  violations in the spine's middle (274 after the route stage, 28 after the first ECO round), where top 23's
  converged; its clock tree and the clear row above the south staging pin edge both differ from top 23's, and
  which brought the congestion is not traced (`runs/top24.rst`).
- `drc`: top 24, the first top with the row above the south staging pair cleared, has NW.b1 four times, at the
  outer corners of the stretches cleared over each macro's width, and no other marker (2 h 3 min); tops 21e and
  19 had NW.b1 twice along the macros' edges. The floorplan now clears the row as wide as the macros' halo, not
  yet built; no whole run on tops 23h, 23k or 25 (`runs/top25.rst`).
- The design is far above its cell estimate (224,644 against 81,000); `footprint_bounds` is instantiated five
  times and dominates.
- The two-probe rate holds for a frame-store reader latency of at most 12 cycles on `workload_two`, as specified
  (960.5 at 12 cycles, 938.4 at 22 and 916.6 at 23 on commit `0981f1e`). The envelope's figures are fill limits
  and hold only with a latency-0 reader. With a real reader the turned warps fall below 930: over 16 phases of a
  tile column (`model/phase_sweep.py`, commit `76f46c3`), an 8-cycle reader gives 872.7 to 909.7 at 0.75 degree
  (1.1 x 1.04), 906.5 to 924.6 at -4 degrees and 956.9 to 979.6 at +4 degrees, and a 12-cycle reader 835.1 to
  878.1, 833.8 to 848.0 and 918.4 to 935.2. Commit `33e38aa` gives the same within 5 pixels per 1000 cycles, so
  the pair rule did not cause this. The level-L-alone move at s = 1.9 holds 930 up to a 16-cycle reader. The 1
  degree turn at 1.1 x 1.04 runs at 914.7, beyond the envelope (model fill limit 918 on that case, 901 in the
  envelope's own rows). Each row that a band drifts still costs a whole two-row tile (second review, case 4).
- The moves' alignment with the box pipeline, after the compare moved a stage later and then split over two
  stages, rests on unchanged bench figures and phase sweeps, not on a proof. The message model has no prefetch
  and was not run on the held-slot or pair rule.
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
