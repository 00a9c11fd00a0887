Release 2.4
===========

Release 2.4 is a new layout of ``zeravshan_rx`` with two faults of release 2.3's receive control fixed (R35 and R36 in
``doc/design_review.rst``): a packet that ends with its PHR behind a packet still being decoded could be aborted by a SOP
that kept the rules, because its PHR check waited for the previous packet's last traceback (R35), and a fabric reset during
that traceback let the packet in progress through (R36). Ports, pins, outline, abstract, clock structure and loop latency
are release 2.3's. The layout was built and signed off at 37970d1.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - 31
     - the release run of the first RTL with both fixes: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
       2585d4c
     - SIGNOFF FAIL: ``rebuilt`` (both Liberty views changed, as a new layout must), ``goals`` with
       ``standard_cell_power_mw`` at 15.948 (at most 15.85); mutants open at 24 of 30 under its ``tool:`` row; own checks
       10 of 10; setup +43.5 ps at SS, hold +13.7 ps at FF
   * - (power)
     - ``signoff run --only power`` on the layout of 7caed0d (release 2.3) and on that of the finger gate (below), and
       ``--only slack,electrical,clocks`` on the latter, each in a work tree at 8 threads
     - 15.490 mW and 15.363 mW in the standard cells; setup +16.0 ps at SS, hold +14.5 ps at FF
   * - 32
     - the release run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 37970d1 with an empty ``build/``, the
       locked limits beside it, which wrote ``runs/signoff.csv``
     - SIGNOFF OPEN, 28 checks passing, the lock, rebuilt and goals among them; open the mutants check alone, 24 of 30
       caught where 26 are needed, under its ``tool:`` row; own checks 10 of 10; 75 min 18 s beside CI

No release bars run (``--release``) was made on run 32's layout. CI (``.ci/run`` with an empty ``HOME``, clean clone of
37970d1, 4 threads beside run 32) passed all 20 steps of ``make check``; at 2585d4c it had passed them too, beside run 31.

The PHR check on its schedule (R35)
-----------------------------------

Up to release 2.3 the PHR traceback ran on the traceback's one job port, after the periodic and final tracebacks, and
waited while the previous packet was still open, so that its PHR word followed that packet's status word. Behind a packet
of ``LEN`` 56 the result of a packet with ``LEN`` 0 then came about 82 cycles after its scheduled cycle, and a SOP 75 cycles
after the schedule aborted it. Release 2.4 (commits 5483db8 and d1e075d):

* ``zrx_viterbi_traceback`` reads the PHR's 25 steps on a read slot of its own, ahead of the periodic and final jobs, with
  its own state, count and 19-bit shift register. Without a previous packet every cycle is that of release 2.3. The final
  requests of two packets queue, each with its own start and sizes.
* A packet with a short PSDU can now reach its last pulse while the previous one is still being decoded. ``zrx_rx_ctrl``
  keeps two decoding tails and a held close in packet order, closes each when its turn comes, and counts the closes ahead
  of the PHR word of the packet in progress.
* ``zrx_psdu_out`` holds a PHR word, and the octets of a tail behind a held close, until every earlier packet has closed.
  The PHR word of an aborted packet is discarded.

The ``errors`` run gained 24 trials of the fault, a packet of ``LEN`` 0 behind packets of ``LEN`` 33 to 56 and a packet 75
cycles after its result. Release 2.3's RTL fails the one behind ``LEN`` 56:

.. code-block:: text

   [errors] FAIL at 153205.370 ns, core cycle 153204: output word 655 (status packet, word 1): expected 0_10000000, seen 0_30000000

The first RTL with the fix failed the trial behind ``LEN`` 54: there the PHR result came in the cycle in which the tail's
close issued, and the count of closes ahead took that close as gone, so the PHR word loaded ahead of the tail's last padded
word (output word 607). Commit d1e075d holds the word through that cycle. The run also places 24 packets of ``LEN`` 1 68
valid samples after packets of ``LEN`` 33 to 56, and 7 aborts 10 cycles after a last pulse with a packet of ``LEN`` 1
behind them. A probe of the receive control on the ``errors`` run counted 4 second tails (behind ``LEN`` 54 to 56), 14
cycles of a held close ahead of a tail and 13 PHR words waiting behind one or two closes. These trials pass on release 2.3
too, which only delays the words.

