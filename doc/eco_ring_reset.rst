==================
Ring power-up ECO
==================

This ECO mends a power-up fault of the register ring in both delivered parts: the 1.0 GHz top with the repeated code
(``bd_eval_eco``) and the 1.1 GHz top with the rate floor (``bd_eval_1100_eco``). As with the earlier ECOs, the frozen
RTL and scripts stay as they are, the RTL and testbench changes are patches in ``eco/`` that make applies to a copy,
and the netlist change goes into each part's routed top as a scripted stage.

The fault
=========

The ring node's framing, state and request registers take the ring reset only from the two-flop synchronized reset,
which acts two ``ring_clk`` edges after ``ring_rst_n`` is first sampled low. Until then they run on the values they
powered up with. The core side of the handshake has no reset, so that a core reset never breaks a handshake under way,
and it serves any rising request once its own reset has ended. A request raised from the node's power-up state can
therefore write a register after a power-up that meets every documented minimum length.

For example, take a node that powers up in HOLD_SECOND with its framing holding most of a write of 8'h00 to CTRL (the
first byte 8'h81 captured, the length 1, the second byte in the second input stage), both reset synchronizers out of
reset, and the handshake idle. ``core_clk`` rises at 0.5 + k ns and ``ring_clk`` at 3 + 4k ns, ``core_rst_n`` is low
for 5 core cycles and ``ring_rst_n`` for 4 ring cycles from 0:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - time
     - event
   * - 3 ns
     - first ring edge. The node is not yet in reset, moves to IDLE, and the framing takes the second byte
   * - 5 ns
     - ``core_rst_n`` rises
   * - 7 ns
     - second ring edge. The framing ends a well-formed write of 8'h00 to CTRL, and the node raises its request
   * - 7.5 ns
     - the core's synchronized reset has ended
   * - 9.5 ns
     - the core side strobes the request and writes CTRL = 8'h00
   * - 11 ns
     - third ring edge, where the node's synchronized reset acts
   * - 16 ns
     - ``ring_rst_n`` rises

A read of CTRL then answers 8'h00 in place of 8'h0F, so every lane is disabled and no frame leaves until firmware
writes CTRL. A write of SNR_HI gives every group a wrong SNR in the same way. The same start with an idle framing
answers 8'h0F. A request served after the core reset is rare over random power-up states, but a system that uses the
minimum lengths meets it, as does one whose first ``ring_clk`` edges come after the core reset has ended.

Other places where a domain's state could act on the other before its reset were looked for. The lanes take the same
``core_rst_n`` as the top with the same synchronizer depth, and their handshake outputs are ANDed with the raw reset,
so a lane's registers have taken their reset before the top can see them. The ring node's side of the handshake reads
the core's acknowledge only while it waits for one, and by then the core side, whose clock runs, follows the real
request. The ring handshake's core side is the only place.

RTL change
==========

``eco/ring_reset_rtl.patch`` changes ``ring_regs`` and passes ``ring_rst_n`` to it from ``ring_node``. The raw
``ring_rst_n`` is sampled on ``core_clk`` by a two-flop synchronizer, so that the core side sees it even while
``ring_clk`` has not started. A hold register is set while ``core_rst`` is asserted and the synchronized ``ring_rst_n``
is low, and cleared as soon as that is high. While the hold is set, a request is acknowledged but not served. A core
reset alone finds ``ring_rst_n`` high and a ring reset alone finds ``core_rst`` low, so neither sets the hold, and their
outcomes stay as the Interface gives them ("Resets and the ring").

.. list-table:: registers that the mend adds, all on the ungated ``core_clk``
   :header-rows: 1
   :widths: 42 58

   * - register (synthesized name)
     - next state
   * - ``u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_``
     - ``ring_rst_n``
   * - ``u_ring.u_regs.u_ring_reset_sync.q$_DFF_P_``
     - ``meta`` (``ring_released``)
   * - ``u_ring.u_regs.ring_start_hold$_DFFE_PP_``
     - ``!ring_released & (core_rst | ring_start_hold)``

