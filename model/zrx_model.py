# Zeravshan-RX reference model

import argparse
import math
import os
import sys

import numpy as np

NUM_FINGERS = 7
LOOP_LATENCY = 18
DEROTATOR_DELAY = 2
COMBINER_DELAY = 13
CONTROL_DELAY = LOOP_LATENCY - COMBINER_DELAY
STAGE_DELAY = 400
RECORD_COUNT = 48
FIFO_DEPTH = 64
LINE_ROWS = 65
STATUS_QUEUE = 5
ID_VALUE = 0x5A520000 | NUM_FINGERS

# Valid samples from the SOP sample on that must have entered S0 before a pulse's timing error is applied. Rows before
# row 64 are read by fingers that reach back to rows written before the SOP on the previous timing grid.
TIMING_OPEN_COUNT = 77

# Cycles of the PHR traceback of a packet that ends with its PHR, which ends its loop tracking. A trellis step's
# decision word is written 12 cycles after the step's last pulse is at the combiner output, the first of the 25 reads
# comes two cycles after step 24 is written, a decision write takes the cycle of a read, and the check's result
# follows the last read by five cycles.
DECISION_DELAY = 12
PHR_READ_DELAY = 2
PHR_READS = 25
PHR_CHECK_DELAY = 5

# Cycles from that result to the write of the packet's status word into the FIFO with the output running, and from
# the apply of a copy that carries an arm to the first SOP that takes it (two registers in the core)
STATUS_WRITE_DELAY = 4
ARM_DELAY = 2

# Cycles from the write of a lone status word, with the output running, until a capture trigger finds the FIFO empty.
# The write pointer and the read pointer each cross a two-flop synchronizer, which takes at most 14 cycles with the
# bench's clocks of 1.0 ns and 2.5 ns.
DRAIN_LIMIT = 16

# Estimated latencies of the decoder outputs, used only to order events and to check case margins
PHR_LATENCY = 120
CHUNK_LATENCY = 400
END_LATENCY = 300

# Cycles from the last pulse of a packet with a PSDU within which its last traceback and octets have surely left the
# decoder. The next packet's words follow its status word, whose cycle is therefore not exact.
TAIL_LIMIT = 600
CONFIG_LATENCY = 40
DRAIN_LATENCY = 20
FABRIC_PERIOD = 2.5

REGISTER_DEFAULTS = {0: 0x1, 1: 0x0, 2: 0x0, 3: 0x8000, 4: 0x0F090D05, 5: 0x07020708, 6: 0x7FFF, 7: 0x0}
REGISTER_MASKS = {0: 0x1, 1: 0xFFFFFF, 2: 0xFFFF, 3: 0xFFFF, 4: 0x1F1F1F1F, 5: 0x0F1F0F0F, 6: 0x7FFF, 7: 0xFFFF}

SINE_TABLE = [round(511 * math.sin(math.pi / 2 * (k + 0.5) / 128)) for k in range(128)]
HEADER_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18)

STATUS_PHR_CORRECTED = 1 << 0
STATUS_PHR_ERROR = 1 << 1
STATUS_ABORTED = 1 << 2
STATUS_NO_SET = 1 << 3
STATUS_OVERFLOW = 1 << 4
STATUS_FLUSHED = 1 << 5
STATUS_CAPTURE = 1 << 6
STATUS_CHEST_FRAMING = 1 << 7

# Stimulus bits of a fabric reset: bit 19 starts it at its line, and bits 26:24 give its length in fabric_clk cycles
FABRIC_RESET_BIT = 19
FABRIC_RESET_LENGTH_SHIFT = 24
FABRIC_RESET_REPORT = 0x40000002

# Cycles from the reset line within which the core side of the FIFO has surely been flushed and the fabric side is out
# of reset: one fabric_clk cycle to the edge, the reset itself and at most 11 more edges of the handshake
FLUSH_EDGES = 12
# Cycles that keep a SOP, a configuration line and the stall's ends clear of a fabric reset. A SOP accepted FLUSH_SOP
# cycles before the reset line is surely accepted before the flush.
FLUSH_SOP = 5
FLUSH_MARGIN = 100
FLUSH_DRAINED = 300


class ModelError(Exception):
    pass


# Arithmetic helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sgn(value):
    return -1 if value < 0 else 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value).count("1") & 1


# Carrier NCO phasor and derotator

def phasor(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 15) & 127
    s = SINE_TABLE[index]
    c = SINE_TABLE[127 - index]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def derotate(i, q, phase):
    cos, sin = phasor(phase)
    return sat(rnd(i * cos + q * sin, 8), 10), sat(rnd(q * cos - i * sin, 8), 10)


# Farrow interpolator

def farrow(a, b, c, d, mu):
    d1 = -2 * a - 3 * b + 6 * c - d
    d2 = 3 * a - 6 * b + 3 * c
    d3 = -a + 3 * b - 3 * c + d
    mu2 = (mu * mu) >> 10
    mu3 = (mu2 * mu) >> 10
    s = d1 * mu + d2 * mu2 + d3 * mu3
    return sat(b + rnd(s * 171, 20), 10)


# Loop filter

def loop_filter(acc, error, kp, ki, width):
    v = error * 256
    acc = sat(acc + (v >> ki), width)
    return acc, sat((v >> kp) + acc, width)


# PHR check

def phr_check(bits):
    header = bits[:13]
    checks = bits[13:19]
    syndrome = 0
    for bit in range(5):
        value = checks[bit]
        for index, position in enumerate(HEADER_POSITIONS):
            if (position >> bit) & 1:
                value ^= header[index]
        syndrome |= value << bit
    overall = sum(bits[:19]) & 1
    corrected = list(header)
    if syndrome == 0 and overall == 0:
        return "ok", corrected
    if overall == 0:
        return "error", corrected
    if syndrome == 0 or syndrome in (1, 2, 4, 8, 16):
        return "corrected", corrected
    if syndrome in HEADER_POSITIONS:
        corrected[HEADER_POSITIONS.index(syndrome)] ^= 1
        return "corrected", corrected
    return "error", corrected


# Viterbi decoder

def _trellis_tables():
    predecessor = np.zeros((64, 2), dtype=np.int64)
    code0 = np.zeros((64, 2), dtype=np.int64)
    code1 = np.zeros((64, 2), dtype=np.int64)
    for state in range(64):
        for low in range(2):
            register = (state << 1) | low
            predecessor[state, low] = register & 63
            code0[state, low] = parity(register & 0b1011011)
            code1[state, low] = parity(register & 0b1111001)
    return predecessor, code0, code1


PREDECESSOR, CODE0, CODE1 = _trellis_tables()


class Viterbi:
    """Add-compare-select over one trellis section (PHR or PSDU), with the survivor words kept per step."""

    def __init__(self):
        self.metrics = np.full(64, 200, dtype=np.int64)
        self.metrics[0] = 0
        self.decisions = []

    def step(self, soft0, soft1):
        cost0 = np.where(CODE0 == 0, 15 - soft0, soft0 + 16)
        cost1 = np.where(CODE1 == 0, 15 - soft1, soft1 + 16)
        candidate = (self.metrics[PREDECESSOR] + cost0 + cost1) & 1023
        decision = ((candidate[:, 1] - candidate[:, 0]) & 1023) >= 512
        self.metrics = np.where(decision, candidate[:, 1], candidate[:, 0])
        self.decisions.append(decision.astype(np.int64).tolist())

    def traceback(self, start, first):
        state = 0
        bits = []
        for step in range(start, first - 1, -1):
            bits.append(state >> 5)
            state = ((state << 1) & 63) | self.decisions[step][state]
        bits.reverse()
        return bits


