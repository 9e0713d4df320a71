"""Checks of the reference model on small groups (N = 1)."""

from dataclasses import replace

import pytest

from fgx_model import (
    DESKEW_DEPTH, FRAME_BLOCKS, LOS_CYCLES, OVERHEAD_SLOT, SLOTS, UNASSIGNED, FarEnd, Group, Lane,
    Locator, Rules, lane_stream, make_block, overhead_crc, payload_of, split_word, SYNC_DATA)

SPACING = 1
OMF_BIT = 9


def block_time(block):
    payload = payload_of(block)
    if payload >> 56 != 0xDA:
        return None
    return payload & ((1 << 48) - 1)


def far_time(output):
    return block_time(output.block)


def word_time(word):
    """Far time of block 0 of a word. With spacing 1 one of its blocks is data."""
    block0, block1 = split_word(word)
    time = block_time(block0)
    return time if time is not None else block_time(block1) - 1


def run(far, skews, cycles, enables=None, **stream):
    lanes = len(skews)
    group = Group(lanes=lanes, spacing=SPACING)
    inputs = {lane: lane_stream(far, lane, cycles, skew=skew, **stream) for lane, skew in enumerate(skews)}
    if enables is None:
        enables = {lane: [(0, True)] for lane in range(lanes)}
    group.run(inputs, cycles, enables=enables)
    return group


def locate(far, times, errors=()):
    """Locator over lane 0's blocks at the given far times, with (far time, bit) errors.
    Returns it, its (far time, frame lock, multiframe lock) after each block and the
    far times of the multiframe starts."""
    flips = {}
    for time, bit in errors:
        flips[time] = flips.get(time, 0) ^ (1 << bit)
    locator = Locator(SPACING)
    states = []
    starts = []
    for time in times:
        if locator.step(far.block(0, time)[0] ^ flips.get(time, 0))[1]:
            starts.append(time)
        states.append((time, locator.frame_lock, locator.mf_lock))
    return locator, states, starts


def edges(states, column):
    """(time, new value) at each change of one flag of a state list."""
    result = []
    last = False
    for state in states:
        if state[column] != last:
            last = state[column]
            result.append((state[0], last))
    return result


def test_crc_reference_value():
    # CRC-16 0x8005, init 0, MSB first: the check value of "123456789" is 0xFEE8
    message = int.from_bytes(b"123456789", "big")
    from fgx_model import crc16
    assert crc16(message, 72) == 0xFEE8
    assert overhead_crc(0, 0, 0) == 0


# The frame that gives frame lock is the one after the first marker seen.
@pytest.mark.parametrize("first_marker, locked_multiframe", [(1, 1), (30, 1), (31, 2)])
def test_lock_acquisition(first_marker, locked_multiframe):
    far = FarEnd(spacing=SPACING, lanes=1)
    frame = FRAME_BLOCKS * far.period
    mf = far.multiframe
    locator, states, starts = locate(far, range((first_marker - 1) * frame + 5, 4 * mf))
    assert edges(states, 1) == [((first_marker + 1) * frame, True)]
    assert edges(states, 2) == [(locked_multiframe * mf + 2 * far.period, True)]
    assert starts == [m * mf for m in range(locked_multiframe + 1, 4)]
    assert locator.crc_errors == 0


# Frame 11 with OMF 1 makes frame 12 look like frame 0, frame 31 with OMF 0 makes
# itself look like it, and both fail their CRC.
@pytest.mark.parametrize("error_frame, locked_multiframe", [(11, 1), (31, 2)])
def test_omf_error_before_lock_moves_no_multiframe_start(error_frame, locked_multiframe):
    far = FarEnd(spacing=SPACING, lanes=1)
    frame = FRAME_BLOCKS * far.period
    mf = far.multiframe
    error = (error_frame * frame, OMF_BIT)
    locator, states, starts = locate(far, range(frame + 5, 4 * mf), [error])
    assert edges(states, 1) == [(3 * frame, True)]
    assert edges(states, 2) == [(locked_multiframe * mf + 2 * far.period, True)]
    assert starts == [m * mf for m in range(locked_multiframe + 1, 4)]
    assert locator.crc_errors == 1


