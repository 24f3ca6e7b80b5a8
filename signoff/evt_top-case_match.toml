# Release 1.1 top: the case-match ECO on the routed release 1.0 top, with
# the tile ECO's views. Function, equivalence and the RTL check read the
# patched copy of the project under build/eco/case_match/src; see
# eco/case_match.
include = "signoff/evt_top.limits.toml"
name = "evt_top-case_match"
design = "build/eco/case_match/designs/evt_top.json"
patience = 3

[files]
synth = "build/eco/case_match/src/build/evt_top/synth/evt_top.v"
def = "build/eco/case_match/src/build/evt_top/orfs/results/asap7/evt_top/base/6_final.def"
gds = "build/eco/case_match/src/build/evt_top/orfs/results/asap7/evt_top/base/6_final.gds"

# The ECO starts from the routed 1.0 top and keeps its pins, their order,
# the outline, every placed cell and the clock tree. The check leaves
# fillers out: those where the new cells stand were taken out, and the sites
# left beside the new cells were filled again after routing.
[frozen]
start = "build/evt_top/orfs/results/asap7/evt_top/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "fillers hold no logic and are taken out where the ECO's cells stand"

# The mapped change is five cells in each of the eight ports' issue stages,
# which read their registers' nets where those already run
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/evt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evt_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched behind the clock tree"

# Hardened tile, from the tile ECO's views, signed off in its own run
[[macro]]
name = "evt_tile"
lef = "build/eco/case_match/src/build/evt_tile/views/evt_tile.lef"
gds = "build/eco/case_match/src/build/evt_tile/views/evt_tile.gds"
lib = { slow = "build/eco/case_match/src/build/evt_tile/views/evt_tile_slow.lib", typical = "build/eco/case_match/src/build/evt_tile/views/evt_tile_typ.lib", fast = "build/eco/case_match/src/build/evt_tile/views/evt_tile_fast.lib" }
report = "build/signoff/evt_tile-case_match/report.json"

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# Configuration from the ring to the main domain in the top's own ring
# segment: request and acknowledge, then the shadow word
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

# Resets. Each tile synchronizes both resets itself, which the tile's own
# sign-off judges, so the tiles' reset pins are taken on that reason here.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile_*.rst_n", "u_tile_*.ring_rst_n"]
modes = ["func"]
reason = "each tile's reset pins feed only its own two-stage reset synchronizers, judged by the tile's crossings check"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters only its own domain's two-stage reset synchronizer"

