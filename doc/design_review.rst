=============
Design review
=============

The plan was reviewed against the requirements before design work. Each finding was shown with a concrete case, and
the plan was fixed for every one (R1 to R9). A second review of the fixed plan found S1 to S4. The MAC counts, the
ordering and prefix scheme, the store capacity and bank rotation, the lane area, the load path, the port and ring
budgets and the IR split were recomputed and found sound.

The testbench runs are named by their plusargs. "Passes" means that the run passes on the committed design in Verilator,
and in the four-state simulator where that is said.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The group was read from the store twice, once for each prefix, about 1,450 cycles apart. A rewrite of user 2 in
       between was allowed, so R_3 and R_2 came from the old channel and R_1 and R_0 from the new one. At the full
       ``chest_`` rate every user is rewritten every 2,048 cycles, so nearly every group was hit.
     - serious
     - One load of 128 beats a group, written by the lane into copies A and B. The finishes work in the prefix's dead
       columns. The per-user interlock covers the whole read.
     - ``+test=consistency`` rewrites one user of a group just after dispatch, at each position, then all four, and
       ``+test=random +seed=1`` rewrites users while groups wait and run. Both pass.
   * - R2
     - The lane's registered ``ld_ready`` reaches the dispatcher up to five cycles late (lanes 0 and 3). Just after
       ``ld_last`` the dispatcher still saw ready high and could start the next load into a busy lane, overwriting its
       working matrix.
     - moderate
     - The lane drops ``ld_ready`` for at least one cycle after ``ld_last``. The dispatcher counts a lane free only
       after it has seen that ready low and then high again.
     - The lane's assertion that no beat arrives while it cannot take one, checked in the four-state runs of the lane
       unit testbench and of ``+test=workload``, which keeps the queue full. Both pass.
   * - R3
     - At ``LANE_MACS`` = 5 the dot-product and update passes read both the column and the reflector from the register
       files, 10 elements a cycle against the 8 that four 64-bit ports give. A group took about 3,070 cycles against
       the scaled target of 2,960.
     - moderate
     - The active reflector is held in a 1,536-bit register buffer and read as rows of N elements. Its flops are
       counted in the lane's area.
     - Lane unit testbench: 3,391 cycles at three MACs, equal to the schedule model. ``+test=workload`` measures
       3,287 cycles a group with four lanes busy (2,465 scaled to four MACs, against 3,700). Both pass.
   * - R4
     - The 8.36 x 42 um queue SRAM was placed in the 20 um band under the 84 um store macros, where it fits in no legal
       orientation. The lanes' 281 pins on M4 met the outer store macros' M1 to M4 obstruction with no gap.
     - moderate
     - The queue stands upright in a logic column, 2 um access gaps are left at both lane edges, and the centre grows
       to about 185 um (die about 550 x 110 um).
     - Floorplan check of the placed top (``make top-check``), which passes on the first placed top, and refuses a
       broken floorplan with 12 misses (``make top-check-fails``). The routed top (run record "Top-level clock tree
       and routing") places all 21 SRAMs with no router faults.
   * - R5
     - A core reset, an early ``chest_first`` or a changed ``chest_user`` in the middle of a user's 32 beats left that
       user half new and half old, with nothing to mark it. A later candidate loaded a channel that never existed.
     - moderate
     - Each user has a complete flag, cleared by reset and by ``chest_first`` and set by the 32nd beat. A candidate
       that names an incomplete user is not loaded and returns five invalid codes.
     - ``+test=incomplete``: never-written users, an early ``chest_first`` of another user and of the same user, a
       changed ``chest_user``, and a core reset in the middle of a write, each followed by candidates naming the user.
       Passes.
   * - R6
     - With synchronous resets only, ``chest_ready`` and ``cand_ready`` stayed high for three cycles after
       ``core_rst_n`` fell, and ``rate_valid`` could offer a random beat at power-up. A clock-gated bank whose gate
       stays closed during reset (the lane's ``res_valid``) never reset.
     - moderate
     - Every handshake output at a port is ANDed with its domain's raw reset, as a bounded asynchronous path with a
       written exception. The synchronized reset is ORed into every clock-gate enable. The minimum reset lengths count
       the synchronizer, the gates and every pipeline they clear.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=resets +seed=1`` and ``+test=resets +seed=2``, with the
       port checker counting handshakes during a reset, ``+test=resets +seed=1`` in four states, and ``make
       check-reset`` (both resets at their minimum length from an unknown start, no control output unknown), and
       ``+test=resets +seed=1`` from a random two-state start in the four-state simulator. All pass.
   * - R7
     - Candidate (u7, u7, u12, u30). In fixed point the second copy of u7 leaves a residue of about 3 LSB, not zero,
       so the rule that sigma = 0 gives tau = 0 never fired, and the repeated user got about 3.4 bit/s/Hz at 30 dB
       where the exact rate is 0.
     - moderate
     - A reflector whose sigma^2 falls below a fixed fraction of its column's squared norm before the group's first
       reflector is the identity. A user named twice gets rate 0 for each copy, and the other users are computed as
       usual.
     - ``+test=special``: repeated users at the highest specified SNR and at the register's maximum, which passes. The
       model's accuracy sweep against double precision.
   * - R8
     - An SNR written over the ring between a group's first and last result mixed two SNRs in one frame.
     - moderate
     - The SNR is latched per group at dispatch and travels with the group to the rate unit.
     - ``+test=snr`` writes the SNR four times while groups are in flight, and ``+test=random +seed=1`` changes it
       while groups wait. Both pass.
   * - R9
     - ASAP7's M7 runs north-south, so an east-west clock trunk on M7 and bus crossings on M6 and M7 could not be
       built as written.
     - minor
     - The trunk and the bus crossings run on M6, and M7 only drops them into the channels. M6 has about 1,600 tracks
       over a lane against about 300 signals.
     - Partly covered. The routed top (``make top-gds``, run record "Top-level clock tree and routing") has no router
       faults, with the ``core_clk`` trunk on M6 and M7 and the clock nets on M5 to M7. No record yet gives the layer
       use of the bus crossings over the lanes.
   * - S1
     - An identity reflector still used up a pivot row. With candidate (A, A, B, C), prefix A's third and fourth
       reflectors were skipped, and the finishes started at row 4, so the part of user B's channel in rows 2 and 3 was
       lost and B and C got wrong rates.
     - serious
     - A pivot-row counter advances only after a real reflector, and the snapshot, the finishes and the Gram start
       from that row.
     - Lane unit testbench, case "disjoint repeated" (A, A, B, C with B on antennas 2 and 3), bit for bit against the
       model, whose generator also checks user 2's Gram against double precision. ``+test=special`` repeats users in
       every position. Both pass.
   * - S2
     - The reflector loop was about 33 cycles, not 17, because the norm pass over the next pivot column sat inside it.
       That missed the 24-cycle limit and added about 320 cycles a group.
     - serious
     - The next pivot column is updated last and its norm is accumulated from the update results. The reflector
       buffer is refilled row by row after each row's last read.
     - The sequencer's assertion of the 24-cycle bound, and the group cycles against the schedule model, in the lane
       unit testbench's four-state run, which passes. ``make check-latency`` measures the loop on the workload run
       with a probe around the testbench: 7 cycles from the last update write to the next reflector's first read.
   * - S3
     - The result port had no rule for a ready that arrives late through the bus stages, so the lane could send a
       result that the top had no room for.
     - moderate
     - Reservation rule: ``res_ready`` reserves room for one result and stays high until it arrives. The lane sends one
       single-cycle ``res_valid`` per reservation and then waits for ready low and then high again.
     - Lane unit testbench, which reserves the first result of every odd group late, with the lane's assertion that
       no result is overwritten, and ``+test=backpressure``, which stalls ``rate_ready`` for long periods. Both pass in
       four states.
   * - S4
     - After a ring reset the node could not find the start of the next message and read the bytes that followed out
       of step.
     - moderate
     - A message is an unbroken run of valid bytes with an idle cycle before and after. After reset the node ignores
       its input until an idle cycle, and a run of the wrong length is dropped and counted.
     - ``+test=ring_reset``: a run that begins during a ring reset, a read in the first cycle after one, and a write
       meeting a ring reset at each of its cycles. ``+test=ring`` drops and counts runs of the wrong length. Both
       pass.

Review of the clock distribution
================================

The clock plan of release 1.2 (the plan's "Clocks", "Clock tree targets" and "Clock distribution") was reviewed
against the requirements by a reviewer who had no part in it and read only the requirements and the plan. The
reviewer worked each sink group's arrival at SS and FF, a boundary path at each lane edge, an SRAM read into
``g_high``, an SRAM input and a port register at each interface, and reported the faults below (C1 to C13). Root and
lane pin arrivals, the lanes' means, the window at SS, the ungated spread, the port registers' offsets, the SRAM read
at FF and SS, setup on the lane buses and ports at SS, input hold under the 0 ps minimum and the hold repair margins
were found consistent. The runs named are those of ``make signoff`` of release 1.2 (``doc/releases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan derived the skew target from a hop that holds without added cells (15 ps clock-to-output less 10 ps
       uncertainty, 5 ps), then set 30 ps from flat timing's allowance, and left out the derates: at 30 ps a scan hop
       misses hold by 25 ps plus the hold time.
     - fault
     - The text now says that the 30 and 60 ps are the project's limit on skew, not the bound of a hop without added
       cells, and that the paths left short get hold buffers. The targets stay.
     - Sign-off's hold checks (pass); ``make cell-count`` counts the scan hops' hold buffers.
   * - C2
     - The plan said the SRAMs clock 15 to 45 ps before the registers that drive them, but at FF the latest SRAM pin
       stands 12.5 ps before the latest sink, so that SRAM's inputs need 32.5 ps of delay.
     - fault
     - The leads are now given per SRAM from the routed layout: the store banks 14 to 38 ps at FF ahead of their 412
       registers; the queue's SRAM between 18 ps behind and 7 ps ahead of its 60, whose inputs take most of the 83
       hold buffers on SRAM inputs.
     - ``make cell-count`` (SRAM inputs); sign-off's hold checks (pass).
   * - C3
     - The SRAM pins start at 297.5 ps at FF, under the window's 300 ps, and the plan named only the skew misses.
     - fault
     - The plan now lists every miss of the check.
     - ``make check-clock`` (fails; listed in ``signoff/pending``).
   * - C4
     - An SRAM lead of up to 45 ps cannot fit a 30 ps limit between any two sinks; without the SRAMs FF still misses
       at 36 ps.
     - fault
     - Not fixed: the lead serves the SRAMs' 50 ps input hold, and the SRAMs at their registers' level took 804 hold
       buffers in a trial. The miss stands with the three clock structures recorded in run records "Top clock".
     - ``make check-clock`` (fails; listed).
   * - C5
     - The plan said the builder balances each lane pin against the centre, but the lanes' means span 25 ps at FF,
       which the boundary buses carry as skew.
     - fault
     - The text now gives the spread and the hold buffers it costs: 47 on the result buses, none on the load buses,
       whose hold the lane's view checks 40 ps before its registers' mean with 30 ps more held by the top.
     - ``make check-flat`` (every boundary path within the lanes' budgets at SS and FF); ``make cell-count``.
   * - C6
     - The check judges a lane at its mean, so the lane's own registers (up to 361 ps at FF) may lie past the window.
     - weakness
     - Kept: a lane's spread behind its pin is the lane's own and its budgets count from its mean; the boundary paths
       are judged across both levels.
     - ``make check-flat``.
   * - C7
     - The port registers' range in the text (612 to 633 ps at SS) differed from the table (600.4).
     - weakness
     - Corrected to 600 to 633 ps.
     - ``make check-clock``.
   * - C8
     - "About three hold buffers an input" against 1,016 buffers on 162 input bits.
     - note
     - The text now counts three for each port register: each channel-estimate bit reaches a register in both store
       entries.
     - ``make cell-count``.
   * - C9
     - Output hold under the 0 ps minimum output delay was not covered.
     - weakness
     - The plan now states it; sign-off's output hold checks pass with 57 ps or more.
     - Sign-off's timing check.
   * - C10
     - One typical SRAM figure with a 10% derate cannot bound both SS and FF, whose cells differ by 1.85 times.
     - weakness
     - Kept as stated: every figure resting on the SRAMs' typical views is an estimate. At 118 ps (218 ps scaled to FF)
       the read into ``g_high`` still holds by 53 ps less the hold time.
     - Listed among the open items of the release.
   * - C11
     - The FF window (300 to 360 ps) is not centred on the far lane's 347.5 ps, and the SS/FF ratios of the trunk
       (1.67 to 1.74) differ from the 1.85 used for the targets.
     - note
     - Kept: the window is the project's; the far lane sits inside it at both corners.
     - ``make check-clock``.
   * - C12
     - Missing figures: ``ring_clk`` arrivals, the registers behind the gates, the lane budgets, hold times.
     - missing figure
     - The plan's table now gives the gated registers and ``ring_clk``; the lane budgets stand in the lane budgets
       document.
     - ``make check-clock``.
   * - C13
     - "45 clock gates" against 46 in the cell count.
     - note
     - The 45 are ``core_clk``'s; the 46th gates ``ring_clk``'s request registers.
     - ``make check-clock`` lists both clocks' gates.

Review of the 1.1 GHz speed grade's plan
========================================

The speed grade's plan (the 1.1 GHz speed grade document) was reviewed against the requirements by a reviewer who had
no part in it and read only the requirements, the plan and the constraints and configurations it names. The reviewer
worked the boundary paths of lanes 0 and 2 at SS and FF against the 454 ps budgets, the worst path of each class after
the planned swaps, the SLVT share across the hierarchy, the static drop at 10% more current, hold after swaps on short
paths, the hold-buffer ceiling, the ring crossing and reset bounds at 909 ps, scan shift, the throughput and the clock
targets, and reported the faults below (G1 to G9). The endpoint counts, the swap ratios of the kit's SS tables, the
lane budgets and the margins they leave, the drop scaled by 1.10, the SLVT shares, the crossing and reset bounds, the
shift timing and the port delays were found sound. The runs named are the first 1.1 GHz runs of the layout record
(``runs/speed_grade.rst``) unless said otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The five norm endpoints ``queue_head[0]`` to ``mul_high[19]`` to ``[23]`` need up to 64.9 ps. Their 24 cells
       are 22 SLVT already, 11 of them at the kit's largest drive (FAx1 is its only full adder), and the lane's flow
       has no step that would clock ``queue_head`` earlier, which would also cost about 7.6 ps of hold at FF.
     - serious
     - A trial at 909 ps comes before any other means or a retiming. The lane synthesized at 909 ps and repaired by
       the flow's own sizing and swaps restructures these paths: the five endpoints keep +31.9 to +54.9 ps, and no
       useful skew or retiming is used.
     - ``qr_lane_1100``'s sign-off slack (+15.1 ps worst, a norm register) and ``make speed-plan`` on that run.
   * - G2
     - The lane has the same RTL and bench, so its mutant draw stays at 25 of 30, and pending rows are keyed by the
       configuration's name: ``qr_lane_1100`` and ``bd_eval_1100``'s levels item would fail rather than stay open.
     - moderate
     - ``signoff/pending`` gains ``qr_lane_1100:mutants:all`` and ``bd_eval_1100:levels:qr_lane`` with the lane's
       figure and cause, and the plan lists what carries over.
     - The whole sign-off runs of both 1.1 GHz levels (OPEN, not FAIL).
   * - G3
     - "No worse than release 1.3" named only the two all-sinks skews, while release 1.3's clock check misses eight
       items, and a worse tree would give the same FAIL line.
     - moderate
     - ``make check-clock-against`` compares every miss of the new tree with release 1.3's item by item (the same
       item must miss there, by at least as much), from a committed excerpt of release 1.3's tables, and fails on any
       new or larger miss. ``make checks-1100`` runs it.
     - ``make check-clock-against`` on the 1.1 GHz top, and its refusal of a 0.1 ps larger skew, a new miss and a
       table without targets (``make check-clock-against-fails``).
   * - G4
     - The 1,500 hold-buffer ceiling was checked by nothing, and a swap on a short path takes more hold margin than
       either level has (FAx1 RVT to SLVT saves 14.5 ps at FF).
     - moderate
     - ``make check-hold-buffers`` counts the top's hold buffers against 1,500 and reports the lane's. On the first
       1.1 GHz top the ECO stage's hold repair padded ends that met, 874 buffers for one end at 1.9 ps; it now mends
       only the ends that miss.
     - ``make check-hold-buffers`` in ``make checks-1100``, and its refusal of a DEF over its limit and of a cut DEF.
   * - G5
     - The planned SLVT cap of 5,000 cells a lane lies under the plan's own estimate of 2,934 + 2 x 1,041 = 5,016.
     - minor
     - The plan gives 5,100 a lane and 22,600 across the hierarchy (14.0%).
     - ``make check-slvt`` in ``make checks-1100``.
   * - G6
     - The flow-only multicycle on ``test_mode`` and ``scan_en`` was ten core periods, 9,090 ps at 909 ps, not the
       10 ns shift period its reason names.
     - minor
     - The constraints take the whole core periods within the shift period, ``10000 / core_period`` (10 at 1.0 GHz,
       11 at 1.1 GHz).
     - The placed 1.1 GHz top's timing of a ``scan_en`` path.
   * - G7
     - The budget table gives the scan and test pins 454 ps, but the flat check judges only ``ld_`` and ``res_``.
     - minor
     - The plan says why: in the functional mode the chains carry nothing, and their hops are timed in full in flat
       timing and in the shift mode.
     - Sign-off's slack in the shift mode and ``make check-scan``.
   * - G8
     - The plan left out the cycle figures at 1.1 GHz, the interface still gave only 1.0 GHz, and it said that the
       ``ring_clk`` paths lose nothing while the crossings and raw resets lose 91 ps.
     - minor
     - The plan gives the throughput (3,391 cycles, 3.08 us a group), the load path (6 cycles, 5.5 ns), the loop (7
       cycles) and the bounded paths (+117.7 ps); the interface names the 1.1 GHz clock.
     - The throughput goal of both 1.1 GHz sign-off runs and ``make check-latency`` in ``make checks-1100``.
   * - G9
     - Small slips: 13 hold buffers are the queue class's total, not one path's; ``ld_data`` bits 87 and 92 to 95 are
       five endpoints; the top's configuration said that the lanes' pins are laid out afresh, while the lane keeps
       release 1.3's pin scripts.
     - minor
     - Corrected.
     - None needed.

``make signoff`` at 7f21a1c (release 1.4) ran every covering check above on the 1.1 GHz levels: the lane's slack
(+15.1 ps), both levels' whole runs (OPEN on the lane's mutant row and the levels item behind it), ``make
check-clock-against`` (no item worse than release 1.3), ``make check-hold-buffers`` (1,492 of 1,500), ``make
check-slvt`` (10.1% across the hierarchy), ``make check-latency`` (6 and 7 cycles), the throughput goals (2,543 and
2,465 cycles) and the shift mode's slack, and each passed.

Review of release 1.4
=====================

Release 1.4's 1.1 GHz part was reviewed against its layout record (``runs/speed_grade.rst``) and its sign-off runs
(``make signoff`` at 7f21a1c) before the spare cells went in. The four findings below (F1 to F4) were worked first, so
that the spares were added to a top whose clocking had been judged again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Flat timing read the top's constraints on the whole hierarchy, so its port reference was the mean clock
       arrival over every register, four in five of them inside the lanes, while the top's sign-off counts from the
       top's own registers. In run d the reference stood 43 ps earlier than in the top alone, and the channel-estimate
       inputs missed hold by 16.6 ps at SS in flat timing only. The delay buffers on lanes 1 and 2 had been put in
       partly against that figure.
     - serious
     - Flat timing takes the top's reference from the top's registers alone (5,993 of them, the set that the top's
       sign-off counts) and each lane's from its own, and prints the reference it took (flat timing record, "Port
       reference of the top"). Run d then holds +1.1 ps at SS. The delay buffers were judged again on the flat
       register-to-register paths between the top and each lane (layout record, "Lane delay buffers judged again"):
       without any, lane 1's results miss hold at FF by 8.4 ps and lane 2's keep +2.8 ps, so lane 1 alone keeps its
       buffer.
     - ``make check-flat`` and ``make check-flat-fails``; ``make checks-1100`` and ``make checks-1100-eco`` in ``make
       signoff`` at c3a8909
   * - F2
     - The lane's timing view read the results of a delayed lane 14 to 52 ps later than flat timing at FF, and 2 to
       24 ps later on the other lanes, and the ECO stage's 35 ps of extra hold margin on the takers of those results
       stood without a measured cause.
     - moderate
     - The difference was measured per lane and port class (``make lane-view-timing-1100``). Most of it lies in flat
       timing, not in the view: flat timing links the levels by hierarchy and reads each level's SPEF, and neither
       annotates a net that crosses a lane's edge (718 drivers unannotated at FF), so a lane's result driver sees its
       pin load alone (1 fF against 13 fF on lane 1's ``res_data[96]``). Lanes 1 and 2 read worse because their result
       nets run to rebuffers toward the centre column, not because of the delay buffer, whose own share is about 3 ps.
       With those nets joined from both levels' SPEF, the view is within 5 ps of flat timing at FF on every lane. A
       trial of release 1.4's top without the margin kept the same sign-off slack with 1,238 hold buffers against
       1,492, and only the flat check missed (lane 1's ``res_data[62]``, -6.0 ps). The margin stays on the takers of
       the delayed lane alone (lane 1 in release 1.5), with the flat check's missing wires as its reason.
     - ``make lane-view-timing-1100`` and ``make lane-view-timing-fails``, the flat timing record, "Lane timing view
       against flat timing"; open: flat timing does not yet join the crossing nets' parasitics, so the margin's 254
       hold buffers stay
   * - F3
     - Thin margins on the 1.1 GHz top: hold +1.8 ps alone and in flat timing, 1,492 of 1,500 hold buffers, and a VSS
       drop of 1.92% of the 2.0% share.
     - serious
     - Given again after F1 and F2 and with the spares in. With lane 1 alone delayed (run i1, no spares): hold +3.5
       ps alone and +2.6 ps flat, 1,274 hold buffers. With the spares and the reworked hold repair (release 1.5):
       hold +6.8 ps alone and flat, 962 hold buffers, VSS drop 1.92% as before, since the drop peaks at lane 0's
       pins, which neither change touches. No figure went over its limit.
     - ``make check-hold-buffers``, the top's slack and IR items and ``make check-flat`` in ``make signoff`` at
       c3a8909
   * - F4
     - The README had grown to about 16,000 characters with each release's story, where a short README is asked for.
     - minor
     - The README holds the design, one picture, the status with its open items and the run of its figures, one
       targets table for each current part, how to build and test, and where the tools are described (7,798
       characters, 9,331 with release 1.5's six levels); the history is in Releases.
     - None needed.

Review of the spare cell plan
=============================

The plan's section "Spare cells" was worked through on the first layouts with spares, built by the flow of 7f0bb98
(the lane and the top routed with their groups), against release 1.4's levels (``make signoff`` at 7f21a1c). We
measured each control register's distance to the nearest group that holds the kinds a small change takes (an AND3 and
an AO21, or the flop and the AO22), timed both levels again at SS with propagated clocks, and priced changes with the
plan's own table. The group's contents, names and area (7.13 um of row, 1.92 um2) were found sound, and so were the
ties (in both levels every spare input is on its group's tie net, every output is open and no other pin is on a tie
net), the delay table (the kit's SS tables give 50, 70, 90 and 111 ps for one gate at 10 to 40 um, a little under the
plan's), the clock tree (no spare flop is a sink), the scan chains (no spare joins one, and ``make check-scan`` counts
chains, not flops), the lane's utilization (0.32 points, 52.2% with spares), the SLVT share (10.1% in the lane and
12.7% in the top with spares, 10.6% across the hierarchy), the IR drop and the cell counts. The faults are SP1 to SP10,
named so to keep them apart from the first review's S1 to S4. The fix and cover of each row are those that stand at
c3a8909, checked on that commit's layouts (run records, "Spare cells in the 1.1 GHz levels"), except rows SP1, SP3,
SP4, SP7 and SP9, which the second layout of the 1.1 GHz part and the spare flop trial took up, and which name their
new cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP1
     - The repeated code ECO, the change the mix is taken from, could not be made again in metal. Its 51 gates serve
       the 64 frame registers ``u_rate.u_frame.skid_data`` and ``rate_data`` (x 317 to 339 um, y 3 to 8 um). Within 30
       um of them the top has 4 AND2 against the 31 it needs (the 31st nearest stands 94 um away) and 2 AO222 against 5
       (the fifth at 42 um). A group holds 2 AND2 in 16 cells, while a change that gates a field bit by bit takes mostly
       AND2.
     - serious
     - Field groups of 8 AND2 and 2 AO222 stand along the top's wide registers, one for every 16 bits of the frame,
       the queue's input and head data and the ring node's data registers, 11 in all (145153b). The plan says which
       field-wide changes the layout takes: one AND2 for two bits and one AO222 for eight on those fields, and none
       on the load pipelines, the store's data or the lane's data path ("Spare cells", "Largest change").
     - ``make spares-check-1100`` on the layouts of 661f97e, which gives the AND2 and AO222 near each field: 48 AND2
       and 16 AO222 lie within 30 um of the 64 frame registers (10 and 5 at c3a8909), so the repeated code ECO's 31
       AND2 and 5 AO222 fit
   * - SP2
     - The top's 32 spare flops are ``SDFHx1_ASAP7_75t_R`` in its final DEF. They left the insertion as SLVT and were
       RVT after the placement stage's setup repair (``flow/bd_eval/place_repair.tcl``), which sizes every cell not
       marked dont_touch. The lane's 20 flops kept SLVT in this run, but nothing holds them there. A threshold cannot be
       changed by metal.
     - moderate
     - The spare flop is the smallest RVT scan flop (f5662a8), which no setup, leakage or sizing repair has a reason
       to change, and the group file gives every kind its threshold. The flops stay unmarked.
     - ``make spares-check-1100``, which checks each spare's threshold, in ``make checks-1100`` (``make signoff`` at
       c3a8909). It passes on the final DEFs of c3a8909 with 20 and 31 RVT flops
   * - SP3
     - Legalization moved groups in the full channel fence. Group 31, placed for (507.16, 97.16) um in
       ``channel23_stage``, stands at y 79.4 to 84.5 um, and group 30 moved 18.3 um. 80 cells at the channel's north
       end, buffers and inverters of lane 3's buses, lie 30 to 44.3 um from the nearest AND3 and AO21. Nothing
       measures the reach after placement. In the lane, where no group moved more than 2.8 um, 348 cells lie 30 to
       31.3 um from the nearest such pair, since a group spans five rows.
     - moderate
     - Each group is put on free legal sites at its point, its AND3 and AO21 side by side there, and fixed before
       detailed placement, so no legalization moves it (145153b). Places are chosen on 1 um samples for 2 um less
       than the reach. ``make spares-check-1100`` measures the reach on the placed cells and fails on a cell beyond
       ``SPARE_REACH`` (823625f).
     - ``make spares-fails`` (the case with a gate 59.7 um out) and ``make spares-check-1100`` on the layouts of
       661f97e: every group's AND3 and AO21 within 0.15 um of its point, every cell within 28.1 um in the lane and
       29.3 um in the top
   * - SP4
     - A tile counts as control logic only when half its registers do, so control registers in other tiles get the
       30 um reach. In the lane 17 of the sequencer's 313 registers and 69 of the norm unit's 1,803 lie more than 20 um
       from the nearest AND3 and AO21, and in the top 40 of the dispatcher's, 23 of the rate unit's, 14 of the store's
       control registers and 4 of the ring node's. ``u_seq.s6_shift[0]`` stands 27.8 um from group 11 with 91.5 ps
       of slack on its output, and a two-gate change there costs about 114 ps.
     - moderate
     - The control reach is sampled at every control register after global placement, at the nearest ground of its
       own fence where placement left it elsewhere (145153b, 605b1b4, 661f97e). ``make spares-check-1100`` fails on a
       control register beyond ``SPARE_CONTROL_REACH`` (823625f). The lane takes 26 groups instead of 20 and the top
       45 instead of 31, besides its field groups.
     - ``make spares-fails`` (the case with a control register 24.2 um out) and ``make spares-check-1100`` on the
       layouts of 661f97e: all 2,116 of the lane's control registers within 18.5 um and all 3,875 of the top's within
       18.1 um
   * - SP5
     - The reach rests on 95% of the lane's and 96% of the top's control endpoints having more than 100 ps of slack.
       Those counts take each flop's ``SI`` pin, a scan hop, as an endpoint beside its ``D`` pin. Over the ``D`` pins
       alone, release 1.4's SS timing gives 1,901 of 2,116 (89.8%) in the lane and 4,679 of 5,115 (91.5%) in the top.
       The lane's 215 registers below 100 ps are all in the norm unit.
     - moderate
     - The plan counts ``D`` pins alone, gives release 1.4's 89.8% and 91.5% and the layouts' 89.4% and 97.7%, and
       says that a change on a path with less slack than the table's cost for its distance, as on most of the norm
       unit's registers below 100 ps, is not a metal-only change ("Spare cells", "Reach").
     - the plan's restated shares, from the layouts of c3a8909: 1,891 of the lane's 2,116 control ``D`` pins (the
       225 below all in the norm unit) and 4,927 of the top's 5,041 have over 100 ps at SS. An ECO stage times its
       changed paths and stops on a miss, as the rate floor's does
   * - SP6
     - The first top with spares has 1,934 hold buffers against the limit of 1,500. A run of the same flow without
       spares had 1,494. The global route's hold repair put in 1,699 against 1,210, and 1,214 of the top's hold buffers
       now end at the channel store's input entries (``u_store.g_entry``, the ``chest_`` port registers), against 111
       in release 1.4's top. No hold buffer sits on a spare net, so the cause lies in the placement or the tree around
       the groups, or in the repair's spread from run to run, and the plan's "none added" does not hold for the level.
     - serious
     - The count was the spread of the top's hold repair rather than the spares (a trial top without spares took
       2,259). The repair was reworked: on global routes it pads only ends short by more than 30 ps (44b7ee1), the
       lanes' result margin leaves the scan inputs (ceb5d4d), each ``chest_`` input is padded once ahead of its port
       buffer (0f93e8a), and the ECO stage pads missed hold to 12 ps (cd5d607). The top now has 962 hold buffers,
       none on a spare net. The count still moves by hundreds from one layout to the next.
     - ``make check-hold-buffers`` in ``make checks-1100`` and ``make checks-1100-eco`` (``make signoff`` at
       c3a8909). It counts 962 within 1,500 on the final DEFs of c3a8909's top and ECO'd top
   * - SP7
     - A used spare flop "gets its clock by metal", but the plan names no source. Its leaf must be of the right clock
       (``ring_clk`` for the ring node) and gating, and a stub of up to 30 um on a leaf net delays every sink of that
       leaf at FF, where the top's flat hold margin is +1.8 ps. The new scan hop into the nearest chain is a short path
       of its own at FF.
     - moderate
     - The plan names the source ("Spare cells", "Using a spare flop"): the nearest leaf net of the register's own
       clock behind the same gate, a chain hop at the nearest register, and timing at SS and FF on every sink of
       that leaf and on both new hops, with ``make check-clock-against`` run again. The spare list does not give the
       leaf nets.
     - the spare flop trial on release 1.5's rate floor ECO'd top, a scratch change outside any release (run
       records, "Spare flop trial"). Its stage found the leaf by clock and gate, an ungated ``core_clk`` leaf 8.8 um
       from the flop, where the nearest leaf of any clock (0.6 um) was gated. The whole leaf was routed again, and the
       worst slack into and out of its 14 other sinks moved by at most 2.6 ps at SS and FF. The two hops kept 17.6 and 10.6 ps of FF hold, and ``make
       check-clock-against`` gave release 1.5's verdict. The hop must go to the nearest register on the same clock,
       since the nearest chained register was a ``ring_clk`` one
   * - SP8
     - "Nothing to prove" for unused spares is not shown by any run. The final netlist now holds registers with a
       tied clock, constant outputs and open outputs that the synthesized netlist lacks. STA reports the lane's 20
       spare flops as unclocked register pins. Sign-off's equivalence, RTL match, structure, clock and constraint
       items all read the final netlist, and the first lane with spares ran only its electrical and slack items.
     - moderate
     - Whole sign-off runs with the spares in. The lane's at 32475ad is OPEN on the mutant draw alone (25 of 30, as
       in release 1.4, in ``signoff/pending``), and equivalence, RTL, structure, clocks and LVS pass with the spares,
       so no item lists them. The first ECO'd top with spares passed equivalence and RTL (run records, "Rate floor
       ECO").
     - the lane's whole sign-off at 32475ad; for the top and the ECO'd top, ``make signoff`` at c3a8909
   * - SP9
     - A used spare flop stands for a register of the changed RTL but keeps the name ``spare_g<G>_dff_0``, so the
       register-by-register comparison of the ECO's netlist against its synthesized netlist and RTL finds no partner
       for either.
     - moderate
     - The plan renames a used flop after its register with the name that synthesis gives it ("Spare cells", "Using
       a spare flop"). Used gates keep their spare names. The renamed flop leaves the spare list, so the ECO's run
       record gives the old name, and the ECO's frozen bounds allow the rename. No shape changes, but the instance
       names are written into the GDS as well (``spare_g0_dff_0`` stands in the top's final GDS).
     - the spare flop trial (run records, "Spare flop trial"), not a release run. ``spare_g4_dff_0`` renamed
       ``u_ring.acknowledge_held$_DFF_P_`` passed equivalence and rtl (6,090 of 6,090 registers), and frozen passed
       with no base layer changed. The frozen figures count the rename as one cell removed and one added, so an ECO's
       bounds must allow one of each for every renamed flop. The new name reaches the top's GDS
   * - SP10
     - ``make spares-check-1100`` and ``make spares-1100``, which the plan and the table of project checks name, are
       not defined at 7f0bb98.
     - minor
     - Both targets exist (2207f87), ``make checks-1100`` runs the spare check (a875847), and ``make spares-fails``,
       among CI's refusals, shows it refusing a resized, a removed and a wired spare and a hold buffer on a tie net.
     - ``make checks-1100`` in ``make signoff`` at c3a8909, and CI's ``make spares-fails``. The ECO'd top is not
       checked, since the check refuses used spares (24 misses on group 20's seven gates in its final DEF)

Review of the spare plan for the second layout
==============================================

The plan's section "Spare cells" as changed for the next layout of the 1.1 GHz levels (field groups, groups fixed at
their points, control reach sampled at the control registers, reach measured by the spare check) was worked through
on release 1.5's layouts, since no layout with the new rules exists yet. We placed the new field groups by the
plan's rule on the final DEFs of ``qr_lane_1100`` and ``bd_eval_1100`` of c3a8909, each at the centre of its 16
registers as if that place were free, took the slack of every endpoint from
that commit's sign-off timing at SS and FF, and timed the lane again from the sign-off's SS parasitics with the lane's
own constraints to get the slack through each control register's output, which the sign-off reports do not list.
Changes were priced with the plan's delay table. The field group's size (4.2 um of row, 1.13 um2), the count of 11
field groups, the lane's utilization (about 52.3% with the extra groups of RS6) and the clock stub of a used spare
flop were found sound. On c3a8909 every register has a leaf of its own clock gate within 23.9 um (top) and 29.3 um
(lane) of its nearest spare flop, and such a stub adds at most 7.5 ps at FF to its leaf (a ``BUFx2`` leaf behind
``u_dispatch.g_load[3].u_load.u_group_gate``, whose sinks hold 15.0 ps of hold slack), so no leaf within 30 um of a
spare flop loses its hold to the stub alone. That figure uses the driver's FF delay table and the flow's wire
capacitance, and has not been timed on a changed layout. The faults are RS1 to RS7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RS1
     - The plan says that the repeated code ECO fits in the frame's four field groups, but those hold only AND2 and
       AO222. Of the change's 51 gates, 15 (five AO21, three NAND3, an AND3, an OR2 and five inverters) come from the
       ordinary groups, and 8 of its 31 AND2 are the source and beat decode, which stands at the source and beat
       registers and not at the frame. On c3a8909's top the plan's rule puts the frame's field groups at (318.7, 5.7),
       (330.1, 4.0), (338.8, 3.6) and (346.6, 4.7) um, and the first of them serves only the tag bits 24 to 31, which
       the change leaves alone. The 23 value AND2 go 1, 8, 6 and 8 to the four groups, each within 12.3 um of its value
       node (about 58 ps for one gate, against at least 228.8 ps of SS setup slack on the 48 value registers). The
       decode takes 7 AND2 from the first group, 12.7 um from the source and beat registers, and one from group 15, so
       31 of the 32 field AND2 are used. The five AO21 take the AO21 of every ordinary group within 30 um of the frame
       (groups 14 to 17 and 19). Only three of those lie within 30 um of the 16 ``lane_head_dup`` flags that the flag
       select reads, and the fifth nearest lies 41.9 um away. The override then runs through eight new gates and about
       100 um of new wire, roughly 450 ps of the 909 ps cycle at the plan's costs, so it fits on timing. The change
       fits on this placement, but only because five ordinary groups happen to stand near the frame, where the control
       reach promises one, and because the tag bits' group happens to lie next to the source and beat registers.
     - moderate
     - The text says which gates of a bit-by-bit change come from the field groups and which from the ordinary groups.
       Each field group gains an AO21 and an inverter (14 cells, 4.75 um of row, 1.28 um2), so the frame's four
       field groups hold four AO21 and four inverters of their own. The spare check fails unless the whole repeated
       code change (31 AND2, 5 AO222, 5 AO21, 3 NAND3, 1 AND3, 1 OR2 and 5 inverters) lies within 30 um of the
       frame's nearest register, and it names the kinds that are short.
     - 3e5213c (field group with an AO21 and an inverter, the bill in ``make spares-check-1100``, a short bill refused
       by ``make spares-fails``), da8689b (plan), and the spare check on the new layouts (``make checks-1100`` in ``make signoff`` at 79c7b7e, pass). The
       repeated code change in metal on the new top is not tried.
   * - RS2
     - A two-gate change at ``u_seq.s6_shift[0]``, whose output had 91.5 ps on the first layout with spares, still
       misses under the new control reach. Within 20 um (placed for 18 um) the plan's table gives 97 ps (92.6 ps at
       18 um), and the change fits only within 17.5 um. On c3a8909 the same output holds 168.5 ps at SS (worst path
       into ``gen_mac[2].u_mac.s7_im[1]``), so the change fits at its 28.7 um (116 ps) with no new reach. The slack
       decides, not the reach, and the plan counts the slack at the control units' ``D`` pins, while a change at a
       register's output goes into the paths that leave it, here the MAC data path. Of the lane's 2,116 control
       registers on c3a8909, 1,903 ``D`` pins have over 100 ps at SS in our timing (1,891 in the run records), but only
       1,827 outputs (86.3%). Two sequencer registers, ``u_seq.pipe[4][25]`` and ``pipe[4][24]``, hold 582 and 599 ps at
       their ``D`` pins and 37.9 and 43.9 ps at their outputs (into ``gen_mac[2].u_mac.s5_im_low[12]``), so the
       registers below 100 ps are not all in the norm unit. For 206 control registers (2 in the sequencer) the
       output slack is less than a two-gate change costs at their own distance, and for 186 of them less than the
       75 ps it costs at 10 um. Capping every distance at 20 um leaves all 206 short.
     - moderate
     - "Reach" counts the worst slack through each control register's output rather than its ``D`` pin, and gives
       those shares. A change at a register whose output slack is under the two-gate cost at its measured distance
       is not a metal-only change. A report from the new layouts' SS timing lists those registers, with their
       distance to the nearest AND3 and AO21 and their output slack, so that a change can be priced before it is
       planned.
     - e922750 and ad5d9bc (``make spares-slack-1100`` for both levels, its refusal of a missing input in ``make
       spares-fails``), da8689b and b38e7f0 (plan, with both levels' counts from release 1.5's sign-off run). On the
       new layouts ``make checks-1100`` in ``make signoff`` at 79c7b7e lists 200 of the lane's 2,116 and 60 of the
       top's 3,875 control registers as short.
   * - RS3
     - "Using a spare flop" covers a register behind an existing clock gate and an ungated register, but not a new
       register with an enable that no existing gate gives. Most registers are gated (5,587 of the top's 6,089 behind
       46 gates, 4,333 of the lane's behind 32), a changed RTL will often add such an enable, and no group holds a
       clock gate. Such a flop needs an ungated leaf and a hold multiplexer: the group's ``mux2`` and both of its
       inverters, one for the select and one to turn the flop's ``QN`` back into the held value. The plan pads a short
       scan hop with the same inverters, so a flop with an enable leaves only the buffer for that.
     - moderate
     - The section adds the case. A register whose enable no existing gate gives takes an ungated leaf and a hold
       multiplexer built from its group's ``mux2`` and inverters, and a short scan hop is then padded with the buffer
       or with a neighbouring group's cells. Equivalence compares a clock gate as an enable, so the two forms match.
     - da8689b (plan), and the spare flop trial, which is not run
   * - RS4
     - The plan renames a used flop so that equivalence pairs it by name, and says that the ECO's frozen bounds allow
       the rename. The sign-off's equivalence pairs renamed registers by itself, so the name is not what pairs them.
       What does read the name are the project's own checks: the scan shift, floorplan, cell count and spare checks
       count every ``spare_g<G>_`` instance as an idle spare apart from the chained flops. The frozen bounds of the
       rate floor ECO hold cells added and removed at 0. Read by name, a rename is one cell removed and one added, and
       raising both bounds to 1 would also pass one real new cell in a metal-only change.
     - minor
     - The plan gives the project's own checks as the reason for the rename. An ECO that renames a flop names that
       one instance among its frozen table's exceptions, with the reason, and keeps the cell bounds at 0.
     - da8689b (plan), and the spare flop trial (equivalence, the frozen check and the scan shift on an ECO that uses a
       flop), which is not run
   * - RS5
     - The spare check's reach is taken "from the farther of the AND3 and AO21 of its nearest group", but a field
       group has neither. Near the frame, the queue fields and the ring node, the nearest group is a field group, and
       "nearest" is not defined (by the group's point or by that distance). The field figure, "the AND2 and AO222 within
       30 um of each field", is printed and not judged, and it has no point to measure from. With two mixes and the kind
       read from a group's contents, a field group that has lost a cell cannot be told from a broken ordinary group.
       The ring node's "data registers (48 bits)" are named by no register, while it holds 15 registers of 8 or 16
       bits (136 bits), ``answer_data``, ``request_data``, ``ring_out_data`` and ``u_regs.read_data`` among them.
     - minor
     - A cell's reach is the least distance, over the ordinary groups, from its centre to the farther of the group's
       AND3 and AO21. A spare is within 30 um of a field when it lies within 30 um of the field's nearest register,
       and the check fails when a listed field lacks its bill (RS1). The flow writes the number of ordinary groups
       beside the DEF, and the field groups follow them, so the check knows each group's kind by its number. The
       ring node's fields are named by their registers.
     - 3e5213c (the check derives the number of ordinary groups from the fields and ``SPARE_FIELD_BITS``, so the flow
       writes nothing new, and ``make spares-fails`` shows a broken field group and a short bill refused), da8689b
       (plan), and the spare check on the new layouts (``make checks-1100`` in ``make signoff`` at 79c7b7e, pass)
   * - RS6
     - The plan gives no count for the new rule, while the targets keep "about 1% of each level's cells". We covered
       c3a8909's placements with the plan's greedy choice on a 10 um grid. Release 1.5's rule gives 21 groups in the
       lane and 39 in the top (20 and 31 were built), the new rule at the full reach 22 and 36, and with the 2 um
       margin 26 and 45. Scaled to what was built, the next layouts hold about 25 groups in the lane (450 cells,
       1.4% of 32,800) and about 36 ordinary and 11 field groups in the top (780 cells, 2.5% of 30,712). The margin
       alone adds 18% of the lane's groups and 25% of the top's. Our cover ignores the fences and whether a whole
       group fits at a place, so these counts are estimates.
     - minor
     - The plan states the expected counts of both levels and what the margin costs, and the spare target is
       given as the reach rule with those counts (about 1.4% in the lane and 2.5% in the top) rather than as 1%.
     - da8689b (plan), and the spare counts of the new layouts (``make cell-count``) and the lane's utilization check
   * - RS7
     - "Using a spare flop" states release 1.5's placement as a rule for the next one: ``ring_clk`` sinks stand near
       groups 3 to 5, and ungated ``core_clk`` sinks within 55 um of every spare flop. The group numbers and places
       will differ on the new layouts, and the ring node's field groups hold no flop. The spare list still does not
       give a flop's leaf nets.
     - minor
     - A ring node change takes a flop from a group within 30 um of a ``ring_clk`` sink. The spare list gives for
       each spare flop the nearest leaf of each clock gate and each ungated clock, with its distance.
     - 435b1fc (``spare_leaves.csv`` beside each spare list, both leaves of the case checked in ``make spares-fails``),
       da8689b (plan), and the spare lists of the new layouts (``make spares-1100``)

Review of release 1.5
=====================

Release 1.5's 1.1 GHz part was reviewed against its records and its sign-off runs (``make signoff`` at c3a8909)
before its second layout. The findings R1 to R6 were worked in that layout, release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flat timing left every net that crosses a lane's edge without wires: 1,124 crossing nets, each with its top
       half in the top's SPEF and its lane half in the lane's, and neither read onto the joined flat net. Lane 1's
       ``res_data[96]`` driver saw 1 fF against 13 fF.
     - serious
     - Flat timing joins each crossing net from both levels' SPEF, links the levels flat, counts the drivers left
       without wires and stops unless there are none (outputs that reach no other pin, such as unused carries and
       spare cells, are counted apart). On release 1.5's layouts the joined check keeps every boundary path within
       its budget: at 1.1 GHz the worst FF boundary path is 23.1 ps past its budget against 26.3 ps before, and at 1.0
       GHz 6.3 ps against 8.3 ps (flat timing record).
     - ``make check-flat`` in ``make checks-eco``, ``make checks-1100`` and ``make checks-1100-eco`` (``make signoff``
       at 79c7b7e, 0 drivers without wires), and CI's ``make check-flat-cut``, which refuses a result net cut from the
       top's SPEF
   * - R2
     - Lane 1's result takers kept 35 ps more hold than any other end (about 250 hold buffers), and lane 1 kept a
       clock delay buffer, both for a flat hold miss on lane 1's results that rested on the missing wires.
     - moderate
     - Judged again on the joined flat paths. With the margin lane 1's results held +46.0 ps at FF, and a top without
       the margin or the buffer (run d) held +18.5 ps, so neither is needed for hold. The ECO stage drops the margin.
       The buffer stays for setup: without it the second layout's top missed setup by 6.7 ps at SS on stage 1's
       ``lane_ld_valid`` into lane 1 (run v2), and met it by 10.8 ps with it (run v1).
     - run record "Second layout of the 1.1 GHz part", runs v1 and v2; ``make check-flat`` in ``make checks-1100`` at
       79c7b7e (lane results +6.9 to +23.1 ps of FF hold without the margin)
   * - R3
     - The flow's extraction read 1% of the hold ends 10 ps or more kinder than sign-off's, the ECO stage's 12 ps pad
       had no measured cause, and the top's hold buffer count moved by hundreds between layouts.
     - moderate
     - Compared net by net (``make extraction-gap``): both extract with the same rules, but the flow's engine counts
       about 25% more M2 capacitance (6.6% in all), so register clocks read 3.9 ps late and SRAM clocks on time. No
       setting brings it within reach without reading setup up to 32 ps kinder than sign-off. The pad stays at 12 ps,
       above the largest gap of 8.9 ps measured at ends under 40 ps on three tops. The count's spread comes from the
       global route's hold repair, whose short ends follow each layout's clock tree.
     - run record "Extraction of the 1.1 GHz top against sign-off's"; the hold buffer check in ``make checks-1100``
       (1,247 of 1,500 at 79c7b7e)
   * - R4
     - The 1.1 GHz top's clock tree was worse with the spares, and worse than release 1.3 on three items.
     - serious
     - Each cause was measured: the store's SRAM clocks (22.3 ps of the SS spread), stage 0's early result gate
       (28.9 ps), the lanes' load gates (5.0 and 9.9 ps); the slew margin had no share. The SRAM clocks now lead
       their input registers by at most 10 ps at FF, which their 50 ps hold allows ("Clock distribution"), and the
       clock gates are fed up or delayed into a window around the ungated registers' mean.
     - open: on release 1.5's placement the new steps gave 70.1 and 39.0 ps with every window met (run record "Top
       clock", "The 1.1 GHz tree's ends"), but on the second layout (``make checks-1100`` in ``make signoff`` at
       79c7b7e) 80.0 and 52.8 ps, with four gates up to 2.2 ps past the window and the ungated registers spread over
       68.9 and 48.1 ps, worse than release 1.5 on nine items (``signoff/pending``, check-clock)
   * - R5
     - The rate floor tests could not tell a floored 0 from a real 0 on random frames, and no group held the sum at
       its limit beside a floored user.
     - moderate
     - The bench data gives every entry's floored users, the scoreboard counts floored users and real zeros, the
       floor run checks 46 and 5 of them and the random run must see both, and user 44 stands at the floor's edge.
       No group with a floored user can reach the sum's limit (the largest in the floor run is 24'hC39841), as the rate floor
       document derives.
     - ``make ci-function-floor`` in CI, and ``make floor-bench-eco-fails``, in which release 1.3's RTL fails the
       floor and random runs
   * - R6
     - The spare record listed the top's whole sign-off on run 5 as not run, which ``make signoff`` at c3a8909 did.
     - minor
     - Corrected in the spare record.
     - None needed.

Review of the ring's power-up mend
==================================

The mend of the ring's power-up (the document "Ring power-up ECO") was reviewed by a reviewer who had no part in it,
with the requirements, the Interface's reset sections, the plan's "Resets and clock gating" and the mended RTL. Cases
were simulated at the RTL with a model of late synchronizer resolution and of a delay on ``ring_rst_n``, with the
mended and release 1.2's node side by side: a power-up at the minimum lengths at every ring phase in 0.2 ns steps from
three start states at 1.0 and 1.1 GHz (720 of 720 pass mended, 210 to 228 fail in release 1.2), both resets falling
every 0.1 ns across a write (3,069 cases), and 800 random-traffic runs with a ring or core reset alone, identical cycle
by cycle to release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RP1
     - The Interface promised reset values after a power-up "however late" ``ring_clk``'s first edge comes, but with
       ``ring_rst_n`` low from 0 to 16 ns and the first edge at 13 ns no edge resets the node, and CTRL reads 8'h00.
     - moderate
     - The minimum length of ``ring_rst_n`` is 4 rising edges of a running ``ring_clk`` (Interface, integration
       notes). No RTL can reset a node that no edge samples.
     - the reviewer's simulation; the bench runs one ring phase and no late start (RP4)
   * - RP2
     - The constraints bound ``ring_rst_n`` at 4 ns from the pin. At 1.1 GHz the hold is missed in 154 of 3,069 cases
       when the new synchronizer sees the pin 4.0 ns after the node's, and in none at 3.6 ns or less.
     - minor
     - The functional constraints bound every path from ``ring_rst_n`` into ``core_clk`` registers to one core period.
       The layouts did not change, and sign-off meets the path into the new synchronizer with +674.1 ps (1.0 GHz) and
       +596.1 ps (1.1 GHz) at SS (run record "Ring reset bound").
     - sign-off timing; ``make reset-bound`` in both parts' checks, with ``make reset-bound-fails``; ``make
       ring-hold-delay`` and its refusal in CI
   * - RP3
     - The Interface said the core serves no request from the moment both resets are asserted. The hold starts only at
       the third or fourth ``core_clk`` edge, and a request was strobed at 2.5 ns with both pins low (with no effect,
       since the core reset overrides it), so an assertion written from that sentence would fail.
     - minor
     - The Interface and the ECO document give the hold's start and end in ``core_clk`` edges, and the ECO document
       derives why a request that rises during the hold is never strobed.
     - the reviewer's simulation
   * - RP4
     - The bench runs one ring phase and never starts ``ring_clk`` late, so the mend's claim over every phase is not
       tested by the project.
     - minor
     - None in this release.
     - open: the reviewer's phase sweep stands in, outside the project
