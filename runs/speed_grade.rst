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

Release 1.3's tree missed its skew targets at 79.5 and 54.7 ps. Run h's misses them at 60.7 and 35.2 ps and is no
worse on any item (``make check-clock-against``). The top's ports, pins, pin order and outline are release 1.3's in
every run (sign-off's frozen item).

What is left
------------

- The top's hold buffers stand at 1,492, 8 under the ceiling, and its hold slack at +1.8 ps, both as thin as release
  1.3's. A layout that moves the delayed lanes' result paths can pass the ceiling.
- The lane's timing view misjudges the result arcs behind a clock delay buffer. The margin in the ECO stage covers the
  measured 52 ps, but the view itself is not mended.
- The clock tree misses its skew targets, as release 1.3's does, though by less.
- Runs b and c were judged on the clock alone, and runs b, c and g were not run through sign-off.
