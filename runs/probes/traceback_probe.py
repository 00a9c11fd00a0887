# Probe of the periodic traceback's convergence run
#
# Run it from the repository root with
#   python3 runs/probes/traceback_probe.py --case errors
#   python3 runs/probes/traceback_probe.py [noise ...]
# It decodes a bench case, or single 100-octet packets built with the case generator at each noise level, three ways:
# with the model as it stands, with the periodic traceback's bits taken by a skip counter whose bit 4 is held at 0 (64,
# then 47 to 32, then 15 to 0), and with the periodic traceback started only 32 steps after the newest kept bit.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as gen  # noqa: E402
import zrx_model as model  # noqa: E402

LENGTH = 100
SEEDS = range(20)

full_traceback = model.Viterbi.traceback


def counter_traceback(self, start, first):
    # Step through the words newest first as the traceback does, and keep a bit only while the skip counter is 0
    if start - first != 255:
        return full_traceback(self, start, first)
    state = 0
    skip = 64
    kept = []
    for step in range(start, first - 1, -1):
        if skip == 0:
            kept.append(state >> 5)
        else:
            skip = (skip - 1) & ~0x10
        state = ((state << 1) & 63) | self.decisions[step][state]
    kept.reverse()
    return kept


def short_traceback(self, start, first):
    # Start the periodic traceback 32 steps after the last kept bit instead of 64
    if start - first != 255:
        return full_traceback(self, start, first)
    return full_traceback(self, start - 32, first)


def decode(builder, traceback):
    model.Viterbi.traceback = traceback
    try:
        receiver = model.run_case(builder.case)
    finally:
        model.Viterbi.traceback = full_traceback
    return receiver


def build_packet(seed, noise):
    builder = gen.CaseBuilder("probe", 8000, seed)
    builder.config = gen.write_command(0x00, gen.data_registers())
    burst = gen.data_burst(builder, 1000, LENGTH, noise=noise)
    builder.burst_estimate(100, burst)
    builder.build()
    return builder, burst


def octet_errors(packet, psdu):
    return sum(1 for a, b in zip(packet.octets, psdu) if a != b) + abs(len(packet.octets) - len(psdu))


def compare_case(name):
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", name)
    case = model.load_case(folder)
    full = model.run_case(case)
    print("traceback_probe: case %s, %d packets, %d output words" % (name, len(full.packets), len(full.stream)))
    for label, traceback in (("held counter", counter_traceback), ("32-step start", short_traceback)):
        model.Viterbi.traceback = traceback
        try:
            other = model.run_case(case)
        finally:
            model.Viterbi.traceback = full_traceback
        moved = []
        for packet, changed in zip(full.packets, other.packets):
            count = sum(1 for a, b in zip(packet.octets, changed.octets) if a != b)
            if count:
                moved.append("packet %d: %d octets" % (packet.number, count))
        words = sum(1 for a, b in zip(full.stream, other.stream) if a != b)
        print("  %s: %d output words differ%s" % (label, words, " (%s)" % ", ".join(moved) if moved else ""))


def sweep(levels):
    print("traceback_probe: %d-octet packets, seeds %d to %d" % (LENGTH, SEEDS[0], SEEDS[-1]))
    for noise in levels:
        decoded = 0
        sent_errors = 0
        counter_differs = 0
        short_differs = 0
        examples = []
        for seed in SEEDS:
            try:
                builder, burst = build_packet(seed, noise)
            except model.ModelError:
                continue
            packet = builder.receiver.packets[0]
            if packet.length != LENGTH or packet.flags & (model.STATUS_PHR_ERROR | model.STATUS_ABORTED):
                continue
            decoded += 1
            sent_errors += octet_errors(packet, burst.expected_psdu)
            counter = decode(builder, counter_traceback)
            short = decode(builder, short_traceback)
            if counter.stream != builder.receiver.stream:
                counter_differs += 1
            if short.stream != builder.receiver.stream:
                short_differs += 1
                examples.append((seed, octet_errors(packet, burst.expected_psdu),
                                 octet_errors(short.packets[0], packet.octets)))
        print("  noise %.1f: PSDU decoded in %d of %d packets, %d octet errors against the sent PSDUs, "
              "stream differs with the held counter in %d, with the 32-step start in %d"
              % (noise, decoded, len(SEEDS), sent_errors, counter_differs, short_differs))
        for seed, errors, moved in examples[:3]:
            print("    seed %d: %d octets wrong against the sent PSDU, %d octets move with the 32-step start"
                  % (seed, errors, moved))


def main():
    parser = argparse.ArgumentParser(description="Compare the periodic traceback with a held skip counter and with a "
                                                 "32-step convergence run.")
    parser.add_argument("noise", nargs="*", type=float, help="noise levels of the packet sweep")
    parser.add_argument("--case", help="decode this bench case instead of the sweep")
    arguments = parser.parse_args()
    if arguments.case:
        compare_case(arguments.case)
    else:
        sweep(arguments.noise or [4.0, 22.0, 30.0, 40.0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
