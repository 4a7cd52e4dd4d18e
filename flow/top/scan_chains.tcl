# TOP SCAN CHAINS
# Chain k (0 to 7) runs from scan_in[k], which already drives scan_in[k mod 2]
# of sector k / 2, through that sector's chain and then through a segment of
# clk_core flops in the spine to scan_out[k]. The sector comes first so that
# its scan inputs keep the nets that the RTL gives them, and the sign-off's
# equivalence of the block's pins holds. Chain 8 holds the clk_cfg flops from
# scan_in[8] to scan_out[8]. The spine is cut west to east into eight strips, the western
# ones for the western sectors, and each strip is walked in columns of
# alternating direction. No segment ends on a synchronizer's first stage.
set block [ord::get_db_block]
set first_stage_pattern *first_stage*
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]

proc scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc walk_columns {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc last_not_first_stage {order pattern} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [string match $pattern [[lindex $order $index] getName]]} {incr index -1} {}
    if {$index < 0} {
        error "scan: a segment holds only first stages"
    }
    if {$index == $last} {
        return $order
    }
    concat [lreplace $order $index $index] [list [lindex $order $index]]
}

proc stitch {block start order chain} {
    set previous $start
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $previous
        }
    }
    return $previous
}

# DOMAINS
set config_flops {}
foreach cell [all_registers -clock clk_cfg -cells] {
    lappend config_flops [get_full_name $cell]
}
set core_flops {}
set config_chain {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
        continue
    }
    # The database keeps the netlist's escapes in names, the timer drops them.
    if {[string map {\\ {}} [$inst getName]] in $config_flops} {
        lappend config_chain $inst
    } else {
        lappend core_flops $inst
    }
}
if {[llength $config_chain] == 0 || [llength $core_flops] < 8} {
    error "scan: [llength $core_flops] clk_core and [llength $config_chain] clk_cfg scan flops"
}

# CHAINS 0 TO 7
# Strips 0 to 3 feed sectors 0 and 2 (west), strips 4 to 7 sectors 1 and 3.
set strip_chains {0 1 4 5 2 3 6 7}
set core_flops [lmap item [lsort -integer -index 0 [lmap inst $core_flops {
    list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set total [llength $core_flops]
foreach chain $strip_chains strip {0 1 2 3 4 5 6 7} {
    set group [lrange $core_flops [expr {$strip * $total / 8}] [expr {($strip + 1) * $total / 8 - 1}]]
    set order [last_not_first_stage [walk_columns $group $column_width] $first_stage_pattern]
    set sector [$block findInst u_sector[expr {$chain / 2}]]
    set sector_output [$sector findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set end [$sector_output getNet]
    if {$end eq "NULL"} {
        error "scan: [$sector getName] scan_out[expr {$chain % 2}] drives nothing"
    }
    # The sector's output gets a net of its own that starts the segment; the
    # loads of its old net, the port or its buffer, move to the segment's end.
    $sector_output disconnect
    set start [odb::dbNet_create $block "scan_chain${chain}_sector"]
    $sector_output connect $start
    set last [stitch $block $start $order $chain]
    foreach iterm [$end getITerms] {
        $iterm disconnect
        $iterm connect $last
    }
    foreach bterm [$end getBTerms] {
        $bterm disconnect
        $bterm connect $last
    }
    odb::dbNet_destroy $end
    puts "scan: chain $chain, [$sector getName] then [llength $order] top flops"
}

# CHAIN 8
# A port that switches needs a buffer of its own. scan_in[8] reads nothing in
# the RTL, so port buffering gave it none; at release 1.2 a repair buffer
# stood there by chance, and at 2.0 sign-off's port_buffers check found the
# port on a flop's scan input.
set in_port [$block findBTerm "scan_in\[8\]"]
set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_in8_buffer]
set pin [$in_port getBBox]
$in_buffer setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] [$pin yMin]
$in_buffer setPlacementStatus PLACED
[$in_buffer findITerm A] connect [port_net $block "scan_in\[8\]"]
set in_net [odb::dbNet_create $block scan_in8_chain]
[$in_buffer findITerm X] connect $in_net
set order [last_not_first_stage [walk_columns $config_chain $column_width] $first_stage_pattern]
set last [stitch $block $in_net $order 8]

# The output leaves its tie cell, or the input of its port buffer, for the
# last flop.
set out_port [$block findBTerm "scan_out\[8\]"]
set old_net [$out_port getNet]
set buffer NULL
if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
            set buffer [$iterm getInst]
        }
    }
}
set tie_net $old_net
if {$buffer ne "NULL"} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer_input $iterm
        }
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $last
} else {
    # A port that switches needs a buffer of its own.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out8_buffer]
    set pin [$out_port getBBox]
    $buffer setLocation [expr {min([$pin xMin], [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out8_port]
    if {$old_net ne "NULL"} {
        $out_port disconnect
    }
    $out_port connect $port_net
    [$buffer findITerm A] connect $last
    [$buffer findITerm X] connect $port_net
}
if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
        if {[llength [$tie_net getITerms]] == 1 && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}
puts "scan: chain 8, [llength $order] clk_cfg flops"
