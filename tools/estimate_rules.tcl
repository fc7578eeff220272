# Estimates from the extraction rules

# Price global routes by the platform's extraction rules
# Without rules, laypnr prices every signal wire of a global route at the mean figure of
# setRC.tcl (32 ohm/um and 0.17 fF/um) whatever its layer. A long net on M6 and M7 then gets
# twice the resistance that extraction finds. A later set_layer_rc ends the rules, so source
# this after flow/constraints.tcl.
set_extraction_rules_file $platform/rcx_patterns.rules
