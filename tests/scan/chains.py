#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODEL_OUTPUT = re.compile(r"\boutput\b(?:\s+(?:logic|reg|wire))?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
CELL_TYPE = re.compile(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t)_(L|SL)(\s)", re.M)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


def progress(message):
    print(f"scan-chains: {message}", flush=True)


def read_model_outputs(paths):
    # Map each model's name to its output pins
    outputs = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text(errors="replace"))
        starts = [(match.start(), match.group(1)) for match in MODEL_MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            body = body[: body.find("endmodule")] if "endmodule" in body else body
            pins = set()
            for match in MODEL_OUTPUT.finditer(body):
                pins.update(part.strip() for part in match.group(1).split(","))
            outputs[name] = pins
    return outputs


class Netlist:
    def __init__(self):
        self.parent = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []

    # Union of nets joined by assign statements
    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("1'b") or second.startswith("1'b"):
                first, second = (first, second) if first.startswith("1'b") else (second, first)
            self.parent[second] = first


def expand(netlist, tokens, position):
    # Read one connection expression into a list of bit nets, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(netlist, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        radix = value[0].lower()
        digits = value[1:].replace("_", "")
        if radix != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[radix]))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return [f"1'b{digit}" for digit in digits], position + 1
    name = token.rstrip()
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def parse_netlist(path, top):
    text = COMMENT.sub("", Path(path).read_text(errors="replace"))
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    modules = [tokens[index + 1] for index, token in enumerate(tokens) if token == "module"]
    if top not in modules:
        raise TraceError(f"module {top} not found in {path} (modules: {' '.join(modules) or 'none'})")
    if len(modules) > 1:
        raise TraceError(f"{path} holds {len(modules)} modules, a flat netlist was expected")

    # Split the module body into statements
    start = tokens.index(";", tokens.index("module")) + 1
    end = len(tokens) - 1 - tokens[::-1].index("endmodule")
    statement = []
    for token in tokens[start:end]:
        if token != ";":
            statement.append(token)
            continue
        read_statement(netlist, statement)
        statement = []
    if statement:
        raise TraceError(f"unterminated statement in {path}: {' '.join(statement[:8])}")
    return netlist


def read_statement(netlist, statement):
    if not statement:
        return
    keyword = statement[0]

    # Declarations
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        bus = None
        if statement[position] == "[":
            bus = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        names = [token.rstrip() for token in statement[position:] if token != ","]
        for name in names:
            if bus:
                netlist.ranges[name] = bus
                high, low = bus
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            if keyword == "input":
                netlist.inputs.extend(bits)
            elif keyword == "output":
                netlist.outputs.extend(bits)
            elif keyword == "inout":
                raise TraceError(f"inout port {name} is not expected")
        return

    # Continuous assignments
    if keyword == "assign":
        equal = statement.index("=")
        left, _ = expand(netlist, statement, 1)
        right, _ = expand(netlist, statement, equal + 1)
        if len(left) != len(right):
            raise TraceError(f"assign of unequal widths: {' '.join(statement)}")
        for first, second in zip(left, right):
            netlist.join(first, second)
        return

    # Cell instances
    if len(statement) < 4 or statement[2] != "(":
        raise TraceError(f"unparsed statement: {' '.join(statement[:8])}")
    cell = keyword
    name = statement[1].rstrip()
    pins = {}
    position = 3
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise TraceError(f"instance {name} uses connections by order, which are not read")
        pin = statement[position + 1]
        position += 3
        if statement[position] == ")":
            position += 1
            continue
        bits, position = expand(netlist, statement, position)
        if statement[position] != ")":
            raise TraceError(f"unparsed connection of {name}.{pin}")
        position += 1
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
    if name in netlist.cells:
        raise TraceError(f"instance {name} appears twice")
    netlist.cells[name] = cell
    netlist.pins[name] = pins


