Zeravshan-RX interface
======================

This document gives what is seen at the ports of ``zeravshan_rx`` and in its registers. The numerics and the packet structure
on air are in ``doc/plan.rst``.

Ports
-----

Input and output delays count from the mean clock arrival at the port registers. The minimum input delay and the output hold
requirement are 0 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - 1.0 ns period
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - 
     - core reset, active low, at least two ``core_clk`` cycles
   * - ``fabric_clk``
     - in
     - 1
     - 
     - east
     - 2.5 ns period
     - fabric clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - east
     - 
     - fabric reset, active low, at least two ``fabric_clk`` cycles
   * - ``sample_valid``
     - in
     - 1
     - core
     - west
     - in 400 ps
     - a sample is present
   * - ``sample_sop``
     - in
     - 1
     - core
     - west
     - in 400 ps
     - first PHR sample
   * - ``sample_i``, ``sample_q``
     - in
     - 8 each
     - core
     - west
     - in 400 ps
     - signed I and Q
   * - ``chest_valid``
     - in
     - 1
     - core
     - north
     - in 450 ps
     - estimate beat present
   * - ``chest_last``
     - in
     - 1
     - core
     - north
     - in 450 ps
     - beat 127 of an estimate
   * - ``chest_data``
     - in
     - 64
     - core
     - north
     - in 450 ps
     - taps ``2k`` (bits 31:0) and ``2k+1`` (bits 63:32), each with I in 11:0 and Q in 27:16, and a side field in the
       remaining bits
   * - ``chest_ready``
     - out
     - 1
     - core
     - north
     - out 450 ps
     - a beat is taken when ``chest_valid`` and ``chest_ready`` are high
   * - ``fab_in_valid``, ``fab_in_last``
     - in
     - 1 each
     - fabric
     - east
     - in 1.1 ns
     - configuration stream
   * - ``fab_in_data``
     - in
     - 32
     - fabric
     - east
     - in 1.1 ns
     - configuration stream word
   * - ``fab_in_ready``
     - out
     - 1
     - fabric
     - east
     - out 1.1 ns
     - the block takes the word
   * - ``fab_out_valid``, ``fab_out_last``
     - out
     - 1 each
     - fabric
     - east
     - out 1.1 ns
     - output stream
   * - ``fab_out_data``
     - out
     - 32
     - fabric
     - east
     - out 1.1 ns
     - output stream word
   * - ``fab_out_ready``
     - in
     - 1
     - fabric
     - east
     - in 1.1 ns
     - the fabric takes the word
   * - ``rng_corr_in``
     - in
     - 192
     - core
     - west
     - in 550 ps
     - correlator result bus
   * - ``rng_corr_out``
     - out
     - 192
     - core
     - east
     - out 500 ps
     - the same bus, two cycles later
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - shift: in 2.0 ns
     - shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - shift: in 2.0 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - shift: out 2.0 ns
     - chain outputs

Sample port
-----------

A sample is taken in every cycle in which ``sample_valid`` is high. There is no back-pressure. ``sample_valid`` may be low for
any number of cycles. ``sample_sop`` counts only with ``sample_valid``. While the core is in reset, samples are ignored. After
a core reset, samples are taken from the cycle before ``chest_ready`` first rises.

Channel-estimate port
---------------------

An estimate is 128 beats. ``chest_ready`` comes from a flop, and it is low in the cycle after an accepted beat, so the port takes
a beat at most every second cycle. It is high when the core is out of reset and a bank is free or filling. The port fills one
bank while the other is scanned by the allocator. Bank 0 is taken first when both are free.

The estimate completes with its 128th beat, which must carry ``chest_last``. A ``chest_last`` on an earlier beat ends the
estimate there, and a 128th beat without ``chest_last`` ends it too, after which the port drops every beat up to and including
the next ``chest_last``. Both are framing errors: the estimate is dropped, its bank is free again, the error is counted in the
next status word (``chest_framing``), and the next beat starts a new estimate. The port stays ready while it drops beats.

Each beat also carries a 16-bit side field, made of the four spare bits above each tap's I and Q.

.. list-table::
   :header-rows: 1

   * - Side field bits
     - Beat bits
   * - 3:0
     - 15:12
   * - 7:4
     - 31:28
   * - 11:8
     - 47:44
   * - 15:12
     - 63:60

