#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 8
CHAIN_CLOCK = ["clk"] * 7 + ["s_axi_aclk"]

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__\w*dlclkp\w*_\d+$")
TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[\[\]().,;{}=:]|\S",
    re.S,
)


class Failure(Exception):
    pass


def log(text):
    print(text, flush=True)


# KIT MODELS
# Pin directions come from the cell models of the kit, read in place.
def kit_outputs(kit_dir):
    path = os.path.join(kit_dir, "sky130_fd_sc_hd.v")
    if not os.path.isfile(path):
        raise Failure(f"cell models not found at {path}")
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        names = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
        outputs.setdefault(match.group(1), set()).update(names)
    if len(outputs) < 100:
        raise Failure(f"only {len(outputs)} cell models found in {path}")
    outputs["sky130_sram_2kbyte_1rw1r_32x512_8"] = {"dout0", "dout1"}
    return outputs


# NETLIST
def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if len(token) == 1 and token not in "[]().,;{}=:_" and not token.isalnum():
            raise Failure(f"unexpected '{token}' in the netlist")
        yield token


def net_name(tokens, start):
    """One net at tokens[start]: an identifier with an optional bit select, a constant, or nothing."""
    token = tokens[start]
    if token == ")":
        return None, start
    if token.startswith("\\"):
        return token[1:], start + 1
    if "'" in token:
        return "'" + token, start + 1
    if start + 3 < len(tokens) and tokens[start + 1] == "[" and tokens[start + 3] == "]":
        return f"{token}[{tokens[start + 2]}]", start + 4
    return token, start + 1


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}        # instance -> cell
        self.pins = {}         # instance -> {pin: net}
        self.drivers = {}      # net -> (instance, pin)
        self.loads = {}        # net -> [(instance, pin)]
        self.ports = {}        # port bit -> direction
        self.alias = {}
        self.modules = []
        self.read(path, outputs)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def read(self, path, outputs):
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} does not exist")
        with open(path) as handle:
            tokens = list(tokens_of(handle.read()))
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
            else:
                current.append(token)
        connections = []
        for words in statements:
            if not words:
                continue
            head = words[0]
            if head == "module":
                self.modules.append(words[1])
            elif head in ("input", "output", "inout"):
                self.declare_ports(words)
            elif head == "wire":
                continue
            elif head == "assign":
                left, index = net_name(words, 1)
                if words[index] != "=":
                    raise Failure(f"cannot read 'assign {' '.join(words[1:8])}'")
                right, index = net_name(words, index + 1)
                if index != len(words):
                    raise Failure(f"cannot read 'assign {' '.join(words[1:8])}'")
                connections.append((left, right))
            else:
                self.add_instance(words, outputs)
        if self.modules != ["scc"]:
            raise Failure(f"netlist holds modules {self.modules}, expected the flat module scc alone")
        for left, right in connections:
            a, b = self.find(left), self.find(right)
            if a != b:
                self.alias[a] = b
        drivers, loads = {}, {}
        for net, entry in self.drivers.items():
            root = self.find(net)
            if root in drivers:
                raise Failure(f"net {root} has two drivers, {drivers[root][0]} and {entry[0]}")
            drivers[root] = entry
        for net, entries in self.loads.items():
            loads.setdefault(self.find(net), []).extend(entries)
        self.drivers, self.loads = drivers, loads

    def declare_ports(self, words):
        direction = words[0]
        index = 1
        width = None
        if words[index] == "[":
            msb, lsb = int(words[index + 1]), int(words[index + 3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            index += 5
        for name in words[index:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width is None:
                self.ports[name] = direction
            else:
                for bit in width:
                    self.ports[f"{name}[{bit}]"] = direction

    def add_instance(self, words, outputs):
        cell, instance = words[0], words[1].lstrip("\\")
        if cell not in outputs:
            raise Failure(f"cell {cell} of {instance} has no model in the kit")
        if words[2] != "(" or words[-1] != ")":
            raise Failure(f"cannot read instance {instance}")
        self.cells[instance] = cell
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise Failure(f"cannot read the pins of {instance} near '{' '.join(words[index:index + 4])}'")
            pin = words[index + 1]
            index += 3
            if words[index] == "{":
                depth = 0
                while True:
                    depth += {"{": 1, "}": -1}.get(words[index], 0)
                    index += 1
                    if depth == 0:
                        break
                net = None
            else:
                net, index = net_name(words, index)
            if words[index] != ")":
                raise Failure(f"cannot read pin {pin} of {instance}")
            index += 1
            if net is None or net.startswith("'"):
                continue
            pins[pin] = net
            if pin in outputs[cell]:
                if net in self.drivers:
                    raise Failure(f"net {net} is driven by {self.drivers[net][0]} and {instance}")
                self.drivers[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))
        self.pins[instance] = pins

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.find(net)

    def port_nets(self):
        return {self.find(port): port for port in self.ports}


# CHAIN TRACE
def is_scan_flop(netlist, instance):
    pins = netlist.pins[instance]
    return netlist.cells[instance].startswith("sky130_fd_sc_hd__s") and "SCD" in pins and "CLK" in pins


def successors(netlist, net, port_nets):
    """SCD pins and scan_out ports reached from net through buffers and inverters, with their inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = port_nets.get(net)
        if port is not None and port.startswith("scan_out[") and netlist.ports[port] == "output":
            found.append(("port", port, inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(netlist, instance):
                found.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.net(instance, "Y" if INVERTER.match(cell) else "X")
                if output is not None:
                    pending.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


def clock_root(netlist, net, port_nets):
    inversions = 0
    for _ in range(256):
        port = port_nets.get(net)
        if port is not None:
            return port, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        instance = driver[0]
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell):
            net = netlist.net(instance, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = netlist.net(instance, "A")
        else:
            return None, inversions
        if net is None:
            return None, inversions
    return None, inversions


def trace_chains(netlist):
    port_nets = netlist.port_nets()
    flops = [instance for instance in netlist.cells if is_scan_flop(netlist, instance)]
    if not flops:
        raise Failure("the netlist holds no scan flops")
    chains = []
    problems = []
    owner = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in netlist.ports:
            raise Failure(f"port {start} is missing")
        members = []
        parity = 0
        net = netlist.find(start)
        end = None
        while True:
            found = successors(netlist, net, port_nets)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found[:4]) or "nothing"
                end = f"{len(found)} successors after {members[-1] if members else start} ({names})"
                break
            kind, name, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                end = name
                break
            if name in owner:
                end = f"{name}, already in chain {owner[name]}"
                break
            owner[name] = chain
            members.append(name)
            output = netlist.net(name, "Q")
            if output is None:
                end = f"{name} has no Q net"
                break
            net = output
        wanted = f"scan_out[{chain}]"
        if end != wanted:
            problems.append(f"chain {chain} ends at {end} after {len(members)} flops, wanted {wanted}")
        clocks = {}
        for name in members:
            root, inversions = clock_root(netlist, netlist.net(name, "CLK"), port_nets)
            key = f"{root}{' inverted' if inversions % 2 else ''}"
            clocks[key] = clocks.get(key, 0) + 1
        if list(clocks) != [CHAIN_CLOCK[chain]]:
            problems.append(f"chain {chain} is clocked from {clocks}, wanted {CHAIN_CLOCK[chain]} alone")
        chains.append({"members": members, "parity": parity, "end": end, "clocks": clocks})
    missing = [name for name in flops if name not in owner]
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops are in no chain, first {missing[0]}")
    return chains, len(flops), problems


# FLOW REPORT
def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)\s*$", line)
            if not match:
                raise Failure(f"cannot read line of {path}: {line.strip()}")
            chain = int(match.group(1))
            lengths[chain] = (match.group(2), int(match.group(3)),
                              match.group(4).replace("\\", ""), match.group(5).replace("\\", ""))
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# SIMULATION
# Every chain takes its own stream, which starts with both transitions and
# goes on at random. The run ends once the first PATTERN_BITS bits of every
# stream have left their chain. Icarus needs about 0.2 s per shift cycle at
# 75,000 cells, so the chains are flushed once rather than loaded and
# unloaded in full.
PATTERN_BITS = 160


def simulate(args, lengths, work):
    cycles = max(lengths) + PATTERN_BITS
    generator = random.Random(args.seed)
    streams = []
    for chain in range(CHAINS):
        streams.append([0, 0, 1, 1, 0, 1] + [generator.getrandbits(1) for _ in range(cycles - 6)])
    pattern = os.path.join(work, "pattern.mem")
    with open(pattern, "w") as handle:
        for k in range(cycles):
            handle.write("".join(str(streams[chain][k]) for chain in reversed(range(CHAINS))) + "\n")

    kit = args.kit
    image = os.path.join(work, "scan_shift.vvp")
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", image,
        os.path.join(args.root, "tb/scan_shift_tb.sv"), os.path.join(args.root, "tb/sram_stub.sv"),
        args.netlist, os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v"),
    ]
    run_command = ["vvp", "-n", image, f"+pattern={pattern}", f"+cycles={cycles}", "+report_selects"]
    for name, command in (("compile", compile_command), ("run", run_command)):
        started = time.time()
        log_path = os.path.join(work, f"{name}.log")
        try:
            with open(log_path, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name} ran out of time after {args.timeout} s ({log_path})")
        except OSError as error:
            raise Failure(f"{name} did not start: {error}")
        log(f"NOTE  {name} took {time.time() - started:.0f} s ({log_path})")
        if result.returncode != 0:
            raise Failure(f"{name} exited with {result.returncode} ({log_path})")
    with open(os.path.join(work, "compile.log")) as handle:
        for line in handle:
            if "error" in line.lower():
                raise Failure(f"compile reported: {line.strip()}")

    outputs = {}
    done = False
    selects = []
    with open(os.path.join(work, "run.log")) as handle:
        for line in handle:
            if line.startswith("SHIFT ERROR"):
                raise Failure(line.strip())
            if line.startswith("SRAM SELECT"):
                selects.append(line.strip())
            match = re.match(r"^SHIFT (\d+) ([01]{8}) ([01xzXZ]{8})$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(3)[::-1].lower()
            elif line.startswith(f"SHIFT DONE {cycles}"):
                done = True
    if not done or sorted(outputs) != list(range(cycles)):
        raise Failure(f"simulation log is incomplete, {len(outputs)} of {cycles} cycles")
    return streams, outputs, cycles, selects


def compare(stream, observed, length, parity, cycles):
    """Mismatches at the traced length and the delays at which the output matches the stream."""
    def mismatches(delay):
        return sum(observed[k] != str(stream[k - delay] ^ parity) for k in range(delay, cycles))

    def matches(delay):
        return all(observed[k] == str(stream[k - delay] ^ parity) for k in range(delay, cycles))
    at_length = mismatches(length) if length < cycles else cycles
    matching = [delay for delay in range(0, cycles - 64) if matches(delay)]
    unknown = sum(observed[k] in "xz" for k in range(length, cycles))
    return at_length, matching, unknown


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a gate-level netlist")
    parser.add_argument("netlist", nargs="?", default="build/scc/6_final.v")
    parser.add_argument("--chains-report", default="build/scc/reports/scan_chains.txt")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--work", default="/var/cache/scc-build/own/scan_shift")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.work, exist_ok=True)
    failures = []
    checks = []

    def result(ok, text):
        log(f"{'PASS' if ok else 'FAIL'}  {text}")
        checks.append(text)
        if not ok:
            failures.append(text)

    # TRACE
    started = time.time()
    log(f"NOTE  netlist {args.netlist}")
    netlist = Netlist(args.netlist, kit_outputs(args.kit))
    chains, flop_count, problems = trace_chains(netlist)
    log(f"NOTE  {len(netlist.cells)} instances, {flop_count} scan flops, traced in {time.time() - started:.0f} s")
    for problem in problems:
        result(False, problem)
    lengths = [len(chain["members"]) for chain in chains]
    for chain, entry in enumerate(chains):
        log(f"NOTE  chain {chain}  {lengths[chain]:5d} flops  clock {','.join(entry['clocks']) or 'none'}"
            f"  {'inverted ' if entry['parity'] else ''}first {entry['members'][0] if entry['members'] else '-'}")

    # REPORT
    if os.path.isfile(args.chains_report):
        report = read_chain_report(args.chains_report)
        for chain, entry in enumerate(chains):
            clock, length, first, last = report[chain]
            members = entry["members"]
            ends = (members[0], members[-1]) if members else ("-", "-")
            same = length == len(members) and clock == CHAIN_CLOCK[chain] and ends == (first, last)
            detail = "" if ends == (first, last) else f", report ends {first} .. {last}, traced {ends[0]} .. {ends[1]}"
            result(same, f"chain {chain} traced {len(members)} flops, {args.chains_report} gives {length} on {clock}{detail}")
    else:
        log(f"NOTE  {args.chains_report} not found, lengths are not compared with the flow")

    if problems or min(lengths) == 0:
        raise Failure("the chains are not intact, so no shift is simulated")

    # SHIFT
    streams, observed, cycles, selects = simulate(args, lengths, args.work)
    # Review finding R10: a shift must not select an SRAM port, or it would
    # write random words into the grid.
    first = f", first: {selects[0]}" if selects else ""
    result(not selects, f"{len(selects)} SRAM port selects in {cycles} shift cycles{first}")
    for chain, entry in enumerate(chains):
        column = "".join(observed[k][chain] for k in range(cycles))
        at_length, matching, unknown = compare(streams[chain], column, lengths[chain], entry["parity"], cycles)
        measured = f"a delay of {','.join(str(delay) for delay in matching)}" if matching else "no delay"
        result(at_length == 0 and matching == [lengths[chain]],
               f"chain {chain} shifted {cycles - lengths[chain]} bits out after {lengths[chain]} cycles:"
               f" {at_length} wrong ({unknown} unknown), output follows scan_in at {measured}")

    # RESULT
    if failures:
        log(f"FAIL  scan_shift_sim: {len(failures)} of {len(checks)} checks failed")
        return 1
    log(f"PASS  scan_shift_sim: {sum(lengths)} flops in {CHAINS} chains shift exactly their length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        log(f"FAIL  scan_shift_sim: {error}")
        sys.exit(1)
    except Exception as error:
        log(f"FAIL  scan_shift_sim: {type(error).__name__}: {error}")
        sys.exit(1)
