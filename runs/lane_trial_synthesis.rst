Lane trial synthesis and placement
==================================

The lane was synthesized at the slow corner with LVT, RVT and SLVT cells and
taken through floorplan, scan swap, global placement with chain stitching, and
detailed placement (``make lane-place``). Timing is the functional mode at SS
with 5% derates, 30 ps of setup uncertainty and ideal clocks, on placement
parasitics (``make lane-report``). The register files have typical views only,
so paths through them are estimates.

Size
----

The lane is larger than the plan's estimate, and this run fixes the outline
that the top's floorplan uses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan
     - measured
   * - cells after synthesis
     - 24,000
     - 27,011
   * - registers
     - about 4,000
     - 5,734
   * - cells after placement (buffers, taps aside)
     -
     - 28,798
   * - cell area after placement
     - 3,500 um2 after tree and repair
     - 4,687 um2 (4,951 um2 after the tree)
   * - core at 52%
     - 86 x 104 um
     - 114.97 x 103.95 um
   * - SLVT share of cells
     - at most 32%
     - 6.4% (7.3% after the tree)

The floorplan hook derives the core from the synthesized netlist: 4,473 um2
of cells with every flop counted as its scan twin, 12% more for the tree and
repair, 79 um2 of taps and 1,124 um2 of register files, over 52%. At the
placed stage the core is 48.6% full and after the tree 50.8%, so the 12% allowance
holds so far. The register count is the main difference from the plan.

Macro halo
----------

The first placement left the whole channel between the register-file columns,
and a band around each file, empty. The flow's macro placer had added soft
blockages of its own 10 um halo around the fixed files, which covered the
24 um channel meant for the MAC array, so the MAC cells were pushed into the
west and east strips and the middle band. With ``MACRO_PLACE_HALO = 0 0`` the
placer leaves the fixed files alone, and the rows cut by the tap halo (3 um
beside the files and 2 um above and below) keep cells off their pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run (same netlist)
     - WNS
     - TNS
     - worst endpoint
   * - stock halo
     - -10.8 ps
     - -23.4 ps
     - ``gen_mac[1].u_mac.result[30]``
   * - halo off
     - 0.0 ps
     - 0.0 ps
     - +18.0 ps at ``u_norm.d[17]``

Worst paths
-----------

On the current RTL the placed lane meets 1.0 GHz with 3.3 ps to spare, before
any setup repair. The closest paths are all single pipeline stages of the
arithmetic:

::

  u_norm.s9_operand[2][23]   -> u_norm.s10_high[2][16]     +3.3 ps
  u_norm.s11_square[1][0]    -> u_norm.norm_acc[29]        +5.6 ps
  gen_mac[0].u_mac.s4_*      -> gen_mac[0].u_mac.s5_re_high[17]  +9.1 ps

Synthesis reported the MAC accumulate stage (``s6`` to ``acc_im``) as its
latest path, met by 1 ps. In the first trial the MAC result adder
(``s7_im`` to ``result``) was a ripple chain of 14 full adders and missed by
10.8 ps once the MAC cells were spread out. These three stages (norm squarer
and accumulator, MAC partial products, MAC accumulate) have the least margin,
and a stage split there is the first remedy if routing loses slack.

Clock tree
----------

A first tree with repair after it (``make lane-cts``) met setup with 17.9 ps
to spare and hold with its 10 ps margin, for 192 setup buffers, 2,397
threshold swaps and 2,468 hold buffers. The hold misses came mostly from
scan paths, which the flow times with ``scan_en`` free. Hold was checked at
the corners that the flow loads; the FF figure comes with sign-off.

Checks
------

``make ci-lane`` ran synthesis, floorplan and placement, the placement checks
in both modes (clean), the equivalence proof of the placed netlist against the
RTL (equivalent, 14 s) and the early sign-off run (lock, placement, constrained,
exceptions and sdc passed) in 3 min 19 s from an empty build folder. The
placement check was seen to fail on a constraint that matches nothing, on
missing output delays, on overlapping and rotated register files and on
unconnected supply pins. The proof ended without an answer, which fails, on a
netlist with one AND2 changed to an OR2.

Not checked yet: routing, extracted timing, hold at FF, IR drop and the
crossing check of the stitched chains, which need the routed lane.
