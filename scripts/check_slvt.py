#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py   SLVT share of the cells of a netlist or DEF
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

SLVT_LIMIT_PCT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^(fakeregfile|fakeram)_\w+$")

# Taps, fillers and decaps carry no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def def_masters(text):
    """Masters of the COMPONENTS section, checked against its count."""
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError("no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise InputError(f"{len(masters)} components, the section states {section.group(1)}")
    return masters


def verilog_masters(text):
    """Masters of the instances of a flat netlist; every statement must be known."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "ESCAPED", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise InputError(f"{len(modules)} modules, a flat netlist has one")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 3 or not re.match(r"^\w+$", words[0]) or not words[2].startswith("("):
            raise InputError(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a flat Verilog netlist (.v) or a DEF (.def)")
    args = parser.parse_args()

    path = pathlib.Path(args.design)
    try:
        if not path.is_file():
            raise InputError("missing")
        text = path.read_text()
        masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
        unknown = sorted({master for master in masters if not CELL.match(master) and not MACRO.match(master)})
        if unknown:
            raise InputError(f"cells of no known library: {', '.join(unknown[:5])}")
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"slvt FAIL: {path}: {error}")
        return 1

    # count by flavour
    flavours = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt FAIL: {path}: no standard cells")
        return 1
    share = 100.0 * flavours["SL"] / total
    print(f"{path.name}: {total} cells without taps, fillers and decaps; "
          f"LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")

    figure = f"SLVT {flavours['SL']} of {total} cells, {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)"
    if share > SLVT_LIMIT_PCT:
        print(f"slvt FAIL: {figure}")
        return 1
    print(f"slvt PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
