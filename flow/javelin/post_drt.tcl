# Top after detailed routing

# Remove the obstructions that stood for the quadrants' own M6 wiring along
# their pin edges (pre_grt.tcl). They steered the router off that metal,
# which the routing LEF does not show, but they carry no net, so the router's
# end-of-line keep-out counts each as foreign metal beside the pin whose own
# wire it is: run r21 kept 660 such M6 violations through its iterations. The
# merged GDS, which holds the real wiring, is what the deck judges.
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
set block [ord::get_db_block]
set removed 0
foreach name $::quadrants {
  set box [[$block findInst $name] getBBox]
  set strip [dbu 0.5]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] != "M6"} {
      continue
    }
    set west [expr {[$shape xMin] < [$box xMin] + $strip && [$shape xMax] > [$box xMin]}]
    set east [expr {[$shape xMax] > [$box xMax] - $strip && [$shape xMin] < [$box xMax]}]
    set inside [expr {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]}]
    if {($west || $east) && $inside} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
puts "post_drt: $removed obstructions of the quadrants' M6 wiring removed"
if {$removed == 0} {
  error "post_drt: no obstruction of the quadrants' M6 wiring found"
}
