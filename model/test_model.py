#!/usr/bin/env python3
# Dimity-KNN model checks

import contextlib
import io
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import knn_model as km

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
failures = []


def check(name, seen, wanted):
    if seen == wanted:
        print("  ok    %s" % name)
    else:
        print("  FAIL  %s: got %r, wanted %r" % (name, seen, wanted))
        failures.append(name)


def raises(function):
    try:
        function()
    except km.ModelError:
        return True
    return False


def beats_hex(result):
    return [("%012x" % data, last) for data, last in result.beats]


def load(model, row, points):
    for azimuth, (x, y, z) in points:
        model.write_point(km.Point(x, y, z, azimuth, row))


def load_azimuths(model, row, azimuths):
    load(model, row, [(azimuth, (0, 0, 0)) for azimuth in azimuths])


def query(model, row, azimuth, position, half_window=km.SEARCH_DEPTH, max_points=63, k=8, tag=0):
    x, y, z = position
    return model.query(km.Query(x, y, z, azimuth, half_window, max_points, k, row, tag))


def lane_numbers(lane):
    return [entry[4] for entry in lane.candidates]


def read_numbers(lane, entries):
    return [entries[index].number for index, _ in lane.reads]


print("test_model: field formats")
point = km.Point(-2, 3, -32768, 0xABC, 37, flags=5, reserved=0x3FF)
check("point word", "%016x" % point.word(), "5abc80000003fffe")
check("point data", "%020x" % point.pack(), "ffe55abc80000003fffe")
check("point round trip", km.Point.unpack(point.pack()), point)
first_edge_query = km.Query(100, -40, 12, 10, 13, 63, 8, 20, 0)
check("query data", "%024x" % first_edge_query.pack(), "00523f00d00a000cffd80064")
check("no-neighbor beat", "%012x" % km.no_neighbor_beat(0x5A), "5ac000000000")
check("beat with lap 3", "%012x" % km.result_beat(0x12, 2, 0xAB, 5, 3), "12aaf0000005")
check("lap at bits 29:28", km.field_bits(km.result_beat(0, 1, 0, km.DISTANCE_MAX, 2), 28, 2), 2)
check("record", km.format_record(km.OP_DRAIN, 16), "04000010000000000000000000000000")
check("order record", km.format_record(km.OP_ORDER, 19), "08000013000000000000000000000000")

print("test_model: azimuth keys and the seam")
check("4095 is 1 before 0", km.azimuth_offset(4095, 0), -1)
check("half a turn reads as -2048", km.azimuth_offset(2048, 0), -2048)
check("key just past the newest point", km.azimuth_key(1600, 1599), 0)
check("key of the newest point", km.azimuth_key(1599, 1599), 4095)
check("key across azimuth 0", km.azimuth_key(10, 4090), 15)
for query_key, half_window, seam in ((100, 2048, True), (3000, 2047, True), (1000, 999, False),
                                     (4000, 95, True), (4000, 94, False), (50, 50, True), (51, 50, False)):
    check("kq %d, w %d %s the seam" % (query_key, half_window, "covers" if seam else "misses"),
          km.covers_seam(query_key, half_window), seam)

print("test_model: distance")
origin = km.Query(0, 0, 0, 0, 0, 0, 0, 0, 0)
far_corner = km.Query(-32768, -32768, -32768, 0, 0, 0, 0, 0, 0)
check("3-4-12", km.distance(km.Point(3, 4, 12, 0, 0).word(), origin), 169)
check("below the limit", km.distance(km.Point(16383, 0, 0, 0, 0).word(), origin), 268402689)
check("2^28 - 2 exactly", km.distance(km.Point(16383, 2, 181, 0, 0).word(), origin), 268435454)
check("2^28 saturates", km.distance(km.Point(16384, 0, 0, 0, 0).word(), origin), 268435455)
check("17-bit difference", km.distance(km.Point(32767, 32767, 32767, 0, 0).word(), far_corner), 268435455)

