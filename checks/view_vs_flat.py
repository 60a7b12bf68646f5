#!/usr/bin/env python3
"""Set the top's timing through the lanes' timing views against flat timing.

view_vs_flat.tcl writes, for one corner, a table of every lane pin with the
worst setup and hold slack of the paths through it: once with each lane taken
from its timing view (VIEWS, as a chip integrator times the block) and once
with every lane in full (FLAT). Into a lane the view's figure is the check at
the pin; flat follows the path to the register inside. Out of a lane both
follow the path to its end: a register or port of the top, or the input pin
of another lane (views) and the register behind it (flat).

top_view_vs_flat.tcl writes the same table for the top's own timing view,
with the top's ports in place of lane pins ("into" then means an input port,
"out of" an output port).

The script prints, per direction and check, how many pins were compared and
the differences (views minus flat: positive where the view is optimistic),
and the pin of the largest difference each way. It fails on a missing or
unparsed file, on a table without any compared pin, on a pin that only one
table has or times, and on a view more optimistic than flat by over LIMIT
ps. A pessimistic view hides no miss, so it is reported, not judged.

Usage: view_vs_flat.py VIEWS_TSV FLAT_TSV LIMIT_PS
"""

import sys

CHECK_NAMES = {"max": "setup", "min": "hold"}
HEADER = ["direction", "pin", "side", "slack_ps", "startpoint", "endpoint"]


def read_table(path):
    """{(direction, side, pin): slack in ps or None}."""
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("input", "output") or fields[2] not in CHECK_NAMES:
                raise SystemExit(f"{path}:{number}: does not parse")
            try:
                slack = None if fields[3] == "none" else float(fields[3])
            except ValueError:
                raise SystemExit(f"{path}:{number}: slack {fields[3]} does not parse")
            slacks[(fields[0], fields[2], fields[1])] = slack
    if not slacks:
        raise SystemExit(f"{path}: no lane pin")
    return slacks


def main(arguments):
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    views = read_table(arguments[0])
    flat = read_table(arguments[1])
    limit = float(arguments[2])
    failures = []
    for key in sorted(set(views) ^ set(flat)):
        failures.append(f"{key[0]} {key[2]} ({CHECK_NAMES[key[1]]}) is in one table only")
    print(f"views: {arguments[0]}")
    print(f"flat:  {arguments[1]}")
    print(f"{'direction':<9} {'check':<6} {'pins':>5} {'compared':>8} {'untimed':>7} {'mean':>6} "
          f"{'optimistic':>10} {'pessimistic':>11}  pins of the largest differences (views, flat)")
    for side in ("max", "min"):
        for direction in ("input", "output"):
            keys = [key for key in views if key[0] == direction and key[1] == side and key in flat]
            untimed = [key for key in keys if views[key] is None and flat[key] is None]
            one_sided = [key for key in keys if (views[key] is None) != (flat[key] is None)]
            for key in one_sided:
                failures.append(f"{direction} {key[2]} ({CHECK_NAMES[side]}): views {views[key]}, flat {flat[key]}")
            compared = [(key[2], views[key], flat[key]) for key in keys
                        if views[key] is not None and flat[key] is not None]
            label = "into" if direction == "input" else "out of"
            if not compared:
                failures.append(f"{CHECK_NAMES[side]} {label} a lane: no pin compared")
                continue
            differences = [view - flat_slack for _, view, flat_slack in compared]
            most = max(compared, key=lambda row: row[1] - row[2])
            least = min(compared, key=lambda row: row[1] - row[2])
            print(f"{label:<9} {CHECK_NAMES[side]:<6} {len(keys):>5} {len(compared):>8} {len(untimed):>7} "
                  f"{sum(differences) / len(differences):>+6.2f} {max(differences):>+10.2f} "
                  f"{min(differences):>+11.2f}  {most[0]} ({most[1]:.2f}, {most[2]:.2f}); "
                  f"{least[0]} ({least[1]:.2f}, {least[2]:.2f})")
            for pin, view, flat_slack in compared:
                if view - flat_slack > limit:
                    failures.append(f"{label} {pin} ({CHECK_NAMES[side]}): views {view:.2f}, flat {flat_slack:.2f}")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        raise SystemExit(f"view_vs_flat: {len(failures)} failures, limit {limit} ps")
    print(f"view_vs_flat: no timed lane pin's view is over {limit} ps more optimistic than flat")


if __name__ == "__main__":
    main(sys.argv[1:])
