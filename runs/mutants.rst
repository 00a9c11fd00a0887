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
