# ------------------------------------------------------------------
# lms_demo.py   Sign-sign LMS convergence and product delay sweep
# ------------------------------------------------------------------
import argparse
import math
import sys
import time

import numpy

import plant
import zurna_model

W_TRUE = (600, -400, 300, 500)
FULL_SCALE = 30720


def make_codes(cycles, seed, frequency, amplitude, w_true=W_TRUE):
    samples = zurna_model.PHASES * cycles
    inputs = [amplitude * math.sin(2 * math.pi * frequency * n + 0.1) for n in range(samples)]
    jitter = plant.jitter_codes(samples, seed)
    levels = plant.quantize(inputs, jitter, w_true)
    return plant.codes_by_cycle(plant.quantizer_codes(levels)), plant.codes_by_cycle(jitter)


def effective_taps(taps):
    """Weight that product phase g receives over all taps: sum of w[(g + k) mod 4][k]."""
    phases = zurna_model.PHASES
    return [sum(taps[(g + k) % phases][k] for k in range(len(taps[0]))) for g in range(phases)]


def decibels(value):
    return 20 * math.log10(max(value, 1e-9) / FULL_SCALE)


def rms(values):
    values = numpy.asarray(values, dtype=float)
    return math.sqrt(float(numpy.mean(values * values)))


class Run:
    """One adaptive run with its figures of merit."""

    def __init__(self, codes, err_taps, pdelay, w_true=W_TRUE):
        q_codes, j_codes = codes
        result = zurna_model.Channel(err_taps=err_taps, pdelay=pdelay, adapt=True).run(q_codes, j_codes)
        self.w_true = numpy.array(w_true, dtype=float)
        self.output = numpy.array([value for _, value, _ in result.outputs if value is not None], dtype=float)

        # effective taps after every output sample
        trajectory = numpy.zeros((len(result.outputs), zurna_model.PHASES))
        updates = {cycle: taps for cycle, taps in result.tap_history}
        current = effective_taps([[0] * err_taps for _ in range(zurna_model.PHASES)])
        for m, (cycle, _, _) in enumerate(result.outputs):
            if cycle in updates:
                current = effective_taps(updates[cycle])
            trajectory[m] = current
        self.trajectory = trajectory
        self.final_taps = result.final_taps
        self.error = numpy.sqrt(numpy.mean((trajectory - self.w_true) ** 2, axis=1))

        quarter = len(trajectory) // 4
        self.settled = trajectory[-quarter:]
        self.mean_taps = self.settled.mean(axis=0)
        self.final_error = float(numpy.sqrt(numpy.mean((self.settled - self.w_true) ** 2)))
        self.bias = float(numpy.max(numpy.abs(self.mean_taps - self.w_true)))
        self.final_residual = rms(self.output[-quarter:])

        threshold = 0.2 * self.error[0]
        below = numpy.nonzero(self.error <= threshold)[0]
        self.converged = int(below[0]) if len(below) else None


def fixed_residual(codes, err_taps, taps, quarter):
    q_codes, j_codes = codes
    result = zurna_model.Channel(err_taps=err_taps, taps=taps).run(q_codes, j_codes)
    values = [value for _, value, _ in result.outputs if value is not None]
    return rms(values[-quarter:])