@pytest.mark.parametrize("error_frames", [(5,), (5, 6)])
def test_omf_mismatch_under_lock(error_frames):
    far = FarEnd(spacing=SPACING, lanes=1)
    frame = FRAME_BLOCKS * far.period
    mf = far.multiframe
    errors = [(2 * mf + f * frame, OMF_BIT) for f in error_frames]
    locator, states, starts = locate(far, range(5, 5 * mf), errors)
    locked = (mf + 2 * far.period, True)
    if len(error_frames) == 1:
        assert edges(states, 2) == [locked]
        assert starts == [2 * mf, 3 * mf, 4 * mf]
    else:
        assert edges(states, 2) == [locked, (2 * mf + 6 * frame, False), (3 * mf + 2 * far.period, True)]
        assert starts == [2 * mf, 4 * mf]
    assert edges(states, 1) == [(2 * frame, True)]
    assert locator.crc_errors == len(error_frames)


def test_good_frame_with_unexpected_omf_drops_lock():
    # the far stream skips frame 3 of multiframe 2, so the count is a frame behind
    far = FarEnd(spacing=SPACING, lanes=1)
    frame = FRAME_BLOCKS * far.period
    mf = far.multiframe
    skip = 2 * mf + 3 * frame
    times = [*range(5, skip), *range(skip + frame, 5 * mf)]
    locator, states, starts = locate(far, times)
    assert edges(states, 2) == [(mf + 2 * far.period, True), (2 * mf + 16 * frame + 2 * far.period, False),
                                (3 * mf + 2 * far.period, True)]
    assert starts == [2 * mf, 4 * mf]
    assert edges(states, 1) == [(2 * frame, True)]
    assert locator.crc_errors == 0


# The stream moves by one whole frame in frame 18 of multiframe 2 with no word lost: the last frame
# comes again (the count is a frame ahead and meets far frame 31 as its frame 0), or a frame is
# skipped (a frame behind, meeting far frame 1, after a frame 0 whose CRC fails). Neither is a
# multiframe start.
@pytest.mark.parametrize("ahead", [True, False])
def test_count_a_frame_off_gives_no_multiframe_start(ahead):
    far = FarEnd(spacing=SPACING, lanes=1)
    frame = FRAME_BLOCKS * far.period
    mf = far.multiframe
    move = 2 * mf + 18 * frame + frame // 2
    if ahead:
        times = [*range(5, move), *range(move - frame, 5 * mf)]
        errors = []
        drop = 3 * mf - frame + 2 * far.period
        relock = 3 * mf + 2 * far.period
    else:
        times = [*range(5, move), *range(move + frame, 5 * mf)]
        errors = [(3 * mf + 2 * far.period, 48)]
        drop = 3 * mf + 16 * frame + 2 * far.period
        relock = 4 * mf + 2 * far.period
    locator, states, starts = locate(far, times, errors)
    assert starts == ([2 * mf, 4 * mf] if ahead else [2 * mf])
    assert edges(states, 2) == [(mf + 2 * far.period, True), (drop, False), (relock, True)]
    assert edges(states, 1) == [(2 * frame, True)]
    assert locator.crc_errors == len(errors)


def test_missed_marker_at_frame_0_is_no_multiframe_start():
    far = FarEnd(spacing=SPACING, lanes=1)
    mf = far.multiframe
    locator, states, starts = locate(far, range(5, 5 * mf), [(3 * mf, 0)])
    assert starts == [2 * mf, 4 * mf]
    assert edges(states, 2) == [(mf + 2 * far.period, True)]
    assert locator.crc_errors == 0


# Without lost blocks the stream goes on where it stopped, and lock is dropped all the same.
@pytest.mark.parametrize("lost", [0, 1001])
def test_loss_of_signal_drops_lock(lost):
    far = FarEnd(spacing=SPACING, lanes=1)
    mf = far.multiframe
    period = far.period
    far.c_events = [(3 * mf - 1000, 1)]
    before = mf + 100
    resumed = before + 40
    after = mf + 200
    words = lane_stream(far, 0, before) + lane_stream(
        replace(far, start=2 * before + lost), 0, after, first_cycle=resumed)
    by_cycle = {cycle: (valid, word) for cycle, valid, word in words}
    lane = Lane(0, SPACING, DESKEW_DEPTH, Rules())
    states = []
    starts = []
    for cycle in range(resumed + after):
        valid, word = by_cycle.get(cycle, (0, 0))
        if lane.write_port(cycle, valid, word, True)[1]:
            # block 1 of a multiframe start entry is the data block after the marker
            entry = lane.buffer[lane.write_pointer - 1]
            starts.append((block_time(entry.block1) - 1, entry.voted_c))
        states.append((cycle, lane.locator.frame_lock, lane.locator.mf_lock, lane.los))

    lost_at = before + LOS_CYCLES - 1
    assert edges(states, 3) == [(lost_at, True), (resumed, False)]
    frame_lock = edges(states, 1)
    mf_lock = edges(states, 2)
    assert len(frame_lock) == 3 and frame_lock[1] == (lost_at, False)
    assert len(mf_lock) == 3 and mf_lock[1] == (lost_at, False)
    assert 3 * mf + 2 * period - word_time(by_cycle[mf_lock[2][0]][1]) in (0, 1)
    assert starts == [(2 * mf, 0), (4 * mf, 1)]
    assert lane.events[1] == (lost_at, "write off: loss of signal")


