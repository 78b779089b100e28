================
Rate floor ECO
================

The rate floor is the first change to reach the 1.1 GHz top, ``bd_eval_1100``, after release 1.4. It is made as a
metal-only ECO: the RTL change is a patch on a copy of the sources, and the netlist change goes into the routed top as
a scripted stage that rewires spare gates already placed in the layout. No cell is added, removed, resized or moved,
the fill stays, and only the metal and via masks of the changed wires differ. The frozen RTL, testbench, constraints
and layout scripts stay as they were, so ``make`` still rebuilds release 1.4. The new level is ``bd_eval_1100_eco``.

Change request
==============

A user rate below 0.25 bit/s/Hz (24'h004000 in the rate's format) is of no use to the scheduler and only adds noise to
the group sum. From the ECO on, such a rate is written as 0, so its beat returns 0 and it adds nothing to the sum.
Repeated users keep their code, invalid groups their five invalid codes, and ports, register map, frame order, latency
and throughput do not change. For example a user at 24'h003FFF returns 0 and a user at 24'h004000 returns its rate.

RTL change
==========

The rate engine's output register ``engine_value`` is written into the rate registers of the lane and user that the
engine serves (``lane_rates``), as 0 for a repeated user (``engine_dup``). The patch, ``eco/floor_rtl.patch`` in
``rate_unit.sv``, adds one more reason to write 0:

* ``engine_floored`` is ``engine_value < 24'h004000``, which is ``engine_value[23:14] == 0``,
* each lane's rate registers take 0 when ``engine_dup || engine_floored``.

No register is added or removed. ``make floor-sources`` builds the patched copy (release 1.3's patches, then the
floor's) in ``build/bd_eval_1100_eco/src``, and ``make floor-synth`` synthesizes it (24,706 cells, 6,089 registers).
That synthesis is the netlist that the equivalence check holds the ECO'd layout to. As with the repeated code ECO, it
is not a guide to the patch, since it maps the whole top again.

Netlist difference
==================

In release 1.4's routed netlist, ``engine_dup`` reaches every one of the 384 lane rate registers (four lanes, four
users, 24 bits) through one node. The flop gives only QN, so an inverter makes ``engine_dup`` again, and a BUFx3
repeater drives it to eleven NOR2 gates (NOR of a value bit's QN with ``engine_dup``, the masked bit for eleven of the
24 bits) and to an INVx4, whose ``!engine_dup`` masks the other 13 bits in AND2 and AO32 gates. The same BUFx3 output
also feeds the AO32 that holds ``engine_dup`` itself while the engine is busy. Every other load of the node ends at a
lane rate register.

.. list-table:: the ``engine_dup`` node in release 1.4's routed top
   :header-rows: 1
   :widths: 28 22 50

   * - net
     - carries
     - loads
   * - QN of ``engine_dup``
     - ``!engine_dup``
     - the inverter, and the scan input of ``engine_user[1]``
   * - inverter output
     - ``engine_dup``
     - the BUFx3 repeater
   * - repeater output
     - ``engine_dup``
     - 11 NOR2 (masked value bits), the INVx4, and the AO32 in front of ``engine_dup``'s own D pin
   * - INVx4 output
     - ``!engine_dup``
     - 13 AND2 and 26 AO32 gates, which mask the other 13 value bits

The new function needs no change at the value bits. For the ten high bits, ``engine_floored`` means the bit is 0
already, so masking every bit with ``kill = engine_dup || engine_floored`` in place of ``engine_dup`` writes exactly
the patched value in all 24 bits. The patch is therefore made at the repeater's input:

* ``kill`` is built from the QN nets of ``engine_value[23:14]``, which carry the complements of the bits, so that
  ``engine_floored`` is their AND: three AND3 of three bits each, an AND3 of those, and an AO21 that gives
  ``kill = (and3 & QN[23]) | engine_dup``, with ``engine_dup`` taken from the inverter's output,
* the repeater's input moves from the inverter's output to ``kill``,
* the AO32 in front of ``engine_dup``'s D pin moves from the repeater's output to the inverter's output, so that the
  register keeps its own value and not ``kill``.

Five gates is the fewest that the spare kinds allow: the function has eleven inputs, and no spare kind with more than
three inputs is an AND or an OR of all of them, so each gate takes at most two inputs off the count.

The stage finds the node by tracing from the registers, not by name, because another layout of the top buffers
``engine_dup`` differently. Release 1.3's top, for example, drives 23 of its AND2 gates straight from the QN. The stage
walks the inverters and buffers behind the QN and plans where ``kill`` takes ``engine_dup``'s place with the fewest
pins moved. Below each net, either every load that reaches a lane rate register moves to ``kill`` (or to ``!kill``,
where the net carries ``!engine_dup``), or the net's own repeater takes ``kill`` at its input and the loads behind it
that reach anything else move up to that input, which must carry their polarity. On release 1.4's top this gives the
two moves above. A spare inverter gives ``!kill`` where loads need it, and another makes ``engine_dup`` from the QN
where no net carries it.

