#!/usr/bin/env python3
"""Lists the nets of a SPEF file whose pins are not joined by resistors."""
import sys


def find(parent, node):
    while parent.get(node, node) != node:
        parent[node] = parent.get(parent[node], parent[node])
        node = parent[node]
    return node


def open_nets(path):
    names = {}
    opens = []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'names'
                continue
            if section == 'names':
                if line.startswith('*') and not line.startswith(('*D_NET', '*PORTS')):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                net = {'name': line.split()[1], 'pins': [], 'resistors': []}
                section = None
                continue
            if net is None:
                continue
            if line.startswith(('*CONN', '*CAP', '*RES')):
                section = line.split()[0]
                continue
            if line.startswith('*END'):
                parent = {}
                for first, second in net['resistors']:
                    parent[find(parent, first)] = find(parent, second)
                if len({find(parent, pin) for pin in net['pins']}) > 1:
                    opens.append(names.get(net['name'], net['name']))
                net = None
                continue
            fields = line.split()
            if section == '*CONN' and fields and fields[0] in ('*I', '*P'):
                net['pins'].append(fields[1])
            elif section == '*RES' and len(fields) >= 4:
                net['resistors'].append((fields[1], fields[2]))
    if net is not None:
        raise SystemExit(f'{path}: ends inside a net')
    return opens


def main():
    if len(sys.argv) != 2:
        raise SystemExit('usage: open_nets.py FILE.spef')
    opens = open_nets(sys.argv[1])
    for name in opens:
        print(name)
    print(f'{len(opens)} open nets in {sys.argv[1]}')
    return 1 if opens else 0


if __name__ == '__main__':
    sys.exit(main())