The strobe becomes ``request_synced & !acknowledge & !ring_start_hold``. The strobe is the rising edge of the
synchronized request, since the acknowledge follows it one cycle later, so a request that rises while the hold is set
is acknowledged and never strobed, even if it is still high when the hold ends. At power-up both resets are low. The
hold is set at the third ``core_clk`` edge after both pins fall, while the core reset still overrides any write, and
ends at the third edge after ``ring_rst_n`` rises. Each moves one edge later when the pin's path to the new
synchronizer takes longer than the time to the next edge, and one more when a synchronizer's setup window is met. With
``ring_rst_n`` held for its 4 rising edges of ``ring_clk``, the node's reset acts at the third or fourth of them, so
the node cannot raise a new request before ``ring_rst_n`` rises, nor for two ring edges after.

The hold must be set while the core's synchronized reset is still asserted. With ``core_rst_n`` at its minimum of 5
cycles, that reset is sampled asserted up to at least the sixth ``core_clk`` edge after both pins fall. The functional
constraints bound the path from the ``ring_rst_n`` pin to the new synchronizer to one core period, as they bound every
raw reset path into registers of the other clock, so the hold is set at the fifth edge at the latest and one edge is to
spare. ``make reset-bound`` reports that path's bound and slack on both parts' sign-off runs and fails on a bound above
one period of the register's clock. ``make ring-hold-delay`` powers up ``ring_regs`` with a held write of CTRL at ten
``core_clk`` phases and request times from 0 to 12 ns, with the pin's path at one core period, and CTRL keeps its reset
value in all 310 power-ups of each part. With the ring reset's own bound of 4,000 ps, 84 of the 310 lose it at 1.1 GHz
(``make ring-hold-delay-fails``) and none at 1.0 GHz.

The patch applies after the repeated code's in the 1.0 GHz copy (``make eco-sources``) and after the rate floor's in
the 1.1 GHz copy (``make floor-sources``). Each copy's synthesis (``make eco-synth``, ``make floor-synth``) is the
netlist that equivalence holds that part's layout to.

Tests
=====

.. list-table:: tests of ``eco/ring_reset_tb.patch``, in both ECO copies
   :header-rows: 1
   :widths: 30 70

   * - test
     - what it does
   * - power-up readback, in every run
     - Right after the run's own power-up at the minimum lengths, from the simulator's random start, it reads ID, CTRL,
       SNR_LO, SNR_HI, STATUS_HI, FRAMES_HI, INVALID_HI and DROPPED, then STATUS and the frame counters, and checks
       their reset values. A write of SNR_HI alone then shows that the held low byte is 8'h20.
   * - both resets on the node's own write, at the start of ``+test=resets``
     - It sends a read of DROPPED and then a write of 8'h00 to CTRL, and lowers both resets, each for its minimum
       length, half a core cycle before a core edge. The node's framing, state and handshake then hold the case
       above, reached through the ports alone, and without the mend the core strobes the node's request 2 ns after
       its own synchronized reset has ended. A read of CTRL must give 8'h0F, and a group then runs on all four lanes. ``+test=power_up`` runs this
       case alone.

The bench reaches inside the design by no name, so both tests run on the synthesized and final netlists too, where the
sign-off command's netlist runs start from random states. ``make ring-bench-unmended-fails`` builds each copy again
without the mend and requires ``+test=power_up`` to fail, with CTRL read as 8'h00.

Over 5,000 random starts of ``+test=power_up`` in each copy, the readback failed on one start without the mend, where
a read of STATUS_LO was served after the core's reset and STATUS_HI latched 8'hF0, and on none with it. The readback
alone is therefore a weak net for this fault (about one start in 5,000 here), and the directed case is the test that
catches it.

The 1.0 GHz top
===============

