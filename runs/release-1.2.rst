Release 1.2
===========

Release 1.2 of ``zeravshan_rx`` is commit 169fcbd. It gives the rows before the SOP the packet's carrier phase and holds the
timing loop for the first 64 rows of a packet, as a functional ECO on the routed database of release 1.1
(``runs/eco-follow-phase.rst``). A clean checkout of that commit, with an empty ``build/``, rebuilt release 1.0 from synthesis
to GDS and its views, built release 1.1 on top of it and release 1.2 on top of that, each with its views, and ran the whole
sign-off and the own checks of all three configurations (``make signoff`` at 8 threads, sign-off run 13).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff`` (sign-off run 13), release 1.0
     - SIGNOFF OPEN, 29 checks passing, open: mutants; own checks 9 of 9 passing
     - 121 min 45 s, all three configurations, flows and views included
   * - ``make signoff`` (sign-off run 13), release 1.1
     - SIGNOFF OPEN, 29 checks passing, open: mutants, goals (nets routed again); own checks 8 of 8 passing
     -
   * - ``make signoff`` (sign-off run 13), release 1.2
     - SIGNOFF OPEN, 27 checks passing, open: bench, gatesim, coverage, mutants; own checks 8 of 8 passing
     -

.. code-block:: text

   SIGNOFF OPEN zeravshan_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
   own-checks: 0 of 9 checks failed
   SIGNOFF OPEN zeravshan_rx_eco1 (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
   own-checks: 0 of 8 checks failed
   OPEN  bench        15 of 16 items passed
           fail run/test=core_reset,cases=cases: BENCH FAIL, after: [core_reset] FAIL at 5665.610 ns, core cycle 5664: capture packet at output word 5: the capture arm written during core reset 3 was kept
   SIGNOFF OPEN zeravshan_rx_eco2 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
   own-checks: 0 of 8 checks failed

Releases 1.0 and 1.1 gave the verdicts and figures of sign-off run 10, and the layouts of releases 1.1 and 1.2 are byte for
byte those of the working tree's runs.

Release 1.2 has these items open, all in ``signoff/pending``. The ``core_reset`` bench run fails on its new check that a
capture arm written while the core is in reset is lost: the block keeps an arm taken in the last two ``fabric_clk`` cycles of
the reset, a fault of the configuration crossing that releases 1.0 and 1.1 share (``doc/plan.rst``, Known weaknesses). The
same run fails on the synthesized and on the routed netlist (gatesim), and since the coverage and mutants checks need every
bench run to pass, they judged nothing. At a release nothing may stay open, so release 1.2, like releases 1.0 and 1.1, is
released without being signed off. The release bars (``--release``) were not run on release 1.2, since the open items
decide their verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, ``func``, SS / TT / FF
     - +24.5 / +209.6 / +276.5 ps
     - +17.0 / +209.6 / +276.7 ps
   * - Hold, worst (FF)
     - +13.3 ps
     - +13.3 ps
   * - Scan shift setup at SS
     - +660.2 ps
     - +660.2 ps
   * - Placed cells
     - 55,509
     - 55,659
   * - Cell area
     - 8,256 um2
     - 8,272 um2
   * - Power at the workload
     - 40.87 mW
     - 40.89 mW
   * - Static IR drop, VDD
     - 1.41%
     - 1.41%

Setup at SS fell by 7.5 ps to the ECO's own path, from ``u_finger_alloc.scan_bank`` through the bank select into the
next-phasor lookup and ``phasor_sin[3]``. Sign-off's synthesized cell count of release 1.2 (48,745) is that of release 1.1's
synthesized netlist with the rectification, which its equivalence check compares with the routed netlist; the netlist
synthesized from the twice-patched RTL has 48,380 cells and is the rectification's reference (``runs/eco-follow-phase.rst``).
