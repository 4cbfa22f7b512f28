# Sign-off of the handed-off files

package require json

lassign $argv verdicts folder
set files [lrange $argv 2 end]
set report [file join $folder report.json]
if {![file readable $report]} {
  puts "handoff: no sign-off report $report"
  exit 1
}
set stream [open $report]
set text [read $stream]
close $stream
if {[catch {json::json2dict $text} result]} {
  puts "handoff: $report does not parse: $result"
  exit 1
}
foreach key {name verdict checks} {
  if {![dict exists $result $key]} {
    puts "handoff: $report has no $key"
    exit 1
  }
}
set name [dict get $result name]
set verdict [dict get $result verdict]

# Find each file's hash among the report's inputs
foreach file $files {
  if {![file readable $file]} {
    puts "handoff: $file is missing"
    exit 1
  }
  set hash [lindex [exec sha256sum $file] 0]
  if {[string first "\"$hash\"" $text] < 0} {
    puts "handoff: the sign-off in $folder did not read $file"
    exit 1
  }
  puts "handoff: $file was read by the sign-off in $folder"
}

# Check sign-off's parasitics at each corner
foreach corner {SS TT FF} {
  set spef [file join $folder parasitics $corner.spef]
  if {![file readable $spef]} {
    puts "handoff: $spef is missing; run signoff on this database first"
    exit 1
  }
}

# Accept SIGNOFF PASS, or SIGNOFF OPEN with its open items and rows listed
set lines [list "$name: SIGNOFF $verdict in $folder"]
switch -- $verdict {
  PASS {}
  OPEN {
    dict for {check body} [dict get $result checks] {
      if {[dict get $body status] == "pass" || ![dict exists $body items]} {
        continue
      }
      foreach item [dict get $body items] {
        if {[dict get $item status] != "pass"} {
          set detail [expr {[dict exists $item text] ? [dict get $item text] : ""}]
          lappend lines "  open $check/[dict get $item name]: $detail"
        }
      }
    }
    set rows 0
    set stream [open signoff/pending]
    foreach row [split [read $stream] "\n"] {
      if {[regexp {^([^:\s]+):\S+\s+(.*)$} $row -> level reason] && [string match $level $name]} {
        lappend lines "  pending $row"
        incr rows
      }
    }
    close $stream
    if {$rows == 0} {
      puts "handoff: $name is SIGNOFF OPEN but signoff/pending has no row of it"
      exit 1
    }
  }
  default {
    puts "handoff: $name is SIGNOFF $verdict in $folder, which is not signed off"
    exit 1
  }
}
set stream [open $verdicts a]
puts $stream [join $lines "\n"]
close $stream
puts "handoff: $name is SIGNOFF $verdict"
