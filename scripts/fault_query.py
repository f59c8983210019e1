# Solver queries on the cone of one fault

import subprocess

import fault_model

# Query modes: the test setup with the macros' read data unknown, the same
# with the read data free, and every input, register and macro free.
TEST = "test"
MACROS = "macros"
FREE = "free"


class Query:
    def __init__(self, design, fixed, free_sources):
        """fixed maps a source net to its rails at the capture; free_sources are the nets that a pattern sets."""
        self.design = design
        self.model = design.model
        self.fixed = fixed
        self.free_sources = free_sources

    def _term(self, term, leaves, prefix):
        if term == fault_model.ONE:
            return "true"
        if term == fault_model.ZERO:
            return "false"
        if term in leaves:
            return leaves[term]
        return f"{prefix}{term}"

    def _emit(self, lines, operations, results, leaves, prefix, targets):
        for name, kind, left, right in operations:
            lines.append(f"(define-fun {prefix}{name} () Bool ({kind} {self._term(left, leaves, prefix)} "
                         f"{self._term(right, leaves, prefix)}))")
        for target, result in zip(targets, results):
            lines.append(f"(define-fun {target} () Bool {self._term(result, leaves, prefix)})")

    def cone(self, fault, mode):
        """Return the nodes, faulty nets and observed flops and outputs of a fault."""
        model = self.model
        forced = set(fault.forced) | set(fault.settled)
        if mode == FREE:
            forced = {net for net in forced if net not in model.twin.values()}
        faulty_nets = set(forced)
        faulty_nodes = set()
        frontier = list(forced)
        for node_index in fault.overrides:
            if mode == FREE and model.nodes[node_index].twin:
                continue
            faulty_nodes.add(node_index)
        pending = sorted(faulty_nodes, key=lambda index: model.nodes[index].level)
        stack = list(frontier)
        while stack:
            net = stack.pop()
            for load, _ in model.fanout[net]:
                if mode == FREE and model.nodes[load].twin:
                    continue
                if load not in faulty_nodes:
                    faulty_nodes.add(load)
                    pending.append(load)
        index = 0
        while index < len(pending):
            node = model.nodes[pending[index]]
            index += 1
            if node.output in forced:
                continue
            faulty_nets.add(node.output)
            for load, _ in model.fanout[node.output]:
                if mode == FREE and model.nodes[load].twin:
                    continue
                if load not in faulty_nodes:
                    faulty_nodes.add(load)
                    pending.append(load)
        flops = set()
        for net in faulty_nets:
            flops.update(model.flop_loads[net])
        if fault.flop_pin:
            flops.add(fault.flop_pin[0])
        outputs = [net for net in faulty_nets if net in model.output_of_net]
        return faulty_nodes, faulty_nets, flops, outputs

    def encode(self, fault, mode):
        """Write the query as SMT-LIB text, or return None when nothing can observe the fault."""
        model = self.model
        design = self.design
        faulty_nodes, faulty_nets, flops, outputs = self.cone(fault, mode)
        if mode == FREE:
            observed_nets = [net for net in faulty_nets if model.flop_loads[net] or net in model.output_of_net
                             or net in model.macro_inputs or any(model.nodes[load].instance.cell.startswith("ICG")
                                                                  for load, _ in model.fanout[net])]
            observed_flops = []
        else:
            observed_nets = outputs
            observed_flops = [index for index in flops if model.flops[index].chain is not None]
        pin_net = None
        if mode == FREE and fault.flop_pin:
            flop = model.flops[fault.flop_pin[0]]
            pin_net = flop.pins[fault.flop_pin[1]]
            observed_nets = list(observed_nets) + [pin_net]
        if not observed_nets and not observed_flops:
            return None

        # Collect the fault-free cone behind every observed point
        roots = set(observed_nets)
        for index in faulty_nodes:
            roots.update(model.nodes[index].inputs)
        for index in observed_flops:
            flop = model.flops[index]
            roots.update(flop.pins[pin] for pin in flop.next_pins)
            roots.add(flop.pins[flop.clock_pin])
            roots.add(flop.clock_twin)
            roots.add(flop.state)
        good_nodes, seen = self.fan_in(roots, mode)
        sources = sorted(net for net in seen if net not in model.driver)

        lines = ["(set-logic QF_UF)"]
        variables = []
        for net in sources:
            rails = self.source_rails(net, mode)
            if rails == "free":
                lines.append(f"(declare-const s{net} Bool)")
                lines.append(f"(define-fun g{net}_1 () Bool s{net})")
                lines.append(f"(define-fun g{net}_0 () Bool (not s{net}))")
                if net in self.free_sources:
                    variables.append(net)
            else:
                lines.append(f"(define-fun g{net}_1 () Bool {rails[0]})")
                lines.append(f"(define-fun g{net}_0 () Bool {rails[1]})")
        for index in sorted(good_nodes, key=lambda i: (model.nodes[i].level, i)):
            node = model.nodes[index]
            leaves = self._leaves(node.inputs, "g")
            self._emit(lines, node.operations, node.results, leaves, f"g{index}_",
                       (f"g{node.output}_1", f"g{node.output}_0"))

        # Build the faulty copy
        for net in sorted(set(fault.forced) | set(fault.settled)):
            if net not in faulty_nets:
                continue
            if net in fault.forced:
                one = "true" if fault.forced[net] else "false"
                zero = "false" if fault.forced[net] else "true"
            else:
                value = fault.settled[net]
                one = "true" if value[0] else "false"
                zero = "true" if value[1] else "false"
            lines.append(f"(define-fun f{net}_1 () Bool {one})")
            lines.append(f"(define-fun f{net}_0 () Bool {zero})")
        forced = set(fault.forced) | set(fault.settled)
        for index in sorted(faulty_nodes, key=lambda i: (model.nodes[i].level, i)):
            node = model.nodes[index]
            if node.output in forced:
                continue
            leaves = self._leaves(node.inputs, "f", faulty_nets)
            for position, stuck in fault.overrides.get(index, {}).items():
                leaves[f"p{position}_1"] = "true" if stuck else "false"
                leaves[f"p{position}_0"] = "false" if stuck else "true"
            self._emit(lines, node.operations, node.results, leaves, f"f{index}_",
                       (f"f{node.output}_1", f"f{node.output}_0"))

        # Compare at every observed point
        differences = []
        for net in observed_nets:
            if net == pin_net and net not in faulty_nets:
                differences.append(f"g{net}_{0 if fault.stuck else 1}")
            else:
                differences.append(f"(or (and g{net}_1 f{net}_0) (and g{net}_0 f{net}_1))")
        for index in observed_flops:
            flop = model.flops[index]
            for copy in ("g", "f"):
                self._flop(lines, flop, index, copy, faulty_nets, fault)
            differences.append(f"(or (and gq{index}_1 fq{index}_0) (and gq{index}_0 fq{index}_1))")
        lines.append(f"(assert (or {' '.join(differences)} false))")
        lines.append("(check-sat)")
        if variables:
            lines.append(f"(get-value ({' '.join(f's{net}' for net in variables)}))")
        return "\n".join(lines) + "\n", variables

    def fan_in(self, roots, mode):
        """Return the nodes behind a set of nets and every net that they read."""
        model = self.model
        nodes = set()
        stack = list(roots)
        seen = set(roots)
        while stack:
            net = stack.pop()
            driver = model.driver.get(net)
            if driver is None:
                continue
            if mode == FREE and model.nodes[driver].twin:
                continue
            nodes.add(driver)
            for source in model.nodes[driver].inputs:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return nodes, seen

    def encode_pulse(self, rest, pulse):
        """Ask for values that give a clock pulse on a net: low at rest, high in the pulse."""
        model = self.model
        nodes, seen = self.fan_in({rest, pulse}, TEST)
        lines = ["(set-logic QF_UF)"]
        variables = []
        for net in sorted(net for net in seen if net not in model.driver):
            rails = self.source_rails(net, TEST)
            if rails == "free":
                lines.append(f"(declare-const s{net} Bool)")
                lines.append(f"(define-fun g{net}_1 () Bool s{net})")
                lines.append(f"(define-fun g{net}_0 () Bool (not s{net}))")
                variables.append(net)
            else:
                lines.append(f"(define-fun g{net}_1 () Bool {rails[0]})")
                lines.append(f"(define-fun g{net}_0 () Bool {rails[1]})")
        for index in sorted(nodes, key=lambda i: (model.nodes[i].level, i)):
            node = model.nodes[index]
            self._emit(lines, node.operations, node.results, self._leaves(node.inputs, "g"), f"g{index}_",
                       (f"g{node.output}_1", f"g{node.output}_0"))
        lines.append(f"(assert (and g{rest}_0 g{pulse}_1))")
        lines.append("(check-sat)")
        if variables:
            lines.append(f"(get-value ({' '.join(f's{net}' for net in variables)}))")
        return "\n".join(lines) + "\n", variables

    def _leaves(self, inputs, copy, faulty_nets=None):
        leaves = {}
        for position, net in enumerate(inputs):
            prefix = copy if copy == "g" or net in faulty_nets else "g"
            leaves[f"p{position}_1"] = f"{prefix}{net}_1"
            leaves[f"p{position}_0"] = f"{prefix}{net}_0"
        return leaves

    def _flop(self, lines, flop, index, copy, faulty_nets, fault):
        def rail(net, side):
            prefix = "f" if copy == "f" and net in faulty_nets else "g"
            return f"{prefix}{net}_{side}"

        overrides = {}
        if copy == "f" and fault.flop_pin and fault.flop_pin[0] == index:
            stuck = fault.stuck
            overrides[fault.flop_pin[1]] = ("true" if stuck else "false", "false" if stuck else "true")
        leaves = {}
        for position, pin in enumerate(flop.next_pins):
            net = flop.pins[pin]
            one, zero = overrides.get(pin, (rail(net, 1), rail(net, 0)))
            leaves[f"p{position}_1"] = one
            leaves[f"p{position}_0"] = zero
        self._emit(lines, flop.next_operations, flop.next_results, leaves, f"{copy}n{index}_",
                   (f"{copy}x{index}_1", f"{copy}x{index}_0"))
        for phase, net in (("r", flop.pins[flop.clock_pin]), ("p", flop.clock_twin)):
            one, zero = overrides.get(flop.clock_pin, (rail(net, 1), rail(net, 0)))
            leaves = {"p0_1": one, "p0_0": zero}
            self._emit(lines, flop.clock_operations, flop.clock_results, leaves, f"{copy}c{phase}{index}_",
                       (f"{copy}c{phase}{index}_1", f"{copy}c{phase}{index}_0"))
        state = f"{'f' if copy == 'f' and flop.state in faulty_nets else 'g'}{flop.state}"
        edge_one = f"(and {copy}cr{index}_0 {copy}cp{index}_1)"
        edge_zero = f"(or {copy}cr{index}_1 {copy}cp{index}_0)"
        for side in ("1", "0"):
            lines.append(f"(define-fun {copy}q{index}_{side} () Bool (or (and {edge_one} {copy}x{index}_{side}) "
                         f"(and {edge_zero} {state}_{side}) (and {copy}x{index}_{side} {state}_{side})))")

    def source_rails(self, net, mode):
        model = self.model
        if net == model.one:
            return ("true", "false")
        if net == model.zero:
            return ("false", "true")
        if mode == FREE:
            return "free"
        if net in model.unknown_sources:
            return "free" if mode == MACROS else ("false", "false")
        if net in self.free_sources:
            return "free"
        if net in self.fixed:
            one, zero = self.fixed[net]
            return ("true" if one else "false", "true" if zero else "false")
        return ("false", "false")