class PhrTiming:
    """Cycle of the PHR check's result for a packet that ends with its PHR."""

    def __init__(self, phr_write):
        self.next_read = phr_write + PHR_READ_DELAY
        self.reads = 0
        self.writes = set()
        self.result = None
        self.pulses = 0
        self.aborted = None

    def pulse(self, pulse_index, cycle, burst_length):
        self.pulses += 1
        # Later steps are still decoded, and their decision writes hold back the reads
        if (pulse_index + 1) % (2 * burst_length) == 0:
            self.writes.add(cycle + DECISION_DELAY)

    def advance(self, cycle):
        if self.result is not None or cycle < self.next_read or cycle in self.writes:
            return
        self.reads += 1
        if self.reads == PHR_READS:
            self.result = cycle + PHR_CHECK_DELAY

    def abort(self, cycle):
        # A SOP before the result clears the decoder, so the check never gives one
        self.aborted = cycle

    def tracks(self, cycle):
        if self.aborted is not None and cycle >= self.aborted:
            return False
        return self.result is None or cycle <= self.result


def pack_octets(bits):
    octets = []
    for start in range(0, len(bits) - 7, 8):
        octets.append(sum(bit << index for index, bit in enumerate(bits[start:start + 8])))
    return octets


# Finger allocation

def allocate(taps, finger_count):
    magnitude = [i * i + q * q for i, q in taps]
    strongest = 0
    for index in range(256):
        if magnitude[index] > magnitude[strongest]:
            strongest = index
    window = min(max(strongest - 16, 0), 192)
    order = sorted(range(window, window + 64), key=lambda index: (-magnitude[index], index))
    kept = order[:finger_count]
    latest = max(kept)
    fingers = []
    for finger in range(NUM_FINGERS):
        if finger < finger_count:
            index = kept[finger]
            fingers.append((latest - index, taps[index][0], taps[index][1]))
        else:
            fingers.append((0, 0, 0))
    if min(delay for delay, _, _ in fingers[:finger_count]) != 0:
        raise ModelError("allocation without a delay-0 finger")
    return fingers


def beat_side(data):
    # Spare bits 15:12 and 31:28 of each tap, the first tap's low nibble first
    side = 0
    for nibble, bit in enumerate((12, 28, 44, 60)):
        side |= ((data >> bit) & 0xF) << (4 * nibble)
    return side


def beat_taps(data):
    taps = []
    for half in range(2):
        word = (data >> (32 * half)) & 0xFFFFFFFF
        taps.append((signed(word & 0xFFF, 12), signed((word >> 16) & 0xFFF, 12)))
    return taps


# Fabric registers and configuration stream

class CoreConfig:
    def __init__(self, registers):
        self.rx_enable = registers[0] & 1
        self.carrier_freq = signed(registers[1], 24)
        self.timing_freq = signed(registers[2], 16)
        self.mu_init = registers[3] & 0xFFFF
        gains = registers[4]
        self.carrier_kp = gains & 31
        self.carrier_ki = (gains >> 8) & 31
        self.timing_kp = (gains >> 16) & 31
        self.timing_ki = (gains >> 24) & 31
        scaling = registers[5]
        self.combine_shift = scaling & 15
        self.soft_shift = (scaling >> 8) & 15
        self.burst_length = (scaling >> 16) & 31
        self.finger_count = (scaling >> 24) & 15
        self.scrambler_seed = registers[6] & 0x7FFF
        self.capture_trigger = registers[7] & 0xFFFF
        if not 2 <= self.burst_length <= 16:
            raise ModelError("burst_length %d out of range" % self.burst_length)
        if not 1 <= self.finger_count <= NUM_FINGERS:
            raise ModelError("finger_count %d out of range" % self.finger_count)


