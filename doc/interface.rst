======================
Riberry-RAST interface
======================

1 Top level
===========

The top (``rast_top``) takes triangles on one valid/ready link, returns stamps
on eight valid/ready streams and is configured through a 32-bit AHB-Lite
slave. The link and the streams run on ``core_clk``, and the slave runs on
``fabric_clk``. Table 1 lists the ports. Stream i of a packed port of w bits
per stream occupies bits [i w + w - 1 : i w]. The Reset column gives the value
of an output while its clock domain is in reset.

.. table:: Table 1. Ports of rast_top

   ====================  ===  =====  ============  =========  ==========================================
   Port                  Dir  Width  Clock         Reset      Meaning
   ====================  ===  =====  ============  =========  ==========================================
   ``core_clk``          in   1                               core clock, 909 ps
   ``fabric_clk``        in   1                               AHB-Lite clock, 2.5 ns
   ``core_rst_n``        in   1      async                    core reset, active low
   ``fabric_rst_n``      in   1      fabric_clk               AHB-Lite HRESETn, active low
   ``tri_valid``         in   1      core_clk                 a triangle is offered
   ``tri_ready``         out  1      core_clk      0          the block can take a triangle
   ``tri_x0``            in   16     core_clk                 vertex 0 x, unsigned 12.4
   ``tri_y0``            in   16     core_clk                 vertex 0 y
   ``tri_x1``            in   16     core_clk                 vertex 1 x
   ``tri_y1``            in   16     core_clk                 vertex 1 y
   ``tri_x2``            in   16     core_clk                 vertex 2 x
   ``tri_y2``            in   16     core_clk                 vertex 2 y
   ``tri_tag``           in   10     core_clk                 tag, copied into each stamp
   ``tri_view_mask``     in   4      core_clk                 bit v requests view v
   ``ahb_hsel``          in   1      fabric_clk               HSEL
   ``ahb_haddr``         in   12     fabric_clk               HADDR[11:0]
   ``ahb_htrans``        in   2      fabric_clk               HTRANS
   ``ahb_hwrite``        in   1      fabric_clk               HWRITE
   ``ahb_hsize``         in   3      fabric_clk               HSIZE
   ``ahb_hwdata``        in   32     fabric_clk               HWDATA
   ``ahb_hready``        in   1      fabric_clk               HREADY of the bus
   ``ahb_hrdata``        out  32     fabric_clk    0          HRDATA
   ``ahb_hreadyout``     out  1      fabric_clk    1          HREADYOUT
   ``ahb_hresp``         out  1      fabric_clk    0          HRESP, 1 for ERROR
   ``stamp_valid``       out  8      core_clk      0          stream i holds a stamp
   ``stamp_ready``       in   8      core_clk                 stream i can take a stamp
   ``stamp_mask``        out  128    core_clk      undefined  coverage mask, 16 per stream
   ``stamp_x``           out  80     core_clk      undefined  stamp column, 10 per stream
   ``stamp_y``           out  80     core_clk      undefined  stamp row, 10 per stream
   ``stamp_tag``         out  80     core_clk      undefined  tag, 10 per stream
   ``stamp_layer``       out  16     core_clk      undefined  layer (view), 2 per stream
   ``scan_en``           in   1                               1 in ``shift`` mode, 0 in ``func``
   ``scan_in``           in   10     per chain                chain inputs
   ``scan_out``          out  10     per chain     0          chain outputs, 0 in the RTL
   ====================  ===  =====  ============  =========  ==========================================

The fields of a stamp are laid out in the specification, Section 5.4, and the
scan chains in Section 8.3.

2 Triangle link
===============

A triangle is transferred at each rising edge of ``core_clk`` at which
``tri_valid`` and ``tri_ready`` are both high. ``tri_ready`` comes from a
flip-flop ANDed with the core reset, and it does not depend on ``tri_valid``.
It is low while the core is in reset, while a commit holds the link, and when
the triangle buffer could not take one more triangle (specification, Section
6.1). It can fall and rise again at any edge. The block does not require
``tri_valid`` to stay high until a transfer, and a triangle withdrawn before
its transfer is not taken.

