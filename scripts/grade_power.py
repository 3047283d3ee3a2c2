#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_power.py   Power and static IR drop estimate of the speed grade
# ----------------------------------------------------------------------

import argparse
import json
import sys

BASE_PERIOD_NS = 0.941176
GRADE_PERIOD_NS = 0.888889
IR_LIMIT_PCT = 3.0
FIGURES = ("power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv", "workload_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off report.json of the base grade")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            figures = json.load(file)["figures"]
        values = {name: float(figures[name]) for name in FIGURES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"grade power FAIL: {args.report}: {error!r}")
        return 1

    # Every power but leakage is taken to scale with the clock rate, the macros' too. Only the
    # core runs on clk_a, so this bounds the grade from above. The static drop follows the
    # supply current, which follows the power at the same supply.
    ratio = BASE_PERIOD_NS / GRADE_PERIOD_NS
    dynamic = values["power_mw"] - values["leakage_power_mw"]
    power = values["leakage_power_mw"] + dynamic * ratio
    drop_pct = values["ir_drop_pct"] * power / values["power_mw"]
    drop_mv = values["ir_drop_mv"] * power / values["power_mw"]

    print(f"base grade (sign-off): {values['power_mw']:.1f} mW, leakage {values['leakage_power_mw']:.2f} mW, "
          f"IR drop {values['ir_drop_pct']:.2f}% ({values['ir_drop_mv']:.1f} mV)")
    print(f"speed grade (estimate, dynamic power x {ratio:.4f}): {power:.1f} mW, "
          f"IR drop {drop_pct:.2f}% ({drop_mv:.1f} mV), limit {IR_LIMIT_PCT}% per rail")
    if drop_pct > IR_LIMIT_PCT:
        print(f"grade power FAIL: IR drop {drop_pct:.2f}% over {IR_LIMIT_PCT}%")
        return 1
    print("grade power PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
