Top-level clock tree and routing
================================

The top was taken from synthesis to GDS on the lane's 119 um tall layout (``make top-gds``), with the lane
views written from that layout one corner a session. The die is 617.706 x 123.390 um, aspect 5.006, with the
lanes 102.546 um wide, so the strip now meets the 5:1 outline that the floorplan check holds it to. Timing
below is the functional mode on parasitics extracted from the routed database (``make top-route-report``),
with the SRAMs on their typical views, so every figure is an estimate until sign-off reads the same layout.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - cell area (um2)
   * - placed
     - +44.4
     - 0
     -
     -
     - 4,699
   * - clock tree, setup repaired
     - +34.1
     - 0
     - left to global route
     -
     - 4,747
   * - global route with repair
     - +46.2
     - 0
     - +10.0
     - 393 (all edges with free tracks)
     - 6,169
   * - detailed route, extracted
     - +45.9 (SS)
     - 0
     - +8.9 (FF)
     - router markers: 0
     - 6,169

The routed top has 44,727 standard cells besides taps and fill, 6.3% of them SLVT, and 4,552 hold buffers.
Shift mode meets setup and hold at both corners. No pin breaks a slew, capacitance or fanout limit. ASAP7 has
no antenna rules, so antenna repair found nothing. The flow's merge put the lane's GDS in at all four
placements (FN, FN, N, N), and 42,079 fill and decap cells close the rows. The worst clock pin slew is
72 ps at the slow corner.

Clock tree
----------

Arrivals of ``core_clk`` at the slow corner, extracted:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - last trial
     - this run
   * - register groups behind the 46 clock gates
     - 880 to 1,244 ps
     - 635 to 775 ps, all but two within 640 to 730
   * - ungated core registers
     - up to 1,004 ps, 390 ps slew
     - up to 709 ps, 60 ps slew
   * - SRAM clock pins
     - 989 to 1,092 ps, 180 to 370 ps slew
     - 683 to 695 ps, 26 to 30 ps slew
   * - lane registers (pin plus the view's insertion)
     - 850 to 920 ps
     - 659 to 761 ps
   * - hold buffers
     - 7,120, repair stopped at its limit, hold -62 ps
     - 4,552, hold met

The two outliers are the lane 0 and lane 3 load stages, whose gates sit at the far ends of the channels (635
and 775 ps). Both only launch toward their lane and capture from the centre, where the skew falls on the side
with slack.

Problems and fixes
------------------

*Scan order.* The chains had been cut in horizontal bands, so a shift path crossed between differently gated
branches every few flops. The top's segment is now threaded gate group by gate group (channel 0 north to
south, the centre west to east, channel 3 south to north, each group in 10 um columns) and then cut into eight
chains of 749 flops. The eight chains change clock gate 48 times in all.

*Far channels.* No cell fits over a lane, so the builder's buffers for the lane 0 and lane 3 channels were
legalized to the centre's edges, 120 um from their loads. Each channel gate then drove that wire back across a
lane (24 fF, 372 ps slew), and those registers came 300 ps after the centre's. Every tree buffer whose loads
all lie in one channel is now moved beside them and joins the channel's fence.

*SRAM clocks.* Hung directly on the nearest leaf net, the SRAM clock pins (25 fF each) were 10 to 60 um from
their driver. Each now has a BUFx16f of its own beside the pin, fed from the net above the nearest ungated
leaf.

*Trunk.* The west pin drove 240 um of trunk to the builder's root at the centre's edge, with 350 ps of slew at
the pin. A repeater in the lane 0 channel, level with the pin, halves that wire. The trunk nets keep M6 and M7.

*Lane pins at the fast corner.* The lane's tree is all cells and shrinks more at FF than the top's, so the far
lanes launched their results before the channel registers that take them::

    u_lane0 hold slack before: results -12.2 ps, loads 72.8 ps     (lane 1, global routes)
    g_stage[0].u_stage.centre_res_data[30]/D   -49.3 ps            (lane 0, global routes)

Hold repair had put about 2,200 buffers on the four result buses. Each lane pin is now delayed by BUFx4 cells
while its results' hold slack stays more than a buffer's delay under that of its loads, judged on global
routes (0, 2, 2 and 1 buffers). Clock nets route on M5 to M7, the layers the tree is estimated on, which
halved the gap between placement estimates and global routes.

*Hold repair on estimates.* Repaired right after the tree, hold put about 1,400 buffers on the channel-estimate
inputs for a spread of the tree that the routes do not show. Hold is now repaired on global routes only, which
took 600 fewer buffers.

*Shift constraints.* The raw reset bound of 4 ns left no time on a reset's path on to an output pin, whose
outside already takes 4 ns (-855 ps on ``ring_out_valid``). That path now keeps the shift period less the
outside's share.

What is left
------------

The builder does not hold ``-max_skew``: it reports 380 ps of its own skew as passing, and its evening out of
``core_clk`` was undone in the last run. About 1,800 hold buffers still sit on the channel-estimate inputs,
whose budget counts from the mean register arrival, and 10,786 repeaters came from the repair at global route
for nets over the lanes, which no limit asks for. The top's own sign-off run is recorded in the sign-off record.
