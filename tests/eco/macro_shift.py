#!/usr/bin/env python3
"""Derives the shift data of the macro shift test from a final netlist and its chain description."""
import argparse
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates  # noqa: E402

UNKNOWN = gates.UNKNOWN
BANK_WORD = 0x3C5A9617E2D40B8F7A61C39E548DF02B
EGRESS_WORD = 0x96E1A7053BD84C2F
BACKTRACK_LIMIT = 100

# Functional inputs are held as the scan shift simulation holds them
HELD_INPUTS = {"rst_n": 1, "scan_mode": 1, "s_axis_tlast": 0, "s_axis_tvalid": 0, "m_axis_tready": 0}

# Flops off the chains as the clear leaves them, by the value on QN: done
# set with the count wrapped to zero, both locks set, and the reset
# synchroniser holding rst_n. They keep it through every shift and capture.
CLEARED_FLOPS = [
    (r"u_secure\.u_done\.u_flop", 1),
    (r"u_secure\.g_count\[\d+\]\.u_bit\.u_flop", 0),
    (r"u_secure\.u_finished\.u_flop", 1),
    (r"u_secure\.u_keys_cleared\.u_flop", 1),
    (r"u_reset\.u_sync[12]\.u_flop", 1),
]

BUFFER = gates.Cell("buffer", ["A"], ["Y"], {"Y": lambda values: values[0]})
INVERTER = gates.Cell("inverter", ["A"], ["Y"], {"Y": lambda values: 1 - values[0]})


def port_value(port, scan_enable):
    if port == "scan_en":
        return scan_enable
    if port in HELD_INPUTS:
        return HELD_INPUTS[port]
    if port.startswith(("s_axis_tdata", "s_axis_tkeep")):
        return 0
    return UNKNOWN


# A scan flop at a capture edge: inputs D, SI, SE, QN and an ENA, SE pair for
# each clock gate above it. It loads when every gate is open and holds otherwise.
def capture_cell(gate_count):
    def next_state(values):
        d, si, se, qn = values[:4]
        opened = all(values[4 + 2 * i] or values[5 + 2 * i] for i in range(gate_count))
        return (1 - (si if se else d)) if opened else qn
    inputs = ["D", "SI", "SE", "QN"] + [f"{pin}{i}" for i in range(gate_count) for pin in ("ENA", "SE")]
    return gates.Cell(f"capture{gate_count}", inputs, ["QN"], {"QN": next_state})


# CHAIN DESCRIPTION
class Chains:
    def __init__(self, path):
        self.group = {}
        self.length = {}
        self.mux = {}
        self.flops = {}
        self.position = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "group" and len(fields) == 6:
                    self.mux[fields[4]] = int(fields[1])
                elif fields[0] == "chain" and len(fields) >= 11:
                    self.group[int(fields[1])] = int(fields[5])
                    self.length[int(fields[1])] = int(fields[7])
                elif fields[0] == "flop" and len(fields) == 5:
                    chain, position, inverted = int(fields[1]), int(fields[2]), int(fields[3])
                    self.flops[fields[4]] = (chain, position, inverted)
                    self.position[(chain, position)] = (fields[4], inverted)
        if not self.group or not self.flops or not self.mux:
            raise ValueError(f"no chains, flops or group clock muxes in {path}")
        for chain, length in self.length.items():
            for position in range(length):
                if (chain, position) not in self.position:
                    raise ValueError(f"chain {chain} has no flop at position {position} in {path}")
        self.count = len(self.group)
        self.cycles = max(self.length.values())


def cleared_value(instance):
    for pattern, value in CLEARED_FLOPS:
        if re.fullmatch(pattern, instance):
            return value
    return None


# TIME FRAMES
# A node is a net in a frame. ("load", space, scan_en) is the state left by
# the full shift of stream space "first" or "middle". ("edge", k, group) is
# edge k of the middle shift as a macro of that group sees it: flops of
# earlier groups have taken the edge already. A flop that the middle stream
# has not reached yet holds what the first capture left in it, so the node
# leads back into the first capture.
CAPTURED = ("load", "first", 0)


