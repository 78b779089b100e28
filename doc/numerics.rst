=============
Lane numerics
=============

The lane factors a group's 64x8 channel H six times and returns four 2x2 Grams. Copy A of H is factored with the
prefix (user 0, user 1), and its two finishes give the Grams of user 3 and user 2. Copy B is factored with the prefix
(user 2, user 3) and gives user 1 and user 0. Each factorization is a Householder QR in fixed point, with 12-bit MAC
operands, 32-bit accumulators and 16-bit stored elements. The bit-exact model is ``model/lane.py``, and the RTL matches it
bit for bit. This section gives every format and rounding point that the model and the RTL share, the memory map and
the schedule.

Number formats
==============

A load sample is stored as it arrives, already normalized by the dispatcher to \|I\|, \|Q\| <= 2048. One stored unit is
1/8 of an operand unit, so the three extra bits carry the updates' rounding, and an operand can hold eight times the
largest input. Householder keeps column norms, so an element can grow to 8 sqrt(2) times the largest input, which
saturates the operand only when a whole column's energy collects in one row.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - quantity
     - format
     - rule
   * - stored element a
     - 16-bit I and Q
     - load sample, or the update result saturated to 16 bits
   * - operand op(a)
     - 12-bit I and Q
     - op(a) = sat12((a + 4) >>> 3), rounded half up
   * - product
     - 25-bit I and Q
     - one complex 12x12 product, exact
   * - dot product S
     - 32-bit I and Q
     - sum over rows i >= p of conj(op(x_i)) op(a_i), exact
   * - squared norm N
     - 30-bit unsigned
     - sum over rows i >= p of \|op(x_i)\|^2, exact
   * - identity threshold
     - 18-bit unsigned
     - squared norm of the loaded column over all 64 rows, shifted right by 12
   * - column term T
     - 16-bit I and Q, 5-bit exponent eT
     - T = S + sgn sigma op(a_p), shifted right by eT so that both parts fit 16 bits
   * - weight w
     - 12-bit I and Q, 5-bit shift
     - w in stored units is wm 2^(8 - ew'), with the larger part of wm in [1024, 2047]
   * - Gram g00, g11
     - 32-bit unsigned
     - squared norm of each column of the user from the final pivot row, operand units squared
   * - Gram g01
     - 32-bit I and Q
     - sum of conj(col0) col1 over the same rows

The pivot row p of a factorization starts at 0 in a prefix and at the prefix's final pivot row in a finish. It advances
by one after a real reflector and stays after an identity reflector. Dot products, norms, fills and the Gram start at
row p, updates at row p + 1. The pivot row of the later columns is never read again, so the update skips it.

Reflector
=========

For pivot column x with squared norm N from row p, the reflector is the one of LAPACK's complex Householder, which
needs no phase of x0 = op(x_p). With sgn the sign of Re x0 (+1 for zero), sigma = sqrt(N) and beta = -sgn sigma, it maps x
to beta e_p with V = x - beta e_p. Applied to a later column a it gives a - w V with

   w = (sigma + sgn conj(x0)) T / (sigma D'),   T = S + sgn sigma op(a_p),   D' = N + \|x0\|^2 + 2 sigma \|Re x0\|.

The MACs form S with the unscaled column, which is already in the reflector buffer when the dot passes start, and the
norm unit adds the scalar term sgn sigma op(a_p) once sigma is known. The update needs only rows below the pivot,
where V equals x.

The norm unit brings N to [1/4, 1) by an even shift. With E = ceil(bitlen(N) / 2) and v = (N << (30 - 2E)) >> 14, v is
a 16-bit fraction and sigma = s 2^(E-15). Every step below multiplies two registers on one 18x18 multiplier and shifts
the product right (floor). The table columns are the register, its Q format and how it is formed.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - register
     - format
     - value
   * - y0
     - Q1.15
     - seed of 1/sqrt(v), round(2^15 / sqrt(c)) to nearest with halves up, with c = (v[15:9] + 0.5) / 128 the centre
       of v's interval (96 entries, v[15:9] from 32 to 127)
   * - b
     - Q0.15
     - (v y0) >> 16
   * - c, G
     - Q2.15
     - c = (b y0) >> 15, G = 3 x 2^15 - c
   * - y1
     - Q1.15
     - (y0 G) >> 16, 1/sqrt(v) after one Newton step
   * - s
     - Q0.15
     - (b G) >> 16, sqrt(v)
   * - d
     - Q2.16
     - v + (\|x0\|^2 << (30 - 2E)) >> 14 + (s xrn) >> 13, with xrn = \|Re x0\| << (15 - E), the scaled D'
   * - dn, L
     - Q1.15
     - d normalized to [1, 2), L = bitlen(d)
   * - z0
     - Q0.15
     - seed of 1/dn, round(2^15 / c) to nearest with halves up, with c = 1 + (dn[14:8] + 0.5) / 128 the centre of dn's
       interval (128 entries)
   * - f
     - Q1.15
     - 2^16 - (dn z0) >> 15
   * - h, g
     - Q1.15
     - h = (y1 z0) >> 15, g = (h f) >> 15, y1 / dn after one Newton step
   * - Kr, Ki
     - 18-bit
     - (cr g) >> 15 and (ci g) >> 15, with cr = s + xrn, ci = -sgn (Im x0 << (15 - E))

K = (Kr + j Ki) 2^(2 - L - 2E) is then (sigma + sgn conj x0) / (sigma D'). A seed has about 8 correct bits, and one
Newton step gives about 13, which is below the 12-bit weight's own rounding.

For each later column the norm unit forms T = S + sgn ((s op(a_p)) >>> (15 - E)) and normalizes it to 16 bits
(eT = max(0, bitlen - 15), floor shift). The weight is P = K T as a complex product of the mantissas. P is normalized to
12 bits with a shift of LP - 11, where LP is the larger bit length of its parts (a left shift when LP < 11), and

   ew' = L + 2E + 14 - LP - eT, clamped to [0, 31].

A MAC computes the update of a stored element a with the buffer operand x as

   a' = sat16((2a - ((wm x) << 9 >>> ew')) >>> 1),

