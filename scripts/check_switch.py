#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_switch.py   Pulse widths and duty cycle of the switch runs
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MIN_PULSE_PS = 470.0
DUTY_BUDGET_PS = 0.5
NUMBER = r"([-+]?\d+\.\d+)"
FIGURES = {
    "delays": re.compile(r"^SWITCH delays (\S+)$"),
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


def distortion(match):
    return max(abs(float(value)) for value in match.groups())


def read_run(log):
    """Figures of one run, or the reason it gives none."""
    status = pathlib.Path(f"{log}.status")
    if not pathlib.Path(log).is_file() or not status.is_file():
        return None, f"{log}: no log or exit status"
    code = status.read_text().strip()
    if code != "0":
        return None, f"{log}: {'time-out' if code == '124' else f'simulator exit {code}'}"
    lines = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines() if line.startswith("SWITCH ")]
    run = {"verdict": lines[-1].split()[1] if lines else None, "notes": []}
    for line in lines[:-1]:
        for key, pattern in FIGURES.items():
            match = pattern.match(line)
            if match:
                run[key] = match
                break
        else:
            run["notes"].append(line)
    missing = [key for key in FIGURES if key not in run]
    if run["verdict"] not in ("PASS", "FAIL") or missing:
        return None, f"{log}: no verdict or no {', '.join(missing)}"
    return run, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="log of each run, beside LOG.status")
    parser.add_argument("--netlist", required=True, help="netlist that was simulated")
    parser.add_argument("--layout", required=True, help="layout the delays were written from")
    args = parser.parse_args()

    runs = []
    for log in args.logs:
        run, error = read_run(log)
        if error:
            print(f"switch FAIL: {error}")
            return 1
        runs.append(run)

    # figures
    print(f"whole netlist {args.netlist} at gate level, with the SDF of {args.layout} at each corner")
    print(f"{'delays':10} {'requests':>8} {'high ps':>10} {'low ps':>10} {'rise ps':>9} {'fall ps':>9} "
          f"{'dcd clk_a ps':>13} {'dcd clk_b ps':>13} {'run':>5}")
    for run in runs:
        print(f"{run['delays'].group(1):10} {run['requests'].group(1):>8} {float(run['levels'].group(1)):10.4f} "
              f"{float(run['levels'].group(2)):10.4f} "
              f"{float(run['delay'].group(1)):9.4f} {float(run['delay'].group(2)):9.4f} "
              f"{distortion(run['duty_a']):13.4f} {distortion(run['duty_b']):13.4f} {run['verdict']:>5}")
        for note in run["notes"][:5]:
            print(f"  {note}")

    kinds = runs[0]["kinds"].groups()
    resets = runs[0]["resets"].groups()
    print(f"switches by kind: plain {kinds[0]}, reversed {kinds[1]}, stopped target restarted later {kinds[2]}, "
          f"restarted around a reversal {kinds[3]}")
    print(f"resets during a switch: old clock at the output {resets[0]}, no clock {resets[1]}, new clock {resets[2]}")
    if any(run["kinds"].groups() != kinds or run["resets"].groups() != resets for run in runs):
        print("  note: the counts differ between runs; the first run's are shown")

    # verdict on the pulse rule; the distortion is reported against its budget
    shortest = min(float(run["shortest"].group(1)) for run in runs)
    worst = max(runs, key=lambda run: distortion(run["duty_a"]))
    requests = min(int(run["requests"].group(1)) for run in runs)
    dcd = distortion(worst["duty_a"])
    figure = (f"{len(runs)} runs of {requests} or more switch requests ({', '.join(run['delays'].group(1) for run in runs)}), "
              f"shortest pulse {shortest:.4f} ps (limit {MIN_PULSE_PS:.0f}), clk_a duty-cycle distortion up to "
              f"{dcd:.4f} ps at {worst['delays'].group(1)} (budget {DUTY_BUDGET_PS}, "
              f"{'over' if dcd > DUTY_BUDGET_PS else 'within'}); netlist and delays of {args.layout}")
    if any(run["verdict"] != "PASS" for run in runs) or shortest < MIN_PULSE_PS:
        print(f"switch FAIL: {figure}")
        return 1
    print(f"switch PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
