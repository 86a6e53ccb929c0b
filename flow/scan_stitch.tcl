# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==========================================================================

source flow/common.tcl
source flow/scan_rules.tcl
load_stage 3_3_place

set block      [ord::get_db_block]
set db         [ord::get_db]
set lockup     [$db findMaster $scan_lockup_master]
set out_buffer [$db findMaster $scan_out_buffer]

# --------------------------------------------------------------------------
# Scan flops and their clock trees
# --------------------------------------------------------------------------
# The clk_cfg and clk_mac flops all stand in the east. A chain runs east
# over the clk_ln flops, takes its band's clk_cfg and clk_mac flops, and
# ends on the clk_ln flops east of them, so that every scan_out is
# launched from the clk_ln tree and a chain changes tree at most three
# times.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    set tree  [expr {[dict exists $scan_tree_rank $clock] ? [dict get $scan_tree_rank $clock] : -1}]
    if {$tree < 0} {
        utl::error FLW 60 "[$inst getName] is clocked by $clock, which belongs to no scan tree"
    }
    set box [$inst getBBox]
    lappend flops [list $inst $tree [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flop_count [llength $flops]
set chain_size [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]
if {$chain_size > $scan_chain_limit} {
    utl::error FLW 61 "$flop_count flops need chains of $chain_size, over $scan_chain_limit"
}

# --------------------------------------------------------------------------
# Chains by band, south to north
# --------------------------------------------------------------------------
# Chain k takes the k-th band of flops by height, so that its scan_in and
# scan_out pins, spread south to north in bit order, face it.
set by_height [lsort -integer -index 3 $flops]
set chains {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set band [lrange $by_height [expr {$k * $flop_count / $scan_chain_count}] \
                               [expr {($k + 1) * $flop_count / $scan_chain_count - 1}]]
    set cut ""
    foreach flop $band {
        if {[lindex $flop 1] > 0 && ($cut eq "" || [lindex $flop 2] < $cut)} {
            set cut [lindex $flop 2]
        }
    }
    set ordered {}
    foreach flop $band {
        lassign $flop inst tree x y
        if {$tree == 0 && $cut ne "" && $x >= $cut} {
            set tree 3
        }
        lappend ordered [list $inst $tree $x $y]
    }
    # Where no clk_ln flop of the band lies east of its first clk_cfg or
    # clk_mac flop, the eastmost clk_ln flop still moves to the chain's end,
    # so that scan_out is launched from the clk_ln tree.
    if {$cut ne "" && [lsearch -integer -index 1 $ordered 3] < 0} {
        set last -1
        set index 0
        foreach flop $ordered {
            if {[lindex $flop 1] == 0
                && ($last < 0 || [lindex $flop 2] > [lindex $ordered $last 2])} {
                set last $index
            }
            incr index
        }
        if {$last >= 0} {
            lset ordered $last 1 3
            utl::info FLW 63 "chain $k: no clk_ln flop east of x [expr {double($cut) / [$block getDbUnitsPerMicron]}] um, [[lindex $ordered $last 0] getName] moves to the end"
        }
    }
    lappend chains [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
}

# Every chain ends on a flop of the clk_ln tree (flow/scan_rules.tcl).
# SCAN_BREAK_CHAIN=k moves chain k's first clk_cfg or clk_mac flop to its
# end, so that the rule is seen to fail on the real database.
set ln_nets {}
dict for {net rank} $scan_tree_rank {
    if {$rank == 0} {
        lappend ln_nets $net
    }
}
if {[info exists ::env(SCAN_BREAK_CHAIN)]} {
    set k $::env(SCAN_BREAK_CHAIN)
    set chain [lindex $chains $k]
    set first [lsearch -integer -index 1 $chain 1]
    if {$first < 0} {
        set first [lsearch -integer -index 1 $chain 2]
    }
    if {$first >= 0} {
        set flop [lindex $chain $first]
        lset chains $k [concat [lreplace $chain $first $first] [list $flop]]
    }
}
set named {}
foreach chain $chains {
    set pairs {}
    foreach flop $chain {
        set inst [lindex $flop 0]
        lappend pairs [list [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
    }
    lappend named $pairs
}
set errors [scan_chain_errors $named $ln_nets]
foreach line $errors {
    puts "scan rule: $line"
}
if {[llength $errors]} {
    utl::error FLW 64 "[llength $errors] scan chains break the chain-end rule"
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $reports_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl"
set lockups 0

for {set k 0} {$k < $scan_chain_count} {incr k} {
    set chain [lindex $chains $k]
    set in_net  [$block findNet "scan_in\[$k\]"]
    set out_net [$block findNet "scan_out\[$k\]"]
    puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"

    set previous ""
    set source   $in_net
    foreach flop $chain {
        lassign $flop inst tree x y
        set si [$inst findITerm SI]
        $si disconnect

        # A lockup latch, open while the launching clock is low, holds the
        # bit for half a cycle where the chain passes to another tree.
        if {$previous ne "" && [lindex $previous 1] != $tree} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup scan_lockup_${k}_$lockups]
            set held  [odb::dbNet_create $block scan_lockup_${k}_${lockups}_q]
            [$latch findITerm D]   connect $source
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q]   connect $held
            $latch setLocation [lindex $previous 2] [lindex $previous 3]
            $latch setPlacementStatus PLACED
            puts $chain_file "lockup [$latch getName]"
            set source $held
            incr lockups
        }

        $si connect $source
        puts $chain_file "flop [$inst getName]"
        set source  [qn_net $inst]
        set previous $flop
    }

    # The tie cell that held the port low goes, and a buffer drives it.
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                    incr used
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$k]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [lindex $previous 2] [lindex $previous 3]
    $buffer setPlacementStatus PLACED
}
close $chain_file

utl::info FLW 62 "$flop_count flops in $scan_chain_count chains of at most $chain_size, $lockups lockup latches"

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

save_stage 4_1_scan
write_verilog $results_dir/4_1_scan.v
