# ----------------------------------------------------------------------
# eco_status_clear.tcl    STATUS clear and ID revision, routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_STEM).odb $::env(ECO_START_STEM).sdc

set block    [ord::get_db_block]
set reports  $::env(REPORTS_DIR)
set new_insts {}
set new_nets  {}
set touched   {}

proc eco_fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Lookups by name, each of which must match exactly one object
# ----------------------------------------------------------------------

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# A register keeps its RTL name with the synthesis suffix after a '$',
# and its brackets escaped
proc register {name} {
    set prefix "[string map {\[ \\\[ \] \\\]} $name]\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [master_of $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)[0-9x]} [master_of $inst]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Driver of a net, past any buffers that repair put in front of it
proc logic_driver {net} {
    set inst [driver_of $net]
    while {$inst ne "" && [is_buffer $inst]} {
        set inst [driver_of [pin_net $inst A]]
    }
    if {$inst eq ""} {
        eco_fail "[$net getName] has no logic driver"
    }
    return $inst
}

# The net that an input port's buffer drives, else the port's own net
proc port_load_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        eco_fail "no port $port"
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[is_buffer $inst]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# A new cell and the net of its output, named after the cell, from its
# input connections as a list of pins and nets
proc add_cell {name master connections {output Y}} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        eco_fail "no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$inst eq "NULL"} {
        eco_fail "cannot create $name"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    set out_net [odb::dbNet_create $::block "${name}_y"]
    [$inst findITerm $output] connect $out_net
    lappend ::new_insts $inst
    lappend ::new_nets $out_net
    return $out_net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc qn {register_name} {
    return [pin_net [register $register_name] QN]
}

# ----------------------------------------------------------------------
# Write data bit 2, held beside the other write data bits
# ----------------------------------------------------------------------

# The new register takes the enable of write data bit 0: its input mux
# is an AO32 of the kept value on A2 and A3, the enable's complement on
# A1 and the enable on B2.
set data_bit  [register {u_axil_regs.write_data_q[0]}]
set data_mux  [logic_driver [pin_net $data_bit D]]
if {![string match AO32x* [master_of $data_mux]] || [pin_net $data_mux A2] ne [pin_net $data_mux A3]} {
    eco_fail "write data bit 0 has no AO32 enable mux ([master_of $data_mux])"
}
set hold_net   [pin_net $data_mux A1]
set enable_net [pin_net $data_mux B2]

# Bit 2 of the write data port was unread, so it has no buffer yet
set wdata2_port [$block findBTerm {axil_wdata[2]}]
set wdata2_net  [$wdata2_port getNet]
if {$wdata2_net eq "NULL"} {
    set wdata2_net [odb::dbNet_create $block {axil_wdata[2]}]
    $wdata2_port connect $wdata2_net
}
if {[llength [$wdata2_net getITerms]] != 0} {
    eco_fail "axil_wdata\[2\] already has loads"
}
set wdata2 [add_cell eco_wdata2_buffer BUFx2_ASAP7_75t_L [list A $wdata2_net]]

set clear_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] {u_axil_regs.write_clear_q$_DFFE_PP_}]
lappend new_insts $clear_flop
set clear_qn [odb::dbNet_create $block {u_axil_regs.write_clear_qn}]
lappend new_nets $clear_qn
[$clear_flop findITerm QN] connect $clear_qn
[$clear_flop findITerm CLK] connect [pin_net $data_bit CLK]
[$clear_flop findITerm SE] connect [pin_net $data_bit SE]
lappend touched [pin_net $data_bit CLK] [pin_net $data_bit SE]

set clear_q [add_cell eco_write_clear_inv INVx1_ASAP7_75t_L [list A $clear_qn]]
set clear_mux [add_cell eco_write_clear_mux AO32x1_ASAP7_75t_L \
    [list A1 $hold_net A2 $clear_q A3 $clear_q B1 $wdata2 B2 $enable_net]]

# The port reaches the register through two cells only, 15 ps short of
# hold at the fast corner, so a hold buffer goes ahead of D as on the
# other write data bits.
set clear_d [add_cell eco_write_clear_hold HB4xp67_ASAP7_75t_L [list A $clear_mux]]
[$clear_flop findITerm D] connect $clear_d

# The new register follows write data bit 0 in its scan chain
set chain_net  [pin_net $data_bit QN]
set chain_next ""
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set chain_next [$iterm getInst]
    }
}
if {$chain_next eq ""} {
    eco_fail "write data bit 0 ends no scan segment"
}
[$clear_flop findITerm SI] connect $chain_net
reconnect $chain_next SI $clear_qn

# ----------------------------------------------------------------------
# Clear of wr_last_error, at the core edge that ends the write's cycle
# ----------------------------------------------------------------------

# Every term comes from a register's QN: the write commits with both
# halves held, no response out and no commit pending, word 2 selected,
# byte strobe 0 and data bit 2 set, and an aclk edge next.
set word {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word [qn "u_axil_regs.write_word_q\[$bit\]"]
}
set commit_low [add_cell eco_clear_commit_word AND5x1_ASAP7_75t_L [list \
    A [qn u_axil_regs.bvalid_q] B [qn u_axil_regs.commit_q] C [lindex $word 0] D [lindex $word 2] E [lindex $word 3]]]
set word_high  [add_cell eco_clear_word_high AND5x1_ASAP7_75t_L [list \
    A [lindex $word 4] B [lindex $word 5] C [lindex $word 6] D [lindex $word 7] E [lindex $word 8]]]
set held       [add_cell eco_clear_held NOR3x1_ASAP7_75t_L [list \
    A [qn u_axil_regs.have_addr_q] B [qn u_axil_regs.have_data_q] C [lindex $word 1]]]
