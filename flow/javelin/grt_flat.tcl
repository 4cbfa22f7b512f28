# Top: flat timing's fixes on the global route, before detailed routing
#
# The top's own repair times each quadrant through its Liberty view. The
# views carry the derate and setup over the data pin's transition, but flat
# timing of run r21 still found setup 67.4 ps short at SS on the crossbar
# lanes and hold short at FF in shift (57 endpoints), where the view, written
# in f1, has no arcs of its own. Run r21's closing ECO made those fixes after
# detailed routing, and its routing then cost as much as the first hour of a
# full detailed route. This step makes them here instead, on the global
# router's parasitics:
#   1. takes the netlist and the global-route parasitics that the
#      global-route stage wrote at its end (flow/javelin/post_grt.tcl);
#   2. times the die flat (scripts/targets/flat_timing.tcl at FF, for the
#      hold misses in every mode) and sizes the top's drivers on flat paths
#      (flow/javelin/flat_sizing.tcl at SS, with GRT_FLAT_SETUP_MARGIN),
#      side by side; the quadrant comes from its final netlist and
#      parasitics (GRT_FLAT_QUADRANT_DIR, a folder as sign-off writes it,
#      or the quadrant's own results);
#   3. applies the swaps and delays the hold endpoints (flow/lib/flat_edits.tcl),
#      legalizes only the new and resized cells, routes globally again and
#      writes 5_1_grt_flat.odb.
# The step fails when a flat session does not run to the end. Misses that
# remain after it are left to the closing ECO and sign-off.
#
# The step runs in two sessions (GRT_FLAT_STAGE): "lists" does 1 and 2,
# "edits" does 3 in a session of its own. Once the estimator has timed the
# global routes in a session, a cell that changes there stops it with
# EST-0104 (inconsistent parasitics state), whether or not the global
# router runs incrementally, so the edits are timed on the written
# parasitics, read from the file as the closing ECO reads sign-off's.
#
# Run r23's first version of step 1 routed the database globally again in
# this session. That route read hold at FF 49 ps worse than the stage had
# for the same netlist (-34.9 against +14.4 ps on the quadrant's views, the
# trunk's long legs 50 to 100 ps faster), while sign-off after detailed
# routing of the stage's own routes found hold met (+6.6 ps at FF). The
# database keeps only the guides, which give the estimator no parasitics
# (GRT-0008), so the stage writes its own (the record "Run r23" in runs/).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
source $::env(PROJECT_ROOT)/flow/lib/flat_edits.tcl
load_design $::env(GRT_FLAT_IN) 5_1_grt.sdc
set block [ord::get_db_block]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
set stage [setting GRT_FLAT_STAGE lists]
if {$stage ni {lists edits}} {
  error "grt_flat: GRT_FLAT_STAGE must be lists or edits, not $stage"
}
set dir $::env(RESULTS_DIR)/grt_flat
set global_route_args [setting GLOBAL_ROUTE_ARGS "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"]
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
proc route_globally {args} {
  # As flow/javelin/pre_grt.tcl sets it; its obstructions are in the database
  javelin_routing_layers
  global_route {*}$::global_route_args {*}$args
}
set_propagated_clock [all_clocks]
set setup_margin [setting GRT_FLAT_SETUP_MARGIN 50]
set setup_floor [setting GRT_FLAT_SETUP_FLOOR 30]
set hold_margin [setting GRT_FLAT_HOLD_MARGIN 5]
set hold_cell [setting GRT_FLAT_HOLD_CELL BUFx2_ASAP7_75t_R]
set threads $::env(NUM_CORES)
set hold_threads [expr {max(1, $threads / 3)}]
set sizing_threads [expr {max(1, $threads - $hold_threads)}]

