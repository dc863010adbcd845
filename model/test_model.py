import random
import zlib

import pytest

import gen_cases
import harwich_model as hm


# CRC
def test_crc32_check_value():
    assert hm.crc32(b"123456789") == 0xCBF43926


def test_crc32_matches_zlib():
    generator = random.Random(7)
    for length in (1, 14, 60, 1514):
        data = bytes(generator.randrange(256) for _ in range(length))
        assert hm.crc32(data) == zlib.crc32(data)


def test_fcs_leaves_ethernet_residue():
    frame = bytes.fromhex("0180c2000001 001122334455 8808 0002") + bytes(46)
    assert hm.crc32(frame + hm.fcs_bytes(frame)) == 0x2144DF1C


def reflect8(value):
    return int(f"{value:08b}"[::-1], 2)


def test_crc8_check_value():
    assert hm.crc8(b"123456789") == 0x20


def test_crc8_is_reflected_form():
    # bit-serial x^8 + x^2 + x + 1 over each octet least significant bit first
    generator = random.Random(3)
    for _ in range(200):
        data = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 9)))
        crc = 0
        for byte in data:
            for bit in range(8):
                feedback = ((crc >> 7) & 1) ^ ((byte >> bit) & 1)
                crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
        assert hm.crc8(data) == reflect8(crc)


def test_crc8_of_start_word_values():
    assert hm.start_crc8(0x00) == 0x07
    assert hm.start_crc8(0x01) == 0x96
    assert hm.start_crc8(0xFF) == 0xC8
    assert hm.start_word(0) == (0x0700005555D555FB, 0x01)


def test_crc8_of_start_word():
    # covers lanes 2 to 6, the SLD, two preamble bytes and both LLID bytes
    assert hm.start_crc8(0) == hm.crc8(bytes([0xD5, 0x55, 0x55, 0x00, 0x00]))
    lanes, controls = hm.unpack_word(*hm.start_word(0x2A))
    assert lanes[:7] == [0xFB, 0x55, 0xD5, 0x55, 0x55, 0x00, 0x2A]
    assert lanes[7] == hm.crc8(bytes([0xD5, 0x55, 0x55, 0x00, 0x2A]))
    assert controls == [True] + [False] * 7


# CHANNEL WORDS
def test_idle_word():
    assert hm.idle_word() == (0x0707070707070707, 0xFF)


def test_end_word_after_partial_lane():
    words = hm.frame_words(bytes(range(65)), 3)
    assert len(words) == 10
    lanes, controls = hm.unpack_word(*words[-1])
    assert lanes == [64, 0xFD] + [0x07] * 6
    assert words[-1][1] == 0xFE


def test_end_word_after_full_lanes():
    words = hm.frame_words(bytes(64), 3)
    assert len(words) == 10
    assert words[-1] == (0x07070707070707FD, 0xFF)


def test_data_lane_order():
    words = hm.frame_words(bytes(range(16)), 0)
    assert words[1] == (0x0706050403020100, 0x00)


# FEC IDLE RULE
@pytest.mark.parametrize("length, words, idles, deficit", [
    (64, 10, 2, 12),
    (65, 10, 2, 12),
    (72, 11, 2, 26),
    (1518, 191, 41, 50),
    (2000, 252, 55, 8),
])
def test_idle_after_one_frame(length, words, idles, deficit):
    assert hm.words_in_frame(length) == words
    assert hm.idle_words_after(length) == (idles, deficit)


def test_idle_deficit_carries():
    counter = hm.IdleDeficit()
    assert counter.frame(10) == 2
    assert counter.deficit == 12
    assert counter.frame(11) == 2
    assert counter.deficit == 12 + 154 - 128


def test_idle_gap_drains_deficit():
    counter = hm.IdleDeficit()
    counter.frame(191)
    counter.idle(5)
    assert counter.deficit == 0


def test_back_to_back_rate():
    # 14 deficit per frame word against 64 per idle word
    counter = hm.IdleDeficit()
    words = sum(hm.words_in_frame(1518) + counter.frame(hm.words_in_frame(1518)) for _ in range(64))
    assert words / (64 * hm.words_in_frame(1518)) == pytest.approx(1 + 14 / 64, abs=0.01)


