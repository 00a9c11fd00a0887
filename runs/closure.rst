Closure
=======

Sign-off run 7 is the closure run. A clean checkout of commit 50fc271 rebuilt every stage from synthesis to GDS and the
hand-off views, and then ran the whole sign-off with ``--record`` and the project's own checks (``make signoff
SIGNOFF_ARGS=--record`` at 8 threads, 34 min 27 s in all). It ends OPEN with 28 checks passing, the outline goals among them,
and only the mutants check open. All eight own checks pass on the routed outputs.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  goals        5 of 5 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN zeravshan_rx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   own-checks: 0 of 8 checks failed

The layout is the one of sign-off runs 5 and 6, rebuilt from nothing: its recorded figures came out equal to the last digit,
so ``runs/signoff.csv`` did not change. The frozen outline is 184.68 x 117.18 um (21,641 um2), which meets the goals on area,
width and height.

Classes open along the way
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before
     - After
   * - Router markers at the estimate banks
     - banks turned R90 put their pins out of the router's reach
     - banks upright, pins facing each other across a channel
     - 290 M4 markers
     - 0
   * - Unbuffered ports
     - ports driven straight from logic
     - ``buffer_ports`` ahead of placement
     - 253 ports
     - 0
   * - Structure
     - unused tap bits read nowhere, and the RTL's ``scan_out`` tie buffers left beside the stitched chains
     - unused bits listed under ``[[allow]]``; dead logic removed after stitching
     - 16 unread inputs, 16 fighting drivers
     - 0
   * - Static IR drop
     - an M8/M9 mesh at 21.6 um pitch, thin on M8 and M9, fed by bumps 43.2 um apart
     - 1.6 um straps at 5.4 um pitch on M8 and M9
     - 6.52% on VSS
     - 1.41% (VDD), 1.36% (VSS)
   * - Shift-mode setup
     - crossing bounds written clock to clock also capped ``scan_en``'s 2.0 ns input at 1.0 ns
     - bounds start at each domain's register clock pins
     - -2,006.5 ps
     - +660.3 ps
   * - Shift-mode hold and ``scan_en`` slew
     - ``func`` holds ``scan_en`` constant, so its repair never sees them
     - a shift-mode repair stage after global routing
     - -14.3 ps hold at FF
     - +13.3 ps
   * - SRAM clock slew
     - an SRAM clock pin hung straight on a clock leaf
     - a buffer of its own for each SRAM clock pin
     - 83 ps
     - 27.2 ps worst clock slew (TT)
   * - ``scan_en`` tree depth
     - the setup repair of detailed placement rebuffered the tree 22 deep
     - the tree held out of that repair
     - 22 repeaters
     - 10
   * - Mutants
     - cases that did not reach rows 64 and 0, the 65th row, a capture around a reset or a partial last word
     - directed captures and cases (``runs/mutants.rst``)
     - 22 of 30
     - 25 of 30, open

The mutants item stays open after the three attempts that ``runs/mutants.rst`` records. A test was sought for each survivor
and none exists, since none of them changes an output. The control survivor 93 turned out to be of the same kind, and the
``errors`` case gained a packet near the decoder's limit that a real shortening of the convergence run fails. Runs of the check
alone at ``patience`` 4 and 16 decided no survivor, because its proofs keep a 20 s CPU limit. The own proofs of
``scripts/mutant_proofs/`` stand in for them.

Worst setup paths
-----------------

