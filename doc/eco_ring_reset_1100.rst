======================================
Ring power-up mend on the 1.1 GHz top
======================================

The ring's power-up mend (the document "Ring power-up ECO") goes into the 1.1 GHz part after the rate floor (the
document "Rate floor ECO"), as a metal-only change on the floor ECO's routed top. The patched copy in
``build/bd_eval_1100_eco/src`` holds both changes, and ``make floor-synth`` synthesizes it into the netlist that
equivalence holds the layout to.

Netlist difference
==================

Synthesis builds the hold's next state as one OA21 (``core_rst`` or the hold, and the synchronizer's ``QN``) and the
strobe as an AND3 of the hold's ``QN``, the acknowledge's ``QN`` and ``request_synced``. The routed top has neither
form. Its strobe is an AND2 of the acknowledge's ``QN`` and ``request_synced``, and the spare kinds hold no OA21. So
the stage builds the same functions from the spare kinds:

.. list-table:: the mend in spares
   :header-rows: 1
   :widths: 18 16 36 30

   * - role
     - spare kind
     - inputs
     - output carries
   * - ``meta``
     - ``dff``
     - ``D``: a net of ``ring_rst_n``'s buffer tree
     - ``!meta``
   * - ``meta_inv``
     - ``inv``
     - ``meta``'s ``QN``
     - ``meta``
   * - ``released``
     - ``dff``
     - ``D``: ``meta``
     - ``!ring_released``
   * - ``hold``
     - ``dff``
     - ``D``: the AO22 below
     - ``!ring_start_hold``
   * - ``hold_inv``
     - ``inv``
     - ``hold``'s ``QN``
     - ``ring_start_hold``
   * - ``hold_next``
     - ``mux2`` (AO22)
     - ``A1`` and ``B1``: ``released``'s ``QN``, ``A2``: a net of ``core_rst``, ``B2``: ``hold_inv``
     - the hold's next state
   * - ``strobe_gate``
     - ``and2``
     - the acknowledge's ``QN`` and ``hold``'s ``QN``
     - ``!acknowledge & !ring_start_hold``

The strobe's loads of the acknowledge's ``QN`` move to ``strobe_gate``. Every spare flop gives ``QN`` alone, and
equivalence pairs a renamed flop with its register only if the flop holds the register's own value, so ``D`` always
takes the true value and the inverters turn ``QN`` back where the true value is needed. ``core_rst`` is the ``QN`` of
``u_core_reset.rst_n_synced``, and the stage takes the net of its buffer tree that is nearest to the AO22. Where a
layout's strobe logic takes the acknowledge itself rather than its complement, a spare NAND2 gives
``acknowledge | ring_start_hold`` for those loads. The routed top has no such load.

The stage finds all of this by tracing from the registers and the ``ring_rst_n`` port, never by net names. It walks
the buffers and inverters behind the acknowledge's ``QN`` and takes each logic load as a strobe load, because in the
RTL the acknowledge leaves the core side only for the ring node's synchronizer, and registers and scan inputs on the
tree keep it as it is.

