#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_by_unit.py : standard cells by threshold voltage and unit
# -----------------------------------------------------------------------------

import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

# =============================================================================
# Units
# =============================================================================

# First match wins, on the instance name without escapes
UNITS = (
    (r"^clockgate\$", "register clock gates"),
    (r"\.u_coder\.u_history\.", "history"),
    (r"\.u_coder\.u_rate_control\.", "rate control"),
    (r"\.u_coder\.", "coder and predictors"),
    (r"\.u_bit_packer\.", "bit packer"),
    (r"\.u_ring_writer\.", "ring writer"),
    (r"\.u_ring_reader\.", "ring reader"),
    (r"\.u_recon_writer\.", "recon writer"),
    (r"\.u_recon_reader\.", "recon reader"),
    (r"\.u_line_store\.", "line store"),
    (r"^g_engine\[\d+\]\.u_rate_buffer\.", "rate buffer"),
    (r"^g_engine\[\d+\]\.u_slice_engine\.", "slice engine control"),
    (r"^u_renderer\.u_line_buffer\.", "line buffer"),
    (r"^u_renderer\.", "renderer"),
    (r"^u_frame_writer\.", "frame writer"),
    (r"^u_pixel_fifo\.", "pixel FIFO"),
    (r"^u_registers\.", "registers"),
    (r"^u_settings\.", "settings"),
    (r"^u_(core|fm)_occ\.|_clock_mux\.|_reset_sync\.", "clocks and resets"),
    (r"^clkbuf_|^clkload|^u_memory_(clock|branch)_buffer_", "clock tree"),
    (r"^u_scan_", "scan ports and lockups"),
    (r"^spare_", "spare cells"),
    (r"^(rebuffer|hold|input|output|load_slew|remap|clone|split|wire|max_length|clkgate_enable)", "repair buffers"),
)
UNIT_ORDER = [unit for _, unit in UNITS] + ["unassigned"]
NUMBERED = re.compile(r"^_\d+_$")

# Groups whose cells carry a unit of their own but pass no unit on
NOT_ANCHORS = {"register clock gates", "clock tree", "scan ports and lockups", "spare cells", "repair buffers"}

VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_SUFFIX[found.group(1)] if found else "other"


# =============================================================================
# Library
# =============================================================================

