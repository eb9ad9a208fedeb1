# Tabouret-CABAC, four-engine derivative: sign-off configuration of the flat block

include = ["signoff/cabac_quad.limits.toml", "signoff/cabac_quad.power.toml"]
design = "design_quad.json"

# The clock audit of the routed block ran past the default hour at 198,000
# cells, so every time-out is tripled.
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/quad/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad/shift.sdc"]

# Memory macros: the kit's views, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Crossings: reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_recon_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each entering through a two-flop synchronizer of its own domain"

# Crossings: coefficient FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray", "*read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["*core_request", "*core_answer", "*recon_request", "*recon_answer"]
reason = "FIFO reset request and answer levels, held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["*coef_out.entries*.stored"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

# Power: activity of the bench's sustained workload; the feed points under the
# bump pads stand in the included power file
[power]
workload = "test=workload"

# Routed layout
[files]
synth = "build/quad/synth/cabac_quad.v"
def = "build/quad/8_finish.def"
gds = "build/quad/8_finish.gds"
