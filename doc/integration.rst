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

The table gives the worst port slack of each interface, from the views of the release 2.0 layout as the ``make check-views``
of sign-off run 14 printed them (runs 15 and 16 built the same views). Every one of the 244 outputs had a shorter clock-to-output time at
FF than at SS.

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
     - 105.9
     - 89.5
     - 305.1
     - 37.4
   * - chest
     - 67
     - 66.3
     - 78.7
     - 281.3
     - 44.4
   * - rng_corr
     - 384
     - 233.8
     - 91.6
     - 330.3
     - 35.8
   * - fab in
     - 35
     - 733.8
     - 60.6
     - 1038.5
     - 26.3
   * - fab out
     - 35
     - 808.2
     - 97.9
     - 1072.0
     - 34.5
   * - scan
     - 32
     - 241.0
     - 96.9
     - 357.9
     - 36.9

Most of these figures are larger than the port slack in the block's own timing of the same layout, hold at SS the most. The
block counts each budget from the register nearest the mean clock arrival, with that register's on-chip variation, whereas the
ideal clock at this top carries none. Keep your own margin against the block's sign-off figures.

Placement at the top
--------------------

Place the macro with its west edge towards the ADC interface and its east edge towards the ranging engine's back end. The
correlator bus ``rng_corr_in`` enters on the west edge and leaves as ``rng_corr_out`` on the east, each bit at the same height,
so that the bus passes straight through. The estimate port is on the north edge and the scan port and ``core_clk`` on the south.

The die is 184.68 x 117.18 um. The table gives every signal pin by edge and layer, as read from the PINS section of the routed
DEF (``build/flow/final/zeravshan_rx.def``) of the release 2.0 layout (sign-off runs 14 to 17). All 576 signal pins
and both supply pins are those of release 1.0. The span runs between the first and the last pin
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
allow for. The SRAM clock pins hang on the same tree and are reached later, at SS up to 3.5 ps beyond the latest flop with
the late derate and 8.4 ps with the early one.

The table gives the arrival at the flops and at the SRAM clock pins of the routed trees. Late arrivals carry the 5% late derate
and early ones the 5% early derate, with the specification's driver (``BUFx4_ASAP7_75t_R``) at the clock port. The figures come
from the release 2.0 layout (sign-off runs 14 to 17), measured by
``make check-clocks CHECK_CLOCK_DESIGN=build/flow/final/zeravshan_rx.odb CHECK_CLOCK_SPEF=build/flow/final/zeravshan_rx.spef``,
which reads each corner in a session of its own. They are the lines that begin ``clocks:`` and name the insertion in
``build/checks/clocks/SS.log`` and ``FF.log``. The own check of sign-off run 14 extracts the wires itself instead of reading
the SPEF, and gives the same figures. The ``core_clk`` SRAM clock pins are the clocks of the four single-port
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
     - 8,717 flops
     - 216.9
     - 222.7
     - 233.5
     - 186.6
     - 192.1
     - 198.7
   * - ``core_clk``
     - SS
     - 5 SRAM pins
     - 231.7
     - 234.4
     - 237.0
     - 202.3
     - 205.2
     - 207.1
   * - ``core_clk``
     - FF
     - 8,717 flops
     - 121.2
     - 127.2
     - 134.4
     - 105.8
     - 110.7
     - 117.2
   * - ``core_clk``
     - FF
     - 5 SRAM pins
     - 127.7
     - 132.5
     - 137.7
     - 112.2
     - 116.4
     - 121.2
   * - ``fabric_clk``
     - SS
     - 517 flops
     - 110.1
     - 112.3
     - 113.7
     - 93.3
     - 95.0
     - 96.1
   * - ``fabric_clk``
     - SS
     - 1 SRAM pin
     - 115.1
     - 115.1
     - 115.1
     - 99.9
     - 99.9
     - 99.9
   * - ``fabric_clk``
     - FF
     - 517 flops
     - 60.9
     - 63.3
     - 64.7
     - 52.2
     - 54.1
     - 55.2
   * - ``fabric_clk``
     - FF
     - 1 SRAM pin
     - 64.7
     - 64.7
     - 64.7
     - 56.4
     - 56.4
     - 56.4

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
     - 206.6
     - 196.8 to 213.5
     - 211.6 to 217.0
     - 178.1
     - 169.2 to 181.3
     - 184.9 to 189.7
   * - ``core_clk``
     - FF
     - 123.4
     - 113.1 to 126.3
     - 119.6 to 129.6
     - 103.9
     - 98.7 to 110.1
     - 105.1 to 114.1
   * - ``fabric_clk``
     - SS
     - 91.7
     - 91.3 to 94.9
     - 96.3
     - 81.1
     - 77.0 to 79.8
     - 83.6
   * - ``fabric_clk``
     - FF
     - 54.5
     - 53.4 to 57.2
     - 57.2
     - 48.0
     - 45.7 to 48.6
     - 49.9

The view arcs are those that sign-off run 14 printed, and the trees were measured on the same layout. Each arc falls within
the range of the flops and SRAM pins together, and each but the early ``fabric_clk`` arc at SS, which is 1.3 ps above the
latest flop, within that of the flops alone. An arc is a single value, so it carries neither the spread nor the later arrival
at the SRAM pins. Take both from the first table. The port driver adds about 20 ps to the late ``core_clk`` insertion at SS
and 8 ps at FF, which the arcs give you for your own transition.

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
     - 1 sample a cycle (sign-off run 14, bench run ``workload``)
     - 1 sample a cycle (sign-off run 14, gate-level run ``workload`` from every start)
   * - Loop latency
     - 18 cycles (sign-off run 14, bench runs ``workload``, ``bubbles`` and ``window``)
     - 18 cycles (sign-off run 14, gate-level runs ``workload``, ``bubbles`` and ``window`` from every start)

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

