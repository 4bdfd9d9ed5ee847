# Wire estimates that foretell extraction from the platform's rules, and back
# to the plain estimates of set_wire_rc and set_layer_rc.
proc extraction_estimates { on } {
  if { $on } {
    set_extraction_rules_file $::env(RCX_RULES)
    set_estimate_model forecast
  } else {
    set_estimate_model openroad
  }
}