The ten worst ``func`` setup endpoints at SS in sign-off run 7 (``timing/func/SS/sta.tsv``), with slack after the 30 ps
uncertainty and the 5% derates. The logic depth counts the cells between the launching and the capturing flop, from a timing
session of the router on the same routed database and SPEF, for the same start and end points.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Start to end
     - Depth
     - What limits it
   * - +24.5
     - Farrow interpolator
     - ``mu2[3]`` to ``mu3[9]``
     - 24
     - the cube of the fractional delay, a 10 x 10 multiply in one cycle
   * - +24.6
     - finger 1 multiply
     - ``tap_q[10]`` to ``partial_q_high[15]``
     - 23
     - tap times sample partial product and its carry chain
   * - +25.7
     - Farrow interpolator, lane 1
     - ``d3_late[2]`` to ``term_sum[19]``
     - 18
     - third difference times ``mu3`` with the sum of terms
   * - +26.1
     - Farrow interpolator, lane 1
     - ``d3_late[12]`` to ``term_sum[25]``
     - 18
     - the same product, upper bits
   * - +26.2
     - Farrow interpolator, lane 1
     - ``d3_late[12]`` to ``term_sum[24]``
     - 18
     - the same product, upper bits
   * - +26.2
     - finger 1 multiply
     - ``tap_q[10]`` to ``partial_q_high[16]``
     - 23
     - as the second row
   * - +26.7
     - Farrow interpolator, lane 1
     - ``d3_late[2]`` to ``term_sum[18]``
     - 18
     - as the third row
   * - +27.9
     - Farrow interpolator, lane 1
     - ``mu[2]`` to ``term1[23]``
     - 24
     - the first-difference term, multiply and add
   * - +28.5
     - finger 5 multiply
     - ``tap_i[3]`` to ``partial_i_low[16]``
     - 24
     - tap times sample partial product and its carry chain
   * - +28.7
     - finger 5 multiply
     - ``tap_i[3]`` to ``partial_i_low[17]``
     - 24
     - as the previous row

Every one is an arithmetic stage of the loop path: full-adder trees and the carry chains behind them, 890 to 925 ps from the
launching clock pin, mostly in LVT cells with some SLVT. A further register stage in any of them would spend one of the four
cycles that the loop's budget holds in reserve (18 planned against the bound of 22), so they stay as they are while they meet
the clock. The worst input path, ``chest_valid`` into the estimate interface, keeps +73.4 ps at SS, and the worst output,
``scan_out[3]``, +238.2 ps.

Worst hold paths
----------------

The five worst ``func`` hold endpoints at FF in sign-off run 7 (``timing/func/FF/sta.tsv``), after the 10 ps hold
uncertainty. All five are scan connections from one chain flop's output straight into the next flop's scan input, with no cell
between them.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Start to end
     - Depth
     - What limits it
   * - +13.3
     - fingers 6 and 4
     - ``g_finger[6]`` ``tap_q[9]`` to ``g_finger[4]`` ``tap_q[10]``, scan input
     - 0
     - the capturing flop's clock arrives 16 ps after the launching one's
   * - +13.4
     - finger 5
     - ``tap_q[3]`` to ``staged_tap_q[4]``, scan input
     - 0
     - as above, 17 ps
   * - +14.5
     - carrier loop filter
     - ``received_settings[6]`` to ``acc[7]``, scan input
     - 0
     - as above, 17 ps
   * - +14.7
     - finger allocator
     - ``entry_offset[5]`` to ``window[0]``, scan input
     - 0
     - as above, 17 ps
   * - +14.7
     - Farrow interpolator
     - ``g_lane[1].a[0]`` to ``lane_out[5]``, scan input
     - 0
     - as above, 18 ps

The routed hold repair works to a 10 ps margin (``flow/eco.tcl``), and these connections lie above it, so they get no delay
cell. The same endpoints lead at SS (+35.0 ps) and TT (+22.7 ps).

Margins kept
------------

No margin of the specification is relaxed anywhere in the flow or the sign-off. ``core_clk`` setup carries 30 ps of
uncertainty and ``fabric_clk`` 75 ps, hold 10 ps on both, and every cell and net is derated by 5% (late 1.05, early 0.95), with
a further 10% on the SRAMs, whose views are typical only. On the worst setup path the late derate on about 1,150 ps of launch
clock and data costs some 55 ps and the early derate on the capture clock another 10 ps. Clock reconvergence pessimism removal
gives back 7 to 22 ps on the ten paths, depending on how much of the two clock paths is shared (22 ps on the worst). Without
uncertainty and derates the worst path would have about 100 ps of slack. On the worst hold path the derates cost about 14 ps and
the reconvergence credit gives back 15.5 ps, so the 10 ps uncertainty is what the slack is measured against.

Not run
-------

The block is flat, so there is no flat timing across a hierarchy. Antenna, frozen, levels and faults had nothing to judge:
the kit has no antenna rules, the configuration freezes nothing since there is no ECO, no macro is a hardened block, and no
project fault is listed. ``record`` only wrote the figures, as a run with ``--record`` does. The DRC deck ran on 46 of the die's
228 windows, as the command draws them.
