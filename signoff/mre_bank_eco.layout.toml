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
