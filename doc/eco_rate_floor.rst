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

No cell is placed, legalized or filled, so the fill stays as it is. The ring's power-up mend goes in next, as a
stage of its own on this stage's database (the document "Ring power-up mend on the 1.1 GHz top"). The stock flow's
final stage then writes the final database and merges the GDS with the four lanes (``make floor-gds``), and ``make
floor-image`` draws the used spares and their nets. ``make floor-layout-fails`` runs the stage on release 1.3's top, which has no spares, and shows that it
stops there.

The stage was first run on the first top with spares (built at 7f0bb98), where the inverter on ``engine_dup``'s QN
drove eleven NOR2 gates directly and the plan moved twelve pins to ``kill``; that run and the trials before it are in
the run record "Rate floor ECO". On release 1.5's top (``bd_eval_1100`` of c3a8909, 31 spare groups) ``engine_dup``
reached the rate registers through one repeater, an INVx2 (``rebuffer540``), and the patch took group 20. On release
1.6's top (the second layout, 56 groups with 11 field groups) it reaches them through one INVx3 (``rebuffer624``), so
again one pin moves: that repeater's input goes to ``kill``. Group 31, at x 356 to 358 um and y 27 um, holds all seven
kinds of the one-group patch, which needs 233.9 um of wire against 331.5 um for the five-gate patch.

.. list-table:: spares used on release 1.6's top
   :header-rows: 1
   :widths: 20 30 26 24

   * - gate
     - spare
     - cell
     - place (um)
   * - AND3
     - ``spare_g31_and3_0``
     - AND3x1, SLVT
     - 356.99, 27.14
   * - NAND3
     - ``spare_g31_nand3_0``
     - NAND3x1, SLVT
     - 358.10, 27.14
   * - NAND2
     - ``spare_g31_nand2_0``
     - NAND2x1, SLVT
     - 356.24, 27.41
   * - AND2 (bits 23, 22)
     - ``spare_g31_and2_0``
     - AND2x2, SLVT
     - 356.35, 27.14
   * - NOR2
     - ``spare_g31_nor2_1``
     - NOR2x1, SLVT
     - 357.21, 27.41
   * - AND2 (``a``, ``p``)
     - ``spare_g31_and2_1``
     - AND2x2, SLVT
     - 356.67, 27.14
   * - AO21
     - ``spare_g31_ao21_0``
     - AO21x1, SLVT
     - 357.32, 27.14

The stage routed 20 nets again: the seven spare outputs, the ten QN nets, ``engine_dup``'s inverter output and the
group's two tie nets. The frozen check counts 20 nets routed again against the bound of 54 (``make signoff`` at
79c7b7e), where release 1.5's top had 21, one of them a neighbour whose wire the router moved. The patch takes the
same nets as on release 1.5's top, so the netlist difference and the bound are unchanged. The spare list of the hand-off marks these seven spares as used.

.. image:: images/floor_eco.png
   :width: 100%

The picture is of release 1.6's top: the seven spares of group 31 (green) and the 18 signal nets they join (yellow), among the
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

Tests
=====

The floor revision's bench is release 1.3's testbench with ``eco/floor_tb.patch``, run on the patched copy with the
bench data that ``make floor-data-patch`` generates from the model's floor revision. The scoreboard compares every
frame word for word with the model's table, and checks two things of its own. No user beat may lie between 0 and
24'h004000, and every 0 beat is counted either as a floored user or as a real 0. The count comes from ``floored.hex``,
which the generator writes in the floor revision only. Each line names a model entry and a mask with one bit for each
position, set where the ECO revision's value lies between 0 and the floor. A 0 whose bit is clear is a real 0, such as
user 58's zero channel, a user whose rate rounds to 0 at the lowest SNR, or any user at M = 0. Where a frame matches no
entry the mask of its first entry is used, so a user that should have been floored is named as such. Every run's
summary line gives both counts, for example ``+test=floor`` on the patched RTL at 385101d::

  run floor seed 1: 43 frames checked (38 valid, 10 of them with repeated users, 28 with a user value of 0,
  5 invalid), 46 users floored, 5 real zeros, 22 ring answers, 0 errors

The directed cases run after a core reset at the end of ``+test=special``, and ``+test=floor`` runs them alone. Users
40 to 45 hold channels at and near the floor, each on two antennas of its own, so their values hold in every group.

