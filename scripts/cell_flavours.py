#!/usr/bin/env python3
# LVT and SLVT cell models for netlist simulation

import pathlib
import re
import sys

FLAVOURS = ("L", "SL")


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_flavours.py OUTPUT_FOLDER KIT_MODEL...")
    output = pathlib.Path(sys.argv[1])
    sources = [pathlib.Path(name) for name in sys.argv[2:]]
    output.mkdir(parents=True, exist_ok=True)

    # Take the modules of the RVT models, without the primitives they share
    # The kit gives Verilog for RVT alone. The flavours have the same logic
    # under other names, and the primitives stay in the RVT files, which the
    # simulation reads too.
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
    for flavour in FLAVOURS:
        text = []
        modules = 0
        for source in sources:
            body = primitive.sub("", source.read_text())
            body, count = re.subn(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", body)
            modules += len(re.findall(r"^\s*module\s", body, re.M))
            if not count:
                raise SystemExit(f"cell_flavours: no RVT cell name in {source}")
            text.append(f"// from {source.name}\n{body}")
        target = output / f"cells_{flavour}.v"
        target.write_text("\n".join(text))
        print(f"cell_flavours: {modules} modules of flavour {flavour} in {target}")


if __name__ == "__main__":
    main()
