# ----------------------------------------------------------------------
# metal_axil_error.tcl    STATUS.axil_error on spare cells, metal only
# ----------------------------------------------------------------------

# Two sessions (METAL_PHASE): plan states the change on the release 1.4
# top and writes it for the spare mapping, apply makes it on the spares
# that the mapping chose and writes the design for the router. No cell
# is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal_start.odb 6_0_metal_start.sdc

set phase   $::env(METAL_PHASE)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc metal_fail {message} {
    puts "METAL FAIL: $message"
    exit 1
}

proc read_rows {path} {
    if {![file exists $path]} {
        metal_fail "missing $path"
    }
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

# ----------------------------------------------------------------------
# Lookups by name, each of which must match exactly one object
# ----------------------------------------------------------------------

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        metal_fail "no cell $name"
    }
    return $inst
}

# A register keeps its RTL name with the synthesis suffix after a '$'
proc register {name} {
    set prefix "[string map {\[ \\\[ \] \\\]} $name]\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [master_of $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        metal_fail "register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        metal_fail "[$inst getName]/$pin is not connected"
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
        metal_fail "[$net getName] has no logic driver"
    }
    return $inst
}

# The net that an input port's buffer drives
proc port_load_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        metal_fail "port $port is not connected"
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
        metal_fail "port $port has no buffer of its own"
    }
    return [[pin_net [[lindex $iterms 0] getInst] Y] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        metal_fail "[$inst getName] is [master_of $inst], not $pattern"
    }
}

proc qn {register_name} {
    return [[pin_net [register $register_name] QN] getName]
}

proc net_of {inst pin} {
    return [[pin_net $inst $pin] getName]
}

# ----------------------------------------------------------------------
# The change, as spare functions on named nets
# ----------------------------------------------------------------------

# Each function is a spare of the given master. Its output net is new,
# named after the function (a register's after its RTL name); its inputs
# are existing nets or other functions' outputs. 'take' moves an
# existing pin onto a function's output, 'move' an existing pin from
# its net to another.
set functions {}
set takes     {}
set moves     {}
set registers {}
set port_nets {}

proc function {name master pins {output ""}} {
    if {$output eq ""} {
        set output "${name}_y"
    }
    lappend ::functions [list $name $master $pins $output]
    return $output
}

proc take {name inst pin} {
    lappend ::takes [list $name [$inst getName] $pin]
}

proc move {inst pin net} {
    lappend ::moves [list [$inst getName] $pin $net]
}

# Write data bit 5, held beside the other write data bits. Its input mux
# is the AO32 of write data bit 0: kept value on A2 and A3, the enable's
# complement on A1 and the enable on B2.
set data_bit [register {u_axil_regs.write_data_q[0]}]
set data_mux [logic_driver [pin_net $data_bit D]]
expect_master $data_mux AO32x*
if {[pin_net $data_mux A2] ne [pin_net $data_mux A3]} {
    metal_fail "write data bit 0 has no enable mux"
}
set hold_net   [net_of $data_mux A1]
set enable_net [net_of $data_mux B2]

# Bit 5 of the write data port was unread, so it has no net yet
set wdata5_port [$block findBTerm {axil_wdata[5]}]
if {$wdata5_port eq "NULL" || ([$wdata5_port getNet] ne "NULL" && [llength [[$wdata5_port getNet] getITerms]])} {
    metal_fail "axil_wdata\[5\] is missing or already read"
}
lappend port_nets {axil_wdata[5]}

set clear_qn    u_axil_regs.write_error_clear_qn
set wdata5      [function eco_wdata5_buffer BUFx2_ASAP7_75t_L [list A {axil_wdata[5]}]]
set clear_kept  [function eco_error_data_inv INVx1_ASAP7_75t_L [list A $clear_qn]]
set clear_mux   [function eco_error_data_mux AO32x1_ASAP7_75t_L \
    [list A1 $hold_net A2 $clear_kept A3 $clear_kept B1 $wdata5 B2 $enable_net]]

# The port reaches the register through two cells, as write data bit 2
# does, which needed a hold buffer at the fast corner.
set clear_d     [function eco_error_data_hold HB4xp67_ASAP7_75t_L [list A $clear_mux]]
function write_error_clear SDFHx1_ASAP7_75t_L [list D $clear_d] $clear_qn
lappend registers write_error_clear

# Clear: the STATUS write terms of release 1.3's clear (a commit to word
# 2 with both halves held), word bit 9 low, byte strobe 0 and data bit 5
set commit_low [cell eco_clear_commit_word]
set word_high  [cell eco_clear_word_high]
set held       [cell eco_clear_held]
set word_last  [cell eco_clear_word_last]
expect_master $commit_low AND5x*
expect_master $word_high AND5x*
expect_master $held NOR3x*
if {[net_of $word_last A] ne [qn {u_axil_regs.write_word_q[9]}]} {
    metal_fail "release 1.3's clear does not read word bit 9 where expected"
}

