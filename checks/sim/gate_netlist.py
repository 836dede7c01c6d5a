#!/usr/bin/env python3
# ==========================================================================
# gate_netlist.py -- scan chain map and edits of gate netlists
# ==========================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF(ASR)?[HL]Q[N]?x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND\d\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# ==========================================================================
# Parsing
# ==========================================================================

class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def declared_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for chunk in text.split("endmodule"):
        statements = [s.strip() for s in chunk.split(";")]
        module = None
        for statement in statements:
            if not statement:
                continue
            if statement.startswith("module "):
                header = re.match(r"module\s+(\S+)\s*\((.*)\)$", statement, re.S)
                if not header:
                    raise NetlistError("unreadable module header in %s" % path)
                module = Module(header.group(1))
                module.ports = [net_name(p) for p in header.group(2).split(",")]
                modules[module.name] = module
                continue
            if module is None:
                continue
            match = DECLARATION.match(statement)
            if match:
                kind = match.group(1)
                width = None
                if match.group(2):
                    width = (int(match.group(3)), int(match.group(4)))
                for name in match.group(5).split(","):
                    name = net_name(name)
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
                        module.widths[name] = width
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                module.aliases[net_name(left)] = net_name(right)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError("unreadable statement in %s: %s" % (path, statement[:80]))
            pins = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                pins[pin] = split_nets(expression)
            module.instances.append(Instance(match.group(1), net_name(match.group(2)), pins))
    if not modules:
        raise NetlistError("no module in %s" % path)
    return modules


# ==========================================================================
# Chains
# ==========================================================================

