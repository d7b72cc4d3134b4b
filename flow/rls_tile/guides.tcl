# The data path is folded into a U. The phase section rises through the west half from chain_in, the
# angle section comes down the east half towards chain_out, and the stored entries with their read mux
# sit between the two ends in the middle of the south half, where both rows issue and write back. Each
# group's cells must stay in its box. Boxes are fractions of the core.
#
# The gain correction, chain_out and the scaling pipeline have no box. Global placement keeps other
# cells out of every box, and most of the buffers that its timing repair adds on a group's nets too, so
# a box around the correction left its buffers outside and lost setup, and boxes that closed in the
# storage pushed its glue logic away and lengthened the wires.
set guides {
  storage {u_storage.*}                              {0.25 0.00 0.75 0.35}
  phase   {u_engine.u_phase_0.* u_engine.g_phase*}   {0.00 0.30 0.25 1.00}
  angle   {u_engine.u_angle_0.* u_engine.g_angle*}   {0.60 0.25 1.00 1.00}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {name patterns box} $guides {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round([$core xMin] + $x0 * [$core dx])}] [expr {round([$core yMin] + $y0 * [$core dy])}] \
    [expr {round([$core xMin] + $x1 * [$core dx])}] [expr {round([$core yMin] + $y1 * [$core dy])}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "guide $name: $members cells"
}
