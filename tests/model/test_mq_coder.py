import unittest

import model_support  # noqa: F401
from jbd_model import MQDecoder, QE_TABLE
from jbd_encoder import MQEncoder

# T.88 Annex H.2: 256 decisions in one context and the coded bytes they give
H2_DECISIONS = bytes.fromhex(
    "00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
H2_CODED = bytes.fromhex(
    "84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADFFFAC")


def bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


class QeTable(unittest.TestCase):
    def test_size_and_spot_entries(self):
        self.assertEqual(len(QE_TABLE), 47)
        expected = {0: (0x5601, 1, 1, 1), 5: (0x0221, 38, 33, 0), 6: (0x5601, 7, 6, 1),
                    13: (0x1601, 29, 21, 0), 14: (0x5601, 15, 14, 1),
                    29: (0x1101, 30, 27, 0), 39: (0x0085, 40, 37, 0),
                    45: (0x0001, 45, 43, 0), 46: (0x5601, 46, 46, 0)}
        for index, entry in expected.items():
            self.assertEqual(QE_TABLE[index], entry, index)

    def test_structure(self):
        self.assertEqual([i for i, entry in enumerate(QE_TABLE) if entry[3]], [0, 6, 14])
        for qe, next_mps, next_lps, _ in QE_TABLE:
            self.assertTrue(0 < qe <= 0x5601)
            self.assertTrue(0 <= next_mps < 47 and 0 <= next_lps < 47)


class KnownAnswer(unittest.TestCase):
    def test_encoder_gives_h2_bytes(self):
        encoder = MQEncoder()
        for decision in bits(H2_DECISIONS):
            encoder.encode(0, decision)
        self.assertEqual(encoder.flush(), H2_CODED)

    def test_decoder_reads_h2_bytes(self):
        decoder = MQDecoder(H2_CODED)
        self.assertEqual([decoder.decode(0) for _ in range(256)], bits(H2_DECISIONS))
        self.assertEqual(decoder.decisions, 256)

    def test_hand_trace(self):
        # INITDEC on 84 C7 gives C = 0x3D9C0000, CT = 1. Decision 1: LPS
        # side with exchange (MPS), state 0 -> 1. Decision 2: MPS exchange,
        # byte 3B read during RENORMD. Decision 3: MPS without renormalization.
        decoder = MQDecoder(H2_CODED)
        self.assertEqual((decoder.a, decoder.c, decoder.ct), (0x8000, 0x3D9C0000, 1))
        trace = []
        for _ in range(3):
            decision = decoder.decode(0)
            trace.append((decision, decoder.a, decoder.c, decoder.ct, decoder.index[0]))
        self.assertEqual(trace, [(0, 0xAC02, 0x273A0000, 0, 1),
                                 (0, 0xF002, 0x4E758800, 7, 2),
                                 (0, 0xD801, 0x4E758800, 7, 2)])

    def test_marker_pair_at_initdec(self):
        # FF 8F: BYTEIN adds 0xFE00 - 0x11E00, which wraps C to 0xFFFFE000,
        # so Chigh is 0xFFF0 after the shift and the first decision takes
        # the LPS side with exchange (MPS). FF 80 wraps the same way.
        decoder = MQDecoder(bytes.fromhex("FF8FFF90"))
        self.assertEqual((decoder.a, decoder.c, decoder.ct, decoder.position),
                         (0x8000, 0xFFF00000, 0, 1))
        self.assertEqual(decoder.decode(0), 0)
        self.assertEqual((decoder.a, decoder.c, decoder.ct, decoder.index[0]),
                         (0xAC02, 0xABE20000, 7, 1))
        decoder = MQDecoder(bytes.fromhex("FF80"))
        self.assertEqual(decoder.c, 0xFFFF0000)
        self.assertEqual(MQDecoder(bytes.fromhex("FF7F")).c, 0)

    def test_marker_pair_later_in_field(self):
        # In context 0, C is 0 when the 17th decision's RENORMD reads FF 82.
        # BYTEIN adds 0xFE00 - 0x10400, which wraps C to 0xFFFFFA00, so the
        # 18th decision takes the upper interval and gives 1. A register
        # that kept the borrow would give 0 there.
        decoder = MQDecoder(bytes.fromhex("04FF87FF823B"))
        self.assertEqual([decoder.decode(0) for _ in range(17)],
                         [0, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0])
        self.assertEqual((decoder.a, decoder.c, decoder.ct, decoder.position, decoder.index[0]),
                         (0xB8B4, 0xFFFFE800, 5, 4, 14))
        self.assertEqual(decoder.decode(0), 1)
        self.assertEqual((decoder.a, decoder.c), (0xAC02, 0x3A99D000))

    def test_reads_past_end_as_ff(self):
        short = MQDecoder(H2_CODED[:10])
        padded = MQDecoder(H2_CODED[:10] + b"\xff" * 40)
        self.assertEqual([short.decode(0) for _ in range(256)],
                         [padded.decode(0) for _ in range(256)])
        self.assertLessEqual(short.position, 10)

    def test_wrong_bytes_fail(self):
        corrupted = bytearray(H2_CODED)
        corrupted[5] ^= 0x10
        decoder = MQDecoder(bytes(corrupted))
        self.assertNotEqual([decoder.decode(0) for _ in range(256)], bits(H2_DECISIONS))


if __name__ == "__main__":
    unittest.main()
