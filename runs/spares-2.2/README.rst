Spare cell reports of release 2.2
=================================

Generated files, written by ``scripts/spares/spare_report.py`` through these targets on the routed layout of sign-off
run 24 (commit e4d4db2), whose layout release 2.2 (commit b5f9eb9, sign-off run 25) rebuilds::

    make spare-islands spare-binding SPARES_DB=build/flow/final/zeravshan_rx.odb \
      SPARES_SPEF=build/flow/final/zeravshan_rx.spef SPARES_DIR=build/flow/spares_final

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``islands.txt``
     - the summary that ``make spare-islands`` prints
   * - ``islands.tsv``
     - each island with its place, kind, cells, functions, and the nearest ungated leaf net of each clock and the nearest
       gated one, each with its distance and late arrival at SS
   * - ``binding.txt``
     - the summary that ``make spare-binding`` prints, for the release 1.1 patch, the release 1.2 patch and both
   * - ``binding_1.1+1.2.tsv``
     - each cell of both patches with its bound spare, distance to its anchors, estimated wire delay and slack at SS

``runs/release-2.2.rst`` (Spare cells, Binding) reads them. Do not edit them; run the targets again instead.