# Port budgets as the constraints derive them: scan ports in the main
# clock's domain at 10% of its period in the functional mode and 40% in the
# shift mode, and in the shift mode the same host and ring budgets as in the
# functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0909]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0909]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Supply only from the bumps, as written by flow/evt_top/bumps.tcl for the
# tile's LEF
[power]
mode = "func"
# The power virus sets the activity for power and drop, over its step alone
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The specification estimates 4 mW for each 256x128 SRAM and 3 mW for each
# other macro. The Liberty views give about 3.1 mW for every SRAM in the
# virus run (a 1.345 pJ clock edge and 0.129 mW of leakage), so only the
# 256x128 banks fall short, by at most 0.912 mW (make top-sram-check).
macro_mw.fakeram_256x128 = 0.912
sources.VDD = [["M9", 34.8885, 7.12], ["M9", 34.8885, 10.12], ["M9", 34.8885, 13.12], ["M9", 34.8885, 16.12], ["M9", 34.8885, 19.12], ["M9", 34.8885, 107.12], ["M9", 34.8885, 110.12], ["M9", 34.8885, 113.12], ["M9", 34.8885, 116.12], ["M9", 34.8885, 119.12], ["M9", 34.8885, 207.12], ["M9", 34.8885, 210.12], ["M9", 34.8885, 213.12], ["M9", 34.8885, 216.12], ["M9", 34.8885, 219.12], ["M9", 34.8885, 307.12], ["M9", 34.8885, 310.12], ["M9", 34.8885, 313.12], ["M9", 34.8885, 316.12], ["M9", 34.8885, 319.12], ["M9", 34.8885, 407.12], ["M9", 34.8885, 410.12], ["M9", 34.8885, 413.12], ["M9", 34.8885, 416.12], ["M9", 34.8885, 419.12], ["M9", 34.8885, 507.12], ["M9", 34.8885, 510.12], ["M9", 34.8885, 513.12], ["M9", 34.8885, 516.12], ["M9", 34.8885, 519.12], ["M9", 84.8885, 57.12], ["M9", 84.8885, 60.12], ["M9", 84.8885, 63.12], ["M9", 84.8885, 66.12], ["M9", 84.8885, 69.12], ["M9", 84.8885, 157.12], ["M9", 84.8885, 160.12], ["M9", 84.8885, 163.12], ["M9", 84.8885, 166.12], ["M9", 84.8885, 169.12], ["M9", 84.8885, 257.12], ["M9", 84.8885, 260.12], ["M9", 84.8885, 263.12], ["M9", 84.8885, 266.12], ["M9", 84.8885, 269.12], ["M9", 84.8885, 357.12], ["M9", 84.8885, 360.12], ["M9", 84.8885, 363.12], ["M9", 84.8885, 366.12], ["M9", 84.8885, 369.12], ["M9", 84.8885, 457.12], ["M9", 84.8885, 460.12], ["M9", 84.8885, 463.12], ["M9", 84.8885, 466.12], ["M9", 84.8885, 469.12], ["M9", 134.8885, 7.12], ["M9", 134.8885, 10.12], ["M9", 134.8885, 13.12], ["M9", 134.8885, 16.12], ["M9", 134.8885, 19.12], ["M9", 134.8885, 107.12], ["M9", 134.8885, 110.12], ["M9", 134.8885, 113.12], ["M9", 134.8885, 116.12], ["M9", 134.8885, 119.12], ["M9", 134.8885, 207.12], ["M9", 134.8885, 210.12], ["M9", 134.8885, 213.12], ["M9", 134.8885, 216.12], ["M9", 134.8885, 219.12], ["M9", 134.8885, 307.12], ["M9", 134.8885, 310.12], ["M9", 134.8885, 313.12], ["M9", 134.8885, 316.12], ["M9", 134.8885, 319.12], ["M9", 134.8885, 407.12], ["M9", 134.8885, 410.12], ["M9", 134.8885, 413.12], ["M9", 134.8885, 416.12], ["M9", 134.8885, 419.12], ["M9", 134.8885, 507.12], ["M9", 134.8885, 510.12], ["M9", 134.8885, 513.12], ["M9", 134.8885, 516.12], ["M9", 134.8885, 519.12], ["M9", 184.8885, 57.12], ["M9", 184.8885, 60.12], ["M9", 184.8885, 63.12], ["M9", 184.8885, 66.12], ["M9", 184.8885, 69.12], ["M9", 184.8885, 157.12], ["M9", 184.8885, 160.12], ["M9", 184.8885, 163.12], ["M9", 184.8885, 166.12], ["M9", 184.8885, 169.12], ["M9", 184.8885, 257.12], ["M9", 184.8885, 260.12], ["M9", 184.8885, 263.12], ["M9", 184.8885, 266.12], ["M9", 184.8885, 269.12], ["M9", 184.8885, 357.12], ["M9", 184.8885, 360.12], ["M9", 184.8885, 363.12], ["M9", 184.8885, 366.12], ["M9", 184.8885, 369.12], ["M9", 184.8885, 457.12], ["M9", 184.8885, 460.12], ["M9", 184.8885, 463.12], ["M9", 184.8885, 466.12], ["M9", 184.8885, 469.12], ["M9", 234.8885, 7.12], ["M9", 234.8885, 10.12], ["M9", 234.8885, 13.12], ["M9", 234.8885, 16.12], ["M9", 234.8885, 19.12], ["M9", 234.8885, 107.12], ["M9", 234.8885, 110.12], ["M9", 234.8885, 113.12], ["M9", 234.8885, 116.12], ["M9", 234.8885, 119.12], ["M9", 234.8885, 207.12], ["M9", 234.8885, 210.12], ["M9", 234.8885, 213.12], ["M9", 234.8885, 216.12], ["M9", 234.8885, 219.12], ["M9", 234.8885, 307.12], ["M9", 234.8885, 310.12], ["M9", 234.8885, 313.12], ["M9", 234.8885, 316.12], ["M9", 234.8885, 319.12], ["M9", 234.8885, 407.12], ["M9", 234.8885, 410.12], ["M9", 234.8885, 413.12], ["M9", 234.8885, 416.12], ["M9", 234.8885, 419.12], ["M9", 234.8885, 507.12], ["M9", 234.8885, 510.12], ["M9", 234.8885, 513.12], ["M9", 234.8885, 516.12], ["M9", 234.8885, 519.12]]
sources.VSS = [["M9", 31.7635, 57.12], ["M9", 31.7635, 60.12], ["M9", 31.7635, 63.12], ["M9", 31.7635, 66.12], ["M9", 31.7635, 69.12], ["M9", 31.7635, 157.12], ["M9", 31.7635, 160.12], ["M9", 31.7635, 163.12], ["M9", 31.7635, 166.12], ["M9", 31.7635, 169.12], ["M9", 31.7635, 257.12], ["M9", 31.7635, 260.12], ["M9", 31.7635, 263.12], ["M9", 31.7635, 266.12], ["M9", 31.7635, 269.12], ["M9", 31.7635, 357.12], ["M9", 31.7635, 360.12], ["M9", 31.7635, 363.12], ["M9", 31.7635, 366.12], ["M9", 31.7635, 369.12], ["M9", 31.7635, 457.12], ["M9", 31.7635, 460.12], ["M9", 31.7635, 463.12], ["M9", 31.7635, 466.12], ["M9", 31.7635, 469.12], ["M9", 81.7635, 7.12], ["M9", 81.7635, 10.12], ["M9", 81.7635, 13.12], ["M9", 81.7635, 16.12], ["M9", 81.7635, 19.12], ["M9", 81.7635, 107.12], ["M9", 81.7635, 110.12], ["M9", 81.7635, 113.12], ["M9", 81.7635, 116.12], ["M9", 81.7635, 119.12], ["M9", 81.7635, 207.12], ["M9", 81.7635, 210.12], ["M9", 81.7635, 213.12], ["M9", 81.7635, 216.12], ["M9", 81.7635, 219.12], ["M9", 81.7635, 307.12], ["M9", 81.7635, 310.12], ["M9", 81.7635, 313.12], ["M9", 81.7635, 316.12], ["M9", 81.7635, 319.12], ["M9", 81.7635, 407.12], ["M9", 81.7635, 410.12], ["M9", 81.7635, 413.12], ["M9", 81.7635, 416.12], ["M9", 81.7635, 419.12], ["M9", 81.7635, 507.12], ["M9", 81.7635, 510.12], ["M9", 81.7635, 513.12], ["M9", 81.7635, 516.12], ["M9", 81.7635, 519.12], ["M9", 131.7635, 57.12], ["M9", 131.7635, 60.12], ["M9", 131.7635, 63.12], ["M9", 131.7635, 66.12], ["M9", 131.7635, 69.12], ["M9", 131.7635, 157.12], ["M9", 131.7635, 160.12], ["M9", 131.7635, 163.12], ["M9", 131.7635, 166.12], ["M9", 131.7635, 169.12], ["M9", 131.7635, 257.12], ["M9", 131.7635, 260.12], ["M9", 131.7635, 263.12], ["M9", 131.7635, 266.12], ["M9", 131.7635, 269.12], ["M9", 131.7635, 357.12], ["M9", 131.7635, 360.12], ["M9", 131.7635, 363.12], ["M9", 131.7635, 366.12], ["M9", 131.7635, 369.12], ["M9", 131.7635, 457.12], ["M9", 131.7635, 460.12], ["M9", 131.7635, 463.12], ["M9", 131.7635, 466.12], ["M9", 131.7635, 469.12], ["M9", 181.7635, 7.12], ["M9", 181.7635, 10.12], ["M9", 181.7635, 13.12], ["M9", 181.7635, 16.12], ["M9", 181.7635, 19.12], ["M9", 181.7635, 107.12], ["M9", 181.7635, 110.12], ["M9", 181.7635, 113.12], ["M9", 181.7635, 116.12], ["M9", 181.7635, 119.12], ["M9", 181.7635, 207.12], ["M9", 181.7635, 210.12], ["M9", 181.7635, 213.12], ["M9", 181.7635, 216.12], ["M9", 181.7635, 219.12], ["M9", 181.7635, 307.12], ["M9", 181.7635, 310.12], ["M9", 181.7635, 313.12], ["M9", 181.7635, 316.12], ["M9", 181.7635, 319.12], ["M9", 181.7635, 407.12], ["M9", 181.7635, 410.12], ["M9", 181.7635, 413.12], ["M9", 181.7635, 416.12], ["M9", 181.7635, 419.12], ["M9", 181.7635, 507.12], ["M9", 181.7635, 510.12], ["M9", 181.7635, 513.12], ["M9", 181.7635, 516.12], ["M9", 181.7635, 519.12], ["M9", 231.7635, 57.12], ["M9", 231.7635, 60.12], ["M9", 231.7635, 63.12], ["M9", 231.7635, 66.12], ["M9", 231.7635, 69.12], ["M9", 231.7635, 157.12], ["M9", 231.7635, 160.12], ["M9", 231.7635, 163.12], ["M9", 231.7635, 166.12], ["M9", 231.7635, 169.12], ["M9", 231.7635, 257.12], ["M9", 231.7635, 260.12], ["M9", 231.7635, 263.12], ["M9", 231.7635, 266.12], ["M9", 231.7635, 269.12], ["M9", 231.7635, 357.12], ["M9", 231.7635, 360.12], ["M9", 231.7635, 363.12], ["M9", 231.7635, 366.12], ["M9", 231.7635, 369.12], ["M9", 231.7635, 457.12], ["M9", 231.7635, 460.12], ["M9", 231.7635, 463.12], ["M9", 231.7635, 466.12], ["M9", 231.7635, 469.12]]
