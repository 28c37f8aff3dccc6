import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram7_128x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")]
lefs += [os.path.abspath(path) for path in globals().get("extra_lefs", "").split()]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(globals()["out"], 900, 450)
