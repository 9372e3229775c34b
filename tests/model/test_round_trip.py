import random
import unittest

import model_support  # noqa: F401
from jbd_model import (MQDecoder, decode_generic, decode_pattern_dictionary,
                       decode_region_gray, Dictionary, parse_region_header, skip_bitmap,
                       DICTIONARY_HEADER_BYTES, REGION_HEADER_BYTES)
from jbd_encoder import (MQEncoder, encode_generic, halftone_region_data, make_region,
                         pattern_dictionary_data)


def random_bitmap(rnd, width, height, density):
    return [bytes(1 if rnd.random() < density else 0 for _ in range(width))
            for _ in range(height)]


class GenericRegion(unittest.TestCase):
    def test_random_bitmaps(self):
        rnd = random.Random(1)
        for trial in range(60):
            width = rnd.randint(1, 90)
            height = rnd.randint(1, 24)
            template = rnd.choice((2, 3))
            if rnd.random() < 0.5:
                at = (rnd.randint(-16, -1), 0)
            else:
                at = (rnd.randint(-20, 20), rnd.randint(-6, -1))
            rows = random_bitmap(rnd, width, height, rnd.random())
            skip = random_bitmap(rnd, width, height, 0.3) if trial % 3 == 0 else None

            encoder = MQEncoder()
            encode_generic(encoder, rows, template, at, skip)
            decoder = MQDecoder(encoder.flush())
            decoded = decode_generic(decoder, width, height, template, at, skip)

            expected = [bytes(0 if skip and skip[y][x] else rows[y][x] for x in range(width))
                        for y in range(height)]
            self.assertEqual(decoded, expected, trial)
            self.assertEqual(decoder.decisions, encoder.decisions)

    def test_mismatched_template_fails(self):
        rnd = random.Random(2)
        rows = random_bitmap(rnd, 40, 12, 0.4)
        encoder = MQEncoder()
        encode_generic(encoder, rows, 2, (2, -1))
        decoded = decode_generic(MQDecoder(encoder.flush()), 40, 12, 3, (2, -1))
        self.assertNotEqual(decoded, rows)

    def test_non_causal_at_refused(self):
        with self.assertRaises(ValueError):
            decode_generic(MQDecoder(b""), 8, 2, 2, (1, 0))


class Dictionaries(unittest.TestCase):
    def test_pattern_dictionary(self):
        rnd = random.Random(3)
        for width, height, count, template in ((16, 16, 64, 2), (1, 5, 7, 3), (5, 3, 256, 2),
                                               (16, 1, 2, 3), (3, 2, 1, 2)):
            patterns = [[rnd.getrandbits(width) for _ in range(height)] for _ in range(count)]
            data, decisions = pattern_dictionary_data(patterns, width, height, template)
            decoder = MQDecoder(data[DICTIONARY_HEADER_BYTES:])
            dictionary = decode_pattern_dictionary(decoder, template, width, height, count - 1)
            self.assertEqual(dictionary.patterns, patterns)
            self.assertEqual(decoder.decisions, decisions)
            self.assertEqual(decisions, width * height * count)


class GrayImages(unittest.TestCase):
    def test_gray_planes_with_and_without_skip(self):
        rnd = random.Random(4)
        for trial in range(12):
            count = rnd.choice((1, 2, 3, 17, 64, 65, 200, 256))
            width, height = rnd.randint(1, 16), rnd.randint(1, 16)
            grid_width, grid_height = rnd.randint(1, 20), rnd.randint(1, 12)
            region = make_region(rnd.randint(1, 120), rnd.randint(1, 60), 0, 0,
                                 grid_width, grid_height,
                                 rnd.randint(-40 * 256, 10 * 256), rnd.randint(-40 * 256, 10 * 256),
                                 rnd.randint(256, 20 * 256), rnd.randint(0, 8 * 256),
                                 template=rnd.choice((2, 3)), enable_skip=trial % 2)
            gray = [[rnd.randint(0, count - 1) for _ in range(grid_width)]
                    for _ in range(grid_height)]
            data, decisions = halftone_region_data(region, gray, width, height, count)
            header = parse_region_header(data)
            self.assertEqual(header, region)
            dictionary = Dictionary(width, height, [[0] * height] * count)
            decoded, skip, decoded_decisions = decode_region_gray(header, dictionary,
                                                                  data[REGION_HEADER_BYTES:])
            self.assertEqual(decoded_decisions, decisions)
            for mg in range(grid_height):
                for ng in range(grid_width):
                    if skip is not None and skip[mg][ng]:
                        self.assertEqual(decoded[mg][ng], 0)
                    else:
                        self.assertEqual(decoded[mg][ng], gray[mg][ng], (trial, mg, ng))

    def test_skip_rule(self):
        region = make_region(100, 40, 0, 0, 4, 1, -20 * 256, 0, 40 * 256, 0)
        # cells at x = -20, 20, 60, 100 with 16-pixel patterns
        self.assertEqual(skip_bitmap(region, 16, 16), [bytes([1, 0, 0, 1])])
        self.assertEqual(skip_bitmap(region, 21, 16), [bytes([0, 0, 0, 1])])


if __name__ == "__main__":
    unittest.main()
