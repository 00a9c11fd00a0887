Release 2.2
===========

Release 2.2 is the next tape-out of ``zeravshan_rx``. Its layout carries islands of spare cells, so that a fault found after
tape-out can be fixed in the metal layers alone, and its bench closes the cases that release 2.1 left open. One of the new
cases found a fault in release 2.1's reset controller (R29), which release 2.2's RTL fixes. Ports, pins, outline, abstract,
constraints, clock structure and loop latency are release 2.1's. The release commit is 1a94f72. Its figures come from
these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - 21
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 208d2ca with an empty ``build/``, in a folder without the
       locked limits beside it; the lock compared alone afterwards (``signoff run --only lock``)
     - SIGNOFF PASS, 28 checks passing, lock passing alone; own checks 8 of 9 (``check-mutant-proofs``, R30)
   * - 22
     - the release run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 1a94f72 with an empty ``build/``, the
       locked limits beside it, which wrote ``runs/signoff.csv``
     - SIGNOFF OPEN, 28 checks passing, the lock among them, open the mutants check alone (25 of 30, ``signoff/pending``); own
       checks 8 of 9 (``check-mutant-proofs``, R30)
   * - 23
     - the release bars (``--release``) on run 22's layout, the locked limits beside it
     - SIGNOFF PASS, 30 checks passing, the lock and the record check among them; mutants 26 of 30

Commit 1a94f72 changes two own check tests and adds a report target after 208d2ca, none of which the layout or the sign-off
command reads. CI at 208d2ca failed its last step, ``make test-own-checks``, whose bad inputs damaged a spare in the placed
netlist, which has none since the spares are made at the clock tree step. Run 21's layout is therefore that of the
release, and the figures below that name run 21 hold for it (Release runs).

New bench cases and what they found on release 2.1
--------------------------------------------------

The bench keeps its twelve runs. The new cases joined existing runs, none of them ``workload``. Each was run first on release
2.1's RTL (fd15493). For this record the bench and cases of 208d2ca, which the release keeps, were run once more on a
copy with release 2.1's ``rtl/`` (``signoff run --only design,bench`` on a configuration that points at the copy, as
``tests/mutants/run_mutant.sh`` makes it): 11 of 12 runs pass, and ``core_reset`` fails at its eleventh overlap trial,
which is R29:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 36 s
           fail run/test=core_reset,cases=cases: BENCH FAIL, after: [core_reset] FAIL at 35897.700 ns, core cycle 35897:
           overlap 11 (core reset 4 fabric_clk cycles after the fabric reset): chest_ready returned at fabric_clk edge 13
           after the fabric release, outside a settling span

