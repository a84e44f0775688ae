"""GDS of the routed block, streamed from its DEF with the kit's cell layouts."""

import os
import re
import sys
import tempfile

import klayout.db as db

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402

build_dir = os.path.abspath(sys.argv[1])
platform_dir = os.path.join(flow_home, "platforms", "asap7")
vt_tags = ["L", "R", "SL"]
macro_masters = ["fakeram_256x64", "fakeregfile_64x64"]

# Technology with the LEFs named from the DEF's folder, since KLayout reads
# them relative to the DEF and drops the signal vias, with a warning only,
# when they are not found
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lefs += [os.path.join(platform_dir, "lef", f"{master}.lef") for master in macro_masters]
tech_file = os.path.join(build_dir, "klayout.lyt")
generate_klayout_tech.generate_klayout_tech(
    template_lyt=os.path.join(platform_dir, "KLayout", "asap7.lyt"),
    output_lyt=tech_file,
    lef_files=lefs,
    reference_dir=build_dir,
    map_files=[],
    use_relative_paths=True,
)

# The SRAM views have no layout, so their cells stay empty
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]
out_file = os.path.join(build_dir, "6_final.gds")


# KLayout's reader writes its warnings to the process's standard output;
# they are kept and passed on, since one kind of them is acted on below
def capture_output(function, **arguments):
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile() as capture:
        os.dup2(capture.fileno(), 1)
        try:
            result = function(**arguments)
        finally:
            sys.stdout.flush()
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        text = capture.read().decode(errors="replace")
    sys.stdout.write(text)
    return result, text


errors, reader_warnings = capture_output(def2stream.merge_gds,
    pya_mod=db,
    tech_file=tech_file,
    layer_map="",
    in_def=os.path.join(build_dir, "6_final.def"),
    design_name="hornero_rans",
    in_files=" ".join(cell_gds),
    seal_file="",
    out_file=out_file,
    allow_empty="fake(ram|regfile)_.*",
)
if errors:
    sys.exit(f"{errors} errors while streaming {out_file}")

# Every placed master but the SRAMs must have come in with shapes
layout = db.Layout()
layout.read(out_file)
top = layout.cell("hornero_rans")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith(tuple(macro_masters))]
if empty:
    sys.exit(f"cells without layout: {', '.join(sorted(empty)[:10])}")
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
print(f"{out_file}: {len(list(top.each_child_cell()))} masters, {vias} via cells, dbu {layout.dbu}")


# KLayout's DEF reader joins some wires whose first or last segment is short
# (its warning "Joining path (or parts of it) because of short-edged begin or
# end segments"), and the joined path then ends where the short segment ends,
# without the extension of the segment before it. Run R3 lost 17 such strips
# of M2 at pins (6 nm each), which sign-off found missing from the GDS. Each
# segment of the wires that the reader names is added again here as the
# rectangle that the database holds: the segment widened to the layer's width
# and extended at each end by the point's extension, half the width unless the
# DEF gives one. A warning that matches no wire stops the stage.
def metal_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and layer.startswith("M") and words[:1] == ["WIDTH"] and len(words) == 3 \
                    and words[2] == ";" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def gds_layers(lyt_file):
    import re
    text = open(lyt_file).read()
    return {name: (int(number), int(datatype))
            for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text)}


def routed_paths(def_file):
    """Each routed wire of the NETS section as (net, layer, [(x, y, extension)])."""
    with open(def_file) as handle:
        in_nets = False
        statement = []
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield from statement_paths(" ".join(statement))
                statement = []
    raise ValueError(f"{def_file}: no end of the NETS section")


def statement_paths(text):
    net = text.split()[1]
    start = text.find("+ ROUTED")
    if start < 0:
        return
    tokens = text[start + len("+ ROUTED"):].replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW":
            if len(points) > 1:
                yield net, layer, points
            layer = tokens[index + 1]
            points = []
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            if len(fields) not in (2, 3):
                raise ValueError(f"net {net}: unparsed point {' '.join(fields)}")
            x = points[-1][0] if fields[0] == "*" else int(fields[0])
            y = points[-1][1] if fields[1] == "*" else int(fields[1])
            points.append((x, y, int(fields[2]) if len(fields) == 3 else None))
            index = end + 1
        elif token.startswith("VIA") and token[3:5].isdigit():
            lower, upper = f"M{token[3]}", f"M{token[4]}"
            if layer not in (lower, upper) or not points:
                raise ValueError(f"net {net}: via {token} on {layer}")
            if len(points) > 1:
                yield net, layer, points
            layer = upper if layer == lower else lower
            points = [(points[-1][0], points[-1][1], None)]
            index += 1
        else:
            raise ValueError(f"net {net}: unparsed routing word {token}")
    if len(points) > 1:
        yield net, layer, points


def segment_boxes(points, width):
    half = width // 2 if width % 2 == 0 else width / 2
    boxes = []
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if (x1, y1) == (x2, y2):
            continue
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
            boxes.append((xa - ea, y1 - half, xb + eb, y1 + half))
        elif x1 == x2:
            (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
            boxes.append((x1 - half, ya - ea, x1 + half, yb + eb))
        else:
            raise ValueError(f"diagonal segment {x1},{y1} to {x2},{y2}")
    return boxes


joined = {}
for layer, x, y in re.findall(r"Joining path \(or parts of it\) because of short-edged begin or end "
                              r"segments \(layer (M\d) \(\d+/\d+\), first point (-?\d+),(-?\d+)\)",
                              reader_warnings):
    # The reader counts in its own unit, a quarter of the DEF's nanometre
    point = (round(int(x) * layout.dbu * 1000), round(int(y) * layout.dbu * 1000))
    joined[(layer, point)] = False
if reader_warnings.count("Joining path") != len(joined):
    sys.exit(f"unparsed joining warnings: {reader_warnings.count('Joining path')} in the log, {len(joined)} read")

if joined:
    widths = metal_widths(lefs[0])
    layers = gds_layers(tech_file)
    def_units = 1000.0
    added = 0
    for net, layer, points in routed_paths(os.path.join(build_dir, "6_final.def")):
        keys = [(layer, (x, y)) for x, y, _ in points if (layer, (x, y)) in joined]
        if not keys:
            continue
        if layer not in widths or layer not in layers:
            sys.exit(f"net {net}: no width or GDS layer for {layer}")
        for key in keys:
            joined[key] = True
        target = layout.layer(*layers[layer])
        for x1, y1, x2, y2 in segment_boxes(points, widths[layer]):
            top.shapes(target).insert(db.DBox(x1 / def_units, y1 / def_units, x2 / def_units, y2 / def_units))
            added += 1
    unmatched = [key for key, found in joined.items() if not found]
    if unmatched:
        sys.exit(f"joined wires not found in the DEF: {unmatched[:5]}")
    layout.write(out_file)
    print(f"{out_file}: {added} segment rectangles added again for {len(joined)} wires that the reader joined")
else:
    print(f"{out_file}: the reader joined no wire")
