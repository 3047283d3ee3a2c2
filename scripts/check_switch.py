#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_switch.py   Pulse widths and duty cycle of the switch runs
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

# clk_a half period, shortest pulse and distortion budget of each speed grade (ps). Each grade's
# shortest clk_a phase at the pin counts on its budget, so the budget is judged at both grades.
Grade = collections.namedtuple("Grade", "half_ps min_pulse_ps duty_budget_ps duty_judged")
GRADES = {
    "rate_a":      Grade(470.588, 470.0, 0.5,  True),
    "rate_a_fast": Grade(444.444, 444.0, 0.35, True),
}
NUMBER = r"([-+]?\d+\.\d+)"
FIGURES = {
    "delays": re.compile(r"^SWITCH delays (\S+)$"),
    "half": re.compile(rf"^SWITCH clk_a half period {NUMBER} ps$"),
    "requests": re.compile(r"^SWITCH requests (\d+), "),
    "duty_a": re.compile(rf"^SWITCH duty clk_a: high {NUMBER} to {NUMBER} ps \(\d+\), low {NUMBER} to {NUMBER} ps"),
    "duty_b": re.compile(rf"^SWITCH duty clk_b: high {NUMBER} to {NUMBER} ps \(\d+\), low {NUMBER} to {NUMBER} ps"),
    "delay": re.compile(rf"^SWITCH mux delay from clk_a: rise {NUMBER} ps, fall {NUMBER} ps$"),
    "shortest": re.compile(rf"^SWITCH shortest pulse {NUMBER} ps"),
    "levels": re.compile(rf"^SWITCH shortest high pulse {NUMBER} ps, shortest low pulse {NUMBER} ps$"),
    "kinds": re.compile(r"^SWITCH kinds: plain (\d+), reversed (\d+), stopped target restarted later (\d+), "
                        r"restarted around a reversal (\d+)$"),
    "resets": re.compile(r"^SWITCH resets during a switch: old clock at the output (\d+), no clock (\d+), "
                         r"new clock (\d+)$"),
}
# Logs written before the bench had a grade setting carry no half period and are of the base grade.
OPTIONAL = {"half"}
EXCUSED = re.compile(rf"^SWITCH excused from {NUMBER} to {NUMBER} ns: ")


UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def distortion(match):
    return max(abs(float(value)) for value in match.groups())