# GATE MPCPDU
def test_gate_fields():
    grant = hm.Grant(start=0x12345678, length=0xABCD, llid=5, channel=1)
    frame = hm.gate_mpcpdu(grant, 0xCAFEF00D, 0x001122334455, 0x0040)
    assert len(frame) == 64
    assert frame[0:6] == bytes.fromhex("0180c2000001")
    assert frame[6:12] == bytes.fromhex("001122334455")
    assert frame[12:16] == bytes.fromhex("88080002")
    assert frame[16:20] == bytes.fromhex("cafef00d")
    assert frame[20] == 0x01
    assert frame[21:29] == bytes.fromhex("12345678abcd0040")
    assert frame[29:60] == bytes(31)
    assert frame[60:64] == zlib.crc32(frame[:60]).to_bytes(4, "little")


def test_grant_word():
    word = 0x0105_ABCD_1234_5678
    grant = hm.Grant.from_word(word)
    assert (grant.start, grant.length, grant.llid, grant.channel) == (0x12345678, 0xABCD, 0x05, 1)
    assert grant.to_word() == word


# MPCP TIME
def test_time_pattern_after_release():
    assert [hm.mpcp_time_after_edges(edge) for edge in range(1, 13)] == [0, 0, 1, 1, 2, 2, 2, 3, 3, 4, 4, 4]


def test_time_counter_matches_formula():
    counter = hm.MpcpTime()
    for edge in range(1, 200):
        assert counter.edge() == hm.mpcp_time_after_edges(edge)


def test_time_load_keeps_pattern():
    counter = hm.MpcpTime()
    for _ in range(6):
        counter.edge()
    assert counter.edge(load=0x1000) == 0x1000
    steps = [counter.edge() - 0x1000 for _ in range(5)]
    assert steps == [1, 1, 2, 2, 2]


def test_one_tick_correction_covers_every_phase():
    # the stamp samples time a delay before the start word reaches the port
    ticks = [edge * hm.REF_NS for edge in range(3, 400) if hm.TICK_PATTERN[(edge - 3) % 5]]
    for delay in (15.36, 17.92, 20.48, 21.5):
        for step in range(320):
            sample = 100.0 + step * 0.1
            sampled = sum(1 for tick in ticks if tick <= sample)
            at_port = sum(1 for tick in ticks if tick <= sample + delay)
            assert hm.stamp_within_one_tick(sampled + 1 + 7, at_port, 7)
            assert not hm.stamp_within_one_tick(sampled + 7, at_port, 7) or at_port - sampled < 2


def test_stamp_error_wraps():
    assert hm.stamp_error(0x00000000, 0xFFFFFFFF, 0) == 1
    assert hm.stamp_within_one_tick(0x00000001, 0xFFFFFFFF, 1)


# BUCKET ARITHMETIC
def test_sweep_period_and_rate_unit():
    assert hm.sweep_period_cycles() == 320
    assert hm.sweep_period_cycles(256) == 344
    assert hm.sweep_period_cycles(128) == 172
    assert hm.rate_units(1e9) == 800
    assert hm.rate_units(15e9) == 12000
    assert hm.rate_units(1e9, 256) == 860
    assert hm.rate_bits_per_second(800) == pytest.approx(1e9)
    assert hm.rate_bits_per_second(1, 128) == pytest.approx(2.326e6, rel=1e-3)
    assert hm.channel_rate_bits_per_second(0x400) == pytest.approx(25.6e9)


def test_bucket_saturates_low():
    assert hm.charge(-1000 * 16, 2000) == -2048 * 16
    assert hm.charge(0, 2000) == -2000 * 16


def test_bucket_saturates_at_burst():
    assert hm.refill(3 * 64 * 16 - 10, 860, 3) == 3 * 64 * 16
    assert hm.refill(-5000, 860, 3) == -5000 + 860


def test_colour():
    assert hm.colour(0, -1) == "green"
    assert hm.colour(-1, 0) == "yellow"
    assert hm.colour(-1, -1) is None


def test_table_words_round_trip():
    config = hm.LlidConfig(committed_rate=86, peak_rate=860, committed_burst=5, peak_burst=18, group=33, channels=3)
    assert hm.LlidConfig.from_word(config.to_word()) == config
    assert config.to_word() >> 62 == 3
    group = hm.GroupConfig(rate=0xFFFF, burst=0xFFF)
    assert hm.GroupConfig.from_word(group.to_word()) == group


