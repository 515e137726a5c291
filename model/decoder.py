import numpy as np

from rawenc_model import (BANDS, BAND_LEVEL, CODE_LIMIT, CONTROL_ESCAPE, EOF_WORD, ESCAPE_WIDTH,
                          K_LIMIT, NUM_SEGMENTS, PAYLOAD_BITS, RUN_LENGTH,
                          band_shape, bayer_merge, segment_shift)


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def read(self, count):
        if count == 0:
            return 0
        end = self.position + count
        if end > len(self.bits):
            raise DecodeError("band stream ends early")
        value = int(self.bits[self.position:end], 2)
        self.position = end
        return value

    def rice(self, k, width):
        quotient = 0
        while quotient < CODE_LIMIT - width:
            if self.read(1):
                return (quotient << k) | self.read(k)
            quotient += 1
        return self.read(width)


def unmap(value):
    return value >> 1 if value % 2 == 0 else -((value + 1) >> 1)


# BAND DECODER

def decode_band(bits, level, lines, columns, escape=False, num_segments=NUM_SEGMENTS):
    width = ESCAPE_WIDTH[level]
    shift = segment_shift(num_segments)
    span_mask = (1 << shift) - 1
    mean = [0] * ((columns + span_mask) >> shift)
    reader = BitReader(bits)
    rows = []

    for _ in range(lines):
        row = []
        left = 0
        total = 0
        zeros = 0
        nonzero_follows = False
        for j in range(columns):
            segment = j >> shift
            above = mean[segment]
            context = (left + above + 1) >> 1
            k = min(K_LIMIT, context.bit_length())

            if escape:
                if reader.read(CODE_LIMIT - width):
                    raise DecodeError("escape prefix not zero")
                c = unmap(reader.read(width))
            elif zeros:
                zeros -= 1
                c = 0
            elif nonzero_follows:
                nonzero_follows = False
                c = unmap(reader.rice(k, width) + 1)
            elif left == 0 and above == 0:
                if reader.read(1):
                    zeros = RUN_LENGTH - 1
                    c = 0
                else:
                    run = reader.read(3)
                    if run == 0:
                        c = unmap(reader.rice(k, width) + 1)
                    elif j + run <= columns:
                        zeros = run - 1
                        c = 0
                        nonzero_follows = j + run < columns
                    else:
                        raise DecodeError("run passes the line end")
            else:
                c = unmap(reader.rice(k, width))

            if zeros and j + zeros >= columns:
                raise DecodeError("run passes the line end")
            row.append(c)
            left = abs(c)
            total += left
            if (j & span_mask) == span_mask or j == columns - 1:
                mean[segment] = total >> shift
                total = 0
        rows.append(row)

    padding = len(bits) - reader.position
    if padding >= PAYLOAD_BITS or int(bits[reader.position:] or "0", 2):
        raise DecodeError("band stream has %d bits left, not padding" % padding)
    return np.asarray(rows, dtype=np.int64)


# INVERSE TRANSFORM

def unlift_low_phase(low, high):
    previous = np.concatenate([high[:1], high[:-1]], axis=0)
    even = low - (previous + high + 2) // 4
    following = np.concatenate([even[1:], even[-1:]], axis=0)
    odd = high + (even + following) // 2
    out = np.empty((2 * low.shape[0],) + low.shape[1:], dtype=np.int64)
    out[0::2] = even
    out[1::2] = odd
    return out


def unlift_high_phase(low, high):
    following = np.concatenate([high[1:], high[-1:]], axis=0)
    odd = low - (high + following + 2) // 4
    preceding = np.concatenate([odd[:1], odd[:-1]], axis=0)
    even = high + (preceding + odd) // 2
    out = np.empty((2 * low.shape[0],) + low.shape[1:], dtype=np.int64)
    out[0::2] = even
    out[1::2] = odd
    return out


def inverse_transform(bands):
    current = np.asarray(bands["LL3"], dtype=np.int64)
    for level in (3, 2, 1):
        low = unlift_low_phase(current, np.asarray(bands["LH%d" % level]))
        high = unlift_high_phase(np.asarray(bands["HL%d" % level]), np.asarray(bands["HH%d" % level]))
        current = unlift_low_phase(low.T, high.T).T
    return current


# STREAM DECODER

def split_plane_words(words):
    """Band payload bits of one plane's words, checking tags and the end of frame."""
    bits = {tag: [] for tag in range(len(BANDS))}
    if not words or words[-1] != EOF_WORD:
        raise DecodeError("plane stream does not end with the end-of-frame word")
    for word in words[:-1]:
        tag = word >> 60
        if tag >= len(BANDS):
            raise DecodeError("word %016x has tag %d" % (word, tag))
        bits[tag].append(format(word & ((1 << PAYLOAD_BITS) - 1), "060b"))
    return {tag: "".join(parts) for tag, parts in bits.items()}


def decode_plane_bands(words, cols, lines, control=0, num_segments=NUM_SEGMENTS):
    escape = bool(control & CONTROL_ESCAPE)
    band_bits = split_plane_words(words)
    bands = {}
    for tag, name in enumerate(BANDS):
        band_lines, band_columns = band_shape(tag, cols, lines)
        bands[name] = decode_band(band_bits[tag], BAND_LEVEL[tag], band_lines, band_columns,
                                  escape, num_segments)
    return bands


def decode_frame(plane_words, width, height, control=0, num_segments=NUM_SEGMENTS):
    cols = width // 4
    lines = height // 2
    planes = []
    for words in plane_words:
        bands = decode_plane_bands(words, cols, lines, control, num_segments)
        planes.append(inverse_transform(bands))
    return bayer_merge(planes)