class Graph:
    def __init__(self, netlist, model_outputs):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        missing = set()
        for name, cell in netlist.cells.items():
            model = CELL_TYPE.sub(r"\1_R\3", cell + " ").strip()
            if model not in model_outputs:
                if netlist.pins[name]:
                    missing.add(cell)
                continue
            for pin, net in netlist.pins[name].items():
                net = netlist.find(net)
                if pin.split("[")[0] in model_outputs[model]:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        if missing:
            raise TraceError(f"no model for the connected cells {' '.join(sorted(missing))}")
        self.input_ports = {netlist.find(port): port for port in netlist.inputs}
        self.output_ports = defaultdict(list)
        for port in netlist.outputs:
            self.output_ports[netlist.find(port)].append(port)

    def net(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        return None if net is None else self.netlist.find(net)

    def function(self, instance):
        cell = self.netlist.cells[instance]
        if BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        if cell.startswith("SDF"):
            return "scan"
        return "other"

    def successors(self, net):
        # Find every SI pin and output port behind a net, through buffers and inverters
        found = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            for port in self.output_ports.get(current, []):
                found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                kind = self.function(instance)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + (kind == "inverter")))
        return found

    def clock_roots(self, instance):
        # Follow a flop's clock back through the tree, clock gates and root muxes
        roots = set()
        inversions = set()
        seen = set()
        frontier = [(self.net(instance, "CLK"), 0)]
        while frontier:
            net, count = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.input_ports:
                port = self.input_ports[net]
                roots.add(port)
                if port == "scan_clk":
                    inversions.add(count % 2)
                continue
            for driver, _ in self.drivers.get(net, []):
                cell = self.netlist.cells[driver]
                kind = self.function(driver)
                if kind in ("buffer", "inverter"):
                    frontier.append((self.net(driver, "A"), count + (kind == "inverter")))
                elif cell.startswith("ICG"):
                    frontier.append((self.net(driver, "CLK"), count))
                elif cell.startswith("AO22"):
                    # A root clock mux: the functional clock on A1 and scan_clk on B1
                    frontier.append((self.net(driver, "A1"), count))
                    frontier.append((self.net(driver, "B1"), count))
        return roots, inversions