The side field of beat 0 is ``cfo``, the carrier frequency offset that the engine has measured, signed, in steps of the
carrier phase a sample (a turn is 2^24, so 5041 is 300 kHz). The side field of beat 1 is ``ref_phase``, bits 23:8 of the
phase that the carrier turns from the sample at which the taps were measured to the estimate's reference sample, the first
valid sample that enters the input register at or after the edge at which the last beat is accepted. Send 0 if your taps are
already referred to that sample. The side fields of the other beats are reserved, and the block ignores them. The packet that
takes the estimate's set starts its carrier NCO with that frequency, plus ``carrier_freq``, and with the phase that the carrier
has turned since the taps were measured (``doc/plan.rst``, Carrier phase reference).
From release 1.2 the block follows the newest estimate's phase between packets, from two cycles after its last beat, so
the samples before the SOP that the fingers and the interpolator read carry it too, and a strong path earlier than the
latest kept one no longer costs the first coded bits. The timing loop applies no error for the first 64 rows of the
packet, so ``F`` runs from ``mu_init`` at ``timing_freq`` alone until every finger reads rows of the packet's own grid
(``doc/plan.rst``, Carrier NCO and Detectors and loop filters).

Fabric input stream
-------------------

Configuration packets are 32-bit words with ``fab_in_last`` on the final word. The first word is a command.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode: ``0x01`` write, ``0x02`` read
   * - 15:8
     - ``count``, words to write or read (1 to 16)
   * - 7:0
     - first register address

A write carries ``count`` data words after the command, one register each at consecutive addresses. A read is the command word
alone, and the block answers with a read response packet. Addresses count modulo 256 in both. Writes take effect word by word,
so a short write packet applies the words that it has. A packet whose length does not match its command, or with another
opcode, counts in ``RX_ERRORS``. Its words past the expected length are dropped. Writes to
read-only or unused addresses are ignored, and reads of unused addresses return 0.

``fab_in_ready`` is low in these cases, and writes, reads and ``capture_arm`` writes all wait while it is low.

.. list-table::
   :header-rows: 1

   * - Case
     - ``fab_in_ready`` low
   * - fabric reset
     - while the fabric domain is in reset or its reset handshake is open
   * - core reset, power-on included
     - from the end of the fabric side's hold for the core reset until the fabric side has seen the acknowledge of the
       first configuration copy after that reset (the settling span)
   * - read command
     - until its response's last word is offered on ``fab_out_data``

During a core reset ``fab_in_ready`` stays high in the fabric side's hold, which begins when the fabric side sees the
core's reset request and ends when it sees that request drop, and a write taken then reaches the registers at once. The
settling span follows. The fabric side starts the first copy in the cycle after the hold, the core takes it once its own
reset has ended, and its acknowledge crosses back, so the span is bounded by the synchronizer depths. With ``T_c`` and
``T_f`` the ``core_clk`` and ``fabric_clk`` periods, the steps after the last edge of the hold are these.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - the core sees the hold's end through its two-flop synchronizer and leaves reset
     - 3 ``core_clk``
   * - the core's request synchronizer, held until then, passes the copy's request, and the acknowledge flop follows
     - 3 ``core_clk``
   * - the first ``fabric_clk`` edge after that
     - at most ``floor(6 T_c / T_f) + 1`` ``fabric_clk`` after the hold
   * - the fabric's two-flop synchronizer, then the flop that raises ``fab_in_ready``
     - 2 ``fabric_clk``

A core reset alone therefore keeps ``fab_in_ready`` low for at most ``floor(6 T_c / T_f) + 3`` ``fabric_clk`` cycles
after the hold, 5 cycles at 1.0 ns and 2.5 ns. ``chest_ready`` returns inside the span. When a fabric reset overlaps the
core reset and its handshake ends after the core's, as at power-on, the hold ends with the fabric reset, the core is
already out of reset, and the span starts in the first cycle after the fabric reset. It then lasts at most ``floor(3 T_c /
T_f) + 5`` cycles, 6 cycles at the same clocks, and ``fab_in_ready`` stays low from the fabric reset to the end of the
span. A configuration that you send once ``chest_ready`` is back after power-on thus waits on ``fab_in_ready``.