def solve(text, resource_limit, size_limit=None, solver="z3", guard_seconds=300):
    """Return ('sat', {net: value}), ('unsat', None) or ('unknown', None).

    The solver stops at a fixed resource count, so its answer does not
    depend on the machine's load. The time guard only catches a hung run.
    A query longer than the size limit is not sent and is unknown, because
    reading it alone takes the solver seconds and such queries ran out of
    resources in every trial.
    """
    if size_limit is not None and len(text) > size_limit:
        return "unknown", None
    text = f"(set-option :rlimit {resource_limit})\n" + text
    try:
        result = subprocess.run([solver, "-smt2", "-in", f"-T:{guard_seconds}"], input=text, capture_output=True,
                                text=True, timeout=guard_seconds + 30)
    except subprocess.TimeoutExpired:
        return "unknown", None
    output = result.stdout.split()
    if not output:
        raise fault_model.ModelError(f"the solver gave no answer: {result.stderr.strip()[:200]}")
    verdict = output[0]
    if verdict in ("unsat", "unknown", "timeout"):
        return ("unsat" if verdict == "unsat" else "unknown"), None
    if verdict != "sat":
        raise fault_model.ModelError(f"the solver answered {' '.join(output[:8])}")
    values = {}
    tokens = result.stdout.replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("s") and token[1:].isdigit() and position + 1 < len(tokens):
            values[int(token[1:])] = 1 if tokens[position + 1] == "true" else 0
            position += 2
        else:
            position += 1
    return "sat", values
