#!/usr/bin/env python3
"""Spare cell share and reach of one level, from its DEF."""

import argparse
import bisect
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_ROLES = {"tiehi", "tielo"}
LEFT_OUT_CLASSES = {"BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


class CannotRun(Exception):
    pass


def read_lefs(paths):
    """Size, class and output pins of every macro, and the row site's height."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF file {path}")
        master = site = pin = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    master = {"class": "", "size": None, "outputs": set()}
                    masters[words[1]] = master
                elif words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif master is not None and words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:])
                elif master is not None and words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif master is not None and pin is not None and words[:2] == ["DIRECTION", "OUTPUT"]:
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif master is not None and words[1] in masters and masters[words[1]] is master:
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
    for name, master in masters.items():
        if master["size"] is None:
            raise CannotRun(f"LEF macro {name} has no SIZE")
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF file {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    scale = int(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, columns, lines, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(columns), int(lines), int(step_x), int(step_y)))
    if not rows:
        raise CannotRun(f"{path} has no rows")

    count, body = section(text, "COMPONENTS", path)
    components = []
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: cannot read component entry '{entry.strip()[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append({
            "name": words[1], "master": words[2],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        })
    if len(components) != count:
        raise CannotRun(f"{path}: COMPONENTS says {count}, read {len(components)}")

    _, nets = section(text, "NETS", path)
    connected = set(re.findall(r"\( (spare_\d+_\w+) (\S+) \)", nets))
    return scale, rows, components, connected


def footprint(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * scale), y + round(height * scale)


def subtract(intervals, cut):
    low, high = cut
    result = []
    for start, end in intervals:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def lower_envelope(lines):
    """Lower envelope of lines y = slope * x + offset: the lines in order and the
    x where each one takes over from the one before."""
    lines = sorted(lines, key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, offset in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (s1, o1), (s2, o2) = hull[-2], hull[-1]
            # The middle line is never lowest when the new one meets the
            # first at or before the middle one does.
            if (offset - o1) * (s1 - s2) <= (o2 - o1) * (s1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset))
    breaks = [(hull[i][1] - hull[i + 1][1]) / (hull[i + 1][0] - hull[i][0]) for i in range(len(hull) - 1)]
    return hull, breaks


def worst_on_line(centres, y, intervals):
    """Farthest point from every centre along y over the intervals, exactly:
    the squared distance is x^2 plus the lower envelope of lines, which is
    largest at an interval's end or where the nearest centre changes."""
    hull, breaks = lower_envelope([(-2.0 * cx, cx * cx + (y - cy) ** 2) for cx, cy in centres])

    def squared(x):
        index = bisect.bisect_right(breaks, x)
        slope, offset = hull[index]
        return x * x + slope * x + offset

    worst = (-1.0, None)
    for start, end in intervals:
        candidates = [start, end] + breaks[bisect.bisect_right(breaks, start):bisect.bisect_left(breaks, end)]
        for x in candidates:
            value = squared(x)
            if value > worst[0]:
                worst = (value, x)
    return math.sqrt(max(worst[0], 0.0)), worst[1]


def report(args):
    masters, sites = read_lefs(args.lef)
    scale, rows, components, connected = read_def(args.def_file)
    unknown = sorted({c["master"] for c in components} - set(masters))
    if unknown:
        raise CannotRun(f"no LEF macro for {', '.join(unknown[:5])}")

    # Areas
    cell_area = 0.0
    spare_area = 0.0
    free_area = 0.0
    groups = {}
    in_use = []
    blocks = []
    for component in components:
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            if component["place"] is None:
                raise CannotRun(f"block {component['name']} is not placed")
            blocks.append(footprint(component, masters, scale))
            continue
        if master["class"] in LEFT_OUT_CLASSES:
            continue
        spare = SPARE_NAME.match(component["name"])
        if not spare:
            cell_area += width * height
            continue
        if component["place"] is None:
            raise CannotRun(f"spare cell {component['name']} is not placed")
        number, role = spare.groups()
        spare_area += width * height
        used = role not in TIE_ROLES and any((component["name"], pin) in connected for pin in master["outputs"])
        if used:
            in_use.append(component["name"])
            continue
        free_area += width * height
        x0, y0, x1, y1 = footprint(component, masters, scale)
        groups.setdefault(int(number), []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    if cell_area <= 0:
        raise CannotRun("the level has no standard cell area")
    if not groups:
        raise CannotRun("no spare cells in the design") if spare_area == 0 else CannotRun("every spare cell is in use")

    # Middle of each group with a free cell, as the layout flow places them
    centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
               for members in groups.values()]

    # Standard cell area: the rows, less any block over them
    lines = {}
    row_area = 0.0
    for site, x, y, columns, count, step_x, step_y in rows:
        if site not in sites:
            raise CannotRun(f"no LEF site {site}")
        site_width, site_height = sites[site]
        if count != 1:
            raise CannotRun("rows of more than one line are not read")
        low, high = x, x + max(step_x, round(site_width * scale)) * columns
        top = y + round(site_height * scale)
        intervals = [(low, high)]
        for bx0, by0, bx1, by1 in blocks:
            if by0 < top and by1 > y:
                intervals = subtract(intervals, (bx0, bx1))
        if not intervals:
            continue
        row_area += sum(end - start for start, end in intervals) * (top - y) / scale ** 2
        for edge in (y, top):
            lines.setdefault(edge, []).extend(intervals)
    if not lines:
        raise CannotRun("no row is left outside the blocks")

    worst = (0.0, None)
    for y, intervals in lines.items():
        distance, x = worst_on_line(centres, y, intervals)
        if distance > worst[0]:
            worst = (distance, (x, y))
    worst_um = worst[0] / scale
    share = free_area / cell_area

    out = [
        f"spare report of {args.level} ({args.def_file})",
        f"  groups            {len(groups)} with free cells",
        f"  spare cells       {spare_area:.2f} um2, {free_area:.2f} um2 free, {len(in_use)} cells in use",
        f"  level cell area   {cell_area:.2f} um2 (without blocks, taps, fill and spares)",
        f"  row area          {row_area:.2f} um2 outside the blocks",
        f"  share             {100 * share:.2f} % free (at least {100 * args.min_share:.2f} %)",
        f"  worst distance    {worst_um:.2f} um at ({worst[1][0] / scale:.2f}, {worst[1][1] / scale:.2f})"
        f" to the middle of a group (at most {args.max_distance:.1f} um)",
    ]
    if in_use:
        out.append("  in use            " + " ".join(sorted(in_use)))
    failures = []
    if share < args.min_share:
        failures.append(f"share {100 * share:.2f} % is under {100 * args.min_share:.2f} %")
    if worst_um > args.max_distance:
        failures.append(f"a row point lies {worst_um:.2f} um from the nearest group")
    verdict = "PASS" if not failures else "FAIL (" + "; ".join(failures) + ")"
    out.append(f"spare report of {args.level}: {verdict}")
    return not failures, out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file; once for each")
    parser.add_argument("--min-share", type=float, default=0.02)
    parser.add_argument("--max-distance", type=float, default=30.0, help="um")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    try:
        passed, lines = report(args)
    except CannotRun as error:
        passed, lines = None, [f"spare report of {args.level}: FAIL, cannot run: {error}"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
    if passed is None:
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
