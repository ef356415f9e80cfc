include = ["signoff/yucay_gemv.limits.toml", "signoff/yucay_gemv.sources.toml"]
design = "eco/design.json"
patience = 4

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
start = "build/flow/final.odb"

# pins and their order on each edge are agreed with the neighbours, and the outline is fixed
# since RTL freeze; no placed cell may move, so the change lands in the spare cells and the
# free sites beside the drop stage
keep = ["pins", "pin_order", "outline", "placement"]

# M8 and M9 carry only the power mesh under the bump sites
layers = ["M8", "M9"]

[[fault]]
name = "model_row_error_beyond_2048"
patch = "eco/faults/row_error_beyond_2048.patch"
command = "python3 -m pytest -q tests/test_model.py"
says = "failed"
