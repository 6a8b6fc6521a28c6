# Scan cell helpers

# Name the scan twin of a plain flop master, or nothing. DFFHQNx1 to x3
# have an SDFH twin of the same drive and threshold.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Tell whether a master is a scan flop
proc is_scan_flop {name} {
  return [regexp {^SDFH} $name]
}