On release 1.4's top the nets that change are the five spare outputs, the ten QN nets of ``engine_value[23:14]``, which
gain loads, and the inverter's and the repeater's outputs, which each gain and lose a load: 17 nets. The tie nets from
which the spares' inputs are taken change too, at most two for each group that gives a spare.

Spares
======

Spare gates are placed in groups across the top, group G holding ``spare_g<G>_<kind>_<k>`` of the kinds AND2, OR2,
AND3, NAND3, AO222, AO21, INV, NAND2, NOR2, MUX2, BUF and DFF, with their inputs on the group's tie nets
``spare_g<G>_lo`` and ``spare_g<G>_hi`` and no net on their outputs. A spare is free if every input is on a tie net
and its output has no net.

The change takes no flip-flop, so the clock tree is not touched. The five-gate patch takes four AND3 and one AO21, and
since a group holds one AND3, its AND3 come from four groups. The stage also builds the floored term inside one group,
three gates deep like the five-gate patch, with short wires between the gates:

.. list-table:: the patch of one group
   :header-rows: 1
   :widths: 18 32 50

   * - spare
     - inputs
     - output
   * - AND3
     - QN of ``engine_value[16:14]``
     - ``a``, bits 16 to 14 are 0
   * - NAND3
     - QN of ``engine_value[19:17]``
     - ``!r``, bits 19 to 17 are 0, inverted
   * - NAND2
     - QN of ``engine_value[21:20]``
     - ``!s``, bits 21 and 20 are 0, inverted
   * - AND2
     - QN of ``engine_value[23:22]``
     - ``p``, bits 23 and 22 are 0
   * - NOR2
     - ``!r``, ``!s``
     - ``m``, bits 21 to 17 are 0
   * - AND2
     - ``a``, ``p``
     - ``n``, bits 23, 22 and 16 to 14 are 0
   * - AO21
     - ``m``, ``n``, ``engine_dup``
     - ``kill``

Each gate's candidates are the free placed spares of its kind within 100 um of the cells it joins (the cells
that drive its inputs and the cells it comes to drive), and the stage chooses the spares of each patch together, for
the least wire from every gate to what drives it and to what it drives. It builds the patch that needs less wire,
which is the one-group patch wherever one group near the rate unit holds all seven kinds. It stops with an error if a
kind has no free placed spare within reach. The limit keeps the new wires short against the slack of the paths they
join (see `Timing`_).

The one-group patch and the general plan of moves were added after trials on scratch copies of release 1.4's top with
spare groups placed by hand, before the stage ran on the top with spares, and the bounds below were not changed for
them. On release 1.4's top the one-group patch changes 19 nets and two tie nets, within the 27 patch nets that the
bounds allow for.

Bounds
======

These bounds were set from the netlist difference above before the stage first ran, and are not widened after it. They
stand as goals of ``signoff/bd_eval_1100_eco.toml`` on the frozen check's figures:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - figure
     - bound
     - reason
   * - cells added, removed, resized, moved
     - 0
     - a metal-only change: the spares are used where they stand, and the fill stays
   * - nets routed again
     - 54
     - the patch's 17 nets and at most 10 tie nets (five groups at most, two nets each), 27 in all, and as many
       neighbours whose wires the detailed router may move to make room

The allowance for neighbours is wider than the repeated code ECO's quarter of its nets. There the new cells stood beside
the logic they joined. Here the wires run to spares that may stand tens of microns off, through a routed area, and a
wire that crosses more of it disturbs more neighbours.

The frozen check also keeps the layout's ports, pins, pin order and outline, the cells in their places with the fill
(``base_layers``), and every wire, via and fill shape on M8 and M9, the supply grid's layers. Signals route on M2 to
M7, so the stage cannot reach those layers. Every other check of ``bd_eval_1100`` must pass on the ECO'd top as it
passes on release 1.4.

Putting it into the layout
==========================

``flow/bd_eval_1100_eco/eco_floor.tcl`` runs on ``bd_eval_1100``'s final database as ``make`` rebuilds it, as the stage
``make floor-layout``:

#. It finds the registers by their RTL names, plans the moves at ``engine_dup``'s repeaters and times the changed paths
   on the start's extraction.
#. It lists the free placed spares, plans both patches and keeps the one with less wire.
#. In an incremental routing session, each chosen spare's inputs leave the tie nets and join the logic, its output
   gets a new net, and the planned pins move.
#. The wires of every changed net, tie nets included, are removed and routed again by incremental global and detailed
   routing on M2 to M7. The stage stops if the router leaves a violation.
#. Extraction and timing at both corners. The stage stops if a changed path misses setup or hold, because a metal-only
   change cannot repair it.

No cell is placed, legalized or filled, so the fill stays as it is. The stock flow's final stage then writes the final
database and merges the GDS with the four lanes (``make floor-gds``), and ``make floor-image`` draws the used spares
and their nets. ``make floor-layout-fails`` runs the stage on release 1.3's top, which has no spares, and shows that it
stops there.