set armed      [add_cell eco_clear_armed NOR3x1_ASAP7_75t_L [list \
    A [qn {u_axil_regs.write_strb_q[0]}] B $clear_qn C [qn u_clock_divider.enable_q]]]
set word_last  [add_cell eco_clear_word_last AND3x1_ASAP7_75t_L [list A [lindex $word 9] B $held C $armed]]
set clear_n    [add_cell eco_clear_n NAND3x1_ASAP7_75t_L [list A $commit_low B $word_high C $word_last]]

# The flag's next state is an AO32: reset and the set on the A inputs,
# reset and the kept value on B1 and B2. The kept value is gated.
set flag      [register u_expander.wr_last_error_q]
set flag_next [logic_driver [pin_net $flag D]]
if {![string match AO32x* [master_of $flag_next]] || [pin_net $flag_next A1] ne [pin_net $flag_next B1]} {
    eco_fail "wr_last_error_q has no AO32 next state ([master_of $flag_next])"
}
set kept [logic_driver [pin_net $flag_next B2]]
if {![string match INV* [master_of $kept]] || [pin_net $kept A] ne [pin_net $flag QN]} {
    eco_fail "B2 of the flag's next state is not its kept value"
}

# The flag sits about 240 um from the AXI registers, so the clear is
# buffered half way.
set clear_far  [add_cell eco_clear_buffer BUFx4f_ASAP7_75t_L [list A $clear_n]]
set kept_clear [add_cell eco_flag_kept AND2x2_ASAP7_75t_L [list A [pin_net $flag_next B2] B $clear_far]]
reconnect $flag_next B2 $kept_clear

# ----------------------------------------------------------------------
# ID revision: bit 0 of the read data is set for word 0
# ----------------------------------------------------------------------

# A read of word 0 is taken with arvalid, the read ready and gate, and
# the register file out of reset, all registers of the AXI domain.
set address_low  [add_cell eco_id_address_low OR5x1_ASAP7_75t_L [list \
    A [port_load_net {axil_araddr[2]}] B [port_load_net {axil_araddr[3]}] C [port_load_net {axil_araddr[4]}] \
    D [port_load_net {axil_araddr[5]}] E [port_load_net {axil_araddr[6]}]]]
set address_high [add_cell eco_id_address_high OR5x1_ASAP7_75t_L [list \
    A [port_load_net {axil_araddr[7]}] B [port_load_net {axil_araddr[8]}] C [port_load_net {axil_araddr[9]}] \
    D [port_load_net {axil_araddr[10]}] E [port_load_net {axil_araddr[11]}]]]
set read_off     [add_cell eco_id_read_off OR4x1_ASAP7_75t_L [list \
    A [qn u_axil_regs.arready_q] B [qn u_reset_ctrl.u_axil_gate_sync.stage2_q] \
    C [qn u_reset_ctrl.u_axil_core_sync.stage2_q] D [qn u_reset_ctrl.u_axil_sync.stage2_q]]]
set id_read      [add_cell eco_id_read NOR3x1_ASAP7_75t_L [list A $address_low B $address_high C $read_off]]

set read_bit  [register {u_axil_regs.rdata_q[0]}]
set read_bit0  [add_cell eco_id_bit0 AO21x1_ASAP7_75t_L [list \
    A1 $id_read A2 [port_load_net axil_arvalid] B [pin_net $read_bit D]]]

# arvalid now reaches the register through one cell, 8 ps short of hold
set read_next [add_cell eco_id_hold HB3xp67_ASAP7_75t_L [list A $read_bit0]]
reconnect $read_bit D $read_next

global_connect

# ----------------------------------------------------------------------
# Placement: new cells in free sites near the cells they connect
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the cells on its data nets. A cell
# waits until its new neighbours have a place, so that a cell between
# new cells lands between them, and where new cells wait on each other
# in a loop, the one with the most placed neighbours goes first.
proc neighbours {inst} {
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend peers [$other getInst] }
        }
    }
    return $peers
}

proc place_at_mean {inst peers} {
    set sum_x 0
    set sum_y 0
    foreach peer $peers {
        set box [$peer getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $peers]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}

remove_fillers

set waiting $new_insts
while {[llength $waiting]} {
    set ready {}
    set best ""
    set best_count 0
    foreach inst $waiting {
        set peers [neighbours $inst]
        set unplaced 0
        set placed_peers {}
        foreach peer $peers {
            if {[lsearch -exact $waiting $peer] >= 0} { incr unplaced } else { lappend placed_peers $peer }
        }
        if {$unplaced == 0 && [llength $placed_peers]} {
            lappend ready [list $inst $placed_peers]
        } elseif {[llength $placed_peers] > $best_count} {
            set best [list $inst $placed_peers]
            set best_count [llength $placed_peers]
        }
    }
    if {![llength $ready]} {
        if {$best eq ""} {
            eco_fail "no placed neighbour for [llength $waiting] new cells"
        }
        set ready [list $best]
    }
    foreach entry $ready {
        lassign $entry inst peers
        place_at_mean $inst $peers
        set index [lsearch -exact $waiting $inst]
        set waiting [lreplace $waiting $index $index]
    }
}

# Only the new cells may move in legalization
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
# Routing of the touched nets only
# ----------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set reroute {}
foreach net [concat $touched $new_nets] {
    if {[lsearch -exact $reroute $net] < 0} {
        lappend reroute $net
    }
}
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco_antennas.log

# ----------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------

set record [open $reports/eco_changes.rpt w]
puts $record "cells_added [llength $new_insts]"
foreach inst $new_insts {
    set box [$inst getBBox]
    puts $record [format "cell %s %s at %.3f %.3f" [$inst getName] [master_of $inst] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts $record "nets_touched [llength $reroute]"
foreach net $reroute {
    puts $record "net [$net getName]"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
