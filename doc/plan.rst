==========================================
Boninite-BD plan: specification and layout
==========================================

The design
==========

``bd_eval`` evaluates candidate MU-MIMO groups for the scheduler of a 64T64R 5G baseband chip. One instance serves one
component carrier and sits between the channel estimator, which writes each user's channel into it, and the MU-MIMO
scheduler, which sends it candidate groups and reads back their rates. A group is four two-antenna users, so its channel
is a 64x8 complex matrix H. For each user we QR-factor H with that user's two columns last. The trailing 2x2 block R_k
of R is that user's channel projected onto the null space of the other three users, and the rate unit turns it into log2
det(I + SNR R_k^H R_k). Each result frame carries the four user rates and their sum.

The block is built in ASAP7 at 1.0 GHz. The top level holds four placements of one hardened partition, ``qr_lane``, and
the logic they share:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - level
     - unit
     - contents
   * - ``qr_lane``
     - ``lane_mac``
     - ``LANE_MACS`` complex multiply-accumulate units, 12-bit operands, 32-bit accumulators (3 to 5 accepted, 3
       used)
   * - ``qr_lane``
     - ``lane_norm``
     - squared norms, identity decision, reciprocal square root, sigma and the update weights
   * - ``qr_lane``
     - ``lane_seq``
     - prefix and finish schedule, addresses, reflector loop control
   * - ``qr_lane``
     - ``lane_mem``
     - four 1R1W 128x64 register files holding copies A and B of H, the snapshots and the scratch columns
   * - ``qr_lane``
     - ``lane_load``, ``lane_result``
     - load port into the register files, Gram results out
   * - ``bd_eval``
     - ``chan_store``
     - four 256x256 SRAMs holding the channels of 64 users, write pairing, bank rotation
   * - ``bd_eval``
     - ``dispatch``
     - 256x32 candidate queue SRAM, lane scheduler, four load pipelines, per-user interlocks and complete flags
   * - ``bd_eval``
     - ``rate_unit``
     - rate of each user from its 2x2 Gram, group sum, result frames
   * - ``bd_eval``
     - ``ring_node``
     - 8-bit register ring on ``ring_clk``, crossing to the configuration and status registers

The ports, frames, registers and reset behaviour are specified in `Interface`_. The lane's number formats, its SRAM map
and its schedule are specified in `Lane numerics`_.

Normal operation
================

The channel estimator writes a user as 32 beats of four samples on the ``chest_`` port, and the store keeps the latest
complete channel of each of the 64 users. The dispatcher pops a candidate from its queue, picks a free lane and streams
the group to it once, 128 beats in column order (user 0, 1, 2, 3), with every sample normalized by its user's shift. The
lane writes each beat into two copies of H. It factors copy A with the prefix (user 0, user 1) and copy B with the
prefix (user 2, user 3). After each prefix its four trailing columns below the prefix's last pivot row are kept as a
snapshot, and two finishes start from it, one for each order of the remaining pair. Prefix A gives R_3 and R_2, prefix B
gives R_1 and R_0. The lane returns each user's Gram R_k^H R_k, and the rate unit turns the four Grams into one frame on
the ``rate_`` port.

Work per group
--------------

A reflector at column j covers m = 64 - j rows. It costs one norm pass over its column, and for every later column one
dot-product pass (v^H a) and one update pass (a - tau v s), each m complex MAC operations. A finish ends with the Gram
of the trailing 58x2 block (three products a row).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - MACs
     - norm passes
     - MACs without them
   * - prefix, columns 0 to 3 applied to all later columns
     - 3,010
     - 250
     - 2,760
   * - one finish, columns 4 and 5, then the Gram
     - 889
     - 119
     - 770
   * - group, two prefixes and four finishes
     - 9,576
     - 976
     - 8,600

For example, column 0 of a prefix costs 64 x (1 + 2 x 7) = 960 operations, and the Gram costs 3 x 58 = 174. The lane
needs no separate norm pass, because it updates the next pivot column last and accumulates that column's squared norm
from the update results as they leave the MACs. So the work is 8,600 operations a group. The lane does slightly less,
because its updates skip the pivot row, whose result the reflector fixes, and its Gram pass is a single dot product with
the two squared norms summed beside it.

The ``LANE_MACS`` = N units work on a row group of N rows of one column at a time. Row groups are aligned to multiples
of N, so a pass from row r to row 63 takes 63 div N - r div N + 1 cycles. A factorization starts with a fill pass of its
first pivot column into the reflector buffer, except the first finish after a prefix, whose column the prefix's last
update has already put there. At N = 4 a prefix takes 716 cycles (16 for the fill, then 224, 192, 160 and 124 for its
four reflectors), the first finish 165 and the second 180, so the passes of a group take 2 x (716 + 165 + 180) = 2,122
cycles. The group also needs its load (128 beats in about 130 cycles, with the gaps of lost store banks) and the waits
of the reflector loops and of update passes for their weights, which the lane's schedule model counts. For a full-rank
group:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``LANE_MACS``
     - passes
     - load
     - waits
     - group cycles
     - x N / 4
   * - 3
     - 2,908
     - 130
     - 353
     - 3,391
     - 2,543
   * - 4
     - 2,122
     - 130
     - 381
     - 2,633
     - 2,633
   * - 5
     - 1,736
     - 130
     - 405
     - 2,271
     - 2,839

The requirement is 3,700 cycles a group at N = 4. The load and the waits do not shrink with more MACs, so the rule
scales only the target: group cycles x N / 4 must stay at or below 3,700. N = 5 is the tightest case, with 861 cycles to
spare. Identity reflectors only shorten a group.

A first trial synthesis gave 26,065 cells with three MACs against 28,112 with four, so the lane has three, the count
nearest the 24,000-cell estimate. It takes 3,391 cycles a group, 2,543 under the scaled rule, which is 31% below the
limit. The binding figure is the testbench's measured ``group_cycles`` in the sustained workload with all four lanes
busy. Its run measures 3,287 cycles (2,465 scaled).

With four lanes the block finishes four groups every 3,391 cycles, 1.18 million groups a second at 1.0 GHz. A lane
spends about 130 of those cycles loading, so each load bus is busy about 4% of the time, and the ``rate_`` port carries
five beats a group.

Channel store
-------------

The store holds exactly the 64 users: 64 users x 2 streams x 64 antennas x 32 bits = 262,144 bits = 4 banks x 256 rows x
256 bits. A store word is eight antennas of one stream (two beats). Word w (0 to 15) of user u is placed in bank (u + w)
mod 4 at row 4u + (w div 4). For example, user 5 has words 0 to 3 in banks 1, 2, 3, 0 at row 20 and words 12 to 15 in
the same banks at row 23.

Every stream of words, a load or the write stream, moves through the banks in rotation. A load delivers one beat a
cycle, so it needs 0.5 word a cycle, and the write stream pairs beats into words at the same rate. Each stream therefore
asks each bank for one access every eight cycles whichever users it names. Four loads and the write stream need 2.5
words a cycle out of the 4 that the single-port banks give, so every bank is busy at most 62.5% of the time and none can
become a hot spot. When streams want one bank in the same cycle, a write word that has already waited a cycle goes first
and then the loads in lane order. The write stream keeps its full rate, and a load that loses a bank sends a gap on
``ld_``, which is why a load takes about 130 cycles rather than 128.

A word read for a load goes to its lane as two beats, the low half in the cycle after the read and the high half, from a
holding register of that bank, in the next. Each pair of banks picks every lane's beat in its own logic column, so one
128-bit beat for each lane of the other pair crosses between the columns instead of both banks' 256-bit words.

A candidate whose users are being written waits, and a write to a user with a load in flight waits (at most 146
cycles), so every load reads whole users and all four rates of a group come from one version of H.

