Status-word order ECO (release 1.1)
===================================

Release 1.1 sends status words in packet order after a long ``fab_out_ready`` stall. The change is made as a functional ECO
on the routed 1.0 database, so that the outline, the pins, the placement of every 1.0 cell and the clock tree stay as they
are, and the abstract that chip integration already holds does not change. The sources of release 1.0 are not edited: the
RTL change and the bench change are the two patches in ``eco/``, and ``eco/README.rst`` gives the steps.

The figures below come from sign-off run 10 (``make signoff`` on a clean checkout of commit c38368c, ``runs/release-1.1.rst``)
unless another run is named. Sign-off run 9 was the first whole sign-off of the ECO's configuration, on the same layout (the
ECO's DEF of both runs is the same file), before the count of removed nets was added to the plan.

The failing case on 1.0
-----------------------

The bench patch adds a status-order monitor, which fails when a status word of an earlier packet number, modulo 32, follows
one of a later packet, or when two status words other than ``no_set`` words carry one number, and a count check, which compares
the status words seen plus their lost-word counts with those of the expected stream. The bench can hold no more than its twelve
runs, so the ``capture_stall`` case gains a segment rather than a run of its own. After its first three packets, a stall
starts before a 260-octet packet A, whose kept words fill the FIFO and whose status word takes the last place, so the hold is
empty again. Two SOPs with no staged set follow while the stall goes on, and their two ``no_set`` words wait in the queue. Then
packet B loses its PHR word, and with it every word, and closes as a status packet with ``overflow``, and packet C closes after
it. The model gives the order A, ``no_set``, ``no_set``, B, C (packet numbers 4, 4, 4, 5, 6), and the generator stops with an
error if the stall does not produce it.

``make eco-fault`` runs the patched bench on the 1.0 RTL and passes only if the ``capture_stall`` run fails and the other
eleven pass. CI runs it on every landing, and it printed:

.. code-block:: text

   [capture_stall] packet 5 ok: data, 256 octets, status 21000010
   [capture_stall] FAIL at 36357.870 ns, core cycle 36357: output word 278 (status packet, word 2): expected 1_20000008, seen 1_28000010
   BENCH FAIL
   eco-fault: the new case fails on the 1.0 RTL in the capture_stall run alone, as it should

B's status word (``28000010``, packet 5 with ``overflow``) comes out where the first ``no_set`` word (``20000008``) is due.
The exact comparison stops the run there, one word before the order monitor would have seen packet 4 after packet 5. On a copy
of the case whose expected stream holds the 1.0 order, the monitor failed with ``status order: packet 4 at output word 280
follows packet 5 at output word 278``. On a copy of the case with one lost-word count raised, and a copy of the bench that only
noted that word's mismatch so that the run reached its end, the count check failed with ``status count: 9 status words seen
and 0 counted lost, expected.hex has 9 and 1``. None of these copies is kept, and the monitor of these trials was the one of
the patch before a repeated number next to a ``no_set`` word was allowed in either order.

Cause
-----

``zrx_psdu_out`` keeps a status word that finds the FIFO full in a hold register, and further ones in a four-entry queue
behind it. A packet whose words were all lost writes no word, so its close forms even while the queue still waits. In release
1.0 such a close took the hold whenever the hold was empty, and a held word always went out before the queue. A ``no_set``
word enters the queue directly, so a queue with words of earlier packets and an empty hold can arise in a long stall that
sees a skipped SOP after a packet has closed.

The RTL change
--------------

The held word now waits while no packet owns the output and the queue's head is a word of an earlier packet: the gap from the
head's packet number to the held one, modulo 32, lies between 1 and 15. The gap is computed for each of the four entries in
parallel, and the head pointer selects one bit. ``send_hold`` takes the new term, and ``send_queue`` may then send with the
hold full. A ``no_set`` word with the held word's own number still follows it, as the interface specifies. The change is
combinational (four 5-bit subtractors and a few gates), so no register, scan chain or clock-tree sink changes.

A first form compared the held number with the head entry's number after a 4-to-1 selection. In a trial of the ECO it left
+3.8 ps of the flow's final slack on a 20-stage path from ``queue_head`` through the new logic, against +13.7 ps for the
release's own worst path. The parallel form keeps the ECO's paths above +45 ps (see Timing), with the plan's repair aiming
for 25 ps at placement; aiming for 0 ps left them at +1.9 ps in another trial.

