import numpy as np

# BANDS AND CODER CONSTANTS

BANDS = ("LH1", "HL1", "HH1", "LH2", "HL2", "HH2", "LH3", "HL3", "HH3", "LL3")
BAND_LEVEL = (1, 1, 1, 2, 2, 2, 3, 3, 3, 3)
ESCAPE_WIDTH = {1: 15, 2: 16, 3: 17}
CODE_LIMIT = 18
PAYLOAD_BITS = 60
EOF_TAG = 15
EOF_WORD = EOF_TAG << 60
NUM_SEGMENTS = 16
SEGMENT_SPAN = 1024
K_LIMIT = 14
RUN_LENGTH = 8

CONTROL_ESCAPE = 1
CONTROL_SUMMARY = 2

SYNC = 0xA5C3
MAX_PAYLOAD = 62
TYPE_DATA = 0
TYPE_STATUS = 1


def band_shape(tag, cols, lines):
    level = BAND_LEVEL[tag]
    return lines >> level, cols >> (level - 1)


def check_geometry(width, height):
    if width % 64 or not 64 <= width <= 4096:
        raise ValueError("width %d is not a multiple of 64 in 64..4096" % width)
    if height % 16 or not 16 <= height <= 4096:
        raise ValueError("height %d is not a multiple of 16 in 16..4096" % height)


# BAYER SPLIT

def bayer_split(frame):
    frame = np.asarray(frame, dtype=np.int64)
    return [frame[0::2, 0::2], frame[0::2, 1::2], frame[1::2, 0::2], frame[1::2, 1::2]]


def bayer_merge(planes):
    lines, half = planes[0].shape
    frame = np.zeros((2 * lines, 2 * half), dtype=np.int64)
    frame[0::2, 0::2] = planes[0]
    frame[0::2, 1::2] = planes[1]
    frame[1::2, 0::2] = planes[2]
    frame[1::2, 1::2] = planes[3]
    return frame


# HORIZONTAL LIFTING

def horizontal_step(samples, probe=None, level=0, line=0):
    # Works on plain ints and on the affine values of the width derivation.
    count = len(samples) // 2
    high = []
    for n in range(count):
        right = samples[2 * n + 2] if n + 1 < count else samples[2 * n]
        high.append(samples[2 * n + 1] - ((samples[2 * n] + right) >> 1))

    low = []
    for n in range(count):
        previous = high[n - 1] if n > 0 else high[0]
        low.append(samples[2 * n] + ((previous + high[n] + 2) >> 2))

    if probe is not None:
        for n in range(count):
            probe(level, "horizontal", "L", "line", line, n, low[n])
            probe(level, "horizontal", "H", "line", line, n, high[n])
    return low, high


# VERTICAL LIFTING ON PACKED COLUMN STATE

