# ----------------------------------------------------------------------------
# scan_cells.tcl
# Kit cell models from Liberty functions
# ----------------------------------------------------------------------------
# The clock gates have no function in Liberty and are skipped here, so the
# bench takes the behavioural ICG model instead.
source [file dirname [info script]]/../common/kit.tcl

foreach lib [kit_libs TT] {
    yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $::env(OUT)
