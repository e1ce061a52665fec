#!/usr/bin/env python3
"""Run-time copies of the SRAM macro views under build/kit."""

import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def write(path, text):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    folder = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    for macro in MACROS:
        # The address and mask pins carry a 0.04 ns slew limit that no cell
        # can meet, and it stops repair at the slow corner. The copy drops
        # it, the SDC's design-wide limit holds those pins instead.
        name = macro + "_TT_1p8V_25C.lib"
        with open(os.path.join(folder, "lib", name)) as handle:
            text = handle.read()
        text, count = re.subn(r"^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*\n", "", text, flags=re.M)
        if count == 0:
            sys.exit("macro_views: no 0.04 ns slew limit in %s" % name)
        write(os.path.join(args.out, name), text)

        # The LEF states no antenna gate area, so the router would not
        # protect the macro inputs. The copy gives each input pin one.
        name = macro + ".lef"
        with open(os.path.join(folder, "lef", name)) as handle:
            text = handle.read()
        text, count = re.subn(r"^([ \t]*)DIRECTION INPUT ;[ \t]*\n",
                              r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;\n", text, flags=re.M)
        if count == 0:
            sys.exit("macro_views: no input pin in %s" % name)
        write(os.path.join(args.out, name), text)
        print("macro_views: %s" % macro)


if __name__ == "__main__":
    main()
