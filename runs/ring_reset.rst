Ring power-up ECO
=================

This record holds the runs of the ring's power-up mend (the document "Ring power-up ECO"): the tests that show the
fault, and the 1.0 GHz top's stage, ``make eco-ring-layout`` (``flow/bd_eval_eco/eco_ring_reset.tcl``) on the
repeated code's routed database, followed by the flow's final stage (``make eco-gds``). The 1.1 GHz top's stage has
its own record, "Ring power-up mend on the 1.1 GHz top".

The start is release 1.6's 1.0 GHz ECO'd top as ``make`` rebuilt it, whose DEF before the mend was the same as in
release 1.6. The patched synthesis (``make eco-synth`` at 5ad897f) has 24,775 cells and 6,092 registers, three more
than the repeated code's 6,089. Every layout run used 6 threads, and the stage takes about 10 seconds.

Tests
-----

The tests of ``eco/ring_reset_tb.patch`` (the document, "Tests") were run on each ECO copy with the mend and on the
same copy built again without it (``make ring-bench-unmended-fails``, about 8 minutes, outside CI). Without the mend
the directed case fails in both revisions with the same line::

    MISMATCH 1080000 ring: after both resets on the node's own write of CTRL: register 01 reads 00, expected 0f

and three misses follow from it, since with CTRL at 8'h00 the next group gets no lane. A trace of that run, not kept,
showed the node's framing, state and handshake in the case's state when the resets fell, and the ring edges 0.37 ns
later than the case's, at 3.37, 7.37 and 11.37 ns after them. The core strobed the node's request at 9.5 ns.

Random starts of ``+test=power_up`` in Verilator (``+verilator+rand+reset+2``, seeds 1 to 5,000):

.. list-table:: starts whose power-up readback failed
   :header-rows: 1
   :widths: 30 35 35

   * - copy
     - with the mend
     - without the mend
   * - 1.0 GHz
     - 0 of 5,000
     - 1 (seed 3474)
   * - 1.1 GHz
     - 0 of 5,000
     - 1 (seed 3474)

At seed 3474 a read of STATUS_LO from the node's power-up state was served at 9.5 ns, while the lanes still showed
busy, and STATUS_HI latched 8'hF0. Six failures of a first sweep of the mended 1.0 GHz copy (seeds 277 to 282) came
from the source copy being made again during the sweep, so that its data files were missing for a moment, and they
passed when run again.

The twelve runs of each ECO configuration passed with the patch in Verilator, and the sign-off command's netlist check
ran them on the synthesized and final netlists of the integration build from three random starts and all ones, 24 of
24 in each revision. The runs start about 0.87 us later than before, which moves the recorded ``bench_steady_start_ns``
(8,503 to 9,375 ns at 1.0 GHz, 7,731 to 8,602 ns at 1.1 GHz), and leaves ``group_cycles`` at 3,287. In CI the two ECO
bench steps took 78 and 71 s against 50 s before, under other load, and the simulated time grew by 3.8% and 2.8%.

The 1.0 GHz stage
-----------------

The first run finished, but its strobe gate also took the next scan flop's ``SI``, which hangs on the acknowledge's
``QN`` beside the strobe: the stage had counted every load of that net other than the return inverter as a strobe
load. The scan hop that the same run chose moved that ``SI`` on to the new chain, so the layout was right by accident.
The stage now leaves ``SI`` loads out of the strobe, and the second run gave the layout below.

