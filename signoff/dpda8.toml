include = ["signoff/dpda8.limits.toml", "signoff/dpda8.sources.$bumps.toml"]
design = "build/dpda8/src/design.json"

# The layout that the layout checks read, and the alignment of the assumed bump
# array that the drop check reads (make dpda8-power-sources writes one file for each).
# 6.25_18.75 gives the worst drop found on the derivative, on VSS at u_ht_mem_1 (run records
# Static drop between the sweep's steps and Derivative: the scan enable's slew); it stands
# in signoff/pending. The 12.5 um sweep's worst was 25_25 (run record Eight-lane derivative:
# drop).
[vars]
layout = "6_final"
bumps = "6.25_18.75"

[files]
synth = "build/dpda8/1_synth.v"
def = "build/dpda8/$layout.def"
gds = "build/dpda8/$layout.gds"

# Each mode reads release 1.4's constraints: the release SDC, then the bound on the
# taken-count synchronizer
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
scheme = "reset"
from = ["compute_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the same reset pins and synchronizers in shift mode, where scan_en is timed as a signal rather than held by case analysis"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_in_fifo.write_gray", "u_link.u_in_fifo.read_gray", "u_link.u_out_fifo.write_gray", "u_link.u_out_fifo.read_gray", "u_link.compute_ready", "u_link.fabric_ready"]
gated_by = ["u_link.u_compute_ready_sync.q*", "u_link.u_fabric_ready_sync.q*", "u_compute_reset_sync.second_stage*", "u_fabric_reset_sync.q*"]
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
build = "make dpda8-src"
patch = "tests/faults/capture_command_phase.patch"
fails = "bench"

[[fault]]
build = "make dpda8-src"
patch = "tests/faults/ready_between_edges.patch"
fails = "bench"

[[fault]]
build = "make dpda8-src"
patch = "tests/faults/capture_during_update.patch"
fails = "bench"

[[fault]]
build = "make dpda8-src"
patch = "tests/faults/sender_keeps_place.patch"
fails = "bench"
