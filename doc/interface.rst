Sapajou-RFS interface specification
===================================

Sapajou-RFS fetches the reference samples that AV1 warped motion needs. A job names one
prediction block, its plane, its reference and its affine model. The unit checks the model,
projects each 8x8 subblock into the reference plane and returns, for every subblock, a 15x15
window of 10-bit samples on one of four window outputs, one row per beat. Reference samples
are read over an AXI4 read master. Software programs the references over APB.

This document specifies what is seen at the ports and registers of the top level
``sapajou_rfs`` and of the hardened partition ``rfs_lane``, fully enough to verify either level
from it. Bit fields are ``[msb:lsb]``. Reserved input bits are ignored and reserved output bits
are 0. Signed values are two's complement. A *tile address* is a byte address divided by 64.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 952 ps in functional mode. The AXI port and every lane run on it.
   * - ``rst_n``
     - Core reset, asynchronous, active low. Also the AXI port's ARESETn.
   * - ``pclk``
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, asynchronous, active low.

Both resets assert at once and release on their own clock. While the core reset is low, and
until its synchronizer releases, ``job_ready``, every ``winN_valid``, ``m_axi_arvalid`` and
``m_axi_rready`` are low, so no transfer is accepted or offered.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Clears
     - Other side sees
     - Minimum length
   * - ``rst_n`` alone
     - Every core register: reference registers, status, job input, setup, queue, dispatch,
       every lane (jobs, windows, L1 valid bits, miss tables), the L2 (valid bits, miss
       entries, pipeline) and the AXI master. Jobs and windows in flight are dropped and open
       AXI reads are forgotten, so the AXI slave must be reset with it.
     - The APB half goes on. The core performs an access 3 to 5 ``clk`` cycles after the
       ``pclk`` edge that ends its setup phase, once the APB half is idle. An access that it
       performs before ``rst_n`` falls or on the first ``clk`` edge after the fall completes
       normally, and a value it wrote is then cleared by the reset. One performed on a later
       edge while ``rst_n`` is low, or on one of the first three ``clk`` edges after ``rst_n``
       rises, completes with PSLVERR, reads 0 and has no effect. One performed on the fourth
       edge after the rise may complete either way, and later ones complete normally. If
       ``rst_n`` falls within a flop's setup window of a ``clk`` edge, that edge may count as
       the first after the fall or not, so an access performed on the next edge may complete
       either way. An access never completes with a mix of the two outcomes. PREADY is never
       held for the length of the reset.
     - 8 ``clk`` cycles
   * - ``presetn`` alone
     - The APB half of the bridge: PREADY, PSLVERR and the captured read data.
     - The core keeps its registers and goes on. A request raised before ``presetn``
       asserted is still carried out by the core once, and the handshake returns to idle
       without a second access. An access whose setup phase ends after ``presetn`` falls
       raises no request and is not carried out, except that one whose setup phase ends
       within a flop's setup window of the fall may be carried out.
     - 4 ``pclk`` cycles
   * - Both together (power-up)
     - All of the above.
     - Nothing is seen until both have released.
     - Both low together for at least 4 ``pclk`` cycles and 8 ``clk`` cycles.

An APB access or a job may start in the first cycle after a reset has released.

Modes
-----

In ``func`` both clocks run at their functional periods and ``scan_en`` is 0. In ``shift``
``scan_en`` is 1, both clocks run at 100 MHz, every flip-flop except the reset synchronizers
is on a chain and every clock gate is open. A chain holds flip-flops of one clock only.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Width
     - Notes
   * - job
     - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 256
     - valid/ready, format below. ``job_data`` is taken in the cycle in which ``job_valid``
       and ``job_ready`` are both 1, and an offer may change or be withdrawn before that.
   * - windows
     - ``winN_valid``, ``winN_ready``, ``winN_data`` (N = 0 to 3)
     - out, in, out
     - 1, 1, 160
     - valid/ready, one output per lane
   * - AXI read address
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr``, ``m_axi_arid``,
       ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out, in, out, out, out, out, out
     - 1, 1, 40, 6, 8, 3, 2
     -
   * - AXI read data
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rdata``, ``m_axi_rid``,
       ``m_axi_rresp``, ``m_axi_rlast``
     - in, out, in, in, in, in
     - 1, 1, 512, 6, 2, 1
     -
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - in, in, in, in, in, out, out, out
     - 1, 1, 1, 12, 32, 32, 1, 1
     - APB3 slave on ``pclk``
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 21, 21
     - chain 4n+m is lane n's chain m, 16 to 19 core chains, 20 the APB chain

