#!/usr/bin/env python3
"""Reference model of the deblocking level search, one superblock at a time."""

import argparse
import dataclasses
import os
import sys
from dataclasses import dataclass, field

NUM_LANES = 6
MAX_CANDIDATES = 8
RS_BEATS = 480
MI_BEATS = 78
RES_BEATS = 2

LUMA, CB, CR = 0, 1, 2
PLANE_NAMES = ("luma", "cb", "cr")
VERTICAL, HORIZONTAL = 0, 1

FLAT_THRESHOLD = 4
SAMPLE_MAX = 1023

# samples each side that a length reads
READ_DEPTH = {4: 2, 6: 3, 8: 4, 14: 7}

DECISIONS = (
    "level0",
    "off",
    "narrow_hev",
    "narrow",
    "tap6",
    "tap8",
    "tap14",
    "tap14_to_8",
    "tap14_to_narrow_hev",
    "tap14_to_narrow",
    "clamp_inner",
    "clamp_outer",
)


class ModelError(Exception):
    pass


# Stream parsing
# Interface document, sections Mode-info stream and Reconstruction and source stream.

@dataclass
class Record:
    tx_width: int
    tx_height: int
    chroma_tx_width: int
    chroma_tx_height: int
    skip: int
    inter: int
    left_edge: int
    top_edge: int

    @staticmethod
    def unpack(value):
        return Record(
            tx_width=4 << (value & 7),
            tx_height=4 << ((value >> 3) & 7),
            chroma_tx_width=4 << ((value >> 6) & 3),
            chroma_tx_height=4 << ((value >> 8) & 3),
            skip=(value >> 10) & 1,
            inter=(value >> 11) & 1,
            left_edge=(value >> 12) & 1,
            top_edge=(value >> 13) & 1,
        )

    def pack(self):
        if self.tx_width > 64 or self.tx_height > 64 or self.chroma_tx_width > 32 or self.chroma_tx_height > 32:
            raise ModelError(f"transform size out of the record's range: {self}")
        return (
            log2_code(self.tx_width)
            | log2_code(self.tx_height) << 3
            | log2_code(self.chroma_tx_width) << 6
            | log2_code(self.chroma_tx_height) << 8
            | self.skip << 10
            | self.inter << 11
            | self.left_edge << 12
            | self.top_edge << 13
        )

    def bypassed(self, direction):
        edge = self.left_edge if direction == VERTICAL else self.top_edge
        return not edge and self.skip and self.inter


def log2_code(size):
    code = size.bit_length() - 3
    if size != 4 << code:
        raise ModelError(f"transform size {size} is not a power of two from 4")
    return code


@dataclass
class Header:
    base: tuple
    sharpness: int
    left_border: int
    top_border: int
    valid_columns: int
    valid_rows: int
    tag: int
    left_levels: tuple
    above_levels: tuple
    deltas: list = field(default_factory=list)
    left_previous: int = 0


def signed7(value):
    value &= 0x7F
    return value - 128 if value & 0x40 else value


def unpack_levels(word):
    return tuple((word >> (8 * n)) & 0x3F for n in range(4))