print("test_model: rows to rings")
check("row 0 has no halo", km.ring_targets(0), [(0, 1)])
check("row 7 to ring 0 of partition 1", km.ring_targets(7), [(0, 8), (1, 0)])
check("row 8 to ring 9 of partition 0", km.ring_targets(8), [(1, 1), (0, 9)])
check("row 15 halo", km.ring_targets(15), [(1, 8), (2, 0)])
check("row 56 halo", km.ring_targets(56), [(7, 1), (6, 9)])
check("row 63 has no halo", km.ring_targets(63), [(7, 8)])
check("lanes of row 0", km.lane_rings(0), [(0, 0), (0, 1), (0, 2)])
check("lanes of row 63", km.lane_rings(63), [(7, 7), (7, 8), (7, 9)])

# Row 20 alone: azimuth 104 falls between entries 1 and 2
print("test_model: search of one lane")
model = km.KnnModel()
load(model, 20, [(100, (0, 0, 0)), (102, (1, 0, 0)), (105, (3, 4, 0)),
                 (106, (0, 0, 5)), (110, (1, 1, 1)), (113, (6, 8, 0))])
result = query(model, 20, 104, (0, 0, 0), half_window=3, tag=0x21)
check("start index", (result.lanes[1].start, result.lanes[1].seam), (2, False))
check("candidates right first", [entry[0] for entry in result.lanes[1].candidates], [2, 1, 3])
check("k = 8", beats_hex(result), [("214040000001", 0), ("214080000019", 0), ("2140c0000019", 1)])
result = query(model, 20, 104, (0, 0, 0), half_window=3, k=2, tag=0x21)
check("k = 2", beats_hex(result), [("214040000001", 0), ("214080000019", 1)])
result = query(model, 20, 104, (0, 0, 0), half_window=3, k=12, tag=0x21)
check("k = 12 as 8", len(result.beats), 3)
result = query(model, 20, 104, (0, 0, 0), half_window=3, max_points=1, tag=0x21)
check("max_points = 1 takes the right side", beats_hex(result), [("214080000019", 1)])
result = query(model, 20, 104, (0, 0, 0), half_window=3, max_points=2, tag=0x21)
check("max_points = 2", beats_hex(result), [("214040000001", 0), ("214080000019", 1)])
result = query(model, 20, 104, (0, 0, 0), half_window=3, max_points=0, tag=0x21)
check("max_points = 0", beats_hex(result), [("21c000000000", 1)])
result = query(model, 20, 104, (0, 0, 0), half_window=3, k=0, tag=0x21)
check("k = 0", beats_hex(result), [("21c000000000", 1)])
result = query(model, 20, 104, (0, 0, 0), half_window=0, tag=0x21)
check("empty window", beats_hex(result), [("21c000000000", 1)])
result = query(model, 20, 120, (0, 0, 0), half_window=10, tag=0x21)
lane = result.lanes[1]
check("window past the newest point covers the seam", (lane.seam, lane.start, lane.reads),
      (True, 0, [(0, False), (5, True), (4, True), (3, False)]))

# Rows 8 and 9 around azimuth 0
print("test_model: window through azimuth 0 and halo")
model = km.KnnModel()
load(model, 9, [(4090, (0, 0, 0)), (4093, (7, 0, 0)), (1, (7, 0, 0)), (3, (0, 7, 0))])
load(model, 8, [(0, (7, 0, 0))])
result = query(model, 9, 0, (7, 0, 0), half_window=4, tag=0x05)
check("ties by row, then slot", beats_hex(result),
      [("050000000000", 0), ("054040000000", 0), ("054080000000", 0), ("0540c0000062", 1)])
check("two revolutions, none stale", (result.lanes[1].searched, result.lanes[1].newest, result.lanes[1].live),
      (4, 2, 0))
result = query(model, 7, 0, (7, 0, 0), half_window=4, tag=0x06)
check("row 8 seen from row 7", beats_hex(result), [("068000000000", 1)])
load(model, 63, [(0, (7, 0, 0))])
result = query(model, 0, 0, (7, 0, 0), half_window=4, tag=0x07)
check("row 0 does not see row 63", beats_hex(result), [("07c000000000", 1)])

