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

The five survivors change nothing at the ports:

* 8: the enable of delay-line row 6 compared without bit 6 of the write pointer. The two differ only at pointer 70, and the
  pointer counts to 64. A hand-made copy of the same change on row 0, where it matters, fails the ``window`` run.
* 20, 21 and 22: as above.
* 25: the reset value of the wrap direction, the same finding as 24 above. Run 5 set it aside, and the loaded run could not
  decide it.

The control draw passes with 19 of 20. Its survivor, 93, holds bit 4 of the traceback's skip counter at 0, which shortens the
64-step convergence run. On the cases' channels the shorter run reaches the same survivor path, so the decoded bits agree. A
packet at a lower signal-to-noise ratio would show it, and none of the cases has one.
