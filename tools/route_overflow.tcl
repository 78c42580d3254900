# overflow left by the router's global route, read from its report
proc route_overflow {report} {
  set file [open $report]
  set overflow 0
  foreach line [split [read $file] "\n"] {
    regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> overflow
  }
  close $file
  return $overflow
}
