# Sign-off of the handed-off files

lassign $argv folder
set files [lrange $argv 1 end]
set report [file join $folder report.json]
if {![file readable $report]} {
  puts "handoff: no sign-off report $report"
  exit 1
}
set stream [open $report]
set text [read $stream]
close $stream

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
  puts "handoff: $file was signed off in $folder"
}

# Check sign-off's parasitics at each corner
foreach corner {SS TT FF} {
  set spef [file join $folder parasitics $corner.spef]
  if {![file readable $spef]} {
    puts "handoff: $spef is missing; run signoff on this database first"
    exit 1
  }
}