After a fabric reset alone, ``fab_in_ready`` returns when the fabric domain leaves reset. The fabric domain stays in
reset until the core's acknowledge of its reset request has dropped, not only until the request drops, so the release
takes a round trip through both synchronizers. The request rises at the third ``fabric_clk`` edge after
``fabric_rst_n`` falls. That is at least two ``fabric_clk`` cycles before the fabric side starts to sample the
acknowledge, which is longer than the three ``core_clk`` edges in which the core raises it. Counting the ``fabric_clk``
edges from the first one after ``fabric_rst_n`` rises, the steps are these.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - the reset port's two-flop synchronizer releases the fabric side's handshake
     - edges 1 and 2
   * - the fabric's two-flop synchronizer passes the core's acknowledge, and the fabric side drops its request
     - edges 3 to 5
   * - the core's two-flop synchronizer passes the drop, and the acknowledge flop follows
     - 3 ``core_clk`` edges after edge 5
   * - the first ``fabric_clk`` edge after that
     - edge ``floor(2 T_c / T_f) + 6`` to ``floor(3 T_c / T_f) + 6``
   * - the fabric's two-flop synchronizer, then the flop that raises ``fab_in_ready``
     - 2 ``fabric_clk``

``fab_in_ready`` therefore rises at edge ``floor(2 T_c / T_f) + 8`` at the earliest and at edge ``floor(3 T_c / T_f) + 8``
at the latest, edge 8 or 9 at 1.0 ns and 2.5 ns, and a word offered from the release is taken at the next edge. The two
ends come from the first ``core_clk`` edge after edge 5, which can follow it at once or a whole ``T_c`` later. These
edges hold for a fabric reset that starts after any core reset has left the core's reset synchronizer and meets no core
reset until ``fab_in_ready`` returns. A core reset that starts inside the fabric reset's handshake clears the
acknowledge early. Such overlaps are described under Output stream.

A reset port may be asserted again before its domain's reset handshake has ended. Each domain's reset request is
four-phase: it rises only while the other side's acknowledge of the previous request is seen low. A port reset that comes
after the request has dropped, while the domain waits for that acknowledge to drop, keeps the domain in reset, and the
request rises again once the acknowledge has dropped, so that the other side holds again for the latest reset. The domain
then leaves reset at the end of that second handshake, and the edges above count from it.

``CORE_RESETS`` counts the fabric side's holds for a core reset. A core port reset asserted again before the core's request
has dropped falls in the same hold and counts once, and one asserted after the request has dropped gives a second hold and
counts twice. Each hold sets the core flag of a reset report. The two holds give one report when the second begins before
the output has started the report of the first, for instance while the output is stalled inside another packet.

Registers
---------

All registers are 32 bits in the fabric domain. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Description
   * - 0x00
     - ``CTRL``
     - 0: ``rx_enable``, 1: ``capture_arm``
     - 0x1
     - ``capture_arm`` is write-1 to arm, and reads 0
   * - 0x01
     - ``CARRIER_FREQ``
     - 23:0
     - 0
     - ``carrier_freq``, signed, phase step per sample (a turn is 2^24), added to the ``cfo`` of every estimate
   * - 0x02
     - ``TIMING_FREQ``
     - 15:0
     - 0
     - ``timing_freq``, signed, fraction step per sample (a sample is 2^16)
   * - 0x03
     - ``MU_INIT``
     - 15:0
     - 0x8000
     - ``mu_init``, the timing fraction of the SOP row. From release 1.2 the timing loop applies no error for 64 rows
   * - 0x04
     - ``LOOP_GAINS``
     - 4:0 carrier ``kp``, 12:8 carrier ``ki``, 20:16 timing ``kp``, 28:24 timing ``ki``
     - 0x0F09_0D05
     - loop filter shifts (carrier 5 and 13, timing 9 and 15)
   * - 0x05
     - ``SCALING``
     - 3:0 ``combine_shift``, 11:8 ``soft_shift``, 20:16 ``burst_length``, 27:24 ``finger_count``
     - 0x0N02_0708, with N = ``NUM_FINGERS``
     - ``burst_length`` 2 to 16, ``finger_count`` 1 to ``NUM_FINGERS``
   * - 0x06
     - ``SCRAMBLER_SEED``
     - 14:0
     - 0x7FFF
     - scrambler start state
   * - 0x07
     - ``CAPTURE_TRIGGER``
     - 15:0
     - 0
     - sample of the packet at which capture starts
   * - 0x10
     - ``DROP_WORDS``
     - 31:0
     - 0
     - FIFO words that core resets flushed unsent, words written just before a reset included (read only)
   * - 0x11
     - ``DROP_PACKETS``
     - 31:0
     - 0
     - output packets closed by a flush (read only)
   * - 0x12
     - ``CORE_RESETS``
     - 31:0
     - 0
     - core resets seen by the fabric domain (read only)
   * - 0x13
     - ``RX_ERRORS``
     - 31:0
     - 0
     - malformed configuration packets (read only)
   * - 0x14
     - ``ID``
     - 7:0 ``NUM_FINGERS``, 31:16 0x5A52
     - 
     - block identity (read only)

