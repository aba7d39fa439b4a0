#!/usr/bin/env python3
"""Give the unnamed registers of a synthesis the names that another
synthesis of nearly the same RTL gave them.

Yosys numbers a register that it clones from a named one (_39955_), and the
numbers move when the RTL adds cells. Each such register shares its D net
with exactly one named register, which names it in both netlists.

usage: clone_names.py REFERENCE NETLIST OUTPUT
"""
import re
import sys

FLOP = re.compile(r'(DFFHQNx\d_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);', re.S)
UNNAMED = re.compile(r'^_\d+_$')


def twins(text):
    flops = {}
    for match in FLOP.finditer(text):
        data = re.search(r'\.D\(([^)]*)\)', match.group(3))
        if data is None:
            sys.exit(f"clone_names: register {match.group(2)} has no D pin")
        flops[match.group(2)] = data.group(1).strip()
    by_data = {}
    for name, data in flops.items():
        by_data.setdefault(data, []).append(name)
    result = {}
    for name, data in flops.items():
        if not UNNAMED.match(name):
            continue
        named = [peer for peer in by_data[data] if not UNNAMED.match(peer)]
        if len(named) != 1:
            sys.exit(f"clone_names: register {name} has {len(named)} named twins")
        result[named[0]] = name
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference_path, netlist_path, output_path = sys.argv[1:]
    reference = twins(open(reference_path).read())
    text = open(netlist_path).read()
    netlist = twins(text)
    if set(reference) != set(netlist):
        sys.exit("clone_names: the two netlists clone different registers")
    renames = {netlist[twin]: reference[twin] for twin in netlist}
    # a cell that holds one of the wanted names is renumbered past the rest
    cells = re.findall(r'(?m)^\s*\S+_ASAP7_75t_\w+\s+(\S+)\s*\(', text)
    top = max(int(name[1:-1]) for name in cells if UNNAMED.match(name))
    for new in list(renames.values()):
        if new in cells and new not in renames:
            top += 1
            renames[new] = f'_{top}_'

    # two passes through placeholders, so that swapped numbers do not collide
    for index, old in enumerate(renames):
        text, count = re.subn(rf'(?m)^(\s*\S+_ASAP7_75t_\w+\s+){re.escape(old)}(\s*\()', rf'\g<1>__clone_{index}__\g<2>', text)
        if count != 1:
            sys.exit(f"clone_names: {old} found {count} times")
    for index, old in enumerate(renames):
        text = text.replace(f'__clone_{index}__', renames[old])
    open(output_path, 'w').write(text)
    print(f"clone_names: {len(renames)} cells renamed")


if __name__ == '__main__':
    main()
