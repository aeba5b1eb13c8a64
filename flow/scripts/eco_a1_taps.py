"""A0 nets that the A1 spare cones read, found by their logic function."""

import gzip
import random
import re
import sys
import zlib

WIDTH = 1 << 13
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_functions(paths):
    functions = {}
    for path in paths:
        if not re.search(r"\.lib(\.gz)?$", path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and re.search(r"direction\s*:\s*output", pin_body):
                    expression = function.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"pins['\1']", expression).strip()
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, match.group(1), "eval")
    return functions


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as channel:
        text = channel.read()
    body = text[text.index(");", text.index("module ")):]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[clean(name)] = (cell, pins)
    aliases = {clean(left): clean(right) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)}
    return instances, aliases


class Simulator:
    def __init__(self, instances, aliases, functions):
        self.instances = instances
        self.aliases = aliases
        self.functions = functions
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        # vectors fall into classes of different densities, so that wide gates see both values
        classes = [(1, False), (3, False), (5, False), (3, True), (5, True)]
        self.classes = []
        cut = random.Random(7)
        for index, (depth, inverted) in enumerate(classes):
            members = 0
            for bit in range(WIDTH):
                if bit % len(classes) == index:
                    members |= 1 << bit
            self.classes.append((members, depth, inverted))
        self.forced = {}
        self.values = {}
        self.address_vectors = [cut.randrange(32) if cut.random() < 0.9 else cut.randrange(1024) for _ in range(WIDTH)]

    def free_value(self, net):
        generator = random.Random(zlib.crc32(net.encode()))
        value = 0
        for members, depth, inverted in self.classes:
            bits = MASK
            for _ in range(depth):
                bits &= generator.getrandbits(WIDTH)
            value |= members & ((~bits & MASK) if inverted else bits)
        return value

    def set_free(self, net, value):
        self.forced[net] = value & MASK

    def value(self, net):
        net = self.aliases.get(net, net)
        if net in self.forced:
            return self.forced[net]
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        result = None
        source = self.driver.get(net)
        if source:
            name, pin = source
            cell, pins = self.instances[name]
            compiled = self.functions.get(cell, {}).get(pin)
            if compiled is not None and not re.match(r"(SDF|DFF|ICG|DHL|DLL)", cell):
                inputs = {key: self.value(other) for key, other in pins.items() if key not in OUTPUT_PINS}
                result = eval(compiled, {}, {"pins": inputs}) & MASK
        if result is None:
            result = self.free_value(net)
        self.values[net] = result
        return result

    def with_forced(self, forced, net):
        saved_forced, saved_values = dict(self.forced), self.values
        self.forced.update(forced)
        self.values = {}
        try:
            return self.value(net)
        finally:
            self.forced, self.values = saved_forced, saved_values


def register(instances, pattern):
    found = [name for name, (cell, _) in instances.items()
             if re.fullmatch(pattern, name) and re.match(r"(SDF|DFF)", cell)]
    if len(found) != 1:
        sys.exit(f"eco taps: register {pattern} matches {len(found)} instances")
    return found[0]


