# Constraints that read on their own

lassign $argv source_sdc handoff_sdc
set stream [open $source_sdc]
set lines [split [read $stream] "\n"]
close $stream

# Put each sourced file's text in place of its source command
set flattened {}
foreach line $lines {
  if {![regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
    lappend flattened $line
    continue
  }
  if {![file readable $included]} {
    puts "handoff: $source_sdc sources $included, which is not readable"
    exit 1
  }
  set stream [open $included]
  set text [string trimright [read $stream] "\n"]
  close $stream
  lappend flattened "# Start of $included" $text "# End of $included"
}

# Fail on a source command that the pattern above missed
set text [join $flattened "\n"]
if {[regexp -line {^\s*source\s} $text]} {
  puts "handoff: $handoff_sdc still sources another file"
  exit 1
}
set stream [open $handoff_sdc w]
puts -nonewline $stream $text
close $stream
puts "handoff: wrote $handoff_sdc from $source_sdc"
