# Power grid of fext

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, and the block's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $cfg(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $cfg(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $cfg(m5_width) -pitch $cfg(m5_pitch) -offset [expr {$cfg(m5_pitch) / 4}]
add_pdn_stripe -grid core -layer M6 -width $cfg(m6_width) -pitch $cfg(m6_pitch) -offset [expr {$cfg(m6_pitch) / 4}]
add_pdn_stripe -grid core -layer M7 -width $cfg(m7_width) -pitch $cfg(m7_pitch) -offset [expr {$cfg(m7_pitch) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts wider than the default, which breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cfg(m6_m7_cut_pitch)

# Cross the memories' M4 supply pins with M5 and M6 straps, and join them to the M7 straps above
define_pdn_grid -macro -cells $cfg(macros) -name macros -voltage_domains CORE \
  -halo [list $cfg(row_halo) $cfg(row_halo) $cfg(row_halo) $cfg(row_halo)]
add_pdn_stripe -grid macros -layer M5 -width $cfg(macro_m5_width) -pitch $cfg(macro_m5_pitch) \
  -offset [expr {$cfg(macro_m5_pitch) / 2}]
add_pdn_stripe -grid macros -layer M6 -width $cfg(macro_m6_width) -pitch $cfg(macro_m6_pitch) \
  -offset [expr {$cfg(macro_m6_pitch) / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cfg(m6_m7_cut_pitch)

pdngen
