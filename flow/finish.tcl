# ==========================================================================
# finish.tcl : filler cells and the final database
# ==========================================================================

source flow/common.tcl
load_stage 5_6_eco_vt

# Filler cells only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage 6_final
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v
