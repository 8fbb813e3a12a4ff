# ----------------------------------------------------------------------------
# lint.tcl
# Elaboration of one level with extra warnings
# ----------------------------------------------------------------------------
yosys -import
source [file dirname [info script]]/../common/kit.tcl

# Kit cells and SRAMs as black boxes
read_liberty -lib {*}[kit_libs SS] {*}$kit_macro_libs

read_slang --top $::env(LEVEL) -Wextra {*}$::env(RTL_FILES)
hierarchy -check -top $::env(LEVEL)
