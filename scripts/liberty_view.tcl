# Liberty lines with continuations joined, each with the number of its
# first line
proc logical_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  set pending ""
  set start 0
  set number 0
  set in_comment 0
  foreach line [split $text \n] {
    incr number
    if {$in_comment} {
      set end [string first "*/" $line]
      if {$end < 0} {
        continue
      }
      set line [string range $line [expr {$end + 2}] end]
      set in_comment 0
    }
    regsub -all {/\*.*?\*/} $line {} line
    set open [string first "/*" $line]
    if {$open >= 0} {
      set line [string range $line 0 [expr {$open - 1}]]
      set in_comment 1
    }
    if {$pending eq ""} {
      set start $number
    }
    if {[regexp {^(.*)\\\s*$} $line -> body]} {
      append pending $body " "
      continue
    }
    append pending $line
    set pending [string trim $pending]
    if {$pending ne ""} {
      lappend lines $start $pending
    }
    set pending ""
  }
  if {$in_comment} {
    error "comment not closed"
  }
  if {$pending ne ""} {
    error "line $start: continued past the end of the file"
  }
  return $lines
}

proc unquote {text} {
  return [string trim [string trim $text] "\""]
}

# the quoted rows of an index or values attribute, each a list of numbers
proc rows_of {text number} {
  set rest [string trim [regsub -all {"[^"]*"} $text ","] ", \t"]
  if {[string trim [string map {"," ""} $rest]] ne ""} {
    error "line $number: $text is not a list of quoted rows"
  }
  set rows {}
  foreach {match row} [regexp -all -inline {"([^"]*)"} $text] {
    set values {}
    foreach word [split [string map {"," " "} $row]] {
      if {$word eq ""} {
        continue
      }
      if {![string is double -strict $word]} {
        error "line $number: $word is not a number"
      }
      lappend values $word
    }
    if {![llength $values]} {
      error "line $number: an empty row"
    }
    lappend rows $values
  }
  if {![llength $rows]} {
    error "line $number: a table without values"
  }
  return $rows
}

proc index_of {text number} {
  set rows [rows_of $text $number]
  if {[llength $rows] != 1} {
    error "line $number: an index of [llength $rows] rows"
  }
  set axis [lindex $rows 0]
  for {set i 1} {$i < [llength $axis]} {incr i} {
    if {[lindex $axis $i] <= [lindex $axis [expr {$i - 1}]]} {
      error "line $number: index ($axis) not strictly rising"
    }
  }
  return $axis
}

# position of a value on an axis, as the segment and the fraction along it,
# with the first or last segment extended where the value lies outside
proc locate {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return [list 0 0 0.0 [expr {$value != [lindex $axis 0]}]]
  }
  set low 0
  while {$low < $count - 2 && $value >= [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set first [lindex $axis $low]
  set second [lindex $axis [expr {$low + 1}]]
  set outside [expr {$value < [lindex $axis 0] || $value > [lindex $axis end]}]
  return [list $low [expr {$low + 1}] [expr {($value - $first) / double($second - $first)}] $outside]
}

# a table read at the reference point, as its value and the variables on
# which the point lies outside the index
proc evaluate {name variables axes rows number} {
  global point
  set count [llength $variables]
  if {$count != [llength $axes]} {
    error "line $number: $name has $count template variables and [llength $axes] indices"
  }
  if {$count == 0} {
    if {[llength $rows] != 1 || [llength [lindex $rows 0]] != 1} {
      error "line $number: scalar $name with more than one value"
    }
    return [list [lindex $rows 0 0] {}]
  }
  if {$count > 2} {
    error "line $number: $name has $count variables, only one or two are read"
  }
  set positions {}
  set outside {}
  foreach variable $variables axis $axes {
    if {![dict exists $point $variable]} {
      error "line $number: $name has the unknown template variable $variable"
    }
    set position [locate $axis [dict get $point $variable]]
    if {[lindex $position 3]} {
      lappend outside $variable
    }
    lappend positions $position
  }
  if {$count == 1} {
    set values [concat {*}$rows]
    if {[llength $values] != [llength [lindex $axes 0]]} {
      error "line $number: $name has [llength $values] values for an index of [llength [lindex $axes 0]]"
    }
    lassign [lindex $positions 0] low high fraction
    set first [lindex $values $low]
    set value [expr {$first + $fraction * ([lindex $values $high] - $first)}]
    return [list $value $outside]
  }
  lassign $axes axis_1 axis_2
  if {[llength $rows] != [llength $axis_1]} {
    error "line $number: $name has [llength $rows] rows for an index_1 of [llength $axis_1]"
  }
  foreach row $rows {
    if {[llength $row] != [llength $axis_2]} {
      error "line $number: $name has a row of [llength $row] values for an index_2 of [llength $axis_2]"
    }
  }
  lassign [lindex $positions 0] row_low row_high row_fraction
  lassign [lindex $positions 1] column_low column_high column_fraction
  set sides {}
  foreach row [list $row_low $row_high] {
    set first [lindex $rows $row $column_low]
    lappend sides [expr {$first + $column_fraction * ([lindex $rows $row $column_high] - $first)}]
  }
  lassign $sides low high
  return [list [expr {$low + $row_fraction * ($high - $low)}] $outside]
}

# A view is a dict of pins and buses, with every arc table read at the
# reference point. Every group and attribute that the comparison does not
# know fails the parse, so that nothing is skipped unseen.
proc read_view {path} {
  set pin_attributes {direction capacitance rise_capacitance fall_capacitance rise_capacitance_range
    fall_capacitance_range max_transition max_capacitance min_capacitance clock same_signal}
  set tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
  set pins [dict create]
  set buses [dict create]
  set types [dict create]
  set templates [dict create]
  set cells 0
  set units {}
  set stack {}
  set bus ""
  foreach {number line} [logical_lines $path] {
    set context [lindex $stack end]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      set argument [unquote $argument]
      set allowed [dict get {
        "" {library} library {cell lu_table_template type} cell {pg_pin pin bus} bus {pin}
        pin {timing} timing {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
        lu_table_template {} type {} pg_pin {} table {}
      } [expr {$context in $tables ? "table" : $context}]]
      if {$group ni $allowed} {
        error "line $number: group $group inside [expr {$context eq {} ? {the file} : $context}]"
      }
      switch -- $group {
        cell {
          incr cells
        }
        type {
          set type_name $argument
          dict set types $type_name {}
        }
        lu_table_template {
          set template_name $argument
          set template [dict create]
        }
        bus {
          set bus $argument
          dict set buses $bus [dict create bus_type "" direction ""]
        }
        pin {
          set pin $argument
          if {[dict exists $pins $pin]} {
            error "line $number: pin $pin twice"
          }
          set pin_data [dict create direction "" capacitance "" clock false bus [expr {$bus eq "" ? "-" : $bus}]]
          set arcs [dict create]
        }
        timing {
          set related "-"
          set timing_type ""
          set sense "-"
          set condition "-"
          set arc_tables [dict create]
        }
        default {
          if {$context eq "timing"} {
            set table $group
            set table_template $argument
            set table_indices [dict create]
            set table_rows {}
          }
        }
      }
      lappend stack $group
      continue
    }

    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "line $number: a closing brace outside every group"
      }
      set stack [lrange $stack 0 end-1]
      switch -- $context {
        lu_table_template {
          dict set templates $template_name $template
        }
        bus {
          set bus ""
        }
        pin {
          if {[dict get $pin_data direction] eq ""} {
            error "line $number: pin $pin without a direction"
          }
          dict set pin_data arcs $arcs
          dict set pins $pin $pin_data
        }
        timing {
          if {$timing_type eq ""} {
            error "line $number: timing group of $pin without a timing_type"
          }
          set key "$related $timing_type"
          if {$sense ne "-"} {
            append key " $sense"
          }
          if {$condition ne "-"} {
            append key " when $condition"
          }
          set base $key
          for {set copy 2} {[dict exists $arcs $key]} {incr copy} {
            set key "$base #$copy"
          }

          # a clock tree path has no related pin and belongs to its own clock
          set clock [expr {$related eq "-" ? $pin : $related}]
          dict set arcs $key [dict create clock $clock tables $arc_tables]
        }
        default {
          if {$context in $tables} {
            if {![llength $table_rows]} {
              error "line $number: $table of $pin without values"
            }
            if {[dict exists $arc_tables $table]} {
              error "line $number: $table twice in one timing group of $pin"
            }

            # scalar is the one template that Liberty predefines
            if {$table_template eq "scalar"} {
              if {[dict size $table_indices]} {
                error "line $number: scalar $table of $pin with an index"
              }
              set variables {}
              set axes {}
            } elseif {![dict exists $templates $table_template]} {
              error "line $number: $table of $pin uses the undefined template $table_template"
            } else {
              set variables {}
              set axes {}
              set template [dict get $templates $table_template]
              foreach dimension {1 2 3} {
                if {[dict exists $template variable_$dimension]} {
                  if {[llength $variables] != $dimension - 1} {
                    error "line $number: template $table_template has a variable_$dimension without the ones before"
                  }
                  lappend variables [dict get $template variable_$dimension]
                  if {[dict exists $table_indices $dimension]} {
                    lappend axes [dict get $table_indices $dimension]
                  } elseif {[dict exists $template index_$dimension]} {
                    lappend axes [dict get $template index_$dimension]
                  } else {
                    error "line $number: $table of $pin has no index_$dimension"
                  }
                } elseif {[dict exists $template index_$dimension] || [dict exists $table_indices $dimension]} {
                  error "line $number: $table of $pin has an index_$dimension without a variable_$dimension"
                }
              }
            }
            dict set arc_tables $table [evaluate "$table of $pin" $variables $axes $table_rows $number]
          }
        }
      }
      continue
    }

    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> name value]} {
      set value [unquote $value]
      switch -- $context {
        library {
          if {$name eq "time_unit" && $value ne "1ps"} {
            error "line $number: time_unit $value, not 1ps"
          }
          if {$name eq "time_unit"} {
            lappend units time
          }
        }
        type {
          dict set types $type_name $name $value
        }
        lu_table_template {
          if {$name ni {variable_1 variable_2 variable_3}} {
            error "line $number: attribute $name of template $template_name"
          }
          dict set template $name $value
        }
        bus {
          if {$name in {bus_type direction}} {
            dict set buses $bus $name $value
          } elseif {$name ne "capacitance"} {
            error "line $number: attribute $name of bus $bus"
          }
        }
        pin {
          if {$name ni $pin_attributes} {
            error "line $number: attribute $name of pin $pin"
          }
          if {$name in {direction capacitance clock}} {
            dict set pin_data $name $value
          }
        }
        timing {
          switch -- $name {
            related_pin {
              set related $value
            }
            timing_type {
              set timing_type $value
            }
            timing_sense {
              set sense $value
            }
            sdf_cond {
              set condition $value
            }
            default {
              error "line $number: attribute $name in a timing group of $pin"
            }
          }
        }
        "" {
          error "line $number: attribute $name outside the library"
        }
        default {
          if {$context in $tables} {
            error "line $number: attribute $name in $table of $pin"
          }
        }
      }
      continue
    }

    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      if {$context in $tables} {
        switch -- $name {
          values {
            set table_rows [rows_of $value $number]
          }
          index_1 - index_2 - index_3 {
            dict set table_indices [string index $name end] [index_of $value $number]
          }
          default {
            error "line $number: $name in $table of $pin"
          }
        }
      } elseif {$context eq "lu_table_template"} {
        if {$name ni {index_1 index_2 index_3}} {
          error "line $number: $name in template $template_name"
        }
        dict set template $name [index_of $value $number]
      } elseif {$context eq "library" && $name eq "capacitive_load_unit"} {
        if {[string map {" " ""} [string tolower $value]] ne "1,ff"} {
          error "line $number: capacitive_load_unit ($value), not 1 fF"
        }
        lappend units capacitance
      } elseif {$context in {pin timing bus cell}} {
        if {$context ne "pin" || $name ni $pin_attributes} {
          error "line $number: $name ($value) in $context"
        }
      } elseif {$context eq ""} {
        error "line $number: $name outside the library"
      }
      continue
    }

    error "line $number: not read: [string range $line 0 79]"
  }
  if {[llength $stack]} {
    error "[lindex $stack end] not closed at the end of the file"
  }
  if {$cells != 1} {
    error "$cells cells, not exactly one"
  }
  if {[lsort $units] ne {capacitance time}} {
    error "no time_unit or capacitive_load_unit"
  }

  # bus widths from their types
  dict for {name data} $buses {
    set type [dict get $data bus_type]
    if {![dict exists $types $type]} {
      error "bus $name has no type $type"
    }
    dict set buses $name range [list [dict get $types $type bit_from] [dict get $types $type bit_to]]
  }
  return [dict create pins $pins buses $buses]
}

