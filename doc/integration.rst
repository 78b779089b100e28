===========
Integration
===========

``bd_eval`` sits between the channel estimator, which writes each user's channel into it from the north, and the MU-MIMO
scheduler, which sends it candidate groups and takes their rates on the south side. It is a 617.706 x 123.390 um strip
with four placements of the hardened ``qr_lane`` partition, two lanes at each end, and the shared logic and memories in
the centre. It runs on two clocks, ``core_clk`` at 1.0 GHz for the data path and ``ring_clk`` at 250 MHz for its
register ring, and takes one supply pair, VDD and VSS. The function at the ports is specified in the Interface, which
is cited here for every rule that is not repeated.

Unless a figure names another run, it comes from the routed top of ``make top-gds`` that the top's whole sign-off run of
commit 5aca69c read (run record "Top-level sign-off, first whole run"), with the lane of the lane's sign-off run of
commit 8816ef7 (run record "Lane sign-off run").

Release 1.8: the ring reset's bound
===================================

Release 1.8 has release 1.7's layouts, byte for byte. Its constraints, and so the hand-off's, bound the path from
``ring_rst_n`` into the core side's synchronizer of the power-up hold to one ``core_clk`` period instead of the ring's
4,000 ps, which sign-off now checks (+674.1 ps at 1.0 GHz, +596.1 ps at 1.1 GHz). A chip that times the block from
the hand-off views sees that one path with the tighter bound. Nothing else changes for the chip, and release 1.8's
hand-offs of both parts replace release 1.7's.

Release 1.7: the ring's power-up mend in both parts
===================================================

Release 1.7 mends a power-up fault of the register ring in both parts. After a power-up at the minimum reset lengths a
request raised from the ring node's power-up state could write CTRL or the SNR, so that lanes were disabled or every
group got a wrong SNR until firmware wrote them again. Now every configuration and status register holds its reset
value after a power-up (Interface, "Resets and the ring"). For the chip this means:

* ``ring_rst_n`` must stay low for 4 rising edges of a running ``ring_clk``, also when ``ring_clk`` starts after
  ``core_rst_n`` has risen. Both resets are asserted together at power-up, as before.
* Nothing changes at the ports, in the register map, the frame timing or the other reset outcomes.
* The 1.0 GHz part has seven more cells beside the ring handshake, and its figures are release 1.6's.
* The 1.1 GHz part is release 1.6's layout with the rate floor and the mend made in metal. Its top's spare list
  (``bd_eval_spares.csv`` of ``make handoff-1100``) holds 849 spares, 11 of them used (seven by the rate floor, four
  gates by the mend), since the mend's three spare flops were renamed to the registers they now hold. Release 1.5's
  1.1 GHz hand-off has the fault, so this release's is the one to integrate, with release 1.6's clock and spare figures
  below.

Release 1.6: the second layout of the 1.1 GHz part
==================================================

Release 1.6 lays out the 1.1 GHz part again. That layout misses the insertion window at four clock gates by up to
2.2 ps and holds 3.1% of spares in the top, where release 1.5 met both. Releases 1.7 and 1.8 carry this layout, and the
figures below say what changes against release 1.5's. Nothing changes at the ports: the outline, every port, pin shape and
pin order are release 1.3's, which the top's frozen check proves, and the function is release 1.5's with the rate
floor. The 1.0 GHz part is unchanged, byte for byte.

The hand-off of the 1.1 GHz part (``make handoff-1100``) holds new spare lists. The lane has 26 groups of 16 spares
and two tie cells, and the top 45 such groups and 11 field groups of 12 spares (8 AND2, 2 AO222, an AO21 and an
inverter) along the frame, queue and ring data registers, 852 spares in all, seven of which (group 31) the rate floor
uses. Each level's ``*_spare_leaves.csv`` gives every spare flop's nearest leaf of each clock gate and ungated clock.
Every cell of both levels stands within 30 um, and every control register within 20 um, of a group's AND3 and AO21.

What the chip sees differently in the 1.1 GHz part, against release 1.5's figures (``make signoff`` at 79c7b7e):

* Timing: the top's setup slack at SS is +20.3 ps (+41.7 ps) and its hold slack at FF +5.6 ps (+6.8 ps). Flat across
  both levels, with every lane-crossing net's wires, hold at FF is +5.6 ps and every lane boundary path keeps within
  its 454 ps budget. The port delays and their reference are as before.
