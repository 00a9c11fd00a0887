ECO stage
=========

A functional change after tape-out is made on the routed database of the release in ``rtl/`` (``build/flow/final``)
without a new layout. You give the change as patches to ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` and name the
units whose registers it redefines. The stage adds only the gates that the change needs, places them beside the nets
they join, and routes only the touched nets again, so the ports, pins, outline, clock tree and abstract stay as
released. Releases 1.1 and 1.2 were made this way on the routed 1.0 database (``runs/eco-status-order.rst`` and
``runs/eco-follow-phase.rst``). Release 2.0 holds both changes in its RTL, so the stage now starts from the 2.0 database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco.mk``
     - the make targets
   * - ``rectify.py``
     - the rectification: the points that the change redefines, found by value in the routed netlist, the gates that
       redefine them, and the comparison of the patched netlist with the resynthesized one
   * - ``netlist_patch.py``
     - the netlist reader, simulation, SAT proofs and Tcl writer that ``rectify.py`` uses, and the cone copy of release
       1.1
   * - ``plan.tcl``
     - the plan: the change placed and repaired on a copy of the routed layout
   * - ``layout.tcl``
     - the ECO stage on the routed layout
   * - ``synth_netlist.tcl``
     - the synthesized netlist of the ECO, the release's with the same rectification, for sign-off's equivalence check
   * - ``plan_toml.py``
     - the frozen table and count goals of the ECO's sign-off configuration, written from the plan
   * - ``report_paths.tcl``, ``picture_def.py``
     - the worst paths into the changed units before and after (``make eco-paths``), and the ECO's picture
       (``make eco-picture``)
   * - ``design_json.py``
     - the design description of the patched copy

Flow
----

Each step is a make target. Every one takes ``ECO_PATCHES`` (the patch files, applied in order) and ``ECO_SCOPES`` (the
instance prefixes of the changed units, such as ``u_decoder.u_psdu_out.``)::

    make eco-gds eco-views ECO_PATCHES="change_rtl.patch change_bench.patch" ECO_SCOPES="u_decoder.u_psdu_out."

1. ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` into ``build/eco/src``, applies the
   patches, generates every case again and writes ``build/eco/design.json``, which points sign-off at the copy.
2. ``make eco-synth`` synthesizes the patched RTL with the release's script and settings.
3. ``make eco-plan`` compares every register input, macro input and output of the routed netlist with the new netlist by
   8,192 random vectors, and proves those of the changed units by SAT. It finds the nets that the change redefines by
   value, adds gates that read only registers and those nets, reusing old nets of the same value, and compares the
   patched netlist with the new one again before the change is written. The plan then places the new gates on a copy of
   the routed layout with every released cell held, leaving nets of more than ``ECO_NET_PINS`` pins (8 by default) out
   of each gate's mean place, and repairs setup and hold on the touched nets.
4. ``make eco-plan-toml`` writes the planned counts into ``ECO_PLAN_TOML``, to be committed with the ECO's sign-off
   configuration before the ECO runs. ``TRIAL_REROUTED`` gives it the nets that a trial of the ECO stage on a copy
   routed again, so that the goal includes the neighbours that the detailed router moves.
5. ``make eco-layout`` runs the ECO stage on the routed database: it frees the fill, holds every placed cell, adds the
   planned cells at their planned places, checks that legalization moves none of them, routes the touched nets again,
   times the result on extracted wires, and repairs the touched nets only if they miss. The release's final stage then
   fills the rows and writes the database, DEF, netlist and SPEF.
6. ``make eco-gds`` writes the GDS and the synthesized netlist that sign-off's equivalence check compares with the routed
   one: the release's synthesized netlist with the same rectification. Flat synthesis of a changed RTL can rebuild the
   fingers' multipliers, which that check's proofs then cannot match with the routed netlist (164 registers undecided in
   sign-off run 12 of release 1.2).
7. ``make eco-views`` writes the ECO's hand-off views into ``build/eco/views``. Its abstract must equal
   ``views/zeravshan_rx.lef``.

The ECO's sign-off configuration is ``signoff/zeravshan_rx.toml`` with ``[files]`` pointing at ``build/eco/``, the design
at ``build/eco/design.json``, and the frozen table and goals from step 4.