def trace_chain(graph, index, owner):
    port = f"scan_in[{index}]"
    net = graph.netlist.find(port)
    members = []
    inversions = 0
    while True:
        found = graph.successors(net)
        flops = [entry for entry in found if entry[0] == "flop"]
        ends = [entry for entry in found if entry[0] == "port" and entry[1].startswith("scan_out[")]
        targets = flops + ends
        where = f"after {len(members)} flops" + (f" ({members[-1]})" if members else "")
        if not targets:
            raise TraceError(f"chain {index} is broken {where}: net {net} reaches no SI pin and no scan_out")
        if len(targets) > 1:
            names = ", ".join(entry[1] for entry in targets[:4])
            raise TraceError(f"chain {index} forks {where}: net {net} reaches {names}")
        kind, name, count = targets[0]
        inversions += count
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise TraceError(f"chain {index} ends at {name} {where}, not at scan_out[{index}]")
            return members, inversions
        if name in owner:
            other = owner[name]
            if other == index:
                raise TraceError(f"chain {index} loops back to {name} {where}")
            raise TraceError(f"chain {index} runs into chain {other} at {name} {where}")
        owner[name] = index
        members.append(name)
        pins = graph.netlist.pins[name]
        output = "QN" if "QN" in pins else "Q"
        net = graph.net(name, output)
        if net is None:
            raise TraceError(f"chain {index} is broken at {name}: its {output} is not connected")
        inversions += output == "QN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dpd")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("--sim-netlist", required=True, help="copy of the netlist on the RVT model names")
    parser.add_argument("--stubs", required=True, help="empty modules for unconnected physical cells")
    arguments = parser.parse_args()

    try:
        # Read the models and the netlist
        model_outputs = read_model_outputs(arguments.model)
        progress(f"read {len(model_outputs)} cell and macro models")
        netlist = parse_netlist(arguments.netlist, arguments.top)
        progress(f"read {arguments.netlist}: {len(netlist.cells)} instances")
        graph = Graph(netlist, model_outputs)

        # Check the scan ports
        for side in ("scan_in", "scan_out"):
            bits = [port for port in netlist.inputs + netlist.outputs if port.startswith(f"{side}[")]
            if len(bits) != arguments.chains:
                raise TraceError(f"{side} has {len(bits)} bits, expected {arguments.chains}")

        # Trace every chain
        owner = {}
        rows = []
        failures = []
        for index in range(arguments.chains):
            try:
                members, inversions = trace_chain(graph, index, owner)
            except TraceError as error:
                failures.append(str(error))
                progress(str(error))
                continue
            domains = set()
            edges = []
            unclocked = []
            for member in members:
                roots, clock_inversions = graph.clock_roots(member)
                if "scan_clk" not in roots or len(clock_inversions) != 1:
                    unclocked.append(member)
                    continue
                domains.update(roots - {"scan_clk"})
                falling = graph.netlist.cells[member].startswith("SDFL") != (clock_inversions == {1})
                edges.append("F" if falling else "R")
            if unclocked:
                failures.append(f"chain {index} has flops that do not take scan_clk through a root mux "
                                f"({len(unclocked)}, for example {unclocked[0]})")
            domain = "+".join(sorted(domains)) or "none"
            order = "".join(edges)
            if "RF" in order:
                progress(f"chain {index} has a falling-edge flop after a rising-edge flop, so shift will lose a bit")
            rows.append((index, domain, len(members), order.count("F"), inversions))
            progress(f"chain {index} traced: {len(members)} flops on {domain}")

        # Compare with every scan flop in the netlist
        scan_flops = [name for name, cell in netlist.cells.items() if cell.startswith("SDF")]
        unchained = sorted(set(scan_flops) - set(owner))
        if unchained:
            failures.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, "
                            f"for example {unchained[0]}")
    except TraceError as error:
        progress(str(error))
        progress("FAIL")
        return 1

    # Print the table
    print()
    print(f"{'chain':>5}  {'domain':<10}  {'length':>6}  {'falling':>7}  {'inversions':>10}  scan_out")
    for index, domain, length, falling, inversions in rows:
        sense = "inverted" if inversions % 2 else "true"
        print(f"{index:>5}  {domain:<10}  {length:>6}  {falling:>7}  {inversions:>10}  {sense}")
    print()
    total = sum(row[2] for row in rows)
    progress(f"{total} flops on {len(rows)} chains, {len(scan_flops)} scan flops in the netlist")

    if failures:
        for failure in failures:
            progress(failure)
        progress("FAIL")
        return 1

    # Write the table for the bench
    with open(arguments.table, "w") as table:
        for index, domain, length, falling, inversions in rows:
            table.write(f"{index} {length} {inversions % 2} {domain}\n")

    # Write the simulation netlist and the stubs
    # The kit ships Verilog models for RVT only, and the L and SL cells
    # differ from them in timing alone, so the copy uses the RVT names.
    text = Path(arguments.netlist).read_text(errors="replace")
    Path(arguments.sim_netlist).write_text(CELL_TYPE.sub(r"\1_R\3", text))
    stubs = sorted({CELL_TYPE.sub(r"\1_R\3", cell + " ").strip()
                    for name, cell in netlist.cells.items()
                    if not netlist.pins[name]} - set(model_outputs))
    with open(arguments.stubs, "w") as output:
        output.write("// Empty modules for unconnected physical cells\n")
        for stub in stubs:
            output.write(f"module {stub};\nendmodule\n")
    progress(f"wrote {arguments.table}, {arguments.sim_netlist} and {len(stubs)} stubs")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
