#!/usr/bin/env python3
"""Tie the restructured handler's registers to the serial handler's.

Reads the flattened miter as JSON and writes it back. Each register of u_b
whose every bit has a namesake register bit in u_a gets a fresh output net.
The nets that it drove are driven from u_a's namesake instead, and a check
compares the fresh output with u_a's register: assumed in phase 1, when the
run lets the registers that the reset leaves unset take the same values in
both designs, and asserted after the reset. Both designs' logic then reads
the same nets and is merged, so the prover sees one handler with two walks.
An SRAM's read register is tied without a check: the miter shows instead
that the SRAM's inputs agree. u_b's registers without a namesake (the
restructured walk's own) keep their outputs and are held by the miter's
assertions."""
import json
import sys

FLOPS = ('$dff', '$adff', '$aldff', '$dffe', '$adffe', '$sdff', '$sdffe', '$sdffce', '$dffsr')


def main():
    source, target = sys.argv[1:3]
    design = json.load(open(source))
    top = design['modules']['walk_handler_miter']
    nets = top['netnames']
    cells = top['cells']

    names_of = {}
    for name, net in nets.items():
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names_of.setdefault(bit, []).append((name, index))
    flop_bits = {bit for cell in cells.values() if cell['type'] in FLOPS for bit in cell['connections']['Q']}
    counter = [1 + max(bit for net in nets.values() for bit in net['bits'] if isinstance(bit, int))]

    def fresh(count):
        bits = list(range(counter[0], counter[0] + count))
        counter[0] += count
        return bits

    def partner(bit):
        """The register bit of u_a named as u_b's bit, or None."""
        for name, index in names_of.get(bit, []):
            if name.startswith('u_b.'):
                other = nets.get('u_a.' + name[4:])
                if other and len(other['bits']) == len(nets[name]['bits']) and other['bits'][index] in flop_bits:
                    return other['bits'][index]
        return None

    def cell(name, kind, params, connections):
        directions = {port: 'output' if port == 'Y' else 'input' for port in connections}
        cells[name] = {'hide_name': 1, 'type': kind, 'parameters': params, 'attributes': {},
                       'port_directions': directions, 'connections': connections}

    def unary(width):
        return {'A_SIGNED': 0, 'A_WIDTH': width, 'Y_WIDTH': width}

    def compare(width):
        return {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': width, 'B_WIDTH': width, 'Y_WIDTH': 1}

    for needed in ('first', 'phase'):
        if needed not in nets:
            sys.exit(f'share_regs: the miter has no net {needed}')
    checked = fresh(1)
    cell('$share$checked', '$not', unary(1), {'A': nets['first']['bits'], 'Y': checked})
    chosen = fresh(1)
    cell('$share$chosen', '$eq', compare(2), {'A': nets['phase']['bits'], 'B': ['1', '0'], 'Y': chosen})

    tied = read_ports = alone = 0
    for name in sorted(cells):
        register = cells[name]
        if register['type'] not in FLOPS:
            continue
        q = register['connections']['Q']
        own = {n for bit in q for n, _ in names_of.get(bit, []) if n.startswith('u_b.')}
        if not own:
            continue
        a_bits = [partner(bit) for bit in q]
        if None in a_bits:
            alone += 1
            continue
        output = fresh(len(q))
        register['connections']['Q'] = output
        tag = f'$share${tied + read_ports}'
        cell(tag + '$drive', '$pos', unary(len(q)), {'A': a_bits, 'Y': q})
        nets[tag + '$q'] = {'hide_name': 0, 'bits': output, 'attributes': {}}
        if any(n.endswith(('.rd_out', '.rdata_out')) for n in own):
            read_ports += 1
            continue
        same = fresh(1)
        cell(tag + '$same', '$eq', compare(len(q)), {'A': output, 'B': a_bits, 'Y': same})
        cell(tag + '$assume', '$assume', {}, {'A': same, 'EN': chosen})
        cell(tag + '$assert', '$assert', {}, {'A': same, 'EN': checked})
        tied += 1

    json.dump(design, open(target, 'w'))
    print(f'share_regs: {tied} registers of u_b tied to u_a and checked, {read_ports} SRAM read registers '
          f'tied, {alone} registers without a namesake')
    if tied == 0 or alone == 0:
        sys.exit('share_regs: expected tied registers and the restructured walk\'s own')


if __name__ == '__main__':
    main()
