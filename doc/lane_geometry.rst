Lane footprint and window output
================================

Two units of ``rfs_lane`` handle the geometry of a window. The footprint (``rfs_footprint``)
turns each lane job into one window descriptor per 8x8 subblock. The window output
(``rfs_window_out``) holds three window buffers and streams a complete window as a header
beat and 15 row beats, replicating edge samples where the window reaches past the plane.
Both follow the block warp process of the AV1 Bitstream & Decoding Process Specification,
section 7.11.3.5, and use the lane job, descriptor and header formats of ``rfs_pkg``.

Footprint
---------

.. list-table:: Ports of ``rfs_footprint``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - opens the clock gates in scan shift
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 320
     - ``lane_job_t``, with ``job_ready`` from a register and high while a job slot is free
   * - ``desc_valid``, ``desc_ready``, ``desc``
     - out, in, out
     - 1, 1, 211
     - ``desc_t``, with ``desc_valid`` and ``desc`` from registers
   * - ``idle``
     - out
     - 1
     - no job in a slot and no descriptor in the pipeline

A job waits in one of two job slots from its acceptance until the walker has issued its
last descriptor. While a job sits in its slot, a three-cycle setup projects subblock (0, 0):

#. the source position (x + 4) << subX and (y + 4) << subY is registered from the port,
#. each of the four matrix products mat[2..5] times a source position is formed as two
   registered halves, the 18-bit term times source bits [7:0] and times bits [14:8],
#. the halves and mat[0] (or mat[1]) are summed into the slot's start position.

The start position is dstX less 7 << (16 + subX). The subtraction leaves sx4 as it is and
lowers ix4 by 7, so the bits above 16 + subX give the first window column ix4 - 7 with no
adder after the walker. The same holds for dstY.

The walker keeps the position of the current subblock and of the first subblock in its row.
A step to the next column adds mat[2] << (3 + subX) to dstX and mat[4] << (3 + subX) to dstY.
A step to the next row adds mat[3] << (3 + subY) and mat[5] << (3 + subY) to the row start.
The sums are exact integers, so every subblock gets the same dstX and dstY as the direct
products. The terms mat[2..5] lie in [-2^17, 2^17 - 1], a source position is below 2^15 (x up
to 8191 plus 60, doubled for chroma) and mat[0] has 32 bits, so every dstX lies strictly
between -2^34 and 2^34. The 36-bit positions hold them, and ix4 fits in 20 bits.

.. list-table:: Descriptor pipeline
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle before it
   * - walker
     - positions, subblock row and column
     - load from a slot, or one column or row step
   * - R1
     - header fields, sx4, sy4, base, stride, lastX, lastY
     - ix4 - 7 and iy4 - 7 by a shift, clamped first and last sample of each axis, kept as
       tiles
   * - R2
     - tx0, ty0, tile counts, ox, hx, oy, hy, ty0 * stride
     - the offsets and last buffer columns and rows with their saturation, the 11 x 12
       product
   * - out
     - ``desc``
     - tile0 = base + ty0 * stride + tx0 modulo 2^34, zeroing for an invalid job

Every stage holds while the output register is full and ``desc_ready`` is low. The stages
share one clock gate, so ``desc_ready`` reaches clock-gate enables and control flags but no
data enable.

The walker issues one descriptor per cycle within a job. When it issues the last descriptor
of a job whose successor has finished its setup, it loads the successor in the same cycle,
so there is no gap at the job boundary. A job accepted in cycle c gives its first descriptor
on ``desc`` in cycle c + 7. A job of one subblock holds its slot for 5 cycles, so a stream of
8x8 jobs gets a descriptor every 2.5 cycles.

An invalid job gives one descriptor with ``invalid``, ``first`` and ``last`` set, subblock 0,
and only its tag, plane and reference. Every other field is 0, so it names no tiles
(``ntx_m1`` = ``nty_m1`` = 0, ``tile0`` = 0).

Output geometry
~~~~~~~~~~~~~~~

Buffer column u holds plane column 8 tx0 + u, and output sample k reads buffer column
ux(k) = min(max(k + ox, 0), hx) with ox = ix4 - 7 - 8 tx0 saturated to [-15, 23] and
hx = min(lastX - 8 tx0, 23). We show that 8 tx0 + ux(k) is Clip3(0, lastX, ix4 - 7 + k) for
every k from 0 to 14. Let a = ix4 - 7 and L = lastX, so that tx0 = Clip3(0, L, a) >> 3.

* Inside the plane (a at least 0 and a + 14 at most L), ox = a mod 8 is not saturated,
  k + ox is at most 21 and L - 8 tx0 is at least ox + 14, so ux(k) = k + ox.
* At the left edge (a below 0), tx0 = 0. For a from -15 to -1, ox = a and k + a is at most
  13, below 23, so the limit hx = min(L, 23) acts as L. For a below -15, every sample reads
  column 0, and ox = -15 makes k + ox negative for every k.
* At the right edge (a from 0 to L, a + 14 beyond L), ox = a mod 8 and L - 8 tx0 is below
  ox + 14, at most 21, so hx = L - 8 tx0 and the limit at hx is the limit at L.
* Beyond the right edge (a above L), tx0 = L >> 3 and hx = L mod 8, at most 7. The true
  offset a - 8 tx0 exceeds hx, and so does the saturated value 23, so every sample reads
  buffer column hx, which is plane column L.
* In a plane narrower than a window (a below 0 and a + 14 beyond L), the left-edge case
  holds and L is below 14, so hx = L.