Floorplan
=========

The outline is a 5:1 strip whose height is set by the channel estimator above and the scheduler below. Lanes span the
core height. The tables give the first estimates, which the plan was reviewed on, beside the first layout of both
levels. The outline is fixed at RTL freeze.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - estimate
     - first layout
   * - registers, all scan flops, with the 1,536-bit reflector buffer (64 rows x 24 bits)
     - about 4,000
     - 5,734
   * - cells after synthesis
     - 24,000
     - 27,011
   * - cell area after clock tree and repair (um2)
     - 3,500
     - 4,951 (after the tree)
   * - register files, four of 8.36 x 33.6 um (um2)
     - 1,124
     - 1,124
   * - core at 52% utilization (um2)
     - about 8,900
     - 11,973
   * - core (um)
     - 86 x 104
     - 101.5 x 118.0

The estimate counts 4,000 scan flops at 0.36 um2 (1,440 um2) and about 20,000 other cells (2,060 um2), so 3,500 um2 of
cells after tree and repair, and with the register files 4,624 um2 over 52% gives about 8,900 um2. Utilization is
standard cells, taps and macros over the core area, on the routed lane without fill. The layout has 41% more cell area
than the estimate, mostly from its registers. The lane's floorplan adds 12% to the synthesized cell area for the clock
tree and repair and then solves for the core height at which four lanes, two channels and the centre make a 5:1 strip,
which gives 437 rows (118.0 um).

The four register files face a central MAC array, with the norm unit and sequencer beside it and the ports on the edge
toward the centre. The lane has 281 signal pins (131 ``ld_``, 130 ``res_``, clock, reset and 18 test pins) on M4 along
that edge, which has more than 2,000 M4 tracks.

Top
---

West to east, the strip is:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - region
     - estimate (um)
     - first layout (um)
     - contents
   * - lane 0
     - 86
     - 102.5
     - placed MY, port edge facing east
   * - channel
     - at most 10
     - 8.64
     - bus stage registers and repeaters for lane 0
   * - lane 1
     - 86
     - 102.5
     - placed MY, port edge facing east
   * - centre
     - about 185
     - 185.9
     - four store macros, two logic columns, the queue, the band under the macros
   * - lane 2
     - 86
     - 102.5
     - placed R0, port edge facing west
   * - channel
     - at most 10
     - 8.64
     - bus stage registers and repeaters for lane 3
   * - lane 3
     - 86
     - 102.5
     - placed R0, port edge facing west
   * - die, with margins
     - about 550 x 110
     - 617.7 x 123.4
     - aspect 5.0 in both

In the centre the four store macros (33.25 x 84 um) stand in one row, in two pairs with their pins facing the logic
column between them. That gives 4 x 33.25 um of macros, 2 um access gaps at both lane edges and two columns of about 24
um, or 185 um. Under the 84 um macros a band runs the width of the centre, 20 um high at the estimate and 35 um in the
layout. The queue SRAM (8.36 x 42 um) stands upright at the south end of one logic column. The dispatcher, rate unit and
ring node fill the columns and the band.

The channels are 8.64 um wide, within the 10 um limit. Each holds a far lane's bus stage registers, placed next to the
lane's pins, about 260 flops (94 um2) in about 1,000 um2.

The top's own logic is 25,418 cells after synthesis (3,740 um2), about twice the 13,000 that the plan first counted;
the next section breaks it down. With the lanes at 27,293 cells each after synthesis, the block has about 134,600
cells after synthesis, and 21 SRAMs. The strip's height grew from about 110 um to 123 um, because the larger lane had
to keep the strip at 5:1. The neighbours above and below must allow that height.

Top-level cell count
~~~~~~~~~~~~~~~~~~~~

``make cell-count`` (``scripts/cell_count.py``) counts the top's cells by unit and class. Registers, clock gates and
macros carry their unit in their names, and every other cell is counted with the unit whose registers and macros it
feeds (489 cells that feed several units go to the one they feed most). The synthesized netlist of commit 77fb563 gives:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 12

   * - unit
     - flops
     - clock gates
     - inverters
     - other logic
     - cells
   * - ``g_stage`` (lane bus stages)
     - 1,044
     - 8
     - 1,040
     - 28
     - 2,120
   * - ``u_dispatch``
     - 977
     - 11
     - 1,102
     - 4,257
     - 6,347
   * - ``u_rate``
     - 2,263
     - 16
     - 1,981
     - 5,827
     - 10,087
   * - ``u_ring``
     - 157
     - 2
     - 163
     - 258
     - 580
   * - ``u_store``
     - 1,644
     - 9
     - 1,289
     - 3,332
     - 6,274
   * - resets and ports
     - 4
     - 0
     - 3
     - 3
     - 10
   * - all units
     - 6,089
     - 46
     - 5,578
     - 13,705
     - 25,418

The top is twice the first estimate for three reasons. DFFHQN, the only plain flop with a scan twin, has an inverted
output alone, and synthesis keeps every register's polarity so that the scan swap and the equivalence check can pair
registers, so most of the 5,578 inverters sit right on a flop's output. The top has 6,089 flops: the rate unit's Gram
buffers, rates, contexts and engine, the store's input buffer, word register, bank halves and the users' shifts, and
the four lanes' bus stages. Wide selection and arithmetic take the rest: the store's choice of each lane's beat from
its banks, the four load pipelines with their normalizing shifters, the dispatcher's lookups and the rate engine's
multiplier, normalizer and log table.

The planned size of the top's own logic is therefore 25,400 cells after synthesis. The routed top of ``make
signoff`` at commit 78f7ed4 (release 1.2) has 32,130 cells (``make cell-count``): 25,482 of the units (repair resized
and split some) and 6,648 added by the layout, namely 3,683 setup repair buffers, 1,416 hold buffers, 822 slew and
load buffers, 485 clock tree buffers and 242 port, scan enable and clock buffers of the flow's own scripts. ``make
cell-count`` also counts the hold buffers by the path they serve (run records "Top clock"). Release 1.1 had 35,101,
of them 4,358 hold buffers, which the hold repair's settings took away. With delay buffers on the lanes' clock pins,
at commit 77fb563, the top had 34,233, of them 3,681 hold buffers. The first routed top had 44,727, with 10,147 slew
and load buffers from the router's noise cures on the nets over the lanes, which no limit of the design asks for and
which are now turned off.

RTL freeze
----------

The RTL is frozen at commit 3591e61. Later RTL changes need a reason from a report, a review or a failing test. The
outline that the lane's 52% utilization gives at that commit is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - dimensions (um)
     - area (um2)
   * - lane core
     - 101.466 x 117.990
     - 11,972
   * - lane die (a 0.54 um margin on each side)
     - 102.546 x 119.070
     - 12,210
   * - top die
     - 617.706 x 123.390
     - 76,219

The lane core area is the synthesized cell area with 12% added for the tree and repair, plus the 1,124 um2 of register
files, over 52%, which is 11,972 um2. Its height h solves 5 h^2 - 184.84 h - 4 x 11,972 = 0, which
is the condition that four lanes of area 11,972 um2 and height h, two 8.64 um channels, the 185.92 um centre and the
margins make a strip five times as wide as it is high. The result, 118.08 um, is rounded down to 437 rows of 0.27 um.
The routed lane measures 51.0% utilization against the 52% target. The top die area is the goal on die_area_um2 that
joins the locked limits at freeze.

Load path
---------

