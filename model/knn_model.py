#!/usr/bin/env python3
# Dimity-KNN reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

ROWS = 64
PARTITIONS = 8
ROWS_PER_PARTITION = 8
RINGS_PER_PARTITION = 10
RING_DEPTH = 256
SEARCH_DEPTH = 240
SEARCH_STEPS = 8
HELD_WRITE_LIMIT = RING_DEPTH - SEARCH_DEPTH
AZIMUTH_STEPS = 4096
HALF_TURN = AZIMUTH_STEPS // 2
NUMBER_MODULO = 1024
RESULT_DEPTH = 8
DISTANCE_MAX = (1 << 28) - 1
ORDER_ERRORS_MAX = (1 << 16) - 1
NO_NEIGHBOR = 3

# Case record opcodes
OP_END = 0x00
OP_POINT = 0x01
OP_QUERY = 0x02
OP_EXPECT = 0x03
OP_DRAIN = 0x04
OP_SETTLE = 0x05
OP_MARK = 0x06
OP_GAP = 0x07
OP_ORDER = 0x08
OPCODE_NAMES = {
    OP_END: "END",
    OP_POINT: "POINT",
    OP_QUERY: "QUERY",
    OP_EXPECT: "EXPECT",
    OP_DRAIN: "DRAIN",
    OP_SETTLE: "SETTLE",
    OP_MARK: "MARK",
    OP_GAP: "GAP",
    OP_ORDER: "ORDER",
}

# Marks that open and close a BIST run or a core reset
# Between the two marks, queries are not checked and points may land after
# the rings are cleared. The closing mark clears every ring in the model.
UNCHECKED_MARKS = {
    "bist": [(1, 2), (3, 4)],
    "resets": [(2, 3), (4, 5)],
}

# Smallest SETTLE that covers the landing bound
LANDING_CYCLES = 8


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field_bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass
class Point:
    x: int
    y: int
    z: int
    azimuth: int
    row: int
    flags: int = 0
    reserved: int = 0

    def word(self):
        return ((self.x & 0xFFFF)
                | (self.y & 0xFFFF) << 16
                | (self.z & 0xFFFF) << 32
                | (self.azimuth & 0xFFF) << 48
                | (self.flags & 0xF) << 60)

    def pack(self):
        return self.word() | (self.row & 0x3F) << 64 | (self.reserved & 0x3FF) << 70

    @classmethod
    def unpack(cls, data):
        return cls(x=to_signed(data, 16),
                   y=to_signed(data >> 16, 16),
                   z=to_signed(data >> 32, 16),
                   azimuth=field_bits(data, 48, 12),
                   flags=field_bits(data, 60, 4),
                   row=field_bits(data, 64, 6),
                   reserved=field_bits(data, 70, 10))


@dataclass
class Query:
    x: int
    y: int
    z: int
    azimuth: int
    half_window: int
    max_points: int
    k: int
    row: int
    tag: int

    def pack(self):
        return ((self.x & 0xFFFF)
                | (self.y & 0xFFFF) << 16
                | (self.z & 0xFFFF) << 32
                | (self.azimuth & 0xFFF) << 48
                | (self.half_window & 0xFFF) << 60
                | (self.max_points & 0x3F) << 72
                | (self.k & 0xF) << 78
                | (self.row & 0x3F) << 82
                | (self.tag & 0xFF) << 88)

    @classmethod
    def unpack(cls, data):
        return cls(x=to_signed(data, 16),
                   y=to_signed(data >> 16, 16),
                   z=to_signed(data >> 32, 16),
                   azimuth=field_bits(data, 48, 12),
                   half_window=field_bits(data, 60, 12),
                   max_points=field_bits(data, 72, 6),
                   k=field_bits(data, 78, 4),
                   row=field_bits(data, 82, 6),
                   tag=field_bits(data, 88, 8))


def word_position(word):
    return to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16)


def word_azimuth(word):
    return field_bits(word, 48, 12)


# Azimuth arithmetic
def azimuth_offset(azimuth, query_azimuth):
    return to_signed(azimuth - query_azimuth, 12)


def in_window(azimuth, query):
    return abs(azimuth_offset(azimuth, query.azimuth)) <= query.half_window


def azimuth_key(azimuth, newest_azimuth):
    return (azimuth - newest_azimuth - 1) % AZIMUTH_STEPS


