# ==========================================================================
# scan_rules_test.tcl : the chain-end rule on good and bad chain orders
# ==========================================================================
# Run with tclsh from the repository root. Exits 1 if the rule passes a bad
# order or fails a good one.
source flow/scan_rules.tcl

set ln {clk_free clk_a clk_b clk_c clk_d}
set failed 0
proc expect {label chains count} {
    set errors [scan_chain_errors $chains $::ln]
    foreach line $errors {
        puts "  $label: $line"
    }
    if {[llength $errors] != $count} {
        puts "FAIL $label: [llength $errors] errors, expected $count"
        incr ::failed
    } else {
        puts "ok   $label: [llength $errors] errors"
    }
}

# A chain as the stitch stage orders it: clk_ln, lockup, clk_cfg and
# clk_mac, then the clk_ln flops east of them.
set good {{f0 clk_a} {f1 clk_c} {f2 clk_cfg} {f3 clk_mac_root} {f4 clk_d}}
expect "good order" [list $good $good] 0
# Run r11's rebuild: chains 3 and 4 ended on u_mac_if.desc_port_data flops.
set bad  {{f0 clk_a} {f1 clk_c} {f2 clk_cfg} {u_mac_if.desc_port_data\[6\]$_DFF_P_ clk_mac_root}}
expect "ends on clk_mac" [list $good $bad] 1
expect "ends on clk_cfg" [list [lrange $good 0 2]] 1
expect "empty chain" [list {}] 1
expect "reversed chain" [list [lreverse $good]] 0
expect "ungated end" [list {{f0 clk_cfg} {f1 clk_free}}] 0

if {$failed} {
    puts "SCAN RULES TEST FAIL"
    exit 1
}
puts "SCAN RULES TEST PASS"
