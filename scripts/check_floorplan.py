#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py   Floorplan, pin and scan targets of the layout
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import tempfile

# ======================================================================
# Readers
# ======================================================================


def read_settings(path):
    """Values of the plain 'set name value' lines, and brace blocks as text."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r'^set\s+(\w+)\s+(\{[^}]*\}|\S+)', text, re.M):
        settings[match.group(1)] = match.group(2).strip('{}').strip()
    block = re.search(r'^set\s+scan_chains\s+\{(.*?)^\}', text, re.M | re.S)
    settings['scan_chains'] = {}
    for line in block.group(1).splitlines():
        line = re.sub(r'#.*', '', line).strip()
        if line:
            group, numbers = re.match(r'(\w+)\s+\{([\d ]+)\}', line).groups()
            settings['scan_chains'][group] = [int(n) for n in numbers.split()]
    return settings


def read_pin_order(path):
    sides = {}
    counts = {}
    for line in open(path):
        words = re.sub(r'#.*', '', line).split()
        if not words:
            continue
        edge = words[0]
        for word in words[1:]:
            counts[edge] = counts.get(edge, 0) + 1
            bus = re.match(r'^(\w+)\[(\d+):(\d+)\]$', word)
            if bus:
                name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                counts[edge] += abs(last - first)
                for bit in range(first, last + step, step):
                    sides['%s[%d]' % (name, bit)] = edge
            elif word != '-':
                sides[word] = edge
    return sides, counts


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, '*.lef')):
        text = open(path).read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            kind = re.search(r'CLASS\s+(\w+(?:\s+\w+)?)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else '')
    return sizes


class Def:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
        die = [float(v) / self.scale for v in
               re.search(r'DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r'^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)'
                                 r'\s+STEP\s+(\S+)\s+(\S+)', text, re.M):
            x, y = float(match.group(1)) / self.scale, float(match.group(2)) / self.scale
            count, step = int(match.group(4)), float(match.group(6)) / self.scale
            self.rows.append((x, y, x + count * step, y + 0.27))
        self.components = {}
        section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
        for entry in section.split(';'):
            words = entry.split()
            if len(words) < 3 or words[0] != '-':
                continue
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)', entry)
            location = None
            if place:
                location = (place.group(1), float(place.group(2)) / self.scale,
                            float(place.group(3)) / self.scale, place.group(4))
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        section = re.search(r'^PINS\s+\d+\s*;(.*?)^END PINS', text, re.M | re.S).group(1)
        for entry in section.split(';'):
            name = re.search(r'^\s*-\s+(\S+)', entry)
            if not name:
                continue
            layer = re.search(r'LAYER\s+(\S+)', entry)
            place = re.search(r'(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)', entry)
            if place:
                self.pins[name.group(1)] = (layer.group(1) if layer else '',
                                            float(place.group(2)) / self.scale,
                                            float(place.group(3)) / self.scale)
        self.nets = {}
        self.pin_net = {}
        section = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.M | re.S)
        if section:
            for entry in section.group(1).split(';\n'):
                name = re.match(r'\s*-\s+(\S+)', entry)
                if not name:
                    continue
                terms = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+')[0])
                self.nets[name.group(1)] = terms
                for term in terms:
                    self.pin_net[term] = name.group(1)


# ======================================================================
# Checks
# ======================================================================


def check(floorplan, placed, settings, pin_sides, pin_counts, sizes):
    faults = []
    notes = []

    def number(name):
        return float(settings[name])

    # die and core
    die_width = floorplan.die[2] - floorplan.die[0]
    die_height = floorplan.die[3] - floorplan.die[1]
    core = (min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[3] for r in floorplan.rows))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    notes.append('die %.3f x %.3f um, core %.3f x %.3f um' % (die_width, die_height, core_width, core_height))
    if abs(die_width / die_height - 2.0) > 0.002:
        faults.append('die is %.4f:1, not 2:1 with long edges north and south' % (die_width / die_height))
    if abs(core_width / core_height - 2.0) > 0.002:
        faults.append('core is %.4f:1, not 2:1' % (core_width / core_height))
    west, south = core[0] - floorplan.die[0], core[1] - floorplan.die[1]
    east, north = floorplan.die[2] - core[2], floorplan.die[3] - core[3]
    notes.append('margins north %.3f south %.3f east %.3f west %.3f um' % (north, south, east, west))
    if max(abs(east - 2 * north), abs(west - 2 * south), abs(north - south)) > 0.01:
        faults.append('east and west margins are not twice the north and south ones')

    # utilization at the floorplan
    used = 0.0
    for master, _ in floorplan.components.values():
        if master not in sizes:
            faults.append('no LEF size for %s' % master)
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / (core_width * core_height)
    target, tolerance = number('core_utilization'), number('utilization_tolerance')
    notes.append('utilization at the floorplan %.2f %%' % (100 * utilization))
    if abs(utilization - target) > tolerance:
        faults.append('utilization %.2f %% is not %.0f %% within %.0f %%'
                      % (100 * utilization, 100 * target, 100 * tolerance))

    # macros: count, orientation, place in the plan
    def_orient = {'R0': 'N', 'MY': 'FN', 'MX': 'FS', 'R180': 'S'}
    expected = {'qline': def_orient[settings['stack_a_orient']], 'jline': def_orient[settings['stack_a_orient']],
                'pline': def_orient[settings['stack_b_orient']], 'oline': def_orient[settings['stack_b_orient']]}
    macros = {}
    for name, (master, location) in placed.components.items():
        if master not in (settings['regfile_master'], settings['ram_master']):
            continue
        role = re.match(r'^u_ch([0-3])[./].*u_(qline|jline|pline|oline)_ram', name)
        if not role or location is None:
            faults.append('macro %s is unplaced or has no place in the plan' % name)
            continue
        status, x, y, orient = location
        width, height = sizes[master][:2]
        if orient in ('E', 'W', 'FE', 'FW'):
            faults.append('macro %s is rotated (%s)' % (name, orient))
            width, height = height, width
        elif orient != expected[role.group(2)]:
            faults.append('macro %s is %s, the plan has %s' % (name, orient, expected[role.group(2)]))
        if status not in ('FIXED', 'FIRM', 'COVER'):
            faults.append('macro %s is %s, not fixed' % (name, status))
        box = (x, y, x + width, y + height)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append('macro %s lies outside the core' % name)
        macros[name] = (int(role.group(1)), role.group(2), box)
    if len(macros) != 16:
        faults.append('%d macros placed, the plan has 16' % len(macros))
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macros[first][2], macros[second][2]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append('macros %s and %s overlap' % (first, second))

    # stacks: A west of B in each column, ch0 westmost, centred vertically
    middle = (core[1] + core[3]) / 2
    for channel in range(4):
        stack = {role: box for number_, role, box in macros.values() if number_ == channel}
        if len(stack) != 4:
            continue
        a_east = max(stack['qline'][2], stack['jline'][2])
        b_west = min(stack['pline'][0], stack['oline'][0])
        if a_east >= b_west:
            faults.append('channel %d: stack A is not west of stack B' % channel)
        if channel > 0:
            previous = [box for number_, role, box in macros.values() if number_ == channel - 1]
            if previous and min(box[0] for box in stack.values()) < max(box[2] for box in previous) - 1e-6:
                faults.append('channel %d lies west of channel %d' % (channel, channel - 1))
        for pair in (('qline', 'jline'), ('pline', 'oline')):
            low = min(stack[pair[0]][1], stack[pair[1]][1])
            high = max(stack[pair[0]][3], stack[pair[1]][3])
            if abs((low + high) / 2 - middle) > 1.5:
                faults.append('channel %d: stack %s is not centred vertically' % (channel, '/'.join(pair)))
            if stack[pair[0]][1] < stack[pair[1]][1]:
                faults.append('channel %d: %s is not above %s' % (channel, pair[0], pair[1]))
    if macros:
        notes.append('free bands north %.1f um and south %.1f um of the tallest stacks'
                     % (core[3] - max(m[2][3] for m in macros.values()), min(m[2][1] for m in macros.values()) - core[1]))

    # keep-out bands around the macros: no rows and no cells
    halo_x, halo_y = number('macro_halo_x'), number('macro_halo_y')
    keep_out = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for _, _, b in macros.values()]
    for row in placed.rows:
        for box in keep_out:
            if row[0] < box[2] - 1e-6 and box[0] < row[2] - 1e-6 and row[1] < box[3] - 1e-6 and box[1] < row[3] - 1e-6:
                faults.append('a row at (%.2f, %.2f) enters a macro keep-out band' % (row[0], row[1]))
                break
    intruders = 0
    for name, (master, location) in placed.components.items():
        if location is None or master not in sizes or name in macros:
            continue
        width, height = sizes[master][:2]
        x, y = location[1], location[2]
        for box in keep_out:
            if x < box[2] - 1e-6 and box[0] < x + width - 1e-6 and y < box[3] - 1e-6 and box[1] < y + height - 1e-6:
                intruders += 1
                break
    if intruders:
        faults.append('%d cells lie in macro keep-out bands' % intruders)

    # pins on their agreed edges, on the agreed layers
    if pin_counts.get('north') != pin_counts.get('south'):
        faults.append('the pin order gives north and south different slot counts')
    layers = {'north': settings['pin_layer_ns'], 'south': settings['pin_layer_ns'],
              'west': settings['pin_layer_ew'], 'east': settings['pin_layer_ew']}
    for port, edge in pin_sides.items():
        if port not in placed.pins:
            faults.append('pin %s is not placed' % port)
            continue
        layer, x, y = placed.pins[port]
        distance = {'north': abs(placed.die[3] - y), 'south': abs(y - placed.die[1]),
                    'west': abs(x - placed.die[0]), 'east': abs(placed.die[2] - x)}
        if min(distance, key=distance.get) != edge:
            faults.append('pin %s is not on the %s edge' % (port, edge))
        if layer != layers[edge]:
            faults.append('pin %s is on %s, not %s' % (port, layer, layers[edge]))
    for port in placed.pins:
        if port not in pin_sides and port not in ('VDD', 'VSS') and not port.startswith(('VDD.', 'VSS.')):
            faults.append('pin %s is missing from the pin order' % port)
    for bit in range(256):
        upper, lower = placed.pins.get('tx_in_data[%d]' % bit), placed.pins.get('tx_out_data[%d]' % bit)
        if upper and lower and abs(upper[1] - lower[1]) > 1e-6:
            faults.append('tx_in_data[%d] is not straight above tx_out_data[%d]' % (bit, bit))

    # routing layers of the flow
    order = ['M%d' % n for n in range(1, 10)]
    for low, high in (('min_routing_layer', 'max_routing_layer'),
                      ('min_clock_routing_layer', 'max_clock_routing_layer')):
        if order.index(settings[low]) < 0 or order.index(settings[high]) > order.index('M7'):
            faults.append('%s..%s leaves M1..M7' % (settings[low], settings[high]))
    if settings['max_routing_layer'] != 'M7':
        faults.append('signals end on %s, the plan has M7' % settings['max_routing_layer'])
    notes.append('signal layers %s..%s, clock layers %s..%s' % (
        settings['min_routing_layer'], settings['max_routing_layer'],
        settings['min_clock_routing_layer'], settings['max_clock_routing_layer']))

    faults += check_scan(placed, settings, notes)
    return faults, notes


SCAN_CHAINS = 16
SCAN_LONGEST = 700
BUFFER = re.compile(r'^(BUF|INV|CKINV|HB)')


def scan_loads(placed, net, depth=0):
    """Elements whose scan input a net reaches, through buffers and inverters that repair added:
    a scan flop's SI, or the mux ahead of a flop with a reset."""
    found = []
    for component, pin in placed.nets.get(net, []):
        if component == 'PIN':
            continue
        master = placed.components[component][0]
        if pin == 'SI' and master.startswith('SDF'):
            found.append(component)
        elif pin == 'A2' and component.endswith('_scan_mux'):
            found.append(component[:-len('_scan_mux')])
        elif pin == 'A' and BUFFER.match(master) and depth < 16:
            found += scan_loads(placed, placed.pin_net.get((component, 'Y')), depth + 1)
    return found


