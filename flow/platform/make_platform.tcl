#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh [info script] KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out

# V9 and Pad connect only to M9, so they go with it
set removed {V7 M8 V8 M9 V9 Pad}
set kept_routing {M1 M2 M3 M4 M5 M6 M7}
set vt_tags {L R SL}
set corners {SS TT FF}
set macro fakeregfile_32x46

set log {}

proc note {text} {
    lappend ::log $text
}

proc read_file {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    return $data
}

# write only on a change of content, so that make sees no new file
proc install_data {path data} {
    file mkdir [file dirname $path]
    if {[file exists $path] && [file size $path] == [string length $data]} {
        if {[read_file $path] eq $data} {
            return
        }
    }
    set temporary $path.partial
    set channel [open $temporary wb]
    puts -nonewline $channel $data
    close $channel
    file rename -force $temporary $path
}

proc copy_file {from to} {
    if {![file exists $from]} {
        error "the kit has no $from"
    }
    install_data $to [read_file $from]
}

proc names_removed_layer {line} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $::removed} {
            return 1
        }
    }
    return 0
}

proc strip_comment {line} {
    regsub {#.*$} $line {} line
    return $line
}

# technology LEF

proc reduce_tech_lef {text} {
    set result {}
    set lines [split $text \n]
    set count [llength $lines]
    set index 0
    while {$index < $count} {
        set line [lindex $lines $index]
        if {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> kind]} {
            set name $kind
        }
        if {[info exists name] || [regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE)\s+(\S+)} $line -> kind name]} {
            set block [list $line]
            incr index
            while {$index < $count} {
                set inner [lindex $lines $index]
                lappend block $inner
                incr index
                if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $inner]} {
                    break
                }
            }
            set drop 0
            if {$kind eq "LAYER" && $name in $::removed} {
                set drop 1
            } elseif {$kind ne "LAYER"} {
                foreach inner $block {
                    if {[regexp {^\s*LAYER\s+(\S+)} $inner -> layer] && $layer in $::removed} {
                        set drop 1
                    }
                }
            }
            if {$drop} {
                note "tech LEF: removed $kind $name"
                unset name
                # the blank line after a removed block goes with it
                if {$index < $count && [string trim [lindex $lines $index]] eq ""} {
                    incr index
                }
                continue
            }
            foreach inner $block {
                if {[names_removed_layer [strip_comment $inner]]} {
                    error "tech LEF: $kind $name keeps a rule that names a removed layer: $inner"
                }
            }
            lappend result {*}$block
            unset name
            continue
        }
        if {[names_removed_layer [strip_comment $line]]} {
            error "tech LEF: a statement outside any block names a removed layer: $line"
        }
        lappend result $line
        incr index
    }
    return [join $result \n]
}

# lines that name a removed layer (setRC.tcl, make_tracks.tcl, layer maps)

proc drop_lines {text label} {
    set result {}
    foreach line [split $text \n] {
        if {[names_removed_layer [strip_comment $line]]} {
            note "$label: removed line '[string trim $line]'"
            continue
        }
        lappend result $line
    }
    return [join $result \n]
}

# extraction rules: sections of routing levels above M7, and coupling to them

proc reduce_rcx_rules {text levels} {
    set result {}
    set keep 1
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^LayerCount\s+(\d+)} $line -> count]} {
            note "extraction rules: LayerCount $count becomes $levels"
            lappend result [regsub {\d+} $line $levels]
            continue
        }
        if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> level rest]} {
            set numbers [regexp -all -inline {\d+} $rest]
            set keep [expr {$level <= $levels}]
            foreach number $numbers {
                if {$number > $levels} {
                    set keep 0
                }
            }
            if {!$keep} {
                incr dropped
            }
        } elseif {[regexp {^END DensityModel} $line]} {
            set keep 1
        }
        if {$keep} {
            lappend result $line
        }
    }
    note "extraction rules: removed $dropped sections of levels above $levels"
    return [join $result \n]
}

# KLayout technology and layer properties

proc reduce_lyt {text tech_lef} {
    # layer map of the LEF/DEF reader
    if {![regexp {<layer-map>layer_map\(('[^<]*')\)</layer-map>} $text -> entries]} {
        error "the .lyt has no LEF/DEF layer map"
    }
    set kept {}
    foreach entry [split $entries ";"] {
        set name [lindex [split [string trim $entry "'"] " :."] 0]
        if {$name in $::removed} {
            note "lyt: removed layer map entry $entry"
            continue
        }
        lappend kept $entry
    }
    set text [string map [list $entries [join $kept ";"]] $text]

    # connectivity and its symbols
    set result {}
    foreach line [split $text \n] {
        if {[regexp {<connection>([^<]*)</connection>} $line -> chain] || [regexp {<symbols>([^=]*)=} $line -> chain]} {
            if {[names_removed_layer $chain]} {
                note "lyt: removed '[string trim $line]'"
                continue
            }
        }
        lappend result $line
    }
    set text [join $result \n]

    # the reader takes the reduced technology LEF
    regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>$tech_lef</lef-files>" text
    return $text
}