Any value of the ``tri_*`` fields is legal. Bits of ``tri_view_mask`` for views
beyond the configured count are ignored. A triangle that is culled produces no
stamps, and the front end gets no notice of the culling. The stamps of a
triangle follow the stamps of each earlier triangle in each stream.

3 Stamp streams
===============

Stream i carries the stamps of tile i. A stamp is transferred at each rising
edge of ``core_clk`` at which ``stamp_valid[i]`` and ``stamp_ready[i]`` are
both high. ``stamp_valid`` and the stamp fields come from flip-flops, and
``stamp_valid[i]`` does not depend on ``stamp_ready[i]``. Once
``stamp_valid[i]`` is high, it stays high with stable fields until the
transfer. The one exception is a core reset, which drops ``stamp_valid`` at
once and discards the stamp. The fields are undefined while ``stamp_valid[i]``
is low.

``stamp_ready[i]`` can stay low for any number of cycles, and no stamp is
dropped. While it is held high, the stream sustains one stamp per cycle. The
layer of a stamp is the view of tile i under the configuration that was
active when its triangle was set up.

4 AHB-Lite slave
================

The slave follows the AMBA 3 AHB-Lite Protocol Specification, without HPROT,
HBURST or HMASTLOCK. Bursts are taken as single transfers. A transfer is
taken at a rising edge of ``fabric_clk`` at which ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. Its data phase
is the following cycle, or the following two cycles for an ERROR response.
IDLE and BUSY transfers get a zero-wait OKAY.

An OKAY response has zero wait states, with ``ahb_hreadyout`` high and
``ahb_hresp`` low. A write takes effect at the end of its data phase with the
value on ``ahb_hwdata``. A read drives ``ahb_hrdata`` during its data phase,
and the value includes each write whose data phase ended earlier. A read
directly after a write to the same register therefore returns the new value.
``ahb_hrdata`` reads 0 outside the data phase of an OKAY read.

An ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is low and
``ahb_hresp`` is high. In the second, both are high. A transfer whose address
phase is presented in the second cycle is taken as usual. Table 2 lists the
responses, and a transfer that matches any ERROR row gets ERROR.

.. table:: Table 2. Responses

   +----------------------------------------------------+----------+----------------------+
   | Transfer                                           | Response | Effect               |
   +====================================================+==========+======================+
   | read or write of a mapped register with            | OKAY     | as given in Table 3  |
   | ``ahb_hsize`` = 3'b010                             |          |                      |
   +----------------------------------------------------+----------+----------------------+
   | read of COMMIT                                     | OKAY     | reads 0              |
   +----------------------------------------------------+----------+----------------------+
   | ``ahb_haddr[1:0]`` not 0                           | ERROR    | none                 |
   +----------------------------------------------------+----------+----------------------+
   | ``ahb_hsize`` other than 3'b010                    | ERROR    | none                 |
   +----------------------------------------------------+----------+----------------------+
   | address from 0x020 to 0xFFC                        | ERROR    | none                 |
   +----------------------------------------------------+----------+----------------------+
   | write to STATUS                                    | ERROR    | none                 |
   +----------------------------------------------------+----------+----------------------+
   | write to COMMIT whose address phase is sampled     | ERROR    | none                 |
   | while PENDING is 1 or while an earlier COMMIT is   |          |                      |
   | in its data phase                                  |          |                      |
   +----------------------------------------------------+----------+----------------------+

5 Registers
===========

All registers are 32 bits wide at word addresses. Table 3 gives the map.
Unused bits read 0, and writes to them are ignored. The staging registers
(CONTROL, VIEW_SCALE and VIEW0 to VIEW3) read back the staging value. The
active configuration cannot be read, and it changes only through a commit or
a core reset (specification, Section 8.4).

