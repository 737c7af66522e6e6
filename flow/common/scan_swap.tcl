# ----------------------------------------------------------------------
# scan_swap.tcl    Plain flops to their scan twins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

foreach pair $::env(SCAN_FLOP_SWAP) {
    lassign [split $pair :] plain scan
    set twin($plain) [$db findMaster $scan]
    if {$twin($plain) eq "NULL"} { utl::error FLW 10 "scan twin $scan is not loaded" }
}

proc scan_excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The scan twins have two more pins, so each flop is built anew with the
# same name and nets; SE joins scan_en and SI waits for the stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} { incr kept; continue }
    set scan_inst [odb::dbInst_create $block $twin($master) "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Any other flop left here would break the full-scan rule
set plain_flops {}
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[scan_excluded [$inst getName]]} continue
    lappend plain_flops [$inst getName]
}
if {[llength $plain_flops]} {
    utl::error FLW 11 "flops without a scan twin: [lrange $plain_flops 0 9]"
}
utl::info FLW 12 "scan swap: $swapped flops, $kept left out by SCAN_EXCLUDE"
