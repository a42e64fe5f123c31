include = ["signoff/bf_top.limits.toml", "signoff/bf_top.power.toml", "signoff/bf_top.common.toml"]
name = "bf_top_beam_sat"
design = "designs/bf_top_beam_sat.json"
patience = 4

# The patched RTL's own synthesis, and the top after the metal-only ECO on release 1.2's routed database.
[files]
synth = "build/eco/beam_sat/1_synth.v"
odb = "build/eco/beam_sat/final.odb"
gds = "build/eco/beam_sat/final.gds"


# The ECO connects spare cells on release 1.2's routed top and routes the changed nets again, on the routing
# layers and their vias. Cells, their places, fill and taps, ports, pins and the outline stay.
[frozen]
start = "build/bf_top/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "metal-only ECO of release 1.2's top on its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