.. table:: Table 3. Register map

   ======  ==========  ======  ==========  ===========================================
   Offset  Register    Access  Reset       Fields
   ======  ==========  ======  ==========  ===========================================
   0x000   CONTROL     RW      0x00000001  [1:0] VIEWS, view count less 1 (0 to 3).
                                           [5:4] CULL, 0 none, 1 back-facing,
                                           2 front-facing, 3 both.
   0x004   VIEW_SCALE  RW      0x00000000  [1:0] K0, [3:2] K1, [5:4] K2, [7:6] K3,
                                           scale code of view 0 to 3, 0 full, 1 half,
                                           2 quarter. A field written 3 stores 2.
   0x008   VIEW0       RW      0x00000000  [15:0] OX, [31:16] OY, offset of view 0
                                           in signed 12.4
   0x00C   VIEW1       RW      0x00000000  as VIEW0, for view 1
   0x010   VIEW2       RW      0x00000000  as VIEW0, for view 2
   0x014   VIEW3       RW      0x00000000  as VIEW0, for view 3
   0x018   COMMIT      W       none        A write with an OKAY response starts a
                                           commit. The write data are ignored.
   0x01C   STATUS      R       see below   [0] PENDING, [1] CORE_RESET, [2] CORE_IDLE,
                                           [3] DRAINED
   ======  ==========  ======  ==========  ===========================================

STATUS.PENDING is 1 while the commit request is high, while a COMMIT holds
back its request after a fabric reset, or while the synchronized acknowledge
is high. It reads 1 from the first read whose data phase follows the data
phase of an accepted COMMIT until the handshake has ended. After a fabric
reset it reads 0, except for a few cycles when the reset cut off a commit and
the late acknowledge of that commit passes through (specification, Section
8.5). STATUS.CORE_RESET is 1 while the core reset synchronizer holds the core
in reset. STATUS.CORE_IDLE is 1 when the link register, setup, the buffer and
dispatch hold no triangle, all entry credits have returned and each tile is
idle, which is the condition that a commit waits for. Stamps can still wait
in the queues and stream outputs. STATUS.DRAINED is 1 when, beyond the
CORE_IDLE condition, no stamp is left in the block. It covers every register
that a stamp passes from a tile's output into its queue, the eight stamp
queues with their read stages, and the prefetch FIFO and output register of
each of the eight streams. DRAINED is present from release 1.1, and earlier
releases read bit 3 as 0.

In the core, DRAINED falls at the ``core_clk`` edge that transfers a
triangle. It rises one ``core_clk`` cycle after the edge that transfers the
last stamp, or together with CORE_IDLE when the core empties later, for
example while a tile still walks blocks without stamps. A core reset clears
CORE_IDLE and DRAINED at the fifth ``core_clk`` edge with ``core_rst_n`` low.
After the release both rise at the sixth edge with ``core_rst_n`` high, which
is the first edge with ``tri_ready`` high when no commit is pending (Table 4),
unless a triangle is transferred at that edge.

CORE_RESET, CORE_IDLE and DRAINED reach the fabric through separate two-flop
synchronizers. A change of one of them in the core shows in every read whose
address phase is sampled two ``fabric_clk`` cycles or more after the
``core_clk`` edge of the change, and an earlier read can return the old or
the new value. Because DRAINED and CORE_IDLE cross on separate
synchronizers, the read data show DRAINED only together with CORE_IDLE, so
no read returns DRAINED at 1 with CORE_IDLE at 0. Table 4 gives the
resulting lags from the ports. DRAINED at 1 means that the block held no
triangle and no stamp at a ``core_clk`` edge within that lag. It stays 1 only
while no triangle is transferred, so software stops the front end before it
relies on it. A read within the lag of a triangle transfer or of the last
stamp transfer can return either value. CORE_IDLE and DRAINED are
meaningful only while CORE_RESET reads 0.

