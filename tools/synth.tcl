# LIBRARIES
# The slow corner comes first, since the first library sets the time unit.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_SLOW_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep the polarity and the names of the RTL, and none is merged
# or dropped for being constant, so that sign-off's register checks and the
# equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised over the unit borders, but each cell is written with
# the path of its unit (u_setpart._123_), so cells can be counted by unit.
set_keep_hierarchy -all -across
set_flatten_separator .

# SOURCES
set includes [concat {*}[lmap folder $::env(SYNTH_INCLUDES) { list -include $folder }]]
read_rtl -top $::env(SYNTH_TOP) {*}$includes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT_DIR)
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
