#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Trace scan chains in netlists and check shift dumps
# =============================================================================

import argparse
import fnmatch
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
PLAIN_STATE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
SYNC_FIRST_STAGE = "*meta_q*"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},]")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


class ChainError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def parse_connections(text):
    tokens = TOKEN.findall(text)
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            raise ChainError(f"unparsed connection near '{' '.join(tokens[index:index + 6])}'")
        pin = tokens[index + 1]
        if tokens[index + 2] != "(":
            raise ChainError(f"unparsed connection of pin {pin}")
        index += 3
        bits = []
        depth = 0
        while True:
            token = tokens[index]
            index += 1
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            elif token in "{},":
                continue
            else:
                # Escaped names keep their backslash, so they never meet a bus bit.
                bits.append(token)
        pins[pin] = bits
        if index < len(tokens) and tokens[index] == ",":
            index += 1
    return pins


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module"):
                name = statement.split()[1].split("(")[0]
                module = Module(name)
                modules[name] = module
                continue
            if module is None:
                raise ChainError(f"{path}: statement outside a module: {statement[:60]}")
            match = DECLARATION.match(statement)
            if match:
                kind, msb, lsb, names = match.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                    module.ports[name.strip()] = (kind, width)
                continue
            if statement.startswith("assign"):
                raise ChainError(f"{path}: assign statements are not handled: {statement[:60]}")
            match = INSTANCE.match(statement)
            if not match:
                raise ChainError(f"{path}: unparsed statement: {statement[:60]}")
            cell, name, body = match.groups()
            module.instances.append((cell, name.lstrip("\\"), parse_connections(body)))
    return modules


def bit_names(module, port):
    kind, width = module.ports[port]
    if width == 1:
        return [port]
    return [f"{port}[{bit}]" for bit in range(width - 1, -1, -1)]


# =============================================================================
# Chain tracing
# =============================================================================

class Level:
    def __init__(self, modules, name, async_ports):
        self.modules = modules
        self.module = modules[name]
        self.name = name
        self.loads = {}
        self.drivers = {}
        self.scan_flops = {}
        self.plain_state = []
        self.children = {}
        self.errors = []

        for cell, instance, pins in self.module.instances:
            if SCAN_FLOP.match(cell):
                self.scan_flops[instance] = pins
                for net in pins.get("SI", []):
                    self.loads.setdefault(net, []).append(("flop", instance, None))
            elif PLAIN_STATE.match(cell):
                self.plain_state.append(instance)
            elif BUFFER.match(cell) or INVERTER.match(cell):
                # A spare inverter has its output open and cannot carry a chain.
                inverting = bool(INVERTER.match(cell))
                if not pins.get("Y"):
                    continue
                for net in pins.get("A", []):
                    self.loads.setdefault(net, []).append(("gate", instance, (pins["Y"][0], inverting)))
                if pins.get("A"):
                    self.drivers[pins["Y"][0]] = (pins["A"][0], inverting)
            elif cell in modules:
                self.children[instance] = (cell, pins)
                if "scan_in" in pins:
                    if len(pins["scan_in"]) != modules[cell].ports.get("scan_in", ("", 0))[1]:
                        self.errors.append(f"{instance}: scan_in is not connected bit by bit")
                    for bit, net in enumerate(reversed(pins["scan_in"])):
                        self.loads.setdefault(net, []).append(("child", instance, bit))

        self.first_stages = self.find_first_stages(async_ports)

    def find_first_stages(self, async_ports):
        stages = set()
        for name, pins in self.scan_flops.items():
            net = pins.get("D", [None])[0]
            seen = set()
            while net in self.drivers and net not in seen:
                seen.add(net)
                net = self.drivers[net][0]
            if net in async_ports:
                stages.add(name)
        return stages

    def next_element(self, start, scan_out_bits):
        # Walk the buffer and inverter tree under one net and return the one
        # scan element that it reaches.
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out_bits:
                found.append(("port", net, None, parity))
            for kind, instance, info in self.loads.get(net, []):
                if kind == "gate":
                    output, inverting = info
                    stack.append((output, parity ^ inverting))
                else:
                    found.append((kind, instance, info, parity))
        if not found:
            raise ChainError(f"net {start} reaches no scan input and no scan output")
        if len(found) > 1:
            targets = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
            raise ChainError(f"net {start} forks to {len(found)} scan elements ({targets})")
        return found[0]