.. list-table::
   :header-rows: 1

   * - Run
     - New case
     - On release 2.1
   * - ``config``
     - writes of 16, 15 and 1 words in one command each, read back with reads of 16 words; ``CORE_RESETS`` read
       after power-on
     - passes. Control mutant 93 of the 2.1 draw (bit 4 of a write's count held at 0) fails the run at the read response
       of the 16-word write (``make test-mutant-93``)
   * - ``core_reset``
     - twelve trials of a fabric reset that ends inside the hold for a core reset, a core reset 7, 6, 5 or 4
       ``fabric_clk`` cycles after a fabric reset at three phases, with a write, a beat and a SOP in the first cycle
       after each reset
     - fails at trial 11 (core reset 4 cycles after the fabric reset, ``fabric_clk`` edges 0.07 and 0.57 ns after a
       ``core_clk`` edge): ``fab_in_ready`` returns for one cycle, falls and returns, and ``chest_ready`` returns outside
       any settling span. R29, fixed in release 2.2
   * - ``fabric_reset``
     - fifteen trials of a core reset that ends inside the hold for a fabric reset, with an arm in the first cycle after
       the fabric reset; the edge at which ``fab_in_ready`` returns after a fabric reset alone, from
       ``floor(2 T_c / T_f) + 8`` to ``floor(3 T_c / T_f) + 8``
     - passes. The return check catches control mutant 103 of the 2.2 draw (the fabric domain released when its request
       drops), which returns at edge 6 (``make test-mutant-103``)
   * - ``errors``
     - a SOP in the cycle before the PHR check's result of a packet with ``LEN`` 0, after its last pulse, which aborts
       that packet; the model now models that abort
     - passes
   * - ``channel``
     - rows that keep the old carrier phase, read by an early-path packet whose SOP aborts another packet in mid-PSDU, and
       by a capture whose SOP comes 10 cycles after the PHR check of a packet that ends with its PHR
     - passes

``make check-reset-proof`` is the exploratory proof of arms in reset with free clocks, run again with each reset held for
at least the two cycles of its own clock that the specification requires. On release 2.1 it found an arm taken at the
last edge of the fabric hold arming a capture when one core reset overlaps one fabric reset, the same fault as trial 11.
On release 2.2 it proves the arm outcomes with each port reset at most once at a time and with resets apart, reaches its
three targets, and finds counterexamples for five jobs with free reset ports, which are R30 and listed as known misses
(``scripts/reset_proofs/README.rst``). It decides every job within its 1,200 s limit and runs in ``make check`` (389 s in
the CI run of 208d2ca at six jobs).

The model had no abort rule for a SOP between the last pulse of a packet that ends with its PHR and the check's result. It
now aborts that packet and drops the pulse of the SOP cycle, and every earlier expected stream stayed as it was. A SOP in
mid-packet and a packet whose tracking ended fewer than 68 valid samples before the next SOP are reached by the
``channel`` run's kept-phase cases above. What the bench still does not reach is in ``doc/plan.rst`` (Known weaknesses).

Own checks and their references
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Reference in release 2.1
     - Reference in release 2.2, and why
   * - ``make fault-2.0`` (release 1.2's RTL with release 2.0's fixes reversed)
     - the runs whose streams differ from release 1.2 must fail
     - the same, and each case added after release 2.1 states its outcome on the older RTL and why, in
       ``tests/faults/new-cases.txt``: ``core_reset`` stops at its third reset ahead of the overlap trials, and the other
       four runs pass. A case added to a run that the older RTL fails would otherwise change the check's verdict with no RTL
       change (R28)
   * - ``make lockstep``
     - release 2.0 (a90b30a)
     - release 2.1 (fd15493), whose function release 2.2 keeps, with R29's fix applied to the reference copy
       (``tests/lockstep/reference/reset-release.patch``). Against release 2.1 itself
       (``LOCKSTEP_REFERENCE_PATCHES=``), 19 of 20 runs are equal at every edge and ``core_reset`` differs in 47 port
       values from ``core_clk`` edge 35,880, in the eleventh overlap trial, at which release 2.1 fails the bench (run in
       ``build/lockstep-pure`` on 208d2ca). That is the one place where R29's fix changes a port
   * - ``make check-gating-proofs``
     - release 2.0
     - release 2.1: all 18 units proved equal to their release 2.1 form (92 s in the CI run of 208d2ca). Both copies
       now hold the gates' constant ports, since the reference has the gates' ``scan_en`` ports too
   * - ``make check-mutant-proofs``
     - patches on the release 2.1 files
     - the same patches, each seen to apply to the release 2.2 files. Four proofs hold (10, 20, 21, 25). The proof of 22
       finds a counterexample with its free reset ports, a second reset inside the other domain's handshake, which is
       R30, and is listed in ``signoff/pending``
   * - ``make check-reset-proof``
     - not run since release 1.2
     - release 2.2's RTL, with the five free-reset proofs of R30 as known misses that must still fail

Spare cells
-----------

``doc/plan.rst`` (Spare cells) gives the plan and ``scripts/spares/README.rst`` the scripts. The figures here are from the
layout of runs 21 and 22.

The mix is read from the cells that the release 1.1 and 1.2 patches placed (``eco/spares/patch_cells.tsv``): 241 and 150
cells, repair buffers and inverters at the sizes that repair chose included. The islands share three of each, 1,173 logic
cells of 74 masters, and each island adds two scan flops and one tie-high and one tie-low cell. The factor of three gives
about 2% of the cell area, and with it every function of both patches, together, found a spare (Binding). No clock gate is
a spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Islands
     - 76: 64 on a 16.2 um grid, 12 on a second grid offset by half a pitch where at least 12 registers of the ECO-prone
       units lie within 8.1 um (fabric interface, configuration, receive control, PSDU output, loop path)
   * - Cells an island
     - 15 or 16 logic cells, 2 scan flops, 2 tie cells
   * - Spare cells
     - 1,477: 1,173 logic, 152 flops, 152 tie cells; 186.4 um2, 2.23% of the cell area
   * - Legalization
     - the farthest spare moved 1.30 um; every spare within 2.6 um of its island's centre
   * - Distance from any register to an island's centre
     - at most 29.5 um (``u_loop_path.g_finger[4].u_finger.tap_i[0]``), 99% of the 9,234 registers within 26.1 um;
       the plan states 32 um
   * - Nearest ungated ``core_clk`` leaf net
     - 6.4 um on average, 43.9 um at the farthest island; arrival at SS 220.4 to 241.3 ps
   * - Nearest ungated ``fabric_clk`` leaf net
     - 89.7 um on average, 220.6 um at the farthest island; arrival at SS 145.3 to 146.7 ps. The ten ungated leaf nets of
       ``fabric_clk`` lie by the fabric interface in the east
   * - Nearest gated leaf net, any clock
     - 0.2 to 37.8 um, median 1.5 um; the table names its gate, whose enable must cover any new load

The island table of the release layout, from ``make spare-islands`` with the routed database and its parasitics
(``runs/spares-2.2/islands.tsv`` has every column, the gated leaf nets and each island's functions). Distances are
Manhattan, from the island's centre to the nearest pin of the net, and arrivals are late at SS:

.. code-block:: text

   island  x (um)  y (um)  kind   cells  core_clk leaf net          um    ps  fabric_clk leaf net      um    ps
        0    99.4    18.4  dense     20  clknet_leaf_68_core_clk     3.3 231.1  clknet_leaf_6_fabric_clk  64.8 146.5
        1   115.6    18.4  dense     20  clknet_leaf_72_core_clk     2.6 230.0  clknet_leaf_6_fabric_clk  48.6 146.5
        2   131.8    18.4  dense     20  clknet_leaf_60_core_clk     1.4 222.0  clknet_leaf_6_fabric_clk  32.4 146.5
        3   148.0    18.4  dense     20  clknet_leaf_142_core_clk    4.2 225.3  clknet_leaf_6_fabric_clk  16.2 146.5
        4   164.2    18.4  dense     20  clknet_leaf_150_core_clk   13.0 233.0  clknet_leaf_15_fabric_clk   8.0 145.8
        5   148.0    34.6  dense     20  clknet_leaf_142_core_clk    0.7 225.3  clknet_leaf_6_fabric_clk  10.0 146.5
        6   180.4    34.6  dense     20  clknet_leaf_105_core_clk    5.7 221.8  clknet_leaf_13_fabric_clk   4.1 145.3
        7   148.0    50.8  dense     20  clknet_leaf_112_core_clk    1.3 226.3  clknet_leaf_6_fabric_clk  26.2 146.5
        8   180.4    50.8  dense     20  clknet_leaf_105_core_clk    4.7 221.8  clknet_leaf_9_fabric_clk  10.5 146.5
        9   131.8    67.0  dense     20  clknet_leaf_108_core_clk    3.2 228.3  clknet_leaf_6_fabric_clk  58.6 146.5
       10   148.0    67.0  dense     20  clknet_leaf_113_core_clk    0.7 228.5  clknet_leaf_6_fabric_clk  42.4 146.5
       11   164.2    67.0  dense     20  clknet_leaf_107_core_clk    2.6 224.6  clknet_leaf_8_fabric_clk  28.4 146.7
       12    10.3    10.3  base      20  clknet_leaf_32_core_clk     2.9 235.9  clknet_leaf_6_fabric_clk 162.0 146.5
       13    26.5    10.3  base      20  clknet_leaf_40_core_clk     0.5 228.1  clknet_leaf_6_fabric_clk 145.8 146.5
       14    42.7    10.3  base      20  clknet_leaf_54_core_clk     6.4 235.0  clknet_leaf_6_fabric_clk 129.6 146.5
       15    58.9    10.3  base      20  clknet_leaf_54_core_clk     8.9 235.0  clknet_leaf_6_fabric_clk 113.4 146.5
       16    75.1    10.3  base      20  clknet_leaf_55_core_clk     4.9 239.9  clknet_leaf_6_fabric_clk  97.2 146.5
       17    91.3    10.3  base      20  clknet_leaf_65_core_clk     2.7 231.8  clknet_leaf_6_fabric_clk  81.0 146.5
       18   107.5    10.3  base      20  clknet_leaf_67_core_clk     0.6 230.8  clknet_leaf_6_fabric_clk  64.8 146.5
       19   123.7    10.3  base      20  clknet_leaf_101_core_clk    1.8 230.9  clknet_leaf_6_fabric_clk  48.6 146.5
       20   139.9    10.3  base      20  clknet_leaf_103_core_clk    0.9 227.6  clknet_leaf_6_fabric_clk  32.4 146.5
       21   156.1    10.3  base      20  clknet_leaf_145_core_clk    7.5 234.8  clknet_leaf_6_fabric_clk  18.0 146.5
       22   172.3    10.3  base      20  clknet_leaf_147_core_clk    4.9 232.7  clknet_leaf_15_fabric_clk  17.0 145.8
       23    10.3    26.5  base      20  clknet_leaf_34_core_clk     4.5 235.5  clknet_leaf_6_fabric_clk 145.8 146.5
       24    26.5    26.5  base      20  clknet_leaf_41_core_clk     1.5 227.6  clknet_leaf_6_fabric_clk 129.6 146.5
       25    42.7    22.4  base      20  clknet_leaf_51_core_clk     5.7 232.6  clknet_leaf_6_fabric_clk 117.4 146.5
       26    58.9    22.4  base      20  clknet_leaf_55_core_clk     1.6 239.9  clknet_leaf_6_fabric_clk 101.2 146.5
       27    75.1    22.4  base      20  clknet_leaf_56_core_clk     5.3 241.3  clknet_leaf_6_fabric_clk  85.0 146.5
       28    91.3    22.4  base      20  clknet_leaf_87_core_clk     3.1 230.0  clknet_leaf_6_fabric_clk  68.8 146.5
       29   107.5    22.4  base      20  clknet_leaf_68_core_clk     1.3 231.1  clknet_leaf_6_fabric_clk  52.6 146.5
       30   123.7    22.4  base      20  clknet_leaf_72_core_clk     0.5 230.0  clknet_leaf_6_fabric_clk  36.4 146.5
       31   139.9    26.5  base      20  clknet_leaf_60_core_clk     3.9 222.0  clknet_leaf_6_fabric_clk  16.2 146.5
       32   156.1    26.5  base      20  clknet_leaf_142_core_clk    6.8 225.3  clknet_leaf_6_fabric_clk   1.8 146.5
       33   172.3    26.5  base      19  clknet_leaf_150_core_clk    8.7 233.0  clknet_leaf_16_fabric_clk   2.2 146.1
       34    10.3    42.7  base      19  clknet_leaf_35_core_clk     1.5 231.9  clknet_leaf_6_fabric_clk 155.8 146.5
       35    26.5    42.7  base      19  clknet_leaf_46_core_clk     0.7 231.0  clknet_leaf_6_fabric_clk 139.6 146.5
       36   139.9    42.7  base      19  clknet_leaf_110_core_clk    4.4 225.3  clknet_leaf_6_fabric_clk  26.2 146.5
       37   152.0    42.7  base      19  clknet_leaf_106_core_clk    5.4 220.4  clknet_leaf_6_fabric_clk  14.0 146.5
       38   172.3    42.7  base      19  clknet_leaf_105_core_clk    3.5 221.8  clknet_leaf_8_fabric_clk   0.3 146.7
       39    10.3    58.9  base      19  clknet_leaf_130_core_clk    3.9 237.3  clknet_leaf_6_fabric_clk 172.0 146.5
       40    26.5    58.9  base      19  clknet_leaf_129_core_clk    0.6 235.9  clknet_leaf_6_fabric_clk 155.8 146.5
       41    42.7    67.0  base      19  clknet_leaf_134_core_clk    5.5 239.9  clknet_leaf_6_fabric_clk 147.7 146.5
       42    58.9    67.0  base      19  clknet_leaf_133_core_clk    2.1 239.9  clknet_leaf_6_fabric_clk 131.5 146.5
       43    75.1    67.0  base      19  clknet_leaf_133_core_clk    4.5 239.9  clknet_leaf_6_fabric_clk 115.3 146.5
       44    91.3    67.0  base      19  clknet_leaf_94_core_clk     3.4 230.3  clknet_leaf_6_fabric_clk  99.1 146.5
       45   107.5    67.0  base      19  clknet_leaf_77_core_clk     3.4 225.5  clknet_leaf_6_fabric_clk  82.9 146.5
       46   123.7    67.0  base      19  clknet_leaf_80_core_clk     0.6 223.4  clknet_leaf_6_fabric_clk  66.7 146.5
       47   139.9    58.9  base      19  clknet_leaf_111_core_clk    0.8 227.3  clknet_leaf_6_fabric_clk  42.4 146.5
       48   156.1    62.9  base      19  clknet_leaf_113_core_clk    3.6 228.5  clknet_leaf_8_fabric_clk  32.4 146.7
       49   172.3    58.9  base      19  clknet_leaf_106_core_clk    0.8 220.4  clknet_leaf_8_fabric_clk  14.3 146.7
       50    10.3    75.1  base      19  clknet_leaf_131_core_clk    5.7 233.4  clknet_leaf_6_fabric_clk 188.2 146.5
       51    26.5    75.1  base      19  clknet_leaf_137_core_clk    2.2 226.2  clknet_leaf_6_fabric_clk 172.0 146.5
       52    42.7    75.1  base      19  clknet_leaf_137_core_clk    4.1 226.2  clknet_leaf_6_fabric_clk 155.8 146.5
       53    58.9    75.1  base      19  clknet_leaf_136_core_clk    0.5 238.3  clknet_leaf_6_fabric_clk 139.6 146.5
       54    83.2    75.1  base      19  clknet_leaf_133_core_clk   11.7 239.9  clknet_leaf_6_fabric_clk 115.3 146.5
       55   107.5    75.1  base      19  clknet_leaf_77_core_clk    11.5 225.5  clknet_leaf_6_fabric_clk  91.0 146.5
       56   123.7    75.1  base      19  clknet_leaf_80_core_clk     4.8 223.4  clknet_leaf_6_fabric_clk  74.8 146.5
       57   139.9    67.0  base      19  clknet_leaf_111_core_clk    1.8 227.3  clknet_leaf_6_fabric_clk  50.5 146.5
       58   156.1    75.1  base      19  clknet_leaf_113_core_clk    5.2 228.5  clknet_leaf_8_fabric_clk  44.6 146.7
       59   172.3    67.0  base      19  clknet_leaf_107_core_clk    1.0 224.6  clknet_leaf_8_fabric_clk  22.4 146.7
       60    10.3    91.3  base      19  clknet_leaf_114_core_clk    0.5 233.6  clknet_leaf_6_fabric_clk 204.4 146.5
       61    26.5    91.3  base      19  clknet_leaf_124_core_clk    4.3 232.0  clknet_leaf_6_fabric_clk 188.2 146.5
       62    42.7    91.3  base      19  clknet_leaf_123_core_clk    2.8 231.1  clknet_leaf_6_fabric_clk 172.0 146.5
       63    58.9    91.3  base      19  clknet_leaf_139_core_clk    1.3 230.4  clknet_leaf_6_fabric_clk 155.8 146.5
       64    83.2    91.3  base      19  clknet_leaf_139_core_clk   21.2 230.4  clknet_leaf_6_fabric_clk 131.5 146.5
       65   107.5    91.3  base      19  clknet_leaf_77_core_clk    27.7 225.5  clknet_leaf_6_fabric_clk 107.2 146.5
       66   123.7    91.3  base      19  clknet_leaf_80_core_clk    21.0 223.4  clknet_leaf_6_fabric_clk  91.0 146.5
       67   156.1    91.3  base      19  clknet_leaf_113_core_clk   21.4 228.5  clknet_leaf_8_fabric_clk  60.8 146.7
       68    10.3   107.5  base      19  clknet_leaf_117_core_clk    0.5 233.8  clknet_leaf_6_fabric_clk 220.6 146.5
       69    26.5   107.5  base      19  clknet_leaf_127_core_clk    1.1 232.1  clknet_leaf_6_fabric_clk 204.4 146.5
       70    42.7   107.5  base      19  clknet_leaf_126_core_clk    2.0 232.7  clknet_leaf_6_fabric_clk 188.2 146.5
       71    58.9   107.5  base      19  clknet_leaf_141_core_clk   12.6 229.5  clknet_leaf_6_fabric_clk 172.0 146.5
       72    83.2   107.5  base      19  clknet_leaf_141_core_clk   26.0 229.5  clknet_leaf_6_fabric_clk 147.7 146.5
       73   107.5   107.5  base      19  clknet_leaf_77_core_clk    43.9 225.5  clknet_leaf_6_fabric_clk 123.4 146.5
       74   123.7   107.5  base      19  clknet_leaf_80_core_clk    37.2 223.4  clknet_leaf_6_fabric_clk 107.2 146.5
       75   156.1   107.5  base      19  clknet_leaf_113_core_clk   37.6 228.5  clknet_leaf_8_fabric_clk  77.0 146.7

Checks with spares
------------------

Before the layout went on, the flow's equivalence proof (``make equivalence``) and ``signoff run --early`` ran on trial
layout A's placed database with its islands (commit 656b84f, Layout attempts): the netlist with spares was equivalent to
the RTL, and the early checks passed. With the islands moved to the clock tree step, the same early checks ran on the
clock tree stage's DEF of run 21, the first with spares (``signoff run --early build/flow/cts.def``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 481 s
   PASS  constrained  19 of 19 items passed, 481 s
   PASS  sdc          23 of 23 items passed, 482 s

Sign-off's equivalence check of runs 21 and 22 compares the final netlist, spares included, with the RTL (6 of 6 items).
The flow's ``check_setup``, the spare count and the floorplan check run on the clock tree stage in CI (``make ci-flow``),
and each own check that recognises spares by their pins is seen to fail on a damaged spare in ``make test-own-checks``
and ``make test-check-spares`` (R25): a removed spare flop, a spare clock pin on an undriven net, a spare flop on a gated
and on an ungated clock net off the chains, and a spare flop in a slice column.

Binding
-------

``make spare-binding`` binds each cell of a patch to the nearest free spare of its function, anchored on the registers and
ports that the patch connects, which keep their names in release 2.2, and estimates each bound net's wire delay at SS as
one straight wire from the spare to each anchor pin against that path's slack in release 2.2. It was run on the routed
layout of run 21 with its extracted wires (``runs/spares-2.2/binding.txt`` and ``binding_1.1+1.2.tsv``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells bound
     - Same master
     - Distance to anchors, median and largest
     - Estimated wire delay, median and largest
     - Below zero slack after the wire
   * - release 1.1 alone
     - 241 of 241
     - 126
     - 18.9 um, 115.1 um
     - 39.0 ps, 269.1 ps
     - 4 cells, worst -177.2 ps (``rebuffer9249``)
   * - release 1.2 alone
     - 150 of 150
     - 72
     - 15.4 um, 120.8 um
     - 75.3 ps, 298.0 ps
     - 76 cells, worst -258.5 ps (``eco2_cell_19``)
   * - both, 1.1 first
     - 391 of 391
     - 198
     - 18.9 and 16.4 um, 120.8 um
     - 39.0 and 79.8 ps, 298.0 ps
     - 80 cells

No function was missing a spare. 191 of the 402 registers that the 1.1 patch connected, release 1.0's status queue and hold
in ``u_decoder.u_psdu_out``, no longer exist, so those cells are anchored on the rest. The release 1.2 patch's selects each
drive 24 gates across the loop path, which is why 76 of its 150 cells would miss setup by the estimate: the estimate
takes one straight wire a pin and no repair, which bounds the delay from above, but a fix of that size would need the
repair that a metal-only change cannot give. A fix of release 1.1's kind binds with 4 cells below zero. No metal-only ECO
was made.

Cells with and without spares
-----------------------------

``make spare-cost`` on the routed database of run 21:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 18)
     - Release 2.2 without spares
     - Release 2.2 with spares
   * - Placed cells, taps excluded
     - 54,595
     - 54,451
     - 55,928
   * - Cell area
     - 8,179.1 um2
     - 8,167.7 um2
     - 8,354.1 um2
   * - SLVT share by count (limit 25%)
     - 9.0%
     - 10.3%
     - 11.2% (633 of the spares are SLVT, as the patches placed them)
   * - Standard-cell leakage at TT, flow's timer
     - 
     - 0.0569 mW
     - 0.0679 mW, 0.0110 mW of it in the spares

The synthesized netlist has 44,744 cells against 45,449 in release 2.1. The only RTL change is the one term of R29 in
``zrx_reset_ctrl``, so the difference is the synthesis mapping's and was not studied further.

Layout attempts
---------------

The first placements with islands were judged at global route and with the flow's power estimate (``make power-estimate``
on the global route stage, typical corner, the ``workload`` activity), against 16.99 mW in all and 15.69 mW in the standard
cells for release 2.1's layout by the same estimate. The estimate reads about 0.2 mW above sign-off's power check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Clock buffers
     - Hold buffers
     - Estimate, all and standard cells (mW)
   * - A (656b84f)
     - islands made after placement repair, before the clock trees
     - 606
     - 5,387
     - 17.39, 16.09
   * - C (cfe63db)
     - islands made at the end of the clock tree step, after the trees and their hold repair, release 2.1's RTL
     - 554
     - 4,285
     - 16.97, 15.67
   * - release (runs 21 and 22)
     - C with R29's fix in the RTL
     - 527
     - 4,908
     - 17.06, 15.76

In layout A the trees and their hold repair were made with the islands on the die. It had 52 more clock buffers and 1,102
more hold buffers than C, and 0.40 mW more than release 2.1 by the estimate, which would have used all of the 0.38 mW that
the standard-cell goal had to spare. A second trial of islands before the trees, on the way from A to
C, gave 591 clock and 4,834 hold buffers and was not estimated. Making the islands after the trees (C) keeps the trees
and their hold repair those of a layout without spares, at 0.02 mW below release 2.1 by the estimate, and R25's dead-logic
sweep runs before any spare exists. The release layout is C on the fixed RTL.

Power
-----

.. list-table:: Power on the ``workload`` run at TT (mW), release 2.1 (run 18) against release 2.2 (run 21)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Internal
     - 9.904
     - 9.941
   * - Switching
     - 6.168
     - 6.174
   * - Leakage
     - 0.703
     - 0.721
   * - Clock
     - 2.595
     - 2.545
   * - Sequential
     - 6.698
     - 6.737
   * - Combinational
     - 6.181
     - 6.252
   * - Macro
     - 5.901
     - 5.901
   * - Standard cells (``power_mw - macro_power_mw``), goal at most 15.85
     - 15.474
     - 15.535
   * - Total (``power_mw``), goal at most 32.7
     - 21.375
     - 21.436

The standard cells draw 0.061 mW more than in release 2.1 and meet their goal with 0.31 mW to spare. The spares leak
0.011 mW at TT by the flow's timer. The rest is the layout's: 0.07 mW more in the combinational cells and 0.05 mW less in the clock
tree, which has 27 fewer buffers.

Timing
------

.. list-table:: Worst slack at each stage of the flow (ps), from the flow's timer, layout of runs 21 and 22
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Note
   * - global placement
     - -146.2
     - 
     - before repair, ideal clocks
   * - placed
     - +30.0
     - 
     - ideal clocks
   * - trees built, spares made
     - +24.0
     - +5.6
     - 1,477 of 1,477 spares in place
   * - global route
     - +10.6
     - +15.0
     - 11 gcell edges over the adjusted capacity by 11 tracks, all with free tracks
   * - routed
     - +19.6
     - +10.4
     - 0 router violations
   * - final
     - +19.6
     - +14.4
     - 
   * - sign-off run 21
     - +25.6
     - +14.0
     - TT setup +170.8, FF +251.9; hold SS +29.8, TT +23.4; shift setup +702.9 at SS

Against release 2.1's sign-off run 18 (+27.7 ps setup at SS, +9.0 ps hold at FF), setup is 2.1 ps lower and hold 5.0 ps
higher. The worst setup path is a Farrow term, ``u_farrow.g_lane[0].b[1]`` to ``d1[13]``, at +25.6 ps in sign-off and +19.6
ps in the flow's final timing, then the finger products (``g_finger[3].tap_q[2]``, +21.2 ps). Every stage counted 1,477
spares.

``make gating-checks`` times the setup and hold checks at the 139 clock gates' enable pins at SS with extracted wires:

.. code-block:: text

   gating_checks: setup u_phase_ref.g_cfo[1].u_cfo_gate.u_icg/ENA                    slack    22.8 ps
   gating_checks: setup u_phase_ref.g_cfo[0].u_cfo_gate.u_icg/ENA                    slack    51.9 ps
   gating_checks: setup u_chest_if.u_side_cfo_gate.u_icg/ENA                         slack    68.8 ps
   gating_checks: hold  u_fabric_if.u_address_gate.u_icg/ENA                         slack   144.8 ps

The worst is the ``chest_valid`` port's path into a phase reference gate, 450 ps after the clock, at +22.8 ps against +71.6
ps in release 2.1: the path now carries a hold buffer of 27.5 ps that hold repair put on the port's input, and the gate's
clock arrives 85 ps earlier than that of the port register from which the input delay counts. Sign-off's slack check, gating checks included, passed all 36
items, and its worst setup at TT is this path at +170.8 ps.

Clocks
------

.. list-table:: Clocks, run 21's own ``make check-clocks`` on the routed layout with extracted wires
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``core_clk`` skew at SS, over every flop and SRAM pin (limit 40 ps)
     - 29.3 ps
     - 30.7 ps (TT 23.4, FF 21.4)
   * - ``core_clk`` insertion at SS (limit 350 ps)
     - 262.6 ps
     - 250.3 ps
   * - ``fabric_clk`` skew at SS (limit 75 ps)
     - 8.3 ps
     - 9.1 ps
   * - SRAM clock pins at SS, late arrival
     - 245.2 to 249.6 ps (FIFO read port 149.7 ps)
     - 235.1 to 248.2 ps (FIFO read port 151.6 ps)
   * - SRAM clock pins' slew at SS
     - 27.5 to 30.9 ps
     - 27.4 to 28.7 ps
   * - clock tree buffers
     - 554
     - 527
   * - spare flops
     - 
     - 152, reached by no clock, each with its clock pin tied

Port skew at SS is 14.8 ps at the ``core_clk`` port registers and 3.4 ps at the ``fabric_clk`` ones (sign-off's clocks
check). The spares were made after the trees, so no spare pin is on a tree.

Mutants and coverage
--------------------

The grown bench covers 96.7% of the lines and 95.5% of the branches (run 21), against 96.5% and 95.2% in release 2.1.
The mutants check of run 21 caught 26 of 30 over all modules, with 3 proved equivalent, and all 20 in control logic, against
25 of 30 and 19 of 20 in release 2.1's run 18. The survivors are 10, 20, 21 and 22, four of the own proofs' five, and the
check proved the fifth (25) equivalent itself, as in release 2.1's run 19. In run 22 it did not, and the item was open
with 25 of 30 (``signoff/pending``). Control mutants 93 and 103 are in the draw and
caught by the ``config`` and ``fabric_reset`` runs. ``runs/mutants.rst`` (Release 2.2) has the draw and what the new cases
gained.

Release runs
------------

Run 21 cloned 208d2ca into an empty folder, with an empty ``build/``, and ran ``make signoff SIGNOFF_ARGS=--record`` at 8
threads, beside the CI run of the same commit at 4 threads. It rebuilt release 2.2 from synthesis to GDS and views in 28 min
21 s and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1436 s
   SIGNOFF PASS zeravshan_rx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  check-mutant-proofs  60 s
   own-checks: 1 of 9 checks failed

Its folder had no locked limits beside it, so the lock check had nothing to compare; ``signoff run --only lock`` with the
limits in place then passed on the same checkout. The CI run of 208d2ca passed 17 of its 18 steps in 30 min 23 s and
failed ``make test-own-checks`` (Release 2.2, above), which commit d882e2c mends in the tests alone.

Run 22, the release run, cloned 1a94f72 into an empty folder with the locked limits beside it, with an empty ``build/``, and
ran ``make signoff SIGNOFF_ARGS=--record`` at 8 threads, beside the CI run of the same commit at 4 threads and the drc
draws at 3. It rebuilt release 2.2 in 33 min 30 s and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1721 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN zeravshan_rx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   FAIL  check-mutant-proofs  57 s
   own-checks: 1 of 9 checks failed

Its routed DEF is byte for byte that of run 21, its GDS holds the same cells and shapes (the files differ only in their
time stamps), and every figure of its report and own checks equals run 21's but the mutants'. The open mutants item is in
``signoff/pending`` with its ``tool:`` reason, and ``check-mutant-proofs`` with R30.

Run 23 ran the release bars (``signoff run --release``) on run 22's layout in 27 min 37 s, at 8 threads beside two drc
draws:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zeravshan_rx: 30 passed; not applicable: frozen, antenna, levels, faults

The bars allow no open item, and every check passed, the record check comparing run 22's figures in ``runs/signoff.csv``
with the run's own. The mutants check proved mutant 25 equivalent again and caught 26 of 30, so on the same RTL, bench and
draw its verdict was pass in runs 21 and 23 and open in run 22. The item stays in ``signoff/pending`` with its ``tool:``
reason, since the verdict turns on the check's fixed CPU limit.

CI (``.ci/run`` with an empty ``HOME`` in a clean clone) passed all 18 steps of ``make check`` at the release commit 1a94f72 in
36 min 9 s, at 4 threads beside run 22 and the drc draws. Commit eea42e7, after the release, runs the gating and reset proofs
beside the other steps, since they read the RTL alone; there CI passed all 18 steps in 18 min 54 s at 8 threads, beside
two drc draws at 3.

DRC
---

The drc check runs the kit's deck on 46 of the die's 228 windows a run, chosen by the run's seed. The default draw (runs 21
to 23) and seeds 2 to 8, each run alone with ``signoff run --only drc --seed N`` and its own ``--out`` on run 21's GDS,
whose cells and shapes are those of run 22's, all passed with no violation. Each took 15 to 17 minutes at 3 threads.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Violations
     - Stock markers, not judged
   * - default (run 22)
     - PASS
     - 0
     - 44,181
   * - seed 2
     - PASS
     - 0
     - 43,455
   * - seed 3
     - PASS
     - 0
     - 44,839
   * - seed 4
     - PASS
     - 0
     - 44,665
   * - seed 5
     - PASS
     - 0
     - 43,581
   * - seed 6
     - PASS
     - 0
     - 45,357
   * - seed 7
     - PASS
     - 0
     - 44,442
   * - seed 8
     - PASS
     - 0
     - 45,425

