# Estimates and the tree builder's balance take the extraction rules, so
# that placement and tree wires are priced as the routed ones will be. With
# set_wire_rc alone, a tree balanced to 75 ps came out at 198 ps once routed
# and extracted.
set_extraction_rules_file $platform/rcx_patterns.rules
