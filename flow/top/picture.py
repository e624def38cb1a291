import os

import klayout.lay as lay

build = os.environ.get("TOP_DIR", "build/top")
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

view = lay.LayoutView()
view.load_layout(os.path.join(build, "final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
os.makedirs(os.path.join(build, "reports"), exist_ok=True)
view.save_image(os.path.join(build, "reports", "top.png"), 1600, 1900)
