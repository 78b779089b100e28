====================
1.1 GHz speed grade
====================

The faster product runs ``core_clk`` at 1.1 GHz (909 ps) at the same corner, voltage and temperature as release 1.3.
It is built as two new levels, ``qr_lane_1100`` and ``bd_eval_1100``, from release 1.3's function on the same outlines,
with the top's ports, pins, pin order and outline frozen to release 1.3's ECO'd top. Setup is judged at SS (0.63 V,
100 C) with 30 ps of setup uncertainty and 5% OCV derates, and hold at FF with 10 ps. The only change to the targets
is the period, which loses 91 ps, so every path of release 1.3 that has less than 91 ps of SS setup slack must get
faster.

Nothing at 1.1 GHz has been run yet, and this plan is read from release 1.3's own layouts. Its figures come from
``make signoff`` at a2ebb21 (release 1.3), from that run's sign-off folders of ``qr_lane`` and ``bd_eval_eco`` and from
its ``make checks-eco``. For the endpoint tables we timed those routed netlists and extracted parasitics again at SS,
with a2ebb21's own constraints and so at 1.0 GHz, by ``make speed-plan`` with ``SPEED_PLAN_RUN`` set to that build's
``signoff`` folder and the two constraint files given by ``SPEED_PLAN_LANE_SDC`` and ``SPEED_PLAN_TOP_SDC``. The
1.0 GHz constraint files as they stand from commit 666495e on, which take the period and the lane budget as variables,
give the same tables. The FF corner was not timed again, and its figures are the sign-off run's.

Endpoints below 91 ps
=====================

``make speed-plan`` times the lane alone with its own constraints, the top alone with the lane's slow timing view, as
sign-off does, and both levels flat with the lane's netlist and parasitics in each of the four placements. It writes
every setup endpoint and the full path of each one below 91 ps, and ``scripts/slack_classes.py`` sorts the paths into
classes by the unit and the ends they join. It stops with a FAIL line on a report line that it cannot read and on a
path that no class claims, which ``make speed-plan-fails`` shows on a broken copy of the lane's reports. The depth of
a path is the number of cells between the launching register and the capturing pin.

For a ``core_clk`` register-to-register path, 91 ps less slack is exactly what the new period takes away. The lane's
port paths lose only 45 or 46 ps, because their budgets shrink too (see `Lane port budgets`_), and paths inside the
``ring_clk`` domain lose nothing. The ring crossings and the raw resets are bounded by one core period, so they lose
the full 91 ps too. Counting all of them against 91 ps overstates the lane ports, but none of these classes has an
endpoint below 91 ps anyway.

.. list-table:: endpoints below 91 ps, SS, make signoff at a2ebb21 (release 1.3)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - run
     - setup endpoints
     - below 91 ps
     - worst slack
     - classes below 91 ps
   * - ``qr_lane``
     - 12,232
     - 231
     - +26.1 ps
     - 2
   * - ``bd_eval_eco``
     - 14,041
     - 15
     - +61.8 ps
     - 4
   * - flat, both levels
     - 61,849
     - 939
     - +26.1 ps
     - 6

The flat count is exactly four times the lane's 231 plus the top's 15. Each lane endpoint stays below 91 ps in all four
placements, no other lane endpoint joins them, and no path that crosses a lane boundary comes within 91 ps.

The lane
--------

.. list-table:: ``qr_lane``, endpoints below 91 ps at SS by class
   :header-rows: 1
   :widths: 14 18 9 9 7 43

   * - unit
     - class
     - endpoints
     - worst (ps)
     - depth
     - cells of the worst path
   * - ``lane_norm``
     - norm and reciprocal square root
     - 119
     - 26.1
     - 24
     - INVx2, OR3x1, OR3x2, OA222x2, AND3x1, AND5x1, INVx1, AND2x2, INVx2, OA222x2, OR3x1, FAx1 x5, INVx1, OA21x2,
       OA331x1, OA331x2 x2, INVx1, AO331x1, XNOR2x2 (22 SLVT, 1 LVT, 1 RVT)
   * - ``lane_mac``
     - complex MACs
     - 112
     - 27.7
     - 22
     - OR2x2, FAx1 x2, INVx1, FAx1 x2, INVx1, FAx1 x3, MAJx2, FAx1, MAJx2 x2, INVx1, MAJx2, AOI21x1 x2, MAJx2, AO21x1,
       NOR2x1, XNOR2x1 (10 SLVT, 12 LVT)