class Logic:
    def __init__(self, design, chains):
        self.design = design
        self.chains = chains
        self.cycles = chains.cycles
        self.flop_of_net = {}
        for name, (chain, position, inverted) in chains.flops.items():
            if name not in design.instances:
                raise ValueError(f"chain flop {name} is not in the netlist")
            self.flop_of_net[design.instances[name][1]["QN"]] = name
        self.capture_cells = {}
        self.clock_gates = {}
        self.cones = {}
        self.structure = {}
        self.loaded = {}

    # What drives a net, the same in every frame
    def driven(self, net):
        found = self.structure.get(net)
        if found is None:
            design = self.design
            instance, pin = design.driver.get(net, (None, None))
            if instance is None:
                found = ("port",) if net in design.ports else ("fixed", UNKNOWN)
            elif net in self.flop_of_net:
                found = ("flop", self.flop_of_net[net])
            elif pin == "QN" and cleared_value(instance) is not None:
                found = ("fixed", cleared_value(instance))
            else:
                cell = design.cell(instance)
                if cell is not None and cell.tables:
                    pins = design.instances[instance][1]
                    found = ("cell", cell, pin, tuple(pins[input_pin] for input_pin in cell.inputs))
                else:
                    found = ("fixed", UNKNOWN)
            self.structure[net] = found
        return found

    # ENA and SE of every clock gate between a flop and its group clock mux
    def gates_above(self, name):
        if name not in self.clock_gates:
            design = self.design
            enables = []
            net = design.instances[name][1]["CLK"]
            while design.driver.get(net, (None,))[0] is not None:
                instance = design.driver[net][0]
                pins = design.instances[instance][1]
                cell = design.cell(instance)
                if design.kind(instance).startswith("ICG"):
                    enables += [pins["ENA"], pins["SE"]]
                    net = pins["CLK"]
                elif cell is not None and len(cell.inputs) == 1:
                    net = pins[cell.inputs[0]]
                else:
                    break
            self.clock_gates[name] = enables
        return self.clock_gates[name]

    def describe(self, node):
        if node[0][0] == "load":
            found = self.loaded.get(node)
            if found is None:
                found = self.loaded[node] = self.resolve(node)
            return found
        return self.resolve(node)

    def resolve(self, node):
        frame, net = node
        design = self.design
        if isinstance(net, tuple):
            name = net[1]
            pins = design.instances[name][1]
            enables = self.gates_above(name)
            count = len(enables) // 2
            if count not in self.capture_cells:
                self.capture_cells[count] = capture_cell(count)
            inputs = [(frame, pins[pin]) for pin in ("D", "SI", "SE", "QN")] + [(frame, net) for net in enables]
            return ("cell", self.capture_cells[count], "QN", tuple(inputs))
        found = self.driven(net)
        if found[0] == "cell":
            return ("cell", found[1], found[2], tuple((frame, source) for source in found[3]))
        if found[0] == "port":
            return ("fixed", port_value(net, frame[2] if frame[0] == "load" else 1))
        if found[0] == "fixed":
            return found
        chain, position, inverted = self.chains.flops[found[1]]
        if frame[0] == "load":
            return ("variable", (frame[1], chain, self.cycles - 1 - position), 1 ^ inverted)
        edge, group = frame[1], frame[2]
        taken = edge + 1 if self.chains.group[chain] < group else edge
        if taken > position:
            return ("variable", ("middle", chain, taken - 1 - position), 1 ^ inverted)
        earlier, earlier_inverted = self.chains.position[(chain, position - taken)]
        link = (CAPTURED, ("next", earlier))
        return ("cell", INVERTER if earlier_inverted ^ inverted else BUFFER, "Y", (link,))

    # Cells of the cone with every driver ahead of its loads, and the leaves
    def cone(self, nodes):
        key = tuple(sorted(set(nodes), key=repr))
        if key in self.cones:
            return self.cones[key]
        order, leaves, state = [], [], {}
        for root in key:
            stack = [(root, None)]
            while stack:
                node, finished = stack.pop()
                if finished:
                    order.append(finished)
                    state[node] = 2
                    continue
                if state.get(node):
                    continue
                description = self.describe(node)
                if description[0] != "cell":
                    leaves.append((node, description))
                    state[node] = 2
                    continue
                state[node] = 1
                _, cell, pin, inputs = description
                stack.append((node, (cell, pin, node, inputs)))
                stack.extend((source, None) for source in inputs if not state.get(source))
        if len(self.cones) > 4096:
            self.cones.clear()
        self.cones[key] = (order, leaves)
        return self.cones[key]

    @staticmethod
    def evaluate(cone, assignment, trial=None):
        order, leaves = cone
        values, free = {}, set()
        for node, description in leaves:
            if description[0] == "variable":
                bit = trial.get(description[1]) if trial else None
                if bit is None:
                    bit = assignment.get(description[1])
                if bit is None:
                    values[node] = UNKNOWN
                    free.add(node)
                else:
                    values[node] = bit ^ description[2]
            else:
                values[node] = description[1]
        for cell, pin, node, inputs in order:
            values[node] = cell.evaluate(pin, tuple(values[source] for source in inputs))
        return values, free