def print_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).rjust(width) for cell, width in zip(headers, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print(rule)


def taps_text(values):
    return " ".join(f"{value:+.0f}" for value in values)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sign-sign LMS convergence in the channel model")
    parser.add_argument("--cycles", type=int, default=60000, help="core cycles per run")
    parser.add_argument("--sweep-cycles", type=int, default=40000, help="core cycles per sweep point")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frequency", type=float, default=0.45,
                        help="input tone, fraction of the sample rate")
    parser.add_argument("--amplitude", type=float, default=6.0, help="input tone, levels")
    parser.add_argument("--no-sweep", action="store_true")
    arguments = parser.parse_args(argv)
    started = time.time()

    # product delay from the group delays
    phases = zurna_model.PHASES
    centre = phases * (len(zurna_model.H2) // 2) + len(zurna_model.H1) // 2 - (phases - 1)
    group = -(-centre // phases)
    print(f"Centre of the y(m) impulse response: sample 4*c_m - {centre}, in sample cycle c_m - {group}, "
          f"so G = {group} and PDELAY = G + {zurna_model.PIPELINE_TO_DECIMATOR} = "
          f"{group + zurna_model.PIPELINE_TO_DECIMATOR}")

    # convergence at the default product delay
    codes = make_codes(arguments.cycles, arguments.seed, arguments.frequency, arguments.amplitude)
    print(f"Plant: tone {arguments.amplitude:g} levels at {arguments.frequency:g} fs, "
          f"jitter codes uniform -32..31 (seed {arguments.seed}), w_true {list(W_TRUE)}, "
          f"{arguments.cycles} cycles ({arguments.cycles // 2} output samples)")
    print()
    rows = []
    trajectories = {}
    for err_taps in (1, 2):
        run = Run(codes, err_taps, 16)
        quarter = len(run.settled)
        ideal = fixed_residual(codes, err_taps, [[w] + [0] * (err_taps - 1) for w in W_TRUE], quarter)
        zero = fixed_residual(codes, err_taps, None, quarter)
        trajectories[err_taps] = run
        rows.append((err_taps, "-" if run.converged is None else run.converged,
                     taps_text(run.mean_taps), f"{run.bias:.0f}",
                     f"{run.final_error:.1f}", f"{zero:.1f} ({decibels(zero):.1f})",
                     f"{run.final_residual:.1f} ({decibels(run.final_residual):.1f})",
                     f"{ideal:.1f} ({decibels(ideal):.1f})"))
    print("Convergence at PDELAY 16 from zero taps (taps per product phase, summed over k):")
    print_table(("ERR_TAPS", "converged at", "settled taps", "bias", "rms error",
                 "y rms, zero taps (dBFS)", "y rms, adapted", "y rms, true taps"), rows)
    print()

    print("Tap trajectory, per product phase (ERR_TAPS 2: summed over k):")
    single, double = trajectories[1], trajectories[2]
    marks = [m for m in (0, 250, 500, 1000, 2000, 4000, 8000, 16000, len(single.trajectory) - 1)
             if m < len(single.trajectory)]
    print_table(("output sample", "ERR_TAPS 1 taps", "rms error", "ERR_TAPS 2 taps", "rms error"),
                [(m, taps_text(single.trajectory[m]), f"{single.error[m]:.1f}",
                  taps_text(double.trajectory[m]), f"{double.error[m]:.1f}") for m in marks])
    print("Final working taps w[f][k], ERR_TAPS 2:", double.final_taps)
    print()

    # input choice
    rows = []
    inputs = (("none", 0.0, 0.0), ("sine 3 levels at fs/1024", 1 / 1024, 3.0),
              (f"tone {arguments.amplitude:g} levels at {arguments.frequency:g} fs",
               arguments.frequency, arguments.amplitude))
    for label, frequency, amplitude in inputs:
        run = Run(make_codes(arguments.sweep_cycles, arguments.seed, frequency, amplitude), 2, 16)
        rows.append((label, "-" if run.converged is None else run.converged,
                     taps_text(run.mean_taps), f"{run.final_error:.1f}"))
    print(f"Plant input, ERR_TAPS 2, PDELAY 16, {arguments.sweep_cycles} cycles:")
    print_table(("input", "converged at", "settled taps", "rms error"), rows)
    print()

    # product delay sweep
    best = None
    if not arguments.no_sweep:
        sweep_codes = make_codes(arguments.sweep_cycles, arguments.seed + 1,
                                 arguments.frequency, arguments.amplitude)
        rows = []
        errors = {}
        for pdelay in range(12, 31):
            run = Run(sweep_codes, 2, pdelay)
            errors[pdelay] = run.final_error
            rows.append((pdelay, pdelay - zurna_model.PIPELINE_TO_DECIMATOR,
                         "-" if run.converged is None else run.converged,
                         taps_text(run.mean_taps), f"{run.final_error:.1f}",
                         f"{run.final_residual:.1f}", f"{decibels(run.final_residual):.2f}"))
        print(f"Product delay sweep, ERR_TAPS 2, {arguments.sweep_cycles} cycles, seed {arguments.seed + 1}:")
        print_table(("PDELAY", "G", "converged at", "settled taps", "rms error", "y rms", "dBFS"), rows)
        print()
        best = min(errors, key=errors.get)

        rows = []
        for seed in range(arguments.seed + 2, arguments.seed + 6):
            seed_codes = make_codes(arguments.sweep_cycles, seed, arguments.frequency, arguments.amplitude)
            cells = [seed]
            for pdelay in (15, 16, 17):
                run = Run(seed_codes, 2, pdelay)
                cells.append(f"{run.final_error:.1f} / {run.final_residual:.1f}")
            rows.append(cells)
        print("Rms tap error / y rms near the optimum, other jitter seeds:")
        print_table(("seed", "PDELAY 15", "PDELAY 16", "PDELAY 17"), rows)
        print()

    # verdict
    failures = [f"ERR_TAPS {err_taps} did not converge at PDELAY 16"
                for err_taps, run in trajectories.items() if run.converged is None]
    if best is not None and abs(best - 16) > 1:
        failures.append(f"lowest tap error at PDELAY {best}, not within one of 16")
    print(f"Elapsed {time.time() - started:.1f} s")
    for failure in failures:
        print("LMS FAIL: " + failure)
    if not failures:
        print("LMS PASS: converged at PDELAY 16" + ("" if best is None else f", best PDELAY {best}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