class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.driver = {}
        for inst in module.instances:
            sub = modules.get(inst.cell)
            for pin, nets in inst.pins.items():
                if sub is not None:
                    if sub.directions.get(pin) != "output":
                        continue
                    bits = declared_bits(pin, sub.widths[pin])
                elif pin in OUTPUT_PINS:
                    bits = declared_bits(pin, None) if len(nets) == 1 else \
                        ["%s[%d]" % (pin, len(nets) - 1 - i) for i in range(len(nets))]
                else:
                    continue
                for bit, net in zip(bits, nets):
                    self.driver[net] = (inst, bit)
        self.inputs = set()
        for name, direction in module.directions.items():
            if direction == "input":
                self.inputs.update(declared_bits(name, module.widths[name]))
        self.chain_cache = {}

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def pin_net(self, inst, pin_bit):
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if match:
            sub = self.modules[inst.cell]
            bits = declared_bits(match.group(1), sub.widths[match.group(1)])
            return inst.pins[match.group(1)][bits.index(pin_bit)]
        return inst.pins[pin_bit][0]

    # An AND gate on a chain is a clamp or a parking gate. Its chain input
    # is the one whose buffers and inverters lead to a flop, a partition's
    # scan_out or a scan_in port.
    def leads_to_chain(self, net):
        for _ in range(64):
            net = self.resolve(net)
            if net in self.inputs:
                return net.startswith("scan_in[")
            if net not in self.driver:
                return False
            inst, pin = self.driver[net]
            if SCAN_FLOP.match(inst.cell):
                return True
            if inst.cell in self.modules:
                return pin.startswith("scan_out[")
            if BUFFER.match(inst.cell) or INVERTER.match(inst.cell):
                net = inst.pins["A"][0]
                continue
            return False
        return False

    # The clock gate that a flop of this level takes its clock from, through
    # buffers and inverters, or None for an ungated flop
    def clock_gate(self, inst):
        net = inst.pins["CLK"][0]
        for _ in range(64):
            net = self.resolve(net)
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            if CLOCK_GATE.match(driver.cell):
                return driver
            if BUFFER.match(driver.cell) or INVERTER.match(driver.cell):
                net = driver.pins["A"][0]
                continue
            return None
        return None

    # Walks back from scan_out[port] to a scan_in port. parity is what the
    # path from the current net to scan_out adds, so scan_out shows
    # QN ^ parity of each flop met.
    def chain(self, port):
        if port in self.chain_cache:
            return self.chain_cache[port]
        net = self.resolve("scan_out[%d]" % port)
        parity = 0
        flops = []
        for _ in range(1000000):
            net = self.resolve(net)
            if net in self.inputs:
                match = re.match(r"^scan_in\[(\d+)\]$", net)
                if not match:
                    raise NetlistError("chain %d reaches input %s" % (port, net))
                result = (int(match.group(1)), flops, parity)
                self.chain_cache[port] = result
                return result
            if net not in self.driver:
                raise NetlistError("chain %d: net %s has no driver" % (port, net))
            inst, pin = self.driver[net]
            if SCAN_FLOP.match(inst.cell):
                if pin != "QN":
                    raise NetlistError("chain %d leaves %s on %s" % (port, inst.name, pin))
                flops.append(((inst.name,), parity))
                parity ^= 1
                net = inst.pins["SI"][0]
            elif BUFFER.match(inst.cell):
                net = inst.pins["A"][0]
            elif INVERTER.match(inst.cell):
                parity ^= 1
                net = inst.pins["A"][0]
            elif AND_GATE.match(inst.cell):
                inputs = [inst.pins[p][0] for p in sorted(inst.pins) if p not in OUTPUT_PINS]
                chained = [n for n in inputs if self.leads_to_chain(n)]
                if len(chained) != 1:
                    raise NetlistError("chain %d: gate %s has %d chain inputs" % (port, inst.name, len(chained)))
                net = chained[0]
            elif inst.cell in self.modules:
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                if not match:
                    raise NetlistError("chain %d leaves %s on %s" % (port, inst.name, pin))
                inner = Level(self.modules[inst.cell], self.modules)
                start, inner_flops, inner_parity = inner.chain(int(match.group(1)))
                for name, flop_parity in inner_flops:
                    flops.append(((inst.name,) + name, parity ^ flop_parity))
                parity ^= inner_parity
                net = self.pin_net(inst, "scan_in[%d]" % start)
            else:
                raise NetlistError("chain %d passes %s (%s)" % (port, inst.name, inst.cell))
        raise NetlistError("chain %d does not end" % port)

    def flops(self):
        found = []
        for inst in self.module.instances:
            if SCAN_FLOP.match(inst.cell) or PLAIN_FLOP.match(inst.cell):
                found.append(inst)
        return found


def scan_ports(module):
    if "scan_out" not in module.widths:
        raise NetlistError("%s has no scan_out port" % module.name)
    high, low = module.widths["scan_out"]
    return list(range(low, high + 1))


def find_instance(module, suffix):
    found = [inst for inst in module.instances if inst.name.endswith(suffix)]
    if len(found) != 1:
        raise NetlistError("%d instances end in %s" % (len(found), suffix))
    return found[0]


# ==========================================================================
# Testbench includes
# ==========================================================================

def reference(path):
    out = []
    for part in path:
        if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", part):
            out.append(part)
        else:
            out.append("\\" + part + " ")
    return "dut." + ".".join(out)


# Vectors are filled by a task, so that the flop pins are read only when a
# check needs them. With a continuous assignment for each bit the
# partition's shift run took 60 s instead of 49 s.
def sample_task(lines, task, vectors):
    width = len(vectors[0][1])
    for name, _ in vectors:
        lines.append("reg [%d:0] %s;" % (width - 1, name))
    lines.append("task %s;" % task)
    lines.append("    begin")
    for name, items in vectors:
        for index, item in enumerate(items):
            lines.append("        %s[%d] = %s;" % (name, index, item))
    lines.append("    end")
    lines.append("endtask")


