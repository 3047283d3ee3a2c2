#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_lef.py   Block LEF against the pin order and the DEF
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# Positions are compared to half a database unit of the kit (1 nm).
TOLERANCE = 0.0005

# ======================================================================
# Readers
# ======================================================================


def read_slots(path):
    """Pin order as {edge: [port or '-']}, in the order of the file."""
    slots = {}
    for line in open(path):
        words = re.sub(r'#.*', '', line).split()
        if not words:
            continue
        edge = slots.setdefault(words[0], [])
        for word in words[1:]:
            bus = re.match(r'^(\w+)\[(\d+):(\d+)\]$', word)
            if bus:
                name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                edge.extend('%s[%d]' % (name, bit) for bit in range(first, last + step, step))
            else:
                edge.append(word)
    return slots


def read_dump(path):
    """Masters, pin shapes and obstructions that the layout tool read back."""
    masters, pins, obstructions = [], {}, []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'macro' and len(fields) == 5:
            masters.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif fields[0] == 'pin' and len(fields) == 9:
            pin = pins.setdefault(fields[1], {'use': fields[2], 'direction': fields[3], 'shapes': []})
            pin['shapes'].append((fields[4],) + tuple(float(v) for v in fields[5:9]))
        elif fields[0] == 'obstruction' and len(fields) == 6:
            obstructions.append((fields[1],) + tuple(float(v) for v in fields[2:6]))
        else:
            raise ValueError('%s:%d: unparsed line: %s' % (path, number, line.strip()))
    return masters, pins, obstructions