Release 1.2's top has no spare cells, so the mend adds cells, as the repeated code did. ``make eco-ring-layout`` runs
``flow/bd_eval_eco/eco_ring_reset.tcl`` on the repeated code's routed database, and ``make eco-gds`` runs the flow's
final stage on its result.

#. It reads the three registers' names from the patched synthesis and stops if one is missing or already in the
   layout.
#. It traces the acknowledge's ``QN`` and splits its loads: the inverter that returns the acknowledge to the ring and
   the next flop's ``SI`` keep it, and every other load is a strobe load. It takes ``ring_rst_n`` from the net of the
   ring's own synchronizer, traced back through buffers to the port, and ``core_rst`` from the net of its buffer tree
   whose driver is nearest to the acknowledge.
#. It adds three scan flops of the acknowledge's cell and four gates (two inverters, an OA21 for the hold's next state
   and an AND2 on the acknowledge's complement for the strobe), sets them on the acknowledge and legalizes them with
   every start cell locked, so only the new cells move.
#. The three flops join the ungated ``core_clk`` leaf with a sink nearest to them, and go into the chain one after
   another behind the nearest chained register on the ungated ``core_clk``.
#. The changed nets are routed again by incremental global and detailed routing, and the stage stops if the router
   leaves a violation.
#. The start's fillers go back where no new cell stands, new fillers fill the gaps, and the stage times the changed
   paths, the leaf's other sinks and the whole top on its own extraction, and stops on a miss.

On the top of this build the seven cells stand within 1.8 um of the acknowledge, the flops on
``clknet_leaf_25_core_clk`` (13 sinks before) and behind ``u_ring.u_regs.acknowledge`` itself in its chain. The stage
routed 12 nets again: the seven new nets, the acknowledge's ``QN``, one net each of the ``ring_rst_n`` and ``core_rst``
trees, the clock leaf and the scan enable.

.. list-table:: ECO bounds of ``signoff/bd_eval_eco.toml``, set from the netlist difference before sign-off ran
   :header-rows: 1
   :widths: 30 15 15 40

   * - figure
     - repeated code
     - with the mend
     - reason
   * - cells added
     - 51
     - 58
     - the mend's three flops and four gates
   * - cells removed, resized, moved
     - 0
     - 0
     - the start is kept as it is
   * - nets routed again
     - 121
     - 136
     - the mend's 12 nets and up to 3 neighbours, a quarter, as for the repeated code

The frozen check keeps release 1.2's placement and clock tree, and lists the three new registers as its only
exceptions, since they are new sinks of the tree.

.. image:: images/eco_ring_cells.png
   :width: 60%

The mend's seven cells (highlighted) beside the ring handshake, with the repeated code's top around them, drawn by
``make eco-ring-image`` from the layout of ``make signoff`` at bdcdc25.

The 1.1 GHz top
===============

The 1.1 GHz top has spare cells, and the mend is a metal-only change on the floor ECO's routed top, described in
"Ring power-up mend on the 1.1 GHz top".

Results
=======

``make signoff`` at bdcdc25, with the 1.1 GHz runs made again at 0dcc963 (Releases, "Release 1.7"), gave both ECO'd
tops the same worst slacks as before the mend, and both meet their frozen tables and goals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``bd_eval_eco``
     - ``bd_eval_1100_eco``
   * - cells added, removed, resized, moved
     - 58, 0, 0, 0 (7 of them the mend's)
     - 3, 3, 0, 0 (the renamed flops)
   * - nets routed again, all ECOs
     - 118 of at most 136
     - 41 of at most 120
   * - worst setup at SS, hold at FF
     - +61.8 ps, +2.1 ps
     - +20.3 ps, +5.6 ps
   * - equivalence with the patched synthesis and RTL
     - pass
     - pass

The run records "Ring power-up ECO" and "Ring power-up mend on the 1.1 GHz top" give the changed paths before and
after.
