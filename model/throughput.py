import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rawenc_model import BANDS, CODE_LIMIT, EOF_TAG, MAX_PAYLOAD, PAYLOAD_BITS  # noqa: E402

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


# CYCLE MODEL OF THE WRITERS
# The plane queues, stream receivers, packet writers, status queue and store
# and the link reader follow the RTL cycle by cycle in both clocks. Addresses,
# data and the CRC are left out, since only counts decide when a word moves.

SLOT_IDLE, SLOT_OPEN, SLOT_CRC, SLOT_HEADER = range(4)
ROOM_LIMIT = 125       # words of a region after this cycle's write, open packet included, for the next word
BLOCK_LIMIT = 16       # cycles refused for room, since the plane queue was last empty, before a drop
LINK_QUEUE = 4
RX_DEPTH = 4
STATUS_DEPTH = 5
STATUS_WORDS = 4       # header, two payload words and the CRC word
CRC_WORDS = 3          # words of a status packet that pass writer 0's CRC network
SYNC_STAGES = 4        # two synchronizer flops, the Gray register and the decode register
DRAIN_CYCLES = 8       # coder lanes to the packers before the flush words
BURST = 4


def word_pushes(cols, lines, blanking, flush_mode):
    """Cycles at which each plane's packers put words into its output queue, with their tags."""
    step, after_frame = FLUSH_MODES[flush_mode]
    period = ROW_CYCLES * cols // 1024 + blanking

    def flush_start(plane, last_column):
        if after_frame:
            return (2 * lines - 1) * period + ROW_CYCLES * cols // 1024 + 1
        return last_column + 1

    pushes = []
    for plane in range(4):
        events, _ = plane_schedule(plane, cols, lines, blanking, flush_start, step)
        arrivals = {}
        for cycle, lane, tag in events:
            arrivals.setdefault(cycle, []).append((lane, tag))
        lanes = [deque(), deque()]
        bits = [0] * len(BANDS)
        words = {}
        cycle = 0
        last_arrival = events[-1][0]
        while cycle <= last_arrival or lanes[0] or lanes[1]:
            for lane, tag in arrivals.get(cycle, ()):
                lanes[lane].append(tag)
            for lane in (0, 1):
                if lanes[lane]:
                    tag = lanes[lane].popleft()
                    before = bits[tag] // PAYLOAD_BITS
                    bits[tag] += CODE_LIMIT
                    if bits[tag] // PAYLOAD_BITS > before:
                        words.setdefault(cycle + 1, []).append(tag)
            cycle += 1

        # Leftover bits of each band, then the end-of-frame word.
        cycle += DRAIN_CYCLES
        for tag in range(len(BANDS)):
            if bits[tag] % PAYLOAD_BITS:
                words.setdefault(cycle, []).append(tag)
                cycle += 1
        words.setdefault(cycle, []).append(EOF_TAG)
        pushes.append(words)
    return pushes


class Writer:
    """pbuf_writer of one buffer half: slot 0 is plane HALF, slot 1 plane HALF + 2."""

    def __init__(self):
        self.state = [SLOT_IDLE, SLOT_IDLE]
        self.length = [0, 0]
        self.commit = [0, 0]              # word pairs, never wrapped here
        self.count = [0, 0]
        self.commit_pending = [False, False]
        self.dropping = [False, False]
        self.blocked_cycles = [0, 0]
        self.commit_skip = [False, False]
        self.room = [False, False]
        self.last_slot = 0
        self.lengths = [deque(), deque()]  # payload words of the committed packets
        self.overflow = [0, 0]
        self.blocked_peak = [0, 0]        # most refusals for room counted before the plane queue was empty
        self.hold_peak = [0, 0]           # longest run of cycles without room for a waiting word
        self.hold_run = [0, 0]


class StatusPath:
    """status_builder's queue and pbuf_status, the status packet store on the core side."""

    def __init__(self):
        self.queue = deque()              # request cycle of each queued packet
        self.read_pending = None          # request cycle of a READ one cycle late
        self.crc_index = 0                # words taken by writer 0's CRC network, one more once complete
        self.posted = 0                   # packets posted, modulo 2
        self.taken_seen = [0] * SYNC_STAGES
        self.store_request = None         # request cycle of the packet in the store
        self.dropped = 0
        self.delays = []                  # steps from the READ at the pins to its header on out_data
        self.queue_peak = 0


