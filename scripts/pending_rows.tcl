# Open items of the project's own checks

# Tell whether signoff/pending lists a row under the key. A check reports
# such a miss as open and does not fail on it, as the sign-off command does
# with its own pending rows.
proc listed {key} {
  set path [file join [file dirname [info script]] .. signoff pending]
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $key} {
      return 1
    }
  }
  return 0
}
