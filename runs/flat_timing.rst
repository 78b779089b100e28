Flat timing across both levels
==============================

``make check-flat`` links ``bd_eval`` with its four lanes as their own routed netlists, reads each level's parasitics
as extracted by its sign-off run (the lane's once for each instance), and times the functional mode at SS and at FF.
Inputs: the lane's sign-off run of commit 8816ef7 and the top's of commit 5aca69c.

First run
---------

The first final run read the top's constraints as the layout flow does, with the test controls left free and no built
tree. It reported SS setup -449.3 ps and SS hold -555.7 ps. The worst hold path ran from ``scan_in[8]`` into a scan
input in functional mode, and the worst setup paths counted the port budgets from time zero while the clock reached the
port registers about 670 ps later. The script now reads the constraints with the tree marked as built and without the
flow's setting for the test controls, as sign-off reads them (commit 3f58a19).

Second run
----------

.. code-block:: text

   SS setup: WNS 23.7 ps, TNS 0.0 ps
   SS hold: WNS 23.3 ps, TNS 0.0 ps
   PASS flat timing SS: 1044 boundary checks, 0 misses
   FF setup: WNS 286.4 ps, TNS 0.0 ps
   FF hold: WNS 8.2 ps, TNS 0.0 ps
   MISS flat timing: FF hold u_lane1/ld_data[127]: top side 33.7 ps over its budget
   MISS flat timing: FF hold u_lane1/ld_data[126]: top side 31.7 ps over its budget
   MISS flat timing: FF hold u_lane1/ld_data[123]: top side 33.2 ps over its budget
   MISS flat timing: FF hold u_lane1/ld_data[30]: top side 33.7 ps over its budget
   FAIL flat timing FF: 1044 boundary checks, 4 misses

Flat slack is positive at both corners. The four misses are hold paths from lane 1's bus stage registers in the centre
column to the lane's input registers, which arrive 31.7 to 33.7 ps earlier than the lane's 0 ps minimum input budget
allows, against the 30 ps that the specification tolerates. The lane 1 stage sits at the centre's lane edge, closest to
its lane pins, with no hold buffer between, because the top's own run times the lane by its Liberty view and sees the
hold met. Hold buffers on those stage outputs, sized from the flat run, are the next
fix; the row stays in ``signoff/pending``.

Final runs
----------

``make check-flat`` in ``make signoff`` from a clean checkout of commit f775607, on that run's routed netlists and
extracted parasitics of both levels (no delay buffers on the lanes' clock pins):

.. code-block:: text

   SS setup: WNS 26.1 ps, TNS 0.0 ps
   SS hold: WNS 24.3 ps, TNS 0.0 ps
   SS setup u_lane0: 261 pins, mean input register clock 581.1 ps, worst driving side -182.7 ps (res_data[120]), worst receiving side -255.2 ps (ld_valid) against budget
   SS setup u_lane1: 261 pins, mean input register clock 550.2 ps, worst driving side -186.3 ps (res_data[116]), worst receiving side -206.6 ps (res_data[117]) against budget
   SS setup u_lane2: 261 pins, mean input register clock 565.9 ps, worst driving side -185.6 ps (res_data[120]), worst receiving side -260.6 ps (ld_valid) against budget
   SS setup u_lane3: 261 pins, mean input register clock 587.6 ps, worst driving side -182.4 ps (res_data[120]), worst receiving side -258.7 ps (ld_valid) against budget
   PASS flat timing SS: 1044 boundary checks, 0 misses
   FF setup: WNS 288.0 ps, TNS 0.0 ps
   FF hold: WNS 9.1 ps, TNS 0.0 ps
   FF hold u_lane0: 261 pins, mean input register clock 372.6 ps, worst driving side +4.0 ps (res_valid), worst receiving side -9.3 ps (res_data[39]) against budget
   FF hold u_lane1: 261 pins, mean input register clock 349.9 ps, worst driving side +6.4 ps (ld_data[47]), worst receiving side -14.8 ps (res_data[39]) against budget
   FF hold u_lane2: 261 pins, mean input register clock 365.1 ps, worst driving side +2.9 ps (res_valid), worst receiving side -38.6 ps (res_data[116]) against budget
   FF hold u_lane3: 261 pins, mean input register clock 384.6 ps, worst driving side +5.4 ps (res_valid), worst receiving side -21.6 ps (res_data[29]) against budget
   PASS flat timing FF: 1044 boundary checks, 0 misses

Every boundary path is within its budget at both corners. The worst at FF is lane 1's ``ld_data[47]``, 6.4 ps past
its 0 ps minimum input budget against the 30 ps allowed; flat hold slack is +9.1 ps and flat SS setup slack +26.1 ps.

Port reference of the top
-------------------------

The top's constraints count every port budget from the register nearest the mean clock arrival (``at_mean_arrival``).
Sign-off times the top alone, with the lanes as macros, so that mean is taken over the top's own registers. Flat
timing read the same constraints on the whole hierarchy, where the helper finds the lanes' registers too: 22,972 in
four lanes against the top's 5,993, so four in five of the registers behind the mean were the lanes'. The lanes'
registers are clocked earlier than the top's at SS, and the 1.1 GHz top's run d shows what that does: the reference
stood 43 ps earlier than in the top alone, and the channel-estimate inputs missed hold by 16.6 ps at SS in flat timing
only ("1.1 GHz speed grade: layout runs", The top).

Flat timing now counts each level's port budgets from the same registers as that level's own sign-off. Once the
constraints have sourced the helper, the script puts its own ``at_mean_arrival`` in its place, which takes the rising
``core_clk`` (or ``ring_clk``) registers of the top alone, leaves out macros and clock gates, and returns the register
nearest their mean. The lanes keep their own reference, the mean clock arrival at each lane's input port registers,
as before. The parasitics are now read ahead of the constraints, as sign-off reads them, because the reference is
measured while the constraints are read. Each run prints the reference it took:

.. code-block:: text

   SS reference core_clk: mean of 5993 top registers 602.1 ps, u_rate.u_engine.norm_x[20]$_DFFE_PP_/CLK at 602.1 ps
   FF reference core_clk: mean of 5993 top registers 336.7 ps, u_store.g_high[0].high[90]$_DFF_P_/CLK at 336.7 ps

On release 1.4's 1.1 GHz levels the top's sign-off run counts the same 5,993 sinks and takes the same register at SS,
at 602.1 ps. At FF it takes ``g_stage[2].u_stage.lane_ld_data[93]`` at 336.7 ps, which is the same time to 0.1 ps.
Each per-lane line now also gives the worst register-to-register slack through the lane's inputs and through its
outputs.

``make check-flat`` with the variables that ``make checks-1100`` gives it, on the sign-off runs of release 1.4's
``qr_lane_1100`` and ``bd_eval_1100``, with release 1.4's script and with the fixed one:

.. list-table:: flat WNS, release 1.4's 1.1 GHz levels
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - release 1.4 script
     - fixed script
   * - SS setup
     - +15.1 ps
     - +15.1 ps
   * - SS hold
     - +14.7 ps
     - +14.7 ps
   * - FF setup
     - +241.5 ps
     - +248.7 ps
   * - FF hold
     - +1.8 ps
     - +1.8 ps
   * - boundary checks, misses (SS, FF)
     - 1,044, 0 and 1,044, 0
     - 1,044, 0 and 1,044, 0

The boundary figures are the same to 0.1 ps in both runs, since they count from the lanes' own registers. On this
layout the reference moves only FF setup, whose worst path is far from binding.

The 1.0 GHz hierarchy of release 1.4 (``qr_lane`` and the ECO'd ``bd_eval_eco``, from the sign-off runs of its
clean ``make signoff``, with the 1.0 GHz constraints) gives the same picture:

.. list-table:: flat WNS, release 1.4's 1.0 GHz levels
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - release 1.4 script
     - fixed script
   * - SS setup
     - +26.1 ps
     - +26.1 ps
   * - SS hold
     - +14.8 ps
     - +14.8 ps
   * - FF setup
     - +311.6 ps
     - +315.9 ps
   * - FF hold
     - +1.0 ps
     - +1.0 ps
   * - boundary misses (SS, FF)
     - 0, 0 of 1,044 each
     - 0, 0 of 1,044 each

Its references are 636.6 ps at SS and 349.1 ps at FF, over the same 5,993 registers of the top, and the boundary
figures are again the same in both runs.

Run d's layout of the 1.1 GHz top, timed again with the fixed script at SS against the same lane, shows that its
miss came from the old reference: flat hold is +1.1 ps there, against -16.6 ps on the channel-estimate inputs before,
and flat setup stays at +15.1 ps. The 1.1 GHz layout record judges the lanes' delay buffers again on this basis.

``make check-flat-fails`` on release 1.4's 1.1 GHz levels still refuses a final run without parasitics and finds all
131 input paths of lane 0 over the budgets cut to 10 ps.