def reaches_port(placed, net, port, depth=0):
    for component, pin in placed.nets.get(net, []):
        if (component, pin) == ('PIN', port):
            return True
        if component != 'PIN' and pin == 'A' and BUFFER.match(placed.components[component][0]) \
                and depth < 16 and reaches_port(placed, placed.pin_net.get((component, 'Y')), port, depth + 1):
            return True
    return False


def walk_chain(placed, chain, seen=None):
    """Flops from scan_in[chain] on, whether the walk ended at scan_out[chain], and repeats."""
    seen = set() if seen is None else seen
    net = placed.pin_net.get(('PIN', 'scan_in[%d]' % chain))
    flops, repeats = [], []
    while net is not None:
        if reaches_port(placed, net, 'scan_out[%d]' % chain):
            return flops, True, repeats
        loads = scan_loads(placed, net)
        if len(loads) != 1:
            break
        if loads[0] in seen:
            repeats.append(loads[0])
            break
        seen.add(loads[0])
        flops.append(loads[0])
        net = placed.pin_net.get((loads[0], 'QN'))
    return flops, False, repeats


def check_scan(placed, settings, notes):
    """Follows each chain from scan_in to scan_out, holds it to its clock group and its length."""
    faults = []
    components = placed.components

    def driver(net):
        for component, pin in placed.nets.get(net, []):
            if component == 'PIN':
                continue
            master = components[component][0]
            if pin in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'):
                return component, master
        return None, None

    def clock_group(flop):
        net = placed.pin_net.get((flop, 'CLK'))
        for _ in range(64):
            if net is None:
                return 'unclocked'
            component, master = driver(net)
            if component is None:
                return 'port'
            if BUFFER.match(master):
                net = placed.pin_net.get((component, 'A'))
                continue
            gate = re.match(r'^u_gate([0-3])[./]', component)
            if gate:
                return 'channel' + gate.group(1)
            for pattern, group in ((r'^u_clock_mux[./]', 'core'), (r'^u_tx_test_mux[./]', 'transmit'),
                                   (r'^u_cfg_test_mux[./]', 'config')):
                if re.match(pattern, component):
                    return group
            return 'other:' + component
        return 'too deep'

    chain_group = {}
    for group, chains in settings['scan_chains'].items():
        for chain in chains:
            if chain in chain_group:
                faults.append('the settings give scan chain %d to %s and %s' % (chain, chain_group[chain], group))
            chain_group[chain] = group
    if sorted(chain_group) != list(range(SCAN_CHAINS)):
        faults.append('the settings assign scan chains %s, not 0 to %d'
                      % (' '.join(str(n) for n in sorted(chain_group)), SCAN_CHAINS - 1))
    scan_flops = {name for name, (master, _) in components.items() if master.startswith('SDF')}
    scan_flops |= {name[:-len('_scan_mux')] for name in components if name.endswith('_scan_mux')}
    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        flops, ended, repeats = walk_chain(placed, chain, seen)
        for flop in repeats:
            faults.append('scan chain %d runs into %s a second time' % (chain, flop))
        if not ended or not flops:
            faults.append('scan chain %d does not run from scan_in[%d] to scan_out[%d]' % (chain, chain, chain))
        if len(flops) > SCAN_LONGEST:
            faults.append('scan chain %d holds %d flops, more than %d' % (chain, len(flops), SCAN_LONGEST))
        groups = {clock_group(flop) for flop in flops}
        if chain in chain_group and groups != {chain_group[chain]}:
            faults.append('scan chain %d crosses clock groups %s, the plan has %s'
                          % (chain, sorted(groups), chain_group[chain]))
        lengths.append(len(flops))
    missing = scan_flops - seen
    if missing:
        faults.append('%d scan flops are in no chain, such as %s' % (len(missing), sorted(missing)[0]))
    notes.append('scan chains %d, lengths %s' % (len(lengths), ' '.join(str(n) for n in lengths)))
    return faults


