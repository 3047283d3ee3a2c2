#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_models.py   Kit cell models for every flavour, for simulation
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL", "R")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop-delay-ns", type=float, default=0.0)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []

    # flavour copies
    for name in KIT_FILES:
        source = pathlib.Path(args.kit) / name
        if not source.is_file():
            sys.exit(f"cell_models: missing {source}")
        text = source.read_text()
        if "_ASAP7_75t_R" not in text or "`timescale" not in text:
            sys.exit(f"cell_models: {source} is not a model file of the kit")

        # Every model is put on a 1 fs grid, so that annotated delays keep their femtoseconds.
        text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1fs", text)

        # A flop output gets a small delay where asked, so that a zero-delay clock tree of
        # several levels cannot race the data of the next flop.
        if args.flop_delay_ns > 0:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({args.flop_delay_ns}) (\2, \3);",
                          text, flags=re.M)

        for flavour in FLAVOURS:
            target = out / name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)

    # physical cells
    target = out / "physical.v"
    with target.open("w") as stream:
        for flavour in FLAVOURS:
            for cell in PHYSICAL:
                stream.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    written.append(target)

    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell_models: {len(written)} files in {out}")


if __name__ == "__main__":
    main()
