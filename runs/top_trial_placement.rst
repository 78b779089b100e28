Top-level trial placement
=========================

The top was synthesized with the lane as a macro of its timing view and taken through floorplan, global and
detailed placement and a first setup repair on placement parasitics (``make top-place``). Timing is the
functional mode at the slow corner with ideal clocks (``make top-report``), and congestion is a global route of
the placed database before the clock tree. The lane views were written from the lane's placed database, whose
clock is still ideal, and the SRAMs have typical views only, so every figure here is an estimate.

Outline
-------

The lane abstract that this run used is 115.99 x 105.03 um, not the planned 86 x 104 um, so the strip came out
longer than the plan's 5:1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - lanes
     - 4 x 115.99 um
   * - channels
     - 2 x 8.64 um
   * - centre
     - 185.92 um (2 x 2.16 gap, 4 x 33.25 store, 2 x 24.30 column)
   * - core
     - 667.17 x 105.03 um (389 rows, 21.03 um band under the stores)
   * - die
     - 671.49 x 109.35 um with 2.16 um margins, aspect 6.14

Results
-------

The third column is the same layout once the lane views came from a lane with a clock tree (built in the view's
own session, since the lane's database has none yet), which gives the lane's clock pin a root buffer's load and
an insertion delay of about 180 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 18 16

   * - figure
     - first trial
     - after the fixes
     - lane views with a tree
     - target
   * - standard cells (taps aside)
     - 29,228
     - 28,667
     - 29,291
     -
   * - SLVT share
     - 6.8%
     - 6.0%
     - 4.5%
     - at most 32%
   * - cell area (um2)
     - 4,567
     - 4,530
     - 4,574
     -
   * - WNS, ``core_clk`` (ps)
     - -292
     - -16
     - -17
     - -50
   * - WNS, raw reset bound (ps)
     - -761
     - -309
     - -8
     - 0
   * - TNS, all groups (ps)
     - -13,441
     - -893
     - -25
     -
   * - worst hold, ideal clocks (ps)
     -
     - +19
     - +19
     -
   * - global-route overflow (tracks)
     -
     - 1,531 on 1,440 edges
     - 1,511 on 1,382 edges
     -

Failing paths
-------------

The first trial put the far lanes' stage registers in channel regions. The placer then kept every other cell out
of the channels, so the inverters between the stage registers and the lane pins, the stages' clock gates and the
repeaters of the west pins landed in the centre, 120 um from their loads::

    g_stage[0].u_stage.lane_ld_data[83]/QN   36.4 fF   575.8 ps slew
    _27910_/Y (INVx1, placed in column A)    31.3 fF   to u_lane0/ld_data[83]
    slack -109.0

The stage registers are now placed by query beside their lane pins, each channel is a fence for its stage's
registers and gates, and the repeaters that repair puts over a lane or in its channel join that fence before
legalization. The channels then hold 261 stage registers each and the cells around them, and
``make top-check`` finds no other logic there.

Scan ports and ``scan_en`` had been timed at 1 GHz with 40% port budgets; they bound the core cycle by 292 ps
although they only move at 100 MHz. The scan ports now have a nominal 50 ps outside delay in the functional
mode, and in the flow the test controls get ten core periods for setup.

The floorplan and post-placement repair steps did not read the dont-use list and used 8,189 of the small xp
cells. The list is now set in both steps.

What is left
------------

The raw reset ``core_rst_n`` to the lane pins missed its one-cycle bound by 130 to 309 ps with views of the
lane without a tree. Those asked for 811 ps of setup at ``core_rst_n``, because inside the lane the raw reset
passes the test-mode bypass and reaches the synchronous reset logic of the sequencer (778 ps in the lane alone).
With the tree's insertion delay the lane asks for 487 ps, and lane 3, at the far end of the strip from the west
pin, still misses by 8 ps. The lane should keep its raw reset short behind the pin.

The worst ``core_clk`` paths are in the rate unit::

    u_rate.u_engine.im_abs[30]/D      slack -15.7
    u_rate.u_engine.table_step[15]/D  slack  +27.8
    u_rate.u_frame.sum[25]/D          slack  +31.0

They come from the multiply and sum chains of ``rate_engine`` and the group sum of ``rate_frame``, each about 25
gates of full adders and AND-OR cells in one cycle. Synthesis also shows ``rate_ready`` driving the frame
registers through eight gates after its 450 ps budget (-198 ps before repair). These want a register stage in
``rate_engine``'s multiplier, the group sum split over two cycles, and ``rate_ready`` taken into a register (a
skid buffer) before it fans out.

Congestion is horizontal, over the two middle stores and in the band under them (M6 1,179 of the 1,531 tracks).
Every load pipeline reads all four banks, so the read words cross between the two logic columns, and over the
stores M6 is the only horizontal layer. Selecting the beat in each column before the crossing would halve the
wires that cross. A wider centre (34 um columns) raised M6 overflow to 1,455 and was dropped, and narrower M8
straps freed too little M6 to matter.

Clock tree trial
----------------

A first clock tree (``make top-cts``) was built from the west pin with the SRAM clock pins moved onto the
nearest leaves of the ungated register tree. Its root came to the centre's west edge in the band, and the SRAMs
hang 2 to 54 um from their leaves. A tree of our own from a root in the middle of the centre was tried first:
the builder then leaves the gated branches unbalanced, and flops behind the stage clock gates came 420 ps after
the lane pins. In the flow's constraints, where ``scan_en`` is free, setup ends at -70 ps and hold at -62 ps, but
hold repair stopped at its buffer limit after 6,293 buffers (7,120 hold buffers in all), most of them on scan
inputs between flops of different gated branches, which differ by up to 320 ps. The tree needs the gated
branches balanced before hold repair, and the chains ordered by clock gate.

Not run here: routing, extraction and every check that needs them.
