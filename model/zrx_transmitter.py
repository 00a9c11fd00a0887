# Zeravshan-RX packet transmitter

import math

import numpy as np

HEADER_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18)
PULSE_SPAN = 7
ROLL_OFF = 0.5


def parity(value):
    return bin(value).count("1") & 1


def phr_bits(length, rate=0, ranging=0):
    header = [(rate >> 0) & 1, (rate >> 1) & 1]
    header += [(length >> bit) & 1 for bit in range(10)]
    header.append(ranging & 1)

    # Form the extended Hamming check bits
    checks = []
    for bit in range(5):
        value = 0
        for index, position in enumerate(HEADER_POSITIONS):
            if (position >> bit) & 1:
                value ^= header[index]
        checks.append(value)
    checks.append(sum(header + checks) & 1)
    return header + checks


def conv_encode(bits):
    state = 0
    coded = []
    for bit in list(bits) + [0] * 6:
        register = (bit << 6) | state
        coded.append(parity(register & 0b1011011))
        coded.append(parity(register & 0b1111001))
        state = register >> 1
    return coded


def psdu_bits(psdu):
    return [(octet >> bit) & 1 for octet in psdu for bit in range(8)]


def packet_coded_bits(phr, psdu):
    coded = conv_encode(phr)
    if len(psdu) > 0:
        coded += conv_encode(psdu_bits(psdu))
    return coded


def polarity_bits(count, seed):
    state = seed & 0x7FFF
    bits = []
    for _ in range(count):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def pulse_signs(coded, burst_length, seed):
    polarity = polarity_bits(len(coded) * burst_length, seed)
    signs = np.empty(len(polarity), dtype=np.int64)
    for index, bit in enumerate(polarity):
        signs[index] = (1 - 2 * coded[index // burst_length]) * (1 - 2 * bit)
    return signs


def pulse_shape(offset):
    # Raised cosine at two samples per chip
    t = np.asarray(offset, dtype=np.float64) / 2.0
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(math.pi * ROLL_OFF * t) / safe
    limit = math.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(singular, limit, value)


def pulse_train(length, first_time, signs, drift):
    # Place each pulse at its drifted time and add its shape to the samples around it
    times = first_time + 2.0 * (1.0 + drift) * np.arange(len(signs))
    train = np.zeros(length, dtype=np.float64)
    base = np.floor(times).astype(np.int64)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = base + offset
        keep = (index >= 0) & (index < length)
        values = signs[keep] * pulse_shape(index[keep] - times[keep])
        np.add.at(train, index[keep], values)
    return train


def channel_signal(length, first_time, signs, drift, taps):
    train = pulse_train(length, first_time, signs, drift)
    signal = np.zeros(length, dtype=np.complex128)
    for delay, tap in taps.items():
        if delay < length:
            signal[delay:] += tap * train[:length - delay]
    return signal


def quantize(signal):
    i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return i, q


class Burst:
    """One transmitted packet as seen at the receiver's sample port."""

    def __init__(self, sop_sample, phr, psdu, taps, burst_length=2, seed=0x7FFF, mu_init=0x8000, amplitude=40.0,
                 carrier_step=0.0, phase=0.0, drift=0.0, coded_limit=None, impulse=False):
        self.sop_sample = sop_sample
        self.phr = list(phr)
        self.psdu = list(psdu)
        self.taps = dict(taps)
        self.burst_length = burst_length
        self.seed = seed
        self.mu_init = mu_init
        self.amplitude = amplitude
        self.carrier_step = carrier_step
        self.phase = phase
        self.drift = drift
        self.coded_limit = coded_limit
        self.impulse = impulse

    def latest_tap(self, finger_count):
        return allocation_latest(self.estimate_taps(), finger_count)

    def first_pulse_time(self, finger_count):
        latest = self.latest_tap(finger_count)
        return self.sop_sample - 2 + self.mu_init / 65536.0 - latest

    def signs(self):
        coded = packet_coded_bits(self.phr, self.psdu)
        if self.coded_limit is not None:
            coded = coded[:self.coded_limit]
        signs = pulse_signs(coded, self.burst_length, self.seed)
        if self.impulse:
            signs = signs[:1]
        return signs

    def pulse_count(self):
        return len(self.signs())

    def end_sample(self, finger_count):
        span = 2.0 * (1.0 + abs(self.drift)) * self.pulse_count()
        return int(math.ceil(self.first_pulse_time(finger_count) + span + max(self.taps) + 2 * PULSE_SPAN))

    def carrier_phase(self, sample):
        return self.phase + 2.0 * math.pi * self.carrier_step * sample / float(1 << 24)

    def estimate_taps(self, measured_sample=None):
        # Scale the channel to 12-bit taps and rotate them by the carrier phase of the sample they were measured at
        rotation = 1.0 if measured_sample is None else np.exp(1j * self.carrier_phase(measured_sample))
        peak = max(abs(tap) for tap in self.taps.values())
        taps = [0j] * 256
        for delay, tap in self.taps.items():
            taps[delay] = tap / peak * 1800.0 * rotation
        return [(int(round(tap.real)), int(round(tap.imag))) for tap in taps]

    def waveform(self, length, finger_count):
        signs = self.signs().astype(np.float64)
        signal = channel_signal(length, self.first_pulse_time(finger_count), signs, self.drift, self.taps)
        samples = np.arange(length, dtype=np.float64)
        rotation = np.exp(1j * (self.phase + 2.0 * math.pi * self.carrier_step * samples / float(1 << 24)))
        return self.amplitude * signal * rotation


def allocation_latest(taps, finger_count):
    magnitude = [i * i + q * q for i, q in taps]
    strongest = max(range(256), key=lambda index: (magnitude[index], -index))
    window = min(max(strongest - 16, 0), 192)
    order = sorted(range(window, window + 64), key=lambda index: (-magnitude[index], index))
    return max(order[:finger_count])


def side_bits(value):
    # Spread a 16-bit side field over the spare bits 15:12 and 31:28 of both taps
    bits = 0
    for nibble, position in enumerate((12, 28, 44, 60)):
        bits |= ((value >> (4 * nibble)) & 0xF) << position
    return bits


def estimate_beats(taps, cfo=0, ref_phase=0):
    beats = []
    for beat in range(128):
        words = []
        for tap_i, tap_q in taps[2 * beat:2 * beat + 2]:
            words.append((tap_i & 0xFFF) | ((tap_q & 0xFFF) << 16))
        data = words[0] | (words[1] << 32)
        if beat == 0:
            data |= side_bits(cfo & 0xFFFF)
        if beat == 1:
            data |= side_bits(ref_phase & 0xFFFF)
        beats.append((1 if beat == 127 else 0, data))
    return beats


def multipath_taps(rng, delays, decay=0.6):
    taps = {}
    for rank, delay in enumerate(delays):
        magnitude = decay ** rank
        angle = rng.uniform(0.0, 2.0 * math.pi)
        taps[delay] = magnitude * complex(math.cos(angle), math.sin(angle))
    return taps
