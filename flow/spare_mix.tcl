# Spare cell mix

# Kinds of a lattice cluster: kind, cell and count
set spare_mix {
  inv sg13g2_inv_2 1
  buf sg13g2_buf_4 1
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  aoi21 sg13g2_a21oi_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  flop sg13g2_sdfrbpq_1 1
}

# Kinds of a register cluster. The AND-OR gate is non-inverting and takes one bit of an OR (A2 high),
# an AND (B1 low) or an AND-OR term in one gate.
set spare_register_mix {
  ao21 sg13g2_a21o_1 7
}

# Only every sixth lattice cluster holds a flop. A spare flop on the ungated clock draws about 6 uW on
# the workload with the tree that reaches it, and no fix of release 1.2 used one.
set spare_flop_every 6

# Each low tie drives at most the library's fanout limit of 8 inputs
set spare_tie_fanout 8

# Registers that a fix of one gate a bit is planned for: the configuration and status block, the pass
# sequencer and the reporter's control. The reporter's slots and output record are data.
proc spare_register_class {name} {
  expr {[regexp {^u_(config_regs|pass_sequencer|reporter)\.} $name] && ![regexp {^u_reporter\.(g_slot|report_record)} $name]}
}
