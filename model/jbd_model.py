from dataclasses import dataclass, field


# QE TABLE (T.88 Table E.1): Qe, NMPS, NLPS, SWITCH
QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

CONTEXT_COUNT = 1024
PAGE_WIDTH_LIMIT = 5120
HALF_BAND_LINES = 12
UNKNOWN_LENGTH = 0xFFFFFFFF
REGISTER_MASK = 0xFFFFFFFF

# EVENTS register bits
EVENT_FATAL = 0
EVENT_UNDERRUN = 1
EVENT_SKIPPED = 2
EVENT_CLAMPED = 3
EVENT_LATE = 4
EVENT_PAGE_DONE = 5

# segment types
SEG_PATTERN_DICTIONARY = 16
SEG_IMMEDIATE_HALFTONE = 22
SEG_IMMEDIATE_LOSSLESS_HALFTONE = 23
SEG_PAGE_INFORMATION = 48
SEG_END_OF_PAGE = 49
SEG_END_OF_STRIPE = 50
SEG_END_OF_FILE = 51

# segment outcomes
OUTCOME_PROCESSED = 0
OUTCOME_SKIPPED = 1
OUTCOME_FATAL = 2
OUTCOME_NO_EFFECT = 3

OP_OR = 0
OP_AND = 1
OP_XOR = 2
OP_XNOR = 3
OP_REPLACE = 4


# MQ DECODER

class MQDecoder:
    """T.88 Annex E decoder over one segment's coded bytes, with C held as
    the 32-bit register of the flow charts (the complement of the code).

    Reads past the end of the data see 0xFF, which BYTEIN treats as a
    marker, so the decoder then feeds 1-bits without moving on.
    """

    def __init__(self, data):
        self.data = bytes(data)
        self.index = [0] * CONTEXT_COUNT
        self.mps = [0] * CONTEXT_COUNT
        self.decisions = 0
        self.position = 0
        self.c = (self._byte(0) ^ 0xFF) << 16
        self._byte_in()
        self.c = (self.c << 7) & REGISTER_MASK
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    # The additions wrap in 32 bits. After 0xFF at the start of a field, a
    # next byte of 0x80 to 0x8F borrows past the top of C, as Annex E does.
    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            if self._byte(self.position + 1) > 0x8F:
                self.ct = 8
            else:
                self.position += 1
                self.c = (self.c + 0xFE00 - (self._byte(self.position) << 9)) & REGISTER_MASK
                self.ct = 7
        else:
            self.position += 1
            self.c = (self.c + 0xFF00 - (self._byte(self.position) << 8)) & REGISTER_MASK
            self.ct = 8

    def decode(self, cx):
        self.decisions += 1
        state = self.index[cx]
        mps = self.mps[cx]
        qe, next_mps, next_lps, switch = QE_TABLE[state]
        self.a -= qe

        if (self.c >> 16) < self.a:
            if self.a & 0x8000:
                return mps
            # MPS_EXCHANGE
            if self.a < qe:
                decision = 1 - mps
                if switch:
                    self.mps[cx] = decision
                self.index[cx] = next_lps
            else:
                decision = mps
                self.index[cx] = next_mps
        else:
            self.c -= self.a << 16
            # LPS_EXCHANGE
            if self.a < qe:
                decision = mps
                self.index[cx] = next_mps
            else:
                decision = 1 - mps
                if switch:
                    self.mps[cx] = decision
                self.index[cx] = next_lps
            self.a = qe

        # RENORMD
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & REGISTER_MASK
            self.ct -= 1
            if self.a & 0x8000:
                break
        return decision


# GENERIC REGION CONTEXTS

# Rows are bytearrays with PAD zero pixels on either side, so template and
# AT reads outside the bitmap see 0 without a bounds test.
PAD = 132


def padded_row(width):
    return bytearray(width + 2 * PAD)


