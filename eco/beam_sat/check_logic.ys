# The spare-cell netlist of the centre logic against its behaviour. Both start with every clear asserted for a cycle,
# since the flop model's zero state is a stored 1 behind QN. Inputs that are complements of each other in the
# design are tied so here.
read_liberty -ignore_miss_func build/eco/beam_sat/spare.lib
read_verilog eco/beam_sat/logic.v
read_verilog <<EOT
module beam_sat_status_cells (
  input core_clk, ring_clk, event_n, core_clear, ring_clear, ring_rst_n, status_write_n, wdata12_n, read_back,
  input addr_status, addr_id, rdata12_d, rdata1_d, rdata0_d,
  output rdata12_next, rdata1_next, rdata0_next
);
  beam_sat_status cells (.core_clk(core_clk), .ring_clk(ring_clk), .event_n(event_n), .core_clear(core_clear),
    .ring_clear(ring_clear), .ring_rst_n(ring_rst_n), .status_write_n(status_write_n), .wdata12_n(wdata12_n),
    .read_back(read_back), .addr_status(addr_status), .addr_status_n(~addr_status), .addr_id(addr_id),
    .rdata12_d(rdata12_d), .rdata1_d(rdata1_d), .rdata0_d(rdata0_d), .rdata12_next(rdata12_next),
    .rdata1_next(rdata1_next), .rdata0_next(rdata0_next));
endmodule
module beam_sat_status_behaviour (
  input core_clk, ring_clk, event_n, core_clear, ring_clear, ring_rst_n, status_write_n, wdata12_n, read_back,
  input addr_status, addr_id, rdata12_d, rdata1_d, rdata0_d,
  output rdata12_next, rdata1_next, rdata0_next
);
  beam_sat_status_reference behaviour (.core_clk(core_clk), .ring_clk(ring_clk), .event_n(event_n),
    .core_clear(core_clear), .ring_clear(ring_clear), .ring_rst_n(ring_rst_n), .status_write_n(status_write_n),
    .wdata12_n(wdata12_n), .read_back(read_back), .addr_status(addr_status), .addr_status_n(~addr_status),
    .addr_id(addr_id), .rdata12_d(rdata12_d), .rdata1_d(rdata1_d), .rdata0_d(rdata0_d),
    .rdata12_next(rdata12_next), .rdata1_next(rdata1_next), .rdata0_next(rdata0_next));
endmodule
EOT
hierarchy -check
proc
flatten
opt_clean
miter -equiv -flatten -make_assert beam_sat_status_behaviour beam_sat_status_cells miter
hierarchy -top miter
opt -fast
# Temporal induction does not close on the product of the two state encodings, so the check is bounded: every
# input sequence of 40 cycles after the clear, which is well past the longest chain of either design (9 flops).
sat -seq 41 -prove-asserts -set-init-undef -set-at 1 in_core_clear 1 -set-at 1 in_ring_clear 1 \
  -set-at 1 in_ring_rst_n 0 -prove-skip 1 -verify miter
