# Generates tests/cases/<test>/ (config.hex, stimulus.hex, chest.hex, config_late.hex, expected.hex, figures.txt)

import argparse
import cmath
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zrx_model as model  # noqa: E402
import zrx_transmitter as tx  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Register values of the data packets
DATA_GAINS = (5, 13, 9, 15)
DATA_SCALING = (8, 7, 2, model.NUM_FINGERS)
CAPTURE_GAINS = (0, 14, 16, 24)
CARRIER_STEP = 4369
ENGINE_CFO = 4300
CARRIER_300KHZ = 5041
PPM_40 = 40e-6

# Packet near the decoder's limit in the errors case
NOISY_LENGTH = 64
NOISY_NOISE = 43.0

# PHR-only packet and capture at the end of the errors case
# The copy that arms the capture and the capture's finger set arrive while the PHR-only packet is received, at least
# INSIDE_MARGIN cycles from its SOP and from its PHR check's result. The copy is applied in the cycle after the result
# and the capture's SOP comes in the first cycle that takes its arm. The capture waits CAPTURE_TRIGGER samples, so that
# the PHR-only packet's status word has drained. Samples from ERRORS_DRAWS on draw their noise after the others.
ERRORS_DRAWS = 26500
PHR_ONLY_GAP = 1000
ARM_LATE = 90
CAPTURE_ESTIMATE_LEAD = 520
CAPTURE_GAP = 1 + model.ARM_DELAY
CAPTURE_TRIGGER = 20
INSIDE_MARGIN = 100

# Length of the config case before the packets that follow a last pulse closely
CONFIG_CYCLES = 68500

# Cycles between a packet's last pulse and the next SOP below which the model's order of events within a cycle could
# differ from the block's
LAST_PULSE_MARGIN = 4

# Last capture of the capture_stall case, a one-octet packet whose records stop at its last pulse
TAIL_CAPTURE_GAP = 2200
TAIL_RECORDS_BEFORE = 16

# Early-path packets of the channel case
# The case draws its noise for CHANNEL_CYCLES samples whatever its length, so that placing a packet moves no noise.
# At LEN 4 the last two pulses have the same polarity, so the last timing error is 0 and F turns slowly between
# packets. The weak later paths keep the intersymbol interference small at the start of the PHR, whose first pulses
# all have one polarity.
CHANNEL_CYCLES = 200000
EARLY_LENGTH = 4
EARLY_PATHS = {27: (100, 103, 107, 112, 117, 122, 127), 63: (0, 8, 17, 28, 40, 51, 63)}
EARLY_GAINS = (1.0, 0.1, 0.1, 0.08, 0.08, 0.06, 0.06)
EARLY_AMPLITUDE = 55.0
EARLY_LEADS = (400, 1000)
EARLY_MU_LOW = 0x0400
EARLY_MU_HIGH = 0xF400
EARLY_TRIGGER = 34
EARLY_BITS = 16
EARLY_SOFT_LIMIT = 2
EARLY_MU_LIMIT = 8
EARLY_GAP = 100
EARLY_SEARCH = 70000
GRID_MEAN_TOLERANCE = 0.05
GRID_ROW_TOLERANCE = 0.1

# Register values of the 16-word write in the config case, in range and, CTRL aside, other than the packets'
LONG_WRITE_VALUES = [0x1, 0x0ABCDE, 0x0005, 0x4000, 0x0E0C0A06, 0x05040609, 0x2B5A, 0x0116]


def gains_word(carrier_kp, carrier_ki, timing_kp, timing_ki):
    return carrier_kp | (carrier_ki << 8) | (timing_kp << 16) | (timing_ki << 24)


def scaling_word(combine_shift, soft_shift, burst_length, finger_count):
    return combine_shift | (soft_shift << 8) | (burst_length << 16) | (finger_count << 24)


def write_command(address, values):
    words = [(0, 0x01000000 | (len(values) << 8) | address)]
    words += [(0, value & 0xFFFFFFFF) for value in values]
    words[-1] = (1, words[-1][1])
    return words


def read_command(address, count):
    return [(1, 0x02000000 | (count << 8) | address)]


def data_registers(ctrl=0x1, gains=DATA_GAINS, scaling=DATA_SCALING, carrier_freq=0, timing_freq=3,
                   mu_init=0x8000, seed=0x7FFF, trigger=0):
    return [ctrl, carrier_freq & 0xFFFFFF, timing_freq & 0xFFFF, mu_init, gains_word(*gains), scaling_word(*scaling),
            seed, trigger]


class CaseBuilder:
    """Collects the bursts, estimates and port events of one case and writes its folder."""

    def __init__(self, name, cycles, seed, bubble_rate=0.0, forced_bubbles=(), noise_draws=None, noise_split=None):
        self.name = name
        self.cycles = cycles
        self.noise_draws = noise_draws
        self.noise_split = noise_split
        self.rng = np.random.default_rng(seed)
        valid = np.ones(cycles, dtype=bool)
        if bubble_rate > 0:
            chosen = self.rng.random(cycles) < bubble_rate
            chosen[1:] &= ~chosen[:-1]
            valid &= ~chosen
        for cycle in forced_bubbles:
            valid[cycle] = False
        self.valid = valid
        self.sample_cycle = np.nonzero(valid)[0]
        self.samples = len(self.sample_cycle)
        self.signal = np.zeros(self.samples, dtype=np.complex128)
        self.noise = np.zeros(self.samples, dtype=np.float64)
        self.sops = []
        self.bursts = []
        self.chest_starts = []
        self.chest = []
        self.config = []
        self.config_late = []
        self.late_cycle = None
        self.late_cycles = []
        self.late_groups = {}
        self.fabric_resets = {}
        self.stall = np.zeros(cycles, dtype=bool)
        self.figures = []

    def cycle_of(self, sample):
        return int(self.sample_cycle[sample])

    def sample_at(self, cycle):
        return int(np.searchsorted(self.sample_cycle, cycle))

    def add_burst(self, burst, finger_count, noise=0.0, sop=True):
        waveform = burst.waveform(self.samples, finger_count)
        self.signal += waveform
        if noise > 0:
            first = max(int(burst.first_pulse_time(finger_count)) - 64, 0)
            last = min(burst.end_sample(finger_count) + 64, self.samples)
            self.noise[first:last] = noise
        if sop:
            self.sops.append(burst.sop_sample)
        self.bursts.append(burst)
        return burst

    def add_sop(self, sample):
        self.sops.append(sample)

    def add_estimate(self, cycle, taps, cfo=0, ref_phase=0):
        return self.add_beats(cycle, tx.estimate_beats(taps, cfo, ref_phase))

    def add_beats(self, cycle, beats):
        # A chest_start sends the beats up to and including the next one with chest_last
        if not beats or beats[-1][0] != 1 or any(last for last, _ in beats[:-1]):
            raise model.ModelError("%s: an estimate group must end with its only chest_last" % self.name)
        self.chest_starts.append(cycle)
        self.chest += beats
        return cycle + 2 * (len(beats) - 1)

    def burst_estimate(self, cycle, burst, lag=0, cfo=None):
        """Send the estimate of a burst, its last beat accepted 254 cycles after `cycle`.

        The taps carry the carrier phase of the sample `lag` samples before the estimate's reference sample, the first
        valid sample at the port in or after the cycle of the last beat, and `ref_phase` carries what the carrier turns
        at the engine's frequency estimate `cfo` over that lag.
        """
        if cfo is None:
            cfo = ENGINE_CFO
        reference = self.sample_at(cycle + 254)
        ref_phase = int(round(cfo * lag / 256.0)) & 0xFFFF
        return self.add_estimate(cycle, burst.estimate_taps(reference - lag), cfo, ref_phase)

    def stimulus(self):
        # Draw a fixed count when asked, so that the noise of a sample does not depend on the length of the case
        # Samples beyond that count draw theirs afterwards, and those from the split cycle on from a generator of their
        # own, so that adding them changes no earlier sample.
        split = self.samples
        if self.noise_split is not None:
            split = self.sample_at(self.noise_split[0])
        draws = self.noise_draws or split
        noise_i = self.rng.standard_normal(draws)[:split]
        noise_q = self.rng.standard_normal(draws)[:split]
        extra = split - len(noise_i)
        if extra > 0:
            noise_i = np.concatenate([noise_i, self.rng.standard_normal(extra)])
            noise_q = np.concatenate([noise_q, self.rng.standard_normal(extra)])
        if split < self.samples:
            later = np.random.default_rng(self.noise_split[1])
            noise_i = np.concatenate([noise_i, later.standard_normal(self.samples - split)])
            noise_q = np.concatenate([noise_q, later.standard_normal(self.samples - split)])
        noise = self.noise * (noise_i + 1j * noise_q)
        sample_i, sample_q = tx.quantize(self.signal + noise)
        words = np.zeros(self.cycles, dtype=np.int64)
        cycles = self.sample_cycle
        words[cycles] = (1 << 17) | ((sample_i & 0xFF) << 8) | (sample_q & 0xFF)
        for sample in self.sops:
            words[self.cycle_of(sample)] |= 1 << 16
        for cycle in self.chest_starts:
            words[cycle] |= 1 << 18
        for cycle in ([self.late_cycle] if self.late_cycle is not None else []) + self.late_cycles:
            words[cycle] |= 1 << 21
        for cycle, group in self.late_groups.items():
            words[cycle] |= 1 << 21 | group << 22
        words[self.stall] |= 1 << 20
        for cycle, length in self.fabric_resets.items():
            words[cycle] |= 1 << model.FABRIC_RESET_BIT | length << model.FABRIC_RESET_LENGTH_SHIFT
        self.peak = int(max(np.abs(sample_i).max(), np.abs(sample_q).max()))
        self.clipped = int(np.sum((np.abs(sample_i) >= 127) | (np.abs(sample_q) >= 127)))
        return [int(word) for word in words]

    def build(self):
        stimulus = self.stimulus()
        case = model.CaseInput(self.config, stimulus, self.chest, self.config_late)
        receiver = model.run_case(case)
        self.case = case
        self.receiver = receiver
        return receiver

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        for name in ("config.hex", "stimulus.hex", "chest.hex", "config_late.hex", "expected.hex", "figures.txt"):
            path = os.path.join(folder, name)
            if os.path.exists(path):
                os.remove(path)
        write_lines(os.path.join(folder, "config.hex"), ["%09x" % ((last << 32) | data) for last, data in self.config])
        # Widen the lines only for a case with fabric resets, whose lengths take bits 26:24
        width = 7 if max(self.case.stimulus) >> 24 else 6
        write_lines(os.path.join(folder, "stimulus.hex"), ["%0*x" % (width, word) for word in self.case.stimulus])
        write_lines(os.path.join(folder, "chest.hex"), ["%017x" % ((last << 64) | data) for last, data in self.chest])
        if self.config_late:
            write_lines(os.path.join(folder, "config_late.hex"),
                        ["%09x" % ((last << 32) | data) for last, data in self.config_late])
        write_lines(os.path.join(folder, "expected.hex"),
                    ["%09x" % ((last << 32) | data) for last, data in self.receiver.stream])
        if self.figures:
            write_lines(os.path.join(folder, "figures.txt"), ["%s %s" % (name, value) for name, value in self.figures])


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


# Checks on the model's results

def check_clean(builder, expected_psdus):
    """Check each accepted packet in order against its PSDU (None skips a packet)."""
    packets = builder.receiver.packets
    if len(packets) != len(expected_psdus):
        raise model.ModelError("%s: %d packets accepted, %d expected" % (builder.name, len(packets),
                                                                         len(expected_psdus)))
    for packet, psdu in zip(packets, expected_psdus):
        if psdu is None:
            continue
        if packet.flags & (model.STATUS_PHR_ERROR | model.STATUS_ABORTED) or packet.octets != list(psdu):
            errors = sum(1 for a, b in zip(packet.octets, psdu) if a != b)
            raise model.ModelError("%s: packet %d decodes with %d octet errors, flags 0x%02x"
                                   % (builder.name, packet.number, errors, packet.flags))


