Zeravshan-RX specification
==========================

Zeravshan-RX is the coherent data receiver of an 802.15.4z HPRF handset. It takes the ADC's complex samples at twice the
499.2 MHz chip rate, removes the carrier and timing offsets, combines the multipath energy in a rake of seven fingers, and
decodes the convolutionally coded PHR and PSDU. It is one flat ASAP7 hard macro, ``zeravshan_rx``, clocked at 1.0 GHz, with
five SRAM macros. The block is the only sign-off level, and its limits are in ``signoff/zeravshan_rx.limits.toml``.

This document gives every bit and cycle that you need to build a model, a testbench or a neighbour of the block. Ports,
registers and stream formats are in ``doc/interface.rst``. The bit-exact reference is the Python model in ``model/``.

Numbers are signed two's complement unless a field is called unsigned. ``sat_N(x)`` clamps ``x`` to the range of an N-bit
signed number. ``x >>> s`` is an arithmetic right shift. ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s`` for ``s > 0`` and ``x``
for ``s = 0`` (round half up). ``sgn(x)`` is -1 for ``x < 0`` and +1 otherwise.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup / hold uncertainty
     - Drives
   * - ``core_clk``
     - 1.000 ns
     - 5.0 ns
     - 30 ps / 10 ps
     - signal processing, the four single-port SRAMs, the FIFO write side
   * - ``fabric_clk``
     - 2.500 ns
     - 5.0 ns
     - 75 ps / 10 ps
     - stream interface, configuration registers, the FIFO read side

The clocks are asynchronous in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and
nets. In ``func`` the case analysis holds ``scan_en`` at 0. In ``shift`` both clocks run at 200 MHz and ``scan_en`` is a free
input with a 2.0 ns budget, so its tree to every scan flop and clock-gate test enable is timed.

Each domain has an active-low reset port, ``core_rst_n`` and ``fabric_rst_n``. A port may assert at any time for at least two
cycles of its own clock. It is synchronized by a two-flop synchronizer on the domain's clock, and every flop of the domain uses
a synchronous reset from it. A domain that enters reset raises a request to the other domain and keeps its own internal reset
asserted until the acknowledge has returned and dropped again (four-phase handshake), so a reset of one domain is always seen by
the other, however short.

Signal path
-----------

Every valid sample goes through the whole path in a fixed number of cycles. No stage stalls. A cycle with ``sample_valid`` low
travels down the pipeline as a bubble with its valid flag clear, and the NCOs, the delay line and the pulse strobe advance only
on valid samples.

Cycle ``t`` below is the cycle in which a sample is held in the input register (stage S0). The table gives the cycle in which
the result of each stage is held in that stage's output register.

.. list-table:: Loop path schedule
   :header-rows: 1

   * - Stage
     - Output register holds the sample in cycle
     - Allowance (cycles)
   * - Input register (S0)
     - t
     - 0
   * - Derotator
     - t + 2
     - 2
   * - Farrow interpolator
     - t + 6
     - 4
   * - Delay line row
     - t + 7
     - 1
   * - Finger select
     - t + 8
     - 1
   * - Finger multiply
     - t + 10
     - 2
   * - Combiner tree
     - t + 12
     - 2
   * - Round and saturate
     - t + 13
     - 1
   * - Phase and timing detectors
     - t + 15
     - 2
   * - Loop filter output
     - t + 17
     - 2
   * - NCO control register
     - t + 18
     - 1

The planned loop latency is 18 cycles and the bound is 22, so 4 cycles are held in reserve for wires and for stages that
timing closure may split. The RTL has a parameter for each allowance and an assertion that their sum is at most 22.

Carrier NCO and derotator
~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier NCO has a 24-bit phase register ``P`` (unsigned, a full turn is 2^24), a 24-bit packet frequency register
``f_pkt`` and a 24-bit signed control register ``carrier_ctrl``. The phase used for the sample held in S0 in cycle ``t`` is
``P(t)``. At the end of a cycle in which S0 holds a valid sample, ``P <= P + f_pkt + carrier_ctrl(t)`` (modulo 2^24). When a SOP
is accepted at the port (see Packets), ``P`` and ``f_pkt`` are loaded from the taken set's phase reference (below) at the same
clock edge at which the SOP sample enters S0. After reset both are 0.

From release 1.2 the NCO follows the newest finger set between packets. In every cycle in which no packet is tracking and a
set is being built or staged, ``P`` and its phasor are loaded with the phase reference ``R`` (below) of that set as it
stands in the cycle: while the allocator builds a set, the ``R`` of the bank that it scans, and otherwise the staged set's
``R``, which continues that bank's ``R`` without a step. A packet is tracking from the edge at which its SOP is accepted
until loop tracking ends for it (see Packets). ``f_pkt`` and ``carrier_ctrl`` change only as above. While it follows, ``P``
lags ``R`` by one valid sample's step, about 0.1 degree at a 300 kHz offset, and the load at the SOP, which takes the value
that ``R`` takes at that edge, closes the gap. Loading ``R`` as it stands keeps the bank's adders out of the path to the
phasor lookup. The allocator starts to build a set two cycles after its estimate's last beat, or when it has staged the set
before, and a SOP takes a set at least 400 cycles after that beat. Every row that the fingers and the Farrow filter of the
SOP row read (the SOP sample and the 67 valid samples before it) therefore carries the packet's phase whenever 68 of those
cycles hold a valid sample.

Carrier phase reference
~~~~~~~~~~~~~~~~~~~~~~~

The taps of an estimate hold the carrier phase of the time at which they were measured, and the SOP that uses them comes
hundreds of samples later, after the estimate's transfer, its allocation and the rest of the preamble. Each estimate
therefore carries its carrier frequency offset ``cfo`` (16 bits signed, in steps of ``P`` a sample) and a reference phase
``ref_phase`` (16 bits, the upper bits of a 24-bit phase) in its side fields (``doc/interface.rst``). The reference sample
of an estimate is the first valid sample that enters S0 at or after the clock edge at which its last beat is accepted, and
``ref_phase`` is the phase that the carrier turns from the sample at which the taps were measured to the reference sample. An
engine that refers its taps to the reference sample sends 0.

Each estimate has a 24-bit phase accumulator ``R`` that follows the carrier from its reference sample on:

