# ----------------------------------------------------------------------
# pdn.tcl    Top power grid, M1 to M9
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M5 and M6 feed the rails in the band and the channels; the slices'
# obstructions keep them off the slices. M7 to M9 cover the whole die,
# and the bumps feed the M9 straps.
lassign $::env(PDN_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PDN_M6_STRAP) m6_width m6_spacing m6_pitch m6_offset
lassign $::env(PDN_M7_STRAP) m7_width m7_spacing m7_pitch m7_offset
lassign $::env(PDN_M8_STRAP) m8_width m8_spacing m8_pitch m8_offset
lassign $::env(PDN_M9_STRAP) m9_width m9_spacing m9_pitch m9_offset

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# The default cut arrays above M6 break the deck's via spacing, so V6 and
# V8 get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Slices and register files
# ----------------------------------------------------------------------

# A slice's supply pins are its M6 straps, met by the M7 straps above
define_pdn_grid -name slices -voltage_domains CORE -macro -cells miu_slice \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# A register file's supply pins are M4 bars across its width
define_pdn_grid -name files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid files -layers {M4 M5}