class Reader:
    """link_reader and link_arbiter, with the link queue and pin stage of link_output."""

    def __init__(self):
        self.reading = False
        self.status = False               # the packet in progress comes from the status store
        self.region = 0
        self.issued = 0
        self.length_known = False
        self.length_q = 0
        self.last_region = 3
        self.started = [0] * 4
        self.word_pointer = [0] * 4
        self.read_pair = [0] * 4
        self.pair_wait = [False] * 4
        self.waiting = [0] * 4
        self.grant_valid = False
        self.grant = 0
        self.pipe = [None, None, None]    # header length (or -1 for a payload word) in each read stage
        self.status_pipe = [None, None, None]   # word of a status packet in each read stage
        self.taken = 0                    # status packets read, modulo 2
        self.posted_seen = [0] * SYNC_STAGES
        self.fill = 0                     # link queue
        self.pin_full = [False, False]
        self.pin_read = 0
        self.pin_write = 0


class OutputPath:
    def __init__(self, link_phase, ready=None):
        self.link_phase = link_phase
        self.ready_pattern = ready                     # out_ready of a link cycle, None for always high
        self.link_cycle = 0
        self.queue = [deque() for _ in range(4)]     # partition output queue (tags)
        self.ready = [False] * 4                       # partition's st_ready port register
        self.st_valid = [False] * 4
        self.st_tag = [0] * 4
        self.rx = [deque() for _ in range(4)]
        self.st_ready = [False] * 4                    # receiver's st_ready flop
        self.ready_history = [[False, False] for _ in range(4)]   # st_ready one and two cycles ago
        self.source_empty = [False] * 4                # partition queue seen empty two cycles ago
        self.writers = [Writer(), Writer()]
        self.status = StatusPath()
        self.reader = Reader()
        self.read_seen = [[0] * SYNC_STAGES for _ in range(4)]    # core side, read pairs
        self.count_seen = [[0] * SYNC_STAGES for _ in range(4)]   # link side, packet counts
        self.queue_peak = [0] * 4
        self.region_peak = [0] * 4
        self.low_run = [0] * 4
        self.high_run = [0] * 4
        self.low_max = [0] * 4
        self.holds = [[] for _ in range(4)]           # (cycle, low run, high run before it)
        self.link_read_pair = [0] * 4
        self.link_taken = 0

    # CORE CLOCK
    def core_edge(self, cycle, pushes, read_requested):
        # Partition queues, registered ready
        pops = [self.ready[p] and bool(self.queue[p]) for p in range(4)]
        for p in range(4):
            fill = len(self.queue[p]) + len(pushes[p].get(cycle, ()))
            self.queue_peak[p] = max(self.queue_peak[p], fill)

        # Stream receivers and writers
        head_valid = [bool(q) for q in self.rx]
        head_eof = [bool(q) and q[0] == EOF_TAG for q in self.rx]
        head_pop = [False] * 4
        writer_granted = [False, False]
        for half in (0, 1):
            planes = (half, half + 2)
            writer = self.writers[half]
            popped, writer_granted[half] = self.writer_cycle(
                writer, [head_valid[p] for p in planes], [head_eof[p] for p in planes],
                [self.read_seen[p][-1] for p in planes], [self.source_empty[p] for p in planes], half)
            head_pop[half], head_pop[half + 2] = popped

        self.status_edge(cycle, read_requested, writer_granted[0])

        # Receivers
        for p in range(4):
            rx = self.rx[p]
            if head_pop[p]:
                rx.popleft()
            if self.st_valid[p]:
                rx.append(self.st_tag[p])
            if len(rx) > RX_DEPTH:
                raise RuntimeError("receiver %d overflow at cycle %d" % (p, cycle))
            ready_next = len(rx) <= 1
            self.track_ready(p, cycle, ready_next)

        # A word missing two cycles after st_ready was high shows the queue empty.
        for p in range(4):
            self.source_empty[p] = self.ready_history[p][1] and not self.st_valid[p]
            self.ready_history[p] = [self.st_ready[p], self.ready_history[p][0]]

        # Partitions
        for p in range(4):
            queue = self.queue[p]
            self.ready[p] = self.st_ready[p]
            self.st_valid[p] = pops[p]
            if pops[p]:
                self.st_tag[p] = queue.popleft()
            queue.extend(pushes[p].get(cycle, ()))
            self.st_ready[p] = len(self.rx[p]) <= 1

        # Read pointers and the status packets read, from the link
        for p in range(4):
            seen = self.read_seen[p]
            seen.pop()
            seen.insert(0, self.link_read_pair[p])
        seen = self.status.taken_seen
        seen.pop()
        seen.insert(0, self.link_taken)

    def status_edge(self, cycle, read_requested, writer_granted):
        s = self.status
        status_valid = bool(s.queue)
        free = s.posted == s.taken_seen[-1]
        load = status_valid and s.crc_index == CRC_WORDS + 1 and free
        crc_word_taken = status_valid and s.crc_index < CRC_WORDS and not writer_granted

        # Store, and the CRC of the head in writer 0's free cycles
        if load:
            s.store_request = s.queue.popleft()
            s.posted ^= 1
            s.crc_index = 0
        elif crc_word_taken or s.crc_index == CRC_WORDS:
            s.crc_index += 1

        # Builder queue, requests one cycle late
        if s.read_pending is not None:
            if len(s.queue) < STATUS_DEPTH:
                s.queue.append(s.read_pending)
            else:
                s.dropped += 1
        s.queue_peak = max(s.queue_peak, len(s.queue))
        s.read_pending = cycle if read_requested else None

    def track_ready(self, p, cycle, ready):
        if ready:
            if self.low_run[p]:
                self.holds[p].append((cycle, self.low_run[p], self.high_run[p]))
                self.low_max[p] = max(self.low_max[p], self.low_run[p])
                self.low_run[p] = 0
                self.high_run[p] = 0
            self.high_run[p] += 1
        else:
            self.low_run[p] += 1

    def writer_cycle(self, w, word_valid, head_eof, read_pair, queue_empty, half):
        state = w.state
        length = w.length
        old_state = list(state)
        want = [False, False]
        blocked = [False, False]
        expire = [False, False]
        for s in (0, 1):
            able = word_valid[s] and not w.dropping[s]
            takes_word = state[s] in (SLOT_IDLE, SLOT_OPEN)
            blocked[s] = able and not w.room[s] and takes_word
            refused = blocked[s] and not w.commit_skip[s]
            expire[s] = refused and w.blocked_cycles[s] == BLOCK_LIMIT - 1
            want[s] = (able and w.room[s] and takes_word) or state[s] in (SLOT_CRC, SLOT_HEADER)

        granted = want[0] or want[1]
        grant = (1 - w.last_slot) if (want[0] and want[1]) else (1 if want[1] else 0)
        g_state = state[grant]
        g_length = length[grant]
        act_open = granted and g_state == SLOT_IDLE
        act_payload = granted and g_state == SLOT_OPEN
        act_crc = granted and g_state == SLOT_CRC
        act_header = granted and g_state == SLOT_HEADER
        payload_last = act_payload and (head_eof[grant] or g_length == MAX_PAYLOAD - 1)

        popped = [(act_payload and grant == s) or (w.dropping[s] and word_valid[s]) for s in (0, 1)]

        # Room uses the registers of this cycle and the slot's write in it.
        room_next = []
        for s in (0, 1):
            written = length[s] + (act_payload and grant == s)
            used = 2 * (w.commit[s] - read_pair[s]) + (written if state[s] == SLOT_OPEN else 0)
            room_next.append(not (act_header and grant == s) and used <= ROOM_LIMIT)
            plane = half + 2 * s
            open_words = 0 if state[s] == SLOT_IDLE else 1 + length[s] + (state[s] == SLOT_HEADER)
            self.region_peak[plane] = max(self.region_peak[plane],
                                          2 * (w.commit[s] - read_pair[s]) + open_words)

        if granted:
            w.last_slot = grant
        if act_open:
            state[grant] = SLOT_OPEN
            length[grant] = 0
        if act_payload:
            length[grant] = g_length + 1
            if payload_last:
                state[grant] = SLOT_CRC
        if act_crc:
            state[grant] = SLOT_HEADER
        if act_header:
            state[grant] = SLOT_IDLE
            w.commit[grant] += (g_length + 3) >> 1
            w.lengths[grant].append(g_length)
        commit_pending = [act_header and grant == s for s in (0, 1)]

        for s in (0, 1):
            if w.commit_pending[s]:
                w.count[s] += 1
            if w.dropping[s] and word_valid[s] and head_eof[s]:
                w.dropping[s] = False
            refused = blocked[s] and not w.commit_skip[s]
            if refused:
                w.blocked_peak[s] = max(w.blocked_peak[s], w.blocked_cycles[s] + 1)
            w.hold_run[s] = w.hold_run[s] + 1 if blocked[s] else 0
            w.hold_peak[s] = max(w.hold_peak[s], w.hold_run[s])
            if expire[s] or queue_empty[s]:
                w.blocked_cycles[s] = 0
            elif refused:
                w.blocked_cycles[s] += 1
            w.commit_skip[s] = act_header and grant == s
            if expire[s]:
                w.overflow[s] += 1
                w.dropping[s] = True
                if old_state[s] == SLOT_OPEN:
                    state[s] = SLOT_IDLE
            w.room[s] = room_next[s]
        w.commit_pending = commit_pending
        return popped, granted

    # LINK CLOCK
    def link_edge(self, step_time, counts, posted):
        r = self.reader
        header_length = r.pipe[2]
        header_here = header_length is not None and header_length >= 0
        known_now = header_here or r.length_known
        length_now = header_length if header_here else r.length_q
        credit = r.fill + sum(word is not None for word in r.pipe) <= LINK_QUEUE - 1
        start = not r.reading and r.grant_valid and credit
        status_in_pipe = any(word is not None for word in r.status_pipe)
        status_start = (not r.reading and not r.grant_valid and r.posted_seen[-1] != r.taken
                        and not status_in_pipe and credit)
        more = r.issued < 2 or (known_now and r.issued < length_now + 1)
        next_word = r.reading and more and credit
        finish = r.reading and known_now and (
            r.issued == length_now + 1 or (next_word and r.issued + 1 == length_now + 1))
        issue = start or status_start or next_word
        plane_issue = start or (next_word and not r.status)
        issue_region = r.grant if start else r.region
        pad = length_now & 1

        # Status words at the last read stage go to the output stage at this edge.
        # A READ is requested in the cycle after the edge that takes it at the pins.
        status_word = r.status_pipe[2]
        if status_word == 0:
            self.status.delays.append(step_time - (self.status.store_request - 1) * CORE_STEPS)
        if status_word == STATUS_WORDS - 1:
            r.taken ^= 1

        # Arbiter on the registered counts
        waiting = r.waiting
        best = None
        for offset in range(1, 5):
            region = (r.last_region + offset) % 4
            if waiting[region] and (best is None or waiting[region] > waiting[best]):
                best = region
        new_length = None
        if start:
            new_length = self.writers[r.grant & 1].lengths[r.grant >> 1].popleft()
        if status_start:
            new_length = STATUS_WORDS - 2

        for region in range(4):
            r.waiting[region] = self.count_seen[region][-1] - r.started[region]
        r.grant_valid = best is not None
        r.grant = best if best is not None else 0

        if start or status_start:
            r.reading = True
            r.status = status_start
            r.issued = 0
            r.length_known = False
        if start:
            r.region = issue_region
            r.last_region = issue_region
            r.started[issue_region] += 1
        if not (start or status_start):
            if next_word:
                r.issued += 1
            if header_here:
                r.length_known = True
            if finish:
                r.reading = False

        for region in range(4):
            pointer_now = r.word_pointer[region]
            pointer_next = pointer_now + (plane_issue and issue_region == region) + (
                finish and pad and not r.status and r.region == region)
            pair_next = r.read_pair[region]
            if r.read_pair[region] != pointer_now >> 1 and not r.pair_wait[region]:
                pair_next += 1
            r.pair_wait[region] = pair_next != r.read_pair[region]
            r.word_pointer[region] = pointer_next
            r.read_pair[region] = pair_next

        # Link queue and pin stage
        ready = True if self.ready_pattern is None else self.ready_pattern(self.link_cycle)
        self.link_cycle += 1
        taken = r.pin_full[r.pin_read] and ready
        space = not r.pin_full[r.pin_write]
        arriving = r.pipe[2] is not None
        queued = r.fill != 0
        load = space and (queued or arriving)
        pop = space and queued
        push = arriving and not (space and not queued)
        r.fill += push - pop
        if r.fill > LINK_QUEUE:
            raise RuntimeError("link queue overflow at step %d" % step_time)
        pin_full = list(r.pin_full)
        if taken:
            pin_full[r.pin_read] = False
        if load:
            pin_full[r.pin_write] = True
        r.pin_full = pin_full
        r.pin_write ^= load
        r.pin_read ^= taken

        if header_here:
            r.length_q = header_length
        issued_word = 0 if status_start else (r.issued if next_word and r.status else None)
        r.pipe = [new_length if (start or status_start) else (-1 if issue else None), r.pipe[0], r.pipe[1]]
        r.status_pipe = [issued_word, r.status_pipe[0], r.status_pipe[1]]

        for region in range(4):
            seen = self.count_seen[region]
            seen.pop()
            seen.insert(0, counts[region])
        r.posted_seen.pop()
        r.posted_seen.insert(0, posted)

    def step(self, step_time, core_cycle, pushes, read_requested):
        """One 2.5 ns step. Values crossing are sampled before either clock updates."""
        core = step_time % CORE_STEPS == 0
        link = (step_time - self.link_phase) % LINK_STEPS == 0
        if not (core or link):
            return
        self.link_read_pair = list(self.reader.read_pair)
        self.link_taken = self.reader.taken
        counts = [self.writers[p & 1].count[p >> 1] for p in range(4)]
        posted = self.status.posted
        if link:
            self.link_edge(step_time, counts, posted)
        if core:
            self.core_edge(core_cycle, pushes, read_requested)


