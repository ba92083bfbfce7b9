# -----------------------------------------------------------------------------
# feed_pattern.py : chip feed contacts against the block's M9 straps
# -----------------------------------------------------------------------------

import argparse
import re
import sys


# =============================================================================
# Layout
# =============================================================================

def read_layout(def_file, layer):
    """Die, core and the layer's stripes of VDD and VSS from a routed DEF."""
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        sys.exit(f"{def_file}: no UNITS, DIEAREA or SPECIALNETS section")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        sys.exit(f"{def_file}: no ROW lines")
    height = 0.27
    core = [min(int(x) for x, _, _, _ in rows) / dbu,
            min(int(y) for _, y, _, _ in rows) / dbu,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / dbu,
            max(int(y) for _, y, _, _ in rows) / dbu + height]

    straps = {}
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", special.group(1), re.M | re.S):
        if net not in ("VDD", "VSS"):
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, body):
            x1 = x0 if x1 == "*" else x1
            if x0 != x1:
                continue
            half = int(width) / 2
            straps.setdefault(net, []).append(((int(x0) - half) / dbu, (int(x0) + half) / dbu,
                                               min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{def_file}: no {layer} stripes of {net}")
    return die, core, straps


# =============================================================================
# Pattern
# =============================================================================

def contacts(offset, die, pitch, size):
    """Contact centres and nets of the checkerboard over the die, in every direction from the first one."""
    ox, oy = offset
    reach = size / 2
    first_i = int((die[0] - reach - ox) // pitch) - 1
    last_i = int((die[2] + reach - ox) // pitch) + 1
    first_j = int((die[1] - reach - oy) // pitch) - 1
    last_j = int((die[3] + reach - oy) // pitch) + 1
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            x, y = ox + i * pitch, oy + j * pitch
            if die[0] < x + reach and x - reach < die[2] and die[1] < y + reach and y - reach < die[3]:
                yield x, y, "VDD" if (i + j) % 2 == 0 else "VSS"


def feed_points(offset, die, straps, pitch, size, step):
    """Feed points on each strap whose centre line lies under a contact of its net."""
    points = {"VDD": [], "VSS": []}
    fed = {"VDD": 0, "VSS": 0}
    reach = size / 2
    for x, y, net in contacts(offset, die, pitch, size):
        for left, right, bottom, top in straps[net]:
            centre = (left + right) / 2
            if not abs(centre - x) < reach:
                continue
            along = [y - reach + step / 2 + k * step for k in range(int(size / step))]
            on_strap = [point for point in along
                        if bottom + step / 2 <= point <= top - step / 2]
            if on_strap:
                fed[net] += 1
                points[net] += [(centre, point) for point in on_strap]
    return fed, points


# =============================================================================
# Commands
# =============================================================================

def period_offsets(arguments):
    """Offsets of the first VDD contact over one period of the checkerboard."""
    for ix in range(int(round(2 * arguments.pitch / arguments.resolution))):
        for iy in range(int(round(arguments.pitch / arguments.resolution_y))):
            yield round(ix * arguments.resolution, 3), round(iy * arguments.resolution_y, 3)


def survey(arguments, die, straps):
    results = []
    for offset in period_offsets(arguments):
        fed, points = feed_points(offset, die, straps, arguments.pitch, arguments.contact, arguments.step)
        results.append((offset, fed, points))
    return results


def count(arguments, die, straps):
    """Fed straps at each offset of one period, and the worst offsets of each net."""
    results = survey(arguments, die, straps)
    lines = [f"Contacts {arguments.contact:g} um at {arguments.pitch:g} um, VDD and VSS in a checkerboard",
             f"Offsets of the first VDD contact from the die origin over one period, "
             f"{arguments.resolution:g} um in x and {arguments.resolution_y:g} um in y: {len(results)}",
             f"Straps on M9: VDD {len(straps['VDD'])}, VSS {len(straps['VSS'])}",
             "",
             "Fed straps     offsets   share",
             "VDD   VSS"]
    histogram = {}
    for _, fed, _ in results:
        key = (fed["VDD"], fed["VSS"])
        histogram[key] = histogram.get(key, 0) + 1
    for (vdd, vss), number in sorted(histogram.items()):
        lines.append(f"{vdd:3d}   {vss:3d}   {number:7d}   {100.0 * number / len(results):5.1f}%")

    for net in ("VDD", "VSS"):
        fewest = min(fed[net] for _, fed, _ in results)
        worst = [result for result in results if result[1][net] == fewest]
        lines += ["", f"Fewest fed {net} straps: {fewest}, at {len(worst)} offsets"]
        if arguments.far_from:
            # Rank the worst offsets by how far their nearest feed point lies
            # from the place where the drop peaks.
            x, y = arguments.far_from
            ranked = {}
            for offset, fed, points in worst:
                distance = min(((px - x) ** 2 + (py - y) ** 2) ** 0.5 for px, py in points[net])
                key = tuple(sorted(points[net]))
                if key not in ranked or offset < ranked[key][0]:
                    ranked[key] = (offset, distance, len(points[net]))
            lines.append(f"Distinct feed patterns among them: {len(ranked)}; farthest from ({x:g}, {y:g}) um:")
            lines.append("  offset x  offset y   nearest point   points")
            for offset, distance, number in sorted(ranked.values(), key=lambda item: -item[1])[:arguments.list]:
                lines.append(f"  {offset[0]:8.2f}  {offset[1]:8.2f}   {distance:10.2f} um   {number:6d}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(text)
    print(text, end="")
    if min(min(fed.values()) for _, fed, _ in results) == 0:
        sys.exit("a net has no fed strap at some offset")


def parse_offsets(text):
    found = re.search(r"^# Feed offsets: VDD \(([\d.]+), ([\d.]+)\), VSS \(([\d.]+), ([\d.]+)\) um", text, re.M)
    if not found:
        return None
    values = [float(value) for value in found.groups()]
    return {"VDD": tuple(values[0:2]), "VSS": tuple(values[2:4])}


def write(arguments, die, straps):
    """Writes each net's feed points at its own offset into the sign-off configuration."""
    offsets = {"VDD": tuple(arguments.vdd), "VSS": tuple(arguments.vss)}
    text = open(arguments.config).read()
    for net in ("VDD", "VSS"):
        fed, points = feed_points(offsets[net], die, straps, arguments.pitch, arguments.contact, arguments.step)
        if not points[net]:
            sys.exit(f"no feed point of {net} at offset {offsets[net]}")
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        block = f"sources.{net} = [\n" + "".join(f"    {row},\n" for row in rows) + "]"
        text, found = re.subn(rf"sources\.{net} = \[.*?\n\]", block, text, flags=re.S)
        if found != 1:
            sys.exit(f"{arguments.config}: sources.{net} not found once")
        print(f"{net}: offset ({offsets[net][0]:.2f}, {offsets[net][1]:.2f}) um, "
              f"{fed[net]} straps, {len(points[net])} points")
    line = (f"# Feed offsets: VDD ({offsets['VDD'][0]:.2f}, {offsets['VDD'][1]:.2f}), "
            f"VSS ({offsets['VSS'][0]:.2f}, {offsets['VSS'][1]:.2f}) um from the die origin")
    text, found = re.subn(r"^# Feed offsets: .*$", line, text, flags=re.M)
    if found != 1:
        sys.exit(f"{arguments.config}: no '# Feed offsets:' line")
    open(arguments.config, "w").write(text)


def check(arguments, die, straps):
    """The configuration's sources are the layout's straps at an offset of the fewest fed straps."""
    text = open(arguments.config).read()
    offsets = parse_offsets(text)
    if not offsets:
        sys.exit(f"FAIL {arguments.config}: no '# Feed offsets:' line")
    results = survey(arguments, die, straps)
    failed = False
    for net in ("VDD", "VSS"):
        fewest = min(fed[net] for _, fed, _ in results)
        fed, points = feed_points(offsets[net], die, straps, arguments.pitch, arguments.contact, arguments.step)
        block = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
        listed = sorted((float(x), float(y)) for x, y in
                        re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block.group(1) if block else ""))
        expected = sorted((round(x, 3), round(y, 3)) for x, y in points[net])
        status = "pass"
        if fed[net] != fewest:
            status = "FAIL"
            reason = f"{fed[net]} fed straps, the fewest over the period is {fewest}"
        elif listed != expected:
            status = "FAIL"
            reason = f"{len(listed)} listed points differ from the {len(expected)} of this layout"
        else:
            reason = f"{fed[net]} fed straps, the fewest over the period; {len(listed)} points as listed"
        failed |= status == "FAIL"
        print(f"{status} feed/{net}: offset ({offsets[net][0]:.2f}, {offsets[net][1]:.2f}) um, {reason}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["count", "write", "check"])
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--contact", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--resolution", type=float, default=0.1)
    parser.add_argument("--resolution-y", type=float, default=1.0)
    parser.add_argument("--report")
    parser.add_argument("--far-from", type=float, nargs=2)
    parser.add_argument("--list", type=int, default=8)
    parser.add_argument("--vdd", type=float, nargs=2)
    parser.add_argument("--vss", type=float, nargs=2)
    parser.add_argument("--config")
    arguments = parser.parse_args()

    die, _, straps = read_layout(arguments.def_file, "M9")
    if arguments.command == "count":
        count(arguments, die, straps)
    elif not arguments.config:
        sys.exit(f"{arguments.command} needs --config")
    elif arguments.command == "write":
        if not (arguments.vdd and arguments.vss):
            sys.exit("write needs --vdd X Y and --vss X Y")
        write(arguments, die, straps)
    else:
        check(arguments, die, straps)


if __name__ == "__main__":
    main()
