#!/usr/bin/env python3
# =============================================================================
# scan_trace.py     Scan chains of the block traced through the netlists
# =============================================================================
# A chain step may pass buffers and inverters only. Any other cell between a
# flip-flop and the next scan data pin breaks the chain here, even where the
# simulation would still shift through it.

import argparse
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<space>\s+)
""", re.S | re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise ValueError(f"unparsed text at offset {position}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port -> (direction, [bits msb first])
        self.buses = {}       # declared vector -> [bits msb first]
        self.instances = []   # (master, name, {pin: [nets msb first]})
        self.assigns = []     # ([nets], [nets])


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    module = None
    statement = []
    constants = [0]

    # Net expression: name, name[bit], bus, constant or a concatenation
    def expression_nets(inner):
        if inner and inner[0][1] == "{":
            inner = inner[1:-1]
        nets = []
        position = 0
        while position < len(inner):
            kind_name, token = inner[position]
            if token == ",":
                position += 1
                continue
            if kind_name == "number":
                constants[0] += 1
                nets.append(f"<constant {token} #{constants[0]}>")
                position += 1
            elif position + 1 < len(inner) and inner[position + 1][1] == "[":
                if inner[position + 3][1] != "]":
                    raise ValueError(f"{path}: part select of {token} is not handled")
                nets.append(f"{token}[{inner[position + 2][1]}]")
                position += 4
            else:
                nets.extend(module.buses.get(token, [token]))
                position += 1
        return nets
    for kind, value in stream:
        statement.append((kind, value))
        if value != ";" and not (kind == "name" and value == "endmodule"):
            continue
        words = statement
        statement = []
        head = words[0][1]
        if head == "endmodule":
            module = None
            continue
        if head == "module":
            module = Module(words[1][1])
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {head}")

        if head in ("input", "output", "inout", "wire"):
            rest = words[1:-1]
            bits = None
            if rest and rest[0][1] == "[":
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                rest = rest[5:]
                bits = (msb, lsb)
            for kind_name, name in rest:
                if name == ",":
                    continue
                expanded = bit_names(name, *bits) if bits else [name]
                if bits:
                    module.buses[name] = expanded
                if head != "wire":
                    module.ports[name] = (head, expanded)
            continue
        if head == "assign":
            equals = [value for _, value in words].index("=")
            left, right = expression_nets(words[1:equals]), expression_nets(words[equals + 1:-1])
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            continue

        # Instance: master name ( .pin(expr), ... ) ;
        master, name = head, words[1][1]
        pins = {}
        index = 3
        while words[index][1] != ")":
            if words[index][1] == ",":
                index += 1
                continue
            if words[index][1] != ".":
                raise ValueError(f"{path}: instance {name}: unexpected {words[index][1]!r}")
            pin = words[index + 1][1]
            depth = 0
            index += 2
            expression = []
            while True:
                token = words[index][1]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(words[index])
                index += 1
            pins[pin] = expression_nets(expression[1:])
        module.instances.append((master, name, pins))
    return modules


def read_directions(paths):
    """Pin directions of the kit cells and memories, by module."""
    directions = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    directions[module] = {}
                    continue
                found = re.match(r"\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", line)
                if found and module:
                    for pin in found.group(3).split(","):
                        pin = pin.strip()
                        if pin:
                            directions[module][pin] = found.group(1)
    return directions


# -----------------------------------------------------------------------------
# Flat view of the block
# -----------------------------------------------------------------------------
class Flat:
    def __init__(self):
        self.parent = {}
        self.pins = []   # (instance, master, pin, net, direction)
        self.constants = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        for name in (first, second):
            if "<constant" in name:
                self.constants.add(name)
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(top, lane, directions):
    flat = Flat()
    for prefix, module in [("", top)] + [
            (name + "/", lane) for master, name, pins in top.instances if master == lane.name]:
        for left, right in module.assigns:
            for first, second in zip(left, right):
                flat.join(prefix + first, prefix + second)
        for master, name, pins in module.instances:
            if master == lane.name:
                for pin, nets in pins.items():
                    if pin not in lane.ports:
                        raise ValueError(f"{name}: {lane.name} has no port {pin}")
                    bits = lane.ports[pin][1]
                    if len(bits) != len(nets):
                        raise ValueError(f"{name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        flat.join(prefix + net, name + "/" + bit)
                continue
            if master not in directions:
                raise ValueError(f"no model for cell {master} ({prefix}{name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} ({prefix}{name})")
                for position, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    flat.pins.append((prefix + name, master, bit, prefix + net, direction))
                    if "<constant" in net:
                        flat.constants.add(prefix + net)
    return flat


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1|dlyb\w*)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain table for the testbench")
    parser.add_argument("--order", required=True, help="flip-flops of every chain, in shift order")
    parser.add_argument("--tie-scan-enable", type=int, metavar="CHAIN",
                        help="write a lane netlist with the scan enable of the middle flip-flop "
                             "of this lane chain tied low")
    parser.add_argument("--edited-lane", help="where that lane netlist goes")
    options = parser.parse_args()

    directions = read_directions(options.model)
    top_modules = read_netlist(options.top)
    lane_modules = read_netlist(options.lane)
    if "cancale_gcu" not in top_modules or "gcu_lane" not in lane_modules:
        sys.exit("scan_trace: cancale_gcu or gcu_lane not found in the netlists")
    top, lane = top_modules["cancale_gcu"], lane_modules["gcu_lane"]
    flat = flatten(top, lane, directions)

    scan_masters = {master for master, pins in directions.items() if "SCD" in pins}
    used_masters = sorted({master for _, master, _, _, _ in flat.pins if master in scan_masters})
    print("scan flip-flop cells: " + " ".join(used_masters))

    # Loads and drivers by net
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for instance, master, pin, net, direction in flat.pins:
        root = flat.find(net)
        pin_net[instance, pin] = root
        if direction == "output":
            if root in driver:
                raise ValueError(f"net {net} has two drivers")
            driver[root] = (instance, master, pin)
        else:
            loads[root].append((instance, master, pin))
    for port, (direction, bits) in top.ports.items():
        for bit in bits:
            root = flat.find(bit)
            if direction == "input":
                driver[root] = ("port", port, bit)
            else:
                loads[root].append(("port", port, bit))
    masters = {instance: master for instance, master, _, _, _ in flat.pins}

    # Scan flip-flops and the clock port behind each
    flops = sorted({instance for instance, master, _, _, _ in flat.pins if master in scan_masters})

    def clock_port(instance):
        net = pin_net[instance, "CLK"]
        for _ in range(1000):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[2]
            name, master, pin = source
            if master.startswith("sg13g2_slgcp"):
                net = pin_net[name, "CLK"]
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pin_net[name, "A"]
            else:
                return None
        return None

    # One step: from a net to the next scan data pin or scan_out bit
    def next_stops(net):
        stops, inversions, pending = [], {}, [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, master, pin in loads.get(net, []):
                if instance == "port" and master == "scan_out":
                    stops.append(("port", pin))
                    inversions[("port", pin)] = inverted
                elif master in scan_masters and pin == "SCD":
                    stops.append(("flop", instance))
                    inversions[("flop", instance)] = inverted
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pin_net[instance, "X"], inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pin_net[instance, "Y"], inverted ^ 1))
        return stops, inversions

    chained = set()
    rows = []
    failures = 0
    with open(options.order, "w") as order:
        order.write("# Generated by tests/scan_shift/scan_trace.py: scan flip-flops in shift order\n")
        for chain in range(20):
            net = flat.find(f"scan_in[{chain}]")
            members, inverted, problem = [], 0, None
            while problem is None:
                stops, inversions = next_stops(net)
                if len(stops) != 1:
                    where = members[-1] if members else f"scan_in[{chain}]"
                    problem = f"{len(stops)} scan loads after {where}" + (
                        ": " + ", ".join(name for _, name in stops[:4]) if stops else "")
                    break
                kind, name = stops[0]
                inverted ^= inversions[stops[0]]
                if kind == "port":
                    if name != f"scan_out[{chain}]":
                        problem = f"reaches {name}"
                    break
                if name in chained or name in members:
                    problem = f"reaches {name} a second time"
                    break
                members.append(name)
                output = "Q" if (name, "Q") in pin_net else None
                if output is None:
                    problem = f"{name} has no Q net"
                    break
                net = pin_net[name, output]

            clocks = sorted({str(clock_port(flop)) for flop in members})
            if problem is None and len(clocks) != 1:
                problem = "flip-flops on clocks " + " ".join(clocks)
            clock = clocks[0] if len(clocks) == 1 else "none"
            if problem:
                failures += 1
                print(f"chain {chain:2d}  BROKEN  {len(members)} flip-flops traced, {problem}")
                rows.append((chain, clock, -1, 0))
            else:
                print(f"chain {chain:2d}  {clock:8s} {len(members):5d} flip-flops  "
                      f"{'inverted' if inverted else 'true'}  {members[0]}  ->  {members[-1]}")
                rows.append((chain, clock, len(members), inverted))
            chained.update(members)
            for position, name in enumerate(members):
                order.write(f"{chain} {position} {name}\n")

    # Flip-flops in no chain: only a tied-off scan input is expected there
    constant_roots = {flat.find(name) for name in flat.constants}
    loose = [flop for flop in flops if flop not in chained]
    untied = [flop for flop in loose
              if pin_net[flop, "SCE"] not in constant_roots
              and driver.get(pin_net[flop, "SCE"], ("", "", ""))[1] != "sg13g2_tielo"]
    print(f"scan flip-flops: {len(flops)}, in chains: {len(chained)}, "
          f"in no chain: {len(loose)} ({len(loose) - len(untied)} with the scan enable tied off)")
    for flop in untied[:20]:
        print(f"in no chain, scan enable not tied off: {flop}")
    if untied:
        failures += 1

    with open(options.chains, "w") as table:
        table.write("// Generated by tests/scan_shift/scan_trace.py: chain clock length inverted\n")
        for chain, clock, length, inverted in rows:
            clock_index = {"clk": 0, "reg_clk": 1}.get(clock, 2)
            table.write(f"{chain} {clock_index} {length} {inverted}\n")

    # Bad input: one lane flip-flop no longer shifts
    if options.tie_scan_enable is not None:
        members = [line.split()[2] for line in open(options.order)
                   if not line.startswith("#") and line.split()[0] == str(options.tie_scan_enable)]
        target = members[len(members) // 2].split("/", 1)[1]
        with open(options.lane) as handle:
            text = handle.read()
        escaped = "\\" + target + " " if not re.fullmatch(r"[A-Za-z_]\w*", target) else target
        start = text.index(" " + escaped + " (")
        end = text.index(";", start)
        body, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
        if count != 1:
            sys.exit(f"scan_trace: no scan enable pin on {target}")
        with open(options.edited_lane, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        print(f"bad input: scan enable of {target} (lane chain {options.tie_scan_enable}, "
              f"position {len(members) // 2} of {len(members)}) tied low")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