set error_qn    u_axil_regs.axil_error_qn
set armed       [function eco_error_armed NOR2x1_ASAP7_75t_L \
    [list A [qn {u_axil_regs.write_strb_q[0]}] B $clear_qn]]
set clear       [function eco_error_clear AND5x1_ASAP7_75t_L \
    [list A [net_of $commit_low Y] B [net_of $word_high Y] C [net_of $held Y] \
          D [qn {u_axil_regs.write_word_q[9]}] E $armed]]

# The register file's reset, inverted: the OR of the two synchronizers'
# QN outputs
set core_sync_qn [pin_net [register u_reset_ctrl.u_axil_core_sync.stage2_q] QN]
set axil_sync_qn [pin_net [register u_reset_ctrl.u_axil_sync.stage2_q] QN]
set reset_off ""
foreach iterm [$core_sync_qn getITerms] {
    set inst [$iterm getInst]
    if {[string match OR2x* [master_of $inst]] && \
            [lsort [list [net_of $inst A] [net_of $inst B]]] eq [lsort [list [$core_sync_qn getName] [$axil_sync_qn getName]]]} {
        set reset_off [net_of $inst Y]
    }
}
if {$reset_off eq ""} {
    metal_fail "no OR2 of the register file's reset synchronizers"
}

# A write's set: the AO32 next state of bresp_q[1] is the commit term
# (commit_q's next state, reset included) on A1 and the SLVERR terms on
# A2 and A3.
set bresp_next  [logic_driver [pin_net [register {u_axil_regs.bresp_q[1]}] D]]
set commit_next [logic_driver [pin_net [register u_axil_regs.commit_q] D]]
expect_master $bresp_next AO32x*
if {[pin_net $bresp_next A1] ne [pin_net $commit_next Y]} {
    metal_fail "bresp_q\[1\]'s next state does not take the commit term on A1"
}
set write_set_n [function eco_error_write_n NAND3x1_ASAP7_75t_L \
    [list A [net_of $bresp_next A1] B [net_of $bresp_next A2] C [net_of $bresp_next A3]]]

# A read's set: rresp_q[1]'s next state is an OAI21 of its own QN, whose
# B input is low exactly for an accepted unmapped read out of reset.
set rresp       [register {u_axil_regs.rresp_q[1]}]
set rresp_next  [logic_driver [pin_net $rresp D]]
expect_master $rresp_next OAI21x*
if {[pin_net $rresp_next A1] ne [pin_net $rresp QN]} {
    metal_fail "rresp_q\[1\]'s next state does not keep its own value on A1"
}
set read_set_n  [net_of $rresp_next B]

# Next state: set by either response, else kept unless cleared or reset.
# The set wins over a clear.
set keep_n      [function eco_error_keep_n OR3x1_ASAP7_75t_L [list A $reset_off B $error_qn C $clear]]
set error_next  [function eco_error_next NAND3x1_ASAP7_75t_L [list A $read_set_n B $write_set_n C $keep_n]]
set error_d     [function eco_error_hold HB4xp67_ASAP7_75t_L [list A $error_next]]
function axil_error SDFHx1_ASAP7_75t_L [list D $error_d] $error_qn
lappend registers axil_error

# Read data bit 5: the flag for an accepted read of word 2. The address
# terms and the read gate come from the port buffers and release 1.3's
# ID read cells.
set read_off     [cell eco_id_read_off]
set address_high [cell eco_id_address_high]
expect_master $read_off OR4x*
expect_master $address_high OR5x*
set status_low [function eco_status_low OR5x1_ASAP7_75t_L \
    [list A [port_load_net {axil_araddr[2]}] B [port_load_net {axil_araddr[4]}] C [port_load_net {axil_araddr[5]}] \
          D [port_load_net {axil_araddr[6]}] E [net_of $read_off Y]]]
set address3_n [function eco_status_address3_inv INVx1_ASAP7_75t_L [list A [port_load_net {axil_araddr[3]}]]]
set status_read [function eco_status_read NOR3x1_ASAP7_75t_L \
    [list A $status_low B [net_of $address_high Y] C $address3_n]]
set error_flag [function eco_error_inv INVx1_ASAP7_75t_L [list A $error_qn]]

set read_bit5 [register {u_axil_regs.rdata_q[5]}]
set read_mux5 [logic_driver [pin_net $read_bit5 D]]
expect_master $read_mux5 AO32x*
if {[pin_net $read_mux5 A2] ne [pin_net $read_mux5 A3]} {
    metal_fail "rdata_q\[5\] has no enable mux"
}
set value5 [net_of $read_mux5 A1]
set bit5   [function eco_status_bit5 AO32x1_ASAP7_75t_L \
    [list A1 $status_read A2 [port_load_net axil_arvalid] A3 $error_flag B1 $value5 B2 $value5]]