# SCHEDULER
def small_scheduler(llids, loads, groups=None):
    groups = groups or {0: hm.GroupConfig(rate=0xFFFF, burst=0xFFF)}
    return hm.Scheduler(llids, groups, loads=loads)


def test_green_goes_before_yellow():
    llids = {
        1: hm.LlidConfig(peak_rate=0xFFFF, peak_burst=0xFFF, channels=1),
        2: hm.LlidConfig(committed_rate=0xFFFF, peak_rate=0xFFFF, committed_burst=0xFFF, peak_burst=0xFFF,
                         channels=1),
    }
    loads = {1: hm.Load(length=64, traffic_class=0), 2: hm.Load(length=64, traffic_class=3)}
    scheduler = small_scheduler(llids, loads)
    scheduler.committed[1] = -16
    scheduler.set_hints(1)
    scheduler.run(40)
    first = [frame.llid for frame in scheduler.sent[:4]]
    assert first == [2, 2, 2, 2]


def test_round_robin_within_class():
    config = hm.LlidConfig(committed_rate=0xFFFF, peak_rate=0xFFFF, committed_burst=0xFFF, peak_burst=0xFFF,
                           channels=3)
    llids = {index: config for index in (3, 7, 9)}
    loads = {index: hm.Load(length=64) for index in llids}
    scheduler = small_scheduler(llids, loads)
    scheduler.run(60)
    assert [frame.llid for frame in scheduler.sent[:6]] == [3, 7, 9, 3, 7, 9]


def backlogged_scheduler(llids, classes, frames):
    loads = {index: hm.Load(length=64, traffic_class=classes[index]) for index in llids}
    scheduler = small_scheduler(llids, loads)
    for index in llids:
        scheduler.queued[index] = frames
    return scheduler


def test_class_0_backlog_goes_first_in_consecutive_slots():
    config = hm.LlidConfig(committed_rate=0xFFFF, peak_rate=0xFFFF, committed_burst=0xFFF, peak_burst=0xFFF,
                           channels=2)
    scheduler = backlogged_scheduler({20: config, 21: config}, {20: 0, 21: 2}, 30)
    scheduler.run(3000)
    assert [frame.llid for frame in scheduler.sent] == [20] * 30 + [21] * 30


def test_yellow_class_0_backlog_goes_first_in_consecutive_slots():
    config = hm.LlidConfig(peak_rate=0xFFFF, peak_burst=0xFFF, channels=2)
    llids = {22: config, 23: config}
    scheduler = backlogged_scheduler(llids, {22: 0, 23: 1}, 30)
    for index in llids:
        scheduler.committed[index] = -16
        scheduler.set_hints(index)
    scheduler.run(3000)
    assert [frame.llid for frame in scheduler.sent] == [22] * 30 + [23] * 30
    assert all(scheduler.committed[index] < 0 for index in llids)


def test_round_robin_over_llids_in_different_blocks():
    config = hm.LlidConfig(committed_rate=0xFFFF, peak_rate=0xFFFF, committed_burst=0xFFF, peak_burst=0xFFF,
                           channels=1)
    order = [2, 9, 15, 138, 178]
    scheduler = backlogged_scheduler({index: config for index in order}, {index: 1 for index in order}, 24)
    scheduler.run(4000)
    assert [frame.llid for frame in scheduler.sent] == order * 24


def test_shaped_rate_is_met():
    rate = hm.rate_units(2e9)
    period = hm.sweep_period_cycles()
    llids = {4: hm.LlidConfig(peak_rate=rate, peak_burst=20, channels=1)}
    scheduler, totals = hm.predict(llids, {0: hm.GroupConfig(rate=0xFFFF, burst=0xFFF)},
                                   {4: hm.Load(length=256)}, 8 * period, 64 * period)
    assert totals[4] == pytest.approx(2e9 / 8 * 64 * hm.sweep_period_ns() * 1e-9, abs=rate / 16 + 3 * 256)


def test_unknown_fault_is_refused():
    with pytest.raises(ValueError):
        hm.Scheduler({}, {}, faults=["no_such_fault"])


