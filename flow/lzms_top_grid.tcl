# lzms_top power grid: M1/M2 rails, M5 and M6 straps, M7 straps over the whole
# die; the engines join on M6-M7 and the buffers on M4-M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $cfg(PDN_PIN_LAYER)
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width $cfg(PDN_M5_WIDTH) -spacing $cfg(PDN_M5_SPACING) \
  -pitch $cfg(PDN_M5_PITCH) -offset $cfg(PDN_M5_OFFSET)
add_pdn_stripe -layer M6 -width $cfg(PDN_M6_WIDTH) -spacing $cfg(PDN_M6_SPACING) \
  -pitch $cfg(PDN_M6_PITCH) -offset $cfg(PDN_M6_OFFSET)
add_pdn_stripe -layer M7 -width $cfg(PDN_M7_WIDTH) -spacing $cfg(PDN_M7_SPACING) \
  -pitch $cfg(PDN_M7_PITCH) -offset $cfg(PDN_M7_OFFSET)
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# pdngen's default M6-M7 vias stand closer than the deck's cut spacing allows.
add_pdn_connect -layers {M6 M7} -cut_pitch $cfg(PDN_M6_M7_CUT_PITCH)

# engines: their M6 straps are their supply pins
define_pdn_grid -name engines -macro -cells $cfg(ENGINE_MASTER) \
  -halo [lrepeat 4 $cfg(MACRO_HALO)]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $cfg(PDN_M6_M7_CUT_PITCH)

# buffers: their supply bars on M4 meet the M5 straps
define_pdn_grid -name buffers -macro -cells $cfg(BUFFER_MASTER) \
  -halo [lrepeat 4 $cfg(MACRO_HALO)]
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