A fabric reset changes none of the three bits and none of their
synchronizers. The read whose address phase is sampled at the first
``fabric_clk`` edge with ``fabric_rst_n`` high therefore returns them with
the usual lag. Bits 1 to 3 are defined in reads sampled long enough after
``core_rst_n`` falls (Table 4), also at power-up, when the synchronizers
start with unknown values. After a core reset that long, the first read
whose address phase is sampled after ``core_rst_n`` rises returns
CORE_RESET at 1 and CORE_IDLE and DRAINED at 0.

6 Resets and first access
=========================

``core_rst_n`` can be asserted and released at any time, asynchronously to
both clocks, and must stay low for at least 3 ``core_clk`` cycles.
``fabric_rst_n`` is asserted and released synchronously to ``fabric_clk`` and
is low for at least one ``fabric_clk`` edge. Both clocks run during a reset.
Both resets are asserted at power-up, and they can be released in either
order. After that, either reset can be asserted alone or with the other. What
each reset clears is given in the specification, Section 8.2, and its effect
on a commit in Table 15 there. No port accepts a transfer while the logic
behind it is in reset.

Every port changes only just after a rising edge of its own clock, during a
reset as at any other time. ``tri_ready`` and ``stamp_valid`` fall just after
the second rising ``core_clk`` edge at which ``core_rst_n`` is low, and stay
low until the core leaves reset. Transfers at those two edges still take
place. When ``core_rst_n`` falls within the setup window of an edge, the ports
can fall one edge later, and ``stamp_valid`` can differ from ``tri_ready`` by
an edge. The triangles taken then and every triangle and stamp inside the
block are lost, and the streams restart empty. The AHB slave keeps working.

During a fabric reset ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, no
transfer is taken, and a write whose data phase ends at an edge with
``fabric_rst_n`` low has no effect. The link and the streams keep working.

After a fabric reset, the transfer whose address phase is sampled at the first
``fabric_clk`` edge with ``fabric_rst_n`` high is taken. A COMMIT taken then
completes, with its request held back for the first seven cycles
(specification, Section 8.5), unless PENDING reads 1 from the late acknowledge
of a commit that the reset cut, when it gets ERROR (Table 2). After a core
reset, ``tri_ready`` rises a fixed number of cycles after the release when no
commit is pending, and a triangle offered from the first cycle after the
release is transferred at the first edge with ``tri_ready`` high. When a
commit is pending at the release, ``tri_ready`` stays low until the commit has
been applied.

The RTL fixes the cycle counts of Table 4. Their values were measured by the
core reset run and the commits run of the testbench. The commit counts are
taken on an idle block, and the PENDING count moves by a cycle with the
phase of the two clocks. The testbench checks the ``tri_ready`` count of a
COMMIT on the idle commits that start the configurations of its runs and on
the timed idle commit of the commits run. The STATUS lags are bounds
over every phase of the two clocks, derived from the synchronizers and
checked by the random, core reset and fabric reset runs.

