# -----------------------------------------------------------------------------
# check_shift_exception.py : proof of the shift-mode scan flop hold exception
# -----------------------------------------------------------------------------

import argparse
import collections
import contextlib
import io
import itertools
import os
import re
import sys


SCAN_FLOP = re.compile(r"^SDF[HL]")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class ParseError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+|\S')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        tokens.extend((token, number) for token in LIBERTY_TOKEN.findall(line))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        return token

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            mark, _ = take()
            if mark == ":":
                value = []
                while True:
                    token, _ = take()
                    if token == ";":
                        break
                    value.append(token)
                group.attributes[word] = " ".join(value).strip('"')
            elif mark == "(":
                arguments = []
                while True:
                    token, _ = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(token.strip('"'))
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    child = Group(word, arguments)
                    body(child)
                    group.groups.append(child)
                elif position < len(tokens) and tokens[position][0] == ";":
                    take()
            else:
                raise ParseError(f"{path}:{line}: cannot parse '{word} {mark}'")

    word, line = take()
    if word != "library" or take()[0] != "(":
        raise ParseError(f"{path}:{line}: no library group")
    name = take()[0]
    if take()[0] != ")" or take()[0] != "{":
        raise ParseError(f"{path}:{line}: bad library header")
    library = Group("library", [name])
    body(library)
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


# =============================================================================
# Boolean functions
# =============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """Liberty function text as a nested tuple, with inversion first, then XOR, AND, OR."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"cannot read '{text[position:]}' in \"{text}\"")
        name, constant, operator = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        else:
            tokens.append(("operator", operator))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def expression():
        nonlocal index
        node = product()
        while peek() in (("operator", "+"), ("operator", "|")):
            index += 1
            node = ("or", node, product())
        return node

    def product():
        nonlocal index
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                index += 1
                node = ("and", node, exclusive())
            elif kind in ("name", "constant") or (kind, value) in (("operator", "!"), ("operator", "(")):
                node = ("and", node, exclusive())
            else:
                return node

    def exclusive():
        nonlocal index
        node = unary()
        while peek() == ("operator", "^"):
            index += 1
            node = ("xor", node, unary())
        return node

    def unary():
        nonlocal index
        kind, value = peek()
        if (kind, value) == ("operator", "!"):
            index += 1
            node = ("not", unary())
        elif (kind, value) == ("operator", "("):
            index += 1
            node = expression()
            if peek() != ("operator", ")"):
                raise ParseError(f"unbalanced parenthesis in \"{text}\"")
            index += 1
        elif kind == "name":
            index += 1
            node = ("name", value)
        elif kind == "constant":
            index += 1
            node = ("constant", value)
        else:
            raise ParseError(f"operand expected at token {index + 1} of \"{text}\"")
        while peek() == ("operator", "'"):
            index += 1
            node = ("not", node)
        return node

    if not tokens:
        raise ParseError("empty function")
    tree = expression()
    if index != len(tokens):
        raise ParseError(f"cannot read past token {index} of \"{text}\"")
    return tree


