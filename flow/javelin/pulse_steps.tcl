# The clock-switch pulse's threshold steps: in one session at one corner
# (CORNERS=slow or fast, f1), each cell on the core clock's path from
# cclk_a to the four quadrants' cclk pins takes each of its other threshold
# twins alone, and the session prints, for each quadrant pin, the clock's
# rise arrival and its high pulse (fall arrival minus rise arrival, in ps)
# before and after. An ORFS run script (make javelin-pulse-steps), on
# PULSE_DIR's final database and parasitics; flow/javelin/pulse_steps.py
# then adds the steps' changes over every set of them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PULSE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/javelin_f1.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PULSE_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc arr {pin rf} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $rf max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {CCLK_A} [$path tag]]} { lappend found [expr {[$path arrival] * 1e12}] }
  }
  $paths finish
  if {$found == {}} { return -1 }
  return [tcl::mathfunc::max {*}$found]
}
set qpins {}
foreach q {0 1 2 3} { lappend qpins [get_pins u_quadrant$q/cclk] }
proc measure {} {
  sta::worst_slack_cmd max
  set out {}
  foreach p $::qpins {
    set r [arr $p rise]; set f [arr $p fall]
    lappend out [format "%.3f %.3f" $r [expr {$f - $r}]]
  }
  return $out
}
puts "pulse: base [measure]"
# cells on the clock path to quadrant 0..3: walk back from each pin
set cells [dict create]
foreach p $qpins {
  set pin $p
  for {set i 0} {$i < 60} {incr i} {
    set net [get_nets -of_objects $pin]
    set drv ""
    foreach d [get_pins -of_objects $net -filter "direction == output"] { set drv $d }
    if {$drv == ""} break
    set cell [get_cells -of_objects $drv]
    set cname [get_full_name $cell]
    dict set cells $cname 1
    # follow the input that carries CCLK_A
    set next ""
    foreach ip [get_pins -of_objects $cell -filter "direction == input"] {
      if {[arr $ip rise] > 0} { set next $ip; break }
    }
    if {$next == ""} break
    set pin $next
  }
}
puts "pulse: [dict size $cells] cells: [dict keys $cells]"
proc vt_twin {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem old]} { return "" }
  set twin [[ord::get_db] findMaster "$stem$vt"]
  if {$twin == "NULL"} { return "" }
  return $twin
}
foreach c [dict keys $cells] {
  set inst [$block findInst $c]
  if {$inst == "NULL"} { set inst [sta::sta_to_db_inst [get_cells $c]] }
  set m [$inst getMaster]
  set mn [$m getName]
  foreach vt {R L SL} {
    set t [vt_twin $mn $vt]
    if {$t == "" || [$t getName] == $mn} continue
    $inst swapMaster $t
    puts "pulse: swap $c $mn -> [$t getName]: [measure]"
    $inst swapMaster $m
  }
}
puts "pulse: base again [measure]"
