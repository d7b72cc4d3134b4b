# Each plain flop becomes its scan twin in place, under its own name, with SE on scan_en and SI left
# open until the chains are stitched after the first global placement. Flops whose names match
# SCAN_EXCLUDE stay plain.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin ""
  foreach {plain scan} $::env(SCAN_TWINS) {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
    }
  }
  if {$twin eq ""} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} continue

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
