include = "signoff/astern_cms_r4.limits.toml"
design = "design_r4.json"

[files]
synth = "build/r4/synth/astern_cms.v"
def = "build/r4/final/astern_cms.def"
gds = "build/r4/final/astern_cms.gds"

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

# feed points where an M9 strap crosses an M8 strap of the same rail, 48 um apart for each rail as in the base,
# laid on the derivative's outline with the array centred, and VSS 27 um from VDD along the rows of points
[power]
sources.VDD = [["M9", 12.08, 7.16], ["M9", 60.08, 7.16], ["M9", 108.08, 7.16], ["M9", 156.08, 7.16], ["M9", 12.08, 55.16], ["M9", 60.08, 55.16], ["M9", 108.08, 55.16], ["M9", 156.08, 55.16], ["M9", 12.08, 103.16], ["M9", 60.08, 103.16], ["M9", 108.08, 103.16], ["M9", 156.08, 103.16]]
sources.VSS = [["M9", 39.08, 10.16], ["M9", 87.08, 10.16], ["M9", 135.08, 10.16], ["M9", 39.08, 58.16], ["M9", 87.08, 58.16], ["M9", 135.08, 58.16], ["M9", 39.08, 106.16], ["M9", 87.08, 106.16], ["M9", 135.08, 106.16]]