# SCENARIO CHECKS SEE THE HAZARDS
# at the period of releases 1.0 and 1.1 and at the 1 GHz grade's
PERIODS = [hm.CORE_NS, 1.0]


def failing_checks(build, faults, core_ns=hm.CORE_NS):
    scenario = build(core_ns)
    _, good = gen_cases.evaluate(scenario)
    _, bad = gen_cases.evaluate(scenario, faults=faults)
    return [(kind, index) for (kind, index, expected, tolerance), other in zip(good, bad)
            if abs(other[2] - expected) > tolerance]


@pytest.mark.parametrize("core_ns", PERIODS)
def test_scenario_1_sees_yellow_charging_committed(core_ns):
    assert (gen_cases.COMMITTED_BUCKET, 1) in failing_checks(gen_cases.scenario_peak_above_committed,
                                                             ["yellow_charges_committed"], core_ns)


@pytest.mark.parametrize("core_ns", PERIODS)
def test_scenario_2_sees_hints_ignoring_the_group(core_ns):
    assert (gen_cases.BYTES_LLID, 200) in failing_checks(gen_cases.scenario_capped_groups,
                                                         ["hints_ignore_group"], core_ns)


@pytest.mark.parametrize("core_ns", PERIODS)
def test_scenario_6_sees_a_sweep_write_dropping_a_charge(core_ns):
    caught = failing_checks(gen_cases.scenario_group_charge_at_visit, ["sweep_overwrites_charge"], core_ns)
    assert len(caught) >= 2


@pytest.mark.parametrize("core_ns", PERIODS)
def test_scenario_6_sees_group_refills_skipped_in_charge(core_ns):
    caught = failing_checks(gen_cases.scenario_group_charge_at_visit, ["skipped_refill_lost"], core_ns)
    assert len(caught) >= 3


@pytest.mark.parametrize("core_ns", PERIODS)
def test_scenario_7_sees_llid_refills_skipped_in_charge(core_ns):
    assert (gen_cases.BYTES_LLID, 90) in failing_checks(gen_cases.scenario_refill_during_charge,
                                                        ["skipped_refill_lost"], core_ns)


@pytest.mark.parametrize("core_ns", PERIODS)
def test_scenario_8_is_held_by_the_channel_buckets(core_ns):
    scenario = gen_cases.scenario_channel_buckets(core_ns)
    _, results = gen_cases.evaluate(scenario)
    for kind, index, expected, tolerance in results:
        mask = scenario["llids"][index].channels
        assert expected == pytest.approx(gen_cases.channel_refill(scenario, mask) * scenario["window"], abs=tolerance)
        assert gen_cases.channel_refill(scenario, mask) < gen_cases.line_bytes(scenario["loads"][index].length, mask,
                                                                               core_ns)


def test_scenarios_fit_the_sweep():
    for build in gen_cases.SCENARIOS:
        scenario = build()
        assert max(scenario["llids"]) < hm.NUM_LLID
        assert max(scenario["groups"]) < 64


def test_line_rate_of_64_byte_frames():
    # 10 words and 2.1875 idle words on average per frame
    assert gen_cases.line_bytes(64, 1) == pytest.approx(320 * 1.25 / (12.1875 * 2.56) * 64)


# CORE PERIOD
# Rates count per sweep period and the bench's windows in core cycles, while the channels' line rate is fixed in ns.
def test_sweep_period_and_rate_unit_at_one_nanosecond():
    assert hm.sweep_period_ns(core_ns=1.0) == pytest.approx(320.0)
    assert hm.rate_units(1e9, core_ns=1.0) == 640
    assert hm.rate_bits_per_second(640, core_ns=1.0) == pytest.approx(1e9)
    assert hm.channel_rate_bits_per_second(0x400, core_ns=1.0) == pytest.approx(32e9)
    assert gen_cases.line_bytes(64, 3, 1.0) == pytest.approx(0.8 * gen_cases.line_bytes(64, 3))


def test_shaped_rate_is_met_at_one_nanosecond():
    rate = hm.rate_units(2e9, core_ns=1.0)
    period = hm.sweep_period_cycles()
    llids = {4: hm.LlidConfig(peak_rate=rate, peak_burst=20, channels=1)}
    scheduler, totals = hm.predict(llids, {0: hm.GroupConfig(rate=0xFFFF, burst=0xFFF)},
                                   {4: hm.Load(length=256)}, 8 * period, 64 * period, core_ns=1.0)
    expected = 2e9 / 8 * 64 * hm.sweep_period_ns(core_ns=1.0) * 1e-9
    assert totals[4] == pytest.approx(expected, abs=rate / 16 + 3 * 256)


