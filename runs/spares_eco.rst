Spare cells and the metal-only ECO
==================================

Rate floor ECO
--------------

This record holds the runs of the rate floor ECO (the rate floor ECO document): the stage ``make floor-layout``
(``flow/bd_eval_1100_eco/eco_floor.tcl``) on the routed 1.1 GHz top, then the stock flow's final stage and GDS merge
(``make floor-gds``). The bounds of the document were committed at 0249cd0, before any run of the stage.

The start is the first routed 1.1 GHz top with spare cells, built at 7f0bb98 (32 spare groups, 512 spare gates),
copied into the working build as ``build/bd_eval_1100`` with its lane views and its lane with spares. Its netlist is
release 1.4's synthesis. Every run below used 4 threads, and the stage takes about 11 seconds, 46 with the final stage
and the GDS merge.

The stage on the top with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run on that top passed. The inverter on ``engine_dup``'s QN drives the eleven NOR2 gates, the AO32 that holds
``engine_dup`` and the INVx4 directly there, so the plan moved twelve pins to ``kill`` rather than one repeater's
input. Group 17 holds every kind of the one-group patch, 12 um from the value registers::

    eco floor: kill takes engine_dup's place at rebuffer587 (INVx4_ASAP7_75t_R), input _18099_
    eco floor: changed paths start, worst setup 398.5 ps, worst hold 36.4 ps
    eco floor: five-gate patch, 384.0 um of wire
    eco floor: patch of group 17, 215.8 um of wire
    eco floor: 7 gates
    eco floor: 20 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco floor: changed paths after, worst setup 243.5 ps, worst hold 53.1 ps
    eco floor: done

These are the flow's figures, with both corners in one session. The sign-off figures are below.

``signoff run signoff/bd_eval_1100_eco.toml --only frozen,equiv,rtl,slack`` on the ECO'd top::

    PASS  frozen       7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  rtl          6 of 6 items passed, 144 s
    PASS  slack        36 of 36 items passed, 209 s
    figures: period_ns=0.909 setup_slack_ns=0.044457 hold_slack_ns=0.000303

.. list-table:: frozen figures against the document's bounds
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - bound
     - measured
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - nets routed again
     - 54
     - 20

The frozen items are ``base_layers``, ports, pins, pin order, outline and the layers M8 and M9, each with 0 changes.
The 20 nets are the stage's own, so the router moved no neighbour.

Timing of the changed paths, by ``make floor-paths`` on the start's own slack run (``signoff run
signoff/bd_eval_1100.toml --only slack``) and the ECO'd top's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - start
     - ECO'd top
   * - setup at SS, worst changed path
     - 416.9 ps
     - 260.6 ps
   * - hold at FF, worst changed path
     - 36.1 ps
     - 51.2 ps
   * - setup at SS, whole top
     - +44.5 ps
     - +44.5 ps
   * - hold at FF, whole top
     - +0.3 ps
     - +0.3 ps

Trials before the top with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the top with spares was ready, the stage was tried on scratch copies of release 1.4's top (and once of release
1.3's), with spare groups placed by hand on filler sites and their tie nets routed. These copies were not committed.

- On release 1.4's top without spares, the first version stopped as it should: ``no free placed spare of kind and3
  for floor_a``.