Job format
----------

.. list-table:: ``job_data[255:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - TAG
     - Returned in every window of the job.
   * - [10:8]
     - REF
     - Reference 0 to 6. 7 makes the job invalid.
   * - [12:11]
     - PLANE
     - 0 Y, 1 U, 2 V. 3 makes the job invalid.
   * - [13]
     - LOCAL
     - 1 takes the six parameters from this job, 0 from the reference's registers.
   * - [26:14]
     - X
     - Block position in samples of the plane, unsigned.
   * - [39:27]
     - Y
     - Block position in samples of the plane, unsigned.
   * - [42:40]
     - W8M1
     - Block width / 8 - 1 (8 to 64 samples).
   * - [45:43]
     - H8M1
     - Block height / 8 - 1.
   * - [63:46]
     -
     - Reserved.
   * - [95:64] to [255:224]
     - WM0 to WM5
     - Local warp parameters, 32 bits each, WM0 in [95:64].

A block larger than 64x64 is sent as several jobs, since each subblock's projection depends
only on its own position.

The parameters (local or global) and the reference's geometry are captured when the job is
accepted. A register write therefore affects every job accepted after the write's PREADY and
no job accepted before the core performed the write. A job accepted between the two may see
either value.

A job is **invalid** when any of these holds:

* REF is 7, or PLANE is 3;
* the reference's WIDTH or HEIGHT is 0;
* the plane's stride is below its width in tiles, (lastX >> 3) + 1;
* WM2 to WM5 are not all within [-2^17, 2^17 - 1], or WM2 is not positive;
* the setup shear process gives warpValid = 0.

An invalid job is dispatched like any other. Its lane returns one header beat with INVALID
and LAST set, subblock 0, the shear terms and SX4/SY4 zero, and no rows.

Warp setup
----------

The setup follows the setup shear process of the AV1 Bitstream & Decoding Process
Specification (section 7.11.3.6) with its divisor lookup (section 7.11.3.7), on the
parameters mat[0..5] = WM0..WM5:

* alpha0 = Clip3(-32768, 32767, mat[2] - 2^16), beta0 = Clip3(-32768, 32767, mat[3]);
* divShift and divFactor from resolve_divisor(mat[2]);
* gamma0 = Clip3(-32768, 32767, Round2Signed((mat[4] << 16) * divFactor, divShift));
* delta0 = Clip3(-32768, 32767, mat[5] - Round2Signed(mat[3] * mat[4] * divFactor, divShift) - 2^16);
* each term is Round2Signed(term0, 6) << 6;
* warpValid is 1 when 4|alpha| + 7|beta| < 2^16 and 4|gamma| + 4|delta| < 2^16.

Reference planes
----------------

A plane is stored as tiles in raster order. A tile holds 8x4 samples in 16-bit fields, 64
bytes, and sample (x, y) of the tile is in bits [16(8y + x) + 9 : 16(8y + x)]. The upper six
bits of each field are ignored. Tile (tx, ty) of a plane lies at tile address
base + ty * stride + tx, modulo 2^34, with the stride in tiles. The stride must be at least the
plane's width in tiles, and a job on a plane with a narrower stride is invalid. Planes should not
overlap in memory. If they do, every window still gets correct samples, but a tile that two
planes share can be fetched and cached once for each.

Plane Y uses subX = subY = 0. Planes U and V use the reference's SUBX and SUBY. The last
sample column and row of a plane are lastX = ((WIDTH + subX) >> subX) - 1 and
lastY = ((HEIGHT + subY) >> subY) - 1, with WIDTH and HEIGHT in luma samples.

Projection and window
---------------------

The subblocks of a block are taken in raster order: row i from 0 to H8M1, and within a row
column j from 0 to W8M1. As in the block warp process (section 7.11.3.5):

* srcX = (X + 8j + 4) << subX, srcY = (Y + 8i + 4) << subY;
* dstX = mat[2] * srcX + mat[3] * srcY + mat[0], dstY = mat[4] * srcX + mat[5] * srcY + mat[1];
* x4 = dstX >> subX, y4 = dstY >> subY (arithmetic shifts);
* ix4 = x4 >> 16, sx4 = x4 & 0xFFFF, iy4 = y4 >> 16, sy4 = y4 & 0xFFFF.

Sample k of row r (both 0 to 14) of the window is the plane's sample at column
Clip3(0, lastX, ix4 - 7 + k) and row Clip3(0, lastY, iy4 - 7 + r), so edge samples repeat
where the window reaches past the plane.

Window output
-------------

Each window is 16 beats on ``winN_data[159:0]``: a header, then rows 0 to 14. Windows of one
output leave in job order, and within a job in subblock order. Jobs are sent round-robin to
the lanes that have a free job slot, so which output carries a job depends on timing and the
consumer matches windows to jobs by TAG.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - TAG
     - The job's tag.
   * - [10:8]
     - COL
     - Subblock column j.
   * - [13:11]
     - ROW
     - Subblock row i.
   * - [14]
     - INVALID
     - The job was rejected. No rows follow.
   * - [15]
     - ERROR
     - A tile of this window was read with an AXI error. Its samples read 0.
   * - [16]
     - LAST
     - Last window of the job.
   * - [18:17]
     - PLANE
     - The job's plane.
   * - [21:19]
     - REF
     - The job's reference.
   * - [47:32], [63:48], [79:64], [95:80]
     - ALPHA, BETA, GAMMA, DELTA
     - Shear terms, signed.
   * - [111:96], [127:112]
     - SX4, SY4
     - Fractional position of the subblock's projection.

In row beat r + 1, sample k of row r is in bits [10k + 9 : 10k], and bits [159:150] are 0.
``winN_data`` and ``winN_valid`` are held while ``winN_ready`` is low.

AXI read master
---------------

Each read fetches one tile: ARADDR = tile address x 64, ARLEN 0, ARSIZE 6 (64 bytes), ARBURST
INCR, and ARID is the L2 miss entry (0 to 63). Up to 64 reads are open at once, and the slave
may return them in any order. A beat with RRESP other than OKAY is written into no cache. Its
samples reach only the windows that were waiting for that tile, flagged ERROR, and its address
is kept in ERR_ADDR if it is the first since AXI_ERROR was cleared. A later job on the same
tile reads it again. RREADY may be low while the L2 has no room for a beat.

APB registers
-------------

Addresses are byte offsets on ``apb_paddr[11:0]``, bits [1:0] are ignored, and every
register is 32 bits. Every register resets to 0 with ``rst_n``. An unmapped address reads 0
and completes with PSLVERR, and a write to it has no effect. Writes to read-only fields are
ignored. An access that completes with PSLVERR because of a core reset reads 0.

An access takes three or four ``pclk`` wait states when its setup phase ends at or after the
third ``pclk`` edge after the edge at which the previous access completed, and at or after the
fifth ``pclk`` edge after ``presetn`` rises (the sixth if its synchronizer resolves late). An
access whose setup phase ends earlier takes one more wait state for each ``pclk`` cycle by
which it is early.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52465301
   * - 0x004
     - CTRL
     - WO
     - [0] INVALIDATE: writing 1 starts a drain and invalidate. Reads 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] DRAINING, [1] AXI_ERROR (write 1 to clear), [2] IDLE
   * - 0x00C
     - ERR_ADDR_LO
     - RO
     - Byte address [31:0] of the first failing read ([5:0] read 0)
   * - 0x010
     - ERR_ADDR_HI
     - RO
     - [7:0] byte address [39:32]
   * - 0x020
     - JOB_COUNT
     - RW
     - Jobs accepted at the job input (release 1.1)
   * - 0x024
     - INVALID_COUNT
     - RW
     - Jobs rejected as invalid (release 1.1)
   * - 0x028
     - L2_LOOKUP_COUNT
     - RW
     - Lane miss requests taken by the L2 (release 1.1)
   * - 0x02C
     - L2_MISS_COUNT
     - RW
     - AXI reads issued (release 1.1)
   * - 0x100 + 0x40r + 0x00 to 0x14
     - REFr_WM0 to REFr_WM5
     - RW
     - Global warp parameters of reference r (0 to 6), signed
   * - 0x100 + 0x40r + 0x18
     - REFr_SIZE
     - RW
     - [12:0] WIDTH, [28:16] HEIGHT, luma samples, 0 means unprogrammed
   * - 0x100 + 0x40r + 0x1C
     - REFr_FORMAT
     - RW
     - [0] SUBX, [1] SUBY
   * - 0x100 + 0x40r + 0x20, 0x24
     - REFr_YBASE_LO, REFr_YBASE_HI
     - RW
     - Byte address [31:6] in [31:6] ([5:0] read 0), and [39:32] in [7:0]
   * - 0x100 + 0x40r + 0x28, 0x2C
     - REFr_UBASE_LO, REFr_UBASE_HI
     - RW
     - As for Y
   * - 0x100 + 0x40r + 0x30, 0x34
     - REFr_VBASE_LO, REFr_VBASE_HI
     - RW
     - As for Y
   * - 0x100 + 0x40r + 0x38
     - REFr_STRIDE
     - RW
     - [11:0] luma stride in tiles, [27:16] chroma stride in tiles (U and V)

