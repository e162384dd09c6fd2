# lzms_engine power grid: M1/M2 rails, M5 and M6 straps, and denser M5 straps over the macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M6 straps are the engine's supply pins; the top's M7 straps cross them.
define_pdn_grid -name core -pins $cfg(PDN_PIN_LAYER)
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width $cfg(PDN_M5_WIDTH) -spacing $cfg(PDN_M5_SPACING) \
  -pitch $cfg(PDN_M5_PITCH) -offset $cfg(PDN_M5_OFFSET)
add_pdn_stripe -layer M6 -width $cfg(PDN_M6_WIDTH) -spacing $cfg(PDN_M6_SPACING) \
  -pitch $cfg(PDN_M6_PITCH) -offset $cfg(PDN_M6_OFFSET)
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# macros: their supply bars on M4 meet M5 straps of their own, which are
# denser than the core's and join the M6 straps
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
define_pdn_grid -name macros -macro -cells $macro_masters \
  -halo [lrepeat 4 $cfg(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width $cfg(PDN_MACRO_M5_WIDTH) -spacing $cfg(PDN_MACRO_M5_SPACING) \
  -pitch $cfg(PDN_MACRO_M5_PITCH) -offset $cfg(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
