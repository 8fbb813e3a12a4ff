=========================================================
p04: scan enable tree, scan chains and streams in the band
=========================================================

1. Run
======

``make place-top`` on the netlist of p03, over the tile views of the placed
tile (snapshot ``build/top_views/placed``, copied from
``build/rast_tile/views`` at 23:05). ``scan_en`` is left free throughout.
The same flow on the RTL of 2038589, whose reset synchronizers have no
asynchronous clear, placed at -4.1 ps (p04b).

2. Cause
========

In p03 every endpoint behind the scan enable failed once ``scan_en`` was
freed, because slew repair had buffered its 5,480 sinks as one chain of
about 60 BUFx16f along the spine::

   the same, scan_en free      -2886.9 ps  -6813459.1 ps

The same run's global route left 2,174 overflows, 1,664 of them on M6, all
between x = 220 and 260 um. There the queue pair of column 1 and the first
triangle-buffer slice block M1 to M4, the grid's stacks take 40% of M6, and
about 970 nets crossed the pair (triangle link, setup to buffer, broadcast
trunk, configuration and the streams of column 0). The M6 band over the
tiles carried 0 to 8 nets each.

3. Fix
======

The scan enable is now built as a tree after global placement: the port
buffer drives a root, the root a node for each pair of columns, each node a
branch for each of its columns, and each branch its two tiles and the
column's own flops and clock gates, split by location into at most eight
groups a level and at most 32 sinks a leaf buffer. Repair then buffers the
long wires of the tree. The tree has 332 buffers and no sink hangs on a
chain. Its transitions are timed at 10 ns in the functional mode by
multicycle paths from ``scan_en``, with the reason in the SDC, and the
core-to-fabric crossing bound now starts at the core registers, so that it
no longer covers ``scan_en``.

Chains 8 and 9 are stitched by location with ``flow/common/scan_chains.tcl``
after global placement, and ports ``scan_out[0]`` to ``[7]`` now carry the
tiles' own chains through a port buffer each::

   scan chain chain8: 5116 flops on core_clk from scan_in[8] to scan_out[8], 11849 um of links
   scan chain chain9: 292 flops on fabric_clk from scan_in[9] to scan_out[9], 688 um of links

The stream outputs and their slot-return registers are held at the east end
of the spine, so that each stream runs east as the 50 wires from its
queue's read stage. Each of those wires of columns 0 to 2 gets a repeater
in every channel that it crosses, at the height of its stream's third of
the M6 band (600 repeaters), and the wires between repeaters are fixed.
The lanes above and below the SRAMs grow from 6 to 9 um, which makes the die
5.1 um taller.

The two runs are compared below.

==============================  ===================  ===================
Figure                          p03                  p04
==============================  ===================  ===================
die                             531.468 x 209.790    531.468 x 214.920
worst setup slack, SS           +1.8 ps (held low)   +2.6 ps (free)
worst setup slack, scan_en      -2886.9 ps           +6452.2 ps
arrival at the SE pins, SS      3715 ps              about 705 ps
cells, taps aside               33,266               28,687
cell area                       4536.4 um2           4407.6 um2
scan tie cells                  5,565                0
==============================  ===================  ===================

4. Unchecked
============

With the tree but before the multicycle paths, the tree reached the fabric
flops' SE pins with 136 ps to spare against the crossing bound, and the
tiles' ``scan_en`` pins 125.8 ps late against the placed tile view's setup
of 380 ps. The placed view has no tile clock tree, so that figure was not
pursued. Overflow and the band's load are measured after the clock tree
(r01).