def trace_level(level, child_chains):
    scan_in_bits = bit_names(level.module, "scan_in")[::-1]
    scan_out_bits = set(bit_names(level.module, "scan_out"))
    chains = []
    owner = {}
    for index, start in enumerate(scan_in_bits):
        chain = {"index": index, "flops": 0, "own_flops": [], "inverters": 0, "segments": [],
                 "first": None, "last": None, "error": None}
        net = start
        try:
            while True:
                kind, name, info, parity = level.next_element(net, scan_out_bits)
                chain["inverters"] += parity
                if kind == "port":
                    end = int(re.search(r"\[(\d+)\]$", name).group(1))
                    if end != index:
                        raise ChainError(f"chain from scan_in[{index}] ends at {name}")
                    break
                if kind == "flop":
                    if name in owner:
                        raise ChainError(f"flop {name} is reached again (already on chain {owner[name]})")
                    owner[name] = index
                    chain["own_flops"].append(name)
                    chain["flops"] += 1
                    chain["first"] = chain["first"] or name
                    chain["last"] = name
                    net = level.scan_flops[name]["QN"][0]
                    chain["inverters"] += 1
                    continue
                cell, pins = level.children[name]
                sub = child_chains[cell][info]
                if sub["error"]:
                    raise ChainError(f"{name} chain {info}: {sub['error']}")
                chain["segments"].append(f"{name}:{info}")
                chain["flops"] += sub["flops"]
                chain["inverters"] += sub["inverters"]
                chain["first"] = chain["first"] or f"{name}/{sub['first']}"
                chain["last"] = f"{name}/{sub['last']}"
                chain["last_stage"] = sub["last_stage"]
                net = list(reversed(pins["scan_out"]))[info]
        except ChainError as error:
            chain["error"] = str(error)
        except (KeyError, IndexError) as error:
            chain["error"] = f"netlist lookup failed ({error})"
        if chain["own_flops"] and chain["last"] == chain["own_flops"][-1]:
            last = chain["last"]
            chain["last_stage"] = fnmatch.fnmatchcase(last, SYNC_FIRST_STAGE) or last in level.first_stages
        chain.setdefault("last_stage", False)
        chains.append(chain)
    missing = sorted(set(level.scan_flops) - set(owner))
    return chains, missing


def command_trace(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise ChainError(f"module {arguments.top} not found")
    async_ports = set(arguments.async_port or [])
    result = {"top": arguments.top, "levels": {}}
    child_chains = {}
    for name in [child for child in arguments.child or []] + [arguments.top]:
        level = Level(modules, name, async_ports if name == arguments.top else set())
        chains, missing = trace_level(level, child_chains)
        child_chains[name] = chains
        result["levels"][name] = {
            "scan_flops": len(level.scan_flops),
            "not_on_chain": missing,
            "first_stages": sorted(level.first_stages),
            "children": {instance: cell for instance, (cell, _) in level.children.items()},
            "errors": level.errors + [f"{name} is a flop or latch without scan" for name in level.plain_state],
        }
    total = result["levels"][arguments.top]["scan_flops"]
    for cell in result["levels"][arguments.top]["children"].values():
        total += result["levels"][cell]["scan_flops"]
    result["scan_flops_total"] = total
    result["chains"] = [{key: value for key, value in chain.items() if key != "own_flops"}
                        for chain in child_chains[arguments.top]]

    # Each child's chains sit on a run of top chains that starts at a given port bit.
    placed = {}
    for entry in arguments.segment or []:
        instance, first = entry.split(":")
        for bit in range(8):
            placed[int(first) + bit] = [f"{instance}:{bit}"]
    for chain in result["chains"]:
        expected = placed.get(chain["index"], [])
        if not chain["error"] and chain["segments"] != expected:
            chain["error"] = f"passes {chain['segments'] or 'no child'}, expected {expected or 'no child'}"
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"scan_chains: {len(result['chains'])} chains traced, {total} scan flops in {arguments.top}")


# =============================================================================
# Shift dump check
# =============================================================================

def read_dump(path, width):
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not all(re.fullmatch(f"[01xz]{{{width}}}", field) for field in fields):
                raise ChainError(f"{path}:{number}: unparsed line '{line.strip()}'")
            bits_in = fields[0][::-1]
            bits_out = fields[1][::-1]
            for chain in range(width):
                inputs[chain].append(bits_in[chain])
                outputs[chain].append(bits_out[chain])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def find_delay(stream_in, stream_out, overlap):
    flipped = stream_in.translate(str.maketrans("01", "10"))
    cycles = len(stream_in)
    for delay in range(1, cycles - overlap + 1):
        tail = stream_out[delay:]
        if tail == stream_in[:cycles - delay]:
            return delay, 0
        if tail == flipped[:cycles - delay]:
            return delay, 1
    return None, None


