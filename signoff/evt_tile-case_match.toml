# Release 1.1 tile: the case-match ECO on the routed release 1.0 tile.
# Function, equivalence and the RTL check read the patched copy of the
# project under build/eco/case_match/src; see eco/case_match.
include = "signoff/evt_tile.limits.toml"
name = "evt_tile-case_match"
design = "build/eco/case_match/designs/evt_tile.json"

[files]
synth = "build/eco/case_match/src/build/evt_tile/mw32/synth/evt_tile.v"
def = "build/eco/case_match/src/build/evt_tile/mw32/orfs/results/asap7/evt_tile/base/6_final.def"
gds = "build/eco/case_match/src/build/evt_tile/mw32/orfs/results/asap7/evt_tile/base/6_final.gds"

# The ECO starts from the routed 1.0 tile and keeps its pins, their order,
# the outline, every placed cell and the clock tree. The check leaves
# fillers out: those where the new cells stand were taken out, and the sites
# left beside the new cells were filled again after routing.
[frozen]
start = "build/evt_tile/mw32/orfs/results/asap7/evt_tile/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "fillers hold no logic and are taken out where the ECO's cells stand"

# The mapped change is 563 cells, which read the operand registers' QN
# nets directly
[[goal]]
figure = "cells_added"
max = 563

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/evt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evt_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by placement"

# Configuration from the ring to the main domain: request and acknowledge, then the shadow word
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request*", "u_ring.config_ack*"]
reason = "four-phase handshake, each toggle through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*"]
reason = "the shadow word is stable while the request is high and is loaded on its synchronized rise"

# Status from the main domain to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_request*", "u_ring.status_ack*"]
reason = "four-phase handshake, each toggle through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold*"]
reason = "the holding register is stable while the acknowledge is high and is copied on its synchronized rise"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters only its own domain's two-stage reset synchronizer"

# Port budgets as the constraints derive them: 60% of the main period for the
# channel on every link port, the ring's 2.5 ns, and a BUFx4 driving each input
[[timing.port]]
name = "*"
input_ns = [0.04, 0.5454]
output_ns = [0.0, 0.5454]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_in"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_shift"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_update"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out"
output_ns = [0.0, 2.5]

# SRAMs of the rest of the engine, which the top's bench simulates around the tile
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# The power virus of the engine's bench sets the activity for power and drop
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