def write_dut(module, path):
    lines = []
    lines.append("// %s instance and ports, written by gate_netlist.py" % module.name)
    for port in module.ports:
        width = module.widths[port]
        range_text = "[%d:%d] " % width if width else ""
        kind = "reg " if module.directions[port] == "input" else "wire "
        lines.append("%s%s%s;" % (kind, range_text, port))
    connections = ",\n    ".join(".%s(%s)" % (p, p) for p in module.ports)
    lines.append("%s dut (\n    %s\n);" % (module.name, connections))

    # Every other input is held at a random value, as a tester may leave it
    lines.append("task hold_functional_inputs;")
    lines.append("    integer bit_index;")
    lines.append("    reg [31:0] draw;")
    lines.append("    begin")
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        if port in ("clk", "scan_in", "scan_en", "test_mode"):
            continue
        width = module.widths[port]
        if width is None:
            lines.append("        draw = $random(sim_start.seed);")
            lines.append("        %s = draw[16];" % port)
            continue
        lines.append("        for (bit_index = %d; bit_index <= %d; bit_index = bit_index + 1) begin"
                     % (min(width), max(width)))
        lines.append("            draw = $random(sim_start.seed);")
        lines.append("            %s[bit_index] = draw[16];" % port)
        lines.append("        end")
    lines.append("    end")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chains(level, path, report):
    module = level.module
    ports = scan_ports(module)
    chains = []
    for port in ports:
        start, flops, parity = level.chain(port)
        if start != port:
            raise NetlistError("scan_out[%d] is fed from scan_in[%d]" % (port, start))
        chains.append((port, flops, parity))

    # Every scan flop of the level and of its blocks must be on one chain
    on_chain = [name for _, flops, _ in chains for name, _ in flops]
    if len(set(on_chain)) != len(on_chain):
        raise NetlistError("a flop lies on two chains")
    expected = [(inst.name,) for inst in level.flops() if SCAN_FLOP.match(inst.cell)]
    for inst in module.instances:
        if inst.cell in level.modules:
            inner = Level(level.modules[inst.cell], level.modules)
            expected += [(inst.name, f.name) for f in inner.flops() if SCAN_FLOP.match(f.cell)]
    missing = set(expected) - set(on_chain)

    # The chains of one block are cut to equal lengths, within one flop
    lengths = {}
    for port, flops, _ in chains:
        owner = flops[0][0][0] if flops and len(flops[0][0]) > 1 else module.name
        lengths.setdefault(owner, []).append(len(flops))
    for owner, values in lengths.items():
        if max(values) - min(values) > 1:
            raise NetlistError("chains of %s are %s flops long" % (owner, values))

    total = len(on_chain)
    longest = max(len(flops) for _, flops, _ in chains)
    lines = ["// scan chains of %s, written by gate_netlist.py" % module.name]
    lines.append("localparam CHAIN_COUNT = %d;" % len(chains))
    lines.append("localparam FLOP_COUNT  = %d;" % total)
    lines.append("localparam LONGEST     = %d;" % longest)
    lines.append("integer chain_port   [0:CHAIN_COUNT-1];")
    lines.append("integer chain_first  [0:CHAIN_COUNT-1];")
    lines.append("integer chain_length [0:CHAIN_COUNT-1];")
    lines.append("integer chain_parity [0:CHAIN_COUNT-1];")
    lines.append("reg [FLOP_COUNT-1:0] flop_parity;")
    lines.append("initial begin")
    first = 0
    for index, (port, flops, parity) in enumerate(chains):
        lines.append("    chain_port[%d] = %d; chain_first[%d] = %d; chain_length[%d] = %d; chain_parity[%d] = %d;"
                     % (index, port, index, first, index, len(flops), index, parity))
        first += len(flops)
    bits = [p for _, flops, _ in chains for _, p in flops]
    for low in range(0, total, 64):
        word = bits[low:low + 64]
        value = sum(bit << i for i, bit in enumerate(word))
        lines.append("    flop_parity[%d +: %d] = %d'h%x;" % (low, len(word), len(word), value))
    lines.append("end")

    # Index i of each vector is the flop at chain_first + position, counted
    # from the scan_out end.
    # flop_open is the enable that a flop's clock gate latches while the
    # clock is low, and 1 for an ungated flop. Partition flops pass only the
    # partition clock gate, which test mode holds open.
    refs = [reference(name) for name in on_chain]
    by_name = {inst.name: inst for inst in module.instances}
    # flop_test_enable is the test enable (SE) of that gate, and 0 for an
    # ungated flop.
    opens = []
    test_enables = []
    for name in on_chain:
        gate = level.clock_gate(by_name[name[0]]) if len(name) == 1 else None
        if gate is None:
            opens.append("1'b1")
            test_enables.append("1'b0")
        else:
            gate_ref = reference((gate.name,))
            opens.append("(%s.ENA | %s.SE)" % (gate_ref, gate_ref))
            test_enables.append("%s.SE" % gate_ref)
    sample_task(lines, "sample_flops", [("flop_qn", [r + ".QN" for r in refs]),
                                         ("flop_next", [r + ".next_qn" for r in refs]),
                                         ("flop_clk", [r + ".CLK" for r in refs]),
                                         ("flop_open", opens),
                                         ("flop_test_enable", test_enables)])
    lines.append("localparam GATED_COUNT = %d;" % sum(1 for item in opens if item != "1'b1"))
    lines.append("function [1023:0] flop_name(input integer index);")
    lines.append("    case (index)")
    for index, name in enumerate(on_chain):
        lines.append('        %d: flop_name = "%s";' % (index, ".".join(name)))
    lines.append('        default: flop_name = "?";')
    lines.append("    endcase")
    lines.append("endfunction")

    try:
        divider = find_instance(module, "u_lite_mux")
        lines.append("wire lite_clk_probe = %s.Y;" % reference((divider.name,)))
    except NetlistError:
        pass
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(report, "w") as handle:
        handle.write("level %s chains %d flops %d\n" % (module.name, len(chains), total))
        for port, flops, parity in chains:
            handle.write("chain scan_in[%d] scan_out[%d] length %d inverts %d\n" % (port, port, len(flops), parity))
        for name in sorted(missing):
            handle.write("off chain %s\n" % ".".join(name))
    if missing:
        raise NetlistError("%d scan flops are on no chain (first %s)" % (len(missing), ".".join(sorted(missing)[0])))


