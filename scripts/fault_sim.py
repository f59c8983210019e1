#!/usr/bin/env python3
# Stuck-at fault simulation and patterns

import argparse
import json
import multiprocessing
import os
import random
import subprocess
import sys
import time
from collections import Counter

import fault_model
import fault_query
import liberty
import netlist
from check_scan_shift import read_chains

NAME = "fault_sim"
PERIOD_NS = 10
SETUP_CYCLES = 4
SETTLE_PULSES = 4
FLUSH_WORD = "0011"
CONSTANTS = {"test_mode": 1, "bist_mode": 0, "clk": 0, "ring_clk": 0}
RESETS = ("rst_n", "ring_rst_n")
HELD = set(CONSTANTS) | set(RESETS) | {"scan_clk", "scan_en"}
UNOBSERVED = "unobserved"

# Classes of the report, in its order
DETECTED_FLUSH = "detected_flush"
DETECTED_CHAIN = "detected_chain"
DETECTED_PATTERN = "detected_pattern"
TIED = "untestable_tied"
UNUSED = "untestable_unused"
REDUNDANT = "untestable_redundant"
MACRO_INPUTS = "macro_inputs"
MACRO_OUTPUTS = "macro_outputs"
TEST_SETUP = "test_setup"
SCAN_PATH = "scan_path"
ABORTED = "aborted"
CLASSES = (DETECTED_FLUSH, DETECTED_CHAIN, DETECTED_PATTERN, TIED, UNUSED, REDUNDANT, MACRO_INPUTS, MACRO_OUTPUTS,
           TEST_SETUP, SCAN_PATH, ABORTED)
DETECTED = (DETECTED_FLUSH, DETECTED_CHAIN, DETECTED_PATTERN)
UNTESTABLE = (TIED, UNUSED, REDUNDANT)

STATE = {}