The bound is 7 cycles from the channel-store read to that beat's write in the farthest lane's register file. The top
places the same register stages on every lane's ``ld_`` and ``res_`` buses, so every lane has the same latency. For
lanes 0 and 3 the channel stage is in the channel, and for lanes 1 and 2 it sits at the centre's lane edge.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - edge
     - stage
     - where
   * - 0
     - store SRAM read (address and enable clocked in)
     - store macro
   * - 1
     - centre output register (bank select, word to beat)
     - logic column
   * - 2
     - channel register
     - channel, about 140 um of M6 from the column
   * - 3
     - lane input register
     - behind the lane pin
   * - 4
     - lane SRAM write register (copy A and copy B addresses)
     - lane
   * - 5
     - register file write
     - lane macro

The first beat of a word is written 5 cycles after its read and the second beat one cycle later, so the margin is one
cycle. The longest hop is the M6 crossing of lane 1 or lane 2, about 140 to 170 um or 20 to 25 ps of wire delay, so
one stage in the channel is enough. The results return through the same
stages in the other direction.

Reflector loop
--------------

The bound is 24 cycles from the last update of one column to the first use of the next reflector. The next pivot column
is updated last, and its rows go into the reflector buffer and the squarers as they leave the MACs, each after the old
reflector's row has been read for the last time. So the buffer is full and the squared norm is complete a few cycles
after the last write. The loop then only compares the norm with the column's identity threshold and starts the dot
passes, which use the unscaled column. The reciprocal square root, sigma and the weights are worked out while the dot
passes run. The first dot read comes 17 cycles after the last update row group is issued and 7 cycles after its write,
and the sequencer asserts the 24-cycle bound. The stage-by-stage count is in `Lane numerics`_.

Layers and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - level
     - signals
     - supply
     - pins
   * - ``qr_lane``
     - M1 to M5
     - M1 to M5
     - signals on M4, supply on M5
   * - ``bd_eval``
     - M1 to M7, buses over the lanes on M6 (east-west), M7 only to drop into the channels
     - straps on M8 and M9, via stacks to the lanes' M5 off the bus tracks
     - ``chest_`` north, ``cand_`` and ``rate_`` south, clocks and ``ring_in_`` west, ``ring_out_`` east

M6 has at least 1,600 tracks over a lane, against about 300 signals that cross lanes 1 and 2. The static IR drop is at
most 3% per rail, and the drops of the two levels add, so it is shared out:

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - level
     - share
     - measured from
     - SRAM power (estimates)
   * - ``qr_lane``
     - 1.0%
     - the lane's M5 supply pins
     - 4 x 1.2 mW (128x64)
   * - ``bd_eval``
     - 2.0%
     - bump sites 50 um apart per rail, as feed points on M9
     - 4 x 3.5 mW (256x256), 0.8 mW (256x32), and the four lanes

Top supply grid
~~~~~~~~~~~~~~~

The lanes draw most of the current. A lane's 39.3 mW (its own sign-off run) at 0.7 V is 56 mA per rail over
101.5 x 118.0 um, about 4.7 uA per um2, or 3.3 W/mm2. Each rail's bumps stand 50 um apart, so one bump feeds about
50 x 62 um of the strip, some 14 mA over a lane. The top's share of the drop is 2% of 0.7 V, 14 mV, from the bump to
any pin, the lanes' M5 pins included.

The kit's upper metals all have about 0.4 ohm a square. A layer of straps of width w on a pitch p per rail spreads
current like a sheet of 0.4 p / w ohm a square, and a bump's current spreading through such a sheet to the edge of its
cell drops roughly (R / 2 pi) ln(cell / pad) I, with ln(cell / pad) about 2. The first grid had M8 pairs 1.6 um wide
every 21.6 um (5.4 ohm a square) and M9 straps 1.6 um wide every 10 um (2.5 ohm), about 3.7 ohm together, which
gives 16 mV for the spreading alone. Between two M8 crossings a lane's M5 strap (0.12 um, 2.976 um apart) carries 0.3 mA
over 21.6 um of 83 ohm, 3 mV more at mid-span. Sign-off measured 37.8 mV (5.41%) at lane 3.

The bump sites are ours to state, as long as each rail's bumps stand 50 um apart. At the first grid they stood in
rows at 30 and 80 um, with the first VDD bump 25 um and the first VSS bump 50 um from the west edge, so one rail's last
bump stood 43 to 50 um from the far edge of an end lane. They now stand symmetric on the strip: the first VDD bump at
9 um and the last at 609 um (13 bumps), the VSS bumps 27.5 um from them (12 bumps, 36.5 to 586.5 um), and the rows at
36.7 and 86.7 um, so that no point of the die lies more than 37 um from a bump row. Each 16 um pad lands on the three
M9 straps of its net under it and feeds each at three points 6 um apart. ``scripts/power_sources.py`` writes these
points into the sign-off configuration from the layout settings, and ``make check-sources`` keeps the two alike.

The grid now has:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - layer
     - straps per rail
     - reason
   * - M9
     - 1.5 um every 5 um, 1.0 um from the other rail's strap, in line with the rail's bumps
     - 1.3 ohm a square; a pad lands on three straps of its net
   * - M8
     - 2.0 um every 6.0 um, 1.0 um from the other rail's strap
     - the deck's maximum width and the spacing that long straps need, 1.2 ohm a square, with M9 about 1.25 ohm
       together; M5 runs of 6 um drop 0.2 mV
   * - M5 to M8
     - a stack of four cuts at every crossing of an M8 strap with a lane M5 pin or a top M5 strap
     - about 680 stacks a lane for each rail, 80 uA each
   * - M5
     - 0.12 um every 5.4 um (top), the lanes' own pins over the lanes
     - unchanged

A stack as wide as the M8 strap left 1.6 um tall landing pads on M6, past the layer's 640 nm maximum width (353
markers of M6.W.2 in the first sign-off run). A stack of four cuts has pads 0.29 um tall, which also leaves most of the
M6 tracks under each strap to the buses that cross the lanes: the pads take about 10% of M6 over a lane, against 15%
for the first grid's full stacks. A trial with the stacks split into single cuts 0.256 um apart kept more cuts but took
half the M6 tracks under each strap, and global routing left 1,895 tracks of overflow over lanes 1 and 2 and the centre
columns, against 339 with the four-cut stacks.

Sign-off's IR check read 2.06% VDD and 2.25% VSS on the first new grid (M8 1.6 um every 5.4 um, M9 2.0 um every 10
um, three-cut stacks, the first bump sites), worst at the end lanes. With the bump sites centred, M8 at 2.0 um every 6
um and four-cut stacks it read 1.90% and 2.11%, the lanes still worst, since each pad fed one 2.0 um strap. With the M9
straps above it reads 1.50% and 1.74% (run records "Top closure").

``make top-ir-estimate`` runs the router's own drop analysis with the planned macro power and the bump sites as the only
sources. It spreads each lane's current over the lane's pins where sign-off's check reads a lane at its centre, so it
ranks grids at placement and sign-off's IR check judges them.

Clocks and test
===============

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - clock
     - frequency
     - setup uncertainty
     - hold uncertainty
     - pin
   * - ``core_clk``
     - 1.0 GHz
     - 30 ps
     - 10 ps
     - west
   * - ``ring_clk``
     - 250 MHz
     - 120 ps
     - 10 ps
     - west

The two clocks are asynchronous to each other, and only the ring node crosses between them. ``core_clk`` enters at
the west pin and reaches the four lane clock pins, each at the middle of its lane's port edge, and the centre's own
tree, as `Clock distribution`_ sets out. The top tree is balanced against the lane's insertion delay, taken from its
timing view, so registers on both sides of a lane boundary see the same clock. Setup is checked at SS (0.63 V, 100
C) and hold at SS and FF, with extracted parasitics and 5% OCV on cells and nets. The SRAMs have typical views only, so
they carry a 10% derate and every figure that depends on them is an estimate.