# INCREMENTAL EVALUATION
# Nodes are numbered leaves first, then cells in cone order. A change of
# one stream bit is carried through its fanout only, in cone order.
class Evaluation:
    def __init__(self, cone, assignment):
        order, leaves = cone
        self.first_cell = len(leaves)
        self.index = {node: i for i, (node, _) in enumerate(leaves)}
        for position, (_, _, node, _) in enumerate(order):
            self.index[node] = self.first_cell + position
        self.cells = [(cell, pin, tuple(self.index[source] for source in inputs)) for cell, pin, _, inputs in order]
        self.fanout = [[] for _ in range(len(self.index))]
        for position, (_, _, inputs) in enumerate(self.cells):
            for source in inputs:
                self.fanout[source].append(position)
        self.keys = {}
        self.values = [UNKNOWN] * len(self.index)
        self.unset = set()
        for i, (node, description) in enumerate(leaves):
            if description[0] == "variable":
                key, polarity = description[1], description[2]
                self.keys.setdefault(key, []).append((i, polarity))
                bit = assignment.get(key)
                if bit is None:
                    self.unset.add(key)
                else:
                    self.values[i] = bit ^ polarity
            else:
                self.values[i] = description[1]
        values = self.values
        for position, (cell, pin, inputs) in enumerate(self.cells):
            values[self.first_cell + position] = cell.evaluate(pin, tuple(values[source] for source in inputs))
        self.leaf_keys = {i: (key, polarity) for key, pairs in self.keys.items() for i, polarity in pairs}

    def set(self, key, bit):
        if bit is None:
            self.unset.add(key)
        else:
            self.unset.discard(key)
        values = self.values
        waiting = []
        for i, polarity in self.keys.get(key, ()):
            value = UNKNOWN if bit is None else bit ^ polarity
            if values[i] != value:
                values[i] = value
                waiting.extend(self.fanout[i])
        heapq.heapify(waiting)
        done = -1
        while waiting:
            position = heapq.heappop(waiting)
            if position == done:
                continue
            done = position
            cell, pin, inputs = self.cells[position]
            value = cell.evaluate(pin, tuple(values[source] for source in inputs))
            node = self.first_cell + position
            if values[node] != value:
                values[node] = value
                for load in self.fanout[node]:
                    heapq.heappush(waiting, load)

    # A node can still be set if it is unknown and an unset stream bit reaches it
    def free(self, i, memo):
        if i in memo:
            return memo[i]
        if i < self.first_cell:
            found = i in self.leaf_keys and self.leaf_keys[i][0] in self.unset
        elif self.values[i] != UNKNOWN:
            found = False
        else:
            found = any(self.free(source, memo) for source in self.cells[i - self.first_cell][2])
        memo[i] = found
        return found


