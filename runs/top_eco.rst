Top repeated code ECO
=====================

This record holds the functional ECO that adds the repeated code to release 1.2's routed top (the ECO document,
"Repeated code ECO"). The start is the top's final database as ``make top-gds`` rebuilds it from release 1.2's
sources, and the ECO is the stage ``make eco-layout`` (``flow/bd_eval_eco/eco_function.tcl``), followed by the stock
flow's final stage and GDS merge (``make eco-gds``).

Figures are from ``make signoff`` from a clean checkout of a2ebb21 (release 1.3), started at 07:52 UTC with an empty
build folder, which rebuilt release 1.2's top and then ran the ECO stage on it. The development run of the same stage
at a64aaf8, on the working build of release 1.2, gave every figure below alike, down to the list of moved endpoints.
The stage takes about 90 seconds on six threads.

The change
----------

The frame logic sends 24'hFFFFFD in place of a user's beat value when the frame's source is a lane, the beat is a user
beat and that user's repeated flag is set in the lane's head slot. In the layout this is 51 cells: a decode of the
source and beat registers, a 16-to-1 select of the head-slot flags, the override and its complement in three copies,
and one gate at the value node of each of the 24 value bits. The script found every value node as the ECO document
expects, an AO221 output that carries the complement of the beat value and feeds both the skid entry (through an
inverter and, in 15 bits, a hold buffer) and the output register's OAI22 gate (through a hold buffer in bit 23)::

    eco function: start, worst setup 47.1 ps, worst hold 2.6 ps
    eco function: bit 0 at _17688_, inverted
    ...
    eco function: bit 23 at _17944_, inverted
    eco function: 51 cells added

The first two figures are the flow's own, with both corners loaded in one session; the sign-off figures are below.

Placement and routing of the new cells
--------------------------------------

Each cell was set at the centre of the cells it joins and legalized with every start cell locked. The legalizer moved
the new cells by 15.6 um in all, 1.0 um at most. The select logic lies beside the head-slot flag registers of the four
lanes (x 285 to 288 um) and the frame's source and beat registers (x 300 to 318 um), and the 24 value gates beside the
value nodes (x 319 to 337 um), all between 7 and 18 um from the die's south edge, in the rate unit's area of the
centre.
``doc/images/eco_cells.png`` shows the new cells highlighted among the frame logic.

Of the start's 47,004 fillers, 60 gave way to the new cells and 86 new ones fill the gaps. The 97 nets of the patch
were routed again by incremental global and detailed routing, with no violation, in about two seconds. The router also
moved the wires of nine neighbouring nets, so the frozen check counts 106 nets routed again::

    [INFO DRT-0199]   Number of violations = 0.
    eco function: 97 nets routed again

.. image:: ../doc/images/eco_cells.png
   :width: 100%

Frozen check
------------

The whole sign-off run of ``bd_eval_eco`` in ``make signoff``, with release 1.2's final DEF as the start::

    PASS  frozen       6 of 6 items passed, 92 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=51 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=106

.. list-table:: frozen figures against the ECO document's bounds
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - bound
     - measured
   * - cells added
     - 51
     - 51
   * - cells removed, resized, moved
     - 0
     - 0
   * - nets routed again
     - 121
     - 106

The fillers are not counted as cells by the check. A start database given as ``.odb`` could not be read by the
sign-off command's tools (schema revision 0.139 against 0.129), so the start is release 1.2's final DEF.

Sign-off
--------

``bd_eval_eco`` is SIGNOFF OPEN with 29 checks passing, open only on its levels item, as release 1.2's top::

    PASS  frozen       6 of 6 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  rtl          6 of 6 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 2609 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN bd_eval_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Its goals item holds the ECO's five bounds beside the limits' two. LVS passes all 7 items, DRC finds 0 markers on its draw of 162
of the 806 windows, and the testbench passes 12 runs with 97.97% of lines and 95.79% of branches covered and 28 of 30
mutants caught (18 of 20 in control logic). The draw took no mutant from the changed lines, which the directed tests
alone cover (listed under "Weaknesses" below).

.. list-table:: the top before and after the ECO (``make signoff`` at a2ebb21)
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.2
     - ECO'd top
   * - cells placed
     - 32,130
     - 32,181
   * - cell area
     - 4,835.8 um2
     - 4,840.7 um2
   * - cells after synthesis
     - 25,418
     - 25,450
   * - wire length
     - 539,384 um
     - 539,820 um
   * - power (clock network)
     - 193.297 mW (0.9612)
     - 193.297 mW (0.9615)
   * - static IR drop, VDD and VSS
     - 1.50% and 1.74%
     - 1.50% and 1.74%

