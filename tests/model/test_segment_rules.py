import unittest

import model_support  # noqa: F401
from jbd_model import (ChipModel, EVENT_CLAMPED, EVENT_FATAL, EVENT_LATE, EVENT_PAGE_DONE,
                       EVENT_SKIPPED, OUTCOME_FATAL, OUTCOME_SKIPPED, parse_segments)
from jbd_encoder import StreamBuilder, dictionary_header_data, make_region, segment_header

CHECKER = [[0b0101, 0b1010, 0b0101, 0b1010], [0b1111] * 4]


def events(result):
    return [(event.bit, event.segment) for event in result.events]


class Headers(unittest.TestCase):
    def test_forms(self):
        cases = [
            (5, [1, 2], False, False, 1 + 2),
            (300, [255, 299], False, False, 1 + 2 * 2),
            (70000, [65536, 69999], True, False, 1 + 2 * 4),
            (10, [1, 2, 3, 4, 5, 6], False, False, 4 + 1 + 6),
            (10, [9], False, True, 4 + 1 + 1),
        ]
        for number, referred, long_page, long_referred, middle in cases:
            header = segment_header(number, 23, 3, 11, referred, long_page, long_referred)
            self.assertEqual(len(header), 4 + 1 + middle + (4 if long_page else 1) + 4)
            segment = parse_segments(header + bytes(11))[0]
            self.assertEqual((segment.number, segment.type, segment.referred,
                              segment.page_association, segment.length),
                             (number, 23, referred, 3, 11))
            self.assertEqual(segment.long_referred_form, long_referred or len(referred) > 4)
            self.assertEqual(segment.end_offset, len(header) + 11)

    def test_page_association_above_255_takes_four_bytes(self):
        header = segment_header(1, 48, 300, 19)
        self.assertEqual(header[4] & 0x40, 0x40)
        self.assertEqual(parse_segments(header + bytes(19))[0].page_association, 300)


