1.1 GHz speed grade: layout runs
================================

This record holds the runs that decided the layout of ``qr_lane_1100`` and ``bd_eval_1100`` (the 1.1 GHz speed grade
document). Both levels start from the 1.0 GHz scripts, with the constraints at 909 ps. The lane closed on its first
run. The top took eight runs, all on the working build at 8 threads between commits 6ddd77a and 0bdd53c, each judged
by sign-off's slack, electrical and frozen items, ``make check-clock`` with ``make check-clock-against`` and ``make
check-flat`` against the lane's first run. The run of each setting is named by a letter below. The settings of run h
are those committed at 0bdd53c, and ``make signoff`` from a clean checkout gave the release's figures
(``doc/releases.rst``).

The lane
--------

Synthesis at 909 ps, with the flow's own sizing and threshold swaps in repair and nothing else changed, closed the lane
at its first run. Synthesis rebuilt the norm unit's operand select and multiplier, so the five ``queue_head`` to
``mul_high`` endpoints that the plan could not close by swaps alone came out with 31.9 to 54.9 ps (``make
speed-plan`` on that run). No useful skew and no retiming was needed.

.. list-table:: the lane, release 1.3 and the first 1.1 GHz run (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``qr_lane`` (1.0 GHz)
     - ``qr_lane_1100``
   * - setup slack at SS
     - +26.1 ps
     - +15.1 ps (a norm register)
   * - hold slack at FF
     - +9.1 ps
     - +6.7 ps
   * - endpoints under 40 ps of slack
     -
     - 104 (MACs 59, norm 45)
   * - cells, SLVT share
     - 32,270, 9.1%
     - 32,782, 10.8%
   * - hold buffers
     - 3,107
     - 2,976
   * - power on the workload
     - 40.5 mW
     - 44.8 mW

The lane's pins and abstract are those of release 1.3, byte for byte, so the top keeps its floorplan.

The top
-------

The top's first run kept every 1.0 GHz setting. Sign-off passed at once, with +4.5 ps of setup and +4.5 ps of hold,
but it took 2,219 hold buffers. The ECO stage had found one end at 1.9 ps against its 2 ps margin, and the repair
padded every end that met hold narrowly, 874 buffers for that one end. The ECO stage now mends only the ends that miss
(run b, 1,346 hold buffers).

Run b's clock tree was worse than release 1.3's. The tree stood 31 ps shallower, and the SRAM clock pins, fed two
buffers up from their registers' leaf, came out at 524.6 ps at SS, under the 540 ps window, with the all-sinks skew at
85.9 ps. Feeding them one buffer up (run c) cut the skew to 61.4 and 34.3 ps, but the tree then stood 57 ps shallower
than release 1.3's, with the SRAM pins and lane 1's registers just under the windows. One repeater more in front of the
trunk (run d) delays every sink alike and put all of them inside.

Run d passed sign-off (+21.4 ps setup, +1.1 ps hold) and the clock comparison, but flat timing missed hold at both
corners::

    MISS flat timing: SS hold: flat WNS -16.6 ps      (chest_data[56] to u_store.g_entry[1].data[56])
    MISS flat timing: FF hold: flat WNS -10.4 ps      (u_lane1 result bus, 26 ends)

Lanes 1 and 2 stood 35 and 24 ps ahead of the top's ungated registers at SS, in balance at FF. Flat timing takes the
mean clock arrival over all registers, most of them in the lanes, as the reference of the port budgets, so the
reference moved 43 ps earlier than in the top alone, and the channel-estimate inputs lost that much hold. A delay
buffer on every lane's clock pin (run e) overshot: lane 3 ended 38 ps late, the scan pairs at FF were 41.0 ps apart
(release 1.3: 36.0) and a rate unit path missed setup by 6.3 ps. Run f delays lanes 1 and 2 only, and its setup repair
aims 20 ps beyond zero, since the worst setup had ranged from -6 to +21 ps between runs. Flat timing at SS then passed.

Lane 1's result bus still missed hold at FF by 6.0 ps in flat timing while the top alone gave it +21.6 ps. The lane's
timing view reads the result arcs of a lane whose clock pin carries a delay buffer 14 to 52 ps later than flat timing
does (lanes 1 and 2), against 2 to 24 ps for the others. Holding the takers of those lanes' results to 35 ps more hold
in every stage's constraints (run g) took 2,412 hold buffers, so the extra margin went into the ECO stage alone, on
extracted wires, where only the ends that miss are mended (run h): 255 more buffers, 1,492 in all.

.. list-table:: the top's runs (sign-off slack; clock skew of all sinks at SS and FF; flat WNS)
   :header-rows: 1
   :widths: 6 30 9 9 9 13 12 12

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - hold buffers
     - skew (ps)
     - flat SS
     - flat FF hold
   * - a
     - 1.0 GHz settings at 909 ps
     - +4.5
     - +4.5
     - 2,219
     -
     -
     -
   * - b
     - ECO mends missed hold only
     -
     -
     - 1,346
     - 85.9 / 48.7
     -
     -
   * - c
     - SRAM clocks one buffer up
     -
     -
     - 1,103
     - 61.4 / 34.3
     -
     -
   * - d
     - one trunk repeater more
     - +21.4
     - +1.1
     - 1,174
     - 63.6 / 34.2
     - hold -16.6
     - -10.4
   * - e
     - delay buffer on every lane (taken back)
     - -6.3
     - +2.8
     - 1,126
     - 67.2 / 49.2
     - setup -6.3
     - -7.7
   * - f
     - lanes 1 and 2 delayed, setup margin 20 ps
     - +20.9
     - +1.8
     - 1,238
     - 60.7 / 35.2
     - pass
     - -6.0
   * - g
     - result takers' margin in every stage (taken back)
     -
     -
     - 2,412
     -
     -
     -
   * - h
     - result takers' margin in the ECO stage
     - +20.9
     - +1.8
     - 1,492
     - 60.7 / 35.2
     - pass (+14.7)
     - +1.8
   * - i0
     - no lane delayed, from run h's placement (taken back)
     - +35.6
     - +2.3
     - 1,206
     - 63.2 / 33.3
     - pass (+5.5)
     - -8.4
   * - i1
     - lane 1 delayed alone, from run h's placement
     - +36.5
     - +3.5
     - 1,274
     - 54.5 / 31.5
     - pass (+16.2)
     - +2.6

Release 1.3's tree missed its skew targets at 79.5 and 54.7 ps. Run h's misses them at 60.7 and 35.2 ps and is no
worse on any item (``make check-clock-against``). The top's ports, pins, pin order and outline are release 1.3's in
every run (sign-off's frozen item).

Lane delay buffers judged again
-------------------------------

Run d's SS hold miss on the channel-estimate inputs was measured against flat timing's port reference, which counted
from the mean over every register of the hierarchy, the lanes' included. Flat timing now counts the top's port budgets
from the top's own registers, as the top's sign-off does (the flat timing record, "Port reference of the top"). Timed
so, run d's flat hold at SS is +1.1 ps, so that miss no longer speaks for the delay buffers. We judged them again on the
paths they act on: the register-to-register paths between the top and each lane, in flat timing with both levels' routed
netlists and extracted parasitics, setup and hold at SS and FF.

Beside run h (release 1.4's top, lanes 1 and 2 delayed), two tops were laid out from its placement, with the clock
tree and every later stage run again: run i0 with no delay buffer and run i1 with lane 1 alone delayed. Each came from
``make top-1100-gds`` with ``BD_1100_BUILD`` set to a folder of its own and the lane delay settings on the command
line, and was judged by sign-off's slack, electrical and frozen items (``signoff run --only slack,electrical,frozen``
with its own ``--out``), ``make check-clock check-clock-against``, ``scripts/hold_buffers.py`` and flat timing with
both sides judged at both corners. Note that ``BD_LANE_DELAY_LANES`` also names the lanes whose result takers the ECO
stage holds to 35 ps more hold, so run i0 has no such margin and run i1 has it on lane 1 alone.

.. list-table:: worst register-to-register slack between the top and each lane, flat (ps, in: top to lane, out: back)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - lane
     - run h, FF hold in / out
     - run i0, FF hold in / out
     - run i1, FF hold in / out
     - run i0, SS hold out
     - run i1, SS hold out
   * - 0
     - +57.7 / +13.0
     - +49.4 / +18.0
     - +60.1 / +10.1
     - +41.4
     - +30.7
   * - 1
     - +53.2 / +6.2
     - +67.6 / **-8.4**
     - +54.3 / +3.7
     - +5.5
     - +32.5
   * - 2
     - +43.3 / +19.0
     - +61.6 / +2.8
     - +63.4 / +2.6
     - +23.0
     - +22.7
   * - 3
     - +51.7 / +6.7
     - +51.1 / +11.6
     - +53.2 / +5.8
     - +47.5
     - +34.7

Setup is far from binding on these paths: the worst is +408.8 ps at SS in run h, +446.9 ps in run i0 and +415.6 ps in
run i1, each on lane 1's ``res_valid``, and more than +630 ps at FF. Hold into the lanes keeps at least 43 ps at FF
and 99 ps at SS in every run. The paths that decide are the lanes' results into the top's channel registers at FF.

.. list-table:: the top in each run
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run h (lanes 1, 2)
     - run i0 (none)
     - run i1 (lane 1)
   * - sign-off setup, hold (top alone)
     - +20.9, +1.8 ps
     - +35.6, +2.3 ps
     - +36.5, +3.5 ps
   * - sign-off electrical
     - pass
     - fail (``chest_valid``, see below)
     - pass
   * - hold buffers (limit 1,500)
     - 1,492
     - 1,206
     - 1,274
   * - all-sinks skew at SS, FF (targets 60, 30 ps)
     - 60.7, 35.2 ps
     - 63.2, 33.3 ps
     - 54.5, 31.5 ps
   * - clock misses, against release 1.3
     - 4, none worse
     - 5, none worse
     - 2, none worse
   * - lane registers ahead of the top's ungated ones at SS (lanes 0 to 3)
     - 27.8, 3.9, -20.1, 0.8 ps
     - 16.9, 34.1, 23.7, -1.8 ps
     - 29.8, 7.3, 24.8, 0.2 ps
   * - flat WNS, SS setup and hold
     - +15.1, +14.7 ps
     - +15.1, +5.5 ps
     - +15.1, +16.2 ps
   * - flat WNS, FF setup and hold
     - +248.7, +1.8 ps
     - +232.9, **-8.4** ps
     - +234.6, +2.6 ps

Without delay buffers, lane 1's results miss hold at FF by 8.4 ps (``u_lane1/res_data[62]``), the only path between
the top and a lane that misses, and at SS two of its result bits go 39.1 and 47.3 ps past the top's hold budget
against the 30 ps allowed. Lane 1's registers are clocked 34 ps ahead of the top's ungated registers at SS there. Lane
2, 24 ps ahead, keeps +2.8 ps at FF and +23.0 ps at SS without a delay buffer, and lanes 0 and 3 keep +18.0 and
+11.6 ps. So lane 1 keeps its delay buffer and lane 2 loses its own (``flow/bd_eval_1100/config.mk``). Run i1 meets
hold on every such path at both corners, its worst being lane 2's results at +2.6 ps at FF, which is also the flat
WNS. Against run h it has 218 fewer hold buffers, more setup and hold slack alone, and the first 1.1 GHz tree that
meets the 60 ps SS skew target. Its FF skew is 31.5 ps against the 30 ps target (run h: 35.2 ps), between the SRAMs
and the store's word gate.

The ECO stage's extra hold margin on the delayed lanes' result takers follows ``BD_LANE_DELAY_LANES``, so it now covers
lane 1 alone. It stands for the lane's timing view, which reads the result arcs behind a clock delay buffer later than
flat timing does. Lane 2's result takers lose it together with the buffer, and flat timing shows them at +2.6 ps at FF
without it. If the view's result arcs are mended and the margin taken out, lane 1's results in run i1 would have to be
judged again, since the margin drew part of their hold repair.

Run i0 also failed sign-off's electrical item on its own layout: the input buffer of ``chest_valid`` was taken out by
the repair at global routing, after a hold buffer had been put in front of it at the clock tree stage, so the port met a
gate directly. The flow does not keep port buffers through repair. Runs h and i1 kept theirs, but any layout change can
meet this again. The ECO stage's own timing of run i1 ended at -1.6 ps of setup on the flow's constraints, where
sign-off measured +36.5 ps (run h: +1.0 ps in the ECO stage, +20.9 ps in sign-off). Flat timing was run on the sign-off
runs' netlists and parasitics of each top with release 1.4's lane. The flat figures of runs i0 and i1 count from the new
port reference, those of runs d to h from the old one.

What is left
------------

- Run i1's figures come from its variant build. The committed settings rebuilt the same final DEF, byte for byte, from
  the floorplan on, but no ``make signoff`` of a clean checkout has run on them. Its top's hold slack is +3.5 ps alone
  and +2.6 ps in flat timing, with 1,274 hold buffers of the 1,500 allowed (run h: +1.8 ps and 1,492).
- The lane's timing view misjudges the result arcs behind a clock delay buffer. The margin in the ECO stage covers the
  measured 52 ps on lane 1, but the view itself is not mended.
- The clock tree misses its FF skew target by 1.5 ps (run i1), as release 1.3's misses both by more.
- The flow does not keep port buffers through repair (run i0's ``chest_valid``).
- Runs b and c were judged on the clock alone, and runs b, c and g were not run through sign-off.
