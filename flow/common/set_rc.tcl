# the platform's wire estimates, with clock wires on M5 where the tree runs
# The platform estimates clock wires at 51 ohm/um, while the tree's trunks run on M5 at 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# M8 and M9 carry the top's supply straps and have no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