# JUSTIFICATION
# Stream bits are assigned until every objective node holds its value, with
# a backtrack on each conflict. Bits that the objectives turn out not to
# need are handed back, so that later objectives find them free.
def justify(logic, objectives, assignment, limit=BACKTRACK_LIMIT):
    evaluation = Evaluation(logic.cone([node for node, _ in objectives]), assignment)
    values = evaluation.values
    targets = [(evaluation.index[node], value) for node, value in objectives]
    trial = {}
    decisions = []
    backtracks = 0
    while True:
        if all(values[i] in (UNKNOWN, value) for i, value in targets):
            pending = [(i, value) for i, value in targets if values[i] == UNKNOWN]
            if not pending:
                break
            memo = {}
            choice = None
            for i, value in pending:
                choice = backtrace(evaluation, i, value, memo)
                if choice:
                    break
            if choice:
                trial[choice[0]] = choice[1]
                evaluation.set(*choice)
                decisions.append([choice[0], choice[1], False])
                continue
        while decisions and decisions[-1][2]:
            key = decisions.pop()[0]
            del trial[key]
            evaluation.set(key, None)
        if not decisions or backtracks >= limit:
            return None
        backtracks += 1
        decision = decisions[-1]
        decision[1] ^= 1
        decision[2] = True
        trial[decision[0]] = decision[1]
        evaluation.set(decision[0], decision[1])

    for key in list(trial)[::-1]:
        bit = trial.pop(key)
        evaluation.set(key, None)
        if any(values[i] != value for i, value in targets):
            trial[key] = bit
            evaluation.set(key, bit)
    return trial


# From an objective down to one unset stream bit, preferring inputs that force the output
def backtrace(evaluation, i, value, memo):
    values = evaluation.values
    if not evaluation.free(i, memo):
        return None
    while i >= evaluation.first_cell:
        cell, pin, inputs = evaluation.cells[i - evaluation.first_cell]
        current = tuple(values[source] for source in inputs)
        best = None
        for k, source in enumerate(inputs):
            if not evaluation.free(source, memo):
                continue
            for bit in (value, 1 - value):
                result = cell.evaluate(pin, current[:k] + (bit,) + current[k + 1:])
                if result == value:
                    best = (k, bit, True)
                    break
                if result == UNKNOWN and best is None:
                    best = (k, bit, False)
            if best and best[2]:
                break
        if best is None:
            return None
        i, value = inputs[best[0]], best[1]
    key, polarity = evaluation.leaf_keys[i]
    return key, value ^ polarity


