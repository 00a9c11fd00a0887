Release 1.0
===========

Release 1.0 of ``zeravshan_rx`` is commit 07afda3. A clean checkout of that commit, with an empty ``build/``, rebuilt the block
from synthesis to GDS and the hand-off views and ran the whole sign-off and the own checks (``make signoff`` at 8 threads,
sign-off run 8). The command's release bars then ran on the same layout (``signoff run signoff/zeravshan_rx.toml --release``,
into ``build/signoff/release/``).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff`` (sign-off run 8)
     - SIGNOFF OPEN, 29 checks passing, open: mutants; own checks 9 of 9 passing
     - 40 min 8 s, flow and views included
   * - ``signoff run ... --release``
     - SIGNOFF FAIL, 29 checks passing, failed: mutants
     - 30 min 51 s

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN zeravshan_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
   own-checks: 0 of 9 checks failed

   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL zeravshan_rx (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

At a release nothing may stay open, so the pending mutants item fails there, and the block is released from this routed
database without being signed off. Every other check passes in both runs, and the figures equal those of runs 5 to 7 to the
last digit (``record`` compares 16 of them with ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
   * - Setup, ``func``, SS / TT / FF
     - +24.5 / +208.1 / +277.1 ps
   * - Hold, FF / TT / SS
     - +13.3 / +22.7 / +35.0 ps
   * - Setup, ``shift``, SS
     - +660.3 ps
   * - Static IR drop, VDD / VSS
     - 1.41% / 1.36% (estimates)
   * - Power at the workload, TT
     - 40.9 mW (estimate)
   * - Synthesized and placed cells, cell area
     - 48,257, 55,403, 8,245 um2
   * - Die
     - 184.68 x 117.18 um, 21,641 um2
   * - Loop latency, throughput
     - 18 cycles and 1 sample a cycle, on the RTL and the final netlist
   * - Coverage
     - 96.6% of lines, 95.6% of branches
   * - Mutants
     - 25 of 30 over all modules (26 needed), 19 of 20 in control logic

The delivery is the GDS, the abstract, the Liberty views at SS and FF, the netlist, the SPEF and the constraints by mode
(``make views``), with the slice placement script ``flow/slice_place.py`` and the loop latency above. The abstract and the
two timing views kept in ``views/`` passed ``rebuilt`` against the ones that the run built, and ``check-views`` read them at a
one-instance top with every port and arc present. The routed picture in ``runs/pictures/routed.png`` is drawn from this
layout; it is the same picture as before, pixel for pixel, since the layout did not change.

Closed: every sign-off check but the mutants, the outline goals, the committed views and their check, and the integration
notes (``doc/integration.rst``). Open: the mutants item, listed in ``signoff/pending`` as a fault of the check, whose proofs
stop at a fixed CPU limit before they can show that the five survivors change no output. The own proofs of
``make check-mutant-proofs`` passed in run 8 and stand in for them (``runs/mutants.rst``).
