Mutants
=======

The first mutation run on the passing bench caught 22 of the 30 mutants drawn over all modules and 17 of the 20 in control
logic, where 26 and 14 are needed. The survivors were read one by one against the specification.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - 18
     - the wrap mark's row counter, bit 0 stuck at 1
     - no case had a finger far enough back to see the mark expire
   * - 26
     - the clock of delay-line row 36's gate inverted
     - only a finger at delay 63 reads the row being overwritten, and no case had one
   * - 33
     - the octet count of a partial last data word
     - every data packet's length was a multiple of two
   * - 95
     - the arm request constant after a peer reset
     - no case armed a capture around a reset
   * - 96
     - the sixth kept entry's insertion in the allocator
     - no window made six or more taps compete

The ``window`` case gained a capture over a finger at delay 63 while a wrap mark expires and one whose allocation keeps zero
taps, the workload's second packet ends on a word with one octet, and both reset cases arm a capture before the reset. The next
two runs (``build/signoff/mutants2`` and ``mutants3``) caught 18, 26, 95 and 96, and 33 fails the workload run when applied by
hand. The control draw now passes with 19 of 20.

.. code-block:: text

   all      fail  80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   control  pass  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The draw over all modules stays short, because five of its survivors change nothing at the ports:

* 20: the arm held during a core reset's hold. The core's own reset clears its reference toggle, so the first copy after the
  reset never arms a capture, whatever the fabric side holds.
* 21: the reset value of the input register's I. The register is loaded in the first valid cycle, and nothing reads it before.
* 22: the derotator's negative saturation value. The rounded sum is at most 128 x 1.414 x 511 / 256, about 361, so it never
  saturates.
* 24: the reset value of the wrap direction. It is read only on a row that carries a wrap, and it is written on every valid row
  before that.
* 31: the estimate bank's enable held high. Writes are gated by the write enable, and reads that no tag follows are dropped.

