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
     - ``zeravshan_rx_func_ss.sdc``, ``zeravshan_rx_func_ff.sdc``, ``zeravshan_rx_shift_ss.sdc`` and
       ``zeravshan_rx_shift_ff.sdc``, one for each mode and corner
     - no

The kit's SRAM views are typical only, and the Liberty views rest on them. Every arc of ``zeravshan_rx_ss.lib`` and
``zeravshan_rx_ff.lib`` that passes through one of the five memories is therefore an estimate, and so are both Liberty views as
a whole. The block's timing stands in for the missing memory corners with a derate of 10% on the memories' cell delays, early
and late, which ``flow/constraints/zeravshan_rx_ports.sdc`` sets on top of the 5% on-chip variation of every cell and net. The
Liberty views are written with both derates applied, so add none for the block at your top. The abstract, the layout and the
netlist do not depend on the memories' timing.

Constraints
~~~~~~~~~~~

Each constraints file is complete in itself and holds plain SDC with literal numbers, so any SDC reader takes it without a
helper script or an environment variable. To time the block flat, read the kit's Liberty at the corner and the memories'
Liberty, then ``zeravshan_rx.v``, the one file of the mode and corner and ``zeravshan_rx.spef``, and propagate both clocks.

The budgets of ``doc/interface.rst`` count from the mean clock arrival at the port registers. The block's own timing counts
each budget from the clock's arrival at the register nearest that mean, the late arrival for ``-max`` and the early one for
``-min``, and each file carries that arrival inside its numbers, counted from the ideal edge at the clock port. An input
delay is therefore the budget plus the arrival, and an output delay is the budget less the arrival, so every ``-min`` output
delay is negative. The head of each file names the layout and the SPEF that it was generated from, and lists the reference
register of each clock with its two arrivals. The numbers hold for that layout and corner only, so take new files with
every new layout.

``make views`` writes the files with ``flow/views_sdc.tcl``. It reads the flow's own constraints of the mode on the routed
database and its SPEF, one corner a session, where a helper script of the sign-off installation picks each reference register,
and writes each budget with that register's arrival. ``make check-view-sdc`` then reads every file in OpenSTA (``sta``) with no
helper, and the flow's own constraints with the helper in a second session on the same netlist and SPEF. It fails if a file
can't be read, a name in it matches nothing, a port has no delay or no timed path, a register other than a spare has no clock,
or the setup or hold slack of any port differs by more than 1 ps between the two sessions. Common path credit is off in both
sessions, since a budget at a reference register earns it and a plain budget can't. A whole sign-off runs the check among the
project's own checks.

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
netlist and parasitics with ``zeravshan_rx_shift_ss.sdc`` and ``zeravshan_rx_shift_ff.sdc`` (Constraints, above). The scan
inputs and outputs are timed as in functional mode, at 500 ps against their chain's clock.

The table gives the worst port slack of each interface, from the views of the release 2.2 layout as the ``make check-views``
of sign-off run 25 printed them. Every one of the 244 outputs had a shorter clock-to-output time at FF than at SS.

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
     - 86.7
     - 97.1
     - 297.0
     - 46.4
   * - chest
     - 67
     - 68.8
     - 99.6
     - 278.4
     - 44.9
   * - rng_corr
     - 384
     - 210.2
     - 118.7
     - 324.4
     - 43.9
   * - fab in
     - 35
     - 840.5
     - 68.1
     - 1097.0
     - 27.2
   * - fab out
     - 35
     - 809.5
     - 78.9
     - 1071.4
     - 33.5
   * - scan
     - 32
     - 242.2
     - 88.1
     - 359.8
     - 35.9

Most of these figures are larger than the port slack in the block's own timing of the same layout, hold at SS the most. The
block counts each budget from the register nearest the mean clock arrival, with that register's on-chip variation, whereas the
ideal clock at this top carries none. Keep your own margin against the block's sign-off figures.

Placement at the top
--------------------

Place the macro with its west edge towards the ADC interface and its east edge towards the ranging engine's back end. The
correlator bus ``rng_corr_in`` enters on the west edge and leaves as ``rng_corr_out`` on the east, each bit at the same height,
so that the bus passes straight through. The estimate port is on the north edge and the scan port and ``core_clk`` on the south.

