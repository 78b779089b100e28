==============
Hand-off views
==============

Boninite-BD is handed on as two levels: the ``qr_lane`` partition, hardened once and placed four times, and the
``bd_eval`` top that holds it. ``make handoff`` writes every view of both levels into one folder, ``build/handoff/``,
from the routed databases ``build/qr_lane/final.odb`` and ``build/bd_eval_eco/final.odb`` and the GDS written beside
them. From release 1.3 on the top's views are those of the ECO'd top ("Repeated code ECO"), which is release 1.2's
routed top with the repeated code added, and they keep the name ``bd_eval``. It builds no layout. A missing database or
GDS stops it with a message naming the file, and so does a top that was laid out with another lane abstract, or whose
GDS is older than the lane's. The tools run on four threads (``HANDOFF_THREADS``). Nothing in the folder is committed.

Files
=====

Corners are the kit's SS, TT and FF. Times in the Liberty and SDC files are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - file
     - level
     - corner or mode
     - how it is made
   * - ``qr_lane.gds``
     - lane
     -
     - copy of ``build/qr_lane/final.gds``
   * - ``qr_lane.lef``
     - lane
     -
     - abstract written in the SS session of the timing views, every used layer blocked over the die
   * - ``qr_lane_ss.lib``, ``qr_lane_tt.lib``, ``qr_lane_ff.lib``
     - lane
     - SS, TT, FF
     - timing model of the routed lane on its extracted parasitics, one corner a session (lane's own views script)
   * - ``qr_lane_ss.spef``, ``qr_lane_tt.spef``, ``qr_lane_ff.spef``
     - lane
     - SS, TT, FF
     - extraction of the routed lane, in the session of the same corner's timing model
   * - ``qr_lane.v``
     - lane
     -
     - routed netlist without taps, fill and decaps
   * - ``qr_lane_func.sdc``, ``qr_lane_shift.sdc``
     - lane
     - func, shift
     - the mode's constraints as the timer reads them on the routed lane at all three corners, written back out
   * - ``bd_eval.gds``
     - top
     -
     - copy of ``build/bd_eval_eco/final.gds``, the top with the lane's GDS merged at its four placements
   * - ``bd_eval_ss.spef``, ``bd_eval_tt.spef``, ``bd_eval_ff.spef``
     - top
     - SS, TT, FF
     - extraction of the routed top, one corner a session; the lanes are blocks and their insides are not in it
   * - ``bd_eval.v``
     - top
     -
     - routed netlist without taps, fill and decaps, each lane an instance of ``qr_lane``
   * - ``bd_eval_func.sdc``, ``bd_eval_shift.sdc``
     - top
     - func, shift
     - the mode's constraints as the timer reads them on the routed top at all three corners, with the lane's
       Liberty above, written back out
   * - ``MANIFEST``
     - both
     -
     - commit, checksum of every source and file, and the sources of each file
   * - ``logs/``
     - both
     -
     - the tools' logs and the slack figures of the read-back check

The 1.1 GHz speed grade
=======================

``make handoff-1100`` writes the same files, under the same names, for ``qr_lane_1100`` and the top with the rate
floor, ``bd_eval_1100_eco``, into ``build/handoff_1100/``, from ``build/qr_lane_1100/final.odb`` and
``build/bd_eval_1100_eco/final.odb`` and the GDS beside them, with the 1.1 GHz constraints (``constraints/qr_lane_1100_*.sdc`` and ``bd_eval_1100_*.sdc``). The modules
keep their names, ``qr_lane`` and ``bd_eval``, so a chip picks a speed grade by the folder it reads. The views of the
1.1 GHz grade time ``core_clk`` at 909 ps. Ports, pins, pin order and outline are those of release 1.3's top, and the
lane's abstract is the same file as release 1.3's lane gives.

Both levels of the 1.1 GHz grade hold spare cells for changes in metal alone. Their lists are a view of their own,
for whoever makes such a change. ``make handoff-1100`` writes them as ``qr_lane_spares.csv`` and
``bd_eval_spares.csv`` from the lane's and the ECO'd top's final DEF, one row a spare with its instance, cell, place
in um, group and whether a change has used it (the plan's section "Spare cells"), and lists them in the manifest. The
top's list marks the seven gates of group 20 that the rate floor uses. ``make spares-1100`` writes the same lists
beside the two levels' own final databases. The netlists and GDS above carry the spares with the rest.

Timing views of the lane
========================

Each Liberty file is written in a session that has loaded that corner alone. With several corners loaded, the fast
view would carry the slow corner's clock-to-output delay and hide hold misses at the top. The views are written
without ``set_driving_cell`` on the ports, because the timing model would count the clock port's driver into every
arc. ``scan_en`` and ``test_mode`` are left free, so the shift mode's scan arcs stand in the same file beside the
functional ones. The abstract is the same at every corner and is written once.

The top's own layout and sign-off use lane views written by the top's flow from the same lane database
(``build/bd_eval/lane_views``). Those are timed on parasitics estimated from placement, while the hand-off's come
from extraction. The target compares the two abstracts and stops if they differ.

Constraints
===========

The committed SDC files compute their port budgets from the mean clock arrival at the registers, through the
sign-off helper that they source. The written files hold the outcome as plain SDC, so that a reader needs neither the
helper nor any environment variable. Every port delay names its reference register with ``-reference_pin``. With all
three corners loaded, the register chosen is the one nearest the mean at every corner, so one file serves each corner.
A session that loads a single corner, as sign-off does, can pick another register near the mean.

The written files keep the port drivers and hold the test controls at each mode's values, as sign-off reads them.
The timer names the slow library in every ``set_driving_cell`` it writes, which a session at another corner would
not find, so that library name is taken out again and the cell (``BUFx2_ASAP7_75t_R``) is found in whatever corner is
loaded.

Parasitics
==========

The kit has one set of extraction rules, so the SS, TT and FF files of a level hold the same resistance and
capacitance. The lane's three files, each from an extraction run of its own, can differ in the last digits of a few
values. The top's SPEF covers the top's own nets up to the lane pins. For flat timing across both levels, read the
lane's SPEF once for each lane instance (``read_spef -path u_lane0 qr_lane_ss.spef`` and so on).

Checks
======

Each mode's written SDC is read back in a fresh session that loads only hand-off files and the kit: the level's
netlist, its three SPEF files, the lane's abstract and Liberty for the top, and the written SDC. The worst setup and
hold slack at each corner, and the worst of the three corners at every port, must equal those of the committed SDC on
the routed database, within 0.01 ps, or the target fails. The netlist writer refuses a net named like an instance,
which is not legal Verilog, because renaming it would part the netlist from its SPEF. The manifest refuses a file that
was not written or was not listed.

``make handoff-fails`` runs each refusal once on a bad input, after a finished ``make handoff``: a missing lane
database, a lane GDS newer than the top's, a top laid out with another lane abstract, a lane database with a net
renamed to an instance's name, and a lane SDC with one input delay cut by 50 ps. Its trial folder is
``build/handoff_trials``.

Reading the files
=================

The top at one corner, with the lanes as their timing model, is read in OpenSTA as below, after the kit's cell and
SRAM Liberty of that corner. OpenROAD needs the kit's LEF files and ``qr_lane.lef`` before the netlist.

.. code-block:: tcl

   read_liberty qr_lane_ss.lib
   read_verilog bd_eval.v
   link_design bd_eval
   read_spef bd_eval_ss.spef
   read_sdc bd_eval_func.sdc

The netlists leave out taps, fill and decaps, so they serve timing and simulation but not a comparison of layout
against schematic.
