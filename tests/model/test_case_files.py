import shutil
import tempfile
import unittest
import pathlib

from model_support import CASE_DIR, read_words
import gen_cases
from jbd_model import ChipModel

NAMES = [entry[0] for entry in gen_cases.CASES]


def case_problems(directory, name):
    """Check one case the way a testbench reads it: replay its stream
    through the model and compare the words in the case files."""
    directory = pathlib.Path(directory)
    problems = []
    stream = bytes(read_words(directory / f"{name}.stream.hex"))
    meta = read_words(directory / f"{name}.meta.hex")
    raster = read_words(directory / f"{name}.raster.hex")
    segments = read_words(directory / f"{name}.segments.hex")
    events = read_words(directory / f"{name}.events.hex")
    result = ChipModel().run(stream)

    if meta[0] != gen_cases.FORMAT_TAG:
        problems.append("format tag")
    if len(meta) != 16 + 16 * gen_cases.MAX_PAGES:
        problems.append("meta size")
    if meta[1] != len(stream) or meta[2] != len(result.pages):
        problems.append("stream length or page count")
    if meta[5] != result.event_mask or meta[8] != result.decisions:
        problems.append("events or decisions")
    if meta[12] * 8 != len(segments) or meta[13] != len(events) or meta[14] != len(raster):
        problems.append("file sizes")

    for page in result.pages:
        base = 16 + 16 * page.index
        width, height, words_per_line, first = meta[base], meta[base + 1], meta[base + 2], meta[base + 4]
        if (width, height) != (page.width, page.height):
            problems.append(f"page {page.index} size")
            continue
        for line in range(height):
            for x in range(width):
                word = raster[first + line * words_per_line + x // 64]
                if (word >> (x % 64)) & 1 != (page.lines[line] >> x) & 1:
                    problems.append(f"page {page.index} line {line} pixel {x}")
                    break
        for line in range(height):
            for word in range(words_per_line):
                if raster[first + line * words_per_line + word] >> min(64, width - 64 * word):
                    problems.append(f"page {page.index} line {line} bits past the width")
    return problems


class Cases(unittest.TestCase):
    def test_committed_files_are_current(self):
        problems = gen_cases.compare_directory(gen_cases.generate(), CASE_DIR)
        self.assertEqual(problems, [])

    def test_cases_replay(self):
        for name in NAMES:
            self.assertEqual(case_problems(CASE_DIR, name), [], name)

    def test_corrupted_case_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder)
            for path in CASE_DIR.glob("workload.*"):
                shutil.copy(path, copy / path.name)
            raster = copy / "workload.raster.hex"
            lines = raster.read_text().splitlines(keepends=True)
            # file line 40 is raster word 39: page line 6, word 3
            lines[40] = f"{int(lines[40], 16) ^ (1 << 17):016x}\n"
            raster.write_text("".join(lines))
            self.assertIn("page 0 line 6 pixel 209", case_problems(copy, "workload"))
            self.assertIn("differs: workload.raster.hex",
                          gen_cases.compare_directory(
                              {"workload.raster.hex": (CASE_DIR / "workload.raster.hex").read_text()},
                              copy))

    def test_committed_size(self):
        total = sum(path.stat().st_size for path in CASE_DIR.iterdir())
        self.assertLess(total, 2 * 1024 * 1024)

    def test_figures(self):
        rate = read_words(CASE_DIR / "rate.meta.hex")
        segments = read_words(CASE_DIR / "rate.segments.hex")
        busiest = rate[15]
        self.assertGreaterEqual(segments[8 * busiest + 5], 50000)
        self.assertGreaterEqual(rate[11], 100)


if __name__ == "__main__":
    unittest.main()
