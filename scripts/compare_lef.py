#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_lef.py   Block LEF against the released one
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Positions are compared to half a database unit of the kit (1 nm).
TOLERANCE = 0.0005

SUPPLY_USES = ('POWER', 'GROUND')
EDGES = ('north', 'east', 'south', 'west')

# ======================================================================
# Reader
# ======================================================================

HEADER = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE')
MACRO_TEXT = ('CLASS', 'SYMMETRY', 'SITE')


def numbers(words, count, where):
    if len(words) != count:
        raise ValueError('%s: %d numbers expected' % (where, count))
    try:
        return tuple(float(word) for word in words)
    except ValueError:
        raise ValueError('%s: not a number' % where)


def read_lef(path, macro):
    """Statements, pins and their shapes of one macro; an unknown line is an error."""
    block = {'statements': {}, 'size': None, 'origin': (0.0, 0.0), 'pins': {}}
    found = []
    context = ['top']
    pin = layer = None
    for number, line in enumerate(open(path), 1):
        where = '%s:%d' % (path, number)
        words = re.sub(r'#.*', '', line).split()
        if not words:
            continue
        head, state = words[0], context[-1]
        closed = words[-1] == ';'
        body = words[1:-1] if closed else words[1:]

        if state == 'top':
            if head in HEADER and closed:
                continue
            if words == ['UNITS']:
                context.append('units')
            elif head == 'MACRO' and len(words) == 2:
                found.append(words[1])
                context.append('macro' if words[1] == macro else 'other')
            elif words == ['END', 'LIBRARY']:
                context.append('done')
            else:
                raise ValueError('%s: unparsed line: %s' % (where, line.strip()))
        elif state == 'units':
            if words == ['END', 'UNITS']:
                context.pop()
            elif not closed:
                raise ValueError('%s: unparsed line: %s' % (where, line.strip()))
        elif state == 'other':
            if words == ['END', found[-1]]:
                context.pop()
        elif state == 'macro':
            if head == 'SIZE' and closed and len(body) == 3 and body[1] == 'BY':
                block['size'] = numbers(body[0::2], 2, where)
            elif head == 'ORIGIN' and closed:
                block['origin'] = numbers(body, 2, where)
            elif head == 'FOREIGN' and closed and len(body) in (1, 3, 4):
                offset = numbers(body[1:3], len(body[1:3]), where)
                block['statements']['FOREIGN'] = body[:1] + ['%.4f' % value for value in offset] + body[3:]
            elif head in MACRO_TEXT and closed:
                block['statements'][head] = body
            elif head == 'PIN' and len(words) == 2:
                if words[1] in block['pins']:
                    raise ValueError('%s: pin %s given twice' % (where, words[1]))
                pin = block['pins'][words[1]] = {'name': words[1], 'DIRECTION': None, 'USE': None,
                                                 'SHAPE': None, 'shapes': []}
                context.append('pin')
            elif words == ['OBS']:
                context.append('obs')
            elif words == ['END', macro]:
                context.pop()
            else:
                raise ValueError('%s: unparsed line: %s' % (where, line.strip()))
        elif state == 'pin':
            if head in ('DIRECTION', 'USE', 'SHAPE') and closed and len(body) >= 1:
                pin[head] = ' '.join(body)
            elif words == ['PORT']:
                context.append('port')
                layer = None
            elif words == ['END', pin['name']]:
                context.pop()
            else:
                raise ValueError('%s: unparsed line: %s' % (where, line.strip()))
        elif state == 'port':
            if head == 'LAYER' and closed and len(body) == 1:
                layer = body[0]
            elif head == 'RECT' and closed and layer:
                x0, y0, x1, y1 = numbers(body, 4, where)
                pin['shapes'].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ['END']:
                context.pop()
            else:
                raise ValueError('%s: unparsed line: %s' % (where, line.strip()))
        elif state == 'obs':
            if words == ['END']:
                context.pop()
            elif head not in ('LAYER', 'RECT', 'POLYGON') or not closed:
                raise ValueError('%s: unparsed line: %s' % (where, line.strip()))
        else:
            raise ValueError('%s: line after END LIBRARY: %s' % (where, line.strip()))

    if context not in (['top'], ['top', 'done']):
        raise ValueError('%s: ends inside %s' % (path, context[-1]))
    if found.count(macro) != 1:
        raise ValueError('%s: %d macros named %s (macros: %s)' % (path, found.count(macro), macro,
                                                                 ' '.join(found) or 'none'))
    if block['size'] is None:
        raise ValueError('%s: macro %s has no SIZE' % (path, macro))
    for name, value in block['pins'].items():
        if not value['shapes']:
            raise ValueError('%s: pin %s has no shapes' % (path, name))
    return block


# ======================================================================
# Comparison
# ======================================================================


def same(first, second):
    return abs(first - second) <= TOLERANCE


def by_layer(shapes):
    layers = {}
    for layer, *box in shapes:
        layers.setdefault(layer, []).append(tuple(box))
    return {layer: sorted(boxes, key=lambda box: [round(v / TOLERANCE) for v in box])
            for layer, boxes in layers.items()}


def um(value):
    return ('%.4f' % value).rstrip('0').rstrip('.')


def text_box(box):
    return '(%s)' % ' '.join(um(value) for value in box)