AXI_ERROR is set by an error beat and stays set until written with 1. ERR_ADDR holds the
first failing address since AXI_ERROR was last clear. Clearing AXI_ERROR leaves ERR_ADDR as
it is until the next error beat. An error beat in the cycle of the clearing write is kept, so
AXI_ERROR reads 1 afterwards with that beat's address. IDLE reads 1 when no job is held
anywhere in the unit and the L2 has no read open; it follows the unit one cycle late.

Event counters
--------------

From release 1.1 the register file holds four 32-bit event counters, so that software can
measure the unit's job rate and the L2's hit rate. Release 1.0 maps none of them, and a read
of 0x020 to 0x02C there completes with PSLVERR.

.. list-table::
   :header-rows: 1

   * - Register
     - Adds 1 for each
     - Delay
   * - JOB_COUNT
     - cycle in which ``job_valid`` and ``job_ready`` are both 1
     - 2 ``clk`` cycles
   * - INVALID_COUNT
     - job that the warp setup rejects (see Job format), once a job, in the cycle in which its
       verdict reaches the job queue
     - 2 ``clk`` cycles
   * - L2_LOOKUP_COUNT
     - lane miss request that the L2's arbiter takes, at most one a cycle
     - 2 ``clk`` cycles
   * - L2_MISS_COUNT
     - cycle in which ``m_axi_arvalid`` and ``m_axi_arready`` are both 1
     - 2 ``clk`` cycles

