# Probe of loop tracking against combine_shift
#
# Run it from the repository root with
#   python3 runs/probes/loop_gain_probe.py default [AMPLITUDE]
#   python3 runs/probes/loop_gain_probe.py scaled [AMPLITUDE]
# For combine_shift 3 to 12 it decodes one packet of LEN 103 at burst_length 5 and finger_count 5 in the model, over two
# paths 51 samples apart with the later one 12 dB weaker, with no drift, carrier offset or noise, and soft_shift 15 minus
# combine_shift. "default" keeps the default LOOP_GAINS, "scaled" raises each of their shifts by 8 minus combine_shift.
# Each line gives the octets decoded wrong, the status flags, the largest carrier phase and timing fraction errors over
# the packet, and the peak combined pulse. The strongest path's pulses peak at AMPLITUDE (38 by default).

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as gen  # noqa: E402
import zrx_model as model  # noqa: E402
import zrx_transmitter as tx  # noqa: E402

DEFAULT_GAINS = (5, 13, 9, 15)
WEAK = 10 ** (-12 / 20.0)
LENGTH = 100 + 3
BURST = 5
FINGERS = 5
SEED = 3

captured = []


def keep_trace(path, rows):
    captured.append(rows)


def run(combine_shift, gains, amplitude):
    # Build the packet and its estimate, and keep the model's cycle trace in memory
    soft_shift = min(max(15 - combine_shift, 0), 15)
    taps = {30: 1.0 + 0j, 81: WEAK + 0j}
    samples = 4 * BURST * (31 + 8 * LENGTH)
    builder = gen.CaseBuilder("loops", 2600 + samples + 600, SEED)
    scaling = (combine_shift, soft_shift, BURST, FINGERS)
    builder.config = gen.write_command(0x00, gen.data_registers(gains=gains, scaling=scaling, timing_freq=0))
    rng = np.random.default_rng(SEED)
    psdu = [int(value) for value in rng.integers(0, 256, size=LENGTH)]
    sop = 2400
    burst = tx.Burst(builder.sample_at(sop), tx.phr_bits(LENGTH), psdu, taps, burst_length=BURST, amplitude=amplitude,
                     phase=rng.uniform(0, 2 * math.pi), drift=0.0)
    builder.add_burst(burst, FINGERS)
    builder.burst_estimate(1200, burst, cfo=0)
    case = model.CaseInput(builder.config, builder.stimulus(), builder.chest, builder.config_late)
    captured.clear()
    receiver = model.run_case(case, trace="memory")
    rows = captured[0]

    # Count the wrong octets and measure both loops over the packet
    packet = receiver.packets[0]
    errors = sum(1 for got, sent in zip(packet.octets, psdu) if got != sent) + max(0, LENGTH - len(packet.octets))
    window = rows[sop + 300:sop + samples]
    phase = np.array([row[2] for row in window], dtype=np.int64)
    phase = ((phase + (1 << 23)) % (1 << 24)) - (1 << 23)
    fraction = np.array([row[3] for row in window], dtype=np.int64)
    peak = max(abs(row[7]) for row in window if row[5] and row[6])
    return errors, packet.flags, np.abs(phase).max() * 360.0 / (1 << 24), np.abs(fraction - 0x8000).max() / 65536.0, peak


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else "default"
    amplitude = float(sys.argv[2]) if len(sys.argv) > 2 else 38.0
    if mode not in ("default", "scaled"):
        print("loop_gain_probe: mode must be default or scaled")
        return 1
    model.write_trace = keep_trace
    for combine_shift in range(3, 13):
        step = 8 - combine_shift if mode == "scaled" else 0
        gains = tuple(min(max(shift + step, 0), 31) for shift in DEFAULT_GAINS)
        errors, flags, phase, timing, peak = run(combine_shift, gains, amplitude)
        print("loop_gain_probe: %s, amplitude %g, combine_shift %2d: %3d octets wrong, flags 0x%02x, |phase| max %6.1f deg, "
              "|F - mu_init| max %.3f samples, peak |comb_i| %d"
              % (mode, amplitude, combine_shift, errors, flags, phase, timing, peak), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
