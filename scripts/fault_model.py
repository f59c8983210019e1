# Three-valued gate model of a scan netlist

import heapq

import liberty
import netlist

CLOCK_PORTS = ("scan_clk", "clk", "ring_clk")
ONE = "ONE"
ZERO = "ZERO"


class ModelError(Exception):
    pass


# Values are pairs of bit vectors (one, zero): a bit set in one is a known 1,
# a bit set in zero a known 0, and a bit set in neither is unknown.
class Rails:
    """Operations on the one and zero rails of a cell's function."""

    def __init__(self):
        self.operations = []

    def _new(self, kind, left, right):
        if kind == "and":
            if ZERO in (left, right):
                return ZERO
            if left == ONE:
                return right
            if right == ONE:
                return left
        else:
            if ONE in (left, right):
                return ONE
            if left == ZERO:
                return right
            if right == ZERO:
                return left
        name = f"t{len(self.operations)}"
        self.operations.append((name, kind, left, right))
        return name

    def build(self, tree, leaves):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in leaves:
                raise ModelError(f"function names {tree[1]}, which is not a pin")
            return leaves[tree[1]]
        if kind == "const":
            return (ONE, ZERO) if tree[1] else (ZERO, ONE)
        if kind == "not":
            one, zero = self.build(tree[1], leaves)
            return zero, one
        left = self.build(tree[1], leaves)
        right = self.build(tree[2], leaves)
        if kind == "and":
            return self._new("and", left[0], right[0]), self._new("or", left[1], right[1])
        if kind == "or":
            return self._new("or", left[0], right[0]), self._new("and", left[1], right[1])
        if kind == "xor":
            one = self._new("or", self._new("and", left[0], right[1]), self._new("and", left[1], right[0]))
            zero = self._new("or", self._new("and", left[0], right[0]), self._new("and", left[1], right[1]))
            return one, zero
        raise ModelError(f"unknown operator {kind}")

    def python(self, name, arguments, results):
        lines = [f"def {name}(M, {', '.join(arguments)}):"]
        for target, kind, left, right in self.operations:
            lines.append(f"    {target} = {_py(left)} {'&' if kind == 'and' else '|'} {_py(right)}")
        lines.append(f"    return ({', '.join(_py(result) for result in results)},)")
        return "\n".join(lines)


def _py(term):
    return "M" if term == ONE else "0" if term == ZERO else term


def leaf_names(pins):
    return {pin: (f"p{index}_1", f"p{index}_0") for index, pin in enumerate(pins)}


def compile_function(label, pins, trees):
    """Compile trees over pins into a Python function of rails and its rail operations."""
    rails = Rails()
    leaves = leaf_names(pins)
    results = []
    for tree in trees:
        results.extend(rails.build(tree, leaves))
    arguments = [name for pin in pins for name in leaves[pin]]
    source = rails.python(label, arguments, results)
    scope = {}
    exec(compile(source, f"<{label}>", "exec"), scope)
    return scope[label], rails.operations, results


LATCH_TREE_MARK = "latch"


class Node:
    __slots__ = ("function", "inputs", "output", "level", "instance", "pins", "operations", "results", "twin")


class Flop:
    __slots__ = ("instance", "pins", "state", "clock_twin", "next_function", "next_pins", "next_operations",
                 "next_results", "clock_function", "clock_operations", "clock_results", "clear", "preset",
                 "clear_preset", "chain", "position", "is_scan", "clock_pin")