# 300 points on row 20 at azimuths 0 to 299
print("test_model: ring past 256 points")
model = km.KnnModel()
load_azimuths(model, 20, range(300))
ring = model.ring(2, 5)
check("head, count and number", (ring.head, ring.count, ring.number), (44, 256, 300))
result = query(model, 20, 50, (0, 0, 0), half_window=20, tag=0x30)
check("oldest searched slot", (result.lanes[1].searched, result.beats[0][0] >> 30 & 0xFF), (240, 60))
result = query(model, 20, 256, (0, 0, 0), half_window=2, tag=0x30)
check("slot order across the wrap", [data >> 30 & 0xFF for data, _ in result.beats], [0, 1, 2, 254, 255])
check("lap takes no part in the order", [data >> 28 & 0x3 for data, _ in result.beats], [1, 1, 1, 0, 0])
model.clear()
result = query(model, 20, 256, (0, 0, 0), half_window=2, tag=0x31)
check("cleared rings", beats_hex(result), [("31c000000000", 1)])
load(model, 20, [(10, (1, 0, 0))])
result = query(model, 20, 10, (0, 0, 0), half_window=0, tag=0x32)
check("first write after a clear is number 0", beats_hex(result), [("324000000001", 1)])

print("test_model: point numbers")
model = km.KnnModel()
load_azimuths(model, 7, [number * 4 % 4096 for number in range(1100)])
owner = model.ring(0, 8)
halo = model.ring(1, 0)
check("numbers wrap at 1024", (owner.number, owner.head), (76, 76))
check("halo copy keeps the owner's numbers", (halo.number, halo.head, halo.count), (76, 76, 256))
result = query(model, 7, 4 * 1023 % 4096, (0, 0, 0), half_window=8, tag=0x33)
check("laps 3 and 0 in one result", sorted((data >> 28 & 3, data >> 30 & 0xFF) for data, _ in result.beats),
      [(0, 0), (0, 1), (3, 253), (3, 254), (3, 255)])
check("same beats from the halo lane", [data & ((1 << 38) - 1) for data, _ in query(
    model, 8, 4 * 1023 % 4096, (0, 0, 0), half_window=8).beats], [data & ((1 << 38) - 1) for data, _ in result.beats])
model.clear()
check("numbers restart after a clear", (owner.number, halo.number, owner.count), (0, 0, 0))

# Worked example: 100 points a revolution, 41 steps apart
print("test_model: revolutions and stale entries")
model = km.KnnModel()
load_azimuths(model, 20, [41 * (number % 100) for number in range(240)])
ring = model.ring(2, 5)
snapshot = ring.snapshot()
entries = ring.entries(snapshot)
check("worked example n and f", (snapshot.searched, snapshot.newest), (140, 100))
result = query(model, 20, 2870, (0, 0, 0), half_window=13)
lane = result.lanes[1]
check("worked example N", lane.newest_azimuth, 1599)
check("worked example stale entries", [entry.number for entry in entries[:lane.live]], list(range(100, 140)))
check("q = 2870 starts on point 170", (lane.seam, entries[lane.start].number), (False, 170))
result = query(model, 20, 1590, (0, 0, 0), half_window=100)
lane = result.lanes[1]
check("q = 1590, w = 100 reads 140, 239, 141, 238", (lane.seam, read_numbers(lane, entries)[:4]),
      (True, [140, 239, 141, 238]))
result = query(model, 20, 1590, (0, 0, 0), half_window=100, max_points=3)
check("max_points in seam mode keeps the seam's points", lane_numbers(result.lanes[1]), [140, 239, 141])
result = query(model, 20, 1640, (0, 0, 0), half_window=13)
check("left side stops on a stale entry", read_numbers(result.lanes[1], entries), [140, 139, 141])
result = query(model, 20, 0, (0, 0, 0), half_window=2048)
check("full window stops at max_points", (len(result.lanes[1].candidates), min(lane_numbers(result.lanes[1]))),
      (63, 140))
