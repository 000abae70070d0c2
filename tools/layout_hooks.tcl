# Layout tool hooks

# Estimate wires by the platform's extraction rules, so that repairs see the
# long wires as sign-off's extraction does
proc after_wire_values {} {
  global platform
  set_extraction_rules_file $platform/rcx_patterns.rules
}

# Give the bank's slack beyond the target back as area
# Without this the bank's placement and setup repairs keep cells sized up on
# paths that meet by far. The top keeps the default, because it was not
# measured with it.
proc repair_settings {} {
  if {$::level eq "l2trk_bank"} {
    set_opt_config -spend_slack 1
  }
}

# Try a change to the routed design and take it back, wires and all
proc layout_trials {} {
  return 1
}
proc trial_begin {} {
  begin_trial
}
proc trial_undo {} {
  end_trial -undo
}
