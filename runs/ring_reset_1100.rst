Ring power-up mend on the 1.1 GHz top
=====================================

This record holds the runs of the ring's power-up mend in the 1.1 GHz part (the document "Ring power-up mend on the
1.1 GHz top"): the stage ``make ring-1100-layout`` (``flow/bd_eval_1100_eco/eco_ring_reset.tcl``) on the floor ECO's
routed database, then the stock flow's final stage and GDS merge (``make floor-gds``). The bounds of the document were
committed at 2b22584, before any run of the stage.

The start is the 1.1 GHz top with the rate floor as ``make`` rebuilt it from the sources at 5ad897f, whose synthesis
already holds the mend's three registers. Every run below used 4 threads. The stage takes about 14 seconds, 31 with the
final stage and the GDS merge.

Cause and fix
-------------

The node's framing, state and request registers are reset only through the ring's own two-flop synchronizer, so for
the first ring edges after power-up they can raise a request. The core side keeps no reset on its handshake and serves
that request once the core's reset has ended. The mend holds off serving from a time when both resets are asserted
until the synchronized ``ring_rst_n`` rises. In metal it takes three spare flops (a synchronizer of ``ring_rst_n`` on
``core_clk`` and the hold register), two inverters, an AO22 for the hold's next state and an AND2 that gates the
acknowledge's complement into the strobe.

The stage
---------

The first run stopped after the change. It took the nearest chained register on the ``core_clk`` root as each flop's
scan hop, and two of them were behind clock gates (``u_rate.u_frame.stat_frames[1]`` at 0.5 um and
``g_stage[1].u_stage.centre_res_data[5]`` at 2.1 um). Those hops missed hold at FF on the stage's extraction::

    ring reset: after, scan hop u_rate.u_frame.stat_frames\[1\]$_DFFE_PP_ to u_ring.u_regs.u_ring_reset_sync.q$_DFF_P_: setup 698.1 hold -14.5 ps
    ring reset: after, scan hop g_stage\[1\].u_stage.centre_res_data\[5\]$_DFF_P_ to u_ring.u_regs.ring_start_hold$_DFFE_PP_: setup 678.9 hold -3.8 ps
    Error: eco_ring_reset.tcl, 710 ring reset: a changed path misses its timing

The stage now takes hop registers of the flop's own clock alone, ungated ``core_clk``. The second run passed, and it
picked these cells::

    ring reset: u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_ is clocked by core_clk, gate none
    ring reset: 360 leaf nets, 48 of them for core_clk none 0
    ring reset: strobe load _27057_/A (AND2x2_ASAP7_75t_R) takes its complement
    ring reset: 7 spares, 79.6 um of wire
    ring reset: meta is spare_g9_dff_0 (SDFHx1_ASAP7_75t_R) at 248.91 7.42 um, 18.4 um from the strobe
    ring reset: meta_inv is spare_g10_inv_0 (INVx2_ASAP7_75t_SL) at 249.16 17.14 um, 9.0 um from the strobe
    ring reset: released is spare_g10_dff_0 (SDFHx1_ASAP7_75t_R) at 248.91 17.41 um, 8.4 um from the strobe
    ring reset: hold is spare_g8_dff_0 (SDFHx1_ASAP7_75t_R) at 238.87 17.41 um, 9.7 um from the strobe
    ring reset: hold_inv is spare_g10_inv_1 (INVx2_ASAP7_75t_SL) at 245.97 17.41 um, 5.5 um from the strobe
    ring reset: hold_next is spare_g10_mux2_0 (AO22x1_ASAP7_75t_SL) at 247.62 17.41 um, 7.1 um from the strobe
    ring reset: strobe_gate is spare_g55_and2_0 (AND2x2_ASAP7_75t_SL) at 244.94 16.88 um, 5.0 um from the strobe
    ring reset: meta clock leaf clknet_leaf_22_core_clk (core_clk none 0), 7 sinks, nearest u_core_reset.rst_n_meta$_DFF_P_ at 1.7 um
    ring reset: meta scan hop after u_core_reset.rst_n_meta$_DFF_P_ (1.7 um), before g_stage\[1\].u_stage.centre_res_valid$_DFF_P_
    ring reset: released clock leaf clknet_leaf_22_core_clk (core_clk none 0), 7 sinks, nearest u_ring.u_regs.u_request_sync.meta$_DFF_P_ at 2.3 um
    ring reset: released scan hop after u_ring.u_regs.u_request_sync.meta$_DFF_P_ (2.3 um), before u_ring.u_regs.u_request_sync.q$_DFF_P_
    ring reset: hold clock leaf clknet_leaf_21_core_clk (core_clk none 0), 3 sinks, nearest u_ring.u_regs.u_request_sync.q$_DFF_P_ at 7.8 um
    ring reset: hold nearest leaf of any clock clknet_leaf_4_ring_clk (ring_clk none 0), u_ring.u_rx.message_second\[2\]$_DFFE_PP_ at 1.8 um
    ring reset: hold scan hop after u_ring.u_regs.acknowledge$_DFF_P_ (9.3 um), before u_dispatch.u_sched.lane_ready_held\[1\]$_DFF_P_
    ring reset: spare_g9_dff_0 renamed u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_
    ring reset: spare_g10_dff_0 renamed u_ring.u_regs.u_ring_reset_sync.q$_DFF_P_
    ring reset: spare_g8_dff_0 renamed u_ring.u_regs.ring_start_hold$_DFFE_PP_
    ring reset: 21 nets routed again: ring_reset_meta, ring_reset_meta_inv, ring_reset_released, ring_reset_hold,
      ring_reset_hold_inv, ring_reset_hold_next, ring_reset_strobe_gate, spare_g9_lo, net4983, spare_g10_lo, spare_g8_lo,
      net3451, spare_g55_hi, _05894_, clknet_leaf_22_core_clk, net3060, _05988_, net3059, _05987_,
      clknet_leaf_21_core_clk, net3301
    ring reset: done

