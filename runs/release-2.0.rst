Release 2.0
===========

Release 2.0 of ``zeravshan_rx`` is commit a90b30a. It is a new layout of the same macro: the RTL holds the changes of releases
1.1 and 1.2, which were ECOs on the routed 1.0 database, and fixes two faults that all three earlier releases share
(R19 and R20 in ``doc/design_review.rst``). The floorplan, macro places, pins, power grid, slice placement and clock
structure come from the same scripts with ``NUM_FINGERS`` 7 and the same constraints; synthesis, placement, the clock trees,
routing and repair ran anew.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Covered by
   * - The 1.1 and 1.2 patches folded into ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` (commit 7cfd186). The folded
       sources equal release 1.2's patched copy file for file, every generated case included.
     - the comparison at the fold, and every bench run
   * - ``fab_in_ready`` low from the end of the fabric side's hold for a core reset, power-on included, until the fabric
       side has seen the acknowledge of the first configuration copy (one flop, ``reference_open``, in the fabric domain
       of ``zrx_config_cdc``). At most 5 ``fabric_clk`` cycles after the hold at the specified clocks, 6 when a fabric
       reset ends the hold (``doc/interface.rst``, Fabric input stream).
     - ``core_reset``: arms at every ``fabric_clk`` edge from 6 to 14 after the release at three phases, and at edges 13
       to 17 with a fabric reset; ``workload``: the power-on configuration waits on ``fab_in_ready``
   * - Status words in event order, in one queue of five places (``zrx_psdu_out``). A ``no_set`` word that arises while a
       packet owns the output follows that packet's status word (``doc/interface.rst``, Output stream).
     - ``capture_stall``: R20's three sequences with the output running and under a stall that fills the queue, and two
       skipped SOPs back to back
   * - The model ends the tracking of a packet that ends with its PHR at the PHR check's result (``phr_done``), where the
       RTL does, so the loop state and the captures after such a packet are compared.
     - ``errors``: a PHR-only packet, then a capture whose SOP comes 3 cycles after the check, the first SOP that takes
       the arm

``make fault-2.0`` (in ``make check``) reverses each fix on a copy and passes only if the bench fails in exactly the runs that
it should, naming them. The release 1.2 RTL fails ``capture_stall`` (the only run whose expected stream changes for the RTL,
at output word 400), ``core_reset`` (the arm taken at the end of the hold is kept) and ``workload`` (the power-on
configuration is taken before the first copy's acknowledge). The model with the old end of tracking changes only the
``errors`` stream, and the RTL fails against it at output word 64, the capture's first record.

The record of release 1.2 said that the patched netlist had been proved against the resynthesized one at all 9,946 register
inputs and outputs. Only the 148 in the changed units were proved by SAT, and the rest were compared by 8,192 random vectors.
``runs/eco-follow-phase.rst`` now says so.

Layout
------

The result was judged at placement and at global routing before detailed routing, as for release 1.0, in the flow's timer
at SS with the SDC's uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - detailed placement
     - +18.1
     - not timed
     - 48,442 cells synthesized
   * - clock trees and repair
     - +28.1
     - +5.2
     -
   * - global route, after repair
     - +11.3
     - +15.0
     - 2 gcell edges over the adjusted capacity, both with free tracks
   * - detailed route
     - +18.3
     - +8.7
     - 0 router violations
   * - final, extracted
     - +18.3
     - +15.3
     -

The worst setup paths at SS are those of release 1.0: the Farrow filter's ``mu`` products (+18.3 ps in the flow's timer,
``u_farrow.mu2[3]`` to ``u_farrow.mu3[9]``) and the fingers' partial products (+20.1 ps). The folded ECO logic no longer binds.
Release 1.2's worst path, ``scan_bank`` through the bank select into the next-phasor lookup, had +17.0 ps at sign-off, with
the phasor registers 90 um west of the NCO column. Synthesized and placed with the rest, the worst path into the carrier NCO
and the timing detector now has +37.6 ps (``packet_freq[4]`` to ``phasor_cos[8]``, 33 stages), so no placement group or RTL
change was needed. Into ``u_psdu_out``, ``u_config_cdc`` and ``u_fabric_if`` the
worst setup slack is +135.9 ps. The sample-to-NCO loop latency stays 18 cycles, within the 22-cycle budget, on the RTL and
on both netlists.

Sign-off
--------

A clean checkout of commit a90b30a, with an empty ``build/``, rebuilt the block from synthesis to the GDS and the hand-off
views and ran the whole sign-off and the own checks (``make signoff`` at 8 threads, sign-off run 16). The command's release
bars then ran on the same layout (``signoff run signoff/zeravshan_rx.toml --release``, into ``build/signoff/release/``,
sign-off run 17).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff`` (sign-off run 16)
     - SIGNOFF OPEN, 29 checks passing, open: mutants (25 of 30, 8 undecided); own checks 9 of 9 passing
     - 53 min 2 s, flow and views included, with other runs beside it
   * - ``signoff run ... --release`` (sign-off run 17)
     - SIGNOFF PASS, 30 checks passing, record among them (18 of 18 against ``runs/signoff.csv``)
     - 40 min 35 s

.. code-block:: text

   run 16  OPEN  mutants      1 of 2 items passed, 2626 s
                   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           SIGNOFF OPEN zeravshan_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
           own-checks: 0 of 9 checks failed

   run 17  PASS  mutants      2 of 2 items passed, 2112 s
                   note: nothing fails under the pending row zeravshan_rx:mutants:all in signoff 1.6d: remove the row if its fault is mended
           PASS  record       18 of 18 items passed, 0 s
           SIGNOFF PASS zeravshan_rx: 30 passed; not applicable: frozen, antenna, levels, faults

Every check but the mutants check passed in all four runs on this layout, with the same figures: bench 16 of 16 and gate-level
24 of 24 (every bench run on the RTL and on both netlists), coverage, equiv, rtl, crossings, slack, clocks, electrical, ir,
drc, lvs, goals and ``rebuilt``, which compares the abstract with release 1.0's ``views/zeravshan_rx.lef`` and the timing
views with the new ones in ``views/``. The routed DEF of run 16 is byte for byte that of the working folder, so runs 14 to
17 judged one layout.

The mutants check's own proofs decided mutant 8 within their fixed 20 s CPU limit in runs 15 and 17, which then caught 26 of
30 over all modules and passed, and not in runs 14 and 16, which caught 25 (23 in run 14, before the cases for 9 and 28) and
stayed open. Whether that proof ends in time is not in the project's hands, so the row in ``signoff/pending`` stays, and
``make check-mutant-proofs`` proves on their own units that mutants 8, 20, 21, 22 and 25 of the draw over all modules and 93
of the control draw change no output (``runs/mutants.rst``). The release bars passed with the row present, which they note.
Release 2.0 is therefore released from commit a90b30a with its release bars passed, while the ``make signoff`` of the same
commit ended OPEN on that one item.

Before run 16, sign-off run 14 was the first whole sign-off of the layout. It ended OPEN on the mutants check, at 23 of 30
with mutants 9 and 28 not yet caught, and its own checks passed 8 of 9, since ``check-mutant-proofs`` still held the release
1.2 numbering and its config_cdc patch did not apply to the 2.0 crossing. The config case then gained a write to the unused
address 0x84, which catches mutant 9, and capture_stall a capture whose records run past the end of tracking, which catches
28 (``runs/mutants.rst``). Sign-off run 15 (``make signoff SIGNOFF_ARGS=--record``) then ended SIGNOFF PASS with all 9 own
checks passing and wrote ``runs/signoff.csv``.

Equivalence in the flow
-----------------------

``make check`` also proves the placed netlist equal to the RTL (``make equivalence``, part of ``make ci-flow``). On release
2.0 that proof ended without an answer: with the reference's X taken as free values, the equivalence checker found no relation between the
registers within its 1,800 s, in CI at commit f0f665c and again in the working folder, and a run with both resets named
ended the same way, with 84 points of ``u_psdu_out.data_q`` undecided. The five-place status queue of release 2.0 is read
through a three-bit pointer, so the reference holds X for the pointer values 5 to 7, which the queue never reaches. With
``golden_x: dont_care`` in the job (commit 89ab205, after the release commit) the same netlist was proved equivalent in 46 s.
The change is in the checker's job alone: the layout, the sign-off and the release runs do not use it, and sign-off's own
``equiv`` check passed in runs 14 to 16. At the release commit a90b30a, ``make check`` therefore fails its ``flow`` step.

DRC
---

The drc check judges 46 of the die's 228 windows of about 10 um in a run. Its default draw passed in runs 14 to 17, and seven
further draws on the same layout, each with its own ``--out``, passed with no violation. The eight runs allowed judged 161
distinct windows.

.. list-table::
   :header-rows: 1

   * - Run
     - ``--out``
     - Verdict
   * - 1, default draw (sign-off runs 14 to 17)
     - ``build/signoff/zeravshan_rx``
     - PASS, 0 violations
   * - 2 to 8, ``--seed 2`` to ``--seed 8``
     - ``build/signoff/drc-seed2`` to ``drc-seed8``
     - PASS, 0 violations each

``runs/probes/drc_windows.py`` maps the windows that the eight runs judged, north up, each with the number of the first run
that judged it (``.`` where none did):

.. code-block:: text

   drc_windows: 161 distinct windows of 228 judged over 8 runs
   drc_windows: row 11  .311286.5.41....1..
   drc_windows: row 10  112.112.7..33......
   drc_windows: row  9  1122242.1..45..7...
   drc_windows: row  8  752337....843...4..
   drc_windows: row  7  .3224.385.316...3..
   drc_windows: row  6  12512.2542118124.13
   drc_windows: row  5  477123112..3..13.1.
   drc_windows: row  4  6161411123116156..1
   drc_windows: row  3  35321112383.3712.11
   drc_windows: row  2  625522..21431...552
   drc_windows: row  1  634435754852.226221
   drc_windows: row  0  .3.2.15312.4721.113
   drc_windows: windows not judged by column, west to east: [3, 0, 1, 1, 1, 2, 2, 5, 1, 6, 4, 1, 3, 7, 6, 6, 6, 6, 6]
   drc_windows: windows not judged by row, south to north: [5, 1, 5, 2, 2, 6, 2, 8, 9, 8, 10, 9]

No run judged 67 windows. 36 of them lie in the four northern rows, over the estimate and survivor banks, and 37 in the six
eastern columns 13 to 18, 21 of them in both. Their layout is checked only by the router's own markers, which were 0. The
seeds ran on the layout of the working folder, whose DEF is byte for byte that of the clean checkout in run 16 (the GDS files
differ only in their time stamps).

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 13)
     - Release 2.0 (runs 14 to 17)
   * - Setup, ``func``, SS / TT / FF
     - +17.0 / +209.6 / +276.7 ps
     - +25.7 / +189.9 / +268.9 ps
   * - Hold, FF / TT / SS
     - +13.3 / +22.8 / +35.2 ps (run 12)
     - +14.1 / +24.2 / +36.1 ps
   * - Setup, ``shift``, SS
     - +660.2 ps
     - +663.8 ps
   * - Core clock skew and insertion at SS
     - 18.5 ps, 237.1 ps (run 12)
     - 16.6 ps, 233.5 ps
   * - Static IR drop, VDD / VSS
     - 1.41% / 1.36%
     - 1.41% / 1.36%
   * - Power at the workload, TT
     - 40.89 mW
     - 40.91 mW
   * - SLVT share (``make check-vt``)
     - 8.4% (release 1.0)
     - 9.6%
   * - Slice registers on their scripted sites (``make check-slices``)
     - 2,823 of 2,823 (release 1.0's placement, which the ECOs kept)
     - 2,823 of 2,823
   * - Synthesized and placed cells, cell area
     - 48,745 (1.1's netlist with the rectification), 55,659, 8,272 um2
     - 48,442, 55,991, 8,298 um2
   * - Utilization at the floorplan and routed
     - 49.1%, 52.0% (release 1.0)
     - 49.3%, 52.3%
   * - Loop latency, throughput
     - 18 cycles, 1 sample a cycle
     - 18 cycles, 1 sample a cycle, on the RTL and both netlists
   * - Coverage
     - not measured
     - 96.3% of lines, 95.2% of branches
   * - Mutants, all / control
     - not judged
     - 26 of 30 (runs 15 and 17) or 25 of 30 (run 16) / 19 of 20
   * - Abstract
     - release 1.0's
     - equal to release 1.0's (``rebuilt``)

Run time
--------

The flow from the RTL to the GDS and views took about 8 minutes at 8 threads in the working folder. In run 16, ``make signoff``
from a clean checkout took 53 min 2 s at 8 threads, the flow included, while a CI run at 4 threads and two drc runs shared
the machine, against 121 min 45 s for the three layouts of releases 1.0 to 1.2 in run 13. The release bars (run 17) took
40 min 35 s. CI (``.ci/run`` with an empty ``HOME`` in a clean clone) passed its 9 steps in 23 min 24 s at commit 89ab205, at 4 threads
beside run 17, and in 16 min 48 s at commit ae0d26c, at 8 threads alone.
