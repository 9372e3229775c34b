import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
for folder in ("model", "tests"):
    path = str(ROOT / folder)
    if path not in sys.path:
        sys.path.insert(0, path)

CASE_DIR = ROOT / "tests" / "cases"


def read_words(path):
    """Words of a case file the way $readmemh sees them."""
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words