# arvalid reaches the register through three cells here, the release
# 1.3 ID bit through two with a hold buffer
function eco_status_hold HB1xp67_ASAP7_75t_L [list A $bit5]
take eco_status_hold $read_mux5 A1

# ID revision 0x0102: release 1.3's ID cells move from bit 0 to bit 1,
# and bit 0 takes its release 1.2 next state again
set read_bit0 [register {u_axil_regs.rdata_q[0]}]
set read_bit1 [register {u_axil_regs.rdata_q[1]}]
set id_bit    [cell eco_id_bit0]
set id_hold   [cell eco_id_hold]
if {[pin_net $read_bit0 D] ne [pin_net $id_hold Y] || [pin_net $id_hold A] ne [pin_net $id_bit Y]} {
    metal_fail "rdata_q\[0\] is not fed by release 1.3's ID cells"
}
set value0 [net_of $id_bit B]
set value1 [net_of $read_bit1 D]
move $read_bit0 D $value0
move $id_bit B $value1
move $read_bit1 D [net_of $id_hold Y]

# ----------------------------------------------------------------------
# Plan for the spare mapping
# ----------------------------------------------------------------------

if {$phase eq "plan"} {
    set handle [open $::env(METAL_PLAN) w]
    puts $handle "# written by flow/jubbah_miu/metal_axil_error.tcl (plan) from the release 1.4 top"
    foreach port $port_nets {
        puts $handle "port $port $port"
    }
    foreach entry $functions {
        lassign $entry name master pins output
        puts $handle "cell $name $master $output"
        foreach {pin net} $pins {
            puts $handle "pin $name $pin $net"
        }
    }
    foreach entry $takes {
        puts $handle "take [join $entry { }]"
    }
    foreach entry $moves {
        puts $handle "move [join $entry { }]"
    }
    close $handle
    puts "METAL PLAN: [llength $functions] spare functions, [llength $takes] pins taken, [llength $moves] pins moved"
    exit 0
}

# ----------------------------------------------------------------------
# Spares that the mapping chose
# ----------------------------------------------------------------------

# Each function's spare, from the mapping's assignment
array set assigned {}
foreach row [read_rows $::env(METAL_ASSIGNMENT)] {
    lassign $row name spare
    set assigned($name) $spare
}

proc tie_net {net} {
    return [regexp {^spare_c[0-9]+_(hi|lo)$} [$net getName]]
}

# A free spare: its output on no net or an unloaded one, every input on
# its cluster's tie nets
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} { continue }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
        } elseif {![tie_net $net]} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set spare_of {}
foreach entry $functions {
    lassign $entry name master
    if {![info exists assigned($name)]} {
        metal_fail "the mapping gives no spare for $name"
    }
    set inst [cell $assigned($name)]
    if {[master_of $inst] ne $master || ![string match spare_c* [$inst getName]]} {
        metal_fail "$name needs a spare $master, and [$inst getName] is [master_of $inst]"
    }
    if {![free_spare $inst]} {
        metal_fail "spare [$inst getName] for $name is not free"
    }
    dict set spare_of $name $inst
}

# ----------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------

set touched {}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        metal_fail "no net $name"
    }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        metal_fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
        lappend ::pin_changes [list [$inst getName] $pin [$old getName] [$net getName]]
    } else {
        lappend ::pin_changes [list [$inst getName] $pin - [$net getName]]
    }
    $iterm connect $net
    touch $net
}
set pin_changes {}

# The port's new net
foreach port $port_nets {
    set bterm [$block findBTerm $port]
    if {[$bterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    touch [$bterm getNet]
}

# Output nets first, since functions read each other's outputs. A spare
# output that sits on an unloaded net keeps no such net.
foreach entry $functions {
    lassign $entry name master pins output
    set inst [dict get $spare_of $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $old
            }
            if {[$block findNet $output] ne "NULL"} {
                metal_fail "net $output exists already"
            }
            set net [odb::dbNet_create $block $output]
            $iterm connect $net
            lappend pin_changes [list [$inst getName] [[$iterm getMTerm] getName] - $output]
            touch $net
        }
    }
}

foreach entry $functions {
    lassign $entry name master pins output
    set inst [dict get $spare_of $name]
    foreach {pin net_name} $pins {
        reconnect $inst $pin [find_net $net_name]
    }
}

foreach entry $takes {
    lassign $entry name inst_name pin
    lassign [lindex $functions [lsearch -index 0 $functions $name]] - - - output
    reconnect [cell $inst_name] $pin [find_net $output]
}