def run_cycles(path, pushes, first, last, requests=frozenset()):
    """Core cycles first to last - 1, with the link edges between them."""
    for cycle in range(first, last):
        path.step(cycle * CORE_STEPS, cycle, pushes, cycle in requests)
        for offset in range(1, CORE_STEPS):
            path.step(cycle * CORE_STEPS + offset, cycle, pushes, False)
    return path


def status_busy(path):
    """A status request is still queued, in the store or on its way to the store."""
    status = path.status
    return bool(status.queue) or status.read_pending is not None or status.posted != status.taken_seen[-1]


def burst_starts(lines, blanking=LINE_BLANKING, fine_row=16, flush_step=2, coarse_step=11):
    """Every cycle of one of plane 0's high rows, the flush in steps, the other rows coarsely."""
    period = ROW_CYCLES + blanking
    frame_end = 2 * lines * period
    starts = set(range(fine_row * period, (fine_row + 1) * period))
    starts.update(range(frame_end, frame_end + 6 * period, flush_step))
    starts.update(range(period, frame_end, coarse_step))
    return sorted(starts)


def long_hold_gap(holds, start, shortest=10):
    """High cycles between the first hold of at least `shortest` cycles after start and the next hold."""
    for index, (_, low, _) in enumerate(holds):
        if holds[index][0] >= start and low >= shortest and index + 1 < len(holds):
            return holds[index + 1][2]
    return None