def context_value(template, row2, row1, row0, at_row, i, atx):
    if template == 2:
        return (row0[i - 1] | row0[i - 2] << 1 | at_row[i + atx] << 2
                | row1[i + 1] << 3 | row1[i] << 4 | row1[i - 1] << 5 | row1[i - 2] << 6
                | row2[i + 1] << 7 | row2[i] << 8 | row2[i - 1] << 9)
    return (row0[i - 1] | row0[i - 2] << 1 | row0[i - 3] << 2 | row0[i - 4] << 3
            | at_row[i + atx] << 4
            | row1[i + 1] << 5 | row1[i] << 6 | row1[i - 1] << 7 | row1[i - 2] << 8
            | row1[i - 3] << 9)


def check_at(at):
    atx, aty = at
    if not (-128 <= atx <= 127 and -128 <= aty <= 0) or (aty == 0 and atx >= 0):
        raise ValueError(f"AT pixel {at} is not causal")


def generic_region_walk(width, height, template, at, skip, pixel):
    """Walk a generic region in raster order and call pixel(cx, x, y) for
    every pixel that is not skipped; its return value is the pixel."""
    if template not in (2, 3):
        raise ValueError("only templates 2 and 3")
    check_at(at)
    atx, aty = at
    zero = padded_row(width)
    rows = []
    for y in range(height):
        row0 = padded_row(width)
        row1 = rows[y - 1] if y >= 1 else zero
        row2 = rows[y - 2] if y >= 2 else zero
        at_row = row0 if aty == 0 else (rows[y + aty] if y + aty >= 0 else zero)
        skip_row = skip[y] if skip is not None else None
        for x in range(width):
            if skip_row is not None and skip_row[x]:
                continue
            i = x + PAD
            cx = context_value(template, row2, row1, row0, at_row, i, atx)
            row0[i] = pixel(cx, x, y)
        rows.append(row0)
    return [bytes(row[PAD:PAD + width]) for row in rows]


def decode_generic(decoder, width, height, template, at, skip=None):
    return generic_region_walk(width, height, template, at, skip,
                               lambda cx, x, y: decoder.decode(cx))


# BITMAP HELPERS

def row_to_int(pixels):
    value = 0
    for x, pixel in enumerate(pixels):
        if pixel:
            value |= 1 << x
    return value


def mask_bits(start, stop):
    if stop <= start:
        return 0
    return ((1 << (stop - start)) - 1) << start