The stage was first run on the first top with spares (built at 7f0bb98), where the inverter on ``engine_dup``'s QN
drove eleven NOR2 gates directly and the plan moved twelve pins to ``kill``; that run and the trials before it are in
the run record "Rate floor ECO". On the released top (``bd_eval_1100`` of c3a8909, 31 spare groups) ``engine_dup``
reaches the rate registers through one repeater, an INVx2 (``rebuffer540``), so one pin moves: that repeater's input
goes to ``kill``. Group 20, at x 355 to 358 um and y 37 um, 10 to 19 um from the value registers and the repeater,
holds all seven kinds of the one-group patch, which needs 298 um of wire against 401 um for the five-gate patch.

.. list-table:: spares used on the top of c3a8909
   :header-rows: 1
   :widths: 20 30 26 24

   * - gate
     - spare
     - cell
     - place (um)
   * - AND3
     - ``spare_g20_and3_0``
     - AND3x1, SLVT
     - 357.26, 37.12
   * - NAND3
     - ``spare_g20_nand3_0``
     - NAND3x1, SLVT
     - 356.97, 36.85
   * - NAND2
     - ``spare_g20_nand2_0``
     - NAND2x1, SLVT
     - 355.64, 37.12
   * - AND2 (bits 23, 22)
     - ``spare_g20_and2_1``
     - AND2x2, SLVT
     - 356.62, 37.12
   * - NOR2
     - ``spare_g20_nor2_1``
     - NOR2x1, SLVT
     - 356.83, 37.40
   * - AND2 (``a``, ``p``)
     - ``spare_g20_and2_0``
     - AND2x2, SLVT
     - 356.08, 36.85
   * - AO21
     - ``spare_g20_ao21_0``
     - AO21x1, SLVT
     - 358.07, 36.85

The stage routed 20 nets again: the seven spare outputs, the ten QN nets, ``engine_dup``'s inverter output and the
group's two tie nets. The frozen check counts 21 nets routed again against the bound of 54, the one more being a
neighbour whose wire the router moved. The spare list of the hand-off marks these seven spares as used.

.. image:: images/floor_eco.png
   :width: 100%

The picture is of that run: the seven spares of group 20 (green) and the 18 signal nets they join (yellow), among the
rate unit's cells beside the store SRAMs. The long wires are the QN nets' own routes to their other loads.

Timing
======

Before the first run we read release 1.4's sign-off parasitics (``make signoff`` at 7f21a1c). The paths from
``engine_dup`` to the lane rate registers kept 357.4 ps of setup slack at SS, and those from ``engine_value`` 484.4
ps, so we expected no repair. Trials on scratch copies of release 1.4's top showed that the patch costs more than its
gates' delays: the value registers' QN outputs are SDFHx1 flops that now drive one more load, and each X1 spare that
drives a wire of 30 to 50 um adds about 130 ps at SS. A five-gate patch across groups 30 to 50 um apart kept 77 ps of
the 357 (the run record, "Rate floor ECO"). The spare reach of 100 um and the choice of spares for the least wire come
from those trials.

``make floor-paths`` times the changed paths, from ``engine_dup`` and ``engine_value[23:14]`` to the 384 lane rate
registers, on the sign-off netlists and parasitics of the start and of the ECO'd top (``make signoff`` at c3a8909),
SS for setup and FF for hold:

.. list-table:: changed paths on the top of c3a8909 and after the ECO
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - start
     - ECO'd top
     - change
   * - setup at SS, worst changed path
     - 351.7 ps
     - 167.6 ps
     - -184.1 ps
   * - hold at FF, worst changed path
     - 37.0 ps
     - 57.7 ps
     - +20.7 ps
   * - setup at SS, whole top
     - +41.7 ps
     - +41.2 ps
     - -0.5 ps
   * - hold at FF, whole top
     - +6.8 ps
     - +6.8 ps
     - 0

Both worst changed paths start at ``engine_dup`` at SS and at a value register at FF, and now pass the AO21 of group
20, which drives the INVx2 alone. The new paths are longer than the ones they join, so hold can only improve on them.
The top's worst setup end moved by 0.5 ps, away from the changed paths, and its worst hold end did not move. No repair
ran.

Weaknesses
==========

- The spare top's hold slack at FF is +6.8 ps before and after the ECO, and its VSS drop 1.92% of the 2.0% share.
  The ECO moves neither, but the next metal-only change on this top starts from the same margins.
- The patch is the first field-wide use of one group: a second change near the rate engine takes its spares from
  groups 17, 19 and 24, 20 to 30 um away (the plan's "Largest change").
- The command's mutant draw on the patched sources took one mutant on a changed line (line 211 of the rate unit,
  the rate write, where it broke the user select and was caught) and none on the floor's own term or its compare,
  which the floor's directed tests alone cover.