``runs/probes/drc_windows.py`` maps the windows that the eight draws judged, north up, each with the number of the first
draw that judged it (1 for the default, 2 to 8 for the seeds):

.. code-block:: text

   drc_windows: 161 distinct windows of 228 judged over 8 runs
   drc_windows: row 11  .313.86.5.41....1..
   drc_windows: row 10  112.122.71.33......
   drc_windows: row  9  1122242.1.375..72..
   drc_windows: row  8  732337..6.843...4..
   drc_windows: row  7  ..2242385.316...3..
   drc_windows: row  6  12412.2542138324.1.
   drc_windows: row  5  477125112..3..13.1.
   drc_windows: row  4  .161213123116116..1
   drc_windows: row  3  31321112383.4712.11
   drc_windows: row  2  621512..21431...552
   drc_windows: row  1  6.4435754854322.215
   drc_windows: row  0  .3...15312.47212113
   drc_windows: windows not judged by column, west to east: [4, 2, 1, 2, 2, 1, 2, 5, 0, 5, 3, 1, 2, 7, 6, 6, 5, 6, 7]
   drc_windows: windows not judged by row, south to north: [5, 2, 5, 2, 3, 6, 3, 8, 8, 6, 9, 10]

67 windows were judged by none of the eight draws, most of them in the six eastern columns, over the survivor banks and the
FIFO (37), and in the three northern rows over the banks (25); the two groups share their north-eastern corner. The seeds that the check allows beyond these were not run.

Not done
--------

* No metal-only ECO was made with the spares. The binding analysis estimates wires and does not route them.
* R30 stays open (``doc/design_review.rst``): repeated resets inside the other domain's handshake, and a ``core_clk`` slower
  than ``fabric_clk``, which the specification excludes. ``check-mutant-proofs`` fails on mutant 22 for the same reason.
* The spare flops of the ``fabric_clk`` domain are far from its ungated leaf nets outside the east (Spare cells).
* The cause of the smaller synthesized netlist was not studied.
* 67 of the 228 drc windows were judged by none of the eight draws (DRC).
* CI took 30 and 36 minutes at 208d2ca and at the release commit, at 4 threads beside other runs, against the 20 that it
  aims at; from eea42e7 it took 18 min 54 s at 8 threads (Release runs).