The die is 184.68 x 117.18 um. The table gives every signal pin by edge and layer, as read from the PINS section of the routed
DEF (``build/flow/final/zeravshan_rx.def``) of the release 2.2 layout (sign-off run 25). All 576 signal pins and both
supply pins are those of release 1.0. The span runs between the first and the last pin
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
Both clocks must run for a reset of either domain to end, power-on included. Either domain may be reset alone. The block then
flushes the output path and reports the reset on the output stream (``doc/plan.rst``, Resets).

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Your tree must reach the macro's clock pins early by the block's own insertion delay, so that your leaves and the block's flops
see the same edge. Take the mean arrival at the flops as that delay, and the spread around it as skew that your top has to
allow for. The SRAM clock pins hang on the same tree, each behind its port's clock gate and a tree buffer below the gate, and
are reached within the spread of the flops. At SS the latest SRAM pin is reached 14.1 ps before the latest flop with the late
derate and 11.0 ps before it with the early one.

The table gives the arrival at the flops and at the SRAM clock pins of the routed trees. Late arrivals carry the 5% late derate
and early ones the 5% early derate, with the specification's driver (``BUFx4_ASAP7_75t_R``) at the clock port. The figures come
from the release 2.4 layout, as the own ``make check-clocks`` of sign-off run 32 measured them on the routed database
(``make check-clocks CHECK_CLOCK_DESIGN=build/flow/final/zeravshan_rx.odb``). The check extracts the wires itself and reads
each corner in a session of its own. The figures are the lines that begin ``clocks:`` and name the insertion in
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
     - 8,967 flops
     - 229.2
     - 243.9
     - 266.5
     - 195.0
     - 207.8
     - 228.3
   * - ``core_clk``
     - SS
     - 5 SRAM pins
     - 249.4
     - 251.2
     - 252.4
     - 215.2
     - 216.2
     - 217.3
   * - ``core_clk``
     - FF
     - 8,967 flops
     - 126.5
     - 136.1
     - 148.5
     - 109.3
     - 117.1
     - 128.0
   * - ``core_clk``
     - FF
     - 5 SRAM pins
     - 135.2
     - 137.5
     - 141.1
     - 117.6
     - 119.4
     - 121.6
   * - ``fabric_clk``
     - SS
     - 520 flops
     - 148.9
     - 153.4
     - 159.3
     - 125.3
     - 129.5
     - 135.2
   * - ``fabric_clk``
     - SS
     - 1 SRAM pin
     - 158.7
     - 158.7
     - 158.7
     - 135.9
     - 135.9
     - 135.9
   * - ``fabric_clk``
     - FF
     - 520 flops
     - 81.7
     - 85.8
     - 90.0
     - 69.8
     - 73.5
     - 77.6
   * - ``fabric_clk``
     - FF
     - 1 SRAM pin
     - 89.4
     - 89.4
     - 89.4
     - 77.4
     - 77.4
     - 77.4

Late at SS, the clock reaches the estimate banks at 252.4 and 250.8 ps, the survivor banks at 251.7 and 249.4 ps, the
FIFO's write port at 251.5 ps and its read port at 158.7 ps. The slew at the SRAM clock pins is 27.4 to 28.3 ps at SS. The
``core_clk`` skew by sign-off's clocks check is 34.5 ps at SS against the specification's 40 ps, and the port-register skew
is 18.4 ps in ``func`` and 21.3 ps in ``shift`` at SS. The 152 spare flops are on no clock.

The timing views carry the insertion as clock tree path arcs, indexed by the transition at the clock pin. ``make check-views``
prints them at zero transition. For a like comparison the trees of the same layout were measured again without the port
driver, by the same command with ``CHECK_SDC=build/flow/view_constraints/zeravshan_rx_func.sdc``, the functional constraints
that ``make views`` writes without driving cells.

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
     - 221.6
     - 208.7 to 232.7
     - 222.8 to 227.3
     - 186.5
     - 177.1 to 199.9
     - 188.7 to 195.4
   * - ``core_clk``
     - FF
     - 127.0
     - 119.5 to 133.4
     - 125.8 to 128.6
     - 106.9
     - 101.6 to 115.7
     - 107.6 to 111.8
   * - ``fabric_clk``
     - SS
     - 134.0
     - 129.7 to 140.7
     - 132.1
     - 113.3
     - 107.6 to 116.1
     - 112.7
   * - ``fabric_clk``
     - FF
     - 76.2
     - 71.8 to 80.0
     - 74.4
     - 64.6
     - 61.4 to 67.3
     - 64.4