result = query(model, 20, 0, (0, 0, 0), half_window=4095, max_points=63)
check("full window reads from both sides of the seam", read_numbers(result.lanes[1], entries)[:4],
      [140, 239, 141, 238])

model = km.KnnModel()
load_azimuths(model, 20, [500])
check("first point starts a revolution", (model.ring(2, 5).snapshot().searched, model.ring(2, 5).snapshot().newest),
      (1, 0))
model = km.KnnModel()
load_azimuths(model, 20, [10 * number for number in range(50)] + [5 * number for number in range(30)]
              + [7 * number for number in range(20)])
snapshot = model.ring(2, 5).snapshot()
check("n spans the last two revolutions", (snapshot.searched, snapshot.newest), (50, 30))
model = km.KnnModel()
load_azimuths(model, 20, [3000] + [number for number in range(300)])
snapshot = model.ring(2, 5).snapshot()
check("a long revolution fills the 240", (snapshot.searched, snapshot.newest), (240, 0))
model = km.KnnModel()
load_azimuths(model, 20, [10, 20, 30, 10, 20])
result = query(model, 20, 20, (0, 0, 0), half_window=4095)
check("an azimuth equal to N is stale", (result.lanes[1].live, sorted(lane_numbers(result.lanes[1]))), (2, [2, 3, 4]))
model = km.KnnModel()
load_azimuths(model, 20, list(range(239)) + [400])
result = query(model, 20, 300, (0, 0, 0), half_window=70)
check("eight steps reach index 239", (result.lanes[1].start, len(result.lanes[1].candidates)), (239, 9))
model = km.KnnModel()
load_azimuths(model, 20, [azimuth for number in range(20) for azimuth in (100 + number, 2100 + number)])
result = query(model, 20, 110, (0, 0, 0), half_window=2)
check("interleaved sensors miss azimuth 110", (result.lanes[1].searched, result.lanes[1].candidates), (4, []))

# Ends of the searched entries
print("test_model: ends of the searched entries")
model = km.KnnModel()
load_azimuths(model, 20, [100 + 13 * number for number in range(300)])
result = query(model, 20, 900, (0, 0, 0), half_window=40)
lane = result.lanes[1]
check("left side takes index 0 of a full ring", (lane.seam, lane.start, lane.reads),
      (False, 2, [(2, True), (1, True), (3, True), (0, True), (4, True), (5, False)]))
check("point 59 lies in the window but outside the 240", sorted(lane_numbers(lane)), [60, 61, 62, 63, 64])
model = km.KnnModel()
load_azimuths(model, 20, [1000 + 5 * number for number in range(40)] + [1201, 1200, 1202, 1204, 1300, 1400])
result = query(model, 20, 1203, (0, 0, 0), half_window=3)
lane = result.lanes[1]
check("stale point 1 step back stops the left side", (lane.seam, lane.live, lane.reads),
      (False, 41, [(43, True), (42, True), (44, False), (41, True), (40, False)]))
check("a step back of 1 counts", model.order_errors, 1)
model = km.KnnModel()
load_azimuths(model, 20, list(range(10)) + [11, 10, 11, 12, 13, 14, 16, 200])
result = query(model, 20, 11, (0, 0, 0), half_window=12)
lane = result.lanes[1]
check("stale point inside a window through azimuth 0", (lane.seam, lane.start, lane.reads),
      (False, 12, [(12, True), (11, True), (13, True), (10, False), (14, True), (15, True), (16, True), (17, False)]))
model.clear()
load_azimuths(model, 20, [12, 40, 75])
result = query(model, 20, 40, (0, 0, 0), half_window=2048)
check("full window after a clear holds the new points only", sorted(lane_numbers(result.lanes[1])), [0, 1, 2])

# Lane candidates against a scan of the written points
print("test_model: search against a scan of the ring")


