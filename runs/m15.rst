=======================================================================
m15 and m15b: hold of scan_en into the fabric
=======================================================================

1. Cause and fix
================

``scan_en`` is a ``core_clk`` input. Its ``func`` multicycle gave the paths
into the fabric domain their setup half only, and the hold false path from
``core_clk`` to ``fabric_clk`` in ``rast_top.crossings.sdc`` started at the
clock, so it also covered the input delay of ``scan_en``. The 299 paths
from ``scan_en`` to the SE pins of chain 9 and to the seven fabric clock
gates had no hold check in either mode (``shift`` holds ``scan_en`` at 1).

``05a6341`` starts both crossing bounds and both hold false paths at the
registers of their clock and adds ``set_multicycle_path -hold -end 3`` from
``scan_en`` to ``fabric_clk``. On the synthesized top no other port path
runs between the clocks, so the narrowed bounds change no other check.
``dd10f4f`` adds the own check ``make scan-en-hold``: flat at SS and FF in
``func`` mode, every SE pin of a ``fabric_clk`` register or clock gate must
have a setup and a hold path from ``scan_en``, both met.

2. make signoff
===============

m15 ran ``make signoff THREADS=8`` on a fresh clone of ``dd10f4f`` with an
empty build folder, from 17:44:09 UTC.

23 of its 26 steps passed, 17:44:09 to 20:46:38 UTC (10,949 s). The tile
gave ``SIGNOFF PASS``; its report was overwritten by m15b, whose tile
verdict is given below. The tops gave::

    SIGNOFF FAIL rast_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rast_top_drained (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
    failed steps: eco_slack top_signoff eco_signoff

Both tops failed only their record, which still held the counts of the
released constraints::

    fail exceptions: 11, recorded as 10 (within 0.02)
    fail multicycles: 28, recorded as 25 (within 0.5)

The lock was not compared, since the clone had no project folder beside
it. Every other figure of both tops equals m14's: setup +22.0 ps and hold
+7.2 ps at the released top, +22.6 ps and +7.2 ps at the ECO'd top, power
191.0 mW, 34,409 and 34,415 timed endpoints.

Step times (s): tile flow 2,301, tile sign-off 840, top flow 3,442, ECO
1,291, ECO repeat 1,416, flat timing 673 (released top) and 681 (ECO'd
top), ``scan-en-hold`` 239 and 245, negative checks 561.

The mended constraints changed no layout. The ECO's ``5_eco.odb`` is equal
by sha256 (``4797d446...``) to m14's and d06e's. The ECO repeats by
content from a given start, so its start, the top's final database of
1.0.1, is m14's too. The top flow's hold repair found
nothing new to repair, because every ``scan_en`` path into the fabric
holds by hundreds of picoseconds.

``scan-en-hold`` on both tops::

    released top   setup  299 of 299   +6258.7 ps SS   +6626.0 ps FF
                   hold   299 of 299    +556.5 ps SS    +363.8 ps FF
    ECO'd top      setup  299 of 299   +6258.8 ps SS   +6627.5 ps FF
                   hold   299 of 299    +555.8 ps SS    +364.7 ps FF

The worst hold path at FF runs from ``scan_en`` through six buffers of its
tree to ``holding_config[92]/SE``. Its input delay is taken at the mean
``core_clk`` arrival (304.2 ps at FF), and the register's ``fabric_clk``
arrives at 131.7 ps behind the holding gate.

The same check on the released constraints (a worktree of ``21a5b8e`` with
the check's two scripts copied in, on m15's routed top) fails at both
corners::

    SCAN_EN_HOLD FAIL corner ff, mode func, parasitics spef
      hold         299         0       299            -
      no hold path from scan_en to fabric_clk

``make scan-en-hold-negative``, in ``check_negative``, failed as it must
on the released hold exception read after the constraints and on a 2 ns
hold uncertainty (``hold VIOLATED at holding_config[92]/SE: -1628.2 ps``).

``eco_slack`` failed as in m14, with the same 257 setup endpoints at SS.
At FF it now reads 30 hold endpoints of 19,797, against 29 of 19,498: the
flow's timing of both databases counts the 299 ``scan_en`` paths, and one
of them, ``u_config_slave.data_index[0]/SE``, loses 2.09 ps in the ECO
(443.5 to 441.4 ps). The row ``eco-slack`` of
``signoff/pending`` carries the new figure.

3. Hand-off
===========

``make handoff`` ran in the clone at ``dd10f4f`` from 19:45 to 19:50 UTC,
beside the ECO repeat, once the ECO's final database was written::

    READBACK PASS, every view read back
    handoff: 31 files in build/handoff/MANIFEST.tsv, commit dd10f4f7b78a30ce3ae64406b0f734480e387801 (clean)

The hand-off ``rast_top.func.sdc`` holds both hold multicycles of
``scan_en`` and the three hold false paths with their starting registers
written out.

4. m15b
=======

Once the new counts were recorded (``6ff690d``), the clone was moved to
``6ff690d`` (clean work tree, the project folder linked beside it so that
the lock is compared) and ``make signoff THREADS=8`` ran again on m15's
build folder, from 21:02:09 to 22:36:55 UTC. Every stage key matched, so
no level was rebuilt; ``eco_repeat`` built the ECO once more from the same
start and found every file equal (``COMPARE PASS``). 25 of its 26 steps
passed::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rast_top_drained: 31 passed; not applicable: antenna, rebuilt, faults
    failed steps: eco_slack

``scan-en-hold`` and its negative run, flat timing, the scan shift
simulation and the other own checks passed again with m15's figures, and
``eco_slack`` read 257 and 30 as in m15. The sign-off figures of the ECO'd
top: setup +22.6 ps at SS, hold +7.2 ps at FF, 11 exceptions, 28
multicycles, 34,415 timed endpoints, power 191.0 mW.

The tops' ``clocks`` check lists the four ``scan_en`` multicycles of
``rast_top.func.sdc`` as needing the project's proof or assertion. Their
assertion is the usage checker of the testbench
(``tb/rast_scan_en_check.sv``, ``make scan-enable`` and its negative run).

5. What was not run
===================

``signoff run --release`` was not run at any level with the mended
constraints; the tile's constraints did not change. m15b reused m15's build
rather than starting from an empty folder, so the one sign-off from an
empty build folder is m15's, whose tops failed only their record. The DRC deck ran on the windows that the command draws. No
netlist simulation with delays toggles ``scan_en``; the bench checks its
usage rule (``tb/rast_scan_en_check.sv``).