The block has 16 scan chains, 14 on ``core_clk`` of 622 or 623 flops and 2 on ``fabric_clk`` of 258 and 259 flops, from
``scan_in[i]`` to ``scan_out[i]``, as traced in the release 2.0 layout (sign-off runs 14 to 17). The ASAP7 scan flop
has only an inverted output, so a chain returns its pattern inverted or true depending on the number of inversions along it.
``scripts/scan_shift_sim`` lists the polarity of each chain. Shift at 200 MHz with ``scan_en`` high, and leave one slow cycle
between the last shift and the capture, which runs at the functional clocks.

Power
-----

The specification's static IR-drop limit is 3% of the supply for each rail, from the supply pins to the farthest cell, with the
SRAMs at 1.2 mW (256 x 64), 0.8 mW (256 x 32) and 0.6 mW (64 x 64). The block's analysis feeds the grid at the bump points named
in ``signoff/zeravshan_rx.toml``. The drop in your grid above the block adds to the block's own, so share the 3% between the two
levels.

In sign-off runs 14 to 17, on the release 2.0 layout, the block's worst drop was 1.41% (9.88 mV) on VDD and 1.36%
(9.50 mV) on VSS, both at the output FIFO's memory in the east, which leaves 1.59% of the 3% on VDD and 1.64% on VSS to the
package and your grid. Both figures are estimates, since the memories' power is the specification's and not their own views'.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left to the levels above
   * - VDD, sign-off run 14
     - 1.41% (9.88 mV)
     - 1.59% (11.1 mV)
   * - VSS, sign-off run 14
     - 1.36% (9.50 mV)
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
shares of the core width, so the array follows the outline. The counts are those of the release 2.0 layout (sign-off runs 14
to 17), with seven fingers.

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

Release 2.0
-----------

Release 2.0 is a new layout of the same macro, with the floorplan, pins, power grid and clock structure of release 1.0. Its
RTL holds the changes of releases 1.1 and 1.2, which were functional ECOs on the routed layout of the release before each,
and fixes two faults that all three earlier releases share. What you receive against releases 1.0 to 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0
   * - Abstract
     - unchanged. ``views/zeravshan_rx.lef`` equals that of release 1.0, and sign-off's rebuilt check compares it with the
       one that ``make views`` builds
   * - Timing, SS and FF
     - new ``views/zeravshan_rx_ss.lib`` and ``views/zeravshan_rx_ff.lib``, with the same ports and arcs
   * - Layout, netlist, parasitics
     - new ``zeravshan_rx.gds``, ``zeravshan_rx.v`` and ``zeravshan_rx.spef`` in ``build/views/`` from ``make views``
   * - Constraints
     - unchanged

The function changes in these points:

* After a core reset, power-on included, ``fab_in_ready`` is low for a settling span that begins at the end of the fabric
  side's hold. It lasts at most ``floor(6 T_c / T_f) + 3`` ``fabric_clk`` cycles after the hold, which is 5 cycles at 1.0 ns
  and 2.5 ns, or 6 cycles when a fabric reset ends the hold. Writes, reads and ``capture_arm`` writes wait in it
  (``doc/interface.rst``, Fabric input stream), so your power-on configuration may have to wait too.
* A ``capture_arm`` taken during a core reset, up to the last edge of the fabric side's hold, is lost, and one taken after
  the settling span is applied at the next packet boundary (``doc/interface.rst``, Where requests meet). Up to release 1.2
  an arm taken at the end of the hold could be kept.
* Status words leave in the order of their events, after a long ``fab_out_ready`` stall too, and a ``no_set`` word that
  arises while a packet owns the output follows that packet's status word (``doc/interface.rst``, Output stream).
* The functions of releases 1.1 and 1.2 are part of the RTL, so the carrier phase is followed between packets as in
  release 1.2.

Against release 1.0, every insertion figure at the flops moved by 3.6 ps or less (the mean late ``core_clk`` insertion at SS
is 222.7 ps against 225.8 ps), while the five ``core_clk`` SRAM clock pins now lie closer together, at 231.7 to 237.0 ps
late at SS against 222.7 to 250.2 ps.

Earlier releases
----------------

Releases 1.0 (commit 07afda3), 1.1 (c38368c) and 1.2 (169fcbd) stay buildable from their release commits with ``make
signoff``. It builds release 1.0 at each of them, and at c38368c and 169fcbd also the ECO releases, with their views in
``build/eco1/views/`` and ``build/eco2/views/``.

State of sign-off
-----------------

Release 2.0 is commit a90b30a (``runs/release-2.0.rst``). Its ``make signoff`` from a clean checkout, sign-off run 16, ended
SIGNOFF OPEN with 29 checks and all 9 own checks passing, and the release bars on the same layout, sign-off run 17, ended
SIGNOFF PASS. The one item that differs between them is the mutants check, which passes only when its own proof shows mutant
8 equivalent within a fixed CPU limit (runs 15 and 17, not runs 14 and 16). It stays listed in ``signoff/pending``, with the
proofs of ``make check-mutant-proofs`` standing in. It touches none of the views, the timing or the layout that you receive.
