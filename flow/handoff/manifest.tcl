# Hand-off manifest

lassign $argv handoff verdicts
if {![file readable $verdicts]} {
  puts "handoff: no sign-off verdicts in $verdicts"
  exit 1
}
set stream [open $verdicts]
set signed [string trim [read $stream]]
close $stream
set sources [file join $handoff sources.txt]
set stream [open $sources]
set lines [split [string trim [read $stream]] "\n"]
close $stream

# Fail on a file that no step noted, or a noted file that is missing
set noted [lmap line $lines { lindex [split $line] 0 }]
foreach name [glob -tails -directory $handoff *] {
  if {$name ni $noted && $name != "sources.txt"} {
    puts "handoff: no source noted for $name"
    exit 1
  }
}
foreach name $noted {
  if {![file isfile [file join $handoff $name]]} {
    puts "handoff: $name is noted but missing"
    exit 1
  }
}

# Read the checkout's commit without touching its index
set ::env(GIT_OPTIONAL_LOCKS) 0
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain --untracked-files=no]
if {$changes == ""} {
  set state clean
} else {
  set state "with local changes to [llength [split $changes \n]] tracked files"
}

# Write the commit, then each file with its size, hash and source
set stream [open [file join $handoff MANIFEST.txt] w]
puts $stream "Javelin-ARB hand-off views"
puts $stream "commit $commit ($state)"
puts $stream ""
puts $stream "Sign-off of each level"
puts $stream $signed
puts $stream ""
puts $stream [format "%-24s %11s  %-40s  %s" file bytes sha1 source]
foreach line $lines {
  regexp {^(\S+) (.*)$} $line -> name source
  set path [file join $handoff $name]
  set sha1 [lindex [exec sha1sum $path] 0]
  puts $stream [format "%-24s %11d  %-40s  %s" $name [file size $path] $sha1 $source]
}
close $stream
file delete $sources
puts "handoff: wrote [file join $handoff MANIFEST.txt] with [llength $lines] files"