def check_margins(builder, margin=400, inside=None, tails=()):
    """Check that no event depends on an estimated latency.

    `inside` is a packet that ends with its PHR, whose end the model times exactly. A configuration copy that arrives
    well inside it is applied in the cycle after its check, and the next SOP may follow that cycle. `tails` are packets
    that end with their PHR while the packet before them is still being decoded, whose check's result is exact though
    their words wait, so the next SOP only has to follow that result.
    """
    receiver = builder.receiver
    exact = set()
    if inside is not None:
        result = inside.phr_timing.result
        following = [packet for packet in receiver.packets if packet.sop_cycle > inside.sop_cycle][:1]
        exact = {id(inside)} | {id(packet) for packet in following if packet.sop_cycle > result}
    status_cycles = [entry[1] for entry in receiver.fifo if entry[0] == "status"]

    # The default copy of a fabric reset leaves the fabric side with its handshake, so keep every packet boundary clear
    # of that span. A boundary before the reset line meets no copy of it.
    for kind, *values in receiver.margins:
        if kind == "reset_config":
            for packet in receiver.packets:
                for cycle in (packet.sop_cycle, packet.stop_cycle):
                    if cycle is not None and values[0] <= cycle < values[0] + margin:
                        raise model.ModelError("%s: packet %d starts or stops at cycle %d, close to the fabric reset "
                                               "at cycle %d" % (builder.name, packet.number, cycle, values[0]))
    for kind, *values in receiver.margins:
        if kind == "event-status":
            event, status = values
            before = [cycle for cycle in status_cycles if cycle < event]
            if status - event < margin or (before and event - max(before) < margin):
                raise model.ModelError("%s: counter event at cycle %d lies within %d cycles of a status word"
                                       % (builder.name, event, margin))
    for packet in receiver.packets:
        # A packet with a PSDU stops being in progress at its last pulse, which the model times exactly, so the next SOP
        # may follow it closely while its decoding goes on
        boundary = packet.last_pulse_cycle if packet.last_pulse_cycle is not None else packet.end_cycle
        for other in receiver.packets:
            if other.sop_cycle > packet.sop_cycle and packet.end_cycle is not None:
                if packet.flags & model.STATUS_ABORTED or (packet is inside and id(other) in exact):
                    continue
                if packet in tails and other.sop_cycle >= packet.phr_timing.result + LAST_PULSE_MARGIN:
                    continue
                if packet.last_pulse_cycle is not None:
                    if other.sop_cycle < packet.last_pulse_cycle + LAST_PULSE_MARGIN:
                        raise model.ModelError("%s: SOP at %d follows the last pulse at %d too closely"
                                               % (builder.name, other.sop_cycle, packet.last_pulse_cycle))
                    continue
                if other.sop_cycle < packet.end_cycle + margin and other.sop_cycle > packet.sop_cycle:
                    raise model.ModelError("%s: SOP at %d follows packet end %d too closely"
                                           % (builder.name, other.sop_cycle, packet.end_cycle))
        for kind, *values in receiver.margins:
            if kind == "config":
                arrival = values[0]
                if id(packet) in exact and inside.sop_cycle + INSIDE_MARGIN <= arrival <= result - INSIDE_MARGIN:
                    continue
                if boundary - margin < arrival < boundary + margin or \
                        packet.sop_cycle - margin < arrival < packet.sop_cycle:
                    raise model.ModelError("%s: configuration copy at %d lies close to packet %d"
                                           % (builder.name, arrival, packet.number))
        # Keep a skipped SOP clear of an estimated packet end, and of the packet's first word unless it comes before
        # the end of the PHR's pulses, since no word can be written earlier
        for kind, *values in receiver.margins:
            if kind == "no_set":
                skip = values[0]
                ends = [] if packet.flags & model.STATUS_ABORTED else [packet.end_cycle]
                words = [entry[1] for entry in receiver.fifo if entry[0] in ("phr", "data", "record")
                         and entry[3] is packet]
                phr_end = packet.sop_cycle + 4 * packet.config.burst_length * 25
                if words and skip >= phr_end:
                    ends.append(min(words))
                if any(abs(skip - cycle) < margin for cycle in ends):
                    raise model.ModelError("%s: skipped SOP at %d lies close to an event of packet %d"
                                           % (builder.name, skip, packet.number))
        if packet.flags & model.STATUS_ABORTED:
            chunks = [cycle - model.CHUNK_LATENCY for cycle, _ in packet.chunks]
            if chunks and packet.end_cycle - max(chunks) < 900:
                raise model.ModelError("%s: abort too close to a decoder chunk" % builder.name)


def report(builder, started):
    receiver = builder.receiver
    kinds = {}
    for entry in receiver.fifo:
        kinds[entry[0]] = kinds.get(entry[0], 0) + 1
    summary = ", ".join("%s %d" % item for item in sorted(kinds.items()))
    print("  %s: %d cycles, %d output words, peak |sample| %d, %d clipped, %d wraps, FIFO words: %s, %.1f s"
          % (builder.name, builder.cycles, len(receiver.stream), builder.peak, builder.clipped, len(receiver.wraps),
             summary, time.time() - started))
    for packet in receiver.packets:
        print("    packet %d: SOP cycle %d, %s, LEN %s, flags 0x%02x, octets %d"
              % (packet.number, packet.sop_cycle, "capture" if packet.capture else "data", packet.length,
                 packet.flags, len(packet.octets)))


# Channel helpers

def single_tap(delay, angle=0.0):
    return {delay: cmath.exp(1j * angle)}


def data_channel(rng, first=30, spread=(0, 1, 3, 5, 8, 11), decay=0.55):
    return tx.multipath_taps(rng, [first + offset for offset in spread], decay)


def random_psdu(rng, length):
    return [int(value) for value in rng.integers(0, 256, size=length)]


def data_burst(builder, sop_cycle, length, drift=PPM_40, carrier_step=None, mu_init=0x8000,
               first_tap=30, noise=4.0, amplitude=38.0, seed=0x7FFF, phr_flips=(), coded_limit=None, channel=None):
    rng = builder.rng
    if carrier_step is None:
        carrier_step = CARRIER_STEP
    psdu = random_psdu(rng, length)
    phr = tx.phr_bits(length)
    for index in phr_flips:
        phr[index] ^= 1
    taps = channel if channel is not None else data_channel(rng, first_tap)
    sop_sample = builder.sample_at(sop_cycle)
    burst = tx.Burst(sop_sample, phr, psdu, taps, mu_init=mu_init, amplitude=amplitude, carrier_step=carrier_step,
                     phase=rng.uniform(0, 2 * math.pi), drift=drift, seed=seed, coded_limit=coded_limit)
    builder.add_burst(burst, 8, noise=noise)
    burst.expected_psdu = psdu
    return burst


def capture_burst(builder, sop_cycle, taps, angle=math.radians(30.0), amplitude=60.0, mu_init=0x8000):
    sop_sample = builder.sample_at(sop_cycle)
    burst = tx.Burst(sop_sample, tx.phr_bits(0), [], taps, mu_init=mu_init, amplitude=amplitude,
                     phase=angle, impulse=True)
    builder.add_burst(burst, model.NUM_FINGERS)
    return burst


def capture_estimate(taps):
    peak = max(abs(tap) for tap in taps.values())
    estimate = [(0, 0)] * 256
    for delay, tap in taps.items():
        value = tap / peak * 1800.0
        estimate[delay] = (int(round(value.real)), int(round(value.imag)))
    return estimate


# Cases

def case_workload(seed=1):
    builder = CaseBuilder("workload", 27000, seed)
    builder.config = write_command(0x00, data_registers(ctrl=0x3, gains=CAPTURE_GAINS, carrier_freq=0, timing_freq=0))

    # Capture packet for the latency measurement
    capture_taps = single_tap(20)
    builder.add_estimate(100, capture_estimate(capture_taps))
    capture_burst(builder, 1000, capture_taps)

    # Data registers for the following packets
    builder.late_cycle = 2500
    builder.config_late = write_command(0x00, data_registers())

    # Two data packets over multipath with carrier offset, drift and noise
    first = data_burst(builder, 4000, 150)
    builder.burst_estimate(2700, first)
    # Send 121 octets in the second packet, so that its last data word holds a single octet
    second_sop = 4000 + 8 * (31 + 8 * 150) + 1500
    second = data_burst(builder, second_sop, 121)
    builder.burst_estimate(second_sop - 1200, second)

    builder.build()
    check_clean(builder, [None, first.expected_psdu, second.expected_psdu])
    check_margins(builder)
    builder.figures = [("loop_latency", model.LOOP_LATENCY), ("samples_per_cycle", "%.4f" % (builder.samples /
                                                                                            builder.cycles))]
    return builder


def packet_samples(length, burst_length=2):
    return 4 * burst_length * (31 + 8 * length) if length else 4 * burst_length * 25


def case_bubbles(seed=2):
    builder = CaseBuilder("bubbles", 28000, seed, bubble_rate=0.02, forced_bubbles=(1008,))
    builder.valid[1000] = True
    builder.sample_cycle = np.nonzero(builder.valid)[0]
    builder.samples = len(builder.sample_cycle)
    builder.signal = np.zeros(builder.samples, dtype=np.complex128)
    builder.noise = np.zeros(builder.samples, dtype=np.float64)
    builder.config = write_command(0x00, data_registers(ctrl=0x3, gains=CAPTURE_GAINS, carrier_freq=0, timing_freq=0))

    # Capture packet with a bubble 8 cycles after the SOP, inside the measured loop path
    capture_taps = single_tap(20)
    builder.add_estimate(100, capture_estimate(capture_taps))
    capture_burst(builder, 1000, capture_taps)
    builder.late_cycle = 2500
    builder.config_late = write_command(0x00, data_registers())

    # Two data packets as in the workload
    first = data_burst(builder, 4000, 150)
    builder.burst_estimate(2700, first)
    second_sop = 4000 + packet_samples(150) * 1.03 + 1500
    second = data_burst(builder, int(second_sop), 120)
    builder.burst_estimate(int(second_sop) - 1200, second)

    builder.build()
    check_clean(builder, [None, first.expected_psdu, second.expected_psdu])
    check_margins(builder)
    builder.figures = [("loop_latency", model.LOOP_LATENCY), ("bubble_cycles", int(np.sum(~builder.valid))),
                       ("samples_per_cycle", "%.4f" % (builder.samples / builder.cycles))]
    return builder


def case_lead(seed=3):
    builder = CaseBuilder("lead", 10500, seed)
    builder.config = write_command(0x00, data_registers())

    # An estimate whose last beat is accepted exactly 400 cycles before its SOP
    first_last = 100 + 254
    first = data_burst(builder, first_last + 400, 40, noise=3.0)
    builder.burst_estimate(100, first)

    # An estimate accepted 399 cycles before the SOP of a short burst, which is skipped
    first_end = first_last + 400 + packet_samples(40)
    second_last = first_end + 1200 + 254
    channel = data_channel(builder.rng)
    skipped = data_burst(builder, second_last + 399, 4, noise=3.0, channel=channel)
    builder.burst_estimate(second_last - 254, skipped)

    # A later SOP of the same transmitter takes the set
    later_sop = second_last + 399 + packet_samples(4) + 600
    later = data_burst(builder, later_sop, 40, noise=3.0, channel=channel)

    builder.build()
    check_stage(builder, [(first_last, first_last + 400), (second_last, second_last + 400)])
    check_clean(builder, [first.expected_psdu, later.expected_psdu])
    check_margins(builder)
    return builder


def case_pairing(seed=4):
    builder = CaseBuilder("pairing", 6000, seed)
    builder.config = write_command(0x00, data_registers())

    # Two estimates back to back with chest_valid held high; the second replaces the untaken first
    unused = tx.estimate_beats([(0, 0)] * 20 + [(1500, 300)] + [(0, 0)] * 235)
    builder.chest_starts.append(100)
    builder.chest += unused
    first_last = 100 + 254
    second_start = first_last + 2
    sop = first_last + 800 + 600
    packet = data_burst(builder, sop, 40, noise=3.0)
    builder.burst_estimate(second_start, packet)

    builder.build()
    check_stage(builder, [(first_last, first_last + 400), (second_start + 254, first_last + 800)])
    check_clean(builder, [packet.expected_psdu])
    check_margins(builder)
    return builder


def case_window(seed=5):
    builder = CaseBuilder("window", 7000, seed)

    # Set TIMING_FREQ before the stimulus, so that F before each SOP does not depend on when a later copy is applied
    timing_freq = 0x40
    builder.config = write_command(0x00, data_registers(ctrl=0x3, gains=CAPTURE_GAINS, carrier_freq=0,
                                                        timing_freq=timing_freq))

    # Strongest path at the start of the window, with fewer paths than fingers
    # The weaker paths stay below tap 6, so the latest kept tap is the zero tap 6.
    # The SOP at cycle 1039 puts the rows of the impulse through tap 0 in delay-line rows 51 to 64 and 0, so that the
    # last row and the wrap of the write pointer carry it.
    start_taps = {0: 1.0, 3: 0.5 * cmath.exp(0.7j), 5: 0.35 * cmath.exp(-1.2j)}
    builder.add_estimate(100, capture_estimate(start_taps))
    capture_burst(builder, 1039, start_taps)

    # Re-arm between the packets, with a MU_INIT that gives a forward wrap two rows after the next SOP
    end_mu_init = 0xFFC0
    builder.late_cycle = 2000
    builder.config_late = write_command(0x00, [0x3, 0, timing_freq, end_mu_init])

    # Strongest path at the end of the window, and a weak path at its start for a finger at delay 63
    # The SOP at cycle 3475 puts the SOP row in delay-line row 30. After the wrap the delay-63 finger reads at delay
    # 64, the row written in the next cycle, and the rows of the impulse through tap 192 come by row 36 then.
    # The estimate's reference phase starts P at 0x0E8000, whose bit 15 is set and whose cosine has bit 5 clear.
    end_taps = {192: 0.3 * cmath.exp(-2.2j), 240: 0.3 * cmath.exp(1.9j), 245: 0.4 * cmath.exp(-0.4j),
                250: 0.5 * cmath.exp(2.8j), 255: 1.0}
    builder.add_estimate(2500, capture_estimate(end_taps), ref_phase=0x0E80)
    capture_burst(builder, 3475, end_taps, mu_init=end_mu_init)

    # The same capture again, armed by the same late configuration, with the SOP row in delay-line row 60
    # Its finger at delay 64 then reads row 0 in the cycle after row 64 is written, while the impulse through tap 255
    # is in the newest rows and the one through tap 192 in row 0.
    builder.late_cycles.append(4500)
    builder.add_estimate(4600, capture_estimate(end_taps))
    capture_burst(builder, 5455, end_taps, mu_init=end_mu_init)

    builder.build()
    check_margins(builder)
    check_window(builder)
    builder.figures = [("loop_latency", model.LOOP_LATENCY)]
    return builder


def case_wraps(seed=6):
    length = 900
    span = packet_samples(length)
    builder = CaseBuilder("wraps", 1000 + span + 2500 + span + 1000, seed)
    builder.config = write_command(0x00, data_registers(timing_freq=3, mu_init=0xF000))

    # A long packet at +40 ppm starting close to a forward wrap
    fast = data_burst(builder, 1000, length, drift=PPM_40, mu_init=0xF000)
    builder.burst_estimate(100, fast)

    # A long packet at -40 ppm starting close to a backward wrap
    second_sop = 1000 + span + 2000
    builder.late_cycle = 1000 + span + 1000
    builder.config_late = write_command(0x00, data_registers(timing_freq=-3, mu_init=0x1000))
    slow = data_burst(builder, second_sop, length, drift=-PPM_40, mu_init=0x1000)
    builder.burst_estimate(second_sop - 1500, slow)

    builder.build()
    check_clean(builder, [fast.expected_psdu, slow.expected_psdu])
    check_margins(builder)
    packets = builder.receiver.packets
    for packet in packets:
        inside = [wrap for wrap in builder.receiver.wraps
                  if packet.sop_cycle < wrap[0] < packet.sop_cycle + span]
        builder.figures.append(("wraps_packet_%d" % packet.number, len(inside)))
        if len(inside) < 3:
            raise model.ModelError("wraps: packet %d has %d wraps" % (packet.number, len(inside)))
    return builder


