==========================
Riberry-RAST design review
==========================

1 Method
========

The plan was reviewed before any design work. Engineers who had no part in it
were given only the requirements and the plan, and they worked concrete cases
through it step by step. They covered area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the hazards of the design. They recomputed its budgets and
reported only faults that they could show with a failing case. The plan was
then fixed, and the specification gives the fixed design. Later work that
changes the architecture is reviewed in the same way.

2 Findings
==========

Table 1 lists each finding with its failing case, its severity, the fix and
the testbench run or flow run that covers it. All eighteen findings on the
plan of release 1.0 were fixed. DR-19 to DR-29 come from the review of the
STATUS.DRAINED change of release 1.1, made in the same way before its RTL
was written. Cases that showed no fault are listed with the severity none,
and DR-29 is still open.

.. table:: Table 1. Findings

   =====  ==================================================  ========  ============================================  ==================================
   ID     Failing case                                        Severity  Fix                                           Covered by
   =====  ==================================================  ========  ============================================  ==================================
   DR-1   Scaled steps and edge values of three edges took    serious   Steps of edges 0 and 1 are stored unscaled    synthesis report (230 flip-flops
          19, 19 and 38 bits each, 228 bits, and with the               at 17 bits, edge 2 is formed from the zero    per entry), views run at quarter
          tag and a 36-bit box the register-file entry came             sums, and the reader applies the scale as a   scale with extreme offsets
          to 274 bits against 230.                                      shift. The entry is 230 bits.
   DR-2   A 16x16 triangle at pixel (1000, 600) starts at     serious   View adjust forms the edge values at the      placed timing of the tile at SS,
          block (125, 75), and the walker had to multiply               first block with 17x20 products over two      views run and reviewcases run with
          the steps by the block position (six 19x9                     stages, and the walker only adds shifted      boxes far from the view origin
          products) in the cycle after a 230-bit read.                  steps.
   DR-3   The triangle (24, 24), (32, 28), (28, 32) covers    serious   The box leaves out the greatest vertex x      workload run (both figures),
          only block (3, 3), but a box rounded from the                 and y (DR-16), so the triangle names one      reviewcases run with this triangle
          vertices reached block 4 and so bins 0 and 1 in               block, and the model targets tiles alike.
          x and y. All eight tiles took a credit, each saw
          0.39 triangles per cycle, and two views fell to
          about 750 triangles per 1000 cycles.
   DR-4   W1 rewrote the row-start edge values while the      serious   W1 writes only the box, tag and scale at      reviewcases run with boxes of
          evaluator still worked on row 0, and eight stamps             ingress and W0 only the steps and edge        several block rows in one bin,
          were evaluated with the values of row 1.                      values. No field changes while the entry is   bit-exact against the model
                                                                        allocated, and values and positions travel
                                                                        with each block.
   DR-5   Stream 3 stalls with stamp 4 of triangle T in the   serious   An entry is freed only after its last read    random run with stalls on all
          mask stage. The credit of T returned after the                by any port, R2 and R3 read the last stamp    streams
          last R2 read, the next triangle took the same                 together, and the tag and position travel
          entry, and stamp 4 left with the wrong tag.                   with the stamp.
   DR-6   The top sees a transfer only through the            serious   Each stream has a four-entry prefetch FIFO,   workload run, random run with
          registered ``stamp_ready``, and a queue read                  three entries for the round trip and one for  ``stamp_ready`` toggled each cycle
          returns a cycle after its address. A two-entry                the pipeline stage on the run east.
          output slice allowed two reads in three cycles,
          and each tile fell to a triangle every six cycles
          (667 and 333 per 1000 cycles).
   DR-7   With ``fabric_rst_n`` passed through a two-flop     serious   ``fabric_rst_n`` is used directly as the      fabric reset run, with a write and
          synchronizer, a write to VIEW0 in the first cycle             synchronous reset of the fabric domain and    read-back in the first cycle after
          after the release got OKAY but was not stored.                is timed as an AHB input.                     each fabric reset
   DR-8   A second COMMIT 5 ns after the first rewrote the    serious   COMMIT gets ERROR while a commit is pending,  commit run (back-to-back commits,
          holding register while the core sampled it. The               and the core applies a capture only if the    commits in traffic and under back
          core applied a mix of two configurations and one              request still stands three cycles later.      pressure, fabric resets during a
          commit was lost. A fabric reset could do the same.                                                          commit), fabric_reset run (COMMIT
                                                                                                                      after a fabric reset), registers
                                                                                                                      run
   DR-9   Both planned uses of the 5-cycle latency reserve,   serious   With four entries at most one stage may be    workload run at the chosen
          a broadcast repeater and a registered                         added inside the credit loop, and a second    ``RF_ENTRIES``, latency test for
          register-file read, lie inside the 15-cycle                   needs ``RF_ENTRIES`` = 5. The loop length is  the loop length
          credit loop. Together they make 17 cycles, and                stated from simulation.
          four entries then give 941 and 470 triangles per
          1000 cycles.
   DR-10  M6 runs east to west and M7 north to south, so      serious   The broadcast runs as one trunk in the        global-route congestion of the
          only the M6 band carries top wires east over a                spine, the band carries only the stamp        top, floorplan check (band)
          tile. The broadcast and the stamp bus of tile 0               streams of the outer tiles, and M7 is not
          over tile 1 needed 307 wires against about 265                counted for east-west wiring.
          usable tracks.
   DR-11  With feed points every 40 um the drop reaches       serious   The limit is split as 0.5% in the tile and    IR check of each level with the
          about 1.7% at 1.6 W/mm2, and the SRAMs alone                  2.5% at the top, the feed is modelled over    stated sources
          draw about 1.4 W/mm2 over the spine, 12 mW of it              pad-width strap segments, and the buffer
          in the triangle buffer. A 2% share for the top was            macros are spread along the spine.
          used up at the buffer.
   DR-12  ``tri_ready`` came from a flip-flop with a          minor     ``tri_ready`` and ``stamp_valid`` are ANDed   core reset run with the reset
          synchronous reset, and it was still high at the               with the reset synchronizer output, and a     asserted between edges and the
          first edge after ``core_rst_n`` fell, and a                   triangle taken before they fall counts as     link busy, four-state simulation
          triangle transferred then was lost.                           inside the block (DR-18).
   DR-13  The configuration had to be reloaded over the       minor     A core reset returns the active               core reset run, checking
          fabric after a core reset, and the time to                    configuration to its defaults, and a          ``tri_ready`` a fixed count after
          ``tri_ready`` varied and stopped while the fabric             pending commit completes after the core       each core reset with the fabric in
          was in reset.                                                 leaves reset.                                 and out of reset
   DR-14  An outline at 54% of the scan netlist lands at 58   minor     The outline is 54% of 1.16 times the          utilization script on the routed
          to 67% once the cells grow by 8 to 24% through                synthesized area, and the factor is           tile
          routing.                                                      corrected after the first full pass.
   DR-15  Both fakeregfile macros have all signal pins at     minor     Macros stand at R0 or MY with their pins      floorplan check (macro
          x = 0 on a long side and supply stripes on                    facing their logic.                           orientation), sign-off grid and
          horizontal M4. Turned R90, the stripes would run                                                            macro checks
          parallel to the M5 straps and not connect.   
   DR-16  The box formed from coverable canonical pixel       serious   The box is the half-open vertex extent in     views run at half and quarter
          centres missed samples of other views. With the               blocks, cb0 = xmin >> 7 to cb1 = (xmax - 1)   scale with fractional offsets,
          offset (7, 39) in 1/16 pixel, view pixel (120,                >> 7. A sample on the greatest x or y of a    model self-test against a brute
          123) of the triangle (1925, 1945), (1863, 1873),              triangle is never covered, so the box holds   force over the whole view,
          (1905, 1898) samples a point inside the triangle              every covered sample of every view, and an    reviewcases run (the DR-3 triangle
          but outside the widened view block box, and a hole            aligned 8x8 triangle still names one block.   still names one block, and the
          opened between neighbouring triangles at reduced                                                            triangle (7.75, 0), (8.25, 0), (8,
          scale or with a fractional offset.                                                                          8) covers pixels (8, 0) to (8, 7)
                                                                                                                      of a view offset by half a pixel)
   DR-17  With two views the ownership 2 (by mod 2) + (bx     serious   With two views tile t owns bin (bx, by) when  workload run in random, bin-row
          mod 2) gave a bin row only two of the four tiles              (bx + by) mod 4 = t & 3, so four              and bin-column order at two and
          of a view. Aligned 8x8 triangles sent one per bin             neighbouring bins of a row or a column go to  four views (the worst order is the
          along a bin row or a bin column kept two tiles                four different tiles. Setup, the bin search   figure), reviewcases run
          busy and two idle, and two views fell to 570                  and the walker follow the same rule.
          triangles per 1000 cycles in bin-row order.
   DR-18  The core reset synchronizer cleared asynchronously  serious   Both edges of core_rst_n pass two flip-flops  core reset run (reset 0.3 ns and
          and gated tri_ready and stamp_valid directly. A               without an asynchronous clear, and the ports  0.7 ns after an edge, mid-traffic),
          core_rst_n falling 0.3 ns after an edge dropped               fall at the second edge. The synchronizer at  bench check of port changes
          both ports in mid-cycle, inside the input budget              the east edge is a second pair, kept apart    between edges, synthesis count of
          of the front end and of pixel dispatch, which then            from the first in synthesis. A reset lasts    the sync_stage flip-flops
          could not tell whether a transfer took place.                 at least 3 core_clk cycles.
   DR-19  A core reset of an idle block: CORE_RESET falls at  minor     The interface specification gives the edge    core_reset run (reads in every
          the second ``core_clk`` edge with ``core_rst_n``              at which CORE_IDLE and DRAINED rise after a   cycle across the release, traffic
          high, DRAINED rises only at the sixth, and the                core reset and the value of the first read    and drained block)
          plan gave no value for the first read after the               after it.
          reset.
   DR-20  A fabric reset of one edge touches neither the      medium    A fabric reset leaves CORE_RESET, CORE_IDLE   fabric_reset run (first-cycle
          DRAINED register nor its synchronizer, yet the                and DRAINED as they are, and the first read   reads with a stamp held and on a
          plan called STATUS valid only from the third cycle            after it returns them with the usual lag.     drained block)
          after a fabric reset, which left the required
          first-cycle read without a result.
   DR-21  Both resets released together at power-up with      minor     STATUS bits 1 to 3 are defined in reads       four-state simulation (STATUS read
          minimum widths: DRAINED is unknown until the fifth            sampled 10.5 ns or more after ``core_rst_n``  in and after each reset),
          core edge in reset, so a read at the third fabric             falls.                                        core_reset run (both resets in
          edge after the release can return an unknown bit                                                            traffic)
          3, and bits 1 and 2 as well.
   DR-22  Stream 0 held until its queue is full and           none      None needed.                                  stall run (reads in every cycle
          ``tri_ready`` falls: every place a stamp can hold                                                           with the queues full), random run
          is covered by a term of the condition in every                                                              (one stamp held on each stream)
          cycle.
   DR-23  One stamp on a free stream: ``st_valid`` implies a  minor     The condition leaves out ``st_valid`` and     random and fabric_reset runs (held
          tile that is not idle, and a queue holding a stamp            the queue fill count, and the specification   streams, single-stamp sweep)
          with its read stages and FIFO empty implies                   gives the reason.
          ``st_valid`` in the cycle before. Both terms were
          redundant, and their mutants could not be caught
          at the ports.
   DR-24  COMMIT with stamps held in a stream: the commit     none      None needed.                                  commit run (STATUS with a commit
          waits only for CORE_IDLE, and DRAINED follows the                                                           held by a stalled stream)
          stamps, so DRAINED at 1 with PENDING at 1 is a
          true reading.
   DR-25  CORE_IDLE and DRAINED change at one core edge, and  minor     The read data qualify DRAINED with the        check of every STATUS read in
          a fabric edge close to it can resolve their two               synchronized CORE_IDLE.                       every run; not run on a netlist
          synchronizers apart, so one read returned DRAINED                                                           with delays
          at 1 with CORE_IDLE at 0.
   DR-26  The last stamp leaves at edge T and the next        medium    DRAINED holds only while no triangle is       random run (single-stamp sweep,
          triangle is taken at T + 2: DRAINED is 1 for one              offered, and a read within the lag of a       reads checked outside the lags)
          core cycle, and a read catches it with a                      triangle or of the last stamp can return
          probability of about 0.36.                                    either value.
   DR-27  Last stamp out and a triangle in at the same or     none      None needed, the outcome lies within the lag  random run (single-stamp sweep)
          the next edge: DRAINED never rises, because the               that the specification leaves free.
          accept is part of the condition.
   DR-28  The east reset synchronizer can lead the first by   none      None needed, because the condition uses the   core_reset and random runs
          an edge, and slot and credit returns trail the                output register and not ``stamp_valid``.
          last stamp.
   DR-29  The plan kept the DRAINED register off the scan     minor     The register stays off the chains, and the    scan shift simulation of the ECO'd
          chains, against the rule that every core flip-flop            scan section gives the exception, its reason  top through all ten chains
          of the top but the synchronizers is on chain 8.               and its cost in untested faults.

   =====  ==================================================  ========  ============================================  ==================================