* At the edge at which the estimate's last beat is accepted, ``R <= ref_phase * 2^8``.
* At the end of every later cycle in which S0 holds a valid sample, ``R <= R + carrier_freq + cfo`` (modulo 2^24, with
  ``carrier_freq`` the core's copy of the register in that cycle).
* ``R`` and ``cfo`` travel with the finger set when it is staged, and keep advancing the same way.
* At an accepted SOP, ``f_pkt <= carrier_freq + cfo`` and ``P <= R + f_pkt`` of the taken set if S0 holds a valid sample
  in that cycle, or ``P <= R`` if it does not. This is the value that ``R`` takes at that edge, so the SOP sample is derotated
  with the phase that the carrier has turned since the taps were measured, at the estimate's frequency.

With a 300 kHz offset (5041 steps a sample) the carrier turns 108 degrees in 1 us, so without the reference the loop would
start from that error, and the phase detector, which is stable at 0 and 180 degrees, could lock inverted.

The phasor is ``c = cos(2 pi P / 2^24) + j sin(2 pi P / 2^24)`` to 10 bits, from a quarter-wave table of 128 entries:

* ``quadrant = P[23:22]``, ``index = P[21:15]``.
* ``table[k] = round(511 * sin(pi / 2 * (k + 0.5) / 128))`` for ``k = 0 .. 127`` (nine unsigned bits, Python ``round``).
* ``s = table[index]`` and ``c = table[127 - index]``.
* Quadrant 0: cos = c, sin = s. Quadrant 1: cos = -s, sin = c. Quadrant 2: cos = -c, sin = -s. Quadrant 3: cos = s, sin = -c.

The derotator multiplies the 8-bit sample ``x = i + j q`` by the conjugate phasor and rounds to 10 bits:

* ``derot_i = sat_10(rnd(i * cos + q * sin, 8))``
* ``derot_q = sat_10(rnd(q * cos - i * sin, 8))``

Its first stage registers the four products and its second stage the rounded sums.

Farrow interpolator and timing NCO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Farrow interpolator produces one output row for every valid derotated sample. Row ``n`` interpolates between the derotated
samples ``x[n-2]`` and ``x[n-1]`` at the fractional delay ``mu_n``, using the four samples ``x[n-3] .. x[n]`` (index ``n`` is the
newest, and counts valid samples only). I and Q are interpolated alike. With ``a = x[n-3]``, ``b = x[n-2]``, ``c = x[n-1]``,
``d = x[n]``:

* ``d1 = -2a - 3b + 6c - d``, ``d2 = 3a - 6b + 3c``, ``d3 = -a + 3b - 3c + d``
* ``mu`` is 10 bits unsigned (``mu / 1024``), ``mu2 = (mu * mu) >> 10``, ``mu3 = (mu2 * mu) >> 10``
* ``s = d1 * mu + d2 * mu2 + d3 * mu3``
* ``row = sat_10(b + rnd(s * 171, 20))``

The factor 171 / 1024 stands for the 1 / 6 of the cubic Lagrange coefficients, and 1024 for the scale of ``mu``. Samples before
the first valid sample after reset are 0.

The timing NCO has a 16-bit unsigned fraction register ``F`` and a 16-bit signed control register ``timing_ctrl``. It advances
on every valid derotated sample (cycle ``t + 2`` for the sample held in S0 in cycle ``t``). For row ``n``:

* ``mu_n = F[15:6]`` as held before the update of row ``n``.
* ``sum = F + timing_freq + timing_ctrl`` (the control register's value in that cycle, as an 18-bit signed sum).
* A forward wrap is ``sum >= 2^16``, a backward wrap ``sum < 0``. Without a wrap, ``F <= sum``. A wrap is taken, with
  ``F <= sum mod 2^16``, only if it keeps the pulses whole and the last wrap is far enough back. A forward wrap is taken
  only on the update of a mid-pulse row and a backward wrap only on the update of an on-time row, so the duplicated or
  skipped grid point is always a mid-pulse point. A wrap is also refused if the last taken wrap was attached to a row less
  than 64 rows before the row that this one would be attached to. A refused wrap clamps ``F`` (``0xFFFF`` for a forward
  sum, ``0x0000`` for a backward one) and is not recorded.
* The wrap of row ``n``'s update is attached to row ``n + 1`` (the first row with the new grid).

After reset ``F`` is 0. At an accepted SOP the timing NCO restarts for the SOP row: ``F`` is loaded with ``mu_init`` before the update of the SOP row, so
``mu`` of the SOP row is ``mu_init[15:6]``, and the hysteresis window and the wrap mark are cleared.

Pulse strobe
~~~~~~~~~~~~

Each row is either an on-time row (type O, the pulse) or a mid-pulse row (type M). The SOP row is type O. Every following row
has the opposite type of the row before it, except a row that carries a wrap, which has the same type as the row before it. A
forward wrap makes that row a duplicate of the time point before, so two on-time rows lie three rows apart. A backward wrap
skips a grid point, so two on-time rows lie one row apart. Before the first SOP after reset the type starts at O on the first
row.

Delay line and fingers
~~~~~~~~~~~~~~~~~~~~~~

The delay line has 65 rows of 20 bits (row I in bits 9:0, Q in bits 19:10), written in turn by a write pointer that counts
modulo 65 and advances on every valid row. Each row is written behind its own clock gate. The wrap mark records the row index
``m`` of the last row that carried a wrap and its direction, and it stays valid for the 64 rows from ``m`` on.

The number of fingers is the top-level parameter ``NUM_FINGERS``. It is 7, chosen from the trial synthesis
(``runs/trial-synthesis.rst``) as the count that came nearest 51,000 placed cells, and the plan allows 6 to 10. The fixes of
the second review (R12 to R15 in ``doc/design_review.rst``: the phase reference of each estimate, the second phasor lookup,
the 65th delay-line row with its 65-input selects, and the estimate framing) added about 1,900 cells, so at 7 fingers the
block now measures 48,257 synthesized and 55,403 placed cells (sign-off run 6), 9% above the planned 51,000. The finger
count stays 7, since it sets the multipath energy captured and not a size to be met. Each finger
``f`` holds a 6-bit delay ``d_f`` and a 12-bit complex tap ``h_f = hi_f + j hq_f``. For the row ``n`` just written,
finger ``f`` selects row ``n - e_f`` (modulo 65), where the effective delay ``e_f`` is:

* ``d_f``, unless the mark is valid and ``n - m < d_f``;
* in that case ``d_f + 1`` for a forward wrap and ``d_f - 1`` for a backward wrap.

A finger at delay 0 is never adjusted, so the newest finger always reads the row just written. A finger at delay 63 reads at
delay 64 while a forward wrap's mark lies in its span, which is why the line has a 65th row. That row is the one written in
the next cycle, and the one-cycle select reads it before it is overwritten. Each finger computes the
conjugate product with full precision (23 bits):

* ``prod_i = xi * hi + xq * hq``
* ``prod_q = xq * hi - xi * hq``

The select is one cycle because each finger's one-hot 65-row select is decoded a cycle ahead, from the write pointer less its
effective delay. The finger set (delays and taps) changes only at an accepted SOP, and rows from the SOP row on use the new set.

Combiner
~~~~~~~~

The combiner adds the products of all ``NUM_FINGERS`` fingers at full precision (26 bits at seven fingers, 23 plus the ceiling of log2 of the count), in two pipeline
stages, and then rounds and saturates: ``comb_i = sat_16(rnd(sum_i, combine_shift))``, and ``comb_q`` alike. The combiner output
row carries the valid flag, the row type and the SOP flag of its row, and holds its last I and Q values over a bubble. An
on-time valid row is a pulse.

Idle gating of the fingers and combiner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The finger pipelines (row select, selected row, partial products, products) and the combiner's sums and ``comb_i`` and
``comb_q`` load in every cycle and have no idle clock gate. A row takes 7 cycles from the finger's row select to the
combiner output, so a gate that stops them outside a tracked packet and a capture window would have to open 7 cycles
before the first read of a row whose value a port can show. The detectors and the despreader read only rows from the SOP
row on, which reach the combiner output at least 13 cycles after the SOP sample is held in S0, but the capture records
cannot be covered:

* With ``capture_trigger`` below 13 the first records show rows older than the SOP row, from the cycle after the SOP on.
  The core can apply the copy that carries the arm two cycles before that SOP, so the first record reads a row that
  entered the finger select four cycles before any register of the core shows the arm.
* The combiner output holds its last values over any number of cycles without a valid sample. If an arm is applied in
  such a span and the next SOP is the first valid sample, the first records show the row from before the span, which
  passed the fingers before the arm existed.

Every valid row must therefore pass the fingers and the combiner with their clock running.

Detectors and loop filters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both detectors act on each pulse ``k`` (an on-time row) and write one error each:

* Phase: ``e_phase = sgn(comb_i) * comb_q`` (17 bits).
* Timing: ``e_timing = m_i * (sgn(o_i[k-1]) - sgn(o_i[k]))`` (18 bits), where ``o_i[k]`` is the I value of pulse ``k`` and ``m_i``
  is the I value of the latest mid-pulse row after pulse ``k-1``. It is 0 for the SOP row and for a pulse with no mid-pulse row
  since the previous pulse.

An error is applied only while loop tracking is enabled for the row (see Packets). Each loop filter has a signed accumulator
``acc`` and output ``out`` of ``W`` bits (24 for the carrier, 16 for timing) and two programmed shifts ``kp`` and ``ki``
(0 to 31). For an applied error ``e``:

* ``v = e * 256``
* ``acc <= sat_W(acc + (v >>> ki))``
* ``out <= sat_W((v >>> kp) + acc_new)``, with ``acc_new`` the accumulator after this update

The NCO control register copies ``out`` one cycle later. Its value is used by every later sample until the next error, so a
control value is applied on every valid sample. At an accepted SOP, ``acc``, ``out`` and the control register of both loops
are cleared at the clock edge at which the SOP sample enters S0, and errors of rows older than the SOP row are discarded.

From release 1.2 the timing loop waits until every finger reads rows from the SOP row on. A pulse's timing error is applied
only if, in the cycle in which its row is in the combiner output register, the capture trigger's count of valid samples
(the SOP sample is 0, see Capture mode) has reached 77 in the register that holds it, or the packet's PHR has been checked.
The register counts the packet's valid samples that have left S0, so it reads 77 from the cycle after sample 76 was in S0,
whether S0 then holds sample 77 or a bubble. At full rate the row is then 13 samples behind, so the errors of rows 0 to 63
(pulses 0 to 31) are held, and bubbles hold up to 12 rows more. The count wraps in a long packet, which the PHR check
covers. The rows before the SOP lie on the timing NCO's previous grid, and an early path's mid-pulse rows there would
otherwise pull ``F`` one way for 32 pulses. The carrier loop is not held.

The loop latency is the number of cycles from the cycle in which the newest sample of a pulse (sample ``n`` of its row) is in S0
to the first cycle in which the NCO control register holds the value computed from that pulse. It is 18 by the schedule above.

Packets
-------

A packet starts with an accepted SOP. ``sample_sop`` marks the sample at which the first PHR pulse arrives through the latest
kept path of the channel estimate (finger delay 0): the SOP row, which takes sample ``SOP`` as its newest sample, holds the pulse
peak at time ``SOP - 2 + mu_init / 2^16`` in samples. The ranging engine knows that path because the allocation below is a
fixed function of the estimate.

Loop tracking is enabled for the on-time rows from the SOP row up to the last pulse of the packet, pulse
``2 * B * (31 + 8 * LEN) - 1``. Until the PHR has been checked ``LEN`` is not known and tracking goes on. A packet that ends
with its PHR (``LEN`` 0, or ``phr_error``) is tracked up to and including the cycle in which the check gives its result
(``phr_done`` of ``zrx_phr_check``), so the errors of the on-time rows in the combiner output register are applied up to
that cycle. The decoder despreads these later pulses and decodes them as further trellis steps. The cycle of the result
follows from the decoder's schedule, counted from the cycle in which the last PHR pulse (pulse ``2 * B * 25 - 1``) is in the
combiner output register:

* The decision word of trellis step 24 is written 12 cycles later, and so is that of every later step after its last
  pulse.
* The PHR traceback reads the words of steps 24 down to 0, one a cycle, from the second cycle after the write of step 24.
  A cycle in which a later step's word is written carries no read, since the write goes first. The PHR traceback has the
  read port ahead of the other tracebacks, so a previous packet that is still being decoded does not delay it.
* The check gives its result five cycles after the 25th read.

At full rate with ``B`` 2 the reads lose three cycles to the writes of steps 25 to 27, so the result comes 46 cycles after
the last PHR pulse and 23 more pulses are applied. The writes block at most one read in eight cycles, so the result always
comes before the last pulse of a packet with a PSDU, whose first PSDU step alone takes ``2 * B`` pulses.

A SOP is accepted if ``sample_valid`` and ``sample_sop`` are high, the core is out of reset, ``rx_enable`` is set and a finger
set is staged. The SOP row then takes the newest staged set, which is no longer staged. A SOP with ``rx_enable`` clear is
ignored. A SOP with no staged set is skipped, the current packet (if any) goes on, and a status packet with the ``no_set`` flag
is written. The pulse in the combiner output register in the cycle of an accepted SOP is applied to neither loop and is
not despread, because the loops clear at the next edge.

A packet is in progress from the edge at which its SOP is accepted up to and including the cycle in which its last pulse is
in the combiner output register, or, for a packet that ends with its PHR, the cycle in which its check gives the result.
An accepted SOP while a packet is in progress ends that packet with the ``aborted`` flag and starts the new one, so a SOP
between the last pulse and the result of a packet that ends with its PHR aborts it. Capture records, the capture trigger
and the application of configuration copies follow the same span.

A packet with a PSDU is still being decoded after its last pulse: its last traceback, its last octets and its status word
follow within 600 cycles, whatever SOP comes meanwhile. The next packet is received, despread and decoded from its own
first pulse on, and its decision words follow the previous packet's in the survivor memory. Its PHR check keeps the
schedule above, and its last pulse can come while the previous packet is still being decoded. Up to two packets are then
decoded behind the packet in progress, the later one's last traceback after the earlier one's. A third never forms, since
a packet's last pulse comes at least 324 cycles after the previous packet's (13 cycles from its SOP to its first pulse,
and at least 156 pulses of two samples each) and a packet's decoding ends within 600 cycles of its last pulse.

Words leave in packet order whatever the decoder's timing. A PHR word waits until every earlier packet's status word has
been written, and so do the octets of a packet behind an earlier close. A close that comes while an earlier packet is
still open (an abort, or the result of a packet that ends with its PHR) waits in a holding register of the receive control
and is written in its turn. A second such close while the first one waits is lost and counted in bits 15:12 of the next
status word. That takes three accepted SOPs within those 600 cycles, the last two at least 400 cycles apart (Allocation of
the fingers).

Burst and polarity
~~~~~~~~~~~~~~~~~~

Pulses are counted from the SOP row (pulse 0). Every coded bit is a burst of ``B`` consecutive pulses (``burst_length``, 2 to
16). Each pulse ``j`` has a polarity bit ``p_j`` from a 15-bit scrambler ``s[14:0]`` that is loaded with ``scrambler_seed`` at the
SOP. For every pulse, in order: ``fb = s[14] ^ s[13]``, ``s <= {s[13:0], fb}``, and ``p_j = fb``. This is the polynomial
1 + x^14 + x^15 of the HRP UWB scrambler. A coded bit ``c`` is sent as pulses of sign ``(1 - 2c) * (1 - 2 p_j)``.

Despreader
~~~~~~~~~~

For each coded bit the despreader sums the I values of its ``B`` pulses with their polarity and scales the sum to a 5-bit soft
bit: ``S = sum(p_j ? -o_i[j] : o_i[j])`` and ``soft = clamp(rnd(S, soft_shift), -16, 15)``. A positive soft bit favours 0.

Convolutional code
~~~~~~~~~~~~~~~~~~

The code is the rate 1/2, constraint length 7 code of the HRP UWB PHY in IEEE Std 802.15.4z-2020 (HPRF mode), with generators
133 and 171 (octal). With the input bit ``u[k]`` and the register ``r = {u[k], u[k-1], ..., u[k-6]}`` (``u[k]`` in bit 6):
``c0 = parity(r & 1011011b)`` and ``c1 = parity(r & 1111001b)``. ``c0`` is sent before ``c1``. The encoder starts in state 0
(``u[k-1] .. u[k-6]`` all 0) for the PHR and again for the PSDU, and six zero tail bits follow each of them.

The PHR takes 25 trellis steps (19 bits and the tail) and the PSDU ``8 * LEN + 6`` steps. PSDU bits go least significant bit of
each octet first. A packet therefore has ``2 * B * (25 + 8 * LEN + 6)`` pulses, or ``2 * B * 25`` when ``LEN`` is 0.

PHR
~~~

The PHR has 19 bits, sent in this order: ``h[0] .. h[12]`` then ``k[0] .. k[5]``. The 13 header bits are ``h[1:0]`` (A1 A0,
the data rate field), ``h[11:2]`` (``LEN``, the PSDU length in octets, 0 to 1023) and ``h[12]`` (RNG, the ranging flag). The six
check bits form a SECDED code in the manner of the HRP UWB PHR of IEEE Std 802.15.4-2020. This block uses the extended Hamming
code below, whose check equations the ranging engine's transmitter shares.

* The header bits take the Hamming positions 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17 and 18 (``h[0]`` at 3).
* ``k[i]`` for ``i = 0 .. 4`` is the parity of the header bits whose position has bit ``i`` set.
* ``k[5]`` is the parity of all 13 header bits and ``k[0] .. k[4]``.

At the receiver, ``syndrome[i]`` is the parity of the received ``k[i]`` and the header bits whose position has bit ``i`` set, and
``overall`` is the parity of all 19 received bits.

.. list-table::
   :header-rows: 1

   * - syndrome
     - overall
     - Outcome
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - ``k[5]`` in error, corrected (``phr_corrected``)
   * - a header position
     - 1
     - that header bit flipped (``phr_corrected``)
   * - 1, 2, 4, 8 or 16
     - 1
     - that check bit in error, corrected (``phr_corrected``)
   * - any other value
     - 1
     - uncorrectable (``phr_error``)
   * - not 0
     - 0
     - double error (``phr_error``)

A PHR with ``phr_error`` ends the packet at once with that flag. No PSDU byte is released before the PHR has passed this check.

Viterbi decoder
~~~~~~~~~~~~~~~

Each trellis step takes the soft bits ``s0, s1`` of ``c0, c1``. The cost of a bit is ``15 - s`` for 0 and ``s + 16`` for 1, and
the branch metric of a transition is the sum of its two costs (0 to 62). States are ``{u[k], ..., u[k-5]}`` with ``u[k]`` in bit
5. A state ``ns`` has the predecessors ``p0 = (ns << 1) & 63`` and ``p1 = p0 | 1``, and the input bit is ``ns[5]``. Path metrics
are 10 bits unsigned and compared modulo 2^10: ``a`` is smaller than ``b`` if ``(a - b) mod 1024 >= 512``. The new metric is the
smaller candidate, and the decision bit is 1 when the ``p1`` candidate is smaller. On a tie the ``p0`` candidate wins. At the start
of the PHR and of the PSDU the metrics are 0 for state 0 and 200 for every other state.

Sixteen add-compare-select units take four cycles for a step, and the 64 decision bits of a step are written as one word of the
survivor memory, a circular buffer of 512 steps over two 256 x 64 banks (bank ``bit 8`` of the address). Step ``k`` of a
packet goes to address ``k mod 512``, or, when the previous packet is still being decoded at the packet's first pulse, to
``(a + k) mod 512``, with ``a`` the address after that packet's last step, so that its last traceback, which reads at most
256 steps back from its last step, finds its words. A write has priority over a traceback read of the same bank. Tracebacks
run one at a time, a periodic one before a final one before a PHR one.

Traceback starts from state 0. From state ``s`` at step ``k`` the decoded bit is ``s[5]`` and the previous state is
``((s << 1) & 63) | decision_k[s]``.

* The PHR is traced back from step 24 when that step is written, and its first 19 decoded bits are the PHR.
* In the PSDU (steps counted from its first step), let ``D`` be the number of steps already decoded (0 at the start). When
  ``D + 256`` steps have been written, a traceback starts at step ``D + 255``, passes 64 steps to converge and decodes steps
  ``D .. D + 191``.
* When the last PSDU step is written, a traceback from that step decodes steps ``D`` to the end. The last six bits (the tail) are
  dropped.

Decoded bits are put back in order and packed into octets, least significant bit first.

Allocation of the fingers
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel estimate is 256 taps, tap ``i`` being the path of delay ``i`` samples. It arrives as 128 beats of two taps, and a bank
stores one tap a word. An estimate completes only with ``chest_last`` on its 128th beat. A ``chest_last`` on an earlier beat
ends a short estimate, and a 128th beat without ``chest_last`` ends an unterminated one, whose further beats up to the next
``chest_last`` are dropped too. Either is a framing error: the bank is freed, the error is counted in the next status word, and
the next beat starts a new estimate. An engine that resumes an estimate cut by a core reset therefore costs that estimate and
nothing after it. When an estimate completes, the allocator scans its bank:

1. It computes ``m_i = hi_i^2 + hq_i^2`` for every tap and finds the strongest ``p`` (the lowest index on a tie).
2. It places the 64-tap window at ``w = min(max(p - 16, 0), 192)``, so the window holds taps ``w .. w + 63``.
3. It keeps the ``finger_count`` strongest taps of the window (the lower index first on a tie). A window with fewer nonzero
   taps than ``finger_count`` keeps zero taps too, and a kept zero tap can be the latest kept tap. Finger 0 gets the strongest, and
   so on. Fingers above ``finger_count`` get a zero tap and delay 0. The set keeps the ``finger_count`` in force when the
   search ends, some cycles before the staging, so a ``finger_count`` that the core applies between an estimate's last beat
   and its staging may or may not reach that set.
4. With ``L`` the highest kept index, each kept finger's delay is ``L - i``, so the newest finger has delay 0. An assertion
   checks this at every allocation.

The set is staged exactly 400 cycles after the cycle in which the estimate's last beat was accepted, or, if the allocator was
still busy with the other bank, 400 cycles after that bank's set was staged. A SOP accepted at the port 400 or more cycles
after that beat takes the set, and one accepted 399 cycles after it does not. The allocator is busy up to and including the
cycle before the other bank's set is staged, so an estimate whose last beat is accepted in that cycle finds the allocator
busy, and its set is staged 401 cycles after that beat. A newly staged set replaces a staged set that no SOP has taken, and
the replacement is counted in the next status word. The bank is free again once its set is staged.

Capture mode
~~~~~~~~~~~~

A write of ``capture_arm`` arms the capture. The next accepted packet then writes capture records in place of its PSDU bytes.
Capture starts in the cycle in which sample ``capture_trigger`` of the packet (the SOP sample is 0, counting valid samples) is in
S0, or in the first later cycle in which the FIFO is empty. From then one record is written every cycle, 48 in all or until the
packet stops being in progress, the last one in the cycle of its last pulse, its PHR result or its abort. A trigger after
that starts no capture. A capture of a packet whose previous packet is still being decoded waits until that packet's status
word has been written and the FIFO is empty. A record describes the cycle in which it is written:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - tag ``11``
   * - 61:49
     - ``P[23:11]``, the carrier phase register
   * - 48:39
     - ``F[15:6]``, the timing NCO's mu
   * - 38
     - strobe: the combiner output holds a valid on-time row
   * - 37:22
     - ``comb_i``
   * - 21:6
     - ``comb_q``
   * - 5:0
     - cycle stamp, cycles since the trigger cycle, modulo 64

The packet is then closed with its status word as usual, with the ``capture`` flag.

An arm is core-domain state once the core has applied the copy that carries it. A core reset clears an arm that the core has
not used yet, and so does a fabric reset for an arm that the core has not yet applied, because the default configuration then
replaces the copy. An arm written while the core is in reset is lost as well, since the core takes the first copy after its
reset only as its reference for later arm writes. From release 2.0 no arm is taken between the end of the fabric side's
hold and the acknowledge of that first copy (Resets), and every arm taken after it is applied.

Configuration and crossings
---------------------------

Configuration registers are written by packets on the fabric stream into the fabric domain, and copied into the core domain by
a request and acknowledge handshake through two-flop synchronizers (``doc/interface.rst``). The core holds the received copy and
applies it in a cycle with no packet in progress and no SOP being accepted, so a packet always runs with one configuration.
Decoded data and status cross through the output FIFO, a 64 x 64 two-clock macro with Gray-coded pointers, each through a
two-flop synchronizer. Apart from these and the reset handshakes no signal crosses. Every crossing path is bounded by
``set_max_delay 1.0 ns -ignore_clock_latency``.

Resets
~~~~~~

While either domain is in reset, and until both handshakes have completed, both sides of the FIFO and the configuration handshake
are held empty. No port accepts a transfer while the logic behind it is in reset: ``chest_ready`` and ``fab_in_ready`` are low,
``fab_out_valid`` is low, and samples are ignored. Both clocks must run for a reset of either domain to end, power-on
included, because a domain leaves reset only once the other domain has acknowledged its request.

A core reset alone clears the core domain: the pipeline, the NCOs, the fingers, both estimate banks (marked free), the staged
set, the decoder and the core side of the FIFO. The fabric side drops what the FIFO holds, closes an output packet in progress
with a trailer whose ``flushed`` flag is set, and then sends a reset report with the numbers of dropped words and packets.
From the first cycle of its hold the fabric side takes no word from the FIFO, and the core keeps its last write pointer on
the crossing until its request is acknowledged, so every word that the core wrote is either sent or counted once, those
that had not yet crossed when the reset came included. The drop counters live in the fabric domain, so a core reset does
not clear them. After the core reset the fabric side sends the current configuration to the core again.

The fabric side keeps ``fab_in_ready`` high during its hold for a core reset, power-on included, and low from the end of
that hold until it has seen the acknowledge of the first copy after the reset. One flop in ``zrx_config_cdc``, set when the
fabric side sees the core reset and cleared by the acknowledge synchronizer that the copies already use, holds it low, so
no new signal crosses. The core takes that copy only as its reference, so every arm taken before the span is lost, none is
taken in it, and every arm taken after it is applied, for any ratio and phase of the two clocks and with a fabric reset that
overlaps the core reset. ``doc/interface.rst`` gives the span's bound in ``fabric_clk`` cycles. An arm that the core has
received but not applied or used when its reset begins is lost with the core's state.

The RTL differs from a plain reading of this rule in three details, and the rule stands as the RTL gives it.

* ``zrx_config_regs`` registers ``capture_arm``, so an arm taken at the last edge of the hold reaches the crossing in the
  cycle in which the first copy starts. That copy therefore takes it with the arms already pending, and the span can begin
  after the hold. Without this the arm went into the second copy, which the core applies.
* When a fabric reset overlaps the core reset and ends after the core's handshake, as at power-on at the bench's clock
  offsets, the hold ends with the fabric reset and the span begins in the next cycle, so ``fab_in_ready`` does not rise
  between the two. The span then lasts one cycle more than after a core reset alone, 6 ``fabric_clk`` cycles.
* A configuration sent once ``chest_ready`` is back after power-on waits on ``fab_in_ready``, and its first word, the
  command, is taken in the first cycle after it returns. A ``CTRL`` word with ``capture_arm`` that follows is taken in the
  second cycle and applied. No expected stream of the bench changes.

A fabric reset alone clears the fabric domain: the registers return to their defaults, the counters clear, and the stream ports
drop any packet in progress. An output packet that the reset cuts ends without ``fab_out_last`` and without a trailer, and
the receiver of the stream discards it when it sees the reset report. The core side of the FIFO is flushed with it, and the
core writes nothing more of any packet whose SOP it accepted before the flush: neither the packet in progress, nor a packet
still being decoded behind it, nor a close waiting in the holding register writes a later word or its status word, so the
rest of a PSDU never appears as a new packet. Status packets that already wait in the core's five places at the flush (a
``no_set`` word, or the status word of a packet that has written no other word) are written after the reset report, in
event order, while the place of the packet that owns the output is dropped. A packet whose SOP is accepted in the cycle of
the flush or later is written as usual. The core takes the default configuration at the next packet boundary. After the
reset the fabric side sends a reset report.

Feedthrough
~~~~~~~~~~~

``rng_corr_in`` passes to ``rng_corr_out`` through two ``core_clk`` flop stages, the first beside the west edge and the second
beside the east edge. A core reset clears both.

Known weaknesses
~~~~~~~~~~~~~~~~

* Up to release 1.1 the carrier phase was set only at the SOP, so paths earlier than the latest kept one carried the first
  PHR pulses into the delay line derotated with the phase that the NCO had before it, and the Farrow filter of the SOP row
  read three such samples. With a kept spread of 27 samples the first seven coded bits were wrong in the model. Release
  1.2 follows the newest set between packets (Carrier NCO). The early-path packets of the ``channel`` case, at spreads of
  27 and 63 samples, leads of 400 and 1000 cycles and previous timing grids 0, +0.9 and -0.9 samples from ``mu_init``,
  decode their first 16 coded bits right with every soft bit at least 2 towards the sent bit, where release 1.1 got up to
  all 16 wrong (``runs/eco-follow-phase.rst``).
* Rows older than the start of following keep the old phase: after a SOP in mid-packet, after a packet whose tracking
  ended fewer than 68 valid samples before the next SOP, when a set is replaced within that span, and when a SOP takes an
  older staged set while a newer one is being built. From release 2.2 the ``channel`` run reaches the first two with the
  old phase half a turn from the new one (``tests/cases/channel/figures.txt``). An early-path packet at a spread of 63
  samples whose SOP aborts another packet decides all of its first 16 coded bits wrong and keeps its PHR only by
  correcting one bit (``phr_corrected``). A capture whose SOP comes 10 cycles after the PHR check of a packet that ends
  with its PHR records an impulse in the rows on both sides of the start of following. No bench case reaches the last
  two.
* The rows before the SOP still lie on the timing NCO's previous grid, so early fingers read them with the amplitude loss
  of that grid. At offsets of +0.9 and -0.9 samples and a spread of 63 the lowest soft bit of the first 16 coded bits fell to
  2 to 5 of 15, and on one packet (spread 63, lead 1000, -0.9) the check's limit of 2 holds with no margin.
* Up to release 1.2, two SOPs within about four cycles of each other could swap the order of their status words, and a
  ``no_set`` event that arrived while another was held was lost and counted. A close entered the core's status hold only
  once its packet's last word had gone, a ``no_set`` word entered the queue two cycles after its SOP, and the choice between
  hold and queue compared packet numbers, which a ``no_set`` word shares with the packet in progress. After a stall the
  status word of a packet aborted during its PHR therefore left ahead of the ``no_set`` word of a SOP skipped three cycles
  before the abort. Release 2.0 keeps the five places in one queue in event order (Output stream in
  ``doc/interface.rst``). A packet's status word takes its place when the packet ends or writes its first word, whichever
  comes first, and is filled once the packet's last word has gone, so a ``no_set`` word that arises while a packet owns
  the output lands behind that packet's status word. The ``capture_stall`` case reaches the orders with the output running
  and under a stall that fills the queue, and the release 1.2 block fails it at output word 400.
* Up to release 1.0, a packet that closed after a long ``fab_out_ready`` stall, while older status words still waited in the
  core's queue, took the hold, which went out before the queue, so its status word overtook theirs. Release 1.1 sent queued
  words of earlier packets first, and the ``capture_stall`` case of its bench reaches the case.
* Up to release 2.1, a port reset that came while the other domain's reset handshake was open could make
  ``zrx_reset_ctrl`` acknowledge a request twice. The fabric domain then left reset for one cycle and entered it again,
  which cleared the note of the core reset, a register written in that cycle and the settling span, and an arm taken at
  the last edge of the hold armed a capture. The overlap trials of the ``core_reset`` run and ``make check-reset-proof``
  found it (R29 in ``doc/design_review.rst``). From release 2.2 each domain's reset stays released once its handshake has
  ended. At 2 or 3 ``core_clk`` rises in every ``fabric_clk`` period the proof then holds with each reset port asserted at
  most once until every reset is over, and with resets apart.
* With free reset ports the proof found arms in reset taking effect on release 2.2's first RTL (R30). A second core reset
  while the handshake of the first was still open, or a fabric port reset in the middle of the core's handshake, let the
  core take a standing acknowledge and leave reset before the fabric side had held for its latest reset, and with a
  ``core_clk`` slower than ``fabric_clk`` a fabric reset could clear a copy's toggle before the core took it. Release
  2.2's reset requests are now strictly four-phase: a request rises only while the acknowledge of the last one is seen
  low, and a port reset that comes while the side waits for that acknowledge to drop raises the request again once it
  has dropped, so the other side holds again after the latest reset. The held copy's arm toggle is cleared in a fabric
  reset only once the core has acknowledged the reset. No port changes in any bench case or random lockstep seed. The
  proofs now hold with free reset ports at the specified clocks, and at free clocks with one reset of each port or with
  resets apart, and mutant 22 of the mutation check is proved equal again (``runs/mutants.rst``).
* What remains of R30 is open: with free reset ports and clocks outside 2 or 3 ``core_clk`` rises in every
  ``fabric_clk`` period, a port reset of the acknowledging side clears its acknowledge, and it can then acknowledge again
  a request that the other side has just dropped, so it holds once more after the other domain has left its reset.
  ``arms`` and ``span`` of ``make check-reset-proof`` still give counterexamples, listed as known misses. No bench case
  reaches it. An earlier study on top of release 2.2 sent a note of each port reset to the other side and left the
  acknowledges alone in a port reset; two of its proofs did not end within 1,500 s, a power-on with the ports overlapping
  only for their minimum widths failed with free clocks, and it moved the release after power-on by a few cycles.
* No bench case resets a port again inside its own domain's reset handshake, so the branches of ``zrx_reset_ctrl`` that
  keep such a reset and raise the request again once the acknowledge has dropped are reached by the proofs alone
  (``make check-reset-proof``), not by the bench or the mutation check.
* In a fabric reset that comes as the core leaves its own reset and takes a copy, the core can take the held copy after
  the fabric side has cleared its settings, so it applies the defaults a few cycles before the fabric reset's hold reaches
  it, which then gives them again. The draw of the mutation check on the release 2.2 RTL has a survivor there, the held
  settings never cleared (mutant 0 of that draw), with which the core would apply the settings from before the fabric
  reset in those cycles. A proof of it with the crossing harness of ``make check-mutant-proofs`` finds that observable. No
  bench case reaches the race.
* Up to release 2.1 the model did not model a SOP that comes between the last pulse of a packet that ends with its PHR
  and its check's result, which the RTL takes as an abort of that packet, and in the SOP cycle of an abort it took a
  pulse of the old packet, which the RTL drops. Release 2.2 models both (Packets, and Where requests meet in
  ``doc/interface.rst``), and every earlier expected stream stays as it was. The ``errors`` run aborts a packet with
  ``LEN`` 0 in the cycle before its result. A SOP in the cycle of the result, or in that of the last pulse, is in no
  bench case, only in the model's tests.
* The capture after the PHR-only packet of the ``errors`` case starts its records at sample 20, since a capture waits for
  the output FIFO to drain and the model does not time the crossing of that drain. Its SOP row is therefore not recorded.
* Up to release 2.1 no bench case wrote 16 words in one command, though a count of 16 is allowed. The mutation check of
  release 2.1 found it (``runs/mutants.rst``). The ``config`` case now writes 16, 15 and 1 words and reads them back,
  and ``make test-mutant-93`` shows that its run fails on that mutant.
* The control draw of the mutation check on the release 2.2 RTL left mutant 103 alive, a fabric domain released when its
  request drops, before the core's acknowledge drops. The bench then checked only that ``fab_in_ready`` stays low until
  three edges after a fabric reset's release. The ``fabric_reset`` run now checks the edge at which ``fab_in_ready``
  returns after a fabric reset alone, and ``make test-mutant-103`` shows that the run fails on that mutant.
* Release 2.1 holds its gated function to release 2.0's by per-unit proofs and by a lockstep run, which compares the ports
  in functional mode from a zero start. Scan mode, and differences before the first reset, are not compared.
* The ``config`` run sends SOPs 68 valid samples after the last pulse of packets of ``LEN`` 10, 40, 100 and 1023, and
  writes a scrambler seed, a capture arm and a cleared ``rx_enable`` during a packet for the packet right after it. The
  ``errors`` run places packets with ``LEN`` 0 and with ``LEN`` 1 behind packets of ``LEN`` 33 to 56, and aborts right
  after a last pulse with a short packet behind them, so PHR words wait behind one and two closes, a second tail forms
  (in 4 trials, behind ``LEN`` 54 to 56, where the first packet's decoding runs longest) and a
  held close waits ahead of a tail. No bench case loses a second close in the holding register, lets a tail's final
  traceback end with no octets while its close waits, or forms a third tail, which the timing above rules out, so those
  branches of ``zrx_rx_ctrl`` and ``zrx_viterbi_traceback`` are reached by no bench case.
* The ``fabric_reset`` run plays ``tests/cases/fabric_flush`` after its own trials: 12 fabric resets while a packet's
  last traceback runs, with the next packet in progress and in six of them a third packet that has aborted it. No bench
  case flushes a packet whose close waits behind two tails, or a packet that becomes a tail in the cycle of the flush.
* The per-unit proofs of the receive control, the traceback, the PSDU output and the decoder compare with release 2.1's
  units with the packet-end change of release 2.3 and the packet-order change of release 2.4 applied to them, their new
  registers on plain enables, and the lockstep run applies the same changes to its reference. They hold every other gate
  and port to release 2.1's, and the new gates to their enables, but the changes themselves rest on the bench and the
  model.
* The spares are spread over the die at about 2% of the cell area, so a patch of release 1.2's size at one place uses up
  the islands beside it. On the release 2.2 layout ``make spare-binding`` binds every cell of the 1.1 and 1.2 patches to a
  spare of its function, at a median of 19 and 15 um from its registers but up to 121 um. By its estimate, one straight
  wire from the spare to each register pin it joins, 80 of the 391 bound cells would miss their path's slack at SS, by up
  to 258 ps. The estimate bounds the delay from above, but a fix of that size would need repair as well as spares, and no
  metal-only ECO was tried.
* 191 of the 402 registers that the release 1.1 patch connected, those of release 1.0's status queue and hold in
  ``u_decoder.u_psdu_out``, no longer exist in release 2.2, so its cells are anchored on the rest.
* All ten ungated leaf nets of ``fabric_clk`` lie beside the fabric interface, so a spare flop in that domain far from
  the east edge needs a long clock wire or a gated leaf net whose enable covers it.

Test
----

Scan replaces every flop, with 16 chains split by clock domain (chains 0 to 13 on ``core_clk``, 14 and 15 on ``fabric_clk``) and
balanced within 10% inside each domain. No chain mixes clocks or ends on a synchronizer's first stage. ``scan_en`` is the test
enable of every clock gate. The chains are stitched by location after the first global placement, and their inputs and outputs
are ``scan_in[i]`` and ``scan_out[i]``. The RTL carries the scan ports, with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The block is a rectangle with its long side west to east, so that the data flow from the sample port on the west edge to the
fabric port on the east edge runs along it. The core is sized from the floorplan's netlist, with every flop counted as its scan
twin, before placement and buffering: 7,428.7 um2 of standard cells and 2,340.8 um2 of macros fill 48% of 20,353 um2. At 1.6 to
1 and on the ASAP7 site and row-pair grid that gives the frozen outline below (``flow/outline.tcl``, written by
``flow/outline.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 180.36 x 112.86 um (1.60 to 1), 20,355 um2
   * - Die
     - 184.68 x 117.18 um, 21,641 um2, with a 2.16 um margin on every side
   * - Utilization at the floorplan
     - 48.0% with the macros, 41.2% of the area beside them
   * - Rows
     - 418 rows of 0.27 um

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - West
     - sample pins in the middle of the edge, the input register, both NCOs, the derotator, the Farrow interpolator and the
       loop filters
   * - Centre-west
     - the slice array: 20 bit-ordered columns, each with the 65 delay-line registers of its bit and the finger select
       registers of that bit beside them, placed and fixed by ``flow/slice_place.py``
   * - Centre
     - the finger multipliers east of the slice array, the combiner tree in bit-ordered columns east of them, and the
       detectors at its east end
   * - North, above the slice array
     - ``u_chest_bank0`` (mirrored) and ``u_chest_bank1``, upright, with their pins facing each other across a 17.28 um channel
       that holds the estimate interface, and the ``chest_`` pins above them
   * - North-east
     - ``u_tb_bank0`` and ``u_tb_bank1``, facing each other across a 17 um channel for the traceback logic
   * - East
     - despreader, Viterbi ACS, traceback, PHR check and PSDU output, then ``u_out_fifo_ram`` facing the decoder, and a 15 um
       fabric strip beside the ``fab_`` pins
   * - South band
     - the 192-bit feedthrough, its first stage fixed at the west edge and its second at the east edge, at the heights of its
       pins

Each macro has a 2.16 um halo without rows and a soft blockage in front of its pins, which keeps room for the hold buffers
that the macros' input pins need. The pins stand on the edges of their interfaces: 210 signal pins on the west edge, 262 on the
east, 67 on the north and 33 on the south, and besides these the clock and reset pins, ``core_clk`` and ``core_rst_n`` in the
middle of the south edge and ``fabric_clk`` and ``fabric_rst_n`` on the east. The feedthrough pins alternate between M4 and M6, each bit at the same height
on both edges, so that the bus runs straight below the combiner's middle layers.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch that reach every macro's
supply pins (M5 over their M4 supply bars), M7 straps at 10.8 um, and an M8 and M9 mesh. The M9
straps, 1.6 um wide at a 5.4 um pitch, are the block's power pins. The mesh is that dense because M8 and M9 are thin (0.4 ohm a
square) and the bumps above the block feed it at a few points. The M6 to M7 and M8 to M9 vias are spaced wider than the grid
generator's default, to meet the kit's via spacing.

Clocking
--------

``core_clk`` enters in the middle of the south edge, below the slice array and the combiner, which hold most of its registers.
``fabric_clk`` enters on the east edge beside the fabric strip. Register groups that load under one enable are clocked through
their own clock gate (``zrx_clock_gate``, the kit's latch-based ICG), and every SRAM port's clock passes a gate enabled by that
port's own enable, so a macro sees an edge only in a cycle that accesses it. ``scan_en`` opens every gate, so shift is unchanged
and every register stays on its chain. The tree builder places each SRAM gate beside its macro's
clock pin, where release 2.0's memory buffer stood, and drives the pin through a buffer of the tree below the gate, since an
ICGx1 cannot drive a 25 fF macro clock pin within the slew limit. The clock tree step checks every SRAM pin behind its gate,
adds a leaf buffer where a gate drives its pin itself, and stops on a gate more than 20 um from its pin. Skew and insertion
are measured over every register and SRAM clock pin, gated ones included, and the tree's own skew is bounded at 35 ps.

A gate's enable is the OR of every condition under which any register of its group is assigned: the load, the domain's reset
and every other synchronous clear (``core_peer_reset``, the FIFO flush, the decoder's clear, the allocator's take). A clear acts
only on an edge that the gate passes, so a clear left out of an enable would leave its registers uncleared. Registers of a
group that are assigned under only part of the enable keep their own condition. Every enable comes from registers through a few
gates, or from an input port whose budget leaves the gate its setup, and the gate's setup is timed at SS against its clock pin,
which the clock reaches before the registers below it. Registers that load in every cycle, and groups whose enable would come
from the sample port's SOP (the loop filters, the packet frequency), stay ungated. The fingers' staged sets are the exception
from release 2.4: their 210 bits load only at an accepted SOP, and their gates take that enable straight from the port.

Each gate is listed below with the registers behind it in the synthesized netlist, its enable and its duty, the share of clock
cycles in which it passes the edge over the bench's ``workload`` run (``make gate-duty`` on the RTL of commit fd15493; the gates added later are not measured).

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 22 10

   * - Gate
     - Registers
     - Bits
     - Enable, besides the domain's reset
     - Duty
   * - ``u_loop_path.u_delay_line.g_row[0..64].u_row_gate``
     - one delay-line row each
     - 65 x 20
     - the row's write
     - 0.016
   * - ``u_chest_bank0.u_clock_gate``, ``u_chest_bank1.u_clock_gate``
     - estimate bank macro
     - macro
     - the bank's chip enable
     - 0.060, 0.000
   * - ``u_decoder.u_tb_bank0.u_clock_gate``, ``u_decoder.u_tb_bank1.u_clock_gate``
     - survivor bank macro
     - macro
     - the bank's chip enable
     - 0.094, 0.080
   * - ``u_out_fifo.u_out_fifo_ram.u_write_clock_gate``, ``u_read_clock_gate``
     - FIFO register file, write and read port
     - macro
     - the port's write or read enable
     - 0.004, 0.010
   * - ``u_decoder.u_viterbi_acs.u_metric_gate``
     - path metrics
     - 640
     - decoder clear, last compare group, first step's start
     - 0.079
   * - ``u_decoder.u_viterbi_acs.u_candidate_gate``
     - add-compare candidates
     - 320
     - decoder clear, select phase
     - 0.310
   * - ``u_decoder.u_viterbi_acs.g_group[0..2].u_group_gate``
     - next metrics and decisions of one compare group each
     - 3 x 176
     - decoder clear, compare of that group
     - 0.079
   * - ``u_decoder.u_viterbi_acs.u_decision_gate``
     - decision word
     - 64
     - decoder clear, last compare group
     - 0.079
   * - ``u_decoder.u_viterbi_acs.u_branch_gate``, ``u_pending_gate``
     - branch metrics, pending soft bits
     - 24, 10
     - decoder clear, start of a step; a new step
     - 0.079
   * - ``u_decoder.u_viterbi_traceback.u_buffer_gate``
     - octet buffer
     - 256
     - decoder clear, traced word after the skip, octet taken
     - 0.087
   * - ``u_decoder.u_viterbi_traceback.u_word_gate``, ``u_trace_gate``, ``u_read_gate``
     - survivor word, trace state, bank reads
     - 64, 22, 19
     - decoder clear, read returned; job starts, word valid; job starts, read issue
     - 0.099
   * - ``u_decoder.u_viterbi_traceback.u_phr_read_gate``, ``u_phr_trace_gate``, ``u_queued_gate``
     - PHR traceback reads, PHR trace state and bits, second final request
     - 14, 30, 24
     - decoder clear or restart, PHR request, PHR read or word; a final request behind another
     - not measured
   * - ``u_decoder.u_rx_ctrl.u_second_gate``
     - second tail's status
     - 33
     - a packet's last pulse behind a tail
     - not measured
   * - ``u_decoder.u_viterbi_traceback.u_write_step_gate``, ``u_periodic_gate``, ``u_job_gate``
     - write step, periodic step, job
     - 14, 14, 8
     - decoder clear, decision valid; periodic start; job starts
     - 0.079, 0.002, 0.002
   * - ``u_decoder.u_despreader.u_accumulator_gate``, ``u_total_gate``, ``u_biased_gate``, ``u_step_gate``
     - pulse accumulator, burst totals, biased totals, step soft bits
     - 22, 23, 23, 10
     - decoder clear, taken pulse; burst end; total valid; second soft bit
     - 0.311, 0.156, 0.156, 0.079
   * - ``u_decoder.u_phr_check.u_result_gate``, ``u_decoder.u_rx_ctrl.u_length_gate``
     - checked PHR header and grade, PSDU length
     - 15, 16
     - decoder clear, check result; PHR done in a packet
     - 0.002
   * - ``u_decoder.u_psdu_out.u_data_gate``, ``u_octets_gate``
     - FIFO word, owner's octet count
     - 64, 11
     - queue, record or word sent; status formed
     - 0.006, 0.004
   * - ``u_decoder.u_psdu_out.u_word_gate``, ``u_pack_gate``, ``u_phr_gate``
     - output word, octet packing, held PHR
     - 36, 26, 13
     - FIFO flush and the word's loads; flush, pack clear, octet; PHR taken
     - 0.004, 0.011, 0.002
   * - ``u_decoder.u_psdu_out.u_closing_gate``, ``u_no_set_gate``, ``g_slot[0..4].u_slot_gate``
     - closing status, ``no_set`` word, the five status queue places
     - 32, 32, 5 x 32
     - close, ``no_set``, the place's reserve or fill
     - 0.002
   * - ``u_loop_path.g_finger[0..6].u_finger.u_stage_gate``
     - each finger's staged delay and taps
     - 7 x 30
     - accepted SOP
     - not measured
   * - ``u_loop_path.g_finger[0..6].u_finger.u_apply_gate``
     - each finger's applied delay and taps
     - 7 x 30
     - SOP row, the finger's select of it
     - 0.002
   * - ``u_loop_path.u_timing_detector.u_mid_gate``
     - mid-pulse value
     - 16
     - mid-pulse row
     - 0.463
   * - ``u_finger_alloc.u_entry_gate``, ``u_set_gate``
     - kept tap list, staged finger set
     - 217, 210
     - take, window and kept taps; stage
     - 0.009, 0.002
   * - ``u_finger_alloc.u_best_gate``, ``u_read_gate``, ``u_kept_gate``, ``u_schedule_gate``
     - best tap, bank reads, kept flags, schedule
     - 32, 27, 13, 11
     - take, scanned tap; take, read starts; take, finish; busy, a full bank
     - 0.028, 0.036, 0.002, 0.043
   * - ``u_chest_if.u_beat_gate``, ``u_side_cfo_gate``, ``u_side_ref_gate``
     - beat count, fill state and tap words; side fields
     - 65, 16, 16
     - taken beat; first beat; second beat
     - 0.015, 0.002, 0.002
   * - ``u_phase_ref.g_cfo[0..1].u_cfo_gate``, ``u_staged_cfo_gate``
     - each bank's carrier offset, staged offset
     - 2 x 16, 16
     - estimate end for that bank; stage
     - 0.002
   * - ``u_config_cdc.u_shadow_gate``
     - received copy, toggle state
     - 127
     - ``core_peer_reset``, receive
     - 0.002
   * - ``u_config_cdc.u_active_gate``
     - applied settings
     - 125
     - a received copy outside a packet (the registers keep their own test of ``early_sop``)
     - 0.002
   * - ``u_config_cdc.u_send_gate``
     - held copy, ``fabric_clk``
     - 126
     - start of a send
     - 0.002
   * - ``u_config_regs.g_field[1..7].u_field_gate``
     - one register address each, ``fabric_clk``
     - 124
     - write to that address
     - 0.002
   * - ``u_config_regs.u_reset_count_gate``, ``u_drop_packet_gate``, ``u_error_count_gate``
     - counters, ``fabric_clk``
     - 64, 32, 32
     - core reset seen; dropped packet; receive error
     - 0.002
   * - ``u_fabric_if.u_address_gate``, ``u_response_gate``
     - write and read command fields, ``fabric_clk``
     - 13, 13
     - write command or word; read command
     - 0.003, 0.002

.. list-table::
   :header-rows: 1

   * - Target, at SS
     - Limit
   * - ``core_clk`` skew, over every register and SRAM clock pin
     - 40 ps
   * - ``core_clk`` insertion delay
     - 350 ps
   * - ``fabric_clk`` skew
     - 75 ps

The skew targets keep the hold repair small. With 30 ps of setup uncertainty and 40 ps of skew, a 1.0 ns stage has about 930 ps
for the clock-to-output, logic and setup at SS. The insertion target bounds the port budgets, because port delays count from the
mean arrival at the port registers, so a later tree moves the whole outside budget.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Clock
     - Use
   * - ``u_chest_bank0``, ``u_chest_bank1``
     - ``fakeram7_256x32``
     - 256 x 32
     - ``core_clk``
     - estimate banks, tap ``i`` at word ``i``, I in bits 11:0 and Q in bits 23:12
   * - ``u_tb_bank0``, ``u_tb_bank1``
     - ``fakeram_256x64``
     - 256 x 64
     - ``core_clk``
     - survivor memory, one word a trellis step
   * - ``u_out_fifo_ram``
     - ``fakeregfile_64x64``
     - 64 x 64
     - write ``core_clk``, read ``fabric_clk``
     - output FIFO

The single-port macros read the addressed word at the clock edge (one cycle of latency) and write ``wd_in`` when ``we_in`` is
high. The register file has separate write and read ports with a 64-bit write mask. Each macro is reached only through its
``zrx_ram_*`` wrapper, which holds only the clock gate of each port, and the project supplies a behavioural model with the LEF's pins. The
macros' Liberty views are typical only, so every timing and power figure that rests on them is an estimate, and sign-off derates
them by 10%.

Spare cells
-----------

A fault found after tape-out can be fixed in the metal layers alone only with cells that are already placed, since a
metal-only ECO can rewire cells but neither add nor resize one. The ECOs of releases 1.1 and 1.2 added 241 and 150 cells
and needed new base layers. From release 2.2 the layout carries islands of spare cells for such fixes.

The mix comes from those two patches. Each island holds one TIEHIx1 and one TIELOx1 cell and two SDFHx1 scan flops, and the
islands share 1,173 logic cells, three for every cell that the 1.1 and 1.2 patches placed, with the master (function, drive
and Vt) that the patch used. The repair buffers and inverters are counted at the sizes that repair chose, since release
1.2 placed 76 of them beside its 74 gates (three of its selects drive 24 gates each). ``scripts/spares/spare_mix.py`` writes
``flow/spare_mix.tcl`` from the table of the patch cells in ``eco/spares/patch_cells.tsv``. The factor of three makes the
spares about 2% of the cell area. No clock gate is a spare, since a gate hung on a leaf adds its delay to the tree, whose
skew has about 10 ps left below the 40 ps limit.

.. list-table::
   :header-rows: 1

   * - Spares
     - Cells
     - Area (um2)
   * - logic cells of 74 masters (buffers, inverters, AO, OA and simple gates)
     - 1,173
     - 124.3
   * - scan flops, two an island
     - 148
     - 53.9
   * - tie cells, one high and one low an island
     - 148
     - 6.4
   * - total, 2.2% of the standard cell area
     - 1,469
     - 184.7

``flow/spares.tcl`` lays the islands on a grid of 16.2 um over the core, with each island's cells in rows about its centre.
A grid point that falls on a macro with its halo, or on a column of the slice array, moves by a quarter or half pitch north or
south, then east or west, to the first clear place that no other island holds, so that islands line the slice array and the
macros. A second grid, offset by half a pitch, adds an island wherever at least 12 registers of the units where functional
changes have landed lie within 8.1 um: the fabric interface and output FIFO, the receive control, PSDU output and PHR check,
the configuration registers and crossing, and the loop path's carrier NCO with its phasor registers and the phase reference.
On the release 2.2 layout that gives 74 islands, 10 of them on the second grid (76 and 12 on the layout of the first
release commit, 1a94f72, since the second grid follows the placed registers), and every register lies within 32 um of an
island's centre (Manhattan distance), the farthest at 29.1 um (``runs/spares-2.2/islands.txt``).

Every input of a spare is tied to its island's tie-low cell and every output is open. The gates and tie cells are
``dont_touch``. The spare flops are not, because the tree builder stops on a ``dont_touch`` flop, and their clock, data and
scan inputs are tied, so they are off the clock tree and off the chains and draw leakage alone. The islands are made at the
end of the clock tree step, after the sweep of dead cells at its start, which would remove every spare flop, and after the
tree's hold repair, so the tree and its hold buffers are those of the layout without spares. The script legalizes every cell
with the islands in place, fixes the spares and keeps their count in the database, and every later stage finds the spares
again and stops if one is lost.

A spare is recognized by its pins, never by its name: every input is on a net driven by a tie cell and every output is open,
and a tie cell is a spare's when every pin that it drives is a spare's. The flow's timing checks, ``check-clocks``,
``check-scan``, ``check-slices`` and the floorplan check set spares aside by that rule, so a spare that an ECO has connected is
checked as any other cell.

When you use spares for a fix, take a spare flop's clock from an ungated leaf net of its domain, or from a gated leaf net only
where that gate's enable covers every load of the new register, and stitch the flop into its domain's chain in metal.
``make spare-islands`` lists each island with its nearest ungated leaf net of each clock and its arrival at SS. All ungated
leaf nets of ``fabric_clk`` lie near the fabric interface, so a spare flop in that domain belongs in the east.
``make spare-binding`` binds each cell of a patch to the nearest free spare of its function, anchored on the registers that
the patch connects, which keep their names, and gives each bound net's estimated wire delay at SS against its path's slack.
It is the first step of a metal-only ECO, which sign-off then judges with the ``frozen`` check, base layers kept.

Unit boundaries
---------------

The units below exchange these signals in the core domain. Each name is a port of both units. ``rst`` is the core domain's
internal synchronous reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``sop_accept``
     - 1
     - ``zrx_rx_ctrl`` to the loop path
     - combinational, high in the cycle in which the port holds an accepted SOP
   * - ``set_staged``
     - 1
     - ``zrx_finger_alloc`` to ``zrx_rx_ctrl``
     - a staged set is present (a register)
   * - ``set_take``
     - 1
     - ``zrx_rx_ctrl`` to ``zrx_finger_alloc``
     - equal to ``sop_accept``, clears ``set_staged``
   * - ``set_replaced``
     - 1
     - ``zrx_finger_alloc`` to ``zrx_rx_ctrl``
     - one-cycle pulse when a staged set is replaced
   * - ``set_delay``, ``set_tap_i``, ``set_tap_q``
     - 6, 12, 12 each finger
     - ``zrx_finger_alloc`` to the fingers
     - the staged set, stable while ``set_staged`` is high
   * - ``chest_frame_error``
     - 1
     - ``zrx_chest_if`` to ``zrx_rx_ctrl``
     - one-cycle pulse for each estimate framing error
   * - ``comb_valid``, ``comb_on_time``, ``comb_sop``
     - 1 each
     - combiner to detectors, despreader, capture
     - the round and saturate register's row flags
   * - ``comb_i``, ``comb_q``
     - 16 each
     - combiner to detectors, despreader, capture
     - the combined row
   * - ``loop_enable``
     - 1
     - ``zrx_rx_ctrl`` to both detectors
     - an on-time row at the combiner output in this cycle is in the current packet
   * - ``carrier_phase``, ``timing_fraction``
     - 24, 16
     - NCOs to capture
     - the NCO registers ``P`` and ``F``
   * - ``fifo_write``, ``fifo_data``
     - 1, 64
     - ``zrx_psdu_out`` to ``zrx_out_fifo``
     - one FIFO word
   * - ``fifo_level``, ``fifo_flush``
     - 7, 1
     - ``zrx_out_fifo`` to ``zrx_psdu_out``
     - words held as the write side sees them, and a flush from a fabric reset