def parse_header(beats):
    word = beats[0]
    header = Header(
        base=unpack_levels(word),
        sharpness=(word >> 32) & 7,
        left_border=(word >> 36) & 1,
        top_border=(word >> 37) & 1,
        valid_columns=((word >> 40) & 15) + 1,
        valid_rows=((word >> 44) & 15) + 1,
        tag=(word >> 48) & 0xFFFF,
        left_levels=unpack_levels(beats[1]),
        above_levels=unpack_levels(beats[1] >> 32),
        left_previous=(word >> 38) & 1,
    )
    for candidate in range(MAX_CANDIDATES):
        word = beats[2 + candidate // 2] >> (32 * (candidate % 2))
        header.deltas.append(tuple(signed7(word >> (8 * n)) for n in range(4)))
    return header


def pack_header(header):
    def levels(values):
        return sum((v & 0x3F) << (8 * n) for n, v in enumerate(values))

    beat0 = (
        levels(header.base)
        | (header.sharpness & 7) << 32
        | header.left_border << 36
        | header.top_border << 37
        | header.left_previous << 38
        | (header.valid_columns - 1) << 40
        | (header.valid_rows - 1) << 44
        | (header.tag & 0xFFFF) << 48
    )
    beat1 = levels(header.left_levels) | levels(header.above_levels) << 32
    delta_beats = [0, 0, 0, 0]
    for candidate, deltas in enumerate(header.deltas):
        for n, delta in enumerate(deltas):
            if not -64 <= delta <= 63:
                raise ModelError(f"delta {delta} out of the 7-bit range")
            shift = 32 * (candidate % 2) + 8 * n
            delta_beats[candidate // 2] |= (delta & 0x7F) << shift
    return [beat0, beat1] + delta_beats


def parse_records(beats):
    records = []
    for word in beats[6:MI_BEATS]:
        for n in range(4):
            records.append(Record.unpack((word >> (16 * n)) & 0xFFFF))
    return records


def pack_records(records):
    if len(records) != 288:
        raise ModelError("a superblock needs 288 records")
    beats = []
    for w in range(72):
        word = 0
        for n in range(4):
            word |= records[4 * w + n].pack() << (16 * n)
        beats.append(word)
    return beats


class Plane:
    """Samples of one plane with the left and above margins, at negative coordinates."""

    def __init__(self, size, margin, fill=0):
        self.size = size
        self.margin = margin
        span = size + margin
        self.rows = [[fill] * span for _ in range(span)]

    def get(self, y, x):
        if not (-self.margin <= y < self.size and -self.margin <= x < self.size):
            raise ModelError(f"sample ({y}, {x}) outside the plane")
        if y < 0 and x < 0:
            raise ModelError(f"sample ({y}, {x}) is in the unsent corner")
        return self.rows[y + self.margin][x + self.margin]

    def set(self, y, x, value):
        self.rows[y + self.margin][x + self.margin] = value

    def block(self, y, x):
        return [self.get(y + r, x + c) for r in range(4) for c in range(4)]

    def set_block(self, y, x, samples):
        for r in range(4):
            for c in range(4):
                self.set(y + r, x + c, samples[4 * r + c])

    def copy(self):
        other = Plane.__new__(Plane)
        other.size = self.size
        other.margin = self.margin
        other.rows = [list(row) for row in self.rows]
        return other


def new_planes():
    return [Plane(64, 8), Plane(32, 4), Plane(32, 4)]


def word_position(k):
    """Plane and top-left sample of rs beat k, after the word table of the interface."""
    if k < 256:
        return LUMA, 4 * (k // 16), 4 * (k % 16)
    w = k - 256
    if w < 64:
        return CB, 4 * (w // 8), 4 * (w % 8)
    if w < 128:
        w -= 64
        return CR, 4 * (w // 8), 4 * (w % 8)
    if w < 160:
        w -= 128
        return LUMA, 4 * (w // 2), -8 + 4 * (w % 2)
    if w < 192:
        w -= 160
        return LUMA, -8 + 4 * (w // 16), 4 * (w % 16)
    if w < 224:
        plane = CB if w < 208 else CR
        w = (w - 192) % 16
        if w < 8:
            return plane, 4 * w, -4
        return plane, -4, 4 * (w - 8)
    raise ModelError(f"rs beat {k} out of range")


def unpack_block(value):
    return [(value >> (10 * n)) & 0x3FF for n in range(16)]


def pack_block(samples):
    word = 0
    for n, sample in enumerate(samples):
        if not 0 <= sample <= SAMPLE_MAX:
            raise ModelError(f"sample {sample} out of range")
        word |= sample << (10 * n)
    return word


def parse_rs(beats):
    recon = new_planes()
    source = new_planes()
    for k, word in enumerate(beats):
        plane, y, x = word_position(k)
        recon[plane].set_block(y, x, unpack_block(word))
        source[plane].set_block(y, x, unpack_block(word >> 160))
    return recon, source


def pack_rs(recon, source):
    beats = []
    for k in range(RS_BEATS):
        plane, y, x = word_position(k)
        rec = pack_block(recon[plane].block(y, x))
        src = pack_block(source[plane].block(y, x))
        beats.append(rec | src << 160)
    return beats


# Levels and thresholds
# mottramite-lfs specification, section Levels.

@dataclass
class Levels:
    own: tuple      # luma vertical, luma horizontal, Cb, Cr
    left: tuple     # luma vertical, Cb, Cr of the left superblock
    above: tuple    # luma horizontal, Cb, Cr of the above superblock


def plane_enabled(header):
    if header.base[0] == 0 and header.base[1] == 0:
        return (False, False, False)
    return (True, header.base[2] != 0, header.base[3] != 0)


def candidate_levels(header, candidate):
    own = [min(max(b + d, 0), 63) for b, d in zip(header.base, header.deltas[candidate])]
    left = [header.left_levels[0], header.left_levels[2], header.left_levels[3]]
    above = [header.above_levels[1], header.above_levels[2], header.above_levels[3]]
    luma_on, cb_on, cr_on = plane_enabled(header)
    if not luma_on:
        own[0] = own[1] = left[0] = above[0] = 0
    if not cb_on:
        own[2] = left[1] = above[1] = 0
    if not cr_on:
        own[3] = left[2] = above[2] = 0
    return Levels(tuple(own), tuple(left), tuple(above))


def edge_level(levels, plane, direction, sb_edge):
    if plane == LUMA:
        level = levels.own[0] if direction == VERTICAL else levels.own[1]
    else:
        level = levels.own[1 + plane]
    if level == 0 and sb_edge:
        neighbour = levels.left if direction == VERTICAL else levels.above
        level = neighbour[plane]
    return level


def thresholds(level, sharpness):
    shift = 2 if sharpness > 4 else 1 if sharpness > 0 else 0
    limit = level >> shift
    if sharpness > 0:
        limit = min(limit, 9 - sharpness)
    limit = max(limit, 1)
    blimit = 2 * (level + 2) + limit
    thresh = level >> 4
    return 4 * limit, 4 * blimit, 4 * thresh


# Edge decisions
# mottramite-lfs specification, section Edges and filter lengths.

@dataclass
class Segment:
    plane: int
    direction: int
    row: int        # top-left sample of the four lines, in plane samples
    column: int
    length: int
    sb_edge: bool


def luma_length(p_size, q_size):
    size = min(p_size, q_size)
    return 4 if size == 4 else 8 if size == 8 else 14


def chroma_length(p_size, q_size):
    return 4 if min(p_size, q_size) == 4 else 6


def unit_record(records, i, j):
    """Record of unit row i, column j, with the left and above neighbour units at -1."""
    if j < 0:
        return records[256 + i]
    if i < 0:
        return records[272 + j]
    return records[16 * i + j]


def segments(header, records, reasons=None):
    """Every filtered segment of the superblock, vertical ones first.

    With a dictionary for reasons, each 4x4 position is also counted by what
    was decided for it, keyed by (plane, direction, reason).
    """
    def note(plane, direction, reason):
        if reasons is not None:
            key = (plane, direction, reason)
            reasons[key] = reasons.get(key, 0) + 1

    found = []
    for direction in (VERTICAL, HORIZONTAL):
        for plane in (LUMA, CB, CR):
            step = 1 if plane == LUMA else 2
            count = 16 if plane == LUMA else 8
            for a in range(count):
                for b in range(count):
                    i, j = step * a, step * b
                    if i >= header.valid_rows or j >= header.valid_columns:
                        note(plane, direction, "outside")
                        continue
                    along = b if direction == VERTICAL else a
                    if along == 0:
                        border = header.left_border if direction == VERTICAL else header.top_border
                        if border:
                            note(plane, direction, "border")
                            continue
                    q = unit_record(records, i, j)
                    if direction == VERTICAL:
                        p = unit_record(records, i, j - step)
                    else:
                        p = unit_record(records, i - step, j)
                    if plane == LUMA:
                        q_size = q.tx_width if direction == VERTICAL else q.tx_height
                        p_size = p.tx_width if direction == VERTICAL else p.tx_height
                    else:
                        q_size = q.chroma_tx_width if direction == VERTICAL else q.chroma_tx_height
                        p_size = p.chroma_tx_width if direction == VERTICAL else p.chroma_tx_height
                    if along % (q_size // 4) != 0:
                        note(plane, direction, "no_edge")
                        continue
                    if q.bypassed(direction):
                        note(plane, direction, "bypassed")
                        continue
                    if plane == LUMA:
                        length = luma_length(p_size, q_size)
                    else:
                        length = chroma_length(p_size, q_size)
                    block_edge = q.left_edge if direction == VERTICAL else q.top_edge
                    note(plane, direction, "block_edge" if block_edge else "transform_edge")
                    found.append(Segment(plane, direction, 4 * a, 4 * b, length, along == 0))
    return found


def line_positions(segment, line):
    """Sample positions p0.. and q0.. of one line of a segment, as (y, x)."""
    depth = READ_DEPTH[segment.length]
    if segment.direction == VERTICAL:
        y = segment.row + line
        x = segment.column
        p = [(y, x - 1 - k) for k in range(depth)]
        q = [(y, x + k) for k in range(depth)]
    else:
        y = segment.row
        x = segment.column + line
        p = [(y - 1 - k, x) for k in range(depth)]
        q = [(y + k, x) for k in range(depth)]
    return p, q


def check_segments(found):
    """Raise if two segments of one pass touch the same sample.

    Only then is the result independent of the order of edges within a pass,
    which the lanes rely on. Inconsistent mode info can break it.
    """
    owners = {}
    for index, segment in enumerate(found):
        for line in range(4):
            p, q = line_positions(segment, line)
            for position in p + q:
                key = (segment.plane, segment.direction, position)
                if key in owners:
                    other = found[owners[key]]
                    raise ModelError(
                        f"segments overlap at {PLANE_NAMES[segment.plane]} {position}: "
                        f"{other} and {segment}"
                    )
                owners[key] = index


# Sample filtering
# mottramite-lfs specification, section Sample filtering, which writes out the
# AV1 Bitstream and Decoding Process Specification, sections 7.14.6.2 to 7.14.6.4.

def clamp10(value):
    return -512 if value < -512 else 511 if value > 511 else value


def narrow_filter(p, q, hev):
    ps1, ps0, qs0, qs1 = p[1] - 512, p[0] - 512, q[0] - 512, q[1] - 512
    f = clamp10(ps1 - qs1) if hev else 0
    f = clamp10(f + 3 * (qs0 - ps0))
    f1 = clamp10(f + 4) >> 3
    f2 = clamp10(f + 3) >> 3
    p = list(p)
    q = list(q)
    q[0] = clamp10(qs0 - f1) + 512
    p[0] = clamp10(ps0 + f2) + 512
    if not hev:
        g = (f1 + 1) >> 1
        q[1] = clamp10(qs1 - g) + 512
        p[1] = clamp10(ps1 + g) + 512
    return p, q


def narrow_clamps(p, q, hev):
    """Which clamps of the narrow filter change a value: (inner, outer), for the statistics."""
    ps1, ps0, qs0, qs1 = p[1] - 512, p[0] - 512, q[0] - 512, q[1] - 512
    edge_term = ps1 - qs1 if hev else 0
    total = clamp10(edge_term) + 3 * (qs0 - ps0)
    inner = clamp10(edge_term) != edge_term or clamp10(total) != total
    total = clamp10(total)
    down = clamp10(total + 4) >> 3
    up = clamp10(total + 3) >> 3
    outer_values = [qs0 - down, ps0 + up]
    if not hev:
        half = (down + 1) >> 1
        outer_values += [qs1 - half, ps1 + half]
    outer = any(clamp10(v) != v for v in outer_values)
    return inner, outer


def wide_filter(p, q, n):
    """The 6-, 8- and 14-tap filters (n = 2, 3, 6), written out as in the specification."""
    p = list(p)
    q = list(q)
    if n == 2:
        p2, p1, p0 = p[2], p[1], p[0]
        q0, q1, q2 = q[0], q[1], q[2]
        p[1] = (3 * p2 + 2 * p1 + 2 * p0 + q0 + 4) >> 3
        p[0] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3
        q[0] = (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3
        q[1] = (p0 + 2 * q0 + 2 * q1 + 3 * q2 + 4) >> 3
        return p, q
    if n == 3:
        p3, p2, p1, p0 = p[3], p[2], p[1], p[0]
        q0, q1, q2, q3 = q[0], q[1], q[2], q[3]
        p[2] = (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3
        p[1] = (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3
        p[0] = (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3
        q[0] = (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3
        q[1] = (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3
        q[2] = (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3
        return p, q
    if n == 6:
        p6, p5, p4, p3, p2, p1, p0 = p[6], p[5], p[4], p[3], p[2], p[1], p[0]
        q0, q1, q2, q3, q4, q5, q6 = q[0], q[1], q[2], q[3], q[4], q[5], q[6]
        p[5] = (7 * p6 + 2 * p5 + 2 * p4 + p3 + p2 + p1 + p0 + q0 + 8) >> 4
        p[4] = (5 * p6 + 2 * p5 + 2 * p4 + 2 * p3 + p2 + p1 + p0 + q0 + q1 + 8) >> 4
        p[3] = (4 * p6 + p5 + 2 * p4 + 2 * p3 + 2 * p2 + p1 + p0 + q0 + q1 + q2 + 8) >> 4
        p[2] = (3 * p6 + p5 + p4 + 2 * p3 + 2 * p2 + 2 * p1 + p0 + q0 + q1 + q2 + q3 + 8) >> 4
        p[1] = (2 * p6 + p5 + p4 + p3 + 2 * p2 + 2 * p1 + 2 * p0 + q0 + q1 + q2 + q3 + q4 + 8) >> 4
        p[0] = (p6 + p5 + p4 + p3 + p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + q2 + q3 + q4 + q5 + 8) >> 4
        q[0] = (p5 + p4 + p3 + p2 + p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + q3 + q4 + q5 + q6 + 8) >> 4
        q[1] = (p4 + p3 + p2 + p1 + p0 + 2 * q0 + 2 * q1 + 2 * q2 + q3 + q4 + q5 + 2 * q6 + 8) >> 4
        q[2] = (p3 + p2 + p1 + p0 + q0 + 2 * q1 + 2 * q2 + 2 * q3 + q4 + q5 + 3 * q6 + 8) >> 4
        q[3] = (p2 + p1 + p0 + q0 + q1 + 2 * q2 + 2 * q3 + 2 * q4 + q5 + 4 * q6 + 8) >> 4
        q[4] = (p1 + p0 + q0 + q1 + q2 + 2 * q3 + 2 * q4 + 2 * q5 + 5 * q6 + 8) >> 4
        q[5] = (p0 + q0 + q1 + q2 + q3 + 2 * q4 + 2 * q5 + 7 * q6 + 8) >> 4
        return p, q
    raise ModelError(f"no wide filter with n = {n}")


def filter_line(p, q, length, limits):
    """Filter one line. p and q hold p0.. and q0.., as deep as the length reads.

    Returns the new p and q and the decision taken.
    """
    lim, blim, thr = limits
    p0, p1, q0, q1 = p[0], p[1], q[0], q[1]
    hev = abs(p1 - p0) > thr or abs(q1 - q0) > thr
    mask = abs(p1 - p0) <= lim and abs(q1 - q0) <= lim
    mask = mask and 2 * abs(p0 - q0) + (abs(p1 - q1) >> 1) <= blim
    if length >= 6:
        mask = mask and abs(p[2] - p1) <= lim and abs(q[2] - q1) <= lim
    if length >= 8:
        mask = mask and abs(p[3] - p[2]) <= lim and abs(q[3] - q[2]) <= lim
    if not mask:
        return p, q, "off"

    narrow = "narrow_hev" if hev else "narrow"
    if length == 4:
        return (*narrow_filter(p, q, hev), narrow)

    flat3 = all(abs(s[k] - s[0]) <= FLAT_THRESHOLD for s in (p, q) for k in (1, 2))
    if length == 6:
        if flat3:
            return (*wide_filter(p, q, 2), "tap6")
        return (*narrow_filter(p, q, hev), narrow)

    flat4 = flat3 and abs(p[3] - p0) <= FLAT_THRESHOLD and abs(q[3] - q0) <= FLAT_THRESHOLD
    if length == 8:
        if flat4:
            return (*wide_filter(p, q, 3), "tap8")
        return (*narrow_filter(p, q, hev), narrow)

    flat7 = all(abs(s[k] - s[0]) <= FLAT_THRESHOLD for s in (p, q) for k in (4, 5, 6))
    if flat4 and flat7:
        return (*wide_filter(p, q, 6), "tap14")
    if flat4:
        return (*wide_filter(p, q, 3), "tap14_to_8")
    return (*narrow_filter(p, q, hev), "tap14_to_" + narrow)


# Superblock
# mottramite-lfs specification, section Squared error and winners, and the
# interface document, section Result stream.

def new_statistics():
    return {}


def count(statistics, plane, length, decision, lines=1):
    key = (plane, length, decision)
    statistics[key] = statistics.get(key, 0) + lines


def filter_candidate(recon, header, found, levels, statistics=None):
    planes = [plane.copy() for plane in recon]
    after_vertical = None
    for segment in found:
        if segment.direction == HORIZONTAL and after_vertical is None:
            after_vertical = [plane.copy() for plane in planes]
        level = edge_level(levels, segment.plane, segment.direction, segment.sb_edge)
        if level == 0:
            if statistics is not None:
                count(statistics, segment.plane, segment.length, "level0", 4)
            continue
        limits = thresholds(level, header.sharpness)
        plane = planes[segment.plane]
        for line in range(4):
            p_at, q_at = line_positions(segment, line)
            p = [plane.get(y, x) for y, x in p_at]
            q = [plane.get(y, x) for y, x in q_at]
            if statistics is not None:
                before = (p, q)
            p, q, decision = filter_line(p, q, segment.length, limits)
            if statistics is not None:
                count(statistics, segment.plane, segment.length, decision)
                if "narrow" in decision:
                    inner, outer = narrow_clamps(*before, decision.endswith("hev"))
                    if inner:
                        count(statistics, segment.plane, segment.length, "clamp_inner")
                    if outer:
                        count(statistics, segment.plane, segment.length, "clamp_outer")
            for (y, x), value in zip(p_at + q_at, p + q):
                plane.set(y, x, value)
    if after_vertical is None:
        after_vertical = [plane.copy() for plane in planes]
    return after_vertical, planes


def measured_blocks(header):
    """Blocks of each plane that enter the sums, as (plane, y, x, from vertical pass)."""
    blocks = []
    rows, columns = header.valid_rows, header.valid_columns
    for i in range(16):
        for j in range(16):
            if i < rows and j < columns:
                blocks.append((LUMA, 4 * i, 4 * j, False))
    for i in range(8):
        for j in range(8):
            if 2 * i < rows and 2 * j < columns:
                blocks.append((CB, 4 * i, 4 * j, False))
                blocks.append((CR, 4 * i, 4 * j, False))
    if not header.left_border:
        for i in range(16):
            if i < rows:
                blocks.append((LUMA, 4 * i, -8, True))
                blocks.append((LUMA, 4 * i, -4, True))
        for i in range(8):
            if 2 * i < rows:
                blocks.append((CB, 4 * i, -4, True))
                blocks.append((CR, 4 * i, -4, True))
    if not header.top_border:
        for j in range(16):
            if j < columns:
                blocks.append((LUMA, -8, 4 * j, False))
                blocks.append((LUMA, -4, 4 * j, False))
        for j in range(8):
            if 2 * j < columns:
                blocks.append((CB, -4, 4 * j, False))
                blocks.append((CR, -4, 4 * j, False))
    return blocks


def error_sums(after_vertical, final, source, blocks):
    sums = [0, 0, 0]
    for plane, y, x, from_vertical in blocks:
        filtered = (after_vertical if from_vertical else final)[plane].block(y, x)
        reference = source[plane].block(y, x)
        sums[plane] += sum((a - b) ** 2 for a, b in zip(filtered, reference))
    return sums


@dataclass
class SuperblockResult:
    header: Header
    sums: list              # per candidate, [luma, cb, cr]
    winners: tuple
    beats: tuple
    statistics: dict


def winners_of(sums):
    chosen = []
    for plane in range(3):
        best = 0
        for candidate in range(1, len(sums)):
            if sums[candidate][plane] < sums[best][plane]:
                best = candidate
        chosen.append(best)
    return tuple(chosen)


def result_beats(tag, winners, sums):
    luma = sums[winners[0]][0]
    cb = sums[winners[1]][1]
    cr = sums[winners[2]][2]
    if luma >= 1 << 33 or cb >= 1 << 31 or cr >= 1 << 31:
        raise ModelError("a sum overflows its field")
    beat0 = tag | winners[0] << 16 | winners[1] << 20 | winners[2] << 24 | luma << 31
    beat1 = cb | cr << 31
    return beat0, beat1


# Superblocks in a row
# Interface document, section Mode-info stream (header beat 0, bit 38).

def applied_level(header, candidate, index):
    return candidate_levels(header, candidate).own[index]


def previous_levels(result):
    """Left levels that the next superblock takes from this result when its bit 38 is set."""
    header, winners = result.header, result.winners
    luma_v = applied_level(header, winners[0], 0)
    luma_h = applied_level(header, winners[0], 1)
    cb = applied_level(header, winners[1], 2)
    cr = applied_level(header, winners[2], 3)
    return (luma_v, luma_h, cb, cr)


def with_previous(header, previous):
    """The header as the lanes use it, given the levels of the last result since reset, or None."""
    if header.left_previous and previous is not None:
        return dataclasses.replace(header, left_levels=previous)
    return header


def run_superblock(rs_beats, mi_beats, num_lanes=NUM_LANES, statistics=None, previous=None):
    header = with_previous(parse_header(mi_beats), previous)
    records = parse_records(mi_beats)
    recon, source = parse_rs(rs_beats)
    return run_parsed(header, records, recon, source, num_lanes, statistics)


def run_parsed(header, records, recon, source, num_lanes=NUM_LANES, statistics=None, reasons=None):
    found = segments(header, records, reasons)
    check_segments(found)
    blocks = measured_blocks(header)
    sums = []
    for candidate in range(num_lanes):
        levels = candidate_levels(header, candidate)
        after_vertical, final = filter_candidate(recon, header, found, levels, statistics)
        sums.append(error_sums(after_vertical, final, source, blocks))
    winners = winners_of(sums)
    beats = result_beats(header.tag, winners, sums)
    return SuperblockResult(header, sums, winners, beats, statistics)


# Case files

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != digits or any(c not in "0123456789abcdefABCDEF" for c in line):
                raise ModelError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits, comment=None):
    with open(path, "w") as handle:
        if comment:
            handle.write(f"// {comment}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_lanes(folder):
    """Lane count of a case: the value in its lanes.hex, or NUM_LANES where it has none."""
    path = os.path.join(folder, "lanes.hex")
    if not os.path.exists(path):
        return NUM_LANES
    values = read_hex(path, 8)
    if len(values) != 1 or not 1 <= values[0] <= MAX_CANDIDATES:
        raise ModelError(f"{path}: expected one lane count from 1 to {MAX_CANDIDATES}, got {values}")
    return values[0]


def read_case(folder):
    with open(os.path.join(folder, "count.hex")) as handle:
        lines = [t.strip() for t in handle if t.strip() and not t.strip().startswith("//")]
    if len(lines) != 1:
        raise ModelError("count.hex must hold exactly one value")
    superblocks = int(lines[0], 16)
    rs = read_hex(os.path.join(folder, "rs.hex"), 80)
    mi = read_hex(os.path.join(folder, "mi.hex"), 16)
    res = read_hex(os.path.join(folder, "res.hex"), 16)
    if len(rs) != RS_BEATS * superblocks or len(mi) != MI_BEATS * superblocks or len(res) != RES_BEATS * superblocks:
        raise ModelError(
            f"{folder}: {superblocks} superblocks need {RS_BEATS * superblocks} rs, "
            f"{MI_BEATS * superblocks} mi and {RES_BEATS * superblocks} result lines, "
            f"found {len(rs)}, {len(mi)} and {len(res)}"
        )
    return superblocks, rs, mi, res


def format_statistics(statistics):
    lines = []
    for plane in (LUMA, CB, CR):
        lengths = sorted({length for (p, length, _) in statistics if p == plane})
        for length in lengths:
            parts = []
            for decision in DECISIONS:
                value = statistics.get((plane, length, decision), 0)
                if value:
                    parts.append(f"{decision} {value}")
            lines.append(f"  {PLANE_NAMES[plane]:5} length {length:2}: " + ", ".join(parts))
    return "\n".join(lines)


REASONS = ("block_edge", "transform_edge", "bypassed", "no_edge", "border", "outside")


def format_reasons(reasons):
    lines = []
    for plane in (LUMA, CB, CR):
        for direction, name in ((VERTICAL, "vertical"), (HORIZONTAL, "horizontal")):
            parts = [f"{r} {reasons[(plane, direction, r)]}" for r in REASONS if reasons.get((plane, direction, r))]
            lines.append(f"  {PLANE_NAMES[plane]:5} {name:10}: " + ", ".join(parts))
    return "\n".join(lines)


def check_case(folder, verbose=False):
    superblocks, rs, mi, expected = read_case(folder)
    lanes = read_lanes(folder)
    statistics = new_statistics()
    mismatches = 0
    print(f"case {folder}: {superblocks} superblocks, {lanes} lanes")

    # The superblocks of a case are sent in order after a reset, each one's result
    # being the last before the next.
    previous = None
    for n in range(superblocks):
        result = run_superblock(
            rs[RS_BEATS * n:RS_BEATS * (n + 1)],
            mi[MI_BEATS * n:MI_BEATS * (n + 1)],
            num_lanes=lanes,
            statistics=statistics,
            previous=previous,
        )
        previous = previous_levels(result)
        wanted = tuple(expected[RES_BEATS * n:RES_BEATS * (n + 1)])
        state = "ok" if result.beats == wanted else "MISMATCH"
        if result.beats != wanted:
            mismatches += 1
        print(f"superblock {n} tag {result.header.tag:04x} winners {result.winners} {state}")
        if verbose or result.beats != wanted:
            for candidate, sums in enumerate(result.sums):
                print(f"  candidate {candidate}: luma {sums[0]} cb {sums[1]} cr {sums[2]}")
            print(f"  model    {result.beats[0]:016x} {result.beats[1]:016x}")
            print(f"  res.hex  {wanted[0]:016x} {wanted[1]:016x}")
    if verbose:
        print(format_statistics(statistics))
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Recompute a case's results and compare with res.hex.")
    parser.add_argument("case", help="case folder holding count.hex, rs.hex, mi.hex, res.hex and optionally lanes.hex")
    parser.add_argument("-v", "--verbose", action="store_true", help="print every candidate's sums")
    arguments = parser.parse_args()
    try:
        mismatches = check_case(arguments.case, arguments.verbose)
    except (ModelError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if mismatches:
        print(f"FAIL: {mismatches} superblock(s) differ from res.hex")
        return 1
    print("PASS: every result matches res.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
