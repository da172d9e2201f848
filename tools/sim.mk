# Simulator invocations

ifndef SIM_MK
SIM_MK := 1

PDK_ROOT ?= /opt/pdk
SIM_SEED ?= 1
SIM_THREADS ?= 2

# Kit models of the cells and SRAMs
kit_models := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v)

# Four-state simulation of a netlist from unknown: $(call gate_simulation,TOP,SOURCES,PLUSARGUMENT FILE)
# Specify blocks are left out, since the kit's hold only zero delays, and the SRAMs take their functional model.
gate_simulation = poppy sim $(kit_models) $(2) $(if $(3),-f $(3)) +define+FUNCTIONAL -nospecify \
  --top $(1) --seed $(SIM_SEED)

# Four-state simulation of RTL, with the kit's cell models for its clock gates: $(call rtl_simulation,TOP,SOURCES)
rtl_simulation = poppy sim $(word 1,$(kit_models)) $(word 2,$(kit_models)) $(2) +define+FUNCTIONAL -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) --seed $(SIM_SEED)

endif
