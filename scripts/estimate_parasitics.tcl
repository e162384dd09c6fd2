# Parasitics of a placed level, estimated from where its cells stand, as SPEF

foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(ESTIMATE_SET_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
