# DEF copy of a saved database
# The router's databases can't be read by OpenROAD or sign-off, so each stage also leaves a DEF.

read_db $::env(DEF_INPUT)
write_def $::env(DEF_OUTPUT)
