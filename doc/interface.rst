=========
Interface
=========

``bd_eval`` takes the channels of 64 users on the ``chest_`` port and candidate groups of four users on the ``cand_``
port, and returns one result frame per candidate on the ``rate_`` port. Configuration and status registers are reached
over an 8-bit register ring on its own clock. Inside, a dispatcher streams each group to one of four ``qr_lane``
partitions, and the lanes return their results to the rate unit. This document gives what is seen at the top ports and
at the lane ports, with the outcome wherever two requests meet on one user, bank, lane or register.

Three revisions of the design are described. Release 1.2 is the design as first signed off. The ECO revision, which
release 1.3 carries, differs from it in one respect only: a copy of a repeated user returns the repeated code in place
of rate 0 (`Repeated users`_). The rate floor revision, which release 1.5 carries in the 1.1 GHz part, is the ECO
revision with user values below 24'h004000 returned as 0 (`Rate floor`_). The 1.0 GHz part of release 1.5 stays at the
ECO revision. Ports, register map, frame order, latency and throughput are the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - revision
     - value in the beat of each copy of a repeated user
     - user value below 24'h004000
   * - release 1.2
     - 0
     - sent as computed
   * - ECO revision (release 1.3)
     - the repeated code 24'hFFFFFD
     - sent as computed
   * - rate floor revision (release 1.5, 1.1 GHz part)
     - the repeated code 24'hFFFFFD
     - sent as 0, and adds 0 to the sum

Every valid/ready port transfers one beat on a rising clock edge at which both valid and ready are high. A valid, once
raised, and its data are held until the transfer, except that a reset withdraws them.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 8 48

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz (1.1 GHz in the faster speed grade)
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - west
     - core domain reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     -
     - west
     - ring domain reset, active low, asynchronous
   * - ``chest_valid``
     - in
     - 1
     - core
     - north
     - channel beat offered
   * - ``chest_ready``
     - out
     - 1
     - core
     - north
     - channel beat taken
   * - ``chest_first``
     - in
     - 1
     - core
     - north
     - beat 0 of a user
   * - ``chest_user``
     - in
     - 6
     - core
     - north
     - user index, on every beat
   * - ``chest_data``
     - in
     - 128
     - core
     - north
     - four complex samples
   * - ``cand_valid``
     - in
     - 1
     - core
     - south
     - candidate offered
   * - ``cand_ready``
     - out
     - 1
     - core
     - south
     - candidate taken
   * - ``cand_data``
     - in
     - 32
     - core
     - south
     - candidate word
   * - ``rate_valid``
     - out
     - 1
     - core
     - south
     - result beat offered
   * - ``rate_ready``
     - in
     - 1
     - core
     - south
     - result beat taken
   * - ``rate_last``
     - out
     - 1
     - core
     - south
     - fifth beat of a frame
   * - ``rate_data``
     - out
     - 32
     - core
     - south
     - tag and value
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - west
     - ring byte in
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - west
     - ring byte in
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - east
     - ring byte out
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - east
     - ring byte out
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - scan test, held low in ``func``
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift, held low in ``func``
   * - ``scan_in``
     - in
     - 9
     - core, ring
     - west
     - scan chain inputs, bit 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - core, ring
     - east
     - scan chain outputs, bit 8 on ``ring_clk``

The module header lists the ports in this order. In the mode ``func`` both ``test_mode`` and ``scan_en`` are held low.
In ``shift`` both clocks run at 100 MHz and ``test_mode`` and ``scan_en`` are both high. ``scan_en`` then selects every
flop's scan input, opens every clock gate and disables the SRAMs, and ``test_mode`` lets each raw reset drive its
domain's reset directly, past the first synchronizer flop. Chain k (0 to 7) runs from ``scan_in[k]`` through chain k of
lanes 0, 1, 2 and 3 and then the top's own segment k to ``scan_out[k]``. Chain 8 holds the ring domain alone. The chains
exist only in the layout, so in the RTL ``scan_out[7:0]`` reads 0 and ``scan_out[8]`` is wired to ``scan_in[8]``.

Formats
=======

Channel beat
------------

A ``chest_`` beat holds four complex samples of one stream of one user, four consecutive antennas. Each sample is 16-bit
I and 16-bit Q in two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of ``chest_data``
     - contents
   * - [32k+15 : 32k]
     - I of sample k (k = 0 to 3), antenna 4 (b mod 16) + k of beat b
   * - [32k+31 : 32k+16]
     - Q of sample k

A user is 32 beats. Beats 0 to 15 carry stream 0 (antennas 0 to 63) and beats 16 to 31 carry stream 1. ``chest_first``
is high on beat 0 only, and ``chest_user`` names the user (0 to 63) on every beat.

