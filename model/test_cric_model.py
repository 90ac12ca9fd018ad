import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cric_model as model  # noqa: E402
import gen_taps  # noqa: E402

ONE = 1 << 14


# HELPERS


def old_entry(station, replica, sign=1, gain=ONE, mu=20):
    return model.EngineEntry(station, False, list(replica), sign, [gain] * model.CHANNELS, mu)


def new_entry(station, replica, sign=1, gain=ONE, mu=20):
    return model.EngineEntry(station, True, list(replica), sign, [gain] * model.CHANNELS, mu)


def quiet_adc(frames):
    return [0] * (frames + 8)


def run_scenario(packets, frames, adc=None):
    adc = quiet_adc(frames) if adc is None else adc
    result = model.run(adc, packets, [model.Control(frames, model.ACTION_END, 0)])
    assert not result.warnings, result.warnings
    return result


def events_named(result, name, station=None):
    return [event for event in result.events
            if event.name == name and (station is None or event.station == station)]


def opens_with_delay(result, station):
    return [(event.count, event.detail["delay"]) for event in events_named(result, "open", station)]


def record_of(result, sample):
    matches = [record for record in result.records if record.count == sample]
    assert len(matches) == 1
    return matches[0]


def assign_packet(cnv, station, delay, start, **fields):
    return model.make_packet(cnv, model.assign_bytes(station, 20000, delay, start, **fields))


def timing_packet(cnv, station, delay, fraction, start):
    return model.make_packet(cnv, model.timing_bytes(station, delay, fraction, start))


def unassign_packet(cnv, station, start):
    return model.make_packet(cnv, model.unassign_bytes(station, start))


# NUMBER FORMATS


def test_saturation_limits():
    print("sat16 clips to -32768..32767 and reports the clip")
    assert model.saturate16(32767) == (32767, False)
    assert model.saturate16(32768) == (32767, True)
    assert model.saturate16(-32768) == (-32768, False)
    assert model.saturate16(-32769) == (-32768, True)
    assert model.signed16(0x8000) == -32768
    assert model.signed16(0x7FFF) == 32767
    assert model.signed16(0x1FFFF) == -1


def test_arithmetic_shift_rounds_down():
    print(">>> rounds toward minus infinity")
    assert (-1) >> 4 == -1
    assert (-17) >> 4 == -2
    assert 17 >> 4 == 1


def test_count_comparison_wraps():
    print("F-4: later-than is modulo 2^24 with a half range")
    assert model.is_later(5, 0xFFFFFE)
    assert not model.is_later(0xFFFFFE, 5)
    assert model.is_later((1 << 23) - 1, 0)
    assert not model.is_later(1 << 23, 0)
    assert not model.is_later(7, 7)
    assert model.count_min(0xFFFFF0, 3) == 0xFFFFF0


# ENGINE


def test_one_station_pass_by_pass():
    print("E-5 to E-7: one old station, hand-computed residual, gain and estimate for every pass")
    issues = []
    entry = old_entry(0, [2000, -1000, 3, 30000], sign=-1, mu=10)
    result = model.run_engine([1000, -500, 7, 32767], [entry], issues)
    seen = [issue[3][0] for issue in issues]
    assert [issue[0] for issue in issues] == [0, 6, 12, 18, 24, 30]
    assert seen == [1000, 3000, 2285, 1740, 1325, 1010]
    # pass 1: g = 16384 + ((3000 x -2000) >>> 10) = 16384 - 5860; e = (10524 x -2000) >>> 14 = -1285
    # pass 5: g = 74 + ((1010 x -2000) >>> 10) = -1899; e = (-1899 x -2000) >>> 14 = 231
    assert entry.gains[0] == -1899
    assert entry.estimates[0] == 231
    assert result.output[0] == 769
    assert result.busy == 37


def test_one_station_matches_sequential_reference():
    print("E-7: with one station each pass sees its own last estimate; channel 3 saturates the gain")
    sample = [1000, -500, 7, 32767]
    replica = [2000, -1000, 3, 30000]
    entry = old_entry(0, replica, sign=-1, mu=10)
    result = model.run_engine(sample, [entry])
    for channel in range(model.CHANNELS):
        gain = ONE
        estimate = 0
        for pass_index in range(model.PASSES):
            residual = sample[channel] - estimate
            if pass_index:
                gain = model.sat16(gain + ((residual * -replica[channel]) >> 10))
            estimate = model.sat16((gain * -replica[channel]) >> 14)
        assert entry.gains[channel] == gain
        assert result.output[channel] == model.sat16(sample[channel] - estimate)
    assert result.gain_saturated


@pytest.mark.parametrize("old, new, busy", [
    (1, 0, 37), (0, 1, 40), (8, 0, 54), (0, 8, 57), (2, 1, 40), (1, 7, 56), (3, 2, 41), (6, 0, 42), (0, 0, 0),
])
def test_busy_count(old, new, busy):
    print(f"E-3, E-9: {old} old and {new} new stations give busy count {busy}")
    entries = [old_entry(station, [1, 1, 1, 1]) for station in range(old)]
    entries += [new_entry(old + station, [1, 1, 1, 1]) for station in range(new)]
    assert model.run_engine([0, 0, 0, 0], entries).busy == busy


