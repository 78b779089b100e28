==================
Repeated code ECO
==================

This ECO is the first change to reach ``bd_eval`` after release 1.2. It is made as a change reaches a routed block:
the RTL change is a patch on a copy of the sources, and the netlist change goes into release 1.2's routed top as a
scripted stage, with every cell of that layout left where it is. The frozen design's RTL, testbench, bench data,
constraints and layout scripts stay as they were, so ``make`` still rebuilds release 1.2. Release 1.3 is the ECO'd top.

Change request
==============

In release 1.2 each copy of a user that a candidate names more than once returns rate 0 (Interface, "Repeated
users"). The scheduler cannot tell such a copy from a user whose rate is 0, such as a zero channel or an SNR mantissa
of 0, so it cannot drop those groups from its ranking. From the ECO on:

* each copy of a repeated user returns the repeated code 24'hFFFFFD in its beat, with the candidate's tag,
* the other users return their normal rates, and the sum beat is the sum of the users that are not repeated,
  saturating at 24'hFFFFFE as before (the copies add 0, as before),
* a candidate with an incomplete user returns five invalid codes as before, whether a user is repeated or not,
* FRAMES and INVALID count as before, so a frame that holds repeated codes is not an invalid frame,
* ports, register map, frame order, latency and throughput do not change.

For example (u7, u7, u12, u30) returns 24'hFFFFFD, 24'hFFFFFD, the rates of u12 and u30, and their sum, and
(u5, u5, u5, u5) returns four repeated codes and a sum of 0. A rate stays under 24'hB30000, so the code cannot be taken
for one.

RTL change
==========

The dispatcher already marks each repeated user of a group (``ctx_dup``), and the rate unit keeps the four flags in
the lane's head slot (``lane_head_dup``) next to the group's tag, SNR and shifts. The engine writes 0 as the rate of a
flagged user, which is what keeps the copies out of the sum. We leave all of that as it is and change only the beat
that the frame logic sends:

* ``rate_unit`` passes the 16 head-slot flags of the four lanes to ``rate_frame`` (``lane_dups``).
* ``rate_frame`` sends 24'hFFFFFD in place of the beat value when the frame's source is a lane (``source`` below 4),
  the beat is a user beat (``beat`` below 4) and that user's flag is set in the source lane's head slot.

The head slot of a lane holds its group from the group's acceptance until it is retired, one cycle after the frame's
last beat is loaded, so the flags stand still while the frame is sent. No register is added or removed, and the sum
path is untouched. The override is written with the source's and beat's top bits, not with a comparison against 4, so
that it is exactly the function of the few gates that the layout receives, in every register state and not only in the
reachable ones. The patch is ``eco/rtl.patch`` (about 20 lines in ``rate_frame.sv`` and ``rate_unit.sv``).

Netlist difference
==================

The change reaches 48 registers of the frame logic: the skid entry's value bits ``skid_data[23:0]`` and the output
register's ``rate_data[23:0]``. Their next state changes from the beat value v to

   v' = repeated ? 24'hFFFFFD : v,  repeated = !source[2] & !beat[2] & lane_dups[4 source[1:0] + beat[1:0]]

and nothing else changes. In release 1.2's routed netlist both registers of a bit take the beat value from one node,
the output of the gate that selects the beat (an AO221 in every bit), through an inverter to the skid entry and
through the output register's input gate. Since the flops give only QN, that node carries the complement of the beat
value in every bit.

Synthesis of the patched RTL is not a guide to the patch: it maps the whole top again and differs from release 1.2's
netlist in cell choice all over (25,450 cells against 25,418), although its 6,089 registers and their names are the
same. The patch is therefore written by hand, as the few gates that the function needs:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - group
     - cells
     - function
   * - source and beat decode
     - 12
     - four inverters give source[1:0] and beat[1:0] from the flops' QN, eight AND2 give one-hot lane and user
       selects
   * - flag select
     - 10
     - for each user an AO222 and an AO21 pick the selected lane's flag, and one more pair picks the beat's user, all
       on the flags' complements
   * - override
     - 5
     - an inverter, an AND3 for ``repeated`` and three NAND3 copies of its complement, each with eight loads at most
   * - value bits
     - 24
     - at each value node an AND2 with the complement of ``repeated`` (23 bits whose code bit is 1) or an OR2 with
       ``repeated`` (bit 1, whose code bit is 0); the node's loads move to the gate's output
   * - total
     - 51
     - RVT cells, the flavour of the frame logic around them

The nets that change are the 51 outputs of the new cells, the 24 value nodes, which now drive only their new gate, and
the QN nets of the three source bits, the three beat bits and the 16 flags, which gain loads: 97 nets.

Testbench and bench data
========================

The reference model takes the revision (``model.rate.frame``, release 1.2 or ECO), and the case generator writes the
ECO revision's bench data from it (``tests/cases/make_cases.py --revision eco``). Only the expected frames change. The
difference to the committed data is kept as ``eco/bench_data.patch``, written by ``make eco-data-patch``, and ``make
eco-data-check`` compares the patched copy with a fresh generation. ``eco/tb.patch`` makes the testbench read the ECO
copy's data, adds a check of every frame against the rule above (each copy holds the code, every other user a rate
below it, and the sum beat the saturated sum of the others), and adds a repeated-user part:

