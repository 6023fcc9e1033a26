# Keys of the open items in signoff/pending
set pending_keys {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending_keys $key }
  }
  close $stream
}