Each new flop is clocked, chained and renamed as the plan says for a used spare flop (the plan, "Spare cells", "Using
a spare flop"). Its ``CLK`` joins the ungated ``core_clk`` leaf with a sink nearest to it, found by tracing every leaf
back to its clock port and clock gate. It is threaded behind the nearest chained register of its own clock, ungated
``core_clk``, that no other new flop follows (``SI`` from that register's ``QN``, ``SE`` on its scan enable, and the
register's former successor on the flop's ``QN``). It is then renamed to its register's synthesized name.

The hop stays off registers behind a clock gate, even on ``core_clk``. Those see their clock later than the ungated
leaves, and in the stage's first run, which took the nearest chained register on ``core_clk`` behind any gate, two
hops of 0.5 and 2.1 um from gated registers into new flops missed hold at FF by 14.5 and 3.8 ps on the stage's own
extraction. With ungated registers alone every new hop keeps at least 22.9 ps on sign-off's parasitics, so none needs
padding.

On the floor ECO'd top the nets that change are:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - nets
     - count
     - why
   * - spare outputs
     - 7
     - three flops, two inverters, the AO22 and the AND2
   * - ``ring_rst_n`` and ``core_rst``
     - 2
     - a net of each buffer tree gains a load
   * - the acknowledge's ``QN``
     - 1
     - gains the AND2 and loses the strobe's AND2
   * - clock leaves
     - 3
     - at most one for each flop, each routed again whole
   * - the hop registers' ``QN`` and scan enable
     - 6
     - each hop's ``QN`` feeds the flop's ``SI`` in place of its successor's, and the flop joins its scan enable
   * - tie nets
     - 14
     - at most two for each group that gives one of the seven spares

Bounds
======

These bounds were set from the netlist difference above before the stage first ran, and are not widened after it. The
frozen check's start is the 1.1 GHz top before the floor, so the goals of ``signoff/bd_eval_1100_eco.toml`` hold the
floor's bounds and the mend's together.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - figure
     - floor
     - with the mend
     - reason
   * - cells added, removed
     - 0
     - 3
     - the three renamed flops, each read by name as one cell removed and one added
   * - cells resized, moved
     - 0
     - 0
     - a metal-only change: the spares are used where they stand, and the fill stays
   * - nets routed again
     - 54
     - 120
     - the mend's 19 nets and at most 14 tie nets, 33 in all, and as many neighbours whose wires the detailed router
       may move, as for the floor

A bound of three cells added would also pass a real new cell in place of a rename. The stage's log names each rename,
and the frozen check's base layers item fails on any cell that is not where a cell stood, so a new cell placed in the
layout would fail that item.

Putting it into the layout
==========================

``flow/bd_eval_1100_eco/eco_ring_reset.tcl`` runs on the floor ECO's routed database as ``make ring-1100-layout``,
and ``make floor-gds`` then runs the flow's final stage on its result, so that ``build/bd_eval_1100_eco/final.odb``,
``final.gds`` and ``final.def`` hold both changes.

#. It reads the three registers' names and clocks from the patched synthesis, and stops if one is missing or if the
   layout already holds it.
#. It traces the strobe loads, the nets of ``ring_rst_n`` and ``core_rst``, the clock leaves and the chained registers,
   and times the changed paths on the start's extraction.
#. It lists the free placed spares and chooses the seven together, among the six nearest of each kind within 100 um of
   the strobe, for the least wire to what each one joins, a flop's clock leaf and scan hop included. It stops if a kind
   has too few.
#. In an incremental routing session, each spare's inputs leave the tie nets, its output gets a new net, the strobe
   load moves, each flop joins its leaf and chain, and the flops are renamed.
#. The wires of every changed net are removed and routed again on M2 to M7. The stage stops if the router leaves a
   violation.
#. Extraction and timing at both corners. The stage stops if a changed path, the clock leaves' other sinks or the
   whole top misses setup or hold.

The stage writes the objects it picked to ``build/bd_eval_1100_eco/ring_objects.txt``. ``make ring-1100-paths`` times
the same paths on two sign-off runs' netlists and parasitics (``RING_BEFORE_RUN`` and ``RING_AFTER_RUN``), SS for setup
and FF for hold. ``make ring-1100-layout-fails`` runs the stage with the 1.1 GHz top's own synthesis, which has no
mend, and shows that it stops.

On the floor ECO'd top
======================

On the top of this build (the 1.1 GHz top as release 1.6 builds it, with the floor in group 31) the stage took seven
spares of groups 8, 9, 10 and 55, within 18.4 um of the strobe, for 79.6 um of wire in all:

.. list-table:: spares used
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - role
     - spare
     - cell
     - place (um)
     - name after the mend
   * - ``meta``
     - ``spare_g9_dff_0``
     - SDFHx1, RVT
     - 248.91, 7.42
     - ``u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_``
   * - ``meta_inv``
     - ``spare_g10_inv_0``
     - INVx2, SLVT
     - 249.16, 17.14
     -
   * - ``released``
     - ``spare_g10_dff_0``
     - SDFHx1, RVT
     - 248.91, 17.41
     - ``u_ring.u_regs.u_ring_reset_sync.q$_DFF_P_``
   * - ``hold``
     - ``spare_g8_dff_0``
     - SDFHx1, RVT
     - 238.87, 17.41
     - ``u_ring.u_regs.ring_start_hold$_DFFE_PP_``
   * - ``hold_inv``
     - ``spare_g10_inv_1``
     - INVx2, SLVT
     - 245.97, 17.41
     -
   * - ``hold_next``
     - ``spare_g10_mux2_0``
     - AO22x1, SLVT
     - 247.62, 17.41
     -
   * - ``strobe_gate``
     - ``spare_g55_and2_0``
     - AND2x2, SLVT
     - 244.94, 16.88
     -

The places are the centres of the cells. The spare list of the hand-off is written from the final DEF, so the three
renamed flops leave it, and their old names stand only in this table.

``meta`` and ``released`` join ``clknet_leaf_22_core_clk`` and ``hold`` joins ``clknet_leaf_21_core_clk``, whose
nearest sinks stand 1.7 to 7.8 um away. The flops follow ``u_core_reset.rst_n_meta``,
``u_ring.u_regs.u_request_sync.meta`` and ``u_ring.u_regs.acknowledge`` in their chains. The stage routed 21 nets again, and the frozen check counts 41 with
the floor's 20 against the bound of 120, with 3 cells added and 3 removed, none resized or moved. Sign-off's slack
item gives the same worst slack of the top before and after the mend, 20.3 ps of setup at SS and 5.6 ps of hold at FF,
and the changed paths keep at least 146.6 ps of setup at SS and 12.1 ps of hold at FF, both at the clock leaves'
other sinks, which had 150.0 and 12.7 ps before. The run record "Ring power-up
mend on the 1.1 GHz top" has the stage's log, the sign-off items and the timing of every changed path.

Crossings
=========

The raw ``ring_rst_n`` now also reaches the new ``core_clk`` synchronizer. The shared configuration's reset entry for
``core_rst_n`` and ``ring_rst_n`` takes that crossing as it takes the one into ``u_ring_reset``, since both are raw
resets into two-flop chains, so the mend needs no entry of its own.
