Flat timing across both levels
==============================

``make check-flat`` links ``bd_eval`` with its four lanes as their own routed netlists, reads each level's parasitics
as extracted by its sign-off run, and times the functional mode at SS and at FF. Up to release 1.5 it read the lane's
SPEF once for each instance, which left the nets across a lane's edge without wires. It now joins them ("Crossing nets
joined" below). The first runs took the lane's sign-off run of commit 8816ef7 and the top's of commit 5aca69c.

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

Lane timing view against flat timing
------------------------------------

In release 1.4 the 1.1 GHz top, timed alone on the lane's views, takes the result arcs of lanes 1 and 2 14 to 52 ps
later at FF than flat timing does, and those of lanes 0 and 3 2 to 24 ps later (run records "1.1 GHz speed grade:
layout runs"). Lanes 1 and 2 are the ones with a delay buffer on their clock pin, so the view was suspected, and the
ECO stage holds the registers that take those lanes' results to 35 ps more hold.

``make lane-view-timing-1100`` measures the difference on every functional lane pin. For each pin it finds the worst
register-to-register path through it, both ways and at SS and FF, in the top timed on the lane's views, and times the
same path flat in two ways: with the parasitics read as ``make check-flat`` reads them, and linked flat with every net
that crosses a lane's edge joined from the top's part and the lane's part (``scripts/lane_edge_spef.py``). A figure is
how much later the view takes the path than flat timing does, at the endpoint for a lane output and, for a lane input,
by the slack that its check leaves. The runs below read release 1.4's sign-off folders of ``qr_lane_1100`` and
``bd_eval_1100``.

Cause
~~~~~

The view is not the cause. The flat timing check links the levels hierarchically and reads each lane's SPEF under its
instance, and that way no net that crosses a lane's edge gets any wire, since each level's SPEF holds only its own part
of such a net. In the flat session ``report_net`` shows it for lane 1's ``res_data[96]`` and clock pin:

.. code-block:: text

   Net _06456_
    Pin capacitance: 0.983-1.320
    Wire capacitance: 0.000
   Net u_lane1_clock_0
    Pin capacitance: 2.026-2.602
    Wire capacitance: 0.000
   Found 718 unannotated drivers.
   Found 572 partially unannotated drivers.

The top's part of ``_06456_`` alone holds 11.2 fF, and the lane's part 1.0 fF. The top timed on the view loads the
lane's result buffer with 13.3 fF, which flat timing reads as 1 fF, so the buffer's slew at FF is 45 ps against 6 ps
and the repeater after it is slower too. On this pin the view arrives 43 ps later at the taker, 28 ps of it at the lane's
edge. Lanes 1 and 2 differ from lanes 0 and 3 because of where their takers stand, not because of the delay buffer.
Their result buses run from the lane pins to repeaters towards the centre column, about 11 fF of top wire each, while
lanes 0 and 3 feed stage registers in the channels beside their pins. With the nets joined, every lane's result arcs
come within 5 ps of the view at FF, delayed lanes and others alike. The delay buffer's own net is a small part: at FF
lane 1's clock reaches its pin at 185.6 ps on the view and its first buffer at 181.5 ps flat, against 182.7 and 182.4
ps for lane 0.

.. list-table:: view against flat timing on release 1.4's 1.1 GHz top (ps, later in the view; make lane-view-timing-1100)
   :header-rows: 2
   :widths: 8 22 17 17 18 18

   * - lane
     - pins
     - FF hold
     -
     - SS setup
     -
   * -
     -
     - flat check
     - nets joined
     - flat check
     - nets joined
   * - 0
     - ``res_data``
     - +2.3 to +6.9
     - +1.2 to +4.6
     - +5.7 to +17.4
     - +3.5 to +12.2
   * - 1
     - ``res_data``
     - +14.0 to +51.7
     - +1.0 to +4.8
     - +32.8 to +130.9
     - +4.1 to +13.7
   * - 2
     - ``res_data``
     - +14.1 to +25.6
     - +1.4 to +4.7
     - +33.9 to +63.3
     - +3.4 to +12.3
   * - 3
     - ``res_data``
     - +2.7 to +8.8
     - +1.2 to +4.6
     - +6.6 to +23.5
     - +3.4 to +12.2
   * - 0
     - ``ld_ready``, ``res_valid``
     - +21.4 to +22.8
     - +0.2 to +0.6
     - +42.9 to +43.7
     - +3.3 to +4.0
   * - 1
     - ``ld_ready``, ``res_valid``
     - +30.9 to +39.8
     - -0.4 to +0.7
     - +59.9 to +66.7
     - +4.2
   * - 2
     - ``ld_ready``, ``res_valid``
     - +34.1 to +36.7
     - +0.3 to +12.0
     - +65.4 to +72.4
     - +3.9 to +5.0
   * - 3
     - ``ld_ready``, ``res_valid``
     - +18.2 to +23.4
     - +0.6 to +1.0
     - +32.9 to +49.4
     - +3.7
   * - 0
     - inputs (``ld_*``, ``res_ready``)
     - -0.1 to +10.3
     - -1.4 to +0.1
     - +1.3 to +30.1
     - -2.7 to +1.2
   * - 1
     - inputs
     - -0.5 to +22.4
     - -1.3 to +0.1
     - +5.4 to +61.7
     - -2.7 to +1.2
   * - 2
     - inputs
     - +4.3 to +27.0
     - -1.3 to +0.1
     - +14.5 to +71.8
     - -2.6 to +1.2
   * - 3
     - inputs
     - +0.3 to +25.2
     - -1.4 to +0.1
     - +1.9 to +60.1
     - -2.6 to +1.2

What is left between the view and flat timing with the nets joined is the view's own error, the same on every lane.
It reads the result arcs 1.0 to 4.8 ps late at FF and 2.4 to 13.7 ps late at SS, and the inputs' checks within 3 ps.
Lane 2's ``ld_ready`` at FF (+12.0 ps) is late by 1.3 ps at the lane's edge, and the rest is the slew that the view
gives the top's repeater. The views were left as they are, and written again in this build they came out byte for
byte the same as release 1.4's.

Result takers' margin
~~~~~~~~~~~~~~~~~~~~~

The 35 ps of extra hold on the takers of a delayed lane's results (lanes 1 and 2 in release 1.4) was tried at 0 on
release 1.4's top, through a trial setting that was not kept. We built that top and ran sign-off's slack and the
measurement above on that top (make top-1100-gds at 4 threads, ``signoff run --only slack``):

.. list-table:: the 1.1 GHz top with and without the takers' margin
   :header-rows: 1
   :widths: 16 12 16 18 18 20

   * - margin
     - hold buffers
     - sign-off setup, hold (ps)
     - flat check FF hold WNS (ps)
     - nets joined, FF hold WNS (ps)
     - lane 1's takers, nets joined (ps)
   * - 35 ps (release 1.4, rebuilt)
     - 1,492
     - +20.9, +1.8
     - +1.8
     - +1.8
     -
   * - 0
     - 1,238
     - +20.9, +1.8
     - -6.0
     - +1.8
     - +19.1

Rebuilt with the setting at 35 ps, the top's final DEF is byte for byte release 1.4's. Without the margin the ECO
stage found the worst hold at +0.4 ps and mended 2 nets, against -18.4 ps and 510 nets with
it. Timed with the nets joined, the top without the margin holds exactly as well as with it, and lane 1's takers keep
19.1 ps. Only the flat timing check misses, on lane 1's result bus (``res_data[62]``, -6.0 ps, 21.6 ps on the view). The margin therefore stays, with that check as its
written reason, until flat timing joins the nets that cross a lane's edge. In release 1.5 it covers lane 1 alone, the
only lane left with a delay buffer, and the comment in the 1.1 GHz top's ECO stage still gives the view as its reason,
a wording that waits for the next change of that script. The 254 hold buffers that it costs come
back then. Flat timing's misses on lane 1's result bus at FF in the runs of the 1.1 GHz speed grade record (-10.4 ps
in run d, -6.0 ps in run f) rest on the same missing wires, which bears on the delay buffers that those runs chose.

Not checked: the joined flat run times only the paths through lane pins and the overall worst slack, not the boundary
budgets of ``make check-flat``, and the shift mode was not timed.

Crossing nets joined
--------------------

The final run of ``make check-flat`` now times the nets that cross a lane's edge with their wires. For each corner,
``scripts/lane_edge_spef.py`` joins every such net from the top's part and the lane's part, writes the lanes' own nets
under their flat names, and writes a table of the lane pins with the top's net at each. The session links both levels
flat and reads the top's SPEF, the lanes' nets and the joined nets in that order, as the joined session of the lane
view measurement does. The hierarchical link had to go: linked with its hierarchy, the timer kept a joined net's
parasitics apart from the net that its driver sees, and every crossing driver stayed unannotated. Linked flat, the
lane pins no longer exist, so the worst path through a lane pin is found through the pins that receive the signal
beyond it, which are the lane's loads for an input and the top's loads for an output. The split at the edge, the lane
budgets, the 30 ps allowance and the pass and fail lines are unchanged, and the estimate still links hierarchically
and reads the lane's SPEF under each instance.

Before the constraints are read, the run counts the drivers that no SPEF annotates (``report_parasitic_annotation``).
Outputs that reach no other pin, such as unused adder carries and the spare cells, get no wires from extraction and
are counted apart. The final run stops on any other driver without wires:

.. code-block:: text

   SS parasitics: 0 drivers unannotated, 0 partially annotated, 1955 that drive no other pin left out

``make check-flat-cut`` shows the refusal. It runs the check on a top and one lane of a few cells
(``tests/cases/flat_edge_*``) whose top SPEF lacks the result net that leaves the lane. It needs no layout, takes
about ten seconds and is among CI's refusals. ``make check-flat-fails`` runs it first. It expects:

.. code-block:: text

   FF parasitics: 1 drivers unannotated, 0 partially annotated, 0 that drive no other pin left out
   MISS flat timing: FF driver u_lane0/result_buffer/Y has no extracted wires
   FAIL flat timing FF: 1 drivers without extracted wires

Release 1.5's levels, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make check-flat`` at commit f403c12 with the variables of each hierarchy's checks, run at
one thread on the sign-off runs of release 1.5's clean ``make signoff`` (c3a8909). The earlier figures are release
1.5's own flat logs, from the script as it was. Their count of drivers without wires is from a session that reads the
parasitics as that script did, at FF, with the same outputs left out (a one-off session, not kept). The 552 are the
lanes' output drivers, whose nets had no wires at all, and the 572 the top's drivers into the lanes, whose wires
stopped at the lane pin. Together they are exactly the 1,124 nets that the join now writes. A boundary figure is the worst
driving or receiving side past its budget, and it may be at most +30 ps.

.. list-table:: flat timing of release 1.5's hierarchies, before and after the nets were joined (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - hierarchy
     - SS setup WNS
     - FF hold WNS
     - SS boundary
     - FF boundary
     - drivers without wires
     - checks, misses
   * - 1.1 GHz, before
     - +20.8
     - +6.8
     - -128.2
     - +26.3
     - 552, and 572 in part
     - 2 x 1,044, 0
   * - 1.1 GHz, joined
     - +20.8
     - +6.8
     - -81.3
     - +23.1
     - 0
     - 2 x 1,044, 0
   * - 1.1 GHz ECO'd, before
     - +20.8
     - +6.8
     - -128.2
     - +26.3
     - 552, and 572 in part
     - 2 x 1,044, 0
   * - 1.1 GHz ECO'd, joined
     - +20.8
     - +6.8
     - -81.3
     - +23.1
     - 0
     - 2 x 1,044, 0
   * - 1.0 GHz ECO'd, before
     - +26.1
     - +1.0
     - -181.1
     - +8.3
     - 552, and 572 in part
     - 2 x 1,044, 0
   * - 1.0 GHz ECO'd, joined
     - +26.1
     - +2.1
     - -115.5
     - +6.3
     - 0
     - 2 x 1,044, 0

In the 1.1 GHz hierarchies the overall worst slacks lie inside the top and do not move. What moves are the paths
through the lane pins. The worst FF boundary figure is now lane 1's ``ld_data[36]``, 23.1 ps past its 0 ps minimum
input budget on the top's side, where it was ``ld_data[23]`` at 26.3 ps:

.. code-block:: text

   FF hold u_lane1: 261 pins, mean input register clock 372.9 ps, worst driving side +23.1 ps (ld_data[36]), worst receiving side -33.1 ps (res_data[95]) against budget
   FF hold u_lane1: worst register-to-register slack into the lane +44.3 ps (ld_data[36]), out of the lane +46.0 ps (res_data[46])
   PASS flat timing FF: 1044 boundary checks, 0 misses

In the 1.0 GHz hierarchy lane 1's ``res_data[96]``, whose driver the old check loaded with 1 fF against 13 fF, was
8.3 ps past its budget on the top's side at FF and is now 3.2 ps inside it. The worst FF boundary figure there is
lane 1's ``ld_valid`` at 6.3 ps, and flat FF hold rises from +1.0 to +2.1 ps.

The 1.0 GHz top without the ECO (``make checks``), for which release 1.5 runs no checks, was timed at FF alone with
the same script on release 1.5's ``bd_eval`` and ``qr_lane``. It had the same 552 and 572 drivers without wires
before, and now has none. Flat FF hold is +2.1 ps and its boundary figures are the ECO'd top's to 0.2 ps, with
1,044 checks and no miss. Its SS run and its figures from the old script were not run.

The 1.1 GHz top's lanes
~~~~~~~~~~~~~~~~~~~~~~~

Two choices for the 1.1 GHz top rest on flat figures taken without the crossing wires: the ECO stage holds the takers
of lane 1's results to 35 ps more hold, about 250 hold buffers, and lane 1 keeps a delay buffer on its clock pin
because without it its results missed FF hold by 8.4 ps in flat timing (run i0 of the 1.1 GHz speed grade record).
The table gives the worst register-to-register slack between the top and each lane in ``bd_eval_1100`` of release
1.5, which has both, from the same runs. The ECO'd top gives the same figures to 0.2 ps.

.. list-table:: worst register-to-register slack between the top and each lane, release 1.5's 1.1 GHz top (ps, in: top to lane, out: lane to top)
   :header-rows: 2
   :widths: 8 14 14 14 14 14 14 14 14

   * - lane
     - SS setup
     -
     -
     -
     - FF hold
     -
     -
     -
   * -
     - in, before
     - in, joined
     - out, before
     - out, joined
     - in, before
     - in, joined
     - out, before
     - out, joined
   * - 0
     - +504.0
     - +497.6
     - +468.6
     - +420.9
     - +50.8
     - +52.7
     - +42.0
     - +43.5
   * - 1
     - +526.7
     - +516.6
     - +302.6
     - +239.3
     - +35.3
     - +44.3
     - +19.7
     - +46.0
   * - 2
     - +528.8
     - +526.9
     - +515.7
     - +442.8
     - +49.6
     - +47.2
     - +9.1
     - +32.1
   * - 3
     - +493.7
     - +489.5
     - +479.7
     - +434.4
     - +52.1
     - +53.5
     - +21.0
     - +22.5

With the wires joined, the results of lanes 1 and 2 gain 23 to 26 ps of FF hold, because their buses run about 11 fF
of top wire to repeaters towards the centre column, which the old check never loaded. Setup loses 45 to 73 ps on the
result paths and stays above +239 ps at SS.

Lane 1's results keep +46.0 ps at FF with the takers' margin. The unpadded lanes' results keep +22.5 to +43.5 ps. The
margin asks the repair for 35 ps above what every other taker gets, so without it lane 1's results would keep at least
about +11 ps (46.0 less 35) where the margin set the padding, and more where it did not. That estimate was not laid out
on release 1.5. On release 1.4's top, laid out without the margin, they kept +19.1 ps with the nets joined ("Result
takers' margin" above). Either way the margin buys hold that no path needs, and its written reason, the flat check's
miss on lane 1's result bus, is gone.

The delay buffer's reason came from run i0, whose layout is no longer kept. The one 1.1 GHz top still at hand with no
lane delayed is run d of the speed grade record (its sign-off run with release 1.4's lane, and no takers' margin),
and its old flat run missed FF hold by 10.4 ps on lane 1's result bus (``res_data[62]``). ``make check-flat`` at
f403c12 on that pair, at FF:

.. code-block:: text

   FF parasitics: 0 drivers unannotated, 0 partially annotated, 166 that drive no other pin left out
   FF hold: WNS 1.7 ps, TNS 0.0 ps
   FF hold u_lane0: worst register-to-register slack into the lane +55.1 ps (ld_data[2]), out of the lane +19.9 ps (res_data[30])
   FF hold u_lane1: worst register-to-register slack into the lane +70.9 ps (ld_valid), out of the lane +18.5 ps (res_data[37])
   FF hold u_lane2: worst register-to-register slack into the lane +74.0 ps (ld_data[92]), out of the lane +22.4 ps (res_data[30])
   FF hold u_lane3: worst register-to-register slack into the lane +54.0 ps (ld_last), out of the lane +10.7 ps (res_data[63])
   PASS flat timing FF: 1044 boundary checks, 0 misses

Without a delay buffer and without the margin, lane 1's results keep +18.5 ps at FF once their wires are timed, where
the old check had -10.4 ps, and every other lane's results keep at least +10.7 ps. Run i0's 8.4 ps miss rests on the
same missing wires. So neither the margin nor lane 1's delay buffer is needed for hold on the paths between the top
and the lanes. Two points stay open. Run d is an earlier top with an earlier lane, so a 1.1 GHz top laid out without
the margin and without the buffer has to be run through sign-off and this check before ``flow/bd_eval_1100`` changes.
The buffer also helped the clock tree: run i1, with lane 1 delayed, was the first 1.1 GHz tree to meet the 60 ps skew
target at SS, which run i0 missed at 63.2 ps. Run d was not timed at SS with the joined check.
