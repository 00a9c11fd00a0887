Release 2.3
===========

Release 2.3 is a new layout of ``zeravshan_rx`` with four faults of release 2.2 fixed (R31 to R34 in
``doc/design_review.rst``): a SOP that came soon after a packet's last pulse aborted that packet and cut its decoding (R31), a
configuration written during that packet missed the next one (R32), ``DROP_WORDS`` counted words that had also been sent
(R33), and the hand-off constraints could be read only with a helper of the sign-off command (R34). Ports, pins, outline,
abstract, clock structure and loop latency are release 2.2's. The layout was built and signed off at 3a77068. The commit after it writes the hand-off constraints in the sign-off's
static timer (below), which changes no other view.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - 27
     - ``signoff run --only`` of the 23 layout checks on the layout of b7138e1, the first with the three fixes, rebuilt at
       8 threads in a work tree
     - SIGNOFF FAIL on ``goals`` alone: ``standard_cell_power_mw`` 16.04 (at most 15.85); the other 21 checks passed
   * - 28
     - ``signoff run --only power,goals`` on the layout of 6ad015b, with the receive control's status words gated
     - power check passing, 15.490 mW in the standard cells; ``goals`` not judged, since it needs the other checks' figures
   * - 29
     - the release run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 3a77068 with an empty ``build/``, the
       locked limits beside it, which wrote ``runs/signoff.csv``
     - SIGNOFF OPEN, 28 checks passing, the lock, rebuilt and goals among them; open the mutants check alone, 25 of 30
       caught where 26 are needed, under its ``tool:`` row in ``signoff/pending``; own checks 9 of 10, ``check-view-sdc``
       failing with 1,991 budgets 2.0 ps off (mended below); 35 min 37 s
   * - 30
     - the release bars (``--release``) on run 29's layout, the locked limits beside it
     - SIGNOFF PASS, 30 checks passing, the lock and the record check (19 of 19) among them; mutants 26 of 30

CI (``.ci/run`` with an empty ``HOME``, clean clone of 3a77068, 4 threads beside run 29) passed all 20 steps of ``make
check`` in 25 min 05 s.

A packet's end and its decoding tail (R31, R32)
-----------------------------------------------

Release 2.2 kept a packet in progress from its SOP until its last octet had been decoded, up to about 300 cycles after its
last pulse. A SOP in that span aborted the packet and cleared the decoder, so the rest of its PSDU was lost, and a
configuration copy waited for the end of the next packet. From release 2.3 a packet with a PSDU stops being in progress at
its last pulse (``doc/plan.rst``, Packets), and its decoding goes on as a tail (commits 7819b9e and 6ad015b):

* ``zrx_rx_ctrl`` ends the packet in progress at its last pulse, or when a late PHR check finds the last pulse passed, and
  keeps the tail's status word from then until its last octet has left. A close of the next packet that comes while the
  tail or its close is open waits in a holding register. The despreader and the ACS restart at the next packet's first
  pulse, and are cleared at an abort only if the aborted packet had reached its first pulse.
* ``zrx_viterbi_traceback`` writes the next packet's decision words after the tail's in the circular memory when a tail is
  open at the next packet's first pulse, keeps the tail's final traceback with its own start and sizes, runs tracebacks in
  the order periodic, final, PHR, and starts a PHR traceback only once the previous packet has closed. Without a tail every
  address is that of release 2.2, so the PHR schedule of ``doc/plan.rst`` holds.
* ``zrx_psdu_out`` takes the tail's capture flag for its octets, stops capture records when the packet stops being in
  progress, and starts no capture while a tail is open.
* The four status words of the receive control pass clock gates (6ad015b), after run 27 found the standard cells over their
  goal.

The ``config`` case gained the packets of R31 and R32 after its earlier traffic: SOPs 68 valid samples after the last pulse
of packets of ``LEN`` 10, 40, 100 and 1023, a scrambler seed, a capture arm and a cleared ``rx_enable`` written during a
packet for the packet right after it. Release 2.2's RTL fails the ``config`` run at the first of those packets:

.. code-block:: text

   [config] FAIL at 71515.370 ns, core cycle 71514: output word 237 (data packet, word 2): expected 0_95dbb154, seen 1_78000004

Separate cases of each write, run during the work and folded into ``config`` since sign-off allows at most 12 bench runs,
failed on release 2.2 at the abort of the first packet (``0x08180004``, 24 of 40 octets). The last capture of
``capture_stall``, whose trigger comes 23 cycles before its packet's last pulse, now ends its records at that pulse, 24 of
48, where release 2.2 wrote 48.

The drop count (R33)
--------------------

