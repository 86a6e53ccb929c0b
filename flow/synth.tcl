# ==========================================================================
# synth.tcl : Yosys synthesis that keeps RTL register names
# ==========================================================================

# ORFS's stock script runs Yosys's synth command, whose opt passes merge
# flops that hold equal values and whose memory passes rename the registers
# of an array. The RTL comparison at sign-off then finds registers without
# a partner. This script runs the same passes with -keepdc, which keeps
# equal flops apart, and a memory pass that leaves every array word under
# its own name.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Coarse
# --------------------------------------------------------------------------
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# Yosys's memory pass without opt_mem, memory_dff and word widening, each
# of which renames array registers. opt_mem drops constant bit columns and
# renumbers the rest, memory_dff folds an output register into the read
# port, and widening joins the words of an array into one.
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_share -nowiden
opt_clean
memory_collect
opt_clean

# --------------------------------------------------------------------------
# Fine
# --------------------------------------------------------------------------
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc

# opt_dff without -keepdc removes flops that only ever load a constant and
# merges none. It runs until the cell count settles, because each removal
# can leave the next flop of a pipeline loading a constant.
set cell_count ""
while {[set count [tee -q -s result.string select -count t:*]] ne $cell_count} {
  set cell_count $count
  opt_dff
  opt -fast -keepdc
}

chformal -remove
delete t:\$print

# Each flop is named after the register it holds (name$_DFF_P_).
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge -keepdc

# --------------------------------------------------------------------------
# Adders
# --------------------------------------------------------------------------
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge -keepdc
}

# --------------------------------------------------------------------------
# Flops and gates
# --------------------------------------------------------------------------
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
