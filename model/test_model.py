# Reference model directed tests

import math
import random

import pytest

import dpd_model as model

# Run every test a second time on a deliberately wrong input, which must fail
with_wrong_input = pytest.mark.parametrize(
    "wrong",
    [False, pytest.param(True, marks=pytest.mark.xfail(strict=True, raises=AssertionError))],
    ids=["right", "wrong"],
)

UNITY = model.UNITY


def instant(samples):
    return [(antenna, sample) for antenna, sample in enumerate(samples)]


def random_capture(seed, length=512, scale=12000):
    generator = random.Random(seed)
    return [(generator.randint(-scale, scale), generator.randint(-scale, scale)) for _ in range(length)]


# Canceller

@with_wrong_input
def test_canceller_full_scale_saturates(wrong):
    config = model.Config()
    for antenna in (1, 2):
        for side in (0, 1):
            config.set_tap(antenna, side, 0, (1, 0))
    neighbour = (32767, 0) if wrong else (-32768, 0)
    stream = instant([neighbour, (32767, 0), neighbour, (0, 0)])
    stream += instant([(32767, 0), (-32768, 0), (32767, 0), (0, 0)])

    beats = model.Datapath(config).run(stream)

    # 128*32767 + 2*32768 rounds to 33279, which must clip rather than wrap
    assert beats[1].cancelled == (32767, 0)
    assert beats[1].output == (32767, 0)
    assert beats[5].cancelled == (-32768, 0)


@with_wrong_input
def test_canceller_uses_older_history(wrong):
    # Two taps, since tap 1 is the older neighbour sample
    config = model.Config(xtalk_taps=2)
    config.set_tap(0, 1, 1, (-64, 32))
    earlier = (7, 7) if wrong else (1000, -2000)
    stream = instant([(0, 0), earlier, (0, 0), (0, 0)])
    stream += instant([(0, 0), (7, 7), (0, 0), (0, 0)])

    beats = model.Datapath(config).run(stream)

    # Only tap 1 is set, so antenna 0 sees its neighbour's sample of the instant before
    acc_i = -(-64 * 1000 - 32 * -2000)
    acc_q = -(-64 * -2000 + 32 * 1000)
    assert beats[4].cancelled == ((acc_i + 64) >> 7, (acc_q + 64) >> 7)
    assert beats[4].cancelled == (0, -1250)


# Instant framing

@with_wrong_input
def test_broken_instants_are_discarded(wrong):
    a = (1, 1)
    stream = instant([a, a, a, a])
    stream += [(0, a), (1, a), None, (2, a), (3, a)]
    stream += [(0, a), (1, a), (3, a)]
    stream += [(0, a), (1, a), (0, a), (1, a), (2, a), (3, a)]
    stream += [(2, a)]
    stream += instant([a, a, a, a])
    if wrong:
        stream[2] = None

    kept, errors = model.frame_instants(stream)

    assert sorted(kept) == [0, 1, 2, 3, 14, 15, 16, 17, 19, 20, 21, 22]
    assert errors == 6


@with_wrong_input
def test_discarded_beats_update_histories(wrong):
    # Two taps, so the discarded sample is read as an older neighbour value
    config = model.Config(xtalk_taps=2)
    config.set_tap(1, 0, 1, (64, 0))
    stale = (-4000, 600)
    fresh = (2000, 2000)
    stream = [None if wrong else (0, stale), (1, fresh), None]
    stream += instant([(0, 0), fresh, (0, 0), (0, 0)])

    lanes = model.lane_outputs(model.Datapath(config).run(stream))

    # The discarded antenna 0 sample is h[0][1] for the kept instant
    assert [len(lane) for lane in lanes] == [1, 1, 1, 1]
    assert lanes[1][0] == (4000, 1700)


@with_wrong_input
def test_discarded_marked_sample_fails_pass(wrong):
    a = (5, 5)
    stream = instant([a, a, a, a]) * 2 + [(0, a), None] + instant([a, a, a, a]) * 600
    beats = model.Datapath(model.Config()).run(stream)

    try:
        model.reference_capture(beats, 0, 10 if wrong else 8)
        failed = False
    except model.PassFailed:
        failed = True

    assert failed
    assert len(model.reference_capture(beats, 0, 10)) == 512


# Envelope index