* Power on the workload is 212.7 mW (213.5 mW), SRAM figures by estimate.
* The static drop of the top's grid is 1.65% / 1.91% (VDD / VSS), and 1.93% / 2.16% with the lane's added.
* The clock tree's skew over all sinks is 80.0 ps at SS and 52.8 ps at FF (102.8 and 53.6 ps). The SRAM clock pins
  now stand inside the insertion window, and four clock gates end up to 2.2 ps after its late edge (662.0 ps at SS,
  362.2 ps at FF).
* The top holds 1,247 hold buffers (962) and 964 spare cells with their ties, the lane 468; the lane's outline, pins
  and utilization (52.1%) are as before.


Release 1.5: spare cells and the rate floor in the 1.1 GHz part
===============================================================

Release 1.5 changes the 1.1 GHz part alone. Its top, ``bd_eval_1100_eco``, is ``bd_eval_1100`` with the rate floor
made in metal, and both of its levels carry spare cells for later metal-only changes. The 1.0 GHz part
(``bd_eval_eco``) is unchanged, so the two parts now differ in function as well as in speed:

* In the 1.1 GHz part a user value below 24'h004000 (0.25 bit/s/Hz) is returned as 0 and adds 0 to the group's sum.
  The repeated code, the invalid code and the sum's limit are unchanged, and a repeated user's copies still return
  the repeated code, floored or not (Interface, "Rate floor"). The 1.0 GHz part returns every value as release 1.3
  does. A scheduler that takes either part must read the part's revision, since the same group can return a small
  rate from the 1.0 GHz part and 0 from the 1.1 GHz part.
* Ports, pins, pin order, outline, register map, frame order, latency and throughput are release 1.4's in both parts.

The hand-off of the 1.1 GHz part (``make handoff-1100``, ``build/handoff_1100``) now holds the views of the ECO'd top
and a spare list of each level (``qr_lane_spares.csv`` and ``bd_eval_spares.csv``: instance, cell, place in um, group,
and whether a change has used it). The lane has 20 groups of 16 spares and two tie cells, and the top 31, seven of
whose gates (group 20, beside the rate engine) the rate floor uses. A later change takes the nearest free spares of
the kinds it needs, within the reach that the plan's section "Spare cells" states, and leaves the base layers as they
are.

What the chip sees differently in the 1.1 GHz part, against release 1.4's figures (``make signoff`` at c3a8909):

* Timing: the top's setup slack at SS is +41.7 ps (+20.9 ps in release 1.4) and its hold slack at FF +6.8 ps
  (+1.8 ps). Flat across both levels, hold at FF is +6.8 ps and every lane boundary path keeps within its 454 ps
  budget. The port delays and their reference, the mean clock arrival at the top's registers, are as before.
* Power on the workload is 213.5 mW (213.8 mW), SRAM figures by estimate; the spares leak a few microwatts.
* The static drop of the top's grid is 1.66% / 1.92% (VDD / VSS) as before, and 2.03% / 2.25% with the lane's
  added, within 3%.
* The clock tree's mean arrival at SS is about 614 ps, inside the same insertion window, with 102.8 ps of skew at SS
  and 53.6 ps at FF. The earliest SRAM clock pin arrives at 299.3 ps at FF, 0.7 ps under the window.
* The top holds 962 hold buffers (1,492) and 558 spare cells, the lane 360 spare cells; the lane's outline, pins and
  utilization (52.2%) are as before.


Release 1.4: the 1.1 GHz speed grade
====================================

Release 1.4 adds a faster part, ``bd_eval_1100``, with the same function as release 1.3 and ``core_clk`` at 1.1 GHz
(909 ps). Nothing changes at the ports: the outline, every port, pin shape and pin order are release 1.3's, which the
top's sign-off proves against release 1.3's routed top, so the chip can place either part in the same slot. The
modules keep their names, and the chip picks a part by the folder of hand-off views that it reads
(``build/handoff`` or ``build/handoff_1100``, see "Hand-off views").

What the chip sees differently:

* The timing views time ``core_clk`` at 909 ps. The port delays stay as the specification gives them in picoseconds
  (channel estimates 400 ps, candidates and rates 450 ps, ring 2.0 ns), and they still count from the mean clock
  arrival at the block's registers. ``ring_clk``, the scan shift at 100 MHz and the resets are as before, with the
  crossings and raw resets bounded to one core period, now 909 ps.