def burst_sweep(starts, lines=16, link_phase=0, window=400, flush_mode="proposed"):
    """Four READs on consecutive cycles at each start, over plane 0's packet and word phase.

    The frame runs once without a burst, and each start runs on its own copy
    of that state for a window of cycles."""
    import copy
    pushes = word_pushes(1024, lines, LINE_BLANKING, flush_mode)
    end = max(max(words) for words in pushes) + 3000
    baseline = run_cycles(OutputPath(link_phase), pushes, 0, end)
    baseline_blocked = [baseline.writers[p & 1].blocked_peak[p >> 1] for p in range(4)]

    path = OutputPath(link_phase)
    cycle = 0
    results = []
    for start in starts:
        if start + window > end:
            break
        run_cycles(path, pushes, cycle, start)
        cycle = start
        trial = copy.deepcopy(path)
        trial.queue_peak = [0] * 4
        trial.region_peak = [0] * 4
        trial.low_max = [0] * 4
        for writer in trial.writers:
            writer.blocked_peak = [0, 0]
        run_cycles(trial, pushes, start, start + window, frozenset(range(start, start + BURST)))
        stop = start + window
        while status_busy(trial) and stop < end:
            run_cycles(trial, pushes, stop, stop + 100)
            stop += 100
        results.append({
            "start": start,
            "link_phase": link_phase,
            "queue_peak": list(trial.queue_peak),
            "region_peak": list(trial.region_peak),
            "low_max": list(trial.low_max),
            "gap": long_hold_gap(trial.holds[0], start),
            "overflow": [trial.writers[p & 1].overflow[p >> 1] for p in range(4)],
            "blocked": [trial.writers[p & 1].blocked_peak[p >> 1] for p in range(4)],
            "baseline_blocked": baseline_blocked,
            "status_dropped": trial.status.dropped,
            "status_unanswered": BURST - trial.status.dropped - len(trial.status.delays),
            "status_delay": max(trial.status.delays, default=0),
        })
    return {"baseline": baseline, "results": results, "lines": lines}


