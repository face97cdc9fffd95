#!/usr/bin/env python3
"""Write the ASAP7 cell models for gate-level simulation, in every threshold flavour."""

import argparse
import pathlib
import re

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform", type=pathlib.Path, help="the flow's asap7 platform folder")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = ""
    for name in MODEL_FILES:
        text += (args.platform / "verilog" / "stdcell" / name).read_text()

    # The kit's flops switch in zero time. A flop behind a clock gate or a tree
    # buffer sees its clock some deltas late, and an event-driven simulator can
    # then let it take the data that its neighbour has just launched. A 10 ps
    # clock-to-output delay keeps every capture ahead of every launch.
    text = re.sub(r"^(\s*buf)\s*\((QN?, int_fwire_IQN?\))", r"\1 #0.01 (\2", text, flags=re.M)

    # The kit describes its RVT cells only. The other flavours are the same logic.
    models = []
    for flavour in FLAVOURS:
        models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(models))


if __name__ == "__main__":
    main()
