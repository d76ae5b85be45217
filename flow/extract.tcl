# Extraction of a routed DEF with the kit's rules, run in OpenROAD.
# Writes FLOW_SPEF_nominal.spef, then FLOW_SPEF_CORNER.spef for each corner
# with the wires' capacitance scaled as rc_scale gives.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $sram_views/lef/$ram.lef
}
read_def $::env(FLOW_DEF)

# The cut layers' resistances as the technology LEF gives them.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "extract: %s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set prefix $::env(FLOW_SPEF)
write_spef ${prefix}_nominal.spef
dict for {corner factor} $rc_scale {
  puts [exec python3 $flow_dir/scale_spef.py ${prefix}_nominal.spef ${prefix}_$corner.spef $factor]
}
file delete ${prefix}_nominal.spef
