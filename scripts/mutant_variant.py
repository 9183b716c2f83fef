#!/usr/bin/env python3
# =============================================================================
# mutant_variant.py     Mutated slice and proof harness for one mutant
# =============================================================================

import json
import re
import sys


def usage():
    sys.exit('usage: mutant_variant.py apply RTL_JSON TABLE NAME GOLD GATE\n'
             '       mutant_variant.py wrap MITER_JSON')


# -----------------------------------------------------------------------------
# Table of mutants
# -----------------------------------------------------------------------------

def table_entry(path, name):
    for line in open(path):
        fields = line.split('#', 1)[0].split()
        if fields and fields[0] == name:
            return fields[1:]
    sys.exit(f'{name}: not in {path}')


# -----------------------------------------------------------------------------
# Changes, each placed on the one cell that the mutant check changes
# -----------------------------------------------------------------------------

def readers(cells, bit):
    return [(name, pin) for name, cell in cells.items()
            for pin, bits in cell['connections'].items()
            if cell['port_directions'].get(pin) == 'input' and bit in bits]


def inverter(cells, nets, net, source):
    bit = nets[net]['bits'][0]
    found = [name for name, cell in cells.items()
             if cell['type'] == '$not' and cell['connections']['A'] == [bit]
             and cell['attributes'].get('src', '').startswith(source + '.')]
    if len(found) != 1:
        sys.exit(f'{net} at {source}: {len(found)} inverters, not one')
    output = cells[found[0]]['connections']['Y'][0]
    users = readers(cells, output)
    if len(users) != 1:
        sys.exit(f'{net} at {source}: the inverter has {len(users)} readers, not one')
    return bit, output, users[0]


def replace_input(cells, user, old, new):
    name, pin = user
    cells[name]['connections'][pin] = [new if bit == old else bit for bit in cells[name]['connections'][pin]]


# The reset of one element is a write port of its own, at a constant address
# with zero data, enabled while the reset is asserted
def reset_write(cells, memory, index):
    def address(cell):
        bits = cell['connections']['ADDR']
        if all(isinstance(bit, str) for bit in bits):
            return int(''.join(reversed(bits)), 2)
        return None

    found = [cell for cell in cells.values()
             if cell['type'] == '$memwr_v2' and cell['parameters']['MEMID'] == '\\' + memory
             and address(cell) == int(index) and all(bit == '0' for bit in cell['connections']['DATA'])]
    if len(found) != 1:
        sys.exit(f'{memory}[{index}]: {len(found)} reset writes, not one')
    return found[0]


def reset_write_off(cells, nets, memory, index):
    write = reset_write(cells, memory, index)
    write['connections']['EN'] = ['0'] * len(write['connections']['EN'])


# Each reset write has an inverter of its own on the reset. With its input
# inverted the write is enabled outside the reset, where the element's own
# write of the same cycle takes priority over it.
def reset_write_inverted(cells, nets, memory, index):
    write = reset_write(cells, memory, index)
    enable = set(write['connections']['EN'])
    found = [cell for cell in cells.values() if cell['type'] == '$not' and cell['connections']['Y'][0] in enable]
    if len(enable) != 1 or len(found) != 1:
        sys.exit(f'{memory}[{index}]: the reset write is not enabled by one inverter')
    output = found[0]['connections']['Y'][0]
    if len(readers(cells, output)) != 1:
        sys.exit(f'{memory}[{index}]: the inverter of the reset write has other readers')
    write['connections']['EN'] = found[0]['connections']['A'] * len(write['connections']['EN'])


def not_stuck(cells, nets, net, source, value):
    bit, output, user = inverter(cells, nets, net, source)
    replace_input(cells, user, output, value)


def not_inverted(cells, nets, net, source):
    bit, output, user = inverter(cells, nets, net, source)
    replace_input(cells, user, output, bit)


CHANGES = {'reset_write_off': reset_write_off, 'reset_write_inverted': reset_write_inverted,
           'not_stuck': not_stuck, 'not_inverted': not_inverted}


def apply(rtl_json, table, name, gold_path, gate_path):
    change, *arguments = table_entry(table, name)
    design = json.load(open(rtl_json))
    top = [module for module, body in design['modules'].items() if body['attributes'].get('top')]
    if len(top) != 1:
        sys.exit(f'{rtl_json}: {len(top)} top modules')

    # Library cells are read again from Liberty as boxes
    design['modules'] = {top[0]: design['modules'][top[0]]}
    json.dump(design, open(gold_path, 'w'))

    module = design['modules'][top[0]]
    CHANGES[change](module['cells'], module['netnames'], *arguments)
    json.dump(design, open(gate_path, 'w'))


# -----------------------------------------------------------------------------
# Harness: reset in the first cycle, outputs compared in every cycle
# -----------------------------------------------------------------------------

def wrap(miter_json):
    ports = json.load(open(miter_json))['modules']['miter']['ports']
    inputs = [(name, len(port['bits'])) for name, port in ports.items() if port['direction'] == 'input']
    if 'in_clk' not in dict(inputs) or 'in_rst_n' not in dict(inputs):
        sys.exit(f'{miter_json}: no clk or rst_n input')

    declarations = []
    connections = []
    for name, width in inputs:
        outer = 'p_' + re.sub(r'[^A-Za-z0-9_]', '_', name[3:])
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        declarations.append(f'  input wire {vector}{outer}')
        inner = name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else f'\\{name} '
        driver = f'{outer} & started' if name == 'in_rst_n' else outer
        connections.append(f'    .{inner}({driver})')

    print('module proof (')
    print(',\n'.join(declarations) + ',')
    print('  output wire bad\n);\n')
    print("  reg started = 1'b0;\n")
    print('  always @(posedge p_clk)')
    print("    started <= 1'b1;\n")
    print('  miter u_miter (')
    print(',\n'.join(connections) + ',')
    print('    .trigger(bad)\n  );\n')
    print('endmodule')


if len(sys.argv) == 7 and sys.argv[1] == 'apply':
    apply(*sys.argv[2:])
elif len(sys.argv) == 3 and sys.argv[1] == 'wrap':
    wrap(sys.argv[2])
else:
    usage()
