include = "signoff/astern_cms_lp.limits.toml"
design = "eco/lp_ab/design.json"

# the layout folder
[vars]
layout = "build/eco/lp_ab"

[files]
synth = "$layout/synth/astern_cms.v"
def = "$layout/layout/astern_cms.def"
gds = "$layout/layout/astern_cms.gds"

[[mode]]
name = "func"
sdc = ["constraints/astern_cms.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/astern_cms.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_tick.toggle_q"]
reason = "epoch tick toggle from the ref_clk domain, three-stage synchronizer in the core domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test inputs low"

# feed points where an M9 strap crosses an M8 strap of the same rail, 48 um apart for each rail, with VSS
# 27 um, about half a pitch, from VDD along the rows of points
[power]
sources.VDD = [["M9", 18.08, 19.16], ["M9", 66.08, 19.16], ["M9", 114.08, 19.16], ["M9", 162.08, 19.16], ["M9", 18.08, 67.16], ["M9", 66.08, 67.16], ["M9", 114.08, 67.16], ["M9", 162.08, 67.16], ["M9", 18.08, 115.16], ["M9", 66.08, 115.16], ["M9", 114.08, 115.16], ["M9", 162.08, 115.16]]
sources.VSS = [["M9", 45.08, 22.16], ["M9", 93.08, 22.16], ["M9", 141.08, 22.16], ["M9", 189.08, 22.16], ["M9", 45.08, 70.16], ["M9", 93.08, 70.16], ["M9", 141.08, 70.16], ["M9", 189.08, 70.16], ["M9", 45.08, 118.16], ["M9", 93.08, 118.16], ["M9", 141.08, 118.16], ["M9", 189.08, 118.16]]

# the routed layout of the first stage, which this stage starts from
[frozen]
start = "build/eco/lp_b/layout/astern_cms.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = ["u_ingress.mirror_q*", "_32759_", "_52814_"]
reason = "u_ingress.mirror_q is the new flop of ECO (a), on an existing clock leaf of chain 1, since chain 6 of the nearest leaf would take the chains' spread to 7; _32759_ and _52814_ are gates of the s1_op_q[0] cone that the patched cone no longer uses"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 300