The norm unit's endpoints are its shared multiplier (``mul_low``, ``mul_middle``, ``mul_high``, ``product``), the
squarers' partial sums (``s10_high``, ``s10_low``), the norm accumulator and the dot and term registers. Its worst path
runs from ``u_norm.queue_head[0]`` through the operand select and the multiplier's carry chain to
``u_norm.mul_high[21]``. Every MAC endpoint is a register of the split 12x12 product or of the accumulator, the worst
being ``gen_mac[2].u_mac.s4_b[13]`` to ``s5_im_low[18]``, the first half of the product. The register-file reads and
writes, the load and result ports, the sequencer, the reflector buffer, the port gate, the reset and the
scan paths have no endpoint below 91 ps.

The top
-------

.. list-table:: ``bd_eval_eco``, endpoints below 91 ps at SS by class
   :header-rows: 1
   :widths: 14 18 9 9 7 43

   * - unit
     - class
     - endpoints
     - worst (ps)
     - depth
     - cells of the worst path
   * - ``rate_unit``
     - rate unit (``u_engine.quarter``, ``leading_zeros``)
     - 6
     - 69.3
     - 17
     - INVx1, AND2x2, INVx1 x2, AO332x1, FAx1, AND2x2, OA33x2, OA331x1 x2, FAx1, INVx1, FAx1, OA211x2, NAND2x1, FAx1,
       XOR2x2 (4 SLVT, 7 LVT, 6 RVT)
   * - ``dispatch``
     - load pipelines, store beat to ``ld_data``
     - 5
     - 88.5
     - 16
     - INVx4, BUFx6f, BUFx3, AO32x1, AO221x1, OR2x2, AO332x1, AO32x1 x3, AND2x2, AND5x1, AND2x2 x2, NAND2x1, XNOR2x2
       (9 SLVT, 2 LVT, 5 RVT)
   * - ``chan_store``
     - channel store (``word_shift``)
     - 2
     - 61.8
     - 20
     - BUFx2, INVx3, BUFx2 x3, INVx3, BUFx12f, BUFx2, OAI22x1, BUFx2, XOR2x2, OR4x1, BUFx2, OR5x1, OR2x2, AO331x1 x3,
       AO21x1, AO32x1 (6 SLVT, 8 LVT, 6 RVT)
   * - ``dispatch``
     - candidate queue SRAM address
     - 2
     - 81.8
     - 15
     - AND4x1 x2, AO32x1, BUFx2 x3, INVx1 x2, INVx2, AO32x1, BUFx4 x4, BUFx2 (3 LVT, 12 RVT)

The load pipeline endpoints are lane 2's ``u_dispatch.g_load[2].u_load.ld_data`` bits 87 and 92 to 95, fed from the store's
``high_select``. The store endpoints are the write stream's normalization shift, ``u_store.word_shift[0]`` and
``[1]``, from the input FIFO's ``fifo_read_pointer``, and the queue endpoints are the SRAM's ``addr_in[3]`` and
``[7]`` from ``memory_count[5]``. The store SRAM reads and writes, the load and result buses across the strip and their stage registers, the dispatcher's
other logic, the queue and scheduler logic, the register ring and its crossings, the ``chest_``, ``cand_`` and
``rate_`` ports, the resets and the scan paths have none.

Means
=====

Each class is closed with the first of these means that reaches it, in this order. Sizing and SLVT swaps come first,
then placement, then useful skew where a report gives the reason. No RTL change is planned.

.. list-table:: what the worst path of each class needs, and what swaps would give
   :header-rows: 1
   :widths: 20 10 10 14 16 14 16

   * - class
     - needs (ps)
     - in wires (ps)
     - capture clock later than launch (ps)
     - endpoints closed by SLVT swaps alone
     - cells to swap
     - hold buffers on the class's paths
   * - lane norm and reciprocal square root
     - 64.9
     - 10.0
     - -14.0
     - 114 of 119
     - 530
     - 1
   * - lane complex MACs
     - 63.3
     - 12.4
     - -9.0
     - 112 of 112
     - 511
     - 0
   * - top rate unit
     - 21.7
     - 5.0
     - -7.8
     - 6 of 6
     - 49
     - 0
   * - top load pipelines
     - 2.5
     - 20.4
     - -36.9
     - 5 of 5
     - 13
     - 0
   * - top channel store
     - 29.2
     - 48.8
     - -11.4
     - 2 of 2
     - 20
     - 4
   * - top candidate queue SRAM address
     - 9.2
     - 5.0
     - -39.8
     - 2 of 2
     - 8
     - 13

