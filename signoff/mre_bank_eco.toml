include = "signoff/mre_bank.limits.toml"
design = "designs/mre_bank_eco.json"

# FUNCTION OF THE PATCHED COPY
# The design and bench files are the copy under build/eco/src that make eco-src patches, so the
# function groups judge the bank with the erratum fixed and the bench with its directed cases.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_bank.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.sv"]

# MEMORIES OF THE OTHER LEVELS
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/models/fakeram7_2048x39.sv"]

# PORTS
# Budgets as for the signed-off bank, whose outline and pins the ECO keeps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.7916]
output_ns = [0.0, 0.8916]
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 9.75]
output_ns = [0.0, 9.85]
load_ff = 4.0

[[timing.port]]
name = ["clk", "ba_*", "su_*", "rq_*", "fc_*", "rst_n", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, while the RTL ties scan_out low and leaves scan_in unread"

# LAYOUT OF THE ECO
# files.synth is the patched bank synthesized whole, which the ECO'd netlist must equal register by
# register. The layout is the ECO stage's database on the signed-off bank.
[files]
synth = "build/mre_bank_eco/1_synth.v"
odb = "build/mre_bank_eco/6_final.odb"
gds = "build/mre_bank_eco/6_final.gds"

# KEPT FROM THE SIGNED-OFF BANK
# Ports, pin shapes, pin order, outline and every placed cell, the macros included, stay as signed
# off, and the clock tree keeps its cells, places and sinks. The ECO removes no cell, because the
# buffer between the two changed outputs had already gone in the bank's own repair. Fill and decap
# are not compared.
[frozen]
start = "build/mre_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO SIZE
# The changed share of the signed-off bank's cells, fill, decap and taps left out. The denominator
# is the signed-off bank's count, rebuilt from this run's figures.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0