The view arcs are those that sign-off run 25 printed, and the trees were measured on the same layout (run 24's, which
run 25 rebuilt). Each arc falls within the range of the flops alone. An arc is a single value, so it does not carry the
spread, which you take from the first table. The port driver adds about 29 ps to the mean late ``core_clk`` insertion at SS
and 11 ps at FF, which the arcs give you for your own transition.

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
     - 1 sample a cycle (sign-off run 25, bench run ``workload``)
     - 1 sample a cycle (sign-off run 25, gate-level run ``workload`` from every start)
   * - Loop latency
     - 18 cycles (sign-off run 25, bench runs ``workload``, ``bubbles`` and ``window``)
     - 18 cycles (sign-off run 25, gate-level runs ``workload``, ``bubbles`` and ``window`` from every start)

Configuration at start-up
-------------------------

After both resets, the output stream starts with a reset report (``0x40000003, 0, 0``). Write registers 0x01 to 0x07 with one
write packet before the first estimate. At the level of the bench's packets the defaults track and decode a clean channel at
two pulses per coded bit, but the timing frequency register should carry the drift that the ranging engine has measured,
while the carrier offset comes with each estimate. A configuration written during a packet takes effect at the next packet.

Loop gains and ``combine_shift``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both detector errors grow with the combined amplitude, which doubles with each step down of ``combine_shift``, so each such
step doubles the gain of both loops. The default ``LOOP_GAINS`` keep both loops tracking a whole packet while the strongest
combined pulses (``comb_i``) peak between about 250 and 4,000. With the strongest path's pulses peaking at 38 in the 8-bit
samples and taps scaled to a peak of 1,800, as in the bench's packets, that is ``combine_shift`` 6 to 9. With pulses
peaking at 100 it is 7 to 11. Outside that range the timing loop loses the packet first.

When you lower ``combine_shift`` by n, raise each of the four shifts of ``LOOP_GAINS`` by n, and raise ``soft_shift`` by n
too. When you raise ``combine_shift``, lower them by the same amount. The loops and the soft bits then see the scale that
they have at ``combine_shift`` 8, and in the runs below they tracked at every ``combine_shift`` from 3 to 12.

The table comes from runs of the model (``python3 runs/probes/loop_gain_probe.py default``, and ``scaled`` for the scaled
shifts) on one draw of a packet of ``LEN`` 103 at ``burst_length``
5 and ``finger_count`` 5, over two paths 51 samples apart with the later one 12 dB weaker, the strong path's pulses
peaking at 38, no drift, no carrier offset and no noise, and ``soft_shift`` set to 15 minus ``combine_shift``. The
timing error is the largest distance of the timing fraction ``F`` from ``mu_init`` over the packet's pulses, in samples. A
loop counts as tracking where every octet decodes and that error stays within 0.3 samples. The scaled shifts are those of
``LOOP_GAINS`` raised by 8 minus ``combine_shift``. In every run of the table the carrier phase stayed within 11 degrees
of its reference. The range for pulses peaking at 100 comes from the same runs at that level.

.. list-table:: Tracking against ``combine_shift`` in the model
   :header-rows: 1

   * - ``combine_shift``
     - Peak ``comb_i``
     - Default shifts, timing error
     - Default shifts, octets wrong
     - Scaled shifts, timing error
     - Scaled shifts, octets wrong
   * - 3
     - 29,808
     - 0.50
     - 99
     - 0.15
     - 0
   * - 4
     - 15,011
     - 0.50
     - 84
     - 0.15
     - 0
   * - 5
     - 6,740
     - 0.42
     - 0
     - 0.15
     - 0
   * - 6
     - 3,103
     - 0.22
     - 0
     - 0.15
     - 0
   * - 7
     - 1,521
     - 0.15
     - 0
     - 0.15
     - 0
   * - 8
     - 771
     - 0.14
     - 0
     - 0.14
     - 0
   * - 9
     - 396
     - 0.19
     - 0
     - 0.15
     - 0
   * - 10
     - 212
     - 0.32
     - 0
     - 0.14
     - 0
   * - 11
     - 117
     - 0.50
     - 92
     - 0.14
     - 0
   * - 12
     - 58
     - 0.50
     - 93
     - 0.14
     - 0