- Three hand-placed groups of two AND3 each. The first version took each gate's nearest free spare in turn. The first
  two AND3 used up the nearest group, the other two went to a group 47 um east and the AO21 back west, and the changed
  paths fell from 343.2 to 5.7 ps of setup slack (flow's figures). An earlier run of that version had stopped at its
  last report on a Tcl quoting error. The spares are now chosen together for the least wire, and the same copy kept
  64.7 ps (77.4 ps at sign-off, where frozen with 22 nets, equiv, rtl and slack passed).
- Four groups with the contents of the spare groups (one AND3 each). The one-group patch in the group 10 um from the
  value registers kept 186.7 ps (flow), and frozen, equiv, rtl and slack passed.
- On release 1.3's top without spares, as a refusal case, the stage stopped earlier than planned: ``no repeater behind
  engine_dup's QN feeds every lane rate register``. That top drives 23 AND2 gates straight from the QN. The stage now
  plans the moves net by net, and on a copy of that top with spare groups it moved 24 pins, 23 of them to ``!kill``
  through a spare inverter, and equiv and rtl passed against the floor synthesis. ``make floor-layout-fails`` now shows
  the stage stopping on that top for want of spares.

Whole sign-off
~~~~~~~~~~~~~~

``signoff run signoff/bd_eval_1100_eco.toml`` on the ECO'd top, at c438195 with the start above, took 45 minutes on 4
threads. Running the stage again at a9098f7 gives the same final DEF::

    PASS  frozen       7 of 7 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  slack        36 of 36 items passed, 378 s
    PASS  rtl          6 of 6 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  routing      6 of 6 items passed, 770 s
    FAIL  bench        14 of 16 items passed, 907 s
    FAIL  gatesim      20 of 24 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 2677 s
    ERROR levels       0 of 1 items passed, 0 s
    ERROR goals        6 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: synth_cells=24697 die_area_um2=76219 core_area_um2=48487 cell_area_um2=4918.6 wire_length_um=5.5806e+05
    SIGNOFF FAIL bd_eval_1100_eco (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir,
    levels, goals, record; not applicable: lock, antenna, rebuilt, faults

Placement, size, structure, design, parasitics, electrical, corners, grid, crossings, constrained, clocks,
exceptions, sdc and macros pass as well. The failures have three causes, none of them in the layout:

- The bench is release 1.3's, run on the patched RTL. The ECO'd design writes 0 where the change request asks for it,
  and the scoreboard still expects the rate: ``+test=workload`` tag 17 user 63 got 000000 against 0005ac, and
  ``+test=special`` tag 5 got 000000 for 001697 and 0016ba. Bench and gatesim fail on these two runs, and coverage,
  mutants, power and ir stop on the workload run. The goals item misses only the bench's cycle figure; the ECO's five
  bounds pass.
- levels finds no sign-off run of the 1.1 GHz lane with spares (``build/signoff/qr_lane_1100/report.json``), which
  was not made here.
- record has no row for the new level in ``runs/signoff.csv``, since this was not a ``--record`` run.

The stage on the released top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at c3a8909 built the 1.1 GHz top with its final settings (31 spare groups, lane 1 alone delayed)
and ran the stage on it. There ``engine_dup`` reaches the rate registers through one INVx2, so one pin moved, and
group 20 held the one-group patch::

    eco floor: kill takes engine_dup's place at rebuffer540 (INVx2_ASAP7_75t_R), input _18211_
    eco floor: changed paths start, worst setup 343.3 ps, worst hold 38.6 ps
    eco floor: five-gate patch, 401.4 um of wire
    eco floor: patch of group 20, 298.4 um of wire
    eco floor: 20 nets routed again
    eco floor: changed paths after, worst setup 161.4 ps, worst hold 59.6 ps

The same stage in the working build at 4 threads gave a final DEF byte for byte the same. The level's whole sign-off
in that run is OPEN on the levels item alone (29 checks pass): frozen keeps base layers, ports, pins, pin order,
outline and M8 and M9 with 0 changes, the goals pass (0 cells added, removed, resized or moved, 21 nets routed again
against 54), equivalence against the floor's synthesis and the RTL comparison pass, the floor's testbench passes its
12 runs, coverage is 97.97% of lines and 95.79% of branches, and 28 of 30 mutants are caught (18 of 20 in control
logic), one of them on a changed line. ``make floor-paths`` on that run's parasitics gives the changed paths 351.7 to
167.6 ps of setup at SS and 37.0 to 57.7 ps of hold at FF.

.. list-table:: the 1.1 GHz top and its rate floor ECO in ``make signoff`` at c3a8909
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``bd_eval_1100``
     - ``bd_eval_1100_eco``
   * - setup at SS, hold at FF
     - +41.7 ps, +6.8 ps
     - +41.2 ps, +6.8 ps
   * - static drop VDD, VSS
     - 1.66%, 1.92%
     - 1.66%, 1.92%
   * - power on the workload (SRAMs by estimate)
     - 213.5 mW
     - 213.5 mW
   * - DRC (162 of 806 windows), LVS, equivalence
     - 0 markers, pass, pass
     - 0 markers, pass, pass

What failed or is open
~~~~~~~~~~~~~~~~~~~~~~

- The runs before the released top read release 1.3's testbench on the floor's RTL and failed where a rate is
  floored; the released run has the floor's testbench and passes.
- The command's draw took no mutant on the floor's own term (``engine_floored``) or its compare; the floor's directed
  tests alone cover them.
- The AO21 is an X1 gate. Here it drives one inverter, but a layout that leaves ``engine_dup``'s loads on the node
  itself would load it with twelve (as on the first top with spares, where its paths kept 260 ps).