# ======================================================================
# Main
# ======================================================================


def rotated_copy(path):
    """A copy of a DEF with one macro turned by 90 degrees."""
    text = open(path).read()
    match = re.search(r'(-\s+u_ch0\S*u_qline_ram\S*\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*\S+\s+\S+\s*\)\s+)(\S+)', text)
    if not match:
        sys.exit('check_floorplan: no macro to turn in %s' % path)
    handle, name = tempfile.mkstemp(suffix='.def')
    with os.fdopen(handle, 'w') as out:
        out.write(text[:match.start(2)] + 'W' + text[match.end(2):])
    return name


def join_chains(placed, first):
    """Runs chain first on into chain first + 1 and out at scan_out[first]: the first flop of
    the second chain moves onto the last QN net of the first, and the two scan outputs swap."""
    second = first + 1
    flops, ended, _ = walk_chain(placed, first)
    following, _, _ = walk_chain(placed, second)
    if not ended or not following:
        sys.exit('check_floorplan: scan chains %d and %d cannot be joined' % (first, second))
    tail = placed.pin_net[(flops[-1], 'QN')]
    head = placed.pin_net[(following[0], 'SI')]
    placed.nets[head].remove((following[0], 'SI'))
    placed.nets[tail].append((following[0], 'SI'))
    placed.pin_net[(following[0], 'SI')] = tail
    out_first, out_second = ('PIN', 'scan_out[%d]' % first), ('PIN', 'scan_out[%d]' % second)
    net_first, net_second = placed.pin_net[out_first], placed.pin_net[out_second]
    swap = {out_first: out_second, out_second: out_first}
    for net in (net_first, net_second):
        placed.nets[net] = [swap.get(term, term) for term in placed.nets[net]]
    placed.pin_net[out_first], placed.pin_net[out_second] = net_second, net_first
    return len(flops) + len(following)