With ``SCALING`` 0x05050706 (``combine_shift`` 6 and ``soft_shift`` 7) and the strong path's pulses at full scale (127),
the combined pulses of the same channel peak near 9,000, and two draws of the packet came out with 60 and 100 of their 103
octets wrong.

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
  samples between the end of one packet (its last pulse, or the result of a PHR-only packet's check) and the next SOP,
  and do not send a newer estimate while an older staged set is
  still to be used, since rows older than the start of following keep the old phase. Up to release 1.1 a spread of 27
  samples cost the first seven coded bits in the model, so with those releases keep the spread short or lower
  ``finger_count``.
* End every estimate with ``chest_last`` on its 128th beat. After a core reset you may resume an estimate or start it again:
  resumed beats are dropped up to their ``chest_last``, with a framing error in the next status word.
* Do not send a second estimate for the same packet: a newly staged set replaces an unused one, and the replacement is counted
  in the next status word.

Scan
----

The block has 16 scan chains, 14 on ``core_clk`` of 622 or 623 flops and 2 on ``fabric_clk`` of 259 flops each, from
``scan_in[i]`` to ``scan_out[i]``, as traced in the release 2.2 layout by the ``make check-scan`` of sign-off run 25. The
chains were stitched anew on release 2.2's placement, so the order of the flops along them is not release 2.1's. The 148
spare scan flops are on no chain. The ASAP7
scan flop has only an inverted output, so a chain returns its pattern inverted or true depending on the number of inversions
along it. ``scripts/scan_shift_sim`` lists the polarity of each chain. Shift at 200 MHz with ``scan_en`` high, and leave one
slow cycle between the last shift and the capture, which runs at the functional clocks. ``scan_en`` is the test enable of
every clock gate, so every gate passes the clock while you shift. In the capture cycle, with ``scan_en`` low, each gate
follows its functional enable.

Power
-----

The specification's static IR-drop limit is 3% of the supply for each rail, from the supply pins to the farthest cell, with the
SRAMs at 1.2 mW (256 x 64), 0.8 mW (256 x 32) and 0.6 mW (64 x 64). The block's analysis feeds the grid at the bump points named
in ``signoff/zeravshan_rx.toml``. The drop in your grid above the block adds to the block's own, so share the 3% between the two
levels.

In sign-off run 25, on the release 2.2 layout, the block's worst drop was 0.58% (4.07 mV) on VDD, at a ``core_clk`` leaf
buffer at the east end of the south edge, and 0.60% (4.20 mV) on VSS, at a ``core_clk`` leaf buffer at the west end of the
south edge. That leaves 2.42% of the 3% on VDD and 2.40% on VSS to the package and your grid. Both figures are estimates, since the memories'
views are typical only and their power is the specification's and not their own views'.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left to the levels above
   * - VDD, sign-off run 25
     - 0.58% (4.07 mV)
     - 2.42% (16.9 mV)
   * - VSS, sign-off run 25
     - 0.60% (4.20 mV)
     - 2.40% (16.8 mV)

The power check runs the bench's ``workload`` run on the final netlist at the typical corner. Releases 2.1 and 2.2 draw about
half of release 2.0's power, most of the saving in the memories.

.. list-table:: Power on the ``workload`` run at TT (mW)
   :header-rows: 1

   * - Figure
     - Release 2.0 (sign-off run 16)
     - Release 2.1 (sign-off run 18)
     - Release 2.2 (sign-off run 25)
   * - Standard cells
     - 21.14
     - 15.47
     - 15.66
   * - Macros
     - 19.78
     - 5.90
     - 5.90
   * - Total
     - 40.91
     - 21.37
     - 21.56

Both macro figures include 4.60 mW, the specification's fixed macro powers for the IR analysis, which the power check adds to
the macro figure. Most of the macros' saving is that of the fakeram Liberty model, which charges the clock pin's energy on
every edge, whatever the chip enable. A compiled SRAM's idle edge costs less than an access, so with real memories the saving
would be smaller. ``runs/release-2.1.rst`` and ``runs/release-2.2.rst`` break the figures down.

Slice placement
---------------

You need this section only to harden the block again with another finger count or outline. ``flow/slice_place.py`` fixes the
bit-sliced registers and the delay line's row gates on computed sites before global placement, so that the delay line, the
fingers and the combiner keep their bit order. It reads the floorplan DEF (``build/flow/floorplan.def``, with the macros, pins,
taps and scan flops in place) and writes ``build/flow/slices.tcl``, which global placement sources. The registers and gates are
then fixed for the rest of the flow.

The script picks its registers from the unplaced scan flops of the floorplan by their instance names. The delay line's row and
bit come from the indexes after ``row_data`` (or from a flat index, row times 20 plus bit). Each target site is snapped to the
site and row grid, and where taps or earlier registers hold it the register goes to the nearest free site. The array spans the
core height from 22 um above the south edge, which clears the feedthrough band, to 7 um below the estimate banks. Widths are
shares of the core width, so the array follows the outline. Each clock gate that drives slice registers is placed at the
centre of the registers that it clocks, which puts the 65 row gates in a column through the middle of the delay line, each at
the height of its row. The counts are those of the release 2.2 layout (sign-off run 25), with seven fingers, where 2,823
registers and 65 clock gates are fixed on their scripted sites. The register counts are those of release 2.0.

.. list-table::
   :header-rows: 1

   * - Cells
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
   * - Delay-line row gates, ``u_delay_line.g_row[r].u_row_gate``
     - 65 gates
     - one column through the middle of the delay-line columns, gate ``r`` at the height of row ``r``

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
the macros' faces, the pins' edges, the correlator pins in the south band and every slice register and gate on its scripted
site. ``make check-slices`` compares the registers and gates of the placed DEF with ``build/flow/slices.tcl`` and requires all
1,300 delay-line registers and their 65 row gates among them. Sign-off holds the frozen outline as goals on die area
(21,641 um2), width (184.7 um) and height (117.2 um), so a larger die misses them.

Release 2.4
-----------

Release 2.4 (commit 37970d1) is the next tape-out of the same macro. It fixes six faults of releases 2.2 and 2.3 in the
receive control, the output FIFO and the hand-off constraints (R31 to R36 in ``doc/design_review.rst``), and release 2.3 was
not taped out, so this section compares with release 2.2. What you receive:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.4
   * - Abstract
     - unchanged. ``views/zeravshan_rx.lef`` equals that of release 1.0
   * - Timing, SS and FF
     - new ``views/zeravshan_rx_ss.lib`` and ``views/zeravshan_rx_ff.lib``, with the same ports and arcs
   * - Layout, netlist, parasitics
     - new ``zeravshan_rx.gds``, ``zeravshan_rx.v`` and ``zeravshan_rx.spef`` from ``make views``, with the spare islands
       placed anew
   * - Constraints
     - new: ``zeravshan_rx_func_ss.sdc``, ``zeravshan_rx_func_ff.sdc``, ``zeravshan_rx_shift_ss.sdc`` and
       ``zeravshan_rx_shift_ff.sdc``, plain SDC with the budgets counted from this layout's clock arrival (Constraints,
       above). Release 2.2 delivered the flow's own files, which need a helper of the sign-off installation