@pytest.mark.parametrize("skew", [0, 1])
def test_frame_learned_after_its_block_2(skew):
    far = FarEnd(spacing=SPACING, lanes=1)
    far.calendars[0][0] = [0x100 + slot for slot in range(SLOTS)]
    mf = far.multiframe
    frame = FRAME_BLOCKS * far.period
    group = run(far, [skew], 3 * mf // 2 + 600)
    assert group.lanes[0].realign == bool(skew)
    data = [(far_time(o), o) for o in group.outputs if far_time(o) is not None]
    join = data[0][0] - 1
    assert join == 2 * mf and data[-1][0] > 3 * mf

    # block 2 of frame f is block 0 of its entry, and every later block of slot f
    # has the learned client, the slot 0 block beside it too
    for time, o in data:
        learned = time > join + o.slot * frame + 2 * far.period
        assert o.client == (0x100 + o.slot if learned else UNASSIGNED), (time, o)
    beside = [o for time, o in data if time == join + 2 * far.period + 1]
    assert [(o.client_lane, o.slot, o.client) for o in beside] == [(1, 0, 0x100)]


def test_crc_error_counted_and_ignored():
    far = FarEnd(spacing=SPACING, lanes=1)
    far.calendars[0][0] = [0x100 + slot for slot in range(20)]
    period = far.period
    frame3_block2 = 2 * far.multiframe + 3 * FRAME_BLOCKS * period + 2 * period
    cycles = 3 * far.multiframe
    group = run(far, [0], cycles, bit_errors=[(frame3_block2, 20)])
    lane = group.lanes[0]
    assert lane.locator.crc_errors == 1
    assert lane.tagger.crc_errors == 1
    # slot 3 is learned one multiframe later than the others
    late = [o for o in group.outputs if o.slot == 3 and far_time(o) is not None
            and far_time(o) < far.multiframe * 3 and o.client == UNASSIGNED]
    early = [o for o in group.outputs if o.slot == 4 and far_time(o) is not None
             and 2 * far.multiframe + 5 * FRAME_BLOCKS * period < far_time(o) < 3 * far.multiframe]
    assert late
    assert early and all(o.client == 0x104 for o in early)


def test_realignment_in_block_1():
    far = FarEnd(spacing=SPACING, lanes=2)
    cycles = far.multiframe + 400
    group = run(far, [0, 1], cycles)
    marks = {}
    for o in group.outputs:
        if o.slot == OVERHEAD_SLOT and o.client == UNASSIGNED and payload_of(o.block) & 0xFF == 0x4B:
            marks.setdefault(o.client_lane, []).append(o.cycle)
    # the multiframe start leaves in block 0 of both lanes in the same cycle
    assert 0 in marks and 2 in marks
    assert marks[0][0] == marks[2][0]
    assert group.lanes[1].realign and not group.lanes[0].realign


def test_alignment_of_three_lanes_with_skew():
    far = FarEnd(spacing=SPACING, lanes=3)
    cycles = int(far.multiframe / 0.71) + 600
    group = run(far, [0, 7, 30], cycles, valid=0.71)
    by_cycle = {}
    for o in group.outputs:
        time = far_time(o)
        if time is not None:
            by_cycle.setdefault((o.cycle, o.client_lane % 2), set()).add((time, o.client_lane // 2))
    times = [{t for t, _ in entries} for entries in by_cycle.values()]
    assert times and all(len(t) == 1 for t in times)
    lanes = {lane for entries in by_cycle.values() for _, lane in entries}
    assert lanes == {0, 1, 2}


def test_calendar_switch():
    far = FarEnd(spacing=SPACING, lanes=2)
    far.calendars[0] = [[0x10 + s for s in range(20)], [0x30 + s for s in range(20)]]
    far.calendars[1] = [[0x50 + s for s in range(20)], [0x70 + s for s in range(20)]]
    mf = far.multiframe
    far.cr_events = [(3 * mf + 100, 1)]
    far.c_events = [(4 * mf + 2000, 1)]
    cycles = 7 * mf // 2 + 600
    group = run(far, [0, 3], cycles)
    ca_rise = next(t["cycle"] for t in group.trace if t["cal_ca"] == 1)
    assert group.c_unacked is False and group.c_disagree is False
    for o in group.outputs:
        time = far_time(o)
        if time is None or time < 3 * mf:
            continue
        expected = far.block(o.client_lane // 2, time)
        assert (o.slot, o.client) == expected[1:], (o, time)
    switched = [o for o in group.outputs if far_time(o) is not None and far_time(o) >= 5 * mf]
    assert switched and all(o.client >= 0x50 for o in switched)
    cr_out = next(o.cycle for o in group.outputs if far_time(o) is not None and far_time(o) >= 3 * mf + 100)
    assert ca_rise > cr_out


def test_phy_add_joins_at_boundary():
    far = FarEnd(spacing=SPACING, lanes=2)
    mf = far.multiframe
    cycles = 3 * mf // 2 + 800
    group = run(far, [20, 0], cycles, enables={0: [(0, True)], 1: [(3 * mf // 4, True)]})
    joins = [(cycle, lane) for cycle, lane, kind in group.port_events if kind == "aln_join"]
    assert [lane for _, lane in joins] == [0, 1]
    times = {}
    for o in group.outputs:
        time = far_time(o)
        if time is not None:
            times.setdefault(o.cycle, set()).add(time - o.client_lane % 2)
    assert all(len(t) == 1 for t in times.values())
    lane0 = [far_time(o) for o in group.outputs if o.client_lane in (0, 1) and far_time(o) is not None]
    first = [t for t in lane0]
    gaps = [b - a for a, b in zip(first, first[1:]) if b - a != 1]
    assert all(gap == 2 for gap in gaps)
    assert group.refused == [False, False]


def test_latencies():
    far = FarEnd(spacing=SPACING, lanes=2)
    cycles = far.multiframe + 200
    group = run(far, [0, 9], cycles)
    events = group.port_events
    join = min(cycle for cycle, _, kind in events if kind == "aln_join")
    last_mf = max(cycle for cycle, _, kind in events if kind == "aln_mf" and cycle <= join)
    assert join - last_mf == 2
    first_cli = min(cycle for cycle, lane, kind in events if kind == "cli")
    assert first_cli - join == 5


@pytest.mark.parametrize("half", [0, 1])
def test_generator_marker_position(half):
    far = FarEnd(spacing=SPACING, lanes=1)
    words = lane_stream(far, 0, 4, skew=half)
    block = split_word(words[0][2])[half]
    assert payload_of(block) & 0xFF == 0x4B
    assert make_block(SYNC_DATA, 0) >> 64 == SYNC_DATA


def test_phy_add_later_lane_pauses_the_group():
    far = FarEnd(spacing=SPACING, lanes=2)
    mf = far.multiframe
    cycles = 5 * mf // 2
    group = run(far, [0, 20], cycles, enables={0: [(0, True)], 1: [(mf + 500, True)]})
    assert any(t["paused"] for t in group.trace)
    events = group.port_events
    join = [cycle for cycle, lane, kind in events if kind == "aln_join" and lane == 1]
    assert len(join) == 1
    marker = max(cycle for cycle, lane, kind in events if kind == "aln_mf" and lane == 1 and cycle <= join[0])
    assert join[0] - marker == 2
    times = {}
    for o in group.outputs:
        time = far_time(o)
        if time is not None:
            times.setdefault(o.cycle, set()).add(time - o.client_lane % 2)
    assert all(len(t) == 1 for t in times.values())
    assert not any(group.refused)


def test_c_change_without_ca_sets_c_unacked():
    far = FarEnd(spacing=SPACING, lanes=1)
    mf = far.multiframe
    far.c_events = [(3 * mf + 3000, 1)]
    cycles = 5 * mf // 2
    group = run(far, [0], cycles)
    assert group.c_unacked
    assert group.lanes[0].tagger.in_use == 1
