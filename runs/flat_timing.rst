Flat timing across both levels
==============================

``make check-flat`` links ``bd_eval`` with its four lanes as their own routed netlists, reads each level's parasitics
as extracted by its sign-off run (the lane's once for each instance), and times the functional mode at SS and at FF.
Inputs: the lane's sign-off run of commit 8816ef7 and the top's of commit 5aca69c.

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
