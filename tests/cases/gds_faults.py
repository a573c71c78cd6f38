# Faulty copies of a GDS

import argparse
import os
import sys

import klayout.db as pya

# Gate drawing in the kit's layer map
GATE_LAYER = (7, 0)
SITE_WIDTH_UM = 0.054


def fail(message):
    print(f"gds fault: {message}", flush=True)
    sys.exit(1)


def plant_poly_shape(layout, top):
    """Add a gate-sized rectangle on the gate layer of the top cell, where no gate shape is."""
    index = layout.find_layer(*GATE_LAYER)
    if index is None:
        fail(f"no layer {GATE_LAYER[0]}/{GATE_LAYER[1]} in the input")
    width = round(0.018 / layout.dbu)
    height = round(0.1 / layout.dbu)
    step = round(0.009 / layout.dbu)
    outline = top.bbox()
    x = outline.center().x
    y = outline.center().y

    # Step right by 9 nm until the rectangle is clear of every gate shape by 1 nm or more
    # Gates sit on a 54 nm pitch, filler and decap cells included, so only the gaps between them are free.
    clearance = round(0.001 / layout.dbu)
    for _ in range(200):
        box = pya.Box(x, y, x + width, y + height)
        if top.begin_shapes_rec_touching(index, box.enlarged(clearance, clearance)).at_end():
            top.shapes(index).insert(box)
            print(f"added a {width * layout.dbu:.3f} x {height * layout.dbu:.3f} um rectangle on "
                  f"{GATE_LAYER[0]}/{GATE_LAYER[1]} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um", flush=True)
            return
        x += step
    fail("found no free place for the rectangle within 1.8 um right of the middle")


def plant_cell_moved(layout, top, name):
    """Move one named instance of the top cell right by a placement site."""
    for instance in top.each_inst():
        if instance.property(1) == name:
            shift = round(SITE_WIDTH_UM / layout.dbu)
            before = instance.trans.disp
            instance.transform(pya.Trans(pya.Vector(shift, 0)))
            print(f"moved {name} ({instance.cell.name}) from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
                  f"um right by {shift * layout.dbu:.3f} um", flush=True)
            return
    fail(f"no instance {name} under {top.name}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one base-layer fault.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", required=True, choices=["poly_shape", "cell_moved"])
    parser.add_argument("--top", default="shama_pfb")
    parser.add_argument("--instance", default="spare_g0_nand2_0", help="instance that cell_moved moves")
    arguments = parser.parse_args()

    # Read the layout
    if not os.access(arguments.input, os.R_OK):
        fail(f"cannot read {arguments.input}")
    print(f"reading {arguments.input}", flush=True)
    layout = pya.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.input} has no cell {arguments.top}")

    # Plant the fault
    if arguments.fault == "poly_shape":
        plant_poly_shape(layout, top)
    else:
        plant_cell_moved(layout, top, arguments.instance)

    # Write the copy
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