def write_registers(level, path):
    flops = level.flops()
    refs = [reference((inst.name,)) for inst in flops]
    lines = ["// registers of %s outside its blocks, written by gate_netlist.py" % level.module.name]
    lines.append("localparam REGISTER_COUNT = %d;" % len(flops))
    sample_task(lines, "sample_registers", [("register_qn", [r + ".QN" for r in refs])])
    lines.append("function [1023:0] register_name(input integer index);")
    lines.append("    case (index)")
    for index, inst in enumerate(flops):
        lines.append('        %d: register_name = "%s";' % (index, inst.name))
    lines.append('        default: register_name = "?";')
    lines.append("    endcase")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ==========================================================================
# Edits for bad inputs
# ==========================================================================

def statement_span(text, name):
    escaped = "\\" + name + " "
    start = text.find(" " + escaped)
    if start < 0:
        start = text.find(" " + name + " ")
    if start < 0:
        raise NetlistError("instance %s not found" % name)
    end = text.index(";", start)
    return start, end


def replace_pin(text, name, pin, value):
    start, end = statement_span(text, name)
    body = text[start:end]
    connection = ".%s(%s)" % (pin, value)
    new_body, count = re.subn(r"\.%s\(([^()]*)\)" % pin, lambda match: connection, body)
    if count != 1:
        raise NetlistError("pin %s of %s not found" % (pin, name))
    return text[:start] + new_body + text[end:]