def scan_live(azimuths):
    newest = azimuths[-1]
    live = []
    starts = 0
    for position in range(len(azimuths) - 1, max(len(azimuths) - km.SEARCH_DEPTH, 0) - 1, -1):
        if starts == 1 and azimuths[position] <= newest:
            break
        live.append(position)
        if position == 0 or azimuths[position] < azimuths[position - 1]:
            starts += 1
            if starts == 2:
                break
    return live


generator = random.Random(7)
mismatches = 0
newest_taken = 0
trials = 0
for _ in range(400):
    azimuths = []
    style = generator.randrange(4)
    for _ in range(generator.randint(1, 6)):
        low = generator.randrange(4096)
        high = generator.randint(low, 4095) if style else 4095
        azimuths += sorted(generator.randint(low, high) for _ in range(generator.randint(1, 120)))
    if style == 3:
        generator.shuffle(azimuths)
    model = km.KnnModel()
    load_azimuths(model, 20, azimuths)
    live = scan_live(azimuths)
    for _ in range(6):
        azimuth = generator.randrange(4096)
        half_window = generator.choice((0, 1, 5, 30, 300, 1500, 2047, 2048, 4095))
        max_points = generator.choice((63, 63, 5))
        result = query(model, 20, azimuth, (0, 0, 0), half_window=half_window, max_points=max_points)
        wanted = {position % km.NUMBER_MODULO for position in live
                  if abs(km.azimuth_offset(azimuths[position], azimuth)) <= half_window}
        found = set(lane_numbers(result.lanes[1]))
        trials += 1
        lane = result.lanes[1]
        if lane.searched and not lane.seam:
            newest_taken += (lane.searched - 1, True) in lane.reads
        if len(wanted) <= max_points:
            mismatches += found != wanted
        else:
            mismatches += len(found) != max_points or not found <= wanted
check("candidates of %d random lanes" % trials, mismatches, 0)
check("without the seam the newest entry is never a candidate", newest_taken, 0)

print("test_model: order errors")
model = km.KnnModel()
load_azimuths(model, 31, [azimuth for number in range(20) for azimuth in (100 + number, 2100 + number)])
check("two sensors interleaved", model.order_errors, 19)
model = km.KnnModel()
load_azimuths(model, 30, [1000, 1400, 1800] * 4)
check("sector under half a turn, once a revolution", model.order_errors, 3)
model = km.KnnModel()
load_azimuths(model, 30, [3900, 4000, 4095, 2, 50])
check("wrap from 4095 to 0 not counted", model.order_errors, 0)
model = km.KnnModel()
load_azimuths(model, 30, [2100, 53, 2048, 0, 500, 499, 499])
check("steps back of 2047 and 1 count, 2048 does not", model.order_errors, 2)
model = km.KnnModel()
load_azimuths(model, 7, [500, 400])
load_azimuths(model, 8, [500, 400])
check("halo copies are not counted", model.order_errors, 2)
model = km.KnnModel()
load_azimuths(model, 5, [500])
load_azimuths(model, 6, [400])
check("rows are checked apart", model.order_errors, 0)
model.order_errors = km.ORDER_ERRORS_MAX - 1
load_azimuths(model, 5, [400, 300, 200])
check("saturates at 65535", model.order_errors, 65535)
model.clear()
load_azimuths(model, 5, [100])
check("cleared, and no predecessor after a clear", model.order_errors, 0)

# Full ring: 16 writes after the snapshots land in the unsearched slots
print("test_model: writes during a search")
model = km.KnnModel()
load_azimuths(model, 20, range(256))
probe = km.Query(0, 0, 0, 20, 5, 63, 8, 20, 0x50)
snapshots = model.snapshots(probe)
before_writes = model.query(probe, snapshots).beats
load_azimuths(model, 20, range(256, 272))
check("16 writes leave the snapshot intact", model.query(probe, snapshots).beats, before_writes)
check("first beat from the old snapshot", "%012x" % before_writes[0][0], "504400000000")
check("a new snapshot drops the oldest", beats_hex(model.query(probe)), [("50c000000000", 1)])
load_azimuths(model, 20, [272])
check("a 17th write after a snapshot is refused", raises(lambda: model.ring(2, 5).entries(snapshots[1])), True)

