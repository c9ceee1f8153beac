include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"

[files]
synth = "build/mre_top/1_synth.v"
odb = "build/mre_top/6_final.odb"
gds = "build/mre_top/6_final.gds"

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
lef = "build/mre_bank/6_final.lef"
gds = "build/mre_bank/6_final.gds"
lib = { slow = "build/mre_bank/6_final_slow.lib", typical = "build/mre_bank/6_final_typical.lib", fast = "build/mre_bank/6_final_fast.lib" }

[[macro]]
name = "mre_repacker"
lef = "build/mre_repacker/6_final.lef"
gds = "build/mre_repacker/6_final.gds"
lib = { slow = "build/mre_repacker/6_final_slow.lib", typical = "build/mre_repacker/6_final_typical.lib", fast = "build/mre_repacker/6_final_fast.lib" }

# MEMORIES
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# CROSSINGS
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
from = ["u_crossing.request_level"]
reason = "the ring request is a level held until the acknowledge returns, taken into clk by the two flops of u_crossing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge"]
reason = "the core acknowledge is a level held until the request falls, taken into ring_clk by the two flops of u_crossing.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_hold"]
reason = "the ring word is loaded at the edge where the request rises and held until the acknowledge returns, and clk loads it only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_hold"]
reason = "the response is loaded at the edge where the acknowledge rises and held until the next access, and ring_clk loads it only when the synchronized acknowledge arrives"

