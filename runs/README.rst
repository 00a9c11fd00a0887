Runs
====

Each row is one run of the flow on the RTL of the commit named. Setup figures are at SS in ``func`` with scan flops, clock gates,
5% derates and the uncertainty in. Before the clock tree the clocks are ideal and hold is not timed. Area is the standard-cell
area without taps or macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - Trial synthesis, 8 fingers
     - before 065f778
     - synthesis
     - -3 (estimate)
     - 
     - not timed
     - 
     - 
     - 49,693
     - 7,140
   * - Placement, 8 fingers
     - before 065f778
     - detailed placement
     - +17.1
     - 0
     - not timed
     - 
     - 
     - 53,790
     - 
   * - Placement, 7 fingers
     - 065f778
     - detailed placement
     - +28.1
     - 0
     - not timed
     - 
     - 
     - 50,519
     - 7,681
   * - First full pass, sign-off run 1
     - before 6a3a8dd
     - GDS, whole sign-off
     - +33.0
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 52,969
     - 7,947
   * - Denser M8/M9 mesh, sign-off run 2
     - before 6a3a8dd
     - GDS, whole sign-off
     - +47.3
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 53,026
     - 7,953
   * - Crossing bounds from registers, sign-off run 3
     - 6a3a8dd
     - GDS, whole sign-off (OPEN)
     - +27.0
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 53,246
     - 7,978
   * - Second review's fixes, sign-off runs 4 and 5
     - 2982e5e
     - GDS, whole sign-off (OPEN)
     - +24.5
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55,403
     - 8,245
   * - Mutant-reaching window captures, sign-off run 6
     - 5babce7
     - GDS (same layout), whole sign-off (OPEN)
     - +24.5
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55,403
     - 8,245
   * - Closure, sign-off run 7
     - 50fc271
     - GDS from a clean checkout, whole sign-off (OPEN)
     - +24.5
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55,403
     - 8,245
   * - Release 1.0, sign-off run 8
     - 07afda3
     - GDS from a clean checkout, whole sign-off (OPEN), release bars (FAIL on mutants)
     - +24.5
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55,403
     - 8,245
   * - Release 1.1 ECO, first whole sign-off of its configuration, sign-off run 9
     - before b6ff1da
     - ECO on the routed 1.0 database, GDS, whole sign-off (FAIL: mutants, nets routed again, not yet listed)
     - +24.5
     - 0
     - +13.3 (FF)
     - 
     - 0
     - 55,509
     - 8,256
   * - Release 1.0 in release 1.1's ``make signoff``, sign-off run 10
     - c38368c
     - GDS from a clean checkout, whole sign-off (OPEN)
     - +24.5
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55,403
     - 8,245
   * - Release 1.1, sign-off runs 10 and 11
     - c38368c
     - ECO on the routed 1.0 database from a clean checkout, whole sign-off (OPEN), release bars (FAIL on mutants and nets routed again)
     - +24.5
     - 0
     - +13.3 (FF)
     - 
     - 0
     - 55,509
     - 8,256
   * - Release 1.2 ECO, first whole sign-off of its configuration, sign-off run 12
     - 43f68b4 (working tree)
     - ECO on the routed 1.1 database, GDS, whole sign-off (FAIL: coverage, mutants and equiv, open: the core_reset runs)
     - +17.0
     - 0
     - +13.3 (FF)
     - 
     - 0
     - 55,659
     - 8,272
   * - Release 1.2, sign-off run 13
     - 169fcbd
     - ECO on the routed 1.1 database from a clean checkout, whole sign-off of 1.0, 1.1 and 1.2 (each OPEN)
     - +17.0
     - 0
     - +13.3 (FF)
     - 
     - 0
     - 55,659
     - 8,272
   * - Release 2.0 layout, flow's timer at placement and global route
     - cfcfbd3
     - detailed placement, global route (2 gcell edges over the adjusted capacity, all with free tracks), detailed route
     - +18.1 placed, +11.3 global route, +18.3 final
     - 0
     - +15.3 (FF, final)
     - 2
     - 0
     - 
     - 
   * - Release 2.0, first whole sign-off, sign-off run 14
     - 7455e42 (working tree, RTL of cfcfbd3)
     - GDS, whole sign-off (OPEN: mutants), own checks 8 of 9 (check-mutant-proofs not yet on the 2.0 draw)
     - +25.7
     - 0
     - +14.1 (FF)
     - 
     - 0
     - 55,991
     - 8,298

   * - Release 2.0, sign-off run 15 (``--record``)
     - e8e3112
     - whole sign-off (PASS), own checks 9 of 9
     - +25.7
     - 0
     - +14.1 (FF)
     - 
     - 0
     - 55,991
     - 8,298
   * - Release 2.0, sign-off run 16
     - a90b30a
     - GDS from a clean checkout, whole sign-off (OPEN: mutants), own checks 9 of 9
     - +25.7
     - 0
     - +14.1 (FF)
     - 2
     - 0
     - 55,991
     - 8,298
   * - Release 2.0, release bars, sign-off run 17
     - a90b30a
     - whole sign-off of run 16's layout with ``--release`` (PASS)
     - +25.7
     - 0
     - +14.1 (FF)
     - 
     - 0
     - 55,991
     - 8,298
   * - Release 2.1, trial layout A, power check alone
     - 723ff26 (working tree)
     - final layout, power 15.75 mW in the standard cells
     - +25.5
     - 0
     - +11.7 (FF, flow's timer)
     - 
     - 
     - 
     - 
   * - Release 2.1, trial layout B, power check alone
     - 92dab7c (working tree)
     - final layout, power 16.21 mW in the standard cells (goal missed), core skew 28.8 ps
     - +22.6
     - 0
     - +14.5 (FF, flow's timer)
     - 
     - 
     - 
     - 
   * - Release 2.1 layout, flow's timer at placement and global route
     - fd15493
     - placement +23.8, global route +16.2, final +19.4 (SS) and +14.3 (FF hold)
     - +16.2
     - 0
     - +15.0 (FF)
     - 1
     - 0
     - 
     - 
   * - Release 2.1, sign-off run 18 (``--record``)
     - fd15493 (working tree)
     - GDS, whole sign-off (OPEN: mutants), own checks 8 of 9 (mutant proofs mended in fd15493)
     - +27.7
     - 0
     - +9.0 (FF)
     - 1
     - 0
     - 54,595
     - 8,179
   * - Release 2.1, sign-off run 19
     - fd15493
     - GDS from a clean checkout, whole sign-off (PASS), own checks 9 of 9
     - +27.7
     - 0
     - +9.0 (FF)
     - 1
     - 0
     - 54,595
     - 8,179
   * - Release 2.1, release bars, sign-off run 20
     - fd15493
     - whole sign-off of run 19's layout with ``--release`` (FAIL: mutants, 25 of 30)
     - +27.7
     - 0
     - +9.0 (FF)
     - 
     - 0
     - 54,595
     - 8,179
   * - Release 2.2, trial layout A, islands after placement repair
     - 656b84f
     - global route, flow's power estimate 16.09 mW in the standard cells, 606 clock and 5,387 hold buffers
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 2.2, trial layout C, islands after the clock trees
     - cfe63db
     - global route, flow's power estimate 15.67 mW in the standard cells, 554 clock and 4,285 hold buffers
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 2.2 layout, flow's timer at placement and global route
     - 208d2ca and 1a94f72
     - placement +30.0, trees +24.0, global route +10.6, final +19.6 (SS) and +14.4 (FF hold); flow's power estimate
       15.76 mW in the standard cells
     - +10.6
     - 0
     - +15.0 (FF)
     - 11
     - 0
     - 
     - 
   * - Release 2.2, sign-off run 21 (``--record``)
     - 208d2ca
     - GDS from a clean checkout, whole sign-off (PASS), own checks 8 of 9 (mutant proofs, R30)
     - +25.6
     - 0
     - +14.0 (FF)
     - 11
     - 0
     - 55,928
     - 8,354
   * - Release 2.2, sign-off run 22 (``--record``)
     - 1a94f72
     - GDS from a clean checkout, whole sign-off (OPEN: mutants, 25 of 30), own checks 8 of 9 (mutant proofs, R30)
     - +25.6
     - 0
     - +14.0 (FF)
     - 11
     - 0
     - 55,928
     - 8,354
   * - Release 2.2, release bars, sign-off run 23
     - 1a94f72
     - whole sign-off of run 22's layout with ``--release`` (PASS, 30 checks)
     - +25.6
     - 0
     - +14.0 (FF)
     - 
     - 0
     - 55,928
     - 8,354
   * - Release 2.2 with R30's fix, sign-off run 24 (``--record``)
     - e4d4db2
     - GDS from a clean checkout, whole sign-off (FAIL: rebuilt, crossings), own checks 9 of 9
     - +28.8
     - 0
     - +13.7 (FF)
     - 3
     - 0
     - 56,031
     - 8,363
   * - Release 2.2, sign-off run 25 (``--record``)
     - b5f9eb9
     - GDS from a clean checkout, whole sign-off (PASS, 29 checks), own checks 9 of 9
     - +28.8
     - 0
     - +13.7 (FF)
     - 3
     - 0
     - 56,031
     - 8,363
   * - Release 2.2, release bars, sign-off run 26
     - b5f9eb9
     - whole sign-off of run 25's layout with ``--release`` (PASS, 30 checks)
     - +28.8
     - 0
     - +13.7 (FF)
     - 
     - 0
     - 56,031
     - 8,363
   * - Release 2.3, sign-off run 27 (``--only`` the layout checks)
     - b7138e1
     - GDS in a work tree, 23 checks (FAIL: goals, standard-cell power 16.04 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 2.3, sign-off run 29 (``--record``)
     - 3a77068
     - GDS from a clean checkout, whole sign-off (OPEN: mutants 25 of 30, pending row), own checks 9 of 10
     - +24.6
     - 0
     - +14.1 (FF)
     - 
     - 0
     - 56,993
     - 8,470
   * - Release 2.3, release bars, sign-off run 30
     - 3a77068
     - whole sign-off of run 29's layout with ``--release`` (PASS, 30 checks)
     - +24.6
     - 0
     - +14.1 (FF)
     - 
     - 0
     - 56,993
     - 8,470
   * - Release 2.4, sign-off run 31 (``--record``)
     - 2585d4c
     - GDS from a clean checkout, whole sign-off (FAIL: rebuilt, goals at 15.948 mW; mutants 24 of 30 open), own checks
       10 of 10
     - +43.5
     - 0
     - +13.7 (FF)
     - 
     - 0
     - 
     - 
   * - Release 2.4, sign-off run 32 (``--record``)
     - 37970d1
     - GDS from a clean checkout, whole sign-off (OPEN: mutants 24 of 30, pending row), own checks 10 of 10
     - +16.0
     - 0
     - +14.5 (FF)
     - 
     - 0
     - 59,134
     - 8,728

Setup in the sign-off rows is the worst of the ``func`` corners on extracted wires, and the cell count is sign-off's
``placed_cells`` (taps excluded). Overflow is that of global routing after its second pass. DRC counts the markers that
sign-off fails on (0 in every run); the stock markers that every ASAP7 block shows are not counted there.

The records that decided something are ``trial-synthesis.rst`` (the finger count and the outline), ``placement.rst``,
``mutants.rst``, ``first-full-pass.rst``, ``signoff-run3.rst``, ``review-cases.rst`` (the second review's cases on the frozen
design) ``signoff-run6.rst`` (runs 4 to 6 on the fixed design), ``closure.rst`` (run 7, the closure run), ``release-1.0.rst``
(run 8 and the release bars), ``eco-status-order.rst`` (the release 1.1 ECO, runs 9 and 10), ``release-1.1.rst`` (runs 10
and 11), ``eco-follow-phase.rst`` (the release 1.2 ECO, runs 12 and 13), ``release-1.2.rst`` (run 13), ``release-2.0.rst``
(runs 14 to 17), ``power-2.0.rst`` (release 2.0's power and register enables, before the gating), ``release-2.1.rst``
(runs 18 to 20 and the power trials) ``release-2.2.rst`` (runs 21 to 26, R30's fix, the spare cells and the layout
trials), ``release-2.3.rst`` (runs 27 to 30, R31 to R34) and ``release-2.4.rst`` (runs 31 and 32, R35 and R36), with the spare reports of the release layout in ``spares-2.2/``. ``signoff.csv`` holds the figures of sign-off run
32 for release 2.4 (``zeravshan_rx``), which the
sign-off's record check compares later runs with, and those of run 9 for release 1.1 (``zeravshan_rx_eco1``) and of run 12
for release 1.2 (``zeravshan_rx_eco2``), whose configurations now live only at their release commits. The ECO's rows have no overflow, since its
global routing was incremental. ``probes/drc_windows.py`` maps the windows that the drc check judged.