3 Figures of the covering runs
==============================

Table 2 gives the figure that each run named as the cover of a serious
finding, or of DR-14 and DR-15, has measured so far. Runs are listed in the
run table of the repository. A cover that has not run yet is marked so.

.. table:: Table 2. Figures of the covering runs

   =====  ==========================================  ==========================================  =========
   ID     Run                                         Figure                                      Bar met
   =====  ==========================================  ==========================================  =========
   DR-2   routed tile t09, extracted, SS              worst setup slack into view adjust +21.2    yes
                                                      ps, into the walker +30.3 ps
   DR-9   workload run, latency test                  1000 and 500 triangles per 1000 cycles      yes
                                                      (worst bin order), credit loop 10 cycles
   DR-10  top global route r02 (routed tile views),   no overflow in r02, m03 and m04c (8,509     yes
          m03 and m04c from a clean clone             in r01 before the stream-output region
                                                      took its logic)
   DR-11  sign-off ir check of the tile m04d          2.97 mV, 0.42% against 0.5%                 yes
   DR-11  sign-off ir check of the routed top m04h    1.56% on VDD and 1.42% on VSS against       yes
                                                      2.5%, with M8 at 0.6 um every 4 um, at the
                                                      typical-only SRAM views (estimate)
   DR-14  utilization of the routed tile m04a         53.7% against 54% within half a point,      yes
          (outline from m02's measured growth)        from 8.4% growth; m02 had 50.1%
   DR-15  top floorplan p04, sign-off m04h            twelve SRAMs at R0 or MY, pins facing       yes
                                                      their logic; sign-off grid and macro
                                                      checks pass on the routed top
   =====  ==========================================  ==========================================  =========
