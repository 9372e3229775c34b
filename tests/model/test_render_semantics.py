import random
import unittest

import model_support  # noqa: F401
from jbd_model import (ChipModel, EVENT_LATE, HALF_BAND_LINES, OP_XOR, band_function,
                       render_t88)
from jbd_encoder import StreamBuilder, make_region


def random_region(rnd, page_width, page_height, pattern_width, pattern_height, count):
    width = rnd.randint(1, page_width)
    height = rnd.randint(1, min(30, page_height))
    x = rnd.randint(0, page_width + 10)
    y = rnd.randint(0, page_height + 4)
    pitch = rnd.randint(max(1, pattern_width // 2), pattern_width + 4)
    skew = rnd.randint(0, 3 * 256) if rnd.random() < 0.5 else 0
    grid_width = min(128, width // pitch + rnd.randint(1, 4))
    grid_height = min(128, height // pitch + rnd.randint(1, 4))
    region = make_region(width, height, x, y, grid_width, grid_height,
                         rnd.randint(-6 * 256, 2 * 256), rnd.randint(-6 * 256, 2 * 256),
                         pitch * 256 + rnd.randint(0, 255), skew,
                         external_op=rnd.randint(0, 4), combop=rnd.randint(0, 4),
                         default_pixel=rnd.randint(0, 1), template=rnd.choice((2, 3)),
                         enable_skip=rnd.randint(0, 1))
    gray = [[rnd.randint(0, count - 1) for _ in range(grid_width)] for _ in range(grid_height)]
    return region, gray


def overlaps(first, second):
    return (first.x < second.x + second.width and second.x < first.x + first.width
            and first.y < second.y + second.height and second.y < first.y + first.height)


def random_stream(rnd, allow_overlap=False):
    stream = StreamBuilder(first_number=rnd.choice((0, 200, 65500, 1 << 20)))
    page_width = rnd.randint(20, 300)
    page_height = rnd.randint(1, 60)
    stream.page_information(page_width, page_height, default_pixel=rnd.randint(0, 1))
    pattern_width, pattern_height = rnd.randint(1, 16), rnd.randint(1, 16)
    count = rnd.randint(1, 40)
    patterns = [[rnd.getrandbits(pattern_width) for _ in range(pattern_height)]
                for _ in range(count)]
    stream.pattern_dictionary(patterns, pattern_width, pattern_height,
                              template=rnd.choice((2, 3)))
    placed = []
    open_band = 0
    for _ in range(rnd.randint(1, 6)):
        region, gray = random_region(rnd, page_width, page_height, pattern_width,
                                     pattern_height, count)
        if region.y // HALF_BAND_LINES < open_band:
            continue
        if not allow_overlap and any(overlaps(region, other) for other in placed):
            continue
        placed.append(region)
        stream.halftone_region(region, gray)
        last_row = min(region.y + region.height, page_height) - 1
        open_band = max(open_band, region.y // HALF_BAND_LINES, last_row // HALF_BAND_LINES)
    stream.end_of_page()
    return stream.bytes(), placed


class ChipAgainstT88(unittest.TestCase):
    def test_band_function_matches_operators(self):
        for external_op in range(5):
            for page_default in (0, 1):
                kind = band_function(external_op, page_default)
                for pixel in (0, 1):
                    page = [page_default | pixel, page_default & pixel, page_default ^ pixel,
                            1 - (page_default ^ pixel), pixel][external_op]
                    band = {"copy": pixel, "invert": 1 - pixel, "zero": 0, "one": 1}[kind]
                    self.assertEqual(band, page, (external_op, page_default, pixel))

    def test_agree_without_overlap(self):
        rnd = random.Random(7)
        for trial in range(40):
            stream, _ = random_stream(rnd)
            result = ChipModel().run(stream)
            self.assertFalse(any(event.bit == EVENT_LATE for event in result.events), trial)
            self.assertEqual([page.lines for page in result.pages], render_t88(stream), trial)

    def test_overlap_is_seen(self):
        stream = StreamBuilder()
        stream.page_information(64, 12)
        stream.pattern_dictionary([[0xF] * 4, [0x9] * 4], 4, 4)
        for x in (0, 8):
            stream.halftone_region(make_region(24, 8, x, 0, 6, 2, 0, 0, 4 * 256, 0,
                                               external_op=OP_XOR, default_pixel=1),
                                   [[1] * 6, [0] * 6])
        stream.end_of_page()
        chip = ChipModel().run(stream.bytes()).pages[0].lines
        reference = render_t88(stream.bytes())[0]
        self.assertNotEqual(chip, reference)
        # outside the shared columns 8..23 the two agree
        outside = ~(((1 << 16) - 1) << 8)
        self.assertEqual([line & outside for line in chip],
                         [line & outside for line in reference])


if __name__ == "__main__":
    unittest.main()
