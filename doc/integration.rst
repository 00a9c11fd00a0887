Integration notes
=================

``zeravshan_rx`` is delivered as a hard macro for the handset chip's top level. This page tells you what the macro expects
from its neighbours and what you get with it. The ports and registers are in ``doc/interface.rst``.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views/``. ``make views-commit`` then copies the
abstract and the two timing views into ``views/``, where they are kept with the sources. Each of these three files begins with a
comment that names its generator, and sign-off checks that the kept copies equal the ones that ``make views`` has just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in ``views/``
   * - Layout
     - ``zeravshan_rx.gds``
     - no
   * - Abstract
     - ``zeravshan_rx.lef``
     - yes
   * - Timing, SS and FF
     - ``zeravshan_rx_ss.lib``, ``zeravshan_rx_ff.lib``, each written in a session with only its corner loaded
     - yes
   * - Netlist
     - ``zeravshan_rx.v``, with the scan chains stitched
     - no
   * - Parasitics
     - ``zeravshan_rx.spef``
     - no
   * - Constraints
     - ``zeravshan_rx_func.sdc`` and ``zeravshan_rx_shift.sdc``
     - no

The kit's SRAM views are typical only, and the Liberty views rest on them. Every arc of ``zeravshan_rx_ss.lib`` and
``zeravshan_rx_ff.lib`` that passes through one of the five memories is therefore an estimate, and so are both Liberty views as
a whole. The block's timing stands in for the missing memory corners with a derate of 10% on the memories' cell delays, early
and late, which ``flow/constraints/zeravshan_rx_ports.sdc`` sets on top of the 5% on-chip variation of every cell and net. The
Liberty views are written with both derates applied, so add none for the block at your top. The abstract, the layout and the
netlist do not depend on the memories' timing.

Reading the views
-----------------

``make check-views`` reads the views as your top level would. ``scripts/check_views.tcl`` runs in the router's timing engine, once
for SS and then once for FF, each in a session of its own. A session reads the kit's RVT buffers at its corner for the port
drivers, the abstract and the one timing view, and writes a top with a single instance of ``zeravshan_rx`` under
``build/checks/views/``. It then sets the specification's clocks, drivers, loads and port budgets at the top's ports. The clocks
stay ideal because the timing view carries the block's own clock insertion delay, which the script prints for each clock.
A whole sign-off (``make signoff``) runs the check among the project's own checks. To read the kept copies instead of the built
ones, run ``make check-views CHECK_VIEW_DIR=views``.

The check fails, with a line that gives the reason, in any of these cases:

* a port of ``rtl/zeravshan_rx.sv`` is missing from the LEF or from the Liberty view, or either view has a signal pin that the
  RTL lacks,
* a data input has no setup or no hold arc to its clock, or a data output has no clock-to-output arc from its clock,
* a port has negative setup slack at SS or negative hold slack at FF,
* an output's clock-to-output time, late or early, is not shorter at FF than at SS.

The resets ``core_rst_n`` and ``fabric_rst_n`` are asynchronous and enter only their domains' reset synchronizers, which the
block bounds to one core period. The views give each a setup arc from its clock, which the check lists but does not time.
``scan_en`` is held at 0 in the functional mode in which the views are written, so it has no arc. Time the shift mode from the
netlist and parasitics with ``zeravshan_rx_shift.sdc``. The scan inputs and outputs are timed as in functional mode, at 500 ps
against their chain's clock.

The table gives the worst port slack of each interface, from the views of the layout at commit 7e238e7. Every output's
clock-to-output time was shorter at FF than at SS.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - sample
     - 18
     - 95.8
     - 101.6
     - 300.0
     - 45.2
   * - chest
     - 67
     - 97.8
     - 100.8
     - 292.3
     - 46.2
   * - rng_corr
     - 384
     - 214.9
     - 112.5
     - 323.0
     - 40.3
   * - fab in
     - 35
     - 793.6
     - 55.3
     - 1061.1
     - 23.8
   * - fab out
     - 35
     - 842.3
     - 72.4
     - 1079.4
     - 27.9
   * - scan
     - 32
     - 265.7
     - 68.7
     - 369.4
     - 24.0

Most of these figures are larger than the port slack in the block's own timing of the same layout, hold at SS the most. The
block counts each budget from the register nearest the mean clock arrival, with that register's on-chip variation, whereas the
ideal clock at this top carries none. Keep your own margin against the block's sign-off figures.

