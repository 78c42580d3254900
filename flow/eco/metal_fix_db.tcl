source flow/settings/route.tcl

# The fix is applied to the released database itself, so that everything the
# fix leaves alone, the order of ports and nets included, stays as released
# and the abstract and views are written as before.
read_db $::env(FIX_START_DB)
source $::env(FIX_SPARES)
source flow/eco/fix_connect.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set tech [[ord::get_db] getTech]
set touched [fix_connect $block $fix_connections]

# the touched nets' entries of the spliced DEF
set file [open $::env(RESULTS_DIR)/fix_spliced.def]
set text [read $file]
close $file
if {![regexp -indices {\nNETS [0-9]+ ;\n} $text nets_start] || ![regexp -indices {\nEND NETS\n} $text nets_end]} {
  error "metal fix: no NETS section in fix_spliced.def"
}
set nets_text [string range $text [lindex $nets_start 1] [lindex $nets_end 0]]
set entries [dict create]
set entry ""
foreach line [split $nets_text \n] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set entry $line
  } else {
    append entry " " [string trim $line]
  }
  if {[string match "*;" [string trim $line]]} {
    dict set entries [string map {\\[ [ \\] ]} $name] $entry
  }
}

# A DEF path: a layer, points with * for a repeated coordinate and an
# optional extension, vias and patches.
proc encode_routing {net entry} {
  global block tech
  if {![regexp {\+ ROUTED (.*);} $entry -> routing]} {
    error "metal fix: [$net getName] has no routing in fix_spliced.def"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  regsub -all {\s+} [string map {( " ( " ) " ) "} $routing] " " routing
  foreach path [split [string map {" NEW " "\x01"} $routing] "\x01"] {
    set words [regexp -all -inline {\S+} $path]
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL"} {
      error "metal fix: unknown layer [lindex $words 0] in [$net getName]"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$word eq "("} {
        set close [lsearch -start $index -exact $words ")"]
        set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
        set index [expr {$close + 1}]
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
      } elseif {$word eq "RECT"} {
        lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 7}]
      } else {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if {$via eq "NULL"} {
            error "metal fix: unknown via or keyword $word in [$net getName]"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

foreach name [lsort [dict keys $touched]] {
  if {![dict exists $entries $name]} {
    error "metal fix: net $name is not in fix_spliced.def"
  }
  encode_routing [dict get $touched $name] [dict get $entries $name]
}

# The DEF comes from the database, and the stage compares it with the
# spliced one.
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/final.def

set faults [check_wiring]
tee -file $reports/fix_checks.rpt [list puts "wiring faults $faults"]
set supplies {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supplies "$net: $message"
  }
}
tee -file $reports/fix_checks.rpt -append [list puts "supply faults [llength $supplies] $supplies"]

# The netlist leaves out the fill, as the route stage's does.
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(RESULTS_DIR)/final.v
if {$faults > 0 || [llength $supplies] > 0} {
  error "metal fix: $faults wiring faults, [llength $supplies] supply faults"
}