* Throughput in cycles is unchanged, so the block evaluates about 1.30 million groups a second against 1.18 million,
  and the load path (6 cycles) and reflector loop (7 cycles) take 9% less time.
* Power on the workload rises from 193.3 to 213.8 mW (SRAM figures by estimate), and the static drop of the top's
  grid from 1.50% / 1.74% to 1.66% / 1.92% (VDD / VSS), within its 2.0% share; both levels added stay within 3%.
* The tree is shallower: the mean clock arrival at SS is about 590 ps, against about 625 ps in release 1.3, inside
  the same insertion window, with 60.7 ps of skew at SS and 35.2 ps at FF.

Release 1.3
===========

Release 1.3 is release 1.2's routed top with one functional ECO, the repeated code (see "Repeated code ECO"). The ports,
pins and pin order, the outline, the place of every cell of release 1.2, the clock tree, the supplies, the register map
and the constraints are those of release 1.2, so every section below holds for both.

The scheduler sees one change on the ``rate_`` port. Each copy of a user that a candidate names more than once now
returns the repeated code 24'hFFFFFD in its beat, with the candidate's tag, where release 1.2 returned 0. For example
(u7, u7, u12, u30) returns 24'hFFFFFD, 24'hFFFFFD, the rates of u12 and u30, and their sum. Nothing else on the port
changes:

* the sum beat is still the sum of the users that are not repeated, saturating at 24'hFFFFFE, so a scheduler that
  ranks groups by their sum sees the same values as before,
