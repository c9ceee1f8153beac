include = "signoff/mre_repacker.limits.toml"
design = "designs/mre_repacker.json"

[files]
synth = "build/mre_repacker/1_synth.v"
odb = "build/mre_repacker/6_final.odb"
gds = "build/mre_repacker/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_repacker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_repacker.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# MEMORIES OF THE OTHER LEVELS
# The testbench runs the whole engine, so the memories of the other levels need their models here too.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# PORTS
# An output leaves within 150 ps of the clock and an input reaches its first flop within 250 ps, so
# the delays against the mean clock arrival are the period less those figures.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.7916]
output_ns = [0.0, 0.8916]
load_ff = 4.0

# In shift scan_en has 30% of the period inside the partition (70% before its pin), since the top's
# own budget gives the SoC 40% before the top's port and the top's wire 30%; every other input keeps
# the 250 ps of the functional rule.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 7.0]
output_ns = [0.0, 9.85]
load_ff = 4.0

[[timing.port]]
name = ["fc_*", "rq_*", "wr_*", "sr_*", "cd_*", "tx_*", "gft_head*", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.05, 9.75]

# The top's buffers drive every input, the clock included.
[[timing.port]]
name = ["clk", "fc_*", "rq_*", "wr_*", "sr_*", "cd_*", "tx_*", "gft_head*", "rst_n", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, while the RTL ties scan_out low and leaves scan_in unread"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["tx_data[13]"]
reason = "the slot bit of a sent report is for the descriptor stage's own records; the repacker takes sent reports in request order and knows the slot from its own sequence"
