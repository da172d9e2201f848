# Sign-off of the pattern search engine, ECO revision

include = ["signoff/pse.limits.toml", "signoff/pse.feeds.toml"]
design = "design.json"
patience = 3

[vars]
flow = "flow"
eco = "eco"

[files]
synth = "build/$flow/synth/pse.v"
def = "build/$eco/pse_eco.def"
gds = "build/$eco/results/ihp-sg13g2/pse/eco/6_final.gds"

# Modes, with the revised port budgets
[[mode]]
name = "func"
sdc = ["eco/pse_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/pse_eco_shift.sdc"]

# Revised budgets of the fill and report streams
[[timing.port]]
name = ["fill_data*", "fill_valid"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["report_record*", "report_valid"]
modes = ["func"]
output_ns = [0.0, 3.6]

# The ECO moves only the report pins and adds only buffers to the base layout
[frozen]
start = "build/$flow/pse_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["report_record*", "report_valid", "report_ready"]
reason = "the report stream moves to the north edge, in the same bit order"

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The SRAM views state the read data's load limit in farads where the library counts in picofarads.
[[timing.macro_pin]]
name = ["u_capture_store.u_capture_bank*.u_macro/A_DOUT*", "u_class_lookup.u_class_table*.u_macro/A_DOUT*"]
reason = "the views give 6.4e-14 pF, which no cell meets; the constraints set the 64 fF at which the load tables end"

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Crossings of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request", "u_ring_bridge.acknowledge", "u_core_reset_sync.second_stage"]
reason = "four-phase request and acknowledge, and the synchronized core reset that tells the ring half the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_address", "u_ring_bridge.held_write", "u_ring_bridge.held_write_data", "u_ring_bridge.held_read_data", "u_ring_bridge.held_refused"]
gated_by = ["u_ring_bridge.u_request_sync", "u_ring_bridge.u_acknowledge_sync"]
reason = "held stable by the handshake while the other half reads them"

# Resets
[[crossing]]
scheme = "static"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester holds both reset pins inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the reset synchronizers"

# Targets of release 1.4: release 1.2's standard-cell area and setup margin, and release 1.3's
# workload power
[[goal]]
figure = "cell_area_um2"
max = 793513  # 785,000 + 8,513 um2 of spare cells and their ties

[[goal]]
figure = "power_mw"
max = 12.821  # release 1.3's workload power of the ECO revision (run b7), which the designed clock structure must not exceed

[[goal]]
figure = "setup_slack_ns"
min = 0.050