def glob(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def read_synchronizers(path, netlist):
    """Patterns of the listed stages, each with its crossing, or the reason the list is unusable."""
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            return None, f"{path}:{number}: no crossing given for {fields[0]}"
        entries.append((fields[0], glob(fields[0]), fields[1].strip()))
    if not entries:
        return None, f"{path}: no patterns"
    instances = []
    for line in pathlib.Path(netlist).read_text(errors="replace").splitlines():
        match = INSTANCE.match(line)
        if match:
            instances.append(match.group(1).lstrip("\\"))
    for text, pattern, _ in entries:
        if not any(pattern.fullmatch(instance) for instance in instances):
            return None, f"{path}: {text} matches no instance of {netlist}"
    return entries, None


def group(instance):
    """Instance name with indices and the netlist's register suffix taken out."""
    name = re.sub(r"\$.*", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^(u_ctrl|u_ch)\d", r"\1*", name)


def read_violations(log, args, entries, windows):
    """Violations of one run by kind, split into listed stages and the rest, or the reason they can't be read."""
    count = None
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        match = args.count_line.match(line)
        if match:
            count = match
    if count is None:
        return None, f"{log}: no count of timing-check violations"
    unit = re.fullmatch(r"(\d+)(fs|ps|ns)", count.group("unit"))
    if not unit:
        return None, f"{log}: time unit {count.group('unit')} not understood"
    tick_ns = int(unit.group(1)) * UNITS_NS[unit.group(2)]
    report = pathlib.Path(f"{log}.violations")
    if not report.is_file():
        return None, f"{report}: missing"
    lines = report.read_text(errors="replace").splitlines()
    if not lines or not args.violation_header.match(lines[0]):
        return None, f"{report}: no header line"
    result = {"listed": collections.Counter(), "outside": [], "excused": 0, "kinds": collections.Counter(),
              "instances": set(), "groups": collections.Counter()}
    prefix = args.scope + "."
    for number, line in enumerate(lines[1:], 2):
        match = args.violation_line.match(line)
        if not match or not match.group("instance").startswith(prefix):
            return None, f"{report}:{number}: violation line not understood: {line[:120]}"
        instance = match.group("instance")[len(prefix):]
        kind = match.group("check").lstrip("$")
        result["kinds"][kind] += 1
        result["instances"].add(instance)
        result["groups"][group(instance)] += 1
        time = int(match.group("time")) * tick_ns
        crossing = next((crossing for _, pattern, crossing in entries if pattern.fullmatch(instance)), None)
        if crossing:
            result["listed"][crossing] += 1
        elif any(start <= time <= end for start, end in windows):
            result["excused"] += 1
        else:
            result["outside"].append((time, instance, kind))
    total = int(count.group("violations"))
    if total != len(lines) - 1 or int(count.group("instances")) != len(result["instances"]):
        return None, (f"{report}: {len(lines) - 1} violations on {len(result['instances'])} instances, "
                      f"the count line gives {total} on {count.group('instances')}")
    return result, None


def read_run(log):
    """Figures of one run, or the reason it gives none."""
    status = pathlib.Path(f"{log}.status")
    if not pathlib.Path(log).is_file() or not status.is_file():
        return None, f"{log}: no log or exit status"
    code = status.read_text().strip()
    if code != "0":
        return None, f"{log}: {'time-out' if code == '124' else f'simulator exit {code}'}"
    lines = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines() if line.startswith("SWITCH ")]
    run = {"verdict": lines[-1].split()[1] if lines else None, "notes": [], "windows": []}
    for line in lines[:-1]:
        excused = EXCUSED.match(line)
        if excused:
            run["windows"].append((float(excused.group(1)), float(excused.group(2))))
            continue
        for key, pattern in FIGURES.items():
            match = pattern.match(line)
            if match:
                run[key] = match
                break
        else:
            run["notes"].append(line)
    missing = [key for key in FIGURES if key not in run and key not in OPTIONAL]
    if run["verdict"] not in ("PASS", "FAIL") or missing:
        return None, f"{log}: no verdict or no {', '.join(missing)}"
    return run, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="log of each run, beside LOG.status")
    parser.add_argument("--netlist", required=True, help="netlist that was simulated")
    parser.add_argument("--layout", required=True, help="layout the delays were written from")
    parser.add_argument("--grade", required=True, choices=GRADES, help="speed grade the bench ran at")
    parser.add_argument("--synchronizers", required=True,
                        help="stages whose timing checks may fail, instance patterns each with its crossing")
    parser.add_argument("--scope", required=True, help="hierarchy of the netlist in the testbench")
    parser.add_argument("--count-line", required=True, type=re.compile,
                        help="pattern of the simulator's count, with groups violations, instances and unit")
    parser.add_argument("--violation-header", required=True, type=re.compile,
                        help="pattern of the first line of LOG.violations")
    parser.add_argument("--violation-line", required=True, type=re.compile,
                        help="pattern of each further line of LOG.violations, with groups time, instance and check")
    args = parser.parse_args()

    entries, error = read_synchronizers(args.synchronizers, args.netlist)
    if error:
        print(f"switch FAIL: {error}")
        return 1

    grade = GRADES[args.grade]
    runs = []
    for log in args.logs:
        run, error = read_run(log)
        if not error:
            half = float(run["half"].group(1)) if "half" in run else GRADES["rate_a"].half_ps
            if abs(half - grade.half_ps) > 0.0005:
                error = f"{log}: clk_a half period {half:.4f} ps, the grade {args.grade} has {grade.half_ps} ps"
        if not error:
            run["checks"], error = read_violations(log, args, entries, run["windows"])
        if error:
            print(f"switch FAIL: {error}")
            return 1
        runs.append(run)

    # figures
    print(f"whole netlist {args.netlist} at gate level, with the SDF of {args.layout} at each corner")
    print(f"grade {args.grade}, clk_a half period {grade.half_ps} ps")
    print(f"{'delays':10} {'requests':>8} {'high ps':>10} {'low ps':>10} {'rise ps':>9} {'fall ps':>9} "
          f"{'dcd clk_a ps':>13} {'dcd clk_b ps':>13} {'run':>5}")
    for run in runs:
        print(f"{run['delays'].group(1):10} {run['requests'].group(1):>8} {float(run['levels'].group(1)):10.4f} "
              f"{float(run['levels'].group(2)):10.4f} "
              f"{float(run['delay'].group(1)):9.4f} {float(run['delay'].group(2)):9.4f} "
              f"{distortion(run['duty_a']):13.4f} {distortion(run['duty_b']):13.4f} {run['verdict']:>5}")
        for note in run["notes"][:8]:
            print(f"  {note}")

    # timing checks
    print(f"timing-check violations, against {len(entries)} synchronizer stage patterns of {args.synchronizers}")
    for run in runs:
        checks = run["checks"]
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(checks["kinds"].items()))
        print(f"{run['delays'].group(1):10} {sum(checks['kinds'].values()):6} on {len(checks['instances'])} instances "
              f"({kinds or 'none'}), {checks['excused']} while both enables were on "
              f"({len(run['windows'])} times), "
              f"{len(checks['outside'])} outside the list")
        for crossing, count in sorted(checks["listed"].items()):
            print(f"  {count:6}  {crossing}")
        for time, instance, kind in sorted(checks["outside"])[:5]:
            print(f"  outside: {kind} at {time:.3f} ns on {instance}")

    kinds = runs[0]["kinds"].groups()
    resets = runs[0]["resets"].groups()
    print(f"switches by kind: plain {kinds[0]}, reversed {kinds[1]}, stopped target restarted later {kinds[2]}, "
          f"restarted around a reversal {kinds[3]}")
    print(f"resets during a switch: old clock at the output {resets[0]}, no clock {resets[1]}, new clock {resets[2]}")
    if any(run["kinds"].groups() != kinds or run["resets"].groups() != resets for run in runs):
        print("  note: the counts differ between runs; the first run's are shown")

    # verdict on the pulse rule, and on the distortion where the grade judges it
    shortest = min(float(run["shortest"].group(1)) for run in runs)
    worst = max(runs, key=lambda run: distortion(run["duty_a"]))
    requests = min(int(run["requests"].group(1)) for run in runs)
    dcd = distortion(worst["duty_a"])
    over = dcd > grade.duty_budget_ps
    names = ", ".join(run["delays"].group(1) for run in runs)
    figure = (f"{args.grade}, {len(runs)} runs of {requests} or more switch requests ({names}), "
              f"shortest pulse {shortest:.4f} ps (limit {grade.min_pulse_ps:.0f}), clk_a duty-cycle distortion up to "
              f"{dcd:.4f} ps at {worst['delays'].group(1)} (budget {grade.duty_budget_ps}, "
              f"{'over' if over else 'within'}); netlist and delays of {args.layout}")
    outside = sum(len(run["checks"]["outside"]) for run in runs)
    violations = sum(sum(run["checks"]["kinds"].values()) for run in runs)
    figure += (f"; {violations} timing-check violations, "
               + (f"{outside} outside the synchronizer stages" if outside else "all on the synchronizer stages"))
    if (any(run["verdict"] != "PASS" for run in runs) or shortest < grade.min_pulse_ps or outside
            or (grade.duty_judged and over)):
        print(f"switch FAIL: {figure}")
        return 1
    print(f"switch PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
