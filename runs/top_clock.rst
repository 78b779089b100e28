Top clock
=========

This record holds the top's clock distribution and its hold buffers: the baseline of release 1.1, the clock
structures tried against it, and the layout kept. The lane, its databases, views and budgets, and the RTL are those of
release 1.1 throughout.

Figures come from ``make check-clock`` (``scripts/clock_report.tcl``, on parasitics extracted from the routed DEF, one
corner a session) and ``make cell-count`` (``scripts/cell_count.py``, on the final DEF). ``make cell-count`` counts
every hold buffer by the path it serves: it walks back and forward through combinational cells to the registers,
macros and ports that the buffer lies between, counts a buffer on a scan hop there first, then by its start point (an
input port, an SRAM, a lane) and then by its end point. A buffer between two of the top's own registers falls under
"other".

Baseline: release 1.1
---------------------

The layout of ``make signoff`` from a clean checkout of bc94b82 (release 1.1), counted again with the classes above
and reported again with the root lines that ``scripts/clock_report.tcl`` now prints.

.. list-table:: hold buffers by the path they serve, release 1.1
   :header-rows: 1
   :widths: 60 20

   * - class
     - cells
   * - channel-estimate inputs
     - 1,222
   * - candidate inputs
     - 292
   * - SRAM read data
     - 251
   * - lane result buses
     - 920
   * - lane load buses
     - 0
   * - SRAM inputs
     - 162
   * - scan hops
     - 127
   * - other (1,380 between the centre's own registers, 4 behind the ``rate_ready`` input)
     - 1,384
   * - all hold buffers
     - 4,358

The top held 35,101 cells, 9,613 of them added by the layout.

.. list-table:: ``core_clk`` arrivals by sink group, release 1.1 (ps, midway between early and late)
   :header-rows: 1
   :widths: 46 27 27

   * - group
     - SS
     - FF
   * - west pin to the root (the first fanout, ``clkbuf_2_0_0_core_clk``)
     - 263.6
     - 141.1
   * - root to lane pins 0, 1, 2, 3
     - 110.6, 81.3, 98.0, 115.9
     - 65.0, 46.9, 60.1, 75.3
   * - lane pins 0, 1, 2, 3
     - 374.2, 344.9, 361.6, 379.4
     - 206.1, 188.1, 201.3, 216.4
   * - lanes' view insertion (earliest to latest register)
     - 230.7 to 269.7
     - 123.0 to 149.0
   * - lanes' registers at their means
     - 595.6 to 628.3
     - 324.6 to 351.8
   * - clock gates' pins (not judged)
     - 482.0 to 573.2
     - 261.8 to 317.3
   * - registers behind the 45 gates
     - 612.2 to 644.6
     - 323.9 to 354.0
   * - ungated registers
     - 600.0 to 641.7
     - 315.8 to 355.8
   * - SRAM clock pins
     - 560.0 to 623.8
     - 297.7 to 343.8
   * - port registers ``chest_``
     - 612.6 to 638.3
     - 325.9 to 345.7
   * - port registers ``cand_``
     - 601.7 to 638.6
     - 317.6 to 350.8
   * - port registers ``rate_``
     - 615.4 to 635.9
     - 325.1 to 346.5
   * - all sinks
     - 560.0 to 644.6 (84.5 apart)
     - 297.7 to 355.8 (58.1 apart)

``ring_clk`` (96 sinks) arrives within 3.8 ps at SS and 3.3 ps at FF, inside its targets, in every layout below.

The top's power in that sign-off run, on the workload's activity at TT: 193.3 mW in all, of which 190.9 mW are the
lanes and SRAMs (their views; the SRAM part is an estimate) and 0.96 mW the clock network. Summed from the run's
per-instance figures, the top's standard cells draw 2.48 mW, its clock buffers 0.95 mW and its hold buffers 0.09 mW.

Where the hold buffers came from
--------------------------------

In release 1.1 the repair on global routes (``HOLD_SLACK_MARGIN`` = 10 ps) found 866 ends under hold, the worst at
-107.9 ps on a channel-estimate input. It reached a worst slack of +1.3 ps with 2,200 buffers and then went on to
4,298 without that slack moving, ending at +10.0 ps with 4,334: the repair pads every end that meets hold narrowly,
by more than the margin it is given.
The channel-estimate inputs got up to ten buffers each, where the routed layout shows +75 ps of hold at FF and +210 ps
at SS with nine. Two more causes were found on the way:

- The port budgets count from the mean clock arrival through the register nearest it, which the constraints name when
  they are read after the tree, on placement estimates. Global routing moved that register (in channel 0-1) away from
  the mean, and the stage's repair worked against the old one.
- The global-route estimates read the top's hold 8 to 10 ps worse than extraction: with margins of -1, -5, -8 and -12
  ps the ECO stage then measured +4.5, +3.7, +2.6 and +1.9 ps on extracted wires.

The flow now takes the port budgets again from a first global route and from the ECO stage's extraction, repairs hold
on global routes with a margin of -8 ps, and leaves the rest to the ECO stage, which mends any end under 2 ps on
extracted wires. All trials below start from the placed top of release 1.1, run to the final DEF, and are counted with
``make cell-count`` and ``make check-clock``.

.. list-table:: hold repair trials on release 1.1's tree
   :header-rows: 1
   :widths: 46 14 14 26

   * - repair settings
     - hold buffers
     - routed hold (ps)
     - note
   * - margin 10 ps (release 1.1)
     - 4,358
     - +9.5 (sign-off)
     - 4,334 on global routes
   * - budgets from a first global route, margin 10 ps
     - 3,910
     - +9.8
     - 3,886 on global routes
   * - the same, margin 0 ps, ECO margin 5 ps
     - 3,958
     - +5.5
     - padding went on past a worst slack of +5.8 ps
   * - margin -1 ps, ECO margin 5 ps
     - 2,336
     - +7.6
     - 1,633 on global routes, the ECO added about 700
   * - margin -1 ps, ECO margin 2 ps
     - 1,657
     - +4.5
     - ECO: nothing to mend
   * - margin -5 ps, ECO margin 2 ps
     - 1,535
     - +3.7
     - ECO: nothing to mend
   * - margin -8 ps, ECO margin 2 ps (kept)
     - 1,416
     - +2.6
     - ECO: nothing to mend
   * - margin -12 ps, ECO margin 2 ps
     - 2,018
     - +6.8
     - extracted +1.9 ps before the ECO, which added 777

Clock structures
----------------

The question was whether a shorter or better balanced tree would need fewer hold buffers. Three structures
were built and judged on the routed top.

*Structure 1: the stock builder from the west pin* (release 1.1's). The port drives a repeater in channel 0-1, the
builder builds the whole tree from there with the SRAM clock pins off the net, and the flow's mends follow (buffers
moved into the far channels and beside the clock gates, SRAM clocks two cells up, the builder's own evening out). Its
options were varied at the clock tree stage: ``-no_tree_balance`` and ``-max_skew 15`` gave the same tree (the builder
reports that its reserve for routing already takes up the limit); a sink cluster size of 24, a cluster diameter of 40
um and 100 um between buffers made it 60 to 90 ps deeper; ``-no_timing`` spread the ungated registers over 46 ps at SS
and missed setup by 35.6 ps (4,271 hold buffers). Evening the routed tree with the builder's repair at a 20 ps limit
left it at the same skew; the one round it made (102.6 ps, hold -8.3 ps) was taken back.

*Structure 2: a trunk of our own along the pin row* (``runs/top_clock_trunk.tcl``, which says how it was run), with stops in channel 0-1, at the centre's west edge, a root in
the centre's south band, at the centre's east edge and in channel 2-3 (BUFx24), each lane pin fed by a driver from the
stop beside it, and three branch heads (channel 0-1, centre, channel 2-3) for the top's sinks under the builder.

- With the builder given each branch and each gate's net to build, the gated branches were not balanced against the
  rest: at the tree stage the centre's gated registers came 240 to 328 ps at FF, the ungated ones about 205 ps.
- With the trunk held and the builder building below it, the centre balanced at 262 ps at FF (about 80 ps sooner than
  structure 1), but the lanes did not follow it.
- Routed with a 0.16 um wide rule on the trunk's M6 and M7, each hop across a lane still cost about 37 ps at FF. The
  lane pins came at 64.9, 105.6, 178.3 and 212.0 ps at FF (132.9, 195.0, 306.6 and 354.3 ps at SS), the lanes'
  registers at 200.0 to 347.1 ps at FF, and the sinks spread over 160.6 ps at FF and 232.5 ps at SS, with 2,291 hold
  buffers (margin -1 ps, ECO margin 5 ps).

Balancing the centre to the far lane would take about 85 ps of delay ahead of it at FF, which is structure 1's
insertion again. The far lane sets the insertion: its pin lies five hops from the west pin.

*Structure 3: the stock builder given only strong buffers* (BUFx4f to BUFx24, LVT). The tree came about 45 ps shorter
at SS, but the lane pins spread over 50 ps at SS. Routed (margin -1 ps, ECO margin 5 ps, SRAM clocks one cell up), it
missed setup by 3.8 ps, lane 1 and the ungated registers stood 62.5 ps apart at FF, the sinks spread over 97.5 ps at SS
and 66.6 ps at FF, and it took 2,814 hold buffers.

On structure 1 two more placements of its sinks were tried:

- The channel-estimate and candidate port registers' gates fed one tree level ahead (useful skew within sign-off's
  bound of 50 ps on port registers): their inputs took 157 fewer hold buffers, but the tree around them moved, the
  ungated registers spread over 48.6 ps at FF, and the total rose to 2,250.
- The SRAM clocks at their registers' own level, through two delay buffers past the word gate: the SRAM pins came
  inside the insertion window, but spread over 56 ps at FF, and the SRAM inputs took 804 hold buffers (total 2,674).

Structure 1 is kept, with the hold repair above. Its clock, described in the plan's "Clock distribution", still
misses the skew targets of ``make check-clock``: the SRAM clocks stand 15 to 45 ps ahead at FF on purpose, for their
inputs' 50 ps hold, and the builder spreads the ungated registers over 36 ps at FF where it spends skew on setup.

Release 1.2: the layout kept
----------------------------

``make signoff`` from a clean checkout of 78f7ed4 (release 1.2, ``doc/releases.rst``), with the figures of its own
``make cell-count`` and ``make check-clock``. Its final DEF is the one that the kept trial gave.

.. list-table:: hold buffers by the path they serve, before and after
   :header-rows: 1
   :widths: 52 24 24

   * - class
     - release 1.1
     - release 1.2
   * - channel-estimate inputs
     - 1,222
     - 791
   * - candidate inputs
     - 292
     - 225
   * - SRAM read data
     - 251
     - 0
   * - lane result buses
     - 920
     - 47
   * - lane load buses
     - 0
     - 0
   * - SRAM inputs
     - 162
     - 83
   * - scan hops
     - 127
     - 31
   * - other (between the centre's own registers)
     - 1,384
     - 239
   * - all hold buffers
     - 4,358
     - 1,416

The largest class left, the port inputs' 1,016, follows from the port budgets' 0 ps minimum against a clock about 340
ps deep at FF: an input must outlast the capture register's late edge, about 10% of the insertion past the early edge
of the register nearest the mean, plus the 10 ps uncertainty and the hold time (the plan's "Clock distribution").

.. list-table:: the top before and after (sign-off figures; power on the workload's activity at TT)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.2
   * - cells placed (added by the layout)
     - 35,101 (9,613)
     - 32,130 (6,648)
   * - standard cell area
     - 5,102 um2
     - 4,836 um2
   * - setup slack at SS / hold slack at FF
     - +22.9 ps / +9.5 ps
     - +61.8 ps / +2.1 ps
   * - power, all (lanes and SRAMs by their views)
     - 193.34 mW
     - 193.30 mW
   * - the clock network's share (sign-off's clock power)
     - 0.964 mW
     - 0.961 mW
   * - the top's standard cells, the clock buffers, the hold buffers
     - 2.475, 0.946, 0.092 mW
     - 2.430, 0.944, 0.042 mW
   * - leakage (sign-off's figure for the top)
     - 0.677 mW
     - 0.679 mW
   * - ``core_clk`` spread of all sinks, SS / FF
     - 84.5 / 58.1 ps
     - 79.5 / 54.7 ps

The recovery is in area and cell count: the hold buffers drew 0.05 mW less, and the top's own cells are a small part of
its power, which the lanes and SRAMs make. The hold slack at FF is now +2.1 ps where release 1.1 had +9.5 ps: the 7
ps of margin that the repair left in release 1.1 cost about 2,900 buffers, and sign-off's hold check keeps its own 10
ps uncertainty.

The 1.1 GHz tree's ends
-----------------------

Release 1.5's 1.1 GHz top (``make signoff`` at c3a8909) missed release 1.3 on three items of ``make
check-clock-against``: all sinks 102.8 ps at SS, the SRAMs against the ungated registers 84.3 ps at SS, and the scan
pairs 38.2 ps at FF. We took its routed DEF and the tables of its ``make checks-1100``, and traced the clock path of
the sinks at each end of the spread in a session of our own, with the clock report's arrivals (midway between early
and late, a lane at its pin plus the mean of its view). The share of an end is how far it stands beyond the next sink
that no other listed cause sets.

.. list-table:: the all-sinks spread of release 1.5's top by cause (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - end and cause
     - SS
     - FF
   * - early: store banks 2 and 3, clocked one buffer up (546.7, 299.3)
     - 22.3
     - 2.1
   * - early: stage 0's result gate, two buffers deep (569.0, 301.4)
     - 28.9
     - 11.2
   * - late: lane 1's registers behind its delay buffer (649.5, 343.6)
     - 3.6
     - 0.6
   * - late: lane 3's registers (628.3, 352.8)
     - 0
     - 3.3
   * - late: lane 3's stage load gate (645.9, 349.5)
     - 5.0
     - 5.9
   * - late: lane 0's stage load gate (640.9, 338.8)
     - 9.9
     - 0
   * - the 10% slew margin
     - 0
     - 0
   * - the rest, between the ungated and port registers (597.9 to 631.0, 312.6 to 343.0)
     - 33.1
     - 30.4
   * - all sinks
     - 102.8
     - 53.6

Both the SRAM and the gate shares are larger at SS. The SRAM buffer is fed by a long wire from the net above the
store's word gate, and wire slows less from FF to SS than cells do: the banks stood 7 to 41 ps ahead of their input
registers at FF, where hold binds, but 38 to 76 ps ahead at SS. The worst hold into them at FF was 13.5 to 34.4 ps.
Their shortest input path (clock to QN, an inverter and 3 ps of wire) takes 70.9 ps at FF, which covers the 50 ps
hold, the 10 ps uncertainty and the derates with the SRAM clocked together with its registers (the plan's "Clock
distribution"). The load gates of stages 0 and 3 have three buffers behind the gate (about 125 ps at SS) where most
gates have two, and stage 0's result gate has two behind a gate fed early.

The slew margin has no share in this tree. Only ``repair_design`` reads it, in placement and at global route, and it
leaves clock nets to the tree builder, so from release 1.5's placement the tree does not depend on it. The tree of
release 1.5 without the margin (76.3 ps) came from a placement of its own, with its ends elsewhere (stage gates at
676.1 ps). We keep the 10% margin for the sign-off slew reason that set it. A layout without it from the same
placement was not run.

Each cause is now taken by a setting of the 1.1 GHz part (``flow/bd_eval_1100/config.mk``), acted on by the tree step
on global-route estimates. ``BD_SRAM_CLOCK_LEAD = 0`` puts BUFx2 buffers in front of each SRAM's own until it leads
its earliest input register by 0 to 10 ps at FF. ``BD_GATE_LATE = 12`` feeds a gate from the net above its first
buffer when its registers stand more than 12 ps after the ungated mean at SS, and ``BD_GATE_EARLY = 30`` puts a BUFx4
behind a gate whose registers stand more than 30 ps before it. Lane 1 keeps its delay buffer, because without it
lane 1's results missed flat hold at FF by 8.4 ps (records "Speed grade", run i0). The 1.0 GHz top sets none of these.

Every run below starts from release 1.5's placement and lane (``make top-1100-gds`` from the clock tree on, four
threads), and is judged by ``make check-clock``, ``make check-clock-against`` and ``make check-hold-buffers``. The
first try fed a late gate from higher up and left its old buffer driving nothing, which the clock report refused (1
of 515 clock nets without wire); the step now removes such a buffer.

.. list-table:: trees from release 1.5's placement
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - run: SRAM lead, gate bounds late and early
     - all sinks SS / FF (ps)
     - worst functional pair, SS (ps)
     - scan pairs FF (ps)
     - hold buffers
     - ECO after, setup and hold (ps)
     - items worse than release 1.3
   * - 2: 10 ps, 20 and 20 ps
     - 97.4 / 44.8
     - 90.2
     - 33.7
     - 952
     - +4.0, +12.1
     - 2
   * - 3: 10 ps, 15 and 30 ps
     - 98.9 / 45.1
     - 75.4
     - 35.2
     - 912
     - +25.2, +12.0
     - 1
   * - 4: 0 ps, 12 and 30 ps (kept)
     - 70.1 / 39.0
     - 55.8
     - 37.9
     - 897
     - +16.5, +12.1
     - 1

Runs 2 and 3 left store banks 0 and 1 one buffer up, since the estimates put them 10.5 and 12.3 ps ahead at FF, and
those two banks at 556.9 to 560.3 ps held the SS spread near 100 ps. In run 4 every bank took one or two buffers, and
the SS spread runs from store bank 1 at 582.8 ps to lane 1's registers at 652.9 ps. At FF it runs from 316.1 ps to
lane 3's registers at 355.0 ps, which sit behind the long hop to lane 3's pin and which no setting here moves. The
one item still worse than release 1.3 is that hop: the FF scan pair between the load gate of ``u_dispatch.g_load[0]``
and lane 3, 37.9 ps against 36.0 ps.

.. list-table:: the 1.1 GHz top's clock before and after (``make check-clock``, ``make check-hold-buffers``; release 1.6 from
   ``make signoff`` at 79c7b7e)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure
     - release 1.3
     - release 1.4 (run h)
     - release 1.5
     - run 4
     - release 1.6
   * - all sinks, SS (target 60 ps)
     - 79.5
     - 60.7
     - 102.8
     - 70.1
     - 80.0
   * - group pairs linked by functional paths, SS
     - 79.5
     - not recorded
     - 84.3
     - 55.8
     - 80.0
   * - group pairs linked by scan paths, FF
     - 36.0
     - not recorded
     - 38.2
     - 37.9
     - 48.3
   * - all sinks, FF (target 30 ps)
     - 54.7
     - 35.2
     - 53.6
     - 39.0
     - 52.8
   * - arrivals at SS (window 540 to 660 ps)
     - 558.6 to 638.1
     - not recorded
     - 546.7 to 649.5
     - 582.8 to 652.9
     - 582.0 to 662.0
   * - arrivals at FF (window 300 to 360 ps)
     - 297.5 to 352.2
     - not recorded
     - 299.3 to 352.8
     - 316.1 to 355.0
     - 309.4 to 362.2
   * - hold buffers (limit 1,500)
     - 1,416
     - 1,492
     - 962
     - 897
     - 1,247
   * - sign-off setup at SS, hold at FF
     - at 1.0 GHz, not compared
     - +20.9, +1.8 ps
     - +41.7, +6.8 ps
     - +26.3, +7.5 ps
     - +20.3, +5.6 ps

Run 4 is better than release 1.3 on all sinks at both corners and meets the 60 ps target on the functional pairs at
SS, but it stays 9.4 ps over release 1.4's SS spread and 3.8 ps over its FF spread, and it misses the targets of 60
and 30 ps. Every sink lies inside both insertion windows. Its setup and hold come from ``signoff run
signoff/bd_eval_1100.toml --only slack,clocks``, which passed both groups. Setup at SS is 15.4 ps less than release
1.5's, and the ECO stage left every end at 12 ps of hold or more on its own extraction.

The same steps on the second placement, with the field groups, gave release 1.6's column: better than release 1.5
on all sinks, but with four clock gates up to 2.2 ps past the late edge of the windows and the ungated registers
spread over 68.9 ps at SS and 48.1 ps at FF (run record "Second layout of the 1.1 GHz part").

The 1.0 GHz top's clock tree stage, run at four threads with the step before and after these changes, wrote the same
DEF (md5 2693c78c...), so release 1.3's levels keep their layouts.

Flat timing across both levels (``make check-flat``) passes on run 4 at SS and FF, 1,044 boundary checks each: flat
setup +20.8 ps and hold +26.2 ps at SS, hold +7.0 ps at FF. The top's side of it is not sign-off's export: its
netlist was written from the final DEF and its parasitics are the extraction of ``make check-clock``, with release
1.5's lane netlist and parasitics from its sign-off run.

Not run on run 4: the rest of the sign-off (DRC, LVS, equivalence, electrical, IR drop, power), the other checks of
``make checks-1100`` (spares among them), and the ECO'd top. Since the layout behind run 4 has other clock buffers than
release 1.5's, the spare lists and the ECO'd top must be made again from it.