There are two modes. In ``func`` both clocks run at speed. In ``shift`` both run at 100 MHz, ``scan_en`` is high, the
SRAMs are disabled and the clock gates pass. LVT cells are used freely, and SLVT cells are at most 32% of each level's
cells.

Clock tree targets
~~~~~~~~~~~~~~~~~~

``make check-clock`` (``scripts/clock_report.tcl``) judges the top's clock tree at its sinks, at SS and at FF, one
corner a session, on parasitics extracted from the routed DEF. A sink's arrival is its rising edge midway between the
early and the late arrival, so the 5% derates cancel, as in the mean arrival that the port budgets count from. Every
register behind one clock gate forms a group, and so do the ungated registers, the SRAM clock pins and the port
registers of each interface. A lane counts at its clock pin plus the mean insertion of its timing view, because the
lane's budgets count from the mean arrival at its registers.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - corner
     - ``core_clk`` skew, any two sinks
     - ``core_clk`` insertion, every sink
     - ``ring_clk``
   * - SS
     - 60 ps
     - 540 to 660 ps
     - skew 60 ps, insertion up to 660 ps
   * - FF
     - 30 ps
     - 300 to 360 ps
     - skew 30 ps, insertion up to 360 ps

The skew target is set at FF, where hold is checked on the shortest paths: a scan hop or a boundary path through a
lane's port buffer holds without added cells only while its capture clock comes later than its launch clock by less
than a register's clock-to-output time (about 15 ps at FF) less the 10 ps hold uncertainty and the derates on the
clock paths apart, which leaves next to nothing. The target is therefore not that bound: it is the project's limit
on skew, taken from the 30 ps that flat timing lets a boundary path go past a lane's hold budget, and the paths it
leaves short get hold buffers, which ``make cell-count`` counts by class. The tree's
delays are about 1.85 times longer at SS than at FF, which gives 55 ps at SS, rounded to 60 ps. The insertion window
is set by the far lane, as `Clock distribution`_ derives.

Clock distribution
~~~~~~~~~~~~~~~~~~

The data flow fixes where the clock must arrive together. Lane 0's stage registers stand in the channel between
lanes 0 and 1, lane 3's in the channel between lanes 2 and 3, and lanes 1 and 2's at the centre's west and east edges,
each beside its lane's port edge. Everything else, the store, dispatcher, rate unit, queue and the 45 clock gates,
stands in the centre between x = 215 and 402 um of the 617.7 um strip. The lane clock pins lie at x = 104, 215, 402
and 513 um, and ``core_clk`` enters at the west edge, at mid-height. Cells fit only in the channels and the centre, so
a wire from the pin to the east crosses a lane, about 110 um, between any two cells.

*Trunk and root.* The port drives 105 um of M6 and M7 to a repeater (BUFx12f) in the channel between lanes 0 and 1,
level with the pin, since no cell fits nearer. The stock tree builder builds from there, with the SRAM clock pins off
the net. Its root, the first cell whose output fans out, stands in the centre's south band, 263.5 ps from the pin at
SS and 141.5 ps at FF, and the lane pins come 80 to 112 ps after it at SS (46 to 72 ps at FF).

*Why the tree is not shorter.* A lane's registers come 231 to 267 ps after its pin at SS and 123 to 148 ps at FF (the
views), so the top's registers must sit at the far lane's pin plus about 250 ps at SS and 136 ps at FF. In the routed
layout a hop across a lane costs about 37 ps at FF, with a 0.16 um wide rule on the trunk's M6 and M7 too, and lane
3's pin lies five hops from the west pin: a trunk of our own reached it at 212 ps at FF and 354 ps at SS. Its
registers then sit at about 347 ps at FF and 600 ps at SS. The same trunk reached the centre's own registers at 262
ps at FF, so a shorter centre would only stand apart from the lanes: the far lane sets the insertion, and the window
of 540 to 660 ps at SS and 300 to 360 ps at FF stays. Run records "Top clock" give the structures tried.

*Lane pins.* The builder balances each lane pin against the centre by the lane's view, but not evenly: the lanes'
registers, at their pins plus the mean of their views, arrive at 594 to 624 ps at SS and 324 to 349 ps at FF, 25 ps
apart at FF, among the top's registers (316 to 352 ps at FF). A lane's own registers spread 12 ps either side of its
mean at FF (the view's 123 to 148 ps). The result buses carry that skew into the top's capture registers and took 47
hold buffers. The load buses took none, since a lane's timing view checks hold at its input pins about 40 ps before
the mean at its registers, and the top holds each lane input 30 ps over that (``set_min_delay`` in the flow). Flat
timing across both levels (``make check-flat``) judges every boundary path against the lane's budgets.

*SRAM clocks.* An SRAM asks 50 ps of hold on every input at every corner. Each SRAM clock pin gets a buffer of its own
(BUFx16f) beside the pin, fed two cells up the clock path of the register behind its inputs and past that register's
clock gate. The four store banks then clock 14 to 38 ps at FF (39 to 66 ps at SS) before the 412 registers that drive
them. The queue's SRAM hangs on the net of the candidate registers' gate and clocks between 18 ps after and 7 ps
before its 60 registers at FF, so its inputs take most of the hold buffers on SRAM inputs, 83 in all. Fed at their
registers' own level, the store banks' inputs took 804 hold buffers in a trial. The read data is captured by the store's
``g_high`` and low-half registers: the SRAMs' clock-to-output of 218 ps (196 ps with their 10% derate) covers an SRAM
clock up to about 170 ps before those registers, so the read data needs no hold buffers.

*SRAM clock lead at 1.1 GHz.* The lead that an SRAM's inputs need is set by their shortest path at FF. From a
register's clock pin, its clock-to-output, one inverter and a few microns of wire take about 71 ps at FF (70.9 ps on
store bank 2's ``wd_in[196]`` in release 1.5, 72 to 73 ps on bank 0 and the queue). The check asks for the 50 ps hold,
the 10 ps hold uncertainty and the 5% derates on the two clock paths beyond their common point, about 3 ps each at
FF, so 66 ps. An SRAM clocked together with the earliest register behind its inputs therefore keeps about 5 ps of
hold on its own, and it needs no lead. The 1.1 GHz part sets ``BD_SRAM_CLOCK_LEAD`` to 0 ps. The tree step taps the
net above the register's clock gate as before, then puts small buffers (BUFx2, about 15 ps at FF and 30 ps at SS
each) in front of each SRAM's own buffer until the SRAM leads its earliest input register by 0 to 10 ps at FF on
global-route estimates. The ECO stage pads any input left under its 12 ps margin.

The window is set at FF because hold binds there, and the SS lead follows from the path. The SRAM's buffer is fed by a
long wire, which slows less from FF to SS than the registers' gate and buffers do, so the same tap stands 38 to 76 ps
ahead of the input registers at SS where it stood 7 to 41 ps ahead at FF. In release 1.5 the store banks at 546.7 ps were the tree's
earliest sinks at SS for that reason. With the lead the five SRAM pins arrive at 582.8 to 596.3 ps at SS and 317.9 to
323.7 ps at FF, before the earliest ungated register at SS (597.1 ps) but no longer the tree's early end at FF (``make
check-clock`` on the layout kept in run records "Top clock", "The 1.1 GHz tree's ends").

*Clock gate balance at 1.1 GHz.* The stage registers stand in the far channels, and the builder leaves the stage load
gates three buffers deep behind the gate. In release 1.5 their registers were the top's latest (lane 3's at 645.9 ps
and lane 0's at 640.9 ps at SS, against 611.7 ps for the ungated registers' mean), while stage 0's result gate sat two
deep and 41 ps early. On global-route estimates the tree step feeds a gate from the net above its first buffer when its
registers stand more than 12 ps after the ungated mean at SS (``BD_GATE_LATE``), and it adds a BUFx4 behind a gate
whose registers stand more than 30 ps before it (``BD_GATE_EARLY``). The late bound is tighter because those
estimates read lane 0's channel about 20 ps early, and the early one is looser because they read a delay buffer
about 20 ps short. The 1.0 GHz top sets neither, so its tree is unchanged.