The function changes where packets follow each other closely, and in the drop count:

* A packet with a PSDU stops being in progress at its last pulse. A SOP after it no longer aborts it, a configuration
  written during it reaches the next packet, and its capture records and trigger count stop there. Its last octets and
  status word follow within 600 cycles, behind the next packet. Up to release 2.2 a SOP up to about 300 cycles after a
  last pulse cut the packet and marked it ``aborted``.
* A PHR check gives its result on the schedule of ``doc/plan.rst`` (46 cycles after the last PHR pulse at full rate with
  ``B`` 2) whatever the previous packet's decoding, so a packet that ends with its PHR ends there and the rule of Ranging
  engine rules can be kept from that schedule.
* Words leave in packet order. A PHR word, and the octets of a packet behind a held close, wait until every earlier
  packet's status word has been written, so they can come later against the packet's pulses than in release 2.2.
* A fabric reset stops every packet whose SOP was accepted before it, those still decoding and a close waiting in its
  turn included. ``doc/plan.rst``, Resets, says which status packets waiting in the core still follow the reset report.
* ``DROP_WORDS`` counts exactly the words that a core reset flushes. Release 2.2 could count up to two words that had
  also been sent.

Every other cycle of every output port is as in release 2.2 (``make lockstep`` against release 2.1 with the fixes of
releases 2.2 to 2.4 applied to the reference, and ``make check-gating-proofs``). Ports, pins, outline, abstract, clock
structure, scan modes and loop latency are release 2.2's. The fingers' staged sets now pass a clock gate of their own,
enabled by the accepted SOP, and the decoder has four new gates.