# TEST PLAN
class Plan:
    def __init__(self, design, chains, bank, egress):
        self.design = design
        self.chains = chains
        self.logic = Logic(design, chains)
        self.cycles = chains.cycles
        self.assignment = {}
        self.gates = design.macro_gates()
        self.group = {}
        for macro, clock, enable, gate in self.gates:
            self.group[(macro, clock)] = self.clock_group(design.instances[gate][1]["CLK"])
        self.bank = f"u_aes.u_bank{bank}.u_ram"
        self.egress = f"u_egress.g_bank[{egress}].u_ram.u_rf"
        for macro in (self.bank, self.egress):
            if macro not in design.instances:
                raise ValueError(f"no macro {macro} in the netlist")

    def clock_group(self, net):
        while net in self.design.driver:
            instance, _ = self.design.driver[net]
            if instance is None:
                break
            for mux, group in self.chains.mux.items():
                if instance.startswith(mux + "."):
                    return group
            cell = self.design.cell(instance)
            pins = self.design.instances[instance][1]
            if self.design.kind(instance).startswith("ICG"):
                net = pins["CLK"]
            elif cell is not None and len(cell.inputs) == 1:
                net = pins[cell.inputs[0]]
            else:
                break
        raise ValueError(f"clock net {net} reaches no group clock mux")

    def net(self, macro, pin):
        return self.design.instances[macro][1][pin]

    def bus(self, macro, prefix):
        pins = self.design.instances[macro][1]
        width = len([pin for pin in pins if pin.startswith(prefix + "[")])
        return [pins[f"{prefix}[{bit}]"] for bit in range(width)]

    def gate_enable(self, macro, clock):
        for name, pin, enable, gate in self.gates:
            if (name, pin) == (macro, clock):
                return self.design.instances[gate][1]["ENA"]
        raise ValueError(f"no clock gate on {macro}/{clock}")

    def require(self, objectives):
        trial = justify(self.logic, objectives, self.assignment)
        if trial is None:
            return False
        self.assignment.update(trial)
        return True

    # OBJECTIVES
    # A capture also needs the clock gate open, a shift edge does not
    def write(self, frame, macro, address, word):
        ports = {self.bank: ("clk", ["ce_in", "we_in"], "addr_in", "wd_in"),
                 self.egress: ("wclk", ["wen_in"], "waddr_in", "wdata_in")}[macro]
        control = [((frame, self.net(macro, pin)), 1) for pin in ports[1]]
        if frame[0] == "load":
            control.append(((frame, self.gate_enable(macro, ports[0])), 1))
        control += [((frame, net), (address >> bit) & 1) for bit, net in enumerate(self.bus(macro, ports[2]))]
        data = [((frame, net), (word >> bit) & 1) for bit, net in enumerate(self.bus(macro, ports[3]))]
        return control, data

    def read(self, frame, macro, address):
        if macro == self.bank:
            objectives = [((frame, self.net(macro, "ce_in")), 1), ((frame, self.net(macro, "we_in")), 0),
                          ((frame, self.gate_enable(macro, "clk")), 1)]
            bus = "addr_in"
        else:
            objectives = [((frame, self.net(macro, "ren_in")), 1), ((frame, self.net(macro, "wen_in")), 0),
                          ((frame, self.gate_enable(macro, "rclk")), 1)]
            bus = "raddr_in"
        return objectives + [((frame, net), (address >> bit) & 1) for bit, net in enumerate(self.bus(macro, bus))]

    # A different word is wanted in every bit, but one bit is enough
    def overwrite(self, control, data):
        if self.require(control + data):
            return len(data)
        for i, bit in enumerate(data):
            if self.require(control + [bit]):
                return 1 + sum(self.require(control + [other]) for other in data[i + 1:])
        return 0

    def fill(self):
        for space in ("first", "middle"):
            for chain in range(self.chains.count):
                for index in range(self.cycles):
                    self.assignment.setdefault((space, chain, index), 0)

    # REPLAY
    # Each macro port's enable at every edge of the middle shift, and the
    # writes of the two test macros
    def replay(self, addresses):
        high = {}
        writes = {self.bank: [], self.egress: []}
        for edge in range(self.cycles):
            for macro, clock, enable, gate in self.gates:
                frame = ("edge", edge, self.group[(macro, clock)])
                enable_node = (frame, self.net(macro, enable))
                watched = macro in writes and clock in ("clk", "wclk")
                control, data = self.write(frame, macro, addresses[macro], 0) if watched else ([], [])
                nodes = [enable_node] + [node for node, _ in control + data]
                values, _ = self.logic.evaluate(self.logic.cone(nodes), self.assignment)
                if values[enable_node] == 1:
                    high[(macro, clock)] = high.get((macro, clock), 0) + 1
                if not watched or any(values[node] not in (UNKNOWN, value) for node, value in control):
                    continue
                known = all(values[node] != UNKNOWN for node, _ in control)
                word = [values[node] for node, _ in data]
                writes[macro].append((edge, known, None if UNKNOWN in word else sum(bit << i for i, bit in enumerate(word))))
        return high, writes


