include = "signoff/astern_cms.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/astern_cms.v"
def = "build/flow/final/astern_cms.def"
gds = "build/flow/final/astern_cms.gds"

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

[[allow]]
what = "unread_input"
names = ["ing_mirror"]
reason = "the mirror flag is carried to the block for a later revision and is not read by this one"

# feed points on the M9 straps, 50 um apart for each rail, with VSS half a pitch away from VDD
[power]
sources.VDD = [["M9", 19.58, 20.0], ["M9", 69.58, 20.0], ["M9", 119.58, 20.0], ["M9", 169.58, 20.0], ["M9", 19.58, 70.0], ["M9", 69.58, 70.0], ["M9", 119.58, 70.0], ["M9", 169.58, 70.0], ["M9", 19.58, 120.0], ["M9", 69.58, 120.0], ["M9", 119.58, 120.0], ["M9", 169.58, 120.0]]
sources.VSS = [["M9", 32.08, 45.0], ["M9", 82.08, 45.0], ["M9", 132.08, 45.0], ["M9", 182.08, 45.0], ["M9", 32.08, 95.0], ["M9", 82.08, 95.0], ["M9", 132.08, 95.0], ["M9", 182.08, 95.0]]