After any write to 0x00 to 0x07, and after a core reset, the fabric domain copies registers 0x00 to 0x07 to the core. A write
that arrives while a copy is in flight is sent in a further copy. The core applies a copy between packets (``doc/plan.rst``),
so a write during a packet takes effect for the next packet. ``capture_arm`` travels as a toggle. Arms applied before the
same accepted SOP arm one capture. The core takes the first copy after its reset only as the reference for that toggle, so
an arm that travels in it is lost. The outcome of an arm around a core reset is given under Where requests meet.

Outside resets, the time from a write to the core's copy of it is bounded by the synchronizer depths. Counting
``fabric_clk`` edges from the one that takes the word, at which the register changes, the steps are these. As for the
settling span, the first edge after a change is taken as the one that passes it.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - the fabric side starts a copy that carries the word, when no copy is in flight
     - by edge 2
   * - otherwise the copy in flight, which started at edge 0 or before, completes first. The core's two-flop synchronizer
       passes its request and the acknowledge flop follows, then the fabric's passes the acknowledge and the request drops
     - by edge ``floor(3 T_c / T_f) + 3``
   * - the same handshake for the drop, after which the fabric side starts the copy that carries the word
     - by edge ``2 floor(3 T_c / T_f) + 6``
   * - the core's two-flop synchronizer passes that copy's request, and the core takes the copy
     - 3 ``core_clk`` edges after the copy starts

The copy can be applied from the cycle that begins at that ``core_clk`` edge, which comes at most ``2 floor(3 T_c / T_f) +
6`` ``fabric_clk`` edges and then 3 ``core_clk`` edges after the write, 8 and 3 edges or 23 ns at 1.0 ns and 2.5 ns. The
core applies it in the first such cycle with no packet in progress and no SOP at the port, and every stage uses the new
values from the next cycle on. A write therefore reaches a packet when its copy can be applied in a cycle before the
packet's SOP.

Output stream
-------------

The block sends packets of 32-bit words with ``fab_out_last`` on the final word. ``fab_out_valid`` stays high until the word is
taken, and the data does not change meanwhile. Packets never interleave. When the output is idle, a reset report goes first, then
a read response, then a packet from the FIFO. The first word is a header, and its bits 31:28 give the type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Words after the header
   * - 1
     - data
     - ``ceil(LEN / 4)`` data words, then the status word
   * - 2
     - capture
     - two words for each record (bits 63:32 first), then the status word
   * - 3
     - status
     - the status word
   * - 4
     - reset report
     - ``DROP_WORDS``, then ``DROP_PACKETS``
   * - 5
     - read response
     - ``count`` register values

The reset at power-on, with both reset ports asserted, is reported too, so the stream always starts with a reset report with
both flag bits set (``0x40000003``), and ``CORE_RESETS`` reads 1 after it. A capture packet reports 0 octets and has no PHR
word.

When the two domains' resets overlap, each flag still reaches the stream, but the number of reports depends on the phase.
A fabric reset that ends inside the fabric side's hold for a core reset gives either one report ``0x40000003`` or
``0x40000002`` followed by ``0x40000001``. A fabric reset that starts while the core's report is being sent, up to about six
``fabric_clk`` cycles after a core reset, cuts that report like any other packet, and the core flag may then be lost, so
the stream shows ``0x40000002`` alone. In every case the next packet carries packet number 1. After a core reset that ends
inside the hold for a fabric reset, ``fab_in_ready`` is high in the first cycle after the fabric reset, no settling span
follows, and an arm taken in that cycle is applied. A ``no_set`` status word of a SOP taken while the
fabric side holds for a core reset is sent after the hold.