class PackedColumns:
    """Column state of one level as the row buffers hold it, fields a and b per column."""

    def __init__(self, level, columns, lines, probe=None):
        self.level = level
        self.columns = columns
        self.lines = lines
        self.probe = probe
        self.low_a = [0] * columns
        self.low_b = [0] * columns
        self.high_a = [0] * columns
        self.high_b = [0] * columns
        self.bands = {"LH": [], "LL": [], "HH": [], "HL": []}

    def record(self, side, field, form, line, column, value):
        if self.probe is not None:
            self.probe(self.level, side, field, form, line, column, value)

    def line(self, index, low, high):
        last = index == self.lines - 1
        if index % 2 == 0:
            self.low_even(index, low)
            self.high_even(index, high)
        else:
            self.low_odd(index, low, last)
            self.high_odd(index, high)

    def low_even(self, index, row):
        if index == 0:
            for n, value in enumerate(row):
                self.low_a[n] = value
                self.low_b[n] = 4 * value + 2
                self.record("low", "a", "even", index, n, self.low_a[n])
                self.record("low", "b", "even", index, n, self.low_b[n])
            return

        lh_row = []
        ll_row = []
        for n, value in enumerate(row):
            difference = self.low_a[n] - value + 1
            lh = difference >> 1
            total = self.low_b[n] + lh
            if index == 2:
                total = total + lh
            ll = total >> 2
            self.record("low", "t-x+1", "even", index, n, difference)
            self.record("low", "b+LH", "even", index, n, total)
            lh_row.append(lh)
            ll_row.append(ll)
            self.low_a[n] = value
            self.low_b[n] = 4 * value + lh + 2
            self.record("low", "a", "even", index, n, self.low_a[n])
            self.record("low", "b", "even", index, n, self.low_b[n])
        self.emit("LH", lh_row, index)
        self.emit("LL", ll_row, index)

    def low_odd(self, index, row, last):
        for n, value in enumerate(row):
            if last:
                self.low_a[n] = value - self.low_a[n]
                self.record("low", "a", "last", index, n, self.low_a[n])
            else:
                self.low_a[n] = 2 * value - self.low_a[n]
                self.record("low", "a", "odd", index, n, self.low_a[n])

    def high_even(self, index, row):
        for n, value in enumerate(row):
            if index == 0:
                self.high_a[n] = value
            else:
                self.high_a[n] = 2 * value - self.high_a[n]
            self.record("high", "a", "even", index, n, self.high_a[n])

    def high_odd(self, index, row):
        hh_row = []
        hl_row = []
        for n, value in enumerate(row):
            if index == 1:
                hh = self.high_a[n] - value
            else:
                difference = self.high_a[n] - value + 1
                hh = difference >> 1
                total = self.high_b[n] + hh
                self.record("high", "t-x+1", "odd", index, n, difference)
                self.record("high", "b+HH", "odd", index, n, total)
                hl_row.append(total >> 2)
            hh_row.append(hh)
            self.high_a[n] = value
            self.high_b[n] = 4 * value + hh + 2
            self.record("high", "a", "odd", index, n, self.high_a[n])
            self.record("high", "b", "odd", index, n, self.high_b[n])
        self.emit("HH", hh_row, index)
        if index > 1:
            self.emit("HL", hl_row, index)

    def flush(self):
        lh_row = []
        ll_row = []
        hl_row = []
        for n in range(self.columns):
            lh = self.low_a[n]
            total = self.low_b[n] + lh
            if self.lines == 2:
                total = total + lh
            self.record("low", "b+LH", "flush", self.lines, n, total)
            lh_row.append(lh)
            ll_row.append(total >> 2)

            hh = self.high_b[n] - 4 * self.high_a[n] - 2
            total = self.high_b[n] + hh
            self.record("high", "d", "flush", self.lines, n, hh)
            self.record("high", "b+HH", "flush", self.lines, n, total)
            hl_row.append(total >> 2)
        self.emit("LH", lh_row, self.lines)
        self.emit("LL", ll_row, self.lines)
        self.emit("HL", hl_row, self.lines)

    def emit(self, band, row, index):
        for n, value in enumerate(row):
            self.record("band", band, "coefficient", index, n, value)
        self.bands[band].append(row)


def transform_packed(plane, probe=None):
    """Three-level forward transform line by line on the packed column state."""
    rows = [list(row) for row in plane]
    bands = {}
    for level in (1, 2, 3):
        columns = len(rows[0]) // 2
        state = PackedColumns(level, columns, len(rows), probe)
        for index, row in enumerate(rows):
            low, high = horizontal_step(row, probe, level, index)
            state.line(index, low, high)
        state.flush()
        for band in ("LH", "HL", "HH"):
            bands["%s%d" % (band, level)] = state.bands[band]
        rows = state.bands["LL"]
    bands["LL3"] = rows
    return bands


# TEXTBOOK TRANSFORM

def lift_low_phase(x):
    # Along axis 0, low on even positions.
    following = np.concatenate([x[2::2], x[-2:-1]], axis=0)
    high = x[1::2] - (x[0::2] + following) // 2
    previous = np.concatenate([high[:1], high[:-1]], axis=0)
    low = x[0::2] + (previous + high + 2) // 4
    return low, high


def lift_high_phase(x):
    # Along axis 0, high on even positions.
    preceding = np.concatenate([x[1:2], x[1:-1:2]], axis=0)
    high = x[0::2] - (preceding + x[1::2]) // 2
    following = np.concatenate([high[1:], high[-1:]], axis=0)
    low = x[1::2] + (high + following + 2) // 4
    return low, high


def transform_textbook(plane):
    current = np.asarray(plane, dtype=np.int64)
    bands = {}
    for level in (1, 2, 3):
        low, high = lift_low_phase(current.T)
        low, high = low.T, high.T
        ll, lh = lift_low_phase(low)
        hl, hh = lift_high_phase(high)
        bands["LH%d" % level] = lh
        bands["HL%d" % level] = hl
        bands["HH%d" % level] = hh
        current = ll
    bands["LL3"] = current
    return bands


def bands_as_arrays(bands):
    return {name: np.asarray(rows, dtype=np.int64) for name, rows in bands.items()}


# GOLOMB-RICE CODER

class CoderStats:
    def __init__(self):
        self.counts = {}

    def add(self, event, amount=1):
        self.counts[event] = self.counts.get(event, 0) + amount


def escape_code(value, width):
    return "0" * (CODE_LIMIT - width) + format(value, "0%db" % width)