# POWER
# The top is fed at a bump array. Each rail has a bump every 43.2 um (two M9 strap pitches) in x and y,
# and each VSS bump sits on a VSS strap about halfway between VDD bumps. A 16 um pad feeds its strap at
# three points 6 um apart. The points follow the estimated top outline and the grid of flow/pdn.tcl,
# and must be moved with them.
[power]
sources.VDD = [
  ["M9", 6.96, 17.76], ["M9", 6.96, 23.76], ["M9", 6.96, 29.76], ["M9", 50.16, 17.76], ["M9", 50.16, 23.76], ["M9", 50.16, 29.76], ["M9", 93.36, 17.76], ["M9", 93.36, 23.76], ["M9", 93.36, 29.76], ["M9", 136.56, 17.76], ["M9", 136.56, 23.76], ["M9", 136.56, 29.76], ["M9", 179.76, 17.76], ["M9", 179.76, 23.76], ["M9", 179.76, 29.76], ["M9", 222.96, 17.76], ["M9", 222.96, 23.76], ["M9", 222.96, 29.76], ["M9", 266.16, 17.76], ["M9", 266.16, 23.76], ["M9", 266.16, 29.76], ["M9", 309.36, 17.76], ["M9", 309.36, 23.76], ["M9", 309.36, 29.76],
  ["M9", 6.96, 60.96], ["M9", 6.96, 66.96], ["M9", 6.96, 72.96], ["M9", 50.16, 60.96], ["M9", 50.16, 66.96], ["M9", 50.16, 72.96], ["M9", 93.36, 60.96], ["M9", 93.36, 66.96], ["M9", 93.36, 72.96], ["M9", 136.56, 60.96], ["M9", 136.56, 66.96], ["M9", 136.56, 72.96], ["M9", 179.76, 60.96], ["M9", 179.76, 66.96], ["M9", 179.76, 72.96], ["M9", 222.96, 60.96], ["M9", 222.96, 66.96], ["M9", 222.96, 72.96], ["M9", 266.16, 60.96], ["M9", 266.16, 66.96], ["M9", 266.16, 72.96], ["M9", 309.36, 60.96], ["M9", 309.36, 66.96], ["M9", 309.36, 72.96],
  ["M9", 6.96, 104.16], ["M9", 6.96, 110.16], ["M9", 6.96, 116.16], ["M9", 50.16, 104.16], ["M9", 50.16, 110.16], ["M9", 50.16, 116.16], ["M9", 93.36, 104.16], ["M9", 93.36, 110.16], ["M9", 93.36, 116.16], ["M9", 136.56, 104.16], ["M9", 136.56, 110.16], ["M9", 136.56, 116.16], ["M9", 179.76, 104.16], ["M9", 179.76, 110.16], ["M9", 179.76, 116.16], ["M9", 222.96, 104.16], ["M9", 222.96, 110.16], ["M9", 222.96, 116.16], ["M9", 266.16, 104.16], ["M9", 266.16, 110.16], ["M9", 266.16, 116.16], ["M9", 309.36, 104.16], ["M9", 309.36, 110.16], ["M9", 309.36, 116.16],
  ["M9", 6.96, 147.36], ["M9", 6.96, 153.36], ["M9", 6.96, 159.36], ["M9", 50.16, 147.36], ["M9", 50.16, 153.36], ["M9", 50.16, 159.36], ["M9", 93.36, 147.36], ["M9", 93.36, 153.36], ["M9", 93.36, 159.36], ["M9", 136.56, 147.36], ["M9", 136.56, 153.36], ["M9", 136.56, 159.36], ["M9", 179.76, 147.36], ["M9", 179.76, 153.36], ["M9", 179.76, 159.36], ["M9", 222.96, 147.36], ["M9", 222.96, 153.36], ["M9", 222.96, 159.36], ["M9", 266.16, 147.36], ["M9", 266.16, 153.36], ["M9", 266.16, 159.36], ["M9", 309.36, 147.36], ["M9", 309.36, 153.36], ["M9", 309.36, 159.36],
  ["M9", 6.96, 190.56], ["M9", 6.96, 196.56], ["M9", 6.96, 202.56], ["M9", 50.16, 190.56], ["M9", 50.16, 196.56], ["M9", 50.16, 202.56], ["M9", 93.36, 190.56], ["M9", 93.36, 196.56], ["M9", 93.36, 202.56], ["M9", 136.56, 190.56], ["M9", 136.56, 196.56], ["M9", 136.56, 202.56], ["M9", 179.76, 190.56], ["M9", 179.76, 196.56], ["M9", 179.76, 202.56], ["M9", 222.96, 190.56], ["M9", 222.96, 196.56], ["M9", 222.96, 202.56], ["M9", 266.16, 190.56], ["M9", 266.16, 196.56], ["M9", 266.16, 202.56], ["M9", 309.36, 190.56], ["M9", 309.36, 196.56], ["M9", 309.36, 202.56]
]
sources.VSS = [
  ["M9", 31.76, 39.36], ["M9", 31.76, 45.36], ["M9", 31.76, 51.36], ["M9", 74.96, 39.36], ["M9", 74.96, 45.36], ["M9", 74.96, 51.36], ["M9", 118.16, 39.36], ["M9", 118.16, 45.36], ["M9", 118.16, 51.36], ["M9", 161.36, 39.36], ["M9", 161.36, 45.36], ["M9", 161.36, 51.36], ["M9", 204.56, 39.36], ["M9", 204.56, 45.36], ["M9", 204.56, 51.36], ["M9", 247.76, 39.36], ["M9", 247.76, 45.36], ["M9", 247.76, 51.36], ["M9", 290.96, 39.36], ["M9", 290.96, 45.36], ["M9", 290.96, 51.36], ["M9", 334.16, 39.36], ["M9", 334.16, 45.36], ["M9", 334.16, 51.36],
  ["M9", 31.76, 82.56], ["M9", 31.76, 88.56], ["M9", 31.76, 94.56], ["M9", 74.96, 82.56], ["M9", 74.96, 88.56], ["M9", 74.96, 94.56], ["M9", 118.16, 82.56], ["M9", 118.16, 88.56], ["M9", 118.16, 94.56], ["M9", 161.36, 82.56], ["M9", 161.36, 88.56], ["M9", 161.36, 94.56], ["M9", 204.56, 82.56], ["M9", 204.56, 88.56], ["M9", 204.56, 94.56], ["M9", 247.76, 82.56], ["M9", 247.76, 88.56], ["M9", 247.76, 94.56], ["M9", 290.96, 82.56], ["M9", 290.96, 88.56], ["M9", 290.96, 94.56], ["M9", 334.16, 82.56], ["M9", 334.16, 88.56], ["M9", 334.16, 94.56],
  ["M9", 31.76, 125.76], ["M9", 31.76, 131.76], ["M9", 31.76, 137.76], ["M9", 74.96, 125.76], ["M9", 74.96, 131.76], ["M9", 74.96, 137.76], ["M9", 118.16, 125.76], ["M9", 118.16, 131.76], ["M9", 118.16, 137.76], ["M9", 161.36, 125.76], ["M9", 161.36, 131.76], ["M9", 161.36, 137.76], ["M9", 204.56, 125.76], ["M9", 204.56, 131.76], ["M9", 204.56, 137.76], ["M9", 247.76, 125.76], ["M9", 247.76, 131.76], ["M9", 247.76, 137.76], ["M9", 290.96, 125.76], ["M9", 290.96, 131.76], ["M9", 290.96, 137.76], ["M9", 334.16, 125.76], ["M9", 334.16, 131.76], ["M9", 334.16, 137.76],
  ["M9", 31.76, 168.96], ["M9", 31.76, 174.96], ["M9", 31.76, 180.96], ["M9", 74.96, 168.96], ["M9", 74.96, 174.96], ["M9", 74.96, 180.96], ["M9", 118.16, 168.96], ["M9", 118.16, 174.96], ["M9", 118.16, 180.96], ["M9", 161.36, 168.96], ["M9", 161.36, 174.96], ["M9", 161.36, 180.96], ["M9", 204.56, 168.96], ["M9", 204.56, 174.96], ["M9", 204.56, 180.96], ["M9", 247.76, 168.96], ["M9", 247.76, 174.96], ["M9", 247.76, 180.96], ["M9", 290.96, 168.96], ["M9", 290.96, 174.96], ["M9", 290.96, 180.96], ["M9", 334.16, 168.96], ["M9", 334.16, 174.96], ["M9", 334.16, 180.96]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, while the RTL ties scan_out low and leaves scan_in unread"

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