def covers_seam(query_key, half_window):
    return half_window >= HALF_TURN or query_key + half_window >= AZIMUTH_STEPS - 1 or query_key <= half_window


def order_error(previous_azimuth, azimuth):
    return 1 <= previous_azimuth - azimuth < HALF_TURN


def distance(word, query):
    x, y, z = word_position(word)
    total = 0
    for point_axis, query_axis in ((x, query.x), (y, query.y), (z, query.z)):
        difference = point_axis - query_axis
        assert -(1 << 16) <= difference < (1 << 16)
        total += difference * difference
    return min(total, DISTANCE_MAX)


def result_beat(tag, row_offset, slot, dist, lap=0):
    return ((tag & 0xFF) << 40 | (row_offset & 0x3) << 38 | (slot & 0xFF) << 30 | (lap & 0x3) << 28
            | (dist & DISTANCE_MAX))


def no_neighbor_beat(tag):
    return result_beat(tag, NO_NEIGHBOR, 0, 0)


def beat_text(data, last):
    return "tag=%02x row_offset=%d slot=%d lap=%d distance=%d last=%d" % (
        field_bits(data, 40, 8), field_bits(data, 38, 2), field_bits(data, 30, 8),
        field_bits(data, 28, 2), field_bits(data, 0, 28), last)


def query_text(query):
    return "tag=%02x row=%d k=%d max_points=%d half_window=%d azimuth=%d position=(%d, %d, %d)" % (
        query.tag, query.row, query.k, query.max_points, query.half_window, query.azimuth,
        query.x, query.y, query.z)


# Row to ring mapping
def ring_targets(row):
    partition = row // ROWS_PER_PARTITION
    targets = [(partition, row % ROWS_PER_PARTITION + 1)]
    if row % ROWS_PER_PARTITION == ROWS_PER_PARTITION - 1 and partition < PARTITIONS - 1:
        targets.append((partition + 1, 0))
    if row % ROWS_PER_PARTITION == 0 and partition > 0:
        targets.append((partition - 1, RINGS_PER_PARTITION - 1))
    return targets


def lane_rings(row):
    partition = row // ROWS_PER_PARTITION
    return [(partition, row % ROWS_PER_PARTITION + offset) for offset in range(3)]


@dataclass
class Snapshot:
    head: int
    count: int
    writes: int
    number: int
    searched: int
    newest: int


@dataclass
class Entry:
    index: int
    slot: int
    number: int
    word: int

    @property
    def azimuth(self):
        return word_azimuth(self.word)

    @property
    def lap(self):
        return self.number >> 8


class Ring:
    def __init__(self):
        self.memory = [0] * RING_DEPTH
        self.writes = 0
        self.clear()

    def clear(self):
        self.head = 0
        self.count = 0
        self.number = 0
        self.last_azimuth = None
        self.revolution = 0
        self.previous_revolution = None

    def write(self, word):
        azimuth = word_azimuth(word)

        # Start a revolution on a step back or on the first point
        if self.last_azimuth is None or azimuth < self.last_azimuth:
            self.previous_revolution = self.revolution if self.last_azimuth is not None else None
            self.revolution = 0
        self.revolution += 1
        self.last_azimuth = azimuth

        self.memory[self.head] = word
        self.head = (self.head + 1) % RING_DEPTH
        self.count = min(self.count + 1, RING_DEPTH)
        self.number = (self.number + 1) % NUMBER_MODULO
        self.writes += 1

    def snapshot(self):
        searched = min(self.count, SEARCH_DEPTH)
        if self.previous_revolution is not None:
            searched = min(searched, self.previous_revolution + self.revolution)
        newest = max(searched - self.revolution, 0)
        return Snapshot(self.head, self.count, self.writes, self.number, searched, newest)

    def entries(self, snapshot):
        # The hardware holds the 17th write until the lane ends, so a lane
        # never sees more writes than that after its snapshot.
        if self.writes - snapshot.writes > HELD_WRITE_LIMIT:
            raise ModelError("ring read %d writes after its snapshot"
                             % (self.writes - snapshot.writes))
        entries = []
        for index in range(snapshot.searched):
            slot = (snapshot.head - snapshot.searched + index) % RING_DEPTH
            number = (snapshot.number - snapshot.searched + index) % NUMBER_MODULO
            assert number % RING_DEPTH == slot
            entries.append(Entry(index, slot, number, self.memory[slot]))
        return entries