The flush of every accepted packet (R36)
----------------------------------------

The output's drop mark belonged to the packet that owned the output, and the tail's close cleared it, so the packet in
progress, whose PHR word had waited for the tail, took the output after the fabric reset report. From release 2.4 the
receive control marks each packet that a flush finds in progress, decoding or holding a close, and carries the mark with
its octets, its PHR word and its close, which the output then drops. ``tests/cases/fabric_flush`` holds 12 trials, played by
the ``fabric_reset`` run after its own: fabric resets of 2 to 7 ``fabric_clk`` cycles while a packet of ``LEN`` 47 is
decoded, the next packet (``LEN`` 30) in progress, and in six of them a third packet that has aborted it. The bench applies
a fabric reset at the stimulus line that marks it (bits 19 and 26:24) and holds the output stalled over it. Release 2.3
fails the first trial at output word 6 of that folder's stream, where the next packet's PHR word follows the report.

The standard cells' power
-------------------------

Run 31's layout drew 15.948 mW in the standard cells on the ``workload`` run, against 15.490 mW for release 2.3. By
``make power-breakdown`` on both layouts, and a walk of each combinational cell's power to the registers that it feeds,
the rise was mostly the finger multipliers' logic, which synthesis built anew for the changed design (+0.23 mW on the
``partial_*_high`` inputs), and 321 more hold buffers (+0.10 mW). The decoder's new registers and gates added under
0.05 mW. The fingers' staged sets, 210 bits that load only at an accepted SOP, were clocked in every cycle at about 1.2 uW
a bit. Commit 37970d1 puts each finger's staged set behind a gate enabled by the accepted SOP, which takes the enable from
the sample port, and the standard cells drop to 15.363 mW. The unit proof of the finger holds the gate to its enable.

Results
-------

Figures of run 32:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (run 29)
     - Release 2.4 (run 32)
   * - Setup at SS, hold at FF
     - +24.6 ps, +14.1 ps
     - +16.0 ps, +14.5 ps
   * - Shift setup at SS
     - +590.8 ps
     - +651.0 ps
   * - Core clock skew, mean arrival at SS
     - 26.2 ps, 219.2 ps
     - 34.5 ps, 224.4 ps
   * - Standard-cell power, total, on the ``workload`` run at TT
     - 15.490 mW, 21.391 mW
     - 15.363 mW, 21.264 mW
   * - Static IR drop, worst rail
     - 0.65%
     - 0.68%
   * - Synthesized cells, placed cells, SLVT share
     - 45,824, 56,993, 8.7%
     - 46,752, 59,134, 9.8%
   * - Utilization, floorplan and routed
     - 48.3%, 53.1%
     - 49.0%, 54.4%
   * - Coverage, lines and branches
     - 96.2%, 94.9%
     - 96.2%, 95.1%
   * - Mutants
     - 25 of 30 in run 29
     - 24 of 30; survivors 0, 11, 21, 22, 25 and 28

The worst setup path of run 32 runs from ``sample_valid`` through the SOP's abort decision to the receive control's close
status, a path that release 2.3 had too. The mutants draw is release 2.3's. Its survivors are the changes of earlier draws:
11, 21, 22 and 25 are proved equal by ``make check-mutant-proofs`` (passing among the own checks), 0 is the race of Known
weaknesses and 28 is equivalent by the reasoning of ``runs/release-2.3.rst``. The check itself proved 3 and 12 equivalent
and left 11 and 25 undecided within its CPU limit. No survivor lies in the logic that this release changed.

``make lockstep`` passes 20 of 20 runs with the packet-order change applied to the reference
(``tests/lockstep/reference/packet-order.patch``), ``make check-gating-proofs`` 18 of 18 units, and ``make fault-2.0``
lists the new trials with their outcomes on release 1.2.

Not done: no ECO was made on the routed release 2.3 database, since the new layout met every target; the ECO stage
(``eco/``) stays as it was, run at release 1.1 and 1.2's commits. No release bars run and no drc seed beyond the default
were run on run 32's layout. No bench case loses a second close in the holding register, ends a tail's final traceback
with no octets while its close waits, or flushes a packet whose close waits behind two tails (``doc/plan.rst``).
