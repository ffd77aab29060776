#!/usr/bin/env python3
# ============================================================================
# layout_zoom.py : picture of a small window of a GDS, for the run records
# ============================================================================
# $PYTHON_EXE scripts/layout_zoom.py GDS X Y HALF OUT.png [LAYERS]
#   X, Y, HALF in um: the window is the square of side 2*HALF about (X, Y) in
#   the top cell. LAYERS is a comma list of the kit's layer names to show
#   (default Metal1 to Metal5 and their vias). Colours come from the kit's
#   layer properties file. The picture is 600 x 600 pixels, with every level
#   of the hierarchy drawn, and is rewritten with a palette by
#   flow/shrink_png.py.
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

DEFAULT_LAYERS = "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5"


def main(argv):
    if len(argv) not in (6, 7):
        sys.exit("usage: layout_zoom.py GDS X Y HALF OUT.png [LAYERS]")
    gds, x, y, half, out = argv[1], float(argv[2]), float(argv[3]), float(argv[4]), argv[5]
    shown = set((argv[6] if len(argv) == 7 else DEFAULT_LAYERS).split(","))
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("layout_zoom: PDK_ROOT is not set")
    lyp = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(lyp) or not os.path.isfile(gds):
        sys.exit("layout_zoom: missing %s or %s" % (lyp, gds))

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    kept = 0
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        if props.has_children():
            it.next()
            continue
        label = props.name or ""
        visible = any(label in (layer + ".drawing", layer + ".pin") for layer in shown)
        props.visible = visible
        kept += 1 if visible else 0
        view.set_layer_properties(it, props)
        it.next()
    if kept == 0:
        sys.exit("layout_zoom: none of %s found in the layer properties" % ",".join(sorted(shown)))
    view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
    view.save_image(out, 600, 600)
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "flow", "shrink_png.py"), out],
                   check=True)
    print("layout_zoom: %s, %d layer entries shown, window %.2f um about (%.2f, %.2f)" % (out, kept, 2 * half, x, y))


if __name__ == "__main__":
    main(sys.argv)
