Top clock
=========

This record holds the top's clock distribution and its hold buffers: the baseline of release 1.1, the clock
structures tried against it, and the layout kept. The lane, its databases, views and budgets, and the RTL are those of
release 1.1 throughout.

Figures come from ``make check-clock`` (``scripts/clock_report.tcl``, on parasitics extracted from the routed DEF, one
corner a session) and ``make cell-count`` (``scripts/cell_count.py``, on the final DEF). ``make cell-count`` counts
every hold buffer by the path it serves: it walks back and forward through combinational cells to the registers,
macros and ports that the buffer lies between, counts a buffer on a scan hop there first, then by its start point (an
input port, an SRAM, a lane) and then by its end point. A buffer between two of the top's own registers falls under
"other".

Baseline: release 1.1
---------------------

The layout of ``make signoff`` from a clean checkout of bc94b82 (release 1.1), counted again with the classes above
and reported again with the root lines that ``scripts/clock_report.tcl`` now prints.

.. list-table:: hold buffers by the path they serve, release 1.1
   :header-rows: 1
   :widths: 60 20

   * - class
     - cells
   * - channel-estimate inputs
     - 1,222
   * - candidate inputs
     - 292
   * - SRAM read data
     - 251
   * - lane result buses
     - 920
   * - lane load buses
     - 0
   * - SRAM inputs
     - 162
   * - scan hops
     - 127
   * - other (all between the centre's own registers)
     - 1,384
   * - all hold buffers
     - 4,358

The top held 35,101 cells, 9,613 of them added by the layout.

.. list-table:: ``core_clk`` arrivals by sink group, release 1.1 (ps, midway between early and late)
   :header-rows: 1
   :widths: 46 27 27

   * - group
     - SS
     - FF
   * - west pin to the root (the first fanout, ``clkbuf_2_0_0_core_clk``)
     - 263.6
     - 141.1
   * - root to lane pins 0, 1, 2, 3
     - 110.6, 81.3, 98.0, 115.9
     - 65.0, 46.9, 60.1, 75.3
   * - lane pins 0, 1, 2, 3
     - 374.2, 344.9, 361.6, 379.4
     - 206.1, 188.1, 201.3, 216.4
   * - lanes' view insertion (earliest to latest register)
     - 230.7 to 269.7
     - 123.0 to 149.0
   * - lanes' registers at their means
     - 595.6 to 628.3
     - 324.6 to 351.8
   * - clock gates' pins (not judged)
     - 482.0 to 573.2
     - 261.8 to 317.3
   * - registers behind the 45 gates
     - 612.2 to 644.6
     - 323.9 to 354.0
   * - ungated registers
     - 600.0 to 641.7
     - 315.8 to 355.8
   * - SRAM clock pins
     - 560.0 to 623.8
     - 297.7 to 343.8
   * - port registers ``chest_``
     - 612.6 to 638.3
     - 325.9 to 345.7
   * - port registers ``cand_``
     - 601.7 to 638.6
     - 317.6 to 350.8
   * - port registers ``rate_``
     - 615.4 to 635.9
     - 325.1 to 346.5
   * - all sinks
     - 560.0 to 644.6 (84.5 apart)
     - 297.7 to 355.8 (58.1 apart)

``ring_clk`` (96 sinks) arrives within 3.8 ps at SS and 3.3 ps at FF, inside its targets, in every layout below.

The top's power in that sign-off run, on the workload's activity at TT: 193.3 mW in all, of which 190.9 mW are the
lanes and SRAMs (their views; the SRAM part is an estimate) and 0.96 mW the clock network. Summed from the run's
per-instance figures, the top's standard cells draw 2.48 mW, its clock buffers 0.95 mW and its hold buffers 0.09 mW.
