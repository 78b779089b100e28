Spare cells in the 1.1 GHz levels
=================================

This record holds the layout runs that put spare cells into ``qr_lane_1100`` and ``bd_eval_1100`` (the plan's
section "Spare cells"). All ran on one working build at four threads, seeded with release 1.4's build, which the
first call of each level rebuilt byte for byte. Each was judged by the sign-off command's slack, electrical and
frozen items (``signoff run ... --only``), the flow's own reports and ``make spares-check-1100``. The top's whole
sign-off ran on run 5 in ``make signoff`` at c3a8909 and is OPEN with 29 items passed, open only while its lane is.
Release 1.4's figures are those of ``make signoff`` at 7f21a1c.

The lane
--------

The lane closed at its first run (commit 7f0bb98): 20 groups, 12 of them in control logic, 360 cells and 38 um2,
every group whole after routing. The second run (f5662a8) differs only in the spare flops and tie cells, which became
RVT for the top's sake (below), and is the lane that the top now holds.

.. list-table:: the lane, release 1.4 and with spares
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - with spares (f5662a8)
   * - setup slack at SS and FF
     - +15.1 ps, +245.8 ps
     - +20.8 ps, +246.4 ps
   * - hold slack at SS and FF
     - +27.6 ps, +6.7 ps
     - +26.2 ps, +8.9 ps
   * - electrical
     - pass
     - pass
   * - standard cells, spares apart
     - 32,782
     - 32,800 and 360 spares
   * - SLVT share (limit 32%)
     - 10.8%
     - 10.3%, 11.1% with the spares
   * - utilization (52% within 2 points)
     - 51.9%
     - 52.2%, 38 um2 of it spares
   * - hold buffers
     - 2,976
     - 2,927