proc gds_numbers {lyt_text} {
    set numbers {}
    regexp {<layer-map>layer_map\(('[^<]*')\)</layer-map>} $lyt_text -> entries
    foreach entry [split $entries ";"] {
        if {[regexp {'([A-Za-z0-9]+)[^:]*:\s*(\d+)/\d+'} $entry -> name number] && $name in $::removed} {
            lappend numbers $number
        }
    }
    return [lsort -unique -integer $numbers]
}

proc reduce_lyp {text numbers} {
    set result {}
    set block {}
    set inside 0
    foreach line [split $text \n] {
        if {!$inside && [string trim $line] eq "<properties>"} {
            set inside 1
            set block [list $line]
            continue
        }
        if {$inside} {
            lappend block $line
            if {[string trim $line] eq "</properties>"} {
                set inside 0
                set source [lsearch -inline -regexp $block {<source>}]
                if {[regexp {<source>(\d+)/} $source -> number] && $number in $numbers} {
                    note "lyp: removed [string trim [lsearch -inline -regexp $block {<name>}]]"
                } else {
                    lappend result {*}$block
                }
            }
            continue
        }
        lappend result $line
    }
    return [join $result \n]
}

# reduced files

set tech_lef $out/lef/asap7_tech_1x_201209.lef
install_data $tech_lef [reduce_tech_lef [read_file $kit/lef/asap7_tech_1x_201209.lef]]
install_data $out/setRC.tcl [drop_lines [read_file $kit/setRC.tcl] setRC.tcl]
install_data $out/openRoad/make_tracks.tcl [drop_lines [read_file $kit/openRoad/make_tracks.tcl] make_tracks.tcl]
install_data $out/rcx_patterns.rules [reduce_rcx_rules [read_file $kit/rcx_patterns.rules] [llength $kept_routing]]

set lyt [read_file $kit/KLayout/asap7.lyt]
set numbers [gds_numbers $lyt]
note "GDS layers removed from the layer properties: $numbers"
install_data $out/KLayout/asap7.lyt [reduce_lyt $lyt [file normalize $tech_lef]]
install_data $out/KLayout/asap7.lyp [reduce_lyp [read_file $kit/KLayout/asap7.lyp] $numbers]
foreach map [glob -nocomplain -directory $kit *.map] {
    install_data $out/[file tail $map] [drop_lines [read_file $map] [file tail $map]]
}

# files taken as they are

copy_file $kit/drc/asap7.lydrc $out/drc/asap7.lydrc
foreach name {config.mk fastroute.tcl liberty_suppressions.tcl openRoad/tapcell.tcl} {
    copy_file $kit/$name $out/$name
}
foreach path [glob -directory $kit/openRoad/pdn *] {
    copy_file $path $out/openRoad/pdn/[file tail $path]
}
foreach vt $vt_tags {
    copy_file $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $out/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    copy_file $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds $out/gds/asap7sc7p5t_28_${vt}_220121a.gds
    foreach kind {latch clkgate adders} {
        copy_file $kit/yoSys/cells_${kind}_${vt}.v $out/yoSys/cells_${kind}_${vt}.v
    }
    foreach corner $corners {
        foreach pattern [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
            copy_file $kit/lib/NLDM/asap7sc7p5t_$pattern $out/lib/NLDM/asap7sc7p5t_$pattern
        }
    }
}
copy_file $kit/lef/$macro.lef $out/lef/$macro.lef
copy_file $kit/lib/NLDM/$macro.lib $out/lib/NLDM/$macro.lib

# checks on the result

if {[read_file $kit/drc/asap7.lydrc] ne [read_file $out/drc/asap7.lydrc]} {
    error "the DRC deck differs from the kit's"
}
set text_files [list $tech_lef $out/setRC.tcl $out/openRoad/make_tracks.tcl $out/fastroute.tcl $out/openRoad/tapcell.tcl \
    $out/lef/$macro.lef {*}[glob -directory $out/openRoad/pdn *] {*}[glob -directory $out/lef asap7sc7p5t_28_*.lef]]
foreach path $text_files {
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        if {[names_removed_layer [strip_comment $line]]} {
            error "[file tail $path]:$number still names a removed layer: $line"
        }
    }
}
foreach line [split [read_file $out/rcx_patterns.rules] \n] {
    if {[regexp {^Metal\s+(\d+)} $line -> level] && $level > [llength $kept_routing]} {
        error "the extraction rules keep level $level"
    }
}
set routing {}
foreach {-> name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} [read_file $tech_lef]] {
    lappend routing $name
}
if {$routing ne $kept_routing} {
    error "the reduced LEF has routing layers $routing, not $kept_routing"
}

note "routing layers: $routing"
install_data $out/reduction.txt "derived from $kit by flow/platform/make_platform.tcl\n[join $::log \n]\n"
