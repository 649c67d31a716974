#!/usr/bin/env python3
# Dimity-KNN test case generator

import argparse
import bisect
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import knn_model as km

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"

# A 32-point window holds about eleven points a row at a mean step of 2.5
WINDOW_32 = 13
SETTLE_CYCLES = 32
DRAIN_CYCLES = 16

PI = 3.141592653589793
TWO_PI = 2 * PI


# Sine from basic float operations only, so every platform gives the same cases
def sine(angle):
    angle -= TWO_PI * round(angle / TWO_PI)
    square = angle * angle
    term = angle
    total = angle
    for power in range(1, 14):
        term *= -square / ((2 * power) * (2 * power + 1))
        total += term
    return total


def cosine(angle):
    return sine(angle + PI / 2)


def clamp16(value):
    return max(-32768, min(32767, value))


class Scene:
    def __init__(self, seed, reserved=False):
        self.random = random.Random(seed)
        self.reserved = reserved
        self.rows = {}

    # Positions in centimetres from a sensor 1.8 m above flat ground
    def position(self, row, azimuth):
        elevation = (15.0 - row * 40.0 / 63.0) * PI / 180.0
        theta = azimuth * TWO_PI / km.AZIMUTH_STEPS
        if elevation < -0.02:
            distance = min(180.0 * cosine(elevation) / sine(-elevation), 6000.0)
        else:
            distance = 2500.0 + 600.0 * sine(3 * theta) + 250.0 * sine(7 * theta + 0.3 * row)
        if -0.15 < elevation < 0.05 and sine(11 * theta) > 0.7:
            distance = 900.0 + 40.0 * sine(23 * theta)
        horizontal = distance * cosine(elevation)
        noise = self.random.randint
        return (clamp16(int(round(horizontal * cosine(theta))) + noise(-3, 3)),
                clamp16(int(round(horizontal * sine(theta))) + noise(-3, 3)),
                clamp16(int(round(distance * sine(elevation))) + noise(-3, 3)))

    def extreme(self):
        return tuple(self.random.choice((-32768, -32767, 32767)) for _ in range(3))

    def add_row(self, row, start, count, duplicate=0.04, cross_row=0.03, extreme=0.005):
        entries = self.rows.setdefault(row, [])
        azimuth = start
        if entries and azimuth <= entries[-1][0]:
            raise ValueError("row %d would leave azimuth order" % row)
        neighbor = self.rows.get(row - 1)
        for number in range(count):
            if number:
                azimuth += self.random.randint(1, 4)
            position = self.position(row, azimuth)
            roll = self.random.random()
            if entries and roll < duplicate:
                position = entries[-1][1][:3]
            elif neighbor and roll < duplicate + cross_row:
                position = self.nearest(row - 1, azimuth)[1][:3]
            elif roll < duplicate + cross_row + extreme:
                position = self.extreme()
            self.append(row, azimuth, position)
        return entries

    def append(self, row, azimuth, position, flags=None):
        if flags is None:
            flags = self.random.randrange(16)
        reserved = self.random.randrange(1024) if self.reserved else 0
        self.rows.setdefault(row, []).append((azimuth, position + (flags, reserved)))

    def point(self, row, index):
        azimuth, (x, y, z, flags, reserved) = self.rows[row][index]
        return km.Point(x, y, z, azimuth % km.AZIMUTH_STEPS, row, flags, reserved)

    def nearest(self, row, azimuth):
        entries = self.rows[row]
        keys = [entry[0] for entry in entries]
        index = bisect.bisect_left(keys, azimuth)
        choices = [number for number in (index - 1, index) if 0 <= number < len(entries)]
        return entries[min(choices, key=lambda number: abs(keys[number] - azimuth))]

    def nearest_index(self, row, azimuth):
        entries = self.rows[row]
        return entries.index(self.nearest(row, azimuth))

    def set_position(self, row, index, position):
        azimuth, fields = self.rows[row][index]
        self.rows[row][index] = (azimuth, tuple(position) + fields[3:])

    def coverage(self, rows):
        return (max(self.rows[row][0][0] for row in rows),
                min(self.rows[row][-1][0] for row in rows))

    # Lidar arrival order: by azimuth, one column of rows at a time
    def arrival(self):
        order = []
        for row in sorted(self.rows):
            for index, (azimuth, _) in enumerate(self.rows[row]):
                order.append((azimuth, row, index))
        order.sort()
        return [self.point(row, index) for _, row, index in order]


class CaseWriter:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.model = km.KnnModel()
        self.lines = []
        self.records = []
        self.closing = {end for _, end in km.UNCHECKED_MARKS.get(name, [])}
        self.queries = 0
        self.points = 0
        self.candidates = 0
        self.no_neighbor = 0

    def add(self, opcode, argument=0, payload=0):
        text = km.format_record(opcode, argument, payload)
        self.lines.append(text)
        self.records.append(km.Record(len(self.lines), opcode, argument, payload))

    def note(self, text):
        self.lines.append("// " + text)

    def point(self, point):
        self.model.write_point(point)
        self.add(km.OP_POINT, 0, point.pack())
        self.points += 1

    def load(self, points):
        for point in points:
            self.point(point)

    def query(self, x, y, z, azimuth, row, half_window=WINDOW_32, max_points=63, k=8, tag=None):
        if tag is None:
            tag = self.queries % 256
        query = km.Query(clamp16(x), clamp16(y), clamp16(z), azimuth % km.AZIMUTH_STEPS,
                         half_window, max_points, k, row, tag)
        result = self.model.query(query)
        self.add(km.OP_QUERY, 0, query.pack())
        for data, last in result.beats:
            self.add(km.OP_EXPECT, 0, last << 48 | data)
        self.queries += 1
        self.candidates += len(result.keys)
        if km.field_bits(result.beats[0][0], 38, 2) == km.NO_NEIGHBOR:
            self.no_neighbor += 1
        return result

    def query_at(self, point, row=None, offset=(0, 0, 0), **options):
        return self.query(point.x + offset[0], point.y + offset[1], point.z + offset[2],
                          point.azimuth, point.row if row is None else row, **options)

    def settle(self, cycles=SETTLE_CYCLES):
        self.add(km.OP_SETTLE, cycles)

    def drain(self, cycles=DRAIN_CYCLES):
        self.add(km.OP_DRAIN, cycles)

    def gap(self, cycles):
        self.add(km.OP_GAP, cycles)

    def order(self, expected):
        if self.model.order_errors != expected:
            raise SystemExit("%s: the model counts %d order errors, the scene %d"
                             % (self.name, self.model.order_errors, expected))
        self.add(km.OP_ORDER, expected)

    def mark(self, number):
        self.add(km.OP_MARK, number)
        if number in self.closing:
            self.model.clear()

    def finish(self, directory):
        self.add(km.OP_END)

        # Check the file against the model before writing it
        marks = km.UNCHECKED_MARKS.get(self.name, [])
        errors, stats, _ = km.check_records(self.records, marks)
        if errors:
            for message in errors[:10]:
                print("  error: %s" % message)
            raise SystemExit("%s: generated case fails its own check" % self.name)

        header = ["// Dimity-KNN test cases: %s" % self.name,
                  "// Generated by %s from fixed seeds. Do not edit by hand." % COMMAND,
                  "// Record: [127:120] opcode, [119:96] argument, [95:0] payload."]
        header += ["// " + line for line in self.description]
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(header + self.lines) + "\n")
        mean = self.candidates / self.queries if self.queries else 0.0
        print("  wrote %s: %d records, %d points, %d queries (%d unchecked, %d no-neighbor), "
              "%d beats, %.1f candidates a query"
              % (os.path.relpath(path, ROOT), stats["records"], stats["points"], stats["queries"],
                 stats["unchecked"], self.no_neighbor, stats["expects"], mean), flush=True)
        return stats