def periodic_bursts(period, offsets, size=BURST, lines=16, link_phase=0, flush_mode="proposed"):
    """Whole frames with `size` READs every `period` cycles, at evenly spaced offsets."""
    pushes = word_pushes(1024, lines, LINE_BLANKING, flush_mode)
    end = max(max(words) for words in pushes) + 3000
    baseline = run_cycles(OutputPath(link_phase), pushes, 0, end)
    worst = None
    for index in range(offsets):
        offset = index * period // offsets
        requests = set()
        for start in range(1000 + offset, end - 3000, period):
            requests.update(range(start, start + size))
        path = run_cycles(OutputPath(link_phase), pushes, 0, end, frozenset(requests))
        status = path.status
        result = {
            "offset": offset,
            "queue_peak": list(path.queue_peak),
            "region_peak": list(path.region_peak),
            "low_max": list(path.low_max),
            "blocked": [path.writers[p & 1].blocked_peak[p >> 1] for p in range(4)],
            "overflow": sum(sum(writer.overflow) for writer in path.writers),
            "requests": len(requests),
            "status_dropped": status.dropped,
            "status_unanswered": len(requests) - status.dropped - len(status.delays),
            "status_delay": max(status.delays, default=0),
            "status_queue": status.queue_peak,
        }
        if worst is None:
            worst = dict(result)
        else:
            for key in ("queue_peak", "region_peak", "low_max", "blocked"):
                worst[key] = [max(pair) for pair in zip(worst[key], result[key])]
            for key in ("overflow", "requests", "status_dropped", "status_unanswered"):
                worst[key] += result[key]
            for key in ("status_delay", "status_queue"):
                worst[key] = max(worst[key], result[key])
    worst["baseline_region"] = list(baseline.region_peak)
    worst["baseline_blocked"] = [baseline.writers[p & 1].blocked_peak[p >> 1] for p in range(4)]
    return worst


