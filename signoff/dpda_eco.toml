include = ["signoff/dpda.limits.toml", "signoff/dpda.sources.$bumps.toml"]
design = "build/eco/src/design.json"

# The layout that the layout checks read, and the alignment of the assumed bump
# array that the drop check reads (make power-sources writes one file for each)
[vars]
layout = "6_final"
bumps = "25_12.5"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/$layout.def"
gds = "build/eco/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpda_shift.sdc"]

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
scheme = "qualified"
from = ["u_link.u_in_fifo.words", "u_link.u_out_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[fault]]
build = "make eco-src"
patch = "tests/faults/capture_command_phase.patch"
fails = "bench"

[[fault]]
build = "make eco-src"
patch = "tests/faults/ready_between_edges.patch"
fails = "bench"

[[fault]]
build = "make eco-src"
patch = "tests/faults/capture_during_update.patch"
fails = "bench"

[[fault]]
build = "make eco-src"
patch = "tests/faults/sender_keeps_place.patch"
fails = "bench"

# Size of the edit, as derived from the patch in the ECO's run record
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# Hand-off views of release 1.1, built by make eco-views from the ECO layout
[[rebuilt]]
committed = "eco/views/dpda.lef"
built = "build/eco/views/dpda.lef"

[[rebuilt]]
committed = "eco/views/dpda_*.lib"
built = "build/eco/views/dpda_*.lib"

# Release 1.0's final layout, which the ECO edits
[frozen]
start = "build/dpda/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that only the replaced logic used, swept by the ECO stage (build/eco/5_eco_route_changes.txt)
except = [
  "_091511_",
  "_091512_",
  "_091970_",
  "_095777_",
  "_095778_",
  "_095780_",
  "_095781_",
  "_095782_",
  "_095784_",
  "_095785_",
  "_095786_",
  "_095788_",
  "_096709_",
  "_096710_",
  "_096711_",
  "_096712_",
  "_096713_",
  "_096714_",
  "_096715_",
  "_096717_",
  "_097060_",
  "_114098_",
  "_114675_",
  "_114678_",
  "_114681_",
  "_114682_",
  "_114693_",
  "_126286_",
  "_133206_",
  "_133210_",
  "_133223_",
  "_135668_",
  "_135669_",
  "_135670_",
  "_135671_",
  "_135672_",
  "_135673_",
  "_135704_",
  "_135705_",
  "_135706_",
  "_135707_",
  "_136019_",
  "_136205_",
  "_136206_",
  "_136859_",
  "_136860_",
  "_136861_",
  "_136862_",
  "_136863_",
  "_136886_",
  "_136975_",
  "_144601_",
  "_144602_",
  "_146627_",
  "_146990_",
  "_146991_",
  "_146996_",
  "_146997_",
  "_147015_",
  "_150682_"
]
reason = "placement: the listed gates fed only the logic that the read-back patch replaces, so the ECO removes them as dead; no other release cell moves or goes"