def case_errors(seed=7):
    builder = CaseBuilder("errors", ERRORS_CYCLES + tail_phr_cycles() + tail_short_cycles() + tail_held_cycles(), seed,
                          noise_draws=ERRORS_DRAWS, noise_split=(ERRORS_CYCLES, [seed, 4]))
    builder.config = write_command(0x00, data_registers())
    psdus = []

    # PHR with one error, corrected
    one = data_burst(builder, 1000, 20, noise=3.0, phr_flips=(7,))
    builder.burst_estimate(100, one)
    psdus.append(one.expected_psdu)

    # PHR with two errors: only the PHR is sent and the packet ends with phr_error
    two_sop = 1000 + packet_samples(20) + 1000
    two = data_burst(builder, two_sop, 20, noise=3.0, phr_flips=(2, 11), coded_limit=50)
    builder.burst_estimate(two_sop - 700, two)

    # A packet aborted by the SOP of the next one in its PSDU
    three_sop = two_sop + 1500
    abort_sop = three_sop + 2 * (2 * 2 * (25 + 256)) + 14 + model.CHUNK_LATENCY + 800
    three_pulses = (abort_sop - three_sop - 80) // 2
    three = data_burst(builder, three_sop, 100, noise=3.0, coded_limit=three_pulses // 2)
    builder.burst_estimate(three_sop - 700, three)
    four = data_burst(builder, abort_sop, 20, noise=3.0)
    builder.burst_estimate(abort_sop - 1200, four)
    psdus.append(four.expected_psdu)

    # A SOP with no staged set, in a quiet stretch
    no_set_cycle = abort_sop + packet_samples(20) + 1200
    builder.add_sop(builder.sample_at(no_set_cycle))

    # The last 68 beats of an estimate, as an engine resumes after a core reset, then a whole estimate and its packet
    # The tail ends with chest_last on its 68th beat, so the block drops it and fills a bank again from beat 0.
    five_sop = no_set_cycle + 2000
    five = data_burst(builder, five_sop, 20, noise=3.0)
    tail = tx.estimate_beats(five.estimate_taps(builder.sample_at(five_sop - 1600)), ENGINE_CFO)[60:]
    builder.add_beats(five_sop - 1500, tail)
    builder.burst_estimate(five_sop - 1000, five)
    psdus.append(five.expected_psdu)

    # The first 60 beats of an estimate without its end, sent with a whole estimate behind them
    # The 128th beat of the bank comes without chest_last, so the block drops the bank and every beat up to the
    # whole estimate's chest_last, and the packet takes the set of the estimate after it.
    six_sop = five_sop + packet_samples(20) + 3000
    six = data_burst(builder, six_sop, 20, noise=3.0)
    head = tx.estimate_beats(six.estimate_taps(builder.sample_at(six_sop - 2000)), ENGINE_CFO)[:60]
    lost = tx.estimate_beats(six.estimate_taps(builder.sample_at(six_sop - 2000)), ENGINE_CFO)
    builder.add_beats(six_sop - 2100, [(0, data) for _, data in head] + lost)
    builder.burst_estimate(six_sop - 1000, six)
    psdus.append(six.expected_psdu)

    # A packet near the decoder's limit, whose PHR decodes and whose PSDU keeps bit errors
    # Its expected words are the model's octets with their errors, so check_clean skips it and the end checks its LEN.
    noisy_sop = six_sop + packet_samples(20) + 1500
    noisy = data_burst(builder, noisy_sop, NOISY_LENGTH, noise=NOISY_NOISE)
    builder.burst_estimate(noisy_sop - 1000, noisy)

    # A PHR with two errors over the paths of the packet at cycle 3528, then a capture armed between them
    # The capture's earlier paths put its pulse into rows before its SOP, whose timing grid runs on from the loop
    # state at the end of the PHR check. No random draw is taken, so that the noise of the earlier samples stays.
    phr_only_sop = noisy_sop + packet_samples(NOISY_LENGTH) + PHR_ONLY_GAP
    phr_only_bits = tx.phr_bits(20)
    for index in (2, 11):
        phr_only_bits[index] ^= 1
    phr_only = tx.Burst(builder.sample_at(phr_only_sop), phr_only_bits, [], two.taps, amplitude=38.0,
                        carrier_step=CARRIER_STEP, phase=1.0, drift=PPM_40, coded_limit=50)
    builder.add_burst(phr_only, 8, noise=3.0)
    builder.burst_estimate(phr_only_sop - 1000, phr_only)
    builder.late_cycle = phr_only_sop + ARM_LATE
    builder.config_late = write_command(0x00, data_registers(ctrl=0x3, trigger=CAPTURE_TRIGGER))
    builder.add_estimate(phr_only_sop - CAPTURE_ESTIMATE_LEAD, capture_estimate(two.taps))
    capture_sop = phr_check_cycle(phr_only_sop) + CAPTURE_GAP
    capture_burst(builder, capture_sop, two.taps)

    # A PHR-only packet aborted after its last pulse, in the last cycle before its PHR check gives its result
    # Its content comes from a generator of its own, so that the noise of the earlier samples stays.
    empty, aborting = abort_before_check(builder, ABORT_CHECK_SOP, np.random.default_rng([seed, 1]), two.taps)
    psdus.append(aborting.expected_psdu)

    # PHR-only packets whose checks give their results while the packet before them is still being decoded
    trials = tail_phr_trials(builder, ERRORS_CYCLES + TAIL_PHR_START, np.random.default_rng([seed, 3]))

    # Short data packets whose last pulse can come while the packet before them is still being decoded
    shorts = tail_short_trials(builder, ERRORS_CYCLES + tail_phr_cycles(), np.random.default_rng([seed, 5]))

    # An abort right after the last pulse and a short packet behind it, whose octets wait for the abort's status word
    helds = tail_held_trials(builder, ERRORS_CYCLES + tail_phr_cycles() + tail_short_cycles(),
                             np.random.default_rng([seed, 6]))

    builder.build()
    tail_psdus = [psdu for first, _, after in trials for psdu in (first.expected_psdu, None, after.expected_psdu)]
    short_psdus = [burst.expected_psdu for pair in shorts for burst in pair]
    held_psdus = [psdu for first, _, short in helds for psdu in (first.expected_psdu, None, short.expected_psdu)]
    check_clean(builder, [psdus[0], None, None, psdus[1], psdus[2], psdus[3], None, None, None, None, psdus[4]] +
                tail_psdus + short_psdus + held_psdus)
    tail_packets = builder.receiver.packets[11:11 + 3 * len(trials)]
    check_margins(builder, inside=builder.receiver.packets[7], tails=tail_packets[1::3])
    framing = [cycle for cycle, kind in builder.receiver.status_events if kind == "framing"]
    if len(framing) != 2 or len(builder.receiver.stage_cycles) != 11 + 3 * len(trials) + 2 * len(shorts) + \
            3 * len(helds):
        raise model.ModelError("errors: framing events %s, stages %s" % (framing, builder.receiver.stage_cycles))
    flags = [packet.flags for packet in builder.receiver.packets]
    wanted = [model.STATUS_PHR_CORRECTED, model.STATUS_PHR_ERROR, model.STATUS_ABORTED, 0, 0, 0, 0,
              model.STATUS_PHR_ERROR, model.STATUS_CAPTURE, model.STATUS_ABORTED, 0] + [0] * (3 * len(trials)) + \
        [0] * (2 * len(shorts)) + [0, model.STATUS_ABORTED, 0] * len(helds)
    if flags != wanted:
        raise model.ModelError("errors: packet flags %s, expected %s" % (flags, wanted))
    timing = check_phr_only(builder, builder.receiver.packets[7], builder.receiver.packets[8])
    last = builder.receiver.packets[6]
    wrong = sum(1 for a, b in zip(last.octets, noisy.expected_psdu) if a != b)
    if last.length != NOISY_LENGTH or len(last.octets) != NOISY_LENGTH or wrong == 0:
        raise model.ModelError("errors: the noisy packet decodes LEN %s with %d wrong octets" % (last.length, wrong))
    builder.figures = [("noisy_octet_errors", wrong), ("phr_only_sop", phr_only_sop),
                       ("phr_only_check_result", timing.result), ("phr_only_pulses_after_phr", timing.pulses),
                       ("capture_sop", capture_sop), ("capture_gap", capture_sop - timing.result),
                       ("capture_trigger_cycle", capture_sop + 1 + CAPTURE_TRIGGER)]
    builder.figures += check_abort_before_check(builder, builder.receiver.packets[9], builder.receiver.packets[10])
    builder.figures += check_tail_phr(builder, tail_packets, trials)
    return builder


# Packets that follow a packet with a PSDU soon after its last pulse
# The next SOP comes TAIL_GAP valid samples after the previous packet's last pulse, the least that the integration notes
# allow, while that packet's last traceback and octets are still on their way.
TAIL_GAP = 68
TAIL_LENGTHS = (10, 40, 100, 1023, 10)
TAIL_SEED = 0x1234
TAIL_TRIGGER = 1200


def next_sop_after(builder, burst, length, burst_length=2):
    last_pulse = burst.sop_sample + 2 * (2 * burst_length * (31 + 8 * length) - 1)
    return builder.cycle_of(last_pulse + TAIL_GAP)


def tail_packets(builder, first_sop, lengths, seeds):
    bursts = []
    sop = first_sop
    for length, seed in zip(lengths, seeds):
        burst = data_burst(builder, sop, length, noise=3.0, seed=seed, drift=0.0)
        builder.burst_estimate(sop - 1000, burst)
        bursts.append((sop, burst))
        sop = next_sop_after(builder, burst, length)
    return bursts, sop


def tail_samples():
    chains = (TAIL_LENGTHS, (40, 40, 10), (40, 10))
    return sum(packet_samples(length) + TAIL_GAP for chain in chains for length in chain) + 3 * 1500


def check_tail(builder, packets, bursts):
    """Check that each packet's successor has its SOP after the packet's last pulse and before its status word."""
    for packet, (sop, _) in zip(packets, bursts):
        if packet.sop_cycle != sop:
            raise model.ModelError("%s: packet %d has its SOP at %d, not %d" % (builder.name, packet.number,
                                                                               packet.sop_cycle, sop))
    for packet, later in zip(packets, packets[1:]):
        if not packet.last_pulse_cycle < later.sop_cycle < packet.end_cycle:
            raise model.ModelError("%s: the SOP of packet %d does not fall between the last pulse and the status word "
                                   "of packet %d" % (builder.name, later.number, packet.number))
        builder.figures.append(("sop_after_last_pulse_%d" % later.number, later.sop_cycle - packet.last_pulse_cycle))


def config_tail(builder, start):
    """Add the packets that follow a packet with a PSDU 68 valid samples after its last pulse, with three writes.

    The packets take their draws from a generator of their own, so that the earlier packets keep theirs. Late groups
    1 to 3 of config_late.hex change the scrambler seed, arm a capture with a trigger late enough for the FIFO to have
    drained, and clear rx_enable, each during the packet before the one that it must reach.
    """
    shared = builder.rng
    builder.rng = np.random.default_rng(TAIL_SEED)
    builder.config_late += write_command(0x00, data_registers(seed=TAIL_SEED, trigger=0x66))
    builder.config_late += write_command(0x00, data_registers(ctrl=0x3, seed=TAIL_SEED, trigger=TAIL_TRIGGER))
    builder.config_late += write_command(0x00, [0x0])

    # Packets of LEN 10, 40, 100, 1023 and 10 in a chain, the last one sent with the seed written during the one before
    seeds = [0x1ACE] * (len(TAIL_LENGTHS) - 1) + [TAIL_SEED]
    chain, after = tail_packets(builder, start, TAIL_LENGTHS, seeds)
    builder.late_groups[chain[-2][0] + 600] = 1

    # An arm written during a packet reaches the packet right after it
    capture, after = tail_packets(builder, after + 1500, (40, 40, 10), [TAIL_SEED] * 3)
    builder.late_groups[capture[0][0] + 600] = 2

    # An rx_enable cleared during a packet makes the SOP right after it ignored
    disable, _ = tail_packets(builder, after + 1500, (40, 10), [TAIL_SEED] * 2)
    builder.late_groups[disable[0][0] + 600] = 3
    builder.rng = shared
    return chain, capture, disable


def check_config_tail(builder, chain, capture, disable):
    packets = builder.receiver.packets
    first = next(index for index, packet in enumerate(packets) if packet.sop_cycle == chain[0][0])
    chain_packets = packets[first:first + len(chain)]
    capture_packets = packets[first + len(chain):first + len(chain) + len(capture)]
    disable_packets = packets[first + len(chain) + len(capture):]
    check_tail(builder, chain_packets, chain)
    check_tail(builder, capture_packets, capture)
    if [packet.capture for packet in capture_packets] != [False, True, False]:
        raise model.ModelError("%s: the arm did not reach the packet right after the write" % builder.name)
    if len(disable_packets) != 1 or disable_packets[0].sop_cycle != disable[0][0]:
        raise model.ModelError("%s: the SOP after rx_enable was cleared was not ignored" % builder.name)
    ignored = disable[1][0] - disable_packets[0].last_pulse_cycle
    builder.figures.append(("ignored_sop_after_last_pulse", ignored))
    return [burst.expected_psdu for _, burst in chain] + [capture[0][1].expected_psdu, None,
                                                           capture[2][1].expected_psdu, disable[0][1].expected_psdu]


def case_config(seed=8):
    builder = CaseBuilder("config", CONFIG_CYCLES + tail_samples(), seed, noise_draws=CONFIG_CYCLES)

    # Register writes, a malformed write, an unknown opcode and reads
    # The write to 0x84, an unused address that differs from LOOP_GAINS in bit 7 only, must leave the gains as they are.
    builder.config = write_command(0x00, data_registers(trigger=0x55))
    builder.config += write_command(0x10, [0x1234])
    builder.config += write_command(0x84, [gains_word(1, 2, 3, 4)])
    builder.config += [(0, 0x01000207), (1, 0x00000066)]
    builder.config += [(1, 0x03000100)]
    builder.config += read_command(0x00, 8)
    builder.config += read_command(0x10, 1)
    builder.config += read_command(0x13, 2)
    builder.config += read_command(0x15, 1)

    # Writes of the longest count and their neighbours, each read back
    # The 16-word write sets other values in 0x00 to 0x07 and runs over the unused 0x08 to 0x0F. The 15-word write puts
    # back the packets' values, the 1-word write right after it sets CAPTURE_TRIGGER, and RX_ERRORS must still be 2.
    builder.config += write_command(0x00, LONG_WRITE_VALUES + [0xA5A50000 | address for address in range(0x08, 0x10)])
    builder.config += read_command(0x00, 16)
    builder.config += write_command(0x00, data_registers(trigger=0x0177) + [0x5A5A0000 | address
                                                                              for address in range(0x08, 0x0F)])
    builder.config += write_command(0x07, [0x66])
    builder.config += read_command(0x00, 16)
    builder.config += read_command(0x10, 3)
    builder.config += read_command(0x13, 2)

    # A packet during which the scrambler seed is changed for the next packet
    first = data_burst(builder, 1000, 30, noise=3.0)
    builder.burst_estimate(100, first)
    builder.late_cycle = 1000 + packet_samples(30) // 2
    builder.config_late = write_command(0x06, [0x1ACE])
    second_sop = 1000 + packet_samples(30) + 1500
    second = data_burst(builder, second_sop, 30, noise=3.0, seed=0x1ACE)
    builder.burst_estimate(second_sop - 1000, second)

    # A long packet with fab_out_ready held low from before its SOP to after its end
    third_sop = second_sop + packet_samples(30) + 1500
    third = data_burst(builder, third_sop, 280, noise=3.0, seed=0x1ACE)
    builder.burst_estimate(third_sop - 1000, third)
    stall_end = third_sop + packet_samples(280) + 2000
    builder.stall[third_sop - 500:stall_end] = True

    # A packet after the FIFO has drained
    fourth_sop = stall_end + 1500
    fourth = data_burst(builder, fourth_sop, 20, noise=3.0, seed=0x1ACE)
    builder.burst_estimate(fourth_sop - 1000, fourth)

    # A stall over nine packets, then a packet after it
    stalled, many_end = stall_many(builder, fourth_sop + packet_samples(20) + 1500)
    last_sop = many_end + 1500
    last = data_burst(builder, last_sop, 20, noise=3.0, seed=0x1ACE)
    builder.burst_estimate(last_sop - 1000, last)

    # Packets right after the last pulse of the one before
    chain, capture, disable = config_tail(builder, CONFIG_CYCLES + 1500)

    builder.build()
    tail_psdus = check_config_tail(builder, chain, capture, disable)
    check_clean(builder, [first.expected_psdu, second.expected_psdu, None, fourth.expected_psdu] +
                [burst.expected_psdu for burst in stalled] + [last.expected_psdu] + tail_psdus)
    check_stall_many(builder, builder.receiver.packets[4:13])
    third_packet = builder.receiver.packets[2]
    if not third_packet.flags & model.STATUS_OVERFLOW:
        raise model.ModelError("config: the stalled packet did not overflow")
    if third_packet.octets != third.expected_psdu:
        raise model.ModelError("config: the stalled packet did not decode")
    check_margins(builder)
    return builder


def case_capture_stall(seed=9):
    builder = CaseBuilder("capture_stall", 80000, seed)
    builder.config = write_command(0x00, data_registers(ctrl=0x3, trigger=300))

    # A capture whose records meet fab_out_ready held low
    first = data_burst(builder, 1000, 20, noise=3.0)
    builder.burst_estimate(100, first)
    builder.stall[900:1000 + packet_samples(20) + 600] = True

    # A data packet left queued by a stall, and a capture armed while it waits
    second_sop = 1000 + packet_samples(20) + 1500
    second = data_burst(builder, second_sop, 40, noise=3.0)
    builder.burst_estimate(second_sop - 1000, second)
    stall_end = second_sop + packet_samples(40) + 1200
    builder.stall[second_sop - 200:stall_end] = True
    builder.late_cycle = second_sop + packet_samples(40) // 2
    builder.config_late = write_command(0x00, [0x3])

    # The armed capture, triggered after the FIFO has drained
    third_sop = stall_end + 700
    third = data_burst(builder, third_sop, 20, noise=3.0)
    builder.burst_estimate(third_sop - 1000, third)

    # A long packet that fills the FIFO under a stall, its status word taking the last place
    long_sop = third_sop + packet_samples(20) + 1500
    long = data_burst(builder, long_sop, 260, noise=3.0)
    builder.burst_estimate(long_sop - 900, long)

    # Two SOPs with no staged set after it, whose no_set status words wait in the core
    skip_sops = [long_sop + packet_samples(260) + 1500, long_sop + packet_samples(260) + 2000]
    for cycle in skip_sops:
        builder.add_sop(builder.sample_at(cycle))

    # Two short packets that lose every word and close while the no_set words still wait
    # The first one's status word finds the hold empty, so a core that sends the hold before the queue lets it
    # overtake the no_set words.
    held_sop = skip_sops[-1] + 1500
    held = data_burst(builder, held_sop, 8, noise=3.0)
    builder.burst_estimate(held_sop - 1254, held)
    queued_sop = held_sop + 1500
    queued = data_burst(builder, queued_sop, 8, noise=3.0)
    builder.burst_estimate(queued_sop - 1254, queued)
    long_stall_end = queued_sop + packet_samples(8) + 1500
    builder.stall[long_sop - 100:long_stall_end] = True

    # A packet after the FIFO has drained
    clean_sop = long_stall_end + 1500
    clean = data_burst(builder, clean_sop, 20, noise=3.0)
    builder.burst_estimate(clean_sop - 1000, clean)

    # Skipped SOPs a few cycles from packet ends and aborts, with the output running, then under a stall
    free_start = clean_sop + packet_samples(20) + 1500
    free_bursts, free_skips, free_end = event_sequences(builder, free_start, 40)
    pair = [free_end + 1500, free_end + 1501]
    for cycle in pair:
        builder.add_sop(builder.sample_at(cycle))
    stall_start = pair[-1] + 1500
    stall_bursts, stall_skips, stall_end = event_sequences(builder, stall_start, 260)
    builder.stall[stall_start - 100:stall_end] = True

    # A capture of a one-octet packet whose trigger comes 23 cycles before its last pulse, with no set staged behind it.
    # Its records stop with the last pulse, 48 records being allowed. The burst takes no random draw, so that the noise of
    # the earlier packets stays.
    tail_sop = stall_end + TAIL_CAPTURE_GAP
    tail = tx.Burst(builder.sample_at(tail_sop), tx.phr_bits(1), [0xA5], clean.taps, amplitude=38.0,
                    carrier_step=CARRIER_STEP, phase=2.0, drift=PPM_40)
    builder.add_burst(tail, 8, noise=3.0)
    builder.burst_estimate(tail_sop - 1000, tail)
    builder.late_cycles.append(tail_sop - 700)

    builder.build()
    check_clean(builder, [None, second.expected_psdu, None, long.expected_psdu, held.expected_psdu,
                          queued.expected_psdu, clean.expected_psdu] + [None] * 9)
    captures = [packet for packet in builder.receiver.packets if packet.capture]
    if len(captures) != 3:
        raise model.ModelError("capture_stall: %d captures" % len(captures))
    check_tail_capture(builder, captures[-1])
    check_status_order(builder, long_sop - 100, long_stall_end)
    check_event_order(builder, builder.receiver.packets[7:11], free_skips + pair, stalled=False)
    check_event_order(builder, builder.receiver.packets[11:15], stall_skips, stalled=True)
    check_margins(builder)
    return builder


def event_sequences(builder, start, first_length):
    """Place the three status sequences of skipped SOPs from cycle `start` and return bursts, skips and end.

    Packet A owns the output when a SOP is skipped in mid-PSDU. Packet B is aborted by the SOP of packet C three cycles
    after a SOP skipped during B's PHR, and C is aborted in mid-PSDU by the SOP of packet E, three cycles before a
    skipped SOP. C's set is staged between the skipped SOP and C's SOP.
    """
    first = data_burst(builder, start, first_length, noise=3.0)
    builder.burst_estimate(start - 900, first)
    skips = [start + packet_samples(first_length) // 2]

    before_sop = start + packet_samples(first_length) + 1500
    before = data_burst(builder, before_sop, 20, noise=3.0, coded_limit=20)
    builder.burst_estimate(before_sop - 1000, before)
    skips.append(before_sop + 100)

    middle_sop = skips[-1] + 3
    after_sop = middle_sop + 2 * (2 * 2 * (25 + 256)) + 14 + model.CHUNK_LATENCY + 800
    middle_pulses = (after_sop - middle_sop - 80) // 2
    middle = data_burst(builder, middle_sop, 100, noise=3.0, coded_limit=middle_pulses // 2)
    builder.burst_estimate(middle_sop - 1 - model.STAGE_DELAY - 254, middle)

    after = data_burst(builder, after_sop, 20, noise=3.0)
    builder.burst_estimate(after_sop - 1200, after)
    skips.append(after_sop + 3)
    for cycle in skips:
        builder.add_sop(builder.sample_at(cycle))
    return [first, before, middle, after], skips, after_sop + 1000


def check_event_order(builder, packets, skips, stalled):
    """Check that the status words of the sequences leave in event order, and that the stall fills the queue."""
    receiver = builder.receiver
    first, before, middle, after = packets
    if [packet.flags & model.STATUS_ABORTED for packet in packets] != [0, model.STATUS_ABORTED,
                                                                       model.STATUS_ABORTED, 0]:
        raise model.ModelError("%s: the sequence packets end with flags %s"
                               % (builder.name, [packet.flags for packet in packets]))
    if skips[1] != middle.sop_cycle - 3 or skips[2] != after.sop_cycle + 3:
        raise model.ModelError("%s: the skipped SOPs are not three cycles from the accepted ones" % builder.name)
    staged = [stage for _, stage in receiver.stage_cycles if skips[1] < stage <= middle.sop_cycle]
    if len(staged) != 1:
        raise model.ModelError("%s: no set staged between the skipped SOP at %d and the SOP at %d"
                               % (builder.name, skips[1], middle.sop_cycle))

    # Expect close(A), no_set(A), no_set(B), close(B), close(C), no_set(E), close(E) and the no_set pair
    numbers = [packet.number & 31 for packet in packets]
    wanted = [(numbers[0], 0), (numbers[0], 1), (numbers[1], 1), (numbers[1], 0), (numbers[2], 0),
              (numbers[3], 1), (numbers[3], 0)] + [(numbers[3], 1)] * (len(skips) - 3)
    words = stream_status(receiver.stream)
    start = next(index for index, word in enumerate(words)
                 if word >> 27 == numbers[0] and not word & model.STATUS_NO_SET)
    found = [(word >> 27, (word >> 3) & 1) for word in words[start:start + len(wanted)]]
    if found != wanted:
        raise model.ModelError("%s: status words %s, expected %s in event order" % (builder.name, found, wanted))

    # Expect five status words waiting in the core over the stall, none lost
    if stalled:
        statuses = [entry for entry in receiver.fifo if entry[0] in ("status", "lost") and len(entry) == 6]
        index = next(index for index, entry in enumerate(statuses) if entry[3] is first)
        waited = [entry for entry in statuses[index + 1:index + 6] if id(entry) in receiver.status_waited]
        if len(waited) != model.STATUS_QUEUE or any(entry[0] == "lost" for entry in statuses[index:index + 7]):
            raise model.ModelError("%s: %d status words wait in the core over the stall"
                                   % (builder.name, len(waited)))


def case_core_reset(seed=10):
    builder = CaseBuilder("core_reset", 7000, seed)
    builder.config = write_command(0x00, data_registers())

    # A SOP and an estimate beat in cycle 0, the first cycle of the traffic
    builder.add_sop(builder.sample_at(0))
    first = data_burst(builder, 1000, 30, noise=3.0)
    builder.burst_estimate(0, first)

    # Arm a capture in mid-packet for the second packet
    # Before the first core reset the arm is the core's, and the reset clears it, so the first packet of the case
    # after the resets is a data packet.
    builder.late_cycle = 1600
    builder.config_late = write_command(0x00, [0x3])
    second_sop = 1000 + packet_samples(30) + 1200
    second = data_burst(builder, second_sop, 30, noise=3.0)
    builder.burst_estimate(second_sop - 1000, second)

    builder.build()
    check_clean(builder, [first.expected_psdu, None])
    if [packet.capture for packet in builder.receiver.packets] != [False, True]:
        raise model.ModelError("core_reset: the second packet is not the capture")
    check_margins(builder)
    return builder


def case_fabric_reset(seed=11):
    builder = CaseBuilder("fabric_reset", 7000, seed)
    builder.config = write_command(0x00, data_registers())

    # A SOP and an estimate beat in cycle 0, the first cycle of the traffic
    builder.add_sop(builder.sample_at(0))
    packet = data_burst(builder, 1000, 60, noise=3.0)
    builder.burst_estimate(0, packet)

    # Arm a capture in mid-packet, to be applied at the packet boundary
    # The packet sends its first decoded block while it is still in progress, so the fabric reset falls before that
    # boundary. The reset replaces the copy that holds the arm by the defaults, and the first packet after the reset
    # must be a data packet. No SOP follows the packet, so the case from the start shows it.
    builder.late_cycle = 1600
    builder.config_late = write_command(0x00, [0x3])

    builder.build()
    check_clean(builder, [packet.expected_psdu])
    check_margins(builder)
    chunks = [cycle for cycle, _ in builder.receiver.packets[0].chunks]
    if not chunks or chunks[0] >= builder.receiver.packets[0].end_cycle - 400:
        raise model.ModelError("fabric_reset: the packet sends no decoded block well before its end")
    return builder


def case_drop_count(seed=13):
    builder = CaseBuilder("drop_count", 12200, seed)
    builder.config = write_command(0x00, data_registers())

    # Packet that the core_reset run's drop trials cut at a core reset
    # Its 40 FIFO words (the PHR word, 38 data words and the status word) wait under a stall that lasts 700 cycles after
    # the status word is written.
    sop_cycle = 700
    fifo_words = 40
    quiet = 700
    packet = data_burst(builder, sop_cycle, 150, noise=3.0)
    builder.burst_estimate(0, packet)

    # Find the status word's cycle, then stall the output from before the PHR word until well after it
    builder.build()
    words = [entry for entry in builder.receiver.fifo if entry[0] != "lost"]
    status = [entry[1] for entry in words if entry[0] == "status"]
    if len(words) != fifo_words or len(status) != 1 or words[-1][0] != "status" or words[0][0] != "phr":
        raise model.ModelError("drop_count: the FIFO gets %d words, not the PHR word, %d data words and the status word"
                               % (len(words), fifo_words - 2))
    release = status[0] + quiet
    if release >= builder.cycles - 500:
        raise model.ModelError("drop_count: the stall ends at cycle %d, too close to the end" % release)
    builder.stall[sop_cycle - 100:release] = True
    builder.build()
    if [entry[1] for entry in builder.receiver.fifo if entry[0] == "status"] != status:
        raise model.ModelError("drop_count: the stall moves the status word")
    check_clean(builder, [packet.expected_psdu])
    check_margins(builder)
    builder.figures = [("fifo_words", fifo_words), ("status_write", status[0]), ("stall_end", release)]
    return builder


# Fabric resets while a packet's last traceback runs, a case folder that the fabric_reset run plays after its trials
# Each trial sends packet A of FLUSH_FIRST_LENGTH octets, whose last pulse is at the combiner output in cycle L, and
# packet B of FLUSH_SECOND_LENGTH octets from cycle L + FLUSH_SECOND_SOP. In the second form packet C, whose set is
# staged after B's SOP, aborts B during its PHR. A fabric reset follows while A's last traceback runs or, in the second
# form, soon after C's SOP. fab_out_stall is set from FLUSH_STALL_LEAD cycles after A's SOP to FLUSH_STALL_TAIL cycles
# after the reset, so that the flush empties the FIFO. Late group 0 restores the registers FLUSH_RESTORE cycles after
# the reset, and packet D, FLUSH_LATER_GAP cycles after the last pulse of B or C, must come whole.
FLUSH_FIRST_LENGTH = 47
FLUSH_SECOND_LENGTH = 30
FLUSH_THIRD_LENGTH = 20
FLUSH_LATER_LENGTH = 10
FLUSH_SECOND_SOP = 68
FLUSH_THIRD_LEAD = 450
FLUSH_STALL_LEAD = 100
FLUSH_STALL_TAIL = 300
FLUSH_RESTORE = 600
FLUSH_LATER_GAP = 700
FLUSH_NEXT_GAP = 800
FLUSH_START = 1500
FLUSH_END = 2000

# Reset length in fabric_clk cycles, reset line and SOP of C (None in the first form), both in cycles after L
FLUSH_TRIALS = ((2, 113, None), (3, 230, None), (4, 75, None), (5, 170, None), (6, 140, None), (7, 200, None),
                (7, 155, 150), (2, 230, 150), (5, 200, 172), (3, 214, 194), (6, 226, 216), (4, 325, 260))


def last_pulse_offset(length):
    """Cycles from a SOP to the packet's last pulse at the combiner output, at full rate with burst_length 2."""
    return 1 + model.COMBINER_DELAY + packet_samples(length) - 2


def flush_span(reset_length, reset, third):
    """Cycles from the SOP of A to that of the next trial's A."""
    if third is None:
        last = FLUSH_SECOND_SOP + last_pulse_offset(FLUSH_SECOND_LENGTH)
    else:
        last = third + last_pulse_offset(FLUSH_THIRD_LENGTH)
    return last_pulse_offset(FLUSH_FIRST_LENGTH) + last + FLUSH_LATER_GAP + last_pulse_offset(FLUSH_LATER_LENGTH) + \
        FLUSH_NEXT_GAP


def case_fabric_flush(seed=14):
    cycles = FLUSH_START + sum(flush_span(*trial) for trial in FLUSH_TRIALS) + FLUSH_END
    builder = CaseBuilder("fabric_flush", cycles, seed)
    builder.config = write_command(0x00, data_registers())
    builder.config_late = write_command(0x00, data_registers())

    sop = FLUSH_START
    trials = []
    for reset_length, reset, third in FLUSH_TRIALS:
        first = data_burst(builder, sop, FLUSH_FIRST_LENGTH, noise=3.0, drift=0.0)
        builder.burst_estimate(sop - 1254, first)
        last = sop + last_pulse_offset(FLUSH_FIRST_LENGTH)

        # B right after A's last pulse, and C, whose SOP aborts B, in the second form
        second_sop = last + FLUSH_SECOND_SOP
        second = data_burst(builder, second_sop, FLUSH_SECOND_LENGTH, noise=3.0, drift=0.0)
        builder.burst_estimate(second_sop - 1254, second)
        bursts = [first, second]
        if third is None:
            end = second_sop + last_pulse_offset(FLUSH_SECOND_LENGTH)
        else:
            third_sop = last + third
            bursts.append(data_burst(builder, third_sop, FLUSH_THIRD_LENGTH, noise=3.0, drift=0.0))
            builder.burst_estimate(third_sop - FLUSH_THIRD_LEAD - 254, bursts[-1])
            end = third_sop + last_pulse_offset(FLUSH_THIRD_LENGTH)

        # The reset under a stall from before A's first word, and the registers restored after it
        builder.fabric_resets[last + reset] = reset_length
        builder.stall[sop + FLUSH_STALL_LEAD:last + reset + FLUSH_STALL_TAIL] = True
        builder.late_groups[last + reset + FLUSH_RESTORE] = 0

        # D after the packets that the reset drops
        later_sop = end + FLUSH_LATER_GAP
        later = data_burst(builder, later_sop, FLUSH_LATER_LENGTH, noise=3.0, drift=0.0)
        builder.burst_estimate(later_sop - 1254, later)
        trials.append((bursts, later))
        sop = later_sop + last_pulse_offset(FLUSH_LATER_LENGTH) + FLUSH_NEXT_GAP

    builder.build()
    check_clean(builder, [psdu for bursts, later in trials for psdu in [None] * len(bursts) + [later.expected_psdu]])
    check_margins(builder)
    builder.figures = check_flush(builder, trials)
    return builder


def check_flush(builder, trials):
    """Check that each reset drops every word of A, B and C, and that its report is followed by D whole."""
    receiver = builder.receiver
    packets = list(receiver.packets)
    stream_packets = []
    for last, data in receiver.stream:
        if not stream_packets or stream_packets[-1][-1][0]:
            stream_packets.append([])
        stream_packets[-1].append((last, data))
    headers = [words[0][1] for words in stream_packets[1:]]
    figures = []
    for index, ((bursts, later), (reset_length, reset, third)) in enumerate(zip(trials, FLUSH_TRIALS)):
        dropped = packets[:len(bursts)]
        kept = packets[len(bursts)]
        del packets[:len(bursts) + 1]
        failures = []
        last = dropped[0].last_pulse_cycle
        cycle, length = receiver.fabric_resets[index]
        if (cycle - last, length) != (reset, reset_length) or dropped[1].sop_cycle - last != FLUSH_SECOND_SOP:
            failures.append("A's last pulse at %d, B's SOP at %d, the reset at %d" % (last, dropped[1].sop_cycle,
                                                                                     cycle))
        if not all(packet.cut for packet in dropped) or kept.cut:
            failures.append("the reset cuts packets %s" % [packet.number for packet in packets if packet.cut])
        if third is not None and (dropped[1].flags != model.STATUS_ABORTED or dropped[2].sop_cycle - last != third or
                                  not dropped[1].sop_cycle < dropped[2].sop_cycle < cycle):
            failures.append("C at %d does not abort B before the reset" % dropped[2].sop_cycle)
        staged = [stage for _, stage in receiver.stage_cycles if dropped[1].sop_cycle < stage <= dropped[-1].sop_cycle]
        if third is not None and len(staged) != 1:
            failures.append("C's set is not staged between the SOPs of B and C")
        expected = [model.FABRIC_RESET_REPORT, 0x10000000 | (FLUSH_LATER_LENGTH << 2)]
        if headers[2 * index:2 * index + 2] != expected or kept.flags or kept.length != FLUSH_LATER_LENGTH:
            failures.append("the stream holds %s after the reset" % ["%08x" % word for word in
                                                                       headers[2 * index:2 * index + 2]])
        if failures:
            raise model.ModelError("%s: trial %d: %s" % (builder.name, index + 1, "; ".join(failures)))
        figures.append(("flush_%d" % (index + 1), "reset=%d length=%d a_last_pulse=%d b_sop=L%+d c_sop=%s reset=L%+d "
                        "d_sop=%d" % (cycle, length, last, dropped[1].sop_cycle - last,
                                      "-" if third is None else "L%+d" % third, reset, kept.sop_cycle)))
    if len(headers) != 2 * len(trials) or packets:
        raise model.ModelError("%s: %d packets after the power-on report, not %d" % (builder.name, len(headers),
                                                                                    2 * len(trials)))
    return figures


class EarlyPlan:
    """One early-path packet of the channel case, its random content drawn before any packet is placed."""

    def __init__(self, rng, spread, lead, offset, mu_init, capture):
        self.spread = spread
        self.lead = lead
        self.offset = offset
        self.mu_init = mu_init
        self.capture = capture
        self.psdu = random_psdu(rng, EARLY_LENGTH)
        self.taps = {delay: gain * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
                     for delay, gain in zip(EARLY_PATHS[spread], EARLY_GAINS)}
        self.phase = rng.uniform(0, 2 * math.pi)
        self.sop = None
        self.late = None
        self.grid = None

    def name(self):
        return "spread %d, lead %d, grid %+.1f" % (self.spread, self.lead, self.offset)


def early_plans(seed):
    rng = np.random.default_rng([seed, 1])
    plans = []
    for offset, mu_init, capture in ((0.9, EARLY_MU_LOW, False), (0.0, EARLY_MU_HIGH, True),
                                     (-0.9, EARLY_MU_HIGH, True)):
        for spread in sorted(EARLY_PATHS):
            for lead in EARLY_LEADS:
                plans.append(EarlyPlan(rng, spread, lead, offset, mu_init, capture))
    return plans


def early_burst(builder, plan):
    burst = tx.Burst(builder.sample_at(plan.sop), tx.phr_bits(EARLY_LENGTH), plan.psdu, plan.taps,
                     mu_init=plan.mu_init, amplitude=EARLY_AMPLITUDE, carrier_step=CARRIER_STEP, phase=plan.phase,
                     drift=PPM_40)
    builder.add_burst(burst, model.NUM_FINGERS, noise=3.0)
    burst.expected_psdu = plan.psdu
    builder.burst_estimate(plan.sop - plan.lead - 254, burst)
    return burst


def channel_builder(seed, plans, cycles=CHANNEL_CYCLES):
    builder = CaseBuilder("channel", cycles, seed, noise_draws=CHANNEL_CYCLES)
    builder.config = write_command(0x00, data_registers(mu_init=EARLY_MU_LOW))

    # A transmitter 300 kHz off, with taps measured 998 samples before the estimate's reference sample
    # The SOP comes 1000 cycles after the estimate's last beat, so the taps are 2 us old and the carrier has turned
    # by about 217 degrees since they were measured.
    first = data_burst(builder, 1500, 40, carrier_step=CARRIER_300KHZ, noise=3.0, mu_init=EARLY_MU_LOW)
    builder.burst_estimate(1500 - 1254, first, lag=998, cfo=CARRIER_300KHZ - 41)

    # The strongest path at tap 100 and the latest kept path at tap 141, 41 samples later
    # The SOP marks the first pulse's arrival through tap 141, so the strongest path brings the first 20 pulses in
    # before the SOP.
    spread_sop = 1500 + packet_samples(40) + 2500
    channel = tx.multipath_taps(builder.rng, (100, 141, 105, 112, 120, 130), 0.75)
    spread = data_burst(builder, spread_sop, 40, noise=3.0, channel=channel, mu_init=EARLY_MU_LOW)
    builder.burst_estimate(spread_sop - 1254, spread)

    # The next transmitter 300 kHz off the other way, so that nothing of the first packet's frequency may remain
    third_sop = spread_sop + packet_samples(40) + 2500
    third = data_burst(builder, third_sop, 40, carrier_step=-CARRIER_300KHZ, noise=3.0, mu_init=EARLY_MU_LOW)
    builder.burst_estimate(third_sop - 1254, third, lag=0, cfo=-CARRIER_300KHZ + 41)

    # Early-path packets placed so far, the captures armed one by one by the late configuration
    builder.config_late = write_command(0x00, data_registers(ctrl=0x3, mu_init=EARLY_MU_HIGH, trigger=EARLY_TRIGGER))
    bursts = []
    for plan in plans:
        if plan.sop is None:
            break
        if plan.late is not None:
            builder.late_cycles.append(plan.late)
        bursts.append(early_burst(builder, plan))
    return builder, [first, spread, third], bursts


def grid_offsets(grid, sop_cycle, plan):
    """Offsets from MU_INIT, in samples, of the rows before the SOP row that the fingers read."""
    # The SOP row is formed at the Farrow stage three cycles after the SOP is at the port
    cycles = range(sop_cycle + 3 - plan.spread, sop_cycle + 3)
    return [(grid[cycle] >> 6) / 1024.0 - plan.mu_init / 65536.0 for cycle in cycles]


def grid_fits(offsets, target):
    mean = sum(offsets) / len(offsets)
    worst = max(abs(value - target) for value in offsets)
    return abs(mean - target) <= GRID_MEAN_TOLERANCE and worst <= GRID_ROW_TOLERANCE


def free_run_sop(receiver, earliest, plan):
    """Find the SOP cycle from `earliest` on at which the free-running F puts the previous grid nearest its offset.

    After the last timing control update of a packet F advances on every row by TIMING_FREQ and that control value,
    which the next packet's samples do not change. Returns None if F turns too fast for the grid to hold over the
    packet's spread, or stands still.
    """
    rows = receiver.row_grid[-64:]
    steps = [(later[1] - earlier[1] + 32768) % 65536 - 32768 for earlier, later in zip(rows, rows[1:])]
    step = max(set(steps), key=steps.count)
    last_cycle, last_fraction = rows[-1][0], rows[-1][1]
    if step == 0:
        return None
    span = min(65536 // abs(step) + 2 * plan.lead, EARLY_SEARCH)
    sops = np.arange(earliest, earliest + span)
    first = (last_fraction + step * (sops + 3 - plan.spread - last_cycle)) % 65536
    last = first + step * (plan.spread - 1)
    target = plan.mu_init + plan.offset * 65536.0
    mean = ((first + last) / 2.0 - plan.mu_init) / 65536.0
    worst = np.maximum(abs(first - target), abs(last - target)) / 65536.0

    # Keep a fifth of each tolerance for the rows that a refused wrap holds
    fits = (last >= 0) & (last < 65536) & (abs(mean - plan.offset) <= 0.8 * GRID_MEAN_TOLERANCE) & \
        (worst <= 0.8 * GRID_ROW_TOLERANCE)
    if not fits.any():
        return None

    # Take the best SOP of the first stretch that fits
    start = int(np.argmax(fits))
    stop = start + int(np.argmin(fits[start:])) if not fits[start:].all() else len(fits)
    best = start + int(np.argmin(abs(mean[start:stop] - plan.offset)))
    return int(sops[best])


def place_early(seed, plans):
    """Place the early-path packets in turn where the timing NCO's free run puts each one's previous grid.

    Each slot takes, of the packets left under the MU_INIT in force, the one whose grid comes first. The packets of
    EARLY_MU_LOW go before the first late configuration, which sets EARLY_MU_HIGH.
    """
    placed = []
    while len(placed) < len(plans):
        builder, old, bursts = channel_builder(seed, placed)
        previous = (bursts or old)[-1]
        limit = previous.sop_sample + 2 * previous.pulse_count() + 200
        stimulus = builder.stimulus()[:limit]
        receiver = model.run_case(model.CaseInput(builder.config, stimulus, builder.chest, builder.config_late))
        end = receiver.packets[-1].end_cycle

        # Keep the estimate, the configuration copy and the capture trigger clear of the previous packet
        choices = []
        waiting = [plan for plan in plans if plan not in placed]
        for plan in [plan for plan in waiting if plan.mu_init == waiting[0].mu_init]:
            earliest = end + EARLY_GAP + 254 + plan.lead
            late = end + 450 if plan.capture else None
            if plan.capture:
                earliest = max(earliest, late + model.CONFIG_LATENCY + 450)
            sop = free_run_sop(receiver, earliest, plan)
            if sop is not None:
                choices.append((sop, earliest, late, plan))
        if not choices:
            raise model.ModelError("channel: F after cycle %d gives no packet left its grid" % end)
        sop, earliest, late, plan = min(choices, key=lambda choice: choice[0])
        plan.sop = sop
        plan.late = late
        if plan.sop + 2000 > CHANNEL_CYCLES:
            raise model.ModelError("channel: packet (%s) at cycle %d does not fit the case" % (plan.name(), plan.sop))
        placed.append(plan)
        print("    packet (%s) placed at cycle %d, %d cycles after the earliest" % (plan.name(), plan.sop,
                                                                                  plan.sop - earliest))
    return placed


def case_channel(seed=12):
    plans = place_early(seed, early_plans(seed))

    # Packets whose rows before the SOP keep the old carrier phase, after the early-path packets
    # A first build gives the phase steps, from which the estimates' lags are chosen to put the old phase half a turn
    # from the new one.
    start = plans[-1].sop + KEPT_START
    lags = (0, 0)
    receivers = []
    for attempt in range(2):
        builder, old, bursts = channel_builder(seed, plans, start + KEPT_CYCLES)
        kept = kept_phase_packets(builder, start, np.random.default_rng([seed, 2]), lags)
        builder.build()
        receivers.append(builder.receiver)
        lags = kept_phase_lags(builder, kept, lags)
    receiver = builder.receiver
    check_clean(builder, [burst.expected_psdu for burst in old + bursts] + [None] * 4)
    check_margins(builder, inside=receiver.packets[-2])
    fingers = receiver.packets[1].config.fingers
    if max(delay for delay, tap_i, tap_q in fingers if tap_i or tap_q) != 41 or \
            tx.allocation_latest(old[1].estimate_taps(), model.NUM_FINGERS) != 141:
        raise model.ModelError("channel: the kept span is not taps 100 to 141")

    # Check the early-path packets and record their grids
    grid = {cycle: fraction for cycle, fraction, _ in receiver.row_grid}
    early = receiver.packets[len(old):]
    for plan, packet in zip(plans, early):
        plan.grid = grid_offsets(grid, plan.sop, plan)
        if not grid_fits(plan.grid, plan.offset):
            raise model.ModelError("channel: the grid of packet (%s) moved off its offset" % plan.name())
        failures = check_early(receiver, packet, plan)
        if failures:
            raise model.ModelError("channel: packet %d (%s): %s" % (packet.number, plan.name(), "; ".join(failures)))
    builder.figures = early_figures(receiver, plans, early)
    builder.figures += check_kept_phase(builder, kept, receivers[0])
    return builder


def early_coded_bits():
    return tx.packet_coded_bits(tx.phr_bits(EARLY_LENGTH), [])[:EARLY_BITS]


def early_softs(packet):
    """The first coded bits' soft values, signed so that a positive value is a right decision."""
    return [soft if bit == 0 else -1 - soft for soft, bit in zip(packet.soft_bits, early_coded_bits())]


def early_mu(receiver, packet, plan):
    """mu of the capture records, or of the rows at the Farrow stage in the same cycles for a data packet."""
    if plan.capture:
        return [(entry[2] >> 39) & 0x3FF for entry in receiver.fifo if entry[0] == "record" and entry[3] is packet]
    grid = {cycle: fraction for cycle, fraction, _ in receiver.row_grid}
    first = plan.sop + 1 + EARLY_TRIGGER
    return [grid[cycle] >> 6 for cycle in range(first, first + model.RECORD_COUNT)]


def mu_excursion(mus, mu_init):
    start = mu_init >> 6
    return max((((mu - start + 512) % 1024) - 512 for mu in mus), key=abs)


def check_early(receiver, packet, plan):
    failures = []
    softs = early_softs(packet)
    wrong = sum(1 for value in softs if value < 0)
    if len(softs) < EARLY_BITS or wrong:
        failures.append("%d of the first %d coded bits decided wrong" % (wrong, EARLY_BITS))
    if min(softs) < EARLY_SOFT_LIMIT:
        failures.append("a soft bit of %d against the limit %d" % (min(softs), EARLY_SOFT_LIMIT))
    mus = early_mu(receiver, packet, plan)
    if len(mus) != model.RECORD_COUNT:
        failures.append("%d capture records" % len(mus))
    elif abs(mu_excursion(mus, plan.mu_init)) > EARLY_MU_LIMIT:
        failures.append("mu moves %+d from MU_INIT" % mu_excursion(mus, plan.mu_init))
    if packet.flags & (model.STATUS_PHR_CORRECTED | model.STATUS_PHR_ERROR | model.STATUS_ABORTED):
        failures.append("status flags 0x%02x" % packet.flags)
    if packet.capture != plan.capture:
        failures.append("capture %d" % packet.capture)
    return failures


def early_figures(receiver, plans, packets):
    figures = []
    for index, (plan, packet) in enumerate(zip(plans, packets)):
        softs = early_softs(packet)
        mean = sum(plan.grid) / len(plan.grid)
        figures.append(("early_%d" % (index + 1), "sop=%d spread=%d lead=%d capture=%d mu_init=0x%04x grid=%+.3f "
                        "grid_min=%+.3f grid_max=%+.3f soft_min=%d mu_excursion=%+d"
                        % (plan.sop, plan.spread, plan.lead, plan.capture, plan.mu_init, mean, min(plan.grid),
                           max(plan.grid), min(softs), mu_excursion(early_mu(receiver, packet, plan), plan.mu_init))))
    return figures


# Rows that keep the old carrier phase, at the end of the channel case
# A 40-octet packet, whose signal ends after 120 coded bits, is aborted in its PSDU by an early-path packet over the
# seven paths of spread 63, whose first 32 pulses come through the strongest path in rows derotated with the aborted
# packet's phase. A PHR-only packet is then followed by an impulse capture whose SOP comes KEPT_CAPTURE_GAP cycles
# after the PHR check's result, while the impulse through the strongest path lies in the rows around the start of
# following, centred on the last row before it.
KEPT_START = 2500
KEPT_CYCLES = 4500
KEPT_ABORTED_LENGTH = 40
KEPT_ABORTED_BITS = 120
KEPT_ABORT_DELAY = 600
KEPT_CHECK_DELAY = 2500
KEPT_CAPTURE_GAP = 10
KEPT_IMPULSE_ROW = -KEPT_CAPTURE_GAP
KEPT_IMPULSE_SPREAD = 40
KEPT_ESTIMATE_LEAD = 300
KEPT_IMPULSE_AMPLITUDE = 20.0
KEPT_PHASE_TOLERANCE = 1 << 19


def kept_phase_packets(builder, start, rng, lags):
    """Add the abort and the capture after a PHR-only packet from cycle `start`, with the estimates' lags given."""
    abort_lag, check_lag = lags
    aborted_psdu = random_psdu(rng, KEPT_ABORTED_LENGTH)
    aborted = tx.Burst(builder.sample_at(start), tx.phr_bits(KEPT_ABORTED_LENGTH), aborted_psdu, data_channel(rng),
                       mu_init=EARLY_MU_HIGH, amplitude=38.0, carrier_step=CARRIER_STEP,
                       phase=rng.uniform(0, 2 * math.pi), drift=PPM_40, coded_limit=KEPT_ABORTED_BITS)
    builder.add_burst(aborted, model.NUM_FINGERS, noise=3.0)
    builder.burst_estimate(start - 1254, aborted)

    # Take the early packet's set after the aborted packet has taken its own
    abort_sop = start + KEPT_ABORT_DELAY
    early_taps = {delay: gain * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
                  for delay, gain in zip(EARLY_PATHS[63], EARLY_GAINS)}
    early_psdu = random_psdu(rng, EARLY_LENGTH)
    early = tx.Burst(builder.sample_at(abort_sop), tx.phr_bits(EARLY_LENGTH), early_psdu, early_taps,
                     mu_init=EARLY_MU_HIGH, amplitude=EARLY_AMPLITUDE, carrier_step=CARRIER_STEP,
                     phase=rng.uniform(0, 2 * math.pi), drift=PPM_40)
    builder.add_burst(early, model.NUM_FINGERS, noise=3.0)
    builder.burst_estimate(abort_sop - EARLY_LEADS[0] - 254, early, lag=abort_lag)

    # A PHR with two errors, and the arm and the capture's set while it is received
    check_sop = abort_sop + KEPT_CHECK_DELAY
    phr = tx.phr_bits(EARLY_LENGTH)
    for index in (2, 11):
        phr[index] ^= 1
    check = tx.Burst(builder.sample_at(check_sop), phr, [], data_channel(rng), mu_init=EARLY_MU_HIGH, amplitude=38.0,
                     carrier_step=CARRIER_STEP, phase=rng.uniform(0, 2 * math.pi), drift=PPM_40, coded_limit=50)
    builder.add_burst(check, model.NUM_FINGERS, noise=3.0)
    builder.burst_estimate(check_sop - 1254, check, lag=check_lag)
    builder.late_cycles.append(check_sop + ARM_LATE)

    # An impulse through a strong early path and a weaker latest one, the SOP marking neither
    capture_sop = phr_check_cycle(check_sop) + KEPT_CAPTURE_GAP
    capture_taps = {100: 1.0, 100 + KEPT_IMPULSE_SPREAD: 0.3 * cmath.exp(1j * rng.uniform(0, 2 * math.pi))}
    builder.add_estimate(check_sop - KEPT_ESTIMATE_LEAD - 254, capture_estimate(capture_taps))
    impulse_sample = builder.sample_at(capture_sop) + KEPT_IMPULSE_ROW + KEPT_IMPULSE_SPREAD
    impulse = tx.Burst(impulse_sample, tx.phr_bits(0), [], capture_taps, mu_init=EARLY_MU_HIGH,
                       amplitude=KEPT_IMPULSE_AMPLITUDE, phase=rng.uniform(0, 2 * math.pi), impulse=True)
    builder.add_burst(impulse, model.NUM_FINGERS, sop=False)
    builder.add_sop(builder.sample_at(capture_sop))
    return {"abort_sop": abort_sop, "check_sop": check_sop, "capture_sop": capture_sop, "lags": lags,
            "early_psdu": early_psdu}


def phase_step(receiver, kind, cycle):
    steps = [step for at, step_kind, step in receiver.phase_steps if step_kind == kind and at == cycle]
    if len(steps) != 1:
        raise model.ModelError("channel: no %s phase step at cycle %d" % (kind, cycle))
    return steps[0]


def kept_phase_lags(builder, kept, lags):
    """Lags that put the phase steps at the abort and at the start of following half a turn off.

    A lag of L samples raises the early packet's reference, and with it the step at its SOP, by about ENGINE_CFO * L.
    It raises the PHR-only packet's phase, so it lowers the step from it to the capture's reference.
    """
    receiver = builder.receiver
    abort_step = phase_step(receiver, "sop", kept["abort_sop"])
    follow_step = phase_step(receiver, "follow", phr_check_cycle(kept["check_sop"]) + 1)
    abort_lag = lags[0] + ((1 << 23) - abort_step) % (1 << 24) // ENGINE_CFO
    check_lag = lags[1] + (follow_step - (1 << 23)) % (1 << 24) // ENGINE_CFO
    print("    kept phase: steps %.1f and %.1f degrees with lags %s" % (abort_step * 360.0 / (1 << 24),
                                                                      follow_step * 360.0 / (1 << 24), lags))
    return abort_lag, check_lag


def check_kept_phase(builder, kept, first):
    """Check that the abort and the capture read rows that keep the old phase, half a turn from the new one.

    `first` is the model's run with both lags 0, whose old phases lie elsewhere. The capture's records must differ
    from those of that run, since the capture's own estimate is the same in both.
    """
    receiver = builder.receiver
    aborted, early, check, capture = receiver.packets[-4:]
    failures = []
    if aborted.flags != model.STATUS_ABORTED or aborted.sop_cycle + KEPT_ABORT_DELAY != early.sop_cycle or \
            aborted.phr_value is None:
        failures.append("the 40-octet packet is not aborted after its PHR")
    abort_step = phase_step(receiver, "sop", early.sop_cycle)
    if abs(abort_step - (1 << 23)) > KEPT_PHASE_TOLERANCE:
        failures.append("the phase steps by 0x%06x at the abort" % abort_step)

    # The early packet's first 32 pulses come through the strongest path in rows before its SOP
    softs = early_softs(early)
    wrong = sum(1 for value in softs if value < 0)
    if wrong < EARLY_BITS // 2 or early.octets != kept["early_psdu"] or early.flags & model.STATUS_PHR_ERROR:
        failures.append("the early packet decides %d of its first %d coded bits wrong, flags 0x%02x, octets %s"
                        % (wrong, EARLY_BITS, early.flags, early.octets))

    # The capture's SOP follows the PHR check closely, and the impulse lies in rows on both sides of following
    result = check.phr_timing.result if check.phr_timing is not None else None
    if check.flags != model.STATUS_PHR_ERROR or result != phr_check_cycle(check.sop_cycle):
        failures.append("the PHR-only packet ends with flags 0x%02x at %s" % (check.flags, result))
    elif not capture.capture or capture.sop_cycle != result + KEPT_CAPTURE_GAP:
        failures.append("the capture's SOP at %d is not %d cycles after the result" % (capture.sop_cycle,
                                                                                      KEPT_CAPTURE_GAP))
    else:
        follow_step = phase_step(receiver, "follow", result + 1)
        if abs(follow_step - (1 << 23)) > KEPT_PHASE_TOLERANCE:
            failures.append("the phase steps by 0x%06x where following starts" % follow_step)
        # P takes the reference from the cycle after the result on, so the row whose sample is at the port in the
        # cycle of the result is the last one with the old phase
        center = builder.sample_at(capture.sop_cycle) + KEPT_IMPULSE_ROW
        if builder.cycle_of(center) != result:
            failures.append("the impulse's centre row is not the last one before following")
    records = [entry[2] for entry in receiver.fifo if entry[0] == "record" and entry[3] is capture]
    first_records = [entry[2] for entry in first.fifo if entry[0] == "record" and entry[3] is first.packets[-1]]
    changed = sum(1 for value, other in zip(records, first_records) if value != other)
    if len(records) != model.RECORD_COUNT or len(first_records) != model.RECORD_COUNT or changed == 0:
        failures.append("%d capture records, %d changed by the old phase" % (len(records), changed))
    if failures:
        raise model.ModelError("channel: " + "; ".join(failures))

    def degrees(step):
        return "%.1f" % (step * 360.0 / (1 << 24))

    return [("kept_abort_sop", early.sop_cycle), ("kept_abort_lag", kept["lags"][0]),
            ("kept_abort_step_degrees", degrees(abort_step)), ("kept_abort_wrong_bits", wrong),
            ("kept_abort_soft_max", max(softs)), ("kept_abort_flags", "0x%02x" % early.flags),
            ("kept_check_sop", check.sop_cycle), ("kept_check_lag", kept["lags"][1]), ("kept_check_result", result),
            ("kept_capture_sop", capture.sop_cycle), ("kept_capture_gap", capture.sop_cycle - result),
            ("kept_follow_step_degrees", degrees(follow_step)), ("kept_records_changed_from_lag_0", changed)]


def stall_many(builder, start):
    """Fill the FIFO with a long packet and stall the output over eight short ones, from cycle `start`."""
    first = data_burst(builder, start, 260, noise=3.0, seed=0x1ACE)
    builder.burst_estimate(start - 900, first)

    # The core holds five status words and loses the last three, which the first of those counts
    shorts = []
    for index in range(8):
        sop = start + 18000 + 1500 * index
        burst = data_burst(builder, sop, 8, noise=3.0, seed=0x1ACE)
        builder.burst_estimate(sop - 1254, burst)
        shorts.append(burst)
    stall_end = start + 30500
    builder.stall[start - 100:stall_end] = True
    return [first] + shorts, stall_end


def check_tail_capture(builder, capture):
    """Check that a capture's records stop with its packet's last pulse, with no set to follow.

    Tracking ends with the row of the last pulse at the combiner output, timed here for a packet received at full rate.
    """
    receiver = builder.receiver
    if capture.total_pulses is None or not builder.valid.all():
        raise model.ModelError("%s: the last capture's end of tracking cannot be timed" % builder.name)
    tracking_end = capture.sop_cycle + 1 + model.COMBINER_DELAY + 2 * (capture.total_pulses - 1)
    records = [entry[1] for entry in receiver.fifo if entry[0] == "record" and entry[3] is capture]
    after = [cycle for cycle in records if cycle > tracking_end]
    if after or len(records) < TAIL_RECORDS_BEFORE or max(records) != tracking_end:
        raise model.ModelError("%s: %d records of the last capture, %d of them after its last pulse at cycle %d"
                               % (builder.name, len(records), len(after), tracking_end))
    if any(stage > capture.sop_cycle for _, stage in receiver.stage_cycles):
        raise model.ModelError("%s: a set is staged after the last capture's SOP" % builder.name)
    builder.figures.append(("tail_records_to_last_pulse", len(records)))


def check_stall_many(builder, packets):
    statuses = [entry for entry in builder.receiver.fifo if entry[0] == "status" and entry[3] in packets]
    lost = [entry for entry in builder.receiver.fifo if entry[0] == "lost" and len(entry) == 6]
    if len(statuses) != 6 or len(lost) != 3 or sorted(builder.receiver.lost_statuses.values()) != [3]:
        raise model.ModelError("%s: %d status words of the stalled packets written and %d lost"
                               % (builder.name, len(statuses), len(lost)))


def check_status_order(builder, stall_start, stall_end):
    """Check that the status words of the long stall wait in the core and leave it in the order they were written."""
    receiver = builder.receiver
    long, held, queued = receiver.packets[3:6]
    if not long.flags & model.STATUS_OVERFLOW:
        raise model.ModelError("capture_stall: the long packet did not overflow")
    if any(entry[0] == "phr" and entry[3] is held for entry in receiver.fifo) or \
            not held.flags & model.STATUS_OVERFLOW or held.delivered_octets() != 0:
        raise model.ModelError("capture_stall: the first short packet kept its PHR word or delivered octets")

    # Check that the long packet's words alone fill the FIFO, its read register and the output register
    stalled = [entry for entry in receiver.fifo if stall_start <= entry[1] < stall_end]
    kept = [entry for entry in stalled if entry[0] != "lost" and entry[3] is long]
    if len(kept) != model.FIFO_DEPTH + 2 or kept[-1][0] != "status":
        raise model.ModelError("capture_stall: the long packet leaves %d words in the stalled FIFO" % len(kept))

    # Check that the four later status words find the FIFO full, so that they wait, and that none is lost
    status = [entry for entry in stalled if entry[0] == "status" and entry[3] is not long]
    owners = [entry[3] for entry in status]
    if owners != [None, None, held, queued] or any(entry[5] != long.number for entry in status[:2]) or \
            any(entry[0] == "lost" and len(entry) == 6 for entry in stalled):
        raise model.ModelError("capture_stall: the stall holds status words of %s"
                               % [entry[5] for entry in status])

    # Expect the status words in the order written, the first short packet's with overflow and 0 octets
    words = stream_status(receiver.stream)
    number = long.number & 31
    first = next(index for index, word in enumerate(words)
                 if word >> 27 == number and not word & model.STATUS_NO_SET)
    found = [(word >> 27, word & model.STATUS_NO_SET) for word in words[first:first + 5]]
    wanted = [(number, 0), (number, model.STATUS_NO_SET), (number, model.STATUS_NO_SET), ((number + 1) & 31, 0),
              ((number + 2) & 31, 0)]
    held_word = words[first + 3] if len(words) > first + 3 else 0
    if found != wanted or not held_word & model.STATUS_OVERFLOW or (held_word >> 16) & 0x7FF != 0:
        raise model.ModelError("capture_stall: the status words leave the model as %s"
                               % ["%08x" % word for word in words[first:first + 5]])


def stream_status(stream):
    """Return the status words that close the data, capture and status packets of a stream."""
    words = []
    header = None
    for last, data in stream:
        if header is None:
            header = data
        if last:
            if header >> 28 in (1, 2, 3):
                words.append(data)
            header = None
    return words


def check_stage(builder, expected):
    if builder.receiver.stage_cycles != expected:
        raise model.ModelError("%s: estimates staged at %s, expected %s" % (builder.name, builder.receiver.stage_cycles,
                                                                           expected))


def phr_check_cycle(sop_cycle, burst_length=2):
    """Cycle of the PHR check's result of a packet that ends with its PHR, received at full rate."""
    last_pulse = sop_cycle + 1 + model.COMBINER_DELAY + 2 * (2 * burst_length * 25 - 1)
    timing = model.PhrTiming(last_pulse + model.DECISION_DELAY)
    cycle = last_pulse
    index = 2 * burst_length * 25 - 1
    while timing.result is None:
        cycle += 1
        if (cycle - last_pulse) % 2 == 0:
            index += 1
            timing.pulse(index, cycle, burst_length)
        timing.advance(cycle)
    return timing.result


def check_phr_only(builder, packet, capture):
    """Check that the PHR-only packet tracks past its PHR and that the capture follows its check at the shortest gap."""
    timing = packet.phr_timing
    if timing is None or timing.result is None or timing.pulses == 0:
        raise model.ModelError("errors: the PHR-only packet takes no pulses after its PHR")
    if capture.sop_cycle != timing.result + CAPTURE_GAP or not capture.capture:
        raise model.ModelError("errors: the capture's SOP at %d is not %d cycles after the PHR check at %s"
                               % (capture.sop_cycle, CAPTURE_GAP, timing.result))
    if timing.result + 1 not in builder.receiver.config_applied:
        raise model.ModelError("errors: the arm is not applied in the cycle after the PHR check")
    if max(delay for delay, _, _ in capture.config.fingers) == 0:
        raise model.ModelError("errors: the capture reads no row before its SOP")
    records = [entry for entry in builder.receiver.fifo if entry[0] == "record" and entry[3] is capture]
    if len(records) != model.RECORD_COUNT:
        raise model.ModelError("errors: the capture writes %d records" % len(records))
    return timing


# PHR-only packet aborted before its check in the errors case, after the capture
# The errors case keeps its first 28,500 cycles, in which samples from ERRORS_DRAWS on carry no noise. The abort's
# estimate is staged between the PHR-only packet's SOP and the abort, so that no set is replaced.
ERRORS_CYCLES = 31500
ABORT_CHECK_SOP = 29000
ABORT_CHECK_LENGTH = 20
ABORT_ESTIMATE_LEAD = 300


# PHR-only packets behind a decoding packet, after the abort before a check in the errors case
# Each trial sends packet A of one length from TAIL_PHR_LENGTHS, so that its last step falls at every point of the
# traceback period, then packet B with LEN 0 over one path 68 valid samples after A's last pulse, and packet C of
# TAIL_PHR_NEXT_LENGTH octets TAIL_PHR_AFTER cycles after B's check gives its result. A is still being decoded when B's
# check comes. B's estimate ends TAIL_PHR_LEAD cycles before its SOP, and C's while the allocator still scans B's, so
# that C's set is staged 400 cycles after B's, and no estimate is sent while a staged set waits.
TAIL_PHR_LENGTHS = tuple(range(33, 57))
TAIL_PHR_START = 1000
TAIL_PHR_LEAD = 550
TAIL_PHR_NEXT_LEAD = 60
TAIL_PHR_AFTER = 75
TAIL_PHR_NEXT_LENGTH = 10
TAIL_PHR_GAP = 700
TAIL_PHR_END = 1500


def tail_phr_span(length, after=TAIL_PHR_AFTER):
    """Cycles from the SOP of packet A to that of the next trial's A, at full rate."""
    empty_sop = packet_samples(length) - 2 + TAIL_GAP
    return empty_sop + phr_check_cycle(0) + after + packet_samples(TAIL_PHR_NEXT_LENGTH) + TAIL_PHR_GAP


def tail_phr_cycles():
    return TAIL_PHR_START + sum(tail_phr_span(length) for length in TAIL_PHR_LENGTHS) + TAIL_PHR_END


# Packets of TAIL_SHORT_LENGTH octets 68 valid samples after the last pulse of packets of LEN 33 to 56, whose last pulse
# comes while the packet before may still be decoded
TAIL_SHORT_LENGTH = 1
TAIL_SHORT_GAP = 1500


def tail_short_span(length):
    """Cycles from the SOP of the first packet to that of the next trial's, at full rate."""
    return packet_samples(length) - 2 + TAIL_GAP + packet_samples(TAIL_SHORT_LENGTH) + TAIL_SHORT_GAP


def tail_short_cycles():
    return sum(tail_short_span(length) for length in TAIL_PHR_LENGTHS) + TAIL_PHR_END


def tail_short_trials(builder, start, rng, lengths=TAIL_PHR_LENGTHS):
    """Add pairs of a packet of each length and a short packet 68 valid samples after its last pulse."""
    shared = builder.rng
    builder.rng = rng
    pairs = []
    sop = start
    for length in lengths:
        first = data_burst(builder, sop, length, noise=3.0, drift=0.0)
        builder.burst_estimate(sop - 1254, first)
        short_sop = next_sop_after(builder, first, length)
        short = data_burst(builder, short_sop, TAIL_SHORT_LENGTH, noise=3.0, drift=0.0)
        builder.burst_estimate(short_sop - TAIL_PHR_LEAD - 254, short)
        pairs.append((first, short))
        sop = sop + tail_short_span(length)
    builder.rng = shared
    return pairs


# A packet B whose SOP comes TAIL_HELD_SOP cycles after the last pulse of a packet A of LEN 50 to 56, aborted before its
# first pulse by packet C, TAIL_HELD_ABORT cycles later, whose set is staged between the two SOPs
TAIL_HELD_LENGTHS = tuple(range(50, 57))
TAIL_HELD_SOP = 10
TAIL_HELD_ABORT = 5
TAIL_HELD_LENGTH = 30


def tail_held_span(length):
    """Cycles from the SOP of packet A to that of the next trial's A, at full rate."""
    return packet_samples(length) - 2 + TAIL_HELD_SOP + TAIL_HELD_ABORT + packet_samples(TAIL_SHORT_LENGTH) + \
        TAIL_SHORT_GAP


def tail_held_cycles():
    return sum(tail_held_span(length) for length in TAIL_HELD_LENGTHS) + TAIL_PHR_END


def tail_held_trials(builder, start, rng, lengths=TAIL_HELD_LENGTHS):
    """Add the trials from the SOP of the first packet A at cycle `start`, drawing their content from `rng`."""
    shared = builder.rng
    builder.rng = rng
    trials = []
    sop = start
    for length in lengths:
        first = data_burst(builder, sop, length, noise=3.0, drift=0.0)
        builder.burst_estimate(sop - 1254, first)
        last = sop + 1 + model.COMBINER_DELAY + packet_samples(length) - 2

        # B's set staged just before its SOP, and C's, whose estimate ends while the allocator works on B's, after it
        aborted_sop = last + TAIL_HELD_SOP
        aborted = data_burst(builder, aborted_sop, TAIL_HELD_LENGTH, noise=3.0, drift=0.0)
        aborted_start = aborted_sop + TAIL_HELD_ABORT - 2 - 2 * model.STAGE_DELAY - 254
        builder.burst_estimate(aborted_start, aborted)
        short_sop = aborted_sop + TAIL_HELD_ABORT
        short = data_burst(builder, short_sop, TAIL_SHORT_LENGTH, noise=3.0, drift=0.0)
        builder.burst_estimate(aborted_start + 264, short)
        trials.append((first, aborted, short))
        sop = sop + tail_held_span(length)
    builder.rng = shared
    return trials


def tail_phr_trials(builder, start, rng, lengths=TAIL_PHR_LENGTHS, after=TAIL_PHR_AFTER):
    """Add the trials from the SOP of the first packet A at cycle `start`, drawing their content from `rng`.

    C's SOP comes `after` cycles after B's check gives its result.
    """
    shared = builder.rng
    builder.rng = rng
    trials = []
    sop = start
    for length in lengths:
        first = data_burst(builder, sop, length, noise=3.0, drift=0.0)
        builder.burst_estimate(sop - 1254, first)

        # B over one path, its estimate ending well before its SOP
        empty_sop = next_sop_after(builder, first, length)
        empty = tx.Burst(builder.sample_at(empty_sop), tx.phr_bits(0), [], data_channel(rng, spread=(0,)),
                         amplitude=38.0, carrier_step=CARRIER_STEP, phase=rng.uniform(0, 2 * math.pi), drift=0.0)
        builder.add_burst(empty, 8, noise=3.0)
        empty_last = builder.burst_estimate(empty_sop - TAIL_PHR_LEAD - 254, empty)

        # C after B's check, its estimate ending while the allocator scans B's
        next_sop = phr_check_cycle(empty_sop) + after
        following = data_burst(builder, next_sop, TAIL_PHR_NEXT_LENGTH, noise=3.0, drift=0.0)
        builder.burst_estimate(empty_last + TAIL_PHR_NEXT_LEAD, following)
        trials.append((first, empty, following))
        sop = sop + tail_phr_span(length, after)
    builder.rng = shared
    return trials


def check_tail_phr(builder, packets, trials, lengths=TAIL_PHR_LENGTHS):
    """Check that each B ends by its check on the schedule while A may still be decoded, with its words after A's."""
    receiver = builder.receiver
    order = {id(entry): index for index, entry in enumerate(receiver.fifo)}
    stages = dict(receiver.stage_cycles)
    figures = []
    for index, (first, empty, after) in enumerate(trials):
        a, b, c = packets[3 * index:3 * index + 3]
        failures = []
        last = a.last_pulse_cycle
        if a.length != lengths[index]:
            failures.append("packet A has LEN %s" % a.length)
        if b.sop_cycle - last != TAIL_GAP - 1 - model.COMBINER_DELAY:
            failures.append("B's SOP comes %d cycles after A's last pulse" % (b.sop_cycle - last))
        result = b.phr_timing.result if b.phr_timing is not None else None
        if result != phr_check_cycle(b.sop_cycle) or result >= last + model.TAIL_LIMIT:
            failures.append("B's check gives its result at %s, off its schedule or after A's decoding" % result)
        if b.flags or b.length != 0 or c.sop_cycle != (result or 0) + TAIL_PHR_AFTER:
            failures.append("B ends with flags 0x%02x and LEN %s, C starts at %d" % (b.flags, b.length, c.sop_cycle))

        # B's PHR word and status word follow A's status word, and C's words follow them
        words = [[order[id(entry)] for entry in receiver.fifo if len(entry) > 3 and entry[3] is packet and
                  entry[0] != "lost"] for packet in (a, b, c)]
        kinds = [entry[0] for entry in receiver.fifo if len(entry) > 3 and entry[3] is b]
        if kinds != ["phr", "status"] or not max(words[0]) < min(words[1]) <= max(words[1]) < min(words[2]):
            failures.append("B writes %s out of packet order" % kinds)

        # C's set is staged 400 cycles after B's, and each set before the SOP that takes it
        b_stage = stages.get(empty_estimate_end(receiver, b))
        c_stage = [stage for _, stage in receiver.stage_cycles if b.sop_cycle < stage < c.sop_cycle]
        if b_stage is None or c_stage != [b_stage + model.STAGE_DELAY]:
            failures.append("C's set is staged at %s, B's at %s" % (c_stage, b_stage))
        if failures:
            raise model.ModelError("%s: trial %d (A with LEN %d): %s" % (builder.name, index + 1, lengths[index],
                                                                         "; ".join(failures)))
        figures.append(("tail_phr_%d" % lengths[index],
                        "a_sop=%d a_last_pulse=%d b_sop=L%+d b_result=L%+d c_sop=L%+d b_stage=L%+d c_stage=L%+d"
                        % (a.sop_cycle, last, b.sop_cycle - last, result - last, c.sop_cycle - last, b_stage - last,
                           c_stage[0] - last)))
    return figures


def empty_estimate_end(receiver, packet):
    """Cycle of the last beat of the estimate whose set a packet's SOP takes, the latest staged before it."""
    staged = [(stage, beat) for beat, stage in receiver.stage_cycles if stage <= packet.sop_cycle]
    return max(staged)[1]


def abort_before_check(builder, sop, rng, taps, before_result=1):
    """Send a packet with LEN 0 from cycle `sop` and a data packet whose SOP comes `before_result` cycles before the
    first packet's PHR result."""
    empty = tx.Burst(builder.sample_at(sop), tx.phr_bits(0), [], taps, amplitude=38.0, carrier_step=CARRIER_STEP,
                     phase=rng.uniform(0, 2 * math.pi), drift=PPM_40)
    builder.add_burst(empty, 8, noise=3.0)
    builder.burst_estimate(sop - 1254, empty)
    abort_sop = phr_check_cycle(sop) - before_result
    psdu = random_psdu(rng, ABORT_CHECK_LENGTH)
    aborting = tx.Burst(builder.sample_at(abort_sop), tx.phr_bits(ABORT_CHECK_LENGTH), psdu, data_channel(rng),
                        amplitude=38.0, carrier_step=CARRIER_STEP, phase=rng.uniform(0, 2 * math.pi), drift=PPM_40)
    builder.add_burst(aborting, 8, noise=3.0)
    builder.burst_estimate(sop - ABORT_ESTIMATE_LEAD - 254, aborting)
    aborting.expected_psdu = psdu
    return empty, aborting


def check_abort_before_check(builder, empty, aborting):
    """Check that the SOP lies between the last pulse and the PHR result and ends the packet as a status packet."""
    receiver = builder.receiver
    timing = empty.phr_timing
    if timing is None or timing.aborted != aborting.sop_cycle or empty.phr_cycle is None:
        raise model.ModelError("%s: the packet with LEN 0 is not aborted after its PHR" % builder.name)
    result = phr_check_cycle(empty.sop_cycle)
    if aborting.sop_cycle != result - 1 or aborting.sop_cycle <= empty.phr_cycle:
        raise model.ModelError("%s: the abort at %d is not in the cycle before the PHR result at %d"
                               % (builder.name, aborting.sop_cycle, result))
    if empty.flags != model.STATUS_ABORTED or any(entry[0] == "phr" and entry[3] is empty for entry in receiver.fifo):
        raise model.ModelError("%s: the aborted packet keeps flags 0x%02x or its PHR word"
                               % (builder.name, empty.flags))
    word = (empty.number & 31) << 27 | model.STATUS_ABORTED
    packets = [(builder.receiver.stream[index - 1][1], data) for index, (last, data) in enumerate(receiver.stream)
               if last and index > 0]
    if (0x30000000, word) not in packets:
        raise model.ModelError("%s: no status packet 0x%08x for the aborted packet" % (builder.name, word))
    return [("abort_check_sop", empty.sop_cycle), ("abort_check_last_pulse", empty.phr_cycle),
            ("abort_check_result", result), ("abort_check_abort_sop", aborting.sop_cycle)]


def check_window(builder):
    """Check the finger and wrap corners that the window captures are placed for."""
    first, second, third = builder.receiver.packets
    if not any(delay == 0 and tap_i == 0 and tap_q == 0 for delay, tap_i, tap_q in first.config.fingers):
        raise model.ModelError("window: the latest kept tap of the first capture is not a zero tap")
    if not any(delay == 63 and (tap_i or tap_q) for delay, tap_i, tap_q in second.config.fingers):
        raise model.ModelError("window: the second capture has no finger at delay 63")
    for packet, line_row in ((second, 30), (third, 60)):
        sop_row = builder.sample_at(packet.sop_cycle)
        if not any(sop_row < row < sop_row + 16 and direction > 0 for _, row, direction, _ in builder.receiver.wraps):
            raise model.ModelError("window: no forward wrap within 16 rows after the SOP row at cycle %d"
                                   % packet.sop_cycle)
        if sop_row % model.LINE_ROWS != line_row:
            raise model.ModelError("window: the SOP row at cycle %d is in delay-line row %d, not %d"
                                   % (packet.sop_cycle, sop_row % model.LINE_ROWS, line_row))
    if builder.receiver.longest_delay != 64:
        raise model.ModelError("window: no finger reads at delay 64")


CASES = {
    "workload": case_workload,
    "bubbles": case_bubbles,
    "lead": case_lead,
    "pairing": case_pairing,
    "window": case_window,
    "wraps": case_wraps,
    "errors": case_errors,
    "config": case_config,
    "capture_stall": case_capture_stall,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "drop_count": case_drop_count,
    "fabric_flush": case_fabric_flush,
    "channel": case_channel,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases from the model.")
    parser.add_argument("cases", nargs="*", help="cases to generate (all when none is named)")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives the case folders")
    parser.add_argument("--no-carrier-offset", action="store_true",
                        help="send the default data packets without a carrier offset and their estimates without a "
                             "frequency, for a block that starts every packet at phase 0")
    arguments = parser.parse_args()
    if arguments.no_carrier_offset:
        global CARRIER_STEP, ENGINE_CFO
        CARRIER_STEP = 0
        ENGINE_CFO = 0
    names = arguments.cases or list(CASES)
    failures = 0
    for name in names:
        started = time.time()
        print("gen_cases: %s" % name)
        try:
            builder = CASES[name]()
        except model.ModelError as error:
            print("gen_cases: %s FAILED: %s" % (name, error))
            failures += 1
            continue
        report(builder, started)
        builder.write(os.path.join(arguments.out, name))
    print("gen_cases: %d cases, %d failed" % (len(names), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