def rice_code(value, k, width):
    quotient = value >> k
    if quotient < CODE_LIMIT - width:
        if k == 0:
            return "0" * quotient + "1"
        return "0" * quotient + "1" + format(value & ((1 << k) - 1), "0%db" % k)
    return escape_code(value, width)


def segment_shift(num_segments):
    span = SEGMENT_SPAN // num_segments
    shift = span.bit_length() - 1
    if 1 << shift != span:
        raise ValueError("NUM_SEGMENTS must divide 1024 into a power of two")
    return shift


def encode_band(coefficients, level, escape=False, num_segments=NUM_SEGMENTS, stats=None):
    width = ESCAPE_WIDTH[level]
    limit = 1 << (width - 1)
    shift = segment_shift(num_segments)
    span_mask = (1 << shift) - 1
    rows = [list(map(int, row)) for row in coefficients]
    columns = len(rows[0])
    mean = [0] * ((columns + span_mask) >> shift)
    out = []

    for row in rows:
        left = 0
        run = 0
        total = 0
        for j, c in enumerate(row):
            if not -limit < c < limit:
                raise ValueError("coefficient %d outside the escape width %d" % (c, width))
            magnitude = abs(c)
            mapped = 2 * c if c >= 0 else -2 * c - 1
            segment = j >> shift
            above = mean[segment]

            if escape:
                out.append(escape_code(mapped, width))
            else:
                context = (left + above + 1) >> 1
                k = min(K_LIMIT, context.bit_length())
                if run > 0 or (left == 0 and above == 0):
                    if c == 0:
                        run += 1
                        if run == RUN_LENGTH:
                            out.append("1")
                            run = 0
                            if stats:
                                stats.add("run_full")
                        elif j == columns - 1:
                            out.append("0" + format(run, "03b"))
                            run = 0
                            if stats:
                                stats.add("run_line_end")
                    else:
                        code = rice_code(mapped - 1, k, width)
                        out.append("0" + format(run, "03b") + code)
                        if stats:
                            stats.add("run_break")
                            if run == 0:
                                stats.add("run_break_at_start")
                            if len(code) == CODE_LIMIT:
                                stats.add("escape_in_run")
                        run = 0
                else:
                    code = rice_code(mapped, k, width)
                    out.append(code)
                    if stats:
                        stats.add("rice")
                        stats.add("rice_k%d" % k)
                        if len(code) == CODE_LIMIT and (mapped >> k) >= CODE_LIMIT - width:
                            stats.add("escape")

            left = magnitude
            total += magnitude
            if (j & span_mask) == span_mask or j == columns - 1:
                mean[segment] = total >> shift
                total = 0
                if stats and (j & span_mask) != span_mask:
                    stats.add("short_segment")
    return "".join(out)


# PACKING

def pack_band(bits, tag):
    words = []
    for start in range(0, len(bits), PAYLOAD_BITS):
        chunk = bits[start:start + PAYLOAD_BITS].ljust(PAYLOAD_BITS, "0")
        words.append((tag << 60) | int(chunk, 2))
    return words


def encode_plane(plane, control=0, num_segments=NUM_SEGMENTS, stats=None, bands=None):
    """Stream words of one plane, per tag, in the order the plane sends each band."""
    if bands is None:
        bands = transform_packed(plane)
    escape = bool(control & CONTROL_ESCAPE)
    streams = {}
    for tag, name in enumerate(BANDS):
        bits = encode_band(bands[name], BAND_LEVEL[tag], escape, num_segments, stats)
        streams[tag] = pack_band(bits, tag)
    streams[EOF_TAG] = [EOF_WORD]
    return streams


def encode_frame(frame, control=0, num_segments=NUM_SEGMENTS, stats=None):
    frame = np.asarray(frame, dtype=np.int64)
    check_geometry(frame.shape[1], frame.shape[0])
    return [encode_plane(plane, control, num_segments, stats) for plane in bayer_split(frame)]


def plane_word_sequence(streams):
    """One legal order of a plane's words: every band in tag order, then the end of frame."""
    words = []
    for tag in list(range(len(BANDS))) + [EOF_TAG]:
        words.extend(streams.get(tag, []))
    return words


