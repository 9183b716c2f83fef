#!/usr/bin/env python3
# =============================================================================
# mutant_induction.py   Induction step of a mutant miter
# =============================================================================

import json
import re
import sys


def usage():
    sys.exit('usage: mutant_induction.py MITER_JSON INVARIANT_JSON INVARIANT STEP_JSON STEP_V\n'
             '       mutant_induction.py explain NAMES_JSON PROOF_MAP EXPLAIN_AAG EXPLAIN_MAP CEX [REGISTER ...]')


# -----------------------------------------------------------------------------
# Registers of both copies
# -----------------------------------------------------------------------------

def bit_names(module):
    names = {}
    for name, net in module['netnames'].items():
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def copy_of(name):
    match = re.match(r'(\$flatten\\)?(gold|gate)\.(.*)', name)
    return (match.group(2), match.group(1) or '', match.group(3)) if match else None


def registers(module):
    flops = {}
    for name, cell in module['cells'].items():
        if cell['type'] in ('$dff',):
            for q, d in zip(cell['connections']['Q'], cell['connections']['D']):
                flops[q] = d
        elif re.match(r'\$_?(s?dff|adff|aldff|dffe|sdffe|sdffce|dffsr|dlatch|ff)', cell['type']):
            sys.exit(f'{name}: register of type {cell["type"]} is not handled')
    return flops


# The twin of a register bit of the original is the bit of the same name and
# index in the mutant
def twins(module, flops):
    names = bit_names(module)
    netnames = module['netnames']
    pairs = {}
    unpaired = []
    for q in flops:
        found = None
        for name, index in names.get(q, []):
            parts = copy_of(name)
            if parts and parts[0] == 'gold':
                other = f'{parts[1]}gate.{parts[2]}'
                if other in netnames and netnames[other]['bits'][index] in flops:
                    found = netnames[other]['bits'][index]
                    break
            elif parts and parts[0] == 'gate':
                found = 'gate'
                break
        if found is None:
            unpaired.append(q)
        elif found != 'gate':
            pairs[q] = found
    if unpaired:
        sample = ', '.join(str(names.get(q, [('?', 0)])[0]) for q in unpaired[:5])
        sys.exit(f'{len(unpaired)} register bits without a twin: {sample}')
    if len(set(pairs.values())) != len(pairs) or 2 * len(pairs) != len(flops):
        sys.exit(f'{len(flops)} register bits, {len(pairs)} pairs')
    return pairs


# -----------------------------------------------------------------------------
# Invariant probes
# -----------------------------------------------------------------------------

# Each input of the invariant names the register it reads in an attribute,
# gold or gate for the copy. Every output but assumes is a lemma, one for each
# bit, and the invariant is all of them.
def probes(invariant_json, invariant):
    modules = json.load(open(invariant_json))['modules']
    if invariant not in modules:
        return None
    body = modules[invariant]
    found = []
    lemmas = []
    for port, entry in body['ports'].items():
        attributes = body['netnames'][port]['attributes']
        if entry['direction'] == 'output':
            if port != 'assumes':
                lemmas += [port] if len(entry['bits']) == 1 else [f'{port}[{index}]' for index in range(len(entry['bits']))]
            continue
        copies = [copy for copy in ('gold', 'gate') if copy in attributes]
        if len(copies) != 1:
            sys.exit(f'{invariant}: input {port} names no register of one copy')
        found.append((port, copies[0], attributes[copies[0]], len(entry['bits'])))
    if not lemmas:
        sys.exit(f'{invariant}: no lemma output')
    outputs = [port for port, entry in body['ports'].items() if entry['direction'] == 'output']
    return found, outputs, lemmas


def probe_bits(module, flops, copy, register, width):
    netnames = module['netnames']
    for name in (f'{copy}.{register}', f'$flatten\\{copy}.{register}'):
        if name in netnames:
            bits = netnames[name]['bits']
            break
    else:
        sys.exit(f'{copy}.{register}: no such net')
    if len(bits) != width:
        sys.exit(f'{copy}.{register}: {len(bits)} bits, the invariant reads {width}')
    if any(bit not in flops for bit in bits if isinstance(bit, int)):
        sys.exit(f'{copy}.{register}: not a register')
    return bits


# -----------------------------------------------------------------------------
# Step netlist
# -----------------------------------------------------------------------------
# The registers leave the netlist: their outputs are the state before the step
# and their inputs the state after it. A register of the mutant is the same
# net as its twin, unless the invariant reads it from the mutant.