def log(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL (could not run)")
    sys.exit(2)


def lowest_bit(word):
    return (word & -word).bit_length() - 1


def known(word_one, word_zero):
    return word_one | word_zero


def bit_of(one, zero, index):
    if (one >> index) & 1:
        return "1"
    if (zero >> index) & 1:
        return "0"
    return "X"


def opposite(good_one, good_zero, one, zero):
    """Bits in which a known fault-free value meets the opposite known faulty value."""
    return (good_one & zero) | (good_zero & one)


def random_word(generator, width):
    return generator.getrandbits(width) if width else 0


class Design:
    """The model, its chains and the port settings of each test step."""

    def __init__(self, netlist_path, chains_path):
        log(f"reading {netlist_path}")
        self.path = netlist_path
        self.design = netlist.Netlist(netlist_path)
        used = {i.cell for i in self.design.instances
                if not netlist.PHYSICAL_CELLS.match(i.cell) and i.cell not in netlist.MACRO_NAMES}
        log(f"reading the Liberty functions of {len(used)} cells")
        self.cells = liberty.read_cells(used)
        self.model = fault_model.Model(self.design, self.cells)
        model = self.model
        log(f"{len(model.nodes)} logic nodes ({len(model.twin)} clock nets evaluated in both phases), "
            f"{len(model.flops)} flops, {sum(1 for n in model.nodes if n.instance.cell.startswith('ICG')) // 2} "
            f"clock gates")

        # Place every flop on its chain
        chains = read_chains(chains_path)
        self.count = len(chains)
        if sorted(chains) != list(range(self.count)):
            raise fault_model.ModelError(f"the chain list has chains {sorted(chains)}")
        flop_of = {flop.instance.name: index for index, flop in enumerate(model.flops)}
        self.chains = []
        self.elements = []
        for chain in range(self.count):
            stages = []
            elements = []
            parity = 0
            for element, (_, name, _) in enumerate(chains[chain]):
                instance = self.design.by_name.get(name)
                if instance is None:
                    raise fault_model.ModelError(f"chain {chain}: {name} is not in the netlist")
                is_flop = name in flop_of
                _, _, links = netlist.trace_back(self.design, instance.pins["SI" if is_flop else "D"])
                parity ^= links & 1
                elements.append(name)
                if not is_flop:
                    continue
                parity ^= 1
                flop = model.flops[flop_of[name]]
                if not flop.is_scan:
                    raise fault_model.ModelError(f"chain {chain}: {name} is no scan flop")
                flop.chain = chain
                flop.position = element
                stages.append((flop_of[name], parity))
            _, _, links = netlist.trace_back(self.design, f"scan_out[{chain}]")
            self.chains.append({"stages": stages, "out_parity": parity ^ (links & 1)})
            self.elements.append(elements)
        self.chain_flops = [index for chain in self.chains for index, _ in chain["stages"]]
        self.stage_of = {}
        for chain, entry in enumerate(self.chains):
            for stage, (index, parity) in enumerate(entry["stages"]):
                self.stage_of[id(model.flops[index])] = (chain, stage, parity)
        on_chains = set(self.chain_flops)
        self.other_flops = [index for index in range(len(model.flops)) if index not in on_chains]
        scan_off_chain = [model.flops[i].instance.name for i in self.other_flops if model.flops[i].is_scan]
        if scan_off_chain:
            raise fault_model.ModelError(f"{len(scan_off_chain)} scan flops are on no chain ({scan_off_chain[0]})")
        lengths = [len(chain["stages"]) for chain in self.chains]
        self.shift_cycles = max(lengths)
        log(f"{self.count} chains of {min(lengths)} to {max(lengths)} flops, {len(self.other_flops)} flops off the chains")

        # Sort the ports
        inputs = model.inputs
        for port in ("scan_clk", "scan_en") + tuple(CONSTANTS) + RESETS:
            if port not in inputs:
                raise fault_model.ModelError(f"the netlist has no input {port}")
        self.scan_in = [inputs[f"scan_in[{chain}]"] for chain in range(self.count)]
        self.scan_out = [model.outputs[f"scan_out[{chain}]"] for chain in range(self.count)]
        scan_bits = {f"scan_in[{chain}]" for chain in range(self.count)}
        self.pattern_inputs = [bit for bit in sorted(inputs, key=port_order) if bit not in HELD and bit not in scan_bits]
        out_bits = {f"scan_out[{chain}]" for chain in range(self.count)}
        self.pattern_outputs = [bit for bit in sorted(model.outputs, key=port_order) if bit not in out_bits]

    def port_sources(self, mask, scan_enable, resets=1):
        model = self.model
        sources = {}
        for port, value in CONSTANTS.items():
            sources[model.inputs[port]] = (mask, 0) if value else (0, mask)
        for port in RESETS:
            sources[model.inputs[port]] = (mask, 0) if resets else (0, mask)
        sources[model.inputs["scan_en"]] = (mask, 0) if scan_enable else (0, mask)
        clock = model.inputs["scan_clk"]
        sources[clock] = (0, mask)
        sources[model.twin[clock]] = (mask, 0)
        for port in ("clk", "ring_clk"):
            net = model.inputs[port]
            if net in model.twin:
                sources[model.twin[net]] = sources[net]
        return sources


def port_order(bit):
    base, _, index = bit.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


class Fault:
    __slots__ = ("instance", "pin", "stuck", "forced", "overrides", "flop_pin", "category", "reach", "settled",
                 "first", "index", "resettle", "macro_witness")


def build_faults(design):
    """List every stuck-at fault and say how each is injected."""
    model = design.model
    flop_of = {flop.instance.name: index for index, flop in enumerate(model.flops)}
    faults = []
    for instance in model.instances:
        cell = design.cells[instance.cell]
        for pin in sorted(cell.directions):
            direction = cell.directions[pin]
            if direction not in ("input", "output"):
                continue
            for stuck in (0, 1):
                fault = Fault()
                fault.instance = instance.name
                fault.pin = pin
                fault.stuck = stuck
                fault.forced = {}
                fault.overrides = {}
                fault.flop_pin = None
                fault.category = None
                fault.reach = {}
                fault.settled = {}
                fault.first = None
                fault.index = len(faults)
                fault.resettle = False
                fault.macro_witness = False
                net = instance.pins.get(pin)
                if net is not None:
                    net = model.ids[net]
                if direction == "output":
                    if net is not None:
                        for target in (net, model.twin.get(net)):
                            if target is not None:
                                fault.forced[target] = stuck
                elif instance.name in flop_of:
                    fault.flop_pin = (flop_of[instance.name], pin)
                else:
                    for node_index in model.instance_nodes.get(instance.name, []):
                        node = model.nodes[node_index]
                        if pin in node.pins:
                            fault.overrides[node_index] = {node.pins.index(pin): stuck}
                faults.append(fault)
    return faults


def as_rails(stuck, mask):
    return (mask, 0) if stuck else (0, mask)


def injection(fault, mask):
    forced = {net: as_rails(stuck, mask) for net, stuck in fault.forced.items()}
    overrides = {node: {position: as_rails(stuck, mask) for position, stuck in pins.items()}
                 for node, pins in fault.overrides.items()}
    return forced, overrides


def flop_overrides(fault, flop_index, mask):
    if fault.flop_pin and fault.flop_pin[0] == flop_index:
        return {fault.flop_pin[1]: as_rails(fault.stuck, mask)}
    return None


def faulty_values(model, good, mask, fault, extra_forced=None):
    forced, overrides = injection(fault, mask)
    if extra_forced:
        forced.update(extra_forced)
    changed = model.propagate(good[0], good[1], mask, forced, overrides)
    return changed


def affected_flops(model, changed, fault):
    flops = set()
    for net in changed:
        flops.update(model.flop_loads[net])
    if fault.flop_pin:
        flops.add(fault.flop_pin[0])
    return flops


def accessor(good, changed):
    one, zero = good

    def value(net):
        found = changed.get(net)
        return found if found is not None else (one[net], zero[net])
    return value


# Untestable faults
def classify_structure(design, faults):
    model = design.model

    # Find nets that hold a constant whatever the inputs and state
    constant_one, constant_zero = model.simulate({}, 1)

    # Find the live nets, from which a change can reach an output, a macro or a live flop
    live = [False] * len(model.names)
    for net in model.outputs.values():
        live[net] = True
    for net in model.macro_inputs:
        live[net] = True
    changed = True
    while changed:
        changed = False
        for index in reversed(model.order):
            node = model.nodes[index]
            if live[node.output]:
                for net in node.inputs:
                    if not live[net]:
                        live[net] = True
                        changed = True
        for flop in model.flops:
            if live[flop.state]:
                for net in flop.pins.values():
                    if not live[net]:
                        live[net] = True
                        changed = True
    node_live = [live[node.output] for node in model.nodes]
    flop_of = {flop.instance.name: index for index, flop in enumerate(model.flops)}

    tied = unused = 0
    for fault in faults:
        instance = design.design.by_name[fault.instance]
        net_name = instance.pins.get(fault.pin)
        net = model.ids.get(net_name) if net_name is not None else None
        direction = design.cells[instance.cell].directions[fault.pin]
        if net is not None and ((constant_one[net] and fault.stuck == 1) or (constant_zero[net] and fault.stuck == 0)):
            fault.category = TIED
            tied += 1
            continue
        if direction == "output":
            dead = net is None or not live[net]
        elif instance.name in flop_of:
            dead = not live[model.flops[flop_of[instance.name]].state]
        else:
            dead = not any(node_live[index] for index in model.instance_nodes.get(instance.name, [])
                           if fault.pin in model.nodes[index].pins)
        if dead:
            fault.category = UNUSED
            unused += 1
    log(f"{tied} faults tied at their value, {unused} on pins that reach nothing")


# Reset synchronizers and other flops off the chains
def settle(design, fault=None):
    """Step the flops off the chains from the setup's reset through its pulses.

    Returns {state net: (one, zero)} at the first capture, with the fault
    in place when one is given.
    """
    model = design.model
    state = {}
    for index in design.other_flops:
        state[model.flops[index].state] = (0, 0)
    for pulse in range(SETTLE_PULSES + 1):
        resets = 0 if pulse == 0 else 1
        sources = design.port_sources(1, scan_enable=1, resets=resets)
        sources.update(state)
        good = model.simulate(sources, 1)
        changed = faulty_values(model, good, 1, fault) if fault else {}
        value = accessor(good, changed)
        new_state = {}
        for index in design.other_flops:
            flop = model.flops[index]
            overrides = flop_overrides(fault, index, 1) if fault else None
            if pulse == 0:
                current = (0, 0)
            else:
                current = model.flop_next(flop, value, 1, overrides)
            current = model.apply_asynchronous(flop, value, 1, current, overrides)
            new_state[flop.state] = current
        if fault:
            for net in fault.forced:
                if net in new_state:
                    new_state[net] = as_rails(fault.forced[net], 1)
        state = new_state
    return state


def widen(state, mask):
    return {net: (mask if one else 0, mask if zero else 0) for net, (one, zero) in state.items()}


# Shift-mode analysis
def add_place(places, chain, low, high):
    if chain in places:
        low = min(low, places[chain][0])
        high = max(high, places[chain][1])
    places[chain] = (low, high)


def depends(function, values, position):
    """Tell whether the input at position can change the output for some values of the unknown inputs."""
    unknown = [index for index, (one, zero) in enumerate(values) if not (one or zero) and index != position]
    width = 1 << len(unknown)
    mask = (1 << width) - 1
    arguments = []
    for index, (one, zero) in enumerate(values):
        if index in unknown:
            order = unknown.index(index)
            word = sum(1 << pattern for pattern in range(width) if (pattern >> order) & 1)
            arguments.append((word, mask ^ word))
        else:
            arguments.append((mask if one else 0, mask if zero else 0))
    results = []
    for level in ((0, mask), (mask, 0)):
        flat = []
        for index, rails in enumerate(arguments):
            flat.extend(level if index == position else rails)
        results.append(function(mask, *flat))
    (low_one, low_zero), (high_one, high_zero) = results
    return bool((low_one & high_zero) | (low_zero & high_one)) or (low_one | low_zero) != mask or \
        (high_one | high_zero) != mask


def shift_analysis(design, faults, settled):
    """Find the faults that can change the shift, and where each reaches the chains."""
    model = design.model
    sources = design.port_sources(1, scan_enable=1)
    sources.update(settled)
    one, zero = model.simulate(sources, 1)

    # Find the inputs that the shift values leave sensitive
    # An input is sensitive when some values of the unknown inputs let it
    # change the output, so the other unknowns are enumerated.
    sensitive = []
    for node in model.nodes:
        values = [(one[net], zero[net]) for net in node.inputs]
        sensitive.append([depends(node.function, values, position) for position in range(len(values))])
    value = accessor((one, zero), {})
    flop_sensitive = {}
    for index in design.chain_flops:
        flop = model.flops[index]
        values = [value(flop.pins[pin]) for pin in flop.next_pins]
        for position, pin in enumerate(flop.next_pins):
            flop_sensitive[(index, pin)] = depends(flop.next_function, values, position)
        flop_sensitive[(index, flop.clock_pin)] = True

    # Collect the chain places that each net reaches in shift
    out_place = 10 ** 6
    reach = [None] * len(model.names)
    net_order = []
    driven = set()
    for index in model.order:
        net_order.append(model.nodes[index].output)
        driven.add(model.nodes[index].output)
    net_order = [net for net in range(len(model.names)) if net not in driven] + net_order
    chain_of_output = {net: chain for chain, net in enumerate(design.scan_out)}
    loads = [[] for _ in model.names]
    for index, node in enumerate(model.nodes):
        for position, net in enumerate(node.inputs):
            if sensitive[index][position]:
                loads[net].append(node.output)
    for net in reversed(net_order):
        places = {}
        if net in chain_of_output:
            add_place(places, chain_of_output[net], out_place, out_place)
        for flop_index in model.flop_loads[net]:
            flop = model.flops[flop_index]
            if flop.chain is None:
                continue
            for pin, pin_net in flop.pins.items():
                hit = pin_net == net or (pin == flop.clock_pin and flop.clock_twin == net)
                if hit and flop_sensitive.get((flop_index, pin)):
                    add_place(places, flop.chain, flop.position, flop.position)
        for out in loads[net]:
            for chain, (low, high) in (reach[out] or {}).items():
                add_place(places, chain, low, high)
        reach[net] = places
    latch_places = {}
    for chain, elements in enumerate(design.elements):
        for position, name in enumerate(elements):
            latch_places[name] = (chain, position)

    # Judge each fault
    counts = Counter()
    for fault in faults:
        if fault.category:
            continue
        places = {}

        def merge(found):
            for chain, (low, high) in found.items():
                add_place(places, chain, low, high)

        for net, stuck in fault.forced.items():
            if (stuck and not one[net]) or (not stuck and not zero[net]):
                merge(reach[net])
        for node_index, pins in fault.overrides.items():
            node = model.nodes[node_index]
            for position, stuck in pins.items():
                net = node.inputs[position]
                changes = (stuck and not one[net]) or (not stuck and not zero[net])
                if sensitive[node_index][position] and changes:
                    merge(reach[node.output])
                # A fault on the lockup latch changes the shift even where it changes only its timing
                if changes and node.instance.name in latch_places:
                    chain, place = latch_places[node.instance.name]
                    add_place(places, chain, place, place)
        if fault.flop_pin:
            flop_index, pin = fault.flop_pin
            flop = model.flops[flop_index]
            net = flop.pins[pin]
            if flop.chain is not None and flop_sensitive.get((flop_index, pin)):
                if pin == flop.clock_pin or (fault.stuck and not one[net]) or (not fault.stuck and not zero[net]):
                    add_place(places, flop.chain, flop.position, flop.position)
        for net in fault.settled:
            merge(reach[net])
        fault.reach = places
        counts["shift" if places else "capture"] += 1
    log(f"{counts['shift']} faults can change the shift and go to the flush, {counts['capture']} to the capture "
        f"patterns")
    return one, zero


# The chain flush
def flush_cycles(design):
    """Two loads, and at least four repeats of the flush word on very short chains."""
    return max(2 * design.shift_cycles, 4 * len(FLUSH_WORD))


def flush_state(design, word, width):
    """Return the source values of each cycle of the flush, and the fault-free state."""
    model = design.model
    mask = (1 << width) - 1
    stream = (word * (width // len(word) + 1))[:width]
    stream_one = sum(1 << cycle for cycle in range(width) if stream[cycle] == "1")
    stream_zero = mask ^ stream_one
    sources = design.port_sources(mask, scan_enable=1)
    for net in design.scan_in:
        sources[net] = (stream_one, stream_zero)
    for bit in design.pattern_inputs:
        sources[model.inputs[bit]] = (0, mask)
    expected = {}
    for chain in design.chains:
        for stage, (flop_index, parity) in enumerate(chain["stages"]):
            one = zero = 0
            for cycle in range(stage + 1, width):
                bit = int(stream[cycle - stage - 1]) ^ parity
                if bit:
                    one |= 1 << cycle
                else:
                    zero |= 1 << cycle
            expected[flop_index] = (one, zero)
            sources[model.flops[flop_index].state] = (one, zero)
    for index in design.other_flops:
        sources.setdefault(model.flops[index].state, (0, 0))
    return sources, mask, stream


def run_flush(design, faults, settled, shift_values, jobs):
    model = design.model
    width = flush_cycles(design)
    sources, mask, stream = flush_state(design, FLUSH_WORD, width)
    sources.update(widen(settled, mask))
    good = model.simulate(sources, mask)
    value = accessor(good, {})

    # Check the model's shift against the chain order
    # A stage's next state in cycle t is its own state in cycle t + 1.
    next_state = {}
    wrong = 0
    for chain in design.chains:
        for flop_index, _ in chain["stages"]:
            flop = model.flops[flop_index]
            one, zero = model.flop_next(flop, value, mask)
            next_state[flop_index] = (one, zero)
            want_one, want_zero = sources[flop.state]
            if (one & (want_zero >> 1)) or (zero & (want_one >> 1)) or ((want_one | want_zero) >> 1) & ~(one | zero):
                wrong += 1
    if wrong:
        raise fault_model.ModelError(f"the model's shift disagrees with the chain order at {wrong} flops")
    outputs = {chain: (good[0][net], good[1][net]) for chain, net in enumerate(design.scan_out)}
    log(f"flush of {width} cycles simulated, the model shifts every chain as listed")

    # Hold the data inputs at the flush's 0 with every register and scan input unknown, for the held-element rule
    held_sources = design.port_sources(1, scan_enable=1)
    held_sources.update({model.inputs[bit]: (0, 1) for bit in design.pattern_inputs})
    held_sources.update(settled)
    held_values = model.simulate(held_sources, 1)
    state_of = {model.flops[index].state: index for index in design.chain_flops}
    STATE.update(design=design, good=good, mask=mask, next_state=next_state, width=width,
                 shift_values=held_values, state_of=state_of, cones={},
                 shifting=shifting_stages(design, held_values),
                 place_of={(flop.chain, flop.position): index for index, flop in enumerate(model.flops)
                           if flop.chain is not None})
    candidates = [fault.index for fault in faults if fault.category is None and fault.reach]
    results = parallel(flush_worker, candidates, jobs, faults)
    rules = Counter()
    for index, rule in results:
        rules[rule] += 1
        if rule == "held element":
            faults[index].category = DETECTED_CHAIN
            faults[index].first = "chain"
        elif rule is not None:
            faults[index].category = DETECTED_FLUSH
            faults[index].first = "flush"
        else:
            faults[index].category = SCAN_PATH
    log(f"the flush detects {rules['first change'] + rules['lone register']} of {len(candidates)} faults that can "
        f"change the shift ({rules['first change']} by first change, {rules['lone register']} by lone register), "
        f"the chain test {rules['held element']} more by a held element")
    flush = {"scan_in": [stream] * design.count,
             "scan_out": ["".join(bit_of(one, zero, cycle) for cycle in range(width))
                          for one, zero in (outputs[chain] for chain in range(design.count))]}
    return flush


def chain_latches(design):
    """Chain place, node and enable function of each latch on the chains."""
    model = design.model
    nodes = {}
    for index, node in enumerate(model.nodes):
        if not node.twin:
            nodes[node.instance.name] = index
    latches = {}
    for chain, elements in enumerate(design.elements):
        for position, name in enumerate(elements):
            if name not in nodes:
                continue
            instance = design.design.by_name[name]
            cell = design.cells[instance.cell]
            if not cell.latch:
                continue
            tree = liberty.parse_expression(cell.latch["enable"])
            pins = sorted(liberty.variables(tree))
            function = fault_model.compile_function("enable", pins, [tree])[0]
            nets = [model.ids[instance.pins[pin]] for pin in pins]
            latches[(chain, position)] = (function, nets)
    return latches


def shifting_stages(design, shift_values):
    """Chain places that take their scan input in every cycle of the shift, from every state.

    Each flop must get a known edge and pass a known scan input bit with
    every register and data input unknown, and each latch must have a known
    enable in both phases.
    """
    model = design.model
    value = accessor(shift_values, {})
    latches = chain_latches(design)
    shifting = set()
    for chain, elements in enumerate(design.elements):
        for position, name in enumerate(elements):
            if (chain, position) in latches:
                function, nets = latches[(chain, position)]
                known = True
                for phase in (0, 1):
                    arguments = []
                    for net in nets:
                        arguments.extend(value(model.twin[net] if phase and net in model.twin else net))
                    one, zero = function(1, *arguments)
                    known = known and bool(one | zero)
                if known:
                    shifting.add((chain, position))
                continue
            flop = next((model.flops[index] for index, _ in design.chains[chain]["stages"]
                         if model.flops[index].position == position), None)
            if flop is None:
                continue
            # The state may be the scan input's complement (a QN flop)
            edge_one, _ = model.flop_edge(flop, value, 1)
            low = model.flop_next(flop, value, 1, {"SI": as_rails(0, 1)})
            high = model.flop_next(flop, value, 1, {"SI": as_rails(1, 1)})
            passes = bool(edge_one) and (low, high) in (((0, 1), (1, 0)), ((1, 0), (0, 1)))
            if model.asynchronous(flop, value, 1) is not None:
                clear, preset = model.asynchronous(flop, value, 1)
                passes = passes and bool(clear[1]) and bool(preset[1])
            if passes:
                shifting.add((chain, position))
    count = sum(len(elements) for elements in design.elements)
    log(f"{len(shifting)} of {count} chain elements shift from every state")
    return shifting


def held_element(design, fault, chain, place, shift_changed_of):
    """True when the register at a chain place keeps its start value through the flush, for every start state.

    The lockup latch is never taken as held, because a clock gate whose
    clock is stuck at 1 keeps its own latch's start value, which the model
    does not know, so the lockup latch behind it may be open.
    """
    model = design.model
    flop_index = STATE["place_of"].get((chain, place))
    if flop_index is None:
        return False
    flop = model.flops[flop_index]
    if flop.state in fault.forced:
        return False
    for bit in (0, 1):
        changed = shift_changed_of((flop.state, bit))
        value = accessor(STATE["shift_values"], changed)
        overrides = dict(flop_overrides(fault, flop_index, 1) or {})
        overrides["@state"] = as_rails(bit, 1)
        _, edge_zero = model.flop_edge(flop, value, 1, overrides)
        one, zero = model.flop_next(flop, value, 1, overrides)
        if not (edge_zero or (one if bit else zero)):
            return False
        levels = model.asynchronous(flop, value, 1, overrides)
        if levels is not None and not (levels[0][1] and levels[1][1]):
            return False
    return True


def evaluate_lanes(model, sources, mask, net_force, node_force):
    """Evaluate every net with each lane's fault forced, as simulate does for one circuit."""
    one = [0] * len(model.names)
    zero = [0] * len(model.names)
    one[model.one] = mask
    zero[model.zero] = mask
    for net, (high, low) in sources.items():
        one[net] = high
        zero[net] = low
    for net, (high, low) in net_force.items():
        if net not in model.driver:
            keep = ~(high | low)
            one[net] = (one[net] & keep) | high
            zero[net] = (zero[net] & keep) | low
    nodes = model.nodes
    for index in model.order:
        node = nodes[index]
        arguments = []
        pins = node_force.get(index)
        for position, net in enumerate(node.inputs):
            high, low = one[net], zero[net]
            if pins and position in pins:
                forced_high, forced_low = pins[position]
                keep = ~(forced_high | forced_low)
                high, low = (high & keep) | forced_high, (low & keep) | forced_low
            arguments.append(high)
            arguments.append(low)
        high, low = node.function(mask, *arguments)
        forced = net_force.get(node.output)
        if forced:
            keep = ~(forced[0] | forced[1])
            high, low = (high & keep) | forced[0], (low & keep) | forced[1]
        one[node.output] = high
        zero[node.output] = low
    return one, zero


def step_worker(batches):
    """Step a batch of faulty circuits, one lane each, through the setup and the flush.

    Lane 0 is the fault-free circuit. Every register and latch starts
    unknown, the setup clears the reset synchronizers, and a lane is
    detected where its scan output is known and opposite to a known value
    of the flush's expected unload.
    """
    design = STATE["design"]
    faults = STATE["faults"]
    model = design.model
    expected = STATE["flush_out"]
    stream = STATE["flush_in"]
    results = []
    for batch in batches:
        mask = (1 << (len(batch) + 1)) - 1
        net_force = {}
        node_force = {}
        pin_force = {}
        for lane, index in enumerate(batch, 1):
            fault = faults[index]
            bit = 1 << lane
            for net, stuck in fault.forced.items():
                net_force.setdefault(net, [0, 0])[0 if stuck else 1] |= bit
            for node_index, pins in fault.overrides.items():
                for position, stuck in pins.items():
                    node_force.setdefault(node_index, {}).setdefault(position, [0, 0])[0 if stuck else 1] |= bit
            if fault.flop_pin:
                key = (fault.flop_pin[1], fault.stuck)
                lanes = pin_force.setdefault(fault.flop_pin[0], {})
                lanes[key] = lanes.get(key, 0) | bit
        net_force = {net: tuple(rails) for net, rails in net_force.items()}
        node_force = {node: {position: tuple(rails) for position, rails in pins.items()}
                      for node, pins in node_force.items()}
        state = {flop.state: (0, 0) for flop in model.flops}
        detected = 0
        for cycle in range(SETUP_CYCLES + len(stream)):
            flush_cycle = cycle - SETUP_CYCLES
            sources = design.port_sources(mask, scan_enable=1, resets=0 if cycle == 0 else 1)
            for bit in design.pattern_inputs:
                sources[model.inputs[bit]] = (0, mask)
            for net in design.scan_in:
                sources[net] = as_rails(int(stream[flush_cycle]) if flush_cycle >= 0 else 0, mask)
            sources.update(state)
            one, zero = evaluate_lanes(model, sources, mask, net_force, node_force)

            # Compare the scan outputs before the edge
            if flush_cycle >= 0:
                for chain, net in enumerate(design.scan_out):
                    want = expected[chain][flush_cycle]
                    if want == "X":
                        continue
                    if (zero[net] if want == "1" else one[net]) & 1:
                        raise fault_model.ModelError(f"the stepped flush disagrees with the chain order at chain "
                                                     f"{chain}, cycle {flush_cycle}")
                    detected |= zero[net] if want == "1" else one[net]

            # Take the edge, with each lane's stuck flop pin
            def value(net):
                return one[net], zero[net]

            new_state = {}
            for flop_index, flop in enumerate(model.flops):
                high, low = model.apply_asynchronous(flop, value, mask, model.flop_next(flop, value, mask))
                for (pin, stuck), lanes in pin_force.get(flop_index, {}).items():
                    overrides = {pin: as_rails(stuck, mask)}
                    faulty = model.apply_asynchronous(flop, value, mask, model.flop_next(flop, value, mask, overrides),
                                                      overrides)
                    high = (high & ~lanes) | (faulty[0] & lanes)
                    low = (low & ~lanes) | (faulty[1] & lanes)
                new_state[flop.state] = (high, low)
            state = new_state
        results.extend((index, bool((detected >> lane) & 1)) for lane, index in enumerate(batch, 1))
    return results


def step_scan_path(design, faults, flush, jobs):
    """Step every scan path fault through the setup and the flush, cycle by cycle."""
    candidates = [fault.index for fault in faults if fault.category == SCAN_PATH]
    if not candidates:
        return
    STATE.update(design=design, flush_out=flush["scan_out"], flush_in=flush["scan_in"][0])
    size = (len(candidates) + jobs - 1) // jobs
    batches = [candidates[start:start + size] for start in range(0, len(candidates), size)]
    found = 0
    for index, shown in parallel(step_worker, batches, jobs, faults):
        if shown:
            faults[index].category = DETECTED_FLUSH
            faults[index].first = "flush"
            found += 1
    log(f"stepped through the setup and the flush from the unknown start, {found} of {len(candidates)} scan path "
        f"faults show a known difference")


def register_cone(design, flop_index):
    """Chain places of the registers whose state reaches a register's pins."""
    cones = STATE["cones"]
    if flop_index in cones:
        return cones[flop_index]
    model = design.model
    flop = model.flops[flop_index]
    stack = [flop.pins[pin] for pin in flop.next_pins] + [flop.pins[flop.clock_pin], flop.clock_twin]
    seen = set(stack)
    places = set()
    while stack:
        net = stack.pop()
        found = STATE["state_of"].get(net)
        if found is not None:
            other = model.flops[found]
            places.add((other.chain, other.position))
        driver = model.driver.get(net)
        if driver is None:
            continue
        for source in model.nodes[driver].inputs:
            if source not in seen:
                seen.add(source)
                stack.append(source)
    cones[flop_index] = places
    return places


def flush_worker(indices):
    """Judge each fault by the flush, with three rules that each hold exactly.

    first change: in the first cycle that the fault changes, the faulty
    circuit still holds the fault-free state, so a known opposite value
    there is real. lone register: a register whose pins see no register
    that the fault can reach takes the next state computed from the
    fault-free state in every cycle. held element: the last element that
    the fault reaches on a chain keeps its start value for every start
    state, and the clean stages after it pass that one value to the scan
    output, where the fault-free flush shows both. In each rule the bit
    must leave through stages that the fault does not reach.
    """
    design = STATE["design"]
    faults = STATE["faults"]
    model = design.model
    good = STATE["good"]
    mask = STATE["mask"]
    width = STATE["width"]
    shift_one, shift_zero = STATE["shift_values"]
    place_of = STATE["place_of"]
    results = []
    for index in indices:
        fault = faults[index]
        changed = faulty_values(model, good, mask, fault, widen(fault.settled, mask))
        value = accessor(good, changed)
        differences = 0
        observed = {}
        for flop_index in affected_flops(model, changed, fault):
            flop = model.flops[flop_index]
            if flop.chain is None:
                continue
            good_one, good_zero = STATE["next_state"][flop_index]
            one, zero = model.flop_next(flop, value, mask, flop_overrides(fault, flop_index, mask))
            differences |= (good_one & ~one) | (good_zero & ~zero)
            observed[flop_index] = opposite(good_one, good_zero, one, zero)
        out_bits = 0
        for chain, net in enumerate(design.scan_out):
            if net in changed:
                one, zero = changed[net]
                differences |= (good[0][net] & ~one) | (good[1][net] & ~zero)
                out_bits |= opposite(good[0][net], good[1][net], one, zero)

        def leaves_in_time(flop, cycle):
            chain, stage, _ = design.stage_of[id(flop)]
            return cycle + 1 + len(design.chains[chain]["stages"]) - 1 - stage < width

        def clean_below(flop):
            return fault.reach.get(flop.chain, (-1, -1))[1] <= flop.position

        rule = None

        # First change
        if differences:
            cycle = lowest_bit(differences)
            if (out_bits >> cycle) & 1:
                rule = "first change"
            for flop_index, bits in observed.items():
                flop = model.flops[flop_index]
                if rule is None and (bits >> cycle) & 1 and clean_below(flop) and leaves_in_time(flop, cycle):
                    rule = "first change"

        # Held elements and lone registers, at the last place that the fault reaches on a chain
        held = False
        if rule is None:
            shift_changes = {}

            def shift_changed_of(extra):
                if extra not in shift_changes:
                    forced = dict(fault.settled)
                    if extra is not None:
                        forced[extra[0]] = as_rails(extra[1], 1)
                    shift_changes[extra] = faulty_values(model, (shift_one, shift_zero), 1, fault, forced)
                return shift_changes[extra]

            for chain, (low, high) in sorted(fault.reach.items()):
                if high >= len(design.elements[chain]):
                    continue
                clean = all((chain, place) in STATE["shifting"]
                            for place in range(high + 1, len(design.elements[chain])))
                if clean and held_element(design, fault, chain, high, shift_changed_of):
                    held = True
                    continue
                flop_index = place_of.get((chain, high))
                if flop_index is None:
                    continue
                flop = model.flops[flop_index]
                cone = register_cone(design, flop_index)
                if any(other in fault.reach and place >= fault.reach[other][0] for other, place in cone):
                    continue
                # Without an edge in every cycle the register would hold its own faulty state
                edge_one, _ = model.flop_edge(flop, value, mask, flop_overrides(fault, flop_index, mask))
                if edge_one != mask:
                    continue
                bits = observed.get(flop_index, 0)
                while bits:
                    cycle = lowest_bit(bits)
                    if leaves_in_time(flop, cycle):
                        rule = "lone register"
                        break
                    bits &= bits - 1
                if rule:
                    break
        if rule is None and held:
            rule = "held element"
        results.append((index, rule))
    return results


def parallel(worker, indices, jobs, faults):
    STATE["faults"] = faults
    if not indices:
        return []
    size = max(1, (len(indices) + 4 * jobs - 1) // (4 * jobs))
    parts = [indices[start:start + size] for start in range(0, len(indices), size)]
    if jobs <= 1:
        results = [worker(part) for part in parts]
    else:
        context = multiprocessing.get_context("fork")
        with context.Pool(jobs) as pool:
            results = pool.map(worker, parts, chunksize=1)
    return [item for part in results for item in part]


# Capture patterns
class Patterns:
    """Capture patterns kept so far, as register states and input values."""

    def __init__(self):
        self.states = []
        self.inputs = []
        self.step = []


def draw(design, generator, width, cubes, chosen_share, reset_share=0):
    """Draw register states and inputs for a block, with gate-opening loads on top."""
    mask = (1 << width) - 1
    states = {index: random_word(generator, width) for index in design.chain_flops}
    inputs = {bit: random_word(generator, width) for bit in design.pattern_inputs}
    for port in RESETS:
        # Hold a reset low in one capture of sixteen when asked
        low = 0
        if reset_share:
            low = mask
            for _ in range(reset_share):
                low &= random_word(generator, width)
        inputs[port] = mask ^ low
    if cubes:
        order = list(range(len(cubes)))
        for pattern in range(width):
            taken = {}
            # Try the loads in a fresh order each time, so that every gate of
            # a group that decodes the same registers gets its turn.
            generator.shuffle(order)
            for cube in (cubes[number] for number in order):
                if generator.random() >= chosen_share:
                    continue
                if any(taken.get(key, value) != value for key, value in cube.items()):
                    continue
                taken.update(cube)
            bit = 1 << pattern
            for (kind, key), value in taken.items():
                table = states if kind == "flop" else inputs
                table[key] = (table[key] | bit) if value else (table[key] & ~bit)
    return states, inputs


def capture_sources(design, states, inputs, mask, settled):
    model = design.model
    sources = design.port_sources(mask, scan_enable=0)
    for net in design.scan_in:
        sources[net] = (0, mask)
    for index, word in states.items():
        sources[model.flops[index].state] = (word, mask ^ word)
    for bit, word in inputs.items():
        sources[model.inputs[bit]] = (word, mask ^ word)
    for index in design.other_flops:
        sources.setdefault(model.flops[index].state, (0, 0))
    sources.update(widen(settled, mask))
    return sources


def asynchronous_states(design, value, mask, states, fault=None):
    """States of the flops off the chains once a reset held low in the capture has acted."""
    model = design.model
    result = {}
    for index in design.other_flops:
        flop = model.flops[index]
        overrides = flop_overrides(fault, index, mask) if fault else None
        result[flop.state] = model.apply_asynchronous(flop, value, mask, states[flop.state], overrides)
    return result


def capture_good(design, sources, mask):
    model = design.model
    good = model.simulate(sources, mask)
    states = asynchronous_states(design, accessor(good, {}), mask, sources)
    if any(states[net] != sources[net] for net in states):
        sources = dict(sources)
        sources.update(states)
        good = model.simulate(sources, mask)
    value = accessor(good, {})
    next_state = {index: model.flop_next(model.flops[index], value, mask) for index in design.chain_flops}
    return good, next_state


def capture_worker(indices):
    design = STATE["design"]
    faults = STATE["faults"]
    model = design.model
    good = STATE["good"]
    mask = STATE["mask"]
    next_state = STATE["next_state"]
    observed_outputs = STATE["observed_outputs"]
    results = []
    for index in indices:
        fault = faults[index]
        extra = widen(fault.settled, mask)
        changed = faulty_values(model, good, mask, fault, extra)
        if fault.resettle:
            # Let a reset held low in the capture act on the faulty circuit
            value = accessor(good, changed)
            before = {net: value(net) for net in STATE["other_states"]}
            after = asynchronous_states(design, value, mask, before, fault)
            extra.update({net: state for net, state in after.items() if state != (good[0][net], good[1][net])})
            changed = faulty_values(model, good, mask, fault, extra)
        value = accessor(good, changed)
        detections = 0
        for flop_index in affected_flops(model, changed, fault):
            if flop_index not in next_state:
                continue
            good_one, good_zero = next_state[flop_index]
            one, zero = model.flop_next(model.flops[flop_index], value, mask, flop_overrides(fault, flop_index, mask))
            detections |= opposite(good_one, good_zero, one, zero)
        for net in observed_outputs:
            if net in changed:
                one, zero = changed[net]
                detections |= opposite(good[0][net], good[1][net], one, zero)
        results.append((index, lowest_bit(detections) if detections else None))
    return results


def simulate_block(design, faults, candidates, states, inputs, width, settled, jobs, macro_data=None):
    mask = (1 << width) - 1
    sources = capture_sources(design, states, inputs, mask, settled)
    if macro_data is not None:
        for net in sorted(design.model.unknown_sources):
            word = random_word(macro_data, width)
            sources[net] = (word, mask ^ word)
    good, next_state = capture_good(design, sources, mask)
    observed = [design.model.outputs[bit] for bit in design.pattern_outputs]
    other_states = [design.model.flops[index].state for index in design.other_flops]
    STATE.update(design=design, good=good, mask=mask, next_state=next_state, observed_outputs=observed,
                 other_states=other_states)
    return dict(parallel(capture_worker, candidates, jobs, faults)), good, next_state


def gate_cubes(design, faults, settled, generator, jobs, resource_limit):
    """Find a load that opens each clock gate which the random fill leaves closed."""
    model = design.model
    width = 256
    states, inputs = draw(design, generator, width, [], 0)
    mask = (1 << width) - 1
    good = model.simulate(capture_sources(design, states, inputs, mask, settled), mask)
    closed = []
    for node in model.nodes:
        if node.twin or not node.instance.cell.startswith("ICG"):
            continue
        rest = node.output
        opened = bin(good[0][model.twin[rest]] & good[1][rest]).count("1")
        if opened * 8 < width:
            closed.append((node.instance.name, rest))
    log(f"{len(closed)} clock gates open in fewer than one of eight random loads")
    STATE.update(design=design, settled=settled, resource_limit=resource_limit)
    results = parallel(gate_worker, closed, jobs, faults)
    cubes = [cube for _, cube in results if cube]
    log(f"loads that open {len(cubes)} of them found, {len(closed) - len(cubes)} without one")
    return cubes


def query_tools(design, settled):
    model = design.model
    fixed = capture_sources(design, {}, {}, 1, settled)
    for index in design.chain_flops:
        fixed.pop(model.flops[index].state, None)
    free = {model.flops[index].state for index in design.chain_flops}
    free.update(model.inputs[bit] for bit in design.pattern_inputs)
    fixed = {net: value for net, value in fixed.items() if net not in free}
    return fault_query.Query(design, fixed, free)


def cube_of(design, values):
    model = design.model
    state_of = {model.flops[index].state: index for index in design.chain_flops}
    input_of = {model.inputs[bit]: bit for bit in design.pattern_inputs}
    cube = {}
    for net, value in values.items():
        if net in state_of:
            cube[("flop", state_of[net])] = value
        elif net in input_of:
            cube[("input", input_of[net])] = value
    return cube


def gate_worker(gates):
    design = STATE["design"]
    query = query_tools(design, STATE["settled"])
    results = []
    for name, rest in gates:
        # Ask for a pulse at the gate's output, with its clock low at rest
        text, _ = query.encode_pulse(rest, design.model.twin[rest])
        verdict, values = fault_query.solve(text, STATE["resource_limit"], STATE["size_limit"])
        results.append((name, cube_of(design, values) if verdict == "sat" else None))
    return results


def random_step(design, faults, settled, patterns, generator, cubes, jobs, block, stop_share, reset_share):
    """Draw blocks of random patterns until a block gains too little."""
    total = len(faults)
    batch = 4
    number = 0
    while True:
        width = block * batch
        states, inputs = draw(design, generator, width, cubes, 0.5, reset_share)
        candidates = [fault.index for fault in faults if fault.category is None]
        if not candidates:
            return
        first, _, _ = simulate_block(design, faults, candidates, states, inputs, width, settled, jobs)
        for part in range(batch):
            low, high = part * block, (part + 1) * block
            gained = [index for index, bit in first.items() if bit is not None and low <= bit < high]
            number += 1
            keep = sorted({first[index] for index in gained})
            place = {bit: len(patterns.states) + rank for rank, bit in enumerate(keep)}
            for bit in keep:
                patterns.states.append({flop: (word >> bit) & 1 for flop, word in states.items()})
                patterns.inputs.append({key: (word >> bit) & 1 for key, word in inputs.items()})
                patterns.step.append("random")
            for index in gained:
                faults[index].category = DETECTED_PATTERN
                faults[index].first = place[first[index]]
            left = sum(1 for fault in faults if fault.category is None)
            log(f"random block {number}: {len(gained)} faults newly detected, {len(keep)} patterns kept, "
                f"{len(patterns.states)} in all, {left} faults left for the capture")
            if len(gained) < stop_share * total:
                return


def pattern_words(design, chosen):
    """Pack patterns given as bit dictionaries into words."""
    states = {index: 0 for index in design.chain_flops}
    inputs = {bit: 0 for bit in list(design.pattern_inputs) + list(RESETS)}
    for position, (state, values) in enumerate(chosen):
        for index, value in state.items():
            if value:
                states[index] |= 1 << position
        for bit, value in values.items():
            if value:
                inputs[bit] |= 1 << position
    return states, inputs


def query_worker(indices):
    design = STATE["design"]
    faults = STATE["faults"]
    query = query_tools(design, STATE["settled"])
    results = []
    for index in indices:
        fault = faults[index]
        encoded = query.encode(fault, fault_query.TEST)
        if encoded is None:
            # Nothing that the tester sees lies in its cone
            model = design.model
            _, nets, _, _ = query.cone(fault, fault_query.TEST)
            if any(net in model.macro_inputs for net in nets):
                results.append((index, MACRO_INPUTS, None))
                continue
            encoded = query.encode(fault, fault_query.FREE)
            verdict = fault_query.solve(encoded[0], STATE["resource_limit"], STATE["size_limit"])[0] if encoded else "unsat"
            results.append((index, {"sat": TEST_SETUP, "unsat": REDUNDANT}.get(verdict, ABORTED), None))
            continue
        verdict, values = fault_query.solve(encoded[0], STATE["resource_limit"], STATE["size_limit"])
        if verdict == "sat":
            results.append((index, "sat", cube_of(design, values)))
            continue
        if verdict == "unknown":
            results.append((index, ABORTED, None))
            continue
        if fault.macro_witness:
            results.append((index, MACRO_OUTPUTS, None))
            continue
        verdict, _ = fault_query.solve(query.encode(fault, fault_query.MACROS)[0], STATE["resource_limit"], STATE["size_limit"])
        if verdict == "sat":
            results.append((index, MACRO_OUTPUTS, None))
            continue
        if verdict == "unknown":
            results.append((index, ABORTED, None))
            continue
        encoded = query.encode(fault, fault_query.FREE)
        verdict = fault_query.solve(encoded[0], STATE["resource_limit"], STATE["size_limit"])[0] if encoded else "unsat"
        results.append((index, {"sat": TEST_SETUP, "unsat": REDUNDANT}.get(verdict, ABORTED), None))
    return results


def equivalence_keys(design, faults):
    """Give faults whose faulty circuits are the same one key.

    A stuck input that forces its cell's output whatever the other inputs
    equals that output stuck, and a net with one logic pin as its only load
    equals that pin stuck. Faults on clock nets, flop pins, or with settled
    flops keep a key of their own.
    """
    model = design.model
    paired = set(model.twin) | set(model.twin.values())
    single_load = {}
    for net, loads in enumerate(model.fanout):
        if len(loads) == 1 and not model.flop_loads[net] and net not in model.output_of_net \
                and net not in model.macro_inputs and net not in paired:
            single_load[net] = loads[0]

    def forced_output(node_index, position, stuck):
        node = model.nodes[node_index]
        if node.twin or node.output in paired or len(model.instance_nodes[node.instance.name]) != 1:
            return None
        arguments = []
        for place in range(len(node.inputs)):
            arguments.extend(as_rails(stuck, 1) if place == position else (0, 0))
        one, zero = node.function(1, *arguments)
        return 1 if one else 0 if zero else None

    keys = []
    for fault in faults:
        key = ("own", fault.index)
        current = None
        if fault.flop_pin or fault.settled or fault.resettle:
            pass
        elif len(fault.forced) == 1 and not fault.overrides:
            current = next(iter(fault.forced.items()))
        elif not fault.forced and len(fault.overrides) == 1:
            node_index, pins = next(iter(fault.overrides.items()))
            if len(pins) == 1:
                position, stuck = next(iter(pins.items()))
                net = model.nodes[node_index].inputs[position]
                if single_load.get(net) == (node_index, position):
                    current = (net, stuck)
                else:
                    value = forced_output(node_index, position, stuck)
                    if value is not None:
                        current = (model.nodes[node_index].output, value)
        while current is not None and current[0] in single_load:
            node_index, position = single_load[current[0]]
            value = forced_output(node_index, position, current[1])
            if value is None:
                break
            current = (model.nodes[node_index].output, value)
        if current is not None and current[0] not in paired:
            key = ("net",) + current
        keys.append(key)
    return keys


def aimed_step(design, faults, settled, patterns, generator, jobs, resource_limit, round_size, round_limit):
    """Ask the solver for each fault left, and simulate its answers."""
    left = [fault.index for fault in faults if fault.category is None]

    # Sort out the faults that reach only macro pins
    query = query_tools(design, settled)
    model = design.model
    for index in left:
        fault = faults[index]
        _, nets, flops, outputs = query.cone(fault, fault_query.TEST)
        if not outputs and not any(model.flops[flop].chain is not None for flop in flops) and \
                any(net in model.macro_inputs for net in nets):
            fault.category = MACRO_INPUTS
    left = [index for index in left if faults[index].category is None]
    log(f"{sum(1 for fault in faults if fault.category == MACRO_INPUTS)} faults reach only macro pins")

    # Find the faults that patterns detect once the macros' read data is known
    masked = set()
    for block in range(4):
        states, inputs = draw(design, generator, 256, [], 0)
        first, _, _ = simulate_block(design, faults, [index for index in left if index not in masked], states,
                                     inputs, 256, settled, jobs, macro_data=generator)
        masked.update(index for index, bit in first.items() if bit is not None)
    for index in masked:
        faults[index].macro_witness = True
    log(f"{len(masked)} of {len(left)} faults are detected by 1,024 random patterns with the macros' read data "
        f"given values")

    # Query the others first, then the faults that the macros' data hides
    order = [index for index in left if index not in masked]
    generator.shuffle(order)
    hidden = sorted(masked)
    generator.shuffle(hidden)
    order += hidden
    log(f"{len(order)} faults left for aimed patterns, each to be queried")
    STATE.update(design=design, settled=settled, resource_limit=resource_limit)
    started = time.time()
    position = 0
    number = 0
    unexplained = 0
    queried = 0
    keys = equivalence_keys(design, faults)
    known = {}
    shared = 0
    while position < len(order):
        # Take the next faults that the patterns so far leave undetected, one query for each faulty circuit
        part = []
        leaders = {}
        followers = {}
        while position < len(order) and len(part) < round_size:
            index = order[position]
            position += 1
            key = keys[index]
            if faults[index].category is not None:
                continue
            if key in known:
                faults[index].category = known[key]
                shared += 1
            elif key in leaders:
                followers.setdefault(key, []).append(index)
            else:
                leaders[key] = index
                part.append(index)
        queried += len(part)
        if not part:
            continue
        results = parallel(query_worker, part, jobs, faults)
        cubes = []
        for index, verdict, cube in results:
            if verdict == "sat":
                cubes.append((index, cube))
            else:
                faults[index].category = verdict
                known[keys[index]] = verdict
                for other in followers.get(keys[index], []):
                    faults[other].category = verdict
                    shared += 1

        # Merge compatible answers into patterns and fill the rest at random
        chosen = []
        merged = []
        for index, cube in cubes:
            for group in merged:
                if len(group[1]) < 16 and all(group[0].get(key, value) == value for key, value in cube.items()):
                    group[0].update(cube)
                    group[1].append(index)
                    break
            else:
                merged.append((dict(cube), [index]))
        for start in range(0, len(merged), 256):
            groups = merged[start:start + 256]
            width = len(groups)
            states, inputs = draw(design, generator, width, [], 0)
            for position_in_block, (cube, _) in enumerate(groups):
                bit = 1 << position_in_block
                for (kind, key), value in cube.items():
                    table = states if kind == "flop" else inputs
                    table[key] = (table[key] | bit) if value else (table[key] & ~bit)
            candidates = [fault.index for fault in faults if fault.category is None]
            first, _, _ = simulate_block(design, faults, candidates, states, inputs, width, settled, jobs)
            keep = sorted({bit for bit in first.values() if bit is not None})
            place = {bit: len(patterns.states) + rank for rank, bit in enumerate(keep)}
            for bit in keep:
                patterns.states.append({flop: (word >> bit) & 1 for flop, word in states.items()})
                patterns.inputs.append({key: (word >> bit) & 1 for key, word in inputs.items()})
                patterns.step.append("aimed")
            for index, bit in first.items():
                if bit is not None:
                    faults[index].category = DETECTED_PATTERN
                    faults[index].first = place[bit]
            for _, targets in groups:
                for index in targets:
                    if faults[index].category is None:
                        unexplained += 1
                        faults[index].category = ABORTED
        # Query again a fault that its leader's pattern did not detect
        for key, indices in followers.items():
            order.extend(index for index in indices if faults[index].category is None)
        number += 1
        left = sum(1 for fault in faults if fault.category is None)
        log(f"aimed round {number}: {len(part)} queries, {len(cubes)} answers, {len(patterns.states)} patterns in "
            f"all, {left} faults left, {time.time() - started:.0f} s")

        # Query more faults between two simulations once the answers thin out
        if len(cubes) * 8 < len(part):
            round_size = min(2 * round_size, round_limit)
    log(f"{queried} queries in all, {shared} faults took the verdict of an equivalent fault's query")
    if unexplained:
        log(f"{unexplained} answers of the solver did not detect their fault in simulation; they count as aborted")
    return unexplained


# Compaction
def compact(design, faults, patterns, settled, jobs):
    """Simulate the patterns in reverse order and keep those that detect a fault first.

    A pattern drawn early often detects only faults that later patterns
    detect as well, so every pattern-detected fault keeps a pattern that
    detects it and the rest go.
    """
    detected = [fault.index for fault in faults if fault.category == DETECTED_PATTERN]
    for index in detected:
        faults[index].category = None
    count = len(patterns.states)
    essential = {}
    width = 256
    for end in range(count, 0, -width):
        start = max(0, end - width)
        numbers = list(range(end - 1, start - 1, -1))
        chosen = [(patterns.states[number], patterns.inputs[number]) for number in numbers]
        states, inputs = pattern_words(design, chosen)
        candidates = [index for index in detected if faults[index].category is None]
        first, _, _ = simulate_block(design, faults, candidates, states, inputs, len(numbers), settled, jobs)
        for index, bit in first.items():
            if bit is not None:
                faults[index].category = DETECTED_PATTERN
                essential.setdefault(numbers[bit], []).append(index)
    lost = [index for index in detected if faults[index].category is None]
    if lost:
        raise fault_model.ModelError(f"{len(lost)} faults lost their detection when the patterns were simulated "
                                     f"again in reverse order")
    kept = Patterns()
    for number in sorted(essential):
        for index in essential[number]:
            faults[index].first = len(kept.states)
        kept.states.append(patterns.states[number])
        kept.inputs.append(patterns.inputs[number])
        kept.step.append(patterns.step[number])
    log(f"compaction kept {len(kept.states)} of {count} patterns")
    return kept


# Hand-off files
def write_patterns(design, patterns, flush, settled, path):
    model = design.model
    chains = []
    for chain, entry in enumerate(design.chains):
        chains.append({"index": chain, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                       "length": len(entry["stages"])})
    records = []
    for start in range(0, len(patterns.states), 256):
        chosen = list(zip(patterns.states[start:start + 256], patterns.inputs[start:start + 256]))
        width = len(chosen)
        mask = (1 << width) - 1
        states, inputs = pattern_words(design, chosen)
        good, next_state = capture_good(design, capture_sources(design, states, inputs, mask, settled), mask)
        for position in range(width):
            number = start + position
            load = []
            unload = []
            for chain, entry in enumerate(design.chains):
                stages = entry["stages"]
                bits = ["0"] * design.shift_cycles
                seen = ["X"] * design.shift_cycles
                for stage, (flop_index, parity) in enumerate(stages):
                    bits[design.shift_cycles - 1 - stage] = str(((states[flop_index] >> position) & 1) ^ parity)
                    one, zero = next_state[flop_index]
                    value = bit_of(one, zero, position)
                    if value != "X":
                        value = str(int(value) ^ parity ^ entry["out_parity"])
                    seen[len(stages) - 1 - stage] = value
                load.append("".join(bits))
                unload.append("".join(seen))
            records.append({
                "name": f"p{number + 1}",
                "step": patterns.step[number],
                "load": load,
                "inputs": "".join(str((inputs[bit] >> position) & 1) for bit in design.pattern_inputs + list(RESETS)),
                "outputs": "".join(bit_of(good[0][model.outputs[bit]], good[1][model.outputs[bit]], position)
                                   for bit in design.pattern_outputs),
                "unload": unload,
            })
    document = {
        "generated_by": "scripts/fault_sim.py",
        "netlist": os.path.abspath(design.path),
        "period_ns": PERIOD_NS,
        "shift_cycles": design.shift_cycles,
        "chains": chains,
        "constants": {port: str(value) for port, value in CONSTANTS.items()},
        "resets": list(RESETS),
        "inputs": design.pattern_inputs + list(RESETS),
        "outputs": design.pattern_outputs,
        "flush": flush,
        "patterns": records,
    }
    with open(path, "w") as stream:
        json.dump(document, stream)
    return records


def unit_of(instance):
    parts = instance.replace("\\", "").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "top level"


def net_units(design):
    """Name each net after the unit of the first register, macro or port that it reaches."""
    model = design.model
    units = [None] * len(model.names)
    for bit, net in model.outputs.items():
        units[net] = "output ports"
    for net, name in model.macro_of_net.items():
        units[net] = unit_of(name)
    for net, flops in enumerate(model.flop_loads):
        for index in flops:
            if units[net] is None:
                units[net] = unit_of(model.flops[index].instance.name)
    for index in reversed(model.order):
        node = model.nodes[index]
        found = units[node.output]
        if found is None:
            continue
        for net in node.inputs:
            if units[net] is None:
                units[net] = found
    return units


def fault_unit(design, units, fault):
    """The unit that a fault sits in, by its instance name or the logic that it feeds."""
    if "." in fault.instance:
        return unit_of(fault.instance)
    model = design.model
    instance = design.design.by_name[fault.instance]
    for pin, name in sorted(instance.pins.items()):
        direction = design.cells[instance.cell].directions.get(pin)
        net = model.ids.get(name)
        if direction == "output" and net is not None and units[net]:
            return units[net]
    net = model.ids.get(instance.pins.get(fault.pin, ""))
    return (units[net] if net is not None else None) or "top level"


def summarize(design, faults, patterns, flush_cycles, unexplained, started, arguments):
    counts = Counter(fault.category for fault in faults)
    total = len(faults)
    detected = sum(counts[name] for name in DETECTED)
    untestable = sum(counts[name] for name in UNTESTABLE)
    cycles = SETUP_CYCLES + flush_cycles + len(patterns.states) * (design.shift_cycles + 1) + design.shift_cycles
    by_unit = Counter()
    units = net_units(design)
    for fault in faults:
        if fault.category not in DETECTED and fault.category not in UNTESTABLE:
            by_unit[(fault.category, fault_unit(design, units, fault))] += 1
    return {
        "netlist": os.path.abspath(design.path),
        "faults": total,
        "classes": {name: counts[name] for name in CLASSES},
        "detected": detected,
        "untestable": untestable,
        "fault_coverage": detected / total,
        "test_coverage": detected / (total - untestable),
        "patterns": len(patterns.states),
        "patterns_by_step": dict(Counter(patterns.step)),
        "test_cycles": cycles,
        "test_time_us": cycles * PERIOD_NS / 1000,
        "undetected_by_unit": [[name, unit, count] for (name, unit), count in by_unit.most_common(40)],
        "unexplained_answers": unexplained,
        "seed": arguments.seed,
        "jobs": arguments.jobs,
        "seconds": round(time.time() - started),
    }


def main():
    parser = argparse.ArgumentParser(description="simulate stuck-at faults of a scan netlist and make its patterns")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the scan stage")
    parser.add_argument("--out", required=True, help="folder for patterns.json, faults.tsv and summary.json")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", type=int, default=64)
    parser.add_argument("--stop-share", type=float, default=0.0005)
    parser.add_argument("--resource-limit", type=int, default=1000000, help="solver resource count of one query")
    parser.add_argument("--size-limit", type=int, default=1500000, help="characters of a query at most")
    parser.add_argument("--round", type=int, default=512, help="faults queried between two fault simulations at first")
    parser.add_argument("--round-limit", type=int, default=4096, help="faults queried between two simulations at most")
    parser.add_argument("--no-compaction", action="store_true", help="keep every pattern that the steps kept")
    parser.add_argument("--no-gate-loads", action="store_true", help="draw the random loads without gate-opening loads")
    parser.add_argument("--reset-captures", action="store_true", help="hold each reset low in one capture of sixteen")
    arguments = parser.parse_args()
    started = time.time()
    STATE["size_limit"] = arguments.size_limit
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)

    try:
        design = Design(arguments.netlist, arguments.chains)
        faults = build_faults(design)
        log(f"{len(faults)} stuck-at faults on {len(design.model.instances)} cells")
        classify_structure(design, faults)

        # Settle the flops off the chains, with each fault that reaches them
        settled = settle(design)
        model = design.model
        fan_in = set()
        stack = [net for index in design.other_flops for net in model.flops[index].pins.values()]
        while stack:
            net = stack.pop()
            if net in fan_in:
                continue
            fan_in.add(net)
            driver = model.driver.get(net)
            if driver is not None:
                stack.extend(model.nodes[driver].inputs)
        other_names = {model.flops[index].instance.name for index in design.other_flops}
        touched = 0
        for fault in faults:
            if fault.category:
                continue
            nets = set(fault.forced) | {model.nodes[node].inputs[position]
                                        for node, pins in fault.overrides.items() for position in pins}
            if fault.instance in other_names or nets & fan_in or any(
                    model.nodes[node].output in fan_in for node in fault.overrides):
                state = settle(design, fault)
                fault.settled = {net: value for net, value in state.items() if value != settled[net]}
                fault.resettle = True
                touched += 1
        log(f"{len(design.other_flops)} flops off the chains settled, {touched} faults re-settled")

        shift_values = shift_analysis(design, faults, settled)
        flush = run_flush(design, faults, settled, shift_values, arguments.jobs)
        step_scan_path(design, faults, flush, arguments.jobs)

        # Capture patterns
        patterns = Patterns()
        cubes = [] if arguments.no_gate_loads else gate_cubes(design, faults, settled, generator, arguments.jobs,
                                                              arguments.resource_limit)
        random_step(design, faults, settled, patterns, generator, cubes, arguments.jobs, arguments.block,
                    arguments.stop_share, 4 if arguments.reset_captures else 0)
        unexplained = aimed_step(design, faults, settled, patterns, generator, arguments.jobs,
                                 arguments.resource_limit, arguments.round, arguments.round_limit)
        left = [fault for fault in faults if fault.category is None]
        if left:
            raise fault_model.ModelError(f"{len(left)} faults ended the steps without a class, such as "
                                         f"{left[0].instance}/{left[0].pin} stuck-at-{left[0].stuck}")
        if not arguments.no_compaction:
            patterns = compact(design, faults, patterns, settled, arguments.jobs)

        # Write the results
        log(f"writing {len(patterns.states)} patterns")
        write_patterns(design, patterns, flush, settled, os.path.join(arguments.out, "patterns.json"))
        with open(os.path.join(arguments.out, "faults.tsv"), "w") as stream:
            stream.write("# instance\tpin\tstuck\tverdict\tclass\tfirst\n")
            for fault in faults:
                verdict = ("detected" if fault.category in DETECTED else
                           "untestable" if fault.category in UNTESTABLE else "not_detected")
                first = fault.first if fault.first is not None else "-"
                stream.write(f"{fault.instance}\t{fault.pin}\t{fault.stuck}\t{verdict}\t{fault.category}\t{first}\n")
        summary = summarize(design, faults, patterns, flush_cycles(design), unexplained, started, arguments)
        with open(os.path.join(arguments.out, "summary.json"), "w") as stream:
            json.dump(summary, stream, indent=1)
    except (OSError, netlist.NetlistError, liberty.LibertyError, fault_model.ModelError) as error:
        fail(str(error))

    for name in CLASSES:
        log(f"{name:22s} {summary['classes'][name]:7d}")
    log(f"fault coverage {100 * summary['fault_coverage']:.2f}%, test coverage {100 * summary['test_coverage']:.2f}% "
        f"of {summary['faults']} faults, {summary['patterns']} patterns, {summary['test_time_us']:.1f} us at "
        f"{1000 // PERIOD_NS} MHz, {summary['seconds']} s")


if __name__ == "__main__":
    main()