.. table:: Table 4. Cycle counts

   +--------------------------------------------------+------------+------------------------+
   | Count                                            | Unit       | Value                  |
   +==================================================+============+========================+
   | ``core_clk`` edges with ``core_rst_n`` low at    | core_clk   | 2                      |
   | which ``tri_ready`` and ``stamp_valid`` can      |            |                        |
   | still be high                                    |            |                        |
   +--------------------------------------------------+------------+------------------------+
   | first ``core_clk`` edge with ``core_rst_n`` high | core_clk   | 5                      |
   | to the first edge with ``tri_ready`` high, no    |            |                        |
   | commit pending                                   |            |                        |
   +--------------------------------------------------+------------+------------------------+
   | ``tri_ready`` low for a COMMIT                   | core_clk   | 4                      |
   +--------------------------------------------------+------------+------------------------+
   | end of the COMMIT data phase to the address      | fabric_clk | 7 or 8                 |
   | phase of the first read of STATUS with PENDING   |            |                        |
   | at 0                                             |            |                        |
   +--------------------------------------------------+------------+------------------------+
   | edge that transfers the last stamp, core idle,   | ns         | 5.91, one ``core_clk`` |
   | to the address phase of the first read that must |            | and two ``fabric_clk`` |
   | return DRAINED at 1                              |            | cycles                 |
   +--------------------------------------------------+------------+------------------------+
   | edge that transfers a triangle to the address    | ns         | 5.0, two               |
   | phase of the first read that must return         |            | ``fabric_clk`` cycles  |
   | DRAINED at 0                                     |            |                        |
   +--------------------------------------------------+------------+------------------------+
   | ``core_rst_n`` falling to the address phase of   | ns         | 10.5                   |
   | the first read with STATUS bits 1 to 3 defined   |            |                        |
   +--------------------------------------------------+------------+------------------------+

7 Tile
======

The tile (``rast_tile``) takes triangles on a broadcast without back pressure
and returns stamps to its queue in the top without back pressure. Both
directions are governed by credits. All ports are on ``core_clk``. Table 5
lists them, and the Reset column gives the output values while
``core_rst_n`` is low.

.. table:: Table 5. Ports of rast_tile

   ==================  ===  =====  =========  ===============================================
   Port                Dir  Width  Reset      Meaning
   ==================  ===  =====  =========  ===============================================
   ``core_clk``        in   1                 core clock
   ``core_rst_n``      in   1                 synchronous reset, active low, from the reset
                                              pipeline of the top
   ``bc_valid``        in   1                 a triangle for this tile on ``bc_data``
   ``bc_data``         in   247               broadcast word (specification, Section 5.2)
   ``bc_credit``       out  1      0          one pulse per freed register-file entry
   ``bc_idle``         out  1      0          no triangle and no stamp in the tile
   ``cfg_mode``        in   2                 0 one view, 1 two views, 2 three or four views
   ``cfg_slot``        in   3                 slot of the tile in its view
   ``cfg_layer``       in   2                 view of the tile, written into each stamp
   ``cfg_offset_x``    in   16                view offset x, signed 12.4
   ``cfg_offset_y``    in   16                view offset y, signed 12.4
   ``cfg_scale``       in   2                 scale code k, 0 to 2
   ``st_valid``        out  1      0          a stamp for the queue this cycle
   ``st_mask``         out  16     undefined  coverage mask
   ``st_x``            out  10     undefined  stamp column
   ``st_y``            out  10     undefined  stamp row
   ``st_tag``          out  10     undefined  tag
   ``st_layer``        out  2      undefined  layer
   ``st_credit``       in   1                 one pulse per queue entry read by the top
   ``scan_en``         in   1                 scan enable
   ``scan_in``         in   1                 chain input
   ``scan_out``        out  1      0          chain output, 0 in the RTL
   ==================  ===  =====  =========  ===============================================

7.1 Broadcast and entry credits
-------------------------------

The tile takes the triangle on ``bc_data`` at each rising edge at which
``bc_valid`` is high, with no ready signal. The ``bc_*`` inputs are registered
before any logic. After a reset the tile has ``RF_ENTRIES`` free entries, and
the top starts with as many credits for it. The top asserts ``bc_valid`` only
while it holds a credit for the tile, and it takes the credit in the same
cycle. The tile pulses ``bc_credit`` high for one cycle for each entry that it
frees, at most one pulse per cycle. Over time the pulses equal the triangles
received, including triangles that produce no stamps in the tile. ``bc_idle``
is high when the tile holds no triangle and no stamp, counting stamps that
wait for a queue credit. It is registered one edge behind the ingress
register, so it falls at the edge after the one that takes a triangle, and
the entry credit that the top holds for the triangle covers that cycle.
``bc_idle`` rises at most 6 cycles after the later of the tile's last
``bc_credit`` pulse and its last ``st_valid``.