A first partial sign-off of that layout (``--only equiv,rtl,frozen,crossings,structure,slack,goals``) stopped on the
netlist it writes: the stage had given the cell ``eco_ring_hold`` and a new net the same name, which the netlist
reader refuses::

    error run: yosys exited with 1: .../layout/final.v:116185: ERROR: Cannot add cell `\eco_ring_hold' because a
    signal with the same name was already created at .../layout/final.v:26574.7-26574.20!

The new nets now end in ``_net``. The stage's log of the run that stands::

    eco ring: strobe takes the acknowledge at _27614_/B
    eco ring: core reset from net8071, driven 9.8 um from the acknowledge
    eco ring: u_ring.u_regs.u_ring_reset_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_R at 240.705 22.275 um, 1.0 um from the acknowledge
    eco ring: u_ring.u_regs.u_ring_reset_sync.q$_DFF_P_ SDFHx1_ASAP7_75t_R at 240.597 22.545 um, 1.2 um from the acknowledge
    eco ring: u_ring.u_regs.ring_start_hold$_DFFE_PP_ SDFHx1_ASAP7_75t_R at 241.191 21.465 um, 1.8 um from the acknowledge
    eco ring: clock leaf clknet_leaf_25_core_clk, 13 sinks, nearest u_ring.u_regs.acknowledge$_DFF_P_ at 1.2 um
    eco ring: scan hop after u_ring.u_regs.acknowledge$_DFF_P_ (1.2 um), before u_ring.u_regs.u_request_sync.meta$_DFF_P_
    eco ring: 12 nets routed again: net3284, eco_ring_meta_n_net, eco_ring_meta_net, eco_ring_released_n_net,
      eco_ring_hold_n_net, eco_ring_hold_net, net8071, eco_ring_hold_next_net, _05894_, eco_ring_strobe_enable_net,
      clknet_leaf_25_core_clk, net2628
    eco ring: after, worst setup 47.1 ps, worst hold 2.6 ps

The stage's own extraction gives these slacks (the flow's extraction, kinder than sign-off's):

.. list-table:: slack in ps, SS setup and FF hold of the functional mode
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - paths
     - setup before
     - setup after
     - hold before
     - hold after
   * - into the leaf's other sinks
     - 131.7
     - 134.3
     - 21.3
     - 21.2
   * - out of the leaf's other sinks
     - 186.7
     - 181.9
     - 18.1
     - 19.6
   * - acknowledge through the strobe
     - 410.0
     - 383.6
     - 45.6
     - 58.8
   * - hold register through the strobe
     -
     - 369.6
     -
     - 61.8
   * - core reset into the hold register
     -
     - 407.0
     -
     - 21.9
   * - synchronizer, first to second stage
     -
     - 821.8
     -
     - 20.9
   * - scan hops into and out of the new registers
     - 832.3
     - 825.9
     - 25.3
     - 23.0
   * - whole top
     - 47.5
     - 47.1
     - 2.6
     - 2.6

A change to the scan hop rule (behind an ungated register only, taken from the 1.1 GHz stage's first run) gave the
same database byte for byte, since the acknowledge is itself ungated.

Sign-off
--------

``make signoff`` from a clean checkout of bdcdc25 (started 14:28 UTC, empty build folder, four threads a run) gave
the 1.0 GHz ECO'd top a DEF byte for byte that of the integration build, and::

    PASS  frozen       7 of 7 items passed        (clock_tree: frozen.except allows 3 changes)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        cells_added 58 (at most 58), cells_removed 0, cells_resized 0, cells_moved 0,
                       nets_rerouted 118 (at most 136)
    SIGNOFF OPEN bd_eval_eco (not signed off): 29 passed; open: levels

.. list-table:: the 1.0 GHz ECO'd top, release 1.6 against this run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.6 (79c7b7e)
     - release 1.7 (bdcdc25)
   * - setup at SS, hold at FF
     - +61.8 ps, +2.1 ps
     - +61.8 ps, +2.1 ps
   * - cells added, nets routed again
     - 51, 106
     - 58, 118
   * - static IR drop, VDD and VSS
     - 1.50%, 1.74%
     - 1.50%, 1.74%
   * - power on the workload
     - 193.3 mW
     - 193.3 mW
   * - bench, line and branch coverage, mutants
     - 12 runs, 97.97%, 95.79%, 28 of 30
     - 12 runs, 97.92%, 95.70%, 28 of 30
   * - synthesis of the patched RTL
     - 25,450 cells
     - 24,766 cells

The synthesized netlist moved by 2.7%, more than the sign-off record's 2%, because synthesis maps the patched top
again as a whole. The record was written again by the run's ``--record``. The mutant draw took one mutant from the
mend's strobe line, which ``+test=ring_reset`` caught.

``make checks-eco`` in the same run passes as before on scan (9 top chains), the four-state reset, SLVT (6.1% top),
flat timing (+26.1 ps SS, +2.1 ps FF, the worst boundary figure 6.3 ps on lane 1's ``ld_valid``), IR across levels
(1.682% and 2.027%), latency and feed points, and fails on the clock tree's known misses with release 1.3's figures
(79.5 ps at SS, 54.7 ps at FF over all sinks, the ungated registers 35.1 ps at FF).

``make eco-slack-moves`` on the same runs lists 109 setup endpoints at SS and 38 hold endpoints at FF moved by more
than 5 ps, against 99 and 37 for the repeated code alone. The ten new setup moves are the mend's: four bits of
``u_ring.u_regs.read_data`` lose 7 to 20 ps (the read data's enable now passes the strobe's AND2) and keep over 550 ps,
the ``ring_rst_n`` net's loads lose 10 to 15 ps against their 4 ns bound with the new synchronizer on the net, and
the scan hop into ``u_request_sync.meta`` loses 5.6 ps and keeps 827.8 ps. The new hold move is the register bank's
clock gate enable, 9.9 ps kinder through the same AND2. The worst slack of neither corner moved.