Candidate word
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of ``cand_data``
     - contents
   * - [31:24]
     - tag, returned with the frame and otherwise not used
   * - [23:18]
     - user 3
   * - [17:12]
     - user 2
   * - [11:6]
     - user 1
   * - [5:0]
     - user 0

Result frame
------------

A frame is five beats of ``rate_data`` = {tag[7:0], value[23:0]}, all with the candidate's tag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beat
     - value
   * - 0 to 3
     - rate of user 0, 1, 2 and 3 (candidate order), unsigned Q8.16 in bit/s/Hz, or 0 for a rate below 24'h004000
       in the rate floor revision
   * - 4
     - sum of the four user values, saturating at 24'hFFFFFE, with ``rate_last`` high

The invalid code is 24'hFFFFFF. In the ECO and rate floor revisions a user beat may also hold the repeated code
24'hFFFFFD (`Repeated users`_). In the rate floor revision no user beat holds a value above 0 and below 24'h004000
(`Rate floor`_). A user's rate stays below 179 bit/s/Hz (under 24'hB30000), so neither code can be taken for a rate.
The rate of a user is log2 det(I + rho G) of its projected 2x2 Gram G, with rho from the SNR register. The exact fixed-point computation is the model's, and it is given in `Rate values`_ and `SNR register`_.
Frames never interleave.

Normal operation
================

Channel store
-------------

The store keeps one channel of each of the 64 users. A user's write starts with its ``chest_first`` beat and ends with
its 32nd beat, and the user is complete from then on. Users can be written in any order and rewritten at any time, and
the beats of one user need not be consecutive cycles. ``chest_ready`` stays high while beats arrive at one a cycle. It
drops only during a core reset and while the store holds back a write for a user that a load is reading (see
`Write against a load of the same user`_), and then all beats wait.

For each complete user the store keeps the shift k_u that normalizes it for the lanes. With m_u the OR over all 256 I and
Q values x of the user of (x >= 0 ? x : ~x), 15 bits, and L_u its bit length (0 to 15), the shift is k_u = 11 - L_u
(-4 to 11).

Candidates and dispatch
-----------------------

The candidate queue holds up to 256 candidates, counted from their transfer on ``cand_`` to their dispatch.
``cand_ready`` is high exactly when fewer than 256 are held (and the core is out of reset). Candidates are dispatched in
the order they arrive. The candidate at the head is dispatched when all of these hold:

* none of its users is being written (from the transfer of that user's ``chest_first`` beat until the last word that
  the write took in is in the store, a few cycles after the 32nd beat or after the beat that cuts the write short,
  unless a load of that user holds the write back),
* its users are all complete, or else at once, as an invalid group (see `Incomplete users`_),
* a lane is free and enabled in the lane enable register,
* the dispatcher's group register is free (it holds a dispatched group until the rate unit takes it, see
  `Back-pressure on results`_).

A candidate that can go is dispatched at most 8 cycles after the later of its own transfer, the dispatch of the
candidate before it, and the moment the last of these conditions is met, counted in ``core_clk`` rising edges from the
edge of that event to the edge of the dispatch. The queue's SRAM has one port and every transfer on ``cand_`` is written
in the next cycle, so while candidates arrive in consecutive cycles no queued candidate moves up to the head. The 8
cycles then count from the first cycle without a transfer. A candidate that arrives at an empty queue goes straight to
the head and is not delayed this way. A group goes to the lowest-numbered free enabled lane. Dispatch latches the SNR
register for the group and starts the group's load, which streams 128 beats to the lane in about 130 cycles. A lane
takes a group in at most 3,700 cycles, counted from the group's dispatch to its completion while no frame waits on
``rate_ready``, so with all four lanes busy the block evaluates about four groups every 3,700 cycles.

Results
-------

Frames leave in completion order, not in candidate order, so the scheduler matches them by tag. A group completes when
its fourth rate has been computed, and an invalid group completes at its dispatch. The order of two frames that complete
in the same cycle is free. An invalid group's frame therefore waits only for frames that completed before it, and it can
pass frames of earlier groups that are still in the lanes. With no frame ahead of it, a frame's first beat is offered
at most 2 cycles after its group completes, or 3 cycles after an invalid group's dispatch, counted in ``core_clk``
rising edges to the edge after which ``rate_valid`` is high. ``rate_valid`` is held until ``rate_ready`` takes the beat.

