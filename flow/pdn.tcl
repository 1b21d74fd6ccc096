# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the M6 pitch, so that every pin channel's rows, 5.94 um
# wide, hold at least two of them. With one, a channel's rails were fed from
# one end, and its clock buffers saw the block's worst drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Supply mesh, with the block's pins on M9. M8 and M9 carry no signals, so
# their straps stand close: the kit's M9 is thin, and wide-spaced straps
# there gave most of the drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 4.32 -offset 1.0

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the DRC deck's V6 and V8 spacing, so their
# cuts are spread to a 78 nm and a 114 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAM supply pins are M4 bars across the whole macro, and the core's M5
# straps, which run over the macros, land on them. Above and below a macro the
# grid's halo is half the rows' halo. With the same halo, the rail on the edge
# of the last row lay on the halo's edge, lost its vias to M5 and was fed only
# along its length.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) [expr {$::env(MACRO_ROWS_HALO_Y) / 2}] $::env(MACRO_ROWS_HALO_X) [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]"
add_pdn_connect -grid sram -layers {M4 M5}