def shift_bits(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def combine(op, old, new):
    """Combine new onto old bitwise; callers mask the result."""
    if op == OP_OR:
        return old | new
    if op == OP_AND:
        return old & new
    if op == OP_XOR:
        return old ^ new
    if op == OP_XNOR:
        return ~(old ^ new)
    if op == OP_REPLACE:
        return new
    raise ValueError(f"operator {op}")


# PATTERN DICTIONARY AND GRAY IMAGE

@dataclass
class Dictionary:
    width: int
    height: int
    patterns: list   # patterns[n][row] is an int, bit c = column c

    @property
    def count(self):
        return len(self.patterns)


def bits_per_gray(pattern_count):
    return (pattern_count - 1).bit_length()


def decode_pattern_dictionary(decoder, template, width, height, graymax):
    count = graymax + 1
    rows = decode_generic(decoder, width * count, height, template, (-width, 0))
    patterns = []
    for n in range(count):
        patterns.append([row_to_int(rows[r][n * width:(n + 1) * width]) for r in range(height)])
    return Dictionary(width, height, patterns)


def cell_position(grid_x, grid_y, step_x, step_y, mg, ng):
    return ((grid_x + mg * step_y + ng * step_x) >> 8,
            (grid_y + mg * step_x - ng * step_y) >> 8)


def skip_bitmap(region, pattern_width, pattern_height):
    skip = []
    for mg in range(region.grid_height):
        row = bytearray(region.grid_width)
        for ng in range(region.grid_width):
            x, y = cell_position(region.grid_x, region.grid_y, region.step_x, region.step_y, mg, ng)
            if (x + pattern_width <= 0 or x >= region.width
                    or y + pattern_height <= 0 or y >= region.height):
                row[ng] = 1
        skip.append(bytes(row))
    return skip


def decode_gray_image(decoder, bits, width, height, template, skip):
    gray = [[0] * width for _ in range(height)]
    for plane in reversed(range(bits)):
        raw = decode_generic(decoder, width, height, template, (2, -1), skip)
        for mg in range(height):
            gray_row = gray[mg]
            raw_row = raw[mg]
            for ng in range(width):
                upper = (gray_row[ng] >> (plane + 1)) & 1
                gray_row[ng] |= (raw_row[ng] ^ upper) << plane
    return gray


# SEGMENT PARSING

def be(data, offset, size):
    return int.from_bytes(data[offset:offset + size], "big")


def be_signed(data, offset, size):
    return int.from_bytes(data[offset:offset + size], "big", signed=True)


@dataclass
class Segment:
    index: int
    header_offset: int
    number: int = 0
    type: int = 0
    page_association: int = 0
    referred: list = field(default_factory=list)
    data_offset: int = 0
    length: int = 0
    end_offset: int = 0
    data: bytes = b""
    complete: bool = False
    long_page_association: bool = False
    long_referred_form: bool = False


def parse_segments(stream):
    """Split a stream into segments. Parsing stops at a segment of unknown
    length (fatal) or at a stream that ends inside a segment."""
    stream = bytes(stream)
    segments = []
    offset = 0
    while offset < len(stream):
        segment = Segment(index=len(segments), header_offset=offset)
        position = offset

        def take(size):
            nonlocal position
            if position + size > len(stream):
                raise EOFError
            value = be(stream, position, size)
            position += size
            return value

        try:
            segment.number = take(4)
            flags = take(1)
            segment.type = flags & 0x3F
            segment.long_page_association = bool(flags & 0x40)
            count_byte = take(1)
            count = count_byte >> 5
            if count == 7:
                segment.long_referred_form = True
                position -= 1
                count = take(4) & 0x1FFFFFFF
                take((count + 8) // 8)
            if segment.number <= 256:
                size = 1
            elif segment.number <= 65536:
                size = 2
            else:
                size = 4
            segment.referred = [take(size) for _ in range(count)]
            segment.page_association = take(4 if segment.long_page_association else 1)
            segment.length = take(4)
        except EOFError:
            segment.data_offset = position
            segment.end_offset = len(stream)
            segments.append(segment)
            break

        segment.data_offset = position
        if segment.length == UNKNOWN_LENGTH:
            segment.end_offset = position
            segment.complete = True
            segments.append(segment)
            break
        segment.end_offset = position + segment.length
        segment.data = stream[position:segment.end_offset]
        segment.complete = segment.end_offset <= len(stream)
        segments.append(segment)
        offset = segment.end_offset
    return segments


# SEGMENT DATA

@dataclass
class PageInfo:
    width: int
    height: int               # None when unknown
    default_pixel: int

    def supported(self):
        return self.width != 0 and self.height != 0


@dataclass
class DictionaryHeader:
    mmr: int
    template: int
    width: int
    height: int
    graymax: int

    def supported(self):
        return (self.mmr == 0 and self.template in (2, 3) and 1 <= self.width <= 16
                and 1 <= self.height <= 16 and self.graymax <= 255)


@dataclass
class RegionHeader:
    width: int
    height: int
    x: int
    y: int
    external_op: int
    mmr: int
    template: int
    enable_skip: int
    combop: int
    default_pixel: int
    grid_width: int
    grid_height: int
    grid_x: int
    grid_y: int
    step_x: int
    step_y: int

    def supported(self):
        return (self.mmr == 0 and self.template in (2, 3)
                and 1 <= self.grid_width <= 128 and 1 <= self.grid_height <= 128
                and self.external_op <= 4 and self.combop <= 4
                and self.x < PAGE_WIDTH_LIMIT and self.y < 65536
                and self.width < 65536 and self.height < 65536)


PAGE_INFO_BYTES = 19
DICTIONARY_HEADER_BYTES = 7
REGION_HEADER_BYTES = 38


def parse_page_info(data):
    width = be(data, 0, 4)
    height = be(data, 4, 4)
    flags = data[16]
    return PageInfo(
        width=min(width, PAGE_WIDTH_LIMIT),
        height=None if height == 0xFFFFFFFF else min(height, 65535),
        default_pixel=(flags >> 2) & 1,
    )


def parse_dictionary_header(data):
    flags = data[0]
    return DictionaryHeader(mmr=flags & 1, template=(flags >> 1) & 3,
                            width=data[1], height=data[2], graymax=be(data, 3, 4))


def parse_region_header(data):
    flags = data[17]
    return RegionHeader(
        width=be(data, 0, 4), height=be(data, 4, 4), x=be(data, 8, 4), y=be(data, 12, 4),
        external_op=data[16] & 7,
        mmr=flags & 1, template=(flags >> 1) & 3, enable_skip=(flags >> 3) & 1,
        combop=(flags >> 4) & 7, default_pixel=(flags >> 7) & 1,
        grid_width=be(data, 18, 4), grid_height=be(data, 22, 4),
        grid_x=be_signed(data, 26, 4), grid_y=be_signed(data, 30, 4),
        step_x=be(data, 34, 2), step_y=be(data, 36, 2),
    )


def decode_region_gray(region, dictionary, coded):
    """Gray values of a region's grid, the skip bitmap and the decision count."""
    decoder = MQDecoder(coded)
    skip = None
    if region.enable_skip:
        skip = skip_bitmap(region, dictionary.width, dictionary.height)
    bits = bits_per_gray(dictionary.count)
    gray = decode_gray_image(decoder, bits, region.grid_width, region.grid_height,
                             region.template, skip)
    return gray, skip, decoder.decisions


# EXTERNAL OPERATOR AGAINST A UNIFORM PAGE

def band_function(external_op, page_default):
    """The band value f(r) of a region pixel r over a page of uniform D:
    'copy', 'invert', 'zero' or 'one'."""
    table = {
        (OP_OR, 0): "copy", (OP_OR, 1): "one",
        (OP_AND, 0): "zero", (OP_AND, 1): "copy",
        (OP_XOR, 0): "copy", (OP_XOR, 1): "invert",
        (OP_XNOR, 0): "invert", (OP_XNOR, 1): "copy",
        (OP_REPLACE, 0): "copy", (OP_REPLACE, 1): "copy",
    }
    return table[(external_op, page_default)]


def apply_band_function(kind, value, mask):
    if kind == "copy":
        return value & mask
    if kind == "invert":
        return ~value & mask
    if kind == "zero":
        return 0
    return mask


# CHIP MODEL

@dataclass
class Event:
    bit: int
    page: int          # None when no page is active
    segment: int


@dataclass
class SegmentReport:
    index: int
    header_offset: int
    data_offset: int
    end_offset: int
    type: int
    outcome: int = OUTCOME_PROCESSED
    decisions: int = 0
    grid_cells: int = 0
    page: int = None
    reason: str = ""


@dataclass
class HalfBandReport:
    close_offset: int = 0
    decisions: int = 0
    cell_rows: int = 0
    touched: bool = False
    late: bool = False
    closed: bool = False


@dataclass
class PageReport:
    index: int
    width: int
    height: int
    default_pixel: int
    info_end: int
    end_offset: int = 0
    lines: list = field(default_factory=list)   # one int a line, bit x = pixel x
    events: int = 0
    decisions: int = 0
    cell_rows: int = 0
    half_bands: list = field(default_factory=list)


@dataclass
class ModelResult:
    stream_length: int
    segments: list
    events: list
    pages: list
    fatal: bool = False
    fatal_offset: int = 0
    decisions: int = 0
    grid_cells: int = 0
    cell_rows: int = 0
    full_cells: int = 0
    unclear_clamp: bool = False

    @property
    def event_mask(self):
        mask = 0
        for event in self.events:
            mask |= 1 << event.bit
        return mask


class _ActivePage:
    def __init__(self, report, info):
        self.report = report
        self.width = info.width
        self.height = info.height
        self.default_pixel = info.default_pixel
        self.stripe_end = None
        self.last_reached = None     # last half-band with a row of a region
        self.next_half_band = 0
        self.buffers = {}
        self.lines = {}

    def row_limit(self):
        return self.height if self.height is not None else 65536

    def half_band(self, hb):
        while len(self.report.half_bands) <= hb:
            self.report.half_bands.append(HalfBandReport())
        return self.report.half_bands[hb]

    def open(self, hb):
        if hb not in self.buffers:
            fill = mask_bits(0, self.width) if self.default_pixel else 0
            self.buffers[hb] = [fill] * HALF_BAND_LINES
        return self.buffers[hb]


class ChipModel:
    """The chip's function from a host byte stream to printed pages and
    events, with the render semantics of the specification (each region
    replaces its own rectangle, combined against the page default)."""

    def __init__(self):
        self.dictionary = None
        self.page = None
        self.result = None
        self.segment_end = 0
        self.decisions = 0
        self.cell_rows = 0

    def run(self, stream):
        stream = bytes(stream)
        segments = parse_segments(stream)
        self.result = ModelResult(stream_length=len(stream), segments=[], events=[], pages=[])
        for segment in segments:
            report = SegmentReport(segment.index, segment.header_offset, segment.data_offset,
                                   segment.end_offset, segment.type)
            self.result.segments.append(report)
            if self.page is not None:
                report.page = self.page.report.index
            self.segment_end = segment.end_offset
            if segment.length == UNKNOWN_LENGTH:
                report.outcome = OUTCOME_FATAL
                self.result.fatal = True
                self.result.fatal_offset = segment.data_offset
                self._event(EVENT_FATAL, segment.index)
                break
            if not segment.complete:
                report.outcome = OUTCOME_NO_EFFECT
                report.reason = "stream ends inside the segment"
                break
            self._segment(segment, report)
        self.result.decisions = self.decisions
        return self.result

    def _event(self, bit, segment_index):
        page = self.page.report.index if self.page is not None else None
        self.result.events.append(Event(bit, page, segment_index))
        if self.page is not None:
            self.page.report.events |= 1 << bit

    def _skip(self, report, reason):
        report.outcome = OUTCOME_SKIPPED
        report.reason = reason
        self._event(EVENT_SKIPPED, report.index)

    def _segment(self, segment, report):
        kind = segment.type
        data = segment.data
        if kind == SEG_PAGE_INFORMATION:
            if len(data) < PAGE_INFO_BYTES:
                self._skip(report, "page information too short")
                return
            info = parse_page_info(data)
            if not info.supported():
                self._skip(report, "page of width or height 0")
                return
            if self.page is not None:
                self._end_page(report.index)
            page_report = PageReport(index=len(self.result.pages), width=info.width,
                                     height=info.height, default_pixel=info.default_pixel,
                                     info_end=segment.end_offset)
            self.result.pages.append(page_report)
            self.page = _ActivePage(page_report, info)
            report.page = page_report.index
        elif kind == SEG_PATTERN_DICTIONARY:
            self._dictionary(segment, report)
        elif kind in (SEG_IMMEDIATE_HALFTONE, SEG_IMMEDIATE_LOSSLESS_HALFTONE):
            self._region(segment, report)
        elif kind == SEG_END_OF_STRIPE:
            if len(data) < 4:
                self._skip(report, "end of stripe too short")
                return
            if self.page is None:
                self._skip(report, "end of stripe without a page")
                return
            self._end_of_stripe(be(data, 0, 4))
        elif kind == SEG_END_OF_PAGE:
            if self.page is None:
                self._skip(report, "end of page without a page")
                return
            self._end_page(report.index)
        elif kind == SEG_END_OF_FILE:
            report.outcome = OUTCOME_NO_EFFECT
        else:
            self._skip(report, "unsupported segment type")
        if self.page is not None:
            self.page.report.decisions += report.decisions

    # dictionary

    def _dictionary(self, segment, report):
        data = segment.data
        self.dictionary = None
        if len(data) < DICTIONARY_HEADER_BYTES:
            self._skip(report, "dictionary header too short")
            return
        header = parse_dictionary_header(data)
        if not header.supported():
            self._skip(report, "unsupported dictionary")
            return
        decoder = MQDecoder(data[DICTIONARY_HEADER_BYTES:])
        self.dictionary = decode_pattern_dictionary(decoder, header.template, header.width,
                                                    header.height, header.graymax)
        report.decisions = decoder.decisions
        self.decisions += decoder.decisions

    # region

    def _region(self, segment, report):
        data = segment.data
        if len(data) < REGION_HEADER_BYTES:
            self._skip(report, "region header too short")
            return
        region = parse_region_header(data)
        if not region.supported():
            self._skip(report, "unsupported region")
            return
        if self.dictionary is None:
            self._skip(report, "no valid dictionary")
            return
        if self.page is None:
            self._skip(report, "no page")
            return

        gray, skip, decisions = decode_region_gray(region, self.dictionary,
                                                   data[REGION_HEADER_BYTES:])
        report.decisions = decisions
        self.decisions += decisions
        report.grid_cells = region.grid_width * region.grid_height
        self.result.grid_cells += report.grid_cells
        self._render(region, gray, report)

    def _cells(self, region, gray):
        dictionary = self.dictionary
        last = dictionary.count - 1
        cells = []
        for mg in range(region.grid_height):
            for ng in range(region.grid_width):
                x, y = cell_position(region.grid_x, region.grid_y, region.step_x,
                                     region.step_y, mg, ng)
                value = gray[mg][ng]
                cells.append((region.x + x, region.y + y, min(value, last), value > last))
        return cells

    def _render(self, region, gray, report):
        page = self.page
        dictionary = self.dictionary
        kind = band_function(region.external_op, page.default_pixel)
        fill_value = 1 if apply_band_function(kind, region.default_pixel, 1) else 0
        top = region.y
        bottom = min(region.y + region.height, page.row_limit())
        left = region.x
        right = min(region.x + region.width, page.width)
        region_mask = mask_bits(left, right)
        pattern_mask = (1 << dictionary.width) - 1
        cells = self._cells(region, gray)

        first_hb = top // HALF_BAND_LINES
        self._close_through(first_hb)
        if bottom > top:
            last_row_hb = (bottom - 1) // HALF_BAND_LINES
            if page.last_reached is None or last_row_hb > page.last_reached:
                page.last_reached = last_row_hb
        if first_hb < page.next_half_band and top < page.row_limit():
            self._event(EVENT_LATE, report.index)
            for hb in range(first_hb, page.next_half_band):
                if max(top, hb * HALF_BAND_LINES) < bottom:
                    page.half_band(hb).late = True

        clamped = False
        drawn_rows = [0] * len(cells)
        if bottom > top:
            last_hb = (bottom - 1) // HALF_BAND_LINES
            for hb in range(max(first_hb, page.next_half_band), last_hb + 1):
                buffer = page.open(hb)
                page.half_band(hb).touched = True
                band_top = hb * HALF_BAND_LINES
                row_start = max(top, band_top)
                row_stop = min(bottom, band_top + HALF_BAND_LINES)

                for line in range(row_start, row_stop):
                    index = line - band_top
                    fill = region_mask if fill_value else 0
                    buffer[index] = (buffer[index] & ~region_mask) | fill

                for number, (x, y, pattern, over) in enumerate(cells):
                    column_mask = shift_bits(pattern_mask, x) & region_mask
                    if column_mask == 0:
                        continue
                    rows = dictionary.patterns[pattern]
                    for r in range(max(0, row_start - y), min(dictionary.height, row_stop - y)):
                        line = y + r
                        index = line - band_top
                        drawn_rows[number] += 1
                        self.cell_rows += 1
                        page.report.cell_rows += 1
                        if over:
                            clamped = True
                        if kind in ("zero", "one"):
                            continue
                        band = buffer[index]
                        current = band if kind == "copy" else ~band
                        value = combine(region.combop, current, shift_bits(rows[r], x))
                        written = apply_band_function(kind, value, column_mask)
                        buffer[index] = (band & ~column_mask) | written

                if hb < last_hb:
                    self._close(hb)

        # A clamped cell that draws nothing leaves CLAMPED free, unless every
        # column it has inside the region lies at or beyond W. Such a cell
        # must not set it.
        region_columns = mask_bits(left, region.x + region.width)
        page_columns = mask_bits(0, page.width)
        full = 0
        for number, (x, y, pattern, over) in enumerate(cells):
            columns = shift_bits(pattern_mask, x) & region_mask
            if (drawn_rows[number] == dictionary.height and x >= 0
                    and columns == pattern_mask << x):
                full += 1
            inside = shift_bits(pattern_mask, x) & region_columns
            beyond_width = inside != 0 and (inside & page_columns) == 0
            if over and drawn_rows[number] == 0 and not beyond_width:
                self.result.unclear_clamp = True
        self.result.full_cells += full
        self.result.cell_rows = self.cell_rows
        if clamped:
            self._event(EVENT_CLAMPED, report.index)

    # half-bands

    def _close(self, hb):
        page = self.page
        buffer = page.open(hb)
        for index in range(HALF_BAND_LINES):
            page.lines[hb * HALF_BAND_LINES + index] = buffer[index]
        del page.buffers[hb]
        entry = page.half_band(hb)
        entry.closed = True
        entry.close_offset = self.segment_end
        entry.decisions = self.decisions
        entry.cell_rows = self.cell_rows
        page.next_half_band = hb + 1

    def _close_through(self, limit):
        page = self.page
        if page.height is not None:
            limit = min(limit, -(-page.height // HALF_BAND_LINES))
        for hb in range(page.next_half_band, limit):
            self._close(hb)

    def _end_of_stripe(self, end_row):
        page = self.page
        page.stripe_end = end_row if page.stripe_end is None else max(page.stripe_end, end_row)
        hb = page.next_half_band
        while True:
            band_last = hb * HALF_BAND_LINES + HALF_BAND_LINES - 1
            if page.height is not None:
                if hb * HALF_BAND_LINES >= page.height:
                    break
                band_last = min(band_last, page.height - 1)
            if band_last > end_row:
                break
            self._close(hb)
            hb += 1

    def _end_page(self, segment_index):
        page = self.page
        report = page.report
        if page.height is None:
            page.height = unknown_height(page.stripe_end, page.last_reached)
            report.height = page.height
        self._close_through(-(-page.height // HALF_BAND_LINES))
        report.half_bands = report.half_bands[:-(-page.height // HALF_BAND_LINES)]
        fill = mask_bits(0, page.width) if page.default_pixel else 0
        report.lines = [page.lines.get(line, fill) for line in range(page.height)]
        report.end_offset = self.segment_end
        self._event(EVENT_PAGE_DONE, segment_index)
        self.page = None


def unknown_height(stripe_end, last_reached):
    """Height of a page of unknown height at its end: the highest end row
    given by an end of stripe plus 1, else the first line of the half-band
    after the last one that a region reached, else 0."""
    if stripe_end is not None:
        return stripe_end + 1
    if last_reached is not None:
        return (last_reached + 1) * HALF_BAND_LINES
    return 0


# T.88 REFERENCE RENDERING

def render_t88(stream):
    """Pages as T.88 composes them: each region bitmap is built in its own
    buffer from HDEFPIXEL and then combined onto the page, whose pixels
    start as the page default, with the external operator. Parse rules and
    skips are the chip's, so the two agree wherever regions neither
    overlap nor arrive late."""
    pages = []
    dictionary = None
    page = None

    def finish():
        nonlocal page
        if page is None:
            return
        height = page["height"]
        if height is None:
            height = unknown_height(page["stripe_end"], page["last_reached"])
        fill = mask_bits(0, page["width"]) if page["default"] else 0
        pages.append([page["lines"].get(line, fill) for line in range(height)])
        page = None

    for segment in parse_segments(stream):
        if segment.length == UNKNOWN_LENGTH or not segment.complete:
            break
        data = segment.data
        if segment.type == SEG_PAGE_INFORMATION and len(data) >= PAGE_INFO_BYTES:
            info = parse_page_info(data)
            if not info.supported():
                continue
            finish()
            page = {"width": info.width, "height": info.height, "default": info.default_pixel,
                    "lines": {}, "stripe_end": None, "last_reached": None}
        elif segment.type == SEG_PATTERN_DICTIONARY:
            dictionary = None
            if len(data) >= DICTIONARY_HEADER_BYTES:
                header = parse_dictionary_header(data)
                if header.supported():
                    dictionary = decode_pattern_dictionary(
                        MQDecoder(data[DICTIONARY_HEADER_BYTES:]), header.template,
                        header.width, header.height, header.graymax)
        elif segment.type in (SEG_IMMEDIATE_HALFTONE, SEG_IMMEDIATE_LOSSLESS_HALFTONE):
            if len(data) < REGION_HEADER_BYTES or dictionary is None or page is None:
                continue
            region = parse_region_header(data)
            if not region.supported():
                continue
            gray, _, _ = decode_region_gray(region, dictionary, data[REGION_HEADER_BYTES:])
            if region.height > 0:
                last_row_hb = (min(region.y + region.height, 65536) - 1) // HALF_BAND_LINES
                if page["last_reached"] is None or last_row_hb > page["last_reached"]:
                    page["last_reached"] = last_row_hb
            bitmap = t88_region_bitmap(region, dictionary, gray)
            t88_combine(page, region, bitmap)
        elif segment.type == SEG_END_OF_STRIPE and page is not None and len(data) >= 4:
            end_row = be(data, 0, 4)
            page["stripe_end"] = end_row if page["stripe_end"] is None else max(page["stripe_end"], end_row)
        elif segment.type == SEG_END_OF_PAGE:
            finish()
    return pages


def t88_region_bitmap(region, dictionary, gray):
    width_mask = mask_bits(0, region.width)
    rows = [width_mask if region.default_pixel else 0 for _ in range(region.height)]
    last = dictionary.count - 1
    pattern_mask = (1 << dictionary.width) - 1
    for mg in range(region.grid_height):
        for ng in range(region.grid_width):
            x, y = cell_position(region.grid_x, region.grid_y, region.step_x, region.step_y, mg, ng)
            pattern = dictionary.patterns[min(gray[mg][ng], last)]
            columns = shift_bits(pattern_mask, x) & width_mask
            if columns == 0:
                continue
            for r in range(dictionary.height):
                if 0 <= y + r < region.height:
                    old = rows[y + r]
                    value = combine(region.combop, old, shift_bits(pattern[r], x))
                    rows[y + r] = (old & ~columns) | (value & columns)
    return rows


def t88_combine(page, region, bitmap):
    width_mask = mask_bits(0, page["width"])
    height = page["height"] if page["height"] is not None else 65536
    fill = width_mask if page["default"] else 0
    columns = shift_bits(mask_bits(0, region.width), region.x) & width_mask
    for r, row in enumerate(bitmap):
        line = region.y + r
        if line >= height:
            break
        old = page["lines"].get(line, fill)
        value = combine(region.external_op, old, shift_bits(row, region.x))
        page["lines"][line] = (old & ~columns) | (value & columns)
