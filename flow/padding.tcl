# conb_1 beside some cells breaks npc.2, so it gets a site of space on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
