Spare flop trial
================

This is a scratch trial of the plan's rule for a used spare flop (the plan, "Spare cells", "Using a spare flop").
Nothing here is part of a release. The start is release 1.5's rate floor ECO'd 1.1 GHz top, as ``make signoff`` at
c3a8909 built it, and every run below used 2 threads.

The change
----------

The ring node's acknowledge is held one core cycle before it enters the ring side's two-flop synchronizer
(``eco/flop_trial_rtl.patch``, applied after the floor ECO's patches). ``ring_regs`` writes the read data and raises
the acknowledge on the same core edge, so with the extra register the read data has stood a whole core cycle before
the ring can see the acknowledge. The register is clocked by the ungated ``core_clk``, although it sits in the ring
node, and it is the only new register. Synthesis of the patched RTL (``make trial-synth``) gave 24,661 cells and
6,090 registers, one more register than the floor ECO's 6,089, and names it ``u_ring.acknowledge_held$_DFF_P_``.

In the layout the change needs one flop and one inverter. Every spare flop gives ``QN`` alone, and the flop must hold
the acknowledge itself, not its complement, for equivalence to pair it with the synthesized register. Its ``D``
therefore takes the net that carried the acknowledge into the synchronizer (the output of the inverter on
``u_ring.u_regs.acknowledge``'s ``QN``), and a spare inverter on its ``QN`` drives the synchronizer's first stage.

The stage
---------

``make trial-layout`` runs ``flow/spares/flop_trial.tcl`` on ``build/bd_eval_1100_eco/final.odb``, and ``make
trial-gds`` adds the flow's final stage, the GDS merge and the DEF, about 80 seconds in all. A second run of both
gave the same database and DEF, byte for byte. The stage picked these cells::

    flop trial: u_ring.acknowledge_held$_DFF_P_ is clocked by core_clk, gate none
    flop trial: 316 leaf nets, 32 of them for core_clk none 0
    flop trial: flop is spare_g4_dff_0 (SDFHx1_ASAP7_75t_R) at 237.95 7.42 um, 15.9 um from its cells
    flop trial: inverter is spare_g4_inv_1 (INVx2_ASAP7_75t_SL) at 238.68 7.16 um, 7.4 um from its cells
    flop trial: clock leaf clknet_leaf_46_core_clk (core_clk none 0), 14 sinks, nearest u_dispatch.u_sched.lane_ready_held\[0\]$_DFF_P_ at 8.8 um
    flop trial: nearest leaf of any clock clknet_leaf_3__07713_ (core_clk {u_dispatch.g_load\[0\].u_load.u_beat_gate.u_icg} 0), u_dispatch.g_load\[0\].u_load.ld_data\[21\]$_DFF_P_ at 0.6 um
    flop trial: scan hop after u_dispatch.g_load\[0\].u_load.ld_data\[114\]$_DFF_P_ (1.6 um), before u_dispatch.g_load\[0\].u_load.ld_data\[90\]$_DFF_P_
    flop trial: nearest chained register of any clock u_ring_reset.rst_n_meta$_DFF_P_ (ring_clk, 1.0 um)
    flop trial: spare_g4_dff_0 renamed u_ring.acknowledge_held$_DFF_P_
    flop trial: 7 nets routed again: spare_g4_lo, _25439_, clknet_leaf_46_core_clk, _02633_, net6084, flop_trial_held_n, flop_trial_held
    flop trial: done

The router left no violations. ``make trial-layout-fails`` shows the stage stopping when it is given the floor ECO's
own synthesized netlist, which has no held acknowledge.

Clock leaf
~~~~~~~~~~

The stage reads the new register's clock from the synthesized netlist (``core_clk``, no clock gate) and traces every
leaf net of the layout back through its buffers to a clock port and, where there is one, a clock gate. Of 316 leaf
nets, 32 are ungated ``core_clk``. The nearest of them, ``clknet_leaf_46_core_clk``, has a sink 8.8 um from the flop,
within the plan's "mostly within 11 um". The nearest leaf of any clock is 0.6 um away, but it is behind the load
beat gate of ``u_dispatch.g_load[0]``, so a rule of "nearest leaf" alone would have gated the new register with
another unit's enable. The router cannot add a stub to a routed net, so the whole leaf was routed again with its 14
other sinks, which is why each of them is timed below.

Scan hop
~~~~~~~~

The nearest chained register is ``u_ring_reset.rst_n_meta`` on ``ring_clk``, 1.0 um away. The shift constraints rest on
no chain crossing between the clocks (chain 8 is the ring's), so the stage takes the nearest chained register on the
flop's own clock, ``u_dispatch.g_load[0].u_load.ld_data[114]``, 1.6 um away. Its ``QN`` now feeds the spare's ``SI``, the
spare's ``QN`` feeds ``ld_data[90]``'s ``SI``, and the spare's ``SE`` joins the register's scan enable net (``net6084``).
That chain is one flop longer, and one more ``QN`` in it inverts the data shifted out behind the spare.

Rename
~~~~~~

The spare was renamed in the database before the final stage. The rename moved no shape, and it reaches the GDS, where
the top's instance property now reads ``u_ring.acknowledge_held$_DFF_P_`` and ``spare_g4_dff_0`` is left only inside
the lane's own cells. ``spare_g4_inv_1`` keeps its spare name.

Equivalence and the frozen check
--------------------------------

The sign-off configuration of the trial is a scratch copy of the ECO'd top's in the build folder
(``build/flop_trial/signoff.toml``), with the trial's design description, sources, synthesized netlist, DEF and GDS. Its
frozen start is the ECO'd top's final DEF, and its own bounds allow no cell added, removed, resized or moved and 14 nets
routed again. It adds a synchroniser entry for ``u_ring.acknowledge_held``. ``signoff run build/flop_trial/signoff.toml
--only equiv,rtl,frozen,crossings,structure,slack,goals -j 2 --out build/flop_trial/so_trial``::

    PASS  structure    6 of 6 items passed, 39 s
    PASS  frozen       7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 228 s
    FAIL  crossings    9 of 10 items passed, 248 s
            fail synchroniser/u_ring.request: u_ring.u_regs.acknowledge: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  slack        36 of 36 items passed, 332 s
    FAIL  goals        3 of 7 items passed, 0 s
            fail cells_added: 1 (at most 0)
            fail cells_removed: 1 (at most 0)
    figures: period_ns=0.909 setup_slack_ns=0.041721 hold_slack_ns=0.006848

Equivalence proved 6,090 of 6,090 registers' next states, clocks and resets against the trial's synthesis, and rtl
proved the same against its RTL, both with ``scan_en`` at 0. So the renamed spare was paired by name as the plan
intends. The frozen items (base layers, ports, pins, pin order, outline, M8 and M9) each report 0 changes, and 7 nets
were routed again, the stage's own. The frozen figures count the rename as one cell removed and one added, which our
bounds of 0 refuse. Resized and moved stay at 0. A second copy of the configuration with bounds of one added and one
removed (``--only frozen,goals --out build/flop_trial/so_rename``) passed frozen again, and its five ECO bounds
passed, with the same two errors for unmeasured figures as below.

The crossings item fails on the entry of the project's configuration that names ``u_ring.u_regs.acknowledge`` as a
synchronizer source. That register no longer crosses, and the new entry for ``u_ring.acknowledge_held`` passes with
its one crossing. The goals item also reports two errors for figures that this partial run does not measure (die area
and the bench's group cycles).

Timing
------

``make trial-paths`` times the changed paths and the leaf's other 14 sinks with OpenSTA on a sign-off run's netlist
and parasitics, SS setup and FF hold in the functional mode, before on release 1.5's ECO'd top (``make signoff`` at
c3a8909) and after on the trial's run above. ``make trial-paths-fails`` shows it refusing a netlist without the leaf.

.. list-table:: slack in ps
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - path
     - SS setup before
     - SS setup after
     - FF hold before
     - FF hold after
   * - into the leaf's other sinks
     - 138.6
     - 140.8
     - 14.0
     - 13.3
   * - out of the leaf's other sinks
     - 187.3
     - 184.7
     - 19.1
     - 20.2
   * - acknowledge to the synchronizer (before), to the held register (after)
     - 752.2
     - 698.2
     - no check
     - 41.7
   * - held register to the synchronizer
     -
     - 747.7
     -
     - no check
   * - scan hop from ``ld_data[114]`` (to ``ld_data[90]`` before, to the held register after)
     - 717.8
     - 686.7
     - 23.8
     - 17.6
   * - scan hop from the held register to ``ld_data[90]``
     -
     - 729.7
     -
     - 10.6
   * - whole top, this report
     - 45.6
     - 45.6
     - 4.3
     - 4.3
   * - whole top, sign-off's slack item
     - 41.2
     - 41.7
     - 6.8
     - 6.8

The crossings into the synchronizer carry a one-period bound and no hold check. The report's whole-top figures differ
from sign-off's by a few ps, for reasons not looked into, and serve only to compare before and after. In the shift mode OpenSTA does not
time ``ld_data[114]``, which sits behind a clock gate whose test enable is held at 1, so the shift hops are covered
only by sign-off's own ``hold/shift/FF`` item, which passes at 6.8 ps before and after. The leaf's sinks into and out
of them gave 18.5 and 19.1 ps before and 17.6 and 20.2 ps after in that mode.

``make check-clock`` and ``make check-clock-against`` on the trial's DEF (tables in ``build/flop_trial/checks/clock``)
give the same verdict as on release 1.5's ECO'd top. The ungated group grows from 439 to 440 sinks, its SS skew goes
from 33.2 to 33.1 ps and its FF skew from 27.6 to 27.4 ps, and the same three misses are worse than release 1.3's
(SS all sinks 102.8 ps, SS SRAMs to ungated 84.3 ps, FF scan pair 38.2 ps).

What the trial shows
--------------------

SP7 holds as written for the clock. The leaf must be found by clock and gate, and the nearest leaf of any kind was the
wrong one. The spare list does not give the leaf nets, so the stage traces them itself. The review's example that a
change in the ring node takes ``ring_clk`` does not hold for this register, which is a ``core_clk`` register of the
ring node, so the clock is read from the synthesized netlist and never from the unit. The whole leaf is routed again,
not a stub, and the worst slack into and out of its other sinks moved by at most 2.6 ps here.

The scan hop needs one correction to the plan. "The chain of the nearest register" must be the nearest chained
register on the same clock, because the nearest one here was a ``ring_clk`` register and the shift constraints allow
no chain between the clocks. The new hops kept 17.6 and 10.6 ps of FF hold in the functional mode, so none was padded.
The chain's length and the inversion behind the spare change, and no check here compared them with what the chains
are expected to hold.

SP9 holds: the renamed flop passed equivalence and rtl. The plan's "the ECO's frozen bounds allow the rename" needs
to be read as bounds of one cell added and one removed for each renamed flop, since the frozen figures count a rename
that way while the base layers show no change. A change that moves a crossing's source must also change that
source's ``[[crossing]]`` entry in the project's configuration, since the old entry fails once nothing crosses from it.

Bench and what was not run
--------------------------

The bench's twelve runs of the design description passed on the trial's sources in Verilator, started by the copy's
``tb/run.sh`` with the scratch design description (logs in ``build/flop_trial/bench``). The ring runs take the
acknowledge one core cycle later and need no change::

    PASS test=workload                   0.4 s  FIGURE group_cycles 3287 FIGURE lane_macs 3 FIGURE steady_start_ns 7731 FIGURE steady_end_ns 25654
    PASS test=ring                       0.4 s
    PASS test=ring_reset                 0.3 s

Gate-level simulation, LVS, DRC, routing, power and the rest of sign-off were not run, nor were ``make
spares-check-1100`` and ``make spares-1100``, which refuse or drop used spares. The scan chain was not simulated in
shift mode.