def names_of(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(names_of(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def depends_on(tree, variable, fixed, variables):
    """True if some assignment of the free variables, with fixed held, makes the variable matter."""
    free = sorted(set(variables) - set(fixed) - {variable})
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(zip(free, bits), **fixed)
        if evaluate(tree, dict(values, **{variable: 0})) != evaluate(tree, dict(values, **{variable: 1})):
            return True
    return False


def describe(tree, fixed, variables):
    """Short text of a function of at most one variable, as left with fixed held."""
    free = sorted(set(variables) - set(fixed))
    needed = [name for name in free if depends_on(tree, name, fixed, variables)]
    values = dict(dict.fromkeys(free, 0), **fixed)
    if not needed:
        return str(evaluate(tree, values))
    if len(needed) == 1:
        name = needed[0]
        return name if evaluate(tree, dict(values, **{name: 1})) else "!" + name
    return "f(" + ", ".join(needed) + ")"


# =============================================================================
# Cell proof
# =============================================================================

def prove_cell(cell):
    """Faults of one scan flop, and a line on what its stored state takes at SE = 1 and 0."""
    faults = []
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.arguments:
            pins[name] = pin
    for name in ("D", "SE", "SI"):
        if name not in pins or pins[name].attributes.get("direction") != "input":
            faults.append(f"no input pin {name}")
    storage = cell.find("ff")
    others = cell.find("latch") + cell.find("statetable") + cell.find("ff_bank") + cell.find("latch_bank")
    if len(storage) != 1 or others:
        faults.append(f"{len(storage)} ff groups and {len(others)} other storage groups, expected one ff")
    if faults:
        return faults, ""

    flop = storage[0]
    if len(flop.arguments) != 2:
        return [f"ff ({', '.join(flop.arguments)}) does not name two state variables"], ""
    state, inverse = flop.arguments
    inputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"]
    variables = sorted(set(inputs) | {state})

    functions = {}
    try:
        if "next_state" not in flop.attributes or "clocked_on" not in flop.attributes:
            raise ParseError("ff has no next_state or clocked_on")
        for attribute in ("next_state", "clocked_on", "clear", "preset"):
            if attribute in flop.attributes:
                functions[attribute] = parse_function(flop.attributes[attribute])
        for name, pin in pins.items():
            if pin.attributes.get("direction") == "output":
                if "function" not in pin.attributes:
                    raise ParseError(f"output {name} has no function")
                functions["pin " + name] = parse_function(pin.attributes["function"])
    except ParseError as error:
        return [f"unparsed function: {error}"], ""

    # The second state variable is the inverse of the first.
    def substitute(tree):
        if tree == ("name", inverse):
            return ("not", ("name", state))
        if tree[0] in ("name", "constant"):
            return tree
        return (tree[0],) + tuple(substitute(child) for child in tree[1:])

    for key in functions:
        functions[key] = substitute(functions[key])
        unknown = names_of(functions[key]) - set(variables)
        if unknown:
            faults.append(f"{key} names {', '.join(sorted(unknown))}, which is no input pin or state")
    if faults:
        return faults, ""

    next_state = functions["next_state"]
    if depends_on(next_state, "D", {"SE": 1}, variables):
        faults.append("next_state depends on D at SE = 1")
    if not depends_on(next_state, "SI", {"SE": 1}, variables):
        faults.append("next_state does not depend on SI at SE = 1")
    for key, tree in functions.items():
        if key == "next_state":
            continue
        if key.startswith("pin "):
            if depends_on(tree, "D", {"SE": 1}, variables):
                faults.append(f"{key} depends on D at SE = 1")
        elif depends_on(tree, "D", {}, variables):
            faults.append(f"{key} depends on D")

    shift = describe(next_state, {"SE": 1}, variables)
    capture = describe(next_state, {"SE": 0}, variables)
    outputs = ", ".join(f"{key[4:]} = {describe(tree, {}, variables)}" for key, tree in functions.items() if key.startswith("pin "))
    text = f"{state} <= {shift} at SE = 1, {capture} at SE = 0, on {flop.attributes['clocked_on']}, {outputs}"
    return faults, text


def check_cells(arguments):
    failed = 0
    results = []
    found = {}
    for path in arguments.liberty:
        label = os.path.basename(path)
        try:
            library = read_liberty(path)
        except (OSError, ParseError, UnicodeDecodeError) as error:
            results.append(f"FAIL   {label}: {error}")
            failed += 1
            continue
        cells = {}
        for cell in library.find("cell"):
            name = cell.arguments[0]
            base = VT_SUFFIX.sub("", name)
            if SCAN_FLOP.match(base):
                cells[base] = cell
        found[label] = cells
        results.append(f"       {label}: {library.arguments[0]}, {len(cells)} scan flops")
        for base in sorted(cells):
            faults, text = prove_cell(cells[base])
            name = cells[base].arguments[0]
            if faults:
                failed += 1
                for fault in faults:
                    results.append(f"FAIL   {name:<24} {fault}")
            else:
                results.append(f"PASS   {name:<24} {text}")

    # Every scan flop of any library, and every scan twin of the flow, in
    # every library
    expected = set(arguments.require)
    for cells in found.values():
        expected |= set(cells)
    for label, cells in found.items():
        for base in sorted(expected - set(cells)):
            results.append(f"FAIL   {base:<24} missing from {label}")
            failed += 1
    proved = sum(len(cells) for cells in found.values())

    print(f"check_shift_exception cells on {len(arguments.liberty)} libraries")
    for line in results:
        print(line)
    if failed or not proved:
        print(f"check_shift_exception cells: {failed} failed of {proved} cells")
        return 1
    print(f"check_shift_exception cells: all passed, {proved} cells of {len(expected)} kinds "
          f"in {len(found)} libraries")
    return 0


# =============================================================================
# Netlist
# =============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
CONSTANT = re.compile(r"^\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    """Flat gate-level netlist. Raises ParseError on any statement it does not know."""
    netlist = Netlist()
    statement = []
    start = None
    modules = 0
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("//"):
            continue
        for token in VERILOG_TOKEN.findall(line):
            if not statement:
                start = number
            if token == "endmodule" and not statement:
                continue
            statement.append(token)
            if token == ";":
                try:
                    modules += read_statement(netlist, statement, path, start)
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{start}: cannot parse statement starting '{' '.join(statement[:4])}'")
                statement = []
    if statement:
        raise ParseError(f"{path}:{start}: statement not closed")
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules, expected one flat module")
    return netlist


def net_reference(tokens, index, path, line):
    """One net, bit or constant at tokens[index]; returns it and the next index."""
    token = tokens[index]
    if CONSTANT.match(token):
        return token, index + 1
    if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", token):
        raise ParseError(f"{path}:{line}: net expected, found '{token}'")
    name = token[1:] if token.startswith("\\") else token
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 1].isdigit() and tokens[index + 2] == "]":
        name += f"[{tokens[index + 1]}]"
        index += 3
    return name, index


def read_statement(netlist, tokens, path, line):
    keyword = tokens[0]
    if keyword == "module":
        return 1
    if keyword in ("input", "output", "inout", "wire"):
        index = 1
        width = None
        if tokens[index] == "[":
            if tokens[index + 2] != ":" or tokens[index + 4] != "]":
                raise ParseError(f"{path}:{line}: bad range in {keyword}")
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            width = range(min(high, low), max(high, low) + 1)
            index += 5
        while tokens[index] != ";":
            name, index = net_reference(tokens, index, path, line)
            if keyword != "wire":
                for bit in ([f"{name}[{bit}]" for bit in width] if width else [name]):
                    netlist.ports[bit] = keyword
            if tokens[index] == ",":
                index += 1
            elif tokens[index] != ";":
                raise ParseError(f"{path}:{line}: unexpected '{tokens[index]}' in {keyword}")
        return 0
    if keyword == "assign":
        target, index = net_reference(tokens, 1, path, line)
        if tokens[index] != "=":
            raise ParseError(f"{path}:{line}: assign without '='")
        source, index = net_reference(tokens, index + 1, path, line)
        if tokens[index] != ";":
            raise ParseError(f"{path}:{line}: assign of more than one net")
        netlist.aliases[target] = source
        return 0

    # Cell instance
    master = keyword
    name, index = net_reference(tokens, 1, path, line)
    if tokens[index] != "(":
        raise ParseError(f"{path}:{line}: cannot parse statement starting '{' '.join(tokens[:4])}'")
    index += 1
    connections = {}
    while tokens[index] != ")":
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise ParseError(f"{path}:{line}: named connection expected in {name}")
        pin = tokens[index + 1]
        index += 3
        nets = []
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                net, index = net_reference(tokens, index, path, line)
                nets.append(net)
                if tokens[index] == ",":
                    index += 1
            index += 1
        elif tokens[index] != ")":
            net, index = net_reference(tokens, index, path, line)
            nets.append(net)
        if tokens[index] != ")":
            raise ParseError(f"{path}:{line}: connection of {name}/{pin} not closed")
        index += 1
        connections[pin] = nets
        if tokens[index] == ",":
            index += 1
    if tokens[index + 1:] != [";"]:
        raise ParseError(f"{path}:{line}: text after the connections of {name}")
    if name in netlist.instances:
        raise ParseError(f"{path}:{line}: instance {name} declared twice")
    netlist.instances[name] = (master, connections)
    return 0


def is_buffer(master):
    return master.startswith("BUF")


def is_inverter(master):
    return master.startswith("INV")


def trace_scan_enable(netlist, directions, port, buffers_only):
    """Walks each scan flop's SE back to the port through buffers and inverter pairs."""
    drivers = collections.defaultdict(list)
    for name, kind in netlist.ports.items():
        if kind == "input":
            drivers[name].append(("port", name))
    for target, source in netlist.aliases.items():
        drivers[target].append(("assign", source))
    unknown = set()
    for name, (master, connections) in netlist.instances.items():
        pins = directions.get(master)
        if pins is None:
            unknown.add(master)
            continue
        for pin, nets in connections.items():
            if pin not in pins:
                raise ParseError(f"{master} has no pin {pin} (instance {name})")
            if pins[pin] == "output":
                for net in nets:
                    drivers[net].append(("cell", name))
    if unknown:
        raise ParseError(f"no pin directions for {', '.join(sorted(unknown))}")

    buffers = set()
    inverters = set()
    verdicts = {}

    def walk(net):
        """Inversions from the port to this net, or the reason it is off the tree."""
        path = []
        inversions = 0
        while True:
            if net in verdicts:
                result = verdicts[net]
                break
            if CONSTANT.match(net):
                result = f"tied to {net}"
                break
            sources = drivers.get(net, [])
            if len(sources) != 1:
                result = f"net {net} has {len(sources)} drivers"
                break
            kind, source = sources[0]
            if kind == "port":
                result = 0 if source == port else f"driven by port {source}"
                break
            if any(net == visited for visited, _ in path):
                result = f"loop through net {net}"
                break
            path.append((net, inversions))
            if kind == "assign":
                net = source
                continue
            master, connections = netlist.instances[source]
            if master.startswith("TIE"):
                result = f"tied by {master} {source}"
                break
            if not (is_buffer(master) or (is_inverter(master) and not buffers_only)):
                result = f"driven by {master} {source}"
                break
            if len(connections.get("A", [])) != 1:
                result = f"{master} {source} has no input net"
                break
            (buffers if is_buffer(master) else inverters).add(source)
            inversions += is_inverter(master)
            net = connections["A"][0]

        # A net's parity counts only the inverters between it and the port.
        for visited, before in path:
            verdicts[visited] = result if isinstance(result, str) else result + inversions - before
        return result if isinstance(result, str) else result + inversions

    flops = collections.Counter()
    off_tree = []
    for name, (master, connections) in sorted(netlist.instances.items()):
        if not SCAN_FLOP.match(master):
            continue
        flops[VT_SUFFIX.sub("", master)] += 1
        nets = connections.get("SE", [])
        if len(nets) != 1:
            off_tree.append((name, "SE not connected"))
            continue
        result = walk(nets[0])
        if isinstance(result, str):
            off_tree.append((name, result))
        elif result % 2:
            off_tree.append((name, f"inverted from {port}"))

    _, tree_loads = tree_parities(netlist, directions, port)
    return flops, buffers, inverters, off_tree, tree_loads


def tree_parities(netlist, directions, port):
    """Inversions from the port to each net of its tree, and the tree's other loads."""
    loads = collections.defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        pins = directions[master]
        for pin, nets in connections.items():
            if pins[pin] == "input":
                for net in nets:
                    loads[net].append((name, pin))
    parities = {port: 0}
    other_loads = collections.Counter()
    pending = [port]
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master, connections = netlist.instances[name]
            if (is_buffer(master) or is_inverter(master)) and connections.get("Y"):
                output = connections["Y"][0]
                if output not in parities:
                    parities[output] = parities[net] ^ is_inverter(master)
                    pending.append(output)
            elif not (SCAN_FLOP.match(master) and pin == "SE"):
                family = re.sub(r"x[0-9p]+[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", master)
                other_loads[f"{family}/{pin}{' inverted' if parities[net] else ''}"] += 1
    return parities, other_loads


# =============================================================================
# Shift constraints
# =============================================================================

def sdc_commands(path, seen=None):
    """Commands of an SDC and of the SDCs it sources beside it, as (file, line, text)."""
    seen = seen or set()
    seen.add(os.path.abspath(path))
    text = open(path).read().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        source = re.match(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$", line)
        if source:
            sibling = os.path.join(os.path.dirname(path), source.group(1))
            if os.path.abspath(sibling) not in seen:
                commands.extend(sdc_commands(sibling, seen))
            continue
        commands.append((path, number, line))
    return commands


def scan_enable_case(path, port):
    """Last case value set on the port, with where, or None."""
    value = None
    for file, number, line in sdc_commands(path):
        words = re.findall(r"[^\s\[\]{}]+", line)
        if not words or words[0] not in ("set_case_analysis", "remove_case_analysis", "unset_case_analysis"):
            continue
        ports = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
        if not ports or port not in ports.group(1).strip("{}").split():
            continue
        if words[0] == "set_case_analysis":
            value = (words[1], f"{file}:{number}")
        else:
            value = None
    return value


def check_netlist(arguments):
    failed = 0
    results = []
    for path in (arguments.netlist, arguments.sdc):
        if not os.path.isfile(path):
            print(f"FAIL   no file {path}")
            return 1
    try:
        netlist = read_netlist(arguments.netlist)
        directions = read_pin_directions(arguments.lef)
        flops, buffers, inverters, off_tree, tree_loads = trace_scan_enable(
            netlist, directions, arguments.port, arguments.buffers_only)
    except (OSError, ParseError) as error:
        print(f"check_shift_exception netlist on {arguments.netlist}")
        print(f"FAIL   unparsed: {error}")
        return 1

    checked = sum(flops.values())
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(flops.items()))
    through = "buffers" if arguments.buffers_only else "buffers and inverter pairs"
    ok = checked > 0 and not off_tree
    results.append(f"{'PASS' if ok else 'FAIL'}   scan_enable_tree   "
                   f"{checked - len(off_tree)} of {checked} scan flop SE pins reach {arguments.port} "
                   f"through {through} ({kinds})")
    results.append(f"       buffers on the tree {len(buffers)}, inverters {len(inverters)}, "
                   f"SE pins off the tree {len(off_tree)}")
    if tree_loads:
        results.append("       other tree loads " + ", ".join(
            f"{load} {count}" for load, count in sorted(tree_loads.items())))
    for name, reason in off_tree[:20]:
        results.append(f"       {name}/SE {reason}")
    if len(off_tree) > 20:
        results.append(f"       and {len(off_tree) - 20} more")
    failed += not ok

    case = scan_enable_case(arguments.sdc, arguments.port)
    ok = case is not None and case[0] in ("1", "one")
    where = f"set_case_analysis {case[0]} at {case[1]}" if case else "no set_case_analysis"
    results.append(f"{'PASS' if ok else 'FAIL'}   scan_enable_case   {arguments.port} port: {where}")
    failed += not ok

    print(f"check_shift_exception netlist on {arguments.netlist} and {arguments.sdc}")
    for line in results:
        print(line)
    if failed:
        print(f"check_shift_exception netlist: {failed} failed")
        return 1
    print("check_shift_exception netlist: all passed")
    return 0


# =============================================================================
# Bad inputs
# =============================================================================

def cell_span(text, name):
    start = text.index(f"cell ({name})")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    raise ParseError(f"cell {name} not closed")


def edit_next_state(text, name, edit):
    start, end = cell_span(text, name)
    cell = text[start:end]
    match = re.search(r'next_state : "([^"]*)";', cell)
    cell = cell[:match.start(1)] + edit(match.group(1)) + cell[match.end(1):]
    return text[:start] + cell + text[end:]


def swap_data_and_scan(function):
    return re.sub(r"\b(D|SI)\b", lambda match: {"D": "SI", "SI": "D"}[match.group(1)], function)


def write_bad_inputs(arguments):
    """Faults planted in copies of one library and of the netlist, with the text each must raise."""
    os.makedirs(arguments.out, exist_ok=True)
    expected = []

    # Liberty: D gating the stored state, D and SI swapped, an unbalanced
    # function and a missing cell, all in one library
    source = arguments.liberty[arguments.bad_library]
    text = open(source).read()
    suffix = re.search(r"cell \(SDFHx1(_ASAP7_75t_\w+)\)", text).group(1)
    cell = {base: base + suffix for base in ("SDFHx1", "SDFHx4", "SDFLx2", "SDFLx3")}
    text = edit_next_state(text, cell["SDFHx1"], lambda function: f"({function}) * !D")
    text = edit_next_state(text, cell["SDFLx2"], swap_data_and_scan)
    text = edit_next_state(text, cell["SDFHx4"], lambda function: function.rstrip(")"))
    start, end = cell_span(text, cell["SDFLx3"])
    text = text[:start] + text[end:]
    bad_library = os.path.join(arguments.out, "bad_" + os.path.basename(source))
    open(bad_library, "w").write(text)
    libraries = list(arguments.liberty)
    libraries[arguments.bad_library] = bad_library
    expected.append(("cells", libraries, [
        f"{cell['SDFHx1']} next_state depends on D at SE = 1",
        f"{cell['SDFLx2']} next_state depends on D at SE = 1",
        f"{cell['SDFLx2']} next_state does not depend on SI at SE = 1",
        f"{cell['SDFHx4']} unparsed function",
        "SDFLx3 missing from bad_",
    ]))

    # Netlist: one SE pin each tied low, moved to the flop's own D net and
    # moved to the inverted scan enable
    # Repair can leave a net's name with the other polarity, so the
    # inverted net is found by counting inverters from the port.
    parities, _ = tree_parities(read_netlist(arguments.netlist), read_pin_directions(arguments.lef), arguments.port)
    inverted = sorted(net for net, parity in parities.items() if parity and re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net))
    text = open(arguments.netlist).read()
    flops = list(re.finditer(r"^\s*SDF[HL]\S+ (\\?\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(flops) < 3 or not inverted:
        raise ParseError(f"{arguments.netlist}: fewer than three scan flops or no inverted net on the {arguments.port} tree")
    cases = [
        ("se_tied_low", flops[0], lambda connections: "1'b0"),
        ("se_data_net", flops[len(flops) // 2], lambda connections: re.search(r"\.D\(([^)]*)\)", connections).group(1)),
        ("se_inverted", flops[-1], lambda connections: inverted[0]),
    ]
    for label, flop, new_net in cases:
        name = flop.group(1).lstrip("\\")
        connections = flop.group(2)
        changed = re.sub(r"\.SE\(([^)]*)\)", f".SE({new_net(connections)})", connections)
        copy = text[:flop.start(2)] + changed + text[flop.end(2):]
        path = os.path.join(arguments.out, f"{label}.v")
        open(path, "w").write(copy)
        expected.append(("netlist", path, [f"{name}/SE", "SE pins off the tree 1"]))

    # Shift constraints without the case on the port
    text = open(arguments.sdc).read()
    held = re.compile(rf"^set_case_analysis 1 \[get_ports {arguments.port}\]\n", re.M)
    if not held.search(text):
        raise ParseError(f"{arguments.sdc}: no case analysis line to remove")
    path = os.path.join(arguments.out, "shift_no_case.sdc")
    open(path, "w").write(held.sub("", text))
    for sibling in re.findall(r"\[info script\]\] (\S+)\]", text):
        open(os.path.join(arguments.out, sibling), "w").write(
            open(os.path.join(os.path.dirname(arguments.sdc), sibling)).read())
    expected.append(("sdc", path, [f"FAIL   scan_enable_case   {arguments.port} port: no set_case_analysis"]))
    return expected


def check_bad_inputs(arguments):
    try:
        expected = write_bad_inputs(arguments)
    except (OSError, ValueError, AttributeError, ParseError) as error:
        print(f"FAIL   bad inputs not written: {error}")
        return 1
    missed = 0
    for kind, path, lines in expected:
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            if kind == "cells":
                status = check_cells(argparse.Namespace(**dict(vars(arguments), liberty=path)))
            elif kind == "netlist":
                status = check_netlist(argparse.Namespace(**dict(vars(arguments), netlist=path)))
            else:
                status = check_netlist(argparse.Namespace(**dict(vars(arguments), sdc=path)))
        text = output.getvalue()
        print(text, end="")
        rows = [" ".join(row.split()) for row in text.splitlines()]
        absent = [line for line in lines if not any(" ".join(line.split()) in row for row in rows)]
        label = path[0] if kind == "cells" else path
        if status == 0 or absent:
            missed += 1
            print(f"NOT SEEN: {kind} check on {label} "
                  + ("passed" if status == 0 else "did not report " + "; ".join(absent)))
        else:
            print(f"SEEN TO FAIL: {kind} check on {label}")
        print()
    if missed:
        print(f"check_shift_exception bad inputs: {missed} of {len(expected)} not caught")
        return 1
    print(f"check_shift_exception bad inputs: all {len(expected)} caught")
    return 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Proof of the shift-mode hold exception on scan flop D pins.")
    parser.add_argument("command", choices=("cells", "netlist", "bad"),
                        help="cells: scan flop functions in the Liberty; netlist: scan_en tree and its case; "
                             "bad: plant faults in copies and see both checks fail")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--require", nargs="*", default=[], help="scan flops that every library must have")
    parser.add_argument("--netlist")
    parser.add_argument("--sdc")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--buffers-only", action="store_true", help="take no inverter on the scan_en tree")
    parser.add_argument("--bad-library", type=int, default=0, help="index of the library to spoil")
    parser.add_argument("--out", help="folder of the bad inputs")
    arguments = parser.parse_args()

    needed = {"cells": ("liberty",), "netlist": ("netlist", "sdc", "lef"),
              "bad": ("liberty", "netlist", "sdc", "lef", "out")}[arguments.command]
    missing = [name for name in needed if not getattr(arguments, name)]
    if missing:
        parser.error(f"{arguments.command} needs --{' --'.join(missing)}")
    if arguments.command == "cells":
        return check_cells(arguments)
    if arguments.command == "netlist":
        return check_netlist(arguments)
    return check_bad_inputs(arguments)


if __name__ == "__main__":
    sys.exit(main())
