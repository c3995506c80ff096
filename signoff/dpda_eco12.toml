include = ["signoff/dpda.limits.toml", "signoff/dpda.sources.$bumps.toml"]
design = "build/eco12/src/design.json"

# The layout that the layout checks read, and the alignment of the assumed bump
# array that the drop check reads (make power-sources writes one file for each)
[vars]
layout = "6_final"
bumps = "25_12.5"

[files]
synth = "build/eco12/1_synth.v"
def = "build/eco12/$layout.def"
gds = "build/eco12/$layout.gds"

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

# Size of the edit, as derived from the patch in the release 1.2 run record
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# Hand-off views of release 1.2, built by make eco12-views from the ECO layout
[[rebuilt]]
committed = "eco12/views/dpda.lef"
built = "build/eco12/views/dpda.lef"

[[rebuilt]]
committed = "eco12/views/dpda_*.lib"
built = "build/eco12/views/dpda_*.lib"

# Release 1.1's final layout, which the ECO edits
[frozen]
start = "build/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates that fed only the replaced slot logic, swept by the ECO stage
  "_114447_",
  "_114451_",
  "_114457_",
  "_138404_",
  "_138405_",
  "_138407_",
  "_138409_",
  # Added registers, new sinks on leaf nets of the clock tree
  "u_control.capture_slot_sent$_SDFFE_PP0P_",
  "u_control.capture_slot_ticket[0]$_SDFFE_PP0P_",
  "u_control.capture_slot_ticket[1]$_SDFFE_PP0P_",
  "u_control.pushed_count[0]$_SDFFE_PP0P_",
  "u_control.pushed_count[1]$_SDFFE_PP0P_",
  "u_control.reply_sent$_SDFFE_PP0P_",
  "u_control.reply_ticket[0]$_SDFFE_PP0P_",
  "u_control.reply_ticket[1]$_SDFFE_PP0P_",
  "u_control.update_slot_sent$_SDFFE_PP0P_",
  "u_control.update_slot_ticket[0]$_SDFFE_PP0P_",
  "u_control.update_slot_ticket[1]$_SDFFE_PP0P_",
  "u_link.taken_gray[0]$_SDFFE_PP0P_",
  "u_link.taken_gray[1]$_SDFFE_PP0P_",
  "u_link.u_framing.out_coeffs$_SDFFE_PP0P_",
  "u_link.u_framing.out_last$_SDFFE_PP0P_",
  "u_link.u_taken_gray_sync.first_stage[0]$_SDFF_PP0_",
  "u_link.u_taken_gray_sync.first_stage[1]$_SDFF_PP0_",
  "u_link.u_taken_gray_sync.q[0]$_SDFF_PP0_",
  "u_link.u_taken_gray_sync.q[1]$_SDFF_PP0_"
]
reason = "placement: the listed gates fed only the slot logic that the patch replaces, so the ECO removes them as dead (build/eco12/5_eco_route_changes.txt); clock_tree: the 19 added registers are new sinks, each on a leaf net of its own clock near it (build/eco12/5_eco_added_clocks.txt); no other release cell moves or goes"