7.2 Stamps and queue credits
----------------------------

The tile writes one stamp into its queue at each rising edge at which
``st_valid`` is high. ``st_valid`` and the ``st_*`` fields come from
flip-flops. After a reset the tile holds 128 queue credits, and each
``st_valid`` takes one. The top pulses ``st_credit`` for one cycle for each
queue entry that it reads out, at most one per cycle, and it returns no more
credits than the tile has used. A stamp is therefore not offered to a full
queue.

7.3 Configuration inputs
------------------------

The ``cfg_*`` inputs are registered in the top from the active configuration.
They change only while ``bc_idle`` is high and the top holds all
``RF_ENTRIES`` credits of the tile, which the commit handshake ensures. Their
values for each tile are given in the specification, Table 4.

7.4 Tile reset
--------------

``core_rst_n`` of the tile is a synchronous reset. It frees all entries, sets
the queue credits to 128 and discards any triangle and stamp. ``bc_idle``,
``bc_credit`` and ``st_valid`` are low from the first edge in reset.
``bc_idle`` rises at the first edge after the release, also when that edge
takes a triangle, and then falls at the next edge.
The top core logic and the tiles leave reset at the same edge, so the top
sends no ``bc_valid`` while a tile is in reset, and no ``st_credit``, because
its queues are empty. A ``bc_valid`` in the first
cycle after the release is taken.

8 Requests that meet
====================

Table 6 gives the outcome wherever two requests can meet on one register or
resource. A staging register is CONTROL, VIEW_SCALE or VIEW0 to VIEW3. The
AHB-Lite port carries one address phase and one data phase per cycle, and a
COMMIT and a staging write can meet only as neighbours on the bus.

.. table:: Table 6. Requests that meet

   +------------------------------------------+----------------------------------------------------+
   | Case                                     | Outcome                                            |
   +==========================================+====================================================+
   | staging write whose data phase ends      | included in the commit, also when its data phase   |
   | before the data phase of a COMMIT        | is the cycle of the COMMIT address phase           |
   +------------------------------------------+----------------------------------------------------+
   | staging write whose address phase is in  | not included, kept in staging for the next commit  |
   | the COMMIT data phase or later           |                                                    |
   +------------------------------------------+----------------------------------------------------+
   | staging write while PENDING is 1         | OKAY, changes the staging register only            |
   +------------------------------------------+----------------------------------------------------+
   | COMMIT while PENDING is 1, including a   | ERROR, no effect                                   |
   | second COMMIT directly after an accepted |                                                    |
   | one                                      |                                                    |
   +------------------------------------------+----------------------------------------------------+
   | read of STATUS during a commit           | PENDING reads 1, CORE_IDLE and DRAINED read the    |
   |                                          | core state                                         |
   +------------------------------------------+----------------------------------------------------+
   | read of STATUS within the lag of a       | DRAINED reads 0 or 1 (Section 5, Table 4)          |
   | triangle transfer or of the last stamp   |                                                    |
   | transfer                                 |                                                    |
   +------------------------------------------+----------------------------------------------------+
   | read of a staging register during a      | the staging value                                  |
   | commit                                   |                                                    |
   +------------------------------------------+----------------------------------------------------+
   | COMMIT during a core reset               | OKAY, applied after the core leaves reset          |
   +------------------------------------------+----------------------------------------------------+
   | core reset during a commit               | specification, Table 15. ``tri_ready`` is low at   |
   |                                          | once and stays low until a surviving commit is     |
   |                                          | applied.                                           |
   +------------------------------------------+----------------------------------------------------+
   | fabric reset during a commit             | specification, Table 15, and Section 5 for PENDING |
   +------------------------------------------+----------------------------------------------------+
   | core reset during a link transfer        | ``tri_ready`` falls at once, and no triangle is    |
   |                                          | transferred at an edge in reset                    |
   +------------------------------------------+----------------------------------------------------+
   | core reset during a stamp transfer       | ``stamp_valid`` falls at once and the stamp is     |
   |                                          | lost                                               |
   +------------------------------------------+----------------------------------------------------+
   | core reset during a broadcast or a stamp | the top core logic and the tiles enter reset at    |
   | write between tile and top               | the same edge, a few cycles after ``core_rst_n``   |
   |                                          | falls. Triangles, stamps and credits in flight are |
   |                                          | discarded, and both sides restart from the reset   |
   |                                          | credit counts.                                     |
   +------------------------------------------+----------------------------------------------------+
   | fabric reset during an AHB transfer      | no effect on the registers, see Section 6          |
   +------------------------------------------+----------------------------------------------------+
   | AHB access while the core is in reset    | served as usual, CORE_RESET reads 1                |
   +------------------------------------------+----------------------------------------------------+
   | link and streams during a fabric reset   | served as usual, active configuration unchanged    |
   +------------------------------------------+----------------------------------------------------+
   | first cycle after each reset             | Section 6                                          |
   +------------------------------------------+----------------------------------------------------+
   | stalled stream against dispatch          | stall spreads to ``tri_ready``, no deadlock, see   |
   |                                          | below                                              |
   +------------------------------------------+----------------------------------------------------+
   | commit during traffic                    | switches between triangles, see below              |
   +------------------------------------------+----------------------------------------------------+
   | commit while a stream is stalled         | completes only after the tile of that stream has   |
   |                                          | placed its stamps in the queue                     |
   +------------------------------------------+----------------------------------------------------+

