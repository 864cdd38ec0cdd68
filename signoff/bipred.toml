include = ["signoff/bipred.limits.toml", "signoff/bipred.bumps.toml"]
design = "designs/bipred.json"
# full-size levels: every tool's time-out tripled
patience = 3

# the database that the layout checks read; -D stage=3_place reads the placed one while the flow goes no further
[vars]
stage = "6_final"

[files]
synth = "build/flow/top/results/asap7/bipred/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/bipred/base/$stage.odb"
gds = "build/flow/top/results/asap7/bipred/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bipred_shift.sdc"]

# window macro from the run-time kit
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib"

# hardened lane, views and layout from its routed database
[[macro]]
name = "bipred_lane"
lef = "build/flow/lane/views/bipred_lane.lef"
gds = "build/flow/lane/results/asap7/bipred_lane/base/6_final.gds"
lib = { slow = "build/flow/lane/views/bipred_lane_slow.lib", typical = "build/flow/lane/views/bipred_lane_typical.lib", fast = "build/flow/lane/views/bipred_lane_fast.lib" }

# resets into the lanes
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "every lane synchronises both resets in its own reset_sync, which the lane's own run checks"

# scan inputs in the functional mode
# The functional constraints make setup from the scan inputs a false path, which marks them asynchronous; scan_in[k]
# reaches only lane 0's scan flops' SI pins, which scan_en, held low in this mode, deselects.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane0.scan_in"]
modes = ["func"]
reason = "scan inputs reach only scan flops' SI pins, which scan_en deselects while it is held low in the functional mode"

# resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each level synchronises both resets in reset_sync"

# ring access requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle"]
reason = "the request and acknowledge toggles of a ring access each pass through sync_2ff"

# each domain's synchronised reset seen from the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.retime2_n", "u_ring_reset_sync.retime2_n"]
reason = "the ring node sees the core reset, and the core side the ring reset, through sync_2ff"

# ring access held for the core
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.reg_wdata"]
to = ["u_ring_node.response_data", "lane_mask", "status", "u_dispatch.slot_room"]
reason = "address, write flag and data are held from before the request toggles until the acknowledge, and used under the synchronised request"

# answer held for the ring
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_in_reset"]
to = ["u_ring_node.ring_out"]
reason = "read data and status are held from before the acknowledge toggles, and taken under the synchronised acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"