def periodic_targets_met(worst):
    """No plane packet or status answer lost, and no plane has more refusals for room than without READs."""
    return (max(worst["queue_peak"]) <= PLANE_QUEUE and worst["overflow"] == 0
            and worst["status_unanswered"] == 0
            and all(b <= a for a, b in zip(worst["baseline_blocked"], worst["blocked"])))


def format_periodic(worst, period, offsets, size, link_phase):
    return ("bursts of %d READs every %d cycles, %d offsets, link phase %d: plane queue peak %s of %d,"
            " st_ready longest low %s, region high-water %s, refusals for room %s of %d,"
            " packets dropped %d\n"
            "without READs: region high-water %s, refusals for room %s\n"
            "status: %d requests, %d dropped, %d unanswered, queue peak %d of %d,"
            " longest delay %s"
            % (size, period, offsets, link_phase, worst["queue_peak"], PLANE_QUEUE, worst["low_max"],
               worst["region_peak"], worst["blocked"], BLOCK_LIMIT, worst["overflow"],
               worst["baseline_region"], worst["baseline_blocked"],
               worst["requests"], worst["status_dropped"], worst["status_unanswered"], worst["status_queue"],
               STATUS_DEPTH, format_delay(worst["status_delay"])))


def format_delay(steps):
    """A delay in 2.5 ns steps, in core cycles."""
    return "%.1f core cycles" % (steps / CORE_STEPS)


