ECO of release 1.1
==================

Release 1.1 changes the order of status words after a long ``fab_out_ready`` stall (``doc/interface.rst``, Output stream)
as a functional ECO on the routed 1.0 layout. The 1.0 sources stay as released: ``make`` still builds release 1.0 from
``rtl/``, ``tb/`` and ``tests/cases/``, and the ECO works on a patched copy of them in ``build/eco1/src``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``status_order_rtl.patch``
     - the RTL change in ``zrx_psdu_out``: a queued status word of an earlier packet goes before the held one
   * - ``status_order_bench.patch``
     - the bench's status-order monitor and count check, and the stall segment that the ``capture_stall`` case gains
   * - ``netlist_patch.py``
     - the logic change from the routed netlist to the netlist synthesized from the patched RTL, proved before it is written
   * - ``plan.tcl``
     - the plan: the logic change placed and repaired on a copy of the routed layout
   * - ``layout.tcl``
     - the ECO stage on the routed layout
   * - ``plan_toml.py``
     - the frozen table and count goals of ``signoff/zeravshan_rx_eco1.toml``, written from the plan
   * - ``report_paths.tcl``, ``picture_def.py``
     - the worst paths into the changed units before and after (``make eco-paths``), and the ECO's picture
       (``make eco-picture``)
   * - ``design_json.py``, ``eco.mk``
     - the design description of the patched copy, and the make targets

Flow
----

Each step is a make target, and ``make signoff`` runs them all after the release's own flow.

1. ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``, applies both patches, generates the
   ``capture_stall`` case again with the patched generator, and writes ``build/eco1/design.json``.
2. ``make eco-synth`` synthesizes the patched RTL with the release's script and settings.
3. ``make eco-plan`` works out the logic change. Every register input, macro input and output of the routed netlist is
   compared with the new netlist by random simulation, and those of ``u_psdu_out`` and ``u_rx_ctrl`` are also proved by
   SAT. For each changed input, the new netlist's logic is copied back to the first nets that the routed netlist already
   computes, again proved by SAT, and the old gates that lose all their loads are removed. A new gate takes the place of
   a removed gate of the same cell where one is left. The patched netlist is proved against the new one before the change is
   written. The plan then places the new gates on a copy of the routed layout and repairs setup and hold on the touched
   nets, with every cell of the release held, and the whole change from the routed netlist to the planned one, repair
   buffers included, is proved again and written with the places of the new cells.
4. ``make eco-plan-toml`` writes the planned counts and the removed cells into ``signoff/zeravshan_rx_eco1.plan.toml``.
   It is committed, so that the counts stand before the ECO runs.
5. ``make eco-layout`` runs the ECO stage on the routed 1.0 database: it frees the fill, holds every placed cell, removes
   and adds the planned cells at their planned places, checks that legalization moves none of them, routes the touched nets
   again (incremental global route, then detailed route), times the result on extracted wires, and repairs the touched nets
   only if they miss. The release's final stage then fills the rows and writes the database, DEF, netlist and SPEF, and
   ``make eco-gds`` the GDS.
6. ``make eco-views`` writes the ECO's hand-off views into ``build/eco1/views``. ``make eco-views-commit`` copies its
   timing views into ``views/1.1/``. Its abstract is compared with ``views/zeravshan_rx.lef`` of release 1.0.

``make eco-fault`` runs the patched bench on the 1.0 RTL, and passes only if the ``capture_stall`` run alone fails.

ECO of release 1.2
==================

Release 1.2 gives the rows before the SOP the packet's carrier phase and holds the timing loop until every finger reads
rows from the SOP row on (``doc/plan.rst``, Carrier NCO and Detectors and loop filters). It is made on the routed 1.1
layout, and ``build/eco2/src`` holds the sources with the patches of both releases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``follow_phase_rtl.patch``
     - the RTL change: the follow condition, the newest set's reference, the NCO's load select and value, and the timing
       loop's opening from the sample count
   * - ``follow_phase_bench.patch``
     - the model's rules, the early-path packets of the ``channel`` case with their checks, the fault script of those
       checks, and the bench's check that a capture arm written in a core reset is lost
   * - ``rectify.py``
     - the rectification: the points that the change redefines, found by value in the routed netlist, the gates that
       redefine them, and the proof of the patched netlist against the resynthesized one
   * - ``synth_netlist.tcl``
     - the synthesized netlist of release 1.2, release 1.1's with the same rectification
   * - ``eco2.mk``
     - the make targets, named as those of release 1.1 with ``eco2`` in place of ``eco``

The steps are those of release 1.1, with these differences:

1. ``make eco2-source`` applies the four patches and generates again every case whose expected stream changes.
2. ``make eco2-plan`` does not copy register inputs. It compares every register input and output of the routed 1.1
   netlist with the resynthesized one by simulation, proves the 45 that change by SAT, and finds the rectification points
   by value: the root of the buffer tree that holds the 44 carrier registers (the net that is 0 while the core is out of
   reset, no SOP is accepted and S0 holds no valid sample), the nets that carry bits 15 to 23 of the NCO's next phase
   (``P + f_pkt + carrier_ctrl``), which the next phasor's lookup reads, the register inputs of phase bits 0 to 14, and the
   timing detector's apply register input. The gates that it adds read only registers and these points, and old nets of
   the same value are reused. The patched netlist is proved against the resynthesized one before the change is written.
3. ``make eco2-layout`` starts from the routed 1.1 database (``build/eco1/final``), and ``make eco2-views-commit`` copies
   the timing views into ``views/1.2/``.
4. ``make eco2-gds`` also writes the synthesized netlist that sign-off's equivalence check compares with the routed one:
   release 1.1's synthesized netlist with the same rectification, found there by the same queries and proved against the
   resynthesized netlist (``eco/synth_netlist.tcl`` applies it). Flat synthesis of the twice-patched RTL rebuilt the
   fingers' multipliers, and against it the check left 164 partial-product registers undecided (sign-off run 12).
5. ``make eco2-plan-toml`` takes the nets routed again from a trial of the ECO stage on a copy (``TRIAL_REROUTED``), so
   that the goal includes the neighbours that the detailed router moves.

``make eco2-fault`` runs the 1.2 bench on the 1.1 RTL and passes only if the failing runs are exactly the runs whose
expected streams change. ``make eco2-model-fault`` runs the early-path checks on the 1.1 model and on the 1.2 model
without the timing hold, each of which must fail.
