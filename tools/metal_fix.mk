# Tool invocations of the metal fix

# Synthesis onto a few cells alone: $(call synthesize_onto,TOP,OUTPUT FOLDER,SOURCES,CELLS)
synthesize_onto = gatesyn tools/synth_onto.tcl top=$(1) out=$(2) "rtl=$(3)" "cells=$(4)" \
  platform=$(KIT_DIR) threads=$(TOOL_THREADS)
