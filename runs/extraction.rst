Extraction of the 1.1 GHz top against sign-off's
================================================

The ECO stage of the 1.1 GHz top times hold on its own extraction and pads every end under a margin
(``BD_ECO_HOLD_MARGIN``, 12 ps). Sign-off extracts the same layout again and times it at FF. This record compares the
two extractions net by net on release 1.5's routed top, looks for the setting that makes the difference, and measures
what is left of it in hold slack at FF, since that is what the pad must cover. It ends with where the top's hold
buffers come from, because their count moved by hundreds from one layout to the next.

Inputs are the layouts of release 1.5 (``make signoff`` from a clean checkout of c3a8909): the flow's final SPEF of
``bd_eval_1100`` and the FF SPEF of its sign-off run, on the same DEF. Two earlier trial tops of the 1.1 GHz part,
built on 24 December with the global-route hold margin still at -8 ps and the ECO margin at 2 ps, were measured the
same way. We call them trial A (2,219 hold buffers) and trial H (1,492). For these we extracted the DEF that their
sign-off runs read, with the flow's script and settings. The same extraction of release 1.5's DEF gave every net
exactly the capacitance of the flow's own SPEF, so the trial figures are the flow's as well.

How each side extracts
----------------------

Both sides run ``extract_parasitics`` with the platform's ``rcx_patterns.rules``. That file holds one model
(``DensityModel 0``), so neither side scales for a corner. Sign-off writes one SPEF per corner, but its SS, TT and FF
files are byte for byte the same, and the flow's one extraction also serves both corners. Sign-off sets the cut
layers' resistance on the database before extracting (17.2, 11.8, 8.2 and 6.3 ohm for V1 to V3, V4 and V5, V6 and V7,
V8 and V9). These are the values of the platform's ``setRC.tcl``, which the flow sources into its own session, and
V9, which that file leaves out, carries no signal via here. The two differ in the extraction engine. The flow's is
the place-and-route tool's own (the tools folder's README names it), and sign-off's is OpenROAD's. Sign-off's log
of the release top reads::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 32961 nets, 381564 rsegs, 381564 caps, 551114 ccs

and the flow's ECO stage, before and after its repair::

    eco: before, worst setup 24.5 ps, worst hold -25.5 ps
    eco: after, worst setup 24.5 ps, worst hold 12.1 ps

The top routes signals on M2 to M7 only (536,234 um, no wire on M8 or M9), so the M8 and M9 values play no part.
203 of the 527 clock nets carry the tree's non-default rule, which doubles the spacing.

Net by net
----------

All 32,894 routed nets appear in both files. Wire resistance agrees to 0.02% on every layer. Capacitance does not.
The per-layer figures below are least-squares fits of each net's total capacitance to its wire length by layer and
its vias by cut layer, from the DEF.

.. list-table:: release 1.5's top, flow against sign-off
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - flow
     - sign-off
     - flow / sign-off
   * - total capacitance (pF)
     - 98.71
     - 92.60
     - 1.066
   * - of which to ground (pF)
     - 56.14
     - 37.26
     - 1.507
   * - of which coupling (pF)
     - 42.57
     - 55.34
     - 0.769
   * - total resistance (Mohm)
     - 16.01
     - 16.24
     - 0.986
   * - signal nets, M2 (fF/um)
     - 0.199
     - 0.159
     - 1.25
   * - signal nets, M3 (fF/um)
     - 0.150
     - 0.140
     - 1.07
   * - signal nets, M4 (fF/um)
     - 0.205
     - 0.204
     - 1.00
   * - signal nets, M5 (fF/um)
     - 0.151
     - 0.138
     - 1.09
   * - signal nets, M6 (fF/um)
     - 0.161
     - 0.157
     - 1.02
   * - signal nets, M7 (fF/um)
     - 0.127
     - 0.130
     - 0.98
   * - clock nets, M2 (fF/um)
     - 0.210
     - 0.151
     - 1.39
   * - clock nets with the non-default rule, total (fF)
     - 912
     - 890
     - 1.025
   * - via resistance, V1 to V3 / V4, V5 / V6 (ohm per via)
     - 17.1 / 11.7 / 8.1
     - 17.7 / 12.2 / 8.6
     -