def read_lefs(paths):
    """Class and output pins of every master."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": "", "outputs": set()}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                masters[master]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not masters:
        sys.exit("no masters in the LEF files")
    return masters


# =============================================================================
# Netlists
# =============================================================================

def plain(name):
    return name.replace("\\", "").strip()


def read_verilog(path):
    """Instances {name: master} and their pins [(instance, pin, net)]."""
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"{path}: not a flat netlist of one module")
    instances = {}
    pins = []
    aliases = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    for found in statement.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = plain(name)
        instances[name] = master
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                # Macro buses, most significant bit first
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins.append((name, f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                pins.append((name, pin, plain(net)))
    starts = len(re.findall(r"^\s*\w+\s+\S+\s*\(", text, re.M)) - 1
    if starts != len(instances):
        sys.exit(f"{path}: {len(instances)} instances read of {starts}")
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text, re.M):
        aliases.append((plain(left), plain(right)))
    return instances, pins, aliases


def read_def(path):
    instances = {}
    pins = []
    section = None
    net = None
    connecting = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                instances[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    connecting = True
                    words = words[2:]
                text = " ".join(words)
                if not connecting or text.startswith("+"):
                    connecting = False
                    continue

                # Connections end at the first option, ahead of the wires
                head = text.split(" + ")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        pins.append((plain(instance), pin, net))
                if head != text or text.endswith(";"):
                    connecting = False
    return instances, pins, []


# =============================================================================
# Census
# =============================================================================

def census(netlist, lef_paths):
    masters = read_lefs(lef_paths)
    if netlist.endswith(".def"):
        instances, pins, aliases = read_def(netlist)
    else:
        instances, pins, aliases = read_verilog(netlist)
    if not instances:
        sys.exit(f"{netlist}: no instances found")
    unknown = sorted({master for master in instances.values() if master not in masters})
    if unknown:
        sys.exit(f"{netlist}: {len(unknown)} masters not in the LEF files, first {unknown[0]}")

    # Nets joined by assign statements count as one
    same = {}

    def root(net):
        while same.get(net, net) != net:
            net = same[net]
        return net

    for left, right in aliases:
        same[root(left)] = root(right)

    excluded = Counter()
    cells = {}
    for name, master in instances.items():
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            excluded["macros"] += 1
        elif kind == "CORE SPACER":
            excluded["fill and decap"] += 1
        elif kind == "CORE WELLTAP":
            excluded["taps"] += 1
        else:
            cells[name] = master

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, pin, net in pins:
        if name not in instances:
            sys.exit(f"{netlist}: net {net} reaches {name}, which is not an instance")
        if pin in masters[instances[name]]["outputs"]:
            drivers[root(net)].append(name)
        else:
            loads[root(net)].append(name)
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for sink in loads.get(net, ()):
                fanout[source].add(sink)
                fanin[sink].add(source)

    # Synthesis names registers by their RTL path and the logic between
    # them by number. A numbered cell takes the unit of the nearest named
    # register or macro that it drives, or, driving none, of the nearest
    # that drives it. The search passes through numbered cells, buffers
    # and clock gates, and stops at a name of no known unit.
    units = {name: unit_of(name) for name in cells}
    anchors = sorted(name for name in instances if unit_of(name) not in (None, *NOT_ANCHORS))
    for direction in (fanin, fanout):
        queue = deque(anchors)
        found = {name: unit_of(name) for name in anchors}
        while queue:
            name = queue.popleft()
            for other in sorted(direction[name]):
                if other in found or not (NUMBERED.match(other) or unit_of(other) in NOT_ANCHORS):
                    continue
                found[other] = found[name]
                queue.append(other)
                if other in cells and units[other] is None:
                    units[other] = found[name]

    table = defaultdict(Counter)
    for name, master in cells.items():
        table[units[name] or "unassigned"][vt_of(master)] += 1
    return table, excluded


# =============================================================================
# Report
# =============================================================================

def report(netlist, table, excluded):
    def row(name, counts):
        count = sum(counts.values())
        return (f"{name:<24} {count:7d} {counts['RVT']:7d} {counts['LVT']:7d} {counts['SLVT']:7d}"
                f" {counts['other']:6d} {100.0 * counts['SLVT'] / count:6.1f}")

    total = Counter()
    for counts in table.values():
        total.update(counts)
    cells = sum(total.values())
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) or "none"
    lines = [
        netlist,
        f"{cells} standard cells counted, left out: {left_out}",
        "",
        f"{'unit':<24} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'other':>6} {'SLVT%':>6}",
    ]
    lines += [row(unit, table[unit]) for unit in UNIT_ORDER if table.get(unit)]
    lines.append(row("total", total))
    lines.append("")
    lines.append(f"SLVT share {100.0 * total['SLVT'] / cells:.2f}% ({total['SLVT']} of {cells} standard cells)")
    return lines


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: vt_by_unit.py NETLIST LEF..")
    netlist, lef_paths = sys.argv[1], sys.argv[2:]
    for path in [netlist] + lef_paths:
        if not Path(path).is_file():
            sys.exit(f"missing input {path}")
    table, excluded = census(netlist, lef_paths)
    cells = sum(sum(counts.values()) for counts in table.values())
    lines = report(netlist, table, excluded)
    print("\n".join(lines))

    # A large unassigned share means the netlist's names are not the RTL's.
    unassigned = sum(table.get("unassigned", Counter()).values())
    if unassigned > 0.02 * cells:
        sys.exit(f"{unassigned} of {cells} cells reach no named cell")


if __name__ == "__main__":
    main()
