Second layout of the 1.1 GHz part
==================================

Release 1.5's record left five causes for a new layout of ``qr_lane_1100`` and ``bd_eval_1100``: flat timing without
the lane-crossing wires, a hold margin and a clock delay buffer that partly stood for those wires, the flow's
extraction against sign-off's, a clock tree that the spare groups had made worse, and three spare findings (SP1, SP3,
SP4). Each has a record of its own, and this one joins them into the layout that release 1.6 signs off.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - cause
     - change
     - record
   * - flat timing read 1,124 crossing nets without wires
     - each crossing net joined from both levels' SPEF, and the check stops on a driver without wires
     - "Flat timing across both levels"
   * - lane 1's result takers held 35 ps above every other end
     - no margin in the ECO stage
     - this record, and "Flat timing across both levels"
   * - the flow's extraction reads FF hold up to 8.9 ps kinder near the limit
     - no setting changed, the 12 ps pad kept with the measured reason
     - "Extraction of the 1.1 GHz top against sign-off's"
   * - SRAM clocks 38 to 76 ps ahead of their registers at SS, gates 29 to 41 ps off
     - SRAM clocks at most 10 ps ahead at FF, clock gates balanced on global routes
     - "Top clock", section "The 1.1 GHz tree's ends"
   * - groups moved by legalization, control reach by tile, no room for a field-wide change
     - groups fixed at their points, reach sampled at the control registers and measured after placement, field groups
     - "Spare cells in the 1.1 GHz levels"

The lane came out byte for byte as the spare record's layout of 661f97e: its field group file changed, but the lane
has no field groups, so its placement and everything after it repeated.

Runs of the joined top
----------------------

Three tops were laid out from the same synthesized netlist and lane, at four threads:

.. list-table:: flow's final report at SS and FF, and the hold buffers in the final DEF
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - run
     - setup (ps)
     - hold (ps)
     - hold buffers
     - note
   * - a, release 1.5's tree settings
     - +14.1
     - not read
     - 1,434
     - field groups with their AO21 and inverter
   * - v1, new tree, no takers' margin, lane 1 delayed
     - +10.8
     - +12.0
     - 1,247
     - kept
   * - v2, as v1 without the lane delay buffer
     - -6.7
     - +11.9
     - 1,324
     - setup miss into lane 1

Run v2 decides the delay buffer. Without it, the worst setup path runs from stage 1's ``lane_ld_valid`` into lane 1
and misses by 6.7 ps at SS, where v1 meets it by 10.8 ps. The flat check had shown that hold needs the buffer on no
path between the top and a lane, so it stays for setup alone. The takers' margin has no such second reason, and v1
goes without it. In v1 the ECO stage started at -13.2 ps of FF hold, padded the ends short of 12 ps and routed 1,066
nets again.

The hold buffer count moved from 1,434 to 1,247 between runs a and v1, and the spare record's top of 661f97e took
1,114. As the extraction record found, the global route's hold repair takes most of them, and how many ends it finds
short follows each layout's clock tree, so the count moves by a few hundred from one tree to the next. All three stay
within the limit of 1,500.

.. image:: ../doc/images/top_1100_routed.png
   :width: 100%

.. image:: ../doc/images/lane_1100_routed.png
   :width: 45%

The routed top of run v1 (``make top-1100-route-image``) and the routed lane (``make lane-1100-route-image``, cells
and M5 wiring), both as ``make signoff`` at 79c7b7e rebuilt them.

Rate floor ECO on v1
--------------------

``make floor-gds`` made the floor on v1 in group 31 (x 356 to 358 um, y 27 um), which holds all seven kinds of the
one-group patch with 233.9 um of wire against 331.5 um for the five-gate patch. ``engine_dup`` reaches the rate
registers through one INVx3 repeater (``rebuffer624``), so one pin moves, as on release 1.5's top. The stage routed 20
nets again, and its changed paths went from +259.8 to +94.5 ps of SS setup and from +30.9 to +47.0 ps of FF hold on
its own extraction. The netlist difference is that of release 1.5 (seven gates, ten QN nets, one repeater input and
one group's two tie nets), so the bound of 54 nets routed again stands as derived.

Sign-off of the second layout
-----------------------------

``make signoff`` from a clean checkout of 79c7b7e rebuilt the lane, the top and the ECO'd top to the same DEFs as
these runs, byte for byte, and signed them off: every item passes but the lane's mutant draw and the tops' levels, as
in release 1.5. The top's figures against release 1.5's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (c3a8909)
     - release 1.6 (79c7b7e)
   * - setup at SS, top
     - +41.7 ps, ``chest_valid`` into a store entry's gate
     - +20.3 ps, ``mul_b[7]`` to ``quarter[1][12]`` in the rate engine
   * - hold at FF, top and flat
     - +6.8 ps
     - +5.6 ps
   * - worst lane boundary path past its budget at FF
     - 26.3 ps (23.1 ps with the wires joined)
     - 25.5 ps, lane 3 ``ld_valid``
   * - hold buffers
     - 962
     - 1,247
   * - spare cells, top and lane
     - 558 and 360
     - 964 and 468
   * - clock, all sinks at SS and FF
     - 102.8 and 53.6 ps
     - 80.0 and 52.8 ps
   * - rate floor, nets routed again
     - 21
     - 20

The setup loss comes mostly from the tree: the clock record's run 4, the new tree steps on release 1.5's placement,
already read +26.3 ps at sign-off. The rest came with the second placement.

``make check-clock-against`` finds the tree better than release 1.5 on the all-sinks skew at both corners and on the
SS functional pairs (80.0 against 84.3 ps), and the SRAM clock pins now stand inside the insertion window at FF. It is
worse on nine items:

.. code-block:: text

   WORSE SS core_clk gate u_dispatch.g_load[1].u_load.u_group_gate latest arrival: 662.0 ps against 660.0 ps
   WORSE SS core_clk ungated skew: 68.9 ps against 60.0 ps, met in the reference
   WORSE SS core_clk group pairs linked by scan paths: 72.6 ps against 60.0 ps, met in the reference
   WORSE FF core_clk gate g_stage[3].u_stage.u_load_gate latest arrival: 360.0 ps against 360.0 ps
   WORSE FF core_clk gate u_rate.g_lane[0].u_buffer_gate latest arrival: 360.9 ps against 360.0 ps
   WORSE FF core_clk gate u_ring.u_regs.u_bank_gate latest arrival: 362.2 ps against 360.0 ps
   WORSE FF core_clk ungated skew: 48.1 ps against 30.0 ps, met in the reference
   WORSE FF core_clk group pairs linked by scan paths: 48.3 ps, reference 38.2 ps
   WORSE FF core_clk group pairs linked by functional paths: 52.8 ps, reference 43.7 ps

The comparison was run against a reference taken from release 1.5's tables (``scripts/clock_compare.py --excerpt`` on
``make checks-1100`` of c3a8909); ``make check-clock-against`` itself compares with release 1.3 and finds 10 of 12
items worse. The gate step balances on global-route estimates, and the gates it left inside the window ended up to
2.2 ps past it on extracted wires. The ungated registers now run from 582.0 to 650.9 ps at SS. Their early end is one register,
``u_dispatch.g_load[3].u_load.ld_valid``, the only sink of its leaf buffer (``clknet_leaf_66_core_clk``), about 20 ps
ahead of the next ungated registers, stage 0's handshake registers, in a session of our own on the final DEF with the
clock check's SS extraction. How the leaf came to hold one sink was not traced, and no further tree was tried, since a
new tree would have needed another whole sign-off run.
