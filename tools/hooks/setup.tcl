# Estimates and the tree builder's balance take the extraction rules, so
# that placement and tree wires are priced as the routed ones will be. With
# set_wire_rc alone, a tree balanced to 75 ps came out at 198 ps once routed
# and extracted. -flow keeps in force the via resistances that flow/setup.tcl
# set before this hook from the technology LEF; without it the estimates
# priced a via at the platform's 2 ohm, a tenth of what extraction counts.
set_extraction_rules_file -flow $platform/rcx_patterns.rules
