# ==========================================================================
# scan_rules.tcl : rules that a stitched scan chain must keep
# ==========================================================================
# Pure Tcl, so that tests/scan_rules_test.tcl can run the rules on chains of
# its own in tclsh.
#
# In functional mode scan_out[k] carries the FEC output budget on clk_ln
# (constraints/bwr_func.sdc, signoff/bwr.toml [[timing.port]] scan_*): the
# port is timed against clk_ln, so the flop that launches it must sit on the
# clk_ln tree. A chain that ended on a clk_mac or clk_cfg flop would time a
# launch on one clock against a capture on an asynchronous other, which no
# repair can mend (two such ports read -100 ps of hold at global route in a
# rebuild of the flow of run r11).

# chains: a list of chains, each a list of {flop clock_net} pairs in scan
# order. ln_nets: the clock nets of the clk_ln tree before the tree is built.
# Returns a list of error lines, empty when every chain keeps the rules.
proc scan_chain_errors {chains ln_nets} {
    set errors {}
    set index 0
    foreach chain $chains {
        if {[llength $chain] == 0} {
            lappend errors "chain $index is empty"
        } else {
            lassign [lindex $chain end] flop clock
            if {$clock ni $ln_nets} {
                lappend errors "chain $index ends on $flop, clocked by $clock, not by the clk_ln tree ([join $ln_nets {, }])"
            }
        }
        incr index
    }
    return $errors
}
