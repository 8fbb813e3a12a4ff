====================================================
p03: top placement on the final RTL and the scan enable
====================================================

1. Run
======

``make place-top`` on the netlist of the final RTL, over the tile views of
c02. The stage repairs and reports timing with ``scan_en`` held low, as a
functional view of the top.

2. Results
==========

The placement summary reads::

   worst setup slack at SS         1.8 ps
   total negative slack            0.0 ps
   the same, scan_en free      -2886.9 ps  -6813459.1 ps
   cells, taps aside             33266
   utilization of the spine       21.5 %

With ``scan_en`` free, as the sign-off ``func`` mode leaves it, every
endpoint behind the scan enable fails. The worst path runs from the
``scan_en`` port through a chain of about 60 BUFx16f buffers that
``repair_design`` placed along the spine, one after another, and arrives at
3715 ps against 829 ps required at ``g_tile[7].stream_stamp[4]``.

3. Diagnosis and next step
==========================

The scan enable reaches about 5,400 scan flops, 64 clock gates and the eight
tiles. Slew repair buffers it as a daisy chain rather than a tree. A trial
that left ``scan_en`` free through ``repair_timing`` brought the worst slack
only to -1624 ps, so the enable needs a built distribution tree (a buffer
tree from the west port along the spine with a branch per tile column)
before timing repair. A trial with gain-based buffering stopped with
EST-0104 and was not pursued.

4. Unchecked
============

Hold, the shift mode and routing were not run.
