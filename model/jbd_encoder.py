from jbd_model import (
    CONTEXT_COUNT, QE_TABLE, RegionHeader, UNKNOWN_LENGTH, bits_per_gray, generic_region_walk,
    skip_bitmap,
    SEG_END_OF_FILE, SEG_END_OF_PAGE, SEG_END_OF_STRIPE, SEG_IMMEDIATE_LOSSLESS_HALFTONE,
    SEG_PAGE_INFORMATION, SEG_PATTERN_DICTIONARY,
)


# MQ ENCODER

class MQEncoder:
    """T.88 Annex E encoder. The byte in front of the first output byte is
    a dummy that a carry may reach but that is never emitted."""

    def __init__(self):
        self.index = [0] * CONTEXT_COUNT
        self.mps = [0] * CONTEXT_COUNT
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.buffer = [0]
        self.decisions = 0

    def _byte_out(self):
        if self.buffer[-1] == 0xFF:
            self.buffer.append(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self.buffer.append(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.buffer[-1] += 1
            if self.buffer[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                self.buffer.append(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # bit 27 is the carry already added above, so it is dropped
                self.buffer.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def encode(self, cx, decision):
        self.decisions += 1
        qe, next_mps, next_lps, switch = QE_TABLE[self.index[cx]]
        self.a -= qe
        if decision == self.mps[cx]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[cx] = next_mps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[cx] ^= 1
            self.index[cx] = next_lps
        self._renormalize()

    def flush(self):
        # SETBITS, two byte-outs, then the 0xFFAC marker that ends T.88 coded data
        limit = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= limit:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        out = bytearray(self.buffer[1:])
        if not out or out[-1] != 0xFF:
            out.append(0xFF)
        out.append(0xAC)
        return bytes(out)


def encode_generic(encoder, rows, template, at, skip=None):
    """Encode a bitmap given as rows of 0/1 pixels."""
    height = len(rows)
    width = len(rows[0]) if height else 0

    def pixel(cx, x, y):
        value = 1 if rows[y][x] else 0
        encoder.encode(cx, value)
        return value

    generic_region_walk(width, height, template, at, skip, pixel)


# SEGMENT HEADERS

def segment_header(number, kind, page, length, referred=(), long_page=None,
                   long_referred=False, retain=0):
    """A T.88 segment header. long_page None picks the 4-byte page
    association only when the page number needs it."""
    out = bytearray(number.to_bytes(4, "big"))
    if long_page is None:
        long_page = page > 255
    out.append((kind & 0x3F) | (0x40 if long_page else 0))
    count = len(referred)
    if long_referred or count > 4:
        out += ((7 << 29) | count).to_bytes(4, "big")
        retain_bytes = (count + 8) // 8
        out += (retain & ((1 << (8 * retain_bytes)) - 1)).to_bytes(retain_bytes, "little")
    else:
        out.append((count << 5) | (retain & 0x1F))
    if number <= 256:
        size = 1
    elif number <= 65536:
        size = 2
    else:
        size = 4
    for value in referred:
        out += value.to_bytes(size, "big")
    out += page.to_bytes(4 if long_page else 1, "big")
    out += length.to_bytes(4, "big")
    return bytes(out)


# SEGMENT DATA

def page_information_data(width, height, default_pixel=0, resolution=600, striping=0,
                          extra=b""):
    flags = (default_pixel & 1) << 2
    return (width.to_bytes(4, "big") + height.to_bytes(4, "big")
            + resolution.to_bytes(4, "big") + resolution.to_bytes(4, "big")
            + bytes([flags]) + striping.to_bytes(2, "big") + extra)


def dictionary_header_data(width, height, graymax, template=2, mmr=0):
    return bytes([(mmr & 1) | (template & 3) << 1, width, height]) + graymax.to_bytes(4, "big")


def collective_bitmap(patterns, width, height):
    rows = []
    for r in range(height):
        row = bytearray(width * len(patterns))
        for n, pattern in enumerate(patterns):
            for c in range(width):
                row[n * width + c] = (pattern[r] >> c) & 1
        rows.append(bytes(row))
    return rows


def pattern_dictionary_data(patterns, width, height, template=2):
    """Header and coded collective bitmap; patterns[n][row] is an int with
    bit c = column c."""
    encoder = MQEncoder()
    encode_generic(encoder, collective_bitmap(patterns, width, height), template, (-width, 0))
    data = dictionary_header_data(width, height, len(patterns) - 1, template) + encoder.flush()
    return data, encoder.decisions


def region_header_data(region, colour_flags=0):
    flags = ((region.mmr & 1) | (region.template & 3) << 1 | (region.enable_skip & 1) << 3
             | (region.combop & 7) << 4 | (region.default_pixel & 1) << 7)
    return (region.width.to_bytes(4, "big") + region.height.to_bytes(4, "big")
            + region.x.to_bytes(4, "big") + region.y.to_bytes(4, "big")
            + bytes([(region.external_op & 7) | (colour_flags & 0xF8), flags])
            + region.grid_width.to_bytes(4, "big") + region.grid_height.to_bytes(4, "big")
            + region.grid_x.to_bytes(4, "big", signed=True)
            + region.grid_y.to_bytes(4, "big", signed=True)
            + region.step_x.to_bytes(2, "big") + region.step_y.to_bytes(2, "big"))


def gray_planes(gray, bits, skip):
    """Gray-coded bit-planes, most significant first, zero at skipped cells."""
    planes = []
    for plane in reversed(range(bits)):
        rows = []
        for mg, gray_row in enumerate(gray):
            row = bytearray(len(gray_row))
            for ng, value in enumerate(gray_row):
                if skip is not None and skip[mg][ng]:
                    continue
                row[ng] = ((value >> plane) ^ (value >> (plane + 1))) & 1
            rows.append(bytes(row))
        planes.append(rows)
    return planes


def halftone_region_data(region, gray, pattern_width, pattern_height, pattern_count):
    """Header and coded gray image of a region; gray[mg][ng]."""
    skip = skip_bitmap(region, pattern_width, pattern_height) if region.enable_skip else None
    encoder = MQEncoder()
    for plane in gray_planes(gray, bits_per_gray(pattern_count), skip):
        encode_generic(encoder, plane, region.template, (2, -1), skip)
    return region_header_data(region) + encoder.flush(), encoder.decisions


def make_region(width, height, x, y, grid_width, grid_height, grid_x, grid_y, step_x, step_y,
                external_op=0, combop=0, default_pixel=0, template=2, enable_skip=0, mmr=0):
    return RegionHeader(width=width, height=height, x=x, y=y, external_op=external_op,
                        mmr=mmr, template=template, enable_skip=enable_skip, combop=combop,
                        default_pixel=default_pixel, grid_width=grid_width,
                        grid_height=grid_height, grid_x=grid_x, grid_y=grid_y,
                        step_x=step_x, step_y=step_y)


# STREAM BUILDER

class StreamBuilder:
    """Writes a sequential JBIG2 stream. Segment numbers count up from
    first_number; header forms can be chosen per segment."""

    def __init__(self, first_number=0, page=1):
        self.stream = bytearray()
        self.number = first_number
        self.page_number = page
        self.dictionary_number = None
        self.dictionary_shape = None
        self.decisions = 0

    def segment(self, kind, data, referred=(), long_page=None, long_referred=False,
                length=None, page=None, number=None):
        if number is not None:
            self.number = number
        if page is None:
            page = self.page_number
        if length is None:
            length = len(data)
        self.stream += segment_header(self.number, kind, page, length, referred, long_page,
                                      long_referred, retain=1)
        self.stream += data
        self.number += 1
        return self.number - 1

    def page_information(self, width, height, default_pixel=0, extra=b"", **header):
        return self.segment(SEG_PAGE_INFORMATION,
                            page_information_data(width, height, default_pixel, extra=extra),
                            **header)

    def pattern_dictionary(self, patterns, width, height, template=2, **header):
        data, decisions = pattern_dictionary_data(patterns, width, height, template)
        self.decisions += decisions
        self.dictionary_number = self.segment(SEG_PATTERN_DICTIONARY, data, **header)
        self.dictionary_shape = (width, height, len(patterns))
        return self.dictionary_number

    def halftone_region(self, region, gray, kind=SEG_IMMEDIATE_LOSSLESS_HALFTONE, **header):
        width, height, count = self.dictionary_shape
        data, decisions = halftone_region_data(region, gray, width, height, count)
        self.decisions += decisions
        referred = header.pop("referred", None)
        if referred is None:
            referred = [self.dictionary_number] if self.dictionary_number is not None else []
        return self.segment(kind, data, referred=referred, **header)

    def end_of_stripe(self, end_row, **header):
        return self.segment(SEG_END_OF_STRIPE, end_row.to_bytes(4, "big"), **header)

    def end_of_page(self, **header):
        return self.segment(SEG_END_OF_PAGE, b"", **header)

    def end_of_file(self, **header):
        return self.segment(SEG_END_OF_FILE, b"", page=0, **header)

    def unknown_length(self, kind, data, **header):
        return self.segment(kind, data, length=UNKNOWN_LENGTH, **header)

    def raw(self, data):
        self.stream += data

    def bytes(self):
        return bytes(self.stream)
