Top-level sign-off, first whole run
===================================

The routed top of the top-level routing record was run through ``signoff run signoff/bd_eval.toml -j 6
--record`` after the lane's whole run had ended. It took 31 minutes and ended ``SIGNOFF FAIL``: 22 checks
passed, six failed (equiv, rtl, crossings, ir, drc, lvs) and levels stayed open on the lane. Every miss
but crossings stands in the pending list with its figure.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die, core
     - 76,219 um2 (617.7 x 123.4 um), 48,487 um2
   * - cell area, synthesized cells
     - 6,169 um2, 25,421
   * - setup slack, worst of all modes and corners
     - +50.2 ps
   * - hold slack, worst
     - +8.4 ps
   * - power (TT, workload, lanes at their own 39.3 mW)
     - 188.8 mW
   * - static IR drop
     - 5.41% VDD, 4.68% VSS (bar 2%)

Misses
------

*crossings*. The shift-mode entry for the raw resets named ``ring_rst_n`` too, whose crossings the reset
entry already takes, since shift mode is not searched::

    fail other/core_rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken

The entry now names ``core_rst_n`` alone, and ``--only crossings`` passes 9 of 9.

*equiv and rtl, macros*. Lane 2's eight scan inputs differ from the synthesized netlist and the RTL::

    fail macros: 8 of 1683 macro inputs differ from the synthesised netlist: u_lane2/scan_in[0], ...

The layout puts the top's scan segment between lane 1's ``scan_out`` and lane 2's ``scan_in``, which the
netlist joins directly. The [[inserted]] entry covers the top's scan ports, not the lanes' chain pins.

*rtl, registers*. 60 registers of the rate unit's multiplier (``u_rate.u_engine.quarter[*][*]``) were left
undecided. The routed netlist has yet to be proved by the project's equivalence job.

*ir*. Both rails are over the top's 2% share::

    fail drop/VDD: 5.4069 % (at most 2), 37.8 mV at u_lane3 (564.336, 61.695)
    fail drop/VSS: 4.6829 % (at most 2), 32.8 mV at u_lane0 (53.562, 61.695)

The worst points lie at the lanes' mid-height, between the two rows of feed points, and each lane's 39.3 mW
reaches its M5 pins only through the M8 strap pairs, 21.6 um apart. The grid needs more M8 straps over the
lanes (off the bus tracks) before the drop can fall by a factor of three.

*drc*. Two rules that stock blocks do not break::

    fail rule/M6.W.2: 353 of 'Max. vertical width of M6 : 640nm' at (272.46, 27.76) ...
    fail rule/V7.M7.EN.1: 111 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Both sit at the via stacks from the M5 straps up to the 1.6 um M8 straps, whose M6 and M7 landing pads take
the M8 strap's width. The deck ran on 162 of 806 windows, so the count is a sample.

*lvs*. 1,724 n-wells reach no tap, at x = 453 um inside lane 2's outline, although the lane's own run passes
its wells. This one is not traced yet.

*levels*. The lane's own run is OPEN on its mutant row, which leaves the top open.

Not run again after these fixes: the whole run. Flat timing across both levels was not part of this run.
