import argparse
import os
import random
import sys
import traceback
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import throughput  # noqa: E402
import widths  # noqa: E402
from decoder import decode_frame  # noqa: E402
from rawenc_model import (BANDS, CoderStats, EOF_TAG, bands_as_arrays, bayer_split,  # noqa: E402
                          build_packets, crc32_words, encode_frame, interleave_planes,
                          link_order, parse_packets,
                          plane_words_from_packets, status_payload, transform_packed,
                          transform_textbook)
from rawenc_model import PacketError as ModelPacketError  # noqa: E402


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    width, height, control = read_hex(os.path.join(folder, "config.hex"))
    words = read_hex(os.path.join(folder, "pixels.hex"))
    if len(words) != width // 4 * height:
        raise ValueError("%s: %d pixel words for %d x %d" % (folder, len(words), width, height))
    pixels = []
    for word in words:
        pixels.extend((word >> shift) & 0xFFF for shift in (0, 12, 24, 36))
    frame = np.asarray(pixels, dtype=np.int64).reshape(height, width)

    planes = [[] for _ in range(4)]
    with open(os.path.join(folder, "expect.hex")) as handle:
        for line in handle.read().split():
            if len(line) != 17:
                raise ValueError("%s: expect line %r is not 17 digits" % (folder, line))
            planes[int(line[0], 16)].append(int(line[1:], 16))
    counts = read_hex(os.path.join(folder, "counts.hex"))
    return width, height, control, frame, planes, counts


def case_folders(root):
    return sorted(name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name)))


# CHECKS

def check_transform(root):
    frames = [read_case(os.path.join(root, name))[3] for name in case_folders(root)]
    source = gen_cases.SplitMix64(0x5EED0100)
    for width, height in ((64, 16), (192, 48), (128, 80)):
        frames.append(source.pixels(height, width))
    for frame in frames:
        for plane in bayer_split(frame):
            packed = bands_as_arrays(transform_packed(plane.tolist()))
            textbook = transform_textbook(plane)
            for name in BANDS:
                if not np.array_equal(packed[name], textbook[name]):
                    return "band %s differs on a %s frame" % (name, frame.shape)
    return None


def check_decode(root):
    for name in case_folders(root):
        width, height, control, frame, planes, counts = read_case(os.path.join(root, name))
        for plane, words in enumerate(planes):
            for tag in list(range(len(BANDS))) + [EOF_TAG]:
                found = sum(1 for word in words if word >> 60 == tag)
                if found != counts[16 * plane + tag]:
                    return "%s: plane %d tag %d has %d words, counts.hex says %d" % (
                        name, plane, tag, found, counts[16 * plane + tag])
        try:
            decoded = decode_frame(planes, width, height, control)
        except Exception as error:
            return "%s: %s" % (name, error)
        if not np.array_equal(decoded, frame):
            return "%s: decoded frame differs from pixels.hex" % name
    return None


def check_segments(root):
    width, height, control, frame, planes, counts = read_case(os.path.join(root, "natural"))
    for segments in (16, 64):
        streams = encode_frame(frame, 0, num_segments=segments)
        words = [[word for tag in sorted(stream) for word in stream[tag]] for stream in streams]
        if not np.array_equal(decode_frame(words, width, height, 0, segments), frame):
            return "round trip fails with %d segments" % segments
    return None


def check_crc():
    source = random.Random(7)
    for length in (1, 2, 3, 17, 64):
        words = [source.getrandbits(64) for _ in range(length)]
        data = b"".join(word.to_bytes(8, "little") for word in words)
        if crc32_words(words) != zlib.crc32(data):
            return "CRC differs from zlib for %d words" % length
    return None


def check_packets(root):
    width, height, control, frame, planes, counts = read_case(os.path.join(root, "natural"))
    events = interleave_planes(planes)
    events.insert(100, ("status", status_payload(1, 0x52415701, 0, address=0), 0))
    packets = build_packets(events)
    words, last = link_order(packets)
    parsed = parse_packets(words, last)
    if plane_words_from_packets(parsed) != planes:
        return "packet payloads do not give back the plane streams"
    if sum(1 for packet in parsed if packet["type"] == 1) != 1:
        return "status packet lost"

    corrupted = list(words)
    corrupted[5] ^= 1 << 17
    try:
        parse_packets(corrupted, last)
    except ModelPacketError:
        return None
    return "a flipped payload bit passed the CRC check"


def check_widths():
    table = widths.derived_table()
    rows = widths.width_table(table)
    print(widths.format_table(rows))
    failed = [row for row in rows if not row[5]]
    if failed:
        return "%d quantities do not fit their stored width" % len(failed)
    span, limit, ok = widths.support_check(table)
    if not ok:
        return "support %s not within %s" % (span, limit)
    for level in (1, 2, 3):
        results = widths.check_patches(level, table)
        print(widths.format_patches(level, results))
        if not all(item["ok"] for item in results):
            return "worst_l%d patch misses its bound" % level
    return None