@dataclass
class LaneResult:
    row_offset: int
    partition: int
    ring: int
    count: int
    searched: int
    newest: int = 0
    newest_azimuth: int = 0
    live: int = 0
    seam: bool = False
    start: int = 0
    reads: list = field(default_factory=list)
    candidates: list = field(default_factory=list)


@dataclass
class QueryResult:
    query: Query
    beats: list
    lanes: list
    keys: list


def binary_search(behind, searched):
    low = 0
    high = searched
    for _ in range(SEARCH_STEPS):
        if low < high:
            middle = (low + high) // 2
            if behind(middle):
                low = middle + 1
            else:
                high = middle
    if low != high:
        raise ModelError("binary search did not converge in %d steps" % SEARCH_STEPS)
    return low


def search_lane(entries, newest, query, lane):
    searched = len(entries)
    lane.newest = newest
    if not searched:
        return []
    azimuths = [entry.azimuth for entry in entries]
    newest_azimuth = azimuths[-1]
    stale = [index < newest and azimuth <= newest_azimuth for index, azimuth in enumerate(azimuths)]
    keys = [azimuth_key(azimuth, newest_azimuth) for azimuth in azimuths]
    query_key = azimuth_key(query.azimuth, newest_azimuth)
    seam = covers_seam(query_key, query.half_window)
    lane.newest_azimuth = newest_azimuth
    lane.seam = seam

    # Check the stale prefix and the key order behind it
    live = stale.index(False)
    lane.live = live
    if any(stale[live:]) or any(keys[index] > keys[index + 1] for index in range(live, searched - 1)):
        raise ModelError("lane entries break the revolution order")

    def behind(index):
        return stale[index] or (not seam and keys[index] < query_key)

    start = binary_search(behind, searched)
    lane.start = start
    assert start == (live if seam else next((index for index in range(searched) if not behind(index)), searched))

    # Widen right first, then alternate
    found = []
    right = start
    left = searched - 1 if seam else start - 1
    right_open = True
    left_open = True
    step_right = True
    while (right_open or left_open) and len(found) < query.max_points:
        if seam and right > left:
            break
        if right_open and (step_right or not left_open):
            if right >= searched:
                right_open = False
            else:
                index = right
                right += 1
                if stale[index] or not in_window(azimuths[index], query):
                    right_open = False
                    lane.reads.append((index, False))
                else:
                    found.append(index)
                    lane.reads.append((index, True))
            step_right = False
        else:
            if left < 0:
                left_open = False
            else:
                index = left
                left -= 1
                if stale[index] or not in_window(azimuths[index], query):
                    left_open = False
                    lane.reads.append((index, False))
                else:
                    found.append(index)
                    lane.reads.append((index, True))
            step_right = True
    return found


class KnnModel:
    def __init__(self):
        self.rings = [[Ring() for _ in range(RINGS_PER_PARTITION)] for _ in range(PARTITIONS)]
        self.order_errors = 0

    def ring(self, partition, ring):
        return self.rings[partition][ring]

    def write_point(self, point):
        if not 0 <= point.row < ROWS:
            raise ModelError("point row %d out of range" % point.row)
        targets = ring_targets(point.row)

        # Count a step back in the owner ring only
        owner = self.ring(*targets[0])
        if owner.last_azimuth is not None and order_error(owner.last_azimuth, point.azimuth):
            self.order_errors = min(self.order_errors + 1, ORDER_ERRORS_MAX)

        for partition, ring in targets:
            self.rings[partition][ring].write(point.word())
        assert len({self.ring(*target).number for target in targets}) == 1

    def clear(self):
        for partition in self.rings:
            for ring in partition:
                ring.clear()
        self.order_errors = 0

    def snapshots(self, query):
        return [self.ring(partition, ring).snapshot() for partition, ring in lane_rings(query.row)]

    def query(self, query, snapshots=None):
        if snapshots is None:
            snapshots = self.snapshots(query)
        lanes = []
        keys = []
        for row_offset, ((partition, ring_index), snapshot) in enumerate(zip(lane_rings(query.row), snapshots)):
            ring = self.ring(partition, ring_index)
            entries = ring.entries(snapshot)
            lane = LaneResult(row_offset, partition, ring_index, snapshot.count, len(entries))
            for index in search_lane(entries, snapshot.newest, query, lane):
                entry = entries[index]
                dist = distance(entry.word, query)
                lane.candidates.append((index, entry.slot, entry.word, dist, entry.number))
                keys.append((dist, row_offset, entry.slot, entry.lap))
            lanes.append(lane)

        # Keep the k best by {distance, row_offset, slot}
        keys.sort(key=lambda key: key[:3])
        wanted = min(query.k, RESULT_DEPTH)
        best = keys[:wanted]
        if not best:
            beats = [(no_neighbor_beat(query.tag), 1)]
        else:
            beats = [(result_beat(query.tag, row_offset, slot, dist, lap), int(number == len(best) - 1))
                     for number, (dist, row_offset, slot, lap) in enumerate(best)]
        return QueryResult(query, beats, lanes, keys)


