source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each plain flop becomes its scan twin under the same name. The scan data
# pin takes the flop's own D net until the chains are stitched, so that the
# function stays the same in every mode and no wire runs across the block.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_cells $plain]} continue
  set master [$db findMaster [dict get $scan_cells $plain]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $nets D]
  if {$dont_touch} { $twin setDoNotTouch 1 }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

save_stage scan
