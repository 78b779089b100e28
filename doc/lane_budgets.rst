Lane port budgets
=================

Every ``qr_lane`` port is registered right behind its pin, and the top level
drives ``ld_`` from a register and takes ``res_`` into a register, both within a
few microns of the lane's port edge. For lanes 1 and 2 that register stands in
the centre column behind the 2 um access gap; for lanes 0 and 3 it stands in the
10 um channel beside the lane. The long hop across a neighbouring lane on M6 is
a register-to-register path of the top level and is not part of these budgets.
So each boundary path holds one register, a short wire and the lane's port
buffer, in every placement, and one set of budgets serves all four.

Budgets count from the mean clock arrival at the lane's registers, at the slow
corner, with the core clock's 1,000 ps period and 30 ps of setup uncertainty.
The estimates below are for ASAP7 at SS with 5% derates.

========================== ================ =================
Part of the path            ``ld_`` (input)  ``res_`` (output)
========================== ================ =================
Register clock to output    about 60 ps      about 60 ps
Port buffer and short wire  about 40 ps      about 40 ps
Setup at the capture flop   about 25 ps      about 25 ps
========================== ================ =================

A boundary path needs about 125 ps of the 970 ps left after uncertainty. We
split the cycle at its middle, which leaves each side roughly 350 ps beyond its
own needs for clock tree mismatch between the levels and for later repeaters.

=============================== ========= =========
Port                            max (ps)  min (ps)
=============================== ========= =========
``ld_valid``, ``ld_last``,       500       0
``ld_data``, ``res_ready``
(input delay)
``ld_ready``, ``res_valid``,     500       0
``res_data`` (output delay)
=============================== ========= =========

The minimum delays of 0 ps mean that the lane meets hold for an input that
changes right at the mean clock edge, and that its outputs never change before
that edge. The top level's registers have at least their own clock-to-output
time (about 15 ps at FF) on top of that, so neither level relies on the other
for hold. In flat timing across both levels every boundary path must stay
within 30 ps of these budgets.

The raw reset ``core_rst_n`` has no budget: it is asynchronous to the core
clock and bounded to one cycle by a maximum delay, with no hold check. In scan
shift every lane port has 40% of the 10 ns shift period on each side.

Budgets against flat timing
---------------------------

``make check-flat`` times both levels flat (the routed netlists and extracted parasitics of the two whole sign-off
runs) and measures every boundary path against these budgets, counted from the mean clock arrival at the lane's own
input registers. A negative figure is margin; a positive one is how far the path goes past its budget, of which 30 ps
is allowed. The table gives the worst path of each side and lane in the ``make signoff`` run of commit f775607.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 32 32

   * - corner
     - lane
     - mean register clock (ps)
     - driving side: launch to the pin (the top for lane inputs, the lane for its outputs)
     - receiving side: the pin to capture (the lane for its inputs, the top for lane outputs)
   * - SS setup
     - 0
     - 581.1
     - -182.7 (``res_data[120]``)
     - -255.2 (``ld_valid``)
   * - SS setup
     - 1
     - 550.2
     - -186.3 (``res_data[116]``)
     - -206.6 (``res_data[117]``)
   * - SS setup
     - 2
     - 565.9
     - -185.6 (``res_data[120]``)
     - -260.6 (``ld_valid``)
   * - SS setup
     - 3
     - 587.6
     - -182.4 (``res_data[120]``)
     - -258.7 (``ld_valid``)
   * - FF hold
     - 0
     - 372.6
     - +4.0 (``res_valid``)
     - -9.3 (``res_data[39]``)
   * - FF hold
     - 1
     - 349.9
     - +6.4 (``ld_data[47]``)
     - -14.8 (``res_data[39]``)
   * - FF hold
     - 2
     - 365.1
     - +2.9 (``res_valid``)
     - -38.6 (``res_data[116]``)
   * - FF hold
     - 3
     - 384.6
     - +5.4 (``res_valid``)
     - -21.6 (``res_data[29]``)

Every path meets its budget at SS and at FF (1,044 boundary checks at each; flat setup slack +26.1 ps at SS, flat hold
slack +9.1 ps at FF). The worst at FF is lane 1's ``ld_data[47]``, 6.4 ps past its 0 ps minimum against the 30 ps
allowed. The top puts no delay buffers on the lanes' clock pins: with them, in ``make signoff`` at commit 95c5438, the
lanes' registers were clocked up to 61 ps after the top's mean at FF and 219 input paths of lanes 1 and 2 went 30.3 to
41.0 ps past their budget; the top now holds the lanes' result buses with its own hold buffers.
