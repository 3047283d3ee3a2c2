#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gds.py   Merged GDS against the DEF's outline and pins
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import read_def_head  # noqa: E402

# ======================================================================
# Readers
# ======================================================================


def read_layer_map(path):
    """{name: (layer, datatype)} from the technology file's layer map."""
    text = ' '.join(re.findall(r'<layer-map>(.*?)</layer-map>', open(path).read(), re.S))
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
              re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)}
    if 'DIEAREA' not in layers:
        raise ValueError('%s: no layer map with the die area' % path)
    return layers


def design_name(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r'\s*DESIGN\s+(\S+)\s*;', line)
            if match:
                return match.group(1)
    raise ValueError('%s: no DESIGN line' % def_file)


# ======================================================================
# Check
# ======================================================================


def check(gds_file, def_file, layer_map):
    import pya

    die, supplies, signals = read_def_head(def_file)
    layout = pya.Layout()
    layout.read(gds_file)
    scale = 1.0 / layout.dbu
    faults = []

    name = design_name(def_file)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        return ['top cells %s, not %s alone' % ([cell.name for cell in tops], name)], {}
    top = tops[0]

    def units(box):
        return tuple(int(round(value * scale)) for value in box)

    def shapes_on(key):
        if key not in layer_map:
            return None
        index = layout.find_layer(*layer_map[key])
        return top.shapes(index) if index is not None else None

    # outline
    outline = shapes_on('DIEAREA')
    boxes = [shape.bbox() for shape in outline.each()] if outline is not None else []
    boxes = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    if boxes != [units(die)]:
        faults.append('outline shapes %s, the DEF die %s' % (boxes, units(die)))
    bbox = top.bbox()
    if (bbox.left, bbox.bottom, bbox.right, bbox.top) != units(die):
        faults.append('the layout spans %s, beyond or short of the die %s'
                      % ((bbox.left, bbox.bottom, bbox.right, bbox.top), units(die)))

    # pin shapes and labels on each pin's layer
    pin_boxes, labels = {}, {}
    for key in layer_map:
        if key.endswith('.PIN'):
            found = shapes_on(key)
            pin_boxes[key[:-4]] = {(shape.bbox().left, shape.bbox().bottom, shape.bbox().right,
                                    shape.bbox().top) for shape in found.each()} if found is not None else set()
        elif key.endswith('.LABEL'):
            found = shapes_on(key)
            labels[key[:-6]] = {}
            if found is not None:
                for shape in found.each():
                    if shape.is_text():
                        labels[key[:-6]].setdefault(shape.text_string, []).append(
                            (shape.text_trans.disp.x, shape.text_trans.disp.y))

    pins = {pin: shapes for pin, shapes in signals.items()}
    pins.update({pin: shapes for pin, (_, shapes) in supplies.items()})
    if not signals:
        faults.append('the DEF has no signal pins')
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            faults.append('pin %s has no shape in the DEF' % pin)
            continue
        labelled = False
        for layer, *box in shapes:
            box = units(box)
            if box not in pin_boxes.get(layer, set()):
                faults.append('pin %s: no %s pin shape at %s' % (pin, layer, box))
            for x, y in labels.get(layer, {}).get(pin, []):
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    labelled = True
        if not labelled:
            faults.append('pin %s has no label inside its shapes' % pin)

    figures = {'pins': len(pins), 'supply pins': len(supplies),
               'die': '%.3f x %.3f um' % (die[2] - die[0], die[3] - die[1])}
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--layers', required=True, help='KLayout technology file with the layer map')
    arguments = parser.parse_args()
    try:
        for path in (arguments.gds, arguments.def_file, arguments.layers):
            if not os.path.isfile(path):
                raise ValueError('missing %s' % path)
        faults, figures = check(arguments.gds, arguments.def_file, read_layer_map(arguments.layers))
    except (OSError, ValueError, ImportError, RuntimeError) as error:
        print('gds FAIL: %s' % error)
        return 1
    for name, value in figures.items():
        print('gds: %-12s %s' % (name, value))
    for fault in faults[:20]:
        print('gds: %s' % fault)
    if faults:
        print('gds FAIL: %d fault%s in %s' % (len(faults), '' if len(faults) == 1 else 's', arguments.gds))
        return 1
    print('gds PASS: outline and %d pins as the DEF' % figures['pins'])
    return 0


if __name__ == '__main__':
    sys.exit(main())