The other listed order fault, two SOPs within about four cycles, has another cause (``doc/plan.rst``, Known weaknesses): a
close that waits for its packet's last word while a ``no_set`` word enters the queue behind it. That lies in the order in
which words enter the hold and the queue, which this change leaves alone, so the fault stays listed and has no case. The
cause was found by reading the RTL, not seen in simulation.

The netlist change and the plan
-------------------------------

Flat synthesis of the patched RTL gives other gate names and another structure everywhere, so ``eco/netlist_patch.py``
works out the change by function. Every register input, macro input and output of the routed 1.0 netlist was compared with
the new netlist by 8,192 random vectors, and those of ``u_psdu_out`` and ``u_rx_ctrl`` were also proved by SAT. 250 of the
9,946 compared inputs and outputs changed, all of them register inputs in those two units:

.. list-table::
   :header-rows: 1

   * - Registers
     - Inputs changed
   * - ``queue`` entries
     - 128
   * - ``data_q``
     - 64
   * - ``hold_status``
     - 32
   * - ``replaced_count`` (``u_rx_ctrl``, through ``status_taken``)
     - 8
   * - ``lost_count``, ``queue_count``, ``queue_head``, ``queue_tail``
     - 11
   * - ``hold_valid``, ``hold_open``, ``no_set_held``, ``owner_open``, ``owner_overflow``, ``write_q``, ``frame_error_seen``
     - 7

For each changed input the new netlist's logic was copied back to the first nets that the routed netlist already computes
(each match proved by SAT), and the old gates left without loads were swept: 538 gates copied and 505 swept. A copied gate
then took the place of a swept gate of the same cell where one was left (370 of them), which keeps it where its old loads
are. The patched netlist was proved against the new netlist at all 250 changed inputs before it was written. Most of the
change comes from the new netlist's different decomposition of the 250 register inputs. For example, the new netlist feeds a
``data_q`` register's own value back on the other arm of its AND-OR cell than the routed one, so nearly every copied gate
changes its pins.

The plan (``make eco-plan``) then placed the new gates on a copy of the routed layout with every 1.0 cell held, and repaired
setup and hold on the touched nets with only the new cells open to sizing and buffering, aiming for 25 ps of setup slack on
the placement's estimates. Placed unrepaired, the new logic missed setup by 546.6 ps, since nets of the new netlist that
synthesis leaves for layout to buffer (75 loads on one of them in a trial) came in unbuffered. Repair added 73 buffers and
brought the worst slack back to the release's own -4.7 ps at this estimate, on a finger path that the change does not touch. The whole change from
the routed netlist to the planned one was proved again and written with the places of the new cells, and these counts were
written into ``signoff/zeravshan_rx_eco1.plan.toml`` and committed (commit b6ff1da) before the ECO ran for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Logic change alone
     - Planned, repair included
     - Measured (``frozen``, runs 9 and 10)
   * - Cells added
     - 168
     - 241
     - 241
   * - Cells removed
     - 135
     - 135
     - 135
   * - Cells resized
     - 0
     - 0
     - 0
   * - Cells moved
     - 
     - 0
     - 0
   * - Nets routed again
     - 1,053 (918 with pins changed, 135 removed)
     - 1,126 (991 with pins changed, 135 removed)
     - 1,153

The router took 27 nets more than planned. A comparison of the two DEFs shows that these 27 keep their connections, and that
the detailed router ripped them up and routed them again while it cleared the markers of the new wires (100 after its first
pass, none after its sixth). Three of them are clock nets (two ``clknet_5_*`` and one leaf of ``core_clk``), whose tree, sinks
and places ``clock_tree`` found unchanged. The goal on ``nets_rerouted`` therefore fails at 1,153 against 1,126 and is listed
in ``signoff/pending``; the two cell goals pass.

.. image:: pictures/eco1.png
   :width: 600
   :alt: the ECO's new cells and the nets routed again, west of the output FIFO macro, with the macros of the die

