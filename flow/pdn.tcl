source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# STANDARD CELL GRID
# met5 straps cross the whole block and are its supply pins. met4 straps run
# only where there are rows, since the SRAMs block met4. The static drop at
# these pitches is a small part of the 3% limit, so the met4 pitch is set by
# routing: 60 met4 tracks, twice the platform's, which leaves 93% of met4 to
# signals in the central channel.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# Each SRAM has vertical met4 rings of vccd1 and vssd1 on both sides, which
# the met5 straps above it join with via4.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -voltage_domains CORE -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(OUT_DB)
