source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires keep the platform's mean resistance (51 ohm/um). Run 015's tree
# was estimated as M5 (19 ohm/um), and its extracted nets, vias included, came
# to 60 to 65 ohm and 0.2 fF per um of pin span: the band's deeper branch then
# reached its leaves 80 ps after the strip's, and the tree spread over 136 ps
# at SS against the 58 ps estimated.