# CRC-32 OF IEEE 802.3

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        for shift in range(0, 64, 8):
            crc = CRC_TABLE[(crc ^ (word >> shift)) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


# PACKETS

def make_header(packet_type, plane, sequence, frame, length):
    return ((SYNC << 48) | (packet_type << 44) | (plane << 42)
            | ((sequence & 0xFF) << 32) | ((frame & 0xFFFF) << 16) | length)


def make_packet(packet_type, plane, sequence, frame, payload):
    header = make_header(packet_type, plane, sequence, frame, len(payload))
    words = [header] + list(payload)
    return words + [crc32_words(words)]


def status_payload(kind, value, status, address=0):
    if kind == 1:
        first = (1 << 56) | ((address & 0xFF) << 32) | (value & 0xFFFFFFFF)
    else:
        first = (kind << 56) | (value & 0xFFFFFFFF)
    return [first, status & 0xFFFFFFFF]


class PacketWriter:
    """Packet building of both writers: one open packet and one region per plane."""

    def __init__(self):
        self.open = [[] for _ in range(4)]
        self.open_frame = [0] * 4
        self.frames_sent = [0] * 4
        self.sequence = [0] * 4
        self.packets = []

    def commit(self, region, packet_type, plane, frame, payload):
        packet = make_packet(packet_type, plane, self.sequence[region], frame, payload)
        self.sequence[region] = (self.sequence[region] + 1) & 0xFF
        self.packets.append((region, packet))

    def close(self, plane):
        if self.open[plane]:
            self.commit(plane, TYPE_DATA, plane, self.open_frame[plane], self.open[plane])
            self.open[plane] = []

    def word(self, plane, word):
        if not self.open[plane]:
            self.open_frame[plane] = self.frames_sent[plane]
        self.open[plane].append(word)
        if word >> 60 == EOF_TAG:
            self.frames_sent[plane] += 1
            self.close(plane)
        elif len(self.open[plane]) == MAX_PAYLOAD:
            self.close(plane)

    def status(self, payload, frame_count):
        self.close(0)
        self.commit(0, TYPE_STATUS, 0, frame_count, payload)


def build_packets(events):
    """Packets in commit order from ("word", plane, word) and ("status", payload, frame_count) events."""
    writer = PacketWriter()
    for event in events:
        if event[0] == "word":
            writer.word(event[1], event[2])
        else:
            writer.status(event[1], event[2])
    return writer.packets


def interleave_planes(plane_words, pattern=(0, 2, 1, 3)):
    """Round robin over the planes in the given order, one word a turn."""
    positions = [0] * len(plane_words)
    events = []
    while any(positions[p] < len(plane_words[p]) for p in range(len(plane_words))):
        for plane in pattern:
            if positions[plane] < len(plane_words[plane]):
                events.append(("word", plane, plane_words[plane][positions[plane]]))
                positions[plane] += 1
    return events


class PacketError(Exception):
    pass


def parse_packets(words, last_flags=None):
    """Checks a link word stream and returns its packets in order."""
    packets = []
    expected_sequence = {}
    position = 0
    while position < len(words):
        header = words[position]
        if header >> 48 != SYNC:
            raise PacketError("word %d: no sync in header %016x" % (position, header))
        packet_type = (header >> 44) & 0xF
        plane = (header >> 42) & 0x3
        sequence = (header >> 32) & 0xFF
        frame = (header >> 16) & 0xFFFF
        length = header & 0xFF
        if (header >> 40) & 0x3 or (header >> 8) & 0xFF:
            raise PacketError("word %d: reserved header bits set" % position)
        if packet_type not in (TYPE_DATA, TYPE_STATUS):
            raise PacketError("word %d: packet type %d" % (position, packet_type))
        if packet_type == TYPE_STATUS and (plane != 0 or length != 2):
            raise PacketError("word %d: malformed status packet" % position)
        if not 1 <= length <= MAX_PAYLOAD:
            raise PacketError("word %d: payload length %d" % (position, length))
        end = position + length + 1
        if end >= len(words):
            raise PacketError("word %d: packet runs past the stream" % position)
        payload = words[position + 1:end]
        crc_word = words[end]
        if crc_word >> 32:
            raise PacketError("word %d: CRC word upper half not zero" % end)
        if crc32_words(words[position:end]) != crc_word:
            raise PacketError("word %d: CRC mismatch" % end)
        if last_flags is not None:
            if any(last_flags[position:end]) or not last_flags[end]:
                raise PacketError("word %d: out_last not on the CRC word only" % end)
        region = plane
        if region in expected_sequence and sequence != expected_sequence[region]:
            raise PacketError("word %d: region %d sequence %d, expected %d"
                              % (position, region, sequence, expected_sequence[region]))
        expected_sequence[region] = (sequence + 1) & 0xFF
        packets.append({"type": packet_type, "plane": plane, "sequence": sequence,
                        "frame": frame, "payload": payload})
        position = end + 1
    return packets


def plane_words_from_packets(packets):
    planes = [[] for _ in range(4)]
    for packet in packets:
        if packet["type"] == TYPE_DATA:
            planes[packet["plane"]].extend(packet["payload"])
    return planes


def link_order(packets):
    """Flattens committed packets into one link stream in commit order, with out_last."""
    words = []
    last = []
    for _, packet in packets:
        words.extend(packet)
        last.extend([0] * (len(packet) - 1) + [1])
    return words, last