which is a - w x in stored units rounded half up. The 2^8 offset in ew' lets w exceed the 12-bit range by up to 2^8,
which covers a later column with 256 times the pivot column's norm.

Identity reflector and pivot row
================================

While a group loads, the squarers sum each column's squared operands over all 64 rows and keep that sum shifted right
by 12 as the column's threshold. A pivot column whose N is at or below its threshold (2^-12 of its original squared
norm, -36 dB) gets no reflector. The pivot row stays, and the next column of the factorization is read from row p into
the reflector buffer by a fill pass, which also gives its norm. A repeated user or a user whose two streams are
dependent leaves a residue of a few operand LSBs, mostly far below the threshold, and an all-zero user meets it with
N = 0.

The residue can pass the threshold, though, because the lane rounds half up and so rounds x and -x differently. The
lane then keeps a direction that the reference drops. In the accuracy runs (Accuracy) this happened only with stream 1
= -1 x stream 0, in 19 of 280,000 groups (about one in 15,000), and never with the equal and j forms (80,000 groups
each) or the -j form (280,000 groups). In those 19 groups a dependent user was up to 0.0662 bit/s/Hz off at 0 dB, and a
full-rank user beside one up to 0.0905 at 0 to 40 dB. The -1 group in ``tests/cases/accuracy_groups.txt`` keeps such a
direction in the finish of user 2, whose rate is 0.0956 below the reference at 0 dB and 0.1032 at 40 dB.

For example, with candidate (A, A, B, C), A on antennas 0 and 1, B on 2 and 3 and C on 4 and 5, the prefix of copy A
factors A's two columns, finds A's second copy below the threshold twice and ends with pivot row 2. The finish of user
2 then factors C from row 2, and B's Gram from row 4 is B's full-channel Gram. Had the pivot advanced with the column,
B's Gram would start at row 6 and be zero.

