#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_sim_log.py   Verdict of a testbench run from its log
# ----------------------------------------------------------------------

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name of the check")
    parser.add_argument("--token", required=True, help="first word of the testbench's own lines")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="file holding the simulator's exit status")
    parser.add_argument("--what", default="", help="what was simulated, for the verdict line")
    args = parser.parse_args()

    log = pathlib.Path(args.log)
    status = pathlib.Path(args.status)
    if not log.is_file() or not status.is_file():
        print(f"{args.name} FAIL: no log or exit status in {log.parent}")
        return 1
    code = status.read_text().strip()
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(args.token + " ")]
    for line in lines:
        if not line.startswith((f"{args.token} PASS", f"{args.token} FAIL")):
            print(line)
    suffix = f" ({args.what})" if args.what else ""

    # A time-out, a crash or a missing verdict fails, as does any failure line.
    if code != "0":
        reason = "time-out" if code == "124" else f"simulator exit {code}"
        print(f"{args.name} FAIL: {reason}, see {log}{suffix}")
        return 1
    failures = [line for line in lines if line.startswith(f"{args.token} FAIL")]
    passes = [line for line in lines if line.startswith(f"{args.token} PASS")]
    if failures:
        print(f"{args.name} FAIL: {failures[0][len(args.token) + 6:]}{suffix}")
        return 1
    if len(passes) != 1 or lines[-1] != passes[0]:
        print(f"{args.name} FAIL: no verdict at the end of {log}{suffix}")
        return 1
    print(f"{args.name} PASS: {passes[0][len(args.token) + 6:]}{suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
