# Test generation for one fault by satisfiability

from pysat.solvers import Solver


class Circuit:
    """What the solver sees of the model: sources, fixed values and strobes."""

    def __init__(self, model, fixed, free, strobes, blocked=()):
        self.model = model
        self.fixed = fixed
        self.free = free
        self.strobes = strobes
        self.blocked = set(blocked)


def _encode(tree, literal, clauses, allocate):
    """Literal equal to the tree, with Tseitin clauses for its operators."""
    kind = tree[0]
    if kind == "var":
        return literal(tree[1])
    if kind == "const":
        return literal(None) if tree[1] else -literal(None)
    if kind == "not":
        return -_encode(tree[1], literal, clauses, allocate)
    terms = [_encode(term, literal, clauses, allocate) for term in tree[1]]
    if kind == "xor":
        result = terms[0]
        for term in terms[1:]:
            out = allocate()
            clauses += [[-out, result, term], [-out, -result, -term], [out, -result, term], [out, result, -term]]
            result = out
        return result
    out = allocate()
    if kind == "and":
        for term in terms:
            clauses.append([-out, term])
        clauses.append([out] + [-term for term in terms])
    else:
        for term in terms:
            clauses.append([out, -term])
        clauses.append([-out] + terms)
    return out


def generate(circuit, engine, sites, conflicts):
    """('test', {net: value}) / ('untestable', None) / ('aborted', None)."""
    model = circuit.model
    nodes = model.nodes
    fanout = engine.fanout

    # fault cone
    site_nodes = sorted({site[0] for site in sites})
    faulty_nodes = set(site_nodes)
    work = list(site_nodes)
    faulty_nets = set()
    while work:
        index = work.pop()
        net = nodes[index].output
        if net in faulty_nets or net in circuit.blocked:
            continue
        faulty_nets.add(net)
        for reader in fanout[net]:
            if reader not in faulty_nodes:
                faulty_nodes.add(reader)
                work.append(reader)
    strobes = [net for net in faulty_nets if net in circuit.strobes]
    if not strobes:
        return "untestable", None

    # good cone behind the strobes and the fault sites
    good_nets = set()
    work = list(strobes)
    for index in site_nodes:
        work += nodes[index].inputs
    while work:
        net = work.pop()
        if net in good_nets:
            continue
        good_nets.add(net)
        node = model.driver.get(net)
        if node is not None and net not in circuit.blocked:
            work += node.inputs

    variables = {}
    count = [1]

    def allocate():
        count[0] += 1
        return count[0]

    clauses = [[1]]
    good = {}
    for net in good_nets:
        if net in circuit.fixed:
            good[net] = 1 if circuit.fixed[net] else -1
        else:
            good[net] = allocate()
    for net in good_nets:
        node = model.driver.get(net)
        if node is None or net in circuit.fixed or net in circuit.blocked:
            continue
        inputs = dict(zip(node.names, node.inputs))
        literal = _encode(node.tree, lambda name: 1 if name is None else good[inputs[name]], clauses, allocate)
        clauses += [[-good[net], literal], [good[net], -literal]]

    site_map = {}
    for node_index, pin, value in sites:
        site_map.setdefault(node_index, []).append((pin, value))
    faulty = {}
    for index in sorted(faulty_nodes):
        node = nodes[index]
        if node.output not in faulty_nets:
            continue
        here = site_map.get(index, [])
        forced_output = [value for pin, value in here if pin < 0]
        if forced_output:
            faulty[node.output] = 1 if forced_output[0] else -1
            continue
        forced = {node.names[pin]: value for pin, value in here}

        def literal(name, node=node, forced=forced):
            if name is None:
                return 1
            if name in forced:
                return 1 if forced[name] else -1
            net = node.inputs[node.names.index(name)]
            if net in faulty:
                return faulty[net]
            if net not in good:
                # a side input of a branch that reaches no strobe
                good[net] = allocate()
            return good[net]

        out = _encode(node.tree, literal, clauses, allocate)
        faulty[node.output] = out

    differences = []
    for net in strobes:
        difference = allocate()
        a, b = good[net], faulty[net]
        clauses += [[-difference, a, b], [-difference, -a, -b]]
        differences.append(difference)
    clauses.append(differences)

    with Solver(name="cadical195", bootstrap_with=clauses) as solver:
        solver.conf_budget(conflicts)
        result = solver.solve_limited()
        if result is None:
            return "aborted", None
        if not result:
            return "untestable", None
        solution = set(literal for literal in solver.get_model() if literal > 0)
    cube = {}
    for net in good_nets:
        if net in circuit.free:
            cube[net] = 1 if good[net] in solution else 0
    return "test", cube