# Case records
def format_record(opcode, argument=0, payload=0):
    if not 0 <= argument < (1 << 24) or not 0 <= payload < (1 << 96):
        raise ModelError("record field out of range")
    return "%032x" % (opcode << 120 | argument << 96 | payload)


@dataclass
class Record:
    line: int
    opcode: int
    argument: int
    payload: int


def parse_case_lines(lines):
    records = []
    header = []
    errors = []
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text:
            continue
        if text.startswith("//"):
            if not records:
                header.append(text)
            continue
        if len(text) != 32 or any(character not in "0123456789abcdefABCDEF" for character in text):
            errors.append("line %d: not a 128-bit hex record: %s" % (number, text))
            continue
        value = int(text, 16)
        records.append(Record(number, value >> 120, field_bits(value, 96, 24), field_bits(value, 0, 96)))
    return header, records, errors


@dataclass
class CaseQuery:
    index: int
    record: Record
    query: Query
    expected: list = field(default_factory=list)
    checked: bool = True
    window_start: int = -1
    window_end: int = 0
    results: set = field(default_factory=set)
    sequential: object = None


def check_records(records, unchecked_marks=(), explain_line=None):
    errors = []
    stats = {"records": len(records), "points": 0, "queries": 0, "expects": 0,
             "no_neighbor": 0, "unchecked": 0, "orders": 0}
    opening = {start: end for start, end in unchecked_marks}
    closing = {end for _, end in unchecked_marks}

    def fail(record, message):
        errors.append("line %d: %s" % (record.line, message))

    # Check the record structure
    queries = []
    current = None
    open_window = None
    last_settle = -1
    recent_tags = {}
    retired_tags = set()
    ordinal = 0
    seen_end = False
    for index, record in enumerate(records):
        if seen_end:
            fail(record, "record after END")
            break
        if record.opcode not in OPCODE_NAMES:
            fail(record, "unknown opcode %02x" % record.opcode)
            continue
        if record.opcode != OP_EXPECT and current is not None:
            if not current.expected or not current.expected[-1][1]:
                fail(current.record, "query stream has no last beat")
            current = None
        if record.opcode in (OP_END, OP_POINT, OP_QUERY, OP_EXPECT) and record.argument:
            fail(record, "%s record with a nonzero argument" % OPCODE_NAMES[record.opcode])
        if record.opcode in (OP_END, OP_DRAIN, OP_SETTLE, OP_MARK, OP_GAP, OP_ORDER) and record.payload:
            fail(record, "%s record with a nonzero payload" % OPCODE_NAMES[record.opcode])

        if record.opcode == OP_END:
            seen_end = True
        elif record.opcode == OP_POINT:
            stats["points"] += 1
            if record.payload >> 80:
                fail(record, "point payload above bit 79")
        elif record.opcode == OP_QUERY:
            query = Query.unpack(record.payload)
            current = CaseQuery(ordinal, record, query, checked=open_window is None,
                                window_start=last_settle)
            ordinal += 1
            queries.append(current)
            stats["queries"] += 1
            if not current.checked:
                stats["unchecked"] += 1
            previous = recent_tags.get(query.tag)
            if previous is not None and current.index - previous < 256:
                fail(record, "tag %02x reused %d queries after an outstanding query"
                     % (query.tag, current.index - previous))
            if query.tag in retired_tags:
                fail(record, "tag %02x was used by a query that may never return" % query.tag)
            if not current.checked:
                retired_tags.add(query.tag)
            recent_tags[query.tag] = current.index
        elif record.opcode == OP_EXPECT:
            stats["expects"] += 1
            if current is None:
                fail(record, "EXPECT without a query")
                continue
            if record.payload >> 49:
                fail(record, "expect payload above bit 48")
            if current.expected and current.expected[-1][1]:
                fail(record, "EXPECT after the last beat of its query")
            data = field_bits(record.payload, 0, 48)
            last = field_bits(record.payload, 48, 1)
            if field_bits(data, 40, 8) != current.query.tag:
                fail(record, "beat tag differs from its query's")
            current.expected.append((data, last))
        elif record.opcode == OP_DRAIN:
            recent_tags = {}
        elif record.opcode == OP_ORDER:
            stats["orders"] += 1
            recent_tags = {}
            if record.argument > ORDER_ERRORS_MAX:
                fail(record, "ORDER value %d does not fit ORDER_ERRORS" % record.argument)
            if open_window is not None:
                fail(record, "ORDER inside the unchecked window of mark %d" % open_window)
        elif record.opcode == OP_SETTLE:
            if record.argument < LANDING_CYCLES:
                fail(record, "SETTLE of %d cycles is below the landing bound" % record.argument)
            last_settle = index
        elif record.opcode == OP_MARK:
            if record.argument in opening:
                if open_window is not None:
                    fail(record, "mark %d inside an open window" % record.argument)
                open_window = record.argument
            elif record.argument in closing:
                if open_window is None or opening[open_window] != record.argument:
                    fail(record, "mark %d closes no open window" % record.argument)
                open_window = None
                last_settle = index
    if current is not None and (not current.expected or not current.expected[-1][1]):
        fail(current.record, "query stream has no last beat")
    if not seen_end:
        errors.append("no END record")
    if open_window is not None:
        errors.append("mark %d is never closed" % open_window)

    # Find the last record a query's lanes can still see
    position = {id(case.record): case for case in queries}
    boundary = len(records)
    for index in range(len(records) - 1, -1, -1):
        record = records[index]
        if record.opcode in (OP_DRAIN, OP_ORDER, OP_END) or (record.opcode == OP_MARK and record.argument in opening):
            boundary = index
        case = position.get(id(record))
        if case is not None:
            case.window_end = boundary

    # Replay with every landing order the bench can produce
    model = KnnModel()
    starts = {}
    for case in queries:
        if case.checked:
            starts.setdefault(case.window_start, []).append(case)
    active = {}
    tainted = set()
    pending_taint = set()
    explained = None

    def evaluate(case):
        try:
            result = model.query(case.query)
        except ModelError as error:
            fail(case.record, str(error))
            return None
        case.results.add(tuple(result.beats))
        return result

    def activate(case):
        evaluate(case)
        for lane in lane_rings(case.query.row):
            active.setdefault(lane, []).append(case)

    for case in starts.get(-1, []):
        activate(case)
    open_window = None
    for index, record in enumerate(records):
        if record.opcode == OP_POINT:
            point = Point.unpack(record.payload)
            model.write_point(point)
            if open_window is not None:
                pending_taint.update(ring_targets(point.row))
            # Re-run only the queries whose lanes read the written rings
            touched = {}
            for target in ring_targets(point.row):
                waiting = [case for case in active.get(target, []) if case.window_end > index]
                active[target] = waiting
                for case in waiting:
                    touched[id(case)] = case
            for case in touched.values():
                if len(case.results) < 2:
                    evaluate(case)
        elif record.opcode == OP_QUERY:
            case = position[id(record)]
            try:
                result = model.query(case.query)
            except ModelError as error:
                fail(record, str(error))
                result = None
            case.sequential = result
            if explain_line == record.line:
                explained = result
            if case.checked:
                hit = [lane for lane in lane_rings(case.query.row) if lane in tainted]
                if hit:
                    fail(record, "query reads ring %s, which a point of an unchecked window may reach"
                         % ", ".join("%d/%d" % lane for lane in hit))
        elif record.opcode == OP_ORDER and open_window is None:
            if tainted:
                fail(record, "ORDER count depends on points of an unchecked window on ring %s"
                     % ", ".join("%d/%d" % lane for lane in sorted(tainted)))
            elif model.order_errors != record.argument:
                fail(record, "ORDER expects %d order errors, the model counts %d"
                     % (record.argument, model.order_errors))
        elif record.opcode == OP_MARK:
            if record.argument in opening:
                open_window = record.argument
            elif record.argument in closing:
                open_window = None
                model.clear()
                tainted = pending_taint
                pending_taint = set()
        for case in starts.get(index, []):
            activate(case)

    # Compare with the expected beats
    for case in queries:
        if case.sequential is None:
            continue
        expected = tuple(case.expected)
        if case.checked:
            if len(case.results) > 1:
                fail(case.record, "result depends on when points land (%d outcomes)" % len(case.results))
                continue
            outcome = next(iter(case.results)) if case.results else tuple(case.sequential.beats)
        else:
            outcome = tuple(case.sequential.beats)
        if len(outcome) == 1 and field_bits(outcome[0][0], 38, 2) == NO_NEIGHBOR:
            stats["no_neighbor"] += 1
        if expected != outcome:
            detail = []
            for number in range(max(len(expected), len(outcome))):
                want = beat_text(*outcome[number]) if number < len(outcome) else "none"
                have = beat_text(*expected[number]) if number < len(expected) else "none"
                if want != have:
                    detail.append("beat %d: file %s, model %s" % (number, have, want))
            fail(case.record, "expected beats differ from the model for %s: %s"
                 % (query_text(case.query), "; ".join(detail[:3])))
    return errors, stats, explained


