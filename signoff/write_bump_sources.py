# -----------------------------------------------------------------------------
# write_bump_sources.py : IR-drop feed points from the bump list
# -----------------------------------------------------------------------------

import re
import sys


def main():
    bump_file, config_file = sys.argv[1:3]
    points = {"VDD": [], "VSS": []}
    for line in open(bump_file):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in points:
            sys.exit(f"{bump_file}: unreadable line: {line.strip()}")
        net, layer, x, y = fields
        points[net].append(f'["{layer}", {float(x):.3f}, {float(y):.3f}]')
    for net, entries in points.items():
        if not entries:
            sys.exit(f"{bump_file}: no bumps for {net}")

    text = open(config_file).read()
    for net, entries in points.items():
        rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        block = f"sources.{net} = [\n" + "".join(f"    {row},\n" for row in rows) + "]"
        text, count = re.subn(rf"sources\.{net} = \[.*?\n\]", block, text, flags=re.S)
        if count != 1:
            sys.exit(f"{config_file}: sources.{net} not found once")
    open(config_file, "w").write(text)
    print(f"{config_file}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
