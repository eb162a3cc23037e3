# Layout picture from a DEF
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
extra_lefs = [lef for lef in extra_lef.split(":") if lef] if "extra_lef" in globals() else []

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefdef.lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefdef.lef_files += [platform + "/lef/fakeram7_64x256.lef", platform + "/lef/fakeregfile_64x64.lef"]
lefdef.lef_files += extra_lefs

# Draw every level and save
print("layout_picture: %s -> %s" % (def_path, out_path))
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out_path, int(width), int(height))
