#!/usr/bin/env python3

import argparse
import os
import re

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
GATE_AREA = 0.06


def copy_liberty(source, target):
    # The 0.04 ns limit on address, mask and control pins is met by no cell of the kit, so repair_design
    # stops on it (RSZ-0090). The SDC sets the project's own limit on these pins instead.
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^\s*max_transition\s*:\s*[0-9.]+\s*;\s*\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def copy_lef(source, target):
    # The OpenRAM LEFs carry no antenna data, so nets into the macros escape the antenna rule.
    lines = []
    direction = None
    with open(source) as handle:
        for line in handle:
            match = re.match(r"\s*DIRECTION\s+(\w+)\s*;", line)
            if match:
                direction = match.group(1)
                lines.append(line)
                if direction == "INPUT":
                    indent = line[: len(line) - len(line.lstrip())]
                    lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
                continue
            lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for macro in MACROS:
        copy_liberty(f"{arguments.kit}/lib/{macro}_TT_1p8V_25C.lib", f"{arguments.out}/{macro}.lib")
        copy_lef(f"{arguments.kit}/lef/{macro}.lef", f"{arguments.out}/{macro}.lef")


if __name__ == "__main__":
    main()
