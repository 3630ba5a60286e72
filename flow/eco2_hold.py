#!/usr/bin/env python3
"""Held wiring of a metal-only ECO"""

import argparse
import re
import sys


def log(message):
    print(f"eco2_hold: {message}", flush=True)


def fail(message):
    print(f"eco2_hold: FAIL: {message}", flush=True)
    sys.exit(1)


# Split a DEF into the text before, in and after one section
def section(text, name):
    start = re.search(rf'^{name} \d+ ;\n', text, re.M)
    end = re.search(rf'^END {name}\n', text, re.M)
    if not start or not end:
        fail(f'no {name} section')
    return text[:start.start()], text[start.end():end.start()], text[end.end():]


def entries(body):
    items = []
    current = []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(';'):
            items.append(''.join(current))
            current = []
    if current:
        fail('a NETS entry has no end')
    return items


def entry_name(entry):
    return entry.split()[1]


# Layer widths from the technology LEF and the DEF's non-default rules
def layer_widths(lef_path, text):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['WIDTH'] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ['END'] and len(words) > 1 and words[1] == layer:
            layer = None
    rules = {}
    match = re.search(r'^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES', text, re.M | re.S)
    if match:
        for rule in re.finditer(r'-\s+(\S+)(.*?);', match.group(1), re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width
                                    in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', rule.group(2))}
    return widths, rules


# Shapes of a regular net's wiring as rectangles and vias
def shapes(entry, widths, rules):
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', entry)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    routed = re.search(r'\+ (?:ROUTED|FIXED|COVER) (.*?)(?=\+ (?!ROUTED|FIXED|COVER)[A-Z]|;\s*$)', entry, re.S)
    if not routed:
        return [], []
    rects = []
    vias = []
    for statement in re.split(r'\bNEW\b', routed.group(1)):
        tokens = re.findall(r'\(|\)|[^\s()]+', statement)
        if not tokens:
            continue
        layer = tokens[0]
        width = rule_widths.get(layer, widths[layer])
        index = 1
        if tokens[1:2] == ['TAPER']:
            width = widths[layer]
            index = 2
        half = width // 2
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                values = []
                index += 1
                while tokens[index] != ')':
                    values.append(tokens[index])
                    index += 1
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if point is not None and statement_has_path(point, (x, y)):
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    if y0 == y1:
                        rects.append((layer, x0 - extension, y0 - half, x1 + extension, y1 + half))
                    else:
                        rects.append((layer, x0 - half, y0 - extension, x1 + half, y1 + extension))
                point = (x, y)
            elif token == 'RECT':
                values = [int(tokens[index + k]) for k in (2, 3, 4, 5)]
                rects.append((layer, point[0] + values[0], point[1] + values[1],
                              point[0] + values[2], point[1] + values[3]))
                index += 6
            elif token in ('MASK', 'VIRTUAL', 'TAPER', 'TAPERRULE', 'STYLE', 'SHAPE'):
                fail(f'{entry_name(entry)} has {token}, which this script does not convert')
            else:
                vias.append((layer, token, point))
            index += 1
    return rects, vias


LOWER_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4')


def overlaps(box, rect):
    return box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def statement_has_path(start, end):
    return start != end


def special_entry(entry, rects, vias):
    head = re.split(r'\n\s*\+ (?:ROUTED|FIXED|COVER)\b', entry)[0].rstrip().rstrip(';').rstrip()
    head = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', head)
    lines = [head]
    for layer, x0, y0, x1, y1 in rects:
        # Widen by one grid step a patch with two odd sides, which the reader refuses
        if (x1 - x0) % 2 and (y1 - y0) % 2:
            x1 += 5
        lines.append(f'      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )')
    for number, (layer, via, (x, y)) in enumerate(vias):
        word = '+ ROUTED' if number == 0 else 'NEW'
        lines.append(f'      {word} {layer} 0 ( {x} {y} ) {via}')
    return '\n'.join(lines) + ' ;\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['hold', 'splice'])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--lef')
    parser.add_argument('--routed')
    parser.add_argument('--boxes')
    parser.add_argument('--freed')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    changed = set(open(arguments.nets).read().split())
    if arguments.mode == 'splice':
        changed |= set(open(arguments.freed).read().split())
    before, body, after = section(text, 'NETS')
    items = entries(body)
    names = {entry_name(entry) for entry in items}
    missing = changed - names
    if missing:
        fail(f'nets of the change not in {arguments.def_file}: {sorted(missing)}')

    if arguments.mode == 'hold':
        # Make every other routed net special
        # The router takes special wiring as fixed, so that it routes the
        # changed nets round the held ones and moves none of them.
        widths, rules = layer_widths(arguments.lef, text)
        boxes = [tuple(int(value) for value in line.split()) for line in open(arguments.boxes) if line.strip()]
        kept = []
        held = []
        freed = []
        shape_count = 0
        for entry in items:
            if entry_name(entry) in changed:
                kept.append(entry)
                continue
            rects, vias = shapes(entry, widths, rules)

            # Free a net whose wiring crosses a used cell, if it stays below Metal5
            # Its Metal1 to Metal4 wiring is routed again with the changed nets,
            # so that the router can reach the cells' pins.
            low = all(layer in LOWER_LAYERS for layer, *box in rects) \
                and all(layer in LOWER_LAYERS and not via.startswith('Via4') for layer, via, point in vias)
            crossing = any(layer in LOWER_LAYERS and overlaps(box, rect)
                           for layer, *rect in rects for box in boxes) \
                or any(inside(box, point) for layer, via, point in vias for box in boxes)
            if low and crossing:
                kept.append(re.split(r'\n\s*\+ (?:ROUTED|FIXED|COVER)\b', entry)[0].rstrip().rstrip(';').rstrip() + ' ;\n')
                freed.append(entry_name(entry))
                continue
            if not rects and not vias:
                kept.append(entry)
                continue
            held.append(special_entry(entry, rects, vias))
            shape_count += len(rects) + len(vias)
        special_before, special_body, special_after = section(before, 'SPECIALNETS')
        special_count = int(re.search(r'^SPECIALNETS (\d+) ;', before, re.M).group(1))
        out = (special_before + f'SPECIALNETS {special_count + len(held)} ;\n' + special_body + ''.join(held)
               + 'END SPECIALNETS\n' + special_after + f'NETS {len(kept)} ;\n' + ''.join(kept)
               + 'END NETS\n' + after)
        open(arguments.out, 'w').write(out)
        open(arguments.freed, 'w').write('\n'.join(freed) + '\n')
        log(f'{len(held)} nets held as special wiring ({shape_count} shapes), {len(kept)} left to route, '
            f'of which {len(changed)} are changed and {len(freed)} freed round the used cells')
    else:
        # Take the changed nets' wiring from the routed copy
        routed_text = open(arguments.routed).read()
        routed = {entry_name(entry): entry for entry in entries(section(routed_text, 'NETS')[1])}
        unrouted = sorted(name for name in changed if '+ ROUTED' not in routed.get(name, '')
                          and len(re.findall(r'\( \S+ \S+ \)', routed.get(name, '').split('+')[0])) > 1)
        if unrouted:
            fail(f'changed nets without wiring in {arguments.routed}: {unrouted}')
        out_items = [routed[entry_name(entry)] if entry_name(entry) in changed else entry for entry in items]
        open(arguments.out, 'w').write(before + f'NETS {len(out_items)} ;\n' + ''.join(out_items) + 'END NETS\n' + after)
        log(f'{len(changed)} nets spliced from {arguments.routed} into {arguments.out}')


if __name__ == '__main__':
    main()