def lidar_scene(seed, rows, start, count, jitter=30):
    scene = Scene(seed)
    for row in rows:
        scene.add_row(row, start + scene.random.randint(0, jitter), count)
    return scene


def interleaved_rows():
    return [offset + 8 * partition for offset in range(8) for partition in range(8)]


def scale_queries(writer, scene, row, azimuth, k, scales=8, half_window=WINDOW_32, max_points=63):
    point = scene.point(row, scene.nearest_index(row, azimuth))
    for scale in range(scales):
        spread = 4 * scale
        offset = tuple(scene.random.randint(-spread, spread) for _ in range(3))
        writer.query_at(point, offset=offset, k=k, half_window=half_window, max_points=max_points)


# Edge cases
def make_edge(directory):
    writer = CaseWriter("edge", [
        "Limits and corner cases: empty image, k, max_points, half_window, wrapped rings, ties,",
        "saturated distances. Every query is checked."])
    scene = Scene(1001, reserved=True)

    # Query the empty image
    writer.note("empty image after reset")
    for row in (20, 0, 63):
        result = writer.query(100, -40, 12, 10, row)
        assert result.beats == [(km.no_neighbor_beat(result.query.tag), 1)]
    writer.drain()

    # Build rows around 0 degrees with ties
    for row in range(17, 24):
        scene.add_row(row, 4030 + scene.random.randint(0, 20), 90)
    tie_index = 40
    tie_azimuth = scene.rows[20][tie_index][0]
    tie_position = scene.rows[20][tie_index][1][:3]
    scene.set_position(20, tie_index + 1, tie_position)
    tie_neighbors = {}
    for row in (19, 21):
        tie_neighbors[row] = scene.nearest_index(row, tie_azimuth)
        scene.set_position(row, tie_neighbors[row], tie_position)

    # Build the saturation rows
    for row in (11, 12, 13):
        for number in range(6):
            scene.append(row, 2000 + 5 * number + row - 12, scene.extreme())
    near_limit = (16383, 1, 0)
    for a in range(0, 256):
        rest = km.DISTANCE_MAX - 1 - 16383 * 16383 - a * a
        if rest >= 0 and int(rest ** 0.5) ** 2 == rest:
            near_limit = (16383, a, int(rest ** 0.5))
            break
    assert sum(value * value for value in near_limit) == km.DISTANCE_MAX - 1
    scene.append(12, 2040, near_limit)
    scene.append(12, 2042, (-32768, 0, 0))
    scene.append(12, 2044, (0, 32767, 32767))
    scene.append(11, 2041, (0, 0, -32768))

    # Build a ring that wraps past 256 points, crossing azimuth 0
    scene.add_row(31, 3700, 300)
    scene.set_position(31, 256, scene.rows[31][255][1][:3])

    # Build rings at the 240 and 256 limits
    for row, count in ((41, 256), (43, 241), (45, 240)):
        scene.add_row(row, 1000, count)

    writer.note("points")
    writer.load(scene.arrival())
    writer.settle()
    base = scene.point(20, 30)

    writer.note("k of 0 to 15")
    result = writer.query_at(base, k=0)
    assert len(result.keys) > 8 and result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
    for k in range(1, 16):
        result = writer.query_at(base, k=k)
        assert len(result.beats) == min(k, 8)

    writer.note("max_points of 0 to 3 and 63")
    entries = scene.rows[20]
    index = next(number for number in range(50, 80)
                 if entries[number + 1][0] - entries[number][0] >= 2
                 and entries[number + 1][1][:3] != entries[number][1][:3])
    left = scene.point(20, index)
    right = scene.point(20, index + 1)
    between = (left.azimuth + 1) % 4096
    for max_points in (0, 1, 2, 3, 63):
        result = writer.query(left.x, left.y, left.z, between, 20, max_points=max_points, half_window=20)
        lane = result.lanes[1]
        if max_points <= 3:
            assert len(lane.candidates) == max_points
        if max_points == 0:
            assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
        if max_points == 1:
            assert lane.candidates[0][0] == lane.start
            assert km.word_azimuth(lane.candidates[0][2]) == right.azimuth
    writer.query_at(base, max_points=0, k=0)

    writer.note("half_window of 0, 1, 2, 5")
    result = writer.query_at(base, half_window=0)
    assert all(km.word_azimuth(entry[2]) == base.azimuth for lane in result.lanes for entry in lane.candidates)
    used = {entry[0] % 4096 for row in (19, 20, 21) for entry in scene.rows[row]}
    empty_azimuth = next(azimuth for azimuth in range(4040, 4096) if azimuth not in used)
    result = writer.query(base.x, base.y, base.z, empty_azimuth, 20, half_window=0)
    assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
    for half_window in (1, 2, 5):
        writer.query_at(base, half_window=half_window)

    writer.note("empty window")
    result = writer.query(base.x, base.y, base.z, 1000, 20)
    assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
    result = writer.query(0, 0, 0, 2000, 40, k=3)
    assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)

    writer.note("windows through azimuth 0")
    crossing = None
    for azimuth, half_window in ((4090, 13), (4, 13), (0, 20), (4095, 3), (2, 2)):
        zero = scene.point(20, scene.nearest_index(20, 4096 + azimuth if azimuth < 2048 else azimuth))
        result = writer.query(zero.x, zero.y, zero.z, azimuth, 20, half_window=half_window)
        sides = {km.word_azimuth(entry[2]) < 2048 for lane in result.lanes for entry in lane.candidates}
        if sides == {True, False}:
            crossing = azimuth
    assert crossing is not None

    writer.note("search start before the oldest entry and just past the newest")
    first = scene.point(20, 0)
    last = scene.point(20, len(scene.rows[20]) - 1)
    result = writer.query(first.x, first.y, first.z, first.azimuth - 10, 20, half_window=30)
    lane = result.lanes[1]
    assert lane.start == 0 and not lane.seam and lane.candidates
    result = writer.query(last.x, last.y, last.z, last.azimuth + 10, 20, half_window=30)
    lane = result.lanes[1]
    assert lane.seam and lane.start == 0 and lane.searched - 1 in [entry[0] for entry in lane.candidates]

    writer.note("half windows of half a turn and more")
    for half_window, max_points in ((2047, 5), (2048, 5), (4095, 63), (4095, 7)):
        result = writer.query_at(base, half_window=half_window, max_points=max_points)
        assert len(result.lanes[1].candidates) == max_points

    writer.note("exact distance ties")
    x, y, z = tie_position
    result = writer.query(x, y, z, tie_azimuth % 4096, 20)
    zero = [key for key in result.keys if key[0] == 0]
    offsets = [key[1] for key in sorted(zero)]
    assert offsets.count(1) >= 2 and 0 in offsets and 2 in offsets
    writer.query(x + 3, y + 4, z, tie_azimuth % 4096, 20)
    writer.query(x - 12, y, z + 5, tie_azimuth % 4096, 20, k=3)

    writer.note("saturated distances")
    result = writer.query(0, 0, 0, 2020, 12, half_window=30)
    distances = [key[0] for key in sorted(result.keys)]
    assert distances[0] == km.DISTANCE_MAX - 1 and distances.count(km.DISTANCE_MAX) >= 8
    writer.query(-32768, -32768, -32768, 2010, 12, half_window=40)
    writer.query(32767, 32767, 32767, 2010, 12, half_window=40, k=5)
    writer.query(0, 0, 0, 2020, 11, half_window=40)
    writer.query(0, 0, 0, 2020, 13, half_window=40)

    writer.note("ring wrapped past 256 points")
    oldest = scene.point(31, 55)
    result = writer.query_at(oldest, half_window=25)
    lane = result.lanes[1]
    assert lane.count == 256 and lane.searched == 240 and lane.start == 0
    assert all(km.word_azimuth(entry[2]) != oldest.azimuth for entry in lane.candidates)
    assert {entry[1] for entry in lane.candidates} >= {60}
    tie = scene.point(31, 255)
    for row in (31, 32, 30):
        result = writer.query_at(tie, row=row)
        slots = [key[2] for key in sorted(result.keys) if key[0] == 0]
        assert slots[:2] == [0, 255]
    for index in (150, 160, 170):
        writer.query_at(scene.point(31, index), offset=(20, -10, 5))
    result = writer.query_at(scene.point(31, 200), half_window=400, max_points=63)
    assert len(result.lanes[1].candidates) == 63
    writer.query_at(scene.point(31, 200), row=32, half_window=4095, max_points=40, k=12)

    writer.note("rings at 256, 241 and 240 points")
    result = writer.query_at(scene.point(41, 8), half_window=30)
    assert result.lanes[1].start == 0
    assert min(entry[1] for entry in result.lanes[1].candidates) == 16
    first = scene.point(43, 0)
    result = writer.query_at(first, half_window=0)
    assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
    result = writer.query_at(scene.point(43, 1), half_window=0)
    assert result.lanes[1].candidates[0][1] == 1
    result = writer.query_at(scene.point(45, 0), half_window=0)
    assert result.lanes[1].candidates[0][1] == 0
    writer.query_at(scene.point(41, 20), row=42, half_window=60)
    writer.query_at(scene.point(43, 3), row=44, half_window=60)
    writer.drain()
    return writer.finish(directory)


