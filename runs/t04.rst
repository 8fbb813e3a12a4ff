==============================
t04: M6 band one track short
==============================

1. Cause
========

The first full tile with the delay mapping and the 0.408 um M5 straps
placed with 5.2 ps of setup slack, and its floorplan check failed::

    FAIL  band_blockage  407 of 1223 M6 tracks from 52.208 um

The floorplan counted the M6 tracks from the die height, the kit's offset
and pitch (1224), while make_tracks laid 1223. The band then held 407
tracks, one short of a third.

2. Fix
======

The floorplan now reads the M6 track grid that make_tracks laid, takes the
northern third of those tracks rounded up, and puts the blockage's edge half
a pitch below the lowest of them. The same netlist was placed again (t04b).

The two runs are compared below.

=============  ==================  ==================
Figure         t04                 t04b
=============  ==================  ==================
band           52.208 um, 407      52.144 um, 408
               of 1223 tracks      of 1223 tracks
worst slack    5.2 ps              5.2 ps
placed cells   29,354              29,354
=============  ==================  ==================

The floorplan check passed on the next tile (t06) and rejected the copy
with ``bc_valid`` moved to the south edge::

    FAIL  pin_sides  346 pins, misplaced: bc_valid at (10.044, 0.000) on M5

3. Unchecked
============

The check was not run on t04b itself, because the RTL changed before the
next make.