def read_def_head(path):
    """Die box and the shapes of the supply pins, in microns, from the DEF up to END PINS."""
    text = []
    with open(path) as handle:
        for line in handle:
            text.append(line)
            if line.startswith('END PINS'):
                break
    text = ''.join(text)
    scale = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    die = [float(v) / scale for v in
           re.search(r'DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]
    section = re.search(r'^PINS\s+\d+\s*;(.*?)^END PINS', text, re.M | re.S)
    if not section:
        raise ValueError('%s: no PINS section' % path)
    supplies = {}
    signals = {}
    for entry in section.group(1).split(';'):
        name = re.search(r'^\s*-\s+(\S+)', entry)
        if not name:
            continue
        use = re.search(r'\+\s+USE\s+(\w+)', entry)
        use = use.group(1) if use else 'SIGNAL'
        shapes = []
        for port in re.split(r'\+\s+PORT', entry)[1:] or [entry]:
            place = re.search(r'(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)', port)
            if not place:
                continue
            x, y, orient = float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)
            for layer, x0, y0, x1, y1 in re.findall(
                    r'LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', port):
                box = [float(v) / scale for v in (x0, y0, x1, y1)]
                shapes.append((layer,) + placed_box(box, x, y, orient))
        if use in ('POWER', 'GROUND'):
            supplies[name.group(1)] = (use, shapes)
        else:
            signals[name.group(1)] = shapes
    return die, supplies, signals


def placed_box(box, x, y, orient):
    x0, y0, x1, y1 = box
    corners = {'N': [(x0, y0), (x1, y1)], 'S': [(-x0, -y0), (-x1, -y1)],
               'W': [(-y0, x0), (-y1, x1)], 'E': [(y0, -x0), (y1, -x1)]}
    if orient not in corners:
        raise ValueError('pin orientation %s is not handled' % orient)
    (ax, ay), (bx, by) = corners[orient]
    return (round(min(ax, bx) + x, 4), round(min(ay, by) + y, 4),
            round(max(ax, bx) + x, 4), round(max(ay, by) + y, 4))


# ======================================================================
# Checks
# ======================================================================


def snap(value, grid):
    """As the floorplan's snap, whose round takes halves away from zero."""
    steps = math.floor(abs(value / grid) + 0.5)
    return math.copysign(steps, value) * grid


def expected_positions(slots, settings, width, height):
    """Centre of each pin along its edge, as the floorplan places it."""
    margin_x = float(settings['margin_east_west'])
    margin_y = float(settings['margin_north_south'])
    offset = float(settings['pin_track_offset'])
    pitch = float(settings['pin_track_pitch'])
    core_width, core_height = width - 2 * margin_x, height - 2 * margin_y
    positions = {}
    for edge, names in slots.items():
        count = len(names)
        for slot, name in enumerate(names):
            if name == '-':
                continue
            if edge in ('north', 'south'):
                along = margin_x + (slot + 0.5) * core_width / count
            else:
                along = height - margin_y - (slot + 0.5) * core_height / count
            positions[name] = (edge, snap(along - offset, pitch) + offset)
    return positions


def check(dump, slots, settings, die, supplies):
    masters, pins, obstructions = dump
    faults = []
    if len(masters) != 1:
        return ['the LEF holds %d macros, not one' % len(masters)], {}
    name, kind, width, height = masters[0]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if kind != 'BLOCK':
        faults.append('macro %s is of class %s, not BLOCK' % (name, kind))
    if abs(width - die_width) > TOLERANCE or abs(height - die_height) > TOLERANCE:
        faults.append('outline %.3f x %.3f um differs from the DEF die %.3f x %.3f um'
                      % (width, height, die_width, die_height))

    # signal pins at their slots, on their edges and layers
    layers = {'north': settings['pin_layer_ns'], 'south': settings['pin_layer_ns'],
              'west': settings['pin_layer_ew'], 'east': settings['pin_layer_ew']}
    positions = expected_positions(slots, settings, width, height)
    signal_pins = {pin: value for pin, value in pins.items() if value['use'] not in ('POWER', 'GROUND')}
    for pin in sorted(set(positions) - set(signal_pins)):
        faults.append('pin %s of the pin order is missing from the LEF' % pin)
    for pin in sorted(set(signal_pins) - set(positions)):
        faults.append('pin %s is in the LEF but not in the pin order' % pin)
    order = {edge: [] for edge in slots}
    for pin in sorted(set(positions) & set(signal_pins)):
        edge, along = positions[pin]
        shapes = signal_pins[pin]['shapes']
        if len(shapes) != 1:
            faults.append('pin %s has %d shapes, not one' % (pin, len(shapes)))
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if layer != layers[edge]:
            faults.append('pin %s is on %s, not %s' % (pin, layer, layers[edge]))
        touches = {'north': abs(y1 - height), 'south': abs(y0), 'west': abs(x0), 'east': abs(x1 - width)}
        if touches[edge] > TOLERANCE:
            faults.append('pin %s does not reach the %s edge' % (pin, edge))
        centre = (x0 + x1) / 2 if edge in ('north', 'south') else (y0 + y1) / 2
        if abs(centre - along) > TOLERANCE:
            faults.append('pin %s lies at %.4f um along the %s edge, its slot at %.4f um'
                          % (pin, centre, edge, along))
        order[edge].append((centre, pin))
    for edge, placed in order.items():
        listed = [pin for pin in slots[edge] if pin != '-' and pin in signal_pins]
        found = [pin for _, pin in sorted(placed, reverse=edge in ('west', 'east'))]
        if found != listed:
            first = next(i for i, (a, b) in enumerate(zip(found, listed)) if a != b) if \
                len(found) == len(listed) else min(len(found), len(listed))
            faults.append('the %s edge runs out of the agreed order at position %d' % (edge, first))

    # supply pins: the straps that the DEF gives as the block's supply pins
    lef_supplies = {pin: value for pin, value in pins.items() if value['use'] in ('POWER', 'GROUND')}
    if not supplies:
        faults.append('the DEF has no supply pins')
    for pin, (use, shapes) in sorted(supplies.items()):
        if pin not in lef_supplies:
            faults.append('supply pin %s is missing from the LEF' % pin)
            continue
        if lef_supplies[pin]['use'] != use:
            faults.append('supply pin %s is %s, not %s' % (pin, lef_supplies[pin]['use'], use))
        lef_shapes = sorted(lef_supplies[pin]['shapes'])
        def_shapes = sorted(shapes)
        if len(lef_shapes) != len(def_shapes) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > TOLERANCE
                for a, b in zip(lef_shapes, def_shapes)):
            faults.append('supply pin %s: %d shapes on %s in the LEF, %d on %s in the DEF'
                          % (pin, len(lef_shapes), sorted({s[0] for s in lef_shapes}),
                             len(def_shapes), sorted({s[0] for s in def_shapes})))
    for pin in sorted(set(lef_supplies) - set(supplies)):
        faults.append('supply pin %s is in the LEF but not in the DEF' % pin)

    # obstructions over the whole outline on every signal layer, none above
    top = int(re.match(r'M(\d+)$', settings['max_routing_layer']).group(1))
    blocked = {}
    for layer, x0, y0, x1, y1 in obstructions:
        blocked.setdefault(layer, []).append((x0, y0, x1, y1))
    for level in range(1, top + 1):
        layer = 'M%d' % level
        whole = any(x0 <= TOLERANCE and y0 <= TOLERANCE and x1 >= width - TOLERANCE
                    and y1 >= height - TOLERANCE for x0, y0, x1, y1 in blocked.get(layer, []))
        if not whole:
            faults.append('%s is not blocked over the whole outline' % layer)
    for layer in sorted(blocked):
        level = re.match(r'M(\d+)$', layer)
        if level and int(level.group(1)) > top:
            faults.append('%s is blocked, above the top signal layer %s' % (layer, settings['max_routing_layer']))

    figures = {'signal pins': len(signal_pins), 'supply pins': len(lef_supplies),
               'supply shapes': sum(len(v['shapes']) for v in lef_supplies.values()),
               'supply layers': sorted({s[0] for v in lef_supplies.values() for s in v['shapes']}),
               'outline': '%.3f x %.3f um' % (width, height),
               'blocked layers': sorted(blocked)}
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--pins', required=True, help='listing written by lef_pins.tcl')
    parser.add_argument('--pin-order', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    arguments = parser.parse_args()
    try:
        dump = read_dump(arguments.pins)
        slots = read_slots(arguments.pin_order)
        settings = read_settings(arguments.settings)
        die, supplies, _ = read_def_head(arguments.def_file)
        faults, figures = check(dump, slots, settings, die, supplies)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print('lef FAIL: %s' % error)
        return 1
    for name, value in figures.items():
        print('lef: %-16s %s' % (name, value))
    for fault in faults[:20]:
        print('lef: %s' % fault)
    if faults:
        print('lef FAIL: %d fault%s in %s' % (len(faults), '' if len(faults) == 1 else 's', arguments.pins))
        return 1
    print('lef PASS: %d signal pins at their agreed slots, %d supply pins, outline and obstructions as the DEF'
          % (figures['signal pins'], figures['supply pins']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