# Border rows and halo rings
def make_rows(directory):
    writer = CaseWriter("rows", [
        "Rows 0, 63 and the partition borders. Rows 0 and 63 hold identical points, so a",
        "search that wraps past the image edge finds them. Every query is checked."])
    scene = Scene(1002)
    rows = (0, 1, 2, 6, 7, 8, 9, 10, 54, 55, 56, 57, 58, 61, 62, 63)

    # Fill every row over azimuth 1000 to 1100
    for row in rows:
        if row == 63:
            for azimuth, fields in list(scene.rows[0]):
                scene.append(63, azimuth, fields[:3])
        else:
            scene.add_row(row, 1000 + scene.random.randint(0, 6), 40)

    # Put points on one side of each border only
    for row in (8, 56, 63):
        scene.add_row(row, 1200 + scene.random.randint(0, 3), 20)
    for row in (7, 55, 0):
        scene.add_row(row, 1300 + scene.random.randint(0, 3), 20)

    writer.note("points")
    writer.load(scene.arrival())
    writer.settle()

    writer.note("rows with both sides filled")
    for row in (0, 63, 1, 62, 7, 8, 9, 55, 56, 57, 2, 6, 10, 54, 58, 61):
        for azimuth in (1030, 1060):
            point = scene.point(row, scene.nearest_index(row, azimuth))
            result = writer.query_at(point, offset=(7, -3, 2))
            if row in (0, 63):
                ghost = [key for key in result.keys if key[1] == (0 if row == 0 else 2)]
                assert not ghost

    writer.note("only row 8, row 56 and row 63 hold points")
    for source, queried in ((8, 7), (8, 8), (8, 9), (56, 55), (56, 56), (56, 57), (63, 62), (63, 63), (63, 0)):
        point = scene.point(source, scene.nearest_index(source, 1225))
        result = writer.query_at(point, row=queried)
        if queried == 0:
            assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
        else:
            assert {key[1] for key in result.keys} == {source - queried + 1}

    writer.note("only row 7, row 55 and row 0 hold points")
    for source, queried in ((7, 6), (7, 7), (7, 8), (55, 54), (55, 55), (55, 56), (0, 0), (0, 1), (0, 63)):
        point = scene.point(source, scene.nearest_index(source, 1325))
        result = writer.query_at(point, row=queried)
        if queried == 63:
            assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
        else:
            assert {key[1] for key in result.keys} == {source - queried + 1}
    writer.drain()
    return writer.finish(directory)


# Latency without contention
def make_latency(directory):
    writer = CaseWriter("latency", [
        "Single k = 8 queries at a 32-point window, each drained before the next."])
    rows = (19, 20, 21, 39, 40, 41)
    scene = lidar_scene(1003, rows, 500, 100)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)
    for number in range(12):
        row = (20, 40)[number % 2]
        azimuth = low + 20 + (high - low - 40) * number // 11
        point = scene.point(row, scene.nearest_index(row, azimuth))
        writer.query_at(point, offset=(5, 5, -2), k=8)
        writer.drain(8)
    return writer.finish(directory)


