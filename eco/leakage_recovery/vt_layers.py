# Osoyoos-ME threshold-voltage layers of the kit's LVT, RVT and SLVT twins
import collections
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "R", "SL"]
pairs = [("L", "R"), ("L", "SL"), ("R", "SL")]
suffix = "_ASAP7_75t_"
faults = []


def fail(message):
    sys.exit(f"vt_layers: {message}")


def fault(message):
    faults.append(message)
    print(f"FAULT {message}")


def kit_file(*parts):
    path = os.path.join(platform, *parts)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def strip_strings(line):
    return re.sub(r'"(?:[^"\\]|\\.)*"', '""', line)


# Deck: layers, conditional sections and rules
deck_path = kit_file("drc", "asap7.lydrc")
deck_text = ElementTree.parse(deck_path).getroot().findtext("text")
if not deck_text:
    fail(f"no DRC text in {deck_path}")

with open(deck_path) as text:
    text_line = next((number for number, line in enumerate(text, 1) if "<text>" in line), 1)

deck_layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
               re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck_text, re.M)}
layer_names = {number: name for name, number in deck_layers.items()}
vt_names = sorted(name for name in deck_layers if name.endswith("vt"))
if not {"lvt", "slvt"} <= set(vt_names):
    fail(f"the deck reads no lvt or slvt layer (found {', '.join(deck_layers)})")
switches = dict(re.findall(r"^([A-Z_]+)\s*=\s*(true|false)\s*$", deck_text, re.M))

sources = {name: {name} for name in deck_layers}
rules = []
nesting = []
for number, line in enumerate(deck_text.splitlines(), 1):
    code = strip_strings(line).split("#", 1)[0]
    if not code.strip():
        continue
    disabled = bool(nesting) and nesting[-1]

    # Assignments and block variables carry the layers they are made of
    references = set()
    for word in re.findall(r"\w+", code):
        references |= sources.get(word, set())
    assignment = re.match(r"^\s*\(?\s*([\w\s,]+?)\s*\)?\s*=(?![=~])(.*)$", code)
    if assignment:
        for target in re.findall(r"\w+", assignment.group(1)):
            sources[target] = set(references)
    for collection, variable in re.findall(r"(\w+)\.each\s+do\s*\|(\w+)\|", code):
        sources[variable] = set(sources.get(collection, set()))

    output = re.search(r"\.output\(", line)
    if output:
        literals = re.findall(r'"([^"]*)"', line[output.end():])
        if not literals:
            fail(f"{deck_path}:{text_line + number - 1}: rule without a name")
        name = re.sub(r"#\{[^}]*\}", "*", literals[0].strip() or literals[-1]).split(":")[0].strip()
        expression = line[:output.start()].strip()
        methods = set(re.findall(r"\.(\w+)", strip_strings(expression)))
        rules.append({"name": name, "line": text_line + number - 1, "layers": references, "enabled": not disabled,
                      "methods": methods, "expression": expression})

    # Ruby blocks, with a section under a false switch left out
    opener = re.match(r"^\s*(if|unless|def|class|while|until|case|begin)\b\s*(\S*)", code)
    if opener or re.search(r"\bdo\s*(\|[^|]*\|)?\s*$", code):
        switched_off = bool(opener) and opener.group(1) == "if" and switches.get(opener.group(2)) == "false"
        nesting.append(disabled or switched_off)
    elif re.match(r"^\s*end\b", code):
        if not nesting:
            fail(f"{deck_path}:{text_line + number - 1}: unbalanced end")
        nesting.pop()
if nesting:
    fail(f"{deck_path}: {len(nesting)} blocks left open")
if not rules:
    fail(f"no rule found in {deck_path}")

# Technology LEF: implant layers and their rules
tech_lef = kit_file("lef", "asap7_tech_1x_201209.lef")
tech_layers = {}
with open(tech_lef) as text:
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text.read(), re.M | re.S):
        statements = [" ".join(part.split()) for part in body.split(";") if part.strip()]
        kind = next((part.split()[1] for part in statements if part.startswith("TYPE ")), None)
        tech_layers[name] = {"type": kind, "statements": [part for part in statements if not part.startswith("TYPE ")]}
implants = sorted(name for name, layer in tech_layers.items() if layer["type"] == "IMPLANT")
if not implants:
    fail(f"no IMPLANT layer in {tech_lef}")