def test_issue_order_old_then_new():
    print("E-2: old stations ascending, then opening stations ascending")
    entries = [new_entry(2, [0] * 4), old_entry(7, [0] * 4), new_entry(0, [0] * 4), old_entry(5, [0] * 4)]
    issues = []
    result = model.run_engine([0] * 4, entries, issues)
    assert [issue[1] for issue in issues[:4]] == [5, 7, 0, 2]
    assert [issue[0] for issue in issues[:4]] == [1, 2, 3, 4]
    assert result.first_cycle == 1


def test_residual_holds_estimates_up_to_six_cycles_before():
    print("E-7: an issue in cycle t sees the estimates of issues up to cycle t-6")
    entries = [old_entry(station, [1, 0, 0, 0], mu=63) for station in range(7)]
    issues = []
    model.run_engine([1000, 0, 0, 0], entries, issues)
    pass0 = [issue[3][0] for issue in issues if issue[2] == 0]
    pass1 = [issue[3][0] for issue in issues if issue[2] == 1]
    assert pass0 == [1000] * 6 + [999]
    assert pass1 == [1000 - min(position + 2, 7) for position in range(7)]


def test_gain_update_and_estimate_saturation():
    print("E-5, E-6: gain step r x sR >>> mu; estimate and gain saturate separately")
    entry = old_entry(0, [-32768, 0, 0, 0], sign=-1, gain=32000, mu=0)
    result = model.run_engine([32767, 0, 0, 0], [entry])
    # sR = 32768; e = (32000 x 32768) >>> 14 = 64000, clipped to 32767; r = 0 keeps g
    assert entry.estimates[0] == 32767
    assert entry.gains[0] == 32000
    assert result.gain_saturated
    entry = old_entry(0, [100, 0, 0, 0], sign=1, gain=32000, mu=0)
    result = model.run_engine([1000, 0, 0, 0], [entry])
    # pass 0: e = 195; pass 1: r = 805, g = 32000 + 80500 clipped to 32767, e = 199
    assert entry.gains[0] == 32767
    assert result.gain_saturated
    issues = []
    entry = old_entry(0, [100, 0, 0, 0], sign=1, gain=ONE, mu=4)
    result = model.run_engine([0, 0, 0, 0], [entry], issues)
    # pass 1: r = -100, g = 16384 + (-10000 >>> 4) = 15759, e = (15759 x 100) >>> 14 = 96
    assert issues[1][3][0] == -100
    assert issues[2][3][0] == -96
    assert not result.gain_saturated


# REFRESH


def test_lfsr_hand_steps():
    print("R-4: Galois LFSR steps from 1 and the dither of each channel")
    lfsr = model.Lfsr(1)
    states = []
    for _ in range(4):
        lfsr.step()
        states.append(lfsr.state)
    assert states == [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003]
    assert model.Lfsr(0x8BADF00D).dither(4) == [0xD, 0x0, 0xD, 0xB]
    assert model.Lfsr(0x8BADF00D).dither(0) == [0, 0, 0, 0]
    assert model.Lfsr(0x80200003).dither(4) == [3, 0, 0, 0]


def test_refresh_word_arithmetic():
    print("R-1: R' = sat16(R + ((s(r + e) - R + dither) >>> alpha))")
    assert model.refresh_word(100, 50, 30, -1, 4, 13) == (89, False)
    assert model.refresh_word(32700, 39000, 1000, 1, 0, 0) == (32767, True)
    assert model.refresh_word(0, 100, 0, 1, 0, 0) == (100, False)


def test_refresh_lanes_and_pause():
    print("R-3: lane 0 takes stations 0, 2 in order; lane 1 station 1; a re-aligning station does not step")
    chip = model.Chip(0, [])
    entries = []
    for number in (0, 1, 2):
        station = chip.stations[number]
        station.window_open = True
        station.k = 5
        station.alpha = 4
        entries.append(old_entry(number, [0, 0, 0, 0]))
    result = model.EngineResult([0] * 4, [13, 13, 13, 13], 0, False, False, 0, 0)
    chip.refresh(entries, result)
    assert chip.stations[0].replica[5].tolist() == [0, 0, 0, 0]
    assert chip.stations[2].replica[5].tolist() == [1, 0, 0, 0]
    assert chip.stations[1].replica[5].tolist() == [1, 0, 1, 1]
    assert chip.lfsrs[0].state == 0xC0300002
    chip = model.Chip(0, [])
    for number in (0, 1, 2):
        chip.stations[number].window_open = True
        chip.stations[number].k = 5
        chip.stations[number].alpha = 4
    chip.realignment = model.Realignment(0, 0, 0, [0] * 4, 1, 0)
    chip.refresh(entries, result)
    assert not chip.stations[0].known[5]
    assert chip.stations[2].replica[5].tolist() == [0, 0, 0, 0]
    assert chip.lfsrs[0].state == 0x80200003