def burst_summary(sweeps):
    results = [r for sweep in sweeps for r in sweep["results"]]
    worst = max(results, key=lambda r: (r["queue_peak"][0], r["low_max"][0]))
    longest = max(results, key=lambda r: r["low_max"][0])
    gaps = [r["gap"] for r in results if r["gap"] is not None]
    baseline = sweeps[0]["baseline"]
    normal_gaps = [min((h[2] for h in baseline.holds[p] if h[2] > 0), default=0) for p in range(4)]
    return {
        "runs": len(results),
        "worst": worst,
        "longest": longest,
        "queue_peak": [max(r["queue_peak"][p] for r in results) for p in range(4)],
        "region_peak": [max(r["region_peak"][p] for r in results) for p in range(4)],
        "low_max": [max(r["low_max"][p] for r in results) for p in range(4)],
        "gap_min": min(gaps) if gaps else None,
        "overflow": sum(sum(r["overflow"]) for r in results),
        "blocked": [max(r["blocked"][p] for r in results) for p in range(4)],
        "status_dropped": sum(r["status_dropped"] for r in results),
        "status_unanswered": sum(r["status_unanswered"] for r in results),
        "status_delay": max(r["status_delay"] for r in results),
        "longer_waits": sum(any(b > a for a, b in zip(r["baseline_blocked"], r["blocked"])) for r in results),
        "baseline_blocked": [baseline.writers[p & 1].blocked_peak[p >> 1] for p in range(4)],
        "baseline_queue": list(baseline.queue_peak),
        "baseline_region": list(baseline.region_peak),
        "baseline_low": list(baseline.low_max),
        "baseline_gap": normal_gaps,
    }


def format_burst(summary, lines):
    worst = summary["worst"]
    longest = summary["longest"]
    text = [
        "status burst sweep: %d burst starts, %d plane lines, line blanking %d"
        % (summary["runs"], lines, LINE_BLANKING),
        "without a burst: plane queue peak %s, st_ready longest low %s, shortest high between holds %s,"
        " region high-water %s, refusals for room %s"
        % (summary["baseline_queue"], summary["baseline_low"], summary["baseline_gap"],
           summary["baseline_region"], summary["baseline_blocked"]),
        "with a burst: plane queue peak %s of %d words, margin %d"
        % (summary["queue_peak"], PLANE_QUEUE, PLANE_QUEUE - max(summary["queue_peak"])),
        "worst burst start cycle %d (link phase %d): plane 0 queue %d words, st_ready low %d cycles"
        % (worst["start"], worst["link_phase"], worst["queue_peak"][0], worst["low_max"][0]),
        "longest plane 0 hold %d cycles at burst start %d (queue %d words)"
        % (longest["low_max"][0], longest["start"], longest["queue_peak"][0]),
        "st_ready longest low by plane %s, shortest high after a plane 0 hold of 10 or more: %s"
        % (summary["low_max"], summary["gap_min"]),
        "region high-water with a burst %s of %d, refusals for room %s of %d,"
        " packets dropped %d, status requests dropped %d"
        % (summary["region_peak"], REGION_WORDS, summary["blocked"], BLOCK_LIMIT, summary["overflow"],
           summary["status_dropped"]),
        "status answers: %d unanswered, longest delay %s; runs with more refusals for room than without a burst: %d"
        % (summary["status_unanswered"], format_delay(summary["status_delay"]), summary["longer_waits"]),
    ]
    return "\n".join(text)


def ready_run(pattern, lines=16, link_phase=0, flush_mode="proposed"):
    """One frame at the peak workload with out_ready from a pattern of link cycles."""
    kind, first, second = pattern
    if kind == "periodic":
        def ready(link_cycle):
            return link_cycle % second < first
    elif kind == "random":
        import random
        chooser = random.Random(second)

        def ready(link_cycle):
            return chooser.random() < first / 100
    else:
        def ready(link_cycle):
            return link_cycle >= first
    pushes = word_pushes(1024, lines, LINE_BLANKING, flush_mode)
    end = max(max(words) for words in pushes) + 3000
    path = run_cycles(OutputPath(link_phase, ready), pushes, 0, end)
    return {
        "pattern": pattern,
        "queue_peak": list(path.queue_peak),
        "region_peak": list(path.region_peak),
        "overflow": [path.writers[p & 1].overflow[p >> 1] for p in range(4)],
        "committed": [path.writers[p & 1].count[p >> 1] for p in range(4)],
        "refused": [path.writers[p & 1].blocked_peak[p >> 1] for p in range(4)],
        "hold": [path.writers[p & 1].hold_peak[p >> 1] for p in range(4)],
        "low_max": list(path.low_max),
    }