* one user named twice, at every pair of positions, and two users named twice each,
* one user three times, at each place of the other user, and four times,
* repeated users beside an incomplete user, which give five invalid codes, and an invalid frame that passes a group
  with repeated users on lane 0,
* twelve groups with different patterns of copies in flight on all four lanes, under long stalls and random ready,
* the largest sum that a group with a repeated user can reach (at the largest SNR) and the code beside zero rates (SNR
  mantissa 0),
* FRAMES and INVALID read through the ring over these 52 frames (7 of them invalid).

The sign-off command's design check allows a bench 12 runs, and release 1.2 uses all of them, so the part runs at the
end of ``+test=special``; ``+test=repeated`` runs it alone. No sum can saturate beside a repeated user. A group with a repeated user has at most two other users, and the rate
unit's largest output, with both Gram diagonals at 2^32 - 1, the shift at -4 and the largest SNR, is 24'h7FFF47
(127.997 bit/s/Hz in the model). Two of them sum to 24'hFFFE8E, under 24'hFFFFFE, so that case of the change request
cannot be reached. The bench checks a group that saturates without a repeated user instead, and the largest sum that
it can reach beside one.

The sign-off command draws its mutants at random, and its draw on the ECO configuration took none from the lines that
``eco/rtl.patch`` adds. Those lines are covered by the directed tests alone: ``+test=repeated`` and the repeated-user
part of ``+test=special`` (see "Weaknesses" below).

Putting it into the layout
==========================

``flow/bd_eval_eco/eco_function.tcl`` runs on release 1.2's final database as ``make`` rebuilds it, as the stage
``make eco-layout``:

#. It finds the registers by their RTL names and walks back from each skid entry's D pin and each output register's
   input gate, through buffers and inverters, to the value node. It stops with an error if a bit's node does not feed
   both registers, feeds anything else, or if a register or pin is missing, so a changed start cannot be patched
   silently.
#. The fillers leave, an incremental routing session starts, and the 51 cells are added and connected.
#. Each new cell is set at the centre of the start cells on its nets, or of its new neighbours, and legalized with
   every start cell locked, so only the new cells move.
#. The wires of the 97 nets are removed and routed again by incremental global and detailed routing.
#. The start's fillers go back where no new cell stands, and new fillers fill the gaps.
#. Extraction and timing at both corners, with the paths through the new cells reported. Repair would run only if
   those paths missed, and it was not needed.

The stock flow's final stage then writes the final database and merges the GDS with the four lanes, as for release
1.2.

Targets
=======

The cell counts and the patch's 97 nets were set from the difference above before the ECO ran. The allowance for
neighbours was added after the first run, in which the detailed router moved the wires of nine nets that the patch does
not touch; we took 24, a quarter of the patch's nets. All stand as goals of ``signoff/bd_eval_eco.toml`` on the frozen
check's figures, together with the bounds of the ring's power-up mend, which is made after this change on the same top
(the document "Ring power-up ECO"):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - reason
   * - cells added
     - 51
     - the patch's own cells, with no repair buffer
   * - cells removed, resized, moved
     - 0
     - the start is kept as it is
   * - nets routed again
     - 121
     - the patch's 97 nets, and up to 24 neighbours whose wires the detailed router may move to make room

The frozen check also keeps the ports, pins, pin order, outline, placement and clock tree. Every timing, power and
layout limit holds as for release 1.2, at the top and flat across both levels, and any endpoint whose slack the ECO
moves by more than 5 ps is named in the run record with its cause (``make eco-slack-moves``).

Timing was judged before the run from the paths. The override adds seven gates between the source, beat and flag
registers and the value bits, against a path of about the same depth through the beat select, and each value bit gains
one gate. Release 1.2 had over 100 ps of setup slack at SS on those registers, so no repair was expected. The new hold
paths run through at least six gates.

Metal-only change
=================

This change could not have been made in metal alone on this layout, because the layout has no spare cells: every added
function needs a transistor that is not there, and the fillers hold none. A metal-only version would need spare gates
placed in the layout before release, near the rate unit. This change alone takes 31 AND2, one OR2, one AND3, three
NAND3, five AO222, five AO21 and five inverters, with their inputs tied and set dont_touch after placement. The ECO
would then rewire those spares with ``base_layers`` frozen in the sign-off command's frozen check (the same cells in the
same places, fill too), and only the metal and via masks would change. The top's own cells fill about 38% of the core
outside the macros (4,836 of 12,672 um2 in release 1.2), so a few hundred spare gates in the centre would fit, at the
cost of some wire length. They would also have to be kept out of the scan chains, or stitched in, and shown unused in
the equivalence runs.

Weaknesses
==========

- The sign-off command's mutant draw on the ECO configuration took no mutant from the ECO's changed lines, so no
  mutant analysis has reached them: they are covered by the directed tests alone (``+test=repeated`` and the
  repeated-user part of ``+test=special``).
