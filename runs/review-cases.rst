Second review cases
===================

Six cases from a second pass over the plan were each given a directed test, and each test was run on the design as it was at
commit d56414d before anything changed. Four showed a fault (R12 to R15 in ``doc/design_review.rst``), which the plan, the
model and the RTL now fix. Two held already. This page records those runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - At d56414d
     - Outcome
   * - Carrier NCO without a defined start at the SOP
     - ``channel`` bench run, first and third packets, and the probe below
     - the packet with 2 us old taps at 300 kHz decodes a wrong ``LEN``
     - fixed (R12)
   * - No rule ties ``sample_sop`` to a tap index
     - ``channel`` bench run, second packet (strongest tap 100, latest kept 141)
     - decodes clean in the probe
     - already handled: the plan ties the SOP to the latest kept tap
   * - Delay line one row short at a forward wrap
     - ``window`` bench run
     - the second capture differs from record 16 on
     - fixed (R13)
   * - Status words lost behind a full FIFO
     - ``config`` bench run, stall over nine packets
     - the lost status words are not counted
     - fixed (R14)
   * - Fabric reset in mid-packet
     - ``fabric_reset`` bench run, nothing of the cut packet after the reset report
     - passes
     - already handled: the core drops the rest of the packet and its status
   * - Core reset in mid-estimate, engine resumes
     - ``core_reset`` and ``errors`` bench runs
     - every later estimate misaligned, extra sets staged
     - fixed (R15)

Model probe of cases 1 and 2
----------------------------

``runs/probes/review_probe.py`` builds single 40-octet packets with the case generator of commit d56414d and runs that
commit's model, which matched the RTL word for word in every bench case of that commit. Run it from a checkout of d56414d.

.. list-table::
   :header-rows: 1

   * - Packet
     - Result
   * - 300 kHz (5041 steps a sample, ``CARRIER_FREQ`` 5041), taps at the SOP phase
     - PHR ok, 40 of 40 octets right
   * - The same, taps measured 998 samples before the SOP
     - PHR decoded as ``LEN`` 313, packet lost
   * - Paths at taps 130 to 141
     - 40 of 40 octets right
   * - Paths at taps 100 to 141, the strongest at 100
     - 40 of 40 octets right

Bench runs on the RTL of d56414d
--------------------------------

The RTL and macro models of d56414d were built with the current bench, which sends estimate groups up to their
``chest_last``, resumes the estimate cut by the third core reset and checks that nothing of a cut packet follows a fabric
reset. The cases came from ``python3 model/gen_cases.py --no-carrier-offset``, which sends the data packets without a carrier
offset and the estimates without side fields, so that a block that starts every packet at phase 0 sees the same signal as the
current one. Each run below fails at the first word of the fault and nowhere earlier.

.. list-table::
   :header-rows: 1

   * - Run
     - Result at d56414d
   * - ``window``
     - fails at output word 133, in the 16th record of the second capture: expected ``b4c0628f``, seen ``a9c05d4f``
   * - ``errors``
     - fails at word 42, the status word of the packet after the broken estimates: ``30140280`` for ``30140080``, two
       sets staged from misaligned beats and counted as replaced
   * - ``config``
     - fails at word 179, the first status word after the stall: ``30000010`` for ``30003010``, no lost words counted
   * - ``core_reset``
     - fails at word 14: ``081e0080`` for ``081e0000``, a second framing error from the beats after the resumed ones
   * - ``fabric_reset``
     - passes

The new check of the ``fabric_reset`` run was also run on the RTL of d56414d with the core's drop of a flushed packet taken
out (``owner_drop`` never set). It fails: a status packet ``30000000`` comes after the fabric reset that cut its packet.

Current RTL
-----------

All twelve bench runs pass on the current RTL (Verilator 5, the bench's own build, ``+period_ns=1.0``), and the sign-off runs
them again. The model's tests include the new rules, with one test that fails on purpose when an estimate's offset is left out.
The 65-row select and the estimate port were also driven by scratch unit benches against the rules, which failed on the old
clamp at 63 and on broken copies of the framing and phase-reference logic; those benches are not part of the repository.
