Top closure
===========

The top's first whole sign-off run (commit 5aca69c) failed on static drop, DRC at the supply stacks, LVS wells and
equivalence, with four lane 1 inputs past their hold budget in flat timing and a lane open on its mutants. This record
takes each class in turn: its cause, the fix, the report lines and what is left. Runs are ``signoff run --only`` on the
top unless a whole run is named, each with its own output folder, and the make targets named.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - first whole run (5aca69c)
     - first new grid (``so_top1``, 55cde08)
     - closure layout (``so_top3``, 7e4be93)
   * - IR drop VDD / VSS (bar 2%)
     - 5.41% / 4.68%
     - 2.06% / 2.25%
     - see "Static IR drop"
   * - equivalence, macro inputs
     - 8 of 1,683 differ
     - all equal
     - all equal
   * - RTL check, registers
     - 60 undecided
     - all proved
     - all proved
   * - LVS wells
     - 1,724 "no tap" (first places in lane 2)
     - 1,724
     - 1,664 (all four lanes; the top's tap cell, see "LVS wells")
   * - setup SS / hold (ps)
     - +50.2 / +8.4
     - +7.5 / +8.9
     - +39.8 / +8.6
   * - repair buffers at global route
     - 10,829
     - 317
     - 377
   * - hold buffers at global route
     - 4,552
     - 4,042
     - 4,057
   * - global route overflow (tracks)
     - 393
     - 339
     - 899

The layout of commit 77fb563 moved the first buffers behind the far clock gates beside them: 176 repair and 3,655 hold
buffers at global route, 391 tracks of overflow, a clean detailed route, and 34,233 top cells in all against 44,727
at the first run (``make cell-count``).

Static IR drop
--------------

Cause: each lane's 56 mA per rail reached its M5 pins through M8 pairs 21.6 um apart, and the bump current spread
through straps of 5.4 and 2.5 ohm a square. doc/plan.rst ("Top supply grid") derives the new grid from the lanes'
current and the 14 mV allowed. The first new grid (M8 pairs every 5.4 um, M9 at the deck's 2.0 um width, three-cut
stacks) read::

    fail drop/VDD: 2.0639 % (at most 2), 14.4 mV at u_lane3 (564.336, 61.695)
    fail drop/VSS: 2.2536 % (at most 2), 15.8 mV at u_lane0 (53.562, 61.695)

The end lanes were worst: the first bump plan put one rail's last bump 43 to 50 um from their far edges. The second
attempt centred the bump sites on the strip and widened the M8 straps to 2.0 um every 6 um with four-cut stacks. Two
``--only`` runs of that grid read 0.99% and 0.87% on both rails, but they ran while the lane's own whole run had
emptied its report, so the lanes carried no power in them and those figures are void. The top's whole run on that grid
(commit ef059e5, layout of 77fb563), with the lanes at their own run's 40.5 mW, read::

    fail drop/VSS: 2.1143 % (at most 2), 14.8 mV at u_lane0 (53.562, 61.695)

and 1.90% on VDD. Each 16 um pad then fed a single 2.0 um M9 strap. The third attempt puts the M9 straps 1.5 um wide
every 5 um per rail, so each pad lands on three straps of its net, with the VSS bumps 27.5 um from the VDD bumps so
that both rails' bumps fall on their own straps. On the same cells (``build/bd_try3``, a configuration outside the
repository pointing at it, with the lanes' 40.5 mW)::

    drop/VDD pass 1.4991 % (at most 2), 10.5 mV at u_lane0 (53.37, 61.695)
    drop/VSS pass 1.7367 % (at most 2), 12.2 mV at u_lane0 (53.562, 61.695)

The lane's own drop is 0.18% VDD and 0.29% VSS (its whole run of 7e4be93), so the two levels add to 1.68% and 2.03%
against 3%. The router's own drop analysis (``make top-ir-estimate``) first fed the grid over all its M9 pins, which
read the lanes at about half sign-off's figure; it now feeds the bump sites alone, and still reads a lane lower than
sign-off, which takes a lane's whole current at its centre. It ranks grids; it does not judge them.

DRC at the supply stacks
------------------------

Cause: the M5-to-M8 stacks took the 1.6 um width of the M8 strap on M6 and M7, past M6's 640 nm maximum width (M6.W.2)
and without V7's enclosure by M7 at the array ends (V7.M7.EN.1). Each stack now has four cuts in a column: its M6 pad is
54 x 288 nm. Stacks split into single cuts every 0.256 um kept more cuts but blocked half the M6 tracks under each strap,
and global routing left 1,895 tracks of overflow over lanes 1 and 2 and the centre columns, where three-cut stacks
left 339 on the same grid.

Sign-off's drc check runs the deck on a draw of the die's 10 um windows (162 of 806 at the first run). After the fix,
M6.W.2 and V7.M7.EN.1, run alone over the whole die of the layout of 77fb563 and of the current grid, have no marker.

LVS wells
---------

The check reported 1,664 n-wells without a tap, and its line named the first five places, all along lane 2's centre
(x = 453.06 um). Up to release 1.0 this record and the pending row read that as a fault of the command confined to
lane 2, and a lane GDS check stood in. That reading was wrong: the untapped n-wells lie in all four lanes alike, and
the cause was the top's tap cell, the LVT one, where the lane uses the RVT one. The record "LVS wells of the top"
(``runs/top_lvs_wells.rst``) gives the count by lane, the cause and the fix; with one tap cell in both levels the item
passes, and the row and the stand-in were removed.

Equivalence
-----------

Lane 2's eight ``scan_in`` pins differed from the synthesized netlist because the layout threaded the top's scan
segment between lane 1 and lane 2. The segment now follows lane 3 and ends at the top's ``scan_out`` port, which the
scan entry covers, and the RTL's chain wiring follows (7e9d283)::

    equiv macros pass 1683 of 1683 macro inputs proved equal to the synthesised netlist
    rtl registers pass 6089 of 6089 registers' next states proved equal to the RTL

The 60 undecided ``u_rate.u_engine.quarter`` registers were a side effect of the same difference: the RTL check stops
its deeper round while any difference stands. Synthesis had built each 16 x 4 product in radix-4 digits and kept every
register. ``make top-prove`` proves the synthesized top equal to the RTL and the 80 products bit by bit (equivalence
job exit 0); a rewired full-adder pin in one cone gave exit 1.

Repair buffers and hold buffers
-------------------------------

The router's repair buffered 10,829 nets over the lanes against noise from their neighbours, which no limit asks for.
That part of its aim is off (tools/bd_eval_settings.tcl): 436 buffers at the next trial global route. The long buses keep the
plan's register stages in the channels and at the access gaps, on M6 over the lanes, and need no repeaters there.

At that route 2,700 of the 4,192 hold buffers stood on the store's SRAM inputs, whose clock came from the nearest free
leaf, up to 77 ps after their input registers, against the SRAMs' 50 ps hold at every corner. Each SRAM clock is now
tapped two cells up the clock path of its input registers, past any gate: 28 hold buffers on those inputs. About 1,200
hold buffers stay on the channel-estimate and candidate inputs, whose 0 ps minimum counts from the mean clock arrival
at a reference register while the capture registers take the late clock with 5% derate on a 600 ps tree, and about
1,100 on the store's ``g_high`` registers at SS, whose SRAM read data (a typical-only view) does not scale with the
corner. Both are listed as weaknesses below.

Lane-input budgets and flat timing
----------------------------------

The top timed each lane by its view, so its repair never saw the lanes' budgets. In the flow (BD_LANE_BUDGETS) every
lane input now has a 500 ps bound and 30 ps more hold than the view asks. The flat timing result is in the section
"Flat timing" below.

ECO stages
----------

``make top-eco`` times the routed top on extracted wires at both corners and, where setup misses or hold is under half
the flow's margin, repairs with the standing cells locked and routes again only the nets whose pins changed. On the
layout of 7e4be93 it mended hold from +4.2 to +8.8 ps with 241 nets routed again; on 77fb563 it passed the database
through (setup +38.1, hold +8.9 ps). ``make lane-eco`` routes again the nets that the lane router's last markers name.

Lane changes
------------

- The lane bench's corner set (squares of (-2048, -2048)) failed with 13 mismatches in 3 groups: the norm unit's row
  squares wrapped at 2^23. They are 24 bits wide now (70544c7), and the set joins the lane's sign-off bench.
- The T queue's head read is covered by an assertion that it never passes entry 6 (58b9663), the one read past an
  array's end that the equivalence reference finds.
- After the norm unit's change the router reached a register file pin from an M5 track above it, and the via's M4
  patch shorted to the file's supply bar. An M5 obstruction over the files' pin columns cleared it (dafab36).
- The floorplan had derived the lane's width from its cell area, so the change grew it by one site column, past the
  locked die area. The width is now the frozen one, 52.1% utilization (7e4be93).

The lane's whole run at 7e4be93 is OPEN on its mutants alone: 25 of 30 (bar 85%), setup +26.1 ps, hold +9.1 ps, 40.5
mW, drop 0.18% and 0.29%.

Clock tree
----------

``make check-clock`` at 77fb563: ``core_clk`` skew 123.8 ps at SS and 75.3 ps at FF, against 60 and 30 ps
(doc/plan.rst, "Clock tree targets"). The far load gates, 35 to 60 ps late on the first layout, are no longer outliers.
The spread now comes from the SRAM clocks, tapped ahead on purpose, lanes 1 to 3, delayed 40 to 55 ps at SS by the
buffers that hold their result buses at FF, and 38 ps within the ungated registers.

Whole-die DRC
-------------

For a time the project also ran the flow's KLayout deck over the whole merged GDS beside the command's drc check. It
finished on neither of two attempts (63 minutes on the layout of 77fb563 and 87 minutes on that of f775607, both
stopped), and the command's drc check, with its draw of windows, is the project's one DRC sign-off, so that second run
and its target were removed after release 1.0.

Flat timing
-----------

``make checks`` in ``make signoff`` at 95c5438: SS setup +9.2 ps with all 1,044 boundary checks within budget, FF hold
+8.5 ps with 219 input paths of lanes 1 and 2 30.3 to 41.0 ps past their 0 ps budget against the 30 ps allowed::

    FF hold u_lane1: 261 pins, mean input register clock 383.7 ps, worst driving side +41.0 ps (ld_valid)
    FF hold u_lane2: 261 pins, mean input register clock 398.4 ps, worst driving side +38.3 ps (ld_data[17])
    FAIL flat timing FF: 1044 boundary checks, 219 misses

The first layout missed four lane 1 paths by 31.7 to 33.7 ps. The lane-input budgets in the flow did not close them:
the delay buffers that the clock step puts on the lanes' clock pins, to hold their result buses at FF, clock lanes 1 and
2 47 and 61 ps after the top's mean, and the centre's load registers, on the top's mean clock, launch too early against
the lanes' mean. A third attempt left the lane pins without delay buffers (``BD_LANE_DELAYS`` = 0, ``build/bd_try4``):
every boundary path met its budget, 0 misses of 1,044 at SS and at FF::

    FF hold u_lane1: 261 pins, mean input register clock 349.9 ps, worst driving side +6.4 ps (ld_data[47])
    FF hold u_lane2: 261 pins, mean input register clock 365.1 ps, worst driving side +2.9 ps (res_valid)
    PASS flat timing FF: 1044 boundary checks, 0 misses

with flat setup +26.1 ps at SS and hold +9.1 ps at FF, sign-off setup +22.9 ps and hold +9.5 ps on that layout (a
configuration outside the repository pointing at it), and 4,334 hold buffers at global route against 3,655: the top
now holds the lanes' result buses itself. The flow takes that setting from commit b347eb4 on.

make signoff from a clean checkout
----------------------------------

At commit 95c5438, with an empty build folder, ``make signoff`` took 91 minutes on 6 threads. ``qr_lane``: SIGNOFF OPEN
(27 checks pass; mutants 25 of 30). ``bd_eval``: SIGNOFF OPEN (27 checks pass; open: LVS wells, then read as a fault of
the command, and levels, open with the lane). Top setup +38.1 ps, hold +8.5 ps, drop 1.50% and 1.74%, 193.4 mW, 34,233
cells placed, mutants 27 of 30. Of ``make checks``, flat timing at FF and the clock tree miss; the rest pass. ``make
handoff`` then wrote every view from that checkout's databases in 45 seconds.

make signoff from a clean checkout of f775607
---------------------------------------------

At commit f775607 (the flow of b347eb4, without delay buffers on the lanes' clock pins), with an empty build folder,
``make signoff`` took 2 hours 28 minutes, started at 08:35 UTC, beside other runs of the project on the same machine.
``qr_lane``: SIGNOFF OPEN (27 checks pass; mutants 25 of 30, the same figures as at 95c5438). ``bd_eval``: SIGNOFF OPEN
(27 checks pass; open: LVS wells, the same 1,664 n-wells, of which the command's line named five along lane 2's
centre, and levels). Top setup +22.9 ps, hold
+9.5 ps, drop 1.50% and 1.74%, 193.3 mW, 35,101 cells placed, mutants 27 of 30, drc 0. Of ``make checks`` every check
passes but the clock tree: flat timing now passes at SS (+26.1 ps) and FF (+9.1 ps) with 0 of 1,044 boundary checks
missed, and ``core_clk`` skew is 84.5 ps at SS and 58.1 ps at FF, down from 123.7 and 75.3. ``make handoff`` then wrote
the views from that checkout's databases.

make signoff from a clean checkout of 630a9bb
---------------------------------------------

At commit 630a9bb (the top's rows with the lane's tap cell, one DRC sign-off, top stages redone by content), with an
empty build folder, ``make signoff`` took 2 hours 27 minutes, started at 18:17 UTC, beside a CI run in its first 25
minutes. ``qr_lane``: SIGNOFF OPEN (27 checks pass; mutants 25 of 30, survivors 14, 16, 17, 26 and 27). ``bd_eval``:
SIGNOFF OPEN (28 checks pass; open only levels, which follows the lane). The lvs check passes 7 of 7 items in 847 s, the
wells item included. Top setup +22.9 ps, hold +9.5 ps, drop 1.50% and 1.74%, 193.3 mW, 35,101 cells placed, mutants 27
of 30 and 18 of 20, coverage 97.9% and 95.6%, drc 0 markers on 162 of 806 windows. ``make checks`` gave the same results
as at f775607: every check passes but the clock tree (84.5 ps at SS and 58.1 ps at FF). ``make handoff`` then wrote the
views from that checkout's databases (manifest: commit 630a9bb, no local changes).

make signoff from a clean checkout of bc94b82
---------------------------------------------

Commit bc94b82, release 1.1, adds the test-mode part to both testbenches and changes nothing that the layout reads.
A clean run of afef48a, which gave the top's testbench a run of its own for it, ended SIGNOFF FAIL on the top's design
check (13 runs, at most 12) and was stopped during ``make checks``. The part then joined ``+test=core_reset``.
``make signoff`` from its clean checkout took 86 minutes, started at 23:38 UTC, beside a CI run in its first 15
minutes, and gave the same final DEFs as at 630a9bb. ``qr_lane``: SIGNOFF OPEN (27 checks pass; mutants 25 of 30, the
same five places as survivors). ``bd_eval``: SIGNOFF OPEN (28 checks pass; open only levels), lvs 7 of 7 items in
369 s, mutants 28 of 30 and 18 of 20, coverage 97.9% and 95.7%. Setup, hold, drop, power, cell count, drc and ``make
checks`` repeat the figures of 630a9bb, the clock tree's miss included. ``make handoff`` then wrote the views
(manifest: commit bc94b82, no local changes).

make signoff from a clean checkout of 78f7ed4
---------------------------------------------

Release 1.2 changes the top's hold repair and keeps its clock structure (run records "Top clock"). ``make signoff``
from a clean checkout of 78f7ed4 took 1 h 43 min, started at 03:32 UTC. ``qr_lane``: SIGNOFF OPEN with the same figures
as at bc94b82. ``bd_eval``: SIGNOFF OPEN (28 checks pass; open only levels), lvs 7 of 7 items in 474 s, setup +61.8
ps, hold +2.1 ps, drop 1.50% and 1.74%, 193.3 mW, 32,130 cells placed with 1,416 hold buffers, mutants 28 of 30 and
18 of 20, coverage 97.9% and 95.7%, drc 0 markers on 162 of 806 windows. ``make checks``: every check passes but the
clock tree (79.5 ps at SS and 54.7 ps at FF); flat hold at FF is +1.0 ps, against +9.1 ps at bc94b82, and the worst
boundary path 8.3 ps past its budget (lane 1 ``res_data[96]``). ``make handoff`` then wrote the views
(manifest: commit 78f7ed4, no local changes).

Weaknesses and what was not run
-------------------------------

- The channel-estimate and candidate inputs keep about 1,200 hold buffers; a clock of their own ahead of the tree, with
  a timing offset entry, was not tried.
- Without lane delay buffers the top holds the lanes' result buses with its own hold buffers (4,334 at global route
  in the trial, against 3,655); their power was not separated.
- The full-scale lane corner set joined the lane bench after the norm unit's fix; which mutant it added was not traced.