Each event is registered in the unit that decides it and added in the register file in the
next cycle. So an event in ``clk`` cycle t (the handshake sampled on the edge that ends t) is
in the counter from cycle t + 2 on, and a read that the core performs in cycle c returns every
event up to and including cycle c - 2.

- Every counter resets to 0 with ``rst_n`` and keeps its value through ``presetn``.
- From 0xFFFF_FFFF an event gives 0. No status bit records the wrap.
- A write loads the written value. Software clears a counter by writing 0, or preloads it.
- CTRL.INVALIDATE does not change the counters. Jobs held back while the unit drains are not
  accepted, so they are not counted.
- Each invalid job returns exactly one header beat with INVALID set on one window output, so
  if INVALID_COUNT was last written while the unit was idle, at idle it has counted every
  such header since.
- At idle L2_MISS_COUNT has counted every AR handshake since it was last written. If both
  counters were last written while the unit was idle, at idle L2_LOOKUP_COUNT has counted at
  least as many events since as L2_MISS_COUNT, because every AXI read serves at least one
  lane request. A lane request that hits in the L2 or merges into an open miss is counted by
  L2_LOOKUP_COUNT only.

Invalidate
----------

Writing CTRL.INVALIDATE closes ``job_ready``, which reads 0 from the cycle after the one in
which the core performs the write. The unit then finishes every job it holds, with the cache
contents it has, and DRAINING reads 1.
When every lane and the L2 are idle, every valid bit of every L1 and of the L2 is cleared in
one cycle and ``job_ready`` reopens in the next. Every job accepted after the write's PREADY
therefore sees no line that was cached before the drain ended. Memory that jobs in flight read
must not change until DRAINING reads 0. Send no job that reads a buffer from the write until
its memory has changed, because lines fetched in between stay cached.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill and lookup on one L1 bank in one cycle
     - The fill takes the bank and the lookup goes a cycle later. Lookups on the lane's other
       banks go on.
   * - A lookup misses while its tile's fill is arriving
     - The miss joins the waiting entry if it reaches the miss table before the fill does,
       and otherwise hits the filled line. No second request is sent. A tile that two
       overlapping planes share at two rows of one bank can be requested again after the
       fill, since each row has its own line.
   * - Several lanes miss one tile
     - One AXI read. One fill beat carries the line to all of them. This holds for requests
       with equal coordinates.
   * - Requests for one address with different tile coordinates (planes that overlap)
     - Each gets its own L2 entry, AXI read and fill, unless it hits a valid way, in which
       case it merges into no entry. The tile can then stand in two ways of one L2 set, with equal
       samples, and a hit reads either. A lane request always gets exactly one fill.
   * - A request meets the retiring L2 entry of its tile
     - It joins the entry up to and including the cycle in which the entry retires, and hits
       the written way after it.
   * - An R beat and a hit on the same L2 set
     - A hit never selects the way that the beat will write, since that way is marked pending
       from the miss onwards. Hits on the other ways go on.
   * - All four ways of an L2 set pending
     - The new miss gets an entry with no way. Its line is delivered but not cached.
   * - 64 L2 entries in use
     - Lane requests wait (``miss_ready`` low inside the unit). None is dropped.
   * - An APB write and a job reading that register
     - See Job format: captured at acceptance.
   * - CTRL.INVALIDATE and jobs in flight
     - See Invalidate.
   * - A write to an event counter in the cycle in which an event is added to it
     - The written value is loaded and that event is not counted. A write that the core
       performs in cycle c therefore drops the events of cycle c - 1, and the events from cycle
       c on are added to the written value.
   * - A read of an event counter while events arrive
     - The value of the cycle in which the core performs the read, with every event up to
       cycle c - 2. The four counters are read one at a time, so two reads can differ by the
       events between them.
   * - A core reset during an access to an event counter
     - As for every register (see Clocks and resets). The reset clears every counter, and with
       it a value written by an access that completed normally at the assertion.
   * - ``presetn`` alone during traffic
     - The counters go on counting. An access whose request was raised before ``presetn``
       asserted is carried out by the core once, as for every register.
   * - Order of AXI reads and of R beats
     - Free.
   * - Order of windows on different outputs
     - Free. On one output, job order and subblock order.

