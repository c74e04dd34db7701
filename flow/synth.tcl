source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KEPT HIERARCHY
# Each unit stays a module of its own so that placement can find its cells by
# name. ddrc_copy must never be flattened, or Yosys merges the lockstep copies.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set found [tee -q -s result.string select -list-mod =$module =$module\$*]
  if { [llength $found] == 0 } {
    error "kept module $module is not in the design"
  }
  foreach name $found {
    setattr -mod -set keep_hierarchy 1 =$name
  }
}

# CLOCK GATE WRAPPER
# ddrc_clock_gate is read as a black box and each instance becomes an ICG,
# whose latch and gate the RTL only models.
techmap -map $::env(DDRC_FLOW)/clock_gate_map.v t:ddrc_clock_gate

# COARSE
scratchpad -set flatten.separator /
synth -top $::env(DESIGN_NAME) -flatten -run :coarse

# ARRAYS AS REGISTERS
# Arrays become flops before the memory passes can widen them. A widened
# array names its flops by row (id[0][10] for entry 1, bit 2), and those
# names no longer match the RTL's registers.
yosys proc
memory_collect
memory_map
opt_clean

synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine
# ONE COPY MODULE
# slang elaborates every instance as a module of its own. The lockstep copies
# are one module with one set of parameters, so copy B takes copy A's module
# and is mapped only once. Their coarse netlists must agree cell for cell.
set copies [lsort [tee -q -s result.string select -list-mod =ddrc_copy\$*]]
if { [llength $copies] == 2 } {
  set counts {}
  foreach copy $copies {
    set report [split [tee -q -s result.string stat -width =$copy] \n]
    lappend counts [lrange $report [lsearch -glob $report "=== *"]+1 end]
  }
  if { [lindex $counts 0] ne [lindex $counts 1] } {
    error "the two ddrc_copy modules differ: [join $copies {, }]"
  }
  lassign $copies copy_a copy_b
  chtype -set $copy_a t:$copy_b
  delete =$copy_b
  yosys rename $copy_a ddrc_copy
  chtype -map $copy_a ddrc_copy
}

synth -top $::env(DESIGN_NAME) -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# CLOCK GATES
# Every group of enabled flops gets an ICG. The test enable is tied low here
# and joined to scan_en when the scan flops are swapped in.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOP NAMES
# Flops take the name of the register that they hold, which equivalence and
# the constraints rely on.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# MAPPING
set synth_dont_use $lib_dont_use_args
foreach cell $::env(SYNTH_DONT_USE) {
  lappend synth_dont_use -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$synth_dont_use
opt
setundef -zero
abc -script $abc_script {*}$lib_args {*}$synth_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