The clock insertion moved, so balance your tree to the new figures (Clock insertion delay). The mean late ``core_clk``
insertion at the flops at SS is 243.9 ps against 247.3 ps in release 2.2, the latest 266.5 ps against 261.4 ps, and the
SRAM clock pins are reached at 249.4 to 252.4 ps against 251.4 to 256.0 ps.

Scan shift keeps its rules and its 16 chains. The chains were stitched anew on the new placement, so take the order of
the flops and each chain's polarity from the release 2.4 netlist.

Release 2.2
-----------

Release 2.2 (commit b5f9eb9) is the next tape-out of the same macro, with islands of spare cells for metal-only ECOs after
tape-out, and with two faults of release 2.1's reset controller fixed, R30 in part (R29 and R30 in
``doc/design_review.rst``). Its first release commit, 1a94f72, had R29's fix alone; take the views of b5f9eb9. What you
receive against release 2.1:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.2
   * - Abstract
     - unchanged. ``views/zeravshan_rx.lef`` equals that of release 1.0, and sign-off's rebuilt check compares it with the
       one that ``make views`` builds
   * - Timing, SS and FF
     - new ``views/zeravshan_rx_ss.lib`` and ``views/zeravshan_rx_ff.lib``, with the same ports and arcs
   * - Layout, netlist, parasitics
     - new ``zeravshan_rx.gds``, ``zeravshan_rx.v`` and ``zeravshan_rx.spef`` in ``build/views/`` from ``make views``,
       with 1,469 spare cells in 74 islands
   * - Constraints
     - unchanged

The function changes in two cases. Up to release 2.1, a core reset that came while a fabric reset's handshake was
still open could make the reset controller acknowledge a request twice: the fabric domain left reset for one cycle and
entered it again, which cleared a register written in that cycle, the note of the core reset and the settling span, and
an arm taken at the last edge of the hold armed a capture. From release 2.2 each domain's reset stays released once its
handshake has ended. In every other cycle every output port carries what it carries in release 2.1 (``make lockstep``
against release 2.1 with that fix applied, over every bench case and random traffic with each domain's reset alone, and
``make check-gating-proofs``). ``doc/interface.rst`` now also states what you
see when the resets overlap, that ``CORE_RESETS`` reads 1 after power-on, and when ``fab_in_ready`` returns after a fabric
reset alone: at ``fabric_clk`` edge ``floor(2 T_c / T_f) + 8`` to ``floor(3 T_c / T_f) + 8`` after the release, which
release 2.1 also met.

The second case: a reset port may also be asserted again before its domain's reset handshake has ended. Up to release
2.2's first RTL
(commit 1a94f72) that was not safe (R30): the domain could take the acknowledge of its earlier request for the new one and
leave reset before the other side had held for it. In release 2.2 each domain's request is four-phase, and a port reset
that comes while the domain waits for the other side's acknowledge to drop keeps the domain in reset and raises the request
again once the acknowledge has dropped, so the other side holds again and the domain leaves reset after that second
handshake (``doc/interface.rst``, Fabric input stream). The arm outcomes are proved with free reset ports at the specified
clocks, and with one reset of each port or resets apart at any clocks (``make check-reset-proof``). One case stays open:
with clocks far from the specified ratio, a fabric clock fast against the core clock in the traces read, a port reset of
one side inside the other's handshake can still let the other side leave reset before the first has held for it. At the
specified clocks the proofs find no case that calls for a rule on how often you reset either domain; they judge the
capture arm and ``fab_in_ready``, and the bench's overlap trials judge the output stream for one reset of each port.

