"""Layout picture of a DEF written by the flow, drawn by KLayout."""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "routed"):
        sys.exit("usage: layout_image.py DESIGN.def IMAGE.png [routed]")
    def_file, image = sys.argv[1:3]
    routed = len(sys.argv) == 4
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_220121a.lef"))
    ) + [os.path.join(platform, "lef", "fakeregfile_64x64.lef")]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pin_names = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    options.dbu = 0.001

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()
    # Cells (by their M1), macros (their M4 obstruction), pins and the M9 straps
    styles = {
        "200/0": ("#909090", "#c8c8c8", 0),
        "19/0": ("#a0a0a0", "#b8b8b8", 0),
        "40/4": ("#203880", "#4a6fd0", 0),
        "40/251": ("#c00000", "#e03030", 0),
        "50/251": ("#c00000", "#e03030", 0),
        "90/0": ("#d08000", "#d08000", 1),
        "235/0": ("#000000", "#000000", 1),
    }
    if routed:
        # Signal wires on M2 to M7 over the cells, one colour a layer
        styles.update({
            "20/0": ("#3a7d44", "#3a7d44", 1),
            "30/0": ("#1f5fbf", "#1f5fbf", 1),
            "40/0": ("#c04a1a", "#c04a1a", 1),
            "50/0": ("#8a3fb0", "#8a3fb0", 1),
            "60/0": ("#c0a000", "#c0a000", 1),
            "70/0": ("#109090", "#109090", 1),
        })
    for layer in view.each_layer():
        style = next((styles[key] for key in styles if f" {key}@" in f" {layer.source}"), None)
        layer.visible = style is not None
        if style:
            layer.frame_color = int(style[0][1:], 16)
            layer.fill_color = int(style[1][1:], 16)
            layer.dither_pattern = style[2]
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("cell-box-color", "#a0a0a0")
    view.set_config("no-stipple", "false")
    view.set_config("min-inst-label-size", "100000")
    view.save_image(image, 1600, 1000)
    if not os.path.exists(image) or os.path.getsize(image) == 0:
        sys.exit(f"layout_image: no image written to {image}")

if __name__ == "__main__":
    main()