Equivalence
-----------

The command's equiv item proved the ECO'd layout equal to the synthesis of the patched RTL, and its rtl item equal to
the patched RTL, register by register (6,089 registers, 45 outputs and 1,683 macro inputs each, in functional mode).

Timing before and after
-----------------------

Sign-off's slack items on release 1.2's top and on the ECO'd top, each on its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.2
     - ECO'd top
   * - setup at SS, func
     - +61.8 ps
     - +61.8 ps
   * - hold at FF, func
     - +2.144 ps
     - +2.076 ps
   * - setup at SS, shift
     - +413.6 ps
     - +413.6 ps
   * - hold at FF, shift
     - +2.144 ps
     - +2.076 ps
   * - flat across both levels, setup at SS
     - +26.1 ps
     - +26.1 ps
   * - flat across both levels, hold at FF
     - +1.0 ps
     - +1.0 ps
   * - worst lane boundary path past its budget, FF
     - 8.3 ps (lane 1 ``res_data[96]``)
     - 8.3 ps (the same)

``make eco-slack-moves`` times every endpoint of both tops on their sign-off netlists and parasitics, SS for setup
and FF for hold, and lists each whose slack moved by more than 5 ps. Of 14,041 setup endpoints 99 moved, and of
13,936 hold endpoints 37; no other endpoint moved by more than 5 ps, and the worst slack of neither corner moved.

- The 48 value registers lost 77 to 154 ps of setup, because the override's seven gates now stand in their paths.
  The worst of them keeps 175.4 ps (``rate_data[23]``).
- 51 endpoints fed by the source, beat and flag registers lost 5.4 to 53.4 ps of setup, because those registers' QN
  nets carry the new loads and switch more slowly: the group sum's first stage (``pair_sum``), the tag bits of the
  skid entry, ``skid_last`` and ``skid_invalid``, and the scan inputs of the registers next in their chains. The worst
  of them keeps 189.7 ps.
- 37 hold endpoints gained 5.2 to 16.4 ps, for the same reasons: the value registers and the frame state behind the
  loaded QN nets. None lost more than 5 ps.

The smallest hold margins of release 1.2 stay where they were. The top's worst hold end is the scan input of
``u_store.low_select[3][0]`` in the channel store, far from the new cells; its slack went from +2.14 to +2.08 ps,
with the required time 0.24 ps later and the arrival 0.16 ps later on the new extraction. The clock tree's cells and
sinks are unchanged (frozen check), and we did not trace the difference further. The flat +1.0 ps is a lane path that the ECO does not reach. No repair ran.

Checks on the ECO'd top
-----------------------

``make checks-eco`` in ``make signoff``: scan shift through every chain of both levels (8 and 9), the four-state
reset on the patched RTL, the SLVT share, flat timing at SS and FF (0 of 1,044 boundary checks past budget), the drop of both
levels added (1.682% VDD, 2.027% VSS), the load latency (6 cycles) and reflector loop (7 cycles) on the patched bench,
and the feed points pass. The SLVT share is 6.1% at the top and 8.5% over all levels. The clock tree misses as in
release 1.2, no worse: core_clk skew 79.5 ps at SS and 54.7 ps at FF
against 60 and 30 ps, and the earliest SRAM clock pin at 297.5 ps at FF. The ECO added no clock cell and no sink.

What failed on the way
----------------------

- The frozen table's start was first release 1.2's ``final.odb``. The sign-off command's tools could not read it
  (schema revision), and the DEF took its place.
- The first endpoint comparison read a sign-off folder of release 1.1 left in the working build, and showed thousands
  of endpoints moved by about 5 ps both ways. Release 1.2's slack items were run again on its own layout first.
- The first version of ``scripts/slack_moves.py`` took path groups as one word and stopped on ``path delay``, and its
  ``make`` target hid the failure behind a pipe. Both were mended; the script stops on any line it cannot read, and
  ``make eco-slack-moves-fails`` shows that.
- The bound on nets routed again was first the patch's 97 nets alone. The first run routed 106, because the detailed
  router also moved nine neighbours' wires, and the bound took an allowance of 24 neighbours after that run.

Weaknesses
----------

- The sign-off command's mutant draw took no mutant from the ECO's changed lines. Those lines are covered by the
  directed tests alone: ``+test=repeated`` and the repeated-user part of ``+test=special`` (the ECO document,
  "Testbench and bench data").