The router left no violations. For every flop the nearest leaf of any clock was another clock's: behind a clock gate
for ``meta`` and ``released`` (for ``meta`` the load beat gate of ``u_dispatch.g_load[0]`` at 1.6 um) and a ``ring_clk``
leaf 1.8 um from ``hold``, whose nearest chained register of any clock is that ``ring_clk`` register. So tracing by
clock and gate mattered as in the spare flop trial. ``net4983`` is a
net of ``ring_rst_n``'s buffer tree and ``net3451`` one of ``core_rst``'s. ``_05894_`` is the acknowledge's ``QN``,
which also feeds ``hold``'s ``SI`` now.

The stage was run three times, the last after comment and name changes in the script. Each gave the same
``ring.odb`` byte for byte, and the final stage gave the same ``final.odb`` and ``final.def``. The two GDS files
written differ only in the dates of their library and structure headers. ``make ring-1100-layout-fails`` runs the stage
with the 1.1 GHz top's own synthesis and stops as it should (the path cut short here)::

    Error: eco_ring_reset.tcl, 100 ring reset: no register u_ring.u_regs.u_ring_reset_sync.meta in .../build/bd_eval_1100/synth/bd_eval.v

Sign-off items
--------------

``signoff run signoff/bd_eval_1100_eco.toml --only equiv,rtl,frozen,crossings,structure,slack,goals -j 4 --out
build/so_ring_1100``::

    PASS  structure    6 of 6 items passed, 30 s
    PASS  frozen       7 of 7 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  crossings    9 of 9 items passed, 112 s
    PASS  rtl          6 of 6 items passed, 118 s
    PASS  slack        36 of 36 items passed, 156 s
    ERROR goals        5 of 7 items passed, 0 s
            error group_cycles_at_4_macs: this run measured no figure bench_group_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
    figures: period_ns=0.909 setup_slack_ns=0.020288 hold_slack_ns=0.005568

