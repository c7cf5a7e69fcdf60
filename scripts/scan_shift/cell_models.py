"""Simulation models of the ASAP7 cells for every threshold voltage, from the kit's RVT models."""

import glob
import os
import re

MODEL_DIR = "verilog/stdcell"
LEF_DIR = "lef"
VT_TAGS = ("L", "R", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$")

# The kit's flops switch in the same time step as their clock, and a zero-delay
# clock tree or gate then lets a value run through two flops on one edge. Each
# flop output gets 100 ps, longer than any chain of zero-delay clock cells.
FLOP_OUTPUT = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
CLOCK_TO_OUTPUT_NS = 0.1


def kit_files(platform_dir):
    files = sorted(glob.glob(os.path.join(platform_dir, MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) != 5:
        raise SystemExit(f"expected the kit's five RVT model files in {os.path.join(platform_dir, MODEL_DIR)}, "
                         f"found {len(files)}")
    return files


def physical_cells(platform_dir):
    """Cells without logic (taps, fillers, decaps), from the RVT LEF."""
    lef = glob.glob(os.path.join(platform_dir, LEF_DIR, "asap7sc7p5t_28_R_1x_*.lef"))
    if len(lef) != 1:
        raise SystemExit(f"expected one RVT LEF in {os.path.join(platform_dir, LEF_DIR)}, found {len(lef)}")
    with open(lef[0]) as handle:
        names = re.findall(r"^MACRO (\S+)", handle.read(), re.M)
    return [name for name in names if PHYSICAL.match(name)]


def write_models(platform_dir, path):
    texts = []
    for name in kit_files(platform_dir):
        with open(name) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)
    text, count = FLOP_OUTPUT.subn(rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2);", text)
    if count == 0:
        raise SystemExit("no flop output found in the kit's models to delay")
    physical = physical_cells(platform_dir)
    with open(path, "w") as handle:
        for tag in VT_TAGS:
            handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{tag} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{tag}("))
            handle.write("\n`timescale 1ns/10ps\n")
            for name in physical:
                handle.write(f"module {name[:-1]}{tag};\nendmodule\n")
    return count
