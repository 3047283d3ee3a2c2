#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_liberty.py   Timing model against the block's own timing
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# Agreement asked of every compared figure
RELATIVE = 0.01
ABSOLUTE_PS = 1.0
MISSES_SHOWN = 20

# Port-level commands that the model's wrapper takes over from the block's SDC.
# Case analysis, exceptions and derates on inner cells stay behind, since the
# model holds their effect. The model's delay arcs carry no derate, so the
# design-wide derates go along, as the chip's own SDC sets them.
PORT_COMMANDS = ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_input_delay',
                 'set_output_delay', 'set_load', 'set_input_transition')


def wrapper_command(command):
    name = command.split()[0]
    return name in PORT_COMMANDS or (name == 'set_timing_derate' and '[get_' not in command)

# ======================================================================
# Readers
# ======================================================================


def sdc_commands(path):
    """The SDC's commands, continuation lines joined."""
    commands, current = [], ''
    for line in open(path):
        line = line.rstrip('\n')
        if line.lstrip().startswith('#') and not current:
            continue
        if line.endswith('\\'):
            current += line[:-1] + ' '
            continue
        current += line
        if current.strip():
            commands.append(current.strip())
        current = ''
    return commands


def port_constraints(commands):
    """Clock periods, and {(port, kind, side): (clock, delay)} of the port delays."""
    periods, delays = {}, {}
    for command in commands:
        words = command.split()
        if words[0] == 'create_clock':
            name = re.search(r'-name\s+(\S+)', command).group(1)
            periods[name] = float(re.search(r'-period\s+(\S+)', command).group(1))
        elif words[0] in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r'-clock\s+\[get_clocks\s+\{([^}]*)\}\]', command)
            port = re.search(r'\[get_ports\s+\{([^}]*)\}\]\s*$', command)
            if not clock or not port:
                raise ValueError('unparsed port delay: %s' % command)
            kind = 'input' if words[0] == 'set_input_delay' else 'output'
            sides = [side for side in ('max', 'min') if ' -%s' % side in command] or ['max', 'min']
            for side in sides:
                delays[(port.group(1), kind, side)] = (clock.group(1), float(words[1]))
    return periods, delays


def header_mode(path, pattern):
    """Mode that a generated file names in its first line."""
    with open(path) as handle:
        match = re.search(pattern, handle.readline())
    if not match:
        raise ValueError('%s names no mode in its first line' % path)
    return match.group(1)


def setup_uncertainties(commands):
    """{clock: setup uncertainty} of the SDC."""
    found = {}
    for command in commands:
        match = re.match(r'set_clock_uncertainty\s+-setup\s+(\S+)\s+(?:\[get_clocks\s+\{)?([^\s{}\[\]]+)', command)
        if match:
            found[match.group(2)] = float(match.group(1))
    return found


def netlist_ports(path, top):
    """Declarations of the top module's ports, as written in the netlist."""
    declarations, inside = [], False
    with open(path) as handle:
        for line in handle:
            if re.match(r'\s*module\s+%s\b' % re.escape(top), line):
                inside = True
            elif inside:
                match = re.match(r'\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;', line)
                if match:
                    declarations.append((match.group(1), (match.group(2) or '').strip(), match.group(3)))
                elif re.match(r'\s*(wire|[A-Za-z_]\w*\s+\S+\s*\(|endmodule)', line) and declarations:
                    break
    if not declarations:
        raise ValueError('%s: no ports of module %s' % (path, top))
    return declarations


def read_timing(path, with_power=True, reached=None):
    """Port slacks and loads, and the power. reached, if given, takes each clock's register count."""
    slacks, power = {}, None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'port' and len(fields) == 6:
            slacks[fields[1]] = (fields[2], number_or_none(fields[3]), number_or_none(fields[4]), float(fields[5]))
        elif fields[0] == 'power' and len(fields) == 5:
            power = [float(v) for v in fields[1:]]
        elif fields[0] == 'clock' and len(fields) == 3 and fields[2].isdigit():
            if reached is not None:
                reached[fields[1]] = int(fields[2])
        else:
            raise ValueError('%s:%d: unparsed line: %s' % (path, number, line.strip()))
    if with_power and power is None:
        raise ValueError('%s: no power line' % path)
    return slacks, power


def clock_insertions(path, ports):
    """{clock port: (min, max)} of the model's clock tree paths at the first slew, rising."""
    text = open(path).read()
    found = {}
    for port in ports:
        start = text.find('pin("%s") {' % port)
        if start < 0:
            continue
        end = min([at for at in (text.find('\n    pin(', start + 1), text.find('\n    bus(', start + 1)) if at > 0]
                  or [len(text)])
        group = text[start:end]
        values = {}
        for kind in ('min', 'max'):
            table = re.search(r'timing_type : %s_clock_tree_path;.*?cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)'
                              % kind, group, re.S)
            if table and 'clock : true' in group:
                values[kind] = float(table.group(1))
        if len(values) == 2:
            found[port] = (values['min'], values['max'])
    return found