@pytest.mark.parametrize("core_ns", PERIODS)
def test_shaping_cases_pass_the_generator_checks(core_ns):
    words = gen_cases.shaping_words(core_ns=core_ns)
    assert words[1:3] == [hm.NUM_LLID, len(gen_cases.SCENARIOS)]


def test_default_period_keeps_the_release_cases():
    assert gen_cases.shaping_words() == gen_cases.shaping_words(core_ns=1.25)


@pytest.mark.parametrize("built_for, run_at", [(1.25, 1.0), (1.0, 1.25)])
def test_cases_of_one_period_miss_the_model_at_the_other(built_for, run_at):
    # Scenario 7 is held by the line rate, so its bytes in a window of fixed core cycles follow the period.
    scenario = gen_cases.scenario_refill_during_charge(built_for)
    _, ((_, _, expected, tolerance),) = gen_cases.evaluate(scenario)
    _, ((_, _, measured, _),) = gen_cases.evaluate(dict(scenario, core_ns=run_at))
    assert abs(measured - expected) > 4 * tolerance


def test_scenario_7_at_one_nanosecond_follows_the_line_rate():
    scenario = gen_cases.scenario_refill_during_charge(1.0)
    _, ((_, _, expected, tolerance),) = gen_cases.evaluate(scenario)
    assert expected == pytest.approx(gen_cases.line_bytes(64, 3, 1.0) * scenario["window"], abs=tolerance)


# TIMES AFTER RESETS AND LOADS
# Clock edges as the testbench places them: core_clk from 0.625 ns, tx0_clk from 1.65 ns, ref_clk from 4.03 ns.
CORE_EDGES = hm.clock_edges(hm.CORE_NS, 0.625, 3000.0)
AXI_EDGES = CORE_EDGES[::2]
TX_EDGES = hm.clock_edges(hm.TX_NS, 1.65, 3000.0)
REF_EDGES = hm.clock_edges(hm.REF_NS, 4.03, 3000.0)


def test_first_gate_after_restart_worked_example():
    ready = hm.ready_after_restart(100.0, REF_EDGES)
    assert ready == pytest.approx(151.23)
    assert hm.first_gate(ready, TX_EDGES) == pytest.approx(170.61)


def test_first_gate_after_restart_over_every_phase():
    for step in range(640):
        release = 200.0 + step * 0.01
        delay = hm.first_gate(hm.ready_after_restart(release, REF_EDGES), TX_EDGES) - release
        assert 8 * hm.REF_NS + 7 * hm.TX_NS < delay <= 9 * hm.REF_NS + 8 * hm.TX_NS


def test_load_lands_four_edges_after_the_request_and_ready_three_later():
    request, load, ready = hm.load_edges(300.0, REF_EDGES)
    assert request == pytest.approx(4.03 + 49 * hm.REF_NS)
    assert load - request == pytest.approx(4 * hm.REF_NS)
    assert ready - load == pytest.approx(3 * hm.REF_NS)


def test_first_gate_after_load_carries_the_new_time():
    write = hm.write_edge(AXI_EDGES[201], CORE_EDGES)
    assert write == pytest.approx(501.875)
    _, load, ready = hm.load_edges(write, REF_EDGES)
    start = hm.first_gate(ready, TX_EDGES)
    ticks = hm.mpcp_time_at(start, REF_EDGES, 0.0) - hm.mpcp_time_at(load, REF_EDGES, 0.0)
    assert hm.mpcp_time_at(start, REF_EDGES, 0.0, load=(0x1234_0000, load)) == 0x1234_0000 + ticks
    assert ticks in (2, 3)


def test_time_model_matches_counter_after_load():
    counter = hm.MpcpTime()
    load_edge = REF_EDGES[20]
    for edge in REF_EDGES[:40]:
        value = counter.edge(load=0xABC if edge == load_edge else None)
        assert value == hm.mpcp_time_at(edge, REF_EDGES, 0.0, load=(0xABC, load_edge))