class FabricRegisters:
    def __init__(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.rx_errors = 0
        self.drop_words = 0
        self.drop_packets = 0
        # Power-on resets both domains, and the fabric side counts its core reset too
        self.core_resets = 1
        self.arms = 0

    def read(self, address):
        if address <= 7:
            return self.registers[address] & REGISTER_MASKS[address]
        return {0x10: self.drop_words, 0x11: self.drop_packets, 0x12: self.core_resets, 0x13: self.rx_errors,
                0x14: ID_VALUE}.get(address, 0)

    def write(self, address, value):
        if address > 7:
            return False
        if address == 0 and (value >> 1) & 1:
            self.arms += 1
        self.registers[address] = value & REGISTER_MASKS[address]
        return True

    def take_packet(self, words):
        """Apply one input packet. Returns (config changed, read response words or None)."""
        command = words[0]
        opcode = command >> 24
        count = (command >> 8) & 0xFF
        address = command & 0xFF
        changed = False
        response = None
        if opcode == 0x01 and 1 <= count <= 16:
            for offset, value in enumerate(words[1:1 + count]):
                changed |= self.write((address + offset) & 0xFF, value)
            if len(words) != count + 1:
                self.rx_errors += 1
        elif opcode == 0x02 and 1 <= count <= 16:
            if len(words) != 1:
                self.rx_errors += 1
            response = [0x50000000 | (count << 8) | address]
            response += [self.read((address + offset) & 0xFF) for offset in range(count)]
        else:
            self.rx_errors += 1
        return changed, response


def split_packets(stream):
    packets = []
    current = []
    for last, data in stream:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ModelError("configuration stream ends inside a packet")
    return packets


# Case input

class CaseInput:
    def __init__(self, config, stimulus, chest, config_late=None):
        self.config = list(config)
        self.stimulus = list(stimulus)
        self.chest = list(chest)
        self.config_late = list(config_late or [])


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(folder):
    def stream(name):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            return []
        return [((value >> 32) & 1, value & 0xFFFFFFFF) for value in read_hex(path)]

    chest_path = os.path.join(folder, "chest.hex")
    chest = []
    if os.path.exists(chest_path):
        chest = [((value >> 64) & 1, value & ((1 << 64) - 1)) for value in read_hex(chest_path)]
    return CaseInput(stream("config.hex"), read_hex(os.path.join(folder, "stimulus.hex")), chest,
                     stream("config_late.hex"))


# Receiver packets

class Packet:
    def __init__(self, number, config, sop_cycle, capture):
        self.number = number
        self.config = config
        self.sop_cycle = sop_cycle
        self.capture = capture
        self.pulses = 0
        self.coded_sum = 0
        self.softs = []
        self.soft_bits = []
        self.viterbi = Viterbi()
        self.section = "phr"
        self.phr_bits = None
        self.length = None
        self.total_pulses = None
        self.psdu_steps = 0
        self.decoded_steps = 0
        self.octets = []
        self.ended = False
        self.flags = 0
        self.scrambler = config.scrambler_seed
        self.end_cycle = None
        self.last_pulse_cycle = None
        self.words_written = 0
        self.lost_octets = 0
        self.chunks = []
        self.header = None
        self.phr_timing = None
        self.phr_cycle = None
        self.phr_value = None
        self.stop_cycle = None
        self.close_waited = False
        self.cut = False

    def delivered_octets(self):
        return len(self.octets) - self.lost_octets

    def pulse_limit(self):
        if self.total_pulses is not None:
            return self.total_pulses
        return 2 * self.config.burst_length * 25

    def tracks(self, pulse_index, cycle):
        if self.phr_timing is not None:
            return self.phr_timing.tracks(cycle)
        return not self.ended and pulse_index < self.pulse_limit()

    def active(self, cycle):
        # A packet with a PSDU is in progress up to the cycle of its last pulse, while its decoding goes on
        if self.phr_timing is not None:
            return self.phr_timing.tracks(cycle)
        if self.last_pulse_cycle is not None:
            return cycle <= self.last_pulse_cycle
        return not self.ended or cycle < self.end_cycle


class Receiver:
    def __init__(self, case, trace=None):
        self.case = case
        self.trace = trace
        self.fifo = []
        self.status_events = []
        self.no_set_inside = {}
        self.margins = []
        self.read_responses = []
        self.packets = []
        self.config_applied = []
        self.longest_delay = 0
        self.fabric_resets = []
        self.waiting_closes = {}

    # Configuration timeline

    def prepare_config(self):
        fabric = FabricRegisters()
        for packet in split_packets(self.case.config):
            changed, response = fabric.take_packet(packet)
            if response:
                self.read_responses.append((-1, response))
        self.fabric = fabric
        self.initial_config = CoreConfig(fabric.registers)
        self.initial_arms = fabric.arms
        self.late_updates = []
        # Each late line sends one packet of config_late.hex, the one that bits 23:22 of the line name
        late_cycles = [cycle for cycle, word in enumerate(self.case.stimulus) if (word >> 21) & 1]
        late_packets = split_packets(self.case.config_late)
        self.fabric_resets = fabric_resets(self.case.stimulus)
        resets = list(self.fabric_resets)
        for cycle in late_cycles:
            # A fabric reset returns the registers to their defaults, which the core takes as a copy
            while resets and resets[0][0] < cycle:
                reset_cycle, length = resets.pop(0)
                if cycle <= flush_end(reset_cycle, length) + FLUSH_MARGIN:
                    raise ModelError("late line at cycle %d meets the fabric reset at cycle %d" % (cycle, reset_cycle))
                fabric = FabricRegisters()
                self.late_updates.append((reset_cycle + CONFIG_LATENCY, CoreConfig(fabric.registers), 0, reset_cycle))
            if resets and resets[0][0] - FLUSH_MARGIN <= cycle:
                raise ModelError("late line at cycle %d comes just before the fabric reset at cycle %d"
                                 % (cycle, resets[0][0]))
            arms_before = fabric.arms
            group = (self.case.stimulus[cycle] >> 22) & 3
            if group >= len(late_packets):
                raise ModelError("late line at cycle %d names group %d of %d" % (cycle, group, len(late_packets)))
            for packet in late_packets[group:group + 1]:
                changed, response = fabric.take_packet(packet)
                if response:
                    self.read_responses.append((cycle, response))
            self.late_updates.append((cycle + CONFIG_LATENCY, CoreConfig(fabric.registers), fabric.arms - arms_before,
                                      None))
        for reset_cycle, length in resets:
            fabric = FabricRegisters()
            self.late_updates.append((reset_cycle + CONFIG_LATENCY, CoreConfig(fabric.registers), 0, reset_cycle))

    # Main cycle loop

    def run(self):
        self.prepare_config()
        stimulus = self.case.stimulus
        cycles = len(stimulus)
        total = cycles + 64
        self.stall = [(word >> 20) & 1 for word in stimulus]

        config = self.initial_config
        arm_cycle = 0 if self.initial_arms > 0 else None
        late_updates = list(self.late_updates)
        pending_config = None

        # Estimate port state
        chest = self.case.chest
        chest_next = 0
        chest_sending = False
        chest_ready = True
        discarding = False
        side_cfo = 0
        side_ref = 0
        bank_phase = [0, 0]
        bank_cfo = [0, 0]
        staged_phase = 0
        staged_cfo = 0
        packet_freq = 0
        phase_load = {}
        bank_state = ["free", "free"]
        bank_taps = [[None] * 256, [None] * 256]
        fill_bank = 0
        beat_count = 0
        filling = False
        allocator_free = -10 ** 9
        staging = []
        staged = None
        building = []
        tracking = False
        self.chest_accepts = []
        self.stage_cycles = []

        # Loop path state
        phase = 0
        fraction = 0
        carrier_ctrl = 0
        timing_ctrl = 0
        carrier_acc = 0
        carrier_out = 0
        timing_acc = 0
        timing_out = 0
        control_updates = {}
        derot_items = {}
        rows = {}
        history_i = [0, 0, 0, 0]
        history_q = [0, 0, 0, 0]
        row_count = 0
        last_type_on = False
        first_row = True
        pending_wrap = 0
        mark_row = None
        mark_direction = 0
        delay_line = [(0, 0)] * LINE_ROWS
        fingers = [(0, 0, 0)] * NUM_FINGERS
        row_packet = None
        row_pulse = 0
        comb_i = 0
        comb_q = 0
        comb_valid = 0
        comb_on = 0
        previous_pulse_i = 0
        latest_mid_i = 0
        have_mid = False
        s0_item = None

        # Packet state
        packet = None
        accepted_sops = 0
        sample_index = 0
        capture_packet = None
        capture_start = None
        capture_records = 0
        sop_s0 = {}
        self.wraps = []
        self.row_grid = []
        self.phase_steps = []
        following = False

        trace_rows = [] if self.trace else None

        for cycle in range(total):
            word = stimulus[cycle] if cycle < cycles else 0
            sample_valid = (word >> 17) & 1
            sample_sop = (word >> 16) & 1
            sample_i = signed(word >> 8, 8)
            sample_q = signed(word, 8)

            config_now = config
            s0_valid_now = s0_item is not None
            tracking_now = tracking
            staged_at_start = staged is not None
            sop_taken = cycle < cycles and sample_valid and sample_sop and config.rx_enable and staged_at_start

            # Update the control registers and clear the loops for a SOP entering S0
            if cycle in control_updates:
                carrier_ctrl, timing_ctrl = control_updates.pop(cycle)
            if cycle in sop_s0:
                carrier_ctrl = 0
                timing_ctrl = 0
                carrier_acc = carrier_out = timing_acc = timing_out = 0
                control_updates.clear()
                phase, packet_freq = phase_load.pop(cycle)

            # Load the timing NCO for a SOP row reaching the Farrow stage
            farrow_item = derot_items.pop(cycle - DEROTATOR_DELAY, None)
            if farrow_item is not None and farrow_item[2] is not None:
                fraction = farrow_item[2].config.mu_init
                pending_wrap = 0
                mark_row = None

            # Take the row in the combiner output register and run the detectors
            row = rows.pop(cycle, None)
            e_phase = 0
            e_timing = 0
            applied = False
            if row is not None:
                comb_i, comb_q, comb_on, row_sop, row_pkt, row_pulse_index = row
                comb_valid = 1
                if comb_on:
                    if row_sop or not have_mid:
                        e_timing = 0
                    else:
                        e_timing = latest_mid_i * (sgn(previous_pulse_i) - sgn(comb_i))
                    e_phase = sgn(comb_i) * comb_q
                    previous_pulse_i = comb_i
                    have_mid = False
                    # The loops clear at the edge of an accepted SOP, so that cycle takes no pulse of the old packet
                    if row_pkt is packet and packet is not None and packet.tracks(row_pulse_index, cycle) and \
                            not sop_taken:
                        applied = True
                        pc = packet.config
                        carrier_acc, carrier_out = loop_filter(carrier_acc, e_phase, pc.carrier_kp, pc.carrier_ki, 24)

                        # Hold the timing loop while fingers may still read rows of the previous grid
                        # sample_index is still that of the previous valid sample here, one less than rx_ctrl's count.
                        timing_open = sample_index + 1 >= TIMING_OPEN_COUNT or packet.section == "psdu"
                        if timing_open:
                            timing_acc, timing_out = loop_filter(timing_acc, e_timing, pc.timing_kp, pc.timing_ki, 16)
                        else:
                            e_timing = 0
                        control_updates[cycle + CONTROL_DELAY] = (carrier_out, timing_out)
                        if packet.phr_timing is None:
                            self.despread(packet, comb_i, cycle)
                        else:
                            packet.phr_timing.pulse(row_pulse_index, cycle, pc.burst_length)

                        # End tracking with the last pulse of a packet with a PSDU
                        if packet.phr_timing is None and (packet.ended or row_pulse_index + 1 >= packet.pulse_limit()):
                            tracking = False
                else:
                    latest_mid_i = comb_i
                    have_mid = True
            else:
                comb_valid = 0
                comb_on = 0

            # End tracking of a packet that ends with its PHR in the cycle of the check's result
            if packet is not None and packet.phr_timing is not None:
                packet.phr_timing.advance(cycle)
                if packet.phr_timing.result == cycle:
                    tracking = False
                    self.close_phr_only(packet, cycle)

            # Start the capture when the trigger sample is in S0
            if s0_item is not None:
                sample_index = 0 if s0_item[2] is not None else sample_index + 1
                if capture_packet is not None and capture_packet is packet and capture_start is None \
                        and sample_index == capture_packet.config.capture_trigger:
                    capture_start = self.capture_cycle(cycle)

            # Write a capture record
            if capture_start is not None and cycle >= capture_start and capture_records < RECORD_COUNT:
                if capture_packet.active(cycle):
                    strobe = 1 if (comb_valid and comb_on) else 0
                    record = (3 << 62) | (((phase >> 11) & 0x1FFF) << 49) | (((fraction >> 6) & 0x3FF) << 39)
                    record |= strobe << 38
                    record |= (comb_i & 0xFFFF) << 22
                    record |= (comb_q & 0xFFFF) << 6
                    record |= (cycle - capture_start) & 63
                    self.fifo.append(["record", cycle, record, capture_packet, 0])
                    capture_records += 1

            trace_phase = phase
            trace_fraction = fraction
            trace_s0 = s0_item

            # Derotate the sample in S0
            if s0_item is not None:
                s0_i, s0_q, s0_packet = s0_item
                derot_i, derot_q = derotate(s0_i, s0_q, phase)
                derot_items[cycle] = (derot_i, derot_q, s0_packet)
                phase = (phase + packet_freq + carrier_ctrl) & 0xFFFFFF

            # Form the row at the Farrow stage
            trace_row = None
            if farrow_item is not None:
                derot_i, derot_q, row_sop_packet = farrow_item
                row_sop = row_sop_packet is not None
                history_i = history_i[1:] + [derot_i]
                history_q = history_q[1:] + [derot_q]
                mu = fraction >> 6
                value_i = farrow(history_i[0], history_i[1], history_i[2], history_i[3], mu)
                value_q = farrow(history_q[0], history_q[1], history_q[2], history_q[3], mu)
                wrap = 0 if row_sop else pending_wrap
                if row_sop or first_row:
                    type_on = True
                elif wrap:
                    type_on = last_type_on
                else:
                    type_on = not last_type_on
                first_row = False
                last_type_on = type_on
                n = row_count
                self.row_grid.append((cycle, fraction, row_sop))
                if wrap:
                    mark_row = n
                    mark_direction = wrap
                    self.wraps.append((cycle, n, wrap, type_on))

                # Advance the timing NCO
                step_sum = fraction + config.timing_freq + timing_ctrl
                allowed = mark_row is None or n + 1 - mark_row >= 64
                pending_wrap = 0
                # Take a forward wrap only after a mid-pulse row and a backward wrap only after an on-time row,
                # so that a wrap never repeats or drops a pulse; otherwise F saturates until the next row
                if step_sum >= 65536:
                    if allowed and not type_on:
                        fraction = step_sum - 65536
                        pending_wrap = 1
                    else:
                        fraction = 0xFFFF
                elif step_sum < 0:
                    if allowed and type_on:
                        fraction = step_sum + 65536
                        pending_wrap = -1
                    else:
                        fraction = 0
                else:
                    fraction = step_sum

                # Write the delay line and combine the fingers
                delay_line[n % LINE_ROWS] = (value_i, value_q)
                if row_sop:
                    fingers = row_sop_packet.config.fingers
                    row_packet = row_sop_packet
                    row_pulse = 0
                elif type_on:
                    row_pulse += 1
                sum_i = 0
                sum_q = 0
                effective = []
                mark_valid = mark_row is not None and n - mark_row < 64
                for delay, tap_i, tap_q in fingers:
                    used = delay
                    if mark_valid and n - mark_row < delay:
                        used = delay + 1 if mark_direction > 0 else delay - 1
                    self.longest_delay = max(self.longest_delay, used)
                    effective.append(used)
                    xi, xq = delay_line[(n - used) % LINE_ROWS]
                    sum_i += xi * tap_i + xq * tap_q
                    sum_q += xq * tap_i - xi * tap_q
                shift = config.combine_shift
                rows[cycle + COMBINER_DELAY - DEROTATOR_DELAY] = (
                    sat(rnd(sum_i, shift), 16), sat(rnd(sum_q, shift), 16), type_on, row_sop, row_packet,
                    row_pulse if type_on else -1)
                row_count += 1
                trace_row = (mu, type_on, wrap, n % LINE_ROWS, effective)

            # Take an estimate beat at the port; a chest_start sends the beats up to the next chest_last
            if cycle < cycles and (word >> 18) & 1:
                if chest_sending:
                    raise ModelError("chest_start at cycle %d while an estimate is being sent" % cycle)
                chest_sending = True
            accept = False
            estimate_end = None
            if chest_sending and chest_ready:
                if chest_next >= len(chest):
                    raise ModelError("chest.hex has too few beats")
                accept = True
                last, data = chest[chest_next]
                chest_next += 1
                chest_sending = not last
                self.chest_accepts.append(cycle)
                if discarding:
                    # Drop the beats of a broken estimate up to its chest_last
                    discarding = not last
                else:
                    if not filling:
                        fill_bank = 0 if bank_state[0] == "free" else 1
                        bank_state[fill_bank] = "filling"
                        filling = True
                        beat_count = 0
                    taps = beat_taps(data)
                    bank_taps[fill_bank][2 * beat_count] = taps[0]
                    bank_taps[fill_bank][2 * beat_count + 1] = taps[1]
                    if beat_count == 0:
                        side_cfo = signed(beat_side(data), 16)
                    if beat_count == 1:
                        side_ref = beat_side(data)
                    final = beat_count == 127
                    if last and final:
                        bank_state[fill_bank] = "full"
                        filling = False
                        estimate_end = fill_bank

                        # Build the set from the first free allocator cycle, as the scan schedule starts it
                        if cycle + 1 < allocator_free:
                            build_start = allocator_free
                        elif cycle + 1 == allocator_free:
                            build_start = allocator_free + 1
                        else:
                            build_start = cycle + 2
                        stage_cycle = max(cycle, allocator_free) + STAGE_DELAY
                        building.append((build_start, stage_cycle - 1, fill_bank))
                        allocator_free = stage_cycle
                        staging.append((stage_cycle, fill_bank, list(bank_taps[fill_bank])))
                        self.stage_cycles.append((cycle, stage_cycle))
                    elif last or final:
                        # A short or an unterminated estimate is dropped and its bank freed
                        self.status_events.append((cycle, "framing"))
                        bank_state[fill_bank] = "free"
                        filling = False
                        discarding = not last
                    beat_count = (beat_count + 1) & 127

            # Stage finger sets from the start of their staging cycle
            released = []
            while staging and staging[0][0] <= cycle + 1:
                stage_cycle, bank, taps = staging[0]
                if stage_cycle <= cycle:
                    raise ModelError("staging missed")
                staging.pop(0)
                released.append((stage_cycle, bank, taps))
            staged_now = staged
            for stage_cycle, bank, taps in released:
                bank_state[bank] = "free"
            chest_ready_next = (not accept) and (discarding or any(state in ("free", "filling") for state in bank_state))

            # Accept a SOP at the port
            sop_accepted = False
            if cycle < cycles and sample_valid and sample_sop and config.rx_enable:
                if sop_taken:
                    sop_accepted = True
                else:
                    self.margins.append(("no_set", cycle))
                    in_progress = packet is not None and packet.active(cycle)
                    self.write_status(cycle, STATUS_NO_SET, accepted_sops, packet if in_progress else None)

            # Apply a configuration copy between packets
            if late_updates and late_updates[0][0] <= cycle:
                pending_config = late_updates.pop(0)
                if pending_config[3] is None:
                    self.margins.append(("config", pending_config[0]))
                else:
                    self.margins.append(("reset_config", pending_config[3]))
            in_packet = packet is not None and packet.active(cycle)
            if pending_config is not None and not in_packet and not sop_accepted:
                config = pending_config[1]
                if pending_config[2]:
                    arm_cycle = cycle + ARM_DELAY
                self.config_applied.append(cycle)
                pending_config = None

            # Start a packet
            sop_packet = None
            if sop_accepted:
                armed = arm_cycle is not None and cycle >= arm_cycle
                accepted_sops += 1
                tracking = True
                taps = staged_now[0]
                staged_now = None
                staged = None
                # A packet that ends with its PHR is in progress until its check's result, after its last pulse too.
                # The PHR word of a packet with a PSDU is written at an estimated cycle, so no abort may come before it.
                if packet is not None and not packet.ended:
                    if packet.phr_timing is not None:
                        packet.phr_timing.abort(cycle)
                    elif packet.phr_cycle is not None and cycle < packet.phr_cycle + PHR_LATENCY:
                        raise ModelError("abort at cycle %d before the PHR word of packet %d is written"
                                         % (cycle, packet.number))
                    packet.stop_cycle = cycle
                    self.end_packet(packet, self.close_after_tail(packet, cycle), STATUS_ABORTED)
                    self.margins.append(("abort", cycle))
                packet = Packet(accepted_sops, CorePacketConfig(config, allocate(taps, config.finger_count)),
                                cycle, armed)
                self.packets.append(packet)
                if armed:
                    capture_packet = packet
                    capture_start = None
                    capture_records = 0
                    arm_cycle = None
                sop_s0[cycle + 1] = packet
                sop_packet = packet

                # Start the carrier NCO at the estimate's phase and frequency
                start_freq = (config_now.carrier_freq + staged_cfo) & 0xFFFFFF
                start_phase = (staged_phase + (start_freq if s0_valid_now else 0)) & 0xFFFFFF
                phase_load[cycle + 1] = (start_phase, start_freq)
                self.phase_steps.append((cycle, "sop", (start_phase - phase) & 0xFFFFFF))
            # Advance the phase references of both banks and of the staged set
            bank_next = list(bank_phase)
            staged_next = staged_phase
            if s0_valid_now:
                for bank in range(2):
                    bank_next[bank] = (bank_phase[bank] + config_now.carrier_freq + bank_cfo[bank]) & 0xFFFFFF
                staged_next = (staged_phase + config_now.carrier_freq + staged_cfo) & 0xFFFFFF

            # Follow the newest set's reference between packets, the set being built before the staged one
            # P takes the reference as it stands in this cycle, so it lags the reference by one step while it follows.
            while building and building[0][1] < cycle:
                building.pop(0)
            build_bank = building[0][2] if building and building[0][0] <= cycle else None
            if not tracking_now and not sop_accepted and (build_bank is not None or staged_at_start):
                reference = bank_phase[build_bank] if build_bank is not None else staged_phase
                if not following:
                    self.phase_steps.append((cycle, "follow", (reference - phase) & 0xFFFFFF))
                phase = reference
                following = True
            else:
                following = False

            # Register a newly staged set; a set staged in this cycle replaces an untaken one
            for stage_cycle, bank, taps in released:
                if staged is not None:
                    self.status_events.append((stage_cycle, "replaced"))
                staged = (taps, stage_cycle)
                staged_next = bank_next[bank]
                staged_cfo = bank_cfo[bank]
            if estimate_end is not None:
                bank_next[estimate_end] = side_ref << 8
                bank_cfo[estimate_end] = side_cfo
            bank_phase = bank_next
            staged_phase = staged_next
            chest_ready = chest_ready_next

            # Register the port sample into S0
            if cycle < cycles and sample_valid:
                s0_item = (sample_i, sample_q, sop_packet)
            else:
                s0_item = None

            if trace_rows is not None:
                trace_rows.append((cycle, trace_s0, trace_phase, trace_fraction, trace_row, comb_valid, comb_on, comb_i,
                                   comb_q, e_phase if applied else 0, e_timing if applied else 0, carrier_out,
                                   timing_out, carrier_ctrl, timing_ctrl))

        if packet is not None and not packet.ended:
            raise ModelError("packet %d still open at the end of the stimulus" % packet.number)
        if chest_next != len(chest) or chest_sending:
            raise ModelError("%d estimate beats were not sent" % (len(chest) - chest_next))
        self.cycles = cycles
        if trace_rows is not None:
            write_trace(self.trace, trace_rows)
        return self.build_stream()

    def capture_cycle(self, cycle):
        # Require a FIFO drained well before the trigger, so that the capture starts at the trigger
        if self.fifo:
            last = max(self.fifo, key=lambda entry: entry[1])
            last_write = last[1]
            if self.drains_in_time(last, cycle):
                return cycle
            stalled = [index for index in range(max(last_write, 0), cycle) if self.stall[index]]
            ready = max([last_write] + stalled)
            if cycle - ready < 600:
                raise ModelError("capture trigger at cycle %d finds the FIFO possibly not empty" % cycle)
        return cycle

    def drains_in_time(self, last, cycle):
        # The status word of a packet that ended with its PHR is written in a known cycle. If it is the only word for
        # 600 cycles and the output runs, it has drained after DRAIN_LIMIT cycles.
        packet = last[3]
        if last[0] != "status" or packet is None or packet.phr_timing is None or packet.close_waited:
            return False
        start = max(last[1] - 600, 0)
        if any(entry[1] > start for entry in self.fifo if entry is not last) or any(self.stall[start:cycle]):
            return False
        if cycle - last[1] < DRAIN_LIMIT:
            raise ModelError("capture trigger at cycle %d comes %d cycles after a status word"
                             % (cycle, cycle - last[1]))
        return True


    # Despreader and decoder

    def despread(self, packet, value_i, cycle):
        config = packet.config
        feedback = ((packet.scrambler >> 14) ^ (packet.scrambler >> 13)) & 1
        packet.scrambler = ((packet.scrambler << 1) | feedback) & 0x7FFF
        packet.coded_sum += -value_i if feedback else value_i
        packet.pulses += 1
        if packet.pulses % config.burst_length:
            return
        soft = max(-16, min(15, rnd(packet.coded_sum, config.soft_shift)))
        packet.coded_sum = 0
        packet.softs.append(soft)
        packet.soft_bits.append(soft)
        if len(packet.softs) < 2:
            return
        soft0, soft1 = packet.softs
        packet.softs = []
        packet.viterbi.step(soft0, soft1)
        if packet.section == "phr":
            if len(packet.viterbi.decisions) == 25:
                self.finish_phr(packet, cycle)
        else:
            packet.psdu_steps += 1
            self.psdu_progress(packet, cycle)

    def finish_phr(self, packet, cycle):
        bits = packet.viterbi.traceback(24, 0)[:19]
        outcome, header = phr_check(bits)
        packet.phr_bits = bits
        packet.phr_outcome = outcome
        packet.phr_cycle = cycle
        write_cycle = cycle + PHR_LATENCY
        value = sum(bit << index for index, bit in enumerate(header))
        packet.phr_value = value
        phr_only = outcome == "error" or (value >> 2) & 0x3FF == 0

        # The check keeps its schedule while the previous packet is still being decoded, but the PHR word follows
        # that packet's status word
        write_cycle = max(write_cycle, self.earlier_end(packet) + 1)

        # A packet that ends with its PHR ends at its check's result, which close_phr_only handles
        if phr_only:
            packet.phr_timing = PhrTiming(cycle + DECISION_DELAY)
        if outcome == "error":
            return
        packet.length = (value >> 2) & 0x3FF
        packet.header = value
        burst = packet.config.burst_length
        if packet.length == 0:
            packet.total_pulses = 2 * burst * 25
            return
        packet.total_pulses = 2 * burst * (25 + 8 * packet.length + 6)
        if outcome == "corrected":
            packet.flags |= STATUS_PHR_CORRECTED
        if not packet.capture:
            self.fifo.append(["phr", write_cycle, value, packet])
        packet.section = "psdu"
        packet.viterbi = Viterbi()

    def psdu_progress(self, packet, cycle):
        total = 8 * packet.length + 6
        written = packet.psdu_steps
        viterbi = packet.viterbi
        if written == total:
            packet.last_pulse_cycle = cycle
            packet.stop_cycle = cycle
            bits = viterbi.traceback(total - 1, packet.decoded_steps)
            bits = bits[:len(bits) - 6]

            # The final traceback runs after a periodic one that was started just before it
            end_cycle = max([cycle + END_LATENCY] + [write + 1 for write, _ in packet.chunks])
            self.release_bits(packet, bits, end_cycle, final=True)
            packet.decoded_steps = total
            self.end_packet(packet, end_cycle, 0)
        elif written == packet.decoded_steps + 256:
            start = packet.decoded_steps
            bits = viterbi.traceback(start + 255, start)[:192]
            self.release_bits(packet, bits, cycle + CHUNK_LATENCY, final=False)
            self.margins.append(("chunk", cycle))
            packet.decoded_steps = start + 192

    def release_bits(self, packet, bits, write_cycle, final):
        octets = pack_octets(bits)
        packet.octets += octets
        if packet.capture:
            return
        packet.chunks.append((write_cycle, len(octets)))

        # Pack four octets a word and pad the last word of the packet
        while len(packet.octets) - packet.words_written * 4 >= 4 or \
                (final and len(packet.octets) > packet.words_written * 4):
            start = packet.words_written * 4
            group = packet.octets[start:start + 4]
            value = sum(octet << (8 * index) for index, octet in enumerate(group))
            self.fifo.append(["data", write_cycle, value, packet, len(group)])
            packet.words_written += 1

    def end_packet(self, packet, cycle, flags):
        if packet.ended:
            return
        packet.ended = True
        packet.end_cycle = cycle
        packet.flags |= flags
        if packet.capture:
            packet.flags |= STATUS_CAPTURE
        self.fifo.append(["status", cycle, None, packet, packet.flags, packet.number])

    def close_phr_only(self, packet, cycle):
        # End a packet with its PHR check's result, its PHR word and status word following in fixed cycles, or behind
        # the status word of the packet before it while that one is still being decoded
        packet.stop_cycle = cycle
        status_cycle = self.close_after_tail(packet, cycle + STATUS_WRITE_DELAY - 1) + 1
        if packet.phr_outcome == "error":
            self.end_packet(packet, status_cycle, STATUS_PHR_ERROR)
            return
        if packet.phr_outcome == "corrected":
            packet.flags |= STATUS_PHR_CORRECTED
        if not packet.capture:
            self.fifo.append(["phr", status_cycle - 1, packet.phr_value, packet])
        self.end_packet(packet, status_cycle, 0)

    def earlier_end(self, packet):
        """Cycle of the last status word of the packets accepted before `packet`, -1 if there is none."""
        ends = [other.end_cycle for other in self.packets[:self.packets.index(packet)] if other.end_cycle is not None]
        return max(ends, default=-1)

    def close_after_tail(self, packet, cycle):
        """Cycle from which a close at `cycle` can be written, behind the status word of an earlier packet.

        The close waits in the receive control's holding register, which holds one. A second close behind the same
        status word would be lost and counted, which the model does not follow.
        """
        end = self.earlier_end(packet)
        if end < cycle:
            return cycle
        if self.waiting_closes.get(end) not in (None, packet.number):
            raise ModelError("packets %d and %d both close behind the status word at cycle %d"
                             % (self.waiting_closes[end], packet.number, end))
        self.waiting_closes[end] = packet.number
        packet.close_waited = True
        return end + 1

    def write_status(self, cycle, flags, number, inside=None):
        entry = ["status", cycle, None, None, flags, number]
        self.fifo.append(entry)
        if inside is not None:
            self.no_set_inside[id(entry)] = inside

    # FIFO, status words and the output stream

    def build_stream(self):
        # A packet's status word goes before a no_set word of the same cycle
        self.fifo.sort(key=lambda entry: (entry[1], entry[0] == "status" and entry[3] is None))
        stall = [(word >> 20) & 1 for word in self.case.stimulus]
        self.apply_resets(stall)
        self.apply_overflow(stall)
        events = sorted(self.status_events)
        stream = [(0, 0x40000003), (0, 0), (1, 0)]
        for cycle, response in self.read_responses:
            if cycle < 0:
                stream += words_with_last(response)
        late_responses = [(cycle, response) for cycle, response in self.read_responses if cycle >= 0]

        # Assign counter events to the next status word
        event_index = 0
        for entry in self.fifo:
            if entry[0] != "status" or id(entry) in self.flushed:
                continue
            cycle = entry[1]
            replaced = 0
            framing = 0
            while event_index < len(events) and events[event_index][0] <= cycle:
                kind = events[event_index][1]
                if kind == "replaced":
                    replaced += 1
                else:
                    framing = 1
                self.margins.append(("event-status", events[event_index][0], cycle))
                event_index += 1
            packet = entry[3]
            flags = packet.flags if packet is not None else entry[4]
            flags |= STATUS_CHEST_FRAMING if framing else 0
            octets = 0
            if packet is not None and not packet.capture:
                octets = packet.delivered_octets()
            lost = self.lost_statuses.get(id(entry), 0)
            value = flags | (min(replaced, 15) << 8) | (min(lost, 15) << 12) | ((octets & 0x7FF) << 16)
            value |= (entry[5] & 31) << 27
            entry[2] = value

        # Build the stream packets from the FIFO words
        packet_words = []
        current = []
        start_cycle = None
        for entry in self.fifo:
            if entry[0] == "lost" or id(entry) in self.flushed:
                continue
            kind, cycle = entry[0], entry[1]
            if kind == "report":
                if current:
                    raise ModelError("fabric reset report inside an open packet")
                packet_words.append((cycle, cycle, [FABRIC_RESET_REPORT, 0, 0]))
                continue
            if not current:
                start_cycle = cycle
                if kind == "phr":
                    current.append(0x10000000 | entry[2])
                    continue
                if kind == "record":
                    current.append(0x20000000)
                if kind == "status":
                    current.append(0x30000000)
            if kind == "record":
                current += [(entry[2] >> 32) & 0xFFFFFFFF, entry[2] & 0xFFFFFFFF]
            elif kind == "data":
                current.append(entry[2])
            elif kind == "phr":
                raise ModelError("PHR word inside an open packet")
            elif kind == "status":
                current.append(entry[2])
                packet_words.append((start_cycle, cycle, current))
                current = []
        if current:
            raise ModelError("FIFO ends inside a packet")

        for start, end, words in packet_words:
            while late_responses and late_responses[0][0] < start:
                stream += words_with_last(late_responses.pop(0)[1])
            for cycle, response in late_responses:
                if start - 200 < cycle < end + 200:
                    raise ModelError("read response at cycle %d meets a packet output at %d..%d" % (cycle, start, end))
            stream += words_with_last(words)
        for cycle, response in late_responses:
            stream += words_with_last(response)
        self.stream = stream
        return stream

    def apply_resets(self, stall):
        """Flush the words of the packets that a fabric reset meets, and place its report.

        Every packet whose SOP was accepted before the reset loses each word that has not left: the tail still being
        decoded, a close held behind it and the packet in progress. The case must hold fab_out_stall from before the
        first word of those packets until after the flush, with every earlier word drained before the stall, so that
        the stream does not depend on drain timing.
        """
        self.flushed = set()
        for cycle, length in self.fabric_resets:
            end = flush_end(cycle, length)
            start = cycle
            while start > 0 and stall[start - 1]:
                start -= 1
            if not all(stall[cycle:end + FLUSH_MARGIN]):
                raise ModelError("fabric reset at cycle %d without fab_out_stall until %d" % (cycle, end + FLUSH_MARGIN))

            # Keep SOPs clear of the flush, so that each is surely before or after it
            for packet in self.packets:
                if cycle - FLUSH_SOP < packet.sop_cycle <= end + FLUSH_MARGIN:
                    raise ModelError("SOP at cycle %d meets the fabric reset at cycle %d" % (packet.sop_cycle, cycle))
            for kind, *values in self.margins:
                if kind == "no_set" and start - FLUSH_DRAINED <= values[0] <= end + FLUSH_MARGIN:
                    raise ModelError("skipped SOP at cycle %d meets the fabric reset at cycle %d" % (values[0], cycle))

            # Drop the packets with words still to come, none of which may have left before the stall
            for packet in self.packets:
                if packet.sop_cycle >= cycle:
                    continue
                words = [entry for entry in self.fifo if len(entry) > 3 and entry[3] is packet]
                if packet.ended and all(entry[1] < start - FLUSH_DRAINED for entry in words):
                    continue
                early = [entry[1] for entry in words if entry[1] < min(start + FLUSH_MARGIN, cycle)]
                if early:
                    raise ModelError("packet %d writes a word at cycle %d, which may leave before the fabric reset at "
                                     "cycle %d" % (packet.number, early[0], cycle))
                packet.cut = True
                self.flushed.update(id(entry) for entry in words)
                for entry in words:
                    if entry[1] >= cycle:
                        entry[0] = "dropped"
            kept = [entry[1] for entry in self.fifo if id(entry) not in self.flushed and
                    start - FLUSH_DRAINED <= entry[1] <= end + FLUSH_MARGIN]
            if kept:
                raise ModelError("a word written at cycle %d is neither out nor flushed at the fabric reset at cycle %d"
                                 % (kept[0], cycle))

            # The next status word written takes the counts of replaced sets and framing errors, unless the flush
            # drops it
            before = [entry[1] for entry in self.fifo if entry[0] == "status" and id(entry) not in self.flushed and
                      entry[1] < cycle]
            after = [entry[1] for entry in self.fifo if id(entry) in self.flushed] + [end]
            for event, kind in self.status_events:
                if max(before, default=-1) < event <= max(after) + FLUSH_DRAINED:
                    raise ModelError("%s event at cycle %d meets the fabric reset at cycle %d" % (kind, event, cycle))
            self.fifo.append(["report", cycle, None, None])
        self.fifo.sort(key=lambda entry: (entry[1], entry[0] == "status" and entry[3] is None))

    def apply_overflow(self, stall):
        # Follow the words held on the fabric side while fab_out_ready is low
        held = []
        waiting = []
        drain_time = 0.0
        headless = set()
        self.packet_of = {}
        self.lost_statuses = {}
        self.status_waited = set()

        def level():
            # The stream output register and the FIFO's read register hold two words outside the FIFO
            return max(len(held) - 2, 0)

        def advance(until):
            nonlocal drain_time
            while held and drain_time <= until:
                held_cycle, words = held[0][:2]
                ready_cycle = max(drain_time, held_cycle + DRAIN_LATENCY)
                ready_cycle = next_unstalled(stall, ready_cycle)
                if ready_cycle > until:
                    break
                held.pop(0)
                drain_time = ready_cycle + words * FABRIC_PERIOD
                # Status words held in the core for lack of room go first when a place frees
                while waiting and level() < FIFO_DEPTH:
                    held.append((ready_cycle, 2, id(waiting.pop(0))))

        # A no_set word that arises while a packet owns the output follows that packet's status word
        owners = set()
        deferred = {}
        order = []
        queue = list(self.fifo)
        while queue:
            entry = queue.pop(0)
            cycle = entry[1]
            advance(cycle)
            kind = entry[0]
            if kind == "dropped":
                continue
            if kind == "report":
                # The flush empties the FIFO, which must hold only words of the packets that the reset drops
                if waiting or any(held_entry[2] not in self.flushed for held_entry in held):
                    raise ModelError("the fabric reset at cycle %d flushes words that should leave" % cycle)
                held.clear()
                owners = {owner for owner in owners if not self.packet_of[owner].cut}
                order.append(entry)
                continue
            inside = self.no_set_inside.get(id(entry))
            if inside is not None and id(inside) in owners:
                deferred.setdefault(id(inside), []).append(entry)
                continue
            order.append(entry)
            if kind in ("phr", "data", "record"):
                packet = entry[3]
                self.packet_of[id(packet)] = packet
                if waiting or level() >= FIFO_DEPTH - 1 or (kind == "data" and id(packet) in headless):
                    entry[0] = "lost"
                    packet.flags |= STATUS_OVERFLOW
                    packet.lost_octets += entry[4] if kind == "data" else 0
                    if kind == "phr":
                        headless.add(id(packet))
                    self.margins.append(("overflow", cycle))
                    continue
                held.append((cycle, 1 if kind != "record" else 2, id(entry)))
                owners.add(id(packet))
                continue
            if entry[3] is not None:
                owners.discard(id(entry[3]))
                for waiting_entry in reversed(deferred.pop(id(entry[3]), [])):
                    waiting_entry[1] = cycle
                    queue.insert(0, waiting_entry)
            if waiting or level() >= FIFO_DEPTH:
                # The core holds up to five status words; one more is lost and counted in the next one written
                if len(waiting) < STATUS_QUEUE:
                    waiting.append(entry)
                    self.status_waited.add(id(entry))
                else:
                    entry[0] = "lost"
                    first = id(waiting[0])
                    self.lost_statuses[first] = self.lost_statuses.get(first, 0) + 1
                self.margins.append(("overflow", cycle))
                continue
            held.append((cycle, 2, id(entry)))
        advance(float("inf"))
        self.fifo = order
        if waiting or deferred:
            raise ModelError("status words still wait at the end of the stimulus")


class CorePacketConfig:
    def __init__(self, config, fingers):
        self.__dict__.update(config.__dict__)
        self.fingers = fingers


def next_unstalled(stall, cycle):
    index = int(math.ceil(cycle))
    while 0 <= index < len(stall) and stall[index]:
        index += 1
    return max(cycle, index)


def fabric_resets(stimulus):
    """Cycles and lengths, in fabric_clk cycles, of the fabric resets that the stimulus starts."""
    resets = []
    for cycle, word in enumerate(stimulus):
        length = (word >> FABRIC_RESET_LENGTH_SHIFT) & 7
        if not (word >> FABRIC_RESET_BIT) & 1:
            if length:
                raise ModelError("stimulus line %d has a fabric reset length without its start bit" % cycle)
            continue
        if length < 2:
            raise ModelError("fabric reset at cycle %d lasts %d fabric_clk cycles, fewer than 2" % (cycle, length))
        resets.append((cycle, length))
    return resets


def flush_end(cycle, length):
    return cycle + int(math.ceil((length + FLUSH_EDGES) * FABRIC_PERIOD))


def words_with_last(words):
    return [(1 if index == len(words) - 1 else 0, value) for index, value in enumerate(words)]


# Trace output

TRACE_HEADER = ("cycle s0_valid s0_sop s0_i s0_q P F mu row_type wrap dl_row delays comb_valid comb_type comb_i comb_q "
                "e_phase e_timing carrier_out timing_out carrier_ctrl timing_ctrl")


def write_trace(path, rows):
    with open(path, "w") as handle:
        handle.write(TRACE_HEADER + "\n")
        for (cycle, s0, phase, fraction, row, comb_valid, comb_on, comb_i, comb_q, e_phase, e_timing, carrier_out,
             timing_out, carrier_ctrl, timing_ctrl) in rows:
            if s0 is None:
                s0_text = "0 0 0 0"
            else:
                s0_text = "1 %d %d %d" % (0 if s0[2] is None else 1, s0[0], s0[1])
            if row is None:
                row_text = "- - - - -"
            else:
                mu, type_on, wrap, dl_row, effective = row
                row_text = "%d %s %d %d %s" % (mu, "O" if type_on else "M", wrap, dl_row,
                                               ",".join(str(value) for value in effective))
            handle.write("%d %s %06x %04x %s %d %s %d %d %d %d %d %d %d %d\n" % (
                cycle, s0_text, phase, fraction, row_text, comb_valid, "O" if comb_on else "M", comb_i, comb_q,
                e_phase, e_timing, carrier_out, timing_out, carrier_ctrl, timing_ctrl))


def run_case(case, trace=None):
    receiver = Receiver(case, trace=trace)
    receiver.run()
    return receiver


def main():
    parser = argparse.ArgumentParser(
        description="Run the Zeravshan-RX model on a case folder and compare with its expected.hex.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""trace columns, one line per core_clk cycle:
  cycle        cycle number (stimulus line c is at the port in cycle c and in S0 in cycle c + 1)
  s0_valid     S0 holds a valid sample
  s0_sop       S0 holds an accepted SOP sample
  s0_i s0_q    sample in S0
  P            carrier phase register in this cycle (hex), used for the sample in S0
  F            timing NCO fraction register in this cycle (hex)
  mu           mu of the row formed at the Farrow stage in this cycle (S0 + 2), or '-'
  row_type     type of that row, O on time or M mid-pulse
  wrap         wrap carried by that row (1 forward, -1 backward, 0 none)
  dl_row       delay-line row that the row is written to (in cycle S0 + 7)
  delays       effective delay of each finger for that row (finger 0 first)
  comb_valid   the round and saturate register holds a valid row in this cycle (S0 + 13)
  comb_type    its row type
  comb_i comb_q  its combined value (held through bubbles)
  e_phase e_timing  errors of that row when applied to the loop filters, else 0
  carrier_out timing_out    loop filter outputs after the latest applied error
  carrier_ctrl timing_ctrl  NCO control registers in this cycle
""")
    parser.add_argument("--case", required=True, help="case name under tests/cases or a folder")
    parser.add_argument("--trace", help="write the per-cycle loop-path trace to this file")
    parser.add_argument("--write", help="write the output stream to this file in the form of expected.hex")
    arguments = parser.parse_args()
    folder = arguments.case
    if not os.path.isdir(folder):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", arguments.case)
    print("model: running %s" % folder)
    receiver = run_case(load_case(folder), trace=arguments.trace)
    expected_path = os.path.join(folder, "expected.hex")
    stream = [(last << 32) | data for last, data in receiver.stream]
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.writelines("%09x\n" % word for word in stream)
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)
        if expected != stream:
            print("model: output differs from expected.hex (%d words against %d)" % (len(stream), len(expected)))
            return 1
        print("model: %d output words match expected.hex" % len(stream))
    else:
        print("model: %d output words" % len(stream))
    return 0


if __name__ == "__main__":
    sys.exit(main())