def check_case_ranges(root):
    table = widths.derived_table()
    for name in case_folders(root):
        frame = read_case(os.path.join(root, name))[3]
        outside = []

        def probe(level, side, field, form, line, column, value):
            low, high = widths.floor_bounds(table[(level, side, field, form)])
            if not low <= value <= high:
                outside.append((level, side, field, form, line, column, value))

        for plane in bayer_split(frame):
            transform_packed(plane.tolist(), probe)
        if outside:
            return "%s: %s outside the derived range" % (name, outside[0])
    return None


def check_flat_coverage(root):
    frame = read_case(os.path.join(root, "flat"))[3]
    stats = CoderStats()
    encode_frame(frame, 0, stats=stats)
    needed = ("run_full", "run_line_end", "run_break", "run_break_at_start", "escape",
              "escape_in_run", "short_segment")
    missing = [event for event in needed if not stats.counts.get(event)]
    if missing:
        return "flat case never reaches %s" % ", ".join(missing)
    return None


def check_regeneration(root):
    fresh = gen_cases.generate()
    on_disk = set()
    for folder, _, names in os.walk(root):
        for name in names:
            on_disk.add(os.path.relpath(os.path.join(folder, name), root))
    if on_disk != set(fresh):
        return "file sets differ: %s" % sorted(on_disk ^ set(fresh))
    for path, text in sorted(fresh.items()):
        with open(os.path.join(root, path)) as handle:
            if handle.read() != text:
                return "%s differs from a fresh generation" % path
    return None


def check_throughput():
    result = throughput.run(phases=4, flush_mode="proposed")
    print(throughput.format_result(result))
    if result["high_water"] > throughput.REGION_WORDS:
        return "region high-water mark %d exceeds %d words" % (
            result["high_water"], throughput.REGION_WORDS)
    if result["queue_peak"] > throughput.PLANE_QUEUE:
        return "plane queue reaches %d words" % result["queue_peak"]
    return None


def check_status_burst():
    lines = 16
    row = 16 * (throughput.ROW_CYCLES + throughput.LINE_BLANKING)
    sweep = throughput.burst_sweep(range(row, row + 128), lines)
    summary = throughput.burst_summary([sweep])
    print(throughput.format_burst(summary, lines))
    if max(summary["queue_peak"]) > throughput.PLANE_QUEUE:
        return "plane queue reaches %d of %d words" % (max(summary["queue_peak"]), throughput.PLANE_QUEUE)
    if summary["overflow"]:
        return "%d packets dropped" % summary["overflow"]
    return None


def check_slow_link():
    for pattern in (("periodic", 2, 10), ("random", 30, 1)):
        result = throughput.ready_run(pattern)
        print("out_ready %s: plane queue peak %s, packets dropped %s"
              % (pattern, result["queue_peak"], result["overflow"]))
        if max(result["queue_peak"]) > throughput.PLANE_QUEUE:
            return "plane queue reaches %d of %d words" % (max(result["queue_peak"]), throughput.PLANE_QUEUE)

    # A link at 90% keeps up with planes 0 to 2, whose short holds must not add up to a drop.
    result = throughput.ready_run(("periodic", 45, 50))
    print("out_ready high 45 of 50: packets dropped %s" % result["overflow"])
    if any(result["overflow"][:3]):
        return "planes 0 to 2 drop %s packets with out_ready high 45 of 50 cycles" % result["overflow"][:3]
    return None


def check_held_link():
    result = throughput.ready_run(("held", 10 ** 9, 0))
    print("out_ready held low: packets committed %s" % result["committed"])
    if min(result["committed"]) < 2:
        return "a region commits %d full packets, not two" % min(result["committed"])
    return None


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--cases", default=gen_cases.CASES_DIR, help="case folder to check")
    args = parser.parse_args()
    root = args.cases

    checks = [
        ("transform: packed state equals textbook", lambda: check_transform(root)),
        ("decoder round trip of every case", lambda: check_decode(root)),
        ("round trip with 16 and 64 segments", lambda: check_segments(root)),
        ("CRC-32 equals zlib", check_crc),
        ("packet build and parse", lambda: check_packets(root)),
        ("derived widths and worst-case patches", check_widths),
        ("every case within the derived ranges", lambda: check_case_ranges(root)),
        ("flat case reaches every run-mode event", lambda: check_flat_coverage(root)),
        ("committed cases equal a fresh generation", lambda: check_regeneration(root)),
        ("output regions at the peak workload, proposed flush pacing", check_throughput),
        ("plane queues with four status packets over one packet period", check_status_burst),
        ("plane queues within their depth under a slow link", check_slow_link),
        ("every region holds two full packets with the link held", check_held_link),
    ]
    passed = failed = 0
    for name, check in checks:
        try:
            problem = check()
        except Exception:
            problem = traceback.format_exc().strip().splitlines()[-1]
        if problem is None:
            passed += 1
            print("PASS %s" % name)
        else:
            failed += 1
            print("FAIL %s: %s" % (name, problem))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
