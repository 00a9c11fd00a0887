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
The block uses every layer up to M9, so route nothing of the top level over it. Its supply pins are its M9 straps, 1.6 um
wide at a 5.4 um pitch, and your grid must feed them from above.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.0 GHz and ``fabric_clk`` at 400 MHz, from unrelated sources if you wish. The port budgets count from the
mean arrival of the clock at the block's port registers, as the Liberty views state, so your own clock tree should balance to
the clock pin of the macro. Both resets are asynchronous and active low. Hold each for at least two cycles of its own clock.
Either domain may be reset alone. The block then flushes the output path and reports the reset on the output stream
(``doc/plan.rst``, Resets).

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
* Keep the spread of the strong taps short where you can. The carrier phase is set at the SOP, so paths earlier than the
  latest kept one bring the first PHR pulses in with the phase that the NCO had before it. A spread of 27 samples cost the
  first seven coded bits in the model, and a spread of 41 samples with the strongest path first decoded clean.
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