Rows work the same way with tiles 4 rows high, 20 buffer rows, oy saturated to [-15, 19] and
hy = min(lastY - 4 ty0, 19). Inside the plane oy = b mod 4 (b = iy4 - 7) and k + oy is at
most 17, at the bottom edge hy = lastY - 4 ty0, and beyond it hy = lastY mod 4, below 19.
A corner combines one case of each axis, since the axes are independent.

The largest buffer column read is Clip3(0, L, a + 14) - 8 tx0, whose tile column is
tx1 - tx0 = ``ntx_m1``, so no sample is read from a slot outside the tile rectangle. The same
holds for rows and ``nty_m1``. A span of 15 samples covers at most 3 tiles of 8 columns and 5
tiles of 4 rows, so ``ntx_m1`` is at most 2 and ``nty_m1`` at most 4, and the 6-bit offsets
and 5-bit limits of ``desc_t`` hold every case.

Window output
-------------

.. list-table:: Ports of ``rfs_window_out``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - opens the clock gates in scan shift
   * - ``wr_enable``, ``wr_slot``, ``wr_data``
     - in
     - 3, 3 x 4, 320
     - ``wr_slot`` is ``logic [2:0][3:0]`` with slot 3m + k of buffer b in ``wr_slot[b]``,
       and sample (x, y) of the tile is at ``wr_data[10(8y + x) +: 10]``
   * - ``start_valid``, ``start_ready``
     - in, out
     - 1, 1
     - ``start_ready`` from a register
   * - ``start_buffer``, ``start_desc``, ``start_error``
     - in
     - 2, 211, 1
     - buffer, ``desc_t`` and ERROR flag of the window to stream
   * - ``buffer_free``
     - out
     - 3
     - one-cycle pulse per buffer, from a register
   * - ``win_valid``, ``win_ready``, ``win_data``
     - out, in, out
     - 1, 1, 160
     - ``win_valid`` and ``win_data`` from registers, held while ``win_ready`` is low
   * - ``idle``
     - out
     - 1
     - no beat waiting, in the pipeline or in the output registers

Each buffer holds 15 slots of 320 bits in flip-flops. Every slot has its own clock gate,
enabled by ``wr_enable[b]`` and a match of ``wr_slot[b]``, so a slot takes ``wr_data`` with no
recirculating mux. One write may enter several buffers, each at its own slot. The buffers
have no reset.

The beats of a window pass three registers:

.. list-table:: Beat pipeline
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle before it
   * - sequencer
     - beat count, last flag, one-hot select of 60 buffer rows and the header
     - the header select on a start, and after beat q the select of buffer row
       uy(q) = min(max(q + oy, 0), hy) in the window's buffer
   * - row
     - 240-bit row, 15 column codes
     - one-hot AND-OR over 3 buffers x 20 rows and the header, and the code ux(k) for each
       k (k itself for the header)
   * - output and skid
     - 150 bits each
     - each output sample chosen from 24 row columns by its code

Buffer row u is row u mod 4 of tile row u / 4, and buffer column u is column u mod 8 of tile
column u / 8. The header rides through the row register in bits [127:0] and passes the
column select with the identity codes. Bits [159:150] of ``win_data`` are tied to 0.

A start is accepted when the sequencer is empty or issues the last beat of its window, so
with ``win_ready`` always high one window follows another with no gap, 16 cycles each. The
header of a window accepted in cycle t is on ``win_data`` in cycle t + 3. An invalid
descriptor gives its header beat alone, uses no buffer and gives no ``buffer_free`` pulse.

The output register has a skid register beside it. The pipeline stalls only while the skid
register is full, which is a registered flag, so ``win_ready`` reaches the two clock gates of
the output and skid registers and two valid flags, and nothing else.

Buffer use
~~~~~~~~~~

For a window accepted in cycle t, row 0 is read from its buffer in cycle t + 2 and row 14 in
cycle t + 16 when the output never stalls. Every slot of the window must therefore be written
no later than the cycle after the start is accepted. ``buffer_free[b]`` is high in the cycle
after the last row read from buffer b has been registered, so buffer b may be written from
the cycle in which the pulse is high. Without stalls a buffer is held for 17 cycles from the
start to the pulse.

``start_ready`` is low during reset and in the first cycle after it. As the reset is
synchronous, ``start_ready``, ``win_valid`` and ``job_ready`` still show their earlier values
in the first cycle with ``rst_n`` low, and a transfer in that cycle is dropped.

Trial synthesis
---------------

Each unit was synthesized alone at its commit (d93e923 for the footprint, e64f27c for the
window output) at SS, 0.63 V, 100 C, with the LVT and SLVT libraries, the RVT clock gate of
the wrapper, a 952 ps clock with 30 ps uncertainty, 200 ps on every port (500 ps on
``win_ready``, ``win_valid`` and ``win_data``) and registers kept.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rfs_footprint``
     - ``rfs_window_out``
   * - Cells
     - 7,620
     - 28,862
   * - Flip-flops
     - 1,706
     - 15,231
   * - Clock gates
     - 6
     - 49
   * - Area
     - 1,058 um2
     - 5,628 um2
   * - Worst path, layout estimate
     - ty0 * stride into R2, 3 ps slack
     - skid flag through the beat issue into the sequencer select, 4 ps slack
   * - Worst slack before buffering, ideal wires
     - -76 ps, into a half product, on unbuffered select nets
     - -95 ps, into the sequencer select, on the unbuffered stall net
   * - At an 860 ps clock
     - met, 7,770 cells
     - met, 28,938 cells

Synthesis spends spare time on area, so the small slack at 952 ps reflects area recovery
rather than logic depth. Both units also meet at 860 ps, for 2% and 0.3% more cells. In the
window output 14,400 of the flip-flops are the buffers, and most of the 13,600 logic cells
are the row select, which has one AND term for each of the 14,518 bits that can reach the
row register. The column select has 3,600 terms.