.. list-table:: directed floor cases
   :header-rows: 1
   :widths: 34 22 44

   * - groups
     - SNR
     - what they catch
   * - users at 24'h003FFF, 24'h004000 and 24'h004001, the one below the floor at each position
     - reset
     - a floor at the wrong value or on the wrong position
   * - every user below the floor, beside repeated and incomplete users and repeated themselves
     - reset
     - floored users taken for repeated or invalid ones
   * - user 58 (a real 0) beside floored users 40, 43, 44 and 45 and the boundary users 41 and 42
     - reset
     - a floor dropped or put on another user, with a real 0 in the same frame
   * - users 62, 0 and 24 beside user 44, in two orders
     - 16'h533D and 16'h533E
     - user 44 floored at 24'h003FF3 and kept at 24'h004005 one register step up, beside the largest sum that a group
       with a floored user reaches (24'hC39841 floored, 24'hC3D834 without the floor)
   * - the boundary group, the group below the floor and the saturating group of the special run
     - lowest, tenfold, largest rho
     - the floor where other users are floored (every user but 46 and 62 at the lowest rho) and where none is

Register 16'h533D (rho 0.202) is the largest at which user 44 is still floored in these groups. The floor run holds
43 frames, 5 of them invalid, and checks 46 floored users and 5 real zeros. The generator prints the same counts.
``make ci-function-floor`` at 385101d passed all 16 bench items with these cases.

The random run rewrites users 0 to 15 between two channels each. In the floor revision user 9's second channel is user
43's samples on antennas 62 and 63, which the generator checks is floored at the reset SNR in every traffic group and
kept at the tenfold one, and user 13's second channel is all zero. The random run must count at least one user of each
kind. With seed 1 it counts 2 floored users and 9 real zeros. The workload run counts 2 and 2, user 63's tiny channel
floored and user 58's zero channel.

No group with a floored user can reach the sum limit, so no case has one. A user is floored only while rho times its
channel energy, after the other users' columns are taken out, stays below 0.19 (log2 1.19 is 0.25). For a user whose
columns stand apart from the others' that energy is at least 1 LSB^2, so rho is below 0.2, and a full-scale user
(2^37 LSB^2 on each stream) then reaches at most 2 log2(1 + 0.2 * 2^37), about 69.4 bit/s/Hz. Three of them give
about 208 of the 256 at which the sum saturates. A user that lies almost in the span of the others can be floored at a
higher rho, but its two columns then share dimensions with the others, which costs the group two streams, and four
streams at the largest rho give at most 220. This is our estimate, not a proof over every channel. The model was run
only on the users that the run writes, where a search over triples of the eight strongest users at 16'h5335 found
users 62, 0 and 24 the strongest beside user 44. The edge groups are therefore the nearest case that the run can
hold.

``make floor-bench-eco-fails`` runs the floor and random runs of this bench on release 1.3's RTL, which has no floor,
and requires both to fail with the new cases' messages. Before these cases (the bench at 49e093a) the random and
resets runs passed on that RTL, and the workload and special runs failed. At 385101d the random run fails too (6
mismatches), and the floor run (122 mismatches) reports each floored user by name::

  users 58 40 41 44: beat 1 holds 003fff, expected the floored user's 0
  users 62 0 24 44 versions 62 0 24 132 snr 6: got 45359d 3fb3b6 3eaeee 003ff3 sum c3d834,
  expected 45359d 3fb3b6 3eaeee 000000 sum c39841
  floor: 0 users floored and 5 real zeros, expected 46 and 5
  random run: 0 users floored and 9 real zeros, expected some of each

Weaknesses
==========

- The spare top's hold slack at FF is +6.8 ps before and after the ECO, and its VSS drop 1.92% of the 2.0% share.
  The ECO moves neither, but the next metal-only change on this top starts from the same margins.
- The patch is the first field-wide use of one group: a second change near the rate engine takes its spares from
  groups 17, 19 and 24, 20 to 30 um away (the plan's "Largest change").
- The command's mutant draw on the patched sources took one mutant on a changed line (line 211 of the rate unit,
  the rate write, where it broke the user select and was caught) and none on the floor's own term or its compare,
  which the floor's directed tests alone cover.