def step(miter_json, invariant_json, invariant, step_json, step_v):
    design = json.load(open(miter_json))
    module = design['modules']['miter']
    flops = registers(module)
    pairs = twins(module, flops)
    inputs, invariant_outputs, lemmas = probes(invariant_json, invariant) or (None, [], ['holds'])
    if inputs is None:
        print(f'{invariant}: not in {invariant_json}, so the twins alone are assumed equal')

    free = set()
    for port, copy, register, width in inputs or []:
        if copy == 'gate':
            free.update(bit for bit in probe_bits(module, flops, copy, register, width) if isinstance(bit, int))
    tied = {gate: gold for gold, gate in pairs.items() if gate not in free}

    def merge(bits):
        return [tied.get(bit, bit) for bit in bits]

    module['cells'] = {name: cell for name, cell in module['cells'].items() if cell['type'] != '$dff'}
    for cell in module['cells'].values():
        for pin, bits in cell['connections'].items():
            cell['connections'][pin] = merge(bits)
    for net in module['netnames'].values():
        net['bits'] = merge(net['bits'])
    for port in module['ports'].values():
        port['bits'] = merge(port['bits'])

    top = max(bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
    compared = [(gold, gate) for gold, gate in pairs.items() if gate not in free]
    state = [bit for bit in flops if bit not in tied]

    # New ports and invariant cells
    def add_port(name, direction, bits):
        module['ports'][name] = {'direction': direction, 'bits': bits}
        module['netnames'][name] = {'hide_name': 0, 'bits': bits, 'attributes': {}}

    # An output port gets bits of its own, through a buffer, since the input
    # of one register can be the output of another
    def add_output(name, bits):
        nonlocal top
        own = list(range(top + 1, top + 1 + len(bits)))
        top += len(bits)
        module['cells'][f'buffer_{name}'] = {
            'hide_name': 0, 'type': '$pos', 'attributes': {},
            'parameters': {'A_SIGNED': 0, 'A_WIDTH': len(bits), 'Y_WIDTH': len(bits)},
            'port_directions': {'A': 'input', 'Y': 'output'},
            'connections': {'A': bits, 'Y': own}}
        add_port(name, 'output', own)

    add_port('state_now', 'input', state)
    add_output('gold_next', merge([flops[gold] for gold, gate in compared]))
    add_output('gate_next', merge([flops[gate] for gold, gate in compared]))

    # The invariant before the step, with the rule that the inputs keep, and
    # after it
    # A register bit that synthesis found constant is read as that constant
    def now(bit):
        return tied.get(bit, bit)

    def after(bit):
        return merge([flops[bit]])[0] if isinstance(bit, int) else bit

    # Before the step the lemmas are taken together, after it each bit stays
    # apart, so that each can be checked on its own
    for instance, pick in (('now', now), ('next', after)):
        if inputs is None:
            add_output(f'holds_{instance}', ['1'])
            continue
        connections = {}
        directions = {}
        lemma_bits = []
        for output in invariant_outputs:
            width = len(json.load(open(invariant_json))['modules'][invariant]['ports'][output]['bits'])
            connections[output] = list(range(top + 1, top + 1 + width))
            top += width
            directions[output] = 'output'
            if output != 'assumes':
                lemma_bits += connections[output]
        for port, copy, register, width in inputs:
            connections[port] = [pick(bit) for bit in probe_bits(module, flops, copy, register, width)]
            directions[port] = 'input'
        module['cells'][f'invariant_{instance}'] = {
            'hide_name': 0, 'type': invariant, 'parameters': {}, 'attributes': {},
            'port_directions': directions, 'connections': connections}
        if instance == 'next':
            add_output('holds_next', lemma_bits)
            continue
        top += 1
        module['cells']['invariant_all'] = {
            'hide_name': 0, 'type': '$reduce_and', 'attributes': {},
            'parameters': {'A_SIGNED': 0, 'A_WIDTH': len(lemma_bits), 'Y_WIDTH': 1},
            'port_directions': {'A': 'input', 'Y': 'output'},
            'connections': {'A': lemma_bits, 'Y': [top]}}
        add_output('holds_now', [top])
        if 'assumes' in connections:
            add_output('assumes_now', connections['assumes'])
    if 'assumes_now' not in module['ports']:
        add_output('assumes_now', ['1'])

    module_name = 'step'
    design['modules'] = {module_name: module}
    json.dump(design, open(step_json, 'w'))

    # The step runs twice: from any state where the invariant holds, and from
    # zeros with the reset asserted, as the start. Both times the outputs must
    # agree, the twins agree after the step and the invariant hold after it.
    # Each bit of bad is one check: the start, the outputs and twins, then one
    # for each lemma. The second module shows each term, for a failed step.
    miter_inputs = [(name, len(port['bits'])) for name, port in module['ports'].items()
                    if port['direction'] == 'input' and name != 'state_now']
    if 'in_rst_n' not in dict(miter_inputs):
        sys.exit(f'{miter_json}: no rst_n input')
    width = len(compared)
    count = len(lemmas)
    checks = ['start', 'outputs'] + lemmas
    terms = ['trigger', 'holds_now', 'assumes_now', 'base_trigger']

    def outer(name):
        return 'p_' + re.sub(r'[^A-Za-z0-9_]', '_', name)

    lines = []
    # In the second module every output is gated by an input held at one, so
    # that none is a constant without a line in the map
    for top_name, outputs in (('proof_step', [f'[{len(checks) - 1}:0] bad']),
                              ('explain_step', terms + ['holds_next', 'base_holds_next', 'differs', 'base_differs',
                                                        'gold_next'])):
        lines.append(f'module {top_name} (')
        for name, bits in miter_inputs:
            vector = f'[{bits - 1}:0] ' if bits > 1 else ''
            lines.append(f'  input wire {vector}{outer(name)},')
        lines.append(f'  input wire [{len(state) - 1}:0] state_now,')
        if top_name == 'explain_step':
            lines.append('  input wire keep,')
            outputs = [f'[{count - 1}:0] {output}' if output.endswith('holds_next')
                       else f'[{width - 1}:0] {output}' if 'next' in output or 'differs' in output else output
                       for output in outputs]
        lines.append(',\n'.join(f'  output wire {output}' for output in outputs))
        lines += [');', '']
        for prefix in ('', 'base_'):
            for port in ('trigger', 'holds_now', 'assumes_now'):
                lines.append(f'  wire {prefix}{port}_value;')
            lines.append(f'  wire [{count - 1}:0] {prefix}holds_next_value;')
            for port in ('gold_next', 'gate_next'):
                lines.append(f'  wire [{width - 1}:0] {prefix}{port}_value;')
        for prefix, instance in (('', 'u_step'), ('base_', 'u_base')):
            lines += ['', f'  {module_name} {instance} (']
            for name, bits in miter_inputs:
                inner = name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else f'\\{name} '
                driver = outer(name)
                if prefix and name == 'in_rst_n':
                    driver = "1'b0"
                lines.append(f'    .{inner}({driver}),')
            start_state = "'0" if prefix else 'state_now'
            lines.append(f'    .state_now({start_state}),')
            lines.append(',\n'.join(f'    .{port}({prefix}{port}_value)' for port in
                                     ('trigger', 'gold_next', 'gate_next', 'holds_now', 'assumes_now', 'holds_next')))
            lines.append('  );')
        lines.append('')
        if top_name == 'proof_step':
            lines += ['  assign bad[0] = base_trigger_value | (base_gold_next_value != base_gate_next_value)',
                      '                | !(&base_holds_next_value);',
                      '  assign bad[1] = holds_now_value & assumes_now_value',
                      '                & (trigger_value | (gold_next_value != gate_next_value));',
                      f'  assign bad[{count + 1}:2] = {{{count}{{holds_now_value & assumes_now_value}}}}'
                      ' & ~holds_next_value;']
        else:
            for term in terms:
                lines.append(f'  assign {term} = {term}_value & keep;')
            lines += [f'  assign holds_next      = holds_next_value & {{{count}{{keep}}}};',
                      f'  assign base_holds_next = base_holds_next_value & {{{count}{{keep}}}};']
            lines += [f'  assign differs      = (gold_next_value ^ gate_next_value) & {{{width}{{keep}}}};',
                      f'  assign base_differs = (base_gold_next_value ^ base_gate_next_value) & {{{width}{{keep}}}};',
                      f'  assign gold_next    = gold_next_value & {{{width}{{keep}}}};']
        lines += ['', 'endmodule', '']
    open(step_v, 'w').write('\n'.join(lines))

    names = bit_names(module)
    json.dump({'terms': terms, 'checks': checks, 'lemmas': lemmas,
               'state': [register_name(names, bit) for bit in state],
               'compared': [register_name(names, gold) for gold, gate in compared]},
              open(step_json.replace('.json', '_names.json'), 'w'))

    print(f'{invariant}: {len(flops)} register bits, {len(compared)} pairs tied, '
          f'{len(free)} bits of the mutant free, {len(inputs or [])} probes')


def register_name(names, bit):
    found = [(name, index) for name, index in names.get(bit, []) if copy_of(name)]
    found.sort(key=lambda entry: (entry[0].startswith('$'), 'gold.' not in entry[0], len(entry[0])))
    if not found:
        return f'?{bit}'
    name, index = found[0]
    return f'{name}[{index}]'


# -----------------------------------------------------------------------------
# Failed step
# -----------------------------------------------------------------------------
# The counterexample of the prover gives the inputs and the state before the
# step. It is run through the second module to show what fails.

def aiger_inputs(map_path):
    order = {}
    outputs = {}
    for line in open(map_path):
        fields = line.split()
        if fields[0] == 'input':
            order[int(fields[1])] = (fields[3], int(fields[2]))
        elif fields[0] == 'output':
            outputs[(fields[3], int(fields[2]))] = int(fields[1])
    return order, outputs


def explain(names_json, proof_map, explain_aag, explain_map, cex_path, *show):
    proof_order, _ = aiger_inputs(proof_map)
    values = {}
    for line in open(cex_path):
        match = re.match(r'pi(\d+)@0=([01])', line.strip())
        if match and int(match.group(1)) in proof_order:
            values[proof_order[int(match.group(1))]] = int(match.group(2))

    values[('keep', 0)] = 1
    lines = open(explain_aag).read().split('\n')
    _, variables, count_in, count_latch, count_out, count_and = lines[0].split()[:6]
    literal = [0] * (2 * int(variables) + 2)
    order, outputs = aiger_inputs(explain_map)
    for index in range(int(count_in)):
        variable = int(lines[1 + index]) // 2
        literal[2 * variable] = values.get(order.get(index), 0)
        literal[2 * variable + 1] = 1 - literal[2 * variable]
    literal[1] = 1
    # The gates of an ASCII file need not come in order
    first_and = 1 + int(count_in) + int(count_latch) + int(count_out)
    gates = {}
    for line in lines[first_and:first_and + int(count_and)]:
        lhs, right0, right1 = map(int, line.split())
        gates[lhs] = (right0, right1)
    done = [False] * len(literal)
    done[0] = done[1] = True
    for index in range(int(count_in)):
        variable = int(lines[1 + index]) // 2
        done[2 * variable] = done[2 * variable + 1] = True
    for root in gates:
        stack = [root]
        while stack:
            lhs = stack[-1]
            if done[lhs]:
                stack.pop()
                continue
            pending = [right & ~1 for right in gates[lhs] if not done[right & ~1]]
            if pending:
                stack.extend(pending)
                continue
            right0, right1 = gates[lhs]
            literal[lhs] = literal[right0] & literal[right1]
            literal[lhs + 1] = 1 - literal[lhs]
            done[lhs] = done[lhs + 1] = True
            stack.pop()
    out_literals = [int(line) for line in lines[1 + int(count_in) + int(count_latch):first_and]]

    # An output without a line in the map is a constant zero
    names = json.load(open(names_json))
    terms = names['terms']
    width = len(names['compared'])

    def output(name, index=0):
        place = outputs.get((name, index))
        return 0 if place is None else literal[out_literals[place]]

    for term in terms:
        print(f'{term:16} {output(term)}')
    for index, lemma in enumerate(names['lemmas']):
        for term in ('base_holds_next', 'holds_next'):
            if not output(term, index):
                print(f'{term:16} {lemma} fails')
    for index, name in enumerate(names['compared']):
        for term in ('base_differs', 'differs'):
            if output(term, index):
                print(f'{term:16} {name}')
    # Registers asked for, before and after the step, as vectors
    state = {name: values.get(('state_now', index), 0) for index, name in enumerate(names['state'])}
    after = {name: output('gold_next', index) for index, name in enumerate(names['compared'])}
    for when, table in (('now', state), ('next', after)):
        vectors = {}
        for name, value in table.items():
            match = re.fullmatch(r'(.*)\[(\d+)\]', name)
            vectors.setdefault(match.group(1), {})[int(match.group(2))] = value
        for pattern in show:
            for name, bits in sorted(vectors.items()):
                if re.search(pattern, name):
                    text = ''.join(str(bits.get(index, '-')) for index in range(max(bits) + 1))[::-1]
                    print(f'{when:16} {name} = {text}')


if len(sys.argv) == 6:
    step(*sys.argv[1:])
elif len(sys.argv) >= 7 and sys.argv[1] == 'explain':
    explain(*sys.argv[2:])
else:
    usage()
