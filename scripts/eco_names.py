#!/usr/bin/env python3
# ============================================================================
# eco_names.py
# Spare flops renamed as the registers they implement
# ============================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description='Give each spare flop that an ECO took the name of the register that it '
                    'implements, in a netlist kept for the equivalence proof.')
    parser.add_argument('report', help='JSON summary of the ECO (spares_used)')
    parser.add_argument('netlist', help='netlist, changed in place')
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    names = {item['spare']: item['for'] for item in report['spares_used']
             if item['cell'].startswith(('DFF', 'SDF'))}
    text = open(arguments.netlist).read()
    for spare, register in sorted(names.items()):
        pattern = re.compile(r'(\n\s*\S+\s+)' + re.escape(spare) + r'(\s*\()')
        text, count = pattern.subn(lambda m: m.group(1) + '\\' + register + ' ' + m.group(2), text)
        if count != 1:
            print(f'eco_names: {spare} found {count} times in {arguments.netlist}')
            return 1
    open(arguments.netlist, 'w').write(text)
    print(f'eco_names: {len(names)} spare flops renamed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
