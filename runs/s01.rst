==========================================
s01: register-file entries and cell counts
==========================================

1. Runs
=======

The tile was synthesized flat with ``RF_ENTRIES`` at 3, 4 and 5, and the top
with the tile and SRAMs as black boxes. Both used Yosys's own ABC script at
the 909 ps target, before the mapping choice of t02. The RTL was the tree of
16:41, which was still being written.

2. Results
==========

The cell counts, taps and ties aside, are listed below.

=====  =============  ========  ===========  =====  ======
Level  ``RF_ENTRIES``  Cells     Area (um2)   SLVT   Flops
=====  =============  ========  ===========  =====  ======
tile   3              27,476    3,672.6      8.5%   3,437
tile   4              27,826    3,757.0      8.6%   3,657
tile   5              28,525    3,869.6      8.2%   3,889
top    4              26,571    3,649.4      7.4%   5,276
=====  =============  ========  ===========  =====  ======

An entry costs 230 flops and about 350 to 700 cells, so four entries lie nearest the
planned 28,000, and ``RF_ENTRIES`` is set to 4. The latency test (l01) later
measured a credit loop of at most 10 cycles, so three entries would also hold
throughput. Four stay, as the count nearest the plan, and the spare cycles
are the reserve for broadcast repeater stages. With the
delay-driven mapping of t02 every count rises by about 15%
(29,715 cells for the tile at four entries on the RTL of 17:40), which
leaves four entries the only value that holds throughput.

The top came to 26,571 cells against the planned 14,000 and the 28,000
ceiling of the specification. Its mapping took 363 s of the 395 s run.

3. Unchecked
============

Cells per entry were not split into storage and read multiplexers, and
the 3- and 5-entry netlists were not placed.
