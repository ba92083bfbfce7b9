# -----------------------------------------------------------------------------
# trace_chains.py : scan chain lengths and inversion from the netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+|[^(){}\s])*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers


def read_report(path):
    lengths = {}
    lockups = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:3] != ["chain", "length", "lockups"]:
        raise ValueError(f"{path}: no chain table")
    for fields in lines[1:]:
        chain, length, latches = int(fields[0]), int(fields[1]), int(fields[2])
        lengths[chain] = length
        lockups[chain] = latches
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths, lockups


def is_scan_element(instances, name):
    master = instances[name][0]
    if master.startswith("SDFH"):
        return True
    return master.startswith("DFFASRHQN") and name + "_scan_mux" in instances


# Walk from a scan output back to its scan input. Every net has one driver,
# so the walk needs no search.
def trace(instances, drivers, chain):
    net = f"scan_out[{chain}]"
    flops = []
    lockups = 0
    inversions = 0
    seen = set()
    while True:
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            flops.reverse()
            return int(port.group(1)), flops, lockups, inversions
        if net in seen:
            raise ValueError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("BUF") and pin == "Y":
            net = pins["A"]
        elif master.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins["A"]
        elif master.startswith("DLL") and pin == "Q":
            lockups += 1
            net = pins["D"]
        elif master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins["SI"]
        elif master.startswith("DFFASRHQN") and pin == "QN" and name + "_scan_mux" in instances:
            mux = instances[name + "_scan_mux"][1]
            data = pins["D"]
            while data != mux["Y"]:
                if data not in drivers or instances[drivers[data][0]][0][:3] not in ("BUF", "INV"):
                    raise ValueError(f"chain {chain}: {name}_scan_mux does not drive D of {name}")
                buffer = instances[drivers[data][0]]
                inversions += buffer[0].startswith("INV")
                data = buffer[1]["A"]
            flops.append(name)
            net = mux["B1"]
        else:
            raise ValueError(f"chain {chain}: reaches {master} {name} pin {pin} (net {net})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    lengths, report_lockups = read_report(args.report)
    instances, drivers = read_netlist(args.netlist)

    # Trace every chain
    faults = []
    owner = {}
    inverts = {}
    print(f"{'chain':<6} {'report':>6} {'traced':>6} {'lockups':>7} {'inverters':>9} {'invert':>6}")
    for chain in range(CHAINS):
        try:
            source, flops, lockups, inversions = trace(instances, drivers, chain)
        except ValueError as error:
            # A broken chain takes the parity of its reported length, so
            # that the simulation still runs and shows where its data goes.
            faults.append(str(error))
            inverts[chain] = lengths[chain] % 2
            print(f"{chain:<6} {lengths[chain]:>6} {'-':>6} {'-':>7} {'-':>9} {inverts[chain]:>6}")
            continue
        inverts[chain] = (len(flops) + inversions) % 2
        print(f"{chain:<6} {lengths[chain]:>6} {len(flops):>6} {lockups:>7} {inversions:>9} {inverts[chain]:>6}")
        if source != chain:
            faults.append(f"chain {chain}: scan_out[{chain}] is reached from scan_in[{source}]")
        if len(flops) != lengths[chain]:
            faults.append(f"chain {chain}: {len(flops)} flops in the netlist, {lengths[chain]} in the report")
        if lockups != report_lockups[chain]:
            faults.append(f"chain {chain}: {lockups} lockup latches in the netlist, "
                          f"{report_lockups[chain]} in the report")
        shared = {}
        for flop in flops:
            if flop in owner:
                shared[owner[flop]] = shared.get(owner[flop], 0) + 1
            owner[flop] = chain
        for other, count in shared.items():
            faults.append(f"chain {chain}: {count} flops are also on chain {other}")

    # Scan flops on no chain
    missing = [name for name in instances if is_scan_element(instances, name) and name not in owner]
    for name in missing[:10]:
        faults.append(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        faults.append(f"{len(missing) - 10} more scan flops on no chain")

    # The lengths are the report's, so that a netlist that differs from it
    # still runs and shows its fault in the simulation as well.
    with open(args.plusargs, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+scan_length_{chain}={lengths[chain]} +scan_invert_{chain}={inverts[chain]}\n")

    print(f"{len(owner)} flops traced on {CHAINS} chains")
    for fault in faults:
        print(f"CHAIN FAULT: {fault}")
    if faults:
        print(f"CHAINS FAIL: {len(faults)} faults")
        return 1
    print("CHAINS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHAIN FAULT: {error}")
        print("CHAINS FAIL")
        sys.exit(2)
