#!/usr/bin/env python3
"""Usage: handoff.py provenance PRODUCTS | manifest FOLDER HEADER | check FOLDER"""
import hashlib
import json
import os
import re
import sys

LEVELS = ('lzc_lane', 'lzc_top')

# content of each level's folder
CONTENTS = (
    ('{level}.gds', 'layout'),
    ('{level}.lef', 'abstract'),
    ('{level}_slow.lib', 'timing view, SS 0.63 V 100 C'),
    ('{level}_typical.lib', 'timing view, TT 0.70 V 25 C'),
    ('{level}_fast.lib', 'timing view, FF 0.77 V 0 C'),
    ('{level}.v', 'netlist'),
    ('{level}_pg.v', 'netlist with supply pins'),
    ('{level}.spef', 'parasitics, for SS, TT and FF alike'),
    ('{level}_func.sdc', 'constraints, mode func'),
    ('{level}_shift.sdc', 'constraints, mode shift'),
    ('{level}.def', 'placed and routed design'),
    ('pin_order.txt', 'pin order of both levels'),
)
MANIFEST = 'MANIFEST'
TABLE_HEAD = 'sha256'


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def expected_files():
    return {f'{level}/{name.format(level=level)}': content
            for level in LEVELS for name, content in CONTENTS}


# Every file that a level's sign-off run read, products and checkout alike, must be
# unchanged since, or the hand-off would name the wrong commit or layout.
def provenance(products):
    faults = []
    for level in LEVELS:
        report_path = f'{products}/signoff/{level}/report.json'
        try:
            with open(report_path) as file:
                report = json.load(file)
        except (OSError, ValueError) as error:
            faults.append(f'{report_path}: {error}')
            continue
        verdict = report.get('verdict', 'none')
        if verdict not in ('PASS', 'OPEN'):
            faults.append(f'{level}: the sign-off verdict is {verdict}')
        inputs = report.get('inputs', {})
        for product in ('6_final.odb', '6_final.gds'):
            path = f'{products}/flow/{level}/{product}'
            if path not in inputs:
                faults.append(f'{level}: the sign-off run did not read {path}')
        unchanged = 0
        for path, digest in sorted(inputs.items()):
            if not os.path.isfile(path):
                faults.append(f'{level}: {path}, read by the sign-off run, is missing')
            elif sha256(path) != digest:
                faults.append(f'{level}: {path} is not the file that the sign-off run read')
            else:
                unchanged += 1
        open_checks = [name for name, check in report.get('checks', {}).items() if check.get('status') == 'open']
        status = f'SIGNOFF {verdict}' + (f', open: {", ".join(open_checks)}' if open_checks else '')
        print(f'{level:<12}{status}; {unchanged} of {len(inputs)} files that it read are '
              f'unchanged ({report_path})')
    for fault in faults:
        print(f'FAULT {fault}', file=sys.stderr)
    return 1 if faults else 0


def manifest(folder, header_path):
    with open(header_path) as file:
        header = file.read().rstrip('\n')
    expected = expected_files()
    rows = []
    for path in sorted(expected):
        full = os.path.join(folder, path)
        rows.append((sha256(full), os.path.getsize(full), path, expected[path]))
    width = max(len(path) for _, _, path, _ in rows)
    with open(os.path.join(folder, MANIFEST), 'w') as file:
        file.write(header + '\n\n')
        file.write(f'{TABLE_HEAD:<64}  {"bytes":>11}  {"file":<{width}}  content\n')
        for digest, size, path, content in rows:
            file.write(f'{digest}  {size:>11}  {path:<{width}}  {content}\n')
    return check(folder)


def check(folder):
    faults = []
    listed = {}
    try:
        with open(os.path.join(folder, MANIFEST)) as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f'FAIL {error}')
        return 1
    table = [index for index, line in enumerate(lines) if line.startswith(TABLE_HEAD + ' ')]
    if len(table) != 1:
        faults.append('the manifest has no file table')
    else:
        for line in lines[table[0] + 1:]:
            match = re.fullmatch(r'([0-9a-f]{64})  +(\d+)  (\S+)  +(.+)', line)
            if not match:
                faults.append(f'unreadable manifest line: {line!r}')
                continue
            digest, size, path, content = match.groups()
            if path in listed:
                faults.append(f'{path} is listed twice')
            listed[path] = content
            full = os.path.join(folder, path)
            if not os.path.isfile(full):
                faults.append(f'{path} is listed and missing')
            elif os.path.getsize(full) != int(size):
                faults.append(f'{path} has {os.path.getsize(full)} bytes, listed {size}')
            elif sha256(full) != digest:
                faults.append(f'{path} does not match its checksum')
    present = set()
    for root, _, names in os.walk(folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard(MANIFEST)
    for path in sorted(present - set(listed)):
        faults.append(f'{path} is in the folder and not listed')
    for path, content in sorted(expected_files().items()):
        if path not in listed:
            faults.append(f'{path} ({content}) is not listed')
    for fault in faults:
        print(f'FAIL {fault}')
    if faults:
        print(f'hand-off check of {folder}: {len(faults)} faults')
        return 1
    print(f'hand-off check of {folder}: {len(listed)} files listed, present and matching')
    return 0


def main(argv):
    commands = {'provenance': (provenance, 1), 'manifest': (manifest, 2), 'check': (check, 1)}
    if len(argv) < 2 or argv[1] not in commands or len(argv) != commands[argv[1]][1] + 2:
        sys.exit(__doc__)
    function = commands[argv[1]][0]
    return function(*argv[2:])


if __name__ == '__main__':
    sys.exit(main(sys.argv))
