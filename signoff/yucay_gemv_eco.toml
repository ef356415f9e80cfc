include = ["signoff/yucay_gemv.limits.toml", "signoff/yucay_gemv.sources.toml"]
design = "eco/design.json"
patience = 4

# the frozen database that the layout stage starts from (make ECO_FROZEN_DB)
[vars]
frozen_db = "build/flow/final.odb"

# the patched RTL and testbench stand in build/eco/tree (make -f eco/eco.mk eco-tree)
[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL holds the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["olr_tdata[48]", "olr_tdata[49]", "olr_tdata[50]", "olr_tdata[51]", "olr_tdata[52]", "olr_tdata[53]", "olr_tdata[54]", "olr_tdata[55]", "olr_tdata[56]", "olr_tdata[57]", "olr_tdata[58]", "olr_tdata[59]", "olr_tdata[60]", "olr_tdata[61]", "olr_tdata[62]", "olr_tdata[63]", "olr_tdata[112]", "olr_tdata[113]", "olr_tdata[114]", "olr_tdata[115]", "olr_tdata[116]", "olr_tdata[117]", "olr_tdata[118]", "olr_tdata[119]", "olr_tdata[120]", "olr_tdata[121]", "olr_tdata[122]", "olr_tdata[123]", "olr_tdata[124]", "olr_tdata[125]", "olr_tdata[126]", "olr_tdata[127]"]
reason = "bits 63 to 48 of each outlier record are zero and ignored (interface, Outlier records)"

# the ECO is made on the frozen design's final database
[frozen]
start = "$frozen_db"

# pins and their order on each edge are agreed with the neighbours, and the outline is fixed
# since RTL freeze; no placed cell may move, so the change lands in the spare cells and the
# free sites beside the drop stage
keep = ["pins", "pin_order", "outline", "placement"]

# M8 and M9 carry only the power mesh under the bump sites
layers = ["M8", "M9"]

# The layout stage removes the gates of the replaced cones that no longer drive a load, and
# each spare flop that it takes is renamed to the register it becomes. The gate names are those
# that the stage lists as removed in reports/eco_summary.txt of its run on the signed-off
# frozen database (the same seven as in the development run).
except = ["spare_flop_*", "_100821_", "_100842_", "_100844_", "_134578_", "_134580_", "_134581_", "_136352__1"]
reason = "dead gates of the replaced keep-flag cones and the tie of res_tuser bit 2 are removed, and the spare flops taken for new registers carry those registers' names"

# size of the change
# No cell of the frozen layout moves or changes size, since the stage locks them all and
# repairs nothing.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# New cells stay within the 132 spare gates that the floorplan reserves beside the drop stage,
# so that the strip at 40% density holds the patch and its own spares together.
[[goal]]
figure = "cells_added"
max = 132

# The removed cells are the dead gates of the two replaced keep-flag cones, the tie of
# res_tuser bit 2 and the renamed spare flops, one for each new register.
[[goal]]
figure = "cells_removed"
max = 20

# The patch's own nets, the spares' tie nets and the nets of the rewired registers number about
# 300 at most; more means that the router has moved the wires of neighbouring nets.
[[goal]]
figure = "nets_rerouted"
max = 300

[[fault]]
name = "model_row_error_below_2048"
patch = "eco/faults/row_error_below_2048.patch"
command = "python3 -m pytest -q tests/test_model.py"
says = "failed"
