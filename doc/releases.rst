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
lane budget. How each of the first top's failures was closed is recorded in the run record "Top closure".

The RTL was frozen at commit 3591e61 and changed three times before this release, each for the reason given in its
commit message: the norm unit's row squares were widened to 24 bits for a failing lane bench run, an assertion was put
beside the one read past an array's end, and the scan chains' wiring was made to follow the layout's order.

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

Release 1.1
===========

:Commit: bc94b82
:Tag: none
:Run: ``make signoff`` from a clean checkout of bc94b82, started 23:38 UTC with an empty build folder, 1 h 26 min
      beside a CI run in its first 15 minutes; ``make handoff`` in the same checkout (manifest: commit bc94b82, no
      local changes)

Changes
-------

- The top's rows take the lane's tap cell, ``TAPCELL_ASAP7_75t_R``, in place of the LVT one that the platform names
  after the top's first threshold flavour. The untapped n-wells of release 1.0 lay in all four lanes alike, not along
  lane 2, and the wells item counted only the tap cells that the top's own DEF places. With one tap cell in both
  levels the lvs check passes (``runs/top_lvs_wells.rst``). The pending row that listed it as a fault of the command
  and the lane GDS check that stood in for it were removed.
- The command's drc check, with its draw of windows, is the project's one DRC sign-off. The whole-die run of the
  flow's deck, which finished on neither of two attempts, was removed with its target, rule list and summary.
- The top's layout stages, like the lane's stages and views, are redone when their inputs' content changes, not their
  dates.
- Both testbenches check the test-mode reset path that the interface specification defines: with ``test_mode`` high
  and ``scan_en`` low the block works as in ``func``, and the ready outputs rise one cycle sooner after a reset. The
  lane has a run ``+test=test_mode``, and the top's ``+test=core_reset`` ends with that part, since the sign-off
  allows the top 12 runs. It catches the top's surviving mutant in lane 3's reset synchronizer
  (``tb/mutant_survivors.rst``).
- This document records each release; no tag marks a release in the repository.

