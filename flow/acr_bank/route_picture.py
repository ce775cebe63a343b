# Routed layout picture from the final GDS

import os
import klayout.lay as lay

stream = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE_PNG"]

# Show the metal layers over the cell and macro outlines
view = lay.LayoutView()
view.load_layout(stream, False)
view.clear_layers()
layers = (("235/4", 0xc8c8c8, 0x808080), ("68/20", 0x4060ff, 0x4060ff), ("69/20", 0xff40a0, 0xff40a0),
          ("70/20", 0x20c060, 0x20c060), ("71/20", 0xe0a000, 0xe0a000), ("72/20", 0x8000c0, 0x8000c0))
for source, fill, frame in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
print("picture: wrote " + picture)
