import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rawenc_model import BANDS, CODE_LIMIT, MAX_PAYLOAD, PAYLOAD_BITS  # noqa: E402

ROW_CYCLES = 1024
LINE_BLANKING = 32
FRAME_BLANKING = 8192
REGION_WORDS = 128
PLANE_QUEUE = 32

# Time grid of 2.5 ns: core_clk every 4 steps (10 ns), link_clk every 3 (7.5 ns).
CORE_STEPS = 4
LINK_STEPS = 3

# Count crossing: two-flop synchronizer and the two further stages.
COMMIT_DELAY = 4
POINTER_DELAY = 4

TAG = {name: tag for tag, name in enumerate(BANDS)}

# Flush pacing: cycles per column, and whether planes 0 and 1 wait for the
# frame's last sensor row instead of starting after their own last line.
FLUSH_MODES = {
    "written": (2, False),
    "paced": (3, False),
    "proposed": (3, True),
}


# COEFFICIENT SCHEDULE

class Schedule:
    """Cycle at which each coefficient reaches its coder lane, for one plane."""

    def __init__(self):
        self.events = []

    def add(self, cycle, band):
        lane = 0 if band in ("LH1", "HH1") else 1
        self.events.append((cycle, lane, TAG[band]))


def level_two_and_three(schedule, level, line, samples, lines):
    """Coefficients of a level from one line of its input, given the sample times."""
    columns = len(samples) // 2
    outputs = []
    for column in range(columns):
        ready = samples[min(2 * column + 2, 2 * columns - 1)]
        if line % 2 == 0:
            if line >= 2:
                schedule.add(ready, "LH%d" % level)
                if level == 3:
                    schedule.add(ready, "LL3")
                else:
                    outputs.append(ready)
        else:
            schedule.add(ready, "HH%d" % level)
            if line >= 3:
                schedule.add(ready, "HL%d" % level)
    return outputs


