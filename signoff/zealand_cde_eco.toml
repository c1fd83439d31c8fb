# Sign-off of a metal-only change on the released database, with the release's limits
include = "signoff/zealand_cde.limits.toml"
name = "zealand_cde_eco"
design = "$change/design.json"
patience = 6

# base: the released build; change: the change's folder (make metal-eco);
# layout: the database judged, the change's own unless a variant is named
[vars]
base = "build/zealand_cde"
change = "build/zealand_cde/metal_eco/eco_rehearsal"
layout = "$change"

[files]
synth = "$change/synth/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spares are reconnected by signal wiring on M2 to M7, and no cell, fill or port moves"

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

# Clock-domain crossings, as in the release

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
