# Tabouret-CABAC, revision B: sign-off configuration of the hold and
# transition ECO on revision A's routed layout

include = ["signoff/cabac_top.limits.toml", "signoff/cabac_top.power.toml"]
design = "design.json"

# The clock audit of the routed block ran past the default hour at 198,000
# cells, so every time-out is tripled.
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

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

# Routed layout after the ECO. The logic is revision A's, so equivalence
# compares with the same synthesized netlist.
[files]
synth = "build/flow/synth/cabac_top.v"
def = "build/flow/revb/9_eco.def"
gds = "build/flow/revb/9_eco.gds"

# The ECO sizes cells and adds buffers on revision A's routed layout, and
# leaves ports, pins, outline, logic and clock trees as they are.
[frozen]
start = "build/flow/8_finish.def"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]
reason = "revision B is an ECO on the routed layout of revision A, which ships unchanged"

# At most 3% of revision A's 141,902 standard cells may move.
[[goal]]
figure = "moved_share"
value = "cells_moved / 141902.0"
max = 0.03