A candidate is without a frame from its transfer until the last beat of its frame is taken. At most 267 candidates are
without a frame at once: 256 in the queue, one in the dispatcher's group register, two a lane (one whose frame waits in
the rate unit and one whose results wait in the lane), one invalid group in the rate unit and one whose last beats wait
in the output stage. With ``rate_ready`` held low the block takes 8 valid groups beyond the 256 queued. A scheduler
that needs a distinct tag for every candidate without a frame must therefore keep at most 256 of them outstanding.

Lane ports
==========

The top streams each group to a ``qr_lane`` on its ``ld_`` port and takes the four results back on its ``res_`` port.
Every lane port is registered right behind its pin, and the top places the same register stages on the buses of all four
lanes, so the lanes are interchangeable.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - raw core reset, synchronized inside the lane
   * - ``ld_valid``
     - in
     - 1
     - load beat offered
   * - ``ld_ready``
     - out
     - 1
     - lane can take a whole load (see below)
   * - ``ld_last``
     - in
     - 1
     - beat 127 of the load
   * - ``ld_data``
     - in
     - 128
     - four normalized complex samples
   * - ``res_valid``
     - out
     - 1
     - result beat, one cycle long
   * - ``res_ready``
     - in
     - 1
     - room reserved for one result (see below)
   * - ``res_data``
     - out
     - 128
     - Gram of one user
   * - ``test_mode``
     - in
     - 1
     - scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, tied low in the RTL and stitched in the layout

Load
----

A load is exactly 128 beats in column order: user 0 stream 0 (16 beats), user 0 stream 1, user 1 stream 0, and so on
to user 3 stream 1. ``ld_last`` marks beat 127. The beat format is the channel beat's, but every sample is normalized by
its user's shift:

* n = x << k_u for k_u >= 0,
* n = (x + 2^(-k_u - 1)) >>> (-k_u) for k_u < 0 (round half up),

for both I and Q, so ``|n| <= 2048``. For example a user whose largest sample is I = 32767 has k_u = -4, and that sample is
sent as 2048. Beats may have gaps (``ld_valid`` low), because a load waits whenever it loses a store bank to another
stream, but a beat is never dropped or repeated. Beats 2i and 2i + 1 come from one store word and always arrive in
consecutive cycles, so gaps fall only before an even beat.

The lane raises ``ld_ready`` only when it can take a whole load without stalling, and keeps it high until ``ld_last``
has arrived. It then drops ``ld_ready`` for at least one cycle. Because the ready that the top sees lags the lane by the
register stages between them, the top counts a lane as free only after it has seen that lane's ``ld_ready`` low since it
started its last load there and then high again. After a reset, the low seen during the reset counts. The top sends no
beat to a lane that is not free under this rule, and the lane asserts that no beat arrives while it cannot take it.

Results
-------

A lane returns four results a group, in the fixed order user 3, user 2, user 1, user 0. ``res_data`` holds the Gram G =
R_k^H R_k of that user's two projected columns, in operand units squared:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of ``res_data``
     - contents
   * - [31:0]
     - g00, unsigned, below 2^30 (bits 31:30 are 0)
   * - [63:32]
     - g11, unsigned, below 2^30 (bits 63:62 are 0)
   * - [95:64]
     - real part of g01 = sum conj(col0) col1, two's complement
   * - [127:96]
     - imaginary part of g01, two's complement

The top reserves room for exactly one result by raising ``res_ready``, keeps it high until that result has arrived, and
then drops it for at least one cycle. The lane sends exactly one single-cycle ``res_valid`` beat per reservation, and
after sending it waits until it has seen ``res_ready`` low and then high again before it sends the next one.

Load path latency
-----------------

From the store SRAM read of a word to the write of its second beat into the lane's register file takes at most 7
cycles. The top's share is fixed. Counting the edge that clocks the read address into the store SRAM as edge 0, the
lane's input register takes the first beat of the word at edge 3 and the second beat at edge 4. The lane must then
write the second beat into its register file by edge 7.

Requests that meet
==================

Write against a load of the same user
-------------------------------------

A write of user u waits while a load that names u is reading the store, and the load sees the old version of u, whole.
The store pairs beats into words and the held word stops the write stream, so ``chest_ready`` drops once the two-beat
input buffer is full and rises again at most 2 cycles after the load has read its last word. How many beats are taken
before ``chest_ready`` drops is free. No load of u starts once the write of u is under way, so the wait is at most one
load's duration. The held word takes no bank, so that load loses banks only to the other loads and has read its 64 words
at most 146 cycles after its dispatch, and ``chest_ready`` stays low for at most 146 cycles.

Candidate against a write of its users
--------------------------------------

