"""GDS of the routed block, streamed from its DEF with the kit's cell layouts."""

import os
import sys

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
errors = def2stream.merge_gds(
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