foreach entry $moves {
    lassign $entry inst_name pin net_name
    reconnect [cell $inst_name] $pin [find_net $net_name]
}

# ----------------------------------------------------------------------
# Clock leaf and scan chain of each spare register
# ----------------------------------------------------------------------

# The registers are aclk registers of the register file. Each takes the
# aclk leaf with the sink nearest to it, and follows in its scan chain
# the nearest register of that leaf whose output feeds one scan input
# and nothing else of the chain, with that register's scan enable.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match u_axil_regs.* [$inst getName]] && [regexp {^SDF} [master_of $inst]]} {
        set leaf [pin_net $inst CLK]
        if {[lsearch -exact $leaves $leaf] < 0} {
            lappend leaves $leaf
        }
    }
}
if {![llength $leaves]} {
    metal_fail "no clock leaf of the register file"
}

set clocking {}
foreach name $registers {
    set spare [dict get $spare_of $name]
    set here  [centre $spare]
    set best  {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $spare} {
                set distance [reach $here [centre [$iterm getInst]]]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $leaf]
                }
            }
        }
    }
    set leaf [lindex $best 1]

    set before {}
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $spare || ![regexp {^SDF} [master_of $inst]] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
        set scan_loads {}
        foreach load [[pin_net $inst QN] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} { lappend scan_loads $load }
        }
        if {[llength $scan_loads] != 1} { continue }
        set distance [reach $here [centre $inst]]
        if {![llength $before] || $distance < [lindex $before 0]} {
            set before [list $distance $inst [lindex $scan_loads 0]]
        }
    }
    if {![llength $before]} {
        metal_fail "no scan register on [$leaf getName] for $name"
    }
    lassign $before - previous next_si
    set next [$next_si getInst]

    reconnect $spare CLK $leaf
    reconnect $spare SE [pin_net $previous SE]
    reconnect $spare SI [pin_net $previous QN]
    reconnect $next SI [pin_net $spare QN]
    lappend clocking [list $name [$spare getName] [$leaf getName] [$previous getName] [$next getName]]
}

# No input of a used spare may be left on a tie net unless the function
# leaves it unused, and no tie net may be left without a load
foreach entry $functions {
    lassign $entry name master pins
    set inst [dict get $spare_of $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [tie_net $net]} {
            puts "METAL: [$inst getName]/[[$iterm getMTerm] getName] stays on [$net getName], unused by $name"
        }
    }
}
foreach net $touched {
    if {[tie_net $net] && [llength [$net getITerms]] < 2} {
        puts "METAL: tie net [$net getName] is left with its tie cell alone"
    }
}

# ----------------------------------------------------------------------
# Design for the router
# ----------------------------------------------------------------------

# Inside a used cluster the spares abut and their pins sit a track
# apart. With every other wire held, the router found no legal access to
# some of them under the signal wires that pass over the cluster, so the
# nets with wiring over a used spare give way and are routed again with
# the change, on its layers. Clock nets are held.
proc over_spare {net windows} {
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::access_layers} { continue }
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                return 1
            }
        }
    }
    return 0
}

set access_layers $::env(METAL_ACCESS_LAYERS)
set windows {}
dict for {name inst} $spare_of {
    set box [$inst getBBox]
    lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbours {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [lsearch -exact $touched $net] >= 0} { continue }
    if {[over_spare $net $windows]} {
        lappend neighbours $net
    }
}

if {$phase eq "apply"} {
    foreach {file nets} [list $::env(METAL_CHANGED) $touched $::env(METAL_NEIGHBOURS) $neighbours] {
        set handle [open $file w]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $handle [$net getName]
        }
        close $handle
    }

    set handle [open $reports/metal_changes.rpt w]
    puts $handle "# written by flow/jubbah_miu/metal_axil_error.tcl: spares used, pins moved, nets rerouted"
    foreach entry $functions {
        lassign $entry name master
        set inst [dict get $spare_of $name]
        regexp {^spare_c([0-9]+)_} [$inst getName] - cluster
        puts $handle "spare [$inst getName] $master cluster $cluster function $name"
    }
    foreach entry $pin_changes {
        lassign $entry inst pin old new
        puts $handle "pin $inst/$pin $old -> $new"
    }
    foreach entry $clocking {
        lassign $entry name spare leaf previous next
        puts $handle "clock $spare $leaf scan_after $previous scan_before $next"
    }
    foreach net $touched {
        puts $handle "net [$net getName]"
    }
    foreach net $neighbours {
        puts $handle "net [$net getName] neighbour"
    }
    close $handle

    write_def $results/6_0_metal_edit.def
    write_db $results/6_0_metal_edit.odb
    puts "METAL APPLY: [llength $functions] spares used, [llength $pin_changes] pins connected, [llength $touched] changed nets and [llength $neighbours] neighbours to route"
    exit 0
}