@with_wrong_input
def test_index_limits(wrong):
    assert model.envelope_index((0, 0)) == 0
    for sample in [(32767, 32767), (-32768, -32768), (-32768, 0), (0, 32767)]:
        assert model.envelope_index(sample) == 127

    # Magnitudes just under 256 stay in bin 0
    under = [(254, 0), (0, -254), (-179, 179), (250, 20)]
    if wrong:
        under.append((300, 20))
    for sample in under:
        assert model.envelope_index(sample) == 0, sample


@with_wrong_input
def test_index_within_one_step_of_magnitude(wrong):
    generator = random.Random(20)
    step = 240 if wrong else 256
    for _ in range(20000):
        scale = generator.choice([256, 4096, 32768])
        sample = (generator.randrange(-scale, scale), generator.randrange(-scale, scale))
        exact = min(127, math.floor(math.hypot(*sample) / step))
        assert abs(model.envelope_index(sample) - exact) <= 1, sample


# Gain stage

@with_wrong_input
def test_gain_stage_uses_previous_sample(wrong):
    config = model.Config(bypass=False)
    config.halves[1][1] = [[(8192, 0)] * 128, [(4096, -4096)] * 128]
    config.swap(1)
    first = (2000, 0) if wrong else (3000, 0)
    stream = instant([(0, 0), first, (0, 0), (0, 0)])
    stream += instant([(0, 0), (0, 8192), (0, 0), (0, 0)])

    lanes = model.lane_outputs(model.Datapath(config).run(stream))

    # G0 is one half, G1 is (0.25, -0.25) applied to the previous sample
    assert lanes[1] == [(1500, 0), (750, 3346)]
    assert lanes[0] == [(0, 0), (0, 0)]


@with_wrong_input
def test_bypass_is_identity(wrong):
    config = model.Config(bypass=True)
    config.halves[0][1] = [[(100, 100)] * 128, [(100, 100)] * 128]
    config.swap(0)
    config.bypass = not wrong
    stream = [(antenna, sample) for antenna, sample in zip([0, 1, 2, 3] * 64, random_capture(5, 256, 32767))]

    beats = model.Datapath(config).run(stream)

    assert [beat.output for beat in beats] == [sample for _, sample in stream]


# Learning pass

@pytest.mark.parametrize("shift", [-1, 0, 1])
@with_wrong_input
def test_offset_search_finds_shift(shift, wrong):
    source = random_capture(shift + 7, 514)
    reference = source[1:513]

    # Place o(k + shift) against x(k)
    observation = [source[1 + k - shift] for k in range(512)]
    expected = {-1: 0, 0: 1, 1: -1}[shift] if wrong else shift

    result = model.learn(reference, observation, (UNITY, 0), 20, model.unity_tables())

    assert result.energies[shift] == 0
    assert result.offset == expected


@with_wrong_input
def test_offset_search_alternating_half_scale(wrong):
    reference = [(16384, 0) if k % 2 == 0 else (-16384, 0) for k in range(512)]
    late = [reference[1]] + reference[:-1]
    gain = (UNITY, 0)

    # Aligned: no error at offset 0 and a saturated error one sample either way
    saturated = 255 * (32767 ** 2 + 32768 ** 2)
    result = model.learn(reference, late if wrong else list(reference), gain, 20, model.unity_tables())
    assert result.energies[0] == 0
    assert result.energies[-1] == result.energies[1] == saturated
    assert result.offset == 0

    # One sample late: -1 and +1 both give zero error and -1 is taken
    result = model.learn(reference, late, gain, 20, model.unity_tables())
    assert result.energies[0] == saturated
    assert result.energies[-1] == result.energies[1] == 0
    assert result.offset == -1
    assert result.tables == model.update(reference, late, gain, 20, model.unity_tables(), 1)


@with_wrong_input
def test_offset_tie_rule(wrong):
    assert model.choose_offset({-1: 5, 0: 5, 1: 5}) == 0
    assert model.choose_offset({-1: 5, 0: 6, 1: 5}) == -1
    assert model.choose_offset({-1: 6, 0: 5, 1: 5}) == 0
    assert model.choose_offset({-1: 6, 0: 7, 1: 4 if wrong else 6}) == -1


