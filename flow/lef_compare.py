#!/usr/bin/env python3
# ============================================================================
# lef_compare.py   An abstract against the frozen one, shape by shape
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def shapes(text):
    """Counter of (section, layer, rectangle) over the macro's pins and obstructions."""
    found = Counter()
    section, layer = None, None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = f"pin {words[1]}"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "END" and len(words) == 1 and section == "obstruction":
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            found[(section, layer, " ".join(words[1:5]))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("new")
    arguments = parser.parse_args()

    texts = []
    for path in (arguments.frozen, arguments.new):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"{path} is missing or empty")
            print("LEF FAIL")
            return 1
        texts.append(Path(path).read_text())
    before, after = (shapes(text) for text in texts)
    if not before or not any(section == "obstruction" for section, _, _ in before):
        print(f"{arguments.frozen}: no pin or obstruction shapes read")
        print("LEF FAIL")
        return 1

    # Counts of each layer's obstruction rectangles, the own metal among them
    print(f"{'layer':6s} {'frozen':>8s} {'new':>8s}")
    layers = sorted({layer for section, layer, _ in before + after if section == "obstruction"})
    for layer in layers:
        count = [sum(number for (section, other, _), number in side.items() if section == "obstruction" and other == layer)
                 for side in (before, after)]
        print(f"{layer:6s} {count[0]:8d} {count[1]:8d}")
    pins = [len({section for section, _, _ in side if section.startswith("pin ")}) for side in (before, after)]
    print(f"{'pins':6s} {pins[0]:8d} {pins[1]:8d}")

    gone, new = before - after, after - before
    for words, differences in (("only in the frozen abstract", gone), ("only in the new abstract", new)):
        for (section, layer, rectangle), number in sorted(differences.items())[:20]:
            print(f"{words}: {section} {layer} RECT {rectangle} ({number})")
    if gone or new:
        print(f"{sum(gone.values())} shapes gone, {sum(new.values())} shapes new")
        print("LEF FAIL")
        return 1
    if texts[0] != texts[1]:
        lines = [pair for pair in zip(texts[0].splitlines(), texts[1].splitlines()) if pair[0] != pair[1]]
        print(f"same shapes, but the text differs, first at: {lines[0] if lines else 'the length'}")
        print("LEF FAIL")
        return 1
    print("LEF PASS: the abstract equals the frozen one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