A candidate at the head of the queue waits while any of its users is being written, and is then dispatched with the
version that write left (or as an invalid group if the write was cut short). A write that stalls in the middle of a user
therefore holds back every candidate behind the one that names that user.

Each group sees exactly one version of each of its users, its content at dispatch, and all four rates and the sum come
from it. For a testbench this means:

* a write whose 32nd beat is transferred before the candidate is seen, unless a later write of that user intervenes,
* a write whose ``chest_first`` beat is transferred after the candidate's dispatch is not seen,
* a write whose ``chest_first`` beat is transferred between the candidate's transfer and its dispatch may be seen or
  not, and the frame then matches either the version before that write or the write's own outcome (the new version, or
  five invalid codes if it was cut short).

With an empty queue, a free enabled lane and no user of the candidate being written, dispatch happens within the 8
cycles given above.

Store banks
-----------

Each store bank serves one access a cycle, a read or a write. Word w of user u lies in bank (u + w) mod 4, so every
stream moves through the banks in rotation and asks each bank for one access in eight cycles. When streams want one bank
in the same cycle, a write word that has already waited one cycle goes first, then the loads in lane order. The write
stream thus keeps its full rate of one beat a cycle, and a load that loses a bank sends a gap on ``ld_``. A load asks
for a word at most every other cycle and loses at most 19 cycles in all to the other three loads. Arbitration changes
only timing, never data.

Two groups in flight that share a user read it independently, and a candidate may name a user that another group is
loading.

Lanes
-----

A group goes to the lowest-numbered lane that is free and enabled. Clearing a bit of the lane enable register stops new
groups going to that lane, and a group already in it finishes and returns its frame. While no enabled lane is free, the
candidate at the head waits and holds back those behind it, and with every lane disabled the queue fills and
``cand_ready`` drops. A register write that meets a dispatch in the same cycle may or may not apply to it.

SNR
---

The SNR register is latched for each group when it is dispatched, and the whole frame uses that value. A write to the
register takes effect for groups dispatched after it reaches the core domain, and a group dispatched in the same cycle
may get either value.

Ring requests
-------------

The register ring serves one request at a time, in the order of arrival. A request whose trailing idle cycle comes
before the last answer byte of the request ahead of it is dropped and counted (see `Register ring`_). The requests that
are taken act on the registers in that order, so a read after a write to the same register returns the written value.

Back-pressure on results
------------------------

``rate_ready`` may stay low for any length of time, and no beat, frame or group is lost or reordered by it. The block
takes back-pressure in stages:

* The output stage holds two beats of the frame being sent, and the frame waits behind them.
* Each lane finishes its group and hands the four results to the rate unit, whose frame then waits its turn. The lane
  can then take one more load, whose results wait in the lane until the frame before them has left.
* With every lane in that state, no lane is free, candidates collect in the queue and ``cand_ready`` drops once 256 are
  held.

``chest_ready`` is not affected. The rate unit holds one invalid group at a time, so a second invalid candidate is
dispatched and waits in the dispatcher, outside the queue and its level, holding back every candidate behind it, until
at least three beats of the first invalid group's frame have been taken.

Special cases
=============

Incomplete users
----------------

A user is incomplete if it was never fully written since the last core reset, or if its last write was cut short. A
write is cut short by:

* a ``chest_first`` beat before the 32nd beat (for any user, the same one included), which starts a new write,
* a beat with another ``chest_user`` and ``chest_first`` low, which is discarded,
* a core reset.

Beats that belong to no write (``chest_first`` low with no write in progress, or after a write was cut short) are taken
and discarded. The ``chest_first`` beat itself makes its user incomplete until that write's 32nd beat.

A candidate that names an incomplete user is not loaded and no lane is used. Its frame is five beats of the invalid
code 24'hFFFFFF with its tag, sum included, and it is sent even when every lane is disabled.

Repeated users
--------------

A candidate that names a user more than once is loaded as usual, and the other users get their normal rates. What each
copy of the repeated user returns depends on the revision:

* In release 1.2 each copy gets rate 0, and the sum is the sum of the four values. For example (u7, u7, u12, u30)
  returns 0, 0, the rates of u12 and u30, and their sum. The scheduler cannot tell such a copy from a user whose rate
  is 0 (a zero channel, or an SNR mantissa of 0).
* In the ECO revision each copy returns the repeated code 24'hFFFFFD in its beat, with the candidate's tag, and the
  sum beat is the sum of the users that are not repeated, saturating at 24'hFFFFFE as before. The copies add 0 to it,
  as in release 1.2. For example (u7, u7, u12, u30) returns 24'hFFFFFD, 24'hFFFFFD, the rates of u12 and u30, and
  their sum, and (u5, u5, u5, u5) returns four repeated codes and a sum of 0.