@with_wrong_input
def test_update_saturates_without_sign_flip(wrong):
    assert model.update_entry((0x7FF0, 0), (1, 0), (0x20, 0), 0) == (0x7FFF, 0)
    reference = [(8192, 0)] * 512
    observation = [(16384, 0) if wrong else (0, 0)] * 512
    tables = [[(0x7FF0, 0)] * 128, [(0x7FF0, 0)] * 128]

    result = model.learn(reference, observation, (UNITY, 0), 20, tables)

    index = model.envelope_index((8192, 0))
    assert result.tables[0][index] == (0x7FFF, 0)
    assert result.tables[1][index] == (0x7FFF, 0)


@with_wrong_input
def test_update_rounding(wrong):
    reference = random_capture(3)
    observation = [(sample[0] // 2, sample[1] // 2) for sample in reference]
    gain = (UNITY, 0)
    shift = 18

    result = model.learn(reference, observation, gain, shift, model.unity_tables())

    # Recompute one bin by hand with the pair errors of offset 0
    index = model.envelope_index(reference[100])
    bias = 0 if wrong else 1 << (shift - 1)
    entry = (UNITY, 0)
    for k in range(1, 511):
        if model.envelope_index(reference[k]) != index:
            continue
        e = model.pair_error(reference[k], observation[k], gain)
        u_i = e[0] * reference[k][0] + e[1] * reference[k][1]
        u_q = e[1] * reference[k][0] - e[0] * reference[k][1]
        entry = (model.sat16(entry[0] + ((u_i + bias) >> shift)), model.sat16(entry[1] + ((u_q + bias) >> shift)))
    assert result.offset == 0
    assert result.tables[0][index] == entry


@with_wrong_input
def test_unity_fill(wrong):
    config = model.Config()
    loaded = [[(1234, -55)] * 128, [(77, 88)] * 128]
    config.halves[2][0] = loaded
    config.table_valid[2] = wrong

    tables = model.fill(config, 2)

    assert tables[0] == [(UNITY, 0)] * 128
    assert tables[1] == [(0, 0)] * 128
    config.table_valid[2] = True
    assert model.fill(config, 2) == loaded


# Writes in progress at rst_cfg_n

def table_address(antenna, tap, entry):
    return model.TABLE_WINDOW + 0x400 * antenna + 0x200 * tap + 4 * entry


@with_wrong_input
def test_cfg_reset_cuts_table_writes(wrong):
    # The testbench's sweep: handshakes at edge 2, rst_cfg_n first sampled low at edge n + 2
    pattern = ""
    for n in range(8):
        config = model.Config()
        config.write(table_address(1, 0, 20), 0x11112222)
        config.write(table_address(1, 0, 21), 0x33334444)
        config.write(model.REG_CONFIG, 0)
        reset_edge = n + 1 if wrong else n + 2

        landed = config.write_cut_by_reset(table_address(1, 0, 20), 0x55556666, 2, reset_edge)

        pattern += "L" if landed else "-"
        assert config.shadow(1, 0)[20] == ((0x5555, 0x6666) if landed else (0x1111, 0x2222))
        assert config.shadow(1, 0)[21] == (0x3333, 0x4444)
        assert config.bypass
    assert pattern == "-LLLLLLL"


@with_wrong_input
def test_cfg_reset_write_waits_for_read(wrong):
    # A read accepted first raises RVALID at edge 7, after the write's handshakes at edge 3
    read_valid_edge = None if wrong else 7
    assert not model.write_lands(3, 7, read_valid_edge)
    assert model.write_lands(3, 8, 7)
    assert not model.write_lands(3, 5, 5)

    # A swap follows the same rule, and TABLE_STATUS survives the reset
    config = model.Config()
    config.write(model.REG_TABLE_CONTROL, 0b0100)
    assert not config.write_cut_by_reset(model.REG_TABLE_CONTROL, 0b0101, 3, 9, 9)
    assert config.table_valid == [False, False, True, False]
    assert config.active_half == [0, 0, 1, 0]
    assert config.write_cut_by_reset(model.REG_TABLE_CONTROL, 0b0101, 3, 9, 8)
    assert config.table_valid == [True, False, True, False]
    assert config.active_half == [1, 0, 0, 0]


@with_wrong_input
def test_cfg_reset_engine_refused_while_waiting(wrong):
    # A table write waits through rst_cfg_n (handshakes at edge 4, reset at edge 27) and lands at
    # edge 60, once its memory has a free cycle
    config = model.Config()
    for entry in (50, 51):
        config.write(table_address(0, 0, entry), 0x0100_0000 + entry)
    config.write(table_address(1, 0, 100), 0x0200_0000)
    config.write(model.REG_TABLE_CONTROL, 0b0001)
    waiting = model.WindowAccess(True, table_address(0, 0, 50), 0xAAAA_5555, handshake_edge=27 if wrong else 4)
    later = [
        model.WindowAccess(True, table_address(0, 0, 51), 0x1234_5678, handshake_edge=49),
        model.WindowAccess(False, table_address(0, 0, 51), handshake_edge=49),
        model.WindowAccess(True, model.REG_TABLE_CONTROL, 0b0011, handshake_edge=51),
        model.WindowAccess(True, model.REG_LEARN_CONTROL, 0x8000_1801, handshake_edge=53),
        model.WindowAccess(True, model.REG_CONFIG, 0, handshake_edge=55),
        model.WindowAccess(False, table_address(1, 0, 100), handshake_edge=57),
        model.WindowAccess(False, model.CAPTURE_WINDOW + 4 * 100, handshake_edge=59),
        model.WindowAccess(False, table_address(0, 0, 51), handshake_edge=70),
        model.WindowAccess(True, table_address(0, 0, 51), 0x0F0F_F0F0, handshake_edge=70),
        model.WindowAccess(False, table_address(0, 0, 50), handshake_edge=72),
    ]

    responses = config.window_after_cfg_reset(waiting, 27, 60, later)

    # Every engine access before the end is refused, the CONFIG write is served, and after the
    # end the write is served ahead of the read of its edge
    slverr, okay = model.SLVERR, model.OKAY
    assert responses == [(slverr, None), (slverr, 0), (slverr, None), (slverr, None), (okay, None),
                         (slverr, 0), (slverr, 0), (okay, 0x0F0F_F0F0), (okay, None), (okay, 0xAAAA_5555)]
    assert not config.bypass
    assert config.table_valid == [True, False, False, False]
    assert config.active_half == [1, 0, 0, 0]
    assert config.window_word(table_address(1, 0, 100)) == 0x0200_0000

    # rst_core_n before the waiting write lands cancels it
    waiting = model.WindowAccess(True, table_address(0, 0, 70), 0x7777_7777, handshake_edge=4)
    assert model.serve_after_cfg_reset(waiting, 27, 60, [], core_reset_edge=40) == (False, [])
    assert model.serve_after_cfg_reset(waiting, 27, 60, [])[0]

    # A waiting read changes nothing, a write whose handshakes meet the reset edge never lands,
    # and only a command that needs the engine is refused: ABORT only while a pass is busy
    waiting = model.WindowAccess(False, table_address(0, 0, 51), handshake_edge=4)
    assert not model.serve_after_cfg_reset(waiting, 27, 60, [])[0]
    waiting = model.WindowAccess(True, table_address(0, 0, 51), 0x7777_7777, handshake_edge=27)
    assert not model.serve_after_cfg_reset(waiting, 27, 60, [])[0]
    commands = [
        model.WindowAccess(True, model.REG_TABLE_CONTROL, 0, handshake_edge=30),
        model.WindowAccess(True, model.REG_LEARN_CONTROL, 0x0000_1801, handshake_edge=30),
        model.WindowAccess(True, model.REG_LEARN_CONTROL, 0x4000_1800, handshake_edge=30),
        model.WindowAccess(True, model.CAPTURE_WINDOW, 1, handshake_edge=30),
    ]
    assert model.serve_after_cfg_reset(waiting, 27, 60, commands)[1] == []
    assert model.serve_after_cfg_reset(waiting, 27, 60, commands, pass_busy=True)[1] == [commands[2]]


# Window accesses cut by rst_core_n

def every_cut_answers_slverr(access, entry_written=False, active_half=0):
    # Wrong rule: SLVERR for every access cut off, although a write whose entry was written has landed
    address = access.address & 0xFFFC
    landed = access.write and address < model.TABLE_WINDOW_END and entry_written
    return model.SLVERR, (1 - active_half) if landed else None


@with_wrong_input
def test_core_reset_cuts_window_access(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "core_reset_response", every_cut_answers_slverr)
    write = model.WindowAccess(True, table_address(1, 0, 20), 0x5555_6666)

    # A write answers OKAY exactly when its entry was written, and the entry agrees
    for written in (False, True):
        config = model.Config()
        config.write(table_address(1, 0, 20), 0x1111_2222)
        config.write(model.REG_TABLE_CONTROL, 0b0001)

        response = config.access_cut_by_core_reset(write, entry_written=written)

        print(f"table write cut by rst_core_n, entry written {written}: {response}")
        assert response == ((model.OKAY, None) if written else (model.SLVERR, None))
        assert config.window_word(table_address(1, 0, 20)) == (0x5555_6666 if written else 0x1111_2222)
        assert config.table_valid == [False] * 4
        assert config.active_half == [0] * 4

    # Reads answer SLVERR with data 0 whether or not their cycle was done
    config = model.Config()
    config.write(table_address(2, 1, 5), 0x0123_4567)
    for address in (table_address(2, 1, 5), model.CAPTURE_WINDOW + 0x800 + 4 * 9):
        for written in (False, True):
            read = model.WindowAccess(False, address)
            assert config.access_cut_by_core_reset(read, entry_written=written) == (model.SLVERR, 0)
    assert config.window_word(table_address(2, 1, 5)) == 0x0123_4567

    # A capture window write is no window access that the engine takes
    with pytest.raises(ValueError):
        model.core_reset_response(model.WindowAccess(True, model.CAPTURE_WINDOW, 1), True)


right_core_reset_response = model.core_reset_response


def lands_in_shadow_after_reset(access, entry_written=False, active_half=0):
    # Wrong rule: the write lands in the half that is the shadow half once ACTIVE_HALF is back at 0
    response, half = right_core_reset_response(access, entry_written, active_half)
    return response, None if half is None else 1


@with_wrong_input
def test_core_reset_write_lands_in_then_shadow_half(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "core_reset_response", lands_in_shadow_after_reset)

    # Antenna 1 runs on half 1 and antenna 2 on half 0 when the writes are cut
    config = model.Config()
    config.write(table_address(1, 0, 20), 0x1111_1111)
    config.write(model.REG_TABLE_CONTROL, 0b0010)
    config.write(table_address(1, 0, 20), 0x2222_2222)
    config.write(table_address(2, 0, 20), 0x3333_3333)
    assert config.active_half == [0, 1, 0, 0]

    for antenna in (1, 2):
        write = model.WindowAccess(True, table_address(antenna, 0, 20), 0x5555_0000 + antenna)
        assert config.access_cut_by_core_reset(write, entry_written=True) == (model.OKAY, None)
    config.reset_core()

    # Antenna 1's entry went to half 0, which rst_core_n makes active, so the window shows it only
    # after the next SWAP
    print(f"after rst_core_n: antenna 1 window 0x{config.window_word(table_address(1, 0, 20)):08X}, "
          f"antenna 2 window 0x{config.window_word(table_address(2, 0, 20)):08X}")
    assert config.halves[1][0][0][20] == (0x5555, 0x0001)
    assert config.window_word(table_address(1, 0, 20)) == 0x1111_1111
    assert config.window_word(table_address(2, 0, 20)) == 0x5555_0002
    config.write(model.REG_TABLE_CONTROL, 0b0010)
    assert config.window_word(table_address(1, 0, 20)) == 0x5555_0001
    assert config.active(1, 0)[20] == (0x1111, 0x1111)


# Learning pass status

@with_wrong_input
def test_learn_status_word(wrong):
    status = model.LearnStatus
    assert status(2, 2).word == 0x0025
    assert status(0, 1, failures=("core_reset",)).word == 0x1010
    assert status(offset=-1).word == 0x00C0
    assert status(0, 3, failures=("cfg_reset",)).word == 0x4030
    assert status(0, 2, 1, ("underflow", "killed", "tx_reset", "obs_reset", "abort")).word == 0x2F60
    for word in (0x0025, 0x1010, 0x00C0, 0x4030, 0x2F60, 0x0009, 0x000B):
        assert status.from_word(word).word == word

    # Reads while rst_core_n ends a pass in step 2: BUSY and STEP agree in every one
    reads = [0x0025, 0x0011, 0x1010] if wrong else [0x0025, 0x0025, 0x1020]
    for word in reads:
        try:
            fields = status.from_word(word)
        except ValueError:
            fields = None
        print(f"LEARN_STATUS 0x{word:04X}: {fields}")
        assert fields is not None

    # BUSY without STEP, STEP without BUSY, STEP 6 or 7, bits from 15 up, and OFFSET or a cause
    # while a pass runs are never read
    for word in (0x0001, 0x0011, 0x0031, 0x0024, 0x000D, 0x000F, 0x8000, 0x8_0000, 0x00E5, 0x1025, 0x4003):
        with pytest.raises(ValueError):
            status.from_word(word)
    with pytest.raises(ValueError):
        status(3, 0, -1).word


@with_wrong_input
def test_first_idle_read_shows_pass(wrong):
    # rst_core_n ends a pass on antenna 2 in step 2
    config = model.Config()
    config.write(model.REG_LEARN_CONTROL, 0x8000_1802)
    config.advance_pass()
    running = config.learning.status().word
    config.reset_core()
    assert config.learning.report() == (model.STATUS_PASS_FAILED, 0x1020)

    # An idle read without FAIL_CORE_RESET before the first one with it is wrong
    reads = [running, running, 0x0020 if wrong else 0x1020, 0x1020]
    print(f"reads while rst_core_n ends the pass: {[f'0x{word:04X}' for word in reads]}")
    assert model.first_idle_read(reads) == 0x1020

    # A pass that swaps reads OFFSET 0 while it runs and its own offset once idle
    config = model.Config()
    config.write(model.REG_LEARN_CONTROL, 0x8000_1801)
    reads = [config.learning.status().word]
    while config.learning.busy:
        config.advance_pass()
        if config.learning.step == 4:
            config.learning.offset = -1
        reads.append(config.learning.status().word)
    assert reads == [0x0013, 0x0015, 0x0017, 0x0019, 0x001B, 0x00D0]
    assert model.first_idle_read(reads) == config.learning.report()[1]


def every_cause_shown(causes):
    # Wrong rule: every cause that meets at the edge is shown
    return tuple(cause for cause in model.LEARN_FAILURES if cause in causes)


@with_wrong_input
def test_causes_at_one_edge(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "meeting_causes", every_cause_shown)

    # ABORT before a failure of the captures, and that before FAIL_CFG_RESET
    assert model.meeting_causes(("cfg_reset", "underflow", "abort")) == ("abort",)
    assert model.meeting_causes(("cfg_reset", "tx_reset", "underflow")) == ("underflow", "tx_reset")
    assert model.meeting_causes(("cfg_reset",)) == ("cfg_reset",)
    assert model.meeting_causes(("abort", "core_reset")) == ("core_reset",)

    # A pass on antenna 3 whose observation side resets at the edge that the register reset acts
    config = model.Config()
    config.write(model.REG_LEARN_CONTROL, 0x8000_1803)
    config.advance_pass()
    config.learning.end("cfg_reset", "obs_reset")
    print(f"FAIL_CFG_RESET and FAIL_OBS_RESET at one edge: {config.learning.report()}")
    assert config.learning.report() == (model.STATUS_PASS_FAILED, 0x0830)


# Pass reporting across rst_cfg_n

def boundary_one_edge_late(end_edge, reset_edge=None, release_edge=None, core_reset_edge=None):
    # Wrong rule: an end shown at edge r is cleared with STATUS like one shown at r-1
    shown = model.cfg_edge_after(end_edge)
    if reset_edge is None or shown <= reset_edge:
        return [shown]
    if core_reset_edge is not None and core_reset_edge < 2 * release_edge:
        return []
    return [max(shown, release_edge)]


@with_wrong_input
def test_pass_end_boundary_at_reset(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "report_edges", boundary_one_edge_late)
    reset_edge, release_edge = 20, 45

    # Without rst_cfg_n the end is shown at the first clk_cfg edge after its clk_core edge
    assert model.report_edges(39) == [20]
    assert model.report_edges(40) == [21]
    assert model.report_edges(41) == [21]

    # Ends shown at r-2 and r-1 are shown then cleared, and later ones wait for the registers
    expected = {-2: ([18], True), -1: ([19], True), 0: ([45], False), 1: ([45], False)}
    for step, (edges, read_at_reset) in expected.items():
        shown = reset_edge + step
        for end_edge in (2 * shown - 2, 2 * shown - 1):
            args = (end_edge, reset_edge, release_edge)
            got = (model.report_edges(*args), model.read_shows_end(reset_edge, *args),
                   model.read_shows_end(release_edge + 1, *args))
            print(f"end at clk_core edge {end_edge}, shown r{step:+d}: edges {got[0]}, "
                  f"read at r {got[1]}, read after the reset {got[2]}")
            assert got == (edges, read_at_reset, not read_at_reset)
    assert not model.read_shows_end(reset_edge - 1, 2 * reset_edge - 3, reset_edge, release_edge)
    with pytest.raises(ValueError):
        model.read_shows_end(reset_edge + 1, 2 * reset_edge - 3, reset_edge, release_edge)

    # Around the release an end is shown at its own edge or at the release
    assert model.report_edges(2 * release_edge - 3, reset_edge, release_edge) == [release_edge]
    assert model.report_edges(2 * release_edge, reset_edge, release_edge) == [release_edge + 1]

    # A pass that swaps while the registers are in reset shows PASS_DONE and its offset after it
    config = model.Config()
    config.write(model.REG_LEARN_CONTROL, 0x8000_1801)
    for _ in range(3):
        config.advance_pass()
    config.learning.offset = -1
    config.reset_registers()
    for _ in range(2):
        config.advance_pass()
    assert config.learning.report() == (model.STATUS_PASS_DONE, 0x00D0)
    assert config.table_valid == [False, True, False, False]


def lost_only_inside_register_reset(end_edge, reset_edge=None, release_edge=None, core_reset_edge=None):
    # Wrong rule: the end is lost only if the clk_core domain enters reset from edge r+2 on
    shown = model.cfg_edge_after(end_edge)
    if reset_edge is None or shown < reset_edge:
        return [shown]
    if core_reset_edge is not None and 2 * (reset_edge + 2) <= core_reset_edge < 2 * release_edge:
        return []
    return [max(shown, release_edge)]


@with_wrong_input
def test_pass_end_lost_in_both_resets(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "report_edges", lost_only_inside_register_reset)
    reset_edge, release_edge = 20, 45

    # rst_core_n alone ends a pass, which is shown
    assert model.report_edges(60, core_reset_edge=60) == [31]

    # rst_core_n ends a pass shown at r-1, which is shown, or at r, which both resets then lose
    assert model.report_edges(2 * reset_edge - 4, reset_edge, release_edge, 2 * reset_edge - 4) == [19]
    lost = model.report_edges(2 * reset_edge - 2, reset_edge, release_edge, 2 * reset_edge - 2)
    print(f"pass ended by rst_core_n at clk_core edge {2 * reset_edge - 2}: shown at {lost}")
    assert lost == []

    # An end in the register reset is lost if the clk_core domain enters reset before the release
    assert model.report_edges(50, reset_edge, release_edge, 2 * release_edge - 1) == []
    assert model.report_edges(50, reset_edge, release_edge, 2 * release_edge) == [release_edge]
    assert not model.read_shows_end(release_edge + 3, 50, reset_edge, release_edge, 2 * release_edge - 1)
    with pytest.raises(ValueError):
        model.report_edges(50, reset_edge, release_edge, 49)


# Learning pass settings

@with_wrong_input
def test_pass_takes_settings_at_start(wrong):
    config = model.Config()
    config.write(model.REG_LOOP_GAIN, 0x3000_0200)
    if not wrong:
        config.write(model.REG_OBS_DELAY, 6)
    config.write(model.REG_LEARN_CONTROL, 0x8000_1402)
    if wrong:
        config.write(model.REG_OBS_DELAY, 6)

    # Writes after START, including a second START, leave the running pass alone
    config.write(model.REG_LOOP_GAIN, 0x4000_0000)
    config.write(model.REG_OBS_DELAY, 0)
    config.write(model.REG_LEARN_CONTROL, 0x8000_0A03)
    config.write(model.REG_LEARN_CONTROL, 0x0000_0C01)
    config.advance_pass()

    learning = config.learning
    print(f"pass settings: {learning}")
    assert (learning.antenna, learning.mu_shift) == (2, 0x14)
    assert learning.loop_gain == (0x3000, 0x0200)
    assert learning.obs_delay == 6
    assert learning.step == 2
    assert config.learn_control == 0x0C01
    assert (config.loop_gain, config.obs_delay) == ((UNITY, 0), 0)


def cfg_reset_leaves_pass(self):
    # Wrong rule: the pass goes on at every step
    pass


@with_wrong_input
def test_cfg_reset_by_pass_step(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model.LearningPass, "cfg_reset", cfg_reset_leaves_pass)
    outcomes = ""
    for step in range(1, 6):
        config = model.Config()
        config.write(model.REG_OBS_DELAY, 6)
        config.write(model.REG_LEARN_CONTROL, 0x8000_1403)
        for _ in range(step - 1):
            config.advance_pass()

        config.reset_registers()

        # Steps 1 and 2 fail at once without a swap, and later steps go on and swap
        learning = config.learning
        if learning.busy:
            assert learning.step == step
            while learning.busy:
                config.advance_pass()
            assert learning.report() == (model.STATUS_PASS_DONE, 0x0030)
            assert (learning.obs_delay, learning.mu_shift) == (6, 0x14)
            assert config.active_half == [0, 0, 0, 1]
            outcomes += "S"
        else:
            assert learning.report() == (model.STATUS_PASS_FAILED, 0x4030)
            assert config.table_valid == [False] * 4
            outcomes += "F"
    print(f"rst_cfg_n in steps 1 to 5: {outcomes}")
    assert outcomes == "FFSSS"

    # A START that takes effect by the rule of the reset starts a pass that fails at once
    config = model.Config()
    assert config.write_cut_by_reset(model.REG_LEARN_CONTROL, 0x8000_1800, 3, 9)
    assert config.learning.report() == (model.STATUS_PASS_FAILED, 0x4000)
    assert not config.write_cut_by_reset(model.REG_LEARN_CONTROL, 0x8000_1800, 9, 9)

    # An ABORT that takes effect ends a pass in step 2 with FAIL_ABORT alone
    config = model.Config()
    config.write(model.REG_LEARN_CONTROL, 0x8000_1802)
    config.advance_pass()
    assert config.write_cut_by_reset(model.REG_LEARN_CONTROL, 0x4000_0000, 3, 9)
    assert config.learning.report() == (model.STATUS_PASS_FAILED, 0x2020)


def fails_from_r_plus_1(steps, reset_edge, release_edge):
    # Wrong rule: the register reset fails a pass from edge r+1
    return any(steps[edge] in model.CFG_RESET_STEPS for edge in range(reset_edge + 1, release_edge))


@with_wrong_input
def test_cfg_reset_fails_from_r_plus_2(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "cfg_reset_fails_pass", fails_from_r_plus_1)
    reset_edge, release_edge = 10, 35
    length = release_edge + 10

    # A pass in step 2 that first holds step 3 just after edge r to r+4
    outcomes = ""
    for change in range(reset_edge, reset_edge + 5):
        steps = [2] * change + [3] * (length - change)
        outcomes += "F" if model.cfg_reset_fails_pass(steps, reset_edge, release_edge) else "S"
    print(f"step 3 from edge r to r+4: {outcomes}")
    assert outcomes == "SSSFF"

    # A START that reaches the engine by edge r+2 fails, and an ABORT by then ends the pass first
    started = [0] * (reset_edge + 2) + [1] * (length - reset_edge - 2)
    aborted = [2] * (reset_edge + 2) + [0] * (length - reset_edge - 2)
    assert model.cfg_reset_fails_pass(started, reset_edge, release_edge)
    assert not model.cfg_reset_fails_pass(aborted, reset_edge, release_edge)


# DAC lanes at rst_tx_n

def lane_reset_two_edges_late(a):
    # Wrong rule: the launch flops are reset at edge a+2 for every a
    return a, a + 1, a + 2


@with_wrong_input
def test_lane_stop_by_edge_parity(wrong, monkeypatch):
    if wrong:
        monkeypatch.setattr(model, "lane_stop_edges", lane_reset_two_edges_late)

    # Even a sends the sample whose I word follows a, odd a the one whose I word follows a-1
    expected = {10: (10, 11, 12), 11: (10, 11, 12), 12: (12, 13, 14), 13: (12, 13, 14)}
    for a, edges in expected.items():
        got = model.lane_stop_edges(a)
        print(f"rst_tx_n sampled low at edge {a}: last I after {got[0]}, Q after {got[1]}, reset at {got[2]}")
        assert got == edges
        assert got[0] % 2 == 0 and got[2] > a