A stalled stream spreads its stall in a fixed order. The prefetch FIFO fills
and queue reads stop. The queue fills and the top stops returning queue
credits. The tile uses its last credit, its output register holds, and its
evaluator and walker stop. No entry is freed and no entry credit returns.
Dispatch then stalls on the first triangle whose tile mask names that tile,
and triangles for other tiles behind it wait as well. The buffer fills and
``tri_ready`` falls. Stamps already dispatched to other tiles keep flowing.
The block cannot deadlock, because each unit waits only for space that a unit
further downstream frees, and the chain ends at ``stamp_ready``, which the
block does not wait on in turn. A stamp enters a tile output only with a queue
entry reserved, and a triangle enters a tile only with an entry reserved, so
no transfer already made waits for space. Once ``stamp_ready[i]`` rises,
the stream drains and the block resumes.

A commit switches the configuration between two triangles on the link, at a
point fixed by the commit request. The request is set at the ``fabric_clk``
edge that ends the data phase of the accepted COMMIT. A COMMIT accepted within
the first seven cycles after a fabric reset sets it at the seventh edge after
the first edge with ``fabric_rst_n`` high (specification, Section 8.5). The
core samples the request through two flip-flops and holds the link from the
third ``core_clk`` edge after the request is set. Table 7 gives the
configuration of each triangle.

.. table:: Table 7. Configuration of a triangle around a commit

   ===========================================================  ==================
   Triangle transferred                                         Configuration
   ===========================================================  ==================
   at a ``core_clk`` edge before the request is set             old
   at the first, second or third ``core_clk`` edge after it     old
   at a later edge                                              new
   ===========================================================  ==================

``tri_ready`` is low from the fourth edge after the request until the commit is
applied, so no triangle is transferred between the two groups. The rule holds
under back pressure as well. When the buffer is full, ``tri_ready`` is already
low for the buffer at the request and shows no separate low stretch for the
commit, and the last old triangle is the last one transferred up to the third
edge. Because the apply waits until the core is idle, the buffer is empty then
and ``tri_ready`` rises at the edge that applies the commit, unless a core reset
intervenes. The synchronizer can resolve one edge late in silicon, which moves
the hold and the switch point one edge later. Stamps of old triangles that are
still in the queues leave after the switch, ahead of the stamps of new
triangles in the same stream.
