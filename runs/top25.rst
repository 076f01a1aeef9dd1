Top 25: clock-gate enables off late signals, and early endpoints raised
=======================================================================

Early endpoints
---------------

Top 23h's second worst path after routing ends at ``slot_conflict``. Its
path report clocks the launch register at 4.210 ns and ``slot_conflict`` at
3.681 ns (``runs/top24.rst``); most of the 0.53 ns is sign-off's derate (5%
late on the launch clock, 5% early on the capture clock, about 0.39 ns at
this insertion), and on the extraction without derate ``slot_conflict``
sits at 3.875 ns against a register tree mean of 3.827 ns. The ECO's balance
brings early sink groups up to their part's mean and no further, so a
register at the end of a long path gains nothing from it.

The top's ECO file now gives each register at the end of a failing setup
path buffers of its own in front of its clock pin, above the mean where
need be (useful skew) (``raise_early_endpoints``,
FLW-0141 to FLW-0143): as many buf_2 (0.1 ns each at the slow corner) as the
miss needs, up to 0.3 ns above the register tree's mean, and only where the
paths that the register launches have that much setup slack and hold at its
inputs has it at the fast corner (0.05 ns a buffer there). The ceiling keeps
a raised register below the latest sinks of both levels (flat timing of top
23h: 4.331 ns, against a register tree of 3.827 ns on the extraction), so
that skew across the levels does not grow, and within sign-off's 0.5 ns of
the mean for registers on port paths.

A probe on top 23h's final layout and extraction (one OpenROAD session, two
threads; the placement estimate under the extraction as in the ECO, then
the slow drivers' buffers, then the raise, with a ceiling of 0.2 ns and the
slow corner's step for hold) put one buffer at ``slot_conflict`` and one at
``u_register_file.g_counter[2].carry_in[3]``, and left ``count_zero`` for
its hold (0.109 ns at the fast corner)::

    [INFO FLW-0142] slot_conflict$_DFF_PN0_/CLK: 0.153 ns below the ceiling, slack -0.470, 1 buffers (launch 1.266, hold 0.277 ns)
    [INFO FLW-0141] u_directory.g_slot[56].count_zero$_DFF_PN1_/CLK: 0.230 ns below the ceiling, slack -0.189, not raised (launch 0.696, hold 0.109 ns)
    [INFO FLW-0142] u_register_file.g_counter[2].carry_in[3]$_SDFF_PN0_/CLK: 0.101 ns below the ceiling, slack -0.113, 1 buffers (launch 3.090, hold 0.380 ns)

.. list-table::
   :header-rows: 1

   * - step of the probe
     - WNS, ns
     - TNS, ns
     - ``slot_conflict``, ns
   * - extraction over the placement estimate
     - -0.606
     - -2.020
     - -0.606
   * - slow drivers' buffers (``_126679_/Y``, ``_180744_/Y``)
     - -0.470
     - -1.875
     - -0.470
   * - early endpoints raised
     - -0.433
     - -1.691
     - -0.382

The worst path left is the register file's counter gate from ``req_ready``,
which the RTL change of commit ``8a3a50d`` takes away
(``runs/rtl_after_freeze.rst``). The ECO file uses a ceiling of 0.3 ns and
a fast-corner step of 0.05 ns for the hold bound.
