Lane sign-off run
=================

The QR lane was taken from its synthesized netlist to GDS with the make
targets (``make lane-floorplan``, ``lane-place``, ``lane-cts``, ``lane-route``,
``lane-gds``), each stage saved as a database and a DEF, on 6 threads. Its
views come from ``make lane-views`` and its picture from ``make lane-image``.
The whole sign-off ran with ``signoff run signoff/qr_lane.toml -j 6``, and the
checks that failed were run again after their fixes with
``--only GROUP --out build/qr_lane/so_GROUP``.

Outline for the 5:1 strip
-------------------------

The top is a strip of four lanes, two 8.64 um channels, the 185.92 um centre
and 2.16 um margins, as high as one lane plus its margins. With the lane's
core area fixed by the 52% target (11,972 um2 for this netlist) and a
0.54 um lane margin, a top die width of 5 times its height gives
5 h\ :sup:`2` - 184.84 h - 4 A = 0 for the lane core height h and core area A.
That gives
h = 118.08 um, which we round to 437 rows (117.99 um). The core is then
101.47 um wide, the lane die 102.55 x 119.07 um and the top die
617.70 x 123.39 um, an aspect of 5.01 against 6.14 before. The floorplan step
prints this derivation on every run, so a new netlist shows at once whether
the height still fits.

Stages
------

Timing before sign-off is the flow's own, at the slow corner for setup and
the fast corner for hold, with the test controls free so that shift paths are
repaired too.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - stage
     - setup WNS
     - hold WNS
     - overflow
     - cell area
   * - placed, ideal clocks
     - -5.4 ps
     - -10.4 ps
     -
     - 4,684 um2
   * - clock tree and repair (150 setup, 2,381 hold buffers)
     - +16.9 ps
     - +10.0 ps
     -
     - 4,867 um2
   * - global route and repair (534 hold buffers)
     - +12.2 ps
     - +10.4 ps
     - 13 tracks on 13 edges
     - 4,986 um2
   * - detailed route
     - +17.8 ps
     -
     - 0 faults
     - 4,986 um2

The placed lane missed by 5.4 ps in one accumulator bit of the norm unit
(``u_norm.norm_acc[29]``), so we went on to the tree, where repair met setup
with 17 ps to spare. Global routing left 13 gcell edges one track over, all
beside the north-west register file's pin edge (98% at most, with free tracks
nearby), and detailed routing ended with no faults.

Sign-off
--------

The first whole run (17 minutes) failed seven checks. Five came from the
layout scripts or the constraints, and each was fixed and run again alone.
The mutant check belongs to the bench (see below), and the record check
failed only because ``runs/signoff.csv`` had no row for the lane yet.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - check
     - figure
     - cause and fix
   * - structure
     - drivers on ``scan_out[0]``
     - Synthesis shares one tie net among the eight scan outputs and a
       constant register input. The scan stitch moved the ports to their new
       buffers but left the tie net under the port's name, which the netlist
       then read as the port. The net is now renamed.
   * - equiv, rtl
     - 1 of 5,734 registers (``u_result.data[62]``)
     - The same tie net, read as the port, fed that register's D input.
   * - crossings
     - ``other/core_rst_n`` matches nothing
     - The entry for the shift mode's reset bypass was never used, because
       only the functional mode is searched. It was removed.
   * - slack
     - -390 ps at SS, shift mode, ``core_rst_n`` to ``res_valid``
     - The raw reset was bounded to 4,000 ps in shift mode, which the 40%
       output budget used up entirely. It is now bounded to one shift cycle,
       as in the functional mode.

::

  FAIL  structure    5 of 6 items passed, 40 s
          fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
  FAIL  slack        33 of 36 items passed, 175 s
          fail output_setup/shift/SS: -0.39033 ns (at least 0), core_rst_n to res_valid; 2 of 138 endpoints miss
  FAIL  equiv        5 of 6 items passed, 265 s
          fail registers: 1 of 5734 registers' next states differ from the synthesised netlist: u_result.data[62]

After the fixes::

  PASS  structure    6 of 6 items passed, 26 s
  PASS  crossings    3 of 3 items passed, 46 s
  PASS  slack        36 of 36 items passed, 107 s
  figures: period_ns=1 setup_slack_ns=0.023748 hold_slack_ns=0.006092
  PASS  equiv        6 of 6 items passed, 21 s

The second whole run, on the fixed layout, wrote its figures to
``runs/signoff.csv`` (``--record``) and ended open, with the mutant check as
the only failure and that on the pending list::

  PASS  slack        36 of 36 items passed, 202 s
  PASS  drc          3 of 3 items passed, 756 s
  PASS  ir           2 of 2 items passed, 762 s
  OPEN  mutants      1 of 2 items passed, 1005 s
  SIGNOFF OPEN qr_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - target
   * - setup slack, functional, SS
     - +23.7 ps
     - 0
   * - hold slack, FF (``scan_in[6]`` to the first flop of chain 6)
     - +6.1 ps
     - 0
   * - hold slack, FF, register to register
     - +8.2 ps
     - 0
   * - clock latency, skew, slew at TT
     - 260 ps, 19.9 ps, 30.8 ps
     - slew 60 ps
   * - placed cells (fill and taps aside), synthesized cells
     - 31,867, 27,007
     -
   * - cell area, register files
     - 4,912 um2, 1,124 um2
     -
   * - utilization
     - 51.0%
     - 52%
   * - router and DRC faults
     - 0, 0
     - 0
   * - antenna
     - not judged (the kit has no antenna rules)
     -
   * - static IR drop
     - 0.26% (1.85 mV)
     - 1.0%
   * - power at TT (register files 27.0 mW)
     - 39.3 mW
     -

The worst setup path is in the norm unit and the worst hold path enters at a
scan input, whose driver in the top adds its own clock-to-output. Flat timing
has read hold inside a block 4 to 6 ps worse than the block alone, which the
register-to-register margin still covers.

Open
----

The mutant check fails: 22 of 30 mutants were caught (73%, bar 85%). The
survivors are in the MAC operand and result saturation bounds, a low product
bit and the weight length of the norm unit, and idle states of the sequencer.
The same eight survived a trial in which the lane unit testbench, which
checks every ``res_`` word against the model bit for bit, was added as a
second bench, so they sit in logic that normalized loads never reach or that
later rounding drops. The bench and the RTL lie outside the layout. The next
fix is a load that drives the saturation, or taking out bounds that the
normalization makes dead.

Views
-----

``make lane-views`` writes the abstract ``build/qr_lane/views/qr_lane.lef``
and the timing views ``qr_lane_ss.lib``, ``qr_lane_tt.lib`` and
``qr_lane_ff.lib`` beside it, from the routed database, each corner in a
session of its own on extracted parasitics. The views are written without
port drivers and with ``test_mode`` and ``scan_en`` free, so the scan arcs
stand beside the functional ones. Clock to ``res_data[0]`` reads 370, 255 and
190 ps at SS, TT and FF.