Memory map
==========

Four 1R1W 128x64 register files hold copy A and copy B of H, two elements a word (the lower row in bits 31:0, each
element {Q, I}). Pair r of a column (rows 2r and 2r + 1) of copy P is placed as follows, where copy B uses the local
column order (user 2, user 3, user 0, user 1), that is local column = load column XOR 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - value
   * - bank
     - (r + 2P) mod 4
   * - address
     - {P, local column, r div 4}
   * - load beat b of column c
     - copy A pairs 2b and 2b + 1 in banks 2(b mod 2) and +1, copy B in the other two banks, address b div 2
   * - snapshot
     - local columns 4 to 7 of the copy from the prefix's final pivot row down, left in place
   * - finish scratch
     - local column c - 4 for snapshot column c, same rows

Any five consecutive rows of one column lie in at most three pairs in different banks, so a row group of LANE_MACS
rows is one read of each bank. A load beat fills all four write ports, and the beat is in the register files two cycles
after it is taken at the pin. A finish reads a column from the snapshot until it has written the column's scratch copy
and from the scratch copy after that, so both finishes of a prefix see the same snapshot.

Schedule
========

After the load the sequencer runs six factorizations in the order prefix A, finish of user 3 (factor user 2), finish
of user 2 (factor user 3), prefix B, finish of user 1 (factor user 0) and finish of user 0 (factor user 1), so the
results leave in the order user 3, 2, 1, 0. A factorization starts with a fill pass of its first pivot column, except
the first finish after a prefix whose last reflector was real, because that reflector's update pass has already
refilled the buffer with the finish's first column.

Each reflector runs dot passes over its later columns and then update passes in the same order, with the next pivot
column last. The last update pass writes each result row into the reflector buffer after the row's last read and feeds
the squarers, so the next pivot column and its norm are ready when the pass ends. A pass over rows from r takes
63 div N - r div N + 1 cycles for N = ``LANE_MACS``, and passes follow each other without a gap except where an update
pass waits for its weight. A finish ends with a Gram pass, a dot pass of the user's second column against the first,
which sits in the buffer, while the squarers sum the second column.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``LANE_MACS``
     - passes
     - load
     - waits
     - group cycles
     - x N / 4
   * - 3
     - 2,908
     - 130
     - 353
     - 3,391
     - 2,543
   * - 4
     - 2,122
     - 130
     - 381
     - 2,633
     - 2,633
   * - 5
     - 1,736
     - 130
     - 405
     - 2,271
     - 2,839

Group cycles count from one group's first beat to the next one's, for a full-rank group with the next load starting
the cycle after ``ld_ready`` rises. Identity reflectors shorten a group (2,325 cycles at N = 4 for two users with
dependent streams), and ``model/lane_schedule.py`` gives the count for any group.

Reflector loop
==============

The loop is the serial wait between the last update of one reflector and the first read of the next, and it must stay
within 24 cycles. It runs from the issue of the last row group of the pivot column's update pass (cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - sequencer issues the last row group
   * - 1
     - issue register, read addresses
   * - 2
     - register file read
   * - 3
     - read crossbar into the MAC operand registers, reflector buffer row
   * - 4
     - operand rounding, weight select
   * - 5, 6
     - product in two stages
   * - 7
     - scaling shift
   * - 8
     - a - w x and saturation
   * - 9
     - operand of the result, write crossbar
   * - 10
     - register file write, reflector buffer refill, half squares
   * - 11
     - squares of each lane
   * - 12
     - norm accumulate
   * - 13
     - threshold compare
   * - 14
     - sequencer takes the decision and starts the reflector
   * - 15
     - first dot row group issued, read at cycle 17

So the next reflector issues 15 cycles after the last update, and its first register file read comes 7 cycles after
the last update write. The sequencer asserts the 24-cycle bound from the last update write to the next read.

