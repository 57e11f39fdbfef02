source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19, which makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
