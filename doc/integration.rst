Integration notes
=================

``zeravshan_rx`` is delivered as a hard macro for the handset chip's top level. This page tells you what the macro expects
from its neighbours and what you get with it. The ports and registers are in ``doc/interface.rst``.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``zeravshan_rx.gds``
   * - Abstract
     - ``zeravshan_rx.lef``
   * - Timing, SS and FF
     - ``zeravshan_rx_ss.lib``, ``zeravshan_rx_ff.lib``, each written in a session with only its corner loaded
   * - Netlist
     - ``zeravshan_rx.v``, with the scan chains stitched
   * - Parasitics
     - ``zeravshan_rx.spef``
   * - Constraints
     - ``zeravshan_rx_func.sdc`` and ``zeravshan_rx_shift.sdc``

The SRAM views of the kit are typical only, so the Liberty views' figures that pass through a macro are estimates.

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
