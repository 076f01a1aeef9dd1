Incremental reroute in the ECO stage
====================================

Partition 7's ECO repaired its routed layout on the scaled extraction to
-0.003 ns, then destroyed every signal wire and routed the whole layout again
on the guides. Nets that the repair never touched came back on other tracks,
and the final setup was -0.230 ns in the flow (-0.199 ns in sign-off). The
earlier attempt to keep the untouched wires had given about 500,000 router
violations, so the stage had fallen back to the full reroute.

We ran the ECO's repair on partition 7's routed database (5_2_route.odb,
flow of commit f2b433f) in a build folder of its own, at three threads, and
varied only how the reroute starts. Every run made the same repair: 6 surplus
delay cells removed, 38 buffers into macro inputs upsized, setup and hold
repaired, 538 nets touched.

.. list-table::
   :header-rows: 1

   * - run
     - extraction
     - wires kept
     - guides of kept nets
     - router
   * - 1
     - same session
     - all but the touched nets
     - kept
     - stopped on DRT-1010, a non-orthogonal wire on 8 tie nets at bank pins
   * - 2
     - same session
     - all but the touched, macro and port nets (2,193)
     - kept
     - 256,960 violations at 60% of the first iteration, stopped
   * - 3
     - same session
     - as run 2
     - cleared
     - 376,765 violations at 80% of the first iteration, stopped
   * - 4
     - session before
     - as run 2
     - cleared
     - 4,789, 518, 338, 150, 132, 126, 125, 122, 122 violations: stuck
   * - 6
     - session before
     - as run 2
     - kept
     - 3,404, 491, 356, 5, 0 violations; antenna round 200, 8, 0

The router rereads the stored wires of nets that reach macro or port pins off
its tracks as non-orthogonal and stops (run 1), so those nets are routed again
in every case. Runs 2 and 3 failed on the extraction: ``extract_parasitics``
drops the router's minimum-area patches from the wires in memory, so that every
kept wire broke the area rule once the router read them back. Run 4 cleared
the guides of the kept nets, and the router then could not move a kept wire
out of a new net's way: 112 of its 122 leftover violations were Metal2 shorts
between a rerouted net and a kept one. With the extraction in a session of its
own and every guide kept (run 6), the router started from the kept wires
(2,686,344 um of wire after the first iteration, against 2,685,531 um before)
and converged in five iterations.

The ECO stage now extracts in a session of its own and then repairs and
reroutes in a second one, keeping every untouched wire and every guide
(commit 9df86a6).

Timing after run 6, on its own extraction scaled as sign-off scales it
(slow corner):

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS
     - setup TNS
   * - partition 7, routed (ECO input)
     - -0.872 ns
     - -59.656 ns
   * - partition 7, final (full reroute)
     - -0.230 ns
     - -7.754 ns
   * - run 6 (incremental reroute)
     - -0.299 ns
     - -1.353 ns

TNS fell by a factor of five, but the worst path still lost 0.3 ns. It runs
from a bank texel register into ``u_blend.down[0][20]``, and its xnor2_1
(``_58480_``) drove 0.103 pF at a slew of 1.32 ns after the reroute. The
repair cannot see a route that it causes, so the stage now runs twice
(5_3_eco, then 5_4_eco on the first round's layout, commit 7e0e996). Hold
was met after run 6. Run 5 was a shorter copy of run 4's route, kept only for
its violation report.
