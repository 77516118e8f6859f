#!/usr/bin/env python3
"""A block's abstract LEF against its GDS.

Judges, with the platform's LEF/DEF layer map read at run time from its
KLayout technology file (<lefdef><layer-map>: 'M5 : 50/0', 'M5.PIN :
50/251', 'M5.LABEL : 50/2'):
  outline     the LEF's SIZE and FOREIGN origin against the GDS's DIEAREA
              shape and the top cell's extent
  pins        the same pin names, and for each pin and layer the union of
              the LEF's shapes equals the union of the GDS's pin shapes
              (LAYER.PIN) of that net, by the shapes' net-name property;
              a strap that the LEF gives as abutting segments matches
  labels      every pin has a text label (LAYER.LABEL) of its name inside
              one of its GDS pin shapes, and no label names another net
  supplies    the LEF's POWER and GROUND pins cover the same area as the
              GDS's pins of those nets, each LEF shape on drawn metal of
              the same net
  obstructions on each metal layer, the LEF's obstructions and pins cover
              every drawn GDS shape (all cells flattened); a via layer's
              shapes are covered on both of its metals; the LEF obstructs
              no metal layer that the GDS leaves empty
A LEF statement or a layer-map entry that it can't parse is a failure.
Layers that the map does not name (implants) are listed, not judged.

Reads: the LEF, the GDS, the technology file (.lyt). Runs in a Python
that has the klayout module ($PYTHON_EXE).
Writes: one line per judged item and a closing count; exit 1 on a miss.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Net names that the GDS writer stores as property 1 of each shape
NET_PROPERTY = 1
# Drawn shapes of a layer carry this suffix-free name in the map; pins and
# labels carry these suffixes
PIN_SUFFIX = ".PIN"
LABEL_SUFFIX = ".LABEL"
# Pin shapes listed per miss
SHOWN = 4


class Fault(Exception):
    """An input that can't be read or parsed."""


# ---------------------------------------------------------------------
# Layer map
# ---------------------------------------------------------------------

def layer_map(lyt):
    """{name: (layer, datatype)} from the .lyt's LEF/DEF reader options."""
    try:
        tree = ElementTree.parse(lyt)
    except (OSError, ElementTree.ParseError) as error:
        raise Fault(f"technology file {lyt} unreadable: {error}")
    node = tree.find("./reader-options/lefdef/layer-map")
    if node is None or not node.text:
        raise Fault(f"{lyt}: no <lefdef><layer-map>")
    found = re.fullmatch(r"\s*layer_map\((.*)\)\s*", node.text, re.S)
    if not found:
        raise Fault(f"{lyt}: unparsed layer map: {node.text[:60]}")
    mapping = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        parts = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parts:
            raise Fault(f"{lyt}: unparsed layer-map entry '{entry}'")
        mapping[parts.group(1)] = (int(parts.group(2)), int(parts.group(3)))
    if not mapping:
        raise Fault(f"{lyt}: empty layer map")
    return mapping


def metal_and_via_layers(mapping):
    """Routing metals M1.. and cut layers V1.. that the map names, in order."""
    metals = sorted((name for name in mapping if re.fullmatch(r"M\d+", name)), key=lambda n: int(n[1:]))
    vias = sorted((name for name in mapping if re.fullmatch(r"V\d+", name)), key=lambda n: int(n[1:]))
    return metals, vias


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

def lef_tokens(path):
    """Statements of a LEF file: lists of words, ';' ending each."""
    statements = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()
            statements.append((number, words))
    return statements