def test_status_follows_the_ready_level_in_core_cycles():
    fall = REF_EDGES[30]
    ready = REF_EDGES[39]
    low_from = hm.core_valid_until(fall, CORE_EDGES)
    high_from = hm.core_valid_from(ready, CORE_EDGES)
    assert low_from == pytest.approx(hm.edge_after(CORE_EDGES, fall, 3))
    assert high_from == pytest.approx(hm.edge_after(CORE_EDGES, ready, 4))
    assert hm.status_read(low_from, fall, ready, CORE_EDGES) is True
    assert hm.status_read(low_from + hm.CORE_NS, fall, ready, CORE_EDGES) is False
    assert hm.status_read(high_from, fall, ready, CORE_EDGES) is False
    assert hm.status_read(high_from + hm.CORE_NS, fall, ready, CORE_EDGES) is True
    rvalid = hm.edge_after(AXI_EDGES, high_from, 1)
    assert hm.status_read(hm.read_edge(rvalid, CORE_EDGES), fall, ready, CORE_EDGES) is (rvalid - high_from > hm.CORE_NS)


def test_first_read_after_a_channel_reset():
    # tx0 edges 1002.61 and 1005.17 release the channel, core edges 1005.625 and 1006.875 see it
    first, last = hm.first_read_window(1000.9, TX_EDGES, CORE_EDGES)
    assert CORE_EDGES[first - 128 - 17] == pytest.approx(1006.875)
    assert last - first == 3


def test_first_transfers_after_core_and_axi_resets():
    for release in (1000.9375, 1002.1875):
        assert hm.first_axi_after_core_reset(release, CORE_EDGES, AXI_EDGES) == pytest.approx(1008.125)
    assert hm.first_grant_after_core_reset(1000.9375, CORE_EDGES) == pytest.approx(1005.625)
    assert hm.first_descriptor_after_core_reset(1000.9375, CORE_EDGES) == pytest.approx(1324.375)
    assert hm.first_axi_after_axi_reset(1000.9375, AXI_EDGES) == pytest.approx(1008.125)


# UNDERRUN COUNTERS
def test_underrun_counts_late_reads_per_channel():
    counters = hm.UnderrunCounters()
    counters.frame_cut(0)
    counters.frame_cut(1)
    counters.frame_cut(1)
    assert [counters.read(0), counters.read(1)] == [1, 2]


def test_frames_ended_by_a_reset_do_not_count():
    counters = hm.UnderrunCounters()
    counters.frame_cut(0, "core reset")
    counters.frame_cut(1, "channel reset")
    assert [counters.read(0), counters.read(1)] == [0, 0]
    with pytest.raises(ValueError):
        counters.frame_cut(0, "ref reset")


def test_underrun_counters_clear_only_on_a_core_reset():
    counters = hm.UnderrunCounters()
    counters.frame_cut(0)
    counters.frame_cut(1)
    counters.channel_reset(0)
    counters.channel_reset(1)
    counters.ref_reset()
    assert [counters.read(0), counters.read(1)] == [1, 1]
    counters.core_reset()
    assert [counters.read(0), counters.read(1)] == [0, 0]
    counters.frame_cut(0)
    assert [counters.read(0), counters.read(1)] == [1, 0]


def test_underrun_counter_wraps():
    counters = hm.UnderrunCounters()
    counters.values[1] = 2**32 - 1
    counters.frame_cut(1)
    assert counters.read(1) == 0


def test_underrun_shows_by_the_third_core_edge_after_the_error_word():
    # tx0 edge 1002.61 sends the error word, core edges 1003.125, 1004.375 and 1005.625 follow
    word = TX_EDGES[391]
    assert word == pytest.approx(1002.61)
    assert hm.underrun_count_edge(word, CORE_EDGES) == pytest.approx(1005.625)
    assert hm.underrun_count_edge(word, CORE_EDGES, delays=True) == pytest.approx(1006.875)


def test_underruns_count_again_sixteen_cycles_after_the_core_leaves_reset():
    release = 1000.9375
    left = hm.edge_after(CORE_EDGES, release, 2)
    assert left == pytest.approx(1003.125)
    assert hm.underrun_counting_from(release, CORE_EDGES) == pytest.approx(left + 16 * hm.CORE_NS)