def refresh_without_dither(word, value, alpha):
    """Test only: R-1 with the dither left out."""
    return model.sat16(word + ((value - word) >> alpha))


def settle_refresh(dithered, steps=200000, alpha=8, noise_rms=100.0):
    rng = np.random.default_rng(20240601)
    noise = np.rint(rng.normal(0.0, noise_rms, steps)).astype(int).tolist()
    lfsr = model.Lfsr(model.LFSR_RESET[0])
    word = 0
    history = []
    for value in noise:
        if dithered:
            word = model.refresh_word(word, value, 0, 1, alpha, lfsr.dither(alpha)[0])[0]
            lfsr.step()
        else:
            word = refresh_without_dither(word, value, alpha)
        history.append(word)
    return float(np.mean(history[steps // 4:]))


def test_refresh_bias_with_and_without_dither():
    print("R-4: alpha 8, noise 100 LSB rms: dithered mean near 0, truncated mean near -2^(alpha-1)")
    dithered = settle_refresh(True)
    truncated = settle_refresh(False)
    print(f"mean with dither {dithered:.2f} LSB, without {truncated:.2f} LSB")
    assert abs(dithered) < 3.0
    assert abs(truncated + 128.0) < 5.0


# RESAMPLER


def test_tap_table_identity_and_sums():
    print("Q-3: phase 0 is the identity, every phase sums to 16384, phases mirror")
    table = gen_taps.tap_table()
    assert table[0] == [0, 0, 0, 0, 16384, 0, 0, 0]
    assert all(sum(row) == 16384 for row in table)
    for phase in range(1, 64):
        assert table[64 - phase] == list(reversed(table[phase]))
    assert table[32] == [-40, 392, -1960, 9800, 9800, -1960, 392, -40]


def test_tap_check_rejects_bad_tables():
    print("the tap check fails on a table that breaks a rule")
    table = gen_taps.tap_table()
    bad_sum = [list(row) for row in table]
    bad_sum[5][0] += 1
    with pytest.raises(ValueError):
        gen_taps.check_table(bad_sum)
    bad_identity = [list(row) for row in table]
    bad_identity[0] = [0, 0, 0, 1, 16383, 0, 0, 0]
    with pytest.raises(ValueError):
        gen_taps.check_table(bad_identity)


def test_tap_rom_text_is_stable():
    print("the ROM text has 512 items and a default, and renders the same twice")
    text = gen_taps.render(gen_taps.tap_table())
    assert text == gen_taps.render(gen_taps.tap_table())
    assert text.count("resampler_tap = ") == 513
    assert text.splitlines()[0].startswith("// ")


def test_resample_ramp_and_shift():
    print("Q-2: half-sample phase moves a ramp by -1/2, with shift by +1/2; ends see zeros")
    known = np.ones(512, dtype=bool)
    ramp = np.repeat((np.arange(512) * 64)[:, None], 4, axis=1)
    later, _ = model.resample(ramp, known, 32, 0)
    earlier, _ = model.resample(ramp, known, 32, 1)
    interior = slice(8, 500)
    assert np.all(np.abs(later[interior, 0] - (ramp[interior, 0] - 32)) <= 1)
    assert np.all(np.abs(earlier[interior, 0] - (ramp[interior, 0] + 32)) <= 1)
    same, _ = model.resample(ramp, known, 0, 0)
    assert np.array_equal(same, ramp)
    flat = np.full((512, 4), 1000, dtype=np.int64)
    moved, _ = model.resample(flat, known, 7, 0)
    assert np.all(moved[4:508] == 1000)
    assert moved[0, 0] != 1000


def test_resample_propagates_unknown_words():
    print("Q-2: an unknown word makes the eight outputs that use it unknown")
    known = np.ones(512, dtype=bool)
    known[100] = False
    _, new_known = model.resample(np.zeros((512, 4), dtype=np.int64), known, 9, 1)
    assert list(np.flatnonzero(~new_known)) == list(range(96, 104))


def test_realign_parameters():
    print("Q-1: phase and shift")
    assert model.realign_parameters(63, 0) == (1, 1)
    assert model.realign_parameters(0, 63) == (63, 0)
    assert model.realign_parameters(10, 12) == (2, 0)


# PACKETS


def valid_assign():
    return model.assign_bytes(3, 20000, 100, 200, pulses=8)


@pytest.mark.parametrize("name, packet, kind", [
    ("valid assign", model.make_packet(0, valid_assign()), 0),
    ("4 ns burst of 200 bytes", model.make_packet(0, valid_assign(), 200, True), model.DROP_OVERFLOW),
    ("1 ns flash of 17 bytes", model.make_packet(0, valid_assign(), 17, flash=True), model.DROP_OVERFLOW),
    ("1 ns flash of 16 bytes, a TIMING and 7 more", model.make_packet(0, model.timing_bytes(1, 5, 5, 300), 16,
                                                                     flash=True), model.DROP_MALFORMED),
    ("1 ns flash of a whole TIMING", model.make_packet(0, model.timing_bytes(1, 5, 5, 300), flash=True), 0),
    ("type 0", model.make_packet(0, model.with_checksum([0x03, 0, 0, 0])), model.DROP_MALFORMED),
    ("type 4", model.make_packet(0, model.with_checksum([0x43, 0, 0, 0])), model.DROP_MALFORMED),
    ("station 8", model.make_packet(0, model.with_checksum([0x28, 0, 0, 1])), model.DROP_MALFORMED),
    ("unknown type, short", model.make_packet(0, [0xF0], 1), model.DROP_MALFORMED),
    ("assign cut at 19", model.make_packet(0, valid_assign(), 19), model.DROP_CUTOFF),
    ("assign cut at 1", model.make_packet(0, valid_assign(), 1), model.DROP_CUTOFF),
    ("timing cut at 8", model.make_packet(0, model.timing_bytes(1, 5, 5, 300), 8), model.DROP_CUTOFF),
    ("assign of 21 bytes", model.make_packet(0, valid_assign(), 21), model.DROP_MALFORMED),
    ("unassign of 6 bytes", model.make_packet(0, model.unassign_bytes(1, 300) + [0]), model.DROP_MALFORMED),
])
def test_packet_kinds(name, packet, kind):
    print(f"H-8 to H-11: {name} gives drop kind {kind}")
    assert model.classify_packet(packet, 100, False)[0] == kind


def corrupt(data, index, value):
    data = list(data[:-1])
    data[index] = value
    return model.with_checksum(data)


@pytest.mark.parametrize("name, data", [
    ("checksum", valid_assign()[:-1] + [(valid_assign()[-1] + 1) % 256]),
    ("byte 10 bit 4 set", corrupt(valid_assign(), 10, 0x18)),
    ("pulse count 7", corrupt(valid_assign(), 10, 0x07)),
    ("pulse count 10", corrupt(valid_assign(), 10, 0x0A)),
    ("GRI 19999", model.assign_bytes(3, 19999, 100, 200)),
    ("GRI 262144", model.assign_bytes(3, 262144, 100, 200)),
    ("delay equal to GRI", model.assign_bytes(3, 20000, 20000, 200)),
    ("code A bit 9", model.assign_bytes(3, 20000, 100, 200, code_a=0x200)),
    ("code B bit 15", model.assign_bytes(3, 20000, 100, 200, code_b=0x8000)),
    ("mu 64", model.assign_bytes(3, 20000, 100, 200, mu=64)),
    ("alpha 16", model.assign_bytes(3, 20000, 100, 200, alpha=16)),
    ("fraction 64", model.timing_bytes(3, 100, 64, 200)),
    ("timing delay 2^18", model.timing_bytes(3, 1 << 18, 1, 200)),
])
def test_malformed_fields(name, data):
    print(f"H-11: {name} is malformed")
    assert model.classify_packet(model.make_packet(0, data), 100, False)[0] == model.DROP_MALFORMED


def test_late_rule_boundary_and_order():
    print("H-12: 8 samples after the decode count is in time, 7 is late; wrap at 2^23; table order")
    decode = 0xFFFFFC
    in_time = model.make_packet(0, model.timing_bytes(2, 10, 1, decode + 8))
    late = model.make_packet(0, model.timing_bytes(2, 10, 1, decode + 7))
    assert model.classify_packet(in_time, decode, False)[0] == 0
    assert model.classify_packet(late, decode, False)[0] == model.DROP_LATE
    far = model.make_packet(0, model.unassign_bytes(2, decode + (1 << 23) - 1))
    behind = model.make_packet(0, model.unassign_bytes(2, decode + (1 << 23)))
    assert model.classify_packet(far, decode, False)[0] == 0
    assert model.classify_packet(behind, decode, False)[0] == model.DROP_LATE
    late_assign = model.make_packet(0, model.assign_bytes(1, 20000, 0, 50))
    assert model.classify_packet(late_assign, 100, True)[0] == model.DROP_LATE
    late_malformed = model.make_packet(0, model.assign_bytes(1, 20000, 0, 50, alpha=16))
    assert model.classify_packet(late_malformed, 100, False)[0] == model.DROP_MALFORMED
    cut_bad_sum = model.make_packet(0, [0x21, 0, 0], 3)
    assert model.classify_packet(cut_bad_sum, 100, False)[0] == model.DROP_CUTOFF
    burst_unknown = model.make_packet(0, [0xF0] * 20, 200, True)
    assert model.classify_packet(burst_unknown, 100, False)[0] == model.DROP_OVERFLOW


def test_busy_only_for_setup_packets():
    print("H-13: ASSIGN or UNASSIGN while the slot waits is busy; TIMING is not")
    assign = model.make_packet(0, valid_assign())
    unassign = model.make_packet(0, model.unassign_bytes(3, 300))
    timing = model.make_packet(0, model.timing_bytes(3, 1, 1, 300))
    assert model.classify_packet(assign, 100, True)[0] == model.DROP_BUSY
    assert model.classify_packet(unassign, 100, True)[0] == model.DROP_BUSY
    assert model.classify_packet(timing, 100, True)[0] == 0


def test_drop_fields_in_output_frames():
    print("H-6: drop count and kind change in the frame in which the decoder can first hold the packet's end")
    packets = [model.make_packet(10, model.timing_bytes(9, 1, 1, 900)),
               model.make_packet(30, valid_assign(), 12),
               model.make_packet(50, valid_assign(), 200, True)]
    result = run_scenario(packets, 80)
    drops = events_named(result, "drop")
    assert [(event.cnv, event.detail["kind"]) for event in drops] == [(10, 1), (30, 2), (50, 4)]
    assert record_of(result, 8).drop_count == 0
    assert record_of(result, 9).drop_count == 1
    assert record_of(result, 9).output_bytes()[11] >> 5 == model.DROP_MALFORMED
    assert record_of(result, 49).output_bytes()[14] >> 5 == 3
    assert record_of(result, 49).drop_kind == model.DROP_OVERFLOW


def test_flash_fill_bound():
    print("H-4, H-5: byte 17 of a flash packet arrives before the decoder can free an entry; a burst of 17 is not certain")
    assert model.FIFO_ENTRIES * model.FLASH_PERIOD_NS < model.FIRST_READ_CYCLES * model.CLK_NS
    assert not model.burst_overflows(model.make_packet(0, valid_assign(), 16, flash=True))
    assert model.burst_overflows(model.make_packet(0, valid_assign(), 17, flash=True))
    with pytest.raises(model.ModelError):
        model.burst_overflows(model.make_packet(0, valid_assign(), 17, True))
    flash = model.make_packet(0, valid_assign(), 17, flash=True)
    assert model.end_time_ns(flash) == model.HOST_PERIOD_NS + 19 * model.FLASH_PERIOD_NS


def test_packet_spacing_check_fails_on_overlap():
    print("the stimulus check rejects a packet that starts before the previous one ends")
    packets = [model.make_packet(10, valid_assign()), model.make_packet(11, valid_assign())]
    with pytest.raises(model.ModelError):
        model.run(quiet_adc(40), packets, [model.Control(40, model.ACTION_END, 0)])


# STATION TIMING AND COMMANDS


def filled_station_packets(station=0, delay=100, start=50, **fields):
    """ASSIGN whose first window opens at start + delay and fills the bank."""
    return [assign_packet(2, station, delay, start, **fields)]


def test_first_window_reads_zero_and_fills():
    print("T-7, R-1: the first window reads zero; the second reads what the first wrote")
    frames = 2700
    rng = np.random.default_rng(5)
    adc = [model.pack_sample(rng.integers(-300, 300, 4).tolist()) for _ in range(frames + 8)]
    result = run_scenario(filled_station_packets(alpha=0), frames, adc)
    first = record_of(result, 150)
    assert first.stations[0]["word"] == [0, 0, 0, 0]
    assert first.output == first.sample
    assert events_named(result, "filled", 0)[0].count == 662
    second = record_of(result, 2150)
    assert second.stations[0]["word"] == first.sample
    assert second.output != second.sample


def test_group_advance_parity_and_ninth_pulse():
    print("T-1, T-3, T-4: nine pulses, ninth at G + 18000, then G + GRI with the other parity")
    station = model.Station(0)
    station.group_start = 100
    station.gri = 20000
    station.pulses = 9
    station.parity = 1
    station.codes = (0b000000001, 0b100000010)
    bases = []
    signs = []
    for _ in range(10):
        bases.append(station.pulse_base())
        signs.append(station.pulse_sign())
        station.advance_pulse()
    assert bases == [100 + 2000 * j for j in range(8)] + [18100, 20100]
    assert signs == [1, -1, 1, 1, 1, 1, 1, 1, -1, -1]
    assert station.parity == 0


def test_assign_parity_sets_sign():
    print("T-3, C-2: the group at G0 takes the stated parity's code")
    packets = [assign_packet(2, 0, 0, 40, parity=1, code_a=0b01, code_b=0b10),
               assign_packet(60, 1, 0, 100, parity=0, code_a=0b01, code_b=0b10)]
    result = run_scenario(packets, 2200)
    opens = {(event.station, event.detail["pulse"]): event.detail["sign"] for event in events_named(result, "open")}
    assert opens[(0, 0)] == 1
    assert opens[(0, 1)] == -1
    assert opens[(1, 0)] == -1
    assert opens[(1, 1)] == 1
    assert record_of(result, 40).mask == 1


def test_timing_moves_earlier_by_one_sample():
    print("C-7, C-8: D' = D - 1 is decided at n, one sample before the old start, and re-aligns")
    packets = filled_station_packets() + [timing_packet(700, 0, 99, 10, 800)]
    result = run_scenario(packets, 2300)
    grant = events_named(result, "grant", 0)[0]
    assert grant.count == 2149
    assert events_named(result, "realign_start", 0)[0].count == 2149
    assert record_of(result, 2148).mask == 0
    assert record_of(result, 2149).mask == 1
    assert record_of(result, 2149).realign_busy
    assert record_of(result, 2222).realign_busy
    assert not record_of(result, 2223).realign_busy


def test_timing_moves_later_by_one_sample():
    print("C-8: D' = D + 1 is decided at the old start and opens one sample later")
    packets = filled_station_packets() + [timing_packet(700, 0, 101, 10, 800)]
    result = run_scenario(packets, 2300)
    assert events_named(result, "grant", 0)[0].count == 2150
    assert record_of(result, 2150).mask == 0
    assert not record_of(result, 2150).realign_busy
    assert record_of(result, 2151).mask == 1
    assert record_of(result, 2151).realign_busy


def test_carry_case():
    print("DR-3: coarse 100 fraction 63 to coarse 101 fraction 0 re-aligns with phase 1 and shift 1")
    packets = filled_station_packets() + [timing_packet(20, 0, 100, 63, 100), timing_packet(700, 0, 101, 0, 800)]
    result = run_scenario(packets, 2300)
    grants = events_named(result, "grant", 0)
    assert [(event.count, event.detail["realign"]) for event in grants] == [(150, False), (2150, True)]
    start = events_named(result, "realign_start", 0)[0]
    assert start.count == 2151
    assert (start.detail["phase"], start.detail["shift"]) == (1, 1)


def test_timing_before_first_window_is_granted_without_realign():
    print("C-9, C-12: while empty a fraction change is granted and starts no re-alignment")
    packets = filled_station_packets() + [timing_packet(20, 0, 100, 30, 100)]
    result = run_scenario(packets, 800)
    assert events_named(result, "grant", 0)[0].detail["realign"] is False
    assert not events_named(result, "realign_start")


def test_timing_not_selected_within_513_samples():
    print("C-7: a pulse whose new start is less than 513 samples after the last window start is not selected")
    packets = filled_station_packets() + [timing_packet(700, 0, 100 - 1488, 0, 800)]
    result = run_scenario(packets, 2400)
    assert not events_named(result, "grant")
    assert [event.count for event in events_named(result, "open", 0)] == [150, 2150]


def test_resampler_arbitration_and_deferred_priority():
    print("C-9, C-10: two stations asking at one window start: the lower number wins; "
          "the deferred one wins the next time")
    packets = [assign_packet(2, 0, 100, 50), assign_packet(55, 1, 70, 80),
               timing_packet(700, 0, 100, 5, 1000), timing_packet(720, 1, 70, 9, 1000),
               timing_packet(2800, 0, 100, 20, 3000)]
    result = run_scenario(packets, 4300)
    assert [event.count for event in events_named(result, "open", 1)] == [150, 2150, 4150]
    assert [event.count for event in events_named(result, "grant", 0)] == [2150]
    assert [event.count for event in events_named(result, "refuse", 1)] == [2150]
    assert [event.count for event in events_named(result, "grant", 1)] == [4150]
    assert [event.count for event in events_named(result, "refuse", 0)] == [4150]
    second_open = events_named(result, "open", 1)[1]
    assert second_open.detail["fraction"] == 0
    assert events_named(result, "realign_start", 1)[0].detail["phase"] == 9


def test_running_realignment_refuses_until_74_frames():
    print("C-9: a request whose n is less than 74 frames after a running start is refused")
    packets = [assign_packet(2, 0, 100, 50), assign_packet(55, 1, 143, 80),
               timing_packet(700, 0, 100, 5, 1000), timing_packet(720, 1, 143, 9, 1000)]
    result = run_scenario(packets, 2300)
    assert [event.count for event in events_named(result, "refuse", 1)] == [2223]
    packets[1] = assign_packet(55, 1, 144, 80)
    packets[3] = timing_packet(720, 1, 144, 9, 1000)
    result = run_scenario(packets, 2300)
    assert [event.count for event in events_named(result, "grant", 1)] == [2224]


def test_unassign_stops_running_realignment():
    print("C-4: UNASSIGN at a stops the re-alignment before the frame of a")
    packets = filled_station_packets() + [timing_packet(700, 0, 100, 10, 800), unassign_packet(1000, 0, 2180)]
    result = run_scenario(packets, 2300)
    assert events_named(result, "realign_stop", 0)[0].count == 2180
    assert record_of(result, 2179).realign_busy
    assert record_of(result, 2179).mask == 1
    assert not record_of(result, 2180).realign_busy
    assert record_of(result, 2180).mask == 0


def test_assign_cancels_reservation():
    print("C-4: ASSIGN at the sample after a granted decision stops the reservation; no re-alignment runs")
    packets = filled_station_packets() + [timing_packet(700, 0, 101, 10, 800),
                                          assign_packet(1000, 0, 20, 2151)]
    result = run_scenario(packets, 2300)
    assert events_named(result, "grant", 0)[0].count == 2150
    assert events_named(result, "reservation_stop", 0)[0].count == 2151
    assert not events_named(result, "realign_start")
    assert [event.count for event in events_named(result, "open", 0)] == [150, 2171]


def test_assign_deletes_earlier_timing_keeps_later():
    print("C-4: ASSIGN at a deletes a pending TIMING with S before a and keeps one at or after a")
    packets = [timing_packet(2, 0, 30, 4, 150), assign_packet(30, 0, 20, 200)]
    result = run_scenario(packets, 300)
    assert events_named(result, "timing_delete", 0)
    assert events_named(result, "open", 0)[0].detail["delay"] == 20
    packets = [timing_packet(2, 0, 30, 4, 200), assign_packet(30, 0, 20, 200)]
    result = run_scenario(packets, 300)
    opened = events_named(result, "open", 0)[0]
    assert (opened.count, opened.detail["delay"], opened.detail["fraction"]) == (230, 30, 4)


def test_assign_clears_deferred_mark():
    print("C-4: an ASSIGN that keeps a pending TIMING clears its deferred mark; an UNASSIGN leaves it")
    for kind, deferred_after in ((model.TYPE_ASSIGN, False), (model.TYPE_UNASSIGN, True)):
        chip = model.Chip(0, [])
        chip.frame = 301
        fields = model.parse_fields(kind, model.assign_bytes(0, 20000, 20, 300) if kind == model.TYPE_ASSIGN
                                    else model.unassign_bytes(0, 300))[0]
        chip.slot = model.Command(kind, 0, fields)
        chip.stations[0].assigned = True
        chip.stations[0].pending = model.Timing(30, 4, 310, deferred=True)
        chip.apply_setup()
        assert chip.stations[0].pending is not None
        assert chip.stations[0].pending.deferred is deferred_after


def test_assign_gap_counts_from_g0():
    print("C-7: after an ASSIGN, G0 - 513 counts as the last window start; "
          "a window closed by the ASSIGN does not count")
    packets = filled_station_packets() + [timing_packet(100, 0, 30, 4, 300), assign_packet(200, 0, 20, 300)]
    result = run_scenario(packets, 400)
    opens = [(event.count, event.detail["delay"], event.detail["fraction"])
             for event in events_named(result, "open", 0)]
    assert opens == [(150, 100, 0), (330, 30, 4)]
    assert 330 - 150 < model.WINDOW_GAP


def test_deferred_timing_kept_by_assign_switches_at_first_pulse():
    print("C-4, C-7, C-9: a deferred TIMING kept by an ASSIGN selects the first pulse of the new group, "
          "granted without the resampler while the station is empty")
    packets = [assign_packet(2, 0, 100, 50), assign_packet(55, 1, 70, 80),
               timing_packet(700, 0, 100, 5, 1000), timing_packet(720, 1, 110, 9, 2176),
               assign_packet(2100, 1, 20, 2166)]
    result = run_scenario(packets, 2400)
    assert [event.count for event in events_named(result, "refuse", 1)] == [2150]
    assert [event.count for event in events_named(result, "assign", 1)] == [80, 2166]
    assert not events_named(result, "timing_delete", 1)
    grants = [(event.count, event.detail["start"], event.detail["realign"])
              for event in events_named(result, "grant", 1)]
    assert grants == [(2186, 2276, False)]
    assert [event.count for event in events_named(result, "open", 1)] == [150, 2150, 2276]
    assert [event.station for event in events_named(result, "realign_start")] == [0]


def test_setup_slot_busy_then_free():
    print("C-1, H-13: a second ASSIGN before the first applies is busy; after it applies it is accepted")
    packets = [assign_packet(2, 0, 0, 100), assign_packet(30, 1, 0, 300), assign_packet(150, 1, 0, 300)]
    result = run_scenario(packets, 400)
    assert [event.detail["kind"] for event in events_named(result, "drop")] == [model.DROP_BUSY]
    assert [event.station for event in events_named(result, "assign")] == [0, 1]


def test_unknown_word_is_never_read():
    print("X-4: reading a word that was never written fails the model")
    station = model.Station(0)
    station.empty = False
    with pytest.raises(model.ModelError):
        station.read_word(3)
    station.empty = True
    assert station.read_word(3) == [0, 0, 0, 0]


def test_sensitivity_check_warns():
    print("the stimulus check warns when a setup packet's verdict lies within the decoder latency of the slot freeing")
    packets = [assign_packet(2, 0, 0, 100), assign_packet(97, 1, 0, 300)]
    result = model.run(quiet_adc(400), packets, [model.Control(400, model.ACTION_END, 0)])
    assert any("latency" in warning for warning in result.warnings)


def test_verdict_cycles_and_timing_storage():
    print("H-7, C-5: a 40 ns TIMING has its verdict in cycles 51 to 57 and changes window starts from two frames on; "
          "a 4 ns burst in cycles 7 to 23 and from the next frame on; an uncertain storage fails the model")
    slow = model.make_packet(300, model.timing_bytes(0, 10, 1, 400))
    burst = model.make_packet(300, model.timing_bytes(0, 10, 1, 400), burst=True)
    assert model.verdict_cycles(slow) == (51, 57)
    assert model.timing_frame(slow) == 302
    assert model.verdict_cycles(burst) == (7, 23)
    assert model.timing_frame(burst) == 301
    straddling = model.Packet(300, 7, False, model.timing_bytes(0, 10, 1, 400))
    assert model.verdict_cycles(straddling) == (41, 48)
    with pytest.raises(model.ModelError):
        model.timing_frame(straddling)


def test_late_timing_misses_the_next_window():
    print("C-5: a TIMING sent in the frame before a window start misses that decision and moves the next pulse; "
          "the same TIMING as a 4 ns burst joins it")
    late = filled_station_packets() + [timing_packet(150, 0, 130, 0, 175)]
    result = run_scenario(late, 2300)
    assert opens_with_delay(result, 0) == [(150, 100), (2180, 130)]
    assert [(event.count, event.detail["start"]) for event in events_named(result, "grant", 0)] == [(2150, 2180)]
    early = filled_station_packets() + [model.make_packet(150, model.timing_bytes(0, 130, 0, 175), burst=True)]
    result = run_scenario(early, 2300)
    assert opens_with_delay(result, 0) == [(180, 130), (2180, 130)]
    assert [(event.count, event.detail["start"]) for event in events_named(result, "grant", 0)] == [(150, 180)]


# OUTPUT AND RESET


def test_output_frame_layout():
    print("Output link: bytes 0 to 14")
    record = model.FrameRecord(0, 0, 0x123456, [0] * 4, [-2, 0x1234, 0, 32767], 0x1A5, 57, 5, 3,
                               True, True, False, True, [])
    assert record.output_bytes() == [0xFF, 0xFE, 0x12, 0x34, 0, 0, 0x7F, 0xFF, 0x12, 0x34, 0x56,
                                     (5 << 5) | 1, 0xA5, 57, (3 << 5) | 0x10 | 0x08 | 0x02]


def test_reset_cuts_frames_and_clears_state():
    print("X-4, X-5: frames after reset restart at 0; the cut frame is not listed; drops and stations clear")
    packets = [assign_packet(2, 0, 0, 40), model.make_packet(60, [0xF0], 1), assign_packet(206, 1, 0, 240)]
    controls = [model.Control(200, model.ACTION_RESET, 300), model.Control(500, model.ACTION_END, 0)]
    result = model.run(quiet_adc(520), packets, controls)
    assert not result.warnings
    counts = [record.count for record in result.records]
    assert counts == list(range(0, 198)) + list(range(0, 298))
    assert result.records[197].drop_count == 1
    assert result.records[198].drop_count == 0
    assert result.records[197].mask == 1
    assert result.records[198 + 40].mask == 0
    assert result.records[198 + 239].mask == 0
    assert result.records[198 + 240].mask == 0b10


# VECTOR GENERATOR


def test_vector_files_round_trip(tmp_path):
    print("bench vector format: host and control words read back as written")
    import gen_vectors
    packets = [model.make_packet(0x123, model.timing_bytes(2, 77, 5, 900)),
               model.make_packet(0x200, model.assign_bytes(4, 20000, 0, 0x300), 200, True),
               model.make_packet(0x280, model.timing_bytes(1, 5, 5, 0x300), 16, flash=True)]
    controls = [model.Control(400, model.ACTION_RESET, 300), model.Control(900, model.ACTION_END, 0)]
    gen_vectors.write_vectors(tmp_path, [0x0123456789ABCDEF], packets, controls, [[0] * 15])
    lines = (tmp_path / "host.hex").read_text().split()
    assert all(len(line) == 50 for line in lines)
    assert lines[0].startswith("0001230900")
    assert lines[1].startswith("000200c801")
    assert lines[2].startswith("0002801002")
    read = model.read_packets(tmp_path / "host.hex")
    assert [(packet.cnv, packet.length, packet.burst, packet.flash, packet.byte_list()) for packet in read] == \
        [(packet.cnv, packet.length, packet.burst, packet.flash, packet.byte_list()) for packet in packets]
    assert model.read_controls(tmp_path / "control.hex") == controls
    assert (tmp_path / "control.hex").read_text().split()[0] == "000190010000012c"
    assert (tmp_path / "expected.hex").read_text() == "0" * 30 + "\n"


@pytest.mark.parametrize("name, keep", [
    ("fifo_depth", lambda packets: [packets[0], model.make_packet(packets[1].cnv, packets[1].data, 17, flash=True)]),
    ("held_grant", lambda packets: [packet for packet in packets if packet.cnv < 400]),
    ("cancelled_reservation", lambda packets: [packet for packet in packets if packet.cnv < 2000]),
])
def test_new_scenario_checks_fail_on_wrong_stimulus(tmp_path, name, keep):
    print(f"{name}: its intent check fails when its stimulus no longer does what the run is for")
    import gen_vectors
    scenario = getattr(gen_vectors, f"{name}_run")()
    scenario.packets = keep(scenario.packets)
    with pytest.raises(AssertionError):
        gen_vectors.build(scenario, tmp_path)


def test_scenario_check_fails_on_wrong_stimulus(tmp_path):
    print("a run's intent check fails when its stimulus no longer does what the run is for")
    import gen_vectors
    scenario = gen_vectors.carry_run()
    scenario.packets = scenario.packets[:2]
    with pytest.raises(AssertionError):
        gen_vectors.build(scenario, tmp_path)
