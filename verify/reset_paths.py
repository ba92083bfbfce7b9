#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_paths.py : asynchronous reset paths into flops left running
# -----------------------------------------------------------------------------
"""Check every reset pin that can assert alone in function mode.

The input is the RTL elaborated to single-bit gates and flops (JSON). For
each reset pin, with the other resets high and the test inputs low, the
script finds the flops that the pin clears asynchronously and the flops
that it clears on the next edge. A flop cleared asynchronously changes at
any time against the clocks, so every flop that it reaches through logic
must be cleared by the same pin. Otherwise one edge can catch part of a
transfer, as different flops see the change through paths of their own
delay. Memory macros are never cleared, so reaching one is a fault too.

Exit status 0 only when no pin has such a path.
"""

import argparse
import json
import sys
from collections import defaultdict

RESET_PINS = ["px_rst_n", "core_rst_n", "fm_rst_n", "apb_rst_n"]
TEST_LOW = ["test_mode", "scan_en", "occ_two_pulses"]

GATES = {
    "$_NOT_": ("A",),
    "$_BUF_": ("A",),
    "$_AND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}
FLOPS = {"$_DFF_P_", "$_DFF_N_", "$_ALDFF_PN_", "$_ALDFF_NN_", "$_ALDFF_PP_", "$_ALDFF_NP_"}
X = None


def gate_value(kind, v):
    """Three-valued output of one gate; None is unknown."""
    a = v.get("A")
    b = v.get("B")
    if kind == "$_NOT_":
        return X if a is X else 1 - a
    if kind == "$_BUF_":
        return a
    if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        if kind == "$_ANDNOT_":
            b = X if b is X else 1 - b
        out = 0 if (a == 0 or b == 0) else (1 if (a == 1 and b == 1) else X)
        return out if kind != "$_NAND_" or out is X else 1 - out
    if kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        if kind == "$_ORNOT_":
            b = X if b is X else 1 - b
        out = 1 if (a == 1 or b == 1) else (0 if (a == 0 and b == 0) else X)
        return out if kind != "$_NOR_" or out is X else 1 - out
    if kind in ("$_XOR_", "$_XNOR_"):
        if a is X or b is X:
            return X
        out = a ^ b
        return out if kind == "$_XOR_" else 1 - out
    if kind == "$_MUX_":
        s = v.get("S")
        if s == 0:
            return a
        if s == 1:
            return b
        return a if (a is not X and a == b) else X
    raise ValueError(kind)


def gate_tainted(kind, v, t):
    """Whether a change on a tainted input can reach the output."""
    if not any(t.values()):
        return False
    if kind == "$_MUX_":
        if not t["S"] and v["S"] is not X:
            return t["B"] if v["S"] == 1 else t["A"]
        return True
    if kind in ("$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_"):
        control = 0 if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_") else 1
        for pin in ("A", "B"):
            value = v[pin]
            if value is not X and kind in ("$_ANDNOT_", "$_ORNOT_") and pin == "B":
                value = 1 - value
            if not t[pin] and value == control:
                return False
        return True
    return True


class Design:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.ports = module["ports"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(),
                                key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    width = len(net["bits"])
                    self.names[bit] = name if width == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
        self.gates = []
        self.flops = []
        self.boxes = []
        driver = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                self.gates.append((name, kind, {p: pins[p][0] for p in GATES[kind]}, pins["Y"][0]))
                driver[pins["Y"][0]] = len(self.gates) - 1
            elif kind in FLOPS:
                self.flops.append((name, kind, {p: bits[0] for p, bits in pins.items()}))
            elif kind.startswith("$"):
                raise SystemExit("reset_paths: cell type %s of %s not handled" % (kind, name))
            else:
                self.boxes.append((name, kind, pins, cell.get("port_directions", {})))
        self.order = self._levelize(driver)

    def _levelize(self, driver):
        order = []
        state = [0] * len(self.gates)
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            while stack:
                index, step = stack.pop()
                if step == 0:
                    if state[index] == 2:
                        continue
                    if state[index] == 1:
                        raise SystemExit("reset_paths: combinational loop at %s" % self.gates[index][0])
                    state[index] = 1
                    stack.append((index, 1))
                    for bit in self.gates[index][2].values():
                        source = driver.get(bit)
                        if source is not None and state[source] != 2:
                            if state[source] == 1:
                                raise SystemExit("reset_paths: combinational loop at %s" % self.gates[source][0])
                            stack.append((source, 0))
                else:
                    state[index] = 2
                    order.append(index)
        return order

    def name(self, bit):
        return self.names.get(bit, "net %s" % bit)


def read(values, bit):
    if isinstance(bit, str):
        return {"0": 0, "1": 1}.get(bit, X)
    return values.get(bit, X)


def settle(design, inputs, fixed):
    """Gate values with the given flops held at fixed values."""
    values = dict(inputs)
    for flop, value in fixed.items():
        values[design.flops[flop][2]["Q"]] = value
    for index in design.order:
        _, kind, pins, out = design.gates[index]
        values[out] = gate_value(kind, {p: read(values, b) for p, b in pins.items()})
    return values


def port_levels(design, low):
    inputs = {}
    for name, port in design.ports.items():
        if port["direction"] != "input":
            continue
        level = X
        if name in RESET_PINS:
            level = 0 if name in low else 1
        elif name in TEST_LOW:
            level = 0
        for bit in port["bits"]:
            inputs[bit] = level
    return inputs


def steady(design):
    """Flops that hold one value in function mode with every reset high."""
    inputs = port_levels(design, ())
    fixed = {}
    while True:
        values = settle(design, inputs, fixed)
        found = {}
        for index, (_, kind, pins) in enumerate(design.flops):
            if kind.startswith("$_ALDFF_"):
                active = 0 if kind.endswith("N_") else 1
                if read(values, pins["L"]) != 1 - active:
                    continue
            value = read(values, pins["D"])
            if value is not X:
                found[index] = value
        if found == fixed:
            return fixed
        fixed = found


def analyse(design, pin, quiet):
    inputs = {}
    for name, port in design.ports.items():
        if port["direction"] != "input":
            continue
        level = X
        if name in RESET_PINS:
            level = 0 if name == pin else 1
        elif name in TEST_LOW:
            level = 0
        for bit in port["bits"]:
            inputs[bit] = level
    pin_bits = set(design.ports[pin]["bits"])

    # Async clears settle in rounds, since reset synchronizers feed other clears
    cleared_async = {}
    while True:
        values = settle(design, inputs, cleared_async)
        found = {}
        for index, (_, kind, pins) in enumerate(design.flops):
            if kind.startswith("$_ALDFF_"):
                active = 0 if kind.endswith("N_") else 1
                if read(values, pins["L"]) == active:
                    found[index] = read(values, pins["AD"])
        if found == cleared_async:
            break
        cleared_async = found

    cleared_sync = set()
    for index, (_, kind, pins) in enumerate(design.flops):
        if index not in cleared_async and read(values, pins["D"]) is not X:
            cleared_sync.add(index)

    # Taint from the pin and from every flop that it clears asynchronously
    # A flop that already holds its reset value in function mode never moves
    tainted = set(pin_bits)
    sources = []
    for flop, value in cleared_async.items():
        if quiet.get(flop, X) is X or quiet[flop] != value:
            tainted.add(design.flops[flop][2]["Q"])
            sources.append(flop)
    for index in design.order:
        _, kind, pins, out = design.gates[index]
        marks = {p: (isinstance(b, int) and b in tainted) for p, b in pins.items()}
        if gate_tainted(kind, {p: read(values, b) for p, b in pins.items()}, marks):
            tainted.add(out)
    gated = set()
    for name, kind, pins, directions in design.boxes:
        if kind.startswith("ICG"):
            if any(isinstance(b, int) and b in tainted for p in ("ENA", "SE", "CLK") for b in pins[p]):
                gated.add(pins["GCLK"][0])

    reached = []
    for index, (name, kind, pins) in enumerate(design.flops):
        if index in cleared_async or index in cleared_sync:
            continue
        data = [p for p in ("D", "AD", "L") if p in pins and pins[p] in tainted]
        if pins["C"] in gated or pins["C"] in tainted:
            data.append("C")
        if data:
            reached.append((index, "%s (%s)" % (design.name(pins["Q"]), ",".join(data))))
    for name, kind, pins, directions in design.boxes:
        if kind.startswith("ICG"):
            continue
        hit = [p for p, bits in pins.items() if directions.get(p) == "input"
               and any(isinstance(b, int) and (b in tainted or b in gated) for b in bits)]
        if hit:
            reached.append((None, "%s %s (%s)" % (kind, name, ",".join(sorted(hit)))))
    cleared = set(cleared_async) | cleared_sync
    names = sorted(design.name(design.flops[f][2]["Q"]) for f in sources)
    return names, cleared, len(cleared_sync), reached


def group(names):
    """Bus bits folded into one line each."""
    buses = defaultdict(list)
    for name in names:
        base, _, rest = name.partition("[")
        buses[base].append(rest.rstrip("]") if rest else "")
    lines = []
    for base, indices in sorted(buses.items()):
        lines.append(base if indices == [""] else "%s[%d bits]" % (base, len(indices)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level JSON of the RTL")
    parser.add_argument("--top", default="capricorn_fbc")
    args = parser.parse_args()
    design = Design(args.netlist, args.top)
    for pin in RESET_PINS:
        if pin not in design.ports:
            raise SystemExit("reset_paths: no port %s" % pin)
    print("reset_paths: %d gates, %d flops, %d boxes" % (len(design.gates), len(design.flops), len(design.boxes)))
    quiet = steady(design)
    results = {pin: analyse(design, pin, quiet) for pin in RESET_PINS}
    held = set()
    for _, cleared, _, _ in results.values():
        held |= cleared
    total = 0
    for pin in RESET_PINS:
        sources, cleared, synced, reached = results[pin]
        faults = [text for index, text in reached if index is not None and index in held]
        data = [text for index, text in reached if index is None or index not in held]
        print("%s alone: %d flops cleared asynchronously that can change, %d more cleared on the next edge"
              % (pin, len(sources), synced))
        for line in group(sources):
            print("  async  %s" % line)
        for line in group(faults):
            print("  FAULT  reaches %s" % line)
        print("  data registers and macros reached, cleared by no reset: %d" % len(data))
        total += len(faults)
    print("reset_paths: %s, %d flops reached that the reset leaves running" % ("FAIL" if total else "PASS", total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
