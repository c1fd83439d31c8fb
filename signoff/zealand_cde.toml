# Sign-off configuration of zealand_cde; the targets come from the locked limits file
include = "signoff/zealand_cde.limits.toml"
design = "design.json"
patience = 6

# The build folder and the database that layout and logic checks read;
# -D stage=place judges an earlier one, -D build=FOLDER a kept copy of a run
[vars]
build = "build/zealand_cde"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# Plain-write model; the kit's model ORs a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[power]
workload = "test=workload"

# Clock-domain crossings between clk and ring_clk, and the reset pins

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first", "core_reset_sync.second"]
modes = ["func"]
reason = "asynchronous core reset pin; asserts at once and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.first", "ring_reset_sync.second"]
modes = ["func"]
reason = "asynchronous ring reset pin; asserts at once and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring.link.start_req_reg", "ring.link.abort_req_reg", "ring.link.result_ack_reg", "sequencer.link.start_ack_reg", "sequencer.link.result_req_reg", "ingest.frame_error_reg"]
reason = "four-phase start and result handshakes, the abort level and the sticky framing error are levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["ring.registers.fields[*]_reg"]
reason = "search fields are held while the start request is high and for at least one ring cycle after it drops, and the core loads them only on its synchronized request, at most three core cycles after the request drops"

[[crossing]]
scheme = "qualified"
from = ["sequencer.result_hold[*]_reg"]
reason = "result holding registers load before the result request rises and hold until the acknowledge returns; the ring captures them on the synchronized request"

# A control register without its reset must show in the four-state run
[[fault]]
name = "ready_without_reset"
patch = "tests/faults/xcheck_ready_without_reset.patch"
command = "scripts/xcheck"
says = "unknown smp_ready"

# Hand-off views committed by make release-views, compared with a fresh make views
[[rebuilt]]
committed = "views/zealand_cde.lef"
built = "$build/views/zealand_cde.lef"

[[rebuilt]]
committed = "views/zealand_cde_*.lib"
built = "$build/views/zealand_cde_*.lib"

[[rebuilt]]
committed = "views/zealand_cde_*.sdc"
built = "$build/views/zealand_cde_*.sdc"