def shape_faults(name, reference, candidate):
    faults = []
    expected, found = by_layer(reference['shapes']), by_layer(candidate['shapes'])
    if sorted(expected) != sorted(found):
        return ['pin %s on %s, the reference on %s' % (name, ' '.join(sorted(found)), ' '.join(sorted(expected)))]
    for layer in sorted(expected):
        if len(expected[layer]) != len(found[layer]):
            faults.append('pin %s has %d shapes on %s, the reference %d'
                          % (name, len(found[layer]), layer, len(expected[layer])))
            continue
        for old, new in zip(expected[layer], found[layer]):
            if not all(same(a, b) for a, b in zip(old, new)):
                faults.append('pin %s on %s at %s, the reference at %s' % (name, layer, text_box(new), text_box(old)))
    return faults


def edge_order(block):
    """Signal pins along each edge, by the centre of their shapes that reach it."""
    width, height = block['size']
    places = {edge: {} for edge in EDGES}
    for name, pin in block['pins'].items():
        if pin['USE'] in SUPPLY_USES:
            continue
        for _, x0, y0, x1, y1 in pin['shapes']:
            reach = {'north': same(y1, height), 'south': same(y0, 0.0),
                     'west': same(x0, 0.0), 'east': same(x1, width)}
            for edge in EDGES:
                if reach[edge]:
                    along = (x0 + x1) / 2 if edge in ('north', 'south') else (y0 + y1) / 2
                    places[edge][name] = min(along, places[edge].get(name, along))
    return {edge: [name for name, along in sorted(placed.items(), key=lambda item: (item[1], item[0]))]
            for edge, placed in places.items()}


def compare(reference, candidate):
    faults = {'macro': [], 'pins': [], 'supply': [], 'order': []}

    # outline and macro statements
    (width, height), (new_width, new_height) = reference['size'], candidate['size']
    if not (same(width, new_width) and same(height, new_height)):
        faults['macro'].append('outline %s x %s um, the reference %s x %s um'
                               % (um(new_width), um(new_height), um(width), um(height)))
    if not all(same(a, b) for a, b in zip(reference['origin'], candidate['origin'])):
        faults['macro'].append('ORIGIN %s, the reference %s' % (' '.join(map(um, candidate['origin'])),
                                                                ' '.join(map(um, reference['origin']))))
    for keyword in sorted(set(reference['statements']) | set(candidate['statements'])):
        old = ' '.join(reference['statements'].get(keyword, ['-']))
        new = ' '.join(candidate['statements'].get(keyword, ['-']))
        if old != new:
            faults['macro'].append('%s %s, the reference %s' % (keyword, new, old))

    # pin names, directions, uses and shapes
    old_pins, new_pins = reference['pins'], candidate['pins']
    for name in sorted(set(old_pins) - set(new_pins)):
        faults['pins'].append('pin %s of the reference is missing' % name)
    for name in sorted(set(new_pins) - set(old_pins)):
        faults['pins'].append('pin %s is not in the reference' % name)
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        group = 'supply' if old['USE'] in SUPPLY_USES else 'pins'
        for keyword in ('DIRECTION', 'USE', 'SHAPE'):
            if old[keyword] != new[keyword]:
                faults['pins'].append('pin %s %s %s, the reference %s' % (name, keyword, new[keyword], old[keyword]))
        if sorted({s[0] for s in old['shapes']}) != sorted({s[0] for s in new['shapes']}):
            faults['pins'].extend(shape_faults(name, old, new))
        else:
            faults[group].extend(shape_faults(name, old, new))

    # order along each edge
    old_order, new_order = edge_order(reference), edge_order(candidate)
    for edge in EDGES:
        old, new = old_order[edge], new_order[edge]
        if old != new:
            first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            faults['order'].append('the %s edge differs at position %d: %s, the reference %s (%d pins, the reference %d)'
                                   % (edge, first, new[first] if first < len(new) else '-',
                                      old[first] if first < len(old) else '-', len(new), len(old)))
    return faults, old_order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True, help='LEF of the release')
    parser.add_argument('--lef', required=True, help='LEF under test')
    parser.add_argument('--macro', default='zurna_dbe')
    parser.add_argument('--show', type=int, default=10, help='differences listed')
    arguments = parser.parse_args()
    try:
        reference = read_lef(arguments.reference, arguments.macro)
        candidate = read_lef(arguments.lef, arguments.macro)
        faults, order = compare(reference, candidate)
    except (OSError, ValueError) as error:
        print('lef release FAIL: %s' % error)
        return 1

    supplies = [name for name, pin in reference['pins'].items() if pin['USE'] in SUPPLY_USES]
    on_edges = sum(len(names) for names in order.values())
    if not on_edges:
        print('lef release FAIL: no signal pin of the reference reaches an edge')
        return 1

    # The chip's straps land on the supply pins, so a moved supply shape fails too
    listed = faults['macro'] + faults['pins'] + faults['order']
    for fault in listed[:arguments.show]:
        print('lef release: %s' % fault)
    for fault in faults['supply'][:arguments.show]:
        print('lef release: supply shape moved: %s' % fault)
    width, height = reference['size']
    if listed or faults['supply']:
        print('lef release FAIL: %d macro, %d pin and %d edge order differences (%d supply shapes moved) in %s against %s'
              % (len(faults['macro']), len(faults['pins']), len(faults['order']), len(faults['supply']),
                 arguments.lef, arguments.reference))
        return 1
    print('lef release PASS: %d pins (%d on the edges, %d supply pins, %d supply shapes moved), '
          'outline %s x %s, same shapes and order as the reference'
          % (len(reference['pins']), on_edges, len(supplies), len(faults['supply']), um(width), um(height)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