An endpoint counts as closed by swaps alone when turning every LVT and RVT cell of its path to SLVT saves at least the
91 ps less its slack. The kit's SS tables give an SLVT cell about 0.65 of the RVT cell's delay and 0.83 of the LVT
cell's (cell rise at the middle of the table for NAND2x1, INVx1, BUFx2, FAx1, AO22x1, XNOR2x1 and OA21x2). Hold
buffers are left out of the swaps, since a faster one gives back the hold margin that it was placed for.

Sizing and SLVT swaps
---------------------

Swaps close 241 of the 246 endpoints of the two levels, all but five in the lane's norm unit. They touch 1,041
distinct cells in a lane and 90 in the top. The flow's repair will make its own choices on the rebuilt netlists and will
reach paths that come near the limit once the others are fixed, so we plan for about twice those counts and keep the
rest of the 32% allowance for a second or third attempt.

.. list-table:: SLVT cells per level (cells counted in the routed netlists)
   :header-rows: 1
   :widths: 22 16 18 22 22

   * - level
     - cells
     - release 1.3
     - planned at most
     - 32% limit
   * - ``qr_lane``
     - 32,270
     - 2,934 (9.1%)
     - 5,100 (15.8%)
     - 10,326
   * - ``bd_eval`` own cells
     - 32,181
     - 1,975 (6.1%)
     - 2,200 (6.8%)
     - 10,297
   * - all levels (four lanes and the top)
     - 161,261
     - 13,711 (8.5%)
     - 22,600 (14.0%)
     - 51,603

The counts are taken again from the 1.1 GHz netlists with ``make check-slvt``, since synthesis at the shorter period
will change the cell counts themselves.

The five endpoints that swaps do not close are ``u_norm.mul_high[19]`` to ``[23]``, all from ``u_norm.queue_head[0]``.
Their paths hold 23 to 25 cells, nearly all SLVT already (the worst has 22 of 24), with 10 ps in wires. After every
swap and with the clocks of the two registers levelled (see `Useful skew`_) they still need 3.6 to 24.8 ps, about 1 ps
a cell. That is left to sizing, with larger drivers on the operand select and the multiplier's carry chain.

Placement
---------

Inside the lane, the worst norm and MAC paths spend 10.0 and 12.4 ps in wires of the 64.9 and 63.3 ps they need, so
placement has little to give there, and the norm unit and the MAC array keep release 1.3's arrangement around the
register files.

The top's channel store path is the one that placement serves. ``fifo_read_pointer`` selects the head of the input
FIFO over its whole width, so its path spends 48.8 ps in wires and passes six repeaters and four hold buffers before
the magnitude and shift logic. The two FIFO entries, the head select and the shift logic are therefore kept together
in the store's logic column, so that the select's net stays short. The load pipeline path has
20.4 ps in wires and needs only 2.5 ps, which swaps give. The bus stage registers stay beside the lanes' pins, in the
channels for lanes 0 and 3 and behind the access gap for lanes 1 and 2. No load or result bus endpoint comes within
91 ps, and the flat run shows the same at every lane boundary.

Useful skew
-----------

The worst path of every class sees its capture clock earlier than its launch clock, after reconvergence pessimism is
removed. Only three give a reason to move a clock:

* The norm's ``mul_high`` registers capture 13.6 to 14.0 ps before ``queue_head[0]`` launches. The inputs of
  ``queue_head`` have 557 ps of slack, so clocking it earlier gives the five endpoints that swaps do not close their
  14 ps. A later clock on ``mul_high`` would take the time from the paths into ``product``, whose worst has 38.3 ps.
* Lane 2's load pipeline registers capture 36.9 ps before the store's ``high_select``. Swaps already close the 2.5 ps
  this class needs, so no skew is spent here unless swaps fail.