Status words leave in the order of the events that make them, after a long ``fab_out_ready`` stall too. The event of a
packet's status word is the packet's end or its abort, and the event of a ``no_set`` status word is its skipped SOP. A packet
owns the output from the cycle in which it writes its first word into the FIFO (its PHR word or first capture record) until
its status word is written. A ``no_set`` word that arises while a packet owns the output follows that packet's status word,
because the packet's words are already in the FIFO and every status word ends a packet. Until the status words ahead of it have
left, a packet that has not yet written a word holds back its PHR word, and its capture waits for an empty FIFO. A packet with
a PSDU writes its PHR word in the cycle after its PHR check gives the result, unless it holds it back. The ``no_set`` word of a
SOP skipped in the cycle of the result or earlier therefore goes ahead of the packet, and that of a SOP skipped later follows
the packet's status word. The order holds for SOPs one cycle apart.

.. list-table:: Order of status words
   :header-rows: 1

   * - Events
     - Words in the stream
   * - SOP skipped while packet ``n`` owns the output (in mid-PSDU)
     - ``n``, then ``no_set`` ``n``
   * - SOP skipped before packet ``n`` has written a word (during its PHR), then the SOP of packet ``n + 1``
     - ``no_set`` ``n``, then ``n`` (``aborted``)
   * - SOP of packet ``n + 1`` that aborts ``n``, then a skipped SOP
     - ``n`` (``aborted``), then ``no_set`` ``n + 1``
   * - packet ``n`` ends in the cycle in which a SOP is skipped
     - ``n``, then ``no_set`` ``n``
   * - two skipped SOPs
     - both ``no_set`` words, in the order of the SOPs

A ``no_set`` word carries the number of the packet in progress at the skipped SOP, so it can come before or after that
packet's status word. An abort and a skipped SOP never fall in one cycle, since a cycle carries one SOP. Up to release 1.2 the
status word of a packet aborted during its PHR could leave ahead of the ``no_set`` word of a SOP skipped a few cycles before
the abort (``doc/plan.rst``, Known weaknesses).

Header bits 27:0 are the 13 corrected PHR bits (12:0) for a data packet, bit 0 set after a core reset and bit 1 set after a
fabric reset for a reset report, and the address (7:0) and count (12:8) for a read response. They are 0 otherwise. A data word
holds four PSDU octets, the first in bits 7:0, and the last word is padded with zeros. Each word of a read response carries
its register's value when the word is loaded for the stream, so a counter can have moved since the command was taken.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``phr_corrected``: one PHR error was corrected
   * - 1
     - ``phr_error``: the PHR could not be corrected and the packet ended
   * - 2
     - ``aborted``: a new SOP ended the packet
   * - 3
     - ``no_set``: a SOP found no staged finger set and was skipped
   * - 4
     - ``overflow``: data words were lost because the FIFO was full
   * - 5
     - ``flushed``: the fabric side closed the packet after a core reset
   * - 6
     - ``capture``: the packet is a capture
   * - 7
     - ``chest_framing``: an estimate framing error since the last status word was written
   * - 11:8
     - finger sets replaced since the last status word was written (saturating at 15)
   * - 15:12
     - status words lost since the last status word was written, for lack of room while the output was stalled, or as a
       second close that found the core's holding register taken (``doc/plan.rst``, Packets) (saturating at 15)
   * - 26:16
     - PSDU octets delivered in this packet
   * - 31:27
     - packet number, modulo 32: the count of accepted SOPs since the core reset, this packet's own included. A ``no_set``
       status word carries the count at the skipped SOP.

FIFO words
~~~~~~~~~~

