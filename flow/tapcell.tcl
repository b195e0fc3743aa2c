source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

# ROWS AND TAPS
# Rows are cut 5 um around every macro, the halo that macros.tcl keeps free.
# A tap every 14 um keeps each cell within 7 um of a tap in its own row,
# against the kit's 15 um. Rows left narrower than 14 um would hold cells
# beyond that distance, so they are removed.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $::env(OUT_DB)