def parse_lef(path):
    """The one macro of an abstract LEF: size, origin, pins and obstructions."""
    macro = {"name": None, "size": None, "foreign": None, "pins": {}, "obs": {}}
    state = "top"
    pin = None
    layer = None
    for number, words in lef_tokens(path):
        head = words[0]
        where = f"{path}:{number}"
        if state == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if head == "UNITS":
                state = "units"
            elif head == "MACRO":
                macro["name"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Fault(f"{where}: unparsed statement {' '.join(words)}")
        elif state == "units":
            if head == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                state = "top"
            else:
                raise Fault(f"{where}: unparsed statement {' '.join(words)}")
        elif state == "macro":
            if head == "FOREIGN":
                macro["foreign"] = (float(words[2]), float(words[3])) if len(words) >= 5 else (0.0, 0.0)
            elif head == "CLASS":
                macro["class"] = words[1]
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif head == "OBS":
                state = "obs"
                layer = None
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise Fault(f"{where}: unparsed statement {' '.join(words)}")
        elif state == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "PORT":
                state = "port"
                layer = None
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise Fault(f"{where}: unparsed statement {' '.join(words)}")
        elif state in ("port", "obs"):
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT" and layer is not None and len(words) == 6:
                box = tuple(float(value) for value in words[1:5])
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif head == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
            else:
                raise Fault(f"{where}: unparsed statement {' '.join(words)}")
        else:
            raise Fault(f"{where}: statement after END LIBRARY")
    if state != "done" or macro["name"] is None or macro["size"] is None:
        raise Fault(f"{path}: no complete MACRO with SIZE, or no END LIBRARY")
    return macro


# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------

def to_dbu(layout, box):
    """A LEF rectangle in microns as a database box."""
    x1, y1, x2, y2 = (int(round(value / layout.dbu)) for value in box)
    return db.Box(x1, y1, x2, y2)


def net_of(shape):
    """The net-name property of a shape, or None."""
    value = shape.property(NET_PROPERTY)
    return None if value is None else str(value)


def gds_pins(layout, top, mapping, metals):
    """{(net, layer, box)} of pin shapes and {layer: [(text, point)]} of labels."""
    pins = set()
    unnamed = []
    labels = {}
    for metal in metals:
        for suffix in (PIN_SUFFIX, LABEL_SUFFIX):
            if metal + suffix not in mapping:
                raise Fault(f"the layer map has no {metal + suffix}")
        pin_index = layout.find_layer(*mapping[metal + PIN_SUFFIX])
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                if not shape.is_box():
                    unnamed.append(f"{metal}: non-rectangular pin shape {shape}")
                    continue
                net = net_of(shape)
                if net is None:
                    unnamed.append(f"{metal}: pin shape {shape.box} has no net name")
                    continue
                pins.add((net, metal, (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)))
        label_index = layout.find_layer(*mapping[metal + LABEL_SUFFIX])
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(metal, []).append((shape.text.string, shape.text.trans.disp))
    return pins, labels, unnamed


def drawn_region(layout, top, mapping, name):
    """Every drawn shape of a layer, all cells flattened, merged."""
    if name not in mapping:
        raise Fault(f"the layer map has no {name}")
    index = layout.find_layer(*mapping[name])
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def drawn_net_region(layout, top, mapping, name, net):
    """Top-level drawn shapes of a layer that carry a net's name."""
    index = layout.find_layer(*mapping[name])
    region = db.Region()
    if index is None:
        return region
    for shape in top.shapes(index).each():
        if net_of(shape) == net:
            region.insert(shape.polygon)
    region.merge()
    return region


# ---------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------

class Judge:
    """Prints one line per judged item and counts them."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"lef_gds_check: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def shown(items):
    """A few items of a list, for a detail."""
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def judge_outline(judge, layout, top, mapping, macro):
    """SIZE and origin against the DIEAREA shape and the cell's extent."""
    width, height = macro["size"]
    expected = to_dbu(layout, (0.0, 0.0, width, height))
    origin = macro.get("origin", (0.0, 0.0))
    judge.item(origin == (0.0, 0.0) and macro["foreign"] == (0.0, 0.0), "origin",
               f"ORIGIN {origin}, FOREIGN {macro['foreign']}, expected (0, 0)")
    index = layout.find_layer(*mapping["DIEAREA"]) if "DIEAREA" in mapping else None
    boxes = [shape.box for shape in top.shapes(index).each() if shape.is_box()] if index is not None else []
    judge.item(len(boxes) == 1 and boxes[0] == expected, "outline",
               f"LEF SIZE {width} by {height} um; GDS DIEAREA {shown([str(box) for box in boxes]) or 'none'}")
    extent = top.bbox()
    judge.item(expected.contains(extent.p1) and expected.contains(extent.p2), "extent",
               f"GDS top cell {top.name} spans {extent}, inside the outline")


def pin_regions(layout, macro, pins):
    """{(name, layer): (lef_region, gds_region)} of every pin and layer."""
    regions = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            entry = regions.setdefault((name, layer), (db.Region(), db.Region()))
            entry[0].insert(to_dbu(layout, box))
    for net, layer, box in pins:
        entry = regions.setdefault((net, layer), (db.Region(), db.Region()))
        entry[1].insert(db.Box(*box))
    for lef, gds in regions.values():
        lef.merge()
        gds.merge()
    return regions


def judge_pins(judge, layout, macro, pins, unnamed):
    """LEF pins against GDS pin shapes: the same names, and on each layer
    the same area (the union of each side's shapes, so that a strap the LEF
    gives as abutting segments matches the GDS's one shape)."""
    judge.item(not unnamed, "pin shapes named", f"{len(unnamed)} GDS pin shapes without a net name"
               + (f": {shown(unnamed)}" if unnamed else ""))
    lef_names = set(macro["pins"])
    gds_names = {net for net, _, _ in pins}
    judge.item(lef_names == gds_names, "pin names",
               f"LEF {len(lef_names)}, GDS {len(gds_names)}; only in LEF: {shown(lef_names - gds_names) or 'none'}; "
               f"only in GDS: {shown(gds_names - lef_names) or 'none'}")
    lef_shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    differing = []
    layers = {}
    for (name, layer), (lef, gds) in sorted(pin_regions(layout, macro, pins).items()):
        layers.setdefault(layer, set()).add(name)
        apart = lef ^ gds
        if not apart.is_empty():
            differing.append(f"{name} {layer} ({apart.area() * layout.dbu ** 2:.4f} um2 apart, "
                             f"LEF {lef.bbox()}, GDS {gds.bbox()})")
    judge.item(not differing, "pin shapes",
               f"LEF {lef_shapes} shapes, GDS {len(pins)} pin shapes, compared as the union per pin and layer "
               f"(database units of {layout.dbu} um); differing: {len(differing)}"
               f"{': ' + shown(differing) if differing else ''}")
    judge.item(bool(layers), "pin layers", "; ".join(f"{layer}: {len(names)} pins" for layer, names in sorted(layers.items())))


def judge_labels(judge, macro, pins, labels):
    """Each pin has a label of its name inside one of its shapes."""
    boxes = {}
    for net, layer, box in pins:
        boxes.setdefault((net, layer), []).append(db.Box(*box))
    unlabelled = []
    for name, pin in macro["pins"].items():
        found = False
        for layer in {layer for layer, _ in pin["shapes"]}:
            for text, point in labels.get(layer, []):
                if text == name and any(box.contains(point) for box in boxes.get((name, layer), [])):
                    found = True
        if not found:
            unlabelled.append(name)
    stray = sorted({text for layer in labels for text, _ in labels[layer]} - set(macro["pins"]))
    judge.item(not unlabelled and not stray, "labels",
               f"pins without a label inside a pin shape: {len(unlabelled)}{': ' + shown(unlabelled) if unlabelled else ''}; "
               f"labels of no LEF pin: {len(stray)}{': ' + shown(stray) if stray else ''}")


def judge_supplies(judge, layout, top, mapping, macro, pins):
    """POWER and GROUND pins: the same area in both, and every LEF shape on
    drawn metal of its net."""
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    listed = [f"{name} ({pin['use']}, {len(pin['shapes'])} shapes)" for name, pin in sorted(supplies.items())]
    judge.item(bool(supplies), "supply pins", ", ".join(listed) or "none in the LEF")
    regions = pin_regions(layout, macro, pins)
    for name, pin in sorted(supplies.items()):
        apart = db.Region()
        gds_count = sum(1 for net, _, _ in pins if net == name)
        floating = []
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            lef, gds = regions[(name, layer)]
            apart += lef ^ gds
            metal = drawn_net_region(layout, top, mapping, layer, name)
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer and not (db.Region(to_dbu(layout, box)) - metal).is_empty():
                    floating.append(f"{layer} {box}")
        judge.item(apart.is_empty() and not floating, f"supply {name}",
                   f"LEF {len(pin['shapes'])} shapes, GDS {gds_count} pin shapes, area apart "
                   f"{apart.area() * layout.dbu ** 2:.4f} um2; LEF shapes not on drawn {name} metal: {len(floating)}"
                   f"{': ' + shown(floating) if floating else ''}")


def judge_obstructions(judge, layout, top, mapping, macro, metals, vias):
    """Obstructions and pins cover every drawn shape of each metal and via."""
    cover = {}
    for metal in metals:
        region = db.Region()
        for box in macro["obs"].get(metal, []):
            region.insert(to_dbu(layout, box))
        for pin in macro["pins"].values():
            for layer, box in pin["shapes"]:
                if layer == metal:
                    region.insert(to_dbu(layout, box))
        region.merge()
        cover[metal] = region
    occupied = []
    for metal in metals:
        drawn = drawn_region(layout, top, mapping, metal)
        if drawn.is_empty():
            extra = metal in macro["obs"]
            judge.item(not extra, f"obstruction {metal}",
                       "GDS empty; " + ("the LEF obstructs it" if extra else "no obstruction"))
            continue
        occupied.append(metal)
        open_area = drawn - cover[metal]
        judge.item(open_area.is_empty() and metal in macro["obs"], f"obstruction {metal}",
                   f"{drawn.count()} drawn shapes; LEF obstruction {'present' if metal in macro['obs'] else 'absent'}; "
                   f"drawn area outside obstruction and pins {open_area.area() * layout.dbu ** 2:.4f} um2")
    for via in vias:
        number = int(via[1:])
        below, above = f"M{number}", f"M{number + 1}"
        if below not in cover or above not in cover:
            continue
        drawn = drawn_region(layout, top, mapping, via)
        if drawn.is_empty():
            continue
        open_below = drawn - cover[below]
        open_above = drawn - cover[above]
        judge.item(open_below.is_empty() and open_above.is_empty(), f"obstruction {via}",
                   f"{drawn.count()} drawn shapes; outside {below} cover {open_below.count()}, outside {above} cover {open_above.count()}")
    unmapped = sorted(layer for layer in macro["obs"] if layer not in mapping)
    if unmapped:
        print(f"lef_gds_check: note: LEF obstructions on layers the platform's map does not name, not judged: "
              f"{', '.join(unmapped)}")
    print(f"lef_gds_check: note: metal layers drawn in the GDS: {', '.join(occupied)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    args = parser.parse_args()
    judge = Judge()
    try:
        mapping = layer_map(args.lyt)
        metals, vias = metal_and_via_layers(mapping)
        if not metals:
            raise Fault(f"{args.lyt}: the layer map names no metal M1..")
        macro = parse_lef(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != macro["name"]:
            raise Fault(f"GDS top cells {[cell.name for cell in tops]}, expected the one {macro['name']}")
        top = tops[0]
        print(f"lef_gds_check: note: {args.lef} against {args.gds}, map of {args.lyt}: "
              f"{len(mapping)} entries, metals {metals[0]}..{metals[-1]}")
        pins, labels, unnamed = gds_pins(layout, top, mapping, metals)
        judge_outline(judge, layout, top, mapping, macro)
        judge_pins(judge, layout, macro, pins, unnamed)
        judge_labels(judge, macro, pins, labels)
        judge_supplies(judge, layout, top, mapping, macro, pins)
        judge_obstructions(judge, layout, top, mapping, macro, metals, vias)
    except (Fault, OSError, RuntimeError) as fault:
        judge.item(False, "input", str(fault))
    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