*Port registers.* Each interface's port registers arrive within 30 ps of the mean at every corner (600 to 633 ps at
SS, 318 to 347 ps at FF), inside sign-off's bound of 50 ps. The budgets count from the mean with a 0 ps minimum, and
timing takes the input at the early edge of the register nearest the mean and the capture at its register's late
edge: an input must outlast about 10% of the insertion (34 ps at FF, 63 ps at SS), its register's offset from the
reference, the 10 ps uncertainty and the hold time. That is about three hold buffers for each port register, 1,016
on the channel-estimate and candidate inputs (129 and 33 input bits; each channel-estimate bit reaches a register in
both store entries). An output must in the same way outlast its register's early edge against the mean; sign-off's
output hold checks pass with 57 ps to spare or more. Clocking their gates a tree level ahead cut those by 157 in a trial, but the
tree around them moved and the total rose to 2,250, so no skew is spent on purpose.

*Hold repair.* The repair on global routes pads every end that meets hold narrowly, beyond its margin, and its
estimates read the top's hold 8 to 10 ps worse than extraction. It now runs with a margin of -8 ps, the port budgets
are taken again from a first global route, and the ECO stage mends any end whose extracted hold slack is under 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_clk`` sink group
     - SS arrival (ps)
     - FF arrival (ps)
   * - west pin to the root
     - 263.5
     - 141.5
   * - lane pins
     - 343.6 to 375.2
     - 187.8 to 213.2
   * - lanes' registers (pin and the mean of the view)
     - 594.3 to 624.0
     - 324.3 to 348.6
   * - clock gates' pins (not judged)
     - 476.4 to 567.4
     - 258.5 to 313.2
   * - registers behind the 45 gates of ``core_clk``
     - 610.7 to 638.1
     - 323.1 to 350.2
   * - ungated registers
     - 598.7 to 636.6
     - 316.2 to 352.2
   * - SRAM clock pins
     - 558.6 to 618.2
     - 297.5 to 339.7
   * - port registers, ``chest_``, ``cand_``, ``rate_``
     - 600.4 to 632.7
     - 318.0 to 346.5
   * - all sinks
     - 558.6 to 638.1 (79.5 apart)
     - 297.5 to 352.2 (54.7 apart)
   * - ``ring_clk``: root, all 96 sinks (the ring ports' registers among them)
     - 239.7; 381.8 to 385.4
     - 123.7; 197.8 to 201.0

The figures are from ``make check-clock`` in ``make signoff`` from a clean checkout of 78f7ed4 (release 1.2; run
records "Top clock"), whose layout is the one the trials of the same flow gave. The check still fails: all sinks spread 79.5 ps at SS and 54.7 ps at FF against 60 and 30 ps, the SRAM clock pins spread
42.2 ps at FF and the earliest comes at 297.5 ps, under the window's 300 ps, and the ungated registers spread 36.0 ps
at FF (38 ps at SS, where the builder spends skew on setup), which the scan hops between them and lane 3's load
gate carry. The SRAM clocks stand ahead on purpose, for their inputs' 50 ps hold. The miss is listed among the open
items.

Resets and clock gating
-----------------------

Each clock domain has one raw, active-low reset, and each level synchronizes its own (the lanes take the raw
``core_rst_n``). Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset.
The synchronized reset acts only after its two-flop synchronizer, so every handshake output at a port (``chest_ready``,
``cand_ready``, ``rate_valid``, ``ring_out_valid``, ``ld_ready``, ``res_valid``) is also ANDed with its domain's raw
reset and drops the moment the reset is asserted. That path is a bounded asynchronous path with its own exception in the
constraints. The minimum reset lengths and what each reset alone does are given in `Interface`_.

At power-up the two domains leave reset at different times, and a register that has not yet taken its reset must not
act on logic that has already left its own. The ring node is the one place where that can happen: its registers take
the ring reset only two ``ring_clk`` edges after ``ring_rst_n`` is first sampled low, and a request raised from their
power-up values would be served by the core side, whose handshake has no reset. In the ECO revisions the core side
samples the raw ``ring_rst_n`` with its own two-flop synchronizer on ``core_clk`` and serves no request from a time
when both resets are asserted together until ``ring_rst_n`` rises. The hold must be set before the core's own reset
ends, so the constraints bound the pin's path to that synchronizer to one core period, as every raw reset path into
registers of the other clock. Elsewhere a domain's state reaches the other only
through the ring handshake, and the lanes take the same ``core_rst_n`` as the top, with the same length.

Every register bank with an idle state (the reflector buffer, the MAC pipeline, the rate datapath, the ring request
registers) has a clock gate with a test enable (``scan_en``). The synchronized reset is ORed into every gate enable, so
gated registers reset too.

Scan
----

Every flop is a mux-D scan flop. The flops are swapped after the floorplan and stitched by location after global
placement. Each lane has 8 chains. Core chain k starts at ``scan_in[k]``, runs through chain k of lanes 0 to 3, then
through the top's own segment k, and ends at ``scan_out[k]``. The segment follows lane 3, so that stitching rethreads
no lane input and every lane pin keeps the net that synthesis gave it. That gives 8 core chains. Chain 8 holds
the ring domain alone, so no chain crosses between the clocks. At the first placement a lane chain has about 717 flops
and a top segment about 720, so a core chain has about 3,590 and the ring chain 96. At 100 MHz a core chain shifts in 36
us.

Budgets
=======

Top ports
---------

Delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 26 26

   * - ports
     - edge
     - clock
     - input delay (max)
     - output delay (max)
   * - ``chest_*``
     - north
     - ``core_clk``
     - 400 ps
     - 400 ps (``chest_ready``)
   * - ``cand_*``
     - south
     - ``core_clk``
     - 450 ps
     - 450 ps (``cand_ready``)
   * - ``rate_*``
     - south
     - ``core_clk``
     - 450 ps (``rate_ready``)
     - 450 ps
   * - ``ring_in_*``
     - west
     - ``ring_clk``
     - 2.0 ns
     -
   * - ``ring_out_*``
     - east
     - ``ring_clk``
     -
     - 2.0 ns

Minimum delays are 0. The test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) have a nominal 50 ps in
``func``, because they move only in ``shift``. In ``shift`` every port gets 40% of the 10 ns period each way. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

Lane ports
----------

Every lane port is registered right behind its pin, so each side of the boundary gets most of a cycle. The lane's
budgets are one set, valid in all four placements, and are given in `Lane port budgets`_.

Flat timing
-----------

The sign-off command times each level alone, and the top sees each lane only through its timing view. A flat run reads
both levels' routed netlists and extracted parasitics, at SS and FF. No path that crosses a lane boundary may be more
than 30 ps worse than the budget on its side of the boundary.

Special cases
=============

A reflector whose sigma^2 falls below a fixed fraction of its column's squared norm before the group's first reflector
is the identity (tau = 0). The lane then keeps its pivot row, because a pivot-row counter advances only after a real
reflector, and the snapshot, the finishes and the Gram all start from that row. A candidate that names a user twice gets
the repeated code 24'hFFFFFD for each copy (rate 0 in release 1.2) and normal rates for its other users. A candidate
that names an incomplete user (never written since reset, or cut short) is not loaded and returns five invalid codes.
The SNR is latched per group at dispatch, so a ring write never mixes two SNRs in one frame. The exact outcomes are
given in `Interface`_.

Spare cells
===========