def self_test(floorplan, placed_path, settings, pin_sides, pin_counts, sizes):
    """Bad inputs that must each raise their own fault: a turned macro, two chains joined into one
    too long, and a transmit and a core chain swapped in the settings."""
    cases = []
    bad = rotated_copy(placed_path)
    try:
        faults, _ = check(floorplan, Def(bad), settings, pin_sides, pin_counts, sizes)
    finally:
        os.remove(bad)
    cases.append(('a turned macro', 'rotated', faults))

    placed = Def(placed_path)
    faults = check_scan(placed, settings, [])
    if faults:
        print('check_floorplan: FAIL, the good layout has scan faults: %s' % faults[0])
        return 1
    first = settings['scan_chains']['config'][0]
    length = join_chains(placed, first)
    faults = check_scan(placed, settings, [])
    cases.append(('chains %d and %d joined (%d flops)' % (first, first + 1, length), 'more than', faults))

    transmit, core = settings['scan_chains']['transmit'][0], settings['scan_chains']['core'][0]
    swap = {transmit: core, core: transmit}
    swapped = dict(settings, scan_chains={group: [swap.get(chain, chain) for chain in chains]
                                          for group, chains in settings['scan_chains'].items()})
    faults = check_scan(Def(placed_path), swapped, [])
    cases.append(('chains %d and %d swapped in the settings' % (transmit, core), 'crosses clock groups', faults))

    status = 0
    for what, word, faults in cases:
        caught = [fault for fault in faults if word in fault]
        if caught:
            print('check_floorplan: %s is caught: %s' % (what, caught[0]))
        else:
            print('check_floorplan: FAIL, %s went unseen' % what)
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description='Holds the layout to its floorplan and scan targets.')
    parser.add_argument('--floorplan', required=True, help='DEF after the floorplan stage')
    parser.add_argument('--placed', required=True, help='DEF after placement')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--pin-order', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--self-test', action='store_true',
                        help='check bad copies of the layout and settings, each of which must fail')
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pin_sides, pin_counts = read_pin_order(arguments.pin_order)
    sizes = read_lef_sizes(arguments.lef_dir)
    floorplan = Def(arguments.floorplan)

    if arguments.self_test:
        return self_test(floorplan, arguments.placed, settings, pin_sides, pin_counts, sizes)

    faults, notes = check(floorplan, Def(arguments.placed), settings, pin_sides, pin_counts, sizes)
    for note in notes:
        print('check_floorplan: ' + note)
    for fault in faults:
        print('check_floorplan: FAULT ' + fault)
    print('check_floorplan: %s, %d faults' % ('FAIL' if faults else 'PASS', len(faults)))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
