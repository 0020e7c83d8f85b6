# clock wires
# The platform estimates clock wires at 51 ohm/um, and the trunk routes on M5
# and M7 at 19 and 13, so the tree is sized for the layers that carry it.
set_wire_rc -clock -layer M5
