"""Itzehoe-FGX reference model and FlexE-like lane stream generator."""

from __future__ import annotations

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
MARKER = 0x4B
MARKER_NIBBLE = 0x5
IDLE_CONTROL = 0x1E
UNASSIGNED = 0xFFFF
OVERHEAD_SLOT = 255
SLOTS = 20
FRAME_BLOCKS = 8
MULTIFRAME_FRAMES = 32
DESKEW_DEPTH = 256
MARKER_MARGIN = 8
LOS_CYCLES = 32

# Cycles from the interface specification's fixed latencies
TOP_TO_LANE = 1
ENTRY_TO_ALN_WR = 4
LOOP = 2
READ_TO_CLI = 5
CLI_TO_TOP = 1


# Blocks, words and CRC

def make_block(sync: int, payload: int) -> int:
    return (sync << 64) | (payload & MASK64)


def sync_of(block: int) -> int:
    return block >> 64


def payload_of(block: int) -> int:
    return block & MASK64


def make_word(block0: int, block1: int) -> int:
    return (block1 << 66) | block0


def split_word(word: int) -> tuple[int, int]:
    return word & ((1 << 66) - 1), word >> 66


def crc16(message: int, bits: int) -> int:
    crc = 0
    for index in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((message >> index) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x8005
    return crc


def overhead_crc(payload0: int, payload1: int, payload2: int) -> int:
    message = (payload0 << 112) | (payload1 << 48) | (payload2 & ((1 << 48) - 1))
    return crc16(message, 176)


def is_marker(block: int) -> bool:
    payload = payload_of(block)
    return (sync_of(block) == SYNC_CONTROL and payload & 0xFF == MARKER
            and (payload >> 32) & 0xF == MARKER_NIBBLE)


def majority(a: int, b: int, c: int) -> int:
    return 1 if a + b + c >= 2 else 0


# Lane stream generator

@dataclass
class FarEnd:
    """Far transmitter of a group. Times are in blocks of the far end's own stream."""

    spacing: int = 1
    lanes: int = 1
    phy_numbers: list[int] | None = None
    group_number: int = 1
    calendars: dict[int, list[list[int]]] = field(default_factory=dict)
    c_events: list[tuple[int, int]] = field(default_factory=list)
    cr_events: list[tuple[int, int]] = field(default_factory=list)
    calendar_events: list[tuple[int, int, int, int, int]] = field(default_factory=list)
    c_initial: int = 0
    start: int = 0

    def __post_init__(self) -> None:
        for cal in (0, 1):
            self.calendars.setdefault(cal, [[UNASSIGNED] * SLOTS for _ in range(self.lanes)])
        if self.phy_numbers is None:
            self.phy_numbers = list(range(1, self.lanes + 1))

    @property
    def period(self) -> int:
        return 20 * self.spacing + 1

    @property
    def multiframe(self) -> int:
        return self.period * FRAME_BLOCKS * MULTIFRAME_FRAMES

    def c_at(self, time: int) -> int:
        value = self.c_initial
        for when, c in sorted(self.c_events):
            if when <= time:
                value = c
        return value

    def cr_at(self, time: int) -> int:
        value = self.c_initial
        for when, cr in sorted(self.cr_events):
            if when <= time:
                value = cr
        return value

    def calendar_at(self, time: int, cal: int, lane: int, slot: int) -> int:
        value = self.calendars[cal][lane][slot]
        for when, c, l, s, client in sorted(self.calendar_events):
            if when <= time and (c, l, s) == (cal, lane, slot):
                value = client
        return value

    def active_calendar(self, time: int) -> int:
        """Calendar used for data at a time: C of the last block before its multiframe."""
        mf_start = time - time % self.multiframe
        return self.c_at(mf_start - 1) if mf_start > 0 else self.c_initial

    def block(self, lane: int, time: int, ca: int = 0) -> tuple[int, int, int]:
        """One transmitted block, with the slot and client it must be tagged with."""
        position = time % self.period
        period_index = (time // self.period) % (FRAME_BLOCKS * MULTIFRAME_FRAMES)
        frame = period_index // FRAME_BLOCKS
        in_frame = period_index % FRAME_BLOCKS
        c = self.c_at(time)
        if position == 0:
            frame_start = time - in_frame * self.period
            payload0 = (MARKER | c << 8 | (1 if frame >= 16 else 0) << 9
                        | (self.group_number & 0xFFFFF) << 12 | MARKER_NIBBLE << 32)
            phy_map = sum(1 << (n - 1) for n in self.phy_numbers if 1 <= n <= 48)
            payload1 = (self.phy_numbers[lane] & 0xFF) | self.c_at(frame_start + self.period) << 8 | phy_map << 16
            if in_frame == 0:
                return make_block(SYNC_CONTROL, payload0), OVERHEAD_SLOT, UNASSIGNED
            if in_frame == 1:
                return make_block(SYNC_DATA, payload1), OVERHEAD_SLOT, UNASSIGNED
            if in_frame == 2:
                time0 = frame_start
                payload0 = (payload0 & ~(1 << 8)) | self.c_at(time0) << 8
                slot = frame if frame < SLOTS else 0
                client_a = self.calendar_at(time, 0, lane, slot) if frame < SLOTS else 0
                client_b = self.calendar_at(time, 1, lane, slot) if frame < SLOTS else 0
                payload2 = c << 8 | self.cr_at(time) << 9 | ca << 10 | client_a << 16 | client_b << 32
                payload2 |= overhead_crc(payload0, payload1, payload2) << 48
                return make_block(SYNC_DATA, payload2), OVERHEAD_SLOT, UNASSIGNED
            return make_block(SYNC_DATA, (frame << 8 | in_frame) & MASK64), OVERHEAD_SLOT, UNASSIGNED
        slot = (position - 1) % SLOTS
        active = self.active_calendar(time)
        client = self.calendar_at(time - time % self.multiframe, active, lane, slot)
        payload = 0xDA << 56 | (lane & 0xFF) << 48 | (time & ((1 << 48) - 1))
        return make_block(SYNC_DATA, payload), lane * SLOTS + slot, client


def idle_block() -> int:
    return make_block(SYNC_CONTROL, IDLE_CONTROL)


def lane_stream(far: FarEnd, lane: int, cycles: int, skew: int = 0,
                valid: object = None, bit_errors: list[tuple[int, int]] | None = None,
                first_cycle: int = 0) -> list[tuple[int, int, int]]:
    """Words of one lane at the top port as (cycle, valid, word).

    The lane receives skew idle blocks ahead of the far end's first block, so
    a larger skew means a later lane. valid is None (every cycle), a fraction
    (a fixed pattern with that share of valid cycles) or a callable of the cycle.
    bit_errors flips (received block index, bit) pairs.
    """
    errors = {}
    for index, bit in bit_errors or []:
        errors[index] = errors.get(index, 0) ^ (1 << bit)
    words = []
    index = 0
    credit = 0.0
    for cycle in range(first_cycle, first_cycle + cycles):
        if valid is None:
            on = True
        elif callable(valid):
            on = bool(valid(cycle))
        else:
            credit += float(valid)
            on = credit >= 1.0
            if on:
                credit -= 1.0
        if not on:
            words.append((cycle, 0, 0))
            continue
        pair = []
        for _ in range(2):
            if index < skew:
                block = idle_block()
            else:
                block = far.block(lane, far.start + index - skew)[0]
            pair.append(block ^ errors.get(index, 0))
            index += 1
        words.append((cycle, 1, make_word(pair[0], pair[1])))
    return words


# Reference model

@dataclass
class Rules:
    """Rules where the protocol models found the worded rule wrong; True selects the proposed rule."""

    learn_in_use: bool = True          # entries of the calendar in use written once after a join
    cal_rx_restart_on_cr: bool = True
    ca_value: bool = True
    unacked_on_voted_c: bool = True
    join_c_from_write_side: bool = True
    start_without_late_lanes: bool = True
    pause_count: bool = True


@dataclass
class Entry:
    block0: int
    block1: int
    mf_start: bool
    voted_c: int | None


class Locator:
    """Overhead locator of one lane, block by block."""

    def __init__(self, spacing: int) -> None:
        self.period = 20 * spacing + 1
        self.count = 0
        self.crc_errors = 0
        self.restart()

    def restart(self) -> None:
        self.frame_lock = False
        self.mf_lock = False
        self.last_marker: int | None = None
        self.misses = 0
        self.frame = 0
        self.omf_mismatch = False
        self.omf_confirmed = False
        self.good_omf: int | None = None
        self.frame_payloads: list[int] = []
        self.voted_c: int | None = None

    def step(self, block: int) -> tuple[bool, bool]:
        """Returns (frame start with the marker, multiframe start)."""
        index = self.count
        self.count += 1
        frame_period = FRAME_BLOCKS * self.period
        marker = is_marker(block)

        # search
        if not self.frame_lock:
            confirmed = marker and self.last_marker is not None and index - self.last_marker == frame_period
            if marker:
                self.last_marker = index
            if confirmed:
                self.frame_lock = True
                self.misses = 0
                self._frame_start(block, True)
            return confirmed, False

        # frame start
        offset = (index - self.last_marker) % frame_period
        if offset == 0:
            self.last_marker = index
            self.misses = 0 if marker else self.misses + 1
            if self.misses == 3:
                self.restart()
                return False, False
            return marker, self._frame_start(block, marker)

        # overhead blocks 1 and 2
        if offset in (self.period, 2 * self.period) and self.frame_payloads:
            self.frame_payloads.append(payload_of(block))
            if offset == 2 * self.period:
                self._frame_check()
        return False, False

    def _expected_omf(self) -> int:
        return 1 if self.frame >= MULTIFRAME_FRAMES // 2 else 0

    def _frame_start(self, block: int, marker: bool) -> bool:
        self.frame_payloads = [payload_of(block)] if marker else []
        if not marker:
            self.good_omf = None
        if not self.mf_lock:
            return False
        self.frame = (self.frame + 1) % MULTIFRAME_FRAMES

        # A frame whose marker was missed counts as a match, since it carries no OMF.
        omf = (payload_of(block) >> 9) & 1
        mismatch = marker and omf != self._expected_omf()
        if mismatch and self.omf_mismatch:
            self.mf_lock = False
            return False

        # Frame 0 starts only when its OMF and that of the frame before agree with the count,
        # since a count a whole frame off shows only at a later CRC check.
        start = marker and self.frame == 0 and not mismatch and self.omf_confirmed
        self.omf_mismatch = mismatch
        self.omf_confirmed = marker and not mismatch
        return start

    def _frame_check(self) -> None:
        p0, p1, p2 = self.frame_payloads
        self.frame_payloads = []
        if overhead_crc(p0, p1, p2) != p2 >> 48:
            self.crc_errors += 1
            self.good_omf = None
            return
        self.voted_c = majority((p0 >> 8) & 1, (p1 >> 8) & 1, (p2 >> 8) & 1)
        omf = (p0 >> 9) & 1
        if self.mf_lock and omf != self._expected_omf():
            self.mf_lock = False

        # The OMF edge between two good frames marks frame 0, whose start has passed.
        if not self.mf_lock and self.good_omf == 1 and omf == 0:
            self.mf_lock = True
            self.frame = 0
            self.omf_mismatch = False
        self.good_omf = omf


class Tagger:
    """Slot tagger of one lane, on its read side."""

    def __init__(self, lane_id: int, spacing: int, rules: Rules) -> None:
        self.lane_id = lane_id
        self.period = 20 * spacing + 1
        self.rules = rules
        self.position = 0
        self.calendars = [[UNASSIGNED] * SLOTS, [UNASSIGNED] * SLOTS]
        self.in_use = 0
        self.rx_c = 0
        self.rx_cr = 0
        self.written = [[False] * SLOTS, [False] * SLOTS]
        self.frame_payloads: list[int] = []
        self.crc_errors = 0
        self.fresh = False
        self.learning: int | None = None

    def join(self, mf_block: int, write_side_c: int) -> None:
        self.position = 0
        self.calendars = [[UNASSIGNED] * SLOTS, [UNASSIGNED] * SLOTS]
        c_copy = (payload_of(mf_block) >> 8) & 1
        self.in_use = write_side_c if self.rules.join_c_from_write_side else c_copy
        self.rx_c = self.in_use
        self.rx_cr = self.in_use
        self.written = [[False] * SLOTS, [False] * SLOTS]
        self.frame_payloads = []
        self.fresh = True

    def cal_rx(self) -> bool:
        return all(self.written[1 - self.in_use])

    def tag_entry(self, entry: Entry, arm: bool) -> list[tuple[int, int, bool]]:
        """Tags of the two blocks of an entry read in one cycle."""
        # A frame is learned in the cycle of its block 2, which is always block 0
        # of its entry, and the slot 0 block beside it already takes the new entry.
        tags = []
        for block in (entry.block0, entry.block1):
            tags.append(self.tag(block))
            if self.learning is not None:
                self._frame_done(self.learning, arm)
                self.learning = None
        return tags

    def tag(self, block: int) -> tuple[int, int, bool]:
        """Returns (slot, client, switched) for the next block read."""
        period_index = self.position // self.period
        offset = self.position % self.period
        self.position = (self.position + 1) % (self.period * FRAME_BLOCKS * MULTIFRAME_FRAMES)
        switched = False
        fresh = self.fresh
        self.fresh = False
        if offset == 0:
            frame = period_index // FRAME_BLOCKS
            in_frame = period_index % FRAME_BLOCKS
            if period_index == 0 and not fresh and self.rx_c != self.in_use:
                self.in_use = self.rx_c
                self.written[1 - self.in_use] = [False] * SLOTS
                switched = True
            if in_frame == 0:
                self.frame_payloads = [payload_of(block)]
            elif in_frame in (1, 2) and len(self.frame_payloads) == in_frame:
                self.frame_payloads.append(payload_of(block))
                if in_frame == 2:
                    self.learning = frame
            return OVERHEAD_SLOT, UNASSIGNED, switched
        slot = (offset - 1) % SLOTS
        client = self.calendars[self.in_use][slot]
        return self.lane_id * 20 + slot, client, switched

    def _frame_done(self, frame: int, arm: bool) -> None:
        p0, p1, p2 = self.frame_payloads
        if overhead_crc(p0, p1, p2) != p2 >> 48:
            self.crc_errors += 1
            return
        old_cr = self.rx_cr
        self.rx_c = majority((p0 >> 8) & 1, (p1 >> 8) & 1, (p2 >> 8) & 1)
        self.rx_cr = (p2 >> 9) & 1
        if self.rules.cal_rx_restart_on_cr and self.rx_cr != old_cr:
            self.written[1 - self.in_use] = [False] * SLOTS
        if frame >= SLOTS:
            return
        clients = ((p2 >> 16) & 0xFFFF, (p2 >> 32) & 0xFFFF)
        for cal in (0, 1):
            if cal == self.in_use:
                write = self.rules.learn_in_use and not self.written[cal][frame]
            else:
                write = not arm
            if write:
                self.calendars[cal][frame] = clients[cal]
                self.written[cal][frame] = True


class Lane:
    """One fgx_lane: locator, write side, buffer and read side."""

    def __init__(self, lane_id: int, spacing: int, depth: int, rules: Rules) -> None:
        self.lane_id = lane_id
        self.depth = depth
        self.rules = rules
        self.locator = Locator(spacing)
        self.tagger = Tagger(lane_id, spacing, rules)
        self.buffer: list[Entry | None] = [None] * depth
        self.written = [False] * depth
        self.write_pointer = 0
        self.read_pointer = 0
        self.fill = 0
        self.wr_on = False
        self.member = False
        self.overflow = False
        self.held: int | None = None
        self.realign = False
        self.mf_entry: int | None = None
        self.idle_cycles = 0
        self.los = True
        self.events: list[tuple[int, str]] = []

    def status_ok(self) -> bool:
        return self.locator.mf_lock and not self.los

    def write_port(self, cycle: int, valid: int, word: int, enabled: bool) -> list[bool]:
        """Lane port word in a cycle. Returns [entry written, entry holds a multiframe start]."""
        if valid:
            self.idle_cycles = 0
            self.los = False
        else:
            self.idle_cycles += 1
            if self.idle_cycles == LOS_CYCLES:
                self.los = True
                self.locator.restart()
        written = [False, False]
        if not valid:
            if self.los and self.wr_on:
                self._stop(cycle, "loss of signal")
            return written
        if not self.member and not enabled and self.wr_on:
            self._stop(cycle, "disabled")

        blocks = split_word(word)
        starts = []
        for block in blocks:
            lock_before = self.locator.mf_lock
            _, mf_start = self.locator.step(block)
            starts.append(mf_start)
            if lock_before and not self.locator.mf_lock and self.wr_on:
                self._stop(cycle, "lock lost")

        if not self.wr_on and not self.member and enabled and self.status_ok():
            for half in (0, 1):
                if starts[half]:
                    self.wr_on = True
                    self.realign = half == 1
                    self.held = None
                    self.events.append((cycle, "write on"))
                    break

        if not self.wr_on:
            return written

        mf0 = starts[0]
        mf1 = starts[1]
        if not self.realign:
            if self._write(cycle, Entry(blocks[0], blocks[1], mf0, self.locator.voted_c)):
                written = [True, mf0]
        else:
            if self.held is not None:
                block, mf = self.held
                if self._write(cycle, Entry(block, blocks[0], mf, self.locator.voted_c)):
                    written = [True, mf]
            self.held = (blocks[1], mf1)
        return written

    def _write(self, cycle: int, entry: Entry) -> bool:
        if self.member and self.fill >= self.depth:
            self.overflow = True
            self._stop(cycle, "overflow")
            return False
        self.buffer[self.write_pointer] = entry
        self.written[self.write_pointer] = True
        if entry.mf_start:
            self.mf_entry = self.write_pointer
        self.write_pointer = (self.write_pointer + 1) % self.depth
        if self.member:
            self.fill += 1
        return True

    def _stop(self, cycle: int, reason: str) -> None:
        self.wr_on = False
        self.held = None
        self.events.append((cycle, "write off: " + reason))

    def read_port(self, cycle: int, join: bool, read: bool, arm: bool):
        """Command from the lane's input register. Returns the entry read, if any."""
        if join and not read:
            self.member = False
            self.fill = 0
            self.overflow = False
            self.wr_on = False
            self.held = None
            self.events.append((cycle, "leave"))
            return None
        if not read:
            return None
        if join:
            self.member = True
            self.read_pointer = self.mf_entry
            self.fill = (self.write_pointer - self.mf_entry) % self.depth or self.depth
            entry = self.buffer[self.read_pointer]
            self.tagger.join(entry.block0, entry.voted_c)
            self.events.append((cycle, "join"))
        if self.fill <= 0:
            raise AssertionError(f"lane {self.lane_id} cycle {cycle}: read of an entry that was not written")
        entry = self.buffer[self.read_pointer]
        self.read_pointer = (self.read_pointer + 1) % self.depth
        self.fill -= 1
        tags = self.tagger.tag_entry(entry, arm)
        return entry, tags


@dataclass
class Output:
    client_lane: int
    block: int
    slot: int
    client: int
    cycle: int


class Group:
    """fgx_top with its lanes: cycle numbers are at the top ports."""

    def __init__(self, lanes: int = 8, spacing: int = 1023, depth: int = DESKEW_DEPTH,
                 rules: Rules | None = None) -> None:
        self.rules = rules or Rules()
        self.spacing = spacing
        self.depth = depth
        self.limit = depth - MARKER_MARGIN
        self.lanes = [Lane(index, spacing, depth, self.rules) for index in range(lanes)]
        count = len(self.lanes)
        self.enabled = [False] * count
        self.members = [False] * count
        self.refused = [False] * count
        self.credit = [0] * count
        self.marker = [False] * count
        self.marker_count = [0] * count
        self.pause_count: list[int | None] = [None] * count
        self.waited = [False] * count
        self.running = False
        self.paused = False
        self.read_count = 0
        self.period_entries = 128 * (20 * spacing + 1)
        self.cal_ca_flag = False
        self.cal_ca = 0
        self.c_unacked = False
        self.c_disagree = False
        self.add_refused = False
        self.outputs: list[Output] = []
        self.trace: list[dict] = []
        self.port_events: list[tuple[int, int, str]] = []

    def cal_in_use(self) -> int:
        for index, member in enumerate(self.members):
            if member and self.lanes[index].member:
                return self.lanes[index].tagger.in_use
        return 0

    def run(self, inputs: dict[int, list[tuple[int, int, int]]], cycles: int,
            enables: dict[int, list[tuple[int, bool]]] | None = None) -> list[Output]:
        count = len(self.lanes)
        words = {lane: {c: (v, w) for c, v, w in stream} for lane, stream in inputs.items()}
        port_wr = [[False] * (cycles + 16) for _ in range(count)]
        port_mf = [[False] * (cycles + 16) for _ in range(count)]
        port_on = [[False] * (cycles + 16) for _ in range(count)]
        commands: dict[int, list[tuple[int, bool, bool]]] = {}
        pending_out: dict[int, list[Output]] = {}
        enable_events = enables or {}

        for cycle in range(cycles):
            for lane, events in enable_events.items():
                for when, value in events:
                    if when == cycle:
                        # any write of LANE_EN clears every refusal
                        self.refused = [False] * count
                        self.enabled[lane] = value

            # lane write sides, word at the lane port one cycle after the top port
            for index, lane in enumerate(self.lanes):
                valid, word = words.get(index, {}).get(cycle - TOP_TO_LANE, (0, 0))
                written, mf = lane.write_port(cycle, valid, word, self.enabled[index])
                report = cycle + ENTRY_TO_ALN_WR
                if report < len(port_wr[index]):
                    port_wr[index][report] = written
                    port_mf[index][report] = mf
                    port_on[index][report] = lane.wr_on
                    if written:
                        self.port_events.append((report, index, "aln_mf" if mf else "aln_wr"))

            # lane read sides, from the input register
            for index, lane in enumerate(self.lanes):
                for join, read in [(j, r) for c, j, r in commands.get(cycle, []) if c == index]:
                    result = lane.read_port(cycle, join, read, self.cal_ca_flag)
                    if result is None:
                        continue
                    entry, tags = result
                    done = cycle - 1 + READ_TO_CLI + CLI_TO_TOP
                    self.port_events.append((done - CLI_TO_TOP, index, "cli"))
                    for half, (slot, client, _) in enumerate(tags):
                        block = entry.block0 if half == 0 else entry.block1
                        pending_out.setdefault(done, []).append(
                            Output(2 * index + half, block, slot, client, done))

            self._aligner(cycle, port_wr, port_mf, port_on, commands)
            self._sequencer()
            self.outputs.extend(pending_out.pop(cycle, []))
            self.trace.append({"cycle": cycle, "cal_ca": self.cal_ca, "cal_in_use": self.cal_in_use(),
                               "members": list(self.members), "paused": self.paused})
        return self.outputs

    def _aligner(self, cycle, port_wr, port_mf, port_on, commands) -> None:
        count = len(self.lanes)
        seen = cycle - 1
        wr = [port_wr[i][seen] if seen >= 0 else False for i in range(count)]
        mf = [port_mf[i][seen] if seen >= 0 else False for i in range(count)]
        on = [port_on[i][seen] if seen >= 0 else False for i in range(count)]
        ok = [self.lanes[i].status_ok() for i in range(count)]

        avail = [0] * count
        valid = [False] * count
        for i in range(count):
            if self.members[i]:
                avail[i] = self.credit[i] + wr[i]
                continue
            if mf[i]:
                self.marker[i] = True
                self.marker_count[i] = 1
            elif wr[i] and self.marker[i]:
                self.marker_count[i] += 1
            valid[i] = self.marker[i] and self.marker_count[i] < self.limit and on[i]
            if self.paused and self.pause_count[i] is not None and wr[i]:
                self.pause_count[i] += 1

        command = [None] * count
        if not self.running:
            if self.rules.start_without_late_lanes:
                starters = [i for i in range(count) if self.enabled[i] and valid[i] and not self.refused[i]]
                waiting = any(self.enabled[i] and not self.refused[i] and not valid[i] and not self.lanes[i].los
                              for i in range(count))
                expiring = any(self.marker_count[i] >= self.limit - 1 for i in starters)
                if waiting and not expiring:
                    starters = []
            else:
                enabled = [i for i in range(count) if self.enabled[i]]
                ready = enabled and all(valid[i] and not self.refused[i] for i in enabled)
                starters = enabled if ready else []
            if starters:
                self.running = True
                self.read_count = 1 % self.period_entries
                for i in starters:
                    command[i] = "join"
        else:
            readable = all(avail[i] > 0 or not on[i] for i in range(count) if self.members[i])
            for i in range(count):
                if self.members[i] and not on[i] and avail[i] == 0:
                    command[i] = "drain"
            wait = False
            if readable and self.read_count == 0:
                late = [self.enabled[i] and not self.members[i] and not self.refused[i] and ok[i]
                        and on[i] and not valid[i] for i in range(count)]
                abort = any(self.members[i] and avail[i] >= self.limit for i in range(count))
                for i in range(count):
                    counted = self.rules.pause_count and self.pause_count[i] is not None \
                        and self.pause_count[i] >= self.limit
                    lost = self.waited[i] and not ok[i]
                    if lost or (late[i] and (abort or counted)):
                        self.refused[i] = True
                        self.add_refused = True
                        late[i] = False
                wait = any(late)
                self.waited = late
                if wait and not self.paused:
                    self.pause_count = [0 if not self.members[i] else None for i in range(count)]
                if not wait:
                    self.pause_count = [None] * count
                self.paused = wait
            if readable and not wait:
                for i in range(count):
                    if self.members[i] and command[i] is None:
                        command[i] = "leave" if self.read_count == 0 and not self.enabled[i] else "read"
                    elif (self.read_count == 0 and not self.members[i] and self.enabled[i]
                          and not self.refused[i] and valid[i]):
                        command[i] = "join"
                self.read_count = (self.read_count + 1) % self.period_entries

        for i in range(count):
            kind = command[i]
            if kind == "join":
                self.members[i] = True
                self.credit[i] = self.marker_count[i] - 1
                self.marker[i] = False
            elif kind in ("leave", "drain"):
                self.members[i] = False
                self.credit[i] = 0
                self.marker[i] = False
            elif kind == "read":
                self.credit[i] = avail[i] - 1
            elif self.members[i]:
                self.credit[i] = avail[i]
            if kind is not None:
                join = kind in ("join", "leave", "drain")
                read = kind in ("join", "read")
                commands.setdefault(cycle + LOOP, []).append((i, join, read))
                self.port_events.append((cycle + 1, i, "aln_" + kind))

        if self.running and not any(self.members):
            self.running = False
            self.paused = False

    def _sequencer(self) -> None:
        members = [lane for i, lane in enumerate(self.lanes) if self.members[i] and lane.member]
        if not members:
            self.cal_ca_flag = False
            return
        in_use = members[0].tagger.in_use
        old_flag = self.cal_ca_flag
        old_ca = self.cal_ca
        for lane in members:
            if lane.tagger.in_use != in_use:
                self.c_disagree = True
            if self.rules.unacked_on_voted_c and lane.tagger.rx_c != lane.tagger.in_use:
                acked = old_flag and (old_ca == lane.tagger.rx_c if self.rules.ca_value else True)
                if not acked:
                    self.c_unacked = True
        request = members[0].tagger.rx_cr
        pending = all(lane.tagger.rx_cr == request for lane in members) and request != in_use
        ready = all(self.members[i] and self.lanes[i].member and self.lanes[i].tagger.cal_rx()
                    for i in range(len(self.lanes)) if self.enabled[i])
        self.cal_ca_flag = pending and (ready or self.cal_ca_flag)
        if self.rules.ca_value:
            if self.cal_ca_flag:
                self.cal_ca = request
            else:
                self.cal_ca = members[0].tagger.rx_c
        else:
            self.cal_ca = 1 if self.cal_ca_flag else 0
