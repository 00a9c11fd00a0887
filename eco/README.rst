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