# Small case: one point, one query, its beat
print("test_model: case file check")
lines = ["// Generated for a check"]
lines.append(km.format_record(km.OP_ORDER, 0))
lines.append(km.format_record(km.OP_POINT, 0, km.Point(1, 0, 0, 10, 20).pack()))
lines.append(km.format_record(km.OP_SETTLE, 32))
lines.append(km.format_record(km.OP_QUERY, 0, km.Query(0, 0, 0, 10, 0, 63, 8, 20, 0x40).pack()))
lines.append(km.format_record(km.OP_EXPECT, 0, 1 << 48 | 0x404000000001))
lines.append(km.format_record(km.OP_DRAIN, 16))
lines.append(km.format_record(km.OP_POINT, 0, km.Point(1, 0, 0, 9, 20).pack()))
lines.append(km.format_record(km.OP_ORDER, 1))
lines.append(km.format_record(km.OP_END))


def case_errors(lines):
    _, records, errors = km.parse_case_lines(lines)
    return errors + km.check_records(records)[0]


check("good case passes", case_errors(lines), [])
edited = list(lines)
edited[5] = km.format_record(km.OP_EXPECT, 0, 1 << 48 | 0x404000000002)
check("edited beat is caught", len(case_errors(edited)), 1)
edited = lines[:3] + lines[4:]
check("query before landing is caught", any("land" in text for text in case_errors(edited)), True)
edited = lines[:6] + lines[4:6] + lines[7:]
check("reused tag is caught", any("tag" in text for text in case_errors(edited)), True)
edited = list(lines)
edited[8] = km.format_record(km.OP_ORDER, 0)
check("wrong order count is caught", any("ORDER" in text for text in case_errors(edited)), True)
edited[8] = km.format_record(km.OP_ORDER, 1, 1)
check("ORDER payload is caught", any("payload" in text for text in case_errors(edited)), True)
edited[8] = km.format_record(km.OP_ORDER, 1 << 16)
check("ORDER above 16 bits is caught", any("fit" in text for text in case_errors(edited)), True)
_, records, _ = km.parse_case_lines(lines[:1] + [km.format_record(km.OP_MARK, 1), lines[1],
                                                 km.format_record(km.OP_MARK, 2)] + lines[2:])
check("ORDER in an unchecked window is caught",
      any("unchecked" in text for text in km.check_records(records, [(1, 2)])[0]), True)

# Corrupt a generated case file and re-check it
print("test_model: re-check of a corrupted case file")
sweeps = os.path.join(ROOT, "tests", "cases", "sweeps.hex")
with open(sweeps) as handle:
    original = handle.read().splitlines()
check("sweeps.hex passes", km.check_case_lines(sweeps, original)[0], [])
expect = next(number for number, text in enumerate(original) if text.startswith("03"))
order = next(number for number, text in enumerate(original) if text.startswith("08") and text[2:8] != "000000")
corrupted = list(original)
corrupted[expect] = "%032x" % (int(original[expect], 16) ^ 1 << 28)
corrupted[order] = "%032x" % (int(original[order], 16) + (1 << 96))
with tempfile.TemporaryDirectory() as directory:
    path = os.path.join(directory, "sweeps.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(corrupted) + "\n")
    errors = km.check_case_file(path)[0]
    check("corrupted lap and ORDER are both caught",
          (any("lap=" in text for text in errors), any("ORDER expects" in text for text in errors)), (True, True))
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = km.main([path])
    check("re-check exits with failure", (status, output.getvalue().splitlines()[-1]),
          (1, "model check: 1 of 1 files FAIL"))
output = io.StringIO()
with contextlib.redirect_stdout(output):
    status = km.main([os.path.join(ROOT, "tests", "cases", "missing.hex")])
check("missing case file fails", status, 1)

if failures:
    print("test_model: FAIL %d checks: %s" % (len(failures), ", ".join(failures)))
    sys.exit(1)
print("test_model: PASS")
