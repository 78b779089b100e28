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