The spares moved the lane's placement, and with it its clock tree and timing view, so the top sees a slightly
different lane. The lane's whole sign-off run on the final layout (32475ad, ``--record``) is OPEN on the mutant draw
alone, 25 of 30 as in release 1.4, which ``signoff/pending`` covers. Every other check passes, among them
equivalence and RTL (the spares drive nothing), structure, LVS, DRC and IR drop (0.37% against release 1.4's 0.35%);
power on the workload is 44.8 mW and utilization 52.2%.

The top
-------

The top took five runs. Its first came out at 1,934 hold buffers against the 1,500 allowed, with its spare flops
swapped from SLVT to RVT by setup repair after placement, which ``make spares-check-1100`` refused::

    MISS spares: bd_eval: spare_g0_dff_0 is SDFHx1_ASAP7_75t_R, not SDFHx1_ASAP7_75t_SL

The flop is now the smallest RVT scan flop, so that no repair has a move to make on it (run 2). That run also found
that the top had kept release 1.4's netlist: synthesis reads the lane's slow view, but its stage hash counted only the
lane's abstract. It now counts the view, and run 2 synthesized the top against the lane with spares. It took 2,351
hold buffers.

Two trial builds, each in a folder of its own, separated the causes. The top without spares but synthesized against
the lane with spares took 2,259 hold buffers and missed setup by 60.7 ps. The top with spares on release 1.4's lane
and netlist took 2,123 and missed setup by 92.9 ps, on the lane 0 stage's path to ``u_lane0/ld_valid``. Either
change alone moves the tree and the repairs far from release 1.4's layout, whose 1,492 hold buffers were one draw
among such layouts. So we looked at where the hold buffers go, rather than at the spares.

Most of them pad ends that have hold to spare on extracted wires. Of the 801 ends right behind a hold buffer in run
2, the median had 36 ps of hold slack at FF after routing, and 774 had more than 15 ps; release 1.4's 564 such ends
had a median of 36 ps as well. The repair on global routes reads these paths about 34 ps too short. Three changes
followed, each in the 1.1 GHz configuration or a script of its own:

* Run 3: the repair on global routes pads only ends short by more than 30 ps, and the ECO stage mends the rest on
  extracted wires. 2,351 to 1,604 hold buffers.
* Run 4: the ECO stage's 35 ps margin for the takers of a delayed lane's results sat on the takers' clock pins, so it
  also reached their scan inputs, whose hops come from the top's own registers. It padded 241 scan hops of the lane 1
  and 2 stages by about 45 ps, as it had in release 1.4 (256 hold buffers on scan hops there). The margin now leaves
  the scan inputs to a pass without it, and covers only lanes that carry a delay buffer. 1,604 to 1,353.
* Run 5: each ``chest_`` input feeds both entries of the store's input FIFO, and padded behind its port buffer it
  took a chain for each entry (881 buffers on these inputs in run 4). The port buffers' nets are now held on global
  routes, so the chain stands ahead of the buffer: 127 of 128 bits.

Run 4 also showed what the ECO stage's 2 ps margin had been hiding behind the padding. Sign-off missed hold on 29 ends
of the store, by up to 6.9 ps, that the ECO stage's own extraction read at +2.2 to +10.4 ps, and missed the slew limit
on a 106 um net::

    fail hold/func/FF: -0.006904 ns (at least 0), u_store.g_entry[1].data[13]$_DFF_P_/QN to u_store.word_data[141]$_DFF_P_/D; 29 of 13882 endpoints miss
    fail slew/func/SS: 2 pins over; worst rebuffer5937/A 0.3251 ns (at most 0.32)

Timed on sign-off's parasitics, the same netlist gave the same miss, so the difference lies in the extraction: the
word registers' gated clock arrives 8.7 ps later there. Over all 13,936 hold ends at FF the flow's extraction read 1%
of them 10 ps or more better than sign-off (up to 15.1 ps), and release 1.4 0.1% (up to 13.4 ps). Run 5 therefore
has the ECO stage pad missed ends to 12 ps, and repair keeps 10% of the slew limit in hand.

.. list-table:: the top's runs (sign-off slack items where run; hold buffers by ``make check-hold-buffers``)
   :header-rows: 1
   :widths: 8 14 42 12 12 12

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - hold buffers
   * - 1
     - 7f0bb98
     - spares, SLVT flops, release 1.4's netlist
     - (+35.9)
     -
     - 1,934
   * - 2
     - a875847
     - RVT flops, netlist against the lane with spares
     - (+36.3)
     -
     - 2,351
   * - 3
     - 44b7ee1
     - global-route repair pads ends short by over 30 ps
     - (+36.7)
     -
     - 1,604
   * - 4
     - ceb5d4d
     - lane result margin off the scan inputs and undelayed lanes
     - +50.1
     - -6.9
     - 1,353
   * - 5
     - cd5d607
     - chest padding ahead of the port buffers, ECO margin 12 ps, slew margin 10%
     - +41.7
     - +6.8
     - 962

Figures in brackets are the ECO stage's own, on its extraction before repair. Run 5 also changed the tree: the tree
step's hold check of the lanes read results at +13.8 to +32.2 ps, where runs 2 to 4 had read lane 3's at -1.6 ps, and
only lane 1 took a delay buffer, as in runs 2 to 4.

.. list-table:: the top, release 1.4 and run 5
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - run 5 (cd5d607)
   * - setup slack at SS and FF
     - +20.9 ps, +248.9 ps
     - +41.7 ps, +237.9 ps
   * - hold slack at SS and FF
     - +14.7 ps, +1.8 ps
     - +26.4 ps, +6.8 ps
   * - electrical, frozen (ports, pins, pin order, outline)
     - pass
     - pass
   * - hold buffers (limit 1,500)
     - 1,492
     - 962
   * - standard cells, spares apart
     - 31,492 (24,701 in units)
     - 30,712 (24,677 in units) and 558 spares
   * - SLVT share (limit 32%)
     - 7.0%
     - 9.5%, 10.9% with the spares
   * - spare groups
     -
     - 31, 22 in control logic and 6 in the channels

The hold buffers by class, as ``make cell-count`` sorts them: channel-estimate inputs 573 (771 in release 1.4),
candidate inputs 106, SRAM inputs 40, scan hops 139 (256), lane result buses 6, other 98.

Both layouts were built again at 32475ad, which changed only comments of the spare step, and came out byte for byte
alike. On them ``make check-scan`` passes through all 8 lane chains and 9 top chains, with 20 and 31 spare flops
outside the chains, and the four-state reset check passes on release 1.3's sources (215 core cycles, no control output
unknown), as it must, since spares do not reach the RTL.