Mutant 10 (the ACS metric's start value) was proved equivalent in the first run and left undecided in the later ones, which ran
while the machine was loaded. It is not a test gap. The item stays in ``signoff/pending``.

Draw of the review fixes
------------------------

The RTL of the second review's fixes (``doc/design_review.rst``, R12 to R15) draws other mutants. Sign-off run 5 caught 22 of
30 over all modules (``runs/signoff-run6.rst`` lists the eight survivors). The ``window`` case then gained the captures that
reach the 65th row, the gate of row 36 at delay 64 and a start phase other than 0, and a run of the mutants check alone
(``build/signoff/mut7``, ``-j 12``) caught 25:

.. code-block:: text

   all      fail  83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   control  pass  19 of 20 caught

The five survivors and the control survivor are described in the next section, which corrects the first readings of 20, 21,
25 and 93.

Closure attempts
----------------

Each survivor of the draw over all modules (8, 20, 21, 22, 25) and the control survivor 93 was worked from its exact change in
``mutants/mutants.csv``, looking for any input sequence that makes any output port differ in any cycle, valid or not. Each
mutant was also applied by hand to a copy of the RTL and run through all twelve bench runs, which it passes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output can differ
   * - 8
     - ``zrx_delay_line.sv``: row 6's write enable compares the write pointer without its bit 6
     - The pointer is reset to 0, counts up on valid rows and wraps from 64 to 0, so it never holds 70, the only value at which
       the two compares differ. The same change on row 0 fails the ``window`` run.
   * - 20
     - ``zrx_config_cdc.sv``: ``arm_pending`` loads the inverse of ``arm_pending | capture_arm`` during ``fabric_hold``
     - The arm reaches the core only through ``send_toggle`` at a ``send_start``, and no copy starts during the hold. The hold
       lasts only while the core is in reset, and that reset clears ``toggle_known``, so the first copy after it only loads
       ``toggle_last`` and never raises ``arm_request``. After that the two designs' toggles differ by a constant that
       ``toggle_last`` follows, and a fabric reset clears both.
   * - 21
     - ``zrx_sample_in.sv``: bit 6 of the input register's I reset value inverted
     - ``in_i`` loads ``sample_i`` in every cycle outside reset, so its reset value shows only in the first cycle after reset,
       with ``in_valid`` low. It then reaches ``derot_i`` and a Farrow output with ``farrow_valid`` low. The Farrow's stored
       samples load only on ``derot_valid``, and no delay-line row is written without ``farrow_valid``.
   * - 22
     - ``zrx_derotator.sv``: the negative saturation value of Q, bit 1 inverted
     - For any 8-bit sample and 10-bit phasor the sum is at least -65408 - 65536 + 128, so the rounded value is at least
       -511 and the saturation at -512 never applies. The same holds for I.
   * - 25
     - ``zrx_timing_nco.sv``: bit 0 of the reset value of ``wrap_pending_forward`` inverted
     - The register is read only through ``farrow_wrap_forward`` while ``farrow_wrap`` is 1, which needs ``wrap_pending``.
       ``wrap_pending`` is set only in the ``derot_valid`` branch that also writes ``wrap_pending_forward``, and reset and
       ``product_sop`` clear both.
   * - 93 (control)
     - ``zrx_viterbi_traceback.sv``: bit 4 of the skip counter held at 0
     - The counter only decides which traced bits are kept. The traceback state follows every one of the 256 words from state
       0 whatever the counter holds, so the 192 oldest bits, the ones sent out, are equal, each with at least 64 steps of
       convergence. The mutant also keeps 32 newer bits above bit 191, which no octet reaches. The earlier reading of 93 as
       a shortened convergence run was wrong.

For 93 the ``errors`` case gained a 64-octet packet at 43 LSB rms of noise, whose PHR decodes and whose PSDU keeps 31 wrong
octets. ``runs/probes/traceback_probe.py`` decodes it three ways: as the model stands, with the skip counter's bit 4 held at 0
(no word differs) and with a traceback that really converges over 32 steps (three octets differ). A copy of the RTL with the
32-step convergence passes the other eleven runs and fails ``errors`` at output word 55, so the case now guards the
convergence depth that no earlier case reached. The bench's twelve runs took 6.9 s together after the change (5.6 s before).

The check's proofs are its only way to replace a survivor that changes no output. Two runs of the mutants check alone, with
nothing else on the machine but short editing work, used the configuration's ``patience`` at 4 and at 16, since the earlier
proofs of mutants 10 and 25 had finished only on an idle machine:

.. list-table::
   :header-rows: 1

   * - Run
     - ``patience``
     - Time
     - Result
     - Survivors decided
   * - ``build/signoff/mutP``
     - 4
     - 288 s
     - 25 of 30 caught, 3 proved equivalent (10 among them); control 19 of 20
     - none
   * - ``build/signoff/mutP16``
     - 16
     - 297 s
     - the same
     - none

Both runs gave each proof the same limit of 19 to 20 s of CPU time (``prlimit --cpu=20`` in every
``mutants/proofs/proofN.log.cmd``), so ``patience`` does not reach the proofs, and the five proofs stopped with empty logs. The
item therefore stays open in ``signoff/pending`` as a fault of the command, with 25 of 30 as the best figure. The
configuration keeps ``patience = 4``.

Own equivalence proofs
----------------------

Since the check's proofs cannot decide the five survivors, ``make check-mutant-proofs`` proves each of them again on the
smallest unit around it, and a whole ``make signoff`` runs it among the own checks. It does not change the sign-off verdict.

The proofs carry the numbers of the release 2.0 draw (next section), in which the same five changes are drawn as 8, 20
(``zrx_sample_in``), 21 (``zrx_derotator``), 22 (``zrx_config_cdc``) and 25. Each proof patches a copy of the RTL under
``build/`` with ``scripts/mutant_proofs/mutant_NN_*.patch`` and builds a miter of
the original and the mutated unit with shared inputs. SymbiYosys (multiclock, ABC ``scorr`` then ``pdr``) then proves that no
compared output differs after a reset in the first cycle. Inputs that the harness does not drive are free at every step. Both
copies start from zeros so that the engine can pair their registers, and the first-cycle reset writes every register before
the first comparison. Clock gates use the cell model in ``tb/cells``.

.. list-table:: Proofs, with times from ``make check-mutant-proofs`` (125 to 176 s for all five, one thread)
   :header-rows: 1

   * - Mutant
     - Unit proved
     - Property
     - Time
   * - 8
     - ``zrx_delay_line``
     - every output equal in every cycle
     - 5 s
   * - 20
     - ``zrx_sample_in``
     - ``early_sop``, ``in_valid`` and ``in_sop`` equal in every cycle, ``in_i`` and ``in_q`` equal whenever ``in_valid`` is
       high
     - 1 s
   * - 21
     - ``zrx_derotator``, phasors free
     - every output equal in every cycle
     - 1 s
   * - 22
     - ``zrx_config_cdc``, both copies driven by one ``zrx_reset_ctrl``
     - every output equal once both domains have been reset, with ``core_clk`` rising at least twice in every
       ``fabric_clk`` period
     - 54 to 97 s
   * - 25
     - ``zrx_timing_nco``, ``zrx_farrow`` and ``zrx_delay_line``, wired as in ``zrx_loop_path``, with the derotator outputs and
       the timing filter free
     - every output equal in every cycle
     - 48 to 59 s

For mutant 22 the reset ports are held until each domain has been reset and are free afterwards. The clocks are free apart from
the ratio, so their edges come at any phase and may coincide. At 1.0 GHz and 400 MHz a fabric period holds two or three core
rises. With ``run_proofs.py --only 22 --core-rises 1`` or ``--core-rises 0`` the proof returns a counterexample, so the mutant
is observable with a core clock slower than that. Synchronizer metastability is not modelled. One exploratory run with free
clocks also showed the original design taking an arm written while the core was in reset, which ``doc/plan.rst`` lists among
its known weaknesses.

For mutant 20 the qualified property at ``zrx_sample_in`` is enough because of three facts further down the path, which the
proof does not cover.

* The derotator registers its products and ``derot_i`` and ``derot_q`` in every cycle, with ``product_valid`` and
  ``derot_valid`` beside them (``zrx_derotator.sv`` lines 41, 43 to 46, 80 and 82).
* The Farrow filter loads its stored samples only when ``derot_valid`` is high (``zrx_farrow.sv`` line 92). It passes the
  current sample (line 99) through ``d1`` to ``lane_out`` in four stages (lines 109, 124, 137 and 160), beside the
  ``row_flags`` that give ``farrow_valid`` (lines 35 and 42).
* The delay line enables a row only on reset or ``farrow_valid`` (``zrx_delay_line.sv`` line 84) and writes zeros under reset
  (line 95).

A wider unit from the input register to the delay line stayed undecided (``pdr`` after 300 s, ``dprove`` after 9 minutes).

``make test-check-mutant-proofs`` applies an observable change beside each survivor
(``scripts/mutant_proofs/observable_NN_*.patch``), and every proof returns a counterexample (67 to 74 s for all five).

Release 2.0
-----------

The release 2.0 RTL draws 30 mutants over all modules and 20 in control logic (``mutants/mutants.csv`` of ``build/mut``).
Before any case changed, 23 of 30 were caught and 3 (10, 11 and 15) proved equivalent by the check. Five survivors are the changes of
the own proofs above, under new numbers, and two are new: 9 and 28. The control survivor is 93 again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding and test
   * - 9
     - ``zrx_config_regs.sv``: bit 7 of the write address inverted in the compare that writes the timing ``ki`` of
       ``LOOP_GAINS``
     - A write to 0x84 sets the timing ``ki`` and a write to 0x04 no longer does. Every case wrote the default timing
       ``ki`` of 15, and none wrote an unused address with bit 7 set. The ``config`` case now writes 0x0403_0201 to 0x84
       before its reads. Writes to unused addresses are ignored (``doc/interface.rst``), so ``LOOP_GAINS`` must still
       read 0x0F09_0D05.
   * - 28
     - ``zeravshan_rx.sv``: ``set_building | set_staged`` held at 1 in the carrier NCO's ``follow``
     - Between packets, with no set built or staged, the NCO loads the stale staged reference in every cycle instead of
       stepping ``P`` on valid samples. No capture recorded ``P`` after its tracking had ended. The ``capture_stall``
       case now ends with a capture of a one-octet packet, armed with the case's trigger at sample 300 and followed by no
       estimate, so that 24 of its records come after its tracking ends.
   * - 93 (control)
     - ``zrx_viterbi_traceback.sv``: bit 4 of ``skip_left`` held at 0
     - No output changes (Closure attempts above). It has its own proof under the decoder's length rule (below).

Each new case was applied by hand to a copy of the RTL and run through the twelve runs. Only the run named below fails.

.. code-block:: text

   9   config         FAIL at 120.370 ns, core cycle 119: output word 8 (read response packet, word 6):
                      expected 0_0f090d05, seen 0_04090d05
   28  capture_stall  FAIL at 78195.370 ns, core cycle 78194: output word 460 (capture packet, word 52):
                      expected 0_d1b0f9ff, seen 0_d18cf9ff
   93  all twelve runs pass

Both cases were regenerated with ``model/gen_cases.py``. The new capture takes no random draw, so every earlier word of
``capture_stall`` stays as it was, and the ten other cases regenerate unchanged.

The own proofs now carry the 2.0 numbers. Mutant 22 was proved again on the 2.0 ``zrx_config_cdc.sv``, in which
``reference_open`` holds ``fab_in_ready`` low after a core reset until the first copy's acknowledge. The proof passes in
97 s, and with ``--core-rises 1`` it still returns a counterexample. The arm that the mutant inverts in the hold reaches the
core only through ``send_toggle`` at the first copy's start. The core's reset has cleared ``toggle_known``, so that copy
only loads ``toggle_last``, and the first start reloads ``arm_pending`` from ``capture_arm`` in both designs. Its observable
counterpart now drops an arm taken outside the hold between copies. ``make check-mutant-proofs`` passes all five
(176 s, one thread) and ``make test-check-mutant-proofs`` refutes all five observable changes (92 s).

Mutant 93 is now proved equal on its own. The skip counter is loaded with 6 for the PHR and the final traceback and with 64
for a periodic one, so it does reach 63 down to 16, and its bit 4 is used. Held at 0, the periodic count runs 64, 47 to 32,
then 15 to 0, and ends after 32 words instead of 64. The mutant then shifts 224 bits into the buffer instead of 192, and the
24 octets take the 192 oldest, which are equal. The 32 extra bits stay above them, and they can only reach an octet if a
later final traceback sends more octets than it shifts in. Its octet count is registered one cycle after its read count,
and both come from ``psdu_last_step`` and ``periodic_step``. ``periodic_step`` is always a multiple of 8 and the last step is
6 modulo 8, so the octets take exactly the bits shifted in, unless ``psdu_last_step`` changes in the cycle before the final
traceback starts. The decoder never does that: it loads the length three cycles after the PHR bits, at a write step of at
most 37, while the last step is at least 38. A later PHR of the same packet can only come while the final traceback waits,
and that traceback starts before the new length lands.

``make check-mutant-proofs`` therefore proves 93 in four parts, and 93 passes only if all four pass. You can read the rules
in ``scripts/mutant_proofs/traceback_harness.sv`` as assumptions and in ``decoder_premises.sv`` as assertions, at commit a90b30a.

.. list-table:: Proof of mutant 93, with times from ``make check-mutant-proofs``
   :header-rows: 1

   * - Part
     - Unit
     - Property
     - Engine
     - Time
   * - equivalence
     - ``zrx_viterbi_traceback``, original and mutant, with ``octet`` compared when ``octet_valid`` is high and
       ``phr_bits`` when ``phr_valid`` is high
     - every output equal under the length rule below
     - ``smtbmc yices``, induction over 4 steps (two clock cycles)
     - 11 to 14 s
   * - length rule
     - ``zrx_rx_ctrl`` and ``zrx_phr_check``, every input free
     - the length is zero after a reset or clear and changes only in the third cycle after the PHR bits, first for the
       first PHR since the clear, with the last step at 6 modulo 8 and, when valid, at 38 or more. A failed PHR clears the
       decoder as it loads, and a decode end with a valid length clears it in the next cycle.
     - ``abc pdr``
     - 1 s
   * - first PHR
     - ``zrx_viterbi_traceback`` alone, decisions at least four cycles apart, no valid length before the first PHR's
     - the write step stays at or below 37 until the third cycle after the first PHR bits
     - ``smtbmc yices``, induction over 4 steps
     - 1 s
   * - decision rate
     - ``zrx_viterbi_acs``, every input free
     - ``decision_valid`` is high in at most one of any four cycles
     - ``abc pdr``
     - 1 s

The parts fit together as ``zrx_decoder.sv`` wires them: the traceback's ``phr_valid`` is the PHR check's ``bits_valid``
(line 209), ``decoder_clear`` clears all three units (lines 163 and 208), and the ACS's ``decision_valid`` feeds the traceback
(lines 156 and 164). The equivalence holds for any decision rate, so only the first PHR part assumes the ACS's rate. The masked
compare relies on two facts that the proof does not cover: ``zrx_psdu_out`` takes an octet only with ``octet_valid``
(``octet_accept``, line 216), and ``zrx_phr_check`` loads its header and grades only in the cycle after ``bits_valid`` (lines
53 and 82).

``abc pdr`` stays undecided on the equivalence after 300 s, as in the earlier attempt. The harness therefore states the
invariant that makes the property inductive: both copies' shared registers are equal, the mutant's skip count follows the
original's, and a counter of the low buffer bits that both copies hold alike covers every octet still to be sent. These
lemmas are proved together with the outputs, and a counterexample that breaks only a lemma is reported as such.

``make test-check-mutant-proofs`` refutes ``observable_93_viterbi_traceback.patch``, which writes bank 0 one address too
high, in the second cycle. That change does not reach the buffer, so each rule was also tightened once by hand to see that
its proof fails: a valid last step of at least 46 fails the length rule in 1 s, five cycles between decisions fail the decision rate,
and a write step of at most 33 fails the first PHR part. The last needs a bounded search, since induction over 4 steps only
returns undecided (``abc bmc3``, 300 steps, 138 s), and it finds a step of 34 at step 267, three below the bound proved.

The rules must also leave the decoder's traffic possible. Under them a bounded search of the equivalence harness
(``abc bmc3``, 364 s) reaches ``phr_valid`` at step 107. A periodic traceback needs more than 280 decisions, far beyond what
a bounded search reaches, so its reachability under the rules rests on the reading above.

With the sixth proof, ``make check-mutant-proofs`` passes all six in 140 to 156 s on one thread, and ``make
test-check-mutant-proofs`` refutes all six observable changes in 80 to 94 s. The control draw already passed without the proof,
and ``signoff/pending`` does not name 93, so it is unchanged. The check's own proofs still run under the fixed CPU limit and
do not decide 93.

The mutants check was then run on the changed cases (``build/mut``, ``--only lock,design,bench,coverage,mutants``,
``-j 3``, 813 s for the mutants check). Design, bench and coverage pass.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (2.0 RTL, earlier cases)
     - After (``build/mut``)
   * - all
     - 23 of 30 caught, 3 proved equivalent
     - 25 of 30 caught, 3 proved equivalent, 83.333 % where 85 % are needed
   * - control
     - 19 of 20 caught, 1 proved equivalent
     - 19 of 20 caught, 1 proved equivalent, 95 % where 70 % are needed

The survivors left are 8, 20, 21, 22 and 25 over all modules and 93 in control, and the own proofs cover all six. Every proof
of the check ran under ``prlimit --cpu=20`` or ``--cpu=19`` again, so the item stays open in ``signoff/pending`` with 25 of
30 as the best figure.

The check's own proofs decide mutant 8 in some runs and not in others. In sign-off run 14, before the cases that catch 9
and 28, and in the mutants run above, after them, 8 survived, and the mutants run caught 25 of 30 over all modules. On the
same RTL and cases, sign-off runs 15 and 17 (the release bars) proved 8 equivalent within the fixed 20 s CPU limit, caught 26
of 30 and passed, with the note that nothing failed under the pending row, while run 16, the release's ``make signoff``,
left it undecided at 25 of 30. The row stays in ``signoff/pending``, since whether that proof ends in time is not in the
project's hands.

Release 2.1
-----------

The release 2.1 RTL, with its clock gates, draws other mutants (sign-off run 18, ``mutants/mutants.csv``). The check caught 25
of the 30 over all modules, with 2 (2 and 11) proved equivalent by the check, where 26 are needed, and 19 of the 20 in control
logic. The five survivors over all modules are the changes of the own proofs again, now drawn as 10 (the delay line's row 6
write enable, 8 in release 2.0), 20, 21, 22 and 25. Mutant 10 is a change on a gate's enable: the row gate's enable compares
the pointer without its bit 6, which differs only at pointer 70, so no output changes.

Four mutants of the draw change a gate's enable or a gated group's load, and the bench catches the other three: 0 (the octet
buffer's enable term inverted), 29 (the trace gate's enable held at 1, which loads the trace registers that lost their own
enable) and 98 (the owner count's enable term held at 1).

The control survivor is now 93, in ``zrx_fabric_if.sv``: bit 4 of a write command's count held at 0 when ``remaining`` loads.
A write of 16 words then counts from 0 and takes the wrong words. The count may be 1 to 16 (``doc/interface.rst``), and no
case writes 16 words in one command, so the locked bench cannot catch it. It is listed for the next release, whose bench can
add such a write. The release 2.0 control survivor (the traceback's skip counter) is no longer drawn, and its own proof and
premises left ``scripts/mutant_proofs`` with this release.

``make check-mutant-proofs`` now proves 10, 20, 21, 22 and 25 on the release 2.1 RTL. The proof of 22 takes the 2.1
``zrx_config_cdc``, with its gates and the cell model, and holds ``scan_en`` low as functional mode does. In the own checks of
sign-off run 18 it failed, since its patch no longer applied to the gated file; with the patch taken again from the 2.1 file
all five pass (``make check-mutant-proofs``, 61 s for the other four and 48 s for 22), and ``make
test-check-mutant-proofs`` refutes all five observable changes.

In the release run of the same commit (sign-off run 19) the check set mutant 25 aside by its own rule, as a change of reset
values seen only where nothing reads, and drew another in its place, which the bench caught: 26 of 30, and the item passed.
The other survivors were those of run 18, and ``make check-mutant-proofs`` passed all five there.

Release 2.2
-----------

The release 2.2 RTL differs from release 2.1's in one term of ``zrx_reset_ctrl`` (R29), and its bench has the new cases of
``runs/release-2.2.rst``. The check of sign-off run 21 (``mutants/mutants.csv``) caught 26 of the 30 over all modules,
with 3 (2, 11 and 25) proved equivalent by the check, and all 20 in control logic, with 1 (96) proved equivalent. The
survivors over all modules are 10, 20, 21 and 22, the changes of the own proofs, drawn with the numbers of release 2.1.
In the release run of the release commit (sign-off run 22), on the same RTL and bench and the same draw, the check did
not prove 25 equivalent within its limit, so 25 of 30 were caught with 2 proved equivalent, and the item was open, as in
release 2.1's runs 18 and 20 (``signoff/pending``).

What the new cases gained:

* Control mutant 93 (bit 4 of a write command's count held at 0) is caught by the ``config`` run's 16-word write, in the
  release draw and in ``make test-mutant-93``, which runs the twelve runs on a copy with the mutant's patch and requires
  the ``config`` run to fail at the read response of that write.
* The first control draw on the release 2.2 RTL, before the ``fabric_reset`` run checked the edge at which
  ``fab_in_ready`` returns after a fabric reset alone, left mutant 103 alive: the fabric domain released when its request
  drops, before the core's acknowledge drops. The run now requires the return no earlier than edge
  ``floor(2 T_c / T_f) + 8``, and ``make test-mutant-103`` shows that it fails at edge 6 on that mutant. Mutant 103 is
  caught in run 21's draw.
* Lines and branches covered rose from 96.5% and 95.2% to 96.7% and 95.5%.

``make check-mutant-proofs`` applies each of its five patches to the release 2.2 files; all apply. The proofs of 10, 20,
21 and 25 hold (59 s for all five in the own checks of run 21). The proof of 22, the arm pending inverted during the
fabric's hold, finds a counterexample at step 81 with its free reset ports, which reset a domain again inside the other
domain's handshake, the case of R30. The bench has no such case,
so mutant 22 survives there, and the item is listed in ``signoff/pending`` with R30. ``make test-check-mutant-proofs``
still refutes all five observable changes.

Release 2.2 with R30's fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

R30's fix changed ``zrx_reset_ctrl`` and ``zrx_config_cdc``, so the check drew anew on the release commit's RTL: 33 mutants
over all modules and 21 in control logic (``mutants/mutants.csv`` of sign-off runs 24 and 25, the same RTL and draw). In
run 24 it caught 26 of the 30 that it did not prove equivalent over all modules (3 proved: 3, 12 and 25) and all 20 in
control logic (1 proved: 96), and passed. Run 25, the release run, gave every mutant the same verdict.

The survivors are 0, 11, 21 and 22. Mutants 11, 21 and 22 are the changes of the own proofs 10, 20 and 21 of the release
2.1 draw (row 6's write enable without pointer bit 6, a reset value of ``in_i``, the derotator's saturation), which
``make check-mutant-proofs`` proves equal on this RTL. Mutant 0 is new: the held settings never cleared in a fabric reset.
The core takes the defaults from the fabric reset's hold anyway, but in a fabric reset that comes as the core leaves its
own reset and takes a copy, the core can take the held settings after the clear and apply them a few cycles before that
hold reaches it. A proof with the crossing harness of ``make check-mutant-proofs`` (the patch ``if (fabric_rst)`` to
``if (1'b0)`` on the held settings) found it observable at step 25, and no bench case reaches that race, so it is listed
in Known weaknesses (``doc/plan.rst``) and not kept as a proof. Mutant 22 of the release 2.1 draw, the arm pending
inverted in the fabric's hold, is not in this draw; its own proof holds again with the harness's reset ports at their
minimum width and its clocks at two or three core rises a fabric period, as the specification gives them. With one-cycle
reset pulses, which the specification excludes, it stays observable.

Control mutant 103 of the first release 2.2 draw, the fabric domain released when its request drops, is kept in ``make
test-mutant-103`` on the new line of that term (``fabric_rst <= fabric_request | fabric_again``), where the
``fabric_reset`` run still fails at edge 6. ``make test-check-mutant-proofs`` still refutes all five observable changes
beside the survivors of the own proofs.

Release 2.4
-----------

The release 2.4 RTL draws the same mutants as release 2.3's (sign-off run 32, ``mutants/mutants.csv``). The check caught
24 of the 30 over all modules that it did not prove equivalent (3 and 12 proved) and all in control logic. The survivors
are 0, 11, 21, 22, 25 and 28: 11, 21, 22 and 25 are the changes of the own proofs, which ``make check-mutant-proofs``
proves equal on this RTL, 0 is the race listed in Known weaknesses and 28 is equivalent by the reasoning of
``runs/release-2.3.rst``. The CI run of 2585d4c proved 11 as well and caught 25 of 30. No survivor lies in the logic
that release 2.4 changed.

A run of the mutants check alone on the same RTL (checkout 1d73646, ``--only mutants``, 8 jobs, 8 min 27 s) gave the
same verdicts: 24 of 30 caught, 3 and 12 proved, the survivors 0, 11, 21, 22, 25 and 28 with 11 and 25 left undecided.
Its proof commands (``mutants/proofs/proof11.log.cmd``, ``proof25.log.cmd``) still run under a CPU limit of 20 s, which
is what the pending row's reason states, so the row stays.