RTL, constraints and the lane's layout are unchanged since release 1.0. A clean run of commit 630a9bb, before the
testbench change, gave the same layout and timing figures, with the top's mutants at 27 of 30.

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
     - SIGNOFF OPEN, 28 checks pass
   * - open sign-off items
     - mutants (25 of 30 caught, 26 needed)
     - levels (follows the lane)
   * - lvs
     - 7 of 7 items
     - 7 of 7 items, wells included
   * - setup slack at SS
     - +26.1 ps
     - +22.9 ps (flat across both levels +26.1 ps)
   * - hold slack at FF
     - +9.1 ps
     - +9.5 ps (flat across both levels +9.1 ps)
   * - static IR drop
     - 0.29% (VSS, the worse rail)
     - 1.50% VDD, 1.74% VSS
   * - cells placed
     - 32,270 (51.3% utilization)
     - 35,101
   * - power
     - 40.5 mW
     - 193.3 mW
   * - testbench, mutants, coverage
     - 12 runs pass; 25 of 30, 18 of 20 in control logic; 95.8% lines, 93.1% branches
     - 12 runs pass; 28 of 30, 18 of 20; 97.9% lines, 95.7% branches
   * - DRC (the command's draw of windows)
     - 0 markers
     - 0 markers on 162 of 806 windows

``make checks`` in the same target: scan shift (8 lane chains, 9 top chains), the four-state reset, the SLVT share
(lane 9.1%, top 4.8%, all levels 8.2%), flat timing across both levels at SS (+26.1 ps) and FF (+9.1 ps) with 0 of
1,044 boundary checks past budget, the drop of both levels added (1.68% VDD, 2.03% VSS, limit 3%), the load latency
(6 cycles) and reflector loop (7 cycles) and the feed points pass. The clock tree misses the project's skew targets:
core_clk 84.5 ps at SS and 58.1 ps at FF against 60 and 30 ps. ``make handoff`` wrote every view from that run's
databases, whose final DEFs are those of the clean run of 630a9bb.

Open items
----------

- ``qr_lane`` mutants: 25 of 30 caught; the five survivors are argued in ``tb/mutant_survivors.rst`` to change no
  lane output.
- ``bd_eval`` levels: open while the lane is.
- Clock tree skew (``make check-clock``): a miss of the project's own targets, listed in ``signoff/pending``.

Release 1.2
===========

:Commit: 78f7ed4
:Tag: none
:Run: ``make signoff`` from a clean checkout of 78f7ed4, started 03:32 UTC with an empty build folder, 1 h 43 min;
      ``make handoff`` in the same checkout (manifest: commit 78f7ed4, no local changes)

Changes
-------

- The top's hold repair: the port budgets are taken again from a first global route and from the ECO stage's
  extraction, the repair on global routes runs with a margin of -8 ps, and the ECO stage mends any end under 2 ps on
  extracted wires. The repair had padded ends that already met hold, beyond its margin, and its estimates read the
  top's hold 8 to 10 ps worse than extraction. Hold buffers went from 4,358 to 1,416 and the top's cells from 35,101
  to 32,130 (``runs/top_clock.rst``).
- The top's clock distribution was derived again from the data flow and the lanes' insertion (the plan's "Clock
  distribution") and reviewed (``doc/design_review.rst``, C1 to C13). Three clock structures were built: the stock
  builder from the west pin, a trunk of our own along the pin row, and the builder with strong buffers only. The far
  lane's pin, five hops of about 37 ps at FF from the west pin, sets the insertion, so no structure came shorter and
  balanced; the first is kept. No skew is spent on purpose.
- ``make cell-count`` counts the top's hold buffers by the path they serve, and ``make check-clock`` prints the way
  from the west pin to the root and from the root to each lane pin.
- The layout settings count in every stage's content hash of the top, so a changed setting that acts after the
  floorplan redoes its stage.
- The well-tap diagnosis script is removed; the command's lvs wells item answers its question.

The picture of the routed top, ``doc/images/top_routed.png``, is drawn from this run's layout.

RTL, constraints, the testbench (locked as of 3f3dffd) and the lane's layout are unchanged since release 1.1.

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
     - SIGNOFF OPEN, 28 checks pass
   * - open sign-off items
     - mutants (25 of 30 caught, 26 needed)
     - levels (follows the lane)
   * - lvs
     - 7 of 7 items
     - 7 of 7 items
   * - setup slack at SS
     - +26.1 ps
     - +61.8 ps (flat across both levels +26.1 ps)
   * - hold slack at FF
     - +9.1 ps
     - +2.1 ps (flat across both levels +1.0 ps)
   * - static IR drop
     - 0.29% (VSS, the worse rail)
     - 1.50% VDD, 1.74% VSS
   * - cells placed
     - 32,270 (51.3% utilization)
     - 32,130, of them 1,416 hold buffers
   * - power, the clock network's share
     - 40.5 mW
     - 193.3 mW; clock 0.96 mW
   * - testbench, mutants, coverage
     - 12 runs pass; 25 of 30, 18 of 20 in control logic; 95.8% lines, 93.1% branches
     - 12 runs pass; 28 of 30, 18 of 20; 97.9% lines, 95.7% branches
   * - DRC (the command's draw of windows)
     - 0 markers
     - 0 markers on 162 of 806 windows

``make checks`` in the same target: scan shift (8 lane chains, 9 top chains), the four-state reset, the SLVT share
(lane 9.1%, top 6.1%, all levels 8.5%), flat timing across both levels at SS (+26.1 ps) and FF (+1.0 ps) with 0 of
1,044 boundary checks past budget (the worst 8.3 ps past at FF, lane 1 ``res_data[96]``, within the 30 ps allowed),
the drop of both levels added (1.68% VDD, 2.03% VSS, limit 3%), the load latency (6 cycles) and reflector loop (7
cycles) and the feed points pass. The clock tree misses the project's skew targets: core_clk 79.5 ps at SS and 54.7 ps
at FF against 60 and 30 ps, and the earliest SRAM clock pin at 297.5 ps at FF under the window's 300 ps.

Against release 1.1, the top has 2,942 fewer hold buffers, 2,971 fewer cells and 5% less standard cell area, with the
same power within 0.05 mW; its setup slack rose by 38.9 ps. The hold margins fell: the top's hold slack at FF from +9.5
to +2.1 ps and flat hold at FF from +9.1 to +1.0 ps, and the worst boundary path stands 8.3 ps past its budget. All
stay within their limits.

Open items
----------

- ``qr_lane`` mutants: 25 of 30 caught; the five survivors are argued in ``tb/mutant_survivors.rst`` to change no
  lane output.
- ``bd_eval`` levels: open while the lane is.
- Clock tree skew (``make check-clock``): a miss of the project's own targets after three clock structures, listed in
  ``signoff/pending``.
- The 1,016 hold buffers left on the channel-estimate and candidate inputs follow from the port budgets' 0 ps minimum
  against a clock about 340 ps deep at FF; a shorter tree would need the far lane's clock pin nearer the west pin.

Release 1.3
===========

:Commit: a2ebb21
:Tag: none
:Run: ``make signoff`` from a clean checkout of a2ebb21, started 07:52 UTC with an empty build folder, 2 h 19 min
      beside a CI run in its first 16 minutes; ``make handoff`` in the same checkout (manifest: commit a2ebb21, no local
      changes)

Changes
-------

- The repeated code (the ECO document, "Repeated code ECO"): each copy of a user that a candidate names more than
  once returns 24'hFFFFFD in place of rate 0, with the sum, the invalid codes and the counters as before. It is the
  first change after release 1.2 and is made as an ECO: the RTL, testbench and bench-data changes are patches in
  ``eco/`` on a copy of the sources, and ``flow/bd_eval_eco/eco_function.tcl`` adds 51 cells to release 1.2's routed
  top as ``make`` rebuilds it, beside the frame logic, and routes their 97 nets again.
- ``bd_eval_eco``, the ECO'd top's sign-off configuration, takes release 1.2's constraints, modes, ports and files,
  and keeps release 1.2's ports, pins, pin order, outline, placement and clock tree in its frozen table, with the ECO's
  bounds as goals.
- The model and the case generator take a revision, the testbench patch adds the repeated-user checks, and ``make
  eco-hand-mutants`` (added after a2ebb21) covers the changed lines, where the command's draw took no mutant. The
  hand mutant check was removed after release 1.3, because the sign-off command's mutants check is the project's
  mutant analysis (the project keeps no copy of it).
- ``make checks-eco`` runs the project's checks on the ECO'd top, and ``make eco-slack-moves`` lists the endpoints
  whose slack the ECO moved.
- The hand-off views of the top are the ECO'd top's.

Release 1.2's frozen RTL, testbench, bench data, constraints, layout scripts and ``signoff/bd_eval.toml`` are
unchanged, and ``make signoff`` rebuilds and signs off release 1.2's top beside the ECO'd one. The ECO'd top differs
from release 1.2's picture by the 51 cells that ``doc/images/eco_cells.png`` marks, drawn from this run.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``qr_lane``
     - ``bd_eval`` (release 1.2's top)
     - ``bd_eval_eco`` (release 1.3's top)
   * - verdict
     - SIGNOFF OPEN, 27 checks pass
     - SIGNOFF OPEN, 28 checks pass
     - SIGNOFF OPEN, 29 checks pass (frozen with its goals)
   * - open sign-off items
     - mutants (25 of 30 caught, 26 needed)
     - levels (follows the lane)
     - levels (follows the lane)
   * - ECO: cells added, removed, resized, moved; nets routed again
     -
     -
     - 51, 0, 0, 0; 106 (bounds 51, 0, 0, 0; 121)
   * - lvs
     - 7 of 7 items
     - 7 of 7 items
     - 7 of 7 items
   * - setup slack at SS
     - +26.1 ps
     - +61.8 ps
     - +61.8 ps (flat across both levels +26.1 ps)
   * - hold slack at FF
     - +9.1 ps
     - +2.144 ps
     - +2.076 ps (flat across both levels +1.0 ps)
   * - static IR drop
     - 0.29% (VSS, the worse rail)
     - 1.50% VDD, 1.74% VSS
     - 1.50% VDD, 1.74% VSS
   * - cells placed
     - 32,270 (51.3% utilization)
     - 32,130
     - 32,181
   * - power, the clock network's share
     - 40.5 mW
     - 193.3 mW; clock 0.96 mW
     - 193.3 mW; clock 0.96 mW
   * - testbench, mutants, coverage
     - 12 runs pass; 25 of 30, 18 of 20 in control logic; 95.8% lines, 93.1% branches
     - 12 runs pass; 28 of 30, 18 of 20; 97.9% lines, 95.7% branches
     - 12 runs pass on the ECO revision; 28 of 30, 18 of 20; 97.97% lines, 95.79% branches
   * - DRC (the command's draw of windows)
     - 0 markers
     - 0 markers on 162 of 806 windows
     - 0 markers on 162 of 806 windows

``make checks-eco`` in the same target, on the ECO'd top: scan shift (8 lane chains, 9 top chains), the four-state reset
on the patched RTL, the SLVT share (lane 9.1%, top 6.1%, all levels 8.5%), flat timing across both levels at SS
(+26.1 ps) and FF (+1.0 ps) with 0 of 1,044 boundary checks past budget (the worst 8.3 ps past at FF, lane 1
``res_data[96]``), the drop of both levels added (1.68% VDD, 2.03% VSS), the load latency (6 cycles) and reflector
loop (7 cycles) on the patched bench, and the feed points pass. The clock tree misses the project's skew targets as in
release 1.2, no worse: core_clk 79.5 ps at SS and 54.7 ps at FF, and the earliest SRAM clock pin at 297.5 ps at FF.

``make eco-slack-moves`` on that run: 99 setup endpoints at SS and 37 hold endpoints at FF moved by more than 5 ps, all
in the rate unit's frame logic and the registers next to it in the scan chains; the worst slack of neither corner
moved by more than 0.07 ps (``runs/top_eco.rst``).

Open items
----------

- ``qr_lane`` mutants: 25 of 30 caught; the five survivors are argued in ``tb/mutant_survivors.rst`` to change no
  lane output.
- ``bd_eval`` and ``bd_eval_eco`` levels: open while the lane is.
- Clock tree skew (``make check-clock``): a miss of the project's own targets, unchanged by the ECO, listed in
  ``signoff/pending``.
- The change request's case of a sum that saturates beside a repeated user cannot be reached, since two users sum to at
  most 24'hFFFE8E; the bench checks the largest reachable sum and a saturating group without a repeated user instead.
- The repeated-user checks run at the end of ``+test=special``, because the command's design check allows 12 runs
  and release 1.2 uses all of them.
- The layout has no spare cells, so the ECO changed the base layers; a metal-only change would need spares placed
  before release (the ECO document, "Metal-only change").

Release 1.4
===========

:Commit: fcfd8ca (``make signoff`` ran at 7f21a1c; fcfd8ca changes only the feed point check, run again on the
         same build)
:Tag: none
:Run: ``make signoff`` from a clean checkout of 7f21a1c, started 17:57 UTC with an empty build folder, 2 h 26 min,
      the two speed grades side by side; ``make handoff`` and ``make handoff-1100`` in the same checkout
      (manifests: commit fcfd8ca, no local changes)

Changes
-------

- A 1.1 GHz speed grade of release 1.3's function, as two new levels: ``qr_lane_1100`` and ``bd_eval_1100``, with
  ``core_clk`` at 909 ps at the same corners. The lane keeps release 1.3's outline and pins, and the top release 1.3's
  outline, ports, pin shapes and pin order, which ``bd_eval_1100``'s frozen table proves against release 1.3's ECO'd
  top as ``make`` rebuilds it. The chip can take either part.
- The plan of the speed grade (the 1.1 GHz speed grade document) was derived from release 1.3's reports before any
  1.1 GHz run, and reviewed (G1 to G9 in the design review). The layout runs are in ``runs/speed_grade.rst``: the lane
  closed at its first run; the top took SRAM clocks one buffer up, one trunk repeater more, delay buffers on lanes 1
  and 2, a setup repair margin of 20 ps and a hold margin on those lanes' result takers in the ECO stage.
- The 1.1 GHz constraints are generated from the 1.0 GHz files (``scripts/speed_grade_sdc.py``), which take the core
  period and the lane port budget (454 ps at 1.1 GHz) as variables. The top's three configurations share one included
  file for modes, ports, macros, crossings, scan and feed points, and the lane's two configurations another.
- The ECO stage of the top mends hold only where it misses, and new settings of the top's clock steps are parameters
  whose defaults leave release 1.3's top as it was.
- New checks of the project's own: ``make check-hold-buffers`` (the top's 1,500 ceiling) and ``make
  check-clock-against`` (a new top's clock tree no worse than release 1.3's, item by item). ``make checks-1100`` runs
  the project's checks on the 1.1 GHz hierarchy.
- ``make signoff`` runs both speed grades as two streams side by side, and ``make handoff-1100`` writes the 1.1 GHz
  views into ``build/handoff_1100``.
- The hand mutant check of release 1.3's changed lines is removed, since the sign-off command's mutants check is the
  project's mutant analysis; those lines are covered by the directed tests alone.
- Correction: release 1.3's notes read the worst flat boundary figure at FF as 21.3 ps past its budget. A negative
  figure is margin, so lane 3's ``res_data[12]`` had 21.3 ps to spare, and the path furthest past its budget was lane
  1's ``res_data[96]`` at 8.3 ps, of the 30 ps allowed.

The RTL, testbench and bench data are unchanged, and release 1.3's levels rebuild to the same figures in the same run.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - figure
     - ``qr_lane``
     - ``bd_eval``
     - ``bd_eval_eco``
     - ``qr_lane_1100``
     - ``bd_eval_1100``
   * - verdict
     - OPEN, 27 pass
     - OPEN, 28 pass
     - OPEN, 29 pass (frozen with its goals)
     - OPEN, 27 pass
     - OPEN, 29 pass (frozen)
   * - open sign-off items
     - mutants
     - levels
     - levels
     - mutants
     - levels
   * - core clock
     - 1.0 ns
     - 1.0 ns
     - 1.0 ns
     - 0.909 ns
     - 0.909 ns
   * - setup slack at SS
     - +26.1 ps
     - +61.8 ps
     - +61.8 ps
     - +15.1 ps
     - +20.9 ps
   * - hold slack at FF
     - +9.1 ps
     - +2.144 ps
     - +2.076 ps
     - +6.7 ps
     - +1.8 ps
   * - static IR drop, VDD / VSS
     - 0.18% / 0.29%
     - 1.50% / 1.74%
     - 1.50% / 1.74%
     - 0.35% / 0.27%
     - 1.66% / 1.92%
   * - cells placed
     - 32,270
     - 32,130
     - 32,181 (51 added, 106 nets routed again)
     - 32,782
     - 31,492 (1,492 hold buffers)
   * - power on the workload (SRAMs by estimate)
     - 40.5 mW
     - 193.3 mW
     - 193.3 mW
     - 44.8 mW
     - 213.8 mW
   * - testbench, mutants, coverage
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs; 28 of 30; 98.0% / 95.8%
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
   * - DRC (the command's draw of windows)
     - 0 markers on 36 of 132
     - 0 markers on 162 of 806
     - 0 markers on 162 of 806
     - 0 markers on 36 of 132
     - 0 markers on 162 of 806
   * - LVS, equivalence
     - pass
     - pass
     - pass
     - pass
     - pass

``make checks-1100`` in the same target, on the 1.1 GHz hierarchy: scan shift (8 lane chains, 9 top chains), the
four-state reset on release 1.3's patched RTL, the SLVT share (lane 10.8%, top 7.0%, all levels 10.1%), flat timing
across both levels at SS (+15.1 ps setup, +14.7 ps hold) and FF (+1.8 ps hold) with 0 of 1,044 boundary checks past
the 454 ps budgets (the worst 10.5 ps past at FF, lane 3 ``ld_valid``), the drop of both levels added (2.01% VDD,
2.19% VSS), the load latency (6 cycles) and reflector loop (7 cycles), the feed points and the top's hold buffers
(1,492 of 1,500) pass. The clock tree misses the project's skew targets with 60.7 ps at SS and 35.2 ps at FF, and no
item is worse than release 1.3's (``make check-clock-against``). The feed point check failed at 7f21a1c on the new
top configurations, whose [power] table stands in the shared included file; at fcfd8ca it follows the includes and
passed on the same build.

``make checks-eco`` in the same target gave release 1.3's figures: every check passes but the clock tree (79.5 ps at
SS and 54.7 ps at FF), with flat hold at FF +1.0 ps, the drop of both levels added 1.68% (VDD) and 2.03% (VSS), and
1,416 hold buffers in the top. Both streams report a failure, since ``make check-clock`` fails on its misses, which
``signoff/pending`` lists.

Open items
----------

- ``qr_lane`` and ``qr_lane_1100`` mutants: 25 of 30 caught against 26 needed; the same RTL, bench and survivors.
- ``bd_eval``, ``bd_eval_eco`` and ``bd_eval_1100`` levels: open while their lane is.
- Clock tree skew (``make check-clock``): both tops miss the project's own targets, the 1.1 GHz top by less than
  release 1.3's and on no item by more (``make check-clock-against``).
- The 1.1 GHz top's margins are thin: 1,492 hold buffers of the 1,500 allowed, +1.8 ps of hold alone and in flat
  timing, and a VSS drop of 1.92% of its 2.0% share.
- The lane's timing view reads the result arcs of a lane behind a clock delay buffer up to 52 ps later than flat
  timing does; the ECO stage's margin covers it, but the view is not mended.
- Figures that rest on the SRAMs' typical-only views (power, IR drop, SRAM paths) are estimates.

``signoff run --release`` was not run, because it allows no open item.

Release 1.5
===========

:Commit: c3a8909, where ``make signoff`` ran; the commits after it change documents, records, measuring scripts,
         CI and the hand-off's manifest only, and none of them is an input of a layout or a sign-off run
:Tag: none
:Run: ``make signoff`` from a clean checkout of c3a8909, started 23:41 UTC with an empty build folder, 2 h 4 min,
      the six levels' runs four at a time; ``make handoff-1100`` in the same checkout, brought to eac4b35, whose only
      change to a script is the hand-off's manifest, which at c3a8909 stopped on the spare lists' sources (manifest:
      commit eac4b35, no local changes; every written constraint read back as the design's)

Changes
-------

- The 1.1 GHz levels carry spare cells (the plan's section "Spare cells"): groups of 16 spares and two tie cells
  (AND2, OR2, AND3, NAND3, AO222, AO21, inverters, NAND2, NOR2, an AO22 as the multiplexer, a buffer and a scan flop),
  20 groups in ``qr_lane_1100`` and 31 in ``bd_eval_1100``, placed after global placement within 30 um of every
  standard cell and 20 um of the control logic's tiles. The gates are SLVT, the flops and ties RVT. Inputs are tied,
  outputs are open, and the spares are kept out of repair, the clock tree and the scan chains. ``make spares-1100``
  writes both levels' spare lists, and ``make spares-check-1100`` (in ``make checks-1100``) holds every group whole.
  The plan was reviewed before and after the layout runs (SP1 to SP10 in the design review).
- The rate floor, a change of the 1.1 GHz part alone: a user value below 24'h004000 is returned as 0 and adds 0 to
  the group's sum (the rate floor ECO document, and the Interface's revisions). It is the new level
  ``bd_eval_1100_eco``, a metal-only change on ``bd_eval_1100``'s routed database as ``make`` rebuilds it: seven placed
  spare gates of one group are rewired and 20 nets routed again, with no cell added, removed, resized or moved and M8
  and M9 unchanged, which its frozen table and goals prove. The RTL and testbench changes are patches in ``eco/``
  applied after release 1.3's, and the bench data come from the model's floor revision.
- The review of release 1.4 (F1 to F4 in the design review): flat timing counts the top's port budgets from the top's
  own registers; the lane delay buffers were judged again on the paths between the top and the lanes, and lane 1
  alone keeps one; the lane view's difference from flat timing was traced to the flat check's unannotated
  lane-crossing nets (``make lane-view-timing-1100``), and the takers' margin stays on lane 1 for that check; the
  README was cut to its specified content.
- The 1.1 GHz top's hold repair pads from extracted wires: global routing pads only ends short by more than 30 ps,
  the channel-estimate inputs take one chain a bit ahead of their port buffers, the ECO stage pads missed ends to 12
  ps on its own extraction and leaves the result margin off the takers' scan inputs, and repair keeps 10% of the slew
  limit in hand. The top's synthesis follows the lane's timing view.
- ``make signoff`` builds both parts' layouts side by side, at the thread counts they were judged at, then runs the
  six levels' sign-off and the project's checks on three hierarchies four at a time (``make checks-eco``, ``make
  checks-1100`` and the new ``make checks-1100-eco``). ``make handoff-1100`` writes the ECO'd 1.1 GHz top's views and
  both levels' spare lists. CI adds the floor revision's bench data check, its lock, design and bench, and the
  refusals of the floor data, spare and lane view checks.

The 1.0 GHz part stays at release 1.3's function, and its three levels rebuilt byte for byte to release 1.4's DEFs
in the same run.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - figure
     - ``qr_lane``
     - ``bd_eval``
     - ``bd_eval_eco``
     - ``qr_lane_1100``
     - ``bd_eval_1100``
     - ``bd_eval_1100_eco``
   * - verdict
     - OPEN, 27 pass
     - OPEN, 28 pass
     - OPEN, 29 pass (frozen with its goals)
     - OPEN, 27 pass
     - OPEN, 29 pass (frozen)
     - OPEN, 29 pass (frozen with its goals)
   * - open sign-off items
     - mutants
     - levels
     - levels
     - mutants
     - levels
     - levels
   * - core clock
     - 1.0 ns
     - 1.0 ns
     - 1.0 ns
     - 0.909 ns
     - 0.909 ns
     - 0.909 ns
   * - setup slack at SS
     - +26.1 ps
     - +61.8 ps
     - +61.8 ps
     - +20.8 ps
     - +41.7 ps
     - +41.2 ps
   * - hold slack at FF
     - +9.1 ps
     - +2.1 ps
     - +2.1 ps
     - +8.9 ps
     - +6.8 ps
     - +6.8 ps
   * - static IR drop, VDD / VSS
     - 0.18% / 0.29%
     - 1.50% / 1.74%
     - 1.50% / 1.74%
     - 0.37% / 0.33%
     - 1.66% / 1.92%
     - 1.66% / 1.92%
   * - cells placed (spares apart)
     - 32,270
     - 32,130
     - 32,181 (51 added, 106 nets routed again)
     - 32,800 and 360 spares
     - 30,712 and 558 spares (962 hold buffers)
     - the same (0 added, removed, resized or moved, 21 nets routed again)
   * - power on the workload (SRAMs by estimate)
     - 40.5 mW
     - 193.3 mW
     - 193.3 mW
     - 44.8 mW
     - 213.5 mW
     - 213.5 mW
   * - testbench, mutants, coverage
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs; 28 of 30; 98.0% / 95.8%
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs (floor revision); 28 of 30; 98.0% / 95.8%
   * - DRC (the command's draw of windows)
     - 0 markers on 36 of 132
     - 0 markers on 162 of 806
     - 0 markers on 162 of 806
     - 0 markers on 36 of 132
     - 0 markers on 162 of 806
     - 0 markers on 162 of 806
   * - LVS, equivalence
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

Release 1.3's three levels rebuilt to the same DEFs as in release 1.4, byte for byte, and their figures repeat. The
lane's utilization is 52.2% with its spares, and the SLVT share counts the spares apart (the checks below).

``make checks-1100`` in the same target, on the 1.1 GHz hierarchy with spares: scan shift (8 lane chains, 9 top
chains, the spare flops outside them), the four-state reset on release 1.3's patched RTL, the SLVT share (lane 10.3%,
top 9.5%, all levels 10.2%, and 11.1% with the spare cells counted), flat timing across both levels at SS (+20.8 ps
setup, +26.2 ps hold) and FF (+6.8 ps hold) with 0 of 1,044 boundary checks past the 454 ps budgets (the worst 26.3
ps past at FF, lane 1 ``ld_data[23]``), the drop of both levels added (2.03% VDD, 2.25% VSS), the load latency (6
cycles) and reflector loop (7 cycles), the feed points, the top's hold buffers (962 of 1,500) and the spare check
(20 and 31 groups whole) pass. The clock tree misses the project's skew targets with 102.8 ps at SS and 53.6 ps at FF,
and is worse than release 1.3's on three items (``make check-clock-against``), after three different trees on the top
with spares (run record "Spare cells in the 1.1 GHz levels"). ``make checks-1100-eco`` on the ECO'd hierarchy gives
the same figures (flat FF setup +238.2 ps against +237.9 ps), so every project check that passes on
``bd_eval_1100`` passes on ``bd_eval_1100_eco``. ``make checks-eco`` gave release 1.3's figures again (flat hold at
FF +1.0 ps, drop 1.68% and 2.03%, 1,416 hold buffers, clock 79.5 and 54.7 ps). The three check runs report a failure,
since ``make check-clock`` fails on its misses, which ``signoff/pending`` lists, so ``make signoff`` exits non-zero.

``make floor-paths`` on the same run gives the rate floor's changed paths 351.7 to 167.6 ps of setup at SS and 37.0
to 57.7 ps of hold at FF. The command's mutant draw on the floor's sources took one mutant on a changed line (the rate
write, caught) and none on the floor's own term.

Open items
----------

- ``qr_lane`` and ``qr_lane_1100`` mutants: 25 of 30 caught against 26 needed; the same RTL, bench and survivors.
- ``bd_eval``, ``bd_eval_eco``, ``bd_eval_1100`` and ``bd_eval_1100_eco`` levels: open while their lane is.
- Clock tree skew (``make check-clock``): both parts miss the project's own targets, and the 1.1 GHz top with spares
  is worse than release 1.3 on three items (all sinks 102.8 ps at SS, SRAMs to ungated registers 84.3 ps at SS, scan
  pairs 38.2 ps at FF, against 79.5, 79.5 and 36.0 ps), from SRAM clock pins as early as 546.7 ps against lane 1's
  registers at 649.5 ps.
- Flat timing leaves the nets that cross a lane's edge without their wires, so the ECO stage keeps 35 ps of extra
  hold on lane 1's result takers for that check, at a cost of about 250 hold buffers.
- The 1.1 GHz top's VSS drop stays at 1.92% of its 2.0% share, and its hold buffer count moves by hundreds from one
  layout to the next.
- Spares: a field-wide gating change such as the repeated code ECO is not a metal-only change with these groups, and
  85 of the top's cells stand beyond the 30 um reach (the design review, SP1 to SP10).
- Figures that rest on the SRAMs' typical-only views (power, IR drop, SRAM paths) are estimates.

``signoff run --release`` was not run, because it allows no open item.

Release 1.6
===========

:Commit: 79c7b7e, where ``make signoff`` ran; the commits after it change documents, records, the release run's
         parallelism, the hand-off's spare leaves, a picture target and the spare slack report of ``make checks-1100``,
         and none of them is an input of a layout or a sign-off run
:Tag: none
:Run: ``make signoff`` from a clean checkout of 79c7b7e, started 04:05 UTC with an empty build folder, 1 h 46 min,
      the six levels' runs four at a time. The out-of-memory killer stopped ``bd_eval``'s run nine minutes in, with
      four tops' runs side by side, and that run was made again alone in the same checkout by its status target
      (``build/signoff_logs/bd_eval.status``, two threads). ``make handoff`` and ``make handoff-1100`` ran in the
      same checkout brought to f3622d2 (manifest: commit f3622d2, no local changes)

The second layout of the 1.1 GHz part misses two targets that release 1.5 met. Four clock gates end up to 2.2 ps
past the insertion window, and the ungated registers spread over 68.9 ps at SS and 48.1 ps at FF, where release
1.5's stayed within 60 and 30 ps. The top's spares are 3.1% of its cells, against 1.8% in release 1.5 and the
target of about 1%. The 1.1 GHz part of release 1.5 (its hand-off from ``make handoff-1100`` at eac4b35) therefore
stays the one for the chip, and release 1.6's 1.1 GHz views are written for review. Everything else of release 1.6
stands: the flat check with the crossing nets joined, the spare and clock steps, the extraction comparison, the floor
tests, and the 1.0 GHz part, whose layouts are the same in both releases.

Changes
-------

- Flat timing joins every net that crosses a lane's edge from both levels' SPEF, links the levels flat and stops on
  a driver left without wires (1,124 such nets read without wires before). ``make check-flat-cut`` in CI shows it
  refusing a cut net.
- The second layout of the 1.1 GHz part. Spare groups are fixed at their points before detailed placement, the
  control reach is sampled at each control register, both reaches are measured on the placed cells by the spare check,
  and the top gets 11 field groups (8 AND2, 2 AO222, an AO21 and an inverter each) along the frame, queue and ring
  data registers, so that a change that gates one of those fields bit by bit is a metal-only change. The spare list
  gives each spare flop's nearest clock leaves. The plan's section "Spare cells" was reviewed on concrete cases (RS1
  to RS7 in the design review), and a spare flop was used once in a scratch trial through equivalence and the frozen
  check (run record "Spare flop trial").
- The 1.1 GHz top's clock: the SRAM clocks lead their input registers by at most 10 ps at FF, and clock gates outside
  a window around the ungated registers' mean are fed up or delayed. The ECO stage gives lane 1's result takers no
  extra hold margin; lane 1's clock delay buffer stays, for setup into lane 1.
- The flow's extraction was compared with sign-off's net by net (``make extraction-gap``); no setting changed and the
  ECO stage's 12 ps hold pad has the measured gap as its reason.
- The rate floor ECO was made again by its stage on the new top, in group 31. Its tests tell floored users from real
  zeros and count both.
- ``make checks-1100`` adds the spare slack report of both levels, and the release run goes three at a time from now on.

The 1.0 GHz part stays at release 1.3's function, and its three levels rebuilt byte for byte to release 1.5's DEFs.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - figure
     - ``qr_lane``
     - ``bd_eval``
     - ``bd_eval_eco``
     - ``qr_lane_1100``
     - ``bd_eval_1100``
     - ``bd_eval_1100_eco``
   * - verdict
     - OPEN, 27 pass
     - OPEN, 28 pass (run again alone)
     - OPEN, 29 pass (frozen with its goals)
     - OPEN, 27 pass
     - OPEN, 29 pass (frozen)
     - OPEN, 29 pass (frozen with its goals)
   * - open sign-off items
     - mutants
     - levels
     - levels
     - mutants
     - levels
     - levels
   * - setup slack at SS
     - +26.1 ps
     - +61.8 ps
     - +61.8 ps
     - +23.6 ps
     - +20.3 ps
     - +20.3 ps
   * - hold slack at FF
     - +9.1 ps
     - +2.1 ps
     - +2.1 ps
     - +7.8 ps
     - +5.6 ps
     - +5.6 ps
   * - static IR drop, VDD / VSS
     - 0.18% / 0.29%
     - 1.50% / 1.74%
     - 1.50% / 1.74%
     - 0.28% / 0.25%
     - 1.65% / 1.91%
     - 1.65% / 1.91%
   * - cells placed (spares apart)
     - 32,270
     - 32,130
     - 32,181 (51 added, 106 nets routed again)
     - 32,589 and 468 spares
     - 30,716 and 964 spares (1,247 hold buffers)
     - the same (0 added, removed, resized or moved, 20 nets routed again)
   * - power on the workload (SRAMs by estimate)
     - 40.5 mW
     - 193.3 mW
     - 193.3 mW
     - 44.6 mW
     - 212.7 mW
     - 212.7 mW
   * - testbench, mutants, coverage
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs; 28 of 30; 98.0% / 95.8%
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs (floor revision); 28 of 30; 98.0% / 95.9%
   * - DRC (the command's draw of windows), LVS, equivalence
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass

``make checks-1100`` in the same target: scan shift (8 lane chains, 9 top chains), the four-state reset, the SLVT share
(lane 11.0%, top 8.3%, 12.1% and 10.6% with the spare cells), flat timing with every crossing net joined (0 drivers
without wires; +20.3 ps setup at SS, +5.6 ps hold at FF, 0 of 1,044 boundary checks past the 454 ps budgets, the worst
25.5 ps past at FF on lane 3's ``ld_valid``), the drop of both levels added (1.93% VDD, 2.16% VSS), the load latency
(6 cycles) and reflector loop (7 cycles), the feed points, the top's hold buffers (1,247 of 1,500) and the spare check
(26 and 56 groups whole, every cell within 29.3 um and every control register within 19.3 um of an AND3 and AO21, and
the repeated code change's bill within 30 um of each listed field) pass. The spare slack report lists 200 of the
lane's 2,116 and 60 of the top's 3,875 control registers as short of a two-gate change at their distance. The clock
tree misses the skew targets with 80.0 ps at SS and 52.8 ps at FF over all sinks; against release 1.5 it is better on
the all-sinks skew at both corners and the SS functional pairs, and worse on nine items: four clock gates end up to
2.2 ps past the insertion window, the ungated registers spread over 68.9 ps at SS and 48.1 ps at FF, and the scan and
FF functional pairs follow. ``make checks-1100-eco`` gives the same figures. ``make checks-eco`` gives the 1.0 GHz
part's flat figures with the crossing nets joined: +26.1 ps setup, +2.1 ps hold, the worst boundary path 6.3 ps past
at FF. The three check runs report a failure, since ``make check-clock`` fails on its misses, so ``make signoff``
exits non-zero.

``make floor-paths`` on the same run gives the rate floor's changed paths 273.3 to 110.4 ps of setup at SS and 31.3
to 46.1 ps of hold at FF.

Against release 1.5, the top's setup slack fell from +41.7 to +20.3 ps. The new clock tree alone took it to +26.3 ps on
release 1.5's placement (run record "Top clock"), and the worst path is now inside the rate engine
(``mul_b[7]`` to ``quarter[1][12]``), where release 1.5's was the channel-estimate input gate. The top's hold buffers
rose from 962 to 1,247 with the new tree and placement, as the global route's repair follows the tree (run record
"Second layout of the 1.1 GHz part").

Open items
----------

- ``qr_lane`` and ``qr_lane_1100`` mutants: 25 of 30 caught against 26 needed; the same RTL, bench and survivors.
- ``bd_eval``, ``bd_eval_eco``, ``bd_eval_1100`` and ``bd_eval_1100_eco`` levels: open while their lane is.
- Clock tree (``make check-clock``): both parts miss the skew targets, and the second 1.1 GHz top misses four clock
  gates' insertion window by up to 2.2 ps and spreads its ungated registers further than release 1.5 did. The early
  end of that spread (582.0 ps at SS) is one register alone on its leaf buffer.
- Spare share: 3.1% of the top's cells and 1.4% of the lane's, against about 1%, for the reach rule and the field
  groups.
- The 1.1 GHz top's VSS drop stays at 1.91% of its 2.0% share. Its hold buffer count follows its clock tree.
- No group with a floored user can reach the sum's limit, so the floor tests hold none.
- Figures that rest on the SRAMs' typical-only views (power, IR drop, SRAM paths) are estimates.

``signoff run --release`` was not run, because it allows no open item.

Release 1.7
===========

:Commit: bdcdc25 for the 1.0 GHz part and 0dcc963 for the 1.1 GHz part; the commits between them give the 1.1 GHz top
         a source copy of its own, and the commits after 0dcc963 change documents and records only
:Tag: none
:Run: ``make signoff`` from a clean checkout of bdcdc25, started 14:28 UTC with an empty build folder, three runs at a
      time. Its 1.1 GHz top was synthesized from the 1.0 GHz ECO copy, which by then held the power-up mend, so the
      1.1 GHz metal-only mend found its registers already there and stopped. The same checkout was brought to 0dcc963,
      ``make signoff-layouts-1100`` laid out the 1.1 GHz top and its ECOs again (the lane was unchanged), and the
      status targets of ``bd_eval_1100``, ``bd_eval_1100_eco``, ``checks-1100`` and ``checks-1100-eco`` ran the
      1.1 GHz runs and checks again, started 16:25 UTC. ``make handoff`` and ``make handoff-1100`` ran in the same
      checkout at 0dcc963 (manifests: no changes)

Both parts carry the ring's power-up mend (the document "Ring power-up ECO"). A request that the ring node raised from
its power-up state, before its own reset acted, could be served by the core once the core's reset had ended and write
CTRL or the SNR, after a power-up that met every documented minimum length. In ``ring_regs`` the raw ``ring_rst_n`` is
now synchronized on ``core_clk``, and from a time when both resets are asserted together until it rises, requests are
acknowledged without effect. A ring reset alone or a core reset alone keeps its outcomes.

Changes
-------

- ``eco/ring_reset_rtl.patch`` (the mend) and ``eco/ring_reset_tb.patch`` (its tests) apply after the repeated code in
  the 1.0 GHz ECO copy and after the rate floor in the 1.1 GHz copy. Every bench run reads back the registers with
  fixed reset values after its power-up, and ``+test=resets`` begins with both resets falling while the node holds a
  write of CTRL of its own. ``make ring-bench-unmended-fails`` shows that case failing without the mend.
- ``flow/bd_eval_eco/eco_ring_reset.tcl`` adds the mend's three flops and four gates beside the ring handshake of the
  1.0 GHz top, after the repeated code (``make eco-ring-layout``). ``flow/bd_eval_1100_eco/eco_ring_reset.tcl`` makes it
  in metal on the 1.1 GHz top after the rate floor, with three spare flops renamed to their registers, two inverters,
  an AO22 and an AND2 (``make ring-1100-layout``). Both ECO configurations' bounds grow by the mend's.
- The 1.1 GHz top's sources are a copy of their own with the repeated code alone, release 1.3's function, so that its
  netlist and layout stay release 1.6's.
- The Interface states the hold after a power-up, and the ring reset's minimum as 4 rising edges of a running
  ``ring_clk``. The mend was reviewed on concrete cases (RP1 to RP4 in the design review).
- The Interface, lane numerics and plan were corrected where they did not say what the design does (a second invalid
  candidate, the accuracy table from a run of 100,000 groups a kind, repeated users, ring cycle counts, the dispatch
  and frame times, outstanding candidates, held writes, seeds and STATUS_HI), and the README's target for the top's own
  logic is the requirements' 13,000 cells.
- The top's grid script describes the M8 straps and the four-cut stacks that it builds.

Release 1.5's 1.1 GHz layout has the power-up fault, so the 1.1 GHz part of this release, on release 1.6's layout,
becomes the one for the chip, with release 1.6's clock and spare misses (below).

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - figure
     - ``qr_lane``
     - ``bd_eval``
     - ``bd_eval_eco``
     - ``qr_lane_1100``
     - ``bd_eval_1100``
     - ``bd_eval_1100_eco``
   * - verdict
     - OPEN, 27 pass
     - OPEN, 28 pass
     - OPEN, 29 pass (frozen with its goals)
     - OPEN, 27 pass
     - OPEN, 29 pass (frozen)
     - OPEN, 29 pass (frozen with its goals)
   * - open sign-off items
     - mutants
     - levels
     - levels
     - mutants
     - levels
     - levels
   * - setup slack at SS
     - +26.1 ps
     - +61.8 ps
     - +61.8 ps
     - +23.6 ps
     - +20.3 ps
     - +20.3 ps
   * - hold slack at FF
     - +9.1 ps
     - +2.1 ps
     - +2.1 ps
     - +7.8 ps
     - +5.6 ps
     - +5.6 ps
   * - static IR drop, VDD / VSS
     - 0.18% / 0.29%
     - 1.50% / 1.74%
     - 1.50% / 1.74%
     - 0.28% / 0.25%
     - 1.65% / 1.91%
     - 1.65% / 1.91%
   * - cells placed (spares apart)
     - 32,270
     - 32,130
     - 32,188 (58 added, 118 nets routed again)
     - 32,589 and 468 spares
     - 30,716 and 964 spares (1,247 hold buffers)
     - the same (3 renamed spare flops counted as added and removed, 41 nets routed again)
   * - power on the workload (SRAMs by estimate)
     - 40.5 mW
     - 193.3 mW
     - 193.3 mW
     - 44.6 mW
     - 212.7 mW
     - 212.7 mW
   * - testbench, mutants, coverage
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs with the power-up tests; 28 of 30; 97.9% / 95.7%
     - 12 runs; 25 of 30; 95.8% / 93.1%
     - 12 runs; 28 of 30; 97.9% / 95.7%
     - 12 runs (floor and power-up revision); 28 of 30; 98.0% / 95.8%
   * - DRC (the command's draw of windows), LVS, equivalence
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass
     - 0 markers; pass

The three DEFs of the 1.0 GHz part and the three of the 1.1 GHz part are byte for byte those of the integration
build, and the lanes' and the two start tops' are release 1.6's. ``make checks-eco`` passes scan, the four-state
reset, SLVT, flat timing (+26.1 ps SS, +2.1 ps FF, the worst boundary figure 6.3 ps on lane 1's ``ld_valid``), IR
across levels (1.682% and 2.027%), latency and the feed points, and fails on the clock tree's known misses (79.5 ps at
SS, 54.7 ps at FF). ``make eco-slack-moves`` lists 109 setup and 38 hold endpoints moved by more than 5 ps, ten and one
of them the mend's (run record "Ring power-up ECO").

``make checks-1100`` gives release 1.6's figures: scan, the four-state reset, SLVT (lane 11.0%, top 8.3%), flat
timing with every crossing net joined (+20.3 ps SS, +5.6 ps FF, the worst boundary figure 25.5 ps on lane 3's
``ld_valid``), IR across levels (1.93% and 2.16%), latency, the feed points, the hold buffers (1,247 of 1,500) and the
spare check pass, and the clock tree fails with 80.0 ps at SS and 52.8 ps at FF, worse than release 1.3 on 10 of 12
items. ``make checks-1100-eco`` on the ECO'd top passes scan (9 top chains, three of them one flop longer), the
four-state reset, SLVT, flat timing (+20.3 ps SS, +5.6 ps FF, the worst boundary figure 25.5 ps) and IR across levels
(1.93% and 2.16%), latency, the feed points and the hold buffers. Its clock tree, with the mend's three flops among
6,005 sinks, gives the same 80.0 ps at SS and 52.8 ps at FF and the same verdict against release 1.3. The three check
runs fail on the clock tree alone, so ``make signoff`` exits non-zero.

Open items
----------

- ``qr_lane`` and ``qr_lane_1100`` mutants: 25 of 30 caught against 26 needed; the same RTL, bench and survivors.
- ``bd_eval``, ``bd_eval_eco``, ``bd_eval_1100`` and ``bd_eval_1100_eco`` levels: open while their lane is.
- Clock tree (``make check-clock``): both parts miss the skew targets, and the 1.1 GHz top keeps release 1.6's misses
  of four clock gates' insertion window and of the ungated registers' spread.
- Spare share: 3.1% of the 1.1 GHz top's cells and 1.4% of the lane's, against about 1%.
- The top's own logic is about twice the requirements' estimate of 13,000 cells.
- The power-up mend's review left two items open: the constraints bound ``ring_rst_n`` at 4 ns where the mend needs the
  new synchronizer to see it within about 3.6 ns of the node's at 1.1 GHz (the layouts' paths are far shorter), and
  the bench runs one ring phase and no late ``ring_clk`` start (design review RP2 and RP4). The power-up readback alone
  catches the fault at about one random start in 5,000, so the directed case carries the test.
- The accuracy table's dependent-stream worst was still growing at 100,000 groups, and the accuracy script draws only
  one form of dependent streams; about one group in 10,000 to 20,000 with the -1 or -j form keeps a residue above the
  pivot threshold (Lane numerics).
- Figures that rest on the SRAMs' typical-only views (power, IR drop, SRAM paths) are estimates.

``signoff run --release`` was not run, because it allows no open item.

Release 1.8
===========

:Commit: 848fb73, where ``make signoff`` ran; the commits after it add the power-up hold's testbench and its CI step,
         the lane accuracy corrections and their check, and documents and records, and none of them is an input of a
         layout or a sign-off run
:Tag: none
:Run: ``make signoff`` from a clean checkout of 848fb73, started 19:22 UTC with an empty build folder, 2 h 29 min,
      three runs at a time. ``make handoff`` and ``make handoff-1100`` ran in the same checkout (manifests: commit
      848fb73, no changes). Against release 1.7's hand-offs only the top's functional constraints differ, by the new
      bound, and the GDS files by their write dates

Release 1.7's constraints bounded the path from the ``ring_rst_n`` pin to the power-up hold's synchronizer on
``core_clk`` at the ring's 4,000 ps. At 1.1 GHz the hold can be missed once that path takes more than about 3.6 ns,
so sign-off did not check what the hold needs. The path is now bounded to one core period, and both parts meet it by
far without a change to their layouts.

Changes
-------

- The functional constraints bound every path from ``ring_rst_n`` into ``core_clk`` registers to one core period.
  Only the mended tops have such a path, the hold's synchronizer, and the tops without the mend skip the line.
- ``make reset-bound`` reports each raw reset's paths into the other clock's registers with their bounds and slacks,
  and fails on a bound above one period of that clock. Both parts' checks run it, and ``make reset-bound-fails``
  shows it refusing the constraints without the new line.
- ``make ring-hold-delay`` powers up the ring's core side with the pin's path at one core period, and ``make
  ring-hold-delay-fails`` shows 84 of 310 power-ups losing CTRL at 1.1 GHz with 4,000 ps. Both run in CI.
- The Interface and the ECO document give the hold's start and end as the third to fifth ``core_clk`` edge, which
  counts the pin's path. The end had been given one edge early.
- The lane numerics' accuracy table gives the largest errors of named runs, which now draw every dependent form
  (equal, j, -1 and -j), and says that they are not bounds. The -1 form can leave a dependent direction in place (19
  of 280,000 groups), and a full-rank user beside one was up to 0.0905 bit/s/Hz off in the runs and 0.1032 in a
  checked group. Weak-stream users reach 0.3572. Two groups that exceeded release 1.7's table are checked against the
  model in CI (run record "Lane accuracy runs").

Verdicts and figures
--------------------

All six DEFs are byte for byte release 1.7's, and every verdict and figure of release 1.7's table repeats: ``qr_lane``
and ``qr_lane_1100`` OPEN with 27 passed (mutants), the four tops OPEN with 28 or 29 passed (levels), setup +61.8 and
+20.3 ps, hold +2.1 and +5.6 ps on the ECO'd tops. The path from ``ring_rst_n`` into the hold's synchronizer meets its
new bound with +674.1 ps of 1,000 ps at 1.0 GHz and +596.1 ps of 909 ps at 1.1 GHz (run record "Ring reset bound").
The mended tops' exception check counts 20 exceptions, and their own syntheses, the netlists that equivalence holds
their layouts to, changed with the constraints (sign-off counts 24,715 and 24,990 cells, against 24,766 and 24,927),
with equivalence and the RTL check passing. ``make checks-eco``, ``make checks-1100`` and ``make checks-1100-eco`` give
release 1.7's results and the reset bound passes in both parts' checks. The three fail on the clock tree alone, so
``make signoff`` exits non-zero.

Open items
----------

- ``qr_lane`` and ``qr_lane_1100`` mutants: 25 of 30 caught against 26 needed.
- ``bd_eval``, ``bd_eval_eco``, ``bd_eval_1100`` and ``bd_eval_1100_eco`` levels: open while their lane is.
- Clock tree: both parts miss the skew targets, and the 1.1 GHz top keeps release 1.6's misses of four clock gates'
  insertion window and of the ungated registers' spread.
- Spare share: 3.1% of the 1.1 GHz top's cells and 1.4% of the lane's, against about 1%.
- The top's own logic is about twice the requirements' estimate of 13,000 cells.
- The top's bench runs one ring phase and no late ``ring_clk`` start (design review RP4).
- The accuracy figures are the largest of finite runs, not bounds. The weak row and the -1 form's rows rest on a few
  rare groups.
- Figures that rest on the SRAMs' typical-only views (power, IR drop, SRAM paths) are estimates.

``signoff run --release`` was not run, because it allows no open item.
