# ----------------------------------------------------------------------
# metal_finish.tcl    Changed nets' wiring into the changed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal_edit.odb 6_0_metal_start.sdc

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)

proc metal_fail {message} {
    puts "METAL FAIL: $message"
    exit 1
}

# The router must have left no violation
if {![file exists $reports/metal_route_drc.rpt]} {
    metal_fail "no report of the router's violations"
}
if {[file size $reports/metal_route_drc.rpt] > 0} {
    metal_fail "the router left violations, see $reports/metal_route_drc.rpt"
}

# ----------------------------------------------------------------------
# Wiring, encoded as the scratch session decoded it
# ----------------------------------------------------------------------

# Junction numbers count positions in a wire's code, so a wire encoded
# in the same order keeps them.
proc layer {name} {
    set found [$::tech findLayer $name]
    if {$found eq "NULL"} {
        metal_fail "no layer $name"
    }
    return $found
}

set changed {}
foreach file [list $::env(METAL_CHANGED) $::env(METAL_NEIGHBOURS)] {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend changed [string trim $line]
        }
    }
    close $handle
}
set neighbours 0
set handle [open $::env(METAL_NEIGHBOURS)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        incr neighbours
    }
}
close $handle

set copied  0
set encoder ""
set handle  [open $::env(METAL_WIRES)]
while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net {
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL" || [lsearch -exact $changed [lindex $fields 1]] < 0} {
                metal_fail "wiring for [lindex $fields 1], which is not a changed net"
            }
            if {[$net getWire] ne "NULL"} {
                metal_fail "[lindex $fields 1] has wiring already"
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
        }
        path {
            $encoder newPath [layer [lindex $fields 1]] [lindex $fields 2]
        }
        junction {
            $encoder newPath [lindex $fields 1] [lindex $fields 3]
        }
        point {
            if {[llength $fields] == 3} {
                $encoder addPoint [lindex $fields 1] [lindex $fields 2]
            } else {
                $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
            }
        }
        tech_via {
            set via [$tech findVia [lindex $fields 1]]
            if {$via eq "NULL"} {
                metal_fail "no technology via [lindex $fields 1]"
            }
            $encoder addTechVia $via
        }
        via {
            set via [$block findVia [lindex $fields 1]]
            if {$via eq "NULL"} {
                metal_fail "no via [lindex $fields 1] in the database"
            }
            $encoder addVia $via
        }
        rect {
            $encoder addRect {*}[lrange $fields 1 4]
        }
        end {
            $encoder end
            incr copied
        }
        default {
            metal_fail "unparsed wiring line: $line"
        }
    }
}
close $handle

foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        metal_fail "changed net $name has no wiring"
    }
}

check_antennas -report_file $reports/metal_antennas.log

# ----------------------------------------------------------------------
# Used and free spares, for the next change
# ----------------------------------------------------------------------

proc tie_net {net} {
    return [regexp {^spare_c[0-9]+_(hi|lo)$} [$net getName]]
}

set used {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c[0-9]+_[0-9]+_} $name]} { continue }
    set in_use 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} { continue }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set in_use 1 }
        } elseif {![tie_net $net]} {
            set in_use 1
        }
    }
    if {$in_use} { lappend used $name } else { lappend free $name }
}
foreach {file names title} [list metal_spares_used.txt $used "used by STATUS.axil_error and ID revision 0x0102" \
                                 metal_spares_free.txt $free "free for the next change"] {
    set handle [open $reports/$file w]
    puts $handle "# written by flow/jubbah_miu/metal_finish.tcl: spares $title ([llength $names])"
    foreach name [lsort $names] {
        puts $handle $name
    }
    close $handle
}

puts "METAL FINISH: $copied nets' wiring copied ($neighbours neighbours among them), [llength $used] spares used, [llength $free] free"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
