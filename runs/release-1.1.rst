Release 1.1
===========

Release 1.1 of ``zeravshan_rx`` is commit c38368c. It changes the order of status words on the output stream after a long
``fab_out_ready`` stall, as a functional ECO on the routed database of release 1.0 (``runs/eco-status-order.rst``). A clean
checkout of that commit, with an empty ``build/``, rebuilt release 1.0 from synthesis to GDS and its views, built the ECO on
top of it with its views, and ran the whole sign-off and the own checks of both configurations (``make signoff`` at 8 threads,
sign-off run 10). The command's release bars then ran on the ECO's configuration on the same layout
(``signoff run signoff/zeravshan_rx_eco1.toml --release``, into ``build/signoff/release-1.1/``, sign-off run 11).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff`` (sign-off run 10), release 1.0
     - SIGNOFF OPEN, 29 checks passing, open: mutants; own checks 9 of 9 passing
     - 94 min 9 s, both configurations, flows and views included
   * - ``make signoff`` (sign-off run 10), release 1.1
     - SIGNOFF OPEN, 29 checks passing, open: mutants, goals (nets routed again); own checks 8 of 8 passing
     - 
   * - ``signoff run signoff/zeravshan_rx_eco1.toml --release`` (sign-off run 11)
     - SIGNOFF FAIL, 29 checks passing, failed: mutants, goals (nets routed again)
     - 35 min 36 s

.. code-block:: text

   SIGNOFF OPEN zeravshan_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
   own-checks: 0 of 9 checks failed

   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   OPEN  goals        7 of 8 items passed
           fail nets_rerouted: 1153 (at most 1126)
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN zeravshan_rx_eco1 (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
   own-checks: 0 of 8 checks failed

   FAIL  mutants      1 of 2 items passed
   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 1153 (at most 1126)
   SIGNOFF FAIL zeravshan_rx_eco1 (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, levels, faults

Both open items of the ECO's configuration are in ``signoff/pending``. The mutants item is the release's own: the draw on the
patched RTL leaves the same five survivors, in units that the ECO does not change, and the check's proofs stop at their fixed
CPU limit before they can replace them (``runs/mutants.rst``). The other is the goal on nets routed again, 1,153 against the
1,126 planned, since the detailed router also moved 27 neighbouring nets. At a release nothing may stay open, so release 1.1,
like release 1.0, is released without being signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, ``func``, SS / TT / FF
     - +24.5 / +208.1 / +277.1 ps
     - +24.5 / +209.6 / +276.5 ps
   * - Hold, FF / TT / SS
     - +13.3 / +22.7 / +35.0 ps
     - +13.3 / +22.7 / +35.0 ps
   * - Setup, ``shift``, SS
     - +660.3 ps
     - +660.2 ps
   * - Static IR drop, VDD
     - 1.41% (estimate)
     - 1.41% (estimate)
   * - Power at the workload, TT
     - 40.86 mW (estimate)
     - 40.87 mW (estimate)
   * - Synthesized cells, cell area, wire length
     - 48,257, 8,245 um2, 354,983 um
     - 48,671, 8,256 um2, 364,501 um
   * - Loop latency, throughput
     - 18 cycles, 1 sample a cycle
     - 18 cycles, 1 sample a cycle
   * - Mutants
     - 25 of 30, 19 of 20 in control logic
     - 25 of 30, 19 of 20 in control logic
   * - ECO: cells added, removed, resized, moved, nets routed again
     - 
     - 241, 135, 0, 0, 1,153 (planned 241, 135, 0, 0, 1,126)

The ECO's own checks are the release's, on its outputs, without ``check-mutant-proofs``: that check proves the survivors on
their own units, which release 1.1 does not change, and it passed among the release 1.0 checks of the same run.

CI (``.ci/run``, which calls ``make check``) ran in a clean clone of commit 13816dd with an empty ``HOME`` while run 11 ran
beside it, with 4 threads for its sign-off and layout steps: 9 steps passed and none failed in 21 min 39 s. Among them are
the ECO's lock, design and bench groups (45 s) and ``make eco-fault`` (37 s). On its own, at
8 threads, CI takes a few minutes less.

For the integrator, the ports, pins, outline and abstract are those of release 1.0: sign-off's ``rebuilt`` check compared the
ECO's abstract with ``views/zeravshan_rx.lef`` of release 1.0 and found them equal. The timing views of release 1.1 are kept
in ``views/1.1/`` and passed ``rebuilt`` against the ones that the run built, and ``check-views`` read them at a one-instance
top. The GDS, netlist and SPEF of release 1.1 are in ``build/eco1/views/`` after ``make signoff``. The release 1.0 views in
``views/`` passed ``rebuilt`` in the same run, so both releases stay buildable side by side.
