Ring reset bound
================

This record holds the runs that bound the path from the ``ring_rst_n`` pin to the core side's synchronizer of the
ring's power-up hold (the document "Ring power-up ECO", "The mend") to one core period, in both delivered parts.

Cause
-----

Release 1.7's functional constraints bounded every path from ``ring_rst_n`` at 4,000 ps, one ring period. That also
covered the mend's new synchronizer on ``core_clk`` (``u_ring.u_regs.u_ring_reset_sync``), so sign-off accepted 4.4
core cycles there at 1.1 GHz. The hold is set only at an edge where the core's synchronized reset is still asserted
and the new synchronizer already shows ``ring_rst_n`` low. With ``core_rst_n`` at its minimum of 5 cycles the path
must be shorter than about 3.6 ns at 1.1 GHz, or a request that the ring node raised from its power-up state is served
after the core reset has ended.

``make ring-hold-delay`` (``tb/ring/ring_hold_tb.sv``) powers up ``ring_regs`` of each ECO copy with both resets at
their minimum lengths, at ten ``core_clk`` phases and with the node's held write of 8'h00 to CTRL raised from 0 to
12 ns after the resets fall, 310 power-ups a run. The same testbench with other delays on the pin's path, run by hand
at 1.1 GHz, gave the core edge at which the hold is set (counted from the fall of both pins) and the power-ups that
kept CTRL:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - path delay
     - hold set at core edge
     - CTRL kept
   * - 0 ps
     - 3
     - 310 of 310
   * - 909 ps (one core period)
     - 4
     - 310 of 310
   * - 3,600 ps
     - 7
     - 310 of 310
   * - 4,000 ps (the ring reset's bound)
     - 7, or never in 4 of 10 phases
     - 226 of 310

At 1.0 GHz all 310 keep CTRL even at 4,000 ps. The testbench is zero-delay RTL with an ideal delay on the pin, so a
synchronizer's late resolution is not modelled. It moves the hold one edge later, which the fifth edge still allows
(the document's derivation).

Fix
---

``constraints/bd_eval_func.sdc`` bounds the paths from ``ring_rst_n`` into ``core_clk`` registers to one core period
where the mend's synchronizer exists, which makes the tighter bound override the ring's 4,000 ps for those paths alone.
The 1.1 GHz file is generated from it (``make constraints-1100``). The tops without the mend have no such path, and
sign-off refuses an exception that matches nothing, so the line is skipped there. No other raw reset reaches a register
of the other clock: ``core_rst_n`` reaches no ``ring_clk`` register in any of the four tops.

``make reset-bound`` (``scripts/reset_bound.tcl``) reads each delivered part's sign-off netlist, SS parasitics and
constraints and reports every path from a raw reset into the other clock's registers with its bound, arrival and slack.
It fails on a bound above one period of the capturing clock, on a missed bound, and when the mend's synchronizer is not
among the paths. ``make checks-eco`` and ``make checks-1100-eco`` run it. ``make reset-bound-fails`` runs it on the
constraints with the new line taken out, where it refuses both parts::

    MISS reset bound: ring_rst_n to u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_ (core_clk): bound 4000.0 ps, one period 909.0 ps, arrival 280.0 ps, slack 3687.1 ps, bound above one period

Runs
----

The layouts are not changed. ``make signoff`` from a clean checkout of 848fb73 (started 19:22 UTC with an empty build
folder, 2 h 29 min) built all six DEFs byte for byte as release 1.7's, so the new constraint, which every layout stage
reads, moved nothing. The sign-off runs and ``make checks-eco`` and ``make checks-1100-eco`` then timed the path with
it, at SS with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - bound before
     - bound now
     - arrival
     - slack now (before)
   * - 1.0 GHz, ``bd_eval_eco``
     - 4,000 ps
     - 1,000 ps
     - 290.9 ps
     - +674.1 ps (+3,674.1)
   * - 1.1 GHz, ``bd_eval_1100_eco``
     - 4,000 ps
     - 909 ps
     - 280.0 ps
     - +596.1 ps (+3,687.1)

Sign-off's own timing gives the same slacks on that endpoint, and its exception check counts 20 exceptions in the two
mended tops, one more than before, all with paths. ``make reset-bound`` printed in the 1.1 GHz part's checks::

    reset bound: ring_rst_n to u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_ (core_clk): bound 909.0 ps, one period 909.0 ps, arrival 280.0 ps, slack 596.1 ps
    reset bound: core_rst_n into ring_clk registers: no path
    PASS reset bound: every raw reset path into the other clock's registers is bounded to one period and met

Every verdict, slack, IR, power, coverage and mutant figure of the six levels repeats release 1.7's, and the project's
checks give release 1.7's results with the clock tree's known misses. One figure moved that the layouts do not explain:
synthesis reads the functional constraints, and both mended tops' own syntheses, which are the netlists that
equivalence holds their layouts to, came out different. Sign-off counts 24,715 cells in the 1.0 GHz one (24,766 in
release 1.7) and 24,990 in the 1.1 GHz one (24,927). Equivalence and the RTL check pass against the new netlists in
both parts. The tops without the mend synthesize byte for byte as before, because the new line is skipped there. Why
one bound on a short path moves about 60 cells elsewhere was not traced.

Because the layouts are unchanged, the mend's ECO scripts are still the stages that build both delivered parts, and none
of them was put aside. ``make reset-bound-fails`` ran after the sign-off in the same checkout and refused as above, and
``make ring-hold-delay`` and ``make ring-hold-delay-fails`` ran in the integration build. The runs did not cover a synchronizer's late resolution, which the document's derivation
alone covers, nor the shift mode, whose raw reset bound of 4,000 ps is against a 10 ns period and has no functional
need.
