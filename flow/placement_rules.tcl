# Rules for every legalization and repair from detailed placement on

# conb_1 beside some cells breaks npc.2, so it gets a site of space on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The spare flops are FIRM in sites cut to sedfxtp_1 (flow/spares.tcl). Repair upsized some
# of them, which then overlapped their neighbours, so the larger sizes are not used. No other
# register of the design is an sedfxtp.
set_dont_use {sky130_fd_sc_hd__sedfxtp_2 sky130_fd_sc_hd__sedfxtp_4}
