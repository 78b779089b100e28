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

The grid will change. It is being reworked to bring the top's IR drop under its share, so the straps below are those of
the grid that the figures in this section come from (``flow/bd_eval/pdn.tcl`` at commit 5aca69c).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - layer
     - direction
     - straps
   * - M9
     - north-south
     - 1.6 um wide on a 10 um pitch over the whole height, VDD at x = 5 + 10n um and VSS at x = 10n um; these are the
       block's supply pins
   * - M8
     - east-west
     - 1.6 um wide, a VDD and VSS pair every 21.6 um, clear of the lanes' mid-height clock pin
   * - M5
     - north-south
     - 0.12 um wide pairs on a 5.4 um pitch over the centre and channels, reaching the SRAMs' M4 supply pins
   * - M1, M2
     - east-west
     - 18 nm rails along the standard-cell rows

Each M8 strap drops a via stack to every M5 strap it crosses, in the centre and channels, and to every M5 supply pin of
the lanes under it. The lanes' own grid runs from those M5 pins down to their cells.

Feed points
-----------

The block takes its supply from the bumps above it. Sign-off assumes bumps 50 um apart on each rail, VDD over x = 25,
75, ..., 575 um and VSS over x = 50, 100, ..., 600 um, each feeding its M9 strap at three points in two rows, at y = 24,
30 and 36 um and at y = 74, 80 and 86 um. The chip's bump map must give the block at least these points, or the IR drop
has to be judged again on the points it does give.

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
     - 0.17%
     - 0.26%
   * - ``bd_eval``
     - 2.0%
     - the feed points on M9
     - 5.41% (37.8 mV)
     - 4.68% (32.8 mV)
   * - both, added
     - 3.0%
     - ``make check-ir``
     - 5.58%
     - 4.95%

The lane figures come from the lane's sign-off run of commit 8816ef7, the top's from the top's sign-off run of commit
5aca69c. The worst points lie at the lanes' mid-height between the two rows of feed points, in lane 3 for VDD and in
lane 0 for VSS, where each lane's current reaches its M5 pins only through the M8 pairs 21.6 um apart. The top's drop is
2.7 times its share, and the grid's rework is meant for that.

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
synchronizers on a four-phase handshake. ``core_clk`` enters on M6 at the west edge and runs on an M6 trunk to a root in
the centre, which feeds the four lanes' clock pins and the centre's own tree. The top's tree is balanced against the
lanes' insertion delay (260 ps at the typical corner), so registers on both sides of a lane boundary see the same clock.

Every port budget counts from the mean clock arrival at the block's own registers (see `Constraints`_), so the chip's
side of each path must add the insertion delay from the clock pin to the port registers. The figures below come from the
clock report of ``make check-clock``.

.. list-table:: Clock at the port registers (to be filled from ``make check-clock``)
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - clock
     - port registers
     - insertion delay, SS
     - insertion delay, FF
     - skew, SS
   * - ``core_clk``
     - ``chest_``
     - pending
     - pending
     - pending
   * - ``core_clk``
     - ``cand_``
     - pending
     - pending
     - pending
   * - ``core_clk``
     - ``rate_``
     - pending
     - pending
     - pending
   * - ``ring_clk``
     - ``ring_in_``, ``ring_out_``
     - pending
     - pending
     - pending

The clock tree builder does not hold the top's skew limit of 30 ps on its own. The routed tree of the top reaches its
register groups between 635 and 775 ps at the slow corner, most of them within 640 to 730 ps (run record "Top-level
clock tree and routing"), and the two outliers are the far lanes' load stages, where the skew falls on the side with
slack.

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
     - 4 cycles of ``ring_clk``
     - the ring node's framing, its answer and the DROPPED counter

Both resets must be asserted together at power-up. Each can also be asserted alone, and the other domain keeps running.
The handshake outputs (``chest_ready``, ``cand_ready``, ``rate_valid`` and ``ring_out_valid``) drop as soon as their
domain's reset is asserted, and ``chest_ready`` and ``cand_ready`` rise at the third ``core_clk`` edge after
``core_rst_n`` rises. The store's SRAMs keep their contents through a core reset, but every user must be written again
before a candidate can use it. The exact effects of each reset, and of a reset that meets a ring request, are given in
the Interface (sections "Resets" and "Resets and the ring").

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
"Register map"). The first answer byte follows a request within 12 ring cycles while ``core_clk`` runs.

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
     - bounded to one cycle of their own clock inside the block, no hold check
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

Neither level is signed off. The lane's whole sign-off run ends open on its mutant score, and the top's first whole run
ended with failures. The items still open are these, each also listed with its figure among the project's pending
sign-off items:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - state
   * - IR drop
     - the top's drop over its 2% share, and both levels added over 3% (see `IR drop`_)
   * - DRC
     - 353 markers of M6's maximum width and 111 of V7's enclosure by M7, at the via stacks under the M8 straps, counted
       on 162 of 806 windows
   * - LVS
     - 1,724 n-wells without a tap, at x = 453 um inside lane 2's outline, not traced yet
   * - equivalence
     - lane 2's eight scan inputs differed from the synthesized netlist, because the layout put the top's segment in
       front of them; the stitch now leaves every lane pin alone but has not been run again. 60 registers of the rate
       unit's multiplier were left undecided against the RTL
   * - flat timing at FF
     - four hold paths into lane 1's ``ld_data`` pins are 31.7 to 33.7 ps past the top's budget, against the 30 ps
       allowed (run record "Flat timing across both levels")
   * - levels
     - the lane is open on its mutant check (22 of 30 caught, 26 needed), which leaves the top open
   * - antenna
     - not judged, because the kit has no antenna rules

The crossings check failed in that run too. Its entry has been mended and passes when run alone, but the whole top
sign-off has not been run again since. The outline's height also waits on the neighbours (see `Outline`_).
