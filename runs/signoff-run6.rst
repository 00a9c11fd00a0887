Sign-off runs 4 to 6: the second review's fixes
===============================================

The fixes of R12 to R15 (``doc/design_review.rst``) changed the RTL: a phase reference for each estimate, a second phasor
lookup, a 65th delay-line row and its 65-input finger selects, estimate framing by ``chest_last`` and a lost-status count.
Synthesis went from 46,330 to 48,257 cells. The setup repair of detailed placement then rebuffered the ``scan_en`` tree 22 deep,
beyond the floorplan check's 20-repeater walk, so the tree is now held out of that repair (``flow/detail_place.tcl``) and stays
10 deep. The whole flow was rebuilt from synthesis (3 min 56 s to GDS at 8 threads).

Run 4 (commit 2982e5e's RTL and layout, before its run list was cut to twelve) read three case folders that the run list
no longer had and failed ``design``, ``bench`` and ``gatesim`` on them; its layout checks passed. Run 5, at commit 2982e5e
with ``--record`` at ``-j 8`` (30 min 38 s), ended OPEN with every check passing but the mutants:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent, 1 set aside)
   figures: ... synth_cells=48257 cell_area_um2=8245 power_mw=40.863 setup_slack_ns=0.024469 hold_slack_ns=0.013265

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 5
   * - Setup, ``func`` SS / TT / FF
     - +27.0 / +212.1 / +287.9 ps
     - +24.5 / +208.1 / +277.1 ps
   * - Setup, ``shift`` SS
     - +720.2 ps
     - +660.3 ps
   * - Hold, FF / SS / TT
     - +14.5 / +38.0 / +24.3 ps
     - +13.3 / +35.0 / +22.7 ps
   * - Clock skew, latency (sign-off)
     - 14.7 ps, 197 ps
     - 14.5 ps, 210 ps
   * - IR drop
     - 1.41% (9.8 mV)
     - 1.41% (9.9 mV)
   * - Power, workload
     - 40.2 mW
     - 40.9 mW (19.8 mW of it in the macros)
   * - Synthesized, placed cells, cell area
     - 46,330, 53,246, 7,978 um2
     - 48,257, 55,403, 8,245 um2
   * - Coverage, lines and branches
     - 96.3%, 95.2%
     - 96.6%, 95.6%

The own checks passed on the routed outputs of run 5 (``make own-checks`` with the routed netlist, DEF and database):

.. code-block:: text

   scan_shift_sim: PASS, 16 chains shift their patterns
   xprop_sim: PASS, every control output known after reset
   check_vt: PASS SLVT share 8.4%, at most 25%
   check_slices: PASS 2823 registers FIXED on their scripted sites, 1300 of them in the delay line's 65 rows
   check_clocks: SS core_clk    8698 flops, skew    19.0 ps, insertion   237.1 ps (skew limit 40, insertion limit 350)
   check_clocks: SS fabric_clk   516 flops, skew     3.3 ps, insertion   111.1 ps (skew limit 75)
   check_utilization: PASS floorplan 49.1% within 48% +- 2%, layout 52.0%
   check_bench_figures: PASS

Mutants
-------

The new RTL drew other mutants. Eight of the thirty survived in run 5:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run saw it
   * - 8
     - write pointer bit 6 stuck at 0 in the row enables, so row 64 is never written
     - no capture's impulse passed through rows 64 or 0
   * - 20
     - the fabric's arm pending inverted while the core is in reset
     - the core's reset discards the arm either way
   * - 21
     - a reset value of the input register
     - reloaded by the first sample
   * - 22
     - a bit of the derotator's saturation value
     - the sum never exceeds 362, so the saturation is unreachable
   * - 24
     - bit 15 of the staged phase reference stuck at 0 when a set is staged
     - the captures started at phase 0, and a data packet's decoding does not notice 0.7 degrees
   * - 28
     - delay-line row 36's clock gate on the inverted clock
     - row 36 is written half a cycle early, which shows only when a finger reads at delay 64 from row 36
   * - 29
     - bit 5 of the cosine of the SOP's loaded phasor stuck at 1
     - the captures started at phase 0, whose cosine is 511 with every bit set
   * - 33
     - estimate bank 0 enabled while idle
     - the idle reads go nowhere

The ``window`` case now places its first capture so that the impulse passes through rows 51 to 64 and 0, its second so that
the finger at delay 64 reads the impulse from row 36, and starts its second capture at phase 0x0E8000 through the estimate's
reference phase, which sets bit 15 and a cosine with bit 5 clear. The bench's latency replay starts from the phase of the
first record for that reason.

Run 6
-----

Run 6 is the whole sign-off at commit 5babce7, with ``--record`` at ``-j 8`` (24 min 39 s), on the same layout as run 5 and
with the ``window`` case of commit dc93f38. It ends OPEN with 27 checks passing and only the mutants open, at 25 of 30 over all
modules and 19 of 20 in control logic (``runs/mutants.rst``). Its layout figures equal run 5's, and ``runs/signoff.csv`` holds
them.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=18 bench_cycles=29274 synth_cells=48257 ...
            cell_area_um2=8245 power_mw=40.863 setup_slack_ns=0.024469 hold_slack_ns=0.013265 ...
   SIGNOFF OPEN zeravshan_rx (not signed off): 27 passed; open: mutants

``make check-bench-figures`` passed on run 6's report as well.
