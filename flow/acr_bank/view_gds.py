# Hand-off GDS

import os
import sys
import klayout.db as db

source = os.environ["VIEW_GDS_IN"]
output = os.environ["VIEW_GDS_OUT"]
commit = os.environ.get("VIEW_COMMIT", "")
run_name = os.environ.get("RUN_NAME", "") or commit
if not commit:
    sys.exit("view_gds: no VIEW_COMMIT, so the GDS cannot name its commit")

# Copy the layout under a library name that gives its run and commit
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = "acr_bank_%s_%s" % (run_name, commit)
layout.write(output, options)
print("view_gds: wrote %s as library %s" % (output, options.gds2_libname))