The output FIFO took ``DROP_WORDS`` from pointers a cycle old and froze it for the hold, while the stream could still take
the word in the read register in the hold's first cycle. Release 2.3 (merged at faac34e) offers no word once the hold has
begun, forms the count in the hold's second cycle, and keeps the core's last write pointer on the crossing while its reset
request stands, so words written just before the reset are counted. The ``core_reset`` run ends with 41 drop trials, core
resets 0 to 40 ``fabric_clk`` edges after the stall of the ``drop_count`` packet ends, each of which must send or count
exactly its 40 words; release 2.2 fails the first with 6 words sent and 36 counted. ``make check-drop-count`` runs 2,000
core resets at each of three clock ratios on a testbench of the FIFO and the reset control, and ``make test-drop-count``
finds release 2.2's count among five faults.

The hand-off constraints (R34)
------------------------------

``make views`` now writes ``zeravshan_rx_func_ss.sdc``, ``zeravshan_rx_func_ff.sdc``, ``zeravshan_rx_shift_ss.sdc`` and
``zeravshan_rx_shift_ff.sdc`` with plain budgets, counted from the routed layout's clock arrival at the port registers of
each corner (``flow/views_sdc.tcl``). The own check ``make check-view-sdc`` reads each in OpenSTA with no helper and compares
every port's setup and hold slack with the flow's; ``make test-check-view-sdc`` shows it failing on the flow's own file, a
budget moved by 2 ps and a misspelt port.

Function against release 2.2
----------------------------

``make lockstep`` compares every bench case and eight random seeds with release 2.1's RTL, with R29's fix, the packet-end
change and the drop-count change applied to the reference: 20 of 20 runs equal in every cycle. With R29's fix alone on the
reference, 8 of 20 differ: the ``config``, ``core_reset`` and ``capture_stall`` bench runs, at their new cases, and random
seeds 1, 3, 4, 5 and 7, whose traffic meets a SOP or a capture record after a last pulse. The per-unit proofs of the gated
units (``make check-gating-proofs``) hold the receive control, the traceback, the PSDU output and the decoder to release 2.1's
with the packet-end change on the reference and its new registers on enables, and so prove the new gates. ``make
fault-2.0`` lists the new cases with their outcomes on release 1.2.

Results
-------

Figures of run 29 (the bars of run 30 read the same layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 25)
     - Release 2.3 (run 29)
   * - Setup at SS, hold at FF
     - +28.8 ps, +13.7 ps
     - +24.6 ps, +14.1 ps
   * - Shift setup at SS
     - +676.5 ps
     - +590.8 ps
   * - Core clock skew, mean arrival at SS
     - 24.1 ps, 261.4 ps insertion
     - 26.2 ps, 219.2 ps mean arrival (``check-clocks`` passes)
   * - Standard-cell power, total, on the ``workload`` run at TT
     - 15.660 mW, 21.560 mW
     - 15.490 mW, 21.391 mW
   * - Static IR drop, worst rail
     - 0.60%
     - 0.65%
   * - Synthesized cells, placed cells, SLVT share
     - 44,902, 56,031, 11.1%
     - 45,824, 56,993, 8.7%
   * - Coverage, lines and branches
     - 96.3%, 95.0%
     - 96.2%, 94.9%
   * - Mutants
     - 26 of 30
     - 25 of 30 in run 29, 26 of 30 in run 30; survivors 0, 11, 21, 22 and 28

Survivor 28 is new in this draw: the carrier NCO following in every cycle without tracking, also with no set being built
or staged. The NCO then differs only from the end of tracking to the start of the next set's build, where both versions
load the building bank's reference, and no row of that span is read by a later SOP row, which comes at least 400 cycles
after the build starts. Since release 2.3 ends capture records at the last pulse, no record shows that span either. It is
equivalent by that reasoning, which no proof covers; release 2.2 caught it with the records that ran on after tracking.

``check-view-sdc`` failed in run 29 because the router's timer, which wrote the files, took the core clock's reference
register at SS 2.0 ps away from the one the sign-off helper takes in the static timer. The next commit writes the files in
the static timer: on run 29's layout the four files then match the flow's budgets within 0.001 ps (``check_view_sdc.py`` run
by hand on run 29's views), and ``make test-check-view-sdc`` passes. The own checks were not run again as a whole.

Not done: no ECO was made on the routed release 2.2 database, since the new layout met every target; the functional ECO
stage (``eco/``) stays as it was, run at release 1.1 and 1.2's commits. No drc seed beyond the default was run on run 29's
layout. No bench case reaches a PHR check that comes after its packet's last pulse, a close held while a tail is open, or
a dropped second close (``doc/plan.rst``, Known weaknesses).
