include = ["signoff/mre_top.limits.toml", "signoff/mre_top.power.toml"]
design = "designs/mre_top_eco.json"

# TOP ON THE ECO'D BANK
# The ECO keeps the bank's outline, pins and pin order, and make checks that its abstract equals
# the frozen one, so the top's signed-off database stands unchanged. The top is timed again on the
# ECO'd bank's Liberty, and its GDS is streamed again with the ECO'd bank's layout. The database
# judged is a copy of the top's in the ECO's folder (mk/eco.mk), as [frozen] starts from the top's.
[files]
synth = "build/mre_top/1_synth.v"
odb = "build/mre_top_eco/6_final.odb"
gds = "build/mre_top_eco/6_final.gds"

[frozen]
start = "build/mre_top/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "mre_bank"
lef = "build/mre_bank_eco/6_final.lef"
gds = "build/mre_bank_eco/6_final.gds"
lib = { slow = "build/mre_bank_eco/6_final_slow.lib", typical = "build/mre_bank_eco/6_final_typical.lib", fast = "build/mre_bank_eco/6_final_fast.lib" }
report = "build/signoff/mre_bank_eco/report.json"

[[macro]]
name = "mre_repacker"
lef = "build/mre_repacker/6_final.lef"
gds = "build/mre_repacker/6_final.gds"
lib = { slow = "build/mre_repacker/6_final_slow.lib", typical = "build/mre_repacker/6_final_typical.lib", fast = "build/mre_repacker/6_final_fast.lib" }

# MEMORIES
[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/models/fakeram7_256x34.sv"]

# CROSSINGS
# Registers are named by instance. Every flop drives only QN, so the net that carries a register's
# name is an inverter's output and not the register's.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin is asynchronous and is sampled only by the two flops of u_core_reset, whose output is the synchronous core reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "the ring reset pin is asynchronous and is sampled only by the two flops of u_ring_reset in ring_clk, whose output is the synchronous ring reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_level_reg"]
reason = "the ring request is a level held until the acknowledge returns, taken into clk by the two flops of u_crossing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge_reg"]
reason = "the core acknowledge is a level held until the request falls, taken into ring_clk by the two flops of u_crossing.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_hold[*]_reg"]
reason = "the ring word is loaded at the edge where the request rises and held until the acknowledge returns, and clk loads it only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_hold[*]_reg"]
reason = "the response is loaded at the edge where the acknowledge rises and held until the next access, and ring_clk loads it only when the synchronized acknowledge arrives"

# POWER
# SCAN
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in" = 0, "u_repacker/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, while the RTL ties scan_out low, leaves scan_in unread and ties the partitions' scan_in pins low"

# PORTS IN SHIFT
# The functional budgets stand in scan shift too, where they are loose against the 10 ns clocks.
[[timing.port]]
name = "ba_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "gq_*"
modes = ["shift"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sr_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ds_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN PORTS
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CLOCK AND RESET PINS
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"