# Sustained workload
def make_workload(directory):
    writer = CaseWriter("workload", [
        "Sustained workload: 64 rows, then 2,048 queries (k = 3, 32-point windows, eight a point)",
        "in partition-interleaved row order. Marks 1 and 2 bound the measured window."])
    rows = range(km.ROWS)
    scene = lidar_scene(1004, rows, 3960, 100)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)
    writer.mark(1)

    # Put two of the four columns on windows through azimuth 0
    assert low + 20 < 4080 and 4110 < high - 20
    for azimuth in (low + 20, 4090, 4102, high - 20):
        for row in interleaved_rows():
            scale_queries(writer, scene, row, azimuth, k=3)
    writer.mark(2)
    writer.drain()
    return writer.finish(directory)


# Occupancy of one partition
def make_occupancy(directory):
    writer = CaseWriter("occupancy", [
        "k = 8 queries at a 32-point window, all on rows 24 to 31 (partition 3).",
        "Marks 1 and 2 bound the measured queries; 16 queries before and after keep both engines busy."])
    rows = range(23, 33)
    scene = lidar_scene(1005, rows, 2000, 100)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)
    total = 160
    for number in range(total):
        if number == 16:
            writer.mark(1)
        if number == total - 16:
            writer.mark(2)
        row = 24 + number % 8
        azimuth = low + 20 + (high - low - 40) * (number * 37 % total) // total
        point = scene.point(row, scene.nearest_index(row, azimuth))
        writer.query_at(point, offset=(3, -4, 1), k=8)
    writer.drain()
    return writer.finish(directory)


# Plain column order
def make_column(directory):
    writer = CaseWriter("column", [
        "512 queries in plain column order: rows 0 to 63, eight queries a point, k = 3."])
    rows = range(km.ROWS)
    scene = lidar_scene(1006, rows, 1500, 60)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)
    azimuth = (low + high) // 2
    for row in rows:
        scale_queries(writer, scene, row, azimuth, k=3)
    writer.drain()
    return writer.finish(directory)


# Result back-pressure
def make_backpressure(directory):
    writer = CaseWriter("backpressure", [
        "k = 8 queries on all eight partitions, for runs that hold res_ready low.",
        "A gap of 40 cycles follows every 32 queries."])
    rows = range(km.ROWS)
    scene = lidar_scene(1007, rows, 3000, 60)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)
    order = interleaved_rows()
    for number in range(128):
        if number and number % 32 == 0:
            writer.gap(40)
        row = order[(number * 9) % 64]
        azimuth = low + 20 + (high - low - 40) * (number % 16) // 15
        point = scene.point(row, scene.nearest_index(row, azimuth))
        writer.query_at(point, offset=(2, 2, 2), k=8)
    writer.drain()
    return writer.finish(directory)


# Write burst during searches
def make_burst(directory):
    writer = CaseWriter("burst", [
        "Rows 34 to 36, then queries on them interleaved with 40 new points on row 35.",
        "The new points continue the ring beyond every query window, so landing order does not matter."])
    rows = (34, 35, 36)
    scene = lidar_scene(1008, rows, 500, 150)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)

    # Prepare the burst beyond the last query window
    existing = len(scene.rows[35])
    burst_start = scene.rows[35][-1][0] + 1
    scene.add_row(35, burst_start, 40)
    burst = [scene.point(35, index) for index in range(existing, existing + 40)]
    query_points = []
    for number in range(24):
        row = rows[number % 3]
        azimuth = low + 10 + (high - low - 60) * number // 23
        query_points.append(scene.point(row, scene.nearest_index(row, azimuth)))
    assert max(point.azimuth for point in query_points) + 2 * WINDOW_32 < burst_start

    writer.note("queries and burst")
    for point in query_points[:8]:
        writer.query_at(point, offset=(4, 0, -4))
    writer.load(burst[:20])
    for point in query_points[8:12]:
        writer.query_at(point, offset=(4, 0, -4))
    writer.load(burst[20:])
    for point in query_points[12:]:
        writer.query_at(point, offset=(4, 0, -4))
    writer.drain()

    writer.note("queries on the burst")
    writer.settle()
    for index in range(5, 40, 5):
        for row in rows:
            writer.query_at(burst[index], row=row, offset=(1, 1, 1))
    writer.drain()
    return writer.finish(directory)