The picture (``make eco-picture``, from the ECO's DEF cut down to its new cells, the nets routed again and the macros) shows
the change among the registers of ``u_psdu_out``, west of the output FIFO macro on the east edge, with a few nets routed again
further west.

The ECO stage
-------------

``eco/layout.tcl`` loads the routed 1.0 database and its SPEF, removes the fill, sets every placed cell ``LOCKED``, opens an
incremental global route, removes the 135 cells, creates the 241 at their planned places and connects the 2,619 changed
pins. Legalization then moved none of the new cells, the 991 nets whose pins changed lost their wires and were routed again
(global, then detailed, M2 to M7), the 135 nets of the removed cells went with them, and the result, timed on extracted wires, met setup and hold, so the stage's own repair of the
touched nets did not run. The release's final stage filled the rows and wrote the database, DEF, netlist and SPEF, and the
GDS merge the GDS.

Frozen
------

``frozen`` compared the ECO's DEF with the routed 1.0 DEF in runs 9 and 10: ports, pins, pin order, outline, clock tree and
placement all with 0 changes, the 135 removed cells listed under ``except`` and every listed name matched. Its figures are in
the table above.

Timing
------

Sign-off's worst setup and hold paths at SS and FF are the release's own, which the ECO does not touch, so those figures did
not move. The worst setup paths at TT and FF, with large slack, moved by 1.5 and 0.6 ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - 1.0
     - 1.1
   * - Setup, ``func``, SS / TT / FF
     - +24.5 / +208.1 / +277.1 ps
     - +24.5 / +209.6 / +276.5 ps
   * - Hold, ``func``, FF / TT / SS
     - +13.3 / +22.7 / +35.0 ps
     - +13.3 / +22.7 / +35.0 ps
   * - Setup, ``shift``, SS
     - +660.3 ps
     - +660.2 ps

The worst paths into the registers of ``u_psdu_out`` and ``u_rx_ctrl`` come from ``make eco-paths``, in the flow's timer on
the extracted final layouts, one corner a session. It ran in the working tree on layouts whose DEFs equal those of run 10.
They are the paths that the ECO touched.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0
     - 1.1
   * - Worst setup at SS
     - +107.6 ps, 17 stages, ``sample_valid`` to ``u_rx_ctrl.step[12]``
     - +45.0 ps, 18 stages, ``u_psdu_out.queue[3][30]`` to ``u_psdu_out.data_q[11]``
   * - Worst hold at FF
     - +31.7 ps, ``u_rx_ctrl.sample_index[1]`` to itself
     - +31.7 ps, the same path

The ECO's worst setup path runs from a queue entry's packet number through its subtractor, the head selection,
``queue_first``, ``send_hold`` and the ``data_q`` select. It keeps 45 ps of the flow's slack, where the release's worst path
in the whole block keeps 13.7 ps.

DRC and LVS
-----------

``drc`` passed with 0 violations and ``lvs`` with 7 of 7 items in runs 9 and 10. The drc check judges 46 of the die's 228
windows of about 9.7 by 9.8 um in a run, drawn with a bias to the windows that hold the most wires. On the 1.1 layout it also
ran alone with ``--seed 2`` and ``--seed 3``, each into its own folder, and passed both times with 0 violations.
``runs/probes/drc_windows.py`` maps the windows from the clipped layouts that each run leaves in its ``drc/`` folder:

.. code-block:: text

   drc_windows: 104 distinct windows of 228 judged over 3 runs
   drc_windows: row 11  .3112......1....1..
   drc_windows: row 10  112.112....33......
   drc_windows: row  9  11222.2.1..........
   drc_windows: row  8  .123...............
   drc_windows: row  7  ..22.23...31....3..
   drc_windows: row  6  12.12....213.12..13
   drc_windows: row  5  ...12.112..3..13.1.
   drc_windows: row  4  .1.1.1312311.11...1
   drc_windows: row  3  3.3211123.3.3.12.11
   drc_windows: row  2  .2..12..21.31.....2
   drc_windows: row  1  .3..3.......322322.
   drc_windows: row  0  .2...1.312...212113
   drc_windows: windows not judged by row, south to north: [8, 11, 11, 5, 7, 10, 8, 12, 16, 12, 11, 13]
   drc_windows: the cells lie in 18 windows, 10 of them judged

North is up and each character is a window, with the number of the first run that judged it (1 for the default draw, 2 and 3
for the seeds) and a dot for one that no run judged. Together the three runs judged 104 windows, 46% of the die. Of the 124
that none judged, 64 lie in the five northern rows (7 to 11), over the estimate and survivor banks of the north edge, whose
memories have no layout and carry few wires, so the draw seldom picks them. The other 60 are spread over the rest of the
die. The ECO's 241 new cells lie in 18 windows, and 10
of those were judged. 124 windows of the die, 8 of them with new cells, have not been seen by the deck.

Run time
--------

From the sources to the ECO's GDS on a built 1.0 layout (``make eco-gds`` with ``build/eco1`` empty, 8 threads) took 5 min
49 s, of which the two runs of the netlist analysis took about 1 min 40 s each. A full rebuild of release 1.0 from the RTL to
the GDS and the hand-off views took 4 min 16 s on the same machine. The ECO is therefore not faster here. What it gives is
the unchanged placement, clock tree and abstract of the release that chip integration holds.
