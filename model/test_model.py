# Zeravshan-RX model self-tests

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import zrx_model as model  # noqa: E402
import zrx_transmitter as tx  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def decode(bits, flips=()):
    coded = tx.conv_encode(bits)
    softs = [12 if bit == 0 else -13 for bit in coded]
    for index in flips:
        softs[index] = -softs[index]
    viterbi = model.Viterbi()
    for step in range(len(coded) // 2):
        viterbi.step(softs[2 * step], softs[2 * step + 1])
    return viterbi.traceback(len(coded) // 2 - 1, 0)[:len(bits)]


def check_equal(actual, expected):
    if actual != expected:
        raise AssertionError("%d of %d values differ" % (sum(1 for a, b in zip(actual, expected) if a != b),
                                                         len(expected)))


# Convolutional code

def test_round_trip():
    rng = np.random.default_rng(20)
    bits = [int(bit) for bit in rng.integers(0, 2, size=300)]
    check_equal(decode(bits), bits)


def test_round_trip_corrects_spread_errors():
    rng = np.random.default_rng(21)
    bits = [int(bit) for bit in rng.integers(0, 2, size=300)]
    check_equal(decode(bits, flips=(5, 60, 130, 222, 400)), bits)


@pytest.mark.xfail(strict=True, reason="deliberately wrong input: one expected bit is flipped")
def test_round_trip_flipped_expected_bit():
    rng = np.random.default_rng(20)
    bits = [int(bit) for bit in rng.integers(0, 2, size=300)]
    expected = list(bits)
    expected[17] ^= 1
    check_equal(decode(bits), expected)


def test_encoder_generators():
    coded = tx.conv_encode([1])
    generator0 = [int(bit) for bit in format(0o133, "07b")]
    generator1 = [int(bit) for bit in format(0o171, "07b")]
    assert coded[0::2] == generator0
    assert coded[1::2] == generator1


def test_pack_octets_least_significant_first():
    assert model.pack_octets([1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1]) == [0x01, 0x82]


# PHR SECDED

@pytest.mark.parametrize("flips, outcome", [
    ((), "ok"),
    ((18,), "corrected"),
    ((4,), "corrected"),
    ((13,), "corrected"),
    ((15,), "corrected"),
    ((2, 9), "error"),
    ((0, 1, 12), "error"),
])
def test_phr_table(flips, outcome):
    bits = tx.phr_bits(0x2A5, rate=2, ranging=1)
    received = list(bits)
    for index in flips:
        received[index] ^= 1
    result, header = model.phr_check(received)
    assert result == outcome
    if outcome != "error":
        assert header == bits[:13]


def test_phr_uncorrectable_syndrome():
    bits = tx.phr_bits(5)
    received = list(bits)
    for index in (0, 1, 11):
        received[index] ^= 1
    syndrome_positions = [model.HEADER_POSITIONS[index] for index in (0, 1, 11)]
    assert syndrome_positions[0] ^ syndrome_positions[1] ^ syndrome_positions[2] not in model.HEADER_POSITIONS
    assert model.phr_check(received)[0] == "error"


# Carrier NCO

def test_sine_table():
    assert len(model.SINE_TABLE) == 128
    assert model.SINE_TABLE[0] == 3
    assert model.SINE_TABLE[127] == 511
    assert all(a <= b for a, b in zip(model.SINE_TABLE, model.SINE_TABLE[1:]))


def test_phasor_quadrants():
    for quadrant in range(4):
        phase = (quadrant << 22) | (37 << 15)
        cos, sin = model.phasor(phase)
        angle = 2 * math.pi * (phase + (1 << 14)) / (1 << 24)
        assert abs(cos - 511 * math.cos(angle)) < 2
        assert abs(sin - 511 * math.sin(angle)) < 2


def test_derotate_removes_phase():
    phase = 3 << 21
    angle = 2 * math.pi * phase / (1 << 24)
    i = round(100 * math.cos(angle))
    q = round(100 * math.sin(angle))
    derot_i, derot_q = model.derotate(i, q, phase)
    assert abs(derot_i - 200) <= 2
    assert abs(derot_q) <= 2


def test_farrow_is_linear_in_a_ramp():
    assert model.farrow(0, 100, 200, 300, 512) == 150
    assert model.farrow(0, 100, 200, 300, 0) == 100


# Allocation

def test_allocation_delays_count_from_latest_tap():
    taps = [(0, 0)] * 256
    taps[40] = (1000, 0)
    taps[44] = (0, 500)
    taps[50] = (300, 0)
    fingers = model.allocate(taps, 3)
    assert fingers[0] == (10, 1000, 0)
    assert fingers[1] == (6, 0, 500)
    assert fingers[2] == (0, 300, 0)
    assert fingers[3:] == [(0, 0, 0)] * (model.NUM_FINGERS - 3)


# Receiver

def small_case(seed=30):
    builder = gen_cases.CaseBuilder("small", 4000, seed)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    burst = gen_cases.data_burst(builder, 1000, 24, noise=3.0)
    builder.burst_estimate(100, burst)
    builder.build()
    return builder, burst


def test_clean_packet_decodes_to_its_psdu():
    builder, burst = small_case()
    packet = builder.receiver.packets[0]
    assert packet.flags == 0
    assert packet.octets == burst.expected_psdu
    stream = builder.receiver.stream
    assert stream[:3] == [(0, 0x40000003), (0, 0), (1, 0)]
    assert stream[3] == (0, 0x10000000 | (24 << 2))
    assert len(stream) == 3 + 1 + 6 + 1
    assert stream[-1] == (1, (1 << 27) | (24 << 16))


def test_loop_latency_is_18(tmp_path):
    builder = gen_cases.case_workload()
    trace = tmp_path / "trace.txt"
    model.run_case(builder.case, trace=str(trace))
    sop_cycle = None
    change_cycle = None
    with open(trace) as handle:
        columns = handle.readline().split()
        for line in handle:
            values = dict(zip(columns, line.split()))
            if sop_cycle is None and values["s0_sop"] == "1":
                sop_cycle = int(values["cycle"])
            if sop_cycle is not None and values["carrier_ctrl"] != "0":
                change_cycle = int(values["cycle"])
                break
    assert change_cycle - sop_cycle == model.LOOP_LATENCY == 18


def test_stage_and_lead_rule():
    builder = gen_cases.case_lead()
    no_set = [word for last, word in builder.receiver.stream if word == 0x30000000]
    assert len(no_set) == 1
    assert builder.receiver.stage_cycles[0][1] - builder.receiver.stage_cycles[0][0] == 400


@pytest.mark.parametrize("name", ["pairing", "window", "lead", "errors", "drop_count", "fabric_flush"])
def test_committed_case_matches_generator(name):
    folder = os.path.join(CASES_DIR, name)
    if not os.path.isdir(folder):
        pytest.fail("case folder %s is missing" % folder)
    builder = gen_cases.CASES[name]()
    expected = model.read_hex(os.path.join(folder, "expected.hex"))
    stimulus = model.read_hex(os.path.join(folder, "stimulus.hex"))
    assert stimulus == builder.case.stimulus
    assert expected == [(last << 32) | data for last, data in builder.receiver.stream]


def test_phr_check_result_waits_for_decision_writes():
    # Last PHR pulse at cycle 0, then a pulse every two cycles with B = 2
    timing = model.PhrTiming(model.DECISION_DELAY)
    for cycle in range(2, 60, 2):
        timing.pulse(99 + cycle // 2, cycle, 2)
    for cycle in range(60):
        timing.advance(cycle)
    assert sorted(timing.writes)[:3] == [20, 28, 36]
    assert timing.result == 46
    assert timing.tracks(46) and not timing.tracks(47)


def test_phr_only_packet_tracks_until_its_check():
    builder = gen_cases.case_errors()
    packet, capture = builder.receiver.packets[7:9]
    timing = gen_cases.check_phr_only(builder, packet, capture)
    assert timing.result - packet.sop_cycle == 258
    assert timing.pulses == 23
    packet.phr_timing = None
    with pytest.raises(model.ModelError):
        gen_cases.check_phr_only(builder, packet, capture)


def test_capture_follows_phr_check_at_shortest_gap():
    builder = gen_cases.case_errors()
    packet, capture = builder.receiver.packets[7:9]
    timing = packet.phr_timing
    assert gen_cases.phr_check_cycle(packet.sop_cycle) == timing.result
    assert capture.sop_cycle - timing.result == 3
    assert timing.result + 1 in builder.receiver.config_applied
    records = [entry[1] for entry in builder.receiver.fifo if entry[0] == "record"]
    assert records[0] == capture.sop_cycle + 1 + gen_cases.CAPTURE_TRIGGER
    capture.sop_cycle += 1
    with pytest.raises(model.ModelError):
        gen_cases.check_phr_only(builder, packet, capture)


def test_sop_after_apply_keeps_arm_for_later(monkeypatch):
    # A SOP in the cycle after the apply starts a data packet, since the arm is still on its way
    monkeypatch.setattr(gen_cases, "CAPTURE_GAP", gen_cases.CAPTURE_GAP - 1)
    with pytest.raises(model.ModelError, match="packet flags"):
        gen_cases.case_errors()


def test_capture_trigger_waits_for_status_drain(monkeypatch):
    monkeypatch.setattr(gen_cases, "CAPTURE_TRIGGER", model.DRAIN_LIMIT - 1)
    with pytest.raises(model.ModelError, match="after a status word"):
        gen_cases.case_errors()


def test_model_reads_case_folder():
    folder = os.path.join(CASES_DIR, "pairing")
    receiver = model.run_case(model.load_case(folder))
    expected = model.read_hex(os.path.join(folder, "expected.hex"))
    assert expected == [(last << 32) | data for last, data in receiver.stream]


def lagged_case(cfo, lag=998, seed=31):
    builder = gen_cases.CaseBuilder("lagged", 5000, seed)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    burst = gen_cases.data_burst(builder, 1500, 24, carrier_step=gen_cases.CARRIER_300KHZ, noise=3.0)
    builder.burst_estimate(1500 - 1254, burst, lag=lag, cfo=cfo)
    receiver = model.Receiver(model.CaseInput(builder.config, builder.stimulus(), builder.chest))
    try:
        receiver.run()
    except model.ModelError:
        pass
    return receiver.packets[0], burst


def test_estimate_phase_reference_starts_the_carrier():
    packet, burst = lagged_case(cfo=gen_cases.CARRIER_300KHZ)
    assert packet.flags == 0
    assert packet.octets == burst.expected_psdu


def test_estimate_without_its_offset_loses_the_packet():
    packet, burst = lagged_case(cfo=0)
    assert packet.octets != burst.expected_psdu


def framing_case(beats_before):
    builder = gen_cases.CaseBuilder("framing", 5000, 32)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    burst = gen_cases.data_burst(builder, 2500, 24, noise=3.0)
    taps = burst.estimate_taps(builder.sample_at(100))
    builder.add_beats(100, beats_before(tx.estimate_beats(taps, gen_cases.ENGINE_CFO)))
    builder.burst_estimate(1000, burst)
    builder.build()
    framing = [kind for _, kind in builder.receiver.status_events if kind == "framing"]
    return builder, burst, framing


def test_resumed_estimate_is_dropped():
    builder, burst, framing = framing_case(lambda beats: beats[60:])
    assert len(framing) == 1
    assert len(builder.receiver.stage_cycles) == 1
    assert builder.receiver.packets[0].octets == burst.expected_psdu
    assert builder.receiver.stream[-1][1] & model.STATUS_CHEST_FRAMING


def test_unterminated_estimate_drops_beats_to_chest_last():
    builder, burst, framing = framing_case(lambda beats: [(0, data) for _, data in beats[:60]] + beats)
    assert len(framing) == 1
    assert len(builder.receiver.stage_cycles) == 1
    assert builder.receiver.packets[0].octets == burst.expected_psdu


def test_finger_reads_at_delay_64_across_a_forward_wrap():
    builder = gen_cases.case_window()
    assert builder.receiver.longest_delay == 64


def test_lost_status_words_are_counted():
    builder = gen_cases.case_config()
    counts = [(data >> 12) & 15 for last, data in builder.receiver.stream if last]
    assert counts.count(3) == 1
    assert sum(counts) == 3


def test_status_words_leave_in_event_order():
    builder = gen_cases.case_capture_stall()
    receiver = builder.receiver
    packets = receiver.packets[11:15]
    skips = [0, packets[2].sop_cycle - 3, packets[3].sop_cycle + 3]
    gen_cases.check_event_order(builder, packets, skips, stalled=True)

    # Swap the no_set word of the SOP skipped during a PHR with the abort status after it
    stream = list(receiver.stream)
    aborted = receiver.packets[12].number & 31
    index = next(k for k, (last, word) in enumerate(stream) if word == (aborted << 27) | model.STATUS_NO_SET)
    close = next(k for k, (last, word) in enumerate(stream) if last and word >> 27 == aborted and word & 4)
    stream[index - 1:index + 1], stream[close - 1:close + 1] = stream[close - 1:close + 1], stream[index - 1:index + 1]
    receiver.stream = stream
    with pytest.raises(model.ModelError, match="event order"):
        gen_cases.check_event_order(builder, packets, skips, stalled=True)


# SOPs that meet a packet's end

def abort_case(before_result, seed=33):
    builder = gen_cases.CaseBuilder("abort", 4500, seed)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    rng = np.random.default_rng(seed)
    empty, aborting = gen_cases.abort_before_check(builder, 1500, rng, gen_cases.data_channel(rng), before_result)
    builder.build()
    first, second = builder.receiver.packets
    return builder, first, second, gen_cases.phr_check_cycle(1500)


def status_packets(stream):
    return [(stream[index - 1][1], data) for index, (last, data) in enumerate(stream) if last and index > 0]


def test_sop_before_phr_result_aborts_packet_without_phr_word():
    builder, first, second, result = abort_case(1)
    assert first.phr_cycle < second.sop_cycle == result - 1
    assert first.flags == model.STATUS_ABORTED
    assert not any(entry[0] == "phr" and entry[3] is first for entry in builder.receiver.fifo)
    assert (0x30000000, (first.number << 27) | model.STATUS_ABORTED) in status_packets(builder.receiver.stream)
    assert second.flags == 0


def test_sop_in_cycle_of_phr_result_ends_packet_with_its_check():
    builder, first, second, result = abort_case(0)
    assert second.sop_cycle == result
    assert first.flags == 0
    assert first.end_cycle == result + model.STATUS_WRITE_DELAY
    assert (0x10000000, first.number << 27) in status_packets(builder.receiver.stream)
    with pytest.raises(model.ModelError, match="not aborted after its PHR"):
        gen_cases.check_abort_before_check(builder, first, second)


def test_sop_with_last_phr_pulse_takes_no_pulse_of_the_old_packet():
    # The last PHR pulse is at the combiner output in the SOP cycle, so the PHR is never complete
    builder, first, second, result = abort_case(1 + 45)
    assert first.phr_cycle is None and first.phr_timing is None
    assert first.flags == model.STATUS_ABORTED
    assert first.pulses == 2 * 2 * 25 - 1


def test_abort_before_phr_word_of_a_packet_with_psdu_is_refused():
    builder = gen_cases.CaseBuilder("early_abort", 4500, 34)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    first = gen_cases.data_burst(builder, 1500, 20, noise=3.0)
    builder.burst_estimate(1500 - 1254, first)
    second = gen_cases.data_burst(builder, gen_cases.phr_check_cycle(1500) + 20, 4, noise=3.0)
    builder.burst_estimate(1500 - 300 - 254, second)
    with pytest.raises(model.ModelError, match="before the PHR word"):
        builder.build()


def test_rows_keep_the_old_phase_until_following_starts():
    builder = gen_cases.case_errors()
    receiver = builder.receiver
    phr_only, capture, empty, aborting = receiver.packets[7:11]
    follows = [cycle for cycle, kind, _ in receiver.phase_steps if kind == "follow"]
    sops = [cycle for cycle, kind, _ in receiver.phase_steps if kind == "sop"]
    assert phr_only.phr_timing.result + 1 in follows
    assert capture.sop_cycle in sops and aborting.sop_cycle in sops
    assert not any(empty.sop_cycle < cycle <= aborting.sop_cycle for cycle in follows)


def kept_phase_case(lags, seed=12):
    builder = gen_cases.CaseBuilder("channel", 6500, seed)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers(mu_init=gen_cases.EARLY_MU_HIGH))
    builder.config_late = gen_cases.write_command(0x00, gen_cases.data_registers(
        ctrl=0x3, mu_init=gen_cases.EARLY_MU_HIGH, trigger=gen_cases.EARLY_TRIGGER))
    kept = gen_cases.kept_phase_packets(builder, 1500, np.random.default_rng([seed, 2]), lags)
    builder.build()
    return builder, kept


def test_kept_phase_lags_turn_the_old_phase_half_a_turn():
    first, kept = kept_phase_case((0, 0))
    lags = gen_cases.kept_phase_lags(first, kept, (0, 0))
    builder, kept = kept_phase_case(lags)
    figures = dict(gen_cases.check_kept_phase(builder, kept, first.receiver))
    assert abs(float(figures["kept_abort_step_degrees"]) - 180.0) < 11.25
    assert abs(float(figures["kept_follow_step_degrees"]) - 180.0) < 11.25
    assert figures["kept_abort_wrong_bits"] >= gen_cases.EARLY_BITS // 2
    assert figures["kept_records_changed_from_lag_0"] > 0

    # The untuned run has its steps elsewhere and its records equal to themselves
    with pytest.raises(model.ModelError, match="phase steps by"):
        gen_cases.check_kept_phase(first, kept, first.receiver)


# Packets that end with their PHR behind a packet still being decoded

def tail_phr_case(length, after=gen_cases.TAIL_PHR_AFTER, seed=35):
    builder = gen_cases.CaseBuilder("tail_phr", 9000, seed)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    trial, = gen_cases.tail_phr_trials(builder, 1500, np.random.default_rng(seed), lengths=(length,), after=after)
    builder.build()
    return builder, trial


def test_phr_check_behind_a_decoding_packet_keeps_its_schedule():
    builder, trial = tail_phr_case(56)
    first, empty, after = builder.receiver.packets
    assert empty.phr_timing.result == gen_cases.phr_check_cycle(empty.sop_cycle) == first.last_pulse_cycle + 312
    assert empty.flags == 0 and after.flags == 0
    gen_cases.check_tail_phr(builder, builder.receiver.packets, [trial], lengths=(56,))
    gen_cases.check_margins(builder, tails=[empty])

    # The PHR word and the status word of B follow A's status word
    kinds = [(entry[0], entry[3].number) for entry in builder.receiver.fifo if entry[0] != "data"]
    assert kinds == [("phr", 1), ("status", 1), ("phr", 2), ("status", 2), ("phr", 3), ("status", 3)]
    assert (0x10000000, (2 << 27)) in status_packets(builder.receiver.stream)


def test_sop_before_the_result_behind_a_decoding_packet_still_aborts():
    builder, trial = tail_phr_case(40, after=-1)
    first, empty, after = builder.receiver.packets
    assert after.sop_cycle == empty.phr_timing.aborted == gen_cases.phr_check_cycle(empty.sop_cycle) - 1
    assert empty.flags == model.STATUS_ABORTED and empty.stop_cycle == after.sop_cycle
    assert [entry[3].number for entry in builder.receiver.fifo if entry[0] == "status"] == [1, 2, 3]
    with pytest.raises(model.ModelError, match="trial 1"):
        gen_cases.check_tail_phr(builder, builder.receiver.packets, [trial], lengths=(40,))


def test_abort_behind_a_decoding_packet_waits_for_its_status_word():
    # C aborts B during its PHR, 150 cycles after A's last pulse
    builder = gen_cases.CaseBuilder("abort_tail", 9000, 37)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    first = gen_cases.data_burst(builder, 1500, 40, noise=3.0, drift=0.0)
    builder.burst_estimate(1500 - 1254, first)
    last = 1500 + gen_cases.last_pulse_offset(40)
    for sop, length, lead in ((last + 68, 30, 1000), (last + 150, 20, 450)):
        burst = gen_cases.data_burst(builder, sop, length, noise=3.0, drift=0.0)
        builder.burst_estimate(sop - lead - 254, burst)
    builder.build()
    first, second, third = builder.receiver.packets
    assert first.last_pulse_cycle == last and second.phr_timing is None and second.flags == model.STATUS_ABORTED
    assert second.close_waited and second.end_cycle == first.end_cycle + 1 > second.stop_cycle == third.sop_cycle
    assert [entry[3].number for entry in builder.receiver.fifo if entry[0] == "status"] == [1, 2, 3]


def test_final_words_follow_a_periodic_block_started_just_before():
    builder, trial = tail_phr_case(56)
    first = builder.receiver.packets[0]
    words = [entry[2] for entry in builder.receiver.fifo if entry[0] == "data" and entry[3] is first]
    octets = [(word >> (8 * index)) & 0xFF for word in words for index in range(4)][:56]
    assert octets == trial[0].expected_psdu


# Fabric resets that the stimulus places

def flush_case(stall=True, second_offset=gen_cases.FLUSH_SECOND_SOP, reset=113, seed=36):
    builder = gen_cases.CaseBuilder("flush", 9000, seed)
    builder.config = gen_cases.write_command(0x00, gen_cases.data_registers())
    builder.config_late = gen_cases.write_command(0x00, gen_cases.data_registers())
    sop = 1500
    first = gen_cases.data_burst(builder, sop, gen_cases.FLUSH_FIRST_LENGTH, noise=3.0, drift=0.0)
    builder.burst_estimate(sop - 1254, first)
    last = sop + gen_cases.last_pulse_offset(gen_cases.FLUSH_FIRST_LENGTH)
    second = gen_cases.data_burst(builder, last + second_offset, gen_cases.FLUSH_SECOND_LENGTH, noise=3.0, drift=0.0)
    builder.burst_estimate(last - 1000, second)
    builder.fabric_resets[last + reset] = 2
    if stall:
        builder.stall[sop + gen_cases.FLUSH_STALL_LEAD:last + reset + gen_cases.FLUSH_STALL_TAIL] = True
    builder.late_groups[last + reset + gen_cases.FLUSH_RESTORE] = 0
    builder.build()
    return builder


def test_fabric_reset_drops_every_packet_accepted_before_it():
    builder = flush_case()
    first, second = builder.receiver.packets
    assert first.cut and second.cut
    assert builder.receiver.stream == [(0, 0x40000003), (0, 0), (1, 0), (0, 0x40000002), (0, 0), (1, 0)]
    assert builder.receiver.fabric_resets == [(first.last_pulse_cycle + 113, 2)]
    assert int(builder.stimulus()[first.last_pulse_cycle + 113]) >> 24 == 2


def test_fabric_reset_without_a_stall_is_refused():
    with pytest.raises(model.ModelError, match="without fab_out_stall"):
        flush_case(stall=False)


def test_sop_at_the_fabric_reset_is_refused():
    with pytest.raises(model.ModelError, match="meets the fabric reset"):
        flush_case(second_offset=113 + 20)


def test_fabric_reset_shorter_than_two_cycles_is_refused():
    stimulus = [0] * 10
    stimulus[5] = 1 << model.FABRIC_RESET_BIT | 1 << model.FABRIC_RESET_LENGTH_SHIFT
    with pytest.raises(model.ModelError, match="fewer than 2"):
        model.fabric_resets(stimulus)
