"""Checks that no signal or clock net has a wire or via above Metal5.

python3 scripts/top_layer_check.py DEF [--top-layer Metal5]

Reads the NETS section of a DEF (special nets are left out) and fails if a
regular net's routing names a layer above the top layer, or a via that
reaches one. Port pins are counted apart: on this chip each signal port
stands on its bond pad on TopMetal2, which is the pad ring's, not routing.
The script fails on a DEF that it cannot read: no NETS section, or a net
statement without an end.
"""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Via names of the kit and the router: the cut layer or the layer pair comes first
VIA_ABOVE = re.compile(r"^(TopVia1|TopVia2|Via5)", re.IGNORECASE)


def sections(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        return None, None
    return int(match.group(1)), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()
    above = set(LAYERS[LAYERS.index(args.top_layer) + 1:])
    text = open(args.def_file).read()

    count, body = sections(text, "NETS")
    if body is None:
        sys.exit(f"top_layer_check: no NETS section in {args.def_file}")
    statements = [s for s in body.split(";") if s.strip()]
    if len(statements) != count:
        sys.exit(f"top_layer_check: NETS declares {count} nets, {len(statements)} read")
    bad = []
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            sys.exit(f"top_layer_check: unparsed net statement: {statement.strip()[:80]}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        hits = set()
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1] in above:
                hits.add(words[i + 1])
            elif VIA_ABOVE.match(word):
                hits.add(word)
        if hits:
            bad.append((name, sorted(hits)))

    _, pins = sections(text, "PINS")
    port_layers = {}
    if pins is not None:
        for statement in pins.split(";"):
            for layer in re.findall(r"\+ LAYER (\S+)", statement):
                port_layers[layer] = port_layers.get(layer, 0) + 1

    print(f"top_layer_check: {count} nets read, {len(bad)} with routing above {args.top_layer}")
    print(f"top_layer_check: port pins by layer (not routing): {port_layers}")
    for name, hits in bad[:20]:
        print(f"  {name}: {' '.join(hits)}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
