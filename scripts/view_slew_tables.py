#!/usr/bin/env python3
"""Join partition timing models written at several input slews into one Liberty view.

usage: view_slew_tables.py OUT REFERENCE SLEW=FILE [SLEW=FILE ...]

OUT is REFERENCE with every scalar setup and hold value replaced by a table over the constrained pin's slew.
"""

import re
import sys

# A reset pin's recovery and removal checks come with a rise constraint alone, and the TAP's inputs are also
# checked on the falling edge.
CHECK_TYPES = r'(setup_rising|hold_rising|setup_falling|hold_falling)'
CHECK = re.compile(
    r'timing_type : ' + CHECK_TYPES + r';(\s*)'
    r'rise_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}'
    r'(?:(\s*)fall_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\})?')
PIN = re.compile(r'pin\("([^"]+)"\)')
TEMPLATE_NAME = 'input_slew'


def checks(text):
    """(pin, check, rise, fall) of every setup and hold group, in file order, with the match objects."""
    found = []
    for match in CHECK.finditer(text):
        pins = PIN.findall(text, 0, match.start())
        if not pins:
            raise SystemExit(f'check at offset {match.start()} lies outside any pin')
        fall = float(match.group(5)) if match.group(5) is not None else None
        found.append(((pins[-1], match.group(1), fall is None), float(match.group(3)), fall, match))
    count = len(re.findall(r'timing_type : ' + CHECK_TYPES + ';', text))
    if count != len(found):
        raise SystemExit(f'{count} setup and hold groups, {len(found)} of them in the expected scalar form')
    return found


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    out, reference = argv[1], argv[2]
    slews = []
    for item in argv[3:]:
        slew, _, path = item.partition('=')
        slews.append((float(slew), path))
    slews.sort()
    if len({slew for slew, _ in slews}) != len(slews):
        raise SystemExit('a slew is given twice')

    text = open(reference).read()
    base = checks(text)
    if not base:
        raise SystemExit(f'{reference}: no setup or hold group')
    library = re.match(r'\s*library \(([^)]+)\)', text)
    if not library:
        raise SystemExit(f'{reference}: no library statement at its start')
    tables = []
    for slew, path in slews:
        model = open(path).read()
        if not model.lstrip().startswith(f'library ({library.group(1)})'):
            raise SystemExit(f'{path}: not a model of library {library.group(1)}')
        these = checks(model)
        if [key for key, *_ in these] != [key for key, *_ in base]:
            raise SystemExit(f'{path}: its pins or checks differ from {reference}')
        tables.append(these)

    index = ', '.join(f'{slew:.5f}' for slew, _ in slews)
    pieces = []
    last = 0
    for number, (key, _, _, match) in enumerate(base):
        rise = ', '.join(f'{table[number][1]:.5f}' for table in tables)
        indent = match.group(2)
        pieces.append(text[last:match.start()])
        pieces.append(
            f'timing_type : {key[1]};{indent}'
            f'rise_constraint({TEMPLATE_NAME}) {{{indent}  index_1("{index}");{indent}  values("{rise}");{indent}}}')
        if not key[2]:
            fall = ', '.join(f'{table[number][2]:.5f}' for table in tables)
            pieces.append(
                f'{match.group(4)}'
                f'fall_constraint({TEMPLATE_NAME}) {{{indent}  index_1("{index}");{indent}  values("{fall}");{indent}}}')
        last = match.end()
    pieces.append(text[last:])
    text = ''.join(pieces)

    template = (f'  lu_table_template({TEMPLATE_NAME}) {{\n'
                f'    variable_1 : constrained_pin_transition;\n'
                f'    index_1("{index}");\n'
                f'  }}\n')
    first = text.find('  lu_table_template(')
    if first < 0:
        raise SystemExit(f'{reference}: no lu_table_template to place the new one beside')
    text = text[:first] + template + text[first:]
    text, comments = re.subn(r'comment\s*: "[^"]*";',
                             'comment : "input setup and hold over slew, joined by scripts/view_slew_tables.py";',
                             text, count=1)
    if comments != 1:
        raise SystemExit(f'{reference}: no comment attribute')
    with open(out, 'w') as stream:
        stream.write(text)
    print(f'{out}: {len(base)} setup and hold groups over slews {index} ns')


if __name__ == '__main__':
    main(sys.argv)
