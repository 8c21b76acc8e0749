# Top global route: wire estimate, then the partitions' antenna diodes

# The platform gives Metal5 half the capacitance that extraction finds on
# the top's long nets (0.086 against 0.171 fF/um, fitted over 1,200 routed
# nets of top-t1), so repair at global route let the register file's nets to
# the partitions through at up to 0.33 pF against the library's 0.3 pF.
set_layer_rc -layer Metal5 -capacitance 1.71E-04

source [file dirname [info script]]/partition_antennas.tcl