The scalar work is not in the loop. The norm unit starts when the first dot group issues, has K 30 cycles later and
each T 14 cycles after its dot pass, and gives a weight 9 cycles after it starts on it. The first update pass waits for
its weight only when the dot passes are shorter than that, which happens in the second reflector of a finish (2 later
columns).

Accuracy
========

``model/accuracy.py`` compares the fixed-point Grams and rates with a double-precision projection of the same
normalized input. The reference orthogonalizes the other users' columns in the lane's order and drops a column whose
residual has at most 2^-12 of its original squared norm, so it makes the lane's rank decisions without its rounding.
The channels are Rayleigh with power spreads of 0 to 30 dB between users, repeated users, users with dependent streams
3 and 9 dB below the group's first user, and users whose second stream is 20 or 30 dB weaker. Two streams are exactly
dependent when they are so in the 16-bit input: equal, or one stream j, -1 or -j times the other. The script draws each
of the four forms as a kind of its own (``--forms``). The SNR is that of the group's strongest user, set through the
SNR register at 0, 10, 20, 30 and 40 dB, so the other users of a group see less. The Gram error is at the level that
the 12-bit quantization of the input alone gives, except in the groups in which the lane keeps a dependent user's
second direction, whose users' t is up to 4.8% off.

The table gives the largest errors of the runs below, as the script prints them. They are not bounds, and the weak row
and the rows of the -1 form rest on a few rare groups. No figure is given outside 0 to 40 dB.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - command
     - groups of each kind
   * - main
     - ``python3 -m model.accuracy --groups 10000 --seed S`` for S = 1 to 8
     - 80,000 of every kind, and of each dependent form
   * - rare groups
     - ``python3 -m model.accuracy --groups 50000 --seed S --kinds=dependent,weak --forms=-1,-j`` for S = 11 to 14
     - 200,000 weak, and of the -1 and -j forms

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - users
     - largest rate error, 0 to 40 dB of the strongest user
   * - full rank with a power spread of 0 to 30 dB, and the other users of groups with a repeated user or with
       dependent streams of the equal, j or -j form
     - 0.0141 bit/s/Hz
   * - the other users of groups with dependent streams of the -1 form
     - 0.0905 bit/s/Hz, and 0.1032 in the -1 group of ``tests/cases/accuracy_groups.txt``
   * - second stream 20 or 30 dB below the first, and the other users of its group
     - 0.3572 bit/s/Hz
   * - two equal streams
     - 0.0088 bit/s/Hz
   * - two streams of the j form
     - 0.0097, 0.0579, 0.4820, 2.2956 and 5.2313 bit/s/Hz at 0, 10, 20, 30 and 40 dB
   * - two streams of the -1 form
     - 0.0662, 0.0711, 0.5746, 2.5429 and 5.4838 bit/s/Hz at 0, 10, 20, 30 and 40 dB
   * - two streams of the -j form
     - 0.0110, 0.0599, 0.5008, 2.3669 and 5.3671 bit/s/Hz at 0, 10, 20, 30 and 40 dB

A weak second stream has only a few significant operand bits. A user whose two streams are exactly dependent has d = 0
in double precision. Two equal streams stay equal through the lane, so the fixed-point d is 0 as well and the error
stays at the full-rank level. In the other forms the lane's operands need not be dependent, because the lane rounds half
up. The fixed-point d then keeps a rounding floor of about 10^-6 t^2, which the rate sees once SNR^2 d passes SNR t.
The -1 form's 0 dB figure and the row of its group's other users come from the few groups in which the lane keeps the
dependent user's second direction (Identity reflector and pivot row).

``tests/cases/accuracy_groups.txt`` holds a group of the -1 form and a group of the weak kind with the model's rates and
the reference's to 5 decimals, and ``python3 tests/cases/check_accuracy_groups.py`` checks them. In the weak group user
0 is 0.3506 bit/s/Hz off at 40 dB. The copies of a repeated user are not rated: they add 0 to the sum, and their beats
are given in the Interface ("Repeated users").