class Model:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.names = []
        self.ids = {}
        self.nodes = []
        self.flops = []
        self.latches = []
        self.unknown_sources = set()
        self.macro_inputs = set()
        self.macro_of_net = {}
        self._build()

    # Give every net a number
    def net(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.ids[name] = number
            self.names.append(name)
        return number

    def _build(self):
        design = self.design
        self.zero = self.net("1'b0")
        self.one = self.net("1'b1")
        self.inputs = {}
        self.outputs = {}
        for bit, direction in design.port_bits.items():
            if direction == "input":
                self.inputs[bit] = self.net(design.resolve(bit))
            elif direction == "output":
                self.outputs[bit] = self.net(design.resolve(bit))
            else:
                raise ModelError(f"port {bit} is {direction}")
        for name in ("1'bx", "1'bz", "1'bX", "1'bZ"):
            if name in self.ids:
                self.unknown_sources.add(self.ids[name])

        # Sort the instances by kind
        self.instances = []
        gates = []
        for instance in design.instances:
            if netlist.PHYSICAL_CELLS.match(instance.cell):
                continue
            if instance.cell in netlist.MACRO_NAMES:
                for pin, net in instance.pins.items():
                    direction = design.lef_pins[instance.cell].get(pin)
                    if direction == "OUTPUT":
                        self.unknown_sources.add(self.net(net))
                    else:
                        self.macro_inputs.add(self.net(net))
                        self.macro_of_net.setdefault(self.net(net), instance.name)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise ModelError(f"no Liberty cell for {instance.cell} ({instance.name})")
            self.instances.append(instance)
            for pin in instance.pins:
                if pin not in cell.directions:
                    raise ModelError(f"{instance.name}: pin {pin} is not in the Liberty cell {cell.name}")
            if cell.ff:
                self._add_flop(instance, cell)
            elif cell.latch:
                gates.append(("latch", instance, cell))
            elif cell.gating:
                gates.append(("gate", instance, cell))
            else:
                gates.append(("logic", instance, cell))

        # Mark the clock region
        clock_nets = set()
        for port in CLOCK_PORTS:
            if port in self.inputs:
                clock_nets.add(self.inputs[port])
        loads = {}
        for kind, instance, cell in gates:
            if kind == "latch":
                continue
            for pin, direction in cell.directions.items():
                if direction == "input" and pin in instance.pins:
                    loads.setdefault(self.net(instance.pins[pin]), []).append((kind, instance, cell))
        stack = list(clock_nets)
        while stack:
            net = stack.pop()
            for kind, instance, cell in loads.get(net, []):
                for pin, direction in cell.directions.items():
                    if direction == "output" and pin in instance.pins:
                        out = self.net(instance.pins[pin])
                        if out not in clock_nets:
                            clock_nets.add(out)
                            stack.append(out)
        self.clock_nets = clock_nets
        self.twin = {net: self.net(self.names[net] + "@pulse") for net in sorted(clock_nets)}

        # Make the nodes, twice in the clock region
        for kind, instance, cell in gates:
            self._add_gate(kind, instance, cell)
        self._finish_flops()
        self._levelize()

    def _compiled(self, cell, key, pins, trees):
        cache = self.__dict__.setdefault("_cache", {})
        label = f"f{len(cache)}"
        if (cell.name, key) not in cache:
            cache[(cell.name, key)] = compile_function(label, pins, trees)
        return cache[(cell.name, key)]

    def _add_gate(self, kind, instance, cell):
        inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
        outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
        for pin in inputs:
            if pin not in instance.pins:
                raise ModelError(f"{instance.name}: input {pin} is not connected")
        for output in outputs:
            if output not in instance.pins:
                continue
            if kind == "logic":
                if output not in cell.functions:
                    raise ModelError(f"{cell.name}: output {output} has no function")
                tree = liberty.parse_expression(cell.functions[output])
                used = sorted(liberty.variables(tree))
                function, operations, results = self._compiled(cell, output, used, [tree])
            elif kind == "gate":
                if cell.gating != "latch_posedge_precontrol":
                    raise ModelError(f"{cell.name}: clock gate type {cell.gating} is not modelled")
                roles = cell.gate_pins
                if any(role not in roles for role in ("clock", "enable", "test", "out")) or roles["out"] != output:
                    raise ModelError(f"{cell.name}: clock gate pins {roles} are incomplete")
                # The latch holds enable or test enable from the low phase,
                # which the one-step model evaluates with the same data.
                tree = ("and", ("var", roles["clock"]), ("or", ("var", roles["enable"]), ("var", roles["test"])))
                used = [roles["clock"], roles["enable"], roles["test"]]
                function, operations, results = self._compiled(cell, output, used, [tree])
            else:
                latch = cell.latch
                data = liberty.parse_expression(latch["data_in"])
                enable = liberty.parse_expression(latch["enable"])
                state = latch["variables"][0]
                if cell.functions.get(output) != state:
                    raise ModelError(f"{cell.name}: output {output} is not the latch state {state}")
                used = sorted(liberty.variables(data) | liberty.variables(enable))
                function, operations, results = self._latch_function(cell, used, data, enable)
            self._place_node(instance, used, output, function, operations, results)

    def _latch_function(self, cell, used, data, enable):
        cache = self.__dict__.setdefault("_cache", {})
        if (cell.name, "latch") not in cache:
            rails = Rails()
            leaves = leaf_names(used)
            data_one, data_zero = rails.build(data, leaves)
            enable_one, _ = rails.build(enable, leaves)
            # An open latch passes its input, a closed one holds a value
            # that the one-step model does not know.
            results = [rails._new("and", enable_one, data_one), rails._new("and", enable_one, data_zero)]
            arguments = [name for pin in used for name in leaves[pin]]
            label = f"f{len(cache)}"
            scope = {}
            exec(compile(rails.python(label, arguments, results), f"<{label}>", "exec"), scope)
            cache[(cell.name, "latch")] = (scope[label], rails.operations, results)
        return cache[(cell.name, "latch")]

    def _place_node(self, instance, pins, output, function, operations, results):
        in_nets = tuple(self.net(instance.pins[pin]) for pin in pins)
        out_net = self.net(instance.pins[output])
        in_clock = out_net in self.clock_nets
        for phase in ((0, 1) if in_clock else (0,)):
            node = Node()
            node.function = function
            node.operations = operations
            node.results = results
            node.instance = instance
            node.pins = tuple(pins)
            node.level = 0
            if phase == 0:
                node.inputs = in_nets
                node.output = out_net
            else:
                node.inputs = tuple(self.twin.get(net, net) for net in in_nets)
                node.output = self.twin[out_net]
            node.twin = phase
            self.nodes.append(node)

    def _add_flop(self, instance, cell):
        ff = cell.ff
        state = ff["variables"][0]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1 or cell.functions.get(outputs[0]) != state:
            raise ModelError(f"{cell.name}: only a flop with one output equal to its state is modelled")
        flop = Flop()
        flop.instance = instance
        flop.pins = {pin: self.net(net) for pin, net in instance.pins.items()}
        flop.state = flop.pins.get(outputs[0])
        if flop.state is None:
            flop.state = self.net(f"{instance.name}/{outputs[0]}@open")
        next_tree = liberty.parse_expression(ff["next_state"])
        clock_tree = liberty.parse_expression(ff["clocked_on"])
        flop.next_pins = sorted(liberty.variables(next_tree))
        flop.next_function, flop.next_operations, flop.next_results = self._compiled(
            cell, "next_state", flop.next_pins, [next_tree])
        clock_pins = sorted(liberty.variables(clock_tree))
        if len(clock_pins) != 1:
            raise ModelError(f"{cell.name}: clocked_on {ff['clocked_on']} is not one pin")
        flop.clock_function, flop.clock_operations, flop.clock_results = self._compiled(
            cell, "clocked_on", clock_pins, [clock_tree])
        flop.clear = liberty.parse_expression(ff["clear"]) if "clear" in ff else None
        flop.preset = liberty.parse_expression(ff["preset"]) if "preset" in ff else None
        flop.clear_preset = ff.get("clear_preset_var1")
        for pin in flop.next_pins + clock_pins:
            if pin not in instance.pins:
                raise ModelError(f"{instance.name}: flop pin {pin} is not connected")
        flop.chain = None
        flop.position = None
        flop.is_scan = "SI" in flop.next_pins
        flop.clock_pin = clock_pins[0]
        self.flops.append(flop)

    def _finish_flops(self):
        for flop in self.flops:
            clock = flop.pins[flop.clock_pin]
            flop.clock_twin = self.twin.get(clock, clock)

    def _levelize(self):
        driver = {}
        for index, node in enumerate(self.nodes):
            if node.output in driver:
                raise ModelError(f"net {self.names[node.output]} has two drivers")
            driver[node.output] = index
        self.driver = driver
        self.fanout = [[] for _ in self.names]
        for index, node in enumerate(self.nodes):
            for position, net in enumerate(node.inputs):
                self.fanout[net].append((index, position))

        # Order the nodes so that every input is ready before its loads
        waiting = [sum(1 for net in node.inputs if net in driver) for node in self.nodes]
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            node = self.nodes[index]
            for load, _ in self.fanout[node.output]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.nodes):
            raise ModelError(f"{len(self.nodes) - len(order)} cells sit on a combinational loop")
        for index in order:
            node = self.nodes[index]
            node.level = 1 + max((self.nodes[driver[net]].level for net in node.inputs if net in driver), default=0)
        self.order = sorted(range(len(self.nodes)), key=lambda index: (self.nodes[index].level, index))
        self.instance_nodes = {}
        for index, node in enumerate(self.nodes):
            self.instance_nodes.setdefault(node.instance.name, []).append(index)

        # Find the flop pins and outputs on each net
        self.flop_loads = [[] for _ in self.names]
        for index, flop in enumerate(self.flops):
            for pin, net in flop.pins.items():
                if pin in flop.next_pins or pin == flop.clock_pin or pin in ("RESETN", "SETN"):
                    self.flop_loads[net].append(index)
            if flop.clock_twin != flop.pins[flop.clock_pin]:
                self.flop_loads[flop.clock_twin].append(index)
        self.output_of_net = {}
        for bit, net in self.outputs.items():
            self.output_of_net.setdefault(net, []).append(bit)

    # Simulate the fault-free circuit
    def simulate(self, sources, mask):
        """Evaluate every net from {net: (one, zero)} at the sources; the rest start unknown."""
        one = [0] * len(self.names)
        zero = [0] * len(self.names)
        one[self.one] = mask
        zero[self.zero] = mask
        for net, (high, low) in sources.items():
            one[net] = high
            zero[net] = low
        nodes = self.nodes
        for index in self.order:
            node = nodes[index]
            arguments = []
            for net in node.inputs:
                arguments.append(one[net])
                arguments.append(zero[net])
            high, low = node.function(mask, *arguments)
            one[node.output] = high
            zero[node.output] = low
        return one, zero

    def flop_next(self, flop, value, mask, overrides=None):
        """Next state of a flop at the scan clock edge, from net values or a fault's overrides."""
        arguments = []
        for pin in flop.next_pins:
            high, low = value(flop.pins[pin])
            if overrides and pin in overrides:
                high, low = overrides[pin]
            arguments.append(high)
            arguments.append(low)
        next_one, next_zero = flop.next_function(mask, *arguments)
        rest_one, rest_zero = value(flop.pins[flop.clock_pin])
        pulse_one, pulse_zero = value(flop.clock_twin)
        if overrides and flop.clock_pin in overrides:
            rest_one, rest_zero = pulse_one, pulse_zero = overrides[flop.clock_pin]
        rest_one, rest_zero = flop.clock_function(mask, rest_one, rest_zero)
        pulse_one, pulse_zero = flop.clock_function(mask, pulse_one, pulse_zero)
        edge_one = rest_zero & pulse_one
        edge_zero = rest_one | pulse_zero
        state_one, state_zero = value(flop.state)
        if overrides and "@state" in overrides:
            state_one, state_zero = overrides["@state"]
        return ((edge_one & next_one) | (edge_zero & state_one) | (next_one & state_one),
                (edge_one & next_zero) | (edge_zero & state_zero) | (next_zero & state_zero))

    def flop_edge(self, flop, value, mask, overrides=None):
        """Rails of the rising edge at a flop's clock pin."""
        rest_one, rest_zero = value(flop.pins[flop.clock_pin])
        pulse_one, pulse_zero = value(flop.clock_twin)
        if overrides and flop.clock_pin in overrides:
            rest_one, rest_zero = pulse_one, pulse_zero = overrides[flop.clock_pin]
        rest_one, rest_zero = flop.clock_function(mask, rest_one, rest_zero)
        pulse_one, pulse_zero = flop.clock_function(mask, pulse_one, pulse_zero)
        return rest_zero & pulse_one, rest_one | pulse_zero

    def asynchronous(self, flop, value, mask, overrides=None):
        """Return (clear, preset) rails of a flop with asynchronous pins, or None."""
        if flop.clear is None and flop.preset is None:
            return None
        compiled = self.__dict__.setdefault("_asynchronous", {})
        results = []
        for tree in (flop.clear, flop.preset):
            if tree is None:
                results.append((0, mask))
                continue
            key = (flop.instance.cell, repr(tree))
            if key not in compiled:
                pins = sorted(liberty.variables(tree))
                compiled[key] = (pins, compile_function("asynchronous", pins, [tree])[0])
            pins, function = compiled[key]
            arguments = []
            for pin in pins:
                high, low = value(flop.pins[pin])
                if overrides and pin in overrides:
                    high, low = overrides[pin]
                arguments.extend((high, low))
            results.append(function(mask, *arguments))
        return results

    def apply_asynchronous(self, flop, value, mask, state, overrides=None):
        """State of a flop after its clear and preset pins act on it."""
        found = self.asynchronous(flop, value, mask, overrides)
        if found is None:
            return state
        (clear_one, clear_zero), (preset_one, preset_zero) = found
        both = clear_one & preset_one
        high = flop.clear_preset == "H"
        idle = clear_zero & preset_zero
        return ((preset_one & clear_zero) | (both if high else 0) | (state[0] & idle),
                (clear_one & preset_zero) | (0 if high else both) | (state[1] & idle))

    # Propagate one fault through the circuit
    def propagate(self, good_one, good_zero, mask, forced, overrides):
        """Return {net: (one, zero)} for every net whose value the fault changes.

        forced holds nets held at a value (a stuck output), overrides maps a
        node to {input position: value} (a stuck input pin).
        """
        changed = {}
        heap = []
        queued = set()
        nodes = self.nodes
        fanout = self.fanout
        for net, (high, low) in forced.items():
            if high != good_one[net] or low != good_zero[net]:
                changed[net] = (high, low)
                for load, _ in fanout[net]:
                    if load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (nodes[load].level, load))
        for load in overrides:
            if load not in queued:
                queued.add(load)
                heapq.heappush(heap, (nodes[load].level, load))
        while heap:
            _, index = heapq.heappop(heap)
            node = nodes[index]
            if node.output in forced:
                continue
            arguments = []
            override = overrides.get(index)
            for position, net in enumerate(node.inputs):
                if override and position in override:
                    high, low = override[position]
                elif net in changed:
                    high, low = changed[net]
                else:
                    high, low = good_one[net], good_zero[net]
                arguments.append(high)
                arguments.append(low)
            high, low = node.function(mask, *arguments)
            out = node.output
            if high != good_one[out] or low != good_zero[out]:
                changed[out] = (high, low)
                for load, _ in fanout[out]:
                    if load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (nodes[load].level, load))
        return changed