The spare cells change nothing at the ports. Each is an ordinary kit cell named ``spare_N_M`` (island ``N``), with every
input tied to its island's tie-low cell ``spare_N_tie_low``, beside a tie-high cell ``spare_N_tie_high``, and every
output open. The 148
spare flops are scan flops on no clock and no chain, so your test tools see them as flops with a constant clock, which
hold no state and need no pattern. The logic spares and tie cells are ``dont_touch`` in the block's database. Keep them in your netlist
and layout: a later fix of the block may rewire them in the metal layers, and your top then takes new block views with
the same base layers. Leakage rises by 0.011 mW at TT, and the standard cells draw 15.66 mW on the ``workload`` run
against 15.47 mW in release 2.1.

The clock insertion moved, so balance your tree to the new figures (Clock insertion delay). The mean late ``core_clk``
insertion at the flops at SS is 247.3 ps against 243.4 ps in release 2.1, the latest 261.4 ps against 262.6 ps, and the
SRAM clock pins are reached at 251.4 to 256.0 ps against 245.2 to 249.6 ps. Release 2.2's first release commit had 235.5,
250.3 and 235.1 to 248.2 ps.

Scan shift keeps its rules and its 16 chains, each as long as in release 2.1 within one flop (R30's fix adds one flop on
each clock), but the chains were stitched anew on the new placement, so take the order of the flops and each chain's
polarity from the release 2.2 netlist.

Release 2.1
-----------

Release 2.1 (commit fd15493) is the next tape-out of the same macro, with its power cut by clock gating. Besides the 65
delay-line row gates of earlier releases, 68 register groups that load under one enable now pass their own clock gate
(``zrx_clock_gate``, the kit's ICG), with 4,003 registers behind them, and each SRAM port's clock passes a gate enabled by that
port's own enable. Of the 9,234 registers, 5,303 (57%) are behind the 139 gates, whose mean duty over the bench's ``workload``
run is 0.054. ``doc/plan.rst`` (Clocking) lists every gate. What you receive against release 2.0:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1
   * - Abstract
     - unchanged. ``views/zeravshan_rx.lef`` equals that of release 1.0, and sign-off's rebuilt check compares it with the
       one that ``make views`` builds
   * - Timing, SS and FF
     - new ``views/zeravshan_rx_ss.lib`` and ``views/zeravshan_rx_ff.lib``, with the same ports and arcs
   * - Layout, netlist, parasitics
     - new ``zeravshan_rx.gds``, ``zeravshan_rx.v`` and ``zeravshan_rx.spef`` in ``build/views/`` from ``make views``
   * - Constraints
     - unchanged

Nothing changes at the ports. The function at every port in every cycle is that of release 2.0. ``make lockstep`` runs the
RTL against release 2.0's RTL over every bench case and random traffic, with each domain's reset alone, and requires every
output to be equal at every edge of both clocks. ``make check-gating-proofs`` proves each gated unit equal to its release 2.0
form. Ports, pins, outline, constraints and the loop latency of 18 cycles are those of release 2.0, so the rules above hold as
before. The block draws 21.37 mW on the ``workload`` run at TT, against 40.91 mW for release 2.0 (Power).

The clock insertion moved, so balance your tree to the new figures (Clock insertion delay). The mean late ``core_clk``
insertion at the flops at SS is 243.4 ps against 222.7 ps in release 2.0, and the SRAM clock pins are reached at 245.2 to
249.6 ps against 231.7 to 237.0 ps. The tree builder now places each SRAM gate beside its macro's clock pin and drives the pin
through a buffer below the gate. Each gated branch carries its gate's delay, and the tree's own skew bound is 35 ps against
the 40 ps limit, so the latest insertion at SS rose from 233.5 ps to 262.6 ps.

Scan shift keeps its rules and its 16 chains of the same lengths, but the chains were stitched anew on the new placement, so
take the order of the flops and each chain's polarity from the release 2.1 netlist. The clock gates open with ``scan_en``
(Scan).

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
     - unchanged. ``views/zeravshan_rx.lef`` equals that of release 1.0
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
is 222.7 ps against 225.8 ps), while the five ``core_clk`` SRAM clock pins lie closer together, at 231.7 to 237.0 ps late at
SS against 222.7 to 250.2 ps.

Earlier releases
----------------

