===================================
e01: early sign-off of both levels
===================================

1. Runs
=======

``designs/rast_tile.json`` did not exist yet, so the tile's configuration
stopped with ``error run: design: there is no file designs/rast_tile.json``.
Both levels were then run under ``--early`` from stand-in design files and,
for the top, a stand-in configuration in build/flowtest/early, naming the
committed constraints, the placed tile of t06, the top netlist of s02 and
the tile views of t05.

2. Results
==========

The checks that an early run makes are listed below.

===========  ======================  ======================
Check        rast_tile (t06)         rast_top (s02)
===========  ======================  ======================
lock         pass                    pass
placement    pass (taps)             not applicable
constrained  pass, 19 items          pass, 19 items
exceptions   pass, 3 items           pass, 3 items
sdc          fail, 16 of 20 items    pass, 23 items
===========  ======================  ======================

The tile's four failures are the same in both modes::

    fail driver/func: bc_data[0], ... driven by BUFx4_ASAP7_75t_R, and no
        [[timing.port]] gives its driver
    fail load/func: bc_credit, bc_idle, st_layer[0] and 48 more: no
        [[timing.port]] gives load_ff (the SDC has 4)

The constraints set the limits' driver and load, and the tile's limits name
none, so signoff/rast_tile.toml needs a port entry with
``driver = "BUFx4_ASAP7_75t_R"`` and ``load_ff = 4.0``. The top reported
core_rst_n as timed by set_max_delay alone, which is its intended bound.

3. Unchecked
============

No run used the project's own design files. The top's run read a netlist,
so its taps were not judged, and the tile's views came from a placed tile
with ideal clocks.