def pins_with_arcs(path):
    """Names of the model's pins and buses that hold a timing group."""
    text = open(path).read()
    found = set()
    openings = list(re.finditer(r'\n\s*(pin|bus)\("([^"]+)"\)\s*\{', text))
    for number, opening in enumerate(openings):
        end = openings[number + 1].start() if number + 1 < len(openings) else len(text)
        if re.search(r'\btiming\(\)\s*\{', text[opening.end():end]):
            found.add(opening.group(2))
    return found


def bus_name(port):
    return re.sub(r'\[\d+\]$', '', port)


def number_or_none(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


# ======================================================================
# Runs of the timer
# ======================================================================


def run_timer(timer, script, environment, log, timeout):
    command = shlex.split(timer) + [script]
    with open(log, 'w') as handle:
        process = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=timeout)
    if process.returncode != 0 or not os.path.isfile(environment['CHECK_OUT']):
        raise RuntimeError('the timer stopped (exit %d), see %s' % (process.returncode, log))


def macro_added_power(limits, netlist):
    """The specification's power for each macro instance of the netlist, in watts."""
    with open(limits, 'rb') as handle:
        per_master = tomllib.load(handle).get('power', {}).get('macro_mw', {})
    total = 0.0
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in per_master:
                total += per_master[words[0]] * 1e-3
    return total


# ======================================================================
# Comparison
# ======================================================================


def compare(flat, model, periods, delays):
    """Rows (port, check, clock, flat, model, port time, allowed, verdict, rank in its bus) of every port check."""
    rows = []
    groups = {}
    for (port, kind, side), (clock, delay) in delays.items():
        if port not in flat or flat[port][1 if side == 'max' else 2] is None:
            continue
        groups.setdefault((kind, side, clock, bus_name(port)), []).append(
            (flat[port][1 if side == 'max' else 2], port, delay))
    for (kind, side, clock, bus), entries in sorted(groups.items()):
        for rank, (flat_slack, port, delay) in enumerate(sorted(entries)):
            model_slack = model.get(port, (None, None, None))[1 if side == 'max' else 2]
            period = periods.get(clock, 0.0)
            # the port's own time: setup or hold at an input, clock to output at an output
            own = period - delay - flat_slack if side == 'max' else flat_slack - delay
            allowed = max(ABSOLUTE_PS, RELATIVE * abs(own))
            good = model_slack is not None and abs(model_slack - flat_slack) <= allowed
            rows.append((port, '%s %s' % (kind, 'setup' if side == 'max' else 'hold'), clock,
                         flat_slack, model_slack, own, allowed, good, rank))
    return rows


def timed_apart(flat, model, delays):
    """Count of port checks timed in both, and those that block or model alone times."""
    both, apart = 0, []
    for (port, kind, side) in sorted(delays):
        index = 1 if side == 'max' else 2
        in_block = port in flat and flat[port][index] is not None
        in_model = port in model and model[port][index] is not None
        if in_block and in_model:
            both += 1
        elif in_block or in_model:
            apart.append('%s %s %s only in the %s' % (port, kind, 'setup' if side == 'max' else 'hold',
                                                     'block' if in_block else 'model'))
    return both, apart


