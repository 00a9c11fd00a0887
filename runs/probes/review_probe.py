# Probe of the receiver model at commit d56414d for the second review's cases 1 and 2
#
# Run it from a checkout of commit d56414d (for example a git worktree) with
#   python3 <this file> <checkout>
# It builds single packets with the case generator of that commit and reports how the model decodes them. The model
# matched the RTL word for word in every bench case at that commit.

import math
import os
import sys

checkout = sys.argv[1]
sys.path.insert(0, os.path.join(checkout, "model"))

import gen_cases as gen  # noqa: E402
import zrx_model as model  # noqa: E402
import zrx_transmitter as tx  # noqa: E402

CARRIER_300KHZ = round(300e3 / 998.4e6 * (1 << 24))


def run_packet(name, delays, carrier_step, carrier_freq, lag):
    builder = gen.CaseBuilder(name, 9000, 7)
    builder.config = gen.write_command(0x00, gen.data_registers(carrier_freq=carrier_freq))
    rng = builder.rng
    taps = tx.multipath_taps(rng, delays, 0.75)
    burst = gen.data_burst(builder, 2000, 40, carrier_step=carrier_step, channel=taps)

    # Refer the estimate's phase to a sample `lag` samples before the SOP, as an engine measuring on the preamble does
    sop = burst.sop_sample
    burst.sop_sample = sop - lag
    estimate = burst.estimate_taps()
    burst.sop_sample = sop
    builder.add_estimate(2000 - 800, estimate)
    receiver = model.Receiver(model.CaseInput(builder.config, builder.stimulus(), builder.chest))
    outcome = "ends"
    try:
        receiver.run()
    except model.ModelError as error:
        outcome = "does not end (%s)" % error
    packet = receiver.packets[0]
    errors = sum(1 for a, b in zip(packet.octets, burst.expected_psdu) if a != b)
    print("%s: delays %s, carrier %d steps a sample (CARRIER_FREQ %d), estimate phase %d samples before the SOP"
          % (name, delays, carrier_step, carrier_freq, lag))
    print("  packet %s: PHR %s, LEN %s (sent 40), flags 0x%02x, %d of %d octets decoded, %d wrong"
          % (outcome, packet.phr_outcome if packet.phr_bits else "not decoded", packet.length, packet.flags,
             len(packet.octets), len(burst.expected_psdu), errors))


print("model of the checkout at %s" % checkout)
run_packet("case1_reference", (30, 31, 33, 35, 38, 41), CARRIER_300KHZ, CARRIER_300KHZ, 0)
run_packet("case1_lag_1us", (30, 31, 33, 35, 38, 41), CARRIER_300KHZ, CARRIER_300KHZ, 998)
run_packet("case2_short_spread", (130, 131, 133, 135, 138, 141), gen.CARRIER_STEP, gen.CARRIER_FREQ, 0)
run_packet("case2_spread_41", (100, 141, 105, 112, 120, 130), gen.CARRIER_STEP, gen.CARRIER_FREQ, 0)