def ready_patterns(longest_period=20, random_seeds=4):
    """out_ready high in the first cycles of every period, random duty cycles, and one long hold."""
    patterns = [("periodic", high, period) for period in range(2, longest_period + 1) for high in range(1, period)]
    patterns += [("periodic", 45, 50), ("periodic", 90, 100), ("periodic", 360, 400)]
    patterns += [("random", percent, seed) for percent in (10, 30, 50, 70, 90) for seed in range(random_seeds)]
    patterns.append(("held", 10 ** 9, 0))
    return patterns


def format_ready(results):
    worst = max(results, key=lambda r: max(r["queue_peak"]))
    dropping = [r for r in results if sum(r["overflow"])]
    held = [r for r in results if r["pattern"][0] == "held"]
    text = [
        "out_ready patterns: %d, plane queue peak %s of %d words at %s, margin %d"
        % (len(results), worst["queue_peak"], PLANE_QUEUE, worst["pattern"],
           PLANE_QUEUE - max(worst["queue_peak"])),
        "patterns with packets dropped: %d, most refusals for room counted %s of %d, longest hold for room %s,"
        " st_ready longest low %s"
        % (len(dropping), [max(r["refused"][p] for r in results) for p in range(4)], BLOCK_LIMIT,
           [max(r["hold"][p] for r in results) for p in range(4)],
           [max(r["low_max"][p] for r in results) for p in range(4)]),
    ]
    for r in held:
        text.append("link held: packets committed %s, region high-water %s of %d, plane queue peak %s"
                    % (r["committed"], r["region_peak"], REGION_WORDS, r["queue_peak"]))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Output region fill at the peak workload.")
    parser.add_argument("--phases", type=int, default=16)
    parser.add_argument("--lines", type=int, default=32, help="plane lines (H/2)")
    parser.add_argument("--flush", choices=sorted(FLUSH_MODES), default="proposed")
    parser.add_argument("--status-burst", action="store_true",
                        help="cycle model of the writers with four READs swept over plane 0's phase")
    parser.add_argument("--burst-period", type=int, default=0,
                        help="cycle model with a burst of READs every so many cycles through the frame")
    parser.add_argument("--burst-size", type=int, default=BURST)
    parser.add_argument("--offsets", type=int, default=32)
    parser.add_argument("--link-phase", type=int, default=0, choices=range(LINK_STEPS),
                        help="link clock edge against the core clock, in 2.5 ns steps")
    parser.add_argument("--ready-sweep", action="store_true",
                        help="cycle model at the peak workload under out_ready patterns of a slow link")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    if args.ready_sweep:
        from multiprocessing import Pool
        with Pool(args.jobs) as pool:
            results = pool.map(ready_run, ready_patterns())
        print(format_ready(results))
        held = [r for r in results if r["pattern"][0] == "held"]
        met = (all(max(r["queue_peak"]) <= PLANE_QUEUE for r in results)
               and all(min(r["committed"]) >= 2 for r in held))
        return 0 if met else 1

    if args.burst_period:
        worst = periodic_bursts(args.burst_period, args.offsets, args.burst_size, link_phase=args.link_phase,
                                flush_mode=args.flush)
        print(format_periodic(worst, args.burst_period, args.offsets, args.burst_size, args.link_phase))
        return 0 if periodic_targets_met(worst) else 1

    if args.status_burst:
        lines = 16
        starts = burst_starts(lines)
        first = burst_sweep(starts, lines, link_phase=0, flush_mode=args.flush)
        ranked = sorted(first["results"], key=lambda r: (max(r["blocked"]), r["status_delay"], r["queue_peak"][0]),
                        reverse=True)
        again = sorted({r["start"] for r in ranked[:24]})
        sweeps = [first] + [burst_sweep(again, lines, link_phase=phase, flush_mode=args.flush)
                            for phase in (1, 2)]
        summary = burst_summary(sweeps)
        print(format_burst(summary, lines))
        met = (max(summary["queue_peak"]) <= PLANE_QUEUE and summary["overflow"] == 0
               and summary["status_dropped"] == 0 and summary["status_unanswered"] == 0
               and summary["longer_waits"] == 0)
        return 0 if met else 1

    summary = run(args.phases, 1024, args.lines, LINE_BLANKING, args.flush)
    print(format_result(summary))
    return 0 if summary["high_water"] <= REGION_WORDS and summary["queue_peak"] <= PLANE_QUEUE else 1


if __name__ == "__main__":
    sys.exit(main())