The core writes 64-bit words into the FIFO, and the fabric side builds the stream from them. Bits 63:62 are a tag.

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Stream
   * - ``00``
     - PHR: bits 12:0 the corrected PHR bits
     - starts a data packet, sent as its header
   * - ``01``
     - data: bits 31:0 four octets
     - a data word
   * - ``10``
     - status: bits 31:0 the status word
     - ends the packet, or is a status packet alone
   * - ``11``
     - capture record
     - two words, preceded by a capture header if it starts a packet

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SOP while a packet is in progress, with a staged set
     - the current packet ends with ``aborted``. Octets already sent stay, and its status word counts them. An abort while a
       decoded block is being written out keeps the octets written so far. The new packet starts. A SOP in the cycle in
       which the PHR check of a packet with a PSDU gives its result aborts that packet after its PHR word, so it ends as a
       data packet with 0 octets.
   * - SOP with a staged set after the last pulse of a packet that ends with its PHR (``LEN`` 0 or ``phr_error``),
       before its check gives the result
     - the packet is still in progress and ends with ``aborted``. The decoder is cleared before the result, so the
       packet writes no PHR word, and its status word, without ``phr_corrected`` or ``phr_error`` and with 0 octets,
       is sent as a status packet. A SOP in the cycle of the result does not abort the packet, which ends with the
       check's outcome.
   * - SOP with a staged set after the last pulse of a packet with a PSDU, before its status word
     - the packet is no longer in progress and is not aborted. Its last octets and its status word are written as usual,
       and the new packet's words follow that status word (``doc/plan.rst``, Packets). A configuration copy that can be
       applied in a cycle after the last pulse and before the SOP reaches the new packet
   * - SOP with no staged set
     - skipped, a status packet with ``no_set`` is written, and a packet in progress goes on
   * - estimate completes while a set is staged
     - the new set replaces the staged one 400 cycles later, and the replacement is counted
   * - estimate arrives while the allocator scans the other bank
     - it fills the free bank, and its scan starts when the allocator is free
   * - both banks busy
     - ``chest_ready`` stays low, unless the port is dropping the beats of a broken estimate
   * - core reset in the middle of an estimate
     - the bank is cleared. If the engine resumes with the remaining beats, they end with ``chest_last`` before the 128th
       beat and are dropped as a framing error, and the next estimate is taken whole
   * - configuration write during a packet
     - the fabric register changes at once, and the core applies the copy as Registers gives it, once the packet is no longer
       in progress (``doc/plan.rst``, Packets)
   * - ``capture_arm`` with data queued in the FIFO
     - capture starts at the trigger or in the first later cycle in which the FIFO is empty, and the stamps show the delay
   * - ``fab_out_ready`` held low
     - the FIFO fills. A data word that finds 63 words in the FIFO is lost, the status word gets ``overflow``, and the octet
       count covers the words written. The last place is kept for the status word. With the output idle before the stall,
       66 words are held: 64 in the FIFO, one in its read register and one in the stream output register. A PHR word that
       finds 63 words in the FIFO is lost, even while it is held back. A packet whose PHR word is lost loses all its words
       and ends as a status packet with ``overflow``. Status words that find the FIFO full wait in the core, which holds
       five of them in event order. A packet's status word takes its place when the packet ends or writes its first word,
       whichever comes first, and a ``no_set`` word when its SOP is skipped. A word that finds all five places taken is
       lost, and the count of lost ones goes into the next status word that is written. A packet that owns the output
       always has its place, which is one of the five. When a packet end and a skipped SOP find one place, the packet's
       word takes it.
   * - read command while a response is waiting
     - ``fab_in_ready`` is low until the response's last word is offered on ``fab_out_data``
   * - core reset in mid-traffic
     - see ``doc/plan.rst``, Resets. The output packet in progress is closed with ``flushed``, then a reset report is sent.
       The fabric side closes it at once, so a capture packet can end between the two words of a record. Read a
       flushed capture's records only up to its last whole one.
   * - fabric reset in mid-traffic
     - the output packet is cut without ``fab_out_last`` or a trailer, and you should discard it when the reset report
       follows. The FIFO is flushed on both sides, and the core writes nothing more of a packet that it had accepted, the
       packets still being decoded and a close waiting in its turn included, but status packets already waiting in its
       five places follow the reset report (``doc/plan.rst``, Resets). The input packet in progress is dropped.
   * - first cycle after a reset ends
     - a port that is ready in that cycle takes the transfer. A sample with ``sample_sop`` in the first cycle after a core reset
       finds no staged set.
   * - ``capture_arm`` taken during a core reset, up to the last edge of the fabric side's hold
     - lost. It travels in the first copy after the reset, which the core takes only as its reference. This holds for the
       arm taken at the last edge of the hold too, which reaches the crossing together with the start of that copy.
   * - ``capture_arm`` offered in the settling span after a core reset
     - not taken in the span. The write waits on ``fab_in_ready`` and is taken in the first cycle after it returns.
   * - ``capture_arm`` taken after the settling span
     - applied at the next packet boundary, as at any other time
   * - core reset while the core holds an arm that it has not applied or used
     - the arm is lost with the core's state
   * - fabric reset while an arm is on its way to the core
     - the arm is lost, since the default configuration replaces the copy
