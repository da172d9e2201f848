rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/fill_writer.sv
rtl/capture_store.sv
rtl/pass_sequencer.sv
rtl/class_lookup.sv
rtl/repeat_counter.sv
rtl/nfa_update.sv
rtl/reporter.sv
rtl/config_regs.sv
rtl/ring_bridge.sv
rtl/ring_node.sv
rtl/pse.sv
