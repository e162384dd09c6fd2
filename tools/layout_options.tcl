# laypnr's own options on OpenROAD's commands, by flow step
# The layout scripts add these where they name the step, and add nothing
# where this file is not sourced (another tool, the open flow).

proc tool_options {step} {
  global cfg
  switch $step {
    clock_tree_synthesis {
      # Without -max_skew the tree builder spends skew on timing. Inverters
      # are left out, since the macros' clock buffers are hung on the tree
      # by its buffers' polarity.
      return [list -no_inverters -max_skew $cfg(CTS_MAX_SKEW) -max_slew $cfg(CTS_MAX_SLEW)]
    }
    repair_design_case_ports {
      # buffers the ports that the SDC holds by case analysis (RSZ-9702)
      return -case_ports
    }
  }
  return {}
}