def edit(args):
    modules = parse(args.netlist)
    module = modules[args.top]
    level = Level(module, modules)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.cut_scan is not None:
        # The flop in the middle of the chain loses its scan input.
        _, flops, _ = level.chain(args.cut_scan)
        local = [name[0] for name, _ in flops if len(name) == 1]
        if not local:
            raise NetlistError("chain %d has no flop of its own" % args.cut_scan)
        victim = local[len(local) // 2]
        text = replace_pin(text, victim, "SI", "1'b0")
        print("scan input of %s tied low" % victim)

    if args.free_divider:
        # The divider toggles on every clk edge, held by nothing.
        divider = find_instance(module, "u_lite_div")
        qn = divider.pins["QN"][0]
        value = ("\\" + qn + " ") if not re.match(r"^[A-Za-z_][\w\[\]]*$", qn) else qn
        text = replace_pin(text, divider.name, "D", value)
        print("D of %s joined to its QN %s" % (divider.name, qn))

    if args.open_gates:
        # Every clock gate of this level's flops takes a test enable held
        # high, so that it stands open in capture whatever its enable says.
        gates = {}
        for inst in level.flops():
            gate = level.clock_gate(inst)
            if gate is not None:
                gates[gate.name] = gate
        if not gates:
            raise NetlistError("no clock gate clocks a flop of %s" % args.top)
        for name in sorted(gates):
            text = replace_pin(text, name, "SE", "1'b1")
        print("test enable of %d clock gates tied high" % len(gates))

    if args.unclamp:
        # The clamp gate fed by the named partition output keeps that
        # output whatever the clamp enable says.
        instance, pin = args.unclamp.split(".")
        part = [i for i in module.instances if i.name == instance]
        if len(part) != 1:
            raise NetlistError("no instance %s" % instance)
        source = part[0].pins[pin][0]
        gates = []
        for inst in module.instances:
            if not AND_GATE.match(inst.cell):
                continue
            for name in ("A", "B"):
                net = inst.pins[name][0]
                for _ in range(8):
                    if net == source:
                        gates.append((inst, "B" if name == "A" else "A"))
                        break
                    driver = level.driver.get(net)
                    if driver is None or not BUFFER.match(driver[0].cell):
                        break
                    net = driver[0].pins["A"][0]
        if len(gates) != 1:
            raise NetlistError("%d clamp gates take %s" % (len(gates), args.unclamp))
        gate, enable_pin = gates[0]
        text = replace_pin(text, gate.name, enable_pin, "1'b1")
        print("clamp %s on %s removed (%s tied high)" % (gate.name, args.unclamp, enable_pin))

    with open(args.output, "w") as handle:
        handle.write(text)


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    mapping = commands.add_parser("map")
    mapping.add_argument("--top", required=True)
    mapping.add_argument("--dut", required=True)
    mapping.add_argument("--chains", required=True)
    mapping.add_argument("--registers")
    mapping.add_argument("--report", required=True)
    mapping.add_argument("netlists", nargs="+")

    registers = commands.add_parser("registers")
    registers.add_argument("--top", required=True)
    registers.add_argument("--registers", required=True)
    registers.add_argument("netlists", nargs="+")

    editing = commands.add_parser("edit")
    editing.add_argument("--top", required=True)
    editing.add_argument("--cut-scan", type=int)
    editing.add_argument("--free-divider", action="store_true")
    editing.add_argument("--open-gates", action="store_true")
    editing.add_argument("--unclamp")
    editing.add_argument("--output", required=True)
    editing.add_argument("netlist")

    args = parser.parse_args()
    try:
        if args.command in ("map", "registers"):
            modules = {}
            for netlist in args.netlists:
                modules.update(parse(netlist))
            if args.top not in modules:
                raise NetlistError("no module %s" % args.top)
            level = Level(modules[args.top], modules)
            if args.command == "map":
                write_dut(modules[args.top], args.dut)
                write_chains(level, args.chains, args.report)
            if args.registers:
                write_registers(level, args.registers)
        else:
            edit(args)
    except (NetlistError, KeyError, ValueError, OSError) as error:
        print("gate_netlist.py: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