Per net, the flow's capacitance over sign-off's has a median of 1.15 (1.05 at the 10th percentile, 1.36 at the 90th).
The excess is almost all M2 capacitance to ground. The flow's M2 ground term is 0.089 fF/um against sign-off's 0.048,
close to the ratio between the rules' tables for M2 over M1 and M2 over the substrate. So the flow's engine seems to
count metal below M2 that sign-off's does not, probably the cells' own M1. We did not prove which shapes it is.
The split between ground and coupling capacitance does not matter for timing here, because neither the flow nor
sign-off times crosstalk and both ground the couplings. The via resistance differs by 3%, well under 0.1 ps on any
path.

The nets that differ most are long M2 runs. On the release top, ``net9184`` (98 um of M2) reads 30.0 fF in the flow
and 23.1 fF at sign-off. The M6 nets read up to 3 fF less in the flow.

What it does to hold
--------------------

Register clock leaves are mostly short M2 nets, and the SRAMs' clock pins hang on upper-layer branches. So the flow
reads every register clock 3.9 ps later than sign-off on average (0.6 to 5.4 ps for 98% of the 6,098 clock pins), but
the four store SRAMs only -1.7 to +1.8 ps later. A path into an SRAM therefore reads better in the flow on both
edges. Here is the worst such end on the release top (OpenSTA, FF libraries, sign-off's netlist)::

                                       flow     sign-off
    launch clock, u_store.word_index[2]  325.91   321.36
    data arrival at addr_in[0]           429.40   422.35
    capture clock at the SRAM            347.59   349.26
    slack                                 38.81    29.87

We timed every end at FF with OpenSTA (``make extraction-gap``). Both runs read sign-off's netlist of the layout, the
FF libraries and ``constraints/bd_eval_1100_func.sdc``, so only the SPEF differs. A positive gap means the flow reads
the end better. "Near" ends are those that the flow reads under 40 ps. They are the only ends that a pad can leave
close to the limit.

.. list-table:: gap of FF hold slack, flow minus sign-off (ps), default extraction
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - layout
     - median
     - p99.9, all
     - largest, all
     - p99.9, near
     - largest, near
     - ends 10 ps or more
   * - release 1.5
     - +0.87
     - +8.95
     - +12.46
     - +7.77
     - +8.94
     - 5 of 13,936
   * - trial H
     - +0.89
     - +10.12
     - +13.26
     - +4.94
     - +7.45
     - 16
   * - trial A
     - +0.93
     - +12.75
     - +18.69
     - +6.64
     - +8.10
     - 35

Every end that reads 10 ps or more better in the flow has more than 78 ps of hold slack. Most of them are long data
paths: lane 1's result takers (``g_stage[1].u_stage.centre_res_data``), the ring outputs and the lane 0 and 3 load
registers. Near ends have short paths, so their gap stays smaller. The flow's own timer read the release top's flow
SPEF within 0.6 ps of OpenSTA at every end. Against sign-off's SPEF its largest near gap was +9.04 ps.

Correlation
-----------

The flow's settings do not hold a per-layer factor, and the engine is the only difference between the two sides. We
tried the options that OpenROAD's ``extract_parasitics`` shares with the flow's command on the release top:

.. list-table:: total capacitance of the flow's extraction over sign-off's
   :header-rows: 1
   :widths: 60 20

   * - setting
     - ratio
   * - default, or ``-cc_model 10 -context_depth 5 -coupling_threshold 0.1`` (no change)
     - 1.066
   * - ``-cc_model 3``
     - 1.062
   * - ``-context_depth 2``
     - 1.052
   * - ``-context_depth 1``
     - 1.002
   * - ``-context_depth 0``
     - 0.901

Two of the tool's older extraction versions gave 1.068. ``-context_depth 1`` matches the total, so we timed it.
It brings the median gap down to +0.30 ps on all three layouts, and the largest gap over all ends to +8.3 to +8.9 ps.
The largest gap at near ends stays where it was (+8.82, +7.41 and +8.69 ps). It gets that total by cutting
capacitance from the clock nets that have the non-default rule, so the store's SRAM clocks then read 5 to 9 ps
early. At SS, on the release top, it made setup read better than sign-off by 10 ps or more at 2.4% of the ends,
and by up to 31.7 ps. With the default setting, setup reads 3.0 ps worse than sign-off at the median, and only 0.09%
of the ends read 10 ps or more better. So the depth stays at its default, ``flow/bd_eval_1100/eco.tcl`` gives that
reason at its extraction, and no setting was changed.

The pad
-------

The pad must cover the gap at the ends that it leaves near the limit, and one miss fails sign-off. So it follows
from the largest near gap rather than from a percentile. On the three layouts here, that is +8.94 ps (+9.04 ps on the
flow's own timer) and the 99.9th percentile is +7.77 ps. A pad of 10 ps would cover them. The spare cell record (the
top, run 4) still has a layout where the store's ends read +2.2 to +10.4 ps by the ECO stage missed hold at sign-off,
so it had a near gap of more than 10.4 ps. We could not rebuild that layout, and a 10 ps pad would not have covered it.
The proposal is therefore to keep 12 ps. The comment in ``flow/bd_eval_1100/config.mk`` now gives the measured gaps as
the reason.

On the release top's layout before the ECO stage, read on the flow's SPEF, 557 ends were under 12 ps (the stage
itself found 559 and inserted 442 buffers), 414 under 9 ps and 312 under 2 ps. A pad of 9 ps would have padded about
140 fewer ends, which is about 110 fewer buffers at the stage's rate of 0.79 buffers an end. That is an estimate from
the count of ends, and no layout was run with it.

Where the hold buffers come from
--------------------------------

The counts per stage come from each build's logs. The ends are those that each repair found short.

.. list-table:: hold buffers by stage (ends short in brackets)
   :header-rows: 1
   :widths: 20 16 16 22 22 14

   * - layout
     - placement
     - clock tree
     - global route
     - ECO stage
     - in the DEF
   * - release 1.5 (-30 ps, 12 ps)
     - 17
     - 6
     - 497 (279)
     - 442 (559)
     - 962
   * - trial H (-8 ps, 2 ps)
     - 5
     - 24
     - 1,210 (310)
     - 255 (255)
     - 1,492
   * - trial A (-8 ps, 2 ps)
     - 2
     - 8
     - 1,335 (308)
     - 874 (1)
     - 2,219

Trial A's ECO stage still padded every end under its margin once one end missed, so it inserted 874 buffers for a
single miss. The stage now pads only the ends that miss.

The repair on global routes drives most of the spread. At the same settings, five other trials of that day took
1,074 to 2,331 buffers there for 306 to 544 ends, 3.5 to 4.3 buffers an end. Global-route estimates read these paths
about 34 ps short (the spare cell record, "The top"), so most of those buffers pad ends that have hold to spare once
routed. How many ends fall short there depends on the clock tree of the layout. Since that repair only pads ends
short by more than 30 ps, it takes 1.8 buffers an end, and the ECO stage mends the rest on extracted wires. By class,
the channel-estimate inputs take the most (573 of release 1.5's 962, 771 of release 1.4's 1,492), followed by the scan
hops (139 and 256), as that record gives them.

The extraction gap does not drive the spread. Its median and its largest near value hardly change from one layout to
the next. It does set the ECO stage's share through the pad. Moving the pad from 2 to 12 ps added about 245 ends on
the release top.

What was not checked
--------------------

* No layout was built with a changed pad or extraction setting, and sign-off was not run for this record.
* Setup at SS was compared on the release top only. The trials were compared at FF only.
* OpenSTA on sign-off's SPEF read the release top's worst hold end at 4.4 ps. Sign-off's own report gives 6.8 ps,
  because it times with its own copies of the register libraries. The two were not compared end by end, so the gaps
  here may overstate sign-off's by up to about 2 ps.
* The cause of the M2 excess (the cells' own metal) is inferred from the rules' tables, not shown.
* With no Liberty loaded, the flow's tool takes ``setRC.tcl``'s via resistances in ohms rather than kilo-ohms. An
  extraction run that way gave 39% less total resistance. The flow's steps and the hand-off scripts that we read
  load a library first or do not source ``setRC.tcl``. The hand-off SPEF agrees with sign-off's resistance to 1.4%,
  and has the flow's 6.6% more capacitance.
