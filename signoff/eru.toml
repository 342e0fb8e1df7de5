# Unit: implementation side of the sign-off configuration
include = ["signoff/eru.limits.toml", "signoff/eru.power_sources.toml"]
design = "designs/eru.json"
patience = 4

[files]
synth = "build/eru/1_synth.v"
odb = "build/eru/final.odb"
gds = "build/eru/final.gds"

# The routed partition's views; CI's early run gives the placed partition's by
# -D partition_views=build/rate_partition/placed_views. The unit is timed with the views that
# carry the hold margins by pin class (constraints/views/rate_partition_hold_margins.tcl).
[vars]
partition_views = "build/rate_partition/views"

[[macro]]
name = "rate_partition"
lef = "$partition_views/rate_partition.lef"
gds = "build/rate_partition/final.gds"
lib = { slow = "$partition_views/rate_partition_margined_SS.lib", typical = "$partition_views/rate_partition_margined_TT.lib", fast = "$partition_views/rate_partition_margined_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/eru/func.sdc"]

[[mode]]
name = "func_re_off"
sdc = ["constraints/eru/func_re_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eru/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# clock domain crossings of the ring node (interface, Resets and Configuration and registers)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "toggle handshake of a ring access; each toggle enters a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reply_status", "u_ring_node.reply_data"]
to = ["u_ring_node.frame_status", "u_ring_node.frame_data"]
reason = "reply held on the core side from before the acknowledge toggles until the next request, taken on the ring side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_data", "u_ring_node.frame_command", "u_ring_node.frame_address"]
reason = "access held on the ring side from before the request toggles until the acknowledge returns, taken on the core side only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_ring_node.u_core_reset_on_ring.stage1"]
modes = ["func", "func_re_off"]
reason = "core reset pin, synchronized into clk and into ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset.stage1", "u_ring_node.u_ring_reset_on_core.stage1"]
modes = ["func", "func_re_off"]
reason = "ring reset pin, synchronized into ring_clk and into clk"

# release 1.3: half of release 1.2's 504.9 mW, with the register files at the view's energy
# Each partition counts with the power_mw of its own run, which holds 12 x 0.87 mW on top of
# the view's energy of its register files (signoff/rate_partition.toml).
[[goal]]
figure = "power_at_view_mw"
value = "power_mw - 96 * 0.87"
max = 252.4
