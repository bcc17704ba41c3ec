# Yaupon-PKT synthesis
yosys -import

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Read cells and macros as black boxes
read_liberty -lib $::env(SLOW_LIB)
read_liberty -lib $::env(MACRO_SLOW_LIB)

# Read the RTL
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the kit cells that the RTL instantiates
setattr -set keep 1 t:sg13g2_*
puts "Kit cells in the RTL: [llength [tee -q -s result.string select -list t:sg13g2_*]]"

# Record each wrapper instance before its hierarchy is lost
yosys proc
flatten
set scopes [open $out/1_synth_scopes.tsv w]
set wrappers 0
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set cell [lindex [split $scope /] 1]
  set module [lindex [split [rtlil::get_attr -string $top $cell module] \$] 0]
  if { [lsearch -exact $::env(WRAPPER_MODULES) $module] >= 0 } {
    puts $scopes "$module\t$cell"
    incr wrappers
  }
}
foreach cell [tee -q -s result.string select -list t:sg13g2_*] {
  set name [lindex [split $cell /] 1]
  puts $scopes "kit_cell\t$name"
}
close $scopes
puts "Wrapper instances recorded: $wrappers"
if { $wrappers == 0 } {
  error "no wrapper instance found: the clock muxes and the stagger unit cannot be traced"
}
delete t:\$scopeinfo

# Run generic synthesis. The adder map goes to the fine step, whose techmap reads it: given to the coarse step
# only, as up to commit 1e23f2e's flow, it was read by no pass
synth -top $top -run :fine
synth -top $top -run fine:check -extra-map $::env(ADDER_MAP)

# Name each flop after the register it holds
yosys rename -wire t:\$_*DFF*
opt -purge

# Map latches and flops
techmap -map $::env(LATCH_MAP)
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for delay
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $::env(SLOW_LIB) {*}$dont_use -constr $out/abc.constr

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Check and report
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $::env(SLOW_LIB) -liberty $::env(MACRO_SLOW_LIB)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
