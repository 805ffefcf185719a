# ----------------------------------------------------------------------------
# views_gds.py - hand-off GDS with pins on every kit datatype
# ----------------------------------------------------------------------------

import os

import pya

repo_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.path.join(repo_dir, os.environ.get("FLOW_BUILD", "build/flow"))
layer_map = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech", "sky130A.map")

final_gds = os.path.join(build_dir, "final", "final.gds")
view_gds = os.path.join(build_dir, "views", "fgs_tracker.gds")
pin_list = os.path.join(build_dir, "views", "work", "gds_pins.txt")

# ----------------------------------------------------------------------------
# Kit datatypes
# ----------------------------------------------------------------------------
# The kit's layer map gives, for each routing layer, the drawing datatype
# (the one that carries nets), the pin datatype and the label datatype.
metals = ["li1", "met1", "met2", "met3", "met4", "met5"]
datatypes = {metal: {} for metal in metals}
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 4:
            continue
        name, purposes, number, datatype = fields
        purposes = purposes.split(",")
        if name == "NAME":
            metal = purposes[0].split("/")[0]
            if metal in datatypes:
                datatypes[metal]["label"] = (int(number), int(datatype))
        elif name in datatypes:
            if "NET" in purposes:
                datatypes[name]["drawing"] = (int(number), int(datatype))
            elif purposes == ["LEFPIN", "PIN"]:
                datatypes[name]["pin"] = (int(number), int(datatype))
for metal, found in datatypes.items():
    if sorted(found) != ["drawing", "label", "pin"]:
        raise SystemExit("views_gds: %s lacks datatypes in %s: %s" % (metal, layer_map, found))

layout = pya.Layout()
layout.read(final_gds)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Pins and labels
# ----------------------------------------------------------------------------
# A pin shape that has no drawing metal under it is copied to the drawing
# datatype, or the top's wires can stop short of it. A pin without a name on
# the label datatype gets one at its centre, from a text on its pin datatype
# or else from the net name that the DEF reader keeps on the shape. The
# supply pins at the strap ends come with one label for each net only.
copied = 0
labelled = 0
pins = []
for metal in metals:
    pin_layer = layout.find_layer(*datatypes[metal]["pin"])
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(*datatypes[metal]["drawing"])
    label_layer = layout.layer(*datatypes[metal]["label"])

    pin_region = pya.Region(top.shapes(pin_layer))
    missing = pin_region - pya.Region(top.shapes(drawing_layer))
    copied += missing.count()
    top.shapes(drawing_layer).insert(missing)

    names = {}
    for layer in (label_layer, pin_layer):
        for shape in top.shapes(layer).each(pya.Shapes.STexts):
            names.setdefault(shape.text.position(), (layer, shape.text))

    for shape in top.shapes(pin_layer).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons):
        box = shape.bbox()
        inside = [(layer, text.string) for point, (layer, text) in names.items() if box.contains(point)]
        if inside:
            name = inside[0][1]
        elif shape.property(1) is not None:
            name = str(shape.property(1))
        else:
            raise SystemExit("views_gds: pin shape %s on %s has no name" % (box.to_dtype(layout.dbu), metal))
        if label_layer not in [layer for layer, text in inside]:
            top.shapes(label_layer).insert(pya.Text(name, box.center().x, box.center().y))
            labelled += 1
        area = box.to_dtype(layout.dbu)
        pins.append("%s %s %.3f %.3f %.3f %.3f" % (name, metal, area.left, area.bottom, area.right, area.top))

# Without time stamps, two builds of one layout give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(view_gds, save_options)

with open(pin_list, "w") as output:
    output.write("\n".join(sorted(pins)) + "\n")

print("views_gds: %s, %d pin shapes of %d ports, %d copied to drawing, %d labels added"
      % (view_gds, len(pins), len(set(pin.split()[0] for pin in pins)), copied, labelled))