def main():
    netlist, output, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    functions = read_functions(libraries)
    instances, aliases = read_netlist(netlist)
    simulator = Simulator(instances, aliases, functions)

    def q_net(pattern):
        cell, pins = instances[register(instances, pattern)]
        return pins["QN"] if "QN" in pins else pins["Q"]

    def q(pattern):
        cell, pins = instances[register(instances, pattern)]
        return (~simulator.value(pins["QN"]) & MASK) if "QN" in pins else simulator.value(pins["Q"])

    def force_q(pattern, bit):
        cell, pins = instances[register(instances, pattern)]
        if "QN" in pins:
            return {pins["QN"]: 0 if bit else MASK}
        return {pins["Q"]: MASK if bit else 0}

    def d_net(pattern):
        return instances[register(instances, pattern)][1]["D"]

    # word addresses are drawn mostly from the register map, so that address decodes are exercised
    for bit in range(10):
        value = 0
        for index, address in enumerate(simulator.address_vectors):
            value |= ((address >> bit) & 1) << index
        simulator.set_free(q_net(rf"u_ahb_regs/word_address\[{bit}\]\$.*"), ~value)

    def word_is(address):
        value = 0
        for index, drawn in enumerate(simulator.address_vectors):
            if drawn == address:
                value |= 1 << index
        return value

    def word_forced(address):
        forced = {}
        for bit in range(10):
            forced.update(force_q(rf"u_ahb_regs/word_address\[{bit}\]\$.*", (address >> bit) & 1))
        return forced

    targets = {}

    # core side: the switch and the stall flag
    targets["apply_control"] = q(r"u_core_link/work_first\$.*") & ~q(r"u_core_link/captured\[0\]\$.*")
    targets["captured_switch_n"] = ~q(r"u_core_link/captured\[35\]\$.*") & MASK
    test_mode = simulator.value("test_mode")
    targets["core_reset_n"] = (test_mode & simulator.value("rst_core_n")) | (~test_mode & q(r"u_core_reset/second_stage\$.*"))

    # fabric side: the switch, its command bit and the STATUS read
    targets["fabric_reset_n"] = simulator.value("ahb_hresetn")
    targets["write_data_8"] = simulator.value("ahb_hwdata[8]")
    pending = [name for name, (cell, _) in instances.items()
               if re.fullmatch(r"u_fabric_link/(ctrl_pending|stall_pending|error_pending\[\d+\])\$.*", name)
               and re.match(r"(SDF|DFF)", cell)]
    if not pending:
        sys.exit("eco taps: no pending register of u_fabric_link")
    issue_table = MASK
    for name in pending:
        issue_table &= ~q(re.escape(name))
    targets["issue_table"] = issue_table & MASK

    enable_forced = {}
    enable_forced.update(force_q(r"u_ahb_regs/ctrl_enables\[0\]\$.*", 0))
    enable_forced[simulator.aliases.get("ahb_hwdata[0]", "ahb_hwdata[0]")] = MASK
    enable_forced["ahb_hresetn"] = MASK
    ctrl_write = simulator.with_forced(enable_forced, d_net(r"u_ahb_regs/ctrl_enables\[0\]\$.*"))
    targets["ctrl_write_n"] = ~ctrl_write & MASK
    # a STATUS read of bit 1 (status_copy[0]) with the hold and table paths at 0 gives the read condition
    read_forced = word_forced(2)
    read_forced.update(force_q(r"u_ahb_regs/ahb_hrdata\[1\]\$.*", 0))
    read_forced.update(force_q(r"u_init_engine/table_rdata\[1\]\$.*", 0))
    read_forced.update(force_q(r"u_fabric_link/status_copy\[0\]\$.*", 1))
    targets["status_valid_read"] = simulator.with_forced(read_forced, d_net(r"u_ahb_regs/ahb_hrdata\[1\]\$.*"))
    targets["status_select"] = word_is(2)

    for name, value in targets.items():
        if value in (0, MASK):
            sys.exit(f"eco taps: the function of {name} is constant on the vectors")

    nets = set(simulator.driver) | {net for _, pins in instances.values() for net in pins.values()}
    candidates = {name: [] for name in targets}
    lookup = {}
    for name, value in targets.items():
        lookup.setdefault(value, []).append(name)
    for net in sorted(nets):
        if not net or net.startswith("1'b") or "{" in net:
            continue
        value = simulator.value(net)
        for name in lookup.get(value, []):
            candidates[name].append(net)

    missing = [name for name, nets_found in candidates.items() if not nets_found]
    with open(output, "w") as channel:
        for name, nets_found in candidates.items():
            channel.write(f"dict set eco_taps {name} {{{' '.join('{' + net + '}' for net in nets_found)}}}\n")
    for name, nets_found in candidates.items():
        print(f"eco taps: {name}: {len(nets_found)} nets ({', '.join(nets_found[:6])}{' ...' if len(nets_found) > 6 else ''})")
    if missing:
        sys.exit(f"eco taps: no A0 net found for {', '.join(missing)}")


if __name__ == "__main__":
    main()
