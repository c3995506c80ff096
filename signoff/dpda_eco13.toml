include = ["signoff/dpda.limits.toml", "signoff/dpda.sources.$bumps.toml"]
design = "build/eco12/src/design.json"

# The layout that the layout checks read, and the alignment of the assumed bump
# array that the drop check reads: the worst cell found by the sweep of release 1.3's
# layout, 39.43 um east and 6 um north (run record Release 1.3: the grid ECO)
[vars]
layout = "6_final"
bumps = "39.43_6"

[files]
synth = "build/eco12/1_synth.v"
def = "build/eco13/$layout.def"
gds = "build/eco13/$layout.gds"

# Each mode reads the release constraints, then the bound on the synchronizer that
# release 1.2 adds
[[mode]]
name = "func"
sdc = ["constraints/dpda_func.sdc", "eco12/dpda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpda_shift.sdc", "eco12/dpda_shift.sdc"]

# Scan ports in functional mode, where nothing shifts
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["compute_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_in_fifo.write_gray", "u_link.u_in_fifo.read_gray", "u_link.u_out_fifo.write_gray", "u_link.u_out_fifo.read_gray", "u_link.compute_ready", "u_link.fabric_ready"]
gated_by = ["u_link.u_compute_ready_sync.q*", "u_link.u_fabric_ready_sync.q*", "u_*reset*sync.second_stage*"]
reason = "Gray pointers and ready flags through two-flop synchronizers; each side clears its pointer synchronizers while it sees the other side's ready flag low"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.taken_gray"]
to = ["u_link.u_taken_gray_sync.first_stage*"]
gated_by = ["u_link.u_fabric_ready_sync.q*"]
reason = "2-bit Gray count of the packets taken at the port, through the two-flop synchronizer u_link.u_taken_gray_sync; the fabric side clears the count while compute_ready_synced is low, and the compute side clears the synchronizer while fabric_ready_synced is low"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_in_fifo.words", "u_link.u_out_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[fault]]
build = "make eco12-src"
patch = "tests/faults/capture_command_phase.patch"
fails = "bench"

[[fault]]
build = "make eco12-src"
patch = "tests/faults/ready_between_edges.patch"
fails = "bench"

[[fault]]
build = "make eco12-src"
patch = "tests/faults/capture_during_update.patch"
fails = "bench"

[[fault]]
build = "make eco12-src"
patch = "tests/faults/sender_keeps_place.patch"
fails = "bench"

# Size of the edit: supply shapes on M8 only. The two nets that the edit changes are the
# supplies VDD and VSS; every signal net's wiring stays release 1.2's, as [frozen] holds
# each layer from V0 to M7.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# Hand-off views of release 1.3, built by make eco13-views from its own database
[[rebuilt]]
committed = "eco13/views/dpda.lef"
built = "build/eco13/views/dpda.lef"

[[rebuilt]]
committed = "eco13/views/dpda_*.lib"
built = "build/eco13/views/dpda_*.lib"

# Release 1.2's final layout, which the grid edit changes on M8 only
[frozen]
start = "build/eco12/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "V8", "M9"]
reason = "a metal-only grid edit: release 1.3 adds supply shapes on M8 along the bundle straps (eco13/grid.tcl), and no cell, pin, signal wire, via or other layer changes"
