#!/usr/bin/env python3
"""Copy of the scan description with one fault in each of its three files, for the check's bad case."""

import argparse
import re
import sys
from pathlib import Path

FILES = ("dhe_scan_cells.csv", "dhe_scan.stil", "dhe_scan.def")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the good description")
    parser.add_argument("out", type=Path, help="folder of the broken copy; OUT/broken.txt lists the broken chains")
    parser.add_argument("--swapped", type=int, default=3, help="chain whose table swaps two neighbouring flops")
    parser.add_argument("--inverted", type=int, default=11, help="chain whose STIL ScanInversion is flipped")
    parser.add_argument("--dropped", type=int, default=17, help="chain whose DEF loses one element")
    options = parser.parse_args()
    texts = {name: (options.views / name).read_text() for name in FILES}

    # Two neighbouring flops of the table trade places
    lines = texts["dhe_scan_cells.csv"].splitlines(keepends=True)
    rows = [number for number, line in enumerate(lines) if line.startswith(f"{options.swapped},") and ",flop," in line]
    if len(rows) < 200:
        sys.exit(f"break_description: chain {options.swapped} has too few flops in the table")
    first, second = rows[100], rows[101]
    head = [line.split(",") for line in (lines[first], lines[second])]
    head[0][4], head[1][4] = head[1][4], head[0][4]
    lines[first], lines[second] = ",".join(head[0]), ",".join(head[1])
    texts["dhe_scan_cells.csv"] = "".join(lines)

    # The STIL inversion of one chain flips
    pattern = re.compile(rf'(ScanChain "chain_{options.inverted}" \{{.*?ScanInversion )([01]);', re.S)
    match = pattern.search(texts["dhe_scan.stil"])
    if match is None:
        sys.exit(f"break_description: no ScanInversion of chain {options.inverted}")
    texts["dhe_scan.stil"] = pattern.sub(lambda found: f"{found[1]}{1 - int(found[2])};", texts["dhe_scan.stil"], count=1)

    # The DEF chain loses its 400th element
    lines = texts["dhe_scan.def"].splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines) if line.strip() == f"- chain_{options.dropped}"), None)
    if start is None:
        sys.exit(f"break_description: no chain_{options.dropped} in the DEF")
    ordered = next(number for number in range(start, len(lines)) if lines[number].strip() == "+ ORDERED")
    del lines[ordered + 400]
    texts["dhe_scan.def"] = "".join(lines)

    options.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (options.out / name).write_text(text)
    broken = sorted((options.swapped, options.inverted, options.dropped))
    (options.out / "broken.txt").write_text(" ".join(str(index) for index in broken) + "\n")
    print(f"broken description: chain {options.swapped} swaps two flops in the table, chain {options.inverted} "
          f"has its STIL inversion flipped, chain {options.dropped} lost an element of its DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
