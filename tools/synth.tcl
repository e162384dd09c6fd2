# gatesyn script: one level at the slow corner (gatesyn tools/synth.tcl)
# Settings come from tools.mk through the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: cells first (the first sets ps and fF), then macros and hardened blocks
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT is a limit (35% of cells), so its leakage is priced above the default.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers
# Registers keep their names, polarity and count, so that the rtl check and
# eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach dir $::env(SYNTH_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# constraints: the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_cell_usage > $out/cells.rpt
report_memories > $out/memories.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv

write_netlist $out/synth.v