In every revision a candidate with an incomplete user returns five invalid codes, whether a user is repeated or not. A
frame that holds repeated codes is not an invalid frame: FRAMES counts it and INVALID does not.

Rate floor
----------

The scheduler cannot serve a user below the rate of the lowest modulation and coding scheme, and counting such users
in the sum biased its choice of group. In the rate floor revision a user value below 24'h004000 (0.25 bit/s/Hz) is
therefore sent as 0 and adds 0 to the sum. The floor is applied to each user's value before the sum is taken and
before the repeated code is placed, so the copies of a repeated user return the repeated code whatever their rate, and
add 0 as before. The invalid code, the repeated code, the sum's limit and the counters are unchanged, and a frame with
floored users is counted by FRAMES and not by INVALID.

In the examples below, users a, b, c and d have the values 24'h003FFF, 24'h004000, 24'h004001 and 24'h27BA00 at the
SNR in use, and users e, f and g the values 24'h002000, 24'h000009 and 24'h003FFE. A frame is written as its five
values, user 0 first and the sum last.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - candidate
     - release 1.2
     - ECO revision
     - rate floor revision
   * - (a, b, c, d)
     - 003FFF 004000 004001 27BA00 287A00
     - as release 1.2
     - 000000 004000 004001 27BA00 283A01
   * - (a, d, d, b)
     - 003FFF 000000 000000 004000 007FFF
     - 003FFF FFFFFD FFFFFD 004000 007FFF
     - 000000 FFFFFD FFFFFD 004000 004000
   * - (a, a, c, e)
     - 000000 000000 004001 002000 006001
     - FFFFFD FFFFFD 004001 002000 006001
     - FFFFFD FFFFFD 004001 000000 004001
   * - (a, e, f, g)
     - 003FFF 002000 000009 003FFE 00A006
     - as release 1.2
     - 000000 000000 000000 000000 000000

At the largest SNR (16'h03FF) the same users a, b, c and d have the values 24'h323815, 24'h371471, 24'h34F29B and
24'h666F9F, and their frame ends in the sum's limit 24'hFFFFFE in all three revisions.

.. include:: interface_ring.rst

Resets
======

Each clock domain has its own asynchronous, active-low reset. Each level synchronizes it with two flops. Every flop that
holds a valid bit, a state or a counter takes the synchronized reset synchronously, because the kit has no scan flop
with an asynchronous reset. Data registers have no reset. Neither have the ring node's input stages nor the core side of
its handshake (the synchronized request, the acknowledge and the read data), so that a core reset never breaks a
handshake under way. The core side's hold after a power-up (see `Resets and the ring`_) is set and cleared by the two
resets' own levels. The handshake outputs of a domain (``chest_ready``, ``cand_ready``, ``rate_valid``,
``ring_out_valid``, and the lanes' ``ld_ready`` and ``res_valid``) are also ANDed with its raw reset, so they drop in
the cycle the reset is asserted. No port takes a transfer while the logic behind it is in reset. ``chest_ready`` and
``cand_ready`` rise at the third rising edge of ``core_clk`` after ``core_rst_n`` rises, or at the fourth when the rise
falls inside the first synchronizer flop's setup and hold window at the first edge, and ``rate_valid`` stays low at
least as long.

Core reset
----------

A core reset alone does the following:

* every user becomes incomplete, and a write in progress is cut short,
* the candidate queue is emptied, and queued candidates get no frame,
* loads stop, the lanes drop the groups they hold, and those groups get no frame,
* a frame partly sent is abandoned, and ``rate_valid`` drops at once,
* the configuration registers (SNR, lane enable) return to their reset values and the status counters clear.

The ring domain keeps running. The store SRAM keeps its contents, but no candidate can use them until each user is
written again.

``core_rst_n`` must be held low for at least 5 cycles of ``core_clk``. The two-flop synchronizer asserts the internal
reset within 3 edges (one more than its length when the falling edge of ``core_rst_n`` lands in the first flop's setup
window). The clock gates, whose enables are ORed with the reset, open at the next edge, and every register takes the
reset at the edge after that. Shorter pulses could end the raw gating of the ready outputs before the registers behind
them have been reset. No pipeline or handshake in the core domain needs flushing, because every valid bit, ready,
reservation, pointer, counter and flag takes the reset directly. The lanes synchronize the same pin themselves and clear
in the same 5 cycles, and the ring node's core side needs 3.

Ring reset
----------

What a ring reset alone does, and its minimum length of 4 rising edges of ``ring_clk``, are given in `Resets and the ring`_.