The 1.1 GHz levels, ``qr_lane_1100`` and ``bd_eval_1100``, carry spare cells, so that a change after tape-out can be
made in the metal layers alone. A spare is a gate or flop that is placed and powered with the rest but does nothing:
its inputs are tied and its output is left open. A change cuts the wires it needs and joins spares to the function's
nets with new ones. The spares are added by the layout flow and so are absent from the RTL and the synthesized
netlist. Release 1.3's levels have none.

Groups
------

Spares come in groups, and every group holds the same cells. The mix follows what a change to control logic takes. The
repeated code ECO (`Repeated code ECO`_) needed AND2, OR2, AND3, NAND3, AO222 and AO21 gates and inverters, mostly
AND2 for gating a field bit by bit. NAND2 and NOR2 build any other function, and a buffer drives a long new wire or a
field's fanout (the rate engine's value bits feed 16 registers each). The flop is the scan flop that every register of
the design uses, so that a spare used as a register can join a chain by metal alone. The kit's library has no 2:1
multiplexer, so ``mux2`` is an AO22x1 (Y = A1 A2 + B1 B2), which with one of the group's inverters on the select is a
multiplexer.

.. list-table:: one spare group
   :header-rows: 1
   :widths: 14 16 10 60

   * - kind
     - cell
     - count
     - inputs tied
   * - ``and2``
     - AND2x2
     - 2
     - high
   * - ``or2``
     - OR2x2
     - 1
     - low
   * - ``and3``
     - AND3x1
     - 1
     - high
   * - ``nand3``
     - NAND3x1
     - 1
     - high
   * - ``ao222``
     - AO222x2
     - 1
     - low
   * - ``ao21``
     - AO21x1
     - 1
     - low
   * - ``inv``
     - INVx2
     - 2
     - low
   * - ``nand2``
     - NAND2x1
     - 2
     - high
   * - ``nor2``
     - NOR2x1
     - 2
     - low
   * - ``mux2``
     - AO22x1
     - 1
     - low
   * - ``buf``
     - BUFx4
     - 1
     - low
   * - ``dff``
     - SDFHx1, RVT
     - 1
     - low (``CLK``, ``D``, ``SE``, ``SI``)
   * - ties
     - TIELOx1, TIEHIx1, RVT
     - 1 each
     - drive the group's tie nets

A group is 16 spares and 2 tie cells, 7.1 um of row (1.92 um2). Every input of a spare goes to one of its group's tie
nets and every output has no net. AND and NAND inputs sit high and all others low, so that a gate used with fewer
inputs than it has (an AND3 as an AND2) keeps its unused input as it is. Both tie nets stand in every group, so an
input can also be tied the other way by metal alone.

A change that gates a field bit by bit needs far more AND2 in one place than the mix above holds. The wide
registers of the top therefore get field groups of their own beside the groups above:

.. list-table:: one field group
   :header-rows: 1
   :widths: 14 16 10 60

   * - kind
     - cell
     - count
     - inputs tied
   * - ``and2``
     - AND2x2
     - 8
     - high
   * - ``ao222``
     - AO222x2
     - 2
     - low
   * - ``ao21``
     - AO21x1
     - 1
     - low
   * - ``inv``
     - INVx2
     - 1
     - low
   * - ties
     - TIELOx1, TIEHIx1, RVT
     - 1 each
     - drive the group's tie nets

A field group is 12 spares and 2 tie cells, 4.75 um of row (1.28 um2), one for every 16 bits of a wide register. Its
counts follow the repeated code ECO, which took 31 AND2 and 5 AO222 for the 64 frame registers, about one AND2 for two
bits and one AO222 for 16, with room for multiplexed fields, which take an AO222 more often. The AO21 and the inverter
serve the select or override that such a change puts in front of its gates, so that a field's groups hold four of each
for every 64 bits.

The names are fixed, since the ECO scripts and the spare list rely on them. Group G, counted from 0, has instances
``spare_g<G>_<kind>_<k>``, with k counted from 0 within the group for each kind, tie cells ``spare_g<G>_tielo`` and
``spare_g<G>_tiehi``, and tie nets ``spare_g<G>_lo`` and ``spare_g<G>_hi``. The ordinary groups come first and the field
groups follow them, one for every 16 registers of each field in the order the fields are listed. The number of field
groups therefore follows from the fields, and a group's number tells its kind, so a group that has lost a cell is still
judged against the contents it should hold. An ECO script finds a field group's cells as it finds any other group's.

Threshold voltage
-----------------