Reach and capacity on the final layouts
---------------------------------------

We measured the reach, the room for a change and the slack behind the reach on the final DEFs of c3a8909 (both
levels as above, and the rate floor ECO'd top), with a short script outside the flow. Distances are wire runs
(Manhattan distance) between cell centres. A cell's distance to the spares is the distance to the farther of one
group's AND3 and AO21, the pair that a two-gate change takes, at the nearest group. The top's ``D`` pin slacks are
those of the sign-off slack item on this top (setup +41.7 ps). For the lane we timed the final DEF at SS on the
extraction of its slow view, which reads the worst register slack at +16.5 ps against sign-off's +20.8 ps.

.. list-table:: the layouts of c3a8909
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``qr_lane_1100``
     - ``bd_eval_1100``
   * - group centre from its point
     - at most 0.5 um
     - at most 1.6 um, and 8.2 um for group 30
   * - cells beyond 30 um of an AND3 and AO21
     - 336 of 32,800, up to 31.2 um
     - 85 of 30,712, up to 39.4 um
   * - control registers beyond 20 um
     - 89 of 2,116, up to 31.1 um
     - 92 of 3,875, up to 29.0 um
   * - groups within 30 um of a control register
     - 1 at least, 2 to 3 at the median
     - 1 at least, 3 at the median
   * - control ``D`` pins over 100 ps at SS
     - 1,891 of 2,116 (89.4%)
     - 4,927 of 5,041 (97.7%), store data registers counted
   * - ungated ``core_clk`` sink from a spare flop
     - 47.7 um at most, 7.2 um median
     - 54.4 um at most, 10.8 um median
   * - nearest register from a spare flop
     - 16.8 um at most, 0.9 um median
     - 29.9 um at most, 1.3 um median

In the top, 34 of the 85 far cells, nearly all small buffers and inverters, stand at the north end of
``channel23_stage``. The full fence pushed group 30 from its point at (507.16, 97.16) um to cells between y 86 and 97
um, so they lie 30 to 39.4 um from it. The other 51 stand at most 3.4 um beyond the reach, 45 of them at the north
end of the logic column at x 252 to 275 um and five beside the lane 1 access gap. These are edges of the placeable
ground, where the 2 um samples stop short of the last cells and a group's gates stand up to 2.6 um from its point.
The lane's 336 are of that kind alone.

The far control registers are 23 of the sequencer's 313 (``u_seq.s6_shift[0]`` at 28.7 um from group 11) and 66 of the
norm unit's 1,803 in the lane, and in the top 53 of the dispatcher's 977, 18 of the rate unit's 2,263, 12 of the store's
478 control registers and 9 of the ring node's 157. Every sequencer ``D`` pin has over 100 ps, so the lane's 225
below it are all in the norm unit. Counted over every timed endpoint of the units, scan inputs among them, as the
plan had counted before, the shares are 94.7% and 98.7%.

The 64 frame registers of the rate unit (``u_rate.u_frame.skid_data`` and ``rate_data``) stand at x 314.7 to 348.9 um
and y 3.1 to 10.1 um. A bit-by-bit change there, such as the repeated code ECO, needs 31 AND2 and five AO222. Within
30 um of the nearest frame register the top has ten AND2, the 31st nearest at 76.7 um, and five AO222, the fifth at
25.8 um.

The ``ring_clk`` sinks stand at x 232 to 249 um and y 2 to 17 um, within 15 um of the flops of groups 3 to 5 alone.

On the ECO'd top the stage took seven gates of group 20, at (357, 37) um, where the first top with spares had given
group 17. ``make spares-check-1100`` passes on both levels, and on the ECO'd top's DEF it refuses the seven used gates
with 24 misses, as it must. ``make check-hold-buffers`` counts 962 on the top and on the ECO'd top.

Flat timing across both levels (``make check-flat`` on the lane's whole run and the top's slack run) passes at SS and
FF: 1,044 boundary checks each, flat setup +20.8 ps and hold +6.8 ps, the worst boundary path 26.3 ps past its budget
at FF (lane 1's ``ld_data[23]``, driving side) against release 1.4's 10.5 ps.

The clock tree is worse than release 1.3's on three items (``make check-clock-against``)::

    WORSE clock against release: SS core_clk all sinks skew: 102.8 ps, reference 79.5 ps
    WORSE clock against release: SS core_clk group pairs linked by functional paths: 84.3 ps, reference 79.5 ps
    WORSE clock against release: FF core_clk group pairs linked by scan paths: 38.2 ps, reference 36.0 ps

At SS the store SRAMs' clock pins, fed one buffer up from their registers' leaf, stand as early as 546.7 ps, and lane
1's registers, behind the delay buffer that the tree step gave it for its results' hold, as late as 649.5 ps, 38 ps
after the top's ungated registers. The same top without the 10% slew margin kept the tree of runs 2 to 4, whose
all-sinks skew is 76.3 ps, but whose lane stage gates arrive up to 676.1 ps against the 660 ps window, which release
1.3 met, and which took 1,559 hold buffers. No tree of these runs meets release 1.3 on every item.

Two more trees were tried on the final top, each from a scratch copy of the working build at four threads with one
setting changed in the 1.1 GHz configuration, and judged by ``make check-clock check-clock-against`` and
``scripts/hold_buffers.py``:

.. list-table:: clock trees of the top with spares against release 1.3 (SS all sinks, SS SRAM to ungated, FF scan pairs)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree
     - all sinks (ps)
     - SRAMs to ungated (ps)
     - scan pairs at FF (ps)
     - hold buffers
   * - release 1.3 (reference)
     - 79.5
     - 79.5
     - 36.0
     - 1,416
   * - run 5, the release (lane 1 delayed, SRAMs one buffer up)
     - 102.8
     - 84.3
     - 38.2
     - 962
   * - run 5 without the 10% slew margin
     - 76.3
     - at most 76.3
     - not recorded
     - 1,559
   * - SRAMs two buffers up (``BD_SRAM_CLOCK_LEVELS = 2``)
     - 102.8
     - 84.3
     - 38.2
     - 962
   * - no lane delay buffer (``BD_LANE_DELAYS = 0``)
     - 102.2
     - 85.2
     - 38.6
     - 887

Two buffers up reached the same taps as one, since the tree above the SRAMs' leaves is shallow here, and the layout
came out byte for byte the same, so it was no attempt at all. Without the delay buffer lane 1's registers move 33 ps
earlier, yet the spread stays, because its ends are elsewhere: the earliest SRAM clock pin at 544.9 ps (the five SRAM
pins span 544.9 to 595.1 ps) and lane 3's registers and stage 3's load gate at 647 ps, behind the tree that the spare
groups moved. The run without the slew margin is the only one within release 1.3 at SS, and it misses the insertion
window instead (lane stage gates at 676.1 ps) and takes 1,559 hold buffers. So the clock target is missed after three different trees
on the final top, and the release keeps run 5, whose hold and buffer figures are the best of them.

Fixed points, control registers and field groups
------------------------------------------------

Three rows of the spare review waited for the next layout (design review, "Review of the spare cell plan", SP1, SP3
and SP4). The spare step now puts each group on free legal sites at its point and fixes it before detailed placement,
samples the control reach at every control register rather than by tile, chooses places for 2 um less than either
reach, and adds a field group of 8 AND2 and 2 AO222 for every 16 bits of the top's frame, queue and ring data
registers (the plan's "Spare cells"). The spare check now measures both reaches on the placed cells and gives the AND2
and AO222 near each field. Both levels were laid out at four threads in a working build seeded with release 1.5's:
``make lane-1100-gds lane-1100-views`` and ``make top-1100-gds``, then ``make spares-check-1100``.

The lane needed one run. The top needed three, since its first came out with a tree far from release 1.5's::

    eco: after, worst setup -52.6 ps, worst hold 12.0 ps
    [INFO RSZ-0094] Found 155 endpoints with setup violations.

All 155 ends were inputs of lane 1 behind the ``max_delay`` budget of its load bus. The tree step read the lanes'
result paths at -55 to -91 ps of hold, where release 1.5 had read +14 to +32 ps, and the launching stage registers sat
on a leaf below the queue SRAM's feed at 799 ps. The top took 2,984 hold buffers. To tell the spares from the new
netlist (the top is synthesized again against the lane with six more groups), the same spare step ran on release 1.5's
lane and netlist in a scratch build: +12.9 ps setup, +11.6 ps hold and 1,044 hold buffers in the flow's final report.
That top, however, failed the new check::

    MISS spares: bd_eval: control register u_dispatch.g_load[3].u_load.ld_data[121]$_DFF_P_ stands 20.8 um from the AND3 and AO21 of group 41, beyond the control reach of 20 um

Global placement had left two load registers inside ``channel23_stage``, which they do not belong to, and detailed
placement moved them 105 um west. Such registers are now sampled at the nearest ground of their own fence (661f97e).
The lane came out byte for byte as before. The top, on the same netlist as its first run and with three groups more,
closed with a tree like release 1.5's (lane results at +16 to +33 ps of hold in the tree step). The two tops differ in
their spares alone, so the failed tree was one more draw of this top's spread, not an effect of the fixed groups that
we could point to.

.. list-table:: release 1.5 (c3a8909) and the layouts of 661f97e (flow's final report, check and counts)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - 661f97e
   * - lane: groups, spare cells
     - 20, 360
     - 26, 468
   * - lane: setup at SS, hold at FF
     - +15.8 ps, +9.1 ps
     - +16.8 ps, +8.0 ps
   * - lane: cells beyond 30 um of an AND3 and AO21
     - 336 of 32,800, up to 31.2 um
     - none of 32,589, farthest 28.1 um
   * - lane: control registers beyond 20 um
     - 89 of 2,116, up to 31.1 um
     - none, farthest 18.5 um
   * - lane: utilization, hold buffers
     - 52.2% (38 um2 of spares), 2,927
     - 52.1% (50 um2 of spares), 2,816
   * - top: groups, spare cells
     - 31, 558
     - 56 (11 field groups), 942
   * - top: setup at SS, hold at FF
     - +24.5 ps, +12.1 ps
     - +1.2 ps, +11.9 ps
   * - top: hold buffers (limit 1,500)
     - 962
     - 1,114
   * - top: standard cells, spares apart
     - 30,712
     - 30,438
   * - top: cells beyond 30 um of an AND3 and AO21
     - 85, up to 39.4 um
     - none, farthest 29.3 um
   * - top: control registers beyond 20 um
     - 92 of 3,875, up to 29.0 um
     - none, farthest 18.1 um
   * - top: largest move of a group
     - 8.2 um (group 30)
     - none (every AND3 and AO21 pair within 0.15 um of its point)
   * - top: AND2 and AO222 within 30 um of the 64 frame registers
     - 10 and 5
     - 48 and 16

The sign-off command's slack and electrical items pass on both levels of 661f97e (``signoff run ... --only
slack,electrical``): the lane at +23.6 ps of setup at SS and +7.8 ps of hold at FF (release 1.5 +20.8 ps and +8.9
ps), the top at +10.3 ps and +6.0 ps (release 1.5 +41.7 ps and +6.8 ps).
Within 30 um of the queue's 64 data registers stand 74 AND2 and 22 AO222, and of the ring node's 48, 71 AND2 and 20
AO222. ``make spares-fails`` refuses a gate 59.7 um and a control register 24.2 um from the nearest AND3 and AO21.

Not run on these layouts: the whole sign-off of either level, ``make checks-1100``, the flat timing across both levels,
the clock comparison against release 1.3 and the rate floor ECO, whose script looks for its spares by kind and place
and has not been run on the new groups. The floorplan check of the placed top stops at ``BD_CHANNEL_WIDTH``, which
``flow/bd_eval_1100/config.mk`` does not carry, after it has judged the lane's utilization. The top's setup margin in
the flow's report is thin (+1.2 ps), and its tree moves with every change of placement.

What is open
------------

- The clock tree against release 1.3, above.
- The top's SLVT cells rose from 2,192 to 2,931, over the 2,200 that the speed grade plan foresaw, though far under
  the limit.
- The hold-buffer count of this top moves by hundreds from one layout to the next; run 5 stands 538 under the limit,
  where release 1.4 stood 8 under it.
- The extraction difference behind the 12 ps margin is measured, not explained.