proc difference {a b} {
  return [format %+.2f [expr {$b - $a}]]
}

# the group of a port by its name without the bus index, or "" for none
proc group_of {pin} {
  global groups
  regsub {\[[0-9]+\]$} $pin {} port
  foreach group $groups {
    lassign $group name direction patterns
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $name
      }
    }
  }
  return ""
}

# The figures of every group in a view, by group and clock: the largest
# setup and hold constraint and the smallest and largest clock-to-output
# delay, early and late arcs together.
proc group_figures {view} {
  set figures [dict create]
  dict for {pin data} [dict get $view pins] {
    set group [group_of $pin]
    if {$group eq ""} {
      continue
    }
    dict for {arc arc_data} [dict get $data arcs] {
      set clock [dict get $arc_data clock]
      switch -glob -- [lindex [split $arc " "] 1] {
        setup_* {
          set kinds {setup}
          set tables {rise_constraint fall_constraint}
        }
        hold_* {
          set kinds {hold}
          set tables {rise_constraint fall_constraint}
        }
        rising_edge - falling_edge {
          set kinds {earliest latest}
          set tables {cell_rise cell_fall}
        }
        default {
          continue
        }
      }
      foreach table $tables {
        if {![dict exists $arc_data tables $table]} {
          continue
        }
        set value [lindex [dict get $arc_data tables $table] 0]
        foreach kind $kinds {
          set key [list $group $clock $kind]
          if {![dict exists $figures $key]} {
            dict set figures $key $value
          } elseif {$kind eq "earliest"} {
            dict set figures $key [expr {min([dict get $figures $key], $value)}]
          } else {
            dict set figures $key [expr {max([dict get $figures $key], $value)}]
          }
        }
      }
    }
  }
  return $figures
}
