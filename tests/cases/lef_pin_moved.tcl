lassign $argv source_lef bad_lef

set input [open $source_lef]
set text [read $input]
close $input

# the stall pin moved from the south edge to the west edge, still on M5
set first [string first "PIN alloc_stall\n" $text]
set last [string first "END alloc_stall\n" $text $first]
set pin [string range $text $first $last]
if {$first < 0 || $last < 0 || ![regsub {(LAYER M5 ;\s*RECT)[^;]*;} $pin {\1  0 60 0.096 60.024 ;} pin]} {
  puts "no M5 shape of alloc_stall in $source_lef"
  exit 1
}
set text [string replace $text $first $last $pin]

file mkdir [file dirname $bad_lef]
set output [open $bad_lef w]
puts -nonewline $output $text
close $output
