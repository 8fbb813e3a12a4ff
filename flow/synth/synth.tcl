# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level onto ASAP7
# ----------------------------------------------------------------------------
yosys -import
source [file dirname [info script]]/../common/kit.tcl

set level  $::env(LEVEL)
set out    $::env(OUT_DIR)
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================
set libs [kit_libs SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

set blackboxes {}
if {$level eq "rast_top"} {
    read_liberty -overwrite -setattr liberty_cell -lib {*}$kit_macro_libs
    lappend blackboxes --blackboxed-module rast_tile
}

# ============================================================================
# Elaboration
# ============================================================================
set parameters {}
foreach setting $::env(RTL_PARAMETERS) {
    lappend parameters -G $setting
}

read_slang --top $level --ignore-assertions {*}$parameters {*}$blackboxes \
    {*}$::env(RTL_FILES)
hierarchy -check -top $level

# The black-boxed tile carries its own parameters onto each instance, which
# a netlist reader would take as overrides. The hard macro has none.
if {$level eq "rast_top"} {
    dump -o $out/tile_cells.il t:rast_tile
    set file  [open $out/tile_cells.il]
    set dump  [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        lappend names $name
    }
    set unset {}
    foreach name [lsort -unique $names] {
        lappend unset -unset $name
    }
    setparam {*}$unset t:rast_tile
}

# ============================================================================
# Generic synthesis
# ============================================================================
# Carry chains go to Kogge-Stone prefix adders, and the internal ABC pass is
# skipped so that the one delay-driven mapping below sees the raw logic.
synth -top $level -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers take the names of the nets they drive, for equivalence
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Technology mapping
# ============================================================================
set dont_use {}
foreach pattern $kit_dont_use {
    lappend dont_use -dont_use $pattern
}

# Flip-flops in the first flavour only, so that the scan swap finds a twin
set first_vt [lindex $kit_vts 0]
dfflibmap -liberty [lsearch -inline -glob $libs *SEQ_*] {*}$dont_use
opt

# Combinational logic against the core period at the slow corner
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
# ABC_SCRIPT names a delay-driven mapping script, or is empty for Yosys's own
set script {}
if {$::env(ABC_SCRIPT) ne ""} {
    set script [list -script $::env(ABC_SCRIPT)]
}
setundef -zero
abc {*}$script -D 909 -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H \
    -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y
check -assert -mapped

# ============================================================================
# Reports and netlist
# ============================================================================
tee -o $out/1_synth.stat.txt stat {*}$liberty_args

# Threshold mix
# The specification allows at most 32% SLVT cells at each level.
yosys select -count t:*_ASAP7_75t_*
set total [scratchpad -copy select.count result.string]
set report [open $out/1_synth.vt.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach vt $kit_vts {
    yosys select -count t:*_ASAP7_75t_$vt
    set count [scratchpad -copy select.count result.string]
    set share($vt) [expr {100.0 * $count / $total}]
    puts $report [format "%-8s %8d %6.1f%%" $vt $count $share($vt)]
}
puts $report [format "%-8s %8d" total $total]
close $report
log [exec cat $out/1_synth.vt.txt]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

if {$share(SL) > 32.0} {
    error "SLVT is [format %.1f $share(SL)]% of the cells, above 32%"
}