The frozen figures are 3 cells added, 3 removed, none resized or moved and 41 nets routed again (the floor's 20 and
the mend's 21), against bounds of 3, 3, 0, 0 and 120. The five ECO goals pass. The two errors are figures that this
partial run does not measure, as in the spare flop trial. Equivalence and rtl compared with ``scan_en`` at 0, so the
renamed flops were paired with their registers by name. The crossings item took the new ``ring_rst_n`` crossing under
the shared reset entry (``crossings.tsv``: ``ring_rst_n`` to ``u_ring.u_regs.u_ring_reset_sync.meta`` on
``core_clk``, entry ``reset/core_rst_n``), so no entry was added.

Timing
------

``make ring-1100-paths RING_AFTER_RUN=build/so_ring_1100`` times the paths that the mend changes on two sign-off runs'
netlists and parasitics. Before is ``signoff run signoff/bd_eval_1100_eco.toml --only slack -j 4 --out
build/so_floor_1100`` on the floor ECO'd top alone (36 of 36 items passed, setup 20.3 ps, hold 5.6 ps), and after is the
run above. ``make ring-1100-paths-fails`` shows the report refusing a netlist without the first clock leaf.

.. list-table:: slack in ps, SS setup and FF hold in the functional mode
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - path
     - SS setup before
     - SS setup after
     - FF hold before
     - FF hold after
   * - into the two leaves' other 10 sinks
     - 225.7
     - 228.4
     - 12.7
     - 12.1
   * - out of the two leaves' other 10 sinks
     - 150.0
     - 146.6
     - 12.7
     - 12.1
   * - through the strobe's AND2 input
     - 285.8
     - 262.0
     - 50.0
     - 60.3
   * - from the acknowledge
     - 285.8
     - 262.0
     - 21.3
     - 35.7
   * - from the core reset register
     - 150.0
     - 146.6
     - 24.7
     - 24.4
   * - from ``ring_rst_n``
     - 1386.9
     - 1377.2
     - no check
     - no check
   * - into the hold register
     -
     - 444.2
     -
     - 35.7
   * - scan hop from ``u_core_reset.rst_n_meta`` (to ``centre_res_valid`` before, to ``meta`` after)
     - 748.5
     - 751.2
     - 28.6
     - 24.3
   * - scan hop from ``meta`` to ``centre_res_valid``
     -
     - 734.7
     -
     - 31.6
   * - scan hop from ``u_request_sync.meta`` (to ``u_request_sync.q`` before, to ``released`` after)
     - 700.6
     - 744.0
     - 29.2
     - 24.7
   * - scan hop from ``released`` to ``u_request_sync.q``
     -
     - 715.2
     -
     - 31.4
   * - scan hop from the acknowledge (to ``lane_ready_held[1]`` before, to ``hold`` after)
     - 723.2
     - 704.0
     - 21.3
     - 35.7
   * - scan hop from ``hold`` to ``lane_ready_held[1]``
     -
     - 712.0
     -
     - 22.9
   * - whole top, this report
     - 20.3
     - 20.3
     - 5.6
     - 5.6

The paths into ``meta`` and ``released`` are their scan hops and the synchronizer (``ring_rst_n`` has a 4 ns bound and
no hold check). In the shift mode at FF every changed path has the same hold slack as in the functional mode but the
strobe's (123.8 ps before, 133.3 after). This report reads the whole top's shift hold at FF as -9.8 ps before and -9.7
ps after, where sign-off's slack item passes ``hold/shift/FF`` at 5.6 ps in both runs. The cause was not looked into,
and the figure serves only to show that the mend did not move it.

The stage's own extraction gave the same picture: the whole top at 10.8 ps of setup and 12.0 ps of hold before and
after, and the worst new hop at 24.4 ps of hold.

``make check-clock`` and ``make check-clock-against`` on the final DEF before (``build/so_floor_1100/layout/final.def``)
and after give the same verdict, each failing with the same 5 misses at SS and 7 at FF and 10 of 12 misses worse than
release 1.3's. The ungated group grows from 439 to 442 sinks, and its skew stays at 68.9 ps at SS and 48.1 ps at FF.
The largest change in any line is 0.1 ps.

What was not run
----------------

The bench, coverage, mutants, gate-level simulation, DRC, LVS and the rest of sign-off were not run, and neither was the
whole sign-off. The mend's own tests are not in this copy, so no bench run covered the hold. The scan chains were not
simulated in shift mode, and the three chains that grew by one flop each were not compared with what the chains are
expected to hold. ``make spares-check-1100``, ``make spares-1100`` and ``make floor-image`` were not run on the new
layout, so the hand-off's spare list and the floor's picture still show the floor alone.