def write_stream(path, plan, space):
    with open(path, "w") as handle:
        for index in range(plan.cycles):
            word = sum(plan.assignment[(space, chain, index)] << chain for chain in range(plan.chains.count))
            handle.write(f"{word:0{(plan.chains.count + 3) // 4}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain description written by scripts/scan_chains.tcl")
    parser.add_argument("output", help="folder for the plan and the two shift streams")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--bank", type=int, default=1, help="round-key bank under test")
    parser.add_argument("--egress", type=int, default=0, help="egress register file under test")
    parser.add_argument("--bank-address", type=lambda text: int(text, 0), default=0x6D)
    parser.add_argument("--egress-address", type=lambda text: int(text, 0), default=0x4B)
    arguments = parser.parse_args()

    # The search for a free stream bit recurses once per logic level of a cone
    sys.setrecursionlimit(20000)
    try:
        cells = gates.read_liberty(arguments.liberty)
        design = gates.Netlist(arguments.netlist, cells)
        chains = Chains(arguments.chains)
        plan = Plan(design, chains, arguments.bank, arguments.egress)
    except (OSError, ValueError, KeyError) as error:
        print(f"macro_shift: FAIL {error}")
        return 1
    print(f"macro_shift: {len(plan.gates)} macro clock gates, {chains.count} chains, {plan.cycles} shift cycles")
    cleared = sorted(name for name in design.instances if cleared_value(name) is not None)
    print(f"macro_shift: {len(cleared)} flops off the chains taken as the clear leaves them")
    words = {plan.bank: BANK_WORD, plan.egress: EGRESS_WORD}
    addresses = {plan.bank: arguments.bank_address, plan.egress: arguments.egress_address}
    groups = {plan.bank: plan.group[(plan.bank, "clk")], plan.egress: plan.group[(plan.egress, "wclk")]}

    # WRITE IN THE FIRST CAPTURE, READ IN THE SECOND
    for macro in (plan.bank, plan.egress):
        control, data = plan.write(CAPTURED, macro, addresses[macro], words[macro])
        if not plan.require(control + data):
            print(f"macro_shift: FAIL no state writes {macro} in the first capture")
            return 1
        if not plan.require(plan.read(("load", "middle", 0), macro, addresses[macro])):
            print(f"macro_shift: FAIL no state reads {macro} in the second capture")
            return 1

    # OVERWRITE DURING THE MIDDLE SHIFT
    for macro in (plan.bank, plan.egress):
        mask = (1 << len(plan.write(CAPTURED, macro, 0, 0)[1])) - 1
        for edge in range(plan.cycles - 1, -1, -1):
            control, data = plan.write(("edge", edge, groups[macro]), macro, addresses[macro], words[macro] ^ mask)
            bits = plan.overwrite(control, data)
            if bits:
                print(f"macro_shift: {macro} overwritten at edge {edge} of the middle shift, {bits} bits planned different")
                break
        else:
            print(f"macro_shift: FAIL no middle shift state writes {macro} at its test address")
            return 1

    # ENABLES DURING THE MIDDLE SHIFT
    # At every edge the gate raised least so far goes first, so that enables
    # that exclude each other share the shift. Banks take write enable with
    # chip enable where they can.
    raised = {gate: 0 for gate in plan.gates}
    for edge in range(plan.cycles - 1, -1, -1):
        for macro, clock, enable, gate in sorted(plan.gates, key=lambda gate: raised[gate]):
            frame = ("edge", edge, plan.group[(macro, clock)])
            objectives = [((frame, plan.net(macro, enable)), 1)]
            if clock == "clk" and plan.require(objectives + [((frame, plan.net(macro, "we_in")), 1)]):
                raised[(macro, clock, enable, gate)] += 1
            elif plan.require(objectives):
                raised[(macro, clock, enable, gate)] += 1
    plan.fill()

    # CHECK THE PLAN
    high, writes = plan.replay(addresses)
    status = 0
    for macro, clock, enable, gate in plan.gates:
        count = high.get((macro, clock), 0)
        print(f"macro_shift: plan {macro} {enable} high at {count} of {plan.cycles} edges")
        if count == 0:
            print(f"macro_shift: FAIL the middle shift never raises {macro}/{enable}")
            status = 1
    for macro in (plan.bank, plan.egress):
        events = writes[macro]
        if not events or not events[-1][1] or events[-1][2] in (None, words[macro]):
            print(f"macro_shift: FAIL the middle shift does not end with a known different word written to {macro}")
            status = 1
        else:
            print(f"macro_shift: plan {macro} written at its test address at {len(events)} edges, "
                  f"last at edge {events[-1][0]} with {events[-1][2]:x}")
    if status:
        return status

    os.makedirs(arguments.output, exist_ok=True)
    write_stream(os.path.join(arguments.output, "first.hex"), plan, "first")
    write_stream(os.path.join(arguments.output, "middle.hex"), plan, "middle")
    with open(os.path.join(arguments.output, "plan.txt"), "w") as handle:
        handle.write(f"cycles {plan.cycles}\n")
        handle.write(f"bank {arguments.bank} {arguments.bank_address:x} {BANK_WORD:032x}\n")
        handle.write(f"egress {arguments.egress} {arguments.egress_address:x} {EGRESS_WORD:016x}\n")
        for macro, clock, enable, gate in plan.gates:
            handle.write(f"enable {macro} {clock} {high.get((macro, clock), 0)}\n")
    print(f"macro_shift: plan written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
