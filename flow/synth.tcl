# Synthesis of plt_search
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set libs $::env(SYNTH_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $libs $::env(SLOW_MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Coarse synthesis, flattened: the steps of 'synth -flatten -run :check',
# spelled out so that every register of the RTL keeps its name and stays a
# flip-flop of its own, as the sign-off proof against the RTL needs
# (signoff help logic, "equiv, rtl")
yosys proc
flatten
opt_expr
opt_clean
check

# Give each register the first of its names in sort order (mapper_map_h_wdata
# rather than u_mapper.map_h_wdata), before the init values below would pin
# the name that its always block writes
opt_clean -purge

# A register that no reset sets starts at 0, as the proof takes it: one that
# only ever loads 0 still folds into a constant, but one that loads 1
# (u_ingest.last_beat[3:0], u_traceback.reuse_left[63]) stays a flop, where an
# unknown start would let opt_dff fold it into a 1 that the RTL lacks
setundef -zero -init {t:$dff} {t:$dffe}

# Map the arrays to flops before the memory passes: memory_dff, opt_mem_narrow
# and opt_mem_widen would rename their words (run_queue[0] holding 56 of 64
# bits, the three 17-bit products as one 68-bit word) and move the
# registers after a read into the read port
memory_collect
memory_map
opt_clean

# Registers that the RTL keeps apart stay apart: opt_merge joins no two cells
# that are both kept (u_traceback.map_v_wdata and map_h_wdata, the back-pointer
# write words and pointer_bytes, the escape pipeline's period and the
# quantizers')
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}

opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
opt_clean -purge
opt -fast -full
memory_map
opt -full
techmap
opt -fast
hierarchy -check
check
chformal -remove
delete t:\$print

# Name every flop after its register bit
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge
setattr -unset init
setattr -unset keep t:\$_*DFF*

# Map flops to DFFHQNx1 and the reset synchronizers to DFFASRHQNx1
set dff_libs {}
foreach lib $libs {
    if {[string match *SEQ* $lib]} {
        lappend dff_libs -liberty $lib
        break
    }
}
dfflibmap {*}$dff_libs {*}$dont_use
opt
setundef -zero

# Map logic for delay at the slow corner
set constr [file join $out abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constr -D $::env(CORE_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o [file join $reports synth_check.txt] check
check -assert -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$lib_args

# Count cells with and without buffers and ties
set all 0
set logic 0
foreach cell [split [string trim [tee -q -s result.string select -list t:*]] "\n"] {
    if {$cell eq ""} continue
    incr all
}
foreach cell [split [string trim [tee -q -s result.string select -list t:* t:BUF* %d t:TIE* %d]] "\n"] {
    if {$cell eq ""} continue
    incr logic
}
set handle [open [file join $reports synth_cells.txt] w]
puts $handle "cells $all"
puts $handle "logic_cells $logic"
close $handle
puts "synth: $all cells, $logic without buffers and ties"

write_verilog -noattr -nohex -nodec [file join $out 1_synth.v]
