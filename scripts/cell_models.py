#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description='Write simulation models of the ASAP7 cells in every threshold flavour. The kit ships Verilog models for the RVT cells only. The LVT and SLVT cells have the same functions, so their models are the RVT ones under the other suffix. Flop outputs get a 50 ps delay, because a zero-delay model loses bits when a clock tree lies between two flops of a scan chain.')
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"no cell models under {args.platform}/verilog/stdcell")

    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                if "altos_dff" in body:
                    body = re.sub(r"\bbuf \((QN?), ", r"buf #(0.05) (\1, ", body)
                modules[name] = body

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for flavour in ("R", "L", "SL"):
            for name, body in modules.items():
                if not name.endswith("_ASAP7_75t_R"):
                    continue
                renamed = body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace(
                    "_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
                out.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
        # physical cells have no function
        for flavour in ("R", "L", "SL"):
            for name in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
                         "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n\n")
    print(f"{len(modules)} cells in 3 flavours, {len(primitives)} primitives: {args.out}")


if __name__ == "__main__":
    main()
