# ----------------------------------------------------------------------
# metal_route.tcl    Routing of the changed nets, every other wire held
# ----------------------------------------------------------------------

# Scratch session on the changed design's DEF. Every routed net that the
# change leaves alone becomes a special net, its wires and vias special
# shapes, so that the router sees them as fixed and moves none of them.
# Only the changed nets and their neighbours over the used spares are
# then routed, on the change's layers, and their wiring is written for
# the stage's database. The scratch session
# starts from the DEF, because the router stops on special wires made
# in a database read from .odb.

proc metal_fail {message} {
    puts "METAL FAIL: $message"
    exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_EDIT_DEF)

set block  [ord::get_db_block]
set bottom $::env(METAL_BOTTOM_LAYER)
set top    $::env(METAL_TOP_LAYER)

# The changed nets and the neighbours that give way to them, all without
# wiring in the DEF
set changed {}
foreach file [list $::env(METAL_CHANGED) $::env(METAL_NEIGHBOURS)] {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq ""} { continue }
        set net [$block findNet [string trim $line]]
        if {$net eq "NULL"} {
            metal_fail "net [string trim $line] to route is not in the DEF"
        }
        if {[$net getWire] ne "NULL"} {
            metal_fail "net [$net getName] to route still has its wiring"
        }
        dict set changed [$net getName] $net
    }
    close $handle
}

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------

set held   0
set shapes 0
set shape  [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set swire [odb::dbSWire_create $net ROUTED]
    set walk  [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "METAL ROUTE: $held nets held as special wiring, $shapes shapes"

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

set_routing_layers -signal $bottom-$top
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 1

# ----------------------------------------------------------------------
# Wiring of the changed nets, as the decoder gives it
# ----------------------------------------------------------------------

set handle  [open $::env(METAL_WIRES) w]
set routed  0
set missing {}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
        continue
    }
    puts $handle "net $name"
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            if {[$decoder getRule] ne "NULL"} {
                metal_fail "$name is routed with a non-default rule"
            }
            puts $handle "path [[$decoder getLayer] getName] [$decoder getWireType]"
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            puts $handle "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            puts $handle "point [$decoder getPoint]"
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            puts $handle "point [$decoder getPoint_ext]"
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            puts $handle "tech_via [[$decoder getTechVia] getName]"
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            puts $handle "via [[$decoder getVia] getName]"
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            puts $handle "rect [$decoder getRect]"
        } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
            continue
        } else {
            metal_fail "$name has wire code $op, which the copy does not take"
        }
    }
    puts $handle "end"
    incr routed
}
close $handle

if {[llength $missing]} {
    metal_fail "[llength $missing] changed nets were not routed: [lrange $missing 0 9]"
}
puts "METAL ROUTE: $routed changed nets routed on $bottom to $top"