Placement at the top
--------------------

Place the macro with its west edge towards the ADC interface and its east edge towards the ranging engine's back end. The
correlator bus ``rng_corr_in`` enters on the west edge and leaves as ``rng_corr_out`` on the east, each bit at the same height,
so that the bus passes straight through. The estimate port is on the north edge and the scan port and ``core_clk`` on the south.

The die is 184.68 x 117.18 um. The table gives every signal pin by edge and layer, as read from the PINS section of the routed
DEF (``build/flow/final/zeravshan_rx.def``) of the layout at commit 50fc271. The span runs between the first and the last pin
centre along the edge, from the die's south-west corner, so it is a height on the west and east edges and a distance from the
west on the north and south edges. The west and east pins stand at a 0.192 um pitch, the north and south pins at 0.48 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Count
     - Span (um)
   * - ``rng_corr_in``, even bits
     - west
     - M4
     - 96
     - 4.140 to 22.380
   * - ``rng_corr_in``, odd bits
     - west
     - M6
     - 96
     - 4.176 to 22.416
   * - ``sample_valid``, ``sample_sop``, ``sample_i``, ``sample_q``
     - west
     - M4
     - 18
     - 56.844 to 60.108
   * - ``chest_valid``, ``chest_last``, ``chest_ready``, ``chest_data``
     - north
     - M5
     - 67
     - 68.076 to 99.756
   * - ``rng_corr_out``, even bits
     - east
     - M4
     - 96
     - 4.140 to 22.380
   * - ``rng_corr_out``, odd bits
     - east
     - M6
     - 96
     - 4.176 to 22.416
   * - ``fab_in_valid``, ``fab_in_last``, ``fab_in_ready``, ``fab_in_data``
     - east
     - M4
     - 35
     - 37.308 to 43.836
   * - ``fabric_clk``, ``fabric_rst_n``
     - east
     - M4
     - 2
     - 44.028 to 44.220
   * - ``fab_out_valid``, ``fab_out_last``, ``fab_out_ready``, ``fab_out_data``
     - east
     - M4
     - 35
     - 44.412 to 50.940
   * - ``scan_in``
     - south
     - M5
     - 16
     - 83.916 to 91.116
   * - ``scan_en``, ``core_clk``, ``core_rst_n``
     - south
     - M5
     - 3
     - 91.596 to 92.556
   * - ``scan_out``
     - south
     - M5
     - 16
     - 93.036 to 100.236

Bit ``2k`` of the correlator bus is on M4 and bit ``2k + 1`` on M6, 0.036 um above it, and the pair repeats every 0.192 um.

The supply pins are the straps of the block's M8 and M9 mesh, read from the same DEF. VDD and VSS alternate, with their
centres 2.6 um apart.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
     - Extent (um)
   * - VDD
     - M9
     - vertical
     - 33
     - 1.6
     - 5.4
     - x = 5.76 to 178.56
     - y = 2.151 to 115.029
   * - VSS
     - M9
     - vertical
     - 34
     - 1.6
     - 5.4
     - x = 3.16 to 181.36
     - y = 2.151 to 115.029
   * - VDD
     - M8
     - horizontal
     - 21
     - 1.6
     - 5.4
     - y = 5.76 to 113.76
     - x = 2.16 to 182.52
   * - VSS
     - M8
     - horizontal
     - 21
     - 1.6
     - 5.4
     - y = 3.16 to 111.16
     - x = 2.16 to 182.52

Feed the M9 straps from above. The M8 straps lie under them and stop 2.16 um inside the die edge, so they give you no
connection by abutment.

The abstract obstructs M1 to M9 over the whole outline, because the block routes its signals on M1 to M7 and its grid on M1,
M2 and M5 to M9. Route nothing of the top level over the block on these layers.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.0 GHz and ``fabric_clk`` at 400 MHz, from unrelated sources if you wish. The port budgets count from the
mean arrival of the clock at the block's port registers, as the Liberty views state, so your own clock tree should balance to
the clock pin of the macro. Both resets are asynchronous and active low. Hold each for at least two cycles of its own clock.
Either domain may be reset alone. The block then flushes the output path and reports the reset on the output stream
(``doc/plan.rst``, Resets).

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Your tree must reach the macro's clock pins early by the block's own insertion delay, so that your leaves and the block's flops
see the same edge. Take the mean arrival at the flops as that delay, and the spread around it as skew that your top has to
allow for. The SRAM clock pins hang on the same tree and are reached later, up to 13 ps beyond the latest flop at SS.

