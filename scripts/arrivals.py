# ----------------------------------------------------------------------
# arrivals.py   Reader of the clock arrival tables
# ----------------------------------------------------------------------

import math
import pathlib
import re

RISING = re.compile(r"^(SDFH|DFFH|DFFASRHQN|fakeregfile_|fakeram_)")
FALLING = re.compile(r"^(SDFL|DFFL)")
MUX_PREFIX = "u_clock_mux."


class TableError(Exception):
    pass


def read_table(path):
    """Rows of one mode: dicts of pin, cell, clock, latency_ps, kind, group.

    latency_ps is None where the register's active edge does not arrive.
    """
    path = pathlib.Path(path)
    if not path.is_file():
        raise TableError(f"{path}: missing")
    header = {}
    rows = []
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# end "):
            count = line.split()[2]
            continue
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split()
        if len(fields) != 5:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        pin, cell, clocks, rise, fall = fields
        if "," in clocks:
            raise TableError(f"{path}:{number}: {pin} is reached by {clocks} in one mode")
        try:
            rise, fall = float(rise), float(fall)
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line: {line}") from None
        if RISING.match(cell):
            latency = rise
        elif FALLING.match(cell):
            latency = fall
        else:
            raise TableError(f"{path}:{number}: {cell} is no known register cell")
        rows.append({
            "pin": pin,
            "cell": cell,
            "clock": clocks,
            "latency_ps": latency if math.isfinite(latency) else None,
            "kind": "macro" if cell.startswith("fake") else "flop",
            "group": "mux" if pin.startswith(MUX_PREFIX) else "tree",
        })
    if count != str(len(rows)):
        raise TableError(f"{path}: truncated ({len(rows)} rows, trailer {count})")
    for key in ("mode", "layout", "parasitics"):
        if key not in header:
            raise TableError(f"{path}: no '{key}' line")
    return header, rows
