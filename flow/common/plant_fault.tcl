# ----------------------------------------------------------------------
# plant_fault.tcl    Known layout fault in a copy of a stage
# ----------------------------------------------------------------------

read_db $::env(PLANT_SOURCE)
set block [ord::get_db_block]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend cells $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

switch $::env(PLANT_FAULT) {
    macro {
        # Second macro over the first, shifted by one row
        set first  [lindex $macros 0]
        set second [lindex $macros 1]
        set box [$first getBBox]
        $second setPlacementStatus PLACED
        $second setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 0.27]}]
        $second setPlacementStatus FIRM
        utl::info FLW 40 "planted: [$second getName] over [$first getName]"
    }
    supply {
        # Power pin of one logic cell left off its net
        set cell [lindex $cells [expr {[llength $cells] / 2}]]
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
        }
        utl::info FLW 41 "planted: [$cell getName] without power"
    }
    default {
        utl::error FLW 42 "unknown fault $::env(PLANT_FAULT)"
    }
}

write_db $::env(RESULTS_DIR)/$::env(PLANT_STAGE).odb