The table gives the arrival at the flops and at the SRAM clock pins of the routed trees. Late arrivals carry the 5% late derate
and early ones the 5% early derate, with the specification's driver (``BUFx4_ASAP7_75t_R``) at the clock port. The figures come
from the layout at commit 50fc271, measured by
``make check-clocks CHECK_CLOCK_DESIGN=build/flow/final/zeravshan_rx.odb CHECK_CLOCK_SPEF=build/flow/final/zeravshan_rx.spef``,
which reads each corner in a session of its own. They are the lines that begin ``clocks:`` and name the insertion in
``build/checks/clocks/SS.log`` and ``FF.log``. The ``core_clk`` SRAM clock pins are the clocks of the four single-port
memories and the write clock of the output FIFO, and the ``fabric_clk`` one is the FIFO's read clock.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Late min
     - Late mean
     - Late max
     - Early min
     - Early mean
     - Early max
   * - ``core_clk``
     - SS
     - 8,698 flops
     - 218.1
     - 225.8
     - 237.1
     - 188.4
     - 194.1
     - 199.9
   * - ``core_clk``
     - SS
     - 5 SRAM pins
     - 222.7
     - 236.9
     - 250.2
     - 194.4
     - 207.3
     - 219.6
   * - ``core_clk``
     - FF
     - 8,698 flops
     - 122.2
     - 127.3
     - 132.0
     - 104.6
     - 110.4
     - 114.6
   * - ``core_clk``
     - FF
     - 5 SRAM pins
     - 125.4
     - 132.7
     - 138.1
     - 110.1
     - 116.7
     - 121.7
   * - ``fabric_clk``
     - SS
     - 516 flops
     - 107.8
     - 110.0
     - 111.1
     - 91.2
     - 93.0
     - 93.9
   * - ``fabric_clk``
     - SS
     - 1 SRAM pin
     - 111.5
     - 111.5
     - 111.5
     - 96.9
     - 96.9
     - 96.9
   * - ``fabric_clk``
     - FF
     - 516 flops
     - 60.3
     - 62.1
     - 63.3
     - 51.5
     - 53.0
     - 54.0
   * - ``fabric_clk``
     - FF
     - 1 SRAM pin
     - 62.6
     - 62.6
     - 62.6
     - 54.7
     - 54.7
     - 54.7

The timing views carry the insertion as clock tree path arcs, indexed by the transition at the clock pin. ``make check-views``
prints them at zero transition. For a like comparison the trees were measured again without the port driver, by the same
command with ``CHECK_SDC=build/views/constraints/zeravshan_rx_func.sdc``, the functional constraints that ``make views`` writes
without driving cells.

