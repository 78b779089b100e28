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
   * - cells after placement (taps aside)
     -
     - 28,755
   * - cell area after placement
     - 3,500 um2 after tree and repair
     - 4,688 um2 (4,951 um2 after the tree)
   * - core at 52%
     - 86 x 104 um
     - 114.97 x 103.95 um
   * - SLVT share of cells
     - at most 32%
     - 6.5% (7.3% after the tree)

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

Register-file pins
------------------

Global routing of the first tree stopped because 682 pins of the register
files lay on no M4 track: the files had been placed by coordinates, and
their pins sit 60 nm above their origin, off the 48 nm track grid. The macro
hook now places them with ``place_macro``, which moves a file onto the tracks
of its pins. The next route left 633 spacing faults on M4, all at the pin
edge of the two mirrored files: an M3 track ran through each 24 nm pin there,
and the router's via on it reached the file's own supply bars. The hook now
moves each file sideways so that its pins sit 6 nm past an M3 track, as the
unmirrored pair did by chance, and the route came out with no faults. The
placement check now refuses macro pins off their tracks; it was seen to fail
on the earlier placement.

Worst paths
-----------

On the current RTL, with the files on their tracks, the placed lane misses
1.0 GHz by 24.7 ps (TNS -338 ps) before any setup repair. The failing
endpoints are all one stage of one MAC:

::

  gen_mac[2].u_mac.s7_im[0]  -> gen_mac[2].u_mac.result[24]   -24.7 ps
  gen_mac[2].u_mac.s7_im[0]  -> gen_mac[2].u_mac.result[16]   -24.0 ps
  gen_mac[2].u_mac.s7_im[0]  -> gen_mac[2].u_mac.result[30]   -23.1 ps

That stage adds a 32-bit word as a ripple chain of 14 full adders and a
choice of the result behind it, about 880 ps of logic. It failed in the first
trial too (``gen_mac[1]``, -10.8 ps), and met with 3.3 ps to spare on the
placement just before the files moved by 23 nm, so its slack follows where
the placer happens to put the MAC. The next closest stages are the norm
unit's squarer and accumulator (``u_norm.s9_operand`` to ``u_norm.s10_high``
and ``u_norm.s11_square`` to ``u_norm.norm_acc``, within 6 ps on that
placement) and the MAC partial products (``s4`` to ``s5``). Synthesis
reported the MAC accumulate stage (``s6`` to ``acc_im``) as its latest path,
met by 1 ps. Splitting the ``s7`` to ``result`` adder over two stages is the
first remedy if routing loses slack.

Clock tree and routing
----------------------

The tree with repair after it (``make lane-cts``) met setup with 16.9 ps to
spare and hold with its 10 ps margin, for 240 setup buffers and 2,372 hold
buffers (3.2% of area). The hold misses came mostly from scan paths, which
the flow times with ``scan_en`` free. Global routing left an overflow of 14
tracks on 13 gcell edges and met timing (worst +11.5 ps), and detailed
routing ended with no faults. Stages from floorplan to detailed route took
about a minute of wall time on 6 threads. Extracted timing and hold at FF
come with the sign-off run.

Checks
------

``make ci-lane`` ran synthesis, floorplan and placement, the placement checks
in both modes (clean), the equivalence proof of the placed netlist against the
RTL (equivalent, 14 s) and the early sign-off run (lock, placement, constrained,
exceptions and sdc passed) in 3 min 19 s from an empty build folder, and in
2 min 24 s after a change to the macro hook. The
placement check was seen to fail on a constraint that matches nothing, on
missing output delays, on overlapping and rotated register files and on
unconnected supply pins. The proof ended without an answer, which fails, on a
netlist with one AND2 changed to an OR2.

Not checked yet: extracted timing, hold at FF, IR drop, DRC and LVS, and the
crossing check of the stitched chains, which need the full sign-off run on
the finished lane.
