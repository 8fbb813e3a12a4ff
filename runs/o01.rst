===========================
o01: sign-off of the tile
===========================

The full sign-off run of ``rast_tile`` on the routed tile t10, with the
figures recorded (``signoff run signoff/rast_tile.toml --out
build/signoff/rast_tile -j 8 --record``). It took 17 minutes and ended::

    SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The main items are listed below with the tool's own figures.

==============================  ===================================================
Item                            Figure
==============================  ===================================================
setup, func, SS                 +11.6 ps, register-file read into the evaluator
hold, func, SS                  +22.1 ps, a scan link into the rejecter
hold, func, FF                  +3.4 ps (recorded hold slack)
slew, every corner              0 pins over, worst 254 ps against 320 ps
clock port skew, SS             24.3 ps against 45.5 ps
IR drop                         VDD 0.338% (2.37 mV), VSS 0.366% (2.56 mV), limit 0.5%
power, workload run, TT         6.313 mW
gate-level simulation           every bench run passes from three random starts
                                and from all ones, on the synthesized and final
                                netlists
DRC, LVS                        258 rules, no marker; no short, every port labelled
==============================  ===================================================

The run against t09, the same flow without the slew and setup margins at
global route, had failed slack (-9.8 ps, ``scan_en`` into a clock gate's test
enable) and electrical (45 test-enable pins over the slew limit). Both are
closed in t10 (runs/t10.rst). The record check had no figures then, and
``runs/signoff.csv`` now holds those of this run.

Note that the kit has no antenna rules and no LVS deck: the ``lvs`` check
traced the GDS's metal and vias to the cells' pins and extracted no device.
The tile's hold at FF of +3.4 ps is below the 4 to 6 ps that flat timing of
a block has been seen to lose at a top, and flat timing over a routed top has
not run.