* The queue SRAM clocks 39.8 ps ahead of ``memory_count``. The SRAM clocks stand ahead on purpose, so that their
  inputs meet the SRAM's 50 ps of hold (the plan's "Clock distribution"), and the class's two address paths carry 13 hold
  buffers for it. The clock stays, and swaps of the other cells on the path close its 9.2 ps.

Any useful skew must keep the top's spread within release 1.3's (see `Hold and clock`_).

Retiming
--------

A retiming is an RTL change and is not planned. It would only follow three well-founded implementation attempts that
failed on a class whose cause is logic depth. In release 1.3 only the norm unit's ``queue_head`` to ``mul_high`` paths
are of that kind, with 23 to 25 cells, 10 ps in wires and nearly every cell SLVT.

Lane port budgets
=================

The lane keeps one set of budgets, valid in all four placements, as at 1.0 GHz (the document "Lane port budgets"). We split the cycle
at its middle as before. Half of 909 ps, rounded down, is 454 ps, as 500 ps was half of 1,000 ps.

.. list-table:: lane port budgets at 909 ps, from the mean clock arrival at the lane's registers
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - max (ps)
     - min (ps)
     - at 1.0 GHz
   * - ``ld_valid``, ``ld_last``, ``ld_data``, ``res_ready``, ``scan_in``, ``test_mode``, ``scan_en`` (input delay)
     - 454
     - 0
     - 500 and 0
   * - ``ld_ready``, ``res_valid``, ``res_data``, ``scan_out`` (output delay)
     - 454
     - 0
     - 500 and 0
   * - the top's flow-side bound on each lane input (``BD_LANE_BUDGETS``)
     - 454
     - 30
     - 500 and 30

With 30 ps of uncertainty, the outside of a lane port keeps 454 ps and the lane keeps 909 - 30 - 454 = 425 ps,
against 500 and 470 ps at 1.0 GHz. So the side that drives a lane input, or receives a lane output, loses 46 ps, and
the lane's own side loses 45 ps. The raw reset keeps its bound of one core period.

``make check-flat`` in release 1.3's ``make signoff`` measured every boundary path against the 500 ps budgets. A
negative figure is margin, a positive one is how far the path goes past its budget, of which 30 ps is allowed.

.. list-table:: flat boundary figures, make signoff at a2ebb21 (release 1.3)
   :header-rows: 1
   :widths: 10 8 16 33 33

   * - corner
     - lane
     - mean register clock (ps)
     - driving side (ps)
     - receiving side (ps)
   * - SS setup
     - 0
     - 579.3
     - -182.9 (``res_data[120]``)
     - -255.2 (``ld_valid``)
   * - SS setup
     - 1
     - 548.8
     - -186.4 (``res_data[116]``)
     - -181.1 (``res_data[63]``)
   * - SS setup
     - 2
     - 560.7
     - -186.2 (``res_data[120]``)
     - -260.0 (``ld_valid``)
   * - SS setup
     - 3
     - 582.6
     - -183.0 (``res_data[120]``)
     - -258.1 (``ld_valid``)
   * - FF hold
     - 0
     - 371.5
     - +4.9 (``ld_valid``)
     - -12.3 (``res_data[32]``)
   * - FF hold
     - 1
     - 349.0
     - +6.0 (``ld_valid``)
     - +8.3 (``res_data[96]``)
   * - FF hold
     - 2
     - 360.6
     - +2.4 (``res_valid``)
     - +7.4 (``res_data[67]``)
   * - FF hold
     - 3
     - 380.2
     - +4.9 (``res_valid``)
     - -21.3 (``res_data[12]``)

Each figure at SS is the worst over both directions of its side, so adding the larger loss, 46 ps, bounds it at 1.1
GHz. The driving side keeps at least 182.9 - 46 = 136.9 ps of margin and the receiving side at least 181.1 - 46 =
135.1 ps, with 30 ps more allowed past the budget. The 454 ps split thus leaves each side more than 130 ps beyond its
needs, against about 180 ps at 1.0 GHz. These figures rest on release 1.3's layouts, and the rebuilt levels must show
the same in their own ``make check-flat``.

