# Rate partition: implementation side of the sign-off configuration
include = "signoff/rate_partition.limits.toml"
design = "designs/rate_partition.json"

[files]
synth = "build/rate_partition/1_synth.v"
odb = "build/rate_partition/final.odb"
gds = "build/rate_partition/final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rate_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rate_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rate_partition/capture.sdc"]

# partition pin budgets, derived from the unit's in the specification (Timing budgets)
[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The chains start and end beside their pins, and the unit's side holds up to 450 um of wire,
# so the unit also keeps 100 ps of the scan inputs' hold budget.
[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The unit's side of the far columns' scan_out paths takes about 415 ps to its west pin ahead
# of its 600 ps output delay, so the partition keeps 148.7 ps.
[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.02]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The inputs that a unit register launches keep 20 ps of hold budget: the register's
# clock-to-output and the spine wire put their earliest change 27.2 ps after the mean clock
# arrival at FF in release 1.3's flat timing (specification, Partition ports).
[[timing.port]]
name = "cfg_*"
input_ns = [0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "weight_*"
input_ns = [0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "interval_start"
input_ns = [0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a unit register and has no reset synchronizer or clamp of its own, so test mode changes nothing inside it; the port stays for the unit's uniform partition interface"

# register files at the grid's peak load
# The view charges 2.69 pJ for each cycle in which a port is clocked, 2.23 mW a port at 830
# MHz, so with gated port clocks the least-used meter bank of the workload (0.10 reads and
# 0.13 writes a cycle) draws 0.63 mW with its leakage. Each copy takes 0.87 mW more, which
# keeps every register file at 1.5 mW or more, as the grid's peak load asks. The power run
# and the IR analysis both carry it, so power_mw is the view's energy plus 12 x 0.87 mW.
[power]
macro_mw.fakeregfile_128x64 = 0.87

# release 1.3: half of release 1.2's 61.76 mW, with the register files at the view's energy
[[goal]]
figure = "power_at_view_mw"
value = "power_mw - 12 * 0.87"
max = 30.9