Partition ``rfs_lane``
----------------------

The top delivers the core reset to each lane through a register, so the lane's ``rst_n`` is
synchronous and the lane has one clock. The lane's parameter ``L1_BANKS`` is 4 or 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 320
     - lane job, below; ``job_ready`` means a job slot is free
   * - ``miss_valid``, ``miss_ready``, ``miss_addr``
     - out, in, out
     - 1, 1, 34
     - one request per tile that the lane's miss table holds
   * - ``miss_row``, ``miss_column``
     - out
     - 4, 2
     - the tile's ty[3:0] and tx[1:0], held with ``miss_addr``
   * - ``fill_valid``, ``fill_addr``, ``fill_data``, ``fill_error``
     - in
     - 1, 34, 512, 1
     - no ready, a fill can come in every cycle
   * - ``fill_row``, ``fill_column``
     - in
     - 4, 2
     - ``miss_row`` and ``miss_column`` of the request that the fill answers
   * - ``invalidate``
     - in
     - 1
     - one-cycle pulse, only while ``idle``: clears every L1 valid bit, and a job offered in
       that cycle sees the cleared L1
   * - ``idle``
     - out
     - 1
     - no job, window, miss entry, lookup or output beat held
   * - ``win_valid``, ``win_ready``, ``win_data``
     - out, in, out
     - 1, 1, 160
     - window output as at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -

A lane sends a tile request only for a tile its miss table holds, and the L2 sends each lane
exactly one fill for each of its requests, with the request's row and column, so a lane never
receives a fill that it did not ask for. Both caches take their set from these bits together
with the address (see Lane memory side and L2). On L1 hits with the window output always ready, a lane returns one window every 16
cycles.

.. list-table:: Lane job, ``job_data[319:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0], [10:8], [12:11], [13]
     - TAG, REF, PLANE, INVALID
   * - [14], [15]
     - subX, subY of the plane
   * - [28:16], [41:29]
     - X, Y
   * - [44:42], [47:45]
     - W8M1, H8M1
   * - [79:48], [111:80]
     - mat[0], mat[1], 32 bits signed
   * - [129:112], [147:130], [165:148], [183:166]
     - mat[2] to mat[5], 18 bits signed
   * - [199:184], [215:200], [231:216], [247:232]
     - alpha, beta, gamma, delta
   * - [281:248]
     - plane base, tile address
   * - [293:282]
     - plane stride in tiles
   * - [306:294], [319:307]
     - lastX, lastY

For an invalid job only TAG, REF, PLANE and INVALID are meaningful.