The spare gates are SLVT. A threshold cannot be changed by metal, and the paths that a change reaches through its new
wires are the ones that need speed most. At SS an SLVT gate has about 0.65 of the RVT gate's delay (`1.1 GHz speed
grade`_), which is what gives the reach below. The cost is leakage, which is all that an idle spare draws: an SLVT
NAND2x1 leaks 4.3 nW at TT and 23 nW at SS, so the spares of both levels draw a few microwatts at TT, nothing beside
the lane's 44.8 mW. They add about one point to a level's SLVT share.

The flop and the tie cells are RVT. Nearly all of the design's registers are RVT SDFHx1, and the flop is not marked
against repair (see below), so it has to be a cell that no repair wants to change: the smallest size in the highest
threshold that the levels use. In the first layout of the top with spares the setup repair turned SLVT spare flops
into RVT ones. Tie cells never switch and so take the threshold that leaks least.

Reach
-----

A spare is reached by two new wires, from the driver of the net it joins and back to that net's load, so the distance
between the spare and the point of the change counts twice. We take the cost of a change as the delay it adds at SS,
with the 5% late derate, between a driver and a load that were side by side. The driver is an AO32x1 RVT, the most
frequent complex gate in both levels, with a 2 fF load before the change. Wires are the flow's estimate for signal
layers, 0.173 fF and 32 ohm per um. The new wire's capacitance on the old driver costs most, about 1 ps per um. The
wire's own delay (0.5 r c L^2) is 2.5 ps at 30 um, and the edges stay under 150 ps at 40 um, far from the 320 ps
limit.

.. list-table:: delay that a change adds at SS, by the distance from the point of the change to its spares
   :header-rows: 1
   :widths: 30 35 35

   * - distance (um)
     - one SLVT AND2x2 (ps)
     - two in series, in one group (ps)
   * - 10
     - 53
     - 75
   * - 20
     - 75
     - 97
   * - 30
     - 97
     - 119
   * - 40
     - 122
     - 145

A change may take 100 ps. A change to a control register's logic is put in at the register's output, so it goes into
every path that leaves the register and not into the path that ends at its ``D`` pin. We therefore count the worst
slack at SS through each control register's output. The two can differ widely: ``u_seq.pipe[4][24]`` and
``pipe[4][25]`` hold 599 and 582 ps at their ``D`` pins but 43.9 and 37.9 ps at their outputs, which feed the MAC data
path (Design review, "Review of the spare plan for the second layout").

On release 1.5's lane (``make signoff`` at c3a8909, timed again by ``make spares-slack-1100`` from its SS parasitics
with the lane's own constraints) 1,827 of the 2,116 control registers (86.3%) have more than 100 ps at their outputs,
where the review's timing found 1,903 with that much at their ``D`` pins. On the top of the same run, timed with the
lane's slow view of that build, 3,803 of the 3,875 control registers (98.1%) have more than 100 ps at their outputs.

A one-gate change then reaches 30 um, and a two-gate change 20 um. Changes to control logic are usually two gates deep
(a decode and a gate, as in the repeated code ECO), so the control logic gets the shorter reach: every point of the
standard-cell area lies within 30 um of a group, and every control register within 20 um, both counted as wire runs
(Manhattan distance).

The table prices a change before it is made, and the ECO stage times the changed paths at both corners and stops on a
miss. A change at a register whose output slack is under the two-gate cost at its own distance to the nearest AND3
and AO21 is not a metal-only change, whatever the reach. ``make spares-slack-1100`` lists those registers from a
level's sign-off run, each with its distance and output slack, so that a change can be priced before it is
planned. The cost is read from the table above, straight between its rows and beyond its ends. On release 1.5's lane
206 control registers are listed (204 in the norm unit and the two sequencer registers above), 176 of them with less
than the 75 ps of a two-gate change at 10 um. All 206 stay short with every distance capped at 20 um, so a denser
grid would not make them metal-only changes. The top lists 31, 21 of them in the rate engine and two in the frame
(``u_rate.u_frame.source[0]`` and ``source[1]``, 80.0 and 85.2 ps at about 17 um).

Places
------

The groups are placed after global placement and scan stitching. The standard-cell area is the rows less the
blockages (the lanes' access gaps and the band under the queue in the top); macros and lanes have no rows. The control
registers are those of the level's control units: the sequencer and the norm unit in the lane, and in the top the
dispatcher, the rate unit, the ring node and the channel store less its data registers (the input FIFO's entries, the
bank halves, the low half and the word). Groups stand on a 10 um grid, at the place nearest each grid square's centre
where a whole group fits. The flow takes these places until every 1 um sample of the standard-cell area lies within 30
um of a group and every control register, at its place after global placement, within 20 um. The place that reaches
most open samples goes first, and places that later ones made redundant go again.

A place is kept as it is chosen. The group's cells are put on legal sites of two rows, with its AND3 and AO21 side by
side at the point, and fixed before detailed placement, which then legalizes the other cells around them. A place
counts as fitting only when both rows of the group are free of blockages, tap cells and other groups and lie in one
fence or in none. A group in a channel's fence joins the fence. No group moves, then, even in a full fence, where
release 1.5's legalization pushed group 30 of the top 8.2 um off its point.

The reach is measured from the group's AND3 and AO21 to the centres of the cells, and the places are chosen for 2 um
less than the reach (``SPARE_MARGIN``). Every point of the area lies within 1 um of a sample, the pair's centres stand
within 0.3 um of the point, and a control register moves by less than a micron in detailed placement. The samples
cover the ground wherever a cell ends up, buffers added later among them. The margin costs groups, since it shrinks
the area that one group reaches by about a sixth.

The wide registers get their field groups after the others. The registers of each listed field, at their places after
global placement, are taken in order along the field's longer side, every 16 of them (and the rest) get a group, and
that group stands at the free place nearest their centre. The fields are the rate unit's frame (``skid_data`` and
``rate_data``, 64 bits), the dispatcher's queue fields (``input_data`` and ``head_data``, 64 bits) and the ring node's
data registers (``answer_data``, ``request_data``, ``ring_out_data``, ``u_regs.read_data``, ``u_rx.stage1_data`` and
``u_rx.stage2_data``, 8 bits each, 48 bits), so the top gets 11 field groups and the lane none.

A control register that global placement leaves over a blockage or a macro, or in a fence that it does not belong to,
is moved out by detailed placement, sometimes far: two load registers left in ``channel23_stage`` of a trial top ended
105 um away. Such a register is sampled at the nearest ground of its own fence, or outside every fence.

On the layouts of release 1.6 (``make signoff`` at 79c7b7e) this rule gives:

.. list-table:: spares of each level
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - level
     - groups
     - field groups
     - cells
     - share of the other cells
     - area (um2)
   * - ``qr_lane_1100``
     - 26
     - 0
     - 468
     - 1.4% of 32,589
     - 50
   * - ``bd_eval_1100``
     - 56
     - 11
     - 964
     - 3.1% of 30,716
     - 101

Release 1.5 counted a 20 um square as control logic when half its registers were, and reached from each group's point
before legalization. On its layouts (c3a8909) 89 of the lane's 2,116 control registers and 92 of the top's 3,875 lay
more than 20 um from the nearest AND3 and AO21, and 85 of the top's cells more than 30 um.

The spare target is the reach rule itself, and not a share of the cells. We keep the number of groups that the reach
gives rather than thin the grid to a share. About 1% of a level's cells is usual. Before the layouts, the greedy choice
above run on a 10 um grid over c3a8909's placements (Design review, "Review of the spare plan for the second layout")
gave 22 groups in the lane and 36 in the top at the full reach, and 26 and 45 with the 2 um margin, so the margin alone
costs about 18% of the lane's groups and 25% of the top's. The layouts came out close to that: the lane at 1.4%, six
groups more than release 1.5, for the margin and for the control registers that the tile rule had left out, and the
top at about 3%, since its control registers are spread over most of its standard-cell area, in a band 35 um high
under the store macros, its two channels and two logic columns each need their own groups however few cells they
hold, and its 11 field groups add 154 cells.

Largest change
--------------

A change is metal-only when the spares within its reach hold the gates it needs. On the layouts of c3a8909 every
control register of both levels has at least one group within 30 um, and the median register two or three. A change can
therefore count on one group's 16 spares at its point (two AND2, one AO222 and so on), and on about three groups when
its gates may spread over 30 um. The rate floor ECO took seven gates of one group.

A change that gates a field bit by bit takes a gate for every bit or two, and a few more to decide when. In the top it
is a metal-only change on the listed fields: the frame, the queue's input and head data and the ring node's data
registers. The gates that grow with the field come from its field groups, which hold one AND2 for every two bits and
one AO222 for every eight next to the bits they serve, with an AO21 and an inverter each for the select or override
in front of them. The gates of the condition (the NAND3, AND3 and OR2 of a decode, and any AO21 and inverters beyond
the field groups' own) come from the ordinary groups around, and a decode of registers that stand elsewhere takes the
groups at those registers.

The repeated code ECO is the example. Its bill is 31 AND2, 5 AO222, 5 AO21, 3 NAND3, an AND3, an OR2 and 5 inverters at
the 64 frame registers. The frame's four field groups hold 32 AND2, 8 AO222, 4 AO21 and 4 inverters, so one AO21, the
three NAND3, the AND3, the OR2 and one inverter come from ordinary groups. Eight of its AND2 are the source and beat
decode, which belongs at the source and beat registers rather than at the frame, so the field groups' AND2 are only just
enough. The spare check asks for this whole bill among the unused spares of every group within 30 um of each listed
field's nearest register, so the change fits by rule and not because ordinary groups happen to stand near the frame. On
release 1.5's top, which had no field groups, only ten AND2 stood within 30 um of the frame. On the top of
661f97e, whose field groups had no AO21 or inverter yet, 48 AND2 and 16 AO222 stood within 30 um of the frame.

The same change on another wide register is not a metal-only change. The load pipelines (``u_dispatch.g_load``, 784
registers) are spread over the whole top, and the channel store's data registers and the lane's data path are wider
still, so groups for them would double the spares. A change there takes the groups around it, about two AND2 and one
AO222 each, and is otherwise made with new cells.

Keeping spares as they are
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - how spares are kept out
   * - sizing and repair
     - Spare gates, tie cells and tie nets are marked dont_touch. The flops are not marked, since a marked flop can stop
       the clock tree builder (ODB-0370). An unclocked RVT flop of the smallest size, with tied inputs and no load, lies
       on no timed path, breaks no limit and leaks as little as a flop can, so no repair has a reason to touch it, and
       the check below shows that none did.
   * - hold repair
     - Tie nets carry constants and are marked, so they get no hold buffers. Spares lie on no timed path.
   * - clock tree
     - The flops' clock pins are on a tie net, so they are no sinks.
   * - scan chains
     - Spares join no chain: they are added after stitching, with ``SE`` and ``SI`` tied low. An unclocked flop in a
       chain would stop every shift through it.

After the layout, ``make spares-check-1100`` reads each level's final DEF and fails unless every group holds exactly
the cells above with their threshold, every spare input is on its group's tie net, every spare output is open, and
each tie net holds its tie cell and its group's spares and nothing else. So no spare has been resized, removed,
buffered, put on the clock or into a chain, and no hold buffer sits on a tie net. Each group is judged against the
contents that its number gives, so a field group that has lost a cell is refused as such.

The same check measures the reach on the placed cells. A cell's reach is the least distance, over the ordinary groups,
from its centre to the farther of the group's AND3 and AO21. The check fails when a cell's reach is more than 30 um
or a control register's more than 20 um. A spare is within 30 um of a field when it lies within 30 um of the field's
nearest register, and the check fails when the unused spares of all groups within 30 um of a listed field fall short
of the repeated code ECO's bill (`Largest change`_), naming the kinds that are short.

Using a spare flop
------------------

A spare flop that a change uses takes the clock of the register it stands for. Its ``CLK`` pin leaves the tie net for
the nearest leaf net of that clock behind the same clock gate, or an ungated leaf for an ungated register. The spare
list gives these leaves for every spare flop (`Spare list`_). The new stub loads every sink of that leaf, so the
change is timed at SS and FF on all of them, and ``make check-clock-against`` is run again on the top. A ring node
change takes a flop from a group within 30 um of a ``ring_clk`` leaf, since the ring node's field groups hold no flop.

A new register may need an enable that no existing clock gate gives, and no group holds a clock gate. Such a flop
takes an ungated leaf and a hold multiplexer built from its group's ``mux2`` and both inverters: one inverter drives
the select and the other turns the flop's ``QN`` back into the held value. Equivalence compares a clock gate as an
enable, so the two forms match. The group's inverters are then taken, so a short scan hop of that flop is padded with
the group's buffer or with a neighbouring group's cells.

The flop is threaded into the chain of the nearest chained register on the same clock and, for an ungated register,
behind no clock gate, since a hop behind a gated register can miss hold at FF: ``SI`` takes that register's output,
``SE`` the scan enable of the same chain, and the register's former successor takes the spare's ``QN``. Both new hops are timed at FF,
and a hop short of hold is padded with the group's buffer and inverters. The chain grows by one flop.

The used flop is renamed after the register it stands for, with the name that synthesis gives that register. The
sign-off's equivalence pairs renamed registers by itself, so the name is for the project's own checks: the scan
shift, floorplan, cell count and spare checks count every ``spare_g<G>_`` instance as an idle spare apart from the
chained flops. Used gates keep their spare names. The rename moves no shape, but the renamed flop is no longer in the
spare list, so the ECO's run record gives its old name beside the new. Read by name, the sign-off's frozen
figures count a rename as one cell removed and one added, and a frozen exception does not change that count. An ECO
that renames flops therefore bounds cells added and removed at the number of renamed flops, with that reason. Such a
bound would also pass a real new cell, which the frozen check's ``base_layers`` item refuses in a metal-only change.

Figures
-------

Spares are real cells and count where area and leakage count, but they do no work, so the figures that describe the
function list them apart.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - figure
     - spares
   * - cell counts
     - listed apart from the units' cells and from the cells that the layout added (``make cell-count``)
   * - SLVT share
     - the share of the function's cells is judged as before, and the share with the spares is given and judged too
   * - lane utilization
     - counted, since they take area: about 0.4 points on the 52% target, which the outline keeps
   * - hold buffers
     - none on a spare net (``make spares-check-1100``), and none counted
   * - scan chains
     - not in any chain, and listed apart from the chained flops
   * - equivalence
     - nothing to prove, since a spare has no load; the lane's whole sign-off with spares (32475ad) passed equivalence
   * - IR drop
     - leakage only, a few microwatts

Spare list
----------

``make spares-1100`` writes each level's spare list from its final DEF, as a hand-off view for whoever makes the next
change: ``build/qr_lane_1100/spares.csv`` and ``build/bd_eval_1100/spares.csv``. Each row is one spare or tie cell:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``instance``
     - the instance name, as above
   * - ``cell``
     - the library cell
   * - ``x_um``, ``y_um``
     - the lower-left corner of the placed cell, in um
   * - ``group``
     - the group number
   * - ``used``
     - ``yes`` when the output pin is on a net with a load, else ``no``

Beside it, ``spare_leaves.csv`` gives every spare flop's nearest leaf net of each clock gate and each ungated clock.
A leaf net is a clock net driven by a clock buffer, an inverter or a clock gate's output that loads register clock
pins, and its clock is the gate or clock input found by going back through the buffers and inverters before it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``flop``
     - the spare flop's instance name
   * - ``clock``
     - the clock gate's instance, or the clock input of an ungated clock (``core_clk``, ``ring_clk``)
   * - ``leaf_net``
     - the nearest leaf net of that clock
   * - ``distance_um``
     - the Manhattan distance from the flop's centre to the nearest cell centre on that net, in um

Verification and sign-off
=========================

The specification and the bit-exact Python model come first, and the top-level testbench is written from them. Its runs
are listed in the design description and named by their plusargs (``+test=workload``, ``+test=resets +seed=1`` and so
on). The sustained workload keeps all four lanes busy, prints ``FIGURE group_cycles`` and ``FIGURE lane_macs``, and
gives the activity for power. The lane also has a unit testbench that checks every result bit for bit and every group's
cycles against the schedule model, in the four-state simulator and in Verilator.

Each level is signed off by the installed command, lane first:

.. code-block:: sh

   signoff run signoff/qr_lane.toml
   signoff run signoff/bd_eval.toml

It covers the testbench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in both modes at SS
and FF, electrical limits, placement, routing, the power grid, IR drop, DRC and LVS. The targets it measures stand in
the limits files of signoff/, and what is not met yet is listed in signoff/pending with its figure. The project's own
checks cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - check
     - target
     - held by
   * - utilization of the routed lane
     - 52%
     - floorplan check of the placed top (``make top-check``)
   * - channel widths between lanes
     - at most 10 um
     - floorplan check of the placed top
   * - SLVT share, each level and the whole hierarchy
     - at most 32% of cells
     - ``make check-slvt``
   * - static IR drop of both levels added per rail
     - at most 3%
     - ``make check-ir``, from the two levels' sign-off reports
   * - flat timing across both levels, SS and FF
     - no boundary path more than 30 ps worse than its budget
     - ``make check-flat``, every lane pin's worst path against the lane's budgets on both levels' extracted
       parasitics
   * - load latency, store read to the farthest lane's write
     - at most 7 cycles
     - assertions in every simulation (store grant to lane pins in ``bd_eval``, pin to register file in the lane), and
       ``make check-latency`` on the figures that the workload run prints
   * - reflector loop
     - at most 24 cycles
     - sequencer assertion in every simulation of the lane, and ``make check-latency``
   * - scan shift through every chain of both levels
     - a random pattern comes out of every chain unchanged
     - ``make check-scan``, on netlists written from the layouts
   * - four-state simulation from an unknown start through both resets
     - no control output unknown
     - ``make check-reset``
   * - spare cells of the 1.1 GHz levels
     - every group whole and unchanged, inputs tied, outputs open
     - ``make spares-check-1100``, on both levels' final DEF

Each check also has a twin ending in ``-fails`` (``make check-scan-fails`` and so on), which feeds it a broken input and
passes only when the check refuses it.

The findings of the plan's review and the tests that cover them are listed in `Design review`_.

.. _Interface: interface.rst
.. _Lane numerics: numerics.rst
.. _Lane port budgets: lane_budgets.rst
.. _Design review: design_review.rst
.. _Repeated code ECO: eco_repeated_code.rst
.. _1.1 GHz speed grade: speed_grade.rst