* a candidate with an incomplete user still returns five invalid codes (24'hFFFFFF), repeated user or not,
* FRAMES and INVALID count as before, and a frame with repeated codes is not an invalid frame,
* frame order, latency and throughput are unchanged, because the code is chosen in the same cycle as the beat value.

A scheduler that reads the user beats must take 24'hFFFFFD as the mark of a repeated user, never as a rate. No rate
reaches it, since every rate stays under 24'hB30000 (179 bit/s/Hz), and a group that holds the mark can be dropped
from the ranking.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - item
     - size (um)
     - note
   * - die
     - 617.706 x 123.390
     - 76,219 um2, aspect 5.01
   * - core
     - 613.386 x 119.070
     - 2.16 um margin on every side
   * - lanes 0 to 3
     - 4 x 102.546 x 119.070
     - lanes 0 and 1 mirrored (MY) in the west, lanes 2 and 3 unmirrored (R0) in the east
   * - channels beside lanes 0 and 3
     - 2 x 8.64
     - bus stage registers of the far lanes
   * - centre
     - 185.92
     - four store SRAMs, the queue SRAM and the shared logic

The height of 123.4 um is set by the lane, whose core at the planned 52% utilization is 117.99 um tall, and the strip
is five times as long as it is high. The plan's first estimate was about 110 um, so the channel estimator above and the
scheduler below must allow the extra 13 um before the outline is fixed. The derivation is in the plan ("Boninite-BD
plan: specification and layout", section "RTL freeze").

The block routes its signals on M1 to M7, and its supply grid takes M8 and M9 over the whole die, so chip-level wiring
should go around the block and meet its pins at the die edge.

Pins
====

Every signal pin sits on the die edge that faces the logic it feeds. The table sums them up, and the full tables with
every pin's place are in the "Pin plan".

.. list-table::
   :header-rows: 1
   :widths: 10 38 10 42

   * - edge
     - ports
     - layer
     - place (um from the die's lower left corner)
   * - north
     - ``chest_valid``, ``chest_ready``, ``chest_first``, ``chest_user[5:0]``, ``chest_data[127:0]``
     - M5
     - x = 220.7 to 397.0, over the centre
   * - south
     - ``cand_valid``, ``cand_ready``, ``cand_data[31:0]``
     - M5
     - x = 252.2 to 258.5
   * - south
     - ``rate_valid``, ``rate_ready``, ``rate_last``, ``rate_data[31:0]``
     - M5
     - x = 343.6 to 364.9
   * - west
     - ``core_clk``
     - M6
     - y = 61.7, level with the lanes' clock pins
   * - west
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - M6
     - y = 87.8 to 89.7
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``scan_in[8]``, ``ring_in_valid``, ``ring_in_data[7:0]``
     - M6
     - y = 27.2 to 31.4
   * - east
     - ``scan_out[7:0]``
     - M6
     - y = 34.4 to 35.8
   * - east
     - ``scan_out[8]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - M6
     - y = 28.0 to 31.4

The north and south pins are 24 x 84 nm on M5 tracks, and the west and east pins 70 x 32 nm on M6 tracks. The supply
pins are the M9 straps described below.

Supplies
========

The block has one voltage domain, VDD (0.7 V nominal) and VSS, and no switched or retained supply. Its power at the
typical corner is 188.8 mW in the sustained workload, of which each lane takes 39.3 mW. The SRAM shares of that figure
rest on estimates (see `SRAM views`_).

Grid
----

The straps below are those of ``flow/bd_eval/pdn.tcl``; doc/plan.rst ("Top supply grid") derives them from the lanes'
current.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - layer
     - direction
     - straps
   * - M9
     - north-south
     - 1.5 um wide on a 5 um pitch per rail over the whole height, VDD at x = 4 + 5n um and VSS at x = 1.5 + 5n um;
       these are the block's supply pins
   * - M8
     - east-west
     - 2.0 um wide, a VDD and VSS pair every 6.0 um, 1.0 um apart
   * - M5
     - north-south
     - 0.12 um wide pairs on a 5.4 um pitch over the centre and channels, reaching the SRAMs' M4 supply pins
   * - M1, M2
     - east-west
     - 18 nm rails along the standard-cell rows

Each M8 strap drops a stack of four cuts to every M5 strap of its net that it crosses, in the centre and channels, and
to every M5 supply pin of the lanes under it. The lanes' own grid runs from those M5 pins down to their cells.

Feed points
-----------

The block takes its supply from the bumps above it. Sign-off assumes bumps 50 um apart on each rail, VDD over x = 9,
59, ..., 609 um and VSS over x = 36.5, 86.5, ..., 586.5 um, in two rows at y = 36.7 and 86.7 um, each 16 um pad landing
on the three M9 straps of its net under it and feeding each at three points 6 um apart. The chip's bump map must give the block these points, or the IR drop has to be judged again
on the points it does give. ``scripts/power_sources.py`` writes them from the layout settings (BD_BUMP_X,
BD_BUMP_ROWS), so a moved bump grid moves the M9 straps with it.

IR drop
-------

The static drop is shared between the levels, and the two shares add to the 3% per rail allowed for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 20 20

   * - level
     - share
     - measured from
     - VDD
     - VSS
   * - ``qr_lane``
     - 1.0%
     - the lane's M5 supply pins
     - 0.18%
     - 0.29%
   * - ``bd_eval``
     - 2.0%
     - the feed points on M9
     - 1.50% (10.5 mV)
     - 1.74% (12.2 mV)
   * - both, added
     - 3.0%
     - ``make check-ir``
     - 1.68%
     - 2.03%

The lane figures come from the lane's whole sign-off run of commit 7e4be93, the top's from the top's IR check on a
layout of the grid above with the lanes at their own run's 40.5 mW (run records "Top closure"). The worst points are
the lanes, which the check reads at their centres.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 32

   * - clock
     - frequency
     - setup uncertainty
     - hold uncertainty
     - registers
   * - ``core_clk``
     - 1.0 GHz
     - 30 ps
     - 10 ps
     - the store, dispatcher, rate unit, bus stages, the ring node's core side and the four lanes
   * - ``ring_clk``
     - 250 MHz
     - 120 ps
     - 10 ps
     - the ring node's ring side

The two clocks are asynchronous to each other, and only the register ring crosses between them, through two-flop
synchronizers on a four-phase handshake. ``core_clk`` enters on M6 at the west edge, drives a repeater in the channel
between lanes 0 and 1, and from there the tree reaches a root in the centre's south band, which feeds the four lanes'
clock pins and the centre's own tree. The top's tree is balanced against the lanes' insertion delay (260 ps at the
typical corner), so registers on both sides of a lane boundary see the same clock; the lanes' mean arrivals still lie
25 ps apart at FF (the plan's "Clock distribution"). No skew is spent on purpose: the block's port registers sit at the
mean, and the SRAMs' clocks, which stand ahead of their registers for the SRAMs' input hold, touch no port.

Every port budget counts from the mean clock arrival at the block's own registers (see `Constraints`_), so the chip's
side of each path must add the insertion delay from the clock pin to the port registers. The figures below are the
mean arrivals at the port registers of each interface and their spread, from ``make check-clock`` in ``make signoff``
of release 1.2 (``doc/releases.rst``; midway between early and late arrival).

.. list-table:: Clock at the port registers
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - clock
     - port registers
     - insertion, SS (ps)
     - insertion, FF (ps)
     - skew, SS / FF (ps)
   * - ``core_clk``
     - ``chest_``
     - 628
     - 338
     - 21 / 19
   * - ``core_clk``
     - ``cand_``
     - 631
     - 345
     - 32 / 29
   * - ``core_clk``
     - ``rate_``
     - 628
     - 341
     - 16 / 18
   * - ``ring_clk``
     - ``ring_in_``, ``ring_out_``
     - 385
     - 199
     - 0.3 / 0.3

The tree of the whole top spreads 79.5 ps at SS and 54.7 ps at FF, against the targets of 60 and 30 ps in doc/plan.rst
("Clock tree targets"). The spread comes from the SRAM clocks, ahead of their registers on purpose, and from the
ungated registers (38 ps at SS, 36 ps at FF); it is listed as open.

Resets
======

Each clock has its own raw reset, ``core_rst_n`` and ``ring_rst_n``, active low and asynchronous to its clock. The block
synchronizes the release itself, so the chip may drive both from any glitch-free source. Their minimum lengths are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - what it resets
   * - ``core_rst_n``
     - 5 cycles of ``core_clk``
     - the store's complete flags, the queue, the loads, the lanes, the rate unit and the configuration and status
       registers
   * - ``ring_rst_n``
     - 4 rising edges of ``ring_clk``
     - the ring node's framing, its answer and the DROPPED counter

Both resets must be asserted together at power-up. Each can also be asserted alone, and the other domain keeps running.
The handshake outputs (``chest_ready``, ``cand_ready``, ``rate_valid`` and ``ring_out_valid``) drop as soon as their
domain's reset is asserted, and ``chest_ready`` and ``cand_ready`` rise at the third ``core_clk`` edge after
``core_rst_n`` rises, or at the fourth when the rise falls inside the first synchronizer flop's setup and hold window at
the first edge. The store's SRAMs keep their contents through a core reset, but every user must be written again before
a candidate can use it. The exact effects of each reset, and of a reset that meets a ring request, are given in the
Interface (sections "Resets" and "Resets and the ring").

Register ring
=============

Configuration and status are reached over an 8-bit ring port on ``ring_clk``, with requests in on the west edge
(``ring_in_valid``, ``ring_in_data``) and answers out on the east edge (``ring_out_valid``, ``ring_out_data``). A
request is a run of one byte (read) or two bytes (write) with an idle cycle before and after it. The first byte holds
the write flag in bit 7 and the address in bits 6:0, and the node answers every request that it takes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - address
     - name
     - access
     - use
   * - 0x00
     - ID
     - read
     - reads 0xBD
   * - 0x01
     - CTRL
     - read, write
     - lane enables, all four set at reset
   * - 0x02, 0x03
     - SNR_LO, SNR_HI
     - read, write
     - SNR, applied when SNR_HI is written and latched per group at dispatch
   * - 0x04, 0x05
     - STATUS_LO, STATUS_HI
     - read
     - queue level and busy lanes
   * - 0x06 to 0x09
     - FRAMES, INVALID
     - read
     - frames sent and invalid frames sent, 16 bits each
   * - 0x0A
     - DROPPED
     - read
     - malformed or early requests, on the ring side

The message rules, the register contents and the answer time are given in the Interface (sections "Register ring" and
"Register map"). The first answer byte follows a request within 12 ring cycles, or within 12 ring cycles after
``core_clk`` runs again if it was stopped.

Scan
====

Every flop of both levels is a mux-D scan flop, and the block has nine chains. Chains 0 to 7 run on ``core_clk``, and
chain k runs from ``scan_in[k]`` through chain k of lanes 0, 1, 2 and 3 and then the top's own segment k to
``scan_out[k]``. Chain 8 holds the ring domain alone and runs on ``ring_clk``, so no chain crosses between the clocks.
The chains are stitched by placement after the flops have been swapped in, so they exist only in the layout.

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` both high and both resets held high. ``scan_en`` selects
the scan input of every flop, opens every clock gate and disables every SRAM. ``test_mode`` lets each raw reset drive
its domain's reset directly, past the first flop of its synchronizer, so that patterns control it. In functional use
both pins must be held low. ``scan_en`` fans out through a buffer tree of 256 leaf and 32 trunk buffers to 6,144 loads.

Every scan flop passes its bit on inverted, because a chain links each flop's QN output to the next one's scan input, so
a chain of odd length inverts the pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 24 26

   * - chain
     - clock
     - flops (lanes + top)
     - pattern at ``scan_out``
     - shift time at 100 MHz
   * - 0, 4
     - ``core_clk``
     - 2,864 + 749 = 3,613
     - inverted
     - 36.1 us
   * - 1, 2, 3, 5, 6
     - ``core_clk``
     - 2,868 + 749 = 3,617
     - inverted
     - 36.2 us
   * - 7
     - ``core_clk``
     - 2,868 + 750 = 3,618
     - as sent
     - 36.2 us
   * - 8
     - ``ring_clk``
     - 96
     - as sent
     - 1.0 us

The lengths and polarities are those that ``make check-scan`` measured by shifting a random pattern through the netlists
written from the final layouts of both levels (commit e278ca7, on the layouts of the sign-off runs named above). That
layout still placed the top's segment between lanes 1 and 2. The order has since changed to the one given above, which
leaves every chain's length and polarity as they are, and the chains have not been measured in it yet.

Only the shift is a timed mode. Capture with ``scan_en`` low and ``test_mode`` high has no constraints of its own, and
no test patterns have been generated yet.

Constraints
===========

The block is signed off in two modes, each with its own constraints (``constraints/bd_eval_func.sdc`` and
``constraints/bd_eval_shift.sdc``). Port budgets are outside delays, counted from the mean clock arrival at the block's
registers, and every minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``func``
     - ``shift``
   * - ``core_clk``, ``ring_clk``
     - 1.0 GHz and 250 MHz
     - 100 MHz each
   * - ``test_mode``, ``scan_en``
     - held low
     - held high
   * - ``chest_`` ports
     - 400 ps in and out
     - 4.0 ns (40% of the period)
   * - ``cand_`` and ``rate_`` ports
     - 450 ps in and out
     - 4.0 ns
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out``
     - 50 ps, nominal, since they are static
     - 4.0 ns
   * - raw resets
     - bounded to one cycle of their own clock inside the block, and ``ring_rst_n`` to one ``core_clk`` period into the
       core side's synchronizer of the delivered parts, no hold check
     - bounded to 4.0 ns, and to the full 10 ns on their way to an output
   * - crossings between the clocks
     - bounded to one ``core_clk`` period, no hold check
     - the same
   * - drivers and loads
     - every input driven by ``BUFx2_ASAP7_75t_R``, every output loading 5 fF
     - the same
   * - on-chip variation
     - 5% on cells and nets, 10% on the SRAMs
     - the same

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, on parasitics extracted from the layout. A chip-level
driver weaker than ``BUFx2`` or a load above 5 fF on a pin must be checked against these budgets.

SRAM views
==========

The kit's SRAM macros have views at the typical corner only. These are the store's four ``fakeram7_256x256``, the
queue's ``fakeram7_256x32`` and each lane's four ``fakeregfile_128x64``. Their timing carries a 10% derate in place of a
corner, so every path through them is an estimate, and so are their powers (3.5, 0.8 and 1.2 mW each) and the IR drop
figures that rest on them.

Not signed off
==============

Neither level is signed off. In ``make signoff`` from a clean checkout of commit a2ebb21 (release 1.3) the lane's
whole sign-off run ends open on its mutant score, and the runs of release 1.2's top and of the ECO'd top end open only
on the lane; every other check of the command passes at each level, LVS included, and the ECO'd top passes the frozen
check with its goals. The items still open are these, each also listed with its figure among the project's pending
sign-off items:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - state
   * - lane mutants
     - 25 of 30 caught against 26 needed; the five survivors are shown unable to change a lane output
   * - levels
     - the top is open while the lane is
   * - clock tree
     - skew 79.5 ps at SS and 54.7 ps at FF against the targets of 60 and 30 ps, after three clock structures, and
       unchanged by the ECO
   * - DRC coverage
     - the sign-off command's drc check runs the deck on a draw of the die's windows (162 of 806 at commit
       a2ebb21, 0 markers)
   * - antenna
     - not judged, because the kit has no antenna rules

The outline's height also waits on the neighbours (see `Outline`_).
