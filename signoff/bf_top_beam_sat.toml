include = ["signoff/bf_top.limits.toml", "signoff/bf_top.power.toml", "signoff/bf_top.common.toml"]
name = "bf_top_beam_sat"
design = "designs/bf_top_beam_sat.json"
patience = 4

# The patched RTL's own synthesis, and the top after the metal-only ECO on release 1.2's routed database.
[files]
synth = "build/eco/beam_sat/1_synth.v"
odb = "build/eco/beam_sat/final.odb"
gds = "build/eco/beam_sat/final.gds"

# The ECO connects spare cells on release 1.2's routed top and routes the changed nets again on M1 to M7 and the
# vias V1 to V6, so no routing layer is kept. Cells, their places, fill and taps, ports, pins and the outline stay.
[frozen]
start = "build/bf_top/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "metal-only ECO of release 1.2's top on its spare cells, routed on M1 to M7 and V1 to V6"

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

# The change's event crossing, on spare flops: spare_07_flop2 is its toggle (core_clk) and spare_07_flop0 the
# ring half's seen flop, whose echo returns to the core. The ECO record maps each spare to its register.
[[crossing]]
scheme = "synchroniser"
from = ["spare_07_flop2", "spare_07_flop0"]
reason = "beam saturation event toggle to the ring and its echo back to the core; a toggle moves again only after its echo has returned"
