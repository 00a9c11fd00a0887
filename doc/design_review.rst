Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. R12 to R15 came
from a second pass of the same kind after the first full layout, and were fixed in the plan, the model and the RTL. R16 to
R18 came from the review of the change for release 1.2, and were fixed before it was made. R19 and R20 came from the review of
release 2.0, and were fixed in its plan before the RTL changed. R21 to R24 came from the review of release 2.1's clock gating,
and were fixed in its plan before the RTL changed. R25 to R28 came from the review of release 2.2's spare cells and bench
cases, and were fixed in its plan before the layout changed. R29 and R30 were found by release 2.2's new bench cases and
proof on release 2.1's RTL. R29 was fixed in release 2.2's RTL, and R30 is fixed in part: at the specified clocks, and at
any clocks with one reset of each port or with resets apart; the case that remains is open. R31 to R34 were found in release
2.2 by cases worked through its documents, and were fixed in release 2.3's RTL, constraints views and bench. R35 and R36
were found in release 2.3 the same way, and were fixed in release 2.4's RTL and bench. Every other fault
below was shown with a
failing case and fixed. The last column names the bench run (``tb/README.rst``) or the run record
(``runs/``) that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The allocator scanned the bank from SOP, so the fingers got their taps about 67 cycles after the first PHR sample.
       About 30 pulses were combined with zero taps, and at two pulses per coded bit SECDED failed on every packet.
     - The allocator scans a bank as soon as its estimate completes and stages a finger set 400 cycles later, which the next
       SOP loads. A SOP with no staged set is reported and skipped.
     - bench run ``lead``: estimate completing exactly 400 cycles before its SOP, and one completing 399 cycles before
   * - R2
     - high
     - With delays counted from the window end, the newest finger had delay 10 or more and the loop took 28 cycles while the
       latency assertion still passed.
     - Finger delays count from the latest kept tap, so the newest finger has delay 0. An assertion checks it at every
       allocation.
     - bench run ``window``: latency measured with the strongest path at the start and at the end of the window
   * - R3
     - high
     - Estimates were paired with packets by arrival order, so after a missed SFD every later packet used the previous
       packet's estimate.
     - A newly staged set replaces an unused one and is counted, and each SOP takes the newest staged set.
     - bench run ``pairing``: an estimate with no SOP, then an estimate and its packet, decoded clean
   * - R4
     - high
     - A core reset shorter than a fabric period could be missed by the fabric side. The FIFO write pointer returned to 0
       while the read pointer did not, so stale words left with broken framing.
     - A domain entering reset holds its internal reset until the other domain acknowledges, and both FIFO sides flush
       together. Resets last at least two cycles of their own clock.
     - bench run ``core_reset``: minimum-width core resets at several ``fabric_clk`` phases in mid-traffic
   * - R5
     - high
     - A core reset with ``fab_out_ready`` low flushed queued packets without trace, and the drop counter in the core domain
       was cleared by the same reset.
     - The fabric side closes an open packet with a flushed trailer and sends a reset report. Drop counters live in the
       fabric domain. The configuration is sent to the core again after a core reset.
     - bench runs ``core_reset`` and ``fabric_reset``, each with a transfer in the first cycle after the reset ends
   * - R6
     - medium
     - A capture record needed 66 bits of a 64-bit FIFO word, and 64 records at one a cycle overflowed a FIFO that drains
       one word in 5 ns.
     - A record is one 64-bit word with a 2-bit tag, 13 phase bits and a 6-bit stamp. At most 48 records are taken, only
       while the FIFO is empty, in place of the packet's PSDU output.
     - bench runs ``workload`` (latency capture) and ``capture_stall``
   * - R7
     - medium
     - A beat carries two taps but a bank stores one word a cycle, so 128 back-to-back beats left 128 taps unstored.
     - The port takes at most one beat every second cycle, with ``chest_ready`` from a flop.
     - bench run ``pairing``: estimates written with ``chest_valid`` held high
   * - R8
     - medium
     - Stalling every stage on an invalid cycle delayed about 3.5% of pulses by a cycle, so the 22-cycle path became 23.
     - No stage stalls. Invalid cycles travel as bubbles, and the NCOs, delay line and strobe advance on valid samples only.
     - bench run ``bubbles``: latency measured with an invalid cycle inside the measured path
   * - R9
     - medium
     - A mu wrap moved the sample grid by one row, so fingers straddling that row were half a chip apart for up to 40
       samples, about 40 times in a 1 ms PSDU at 40 ppm.
     - The timing NCO marks the wrap row, each finger adjusts its delay by one row while the mark is in its span, and
       hysteresis keeps wraps 64 rows apart.
     - bench run ``wraps``: long packets at +40 and -40 ppm, bit-exact with the model and decoded clean
   * - R10
     - high
     - The unit estimates summed to about 54,000 cells before buffering, above the 51,000 placed, and the outline assumed
       0.074 um2 for the average non-flop cell.
     - The ACS array is folded to 16 units over 4 cycles. The outline is sized from the floorplan's netlist with scan flops,
       and ``NUM_FINGERS`` is set from the trial synthesis. The fixes of R12 to R15 later added about 1,900 cells, so at 7
       fingers the block measures 48,257 synthesized and 55,403 placed cells (sign-off run 6), 9% above the plan. The
       finger count stays 7.
     - ``runs/trial-synthesis.rst``, the floorplan utilization in ``runs/`` and ``runs/closure.rst``
   * - R11
     - medium
     - With ``scan_en`` held by case analysis in both modes, its tree to every scan and clock-gate enable was never timed.
     - In ``shift``, ``scan_en`` is free and held to a 2.0 ns input budget at 200 MHz.
     - ``shift`` mode timing in the sign-off run and in ``signoff run --early`` in CI
   * - R12
     - high
     - The carrier NCO restarted at phase 0 at each SOP with the programmed frequency, while the taps held the carrier phase
       of the time they were measured. At 300 kHz the carrier turns 108 degrees in 1 us, and the phase detector is stable
       at 0 and 180 degrees. With taps measured 2 us before the SOP the model decoded a wrong ``LEN`` and lost the packet.
     - Each estimate carries its carrier offset and a reference phase in the side fields of beats 0 and 1. A phase
       accumulator follows the carrier from the estimate's reference sample, and the SOP loads the NCO's phase and frequency
       from the taken set's.
     - bench run ``channel``: taps 2 us old at +300 kHz, then packets with a 41-sample spread and at -300 kHz
   * - R13
     - medium
     - The delay line had 64 rows, but a finger at delay 63 needs delay 64 while a forward wrap's mark lies in its span. It
       was clamped to 63 and read the wrong grid point for up to 63 rows after the wrap.
     - The delay line has 65 rows and the write pointer counts modulo 65. The 65th row is the one written in the next cycle.
     - bench run ``window``: a finger at delay 63 across a forward wrap two rows after its SOP row
   * - R14
     - medium
     - With ``fab_out_ready`` low over several packets, the core held five status words, and a sixth was dropped without a
       trace.
     - A status word that finds no room is counted, and the count goes into the next status word that is written.
     - bench run ``config``: eight short packets behind a full FIFO, three status words lost and counted
   * - R15
     - high
     - An estimate always ended after 128 beats. An engine that resumed an estimate after a core reset misaligned that bank,
       the next estimate and every one after it.
     - An estimate completes only with ``chest_last`` on its 128th beat. A short or unterminated estimate is dropped up to its
       ``chest_last`` and counted as a framing error.
     - bench runs ``errors`` (a resumed tail and an unterminated head) and ``core_reset`` (a reset in mid-estimate, resumed)
   * - R16
     - medium
     - Following only the staged set does nothing at the minimum lead that the interface allows: in the ``lead`` case the
       last beat is taken in cycle 354, the set is staged in cycle 754 and the SOP comes in the same cycle, so the 67
       samples before the SOP keep the free-running phase, as in release 1.1.
     - Between packets the NCO follows the newest set: from two cycles after the estimate's last beat the ``R`` of the bank
       that the allocator builds, then the staged set's ``R``, which continues it. ``P`` takes ``R`` as it stands in each
       cycle, one sample's step behind the value that ``R`` takes at that edge, which the first form named. With the
       bank's adders ahead of the phasor lookup, the ECO's placed paths into the phasor missed by 463 ps at SS.
     - bench run ``channel``: early-path packets at the 400-cycle lead and at a longer one; ``make model-fault``
       (``make eco2-model-fault`` in release 1.2)
   * - R17
     - medium
     - With the phase right, an early path's mid-pulse rows on the previous timing grid (offset 0.9 sample) give a timing
       error of one sign for every pulse that reads them. At a 63-sample spread 32 pulses read those rows, and at a timing
       ``kp`` of 9 the proportional term alone moves ``F`` by about 0.46 sample.
     - Timing errors are not applied until the sample count of the row at the combiner output reaches 77, rows 0 to 63 at
       full rate, or the PHR has been checked.
     - bench run ``channel``: early-path packets at grid offsets of about 0, +0.9 and -0.9 samples, with ``mu`` checked
       in their capture records; ``make model-fault`` (``make eco2-model-fault`` in release 1.2)
   * - R18
     - low
     - The first form also loaded ``f_pkt`` while following. That changes 24 more register inputs and has no visible
       effect, since following ends only at a SOP, which loads ``f_pkt``, or at a reset.
     - ``f_pkt`` loads only at an accepted SOP.
     - the ECO's comparison with the resynthesized RTL (``make eco2-plan`` in release 1.2) and the sign-off's equivalence
       check of release 1.2
   * - R19
     - high
     - The first form dropped every arm from the start of the fabric's hold until the acknowledge of the first
       configuration copy after a core reset. Power-on is a core reset with the fabric reset overlapping it, so the arm of
       the workload's latency capture, written right after power-on, was dropped: the capture became a data packet, the
       ``workload``, ``bubbles``, ``window`` and ``capture_stall`` runs failed, and the loop latency was not measured.
     - ``fab_in_ready`` stays low from the end of the fabric's hold for a core reset, power-on included, until the
       fabric has seen that acknowledge. Arms taken before the span are taken in reset and lost, none is taken in it, and
       every arm taken after it is applied. ``doc/interface.rst`` gives the span's bound (Fabric input stream).
     - bench run ``core_reset``: an arm at every ``fabric_clk`` edge across the end of a core reset at three phases of
       ``fabric_clk``, and with a fabric reset; bench run ``workload``: the power-on configuration waits on
       ``fab_in_ready`` and its arm is applied; ``make fault-2.0``
   * - R20
     - medium
     - The first form put every status word in event order. A SOP skipped while packet 5 owns the output makes
       ``no_set(5)`` before ``close(5)``, but packet 5's words are already in the FIFO, so the ``no_set`` word would land
       inside packet 5. The fabric side takes any status-tagged word as the trailer, so packet 5 would end with a
       ``no_set`` status of 0 octets and its own status word would follow as a packet of its own.
     - Event order holds for words outside an open output packet. A ``no_set`` word that arises while a packet owns the
       output follows that packet's status word. The order of a close and a skipped SOP in the same cycle is stated
       (Output stream in ``doc/interface.rst``).
     - bench run ``capture_stall``: a SOP skipped in mid-PSDU, a SOP skipped during a PHR then an accepted SOP three
       cycles later, an accepted SOP then a skipped SOP three cycles later, each with the output running and under a
       ``fab_out_ready`` stall that fills the core's queue, and two skipped SOPs back to back; ``make fault-2.0``
   * - R21
     - high
     - The first form gated a group by its load condition OR-ed with the domain's reset, and dropped every other synchronous
       clear. In ``zrx_config_cdc`` the shadow copy and its toggle state load on a receive and clear on ``core_peer_reset``.
       A fabric reset alone does not raise ``core_rst``, so the clear got no edge: the old copy was applied at the next
       boundary while the fabric registers read back defaults, and a toggle left at 1 armed a capture that nobody asked for.
       In ``zrx_psdu_out`` the octet packing count kept its count through the FIFO flush and misaligned the next packet.
     - A gate's enable is the OR of every condition under which any register of its group is assigned, every clear
       included. Each unit that gates a group is proved equal to its release 2.0 form.
     - ``make check-gating-proofs`` (every gated unit, from reset with free inputs, the gate with its cell model);
       ``make test-gating-proofs`` (a dropped ``core_peer_reset``, FIFO flush, decoder clear and load terms found);
       ``make lockstep`` and ``make lockstep-fault`` (the dropped ``core_peer_reset`` fails the ``fabric_reset`` run and
       every random seed)
   * - R22
     - medium
     - The clock tree step found the SRAM clock pins on the clock port nets and hung each on a leaf buffer. Behind a gate the
       pins are on the gate's net, so the step found nothing, and the ICGx1 (not resized, as the ICG cells are kept out of
       repair) would drive a 25 fF pin with about 179 ps of delay and 357 ps of slew at SS, against the 320 ps limit.
     - The SRAM gates stay on the tree while it is built, and the builder places each beside its pin, where the release
       2.0 memory buffer stood, with a buffer of the tree below it driving the pin. The step then finds each pin behind its
       gate, adds a leaf buffer where a gate drives its pin itself, and stops on a gate far from its pin. The clock check
       measures the SRAM pins with the registers.
     - ``make check-clocks`` with the SRAM pins listed; slew and arrival at the SRAM pins in ``runs/release-2.1.rst``
   * - R23
     - medium
     - The first form gated the finger pipelines outside a tracked packet. They load in every cycle in release 2.0, so the
       exact rule gives them no gate, and gating them on tracking froze ``comb_i`` and ``comb_q``, which the capture
       records read for 24 cycles after tracking ends in ``capture_stall``.
     - Only groups with a load enable are gated by the rule. An idle gate on the finger pipelines and the combiner was
       studied and left out: the capture records can show rows that passed the fingers before any core register shows
       the arm (Idle gating of the fingers and combiner).
     - bench run ``capture_stall`` and ``make lockstep``; the study's trial gate failed a random lockstep seed
   * - R24
     - medium
     - The first form's only goal, ``power_mw`` at most 32.7 mW, is met by the macro model alone: the fakeram views charge
       about 14.5 mW of clock-pin energy on every edge, so gating the macros meets it while the standard cells' power may
       rise.
     - The standard cells' power, ``power_mw - macro_power_mw``, is a goal of its own at 0.75 times release 2.0's
       (15.85 mW), and it binds. The total stays a goal, and the records give the macros' part apart, as the model's.
     - the goals check of the release sign-off; the breakdowns in ``runs/power-2.0.rst`` and ``runs/release-2.1.rst``
   * - R25
     - high
     - Spares made after global placement are in the database when the clock tree step sweeps dead cells, which keeps only
       cells that drive a port, a macro or a ``dont_touch`` cell. Spare flops cannot be ``dont_touch``, since the tree
       builder stops on them, so the sweep would remove every one, and the flow's ``check_setup -no_clock`` fails on every
       tied spare clock pin.
     - The islands are made after the sweep, at the end of the clock tree step, and every later stage counts the spares by
       their pins and stops on a loss. The flow's timing checks and the project's clock, scan, slice and floorplan checks
       recognize a spare by its tied pins. Equivalence and the sign-off command's early checks ran on a placed database
       with spares before the layout went on.
     - the spare count in every stage's log from the clock trees on; ``make test-check-spares``, ``make test-checks``,
       ``make test-check-floorplan`` and ``make test-own-checks`` (a removed spare, a spare clock on an undriven net, a
       spare on a clock net off the chains, a spare in a slice column); ``runs/release-2.2.rst``
   * - R26
     - high
     - An ECO that takes a spare flop's clock from the nearest leaf net may land below one of the 139 clock gates (57% of
       the registers are gated, at duties of 0.002 to 0.011 in the output and configuration units), so the new register
       loads only when that group does. Its scan inputs stay tied, so it joins no chain, and checks that leave spares out by
       name keep leaving it out. A spare clock gate hung on a leaf would add about 60 ps against the 10.7 ps of skew left.
     - A used spare flop takes an ungated leaf net of its domain, or a gated one only where the gate's enable covers its
       loads, and is stitched into its chain in metal. Each island's nearest ungated leaf net of each clock and its
       arrival at SS are listed. The checks find spares by their tied pins, and no clock gate is a spare.
     - ``make spare-islands`` and the island table in ``runs/release-2.2.rst``; ``make spare-binding``
   * - R27
     - medium
     - Sizing the spares from the patches' gate counts misses the repair cells. Release 1.2 placed 74 gates and 76 repair
       buffers and inverters, since three of its selects drive 24 gates each, and a metal-only ECO can add none. Its gates
       lay at the carrier NCO, phase reference and phasor registers, outside the listed dense regions, and its first
       placement missed setup by 9.8 ps when gates moved off their nets.
     - The mix counts the placed cells of both patches, repair cells at their sizes included. The loop path's units join
       the dense regions. The binding analysis runs on the 2.2 layout, anchored on register names, and gives each bound
       net's distance and estimated wire delay at SS against its path's slack.
     - ``make spare-binding`` on the release 1.1 and 1.2 patches, in ``runs/release-2.2.rst``
   * - R28
     - medium
     - The bench has the twelve runs that the sign-off command allows, so new cases join existing runs. The own check that
       runs release 2.0's reversed fixes requires exactly the runs whose streams differ from release 1.2 to fail, so a
       16-word write added to ``config`` would make it fail with no RTL change, and the lockstep and the gating proofs,
       compared with release 2.0, would break on any RTL fix.
     - Checks pinned to an earlier release move their reference with a written reason. Each new case states its expected
       outcome on the older RTL, the lockstep and the gating proofs take release 2.1, the cycles that any fix changes are
       named, and each own mutant proof's patch is seen to apply. New cases stay out of ``workload``.
     - ``make fault-2.0``, ``make lockstep``, ``make check-gating-proofs`` and ``make check-mutant-proofs`` in ``make
       check``; the reference table in ``runs/release-2.2.rst``
   * - R29
     - high
     - A fabric reset of two ``fabric_clk`` cycles, then a core reset of two ``core_clk`` cycles 4 ``fabric_clk`` cycles
       later, while the fabric's reset handshake is still open. The core's port reset clears its acknowledge early, and
       the core then acknowledges the request that its synchronizer still holds a second time. The fabric domain leaves
       reset for one cycle and enters it again, which clears a register written in that cycle, the core flag of the
       pending reset report and the settling span, and an arm taken at the last edge of the hold arms a capture.
     - Each domain's reset stays released once its handshake has ended (``zrx_reset_ctrl``), so a late acknowledge
       cannot bring it back.
     - bench run ``core_reset``, the eleventh overlap trial, which fails on release 2.1; ``make check-reset-proof``, which
       finds the capture armed on release 2.1 with one reset of each port, and on release 2.2 proves the arm outcomes
       with one reset of each port at a time (``arms-once``) and with resets apart (``arms-apart-clocks``)
   * - R30
     - high
     - With the free reset ports of ``make check-reset-proof``, a second reset of the core that comes while the handshake of
       its first is still open makes the core take the standing acknowledge of the first request for the second. The core
       leaves reset before the fabric side has held for its latest reset, takes the copy that the fabric sends after the
       first hold as its reference, and an arm taken at the last edge of the second hold arms a capture. A fabric port
       reset in the middle of the core's handshake clears the acknowledge early in the same way. With a ``core_clk``
       slower than ``fabric_clk`` a fabric reset can also clear a copy's arm toggle before the core takes it.
     - Fixed in part in release 2.2 (``zrx_reset_ctrl``, ``zrx_config_cdc``). Each side's reset request is strictly
       four-phase: it rises only while the acknowledge of its last request is seen low, and a port reset that comes while
       the side waits for that acknowledge to drop is kept, and raises the request again once it has dropped, so the other
       side holds again after the latest reset. The acknowledge synchronizer follows the acknowledge in that wait instead
       of being held clear. The fabric side clears the held copy's arm toggle in a fabric reset only once the core has
       acknowledged the reset. Open: with free reset ports and clocks outside 2 or 3 ``core_clk`` rises in every
       ``fabric_clk`` period, a port reset of the acknowledging side still clears its acknowledge, and in the traces read,
       with the acknowledging side's clock fast against the other's, it then acknowledges again a request that the other
       side has just dropped and holds once more after the other domain has left its reset (``arms`` and ``span``). A fix
       needs a note of each port reset across the crossing, which a study on release 2.2 tried without deciding its proofs
       in time.
     - ``make check-reset-proof``: ``arms-clocks`` and ``span-clocks`` (free reset ports at 2 or 3 ``core_clk`` rises in
       every ``fabric_clk`` period), ``arms-once-free`` (one reset of each port, free clocks) and ``arms-apart`` (resets
       apart, free clocks) hold on release 2.2, and all but ``arms-once-free``, a new job, gave counterexamples on the
       release 2.2 RTL before the fix; ``arms`` and
       ``span`` (free clocks, free reset ports) are the known misses that must still fail; ``make check-mutant-proofs``
       proves mutant 22 equal
   * - R31
     - high
     - Burst length 2, a packet of ``LEN`` 40 and the next SOP, with a staged set, 100 valid samples after its last pulse,
       as the integration notes allow. The receive control kept the packet in progress until its last octet had been
       decoded, up to 300 cycles after the last pulse, so the SOP aborted it, cleared the decoder and cut its last
       traceback: 24 of its 40 octets and ``aborted``. From 68 valid samples after the last pulse every packet with a
       PSDU was cut, up to 121 samples after at ``LEN`` 10 and 285 at ``LEN`` 100.
     - A packet with a PSDU stops being in progress at its last pulse (``zrx_rx_ctrl``). Its last traceback, octets and
       status word complete behind the next packet: the next packet restarts the despreader and the ACS at its first
       pulse, writes its survivor words after the previous packet's, and starts its PHR traceback only once the previous
       status word has been written (``zrx_viterbi_traceback``); a close that comes meanwhile waits in a holding register.
     - bench run ``config``: SOPs 68 valid samples after the last pulse of packets of ``LEN`` 10, 40, 100 and 1023, which
       release 2.2 fails at the first of them
   * - R32
     - high
     - As in R31, with ``SCRAMBLER_SEED``, a ``capture_arm`` or a cleared ``rx_enable`` written during the first packet.
       The core applied a copy only with no packet in progress, which the decoding of the first packet kept up to the next
       SOP, so the next packet ran with the old seed, the capture went to the packet after it, and the SOP was accepted.
       Capture records and the trigger count ran on after the last pulse for the same reason.
     - The same end of progress at the last pulse, which the application of copies, the capture records and the trigger
       count take from ``zrx_rx_ctrl``.
     - bench run ``config``: the three writes, each reaching the packet right after the one it was written in; bench run
       ``capture_stall``: the last capture's records stop at its last pulse
   * - R33
     - medium
     - Burst length 2, a packet of ``LEN`` 150 decoded into the FIFO under a stall (40 words), the stall released, and a
       core reset k ``fabric_clk`` cycles later. ``DROP_WORDS`` was taken from pointers a cycle old and frozen for the
       hold, while the stream could still take the word in the read register in the hold's first cycle, so up to two
       words were both sent and counted (42 for k up to 35, and the whole packet with 2 counted at k 36 and 37).
     - The stream takes no word once the hold has begun, and the count is formed in the hold's second cycle from the
       pointer of words taken and the core's last write pointer, which the core keeps on the crossing while its reset
       request stands, so words written just before the reset are counted too (``zrx_out_fifo``, ``zrx_reset_ctrl``).
     - bench run ``core_reset``: 41 drop trials from the ``drop_count`` case, each of which must send or count exactly 40
       words, and which release 2.2 fails at the first; ``make check-drop-count``, 2,000 core resets at three clock ratios
       with the core writing up to its reset, and ``make test-drop-count``, which finds release 2.2's count
   * - R34
     - medium
     - The hand-off constraints of ``make views`` were the flow's own files, which source a helper of the sign-off command
       through an environment variable and count every port budget from a clock arrival that only that helper computes. A
       timer outside the sign-off installation stopped at ``read_sdc``, and in OpenSTA without the tree built the budgets
       silently counted from the ideal edge.
     - ``make views`` writes one constraints file for each mode and corner with plain budgets, counted from the routed
       layout's clock arrival at the port registers (``flow/views_sdc.tcl``).
     - own check ``make check-view-sdc``: each delivered file read in OpenSTA with no helper, every port budget within
       1 ps of the flow's; ``make test-check-view-sdc``: the flow's own file, a moved budget and a misspelt port fail
   * - R35
     - high
     - Burst length 2, a packet A of ``LEN`` 56, a packet B with ``LEN`` 0 whose SOP comes 68 valid samples after A's last
       pulse, and a packet C 75 cycles after B's check's result, whose schedule puts it 312 cycles after that pulse. B's
       PHR traceback waited until A's last traceback and status word were done, about 49 cycles past the schedule, so
       C's SOP found B still in progress and aborted it (0 octets, no PHR word). A short PSDU behind A stayed in
       progress past its last pulse in the same way.
     - The PHR traceback reads ahead of the other tracebacks, so its result keeps its schedule
       (``zrx_viterbi_traceback``). A packet can then reach its last pulse while the previous one is still decoded: the
       receive control keeps two decoding tails and a held close in packet order, the traceback queues two final
       tracebacks, and the output holds a PHR word, and a tail's octets behind a held close, until every earlier packet
       has closed (``zrx_rx_ctrl``, ``zrx_psdu_out``).
     - bench run ``errors``: B behind A of ``LEN`` 33 to 56, which release 2.3 fails at output word 655 (``LEN`` 56); short
       packets behind A of ``LEN`` 33 to 56 and aborts right after a last pulse with a short packet behind them
   * - R36
     - medium
     - A packet of ``LEN`` 47, the next packet's SOP 68 cycles after its last pulse, and a fabric reset 75 to 230 cycles
       after that pulse, while the first packet's last traceback runs. The flush marked only the packet that owned the
       output, whose close cleared the mark, so the next packet came out whole after the reset report. With a third
       packet aborting the second before the reset, the second's status word and the third packet came out.
     - The receive control marks every packet that a flush finds in progress, decoding or waiting to close. Each of them
       discards its PHR word and octets and drops its status word, and a capture trigger of a marked packet starts no
       records (``zrx_rx_ctrl``, ``zrx_psdu_out``).
     - bench run ``fabric_reset``: 12 flush trials of ``tests/cases/fabric_flush``, with and without the third packet,
       which release 2.3 fails at the first trial, at output word 6 of that folder's stream

