========
Releases
========

Each release names one commit. Its figures come from ``make signoff`` run from a clean checkout of that commit with
an empty build folder, and its hand-off views from ``make handoff`` on that run's databases (``doc/handoff.rst``).
No release is signed off until both levels report SIGNOFF PASS.

Release 1.0
===========

:Commit: f775607
:Tag: none; no tag marks this commit in the repository
:Run: ``make signoff`` from a clean checkout of f775607, started 08:35 UTC with an empty build folder, 2 h 28 min
      beside other runs; ``make handoff`` in the same checkout (manifest: commit f775607, no local changes)

Changes
-------

First release. Both levels are built from the RTL to GDS with their ECO stages: ``qr_lane`` with three complex MACs
(``LANE_MACS`` = 3), and ``bd_eval`` with the channel store, candidate queue and dispatcher, rate unit, register ring
and four placements of the lane. Delay buffers are kept off the lanes' clock pins, which met flat hold within every
lane budget.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ``qr_lane``
     - ``bd_eval``
   * - verdict
     - SIGNOFF OPEN, 27 checks pass
     - SIGNOFF OPEN, 27 checks pass
   * - open sign-off items
     - mutants (25 of 30 caught, 26 needed)
     - lvs wells (1,664 n-wells reported without a tap), levels (follows the lane)
   * - setup slack at SS
     - +26.1 ps
     - +22.9 ps (flat across both levels +26.1 ps)
   * - hold slack at FF
     - +9.1 ps
     - +9.5 ps (flat across both levels +9.1 ps)
   * - static IR drop
     - 0.18% VDD, 0.29% VSS
     - 1.50% VDD, 1.74% VSS; both levels added 1.68% and 2.03%
   * - cells placed
     - 32,270 (51.3% utilization)
     - 35,101 (4,358 hold buffers)
   * - power
     - 40.5 mW
     - 193.3 mW
   * - mutants, coverage
     - 25 of 30, 18 of 20 in control logic
     - 27 of 30, 18 of 20; 97.9% lines, 95.6% branches
   * - DRC (the command's draw of windows)
     - 0 markers
     - 0 markers on 162 of 806 windows

``make checks`` passed every check but the clock tree: core_clk skew 84.5 ps at SS and 58.1 ps at FF against the
project's targets of 60 and 30 ps.

Open items
----------

- ``qr_lane`` mutants: 25 of 30 caught after three benches; the five survivors are argued in
  ``tb/mutant_survivors.rst`` to change no lane output.
- ``bd_eval`` levels: open while the lane is.
- ``bd_eval`` lvs wells, listed at the time as a fault of the command. Its cause was later found in the design's tap
  cells (release 1.1).
- Clock tree skew (``make check-clock``).
- No whole-die count from the flow's DRC deck, which finished on neither of two attempts; that second DRC run was
  later removed (release 1.1).
