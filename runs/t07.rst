=====================================
t07: scan chain and tile clock tree
=====================================

1. Run
======

The placed tile of t06, from the same netlist, with its scan inputs joined
into one chain in place of the tie cells, then a clock tree and repair at
both corners (``make cts-tile``).

2. Scan chain
=============

The chain is stitched after global placement in strips of about 2.3 um,
taken west to east and alternately down and up, so it starts beside
``scan_in`` at the west end of the pins and ends beside ``scan_out`` at the
east end. The tile has no synchronizer, so every flop is in the chain::

    scan chain core: 3743 flops on core_clk from scan_in to scan_out, 5816 um of links

That is 1.55 um a link. Placement came out at +12.5 ps against +21.9 ps
with the ties (t06), with 29,285 cells against 29,476.

3. Clock tree
=============

The tree was built from BUFx12 (LVT) with clock wires estimated on M5. The
builder put the 24 clock gates on one tree from the pin and the 181 free
registers on another, and delayed the second by five buffers at the root
to match the gates' own subtrees. The arrivals by branch at SS (late) are
summarized below.

=========================  =======  =========  ===========
Branch                     Sinks    Mean (ps)  Range (ps)
=========================  =======  =========  ===========
free registers             181      279.3      274 to 284
register-file edges (x4)   170      285        280 to 291
register-file box (x4)     48       291        289 to 292
rejecter test              349      275.8      265 to 283
walker triangle            145      259.5      255 to 263
all registers              3743     277.0      255 to 292
=========================  =======  =========  ===========

At FF the mean is 137.0 ps and the spread 21.3 ps. Every gate has a subtree
of its own, and no gated branch is more than 18 ps from the mean.

4. Repair
=========

With the enable free, every scan link from one QN to the next SI is a
short hold path. Hold repair at a margin of 10 ps over the uncertainty
inserted 2562 buffers for 1875 endpoints. The worst endpoint before repair
was a configuration input (``u_config.offset_x[12]``, -35.5 ps at FF),
whose minimum input delay is 0::

    4_cts: setup 11.3/227.8 ps, TNS 0.0 ps, hold 21.0/9.0 ps (SS/FF),
    insertion 277.0/137.0 ps, spread 36.9/21.3 ps, 443 clock buffers,
    32572 cells, 49.3 % utilization

After global routing (t08), 1487 of the 2652 hold buffers drove an SI pin
directly, 285 a D pin, and the rest stood earlier in the same strings.

The figures before and after the tree are compared below.

================  ===========  ==========
Figure            Placed       Tree built
================  ===========  ==========
setup, SS         +12.5 ps     +11.3 ps
hold, FF          not timed    +9.0 ps
cells             29,285       32,572
utilization       45.9%        49.3%
================  ===========  ==========

5. Unchecked
============

The kit's hold delay cells are barred with the other small cells, and the
hold buffers were not tried with them. The clock pin's slew was not measured
here, only in sign-off.
