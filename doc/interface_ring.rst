Rate values
===========

Every value in a result frame except the invalid code is an unsigned Q8.16 number of bit/s/Hz, so ``value / 65536`` is
the rate. For user u of a group the rate unit computes

   rate_u = log2(1 + rho t + rho^2 d)

from the lane's Gram G of that user, where t = g00 + g11 is its trace and d = g00 g11 - (g01_re^2 + g01_im^2) its
determinant, both taken in input units. The lane's Gram is in operand units squared, and an operand is the sample
scaled by about 2^(k_u - 3) with the user's shift k_u, so the true Gram is the lane's Gram times 2^(6 - 2 k_u). The
frame's fifth value is the sum of the four user values, limited to 24'hFFFFFE. A user that the candidate names twice
gets 0 for each copy in release 1.2 and the repeated code 24'hFFFFFD in the ECO and rate floor revisions, and in all
three the copies add 0 to the sum. In the rate floor revision a user value below 24'h004000 is replaced by 0 before the
sum is taken. A group with an incomplete user gets five invalid codes (24'hFFFFFF) in place of all values.

The computation is fixed-point and bit-exact with the Python reference model of the rate unit (``model.rate``). The
lane's fields g00 and g11 are taken as unsigned 32-bit numbers and g01_re, g01_im as signed ones, t and d are exact
integers, and d is taken as 0 when rounding in the lane has made it negative. With the SNR register's exponent E and
mantissa M (next section) the argument is

   x = 1 + M t 2^p + M^2 d 2^(2p), with p = 14 - E - 2 k_u.

Each product is formed on a 32-bit floating mantissa, truncated after every multiplication: t and d are normalized to
a mantissa in [2^31, 2^32) and a power of two, multiplied by M (by M twice for d) and renormalized. The two terms and
the 1 are aligned to the largest exponent, truncated and added. log2 of the normalized sum is its exponent plus
log2 of the mantissa, which is read from a 129-entry table on [1, 2] by linear interpolation: entry i holds
round(2^20 log2(1 + i / 128)) + 6 in units of 2^-20, the index is the 7 bits below the leading one and the next 16 bits
weight the step to the following entry. The result is rounded to 2^-16 by adding 8 and dropping 4 bits.

Against the exact log2 of x, the worst error over 200,000 random Grams, shifts and SNR values is 0.90 LSB (1.4e-5
bit/s/Hz), most of it the final rounding. The largest possible rate is below 179, so a user value never reaches the
invalid code.

For example, a user with g00 = 950,000, g11 = 900,000, g01 = 100,000 - j 50,000, k_u = 0 and the reset SNR
(16'h7F20) has t = 1,850,000, d = 842,500,000,000 and p = -17, so x = 31,396,863.27 and the rate is 24'h18E774
(24.904114 against the exact 24.904117).

SNR register
============

The SNR is a 16-bit register value with a 6-bit exponent E in bits 15:10 and a 10-bit mantissa M in bits 9:0:

   rho = M x 2^(8 - E)

rho multiplies the Gram in input units, so the SNR of a channel whose elements have mean power P (in LSB^2 of the 16-bit
I and Q samples) is rho P. The format covers rho from 2^-46 to 2^18 with a normalized mantissa (512 to 1023), which
spans -10 dB to +40 dB for every P from 1 to 2^31. M = 0 gives rate 0 for every user.

For example, 20 dB on a channel with P = 2^20 (an amplitude of about 1,024 LSB) needs rho = 100 / 2^20. With E = 31,
M = rho x 2^(E - 8) = 100 x 2^3 = 800, so the register value is 31 x 1024 + 800 = 16'h7F20, which is also the reset value.
A group uses the SNR that was in the register when it was dispatched to a lane.

Register ring
=============

The ring port carries one byte a ``ring_clk`` cycle in each direction. Every input is sampled at the rising edge of
``ring_clk`` and every output changes just after it. A cycle of ``ring_out``, like one of ``ring_in``, is the one whose
closing rising edge samples it. A message is an unbroken run of cycles with ``ring_in_valid`` high, with an idle cycle
(``ring_in_valid`` low) before and after it. The first byte holds a write flag in bit 7 and the register address in bits
6:0.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - request
     - bytes on ``ring_in_data``
     - answer on ``ring_out_data``
   * - read
     - {1'b0, addr}
     - two bytes: {1'b0, addr}, then the register value
   * - write
     - {1'b1, addr}, data
     - one byte: {1'b1, addr}

The answer is itself a run on ``ring_out_valid`` with idle cycles around it. The node serves one request at a time, in
the order of arrival, and every request it takes is answered exactly once unless a ring reset intervenes. The first
answer byte is on ``ring_out`` at most 12 ring cycles after the request (4 for DROPPED, which the node answers itself),
counted from the rising edge that samples the trailing idle cycle to the one that samples the first answer byte.
``core_clk`` may stop. A request for any other register then waits and is answered within 12 ring cycles after
``core_clk`` runs again.

The node drops a message and counts it in DROPPED when:

* the run has the wrong length: one byte with bit 7 set, two bytes with bit 7 clear, or three bytes or more,
* or the request is well formed but its trailing idle cycle comes before the cycle in which the last answer byte of the
  previous request is on ``ring_out``. A request whose trailing idle cycle is in that cycle or later is taken.

A dropped message gets no answer. DROPPED counts up to 255 and stays there, and a read of DROPPED returns every drop
whose trailing idle cycle came before the read's own, and none after it.

Register map
============

Every register but DROPPED is in the core domain. The ring reaches them through a four-phase request and acknowledge
handshake, so a ring reset never changes them. A read of an unlisted address returns 8'h00, and a write to it or to a
read-only register is answered but has no effect.

.. list-table::
   :header-rows: 1
   :widths: 9 14 9 10 58

   * - address
     - name
     - access
     - reset
     - contents
   * - 8'h00
     - ID
     - read
     - 8'hBD
     - block identifier
   * - 8'h01
     - CTRL
     - read, write
     - 8'h0F
     - bits 3:0 enable lanes 0 to 3 (``cfg_lane_enable``), bits 7:4 read 0
   * - 8'h02
     - SNR_LO
     - read, write
     - 8'h20
     - a write holds the low SNR byte until the next write of SNR_HI, and a core reset sets the held byte to 8'h20. A
       read returns bits 7:0 of the SNR in use
   * - 8'h03
     - SNR_HI
     - read, write
     - 8'h7F
     - a write sets the SNR in use (``cfg_snr``) to {data, held low byte} in one step; a read returns its bits 15:8
   * - 8'h04
     - STATUS_LO
     - read
     - live
     - candidate queue level bits 7:0, and the read latches STATUS_HI
   * - 8'h05
     - STATUS_HI
     - read
     - 8'h00
     - {busy lanes 3:0, 3'b000, queue level bit 8} as latched by the last STATUS_LO read. A lane is busy from the
       dispatch of a group to it, or from a core reset, until the top counts it free again (see `Load`_)
   * - 8'h06
     - FRAMES_LO
     - read
     - live
     - frames sent, bits 7:0, and the read latches FRAMES_HI
   * - 8'h07
     - FRAMES_HI
     - read
     - 8'h00
     - frames sent, bits 15:8, as latched
   * - 8'h08
     - INVALID_LO
     - read
     - live
     - frames of invalid codes sent, bits 7:0, and the read latches INVALID_HI
   * - 8'h09
     - INVALID_HI
     - read
     - 8'h00
     - frames of invalid codes sent, bits 15:8, as latched
   * - 8'h0A
     - DROPPED
     - read
     - 8'h00
     - messages dropped since the last ring reset, held at 255

A frame counts as sent when its last beat has been taken on the ``rate_`` port. Both frame counters wrap at 65,536, and
FRAMES counts the invalid frames too. A frame with repeated codes or floored users is counted by FRAMES and not by
INVALID. Because the SNR changes only when SNR_HI is written, no group ever sees half of an update. The low byte held
for SNR_HI is kept after the write, so writing SNR_HI alone changes only the high byte.

Resets and the ring
===================

The node acts as if it were in reset exactly while the rising edges of ``ring_clk`` sample ``ring_rst_n`` low, and
``ring_out_valid`` is held low while ``ring_rst_n`` is low. The node takes a message only if its bytes and its trailing idle cycle are all sampled
with ``ring_rst_n`` high and the cycle before its first byte is idle, whatever the reset did in that cycle. A message
whose first byte is sampled at the first edge after the reset ends is therefore taken, and a run that began during the
reset is ignored until its end without being counted.

A ring reset alone has these effects:

* A request that the node has taken is completed in the core, so a write takes effect, but its answer is lost. An
  answer that is being sent stops at once.
* A message still being received is dropped without being counted.
* DROPPED returns to 0. The configuration and status registers keep their values.

A core reset alone leaves the ring side running, and every request is still answered, also during the reset.

* The configuration and status registers return to their reset values. When ``core_rst_n`` rises they all hold their
  reset values, except that a write whose trailing idle cycle is sampled less than 3 ring cycles before
  ``core_rst_n`` rises may take effect.
* A write whose trailing idle cycle is sampled after ``core_rst_n`` has risen always takes effect.
* A read returns the value at the moment the core handles it. A read whose trailing idle cycle is sampled while
  ``core_rst_n`` is low, at least 3 ring cycles after it fell and at least 3 ring cycles before it rises, returns the
  reset value.

At power-up both resets must be asserted together, and ``ring_rst_n`` must stay low for 4 rising edges of a running
``ring_clk``, however late its first edge comes. Until the node's synchronized reset acts, its registers hold whatever
they powered up with and can raise a request. In both delivered parts (the ECO and rate floor revisions) the core
therefore holds off requests after both resets have been asserted together. The hold starts at the third, fourth or
fifth ``core_clk`` edge after that, while the core reset still overrides any write, and ends at the third, fourth or
fifth ``core_clk`` edge after ``ring_rst_n`` rises. The later edges come from a synchronizer's setup window and from the
path of up to one ``core_clk`` period between the ``ring_rst_n`` pin and the core side's synchronizer. A request that
rises during the hold is acknowledged with no effect, so after a power-up at the minimum lengths every configuration and
status register holds its reset value, whatever the phase of ``ring_clk``. Release 1.2's top has no such hold and can
serve a request raised that way. A ring reset alone or a core reset alone never starts the hold.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - reason
   * - ``ring_rst_n``
     - 4 rising edges of ``ring_clk``
     - two cycles for the reset synchronizer, then the core must see the node's request fall and lower its
       acknowledge, and that must have crossed back to the ring before the node can raise its next request. At
       power-up the node's reset must act at one of these edges, and no edge of a stopped ``ring_clk`` counts
   * - ``core_rst_n``
     - 3 core cycles
     - two cycles for the reset synchronizer and one to reset the registers and the rate unit. The core reset's length
       for the whole block is set by the other core logic, and any length it allows is enough here
