#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    others = 0
    in_components = False
    declared = None
    seen = 0
    try:
        handle = open(args.def_file)
    except OSError as error:
        sys.exit(f"vt_share: {error}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            seen += 1
            master = line.split()[2]
            if PHYSICAL.match(master):
                continue
            flavour = CELL.search(master)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                others += 1

    # Taps, fill and decap have no logic Vt, so they count in neither the share nor the total.
    total = sum(counts.values())
    if declared is None or seen != declared or total == 0:
        sys.exit(f"vt_share: {args.def_file} has no complete COMPONENTS section ({seen} of {declared} read)")
    share = 100.0 * counts["SLVT"] / total
    print(f"standard cells {total}: RVT {counts['RVT']}, LVT {counts['LVT']}, SLVT {counts['SLVT']}; "
          f"{others} macros and other cells not counted")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share {share:.2f}%, limit {args.limit:.0f}%: {verdict}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
