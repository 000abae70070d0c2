# Layout tool hooks

# Estimate wires by the platform's extraction rules, so that repairs see the
# long wires as sign-off's extraction does
proc after_wire_values {} {
  global platform
  set_extraction_rules_file $platform/rcx_patterns.rules
}