.. list-table:: Insertion at zero transition, views and routed trees (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - View, late
     - Flops, late
     - SRAM pins, late
     - View, early
     - Flops, early
     - SRAM pins, early
   * - ``core_clk``
     - SS
     - 209.7
     - 188.0 to 207.0
     - 192.6 to 220.2
     - 170.2
     - 161.7 to 173.3
     - 167.8 to 192.9
   * - ``core_clk``
     - FF
     - 120.7
     - 110.8 to 120.6
     - 114.0 to 126.7
     - 99.4
     - 94.4 to 104.5
     - 100.0 to 111.6
   * - ``fabric_clk``
     - SS
     - 88.4
     - 89.1 to 92.5
     - 92.8
     - 79.0
     - 75.1 to 77.7
     - 80.8
   * - ``fabric_clk``
     - FF
     - 53.3
     - 52.9 to 55.9
     - 55.1
     - 47.4
     - 45.0 to 47.5
     - 48.2

Each arc of the views falls within the range of the flops and SRAM pins together, except the late ``fabric_clk`` arc at SS,
which is 0.7 ps below the earliest flop. An arc is a single value, so it carries neither the spread nor the later arrival at
the SRAM pins. Take both from the first table. The port driver adds about 30 ps to the late ``core_clk`` insertion at SS and
11 ps at FF, which the arcs give you for your own transition.

Throughput and loop latency
---------------------------

The block takes one sample in every core cycle. The sample-to-NCO loop latency counts the cycles from the one in which the
newest sample of a pulse is in the input register to the first in which the NCO control register holds the value computed from
that pulse (``doc/plan.rst``, Detectors and loop filters). Its bound is 22 cycles. The testbench prints both figures, and
sign-off's gate-level check runs the same testbench on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist
   * - Throughput
     - 1 sample a cycle (sign-off run 7, bench run ``workload``)
     - 1 sample a cycle (sign-off run 7, gate-level run ``workload`` from every start)
   * - Loop latency
     - 18 cycles (sign-off run 7, bench runs ``workload``, ``bubbles`` and ``window``)
     - 18 cycles (sign-off run 7, gate-level runs ``workload``, ``bubbles`` and ``window`` from every start)

Configuration at start-up
-------------------------

After both resets, the output stream starts with a reset report (``0x40000003, 0, 0``). Write registers 0x01 to 0x07 with one
write packet before the first estimate. The defaults track and decode a clean channel at two pulses per coded bit, but the
timing frequency register should carry the drift that the ranging engine has measured, while the carrier offset comes with
each estimate. A configuration written
during a packet takes effect at the next packet.

Ranging engine rules
--------------------

* Send an estimate at least 400 cycles before its SOP. The finger set is staged exactly 400 cycles after the estimate's last
  beat, and a SOP earlier than that finds no set and is skipped.
* Assert ``sample_sop`` with the sample at which the first PHR pulse arrives through the latest tap that the allocator keeps.
  The allocation is a fixed function of the estimate (``doc/plan.rst``, Allocation of the fingers).
* Send the carrier offset that you measured and the phase reference of your taps in the side fields of beats 0 and 1
  (``doc/interface.rst``, Channel estimate port). The block starts each packet's carrier NCO from them, however long ago
  the taps were measured. Leave ``CARRIER_FREQ`` at 0 unless your offset leaves out a known part.
* From release 1.2 a strong path earlier than the latest kept one costs nothing at the start of the packet: the block
  follows the newest estimate's phase between packets, so the rows before the SOP carry it. Keep at least 68 valid
  samples between the end of one packet and the next SOP, and do not send a newer estimate while an older staged set is
  still to be used, since rows older than the start of following keep the old phase. Up to release 1.1 a spread of 27
  samples cost the first seven coded bits in the model, so with those releases keep the spread short or lower
  ``finger_count``.
* End every estimate with ``chest_last`` on its 128th beat. After a core reset you may resume an estimate or start it again:
  resumed beats are dropped up to their ``chest_last``, with a framing error in the next status word.
* Do not send a second estimate for the same packet: a newly staged set replaces an unused one, and the replacement is counted
  in the next status word.

Scan
----

The block has 16 scan chains, 14 on ``core_clk`` of 621 or 622 flops and 2 on ``fabric_clk`` of 258 flops, from ``scan_in[i]``
to ``scan_out[i]``. The ASAP7 scan flop has only an inverted output, so a chain returns its pattern inverted or true depending
on the number of inversions along it. ``scripts/scan_shift_sim`` lists the polarity of each chain. Shift at 200 MHz with
``scan_en`` high, and leave one slow cycle between the last shift and the capture, which runs at the functional clocks.

Power
-----

The specification's static IR-drop limit is 3% of the supply for each rail, from the supply pins to the farthest cell, with the
SRAMs at 1.2 mW (256 x 64), 0.8 mW (256 x 32) and 0.6 mW (64 x 64). The block's analysis feeds the grid at the bump points named
in ``signoff/zeravshan_rx.toml``. The drop in your grid above the block adds to the block's own, so share the 3% between the two
levels.

In sign-off run 7 the block's worst drop was 1.41% (9.87 mV) on VDD and 1.36% (9.51 mV) on VSS, both at the output FIFO's
memory in the east, which leaves 1.59% of the 3% on VDD and 1.64% on VSS to the package and your grid. Both figures are
estimates, since the memories' power is the specification's and not their own views'.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left to the levels above
   * - VDD, sign-off run 7
     - 1.41% (9.87 mV)
     - 1.59% (11.1 mV)
   * - VSS, sign-off run 7
     - 1.36% (9.51 mV)
     - 1.64% (11.5 mV)

Slice placement
---------------

You need this section only to harden the block again with another finger count or outline. ``flow/slice_place.py`` fixes the
bit-sliced registers on computed sites before global placement, so that the delay line, the fingers and the combiner keep their
bit order. It reads the floorplan DEF (``build/flow/floorplan.def``, with the macros, pins, taps and scan flops in place) and
writes ``build/flow/slices.tcl``, which global placement sources. The registers are then fixed for the rest of the flow.

The script picks its registers from the unplaced scan flops of the floorplan by their instance names. The delay line's row and
bit come from the indexes after ``row_data`` (or from a flat index, row times 20 plus bit). Each target site is snapped to the
site and row grid, and where taps or earlier registers hold it the register goes to the nearest free site. The array spans the
core height from 22 um above the south edge, which clears the feedthrough band, to 7 um below the estimate banks. Widths are
shares of the core width, so the array follows the outline. The counts are those of the layout at commit 50fc271, with seven
fingers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Sites
   * - Delay line, ``u_delay_line.row_data``, 65 rows of 20 bits
     - 1,300
     - 20 columns, one a bit, from 16% to 47% of the core width, row ``r`` at ``(r + 0.5) / 65`` of the array height
   * - Finger selects, ``g_finger[f].u_finger.select_data``
     - 140
     - half a column east of their bit's column, finger ``f`` at ``(8f + 4.5) / 65`` of the array height
   * - Finger partial products and products (``partial_*``, ``product_i``, ``product_q``)
     - 812
     - a column for each finger's word, from 48% to 64% of the width, bits rising northward
   * - Combiner (``sum_stage_*``, ``sum_i``, ``sum_q``, ``comb_*``, ``out_*``)
     - 187
     - a column for each word, from 65% to 74% of the width, bits rising northward
   * - Feedthrough, ``u_feedthrough.stage1`` and ``stage2``
     - 384
     - three staggered columns beside the west edge (first stage) and the east edge (second stage), each bit on the row of its
       pin

The script stops with a message if it finds other than 1,300 delay-line or 384 feedthrough registers, if no macro lies above
the array, or if a register finds no free site.

To change the finger count (the plan allows 6 to 10), set the default of ``NUM_FINGERS`` in ``rtl/zeravshan_rx.sv`` and pass the
same count to make, which hands it to synthesis. Sign-off and the testbench read the RTL with its own default, so the two must
agree. Then rebuild the outline and the placement, and check them:

.. code-block:: sh

   make synth NUM_FINGERS=9
   make outline NUM_FINGERS=9
   make place NUM_FINGERS=9
   make check-floorplan check-slices check-utilization checks

The selects of finger ``f`` are placed at row ``8f + 4.5`` of 65, which keeps fingers 0 to 7 inside the array. At 9 or 10
fingers the selects of fingers 8 and 9 fall above its top row, in the 7 um clearance below the estimate banks or on the banks
and their halo, and the script moves those that meet a macro to the nearest free site. Look at their sites in the placed
picture (``make picture``) before you go on.

For another outline, ``flow/outline.py`` sizes the core from the synthesized netlist, with every flop counted as its scan twin,
at 48% utilization and 1.6 to 1, on whole row pairs and sites and with a 2.16 um margin. ``make outline`` writes the result to
``flow/outline.tcl``, which is kept with the sources and stays frozen until you run it again. After ``make place``, run the same
checks. ``make check-floorplan`` compares the core with ``flow/outline.tcl`` and holds the aspect to 1.55 to 1.65 and the
floorplan's utilization to 46% to 50%, so an outline with another utilization or aspect fails it on purpose. It also checks
the macros' faces, the pins' edges, the correlator pins in the south band and every slice register on its scripted site.
``make check-slices`` compares the registers of the placed DEF with ``build/flow/slices.tcl`` and requires all 1,300
delay-line registers among them. Sign-off holds the frozen outline as goals on die area (21,641 um2), width (184.7 um) and
height (117.2 um), so a larger die misses them.

Release 1.1
-----------

Release 1.1 changes only the order of status words on the output stream (``doc/interface.rst``, Output stream), made as a
functional ECO on the routed layout of release 1.0 (``runs/eco-status-order.rst``). What you have built around release 1.0
stays valid:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - Abstract
     - equal to ``views/zeravshan_rx.lef`` of release 1.0, which sign-off compares with the ECO's in every run
   * - Timing, SS and FF
     - ``views/1.1/zeravshan_rx_ss.lib`` and ``views/1.1/zeravshan_rx_ff.lib``, with the same ports and arcs
   * - Layout, netlist, parasitics
     - ``zeravshan_rx.gds``, ``zeravshan_rx.v`` and ``zeravshan_rx.spef`` in ``build/eco1/views/`` after ``make signoff``
   * - Constraints
     - those of release 1.0

``make signoff`` writes the 1.1 views into ``build/eco1/views/``, and ``make eco-views-commit`` copies its timing views into
``views/1.1/``. In sign-off run 10 the own checks read the trees and views of both releases. The router moved three ``core_clk`` nets beside the new wires, so that the clock's late
insertion at the flops at SS moved from 218.1 / 225.8 / 237.1 ps (min, mean, max) in release 1.0 to 218.5 / 226.0 / 237.1 ps in
release 1.1, and its early minimum from 188.4 to 188.8 ps. Every insertion figure of ``fabric_clk`` and of the FF corner moved
by 0.1 ps or less, and every port slack that ``make check-views`` prints by 0.5 ps or less, so the insertion table above serves
both releases to that margin.

Release 1.2
-----------

Release 1.2 gives the rows before the SOP the packet's carrier phase and holds the timing loop for the first 64 rows
(``doc/interface.rst``, Channel estimate port), made as a functional ECO on the routed layout of release 1.1
(``runs/eco-follow-phase.rst``). What you have built around releases 1.0 and 1.1 stays valid:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - Abstract
     - equal to ``views/zeravshan_rx.lef`` of release 1.0, which sign-off compares with the ECO's in every run
   * - Timing, SS and FF
     - ``views/1.2/zeravshan_rx_ss.lib`` and ``views/1.2/zeravshan_rx_ff.lib``, with the same ports and arcs
   * - Layout, netlist, parasitics
     - ``zeravshan_rx.gds``, ``zeravshan_rx.v`` and ``zeravshan_rx.spef`` in ``build/eco2/views/`` after ``make signoff``
   * - Constraints
     - those of release 1.0

``make eco2-views-commit`` copies the timing views into ``views/1.2/``. The sign-off's frozen check found no change in the
ports, pins, outline, placement or clock tree from release 1.1.

State of sign-off
-----------------

Release 1.2 is not signed off (``runs/release-1.2.rst``). Its ``make signoff`` from a clean checkout, sign-off
run 13, ended SIGNOFF OPEN for releases 1.0, 1.1 and 1.2. Release 1.2 passed 27 checks, among them slack, frozen, goals,
rebuilt, equiv, drc and lvs, and has four items open: the ``core_reset`` bench run and its two gate-level runs, which fail on
the capture arm written in a core reset (``doc/plan.rst``, Known weaknesses, a fault that releases 1.0 and 1.1 share), and the
coverage and mutants checks, which that failing run keeps from judging anything. None of them touches the views, the timing
or the layout that you receive. Six drc runs on the 1.2 layout judged 144 distinct windows with no violation, 32 of the 45
that hold cells added by releases 1.1 and 1.2 (``runs/eco-follow-phase.rst``).

The block is released as 1.1 from commit c38368c without being signed off (``runs/release-1.1.rst``). Its whole sign-off from
a clean checkout, sign-off run 10, left two items open in the ECO's configuration: the mutants check below, and the goal on
nets routed again, which the detailed router passed by 27 neighbouring nets. Neither touches the views, the timing or the
layout that you receive. The drc check judges 46 of the die's 228 windows of about 10 um in a run. On the 1.1 layout three
runs with different seeds judged 104 distinct windows, 46% of the die, and found no violation. Of the 124 windows that no
run judged, 64 lie in the five northern rows over the estimate and survivor banks, and 8 hold cells of the ECO
(``runs/eco-status-order.rst``, DRC and LVS).

The block was released as 1.0 from commit 07afda3 without being signed off (``runs/release-1.0.rst``). Its whole sign-off from a
clean checkout, sign-off run 8, ended SIGNOFF OPEN with 29 checks and every own check passing, and the release bars failed on
the one open item. That item is the mutants check, at 25 of 30 mutants caught where 26 are needed: its five survivors change no
output, and the check's proofs stop at a fixed CPU limit before they can show it (``runs/mutants.rst``). No open item touches
the views, the timing or the layout that you receive.