def case_marks(path):
    name = os.path.splitext(os.path.basename(path))[0]
    return UNCHECKED_MARKS.get(name, [])


def check_case_lines(path, lines, unchecked_marks=None, explain_line=None):
    header, records, errors = parse_case_lines(lines)
    if not any("generated" in line.lower() for line in header):
        errors.append("file does not begin with a generated-file comment")
    if unchecked_marks is None:
        unchecked_marks = case_marks(path)
    more, stats, explained = check_records(records, unchecked_marks, explain_line)
    return errors + more, stats, explained


def check_case_file(path, unchecked_marks=None, explain_line=None):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return check_case_lines(path, lines, unchecked_marks, explain_line)


def explain(result):
    print("  query %s" % query_text(result.query))
    for lane in result.lanes:
        print("  lane row_offset %d: partition %d ring %d, count %d, searched %d, newest revolution from %d, "
              "newest azimuth %d, stale %d, %s, start %d, %d candidates"
              % (lane.row_offset, lane.partition, lane.ring, lane.count, lane.searched, lane.newest,
                 lane.newest_azimuth, lane.live, "seam" if lane.seam else "no seam", lane.start,
                 len(lane.candidates)))
        print("    reads %s" % " ".join("%d%s" % (index, "" if taken else "x") for index, taken in lane.reads))
        for index, slot, word, dist, number in lane.candidates:
            x, y, z = word_position(word)
            print("    index %3d number %4d azimuth %4d position (%d, %d, %d) distance %d"
                  % (index, number, word_azimuth(word), x, y, z, dist))
    for data, last in result.beats:
        print("  beat %012x %s" % (data, beat_text(data, last)))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Re-check case files against the Dimity-KNN model")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--explain", type=int, metavar="LINE",
                        help="print the lanes of the query on this line of the (single) file")
    options = parser.parse_args(arguments)

    failed = 0
    for path in options.files:
        print("check %s" % path, flush=True)
        try:
            errors, stats, explained = check_case_file(path, explain_line=options.explain)
        except OSError as error:
            errors, stats, explained = [str(error)], {}, None
        for message in errors[:20]:
            print("  error: %s" % message)
        if len(errors) > 20:
            print("  error: %d more" % (len(errors) - 20))
        if explained is not None:
            explain(explained)
        if errors:
            failed += 1
            print("  FAIL %d errors" % len(errors))
        else:
            print("  ok: %d records, %d points, %d queries (%d unchecked, %d no-neighbor), %d beats, "
                  "%d order checks"
                  % (stats["records"], stats["points"], stats["queries"], stats["unchecked"],
                     stats["no_neighbor"], stats["expects"], stats["orders"]))
    if failed:
        print("model check: %d of %d files FAIL" % (failed, len(options.files)))
        return 1
    print("model check: %d files pass" % len(options.files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
