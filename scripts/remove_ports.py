#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def remove_port(head, body, port):
    name = re.escape(port)
    head, count = re.subn(r'\s*,\s*\\?%s(?=\s*\))' % name, '', head, count=1)
    if not count:
        head, count = re.subn(r'\\?\b%s\b\s*,\s*' % name, '', head, count=1)
    if not count:
        sys.exit(f'remove_ports: {port} is not in the port list')
    body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;' % name,
                          r'\1wire\g<2>%s;' % port, body, count=1, flags=re.M)
    if not count:
        sys.exit(f'remove_ports: no output declaration for {port}')
    return head, body


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: remove_ports.py SOURCE TARGET PORT...')
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    split = text.index(';')
    head, body = text[:split], text[split:]
    for port in ports:
        head, body = remove_port(head, body, port)
    with open(target, 'w') as handle:
        handle.write(head + body)


main()