def without_delay(flat, delays, clock_ports):
    """Inputs that are no clock source and have no port delay."""
    return sorted(port for port, fields in flat.items() if fields[0] == 'input' and port not in clock_ports
                  and not any((port, 'input', side) in delays for side in ('max', 'min')))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', required=True, help='Liberty model of the block')
    parser.add_argument('--netlist', required=True, help='final netlist of the block, for its ports')
    parser.add_argument('--database', required=True, help='routed database of the block')
    parser.add_argument('--top', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--libraries', required=True, help='file listing the corner\'s libraries')
    parser.add_argument('--sdc', required=True, help='the mode\'s SDC with plain port delays, without drivers')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--block-timer', required=True, help='command that times the routed database')
    parser.add_argument('--timer', default='sta -no_init -no_splash -exit', help='command that times the model')
    parser.add_argument('--ports', type=int, default=3, help='worst ports shown of each bus and check')
    parser.add_argument('--timeout', type=int, default=900)
    arguments = parser.parse_args()
    name = os.path.basename(arguments.model)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'port_timing.tcl')
    os.makedirs(arguments.out, exist_ok=True)

    try:
        for path in (arguments.model, arguments.netlist, arguments.database, arguments.spef, arguments.libraries,
                     arguments.sdc):
            if not os.path.isfile(path):
                raise ValueError('missing %s' % path)
        activity = read_settings(arguments.settings)['data_activity']

        # The grades of one mode share every delay and port check arc, so only the constraints tell
        # their models apart. A model is checked under its own mode's constraints alone.
        mode = header_mode(arguments.model, r'Timing model of \S+, mode (\S+) at ')
        constraints_mode = header_mode(arguments.sdc, r'^#\s+\S+\s+Mode (\S+) at ')
        if constraints_mode != mode:
            raise ValueError('a model of mode %s under the constraints of mode %s' % (mode, constraints_mode))
        commands = sdc_commands(arguments.sdc)
        periods, delays = port_constraints(commands)
        uncertainties = setup_uncertainties(commands)
        clock_sources = {re.search(r'-name\s+(\S+)', command).group(1):
                         re.findall(r'\[get_ports\s+\{([^}]*)\}\]', command)
                         for command in commands if command.startswith('create_clock')}
        clock_ports = sorted({port for ports in clock_sources.values() for port in ports})
        insertions = clock_insertions(arguments.model, clock_ports)
        arcs = pins_with_arcs(arguments.model)
        if not delays:
            raise ValueError('%s sets no port delays' % arguments.sdc)

        # the model in a wrapper of the block's ports, under the port constraints alone
        wrapper = os.path.join(arguments.out, 'model_top.v')
        ports = netlist_ports(arguments.netlist, arguments.top)
        with open(wrapper, 'w') as handle:
            handle.write('module model_top (%s);\n' % ', '.join(p[2] for p in ports))
            for direction, width, port in ports:
                handle.write('  %s %s%s;\n' % (direction, width + ' ' if width else '', port))
            handle.write('  %s u_model (%s);\nendmodule\n'
                         % (arguments.top, ', '.join('.%s(%s)' % (p[2], p[2]) for p in ports)))
        wrapper_sdc = os.path.join(arguments.out, 'model_top.sdc')
        with open(wrapper_sdc, 'w') as handle:
            for command in commands:
                if wrapper_command(command):
                    handle.write(command + '\n')
        model_list = os.path.join(arguments.out, 'model_libraries.txt')
        with open(model_list, 'w') as handle:
            handle.write(os.path.abspath(arguments.model) + '\n')

        flat_out = os.path.join(arguments.out, 'flat.txt')
        model_out = os.path.join(arguments.out, 'model.txt')
        for path in (flat_out, model_out):
            if os.path.exists(path):
                os.remove(path)
        run_timer(arguments.block_timer, script, {
            'CHECK_LIBRARIES': arguments.libraries, 'CHECK_DESIGN': arguments.database,
            'CHECK_TOP': arguments.top, 'CHECK_SPEF': arguments.spef, 'CHECK_SDC': arguments.sdc,
            'CHECK_ACTIVITY': activity, 'CHECK_OUT': flat_out},
            os.path.join(arguments.out, 'flat.log'), arguments.timeout)
        run_timer(arguments.timer, script, {
            'CHECK_LIBRARIES': model_list, 'CHECK_DESIGN': wrapper, 'CHECK_TOP': 'model_top',
            'CHECK_SPEF': '', 'CHECK_SDC': wrapper_sdc, 'CHECK_ACTIVITY': activity, 'CHECK_OUT': model_out},
            os.path.join(arguments.out, 'model.log'), arguments.timeout)
        reached = {}
        flat, flat_power = read_timing(flat_out, reached=reached)
        model, model_power = read_timing(model_out)
        added = macro_added_power(arguments.limits, arguments.netlist)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print('liberty FAIL: %s: %s' % (name, error))
        return 1

    # every port check is compared; the worst of each bus and every miss are shown
    rows = compare(flat, model, periods, delays)
    print('liberty: %s under the constraints of mode %s, clock period and setup uncertainty (ps): %s' % (
        name, mode, ', '.join('%s %.3f %s' % (clock, period, '-' if clock not in uncertainties
                                               else '%.3f' % uncertainties[clock])
                              for clock, period in sorted(periods.items()))))
    print('liberty: %s against the block with SPEF, the worst %d ports of each bus and the first %d misses (ps)'
          % (name, arguments.ports, MISSES_SHOWN))
    print('%-18s %-14s %-8s %10s %10s %10s %8s' % ('port', 'check', 'clock', 'block', 'model', 'own time', 'allowed'))
    shown_misses = 0
    for port, check, clock, flat_slack, model_slack, own, allowed, good, rank in rows:
        if rank < arguments.ports or (not good and shown_misses < MISSES_SHOWN):
            shown_misses += 0 if good else 1
            print('%-18s %-14s %-8s %10.2f %10s %10.2f %8.2f%s' % (
                port, check, clock, flat_slack, '-' if model_slack is None else '%.2f' % model_slack,
                own, allowed, '' if good else '   <- differs'))
    differences = [(abs(row[4] - row[3]), row[0], row[1]) for row in rows if row[4] is not None]
    if differences:
        print('liberty: largest difference %.2f ps, %s %s' % max(differences))

    # total power: the block at its Liberty power with the macros' added power, and the model
    block_total = flat_power[3] + added
    model_total = model_power[3]
    power_good = abs(model_total - block_total) <= RELATIVE * block_total
    print('liberty: power %.3f mW in the model, %.3f mW in the block (%.3f mW of it added to macros),'
          ' leakage %.4f against %.4f mW' % (model_total * 1e3, block_total * 1e3, added * 1e3,
                                            model_power[2] * 1e3, flat_power[2] * 1e3))

    # input capacitance: the model's pin against the block's port net, pins and wire
    loads = [(abs(model[port][3] - flat[port][3]), port, flat[port][3], model[port][3])
             for port in sorted(flat) if flat[port][0] == 'input' and port in model]
    load_misses = [entry for entry in loads if entry[0] > RELATIVE * entry[2] + 1e-4]
    worst = max(loads) if loads else (0.0, '-', 0.0, 0.0)
    print('liberty: %d input capacitances compared, worst %s %.4f fF in the model against %.4f fF'
          % (len(loads), worst[1], worst[3], worst[2]))

    # every port check of the block in the model, and no other
    both, apart = timed_apart(flat, model, delays)
    print('liberty: %d port checks timed in both, %d in one only%s' % (
        both, len(apart), ''.join('\n  %s' % entry for entry in apart[:MISSES_SHOWN])))

    # inputs without a port delay (bounds, case analysis, clocks of other modes) carry no arc
    bare = without_delay(flat, delays, clock_ports)
    least = {}
    for port in bare:
        slacks = [slack for slack in (least.get(bus_name(port)), flat[port][1]) if slack is not None]
        least[bus_name(port)] = min(slacks) if slacks else None
    print('liberty: inputs without a port delay, and their least setup slack in the block (ps): %s' % ', '.join(
        '%s %s' % (bus, '-' if slack is None else '%.1f' % slack) for bus, slack in sorted(least.items())))
    stray = sorted(pin for pin in arcs if pin in bare or (pin not in flat and any(bus_name(port) == pin
                                                                                for port in bare)))

    # clock pins: a tree path exactly where the clock reaches registers in the block
    print('liberty: clock insertion at the first slew, rising (ps): %s' % ', '.join(
        '%s %.1f to %.1f' % (port, low, high) for port, (low, high) in sorted(insertions.items())))
    idle = sorted(port for clock, ports in clock_sources.items() if reached.get(clock, 0) == 0 for port in ports)
    if idle:
        print('liberty: clocks that reach no register in this mode: %s' % ', '.join(idle))
    no_insertion = [port for port in clock_ports if port not in insertions and port not in idle]
    idle_insertion = [port for port in idle if port in insertions]
    unknown = sorted(clock for clock in clock_sources if clock not in reached)

    misses = [row for row in rows if not row[7]]
    kinds = {row[1] for row in rows}
    if unknown:
        print('liberty FAIL: %s: the block\'s timing gives no register count for %s' % (name, ', '.join(unknown)))
        return 1
    if no_insertion or idle_insertion:
        print('liberty FAIL: %s: clock pins without a clock tree path: %s; with one but no register: %s' % (
            name, ', '.join(no_insertion) or 'none', ', '.join(idle_insertion) or 'none'))
        return 1
    if stray:
        print('liberty FAIL: %s: arcs on inputs without a port delay: %s' % (name, ', '.join(stray)))
        return 1
    if apart:
        print('liberty FAIL: %s: %d port checks timed in one of block and model only: %s' % (
            name, len(apart), ', '.join(apart[:8]) + (' ...' if len(apart) > 8 else '')))
        return 1
    if len(kinds) < 4:
        print('liberty FAIL: %s: only %s compared' % (name, sorted(kinds)))
        return 1
    if not loads:
        print('liberty FAIL: %s: no input capacitance compared' % name)
        return 1
    if misses or load_misses or not power_good:
        buses = sorted({bus_name(row[0]) for row in misses})
        print('liberty FAIL: %s: %d of %d port figures differ%s, %d input capacitances differ%s' % (
            name, len(misses), len(rows), ' (%s)' % ', '.join(buses) if buses else '', len(load_misses),
            '' if power_good else ', and the power differs by more than 1%'))
        return 1
    print('liberty PASS: %s: %d port figures within 1%% or 1 ps, %d port checks in both, no arc on %d inputs'
          ' without a port delay, %d input capacitances and the power within 1%%'
          % (name, len(rows), both, len(bare), len(loads)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
