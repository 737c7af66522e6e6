# ----------------------------------------------------------------------
# pdn.tcl    Slice power grid, M1 to M6
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top's M7 straps
# meet. The M5 straps also run over the macros, whose supply pins are
# M4 bars across their whole width.
lassign $::env(PDN_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PDN_M6_STRAP) m6_width m6_spacing m6_pitch m6_offset

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {0.54 0.54 0.54 0.54} -default
add_pdn_connect -grid macros -layers {M4 M5}
