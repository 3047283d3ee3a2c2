#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_sdc.py   Standalone SDC against the mode's own constraints
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import read_timing, run_timer, sdc_commands  # noqa: E402

ABSOLUTE_PS = 1.0


def reference_spreads(path):
    """{clock: largest late minus early arrival at its reference pins}, from the SDC's header."""
    arrivals = {}
    for line in open(path):
        match = re.match(r'#\s+(\S+)\s+(early|late)\s+(-?[0-9.]+)\s+(\S+)\s*$', line)
        if match:
            clock, side, value, pin = match.groups()
            arrivals.setdefault((clock, pin), {})[side] = float(value)
    spreads = {}
    for (clock, pin), sides in arrivals.items():
        if len(sides) == 2:
            spreads[clock] = max(spreads.get(clock, 0.0), sides['late'] - sides['early'])
    return spreads


def port_clocks(commands):
    """{port: clock} of the output delays, and the clock source ports."""
    clocks, sources = {}, set()
    for command in commands:
        if command.startswith('create_clock'):
            sources.update(re.findall(r'\[get_ports\s+\{([^}]*)\}\]', command))
        if command.startswith('set_output_delay'):
            clock = re.search(r'-clock\s+\[get_clocks\s+\{([^}]*)\}\]', command)
            port = re.search(r'\[get_ports\s+\{([^}]*)\}\]\s*$', command)
            if clock and port:
                clocks[port.group(1)] = clock.group(1)
    return clocks, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdc', required=True, help='standalone SDC')
    parser.add_argument('--mode-sdc', required=True, help='the mode\'s own SDC')
    parser.add_argument('--database', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--libraries', required=True, help='file listing the corner\'s libraries')
    parser.add_argument('--top', required=True)
    parser.add_argument('--timer', required=True, help='command that times the routed database')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=900)
    arguments = parser.parse_args()
    name = os.path.basename(arguments.sdc)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'port_timing.tcl')
    os.makedirs(arguments.out, exist_ok=True)

    try:
        for path in (arguments.sdc, arguments.mode_sdc, arguments.database, arguments.spef, arguments.libraries):
            if not os.path.isfile(path):
                raise ValueError('missing %s' % path)
        commands = sdc_commands(arguments.sdc)
        sourced = [command for command in commands if re.match(r'(source|package)\b', command)]
        if sourced or any('reference_pin' in command for command in commands):
            raise ValueError('it sources a script or keeps a reference pin')
        spreads = reference_spreads(arguments.sdc)
        outputs, clock_ports = port_clocks(commands)
        results = {}
        for label, sdc in (('own', arguments.mode_sdc), ('standalone', arguments.sdc)):
            out = os.path.join(arguments.out, label + '.txt')
            if os.path.exists(out):
                os.remove(out)
            run_timer(arguments.timer, script, {
                'CHECK_LIBRARIES': arguments.libraries, 'CHECK_DESIGN': arguments.database,
                'CHECK_TOP': arguments.top, 'CHECK_SPEF': arguments.spef, 'CHECK_SDC': os.path.abspath(sdc),
                'CHECK_OUT': out}, os.path.join(arguments.out, label + '.log'), arguments.timeout)
            results[label] = read_timing(out, with_power=False)[0]
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print('sdc FAIL: %s: %s' % (name, error))
        return 1

    # Inputs must agree. Outputs lose at most the reconvergence credit, which the
    # reference pin's spread of early and late arrival bounds, and never gain.
    # A clock port carries the worst of its domain's paths, and is left out.
    own, alone = results['own'], results['standalone']
    faults, compared = [], 0
    worst = {'input': (0.0, '-'), 'output': (0.0, '-')}
    for port in sorted(set(own) - clock_ports):
        direction = own[port][0]
        for index, check in ((1, 'setup'), (2, 'hold')):
            before = own[port][index]
            after = alone.get(port, (None, None, None))[index]
            if before is None and after is None:
                continue
            if before is None or after is None:
                faults.append('%s %s: constrained in only one of the two' % (port, check))
                continue
            compared += 1
            change = after - before
            if abs(change) > abs(worst[direction][0]):
                worst[direction] = (change, '%s %s' % (port, check))
            if direction == 'input' and abs(change) > ABSOLUTE_PS:
                faults.append('%s %s: slack %.2f ps, %.2f ps with its own constraints' % (port, check, after, before))
            elif direction == 'output':
                bound = spreads.get(outputs.get(port), 0.0)
                if change > ABSOLUTE_PS or -change > bound + ABSOLUTE_PS:
                    faults.append('%s %s: slack %.2f ps, %.2f ps with its own constraints, %.2f ps allowed below'
                                  % (port, check, after, before, bound))
    for direction, (change, where) in worst.items():
        print('sdc: %s: largest change of %s slack %.2f ps (%s)' % (name, direction, change, where))
    print('sdc: %s: reference spreads %s ps' % (name, ', '.join('%s %.2f' % item for item in sorted(spreads.items()))))
    for fault in faults[:20]:
        print('sdc: %s' % fault)
    if not compared:
        print('sdc FAIL: %s: no port slack compared' % name)
        return 1
    if faults:
        print('sdc FAIL: %s: %d of %d port slacks out of bounds' % (name, len(faults), compared))
        return 1
    print('sdc PASS: %s: %d port slacks, inputs equal, outputs no more than the reconvergence credit lower'
          % (name, compared))
    return 0


if __name__ == '__main__':
    sys.exit(main())