def command_check(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    width = len(chains)
    runs = [read_dump(path, width) for path in arguments.dump]
    lengths = [len(run[0][0]) for run in runs]
    cycles = min(lengths)
    # A short dump, such as the four-state one, is compared over an eighth of
    # its length.
    overlaps = [min(arguments.overlap, length // 8) for length in lengths]
    if min(overlaps) < 64:
        raise ChainError(f"dumps hold {lengths} cycles, too few to measure")

    failures = []
    rows = []
    for chain in chains:
        index = chain["index"]
        delays = [find_delay(run[0][index], run[1][index], overlap) for run, overlap in zip(runs, overlaps)]
        length, inversion = delays[0]
        expected_inversion = chain["inverters"] % 2 if not chain["error"] else None
        flush = length if length is not None else chain["flops"]
        unknown = sum(1 for cycle in range(flush, cycles)
                      if len({run[1][index][cycle] for run in runs} - {"0", "1"}) > 0
                      or len({run[1][index][cycle] for run in runs}) > 1)
        problems = []
        if chain["error"]:
            problems.append(f"netlist: {chain['error']}")
        if length is None:
            problems.append("output is no delayed copy of the input")
        elif any(delay != delays[0] for delay in delays):
            problems.append(f"delay differs between starts {delays}")
        if length is not None and not chain["error"]:
            if length != chain["flops"]:
                problems.append(f"simulated length {length} but {chain['flops']} flops traced")
            if inversion != expected_inversion:
                problems.append(f"inversion {inversion} but the netlist path gives {expected_inversion}")
        if unknown:
            problems.append(f"{unknown} output bits after the flush are unknown or depend on the start state")
        if chain.get("last_stage"):
            problems.append(f"chain ends on synchronizer first stage {chain['last']}")
        rows.append((index, length, inversion, chain["flops"], expected_inversion, unknown,
                     "fail" if problems else "pass", chain["first"], chain["last"]))
        for problem in problems:
            failures.append(f"chain {index}: {problem}")

    levels = traced["levels"]
    top = levels[traced["top"]]
    for name, level in levels.items():
        for error in level["errors"]:
            failures.append(f"{name}: {error}")
        for flop in level["not_on_chain"][:20]:
            failures.append(f"{name}: scan flop {flop} is on no chain")
        if len(level["not_on_chain"]) > 20:
            failures.append(f"{name}: {len(level['not_on_chain']) - 20} more scan flops on no chain")
    traced_sum = sum(chain["flops"] for chain in chains)
    if traced_sum != traced["scan_flops_total"]:
        failures.append(f"chain lengths sum to {traced_sum}, netlist has {traced['scan_flops_total']} scan flops")
    simulated = [row[1] for row in rows]
    simulated_sum = sum(simulated) if None not in simulated else None
    if simulated_sum != traced["scan_flops_total"]:
        failures.append(f"simulated lengths sum to {simulated_sum}, netlist has {traced['scan_flops_total']} scan flops")

    with open(arguments.report, "w") as report:
        report.write(f"# Generated by scripts/scan_shift.sh (tests/scan/scan_chains.py)\n")
        report.write(f"level              {arguments.level}\n")
        for netlist in arguments.netlist or []:
            report.write(f"netlist            {netlist}\n")
        if arguments.fault:
            report.write(f"planted_fault      {arguments.fault}\n")
        report.write(f"shift_cycles       {' '.join(str(length) for length in lengths)}\n")
        report.write(f"start_states       {len(runs)} ({', '.join(arguments.start or [])})\n")
        report.write(f"scan_flops         {traced['scan_flops_total']}\n")
        report.write(f"traced_sum         {traced_sum}\n")
        report.write(f"simulated_sum      {simulated_sum}\n")
        report.write(f"not_on_chain       {sum(len(level['not_on_chain']) for level in levels.values())}\n")
        report.write(f"first_stages       {', '.join(top['first_stages']) or 'none found by structure'}\n\n")
        report.write("chain  length  inv  traced  traced_inv  unknown  result  first / last\n")
        for index, length, inversion, flops, expected, unknown, result, first, last in rows:
            report.write(f"{index:<5}  {str(length):>6}  {str(inversion):>3}  {flops:>6}  {str(expected):>10}  "
                         f"{unknown:>7}  {result:<6}  {first} / {last}\n")
        report.write("\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write(f"result             {'FAIL' if failures else 'PASS'}\n")

    for failure in failures[:40]:
        print(f"scan_chains: FAIL {failure}")
    lengths = ", ".join(str(row[1]) for row in rows)
    print(f"scan_chains: {width} chains, lengths {lengths}")
    print(f"scan_chains: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--child", action="append")
    trace.add_argument("--async-port", action="append")
    trace.add_argument("--segment", action="append")
    trace.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--dump", action="append", required=True)
    check.add_argument("--start", action="append")
    check.add_argument("--netlist", action="append")
    check.add_argument("--fault")
    check.add_argument("--level", required=True)
    check.add_argument("--overlap", type=int, default=1024)
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            command_trace(arguments)
            return 0
        return command_check(arguments)
    except (ChainError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