# Memory BIST in mid-traffic
def make_bist(directory):
    writer = CaseWriter("bist", [
        "Mark 1: start BIST here. Queries from mark 1 to mark 2 are not checked, and their points",
        "(rows 50 to 52) may land after the run. Mark 2: the run is over and every ring is empty.",
        "Mark 3: start another run, with nothing sent until mark 4. From mark 4 to mark 5: lanes of",
        "different lengths in every partition, played again after each BIST start of the lane-state sweep."])
    rows = range(8, 24)
    scene = lidar_scene(1009, rows, 700, 50)
    writer.load(scene.arrival())
    writer.settle()
    low, high = scene.coverage(rows)

    writer.note("before the run")
    for number in range(32):
        row = 9 + number * 5 % 14
        point = scene.point(row, scene.nearest_index(row, low + 10 + (high - low - 20) * number // 31))
        writer.query_at(point, offset=(3, 3, 0), k=3 + number % 6)
    writer.drain()

    writer.note("during the run")
    writer.mark(1)
    late = lidar_scene(1010, (50, 51, 52), 3000, 8)
    late_points = late.arrival()
    for number in range(48):
        row = 8 + number * 3 % 16
        point = scene.point(row, scene.nearest_index(row, low + 5 + (high - low - 10) * number // 47))
        writer.query_at(point, k=8)
        if number % 2 == 0 and late_points:
            writer.point(late_points.pop(0))
    writer.load(late_points)
    writer.mark(2)

    writer.note("after the run")
    for number in range(16):
        row = 9 + number % 14
        point = scene.point(row, scene.nearest_index(row, (low + high) // 2 + number))
        result = writer.query_at(point, k=8)
        assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
    writer.drain()
    reload = lidar_scene(1011, rows, 900, 50)
    writer.load(reload.arrival())
    writer.settle()
    low, high = reload.coverage(rows)
    for number in range(32):
        row = 9 + number * 3 % 14
        point = reload.point(row, reload.nearest_index(row, low + 10 + (high - low - 20) * number // 31))
        result = writer.query_at(point, offset=(-2, 1, 1), k=8)
        assert result.keys
    writer.drain()

    # Lanes of different lengths in every partition. The query on row 8p+2
    # finds 1, 3 and 6 points in rows 8p+1 to 8p+3, the one on row 8p+5
    # finds 6, 3 and 1 in rows 8p+4 to 8p+6, so lanes 0 and 2 each end
    # first in one query and last in the other.
    writer.note("lane states: a run empties the rings between marks 3 and 4")
    writer.mark(3)
    writer.mark(4)
    half_window = 20
    inside = {1: [3], 2: [-9, 1, 11], 3: [-18, -11, -4, 3, 10, 17],
              4: [-17, -10, -3, 4, 11, 18], 5: [-11, -1, 9], 6: [-3]}
    spread = [100 + 500 * number for number in range(8)]
    states = Scene(1012)
    centres = {}
    for partition in range(8):
        centre = 2000 + 7 * partition
        centres[partition] = centre
        for local, offsets in inside.items():
            row = 8 * partition + local
            azimuths = [azimuth for azimuth in spread if abs(azimuth - centre) > half_window + 8]
            azimuths = sorted(azimuths + [centre + offset for offset in offsets])
            for azimuth in azimuths:
                states.append(row, azimuth, states.position(row, azimuth))
    writer.load(states.arrival())
    writer.settle()
    for local in (2, 5):
        for partition in range(8):
            row = 8 * partition + local
            point = states.point(row, states.nearest_index(row, centres[partition]))
            result = writer.query(point.x + 3, point.y + 3, point.z, centres[partition], row,
                                  half_window=half_window, k=8)
            assert [len(lane.candidates) for lane in result.lanes] == [len(inside[local + lane]) for lane in (-1, 0, 1)]
    writer.drain()
    writer.mark(5)
    return writer.finish(directory)


# Resets in mid-traffic
def make_resets(directory):
    writer = CaseWriter("resets", [
        "Mark 1: hresetn alone; the core runs on and every query is checked.",
        "Mark 2: core_rst_n; queries up to mark 3 are not checked and their points (rows 57 to 59)",
        "may land after it. Mark 3: the core reset is over and every ring is empty.",
        "Mark 4: both resets together; queries up to mark 5 are not checked and their points",
        "(rows 1 to 3) may land after it. Mark 5: both resets are over and every ring is empty."])

    def load_phase(seed, rows, start):
        scene = lidar_scene(seed, rows, start, 50)
        writer.load(scene.arrival())
        writer.settle()
        return scene

    def checked_queries(scene, rows, count, offset):
        low, high = scene.coverage(rows)
        for number in range(count):
            row = rows[1 + number * 5 % (len(rows) - 2)]
            point = scene.point(row, scene.nearest_index(row, low + 10 + (high - low - 20) * number // (count - 1)))
            result = writer.query_at(point, offset=offset, k=1 + number % 8)
            assert result.keys

    def unchecked_queries(scene, rows, count, late_rows, seed):
        late = lidar_scene(seed, late_rows, 100, 8).arrival()
        low, high = scene.coverage(rows)
        for number in range(count):
            row = rows[number * 3 % len(rows)]
            writer.query_at(scene.point(row, scene.nearest_index(row, low + (high - low) * number // count)))
            if late:
                writer.point(late.pop(0))
        writer.load(late)

    def empty_queries(scene, rows, count):
        for number in range(count):
            row = rows[1 + number % (len(rows) - 2)]
            result = writer.query_at(scene.point(row, 20 + number))
            assert result.beats[0][0] == km.no_neighbor_beat(result.query.tag)
        writer.drain()

    rows = list(range(24, 40))
    writer.note("first loading")
    scene = load_phase(1012, rows, 1200)
    checked_queries(scene, rows, 24, (2, -2, 0))

    writer.note("hresetn alone")
    writer.mark(1)
    checked_queries(scene, rows, 24, (-3, 0, 3))
    writer.drain()

    writer.note("core_rst_n")
    writer.mark(2)
    unchecked_queries(scene, rows, 24, (57, 58, 59), 1013)
    writer.mark(3)
    empty_queries(scene, rows, 8)

    writer.note("second loading")
    rows = list(range(16, 32))
    scene = load_phase(1014, rows, 2400)
    checked_queries(scene, rows, 24, (1, 1, -1))
    writer.drain()

    writer.note("both resets")
    writer.mark(4)
    unchecked_queries(scene, rows, 16, (1, 2, 3), 1015)
    writer.mark(5)
    empty_queries(scene, rows, 8)

    writer.note("third loading")
    rows = list(range(8, 24))
    scene = load_phase(1016, rows, 3600)
    checked_queries(scene, rows, 24, (0, 4, 0))
    writer.drain()
    return writer.finish(directory)


# Rows in several revolutions
class SweepRows:
    def __init__(self, seed):
        self.scene = Scene(seed)
        self.random = self.scene.random
        self.points = {}
        self.revolutions = {}

    # Move each revolution a little, so a stale point is never an exact copy
    def extend(self, row, azimuths):
        points = self.points.setdefault(row, [])
        added = []
        for azimuth in azimuths:
            azimuth %= km.AZIMUTH_STEPS
            if points and azimuth < points[-1].azimuth:
                self.revolutions[row] += 1
            revolution = self.revolutions.setdefault(row, 0)
            x, y, z = self.scene.position(row, azimuth)
            point = km.Point(clamp16(x + 9 * revolution), clamp16(y - 4 * revolution), z, azimuth, row,
                             self.random.randrange(16))
            points.append(point)
            added.append(point)
        return added

    def steps(self, start, low, high, count):
        azimuths = [start]
        for _ in range(count - 1):
            azimuths.append(azimuths[-1] + self.random.randint(low, high))
        return azimuths

    def spread(self, counts, low=0, high=km.AZIMUTH_STEPS):
        azimuths = []
        for count, taken in counts:
            width = (high - low) // count
            turn = [low + width * number + self.random.randrange(width) for number in range(count)]
            azimuths += turn[:taken]
        return azimuths

    def newest(self, row):
        return self.points[row][-1]

    def number(self, row, number):
        return self.points[row][number]


# Merge rows into one stream, each row in its own order
def interleave(batches):
    order = []
    for batch in batches:
        for number, point in enumerate(batch):
            order.append(((number + 0.5) / len(batch), point.row, number, point))
    order.sort(key=lambda item: item[:3])
    return [item[3] for item in order]


def lane_numbers(lane):
    return [entry[4] for entry in lane.candidates]


# Place in the reads where one side of a seam lane stops on an entry outside
# the window while the other side, 128 entries away, is still open. The two
# side indexes then differ in bit 7 alone. None when there is no such read.
def sides_apart(lane):
    if not lane.seam:
        return None
    right = lane.start
    left = lane.searched - 1
    right_open = True
    left_open = True
    step_right = True
    for position, (index, taken) in enumerate(lane.reads):
        if right_open and (step_right or not left_open):
            assert index == right
            right += 1
            if not taken:
                right_open = False
                if left_open and (left - index) % 256 == 128:
                    return position
            step_right = False
        else:
            assert index == left
            left -= 1
            if not taken:
                left_open = False
                if right_open and (index - right) % 256 == 128:
                    return position
            step_right = True
    return None


# Revolutions, stale entries, the seam and point numbers
def make_sweeps(directory):
    writer = CaseWriter("sweeps", [
        "Rows holding several revolutions: stale entries, windows over the seam from both sides,",
        "full windows, max_points in seam mode, point numbers past 256 and 1024, rows out of order,",
        "a ring refilled after the core reset and writes that pre-empt the read of a stale point.",
        "ORDER records check ORDER_ERRORS. Every query is checked."])
    rows = SweepRows(1017)
    covered = {"seam": 0, "seam_cut": 0, "stale": 0, "adjacent_seam": 0, "full": 0, "laps": set()}

    def query(row, azimuth, position, offset=(0, 0, 0), half_window=WINDOW_32, max_points=63, k=4):
        result = writer.query(position.x + offset[0], position.y + offset[1], position.z + offset[2],
                              azimuth, row, half_window=half_window, max_points=max_points, k=k)
        for lane in result.lanes:
            covered["seam"] += lane.seam
            covered["stale"] += lane.live > 0
            covered["adjacent_seam"] += lane.seam and lane.row_offset != 1
            covered["seam_cut"] += lane.seam and len(lane.candidates) == max_points > 0
            covered["full"] += half_window >= km.HALF_TURN and lane.searched > 0
        covered["laps"].update(km.field_bits(data, 28, 2) for data, _ in result.beats
                               if km.field_bits(data, 38, 2) != km.NO_NEIGHBOR)
        return result

    def around(row, azimuth, **options):
        point = min(rows.points[row][-240:], key=lambda entry: abs(km.azimuth_offset(entry.azimuth, azimuth)))
        return query(row, azimuth, point, offset=(3, -2, 1), **options)

    writer.note("order count at the start")
    writer.order(0)

    # Worked example: 100 points a revolution, 41 steps apart
    worked = rows.extend(8, [41 * (number % 100) for number in range(240)])
    beside = rows.extend(7, [30 + 68 * (number % 60) for number in range(130)])
    after = rows.extend(9, rows.steps(2000, 40, 77, 100))
    single = rows.extend(6, [3000])

    # Row 3 sets the seam limits apart at max_points = 1. Row 4 steps back
    # by 2 in every third point, so its last stale entry lies in a window.
    limits = rows.extend(3, [100, 200, 304, 309, 500, 3000, 100, 200, 299, 302])
    jitter = rows.extend(4, [azimuth for base in range(50, 530, 40) for azimuth in (base, base + 4, base + 2)]
                         + [496])

    # Sparse rows of two to five revolutions
    sparse = [rows.extend(0, rows.spread([(16, 16)] * 3 + [(16, 9)])),
              rows.extend(1, rows.spread([(12, 12), (10, 10), (14, 14), (11, 11), (12, 6)])),
              rows.extend(2, [azimuth for turn in (24, 24, 5) for azimuth in
                              [170 * number + 37 for number in range(24)][:turn]])]

    # Dense rows across azimuth 0, one with repeated azimuths
    dense = [rows.extend(21, rows.steps(3700, 1, 4, 250)),
             rows.extend(20, rows.steps(3950, 2, 5, 80)),
             rows.extend(22, rows.steps(4010, 0, 2, 40) + [4095, 4095, 0, 0, 0, 1, 1]
                         + rows.steps(2, 0, 2, 50))]

    # Sector rows: a step back of 2047 counts, one of 2048 does not
    sector = rows.extend(30, rows.spread([(12, 12)] * 3 + [(12, 6)], 1000, 1800))
    wrapping = rows.extend(32, rows.steps(3960, 2, 4, 60))
    counted = rows.extend(62, [53, 300, 700, 1100, 1500, 1800, 2100] * 3 + [53, 300])
    uncounted = rows.extend(61, [0, 400, 800, 1200, 1600, 2048] * 3 + [0, 400])

    # Numbers past 256 and 1024 on row 63
    laps = rows.steps(1500, 14, 26, 1040)
    writer.note("points, first part")
    writer.load(interleave([worked, beside, after, single, limits, jitter] + sparse + dense
                           + [sector, wrapping, counted, uncounted, rows.extend(63, laps[:300])]))
    writer.settle()
    writer.order(3 + 3 + 12)

    writer.note("worked example on row 8")
    result = query(8, 2870, worked[170])
    lane = result.lanes[1]
    assert (lane.searched, lane.newest, lane.newest_azimuth, lane.live) == (140, 100, 1599, 40)
    assert lane.start == 70 and lane_numbers(lane)[0] == 170
    result = query(8, 1590, worked[239], half_window=100, k=8)
    lane = result.lanes[1]
    assert lane.seam and lane.start == 40 and lane_numbers(lane)[:4] == [140, 239, 141, 238]
    result = query(8, 1590, worked[239], half_window=100, max_points=3)
    assert lane_numbers(result.lanes[1]) == [140, 239, 141]
    result = query(8, 1640, worked[140])
    lane = result.lanes[1]
    assert not lane.seam and lane.reads[:2] == [(40, True), (39, False)]
    result = query(8, 1619, worked[239], half_window=25)
    assert result.lanes[1].seam and lane_numbers(result.lanes[1]) == [140, 239]
    result = query(8, 1575, worked[238], half_window=19)
    assert not result.lanes[1].seam and lane_numbers(result.lanes[1]) == [238]
    result = query(8, 4080, worked[199], half_window=60, k=8)
    assert not result.lanes[1].seam and sorted(lane_numbers(result.lanes[1])) == [199, 200, 201]

    writer.note("seam limits: kq = w and kq + w = 4095")
    for half_window, seam in ((1269, False), (1270, True)):
        result = query(8, 2870, worked[170], half_window=half_window, max_points=12)
        assert result.lanes[1].seam == seam
    for half_window, seam in ((8, False), (9, True)):
        result = query(8, 1590, worked[239], half_window=half_window)
        assert result.lanes[1].seam == seam

    writer.note("full windows on row 8")
    result = query(8, 3403, worked[183], half_window=2048, k=8)
    assert len(result.lanes[1].candidates) == 63 and 183 not in lane_numbers(result.lanes[1])
    query(8, 2870, worked[170], half_window=4095, max_points=20, k=8)
    query(8, 300, worked[207], half_window=3000, max_points=63, k=3)

    writer.note("row 7 beside the worked example")
    newest = rows.newest(7).azimuth
    result = around(7, newest + 18, half_window=40)
    assert result.lanes[1].seam and not result.lanes[2].seam
    result = around(7, 1604, half_window=50)
    assert result.lanes[2].seam and not result.lanes[1].seam
    result = around(7, 1610, half_window=300, max_points=4, k=8)
    assert result.lanes[2].seam and lane_numbers(result.lanes[2]) == [140, 239, 141, 238]
    around(7, 2500)
    around(7, 60, half_window=100)

    writer.note("row 9")
    newest = rows.newest(9).azimuth
    around(9, newest - 10, half_window=40)
    around(9, newest + 30, half_window=40)
    around(9, 3000, half_window=50)
    around(9, 4090, half_window=60)

    writer.note("row 6 holds a single point")
    for azimuth, half_window in ((3000, 0), (3010, 13), (2990, 13), (2980, 13), (1000, 2048)):
        result = query(6, azimuth, single[0], offset=(1, 1, 1), half_window=half_window)
    assert lane_numbers(result.lanes[1]) == [0]

    writer.note("seam limits at max_points = 1 on row 3")
    for azimuth, seam, taken in ((308, True, 304), (309, False, 309), (297, True, 302), (296, False, 299)):
        result = query(3, azimuth, limits[-1], half_window=5, max_points=1)
        lane = result.lanes[1]
        assert lane.seam == seam and [km.word_azimuth(entry[2]) for entry in lane.candidates] == [taken]
    around(3, 3000, half_window=40, k=8)

    writer.note("a stale entry inside the window on row 4")
    result = query(4, 493, jitter[-2], half_window=2)
    lane = result.lanes[1]
    assert not lane.seam and lane_numbers(lane) == [35] and lane.reads[-1] == (2, False)
    around(4, 470, half_window=30, k=8)
    around(4, 100, half_window=2048, k=8)

    writer.note("sparse rows 0, 1 and 2")
    for row in (0, 1, 2):
        newest = rows.newest(row).azimuth
        for shift, half_window, max_points in ((-30, 300, 63), (40, 300, 63), (2048, 300, 63),
                                               (1500, 1000, 63), (100, 1500, 3), (0, 2048, 63),
                                               (700, 4095, 10)):
            result = around(row, newest + shift, half_window=half_window, max_points=max_points)
            lane = result.lanes[1]
            if shift == 2048:
                assert not lane.seam
            if max_points == 3:
                assert lane.seam and len(lane.candidates) == 3
        assert result.lanes[1].live > 0

    writer.note("dense rows across azimuth 0")
    lane = around(21, 4090).lanes[1]
    assert lane.searched == 240 and lane.live == 0 and lane.newest > 0
    for row in (21, 20, 22):
        newest = rows.newest(row).azimuth
        for azimuth, half_window in ((4090, 13), (3, 13), (0, 40), (newest + 5, 13), (newest - 60, 13),
                                     (newest - 30, 40)):
            around(row, azimuth, half_window=half_window)
    result = around(22, 0, half_window=0, k=8)
    assert sum(1 for key in result.keys if key[1] == 1) == 3
    around(22, 4095, half_window=1, max_points=4, k=8)

    writer.note("sector rows and a row wrapping past 0")
    newest = rows.newest(30).azimuth
    around(30, newest + 20, half_window=40)
    around(30, 1200, half_window=30)
    around(32, 2, half_window=20)
    around(32, rows.newest(32).azimuth + 3, half_window=20)
    around(62, 2100, half_window=60)
    around(62, 60, half_window=60)
    around(61, 2048, half_window=60)

    writer.note("row 63 at 300 points")
    for number in (90, 200, 270, 299):
        point = rows.number(63, number)
        query(63, point.azimuth, point, offset=(0, 2, 0), k=3)
    point = rows.number(63, 260)
    query(62, point.azimuth, point, half_window=40, k=3)
    writer.drain()

    # Two sensors merged in the wrong order, and more of row 63
    writer.note("points, second part")
    merged = rows.extend(31, [azimuth for number in range(20) for azimuth in (100 + number, 2100 + number)])
    writer.load(interleave([merged, rows.extend(63, laps[300:560])]))
    writer.settle()
    writer.order(3 + 3 + 12 + 19)

    writer.note("row 31 interleaved")
    result = query(31, 110, merged[20], half_window=2, k=8)
    assert not result.lanes[1].candidates
    result = query(31, 2119, merged[39], half_window=2)
    assert lane_numbers(result.lanes[1]) == [39]
    result = query(31, 110, merged[20], half_window=2048, k=8)
    assert sorted(lane_numbers(result.lanes[1])) == [38, 39]
    query(30, 110, merged[20], half_window=20)
    query(32, 110, merged[20], half_window=20)

    writer.note("row 63 at 560 points")
    for number in (330, 420, 500, 540, 559):
        point = rows.number(63, number)
        query(63, point.azimuth, point, offset=(2, 0, 0), k=3)
    point = rows.number(63, 515)
    query(62, point.azimuth, point, half_window=40, k=3)
    query(63, point.azimuth, point, half_window=2048, max_points=63, k=8)
    writer.drain()

    writer.note("points, third part")
    writer.load(interleave([rows.extend(30, rows.spread([(12, 12)], 1000, 1800)),
                            rows.extend(63, laps[560:800])]))
    writer.settle()
    writer.order(3 + 3 + 12 + 19 + 1)

    writer.note("row 63 at 800 points")
    for number in (600, 700, 760, 799):
        point = rows.number(63, number)
        query(63, point.azimuth, point, offset=(-1, 1, 0), k=3)
    point = rows.number(63, 780)
    query(62, point.azimuth, point, half_window=40, k=3)
    around(30, rows.newest(30).azimuth - 5, half_window=60)
    writer.drain()

    writer.note("points, last part")
    writer.load(rows.extend(63, laps[800:]))
    writer.settle()
    writer.order(3 + 3 + 12 + 19 + 1)

    writer.note("row 63 past 1024 points")
    for number in (810, 900, 1000, 1023, 1030, 1039):
        point = rows.number(63, number)
        query(63, point.azimuth, point, offset=(0, 0, 2), k=3)
    point = rows.number(63, 1024)
    query(63, point.azimuth, point, half_window=300, max_points=40, k=8)
    writer.drain()

    writer.note("points, rows 12, 26, 34, 44 and 55")
    wide = rows.extend(12, [100 + 13 * number for number in range(300)])
    apart = rows.extend(44, [10 + 25 * number for number in range(160)])
    fresh = rows.extend(55, [12, 40, 75])

    # Start row 26's newest revolution 1 step back, so that the last point of
    # the revolution before is stale and lies inside windows through azimuth 0
    # that miss the seam. Such a window also holds azimuths above the newest
    # point.
    newest = [10]
    for step, count in ((1, 4), (2, 3), (4, 3), (7, 3), (11, 3), (16, 3), (24, 2)):
        newest += [newest[-1] + step * number for number in range(1, count + 1)]
    gap = rows.extend(26, list(range(10)) + [11] + newest + [183 + number for number in range(26)] + [210])

    # Fill row 34, whose ring row 26 takes over in the next pass, so that the
    # slots of row 26's burst below hold azimuth 4095 and 2000 in turns of 8.
    # A read that a write pre-empts returns the word that the write replaces,
    # which then lies inside or outside the windows of the searches on row 26.
    filler = rows.extend(34, [2000] * len(gap) + ([4095] * 8 + [2000] * 8) * 4)
    writer.load(interleave([wide, apart, fresh, gap, filler]))
    writer.settle()
    writer.order(3 + 3 + 12 + 19 + 1 + 1)

    # Row 55 lies on the ring that row 63 filled in the previous pass of a run
    # that moves every row by 8. A ring that the core reset left holding
    # entries would show row 63's old words here.
    writer.note("row 55 holds three points after the core reset")
    assert len(rows.points[63]) > km.RING_DEPTH and 55 + km.ROWS_PER_PARTITION == 63
    for row, azimuth, half_window in ((55, 40, 2048), (55, 3000, 2048), (55, 40, 100), (54, 40, 2048),
                                      (55, 30, 15)):
        result = query(row, azimuth, fresh[1], offset=(5, 0, 0), half_window=half_window, k=8)
    assert [len(lane.candidates) for lane in result.lanes] == [0, 1, 0]

    # Send queries on the row twice, so that each engine runs one
    writer.note("row 12: left side down to index 0 of a full ring")
    for azimuth, half_window in ((900, 40), (885, 30), (890, 24), (884, 20)):
        for row in (12, 12, 11, 13):
            result = query(row, azimuth, wide[61], offset=(0, 3, 0), half_window=half_window, k=8)
            lane = result.lanes[12 - row + 1]
            assert lane.searched == km.SEARCH_DEPTH and lane.count == km.RING_DEPTH and not lane.seam
            assert lane.start > 0 and (0, True) in lane.reads and lane_numbers(lane)[-1] != 299
            assert abs(km.azimuth_offset(wide[59].azimuth, azimuth)) <= half_window

    # Place each query on a point that the open side reads after the other
    # side stops, so that it is the nearest neighbor. Send each query twice,
    # so that each engine runs one.
    def apart_queries(row):
        newest = rows.newest(row).azimuth
        taken = []
        for half_window in range(300, 1000, 7):
            for shift in range(20, 400, 9):
                azimuth = (newest + shift) % km.AZIMUTH_STEPS
                lane = writer.model.query(km.Query(0, 0, 0, azimuth, half_window, 63, 8, row + 1, 0)).lanes[0]
                closing = sides_apart(lane)
                if closing is None or len(taken) == 2:
                    continue
                later = [index for index, hit in lane.reads[closing + 1:] if hit]
                if not later or any(entry[0] == later[-1] for entry in taken):
                    continue
                number = next(entry[4] for entry in lane.candidates if entry[0] == later[-1])
                taken.append((later[-1], azimuth, half_window, rows.number(row, number)))
        assert len(taken) == 2
        for index, azimuth, half_window, point in taken:
            for query_row in (row + 1, row + 1, row, row, row - 1, row - 1):
                result = query(query_row, azimuth, point, offset=(1, 0, 1), half_window=half_window, k=8)
                lane = result.lanes[row - query_row + 1]
                nearest = sorted(result.keys)[0]
                assert sides_apart(lane) is not None and (nearest[1], nearest[2]) == (
                    lane.row_offset, next(entry[1] for entry in lane.candidates if entry[0] == index))

    writer.note("row 44: seam lanes whose sides are 128 entries apart when one stops")
    apart_queries(44)
    writer.drain()

    # A write that waits 16 cycles pre-empts the read in flight, and the lane
    # reads that entry again. While a long search runs on one engine, the
    # writes that pile up pre-empt the 4th widening read of a search on the
    # other engine, so the short searches below read the stale point (index
    # 10) 4th. A drain of 16 or 17 cycles before each round moves the long
    # search from one engine to the other.
    writer.note("row 26: stale point inside the window during a burst of writes")
    burst = rows.extend(26, [211 + number for number in range(64)])
    stale = gap[10]
    fourth = []
    for azimuth in range(60):
        for half_window in range(azimuth + 1, 209 - azimuth):
            lane = writer.model.query(km.Query(0, 0, 0, azimuth, half_window, 63, 8, 27, 0)).lanes[0]
            if (not lane.seam and lane.reads[3:4] == [(10, False)] and len(lane.reads) >= 6
                    and abs(km.azimuth_offset(stale.azimuth, azimuth)) <= half_window):
                fourth.append((len(lane.reads), azimuth, half_window))
    _, azimuth, half_window = min(fourth)
    for round_number in range(8):
        writer.drain(DRAIN_CYCLES + round_number % 2)
        long = query(27, 104, gap[30 + round_number], offset=(2, 1, -1), half_window=104, k=8)
        assert len(long.lanes[0].candidates) == 48
        for number in range(6):
            result = query(27, azimuth, stale, offset=(1, -number, 0), half_window=half_window, k=8)
            lane = result.lanes[0]
            assert (lane.live, lane.newest, lane.seam) == (11, 11, False) and lane.reads[3] == (10, False)
        writer.load(burst[8 * round_number:8 * round_number + 8])
    writer.drain()

    writer.note("points, row 44 again")
    writer.load(rows.extend(44, [4010]))
    writer.settle()
    writer.order(3 + 3 + 12 + 19 + 1 + 1)

    writer.note("row 44 at 161 points")
    apart_queries(44)
    writer.drain()

    print("  covered: %d seam lanes (%d beside the query row, %d cut by max_points), %d lanes with stale "
          "entries, %d full-window lanes, laps %s"
          % (covered["seam"], covered["adjacent_seam"], covered["seam_cut"], covered["stale"],
             covered["full"], sorted(covered["laps"])))
    assert covered["laps"] == {0, 1, 2, 3} and covered["seam_cut"] and covered["adjacent_seam"]
    return writer.finish(directory)


CASES = [
    ("edge", make_edge),
    ("rows", make_rows),
    ("latency", make_latency),
    ("workload", make_workload),
    ("occupancy", make_occupancy),
    ("column", make_column),
    ("backpressure", make_backpressure),
    ("burst", make_burst),
    ("bist", make_bist),
    ("resets", make_resets),
    ("sweeps", make_sweeps),
]


def main():
    parser = argparse.ArgumentParser(description="Write the Dimity-KNN test cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", help="comma-separated case names")
    options = parser.parse_args()

    names = [name for name, _ in CASES]
    wanted = names if not options.only else options.only.split(",")
    unknown = [name for name in wanted if name not in names]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    os.makedirs(options.out, exist_ok=True)
    for name, make in CASES:
        if name in wanted:
            print("gen_cases: %s" % name, flush=True)
            make(options.out)
    print("gen_cases: %d files written to %s" % (len(wanted), os.path.relpath(options.out, ROOT)))


if __name__ == "__main__":
    main()