if {$stage == "lists"} {
  # 1. The global-route stage's netlist and parasitics
  file delete -force $dir/lists
  file mkdir $dir/lists
  foreach file {layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef} {
    if {![file readable $dir/javelin/$file]} {
      error "grt_flat: $dir/javelin/$file not found; the global-route stage writes it (flow/javelin/post_grt.tcl)"
    }
  }
  # The stage stamps its files with its instance count and cell area, which
  # this database must match
  set stream [open $dir/javelin/stamp.txt]
  set stamp [string trim [read $stream]]
  close $stream
  if {$stamp != [grt_flat_stamp $block]} {
    error "grt_flat: the stage's files ($stamp) do not match $::env(GRT_FLAT_IN) ([grt_flat_stamp $block])"
  }

  # The quadrant's folder
  set quadrant_dir [setting GRT_FLAT_QUADRANT_DIR ""]
  if {$quadrant_dir == ""} {
    set quadrant_dir $dir/quadrant
    file delete -force $quadrant_dir
    file mkdir $quadrant_dir/layout $quadrant_dir/parasitics
    foreach {link target} [list layout/final.v 6_final.v parasitics/SS.spef 6_final.spef \
                             parasitics/TT.spef 6_final.spef parasitics/FF.spef 6_final.spef] {
      if {![file readable $::env(QUADRANT_RESULTS)/$target]} {
        error "grt_flat: quadrant $target not found in $::env(QUADRANT_RESULTS)"
      }
      file link -symbolic $quadrant_dir/$link $::env(QUADRANT_RESULTS)/$target
    }
  }
  puts "grt_flat: quadrant netlist and parasitics from $quadrant_dir"

  # 2. Flat hold lists at FF and flat sizing at SS, side by side. Both exit 1
  # while misses remain, which is expected here, so only an error line, a
  # missing list or a missing verdict fails the step.
  set env(JAVELIN_DIR) $dir/javelin
  set env(QUADRANT_DIR) $quadrant_dir
  set flat_timing $::env(PROJECT_ROOT)/scripts/targets/flat_timing.tcl
  set flat_sizing $::env(PROJECT_ROOT)/flow/javelin/flat_sizing.tcl
  set started [clock seconds]
  catch {exec bash -c "
    TARGET_CORNER=FF FLAT_ENDPOINTS=$dir/lists/endpoints sta -threads $hold_threads -no_init -exit $flat_timing > $dir/lists/hold.log 2>&1 &
    FLAT_SIZING_OUT=$dir/lists/swaps.txt FLAT_SIZING_MARGIN=$setup_margin sta -threads $sizing_threads -no_init -exit $flat_sizing > $dir/lists/sizing.log 2>&1
    wait"}
  puts "grt_flat: flat sessions took [expr {[clock seconds] - $started}] s"
  foreach log {hold sizing} {
    set stream [open $dir/lists/$log.log]
    set text [read $stream]
    close $stream
    foreach line [split $text \n] {
      if {[regexp {^(flat|sizing): (PASS|FAIL)|^[a-z0-9]+ +[a-zA-Z0-9]+ +[A-Z]+ +(setup|hold) |^[a-z0-9]+ +[A-Z]+ +(setup|hold) } $line]} {
        puts "grt_flat: $log: $line"
      }
    }
    if {[regexp -line {ERROR.*$} $text error_line]} {
      error "grt_flat: $log session failed: $error_line"
    }
    if {$log == "hold" && ![regexp -line {^flat: (PASS|FAIL)} $text]} {
      error "grt_flat: flat timing did not run to the end"
    }
  }
  if {![file exists $dir/lists/swaps.txt]} {
    error "grt_flat: flat sizing wrote no list of swaps"
  }
  set hold_pins $dir/lists/hold_pins.txt
  set stream [open $hold_pins w]
  foreach file [lsort [glob -nocomplain $dir/lists/endpoints.*.FF.hold]] {
    set in [open $file]
    puts -nonewline $stream [read $in]
    close $in
  }
  close $stream

  puts "grt_flat: lists written to $dir/lists"
  exit 0
}

# 3. The edits, timed on the global route's parasitics as written
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner $dir/javelin/parasitics/$name.spef
}
set hold_pins $dir/lists/hold_pins.txt
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set swapped [flat_apply_swaps $dir/lists/swaps.txt grt_flat]
lassign [flat_apply_hold_pins $hold_pins $hold_cell $hold_margin $setup_floor flat_hold_grt grt_flat] inserted short

# Legalize only new and resized cells: every other cell is locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0] \
  -right [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
pin_access
route_globally -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_flat.rpt
estimate_parasitics -global_routing
puts "grt_flat: $swapped swaps, $inserted hold buffers, [llength $short] hold pins left short"
puts "grt_flat: after the flat fixes"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_flat.odb
puts "grt_flat: wrote 5_1_grt_flat.odb"
