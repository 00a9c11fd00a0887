Release 2.0
===========

Release 2.0 of ``zeravshan_rx`` is a new layout of the same macro: the RTL holds the changes of releases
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

Sign-off run 14, the first whole sign-off of the layout, ended SIGNOFF OPEN with 29 checks passing and the mutants check open
(23 of 30 caught, with mutants 9 and 28 not yet caught). Its own checks passed 8 of 9: ``check-mutant-proofs`` still held the
release 1.2 numbering, and its config_cdc patch did not apply to the 2.0 crossing. The config case then gained a write to
the unused address 0x84, which catches mutant 9, and capture_stall a capture whose records run past the end of tracking,
which catches 28, and the own proofs were renumbered (``runs/mutants.rst``).

Sign-off run 15 (``make signoff SIGNOFF_ARGS=--record`` on the same layout, which wrote ``runs/signoff.csv``) ended SIGNOFF
PASS with 29 checks and all 9 own checks passing. The mutants check caught 26 of 30 over all modules and 19 of 20 in control
logic, since its own proof showed mutant 8 equivalent within the fixed 20 s CPU limit, which it had not done in run 14 or in
the mutants run. The row in ``signoff/pending`` therefore stays, with that reason.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1939 s
           note: nothing fails under the pending row zeravshan_rx:mutants:all in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS zeravshan_rx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: 0 of 9 checks failed

DRC
---

The drc check judges 46 of the die's 228 windows in a run. The default draw passed in runs 14 and 15, and seeds 2 and 3,
each with its own ``--out`` (``build/signoff/drc-seed2`` and ``drc-seed3``), passed with no violation.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 13)
     - Release 2.0 (runs 14 and 15)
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
   * - SLVT share
     - 8.4% (release 1.0)
     - 9.6%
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
     - 26 of 30 (run 15) or 25 of 30 (run 14) / 19 of 20
   * - Abstract
     - release 1.0's
     - equal to release 1.0's (``rebuilt``)

Run time
--------

The flow from the RTL to the GDS and views took about 8 minutes at 8 threads in the working folder. Sign-off run 14 took
38 minutes with two drc runs beside it, and run 15 about 40 minutes with the own checks.
