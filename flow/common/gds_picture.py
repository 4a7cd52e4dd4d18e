import os

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()
view.zoom_fit()

# A window in um (left bottom right top) draws one corner of the layout.
if os.environ.get("PICTURE_BOX"):
    left, bottom, right, top = (float(value) for value in os.environ["PICTURE_BOX"].split())
    view.zoom_box(db.DBox(left, bottom, right, top))
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * 2 / 3))
