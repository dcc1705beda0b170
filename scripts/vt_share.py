#!/usr/bin/env python3
"""SLVT share of the standard cells in an ASAP7 netlist, DEF or cell list."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "macromodule", "function", "task"):
            yield match.group(1)


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit("vt_share: no COMPONENTS section in the DEF")
    for match in re.finditer(r"-\s+\S+\s+(\S+)", section.group(1)):
        yield match.group(1)


def list_masters(text):
    for line in text.splitlines():
        for word in line.split():
            if CELL.match(word):
                yield word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="Verilog netlist (.v), DEF (.def) or a list of cell masters")
    parser.add_argument("--max", type=float, default=32.0, help="highest SLVT share in percent (default 32)")
    args = parser.parse_args()

    with open(args.file) as handle:
        text = handle.read()
    if args.file.endswith(".def"):
        masters = def_masters(text)
    elif args.file.endswith((".v", ".sv")):
        masters = verilog_masters(text)
    else:
        masters = list_masters(text)

    # Count standard cells by flavor, leaving out fill, taps and macros
    flavors = Counter()
    skipped = Counter()
    for master in masters:
        match = CELL.match(master)
        if match is None:
            skipped["macro or other"] += 1
        elif master.startswith(PHYSICAL):
            skipped["fill and tap"] += 1
        else:
            flavors[FLAVOR[match.group(2)]] += 1

    total = sum(flavors.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 standard cells in {args.file}")
    print(f"vt_share: {args.file}")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavors[flavor]:
            print(f"  {flavor:5} {flavors[flavor]:8d}  {100.0 * flavors[flavor] / total:6.2f}%")
    for kind, number in sorted(skipped.items()):
        print(f"  not counted ({kind}): {number}")
    share = 100.0 * flavors["SLVT"] / total
    verdict = "FAIL" if share > args.max else "PASS"
    print(f"vt_share: SLVT {share:.2f}% of {total} standard cells, limit {args.max:g}%: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
