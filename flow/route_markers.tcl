# ROUTER MARKERS
# The nets named in a report of the detailed router, supply nets left out.
# The post-route repair routes them again with the nets that it changed.
proc marked_nets {report} {
  if {![file exists $report]} {
    error "route_markers: no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS VDDARRAY}} continue
    lappend names $name
  }
  return [lsort -unique $names]
}