class Rules(unittest.TestCase):
    def page(self, **page):
        stream = StreamBuilder()
        stream.page_information(64, 24, **page)
        return stream

    def test_unknown_length_is_fatal(self):
        stream = self.page()
        stream.unknown_length(62, bytes(4))
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertTrue(result.fatal)
        self.assertEqual(result.segments[-1].outcome, OUTCOME_FATAL)
        self.assertEqual(events(result), [(EVENT_FATAL, 1)])
        self.assertEqual(len(result.segments), 2)

    def test_skipped_dictionary_invalidates(self):
        stream = self.page()
        stream.pattern_dictionary(CHECKER, 4, 4)
        stream.segment(16, dictionary_header_data(4, 4, 1, template=1) + bytes(8))
        stream.dictionary_shape = (4, 4, 2)
        stream.halftone_region(make_region(16, 4, 0, 0, 4, 1, 0, 0, 4 * 256, 0), [[1] * 4])
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertEqual(events(result), [(EVENT_SKIPPED, 2), (EVENT_SKIPPED, 3),
                                          (EVENT_PAGE_DONE, 4)])
        self.assertEqual(result.pages[0].lines, [0] * 24)

    def test_region_before_page(self):
        stream = StreamBuilder()
        stream.pattern_dictionary(CHECKER, 4, 4)
        stream.halftone_region(make_region(16, 4, 0, 0, 4, 1, 0, 0, 4 * 256, 0), [[1] * 4])
        result = ChipModel().run(stream.bytes())
        self.assertEqual(result.segments[1].outcome, OUTCOME_SKIPPED)

    def test_page_information_extra_bytes_and_width_clip(self):
        stream = StreamBuilder()
        stream.page_information(6000, 12, default_pixel=1, extra=b"\x12\x34\x56")
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertEqual(result.pages[0].width, 5120)
        self.assertEqual(result.pages[0].lines, [(1 << 5120) - 1] * 12)

    def test_clamp(self):
        stream = self.page()
        stream.pattern_dictionary(CHECKER + [[0b0011] * 4], 4, 4)
        stream.halftone_region(make_region(16, 4, 0, 0, 4, 1, 0, 0, 4 * 256, 0),
                               [[0, 1, 2, 3]])
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertIn((EVENT_CLAMPED, 2), events(result))
        self.assertEqual(result.pages[0].lines[0], 0x33F5)

    def test_no_clamp_beyond_width(self):
        stream = StreamBuilder()
        stream.page_information(40, 12)
        stream.pattern_dictionary(CHECKER + [[0b0011] * 4], 4, 4)
        stream.halftone_region(make_region(8, 4, 42, 0, 2, 1, -3 * 256, 0, 4 * 256, 0),
                               [[3, 3]])
        stream.halftone_region(make_region(8, 4, 22, 4, 2, 1, -3 * 256, 0, 4 * 256, 0),
                               [[3, 3]])
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertEqual(events(result), [(EVENT_CLAMPED, 3), (EVENT_PAGE_DONE, 4)])
        self.assertFalse(result.unclear_clamp)
        self.assertEqual(result.pages[0].lines[0:8], [0] * 4 + [0b11 << 23] * 4)

    def test_late_rows_dropped(self):
        stream = self.page()
        stream.pattern_dictionary(CHECKER, 4, 4)
        stream.halftone_region(make_region(8, 4, 0, 12, 2, 1, 0, 0, 4 * 256, 0), [[1, 1]])
        stream.halftone_region(make_region(8, 16, 16, 8, 2, 4, 0, 0, 4 * 256, 0),
                               [[1, 1]] * 4)
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertIn((EVENT_LATE, 3), events(result))
        lines = result.pages[0].lines
        self.assertEqual([line >> 16 for line in lines[8:12]], [0] * 4)
        self.assertEqual([line >> 16 for line in lines[12:24]], [0xFF] * 12)

    def test_unknown_height_from_stripes(self):
        stream = StreamBuilder()
        stream.page_information(64, 0xFFFFFFFF)
        stream.end_of_stripe(15)
        stream.end_of_stripe(29)
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertEqual(result.pages[0].height, 30)
        self.assertEqual([entry.close_offset for entry in result.pages[0].half_bands],
                         [result.segments[1].end_offset, result.segments[2].end_offset,
                          result.segments[3].end_offset])

    def test_unknown_height_from_regions(self):
        for last_band in (1, 2, 3):
            stream = StreamBuilder()
            stream.page_information(24, 0xFFFFFFFF)
            stream.pattern_dictionary(CHECKER, 4, 4)
            stream.halftone_region(make_region(8, 4, 0, 3, 2, 1, 0, 0, 4 * 256, 0), [[1, 1]])
            stream.halftone_region(make_region(8, 3, 8, 12 * last_band + 5, 2, 1, 0, 0,
                                               4 * 256, 0), [[1, 0]])
            stream.end_of_page()
            page = ChipModel().run(stream.bytes()).pages[0]
            self.assertEqual(page.height, 12 * (last_band + 1), last_band)
            self.assertEqual(len(page.half_bands), last_band + 1)
            self.assertTrue(all(entry.closed for entry in page.half_bands))

    def test_unknown_height_without_region_or_stripe(self):
        stream = StreamBuilder()
        stream.page_information(24, 0xFFFFFFFF)
        stream.end_of_page()
        self.assertEqual(ChipModel().run(stream.bytes()).pages[0].height, 0)

    def test_page_of_width_or_height_zero_skipped(self):
        for width, height in ((0, 10), (10, 0)):
            stream = StreamBuilder()
            stream.page_information(width, height)
            stream.page_information(24, 6, default_pixel=1)
            stream.end_of_page()
            result = ChipModel().run(stream.bytes())
            self.assertEqual(result.segments[0].outcome, OUTCOME_SKIPPED)
            self.assertEqual(events(result), [(EVENT_SKIPPED, 0), (EVENT_PAGE_DONE, 2)])
            self.assertEqual([(page.width, page.height) for page in result.pages], [(24, 6)])

    def test_ends_outside_a_page_skipped(self):
        stream = StreamBuilder()
        stream.end_of_stripe(5)
        stream.end_of_page()
        stream.page_information(20, 4)
        stream.end_of_page()
        stream.end_of_stripe(3)
        stream.end_of_page()
        stream.page_information(24, 6)
        for size in range(4):
            stream.segment(50, bytes(size))
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertEqual(events(result), [(EVENT_SKIPPED, 0), (EVENT_SKIPPED, 1),
                                          (EVENT_PAGE_DONE, 3), (EVENT_SKIPPED, 4),
                                          (EVENT_SKIPPED, 5), (EVENT_SKIPPED, 7),
                                          (EVENT_SKIPPED, 8), (EVENT_SKIPPED, 9),
                                          (EVENT_SKIPPED, 10), (EVENT_PAGE_DONE, 11)])
        self.assertEqual(result.pages[1].height, 6)

    def test_no_late_for_rows_below_height(self):
        stream = StreamBuilder()
        stream.page_information(40, 20)
        stream.pattern_dictionary(CHECKER, 4, 4)
        stream.halftone_region(make_region(40, 30, 0, 0, 10, 8, 0, 0, 4 * 256, 0),
                               [[1] * 10] * 8)
        stream.end_of_stripe(23)
        stream.halftone_region(make_region(40, 2, 0, 20, 10, 1, 0, 0, 4 * 256, 0), [[1] * 10])
        stream.halftone_region(make_region(40, 4, 0, 18, 10, 1, 0, 0, 4 * 256, 0), [[1] * 10])
        stream.end_of_page()
        result = ChipModel().run(stream.bytes())
        self.assertEqual(events(result), [(EVENT_LATE, 5), (EVENT_PAGE_DONE, 6)])
        self.assertTrue(result.pages[0].half_bands[1].late)


if __name__ == "__main__":
    unittest.main()
