# Constraint files

# Copy a constraint file with the files that it sources from its own folder
# written in place. Other sources stay as they are: the sign-off helper
# returns early in some tools, which would end the whole file if inlined.
proc inline_sources {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set folder [file dirname [file normalize $path]]
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
      set target [file normalize [subst [string map [list {[info script]} [list $path]] $argument]]]
      if {[file dirname $target] eq $folder} {
        lappend kept "# [file tail $target], inlined"
        lappend kept [inline_sources $target]
        lappend kept "# end of [file tail $target]"
        continue
      }
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}