The minimum budgets do not change, and hold does not depend on the period, so the FF figures stand. The worst is lane
1's ``res_data[96]``, 8.3 ps past its budget on the top's receiving side, which leaves 21.7 ps of the 30 ps. The
driving side is at most 6.0 ps past (lane 1's ``ld_valid``), which leaves 24.0 ps. Note that lane 3's
``res_data[12]`` at -21.3 ps has 21.3 ps to spare, since a negative figure is margin. The top keeps its 30 ps minimum on each lane input, because the
lane's view checks hold about 40 ps before the mean clock at the lane's registers, as at 1.0 GHz.

Figures that follow the clock
=============================

The targets counted in cycles keep their cycle counts, and their time shrinks with the period. The ring crossings and
the raw resets keep their bound of one core period. Release 1.3's figures, read at 909 ps:

.. list-table:: cycle figures of release 1.3 at 1.0 and 1.1 GHz
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - at 1.0 GHz
     - at 1.1 GHz
   * - cycles a group a lane, scaled to four MACs (lane bench)
     - 3,700 cycles
     - 2,543 cycles (2.54 us)
     - 2,543 cycles (2.31 us)
   * - cycles a group a lane, lane bench at three MACs
     -
     - 3,391 cycles (3.39 us)
     - 3,391 cycles (3.08 us)
   * - channel-store read to the farthest lane's register-file write
     - 7 cycles
     - 6 cycles
     - 6 cycles (5.5 ns)
   * - reflector loop
     - 24 cycles
     - 7 cycles
     - 7 cycles
   * - worst of the 105 endpoints bounded by one core period (raw reset to ``rate_valid``)
     - 0 ps slack
     - +208.7 ps
     - +117.7 ps

So the block evaluates about 1.30 million groups a second at 1.1 GHz against 1.18 million at 1.0 GHz, with all four
lanes busy at 3,391 cycles a group. The 1.1 GHz runs measure these again (the throughput goal of each sign-off run and
``make check-latency`` in ``make checks-1100``).

What carries over
=================

The speed grade has the same RTL, testbench and lane bench as release 1.3, so the lane's mutant draw is expected to
stay at 25 of 30, and ``qr_lane_1100`` to stay open on it with ``bd_eval_1100``'s levels item behind it, as release
1.3's levels are. Both stand in ``signoff/pending``. The clock tree's miss of its skew targets carries over too, and
the 1.1 GHz top is held to release 1.3's figures item by item (``make check-clock-against``).

The scan and test pins of the lane carry the bus budget so that every port has one, but the flat check judges only
the ``ld_`` and ``res_`` pins against the budgets. In the functional mode the scan chains carry nothing, since
``scan_en`` is held low, and their hops between the lanes are timed in full at both levels, in flat timing and in
the shift mode at 100 MHz.

Static IR drop
==============

Static drop scales with current. At 1.1 GHz the dynamic power rises by the clock ratio and the leakage does not, so
we take about 10% more power and scale release 1.3's drop by 1.10.

.. list-table:: static IR drop per rail, VDD / VSS, release 1.3 and scaled by 1.10
   :header-rows: 1
   :widths: 22 12 24 22 20

   * - share
     - limit
     - release 1.3 (make signoff at a2ebb21)
     - at 1.1 GHz
     - margin
   * - lane
     - 1.0%
     - 0.18% / 0.29%
     - 0.20% / 0.32%
     - 0.80 / 0.68 points
   * - top
     - 2.0%
     - 1.50% / 1.74%
     - 1.65% / 1.91%
     - 0.35 / 0.09 points
   * - both levels added (``make check-ir``)
     - 3.0%
     - 1.68% / 2.03%
     - 1.85% / 2.23%
     - 1.15 / 0.77 points

The swaps add little to the current. An SLVT cell leaks about 30 nW at SS against 0.7 nW for RVT (NAND2x1 in the
kit's tables), so 2,000 more SLVT cells in a lane add about 0.06 mW to its 40.5 mW (its sign-off power). The top's
VSS share binds. It goes over if the current rises by more than 15% over release 1.3's (2.0 / 1.74), worst at the
lanes as in release 1.3.

If a share went over, the grid's resistance from the bumps to the lane pins would have to fall by as much as the
current rose beyond that point, for example by 4% at 20% more current. The top's grid has no cheap means left for it
(the plan's "Top supply grid"). The M9 straps (1.5 um every 5 um) and the M8 straps (2.0 um every 6.0 um) already stand
1.0 um from the other rail's, the spacing that straps the length of the die need, and M8 is at the deck's maximum
width, so neither layer can be widened or drawn closer. The bumps stand 50 um apart on each rail. What remains is more
cuts in the stacks from M5 to M8 over the lanes, which takes M6 tracks from the buses that cross the lanes (the trial
with single-cut stacks left 1,895 tracks of overflow), so it would need a routing trial of its own. ``make
top-ir-estimate`` ranks such a grid at placement, and sign-off's IR check judges it.

Hold and clock
==============

Hold is checked at FF between launch and capture on the same clock edge, so the period does not enter it. The minimum
budgets stay as they are (0 ps on the lane ports, 30 ps on the top's side of every lane input). Release 1.3's hold
margins therefore carry over as long as the cells do. They are +9.1 ps in the lane, +2.1 ps in the top and +1.0 ps
flat, with the boundary figures above.

The cells do change, and that is what the faster clock does to hold. A swapped or upsized cell is faster on every
path through it, the short ones included, and at FF as well as at SS, so hold repair will add buffers where a swap
speeds up a short path. Of the top's 1,416 hold buffers, 17 lie on the 15 paths below 91 ps, 13 on the queue SRAM's
address and 4 on the store's ``fifo_read_pointer`` to ``word_shift``. Those paths need both their hold buffers and
their setup margin, so swaps go on their other cells and the buffers stay. The top must stay at 1,500 hold buffers or
fewer, 84 more than release 1.3 at most, counted by class with ``make cell-count`` as in run records "Top clock".

The clock plan's targets stand (the plan's "Clock tree targets"), with 60 ps of skew at SS and 30 ps at FF and an
insertion of 540 to 660 ps at SS and 300 to 360 ps at FF. Release 1.3 misses the skew targets at 79.5 ps and 54.7 ps, and
``bd_eval_1100`` must be no worse. The tree is built by the same scripts on the same floorplan, pins and clock pin,
and its delays do not depend on the period. The faster clock changes only what a skewed pair costs in setup. Useful
skew may use the spread that the tree already has, but it may not widen it.

Outcome
=======

The plan's means were used in its order, and fewer were needed than it foresaw (``runs/speed_grade.rst``; figures from
``make signoff`` at 7f21a1c and its ``make checks-1100``).

.. list-table:: the plan against the 1.1 GHz levels
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - planned
     - reached
   * - lane setup slack at SS
     - at least 0; five norm endpoints left to sizing and an earlier clock
     - +15.1 ps, synthesis at 909 ps and the flow's own sizing and swaps; the five norm endpoints +31.9 to +54.9 ps
   * - top setup slack at SS
     - at least 0, by swaps
     - +20.9 ps, with setup repair aiming 20 ps beyond zero
   * - SLVT cells
     - lane at most 5,100, top at most 2,200, all levels at most 22,600 (14.0%)
     - lane 3,556 (10.8%), top 2,192 (7.0%), all levels 16,416 (10.1%)
   * - lane port budgets
     - 454 ps, with over 130 ps of margin on each side at SS
     - 136.9 ps of margin at least at SS; at FF every path within 30 ps, the worst 10.5 ps past
   * - static drop, top's VSS share
     - about 1.91% of 2.0%
     - 1.92%; both levels added 2.01% (VDD) and 2.19% (VSS)
   * - top's hold buffers
     - at most 1,500
     - 1,492
   * - clock tree
     - no worse than release 1.3 (79.5 and 54.7 ps)
     - 60.7 and 35.2 ps, no item worse
   * - useful skew, retiming
     - only with a reason from a report
     - none; the delay buffers on lanes 1 and 2 balance their registers with the top's at SS, which flat timing's port
       reference needs, and take no skew for setup

Where the plan fell short was hold, not setup. It did not foresee that the lanes' registers would stand 19 ps ahead of
the top's at SS on average, which moves the flat reference of the port budgets, nor that a lane's timing view misreads
its result arcs behind a clock delay buffer. Both were found by flat timing and closed in the top's clock and ECO
stages, at the cost of most of the hold-buffer allowance.
