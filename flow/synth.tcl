yosys -import

# LIBRARIES
foreach lib [concat $::env(SEQ_LIBS) $::env(LOGIC_LIBS)] {
  read_liberty -lib $lib
}
read_liberty -lib $::env(MACRO_LIB)

# ELABORATION
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) eq "1"}]
if {$keep_modules} {
  read_slang --top $::env(TOP) --keep-hierarchy {*}$::env(RTL_FILES)
} else {
  read_slang --top $::env(TOP) {*}$::env(RTL_FILES)
}
setattr -unset init
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# The stock adder map and the early ABC pass gave slow ASAP7 logic, so both are left out here. A base for
# metal-only changes keeps its modules until they are mapped, so that a module left unchanged maps to the
# same gates when a changed copy of the RTL is synthesized for the equivalence check. Flat mapping lets ABC
# restructure the value hashes differently on each run, and the proof of two such XOR trees does not end.
if {$keep_modules} {
  synth -top $::env(TOP) -noabc
} else {
  synth -top $::env(TOP) -flatten -noabc
}
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $::env(SEQ_LIBS) 0] {*}$dont_use
opt

set constraints $::env(BUILD_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty {}
foreach lib $::env(LOGIC_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) {*}$liberty {*}$dont_use -constr $constraints
if {$keep_modules} {
  flatten
  opt_clean -purge
}
setundef -zero

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
check -assert -mapped

# OUTPUT
set cell_liberty {}
foreach lib [concat $::env(SEQ_LIBS) $::env(LOGIC_LIBS) $::env(MACRO_LIB)] {
  lappend cell_liberty -liberty $lib
}
tee -o $::env(BUILD_DIR)/synth_stat.txt stat {*}$cell_liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v