def plane_schedule(plane, cols, lines, blanking, flush_start, flush_step):
    """Coefficient events of one plane for the peak frame."""
    schedule = Schedule()
    period = ROW_CYCLES * cols // 1024 + blanking
    level2_line = 0
    level3_line = 0
    last_column = 0

    def feed_level2(times):
        nonlocal level2_line, level3_line
        ll2 = level_two_and_three(schedule, 2, level2_line, times, lines // 2)
        level2_line += 1
        if ll2:
            level_two_and_three(schedule, 3, level3_line, ll2, lines // 4)
            level3_line += 1

    for line in range(lines):
        row = 2 * line + (plane >> 1)
        start = row * period
        times = [start + n + 1 for n in range(cols)]
        last_column = times[-1]
        if line % 2 == 0:
            if line >= 2:
                for t in times:
                    schedule.add(t, "LH1")
                feed_level2(times)
        else:
            for t in times:
                schedule.add(t, "HH1")
                if line >= 3:
                    schedule.add(t, "HL1")

    # Flush passes, level 1 then 2 then 3.
    begin = flush_start(plane, last_column)
    times = [begin + flush_step * n for n in range(cols)]
    for t in times:
        schedule.add(t, "LH1")
        schedule.add(t, "HL1")
    ll2 = level_two_and_three(schedule, 2, level2_line, times, lines // 2)
    if ll2:
        level_two_and_three(schedule, 3, level3_line, ll2, lines // 4)
        level3_line += 1

    begin = times[-1] + flush_step
    times = [begin + flush_step * m for m in range(cols // 2)]
    for t in times:
        schedule.add(t, "LH2")
        schedule.add(t, "HL2")
    level_two_and_three(schedule, 3, level3_line, times, lines // 4)

    begin = times[-1] + flush_step
    times = [begin + flush_step * q for q in range(cols // 4)]
    for t in times:
        schedule.add(t, "LH3")
        schedule.add(t, "LL3")
        schedule.add(t, "HL3")

    schedule.events.sort()
    return schedule.events, times[-1]


# OUTPUT PATH SIMULATION

class Region:
    def __init__(self, preload):
        self.allocated = preload + 1 if preload else 0          # words written or reserved, writer side
        self.read = 0               # words read, link side
        self.read_seen = deque()    # (core step, pointer) on its way to the writer
        self.read_visible = 0
        self.open_words = preload
        self.header_reserved = preload > 0
        self.commits = 0
        self.commit_seen = deque()  # (link step, count) on its way to the link
        self.commit_visible = 0
        self.lengths = deque()      # packet lengths in commit order
        self.started = 0
        self.high_water = 0

    def occupancy(self):
        return self.allocated - self.read_visible


def simulate(cols, lines, blanking, link_phase, preloads, flush_mode, round_robin_start=0):
    period = ROW_CYCLES * cols // 1024 + blanking
    step = FLUSH_MODES[flush_mode][0]
    after_frame = FLUSH_MODES[flush_mode][1]

    def flush_start(plane, last_column):
        if after_frame:
            return (2 * lines - 1) * period + ROW_CYCLES * cols // 1024 + 1
        return last_column + 1

    arrivals = {}
    end = 0
    for plane in range(4):
        events, finish = plane_schedule(plane, cols, lines, blanking, flush_start, step)
        end = max(end, finish)
        for cycle, lane, tag in events:
            arrivals.setdefault(cycle, []).append((plane, lane, tag))

    lanes = [[deque(), deque()] for _ in range(4)]
    lane_peak = 0
    band_bits = [[0] * len(BANDS) for _ in range(4)]
    plane_queue = [deque() for _ in range(4)]
    queue_peak = 0
    regions = [Region(preloads[p]) for p in range(4)]
    writer_busy = [0, 0]             # header and CRC cycles left
    writer_close = [None, None]
    writer_turn = [0, 0]
    coded = {}
    finished = [False] * 4

    link_packet = None
    link_left = 0
    link_last = (round_robin_start - 1) % 4
    link_busy = 0
    link_cycles = 0
    steady_busy = steady_cycles = 0

    step_limit = (end + 20000) * CORE_STEPS
    step_time = 0
    core_cycle = 0
    while step_time < step_limit:
        if step_time % CORE_STEPS == 0:
            core_cycle = step_time // CORE_STEPS

            # Coefficients reach their lanes, each lane codes one a cycle.
            for plane, lane, tag in arrivals.get(core_cycle, ()):
                lanes[plane][lane].append(tag)
            for plane in range(4):
                for lane in (0, 1):
                    queue = lanes[plane][lane]
                    lane_peak = max(lane_peak, len(queue))
                    if queue:
                        tag = queue.popleft()
                        coded[core_cycle] = coded.get(core_cycle, 0) + 1
                        before = band_bits[plane][tag] // PAYLOAD_BITS
                        band_bits[plane][tag] += CODE_LIMIT
                        if band_bits[plane][tag] // PAYLOAD_BITS > before:
                            plane_queue[plane].append(tag)
                if core_cycle > end and not finished[plane] and not lanes[plane][0] and not lanes[plane][1]:
                    finished[plane] = True
                    for tag in range(len(BANDS)):
                        if band_bits[plane][tag] % PAYLOAD_BITS:
                            plane_queue[plane].append(tag)
                    plane_queue[plane].append(15)
                queue_peak = max(queue_peak, len(plane_queue[plane]))

            # Read pointers arrive from the link side.
            for region in regions:
                while region.read_seen and region.read_seen[0][0] <= step_time:
                    region.read_visible = region.read_seen.popleft()[1]

            # Packet writers, one SRAM write a cycle for each half.
            for half in (0, 1):
                if writer_busy[half]:
                    writer_busy[half] -= 1
                    region = writer_close[half]
                    if writer_busy[half] == 1:
                        region.allocated += 1      # CRC word
                    else:
                        region.commits += 1        # header written, packet committed
                        region.lengths.append(region.open_words)
                        region.open_words = 0
                        region.header_reserved = False
                        region.commit_seen.append((step_time + COMMIT_DELAY * LINK_STEPS
                                                   + (-step_time) % LINK_STEPS, region.commits))
                    region.high_water = max(region.high_water, region.occupancy())
                    continue
                order = (half, half + 2) if writer_turn[half] == 0 else (half + 2, half)
                for plane in order:
                    region = regions[plane]
                    if not plane_queue[plane]:
                        continue
                    need = 1 + (0 if region.header_reserved else 1)
                    if region.occupancy() + need + 1 > REGION_WORDS:
                        continue
                    tag = plane_queue[plane].popleft()
                    region.allocated += need
                    region.header_reserved = True
                    region.open_words += 1
                    region.high_water = max(region.high_water, region.occupancy())
                    if tag == 15 or region.open_words == MAX_PAYLOAD:
                        writer_busy[half] = 2
                        writer_close[half] = region
                    writer_turn[half] = 1 if plane == half else 0
                    break

        if (step_time - link_phase) % LINK_STEPS == 0:
            link_cycles += 1
            for region in regions:
                while region.commit_seen and region.commit_seen[0][0] <= step_time:
                    region.commit_visible = region.commit_seen.popleft()[1]
            if link_packet is None:
                waiting = [region.commit_visible - region.started for region in regions]
                best = max(waiting)
                if best > 0:
                    for offset in range(1, 5):
                        plane = (link_last + offset) % 4
                        if waiting[plane] == best:
                            break
                    link_packet = regions[plane]
                    link_last = plane
                    link_packet.started += 1
                    link_left = link_packet.lengths.popleft() + 2
            if 6 * period <= core_cycle < (2 * lines - 2) * period:
                steady_cycles += 1
                steady_busy += link_packet is not None
            if link_packet is not None:
                link_busy += 1
                link_packet.read += 1
                link_packet.read_seen.append((step_time + POINTER_DELAY * CORE_STEPS
                                              + (-step_time) % CORE_STEPS, link_packet.read))
                link_left -= 1
                if link_left == 0:
                    link_packet = None
        step_time += 1
        if all(finished) and link_packet is None and all(
                r.read == r.allocated and not r.commit_seen for r in regions) and all(
                not q for q in plane_queue):
            break

    rows = 2 * lines
    windows = (end + period) // period
    row_rates = []
    for row in range(windows):
        total = sum(coded.get(c, 0) for c in range(row * period, (row + 1) * period))
        row_rates.append(total / period)
    return {
        "high_water": [region.high_water for region in regions],
        "lane_peak": lane_peak,
        "queue_peak": queue_peak,
        "row_rates": row_rates[:rows],
        "tail_rates": row_rates[rows:],
        "link_busy": link_busy,
        "link_cycles": link_cycles,
        "drain_cycle": step_time // CORE_STEPS,
        "frame_end": rows * period,
        "flush_end": end,
        "steady_busy": steady_busy,
        "steady_cycles": steady_cycles,
    }


def run(phases=8, cols=1024, lines=32, blanking=LINE_BLANKING, flush_mode="proposed"):
    """Highest region fill over several packet and clock phases."""
    worst = None
    results = []
    for index in range(phases):
        preloads = [(index * 17 + 13 * plane) % MAX_PAYLOAD for plane in range(4)]
        link_phase = index % LINK_STEPS
        result = simulate(cols, lines, blanking, link_phase, preloads, flush_mode, index % 4)
        result["preloads"] = preloads
        result["link_phase"] = link_phase
        results.append(result)
        if worst is None or max(result["high_water"]) > max(worst["high_water"]):
            worst = result
    return {
        "flush_mode": flush_mode,
        "phases": phases,
        "results": results,
        "high_water": max(max(r["high_water"]) for r in results),
        "per_region": [max(r["high_water"][p] for r in results) for p in range(4)],
        "lane_peak": max(r["lane_peak"] for r in results),
        "queue_peak": max(r["queue_peak"] for r in results),
        "worst": worst,
    }


def format_result(summary):
    worst = summary["worst"]
    lines = [
        "flush pacing: %s, %d phases" % (summary["flush_mode"], summary["phases"]),
        "region high-water (words): %s of %d, margin %d"
        % (" ".join(str(v) for v in summary["per_region"]), REGION_WORDS,
           REGION_WORDS - summary["high_water"]),
        "lane backlog peak %d coefficients, plane queue peak %d of %d words"
        % (summary["lane_peak"], summary["queue_peak"], PLANE_QUEUE),
        "coefficients a cycle over a row period: peak %.3f in the rows, %.3f in the flush"
        % (max(worst["row_rates"][:-1]), max(worst["row_rates"][-1:] + worst["tail_rates"])),
        "link utilization %.1f%% in rows 6 to %d, %.1f%% over the frame and its tail"
        % (100.0 * worst["steady_busy"] / worst["steady_cycles"], len(worst["row_rates"]) - 3,
           100.0 * worst["link_busy"] / worst["link_cycles"]),
        "last row ends at cycle %d, flush ends at %d, buffer drained at %d (frame blanking %d)"
        % (worst["frame_end"], worst["flush_end"], worst["drain_cycle"], FRAME_BLANKING),
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Output region fill at the peak workload.")
    parser.add_argument("--phases", type=int, default=16)
    parser.add_argument("--lines", type=int, default=32, help="plane lines (H/2)")
    parser.add_argument("--flush", choices=sorted(FLUSH_MODES), default="proposed")
    args = parser.parse_args()
    summary = run(args.phases, 1024, args.lines, LINE_BLANKING, args.flush)
    print(format_result(summary))
    return 0 if summary["high_water"] <= REGION_WORDS and summary["queue_peak"] <= PLANE_QUEUE else 1


if __name__ == "__main__":
    sys.exit(main())
