# ----------------------------------------------------------------------
# spare_cells.tcl    Spare clusters in the free sites of a routed level
#                    (Jubbah-MIU Specification, section 14)
# ----------------------------------------------------------------------

# Inputs, from the environment:
#   SPARE_START_STEM  the routed start database (.odb and .sdc)
#   SPARE_PLAN        cluster centres (scripts/spare_plan.py)
#   SPARE_MIX         the cell types of one cluster
#   SPARE_TIES        the tie level of each spare input (scripts/spare_ties.py)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_START_STEM).odb $::env(SPARE_START_STEM).sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)
set dbu     [$block getDbUnitsPerMicron]

proc spare_fail {message} {
    puts "SPARE FAIL: $message"
    exit 1
}

proc read_table {path} {
    set rows {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} {
            lappend rows [regexp -all -inline {\S+} $line]
        }
    }
    close $handle
    return $rows
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        spare_fail "the start database already has spare cell [$inst getName]"
    }
}

# ----------------------------------------------------------------------
# Mix, tie levels and plan
# ----------------------------------------------------------------------

set mix {}
foreach row [read_table $::env(SPARE_MIX)] {
    lassign $row master count
    if {![string is integer -strict $count] || [$db findMaster $master] eq "NULL"} {
        spare_fail "mix line '$row': no such master or count"
    }
    lappend mix $master $count
}

array set tie_level {}
foreach row [read_table $::env(SPARE_TIES)] {
    lassign $row master pin level
    if {$level in {0 1}} {
        set tie_level($master,$pin) $level
    } else {
        spare_fail "ties line '$row' is not understood"
    }
}

set plan [read_table $::env(SPARE_PLAN)]
if {![llength $plan]} {
    spare_fail "the plan has no cluster"
}

# Every input of a spare is tied, a register's clock and scan pins too,
# and its one output is left open
foreach {master count} $mix {
    foreach mterm [[$db findMaster $master] getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} { continue }
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT" && ![info exists tie_level($master,$pin)]} {
            spare_fail "$master/$pin has no tie level"
        }
    }
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

set new_insts {}
set new_nets  {}
set listing   {}

proc short_name {master} {
    return [string tolower [lindex [split $master _] 0]]
}

foreach row $plan {
    lassign $row cluster x_um y_um
    set tag   [format "spare_c%02d" $cluster]
    set cx    [expr {round($x_um * $dbu)}]
    set cy    [expr {round($y_um * $dbu)}]
    set nets  [dict create]

    # Tie cells, one for each level that the cluster needs
    foreach level {0 1} master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} pin {L H} suffix {lo hi} {
        set needed 0
        foreach name [array names tie_level] {
            if {$tie_level($name) == $level} { set needed 1 }
        }
        if {!$needed} { continue }
        set tie [odb::dbInst_create $block [$db findMaster $master] ${tag}_tie$suffix]
        set net [odb::dbNet_create $block ${tag}_$suffix]
        [$tie findITerm $pin] connect $net
        $tie setLocation $cx $cy
        $tie setPlacementStatus PLACED
        dict set nets $level $net
        lappend new_insts $tie
        lappend new_nets $net
        lappend listing [list [$tie getName] $master $cluster tie$suffix]
    }

    set index 0
    foreach {master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [format "%s_%02d_%s" $tag $index [short_name $master]]
            incr index
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                spare_fail "cannot create $name"
            }
            foreach mterm [[$db findMaster $master] getMTerms] {
                set pin [$mterm getName]
                if {[info exists tie_level($master,$pin)]} {
                    [$inst findITerm $pin] connect [dict get $nets $tie_level($master,$pin)]
                }
            }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            lappend new_insts $inst
            lappend listing [list $name $master $cluster spare]
        }
    }
}

global_connect

# ----------------------------------------------------------------------
# Placement: spares in free sites, every start cell locked
# ----------------------------------------------------------------------

remove_fillers

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# ----------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $reports/spare_congestion.rpt
detailed_route -output_drc $reports/spare_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/spare_antennas.log

# ----------------------------------------------------------------------
# List of the spares, for the change that uses them
# ----------------------------------------------------------------------

set record [open $reports/spare_cells.rpt w]
puts $record "# written by flow/common/spare_cells.tcl: every spare and tie cell of the level"
puts $record "# name\tmaster\tcluster\tx_um\ty_um\trole"
foreach entry $listing {
    lassign $entry name master cluster role
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $master $cluster \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $role]
}
close $record

set record [open $reports/spare_changes.rpt w]
puts $record "cells_added [llength $new_insts]"
puts $record "clusters [llength $plan]"
puts $record "tie_nets [llength $new_nets]"
foreach net $new_nets {
    puts $record "net [$net getName]"
}
close $record
puts "SPARE STAGE: [llength $plan] clusters, [llength $new_insts] cells, [llength $new_nets] tie nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
