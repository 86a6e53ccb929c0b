# ==========================================================================
# scan_swap.tcl : plain flops replaced by SDFH scan flops
# ==========================================================================

source flow/common.tcl
load_stage 2_5_pdn

# scan_replace crashes on this kit, so each flop is rebuilt by hand under
# its own name: D, CLK and QN keep their nets, SE joins scan_en. Until the
# chains are stitched, SI takes the flop's own QN, which holds it off the
# scan_en tree and adds no load elsewhere.
set block    [ord::get_db_block]
set scan_en  [$block findNet scan_en]
set swapped  0
set kept     0

foreach inst [$block getInsts] {
    set scan [scan_master $inst]
    if {$scan eq ""} {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr kept
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    foreach pin {D CLK QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
connect_supplies

utl::info FLW 40 "$swapped flops swapped to scan, $kept synchronizer flops kept"

save_stage 2_6_scan
