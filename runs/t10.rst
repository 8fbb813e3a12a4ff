=================================================
t10: tile rerouted with slew and setup margins
=================================================

1. Run
======

The RTL of 2038589 and the tile flow of t09, rebuilt from the clock tree
(``make handoff-tile THREADS=7``). Two settings of the global route stage
changed, both for the misses of t09 after extraction: slew and load are
repaired with margins of 25% and 20%, and setup with 15 ps in hand instead
of 5 ps, because the extracted wires read about 12 ps slower than the
global-route estimate. The clock tree stage gave exactly the figures of t09.

=========  ========  ==============================================
Stage      Time      Result
=========  ========  ==============================================
cts        195 s     +9.9 ps SS, hold +8.2 ps FF, 32,604 cells
grt        635 s     +1.0 ps SS, hold +10.0 ps FF, overflow 0
route      3506 s    0 violations after 7 iterations
final      about 60 s  +11.6 ps SS, hold +3.4 ps FF (extracted)
=========  ========  ==============================================

2. Repair at global route
=========================

With the margins, repair at global route found the enable's leaf nets and
split them::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 8 nets.

Setup repair did not reach its 15 ps target. It stopped at +1.0 ps on the
register-file read into the evaluator (``u_read_evaluator.select[1]`` to
``u_evaluator.b_pixel[54]``), which is the worst path of the routed tile as
well. Once extracted, that path reads +11.6 ps, so the global-route estimate
was pessimistic for it by about 10 ps, where it had been optimistic by 12 ps
for the enable's long nets in t09.

3. Results
==========

The table compares the extracted figures of the two runs.

=========================  ==========  ==========
Figure                     t09         t10
=========================  ==========  ==========
setup slack SS             -7.8 ps     +11.6 ps
hold slack FF              +6.0 ps     +3.4 ps
cells, fill and taps aside 32,705      32,745
utilization                49.8%       49.9%
SLVT cells                 13.1%       13.1%
router violations          0           0
=========================  ==========  ==========

The path from ``scan_en`` to the clock gate's test enable is no longer among
the twenty worst. Hold at FF is 3.4 ps, which is less than the 4 to 6 ps
that flat timing of a block has been seen to lose at its top. The top has
not been timed flat over this tile yet.

4. Not done
===========

An ECO stage for the last violations was written and tried on the t09
database, but its incremental detailed route of 459 nets reported several
hundred thousand violations in its first iteration and was stopped. It is
not part of the flow. Detailed routing is still most of the run (58
minutes of 74).
