"""Hand-off views read back against the GDS: LEF pins, grid and obstructions, and both netlists"""

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "pdct"
SRAM_PREFIX = "fakeram"
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
CELL_SUFFIX = "_ASAP7_75t_"
LOGIC_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []


def fail(message):
    failures.append(message)
    print(f"views: {message}")


def layer_map(lyt):
    """Layer names of the kit's stream map, as (layer, datatype) pairs."""
    layers = {}
    for text in ElementTree.parse(lyt).getroot().iter("layer-map"):
        for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text.text or ""):
            layers[name] = (int(number), int(datatype))
    if "M9.PIN" not in layers:
        sys.exit(f"views FAIL: no pin layers in the stream map of {lyt}")
    return layers


def read_lef(path):
    """The block's macro: size, pins with use and rectangles, and obstructions by layer."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": None, "direction": None, "rects": {}}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                target = macro["obstructions"] if in_obstruction else pin["rects"]
                target.setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
            elif words[0] == "END" and pin and words[1] == pin["name"]:
                pin = None
    return macro


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*box))
    return result.merged()


def module_ports(path):
    """Bit names and directions of the top module's ports, and its instances by master."""
    with open(path) as file:
        text = file.read()
    match = re.search(rf"module {TOP}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        return None, None
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, re.M):
        if master not in ("input", "output", "inout", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return ports, masters


def main():
    if len(sys.argv) != 6:
        sys.exit("views FAIL: usage: check_views.py STREAM_MAP_LYT GDS LEF NETLIST PHYSICAL_NETLIST")
    lyt, gds_path, lef_path, netlist_path, physical_path = sys.argv[1:6]
    layers = layer_map(lyt)

    # GDS
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"views FAIL: no cell {TOP} in {gds_path}")
    scale = round(1 / layout.dbu) / 1000

    def gds_region(name, recursive=True):
        index = layout.find_layer(*layers[name])
        if index is None:
            return db.Region()
        if recursive:
            return db.Region(top.begin_shapes_rec(index)).transformed(db.ICplxTrans(1 / scale)).merged()
        return db.Region(top.shapes(index)).transformed(db.ICplxTrans(1 / scale))

    def gds_labels(name):
        index = layout.find_layer(*layers[name])
        labels = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.position() * (1 / scale)
                    labels.append((shape.text.string, db.Point(round(point.x), round(point.y))))
        return labels

    die = gds_region("DIEAREA", recursive=False).bbox()
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(SRAM_PREFIX) or CELL_SUFFIX in name:
            placed[name] = placed.get(name, 0) + instance.size()
    srams = {name: count for name, count in placed.items() if name.startswith(SRAM_PREFIX)}
    empty_srams = sorted(name for name in srams if layout.cell(name).is_empty())
    physical = sum(count for name, count in placed.items() if name.startswith(PHYSICAL_PREFIXES))
    fillers = sum(count for name, count in placed.items() if name.startswith("FILLER"))
    empty_cells = sorted(cell.name for cell in layout.each_cell()
                         if cell.is_empty() and not cell.name.startswith(SRAM_PREFIX))
    print(f"views: GDS {TOP} {die.width() / 1000:.3f} x {die.height() / 1000:.3f} um, "
          f"{sum(placed.values())} instances, {fillers} fillers, {physical} physical-only, "
          f"{sum(srams.values())} SRAMs ({len(empty_srams)} of {len(srams)} masters without layout)")
    if not fillers:
        fail("the GDS has no filler cell")
    if empty_cells:
        fail(f"cells without layout other than the SRAM abstracts: {' '.join(empty_cells[:5])}")

    # LEF outline
    macro = read_lef(lef_path)
    size = macro["size"]
    if size is None or (round(size[0] * 1000), round(size[1] * 1000)) != (die.width(), die.height()) or die.left or die.bottom:
        fail(f"LEF size {size} is not the GDS die {die}")
    outline = db.Region(die)

    # Signal pins: each LEF rectangle is the GDS pin shape under the label of the same name
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    labelled = {}
    for layer in LOGIC_LAYERS + ["M8", "M9"]:
        shapes = gds_region(f"{layer}.PIN", recursive=False)
        for text, point in gds_labels(f"{layer}.LABEL"):
            under = [polygon.bbox() for polygon in shapes.each() if polygon.bbox().contains(point)]
            labelled.setdefault(text, []).extend((layer, box) for box in under)
    for name, pin in signal_pins.items():
        drawn = sorted((layer, db.Box(*box)) for layer, boxes in pin["rects"].items() for box in boxes)
        found = sorted(labelled.pop(name, []))
        if not found:
            fail(f"pin {name} has no label in the GDS")
        elif [(layer, str(box)) for layer, box in drawn] != [(layer, str(box)) for layer, box in found]:
            fail(f"pin {name} is {drawn[0][1]} on {drawn[0][0]} in the LEF, {found[0][1]} on {found[0][0]} in the GDS")
    for name in labelled:
        if name not in macro["pins"]:
            fail(f"GDS pin {name} is not in the LEF")

    # Supply pins: the M9 straps, each net's pins under its own label
    supply_pins = {name: region(pin["rects"].get("M9", [])) for name, pin in macro["pins"].items()
                   if pin["use"] in ("POWER", "GROUND")}
    if sorted(supply_pins) != ["VDD", "VSS"]:
        fail(f"supply pins are {sorted(supply_pins)}, not VDD and VSS")
    lef_straps = db.Region()
    for pins in supply_pins.values():
        lef_straps += pins
    gds_straps = gds_region("M9")
    if not (gds_straps ^ lef_straps.merged()).is_empty():
        fail("the LEF's M9 supply pins are not the GDS's M9 straps")
    for text, point in gds_labels("M9.LABEL"):
        if text in supply_pins and not supply_pins[text].interacting(db.Region(db.Box(point, point).enlarged(1))).count():
            fail(f"the GDS label {text} lies outside the LEF's {text} pins")
    straps = {name: pins.count() for name, pins in supply_pins.items()}

    # Obstructions: M1 to M7 over the whole outline, M8 exactly over the grid's M8, nothing on M9
    obstructions = macro["obstructions"]
    for layer in LOGIC_LAYERS:
        if not (outline - region(obstructions.get(layer, []))).is_empty():
            fail(f"{layer} is not obstructed over the whole outline")
    grid = gds_region("M8")
    if grid.is_empty():
        fail("the GDS has no M8 grid")
    elif not (grid ^ region(obstructions.get("M8", []))).is_empty():
        fail("the M8 obstructions are not the GDS's M8 grid")
    if obstructions.get("M9"):
        fail("M9 is obstructed over the supply pins")
    for layer in LOGIC_LAYERS:
        if not (gds_region(layer) - outline).is_empty():
            fail(f"{layer} shapes of the GDS lie outside the outline")

    # Netlists: the ports are the LEF's signal pins; only the physical one holds fill and taps
    lef_ports = {name: pin["direction"].lower() for name, pin in signal_pins.items()}
    counts = {}
    for label, path in (("netlist", netlist_path), ("physical netlist", physical_path)):
        ports, masters = module_ports(path)
        if ports is None:
            fail(f"the {label} {path} has no module {TOP}")
            continue
        supplies = {name for name in ports if name in ("VDD", "VSS")}
        signal_ports = {name: direction for name, direction in ports.items() if name not in supplies}
        if signal_ports != lef_ports:
            extra = sorted(set(signal_ports) - set(lef_ports))[:3]
            missing = sorted(set(lef_ports) - set(signal_ports))[:3]
            fail(f"the {label}'s ports differ from the LEF's pins (extra {extra}, missing {missing})")
        sram_count = sum(count for name, count in masters.items() if name.startswith(SRAM_PREFIX))
        if sram_count != sum(srams.values()):
            fail(f"the {label} has {sram_count} SRAMs, the GDS {sum(srams.values())}")
        counts[label] = (sum(masters.values()),
                         sum(count for name, count in masters.items() if name.startswith(PHYSICAL_PREFIXES)))
    if "netlist" in counts and counts["netlist"][1]:
        fail(f"the netlist holds {counts['netlist'][1]} filler, tap or decap cells")
    if "physical netlist" in counts:
        if counts["physical netlist"][1] != physical:
            fail(f"the physical netlist holds {counts['physical netlist'][1]} physical-only cells, the GDS {physical}")
        if counts["physical netlist"][0] != sum(placed.values()):
            fail(f"the physical netlist holds {counts['physical netlist'][0]} instances, the GDS {sum(placed.values())}")

    print(f"views: LEF {len(signal_pins)} signal pins at their GDS shapes, supply pins VDD {straps.get('VDD', 0)} "
          f"and VSS {straps.get('VSS', 0)} M9 straps, {len(obstructions.get('M8', []))} M8 obstructions")
    for label, (instances, physical_count) in counts.items():
        print(f"views: {label} {instances} instances, {physical_count} physical-only")
    if failures:
        print(f"views FAIL: {len(failures)} findings")
        sys.exit(1)
    print("views PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"views FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