implant_flavor = {}
for name in implants:
    match = re.fullmatch(r"(S?L|R)VT([NP])", name)
    if not match:
        fail(f"implant layer {name} of {tech_lef} names no flavor")
    implant_flavor[name] = (match.group(1), match.group(2))

# Boundary layer from the platform's layer map
with open(kit_file("KLayout", "asap7.lyt")) as text:
    match = re.search(r"BOUNDARY\s*:\s*(\d+)/(\d+)", text.read())
if not match:
    fail("asap7.lyt maps no BOUNDARY layer")
boundary_layer = (int(match.group(1)), int(match.group(2)))
layer_names.setdefault(boundary_layer, "prBoundary")


def layer_label(number):
    name = layer_names.get(number)
    return f"{name} {number[0]}/{number[1]}" if name else f"{number[0]}/{number[1]}"


vt_layers = {deck_layers[name] for name in vt_names}

# Cell LEF views
def lef_tokens(path):
    words, lines = [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            for word in re.findall(r"[^\s;]+|;", line.split("#", 1)[0]):
                words.append(word)
                lines.append(number)
    return words, lines


def read_lef(path):
    words, lines = lef_tokens(path)
    position = 0

    def stop(message):
        fail(f"{path}:{lines[min(position, len(lines) - 1)]}: {message}")

    def statement():
        nonlocal position
        try:
            end = words.index(";", position)
        except ValueError:
            stop("statement without ;")
        found = words[position:end]
        position = end + 1
        return found

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            stop(f"expected {word}")
        position += 1

    def microns(values):
        try:
            return tuple(round(float(value) * 10000) for value in values)
        except ValueError:
            stop(f"not a number in {' '.join(values)}")

    def geometry():
        nonlocal position
        shapes = []
        layer = None
        while True:
            if position >= len(words):
                stop("geometry without END")
            word = words[position]
            if word == "END":
                position += 1
                return sorted(shapes)
            if word == "LAYER":
                layer = statement()[1]
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    stop(f"{word} before LAYER")
                shapes.append((layer, word, microns(statement()[1:])))
            else:
                stop(f"unknown geometry statement {word}")

    macros = {}
    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "SITE":
            name = words[position + 1]
            position = words.index("END", position)
            expect("END")
            expect(name)
        elif word == "END" and words[position + 1:position + 2] == ["LIBRARY"]:
            position += 2
        elif word == "MACRO":
            name = words[position + 1]
            position += 2
            macro = {"pins": {}, "obs": []}
            while words[position] != "END":
                key = words[position]
                if key in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
                    macro[key.lower()] = statement()[1:]
                elif key == "PIN":
                    pin_name = words[position + 1]
                    position += 2
                    pin = {"ports": []}
                    while words[position] != "END":
                        if words[position] in ("DIRECTION", "USE", "SHAPE"):
                            pin[words[position].lower()] = statement()[1:]
                        elif words[position] == "PORT":
                            position += 1
                            pin["ports"].append(geometry())
                        else:
                            stop(f"unknown pin statement {words[position]}")
                    expect("END")
                    expect(pin_name)
                    macro["pins"][pin_name] = pin
                elif key == "OBS":
                    position += 1
                    macro["obs"] += geometry()
                else:
                    stop(f"unknown macro statement {key}")
            expect("END")
            expect(name)
            macros[name] = macro
        else:
            stop(f"unknown statement {word}")
    return macros


lef_cells = {}
for tag in flavors:
    path = kit_file("lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
    cells = {}
    for name, macro in read_lef(path).items():
        base, _, found = name.rpartition(suffix)
        if found != tag:
            fault(f"LEF {tag}: {name} is not of flavor {tag}")
            continue
        if macro.get("foreign", [None])[0] != name:
            fault(f"LEF {name}: FOREIGN names {macro.get('foreign')}")
        macro["foreign"] = macro.get("foreign", [None])[1:]
        if "size" not in macro or len(macro["size"]) != 3 or macro["size"][1] != "BY":
            fault(f"LEF {name}: no SIZE w BY h")
            continue
        macro["size"] = (round(float(macro["size"][0]) * 10000), round(float(macro["size"][2]) * 10000))
        macro["implant"] = sorted(shape for shape in macro["obs"] if shape[0] in implant_flavor)
        macro["obs"] = sorted(shape for shape in macro["obs"] if shape[0] not in implant_flavor)
        cells[base] = macro
    lef_cells[tag] = cells

# Cell layouts
layouts = {}
gds_cells = {}
for tag in flavors:
    layout = db.Layout()
    layout.read(kit_file("gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
    layouts[tag] = layout
    cells = {}
    for cell in layout.each_cell():
        base, _, found = cell.name.rpartition(suffix)
        if found != tag:
            fault(f"GDS {tag}: {cell.name} is not of flavor {tag}")
            continue
        if cell.child_cells():
            fail(f"GDS {cell.name} has child cells, which this comparison does not follow")
        polygons = {}
        labels = collections.Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            number = (info.layer, info.datatype)
            region = db.Region(cell.shapes(index))
            region.merge()
            if not region.is_empty():
                polygons[number] = region
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels[(number, text.string, str(text.trans), text.size, text.font,
                        int(text.halign), int(text.valign))] += 1
        cells[base] = {"polygons": polygons, "labels": labels, "cell": cell}
    gds_cells[tag] = cells
dbu = layouts["L"].dbu
if any(layout.dbu != dbu for layout in layouts.values()):
    fail("the three cell layouts have different database units")
nm = dbu * 1000

names = set(gds_cells["L"])
for tag in flavors:
    for view, cells in (("GDS", gds_cells[tag]), ("LEF", lef_cells[tag])):
        if set(cells) != names:
            fault(f"{view} {tag}: cells without a twin: {', '.join(sorted(set(cells) ^ names)[:8])}")
names &= set.intersection(*(set(gds_cells[tag]) for tag in flavors), *(set(lef_cells[tag]) for tag in flavors))
if not names:
    fail("no cell has all three flavors")

# Layout twins
# Every kind that is checked gets a row in the table, also where no pair differs.
differences = collections.defaultdict(collections.Counter)
for kind in ["GDS pin labels", "LEF SIZE", "LEF class, origin, site or symmetry", "LEF pin names or directions",
             "LEF pin shapes", "LEF obstructions", "LEF implant shapes"]:
    differences[kind]
examples = {}
changed_layers = set()


def note(kind, pair, name):
    differences[kind][pair] += 1
    examples.setdefault(kind, f"{name} ({pair[0]}/{pair[1]})")


for a, b in pairs:
    for name in sorted(names):
        first, second = gds_cells[a][name], gds_cells[b][name]
        for number in sorted(set(first["polygons"]) | set(second["polygons"])):
            empty = db.Region()
            if not (first["polygons"].get(number, empty) ^ second["polygons"].get(number, empty)).is_empty():
                note(f"GDS layer {layer_label(number)}", (a, b), name)
                changed_layers.add(number)
        if set(first["labels"]) != set(second["labels"]):
            note("GDS pin labels", (a, b), name)
        elif first["labels"] != second["labels"]:
            note("GDS repeated pin labels", (a, b), name)

# Vt shapes against the cell's boundary and LEF SIZE
extents = collections.Counter()
partial = {}
widths = {}
for tag in flavors:
    for name in sorted(names):
        entry = gds_cells[tag][name]
        boundary = entry["polygons"].get(boundary_layer)
        if boundary is None or boundary.count() != 1 or not boundary[0].is_box():
            fault(f"GDS {name}{suffix}{tag}: the boundary is not one rectangle")
            continue
        box = boundary.bbox()
        width, height = lef_cells[tag][name]["size"]
        size_box = db.Box(0, 0, round(width / 10000 / dbu), round(height / 10000 / dbu))
        if box != size_box:
            fault(f"GDS {name}{suffix}{tag}: boundary {box} is not the LEF SIZE {size_box}")
        widths.setdefault(name, box.width())
        drawn = [number for number in vt_layers if number in entry["polygons"]]
        if not drawn:
            extents[(tag, "no Vt layer")] += 1
        for number in drawn:
            region = entry["polygons"][number]
            outside = region - db.Region(box) + (region - db.Region(size_box))
            if not outside.is_empty():
                fault(f"GDS {name}{suffix}{tag}: {layer_label(number)} reaches {outside.bbox()} outside the cell")
                extents[(tag, f"{layer_label(number)} outside the cell")] += 1
            elif (region ^ db.Region(box)).is_empty():
                extents[(tag, f"{layer_label(number)} equal to the boundary")] += 1
            else:
                extents[(tag, f"{layer_label(number)} inside, part of the boundary")] += 1
                partial.setdefault((tag, number), f"{name}: {region.bbox()} in {box}")

# Implant obstructions against SIZE
covered = collections.Counter()
for tag in flavors:
    for name in sorted(names):
        macro = lef_cells[tag][name]
        size_box = db.Box(0, 0, *macro["size"])
        implant = db.Region()
        for layer, kind, values in macro["implant"]:
            if implant_flavor[layer][0] != tag:
                fault(f"LEF {name}{suffix}{tag}: implant {layer} of another flavor")
            implant.insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
                           if kind == "POLYGON" else db.Box(*values))
        if not (implant - db.Region(size_box)).is_empty():
            fault(f"LEF {name}{suffix}{tag}: implant obstructions reach outside SIZE")
        if (implant ^ db.Region(size_box)).is_empty():
            covered[tag] += 1


# LEF twins
def neutral(shapes):
    return sorted((implant_flavor[layer][1], kind, values) for layer, kind, values in shapes)


for a, b in pairs:
    for name in sorted(names):
        first, second = lef_cells[a][name], lef_cells[b][name]
        if first["size"] != second["size"]:
            note("LEF SIZE", (a, b), name)
        if any(first.get(key) != second.get(key) for key in ("class", "origin", "foreign", "symmetry", "site")):
            note("LEF class, origin, site or symmetry", (a, b), name)
        directions = {pin: (entry.get("direction"), entry.get("use"), entry.get("shape"))
                      for pin, entry in first["pins"].items()}
        if directions != {pin: (entry.get("direction"), entry.get("use"), entry.get("shape"))
                          for pin, entry in second["pins"].items()}:
            note("LEF pin names or directions", (a, b), name)
        elif any(sorted(first["pins"][pin]["ports"]) != sorted(second["pins"][pin]["ports"]) for pin in directions):
            note("LEF pin shapes", (a, b), name)
        if first["obs"] != second["obs"]:
            note("LEF obstructions", (a, b), name)
        if {layer for layer, _, _ in first["implant"]} != {layer for layer, _, _ in second["implant"]}:
            note("LEF implant layer names", (a, b), name)
        if neutral(first["implant"]) != neutral(second["implant"]):
            note("LEF implant shapes", (a, b), name)
allowed = {f"GDS layer {layer_label(number)}" for number in vt_layers}
allowed |= {"GDS repeated pin labels", "LEF implant layer names", "LEF implant shapes"}

# Neighbours on the deck
# Every cell sits between two cells of the other flavor in both rows of a block, and the
# upper row is mirrored onto the lower one as placed rows are, so flavors also meet across
# the row edge. Each block's markers must be those of the LVT block, shifted.
blocks = [("L", "L"), ("L", "R"), ("SL", "R"), ("L", "SL")]
pitch = round(100 / dbu)
combined = db.Layout()
combined.dbu = dbu
for tag in flavors:
    combined.read(kit_file("gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
top = combined.create_cell("VT_NEIGHBOURS")
ordered = sorted(names)
height = max(gds_cells["L"][name]["polygons"][boundary_layer].bbox().height() for name in ordered)
for row, (first, second) in enumerate(blocks):
    x = 0
    for index, name in enumerate(ordered):
        lower = combined.cell(f"{name}{suffix}{(first, second)[index % 2]}")
        upper = combined.cell(f"{name}{suffix}{(second, first)[index % 2]}")
        top.insert(db.CellInstArray(lower.cell_index(), db.Trans(x, row * pitch)))
        top.insert(db.CellInstArray(upper.cell_index(), db.Trans(db.Trans.M0, x, row * pitch + 2 * height)))
        x += widths[name]
top.flatten(True)
flat = db.Layout()
flat.dbu = dbu
flat.create_cell(top.name).copy_tree(top)

work = sys.argv[1] if len(sys.argv) > 1 else None
scratch = None
if work is None:
    scratch = tempfile.TemporaryDirectory(prefix="vt_layers_")
    work = scratch.name
work = os.path.abspath(work)
os.makedirs(work, exist_ok=True)
rows_gds = os.path.join(work, "vt_neighbours.gds")
rows_report = os.path.join(work, "vt_neighbours.lyrdb")
rows_log = os.path.join(work, "vt_neighbours.log")
flat.write(rows_gds)

# The deck asks for 8 threads; the copy run here asks for 2, so that it can run beside a build.
with open(deck_path) as text:
    deck_copy, count = re.subn(r"threads\(\d+\)", "threads(2)", text.read())
if count != 1:
    fail(f"expected one threads() call in {deck_path}, found {count}")
deck_run = os.path.join(work, "vt_neighbours.lydrc")
with open(deck_run, "w") as text:
    text.write(deck_copy)
if os.path.exists(rows_report):
    os.remove(rows_report)
started = time.time()
with open(rows_log, "w") as log:
    status = subprocess.run(["klayout", "-b", "-r", deck_run, "-rd", f"in_gds={rows_gds}",
                             "-rd", f"report_file={rows_report}"], stdout=log, stderr=subprocess.STDOUT).returncode
deck_seconds = time.time() - started

# KLayout exits with 0 after an error in the deck, so its log is read too.
with open(rows_log) as log:
    errors = [line.strip() for line in log if line.startswith("ERROR")]
if status != 0 or errors or not os.path.isfile(rows_report):
    fail(f"the deck failed on the neighbour blocks (exit {status}, {errors[:1]}), see {rows_log}")

report = rdb.ReportDatabase("")
report.load(rows_report)
categories = {category.rdb_id(): category.name() for category in report.each_category()}
markers = collections.defaultdict(collections.Counter)
for item in report.each_item():
    category = categories[item.category_id()]
    for value in item.each_value():
        if value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_edge():
            box = value.edge().bbox()
        elif value.is_box():
            box = value.box()
        else:
            fail(f"marker of an unknown kind in {category}: {value}")
        block = round(box.center().y / (pitch * dbu))
        if not 0 <= block < len(blocks):
            fail(f"marker of {category} at {box} lies in no block")
        shift = block * pitch
        markers[block][(category, round(box.left / dbu), round(box.bottom / dbu) - shift,
                        round(box.right / dbu), round(box.top / dbu) - shift)] += 1
overlap_rules = [name for name in categories.values() if name.startswith("VT.AUX.2")]
if not overlap_rules:
    fail(f"VT.AUX.2 is not among the report's categories in {rows_report}")
block_changes = {}
for block in range(1, len(blocks)):
    moved = (markers[block] - markers[0]) + (markers[0] - markers[block])
    changed = sorted({key[0].split(" : ")[0][:40] for key in moved})
    block_changes[block] = changed
    if changed:
        fault(f"deck: block {'/'.join(blocks[block])} has other markers than the LVT block in {', '.join(changed)}")
overlaps = sum(count for block in markers.values() for key, count in block.items() if key[0] in overlap_rules)
if overlaps:
    fault(f"deck: {overlaps} VT.AUX.2 markers on the neighbour blocks")

# Report
print(f"kit: {platform}")
print(f"deck: {os.path.basename(deck_path)}, {len(rules)} rules; Vt layers "
      + ", ".join(f"{name} {deck_layers[name][0]}/{deck_layers[name][1]}" for name in vt_names)
      + "; no RVT layer")
reached = [rule for rule in rules
           if {deck_layers[name] for name in rule["layers"] if name in deck_layers} & (changed_layers | vt_layers)]
dimensional = {"width", "space", "separation", "notch", "isolated", "enclosing", "enclosed", "overlap", "sized",
               "size", "with_area", "without_area", "with_length", "without_length", "drc", "ongrid"}
for rule in reached:
    state = "on" if rule["enabled"] else "off, under a false switch"
    measures = sorted(rule["methods"] & dimensional)
    layers = sorted(rule["layers"])
    if len(layers) > 6:
        layers = [f"{len(layers)} layers"] + [name for name in layers if name in vt_names]
    print(f"  {rule['name']} (line {rule['line']}, {state}) on {', '.join(layers)}")
    print(f"    {rule['expression'][:100]}")
    print(f"    measures {', '.join(measures) if measures else 'no width, space, enclosure or area'}")
measured_vt = [rule["name"] for rule in reached if rule["enabled"] and rule["methods"] & dimensional
               and rule["layers"] & set(vt_names)]
print(f"  width, space or enclosure rules on a Vt layer: {', '.join(measured_vt) if measured_vt else 'none'}")
wells = {"nwell", "nselect", "pselect"}
well_rules = [rule for rule in rules if rule["enabled"] and rule["layers"] & wells]
alike = not {deck_layers[name] for name in wells} & changed_layers
print(f"  {len(well_rules)} rules on nwell, nselect or pselect, layers "
      + ("alike in every twin" if alike else "that differ between twins"))
unread = sorted(changed_layers - set(deck_layers.values()))
if unread:
    print(f"  layers that differ between twins and that the deck does not read: "
          + ", ".join(layer_label(number) for number in unread))

implant_rules = {name: tech_layers[name]["statements"] for name in implants if tech_layers[name]["statements"]}
print(f"tech LEF: implant layers {' '.join(implants)}; "
      + ("no rule beyond TYPE IMPLANT" if not implant_rules else
         "; ".join(f"{name}: {', '.join(statements)}" for name, statements in implant_rules.items())))

print(f"cells: {len(names)} names in each of {', '.join(flavors)}, database unit {nm:g} nm")
for tag in flavors:
    drawn = [f"{count} {kind}" for (flavor, kind), count in sorted(extents.items()) if flavor == tag]
    print(f"  {tag}: {'; '.join(drawn)}")
for tag in flavors:
    print(f"  {tag} LEF: {covered[tag]} of {len(names)} cells with implant obstructions covering SIZE exactly")
for (tag, number), text in sorted(partial.items()):
    print(f"    e.g. {tag} {layer_label(number)}: {text}")
narrowest = min(widths.values())
logic = {name: width for name, width in widths.items()
         if lef_cells["L"][name]["class"][:2] not in (["CORE", "SPACER"], ["CORE", "WELLTAP"])}
narrow_logic = min(logic.values())
print(f"  narrowest cell {narrowest * nm:g} nm: "
      + ", ".join(sorted(name for name, width in widths.items() if width == narrowest)))
print(f"  narrowest logic cell {narrow_logic * nm:g} nm: "
      + ", ".join(sorted(name for name, width in logic.items() if width == narrow_logic)))

print("twin pairs that differ, by what ('!' marks a difference outside the Vt layers,")
print("implant names and shapes, and repeated labels)")
print(f"  {'':40}" + "".join(f"{a + '/' + b:>7}" for a, b in pairs))
for kind in sorted(differences):
    mark = "!" if kind not in allowed and kind in examples else " "
    print(f"{mark} {kind:40}" + "".join(f"{differences[kind][pair]:>7}" for pair in pairs))
for kind in sorted(examples):
    print(f"  {kind}: first {examples[kind]}")
    if kind not in allowed:
        fault(f"{kind} differ between twins, first {examples[kind]}")
repeats = {tag: sum(max(gds_cells[tag][name]["labels"].values(), default=0) > 1 for name in names) for tag in flavors}
if any(repeats.values()):
    print("  repeated labels, the same text at the same place, in "
          + ", ".join(f"{count} {tag}" for tag, count in repeats.items()) + " cells; the label sets are equal")

print(f"deck on neighbour blocks: {len(ordered)} cells a row, two mirrored rows a block, "
      f"{deck_seconds:.0f} s at 2 threads")
for block, (first, second) in enumerate(blocks):
    total = sum(markers[block].values())
    if block == 0:
        print(f"  {first}/{second}: {total} markers of {len({key[0] for key in markers[0]})} rules, the kit's own")
    else:
        changed = block_changes[block]
        print(f"  {first}/{second}: {total} markers, "
              + (f"other than LVT in {', '.join(changed)}" if changed else "the same as the LVT block"))
print(f"  VT.AUX.2 markers: {overlaps}")

r_layers = [kind for (flavor, kind), count in extents.items() if flavor == "R" and kind != "no Vt layer"]
print("conclusion: " + ("RVT draws no Vt layer in GDS; its implants RVTN and RVTP exist only in the LEF" if not r_layers
                        else f"RVT draws {', '.join(r_layers)}"))
print("  the flavors reach " + ", ".join(f"{rule['name']}{'' if rule['enabled'] else ' (off)'}" for rule in reached))
if faults:
    print(f"  {len(faults)} faults: the twins are not shown to be safe to swap")
    sys.exit(1)
if measured_vt:
    print(f"  a Vt layer has a measured rule ({', '.join(measured_vt)}): narrow cells of another flavor need the deck")
else:
    print("  no Vt shape leaves its cell, so no legal placement can overlap two Vt layers (VT.AUX.2), and no")
    print("  rule measures a Vt layer: any mix of LVT, RVT and SLVT neighbours is clean on this deck")