Release 2.0 (commit a90b30a) stays buildable from its release commit with ``make signoff``. So do releases 1.0 (commit
07afda3), 1.1 (c38368c) and 1.2 (169fcbd). ``make signoff`` builds release 1.0 at each of these three, and at c38368c and
169fcbd also the ECO releases, with their views in ``build/eco1/views/`` and ``build/eco2/views/``.

State of sign-off
-----------------

Release 2.4 is commit 37970d1 (``runs/release-2.4.rst``). Its ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
sign-off run 32, ended SIGNOFF OPEN with 28 checks passing, the lock, rebuilt and both power goals among them, and all 10
own checks. Open is the mutants check alone, 24 of 30 caught where 26 are needed, under its ``tool:`` row in
``signoff/pending``: its survivors are those of earlier draws, which the own proofs or the known weaknesses cover, and two
that its proofs left undecided within their CPU limit. ``check-reset-proof`` stays pending for the case of R30. No release
bars run was made on this layout. Run 32 has a worst setup slack of +16.0 ps at SS (+169.5 ps at TT, +250.2 ps at FF) and
a worst hold slack of +14.5 ps at FF (+23.0 ps at TT, +34.8 ps at SS). Scan shift has +651.0 ps of setup slack at SS. The
standard cells draw 15.36 mW and the block 21.26 mW on the ``workload`` run.

Release 2.2 is commit b5f9eb9 (``runs/release-2.2.rst``). Its ``make signoff`` from a clean checkout, sign-off run 25,
ended SIGNOFF PASS with 29 checks and all 9 own checks passing, and the release bars on its layout, sign-off run 26, ended
SIGNOFF PASS with 30 checks, the mutants check at 26 of 30. Two items stay in ``signoff/pending``: the mutants check's
``tool:`` row, since its verdict turns on the check's fixed CPU limit (it passed in both runs), and ``check-reset-proof``,
for the case of R30 that remains with free clocks and free reset ports (Release 2.2, above). Neither touches the views,
the timing or the layout that you receive. The first release commit, 1a94f72, ended SIGNOFF OPEN on the mutants check in
its release run (sign-off run 22) and passed the release bars (run 23), with R30 open.

Run 25 has a worst setup slack of +28.8 ps at SS and a worst hold slack of +13.7 ps at FF (+23.5 ps at TT, +35.5 ps at
SS). Scan shift has +676.5 ps of setup slack at SS.

Release 2.1 is commit fd15493 (``runs/release-2.1.rst``). Sign-off run 18, ``make signoff SIGNOFF_ARGS=--record`` on the
working tree of the release commit with the layout that the release rebuilds, ended SIGNOFF OPEN with 28 checks passing. Only
the mutants check stayed open, with 25 of 30 mutants caught where 26 are needed, because its own proof of the delay-line survivor
(mutant 10) did not end within its fixed CPU limit. The item is listed in ``signoff/pending`` with its tool reason, and the
proofs of ``make check-mutant-proofs`` stand in for it. Of the 9 own checks, 8 passed in run 18. ``make check-mutant-proofs``
failed there because the patch of mutant 22 no longer applied to the gated file. The release commit takes the patch from the
release 2.1 file, and all five proofs pass (``runs/mutants.rst``). The mutants item touches none of the views, the timing or
the layout that you receive.

Run 18 has a worst setup slack of +27.7 ps at SS and a worst hold slack of +9.0 ps at FF (+19.4 ps at TT, +37.3 ps at SS).
Scan shift has +623.4 ps of setup slack at SS.

The release's ``make signoff`` from a clean checkout of fd15493, sign-off run 19, built the same layout byte for byte and ended
SIGNOFF PASS with 30 checks and all 9 own checks passing, its figures equal to run 18's: there the mutants check set another
survivor aside by its own rule and caught 26 of 30. The release bars on its layout, sign-off run 20, passed every
check but the mutants item, which counted 25 of 30 again and so failed them (``runs/release-2.1.rst``).

Release 2.0 is commit a90b30a (``runs/release-2.0.rst``). Its ``make signoff`` from a clean checkout, sign-off run 16, ended
SIGNOFF OPEN on the same mutants item, and the release bars on the same layout, sign-off run 17, ended SIGNOFF PASS.
