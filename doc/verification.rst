Verification
============

The top level ``sapajou_rfs`` is checked by a self-checking testbench written from the
interface specification, with the reference model ``rfs_ref_pkg`` as its scoreboard. The lane
has a bench of its own (:doc:`verification_lane`), which uses the same model.

Reference model
---------------

``model/rfs_ref_pkg.sv`` is a SystemVerilog package of functions, with no state:

* the setup shear process and resolve_divisor of the AV1 Bitstream & Decoding Process
  Specification (sections 7.11.3.6 and 7.11.3.7), with Div_Lut[i] = round(2^22 / (256 + i))
  for i = 0 to 256;
* the rules that make a job invalid, plane geometry, and the conversion of a job and its
  reference registers into the lane job ``lane_job_t``;
* the block warp projection (section 7.11.3.5), the clamped tile rectangle, the tile list and
  the position of every window sample;
* the sample memory, a fixed function of a generation number, the tile address and (x, y),
  which is never 0 and fills the six unused bits of each field with hash bits too;
* the expected 16-beat window of each subblock, and the storage group, L1 bank, set, tag and
  line and the L2 set and tag of a tile from its address and coordinates.

The self-test (``model/rfs_ref_selftest.sv`` alone, and ``self_test()`` at the start of every
top bench run) checks eleven published Div_Lut entries (16384 at index 0 to 8192 at index 256),
hand-worked divisors, shear terms and projections for luma, 4:2:0 and 4:4:4 chroma, windows
at each frame edge and far outside the frame against samples fetched from clamped
coordinates, and the invalid header.

``index_test()`` checks the cache indexes on the luma and 4:2:0 chroma planes of frames
1280x720, 1920x1080, 2048x1152 and 3840x2160, each at a stride of its width in tiles and at
the next power of two above it (160 and 256 tiles for 1280-wide luma). The chroma plane starts
77 tiles past the end of the luma plane, off any alignment. Over every position in the plane:

* no 3x5-tile window puts two of its tiles into one L1 line, at 4 banks and at 2, and no
  storage group holds more than 4 of its tiles;
* every 16x16-tile area maps onto 256 distinct L2 sets;
* no footprint of a 64x64 block (10x19 tiles) puts more than 2 tiles into one L2 set.

Each position's outcome depends only on the low bits of its first tile address and row and on
its storage group, so each distinct case is worked out once and the whole test takes about
two seconds. It passes on every plane. ``rfs_ref_selftest`` also runs it with an L2 index
that folds address bits 7:4 onto bits 3:0 and fails unless that variant fails. It does, on
all 16 planes (a 16x16 area puts 2 tiles into one set, a 10x19 footprint up to 4). With the
row left out of the L1 set in a copy of the model, the window check failed on every plane
whose stride is a power of two (27,808 windows of the 1280-wide luma plane at stride 256).

Top bench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/sapajou_rfs_tb.sv``
     - reset sequences, job driver, APB master, port checks in reset and the runs
   * - ``tb/top/rfs_top_tb_pkg.sv``
     - random source, memory generations, error injection, register shadow and scoreboard
   * - ``tb/top/rfs_axi_memory.sv``
     - AXI4 read slave: latency drawn per read, up to 64 reads open, beats returned in random
       order across IDs, ARREADY and RVALID stalls, reset with ``rst_n``, error beats on
       chosen tiles, beats held to a chosen cycle, protocol checks
   * - ``tb/top/rfs_window_sink.sv``
     - one per window output: random back-pressure, hold checks, window assembly
   * - ``tb/top/sapajou_rfs_xreset_tb.sv``
     - four-state reset check
   * - ``tb/top/files.f``, ``tb/top/xreset.f``
     - file lists of the two benches, each reading the design list below
   * - ``tb/common/rfs_clock_reset.sv``
     - ``clk`` and ``pclk`` generators and the two reset pins, shared by the top bench, the
       four-state check and the L2 hit latency check
   * - ``tb/common/sapajou_rfs_design.f``, ``tb/common/rfs_lane_design.f``
     - the design files of the top and of the lane, with the kit's sequential cell models and
       the SRAM models, read by every bench of that level

The clock period is set by ``+period_ns`` and ``pclk`` runs at 5 ns from a phase drawn from
the seed. Every job is checked when accepted against the register shadow, and each window is
matched to its job by TAG: header, all 225 samples and the zero bits. A job accepted while a
write to its reference is open may match either value. A tile read with an AXI error must
read zeros throughout the window, and ERROR must be set exactly when some tile does. Each
job's windows must come back once, in subblock order, on one output, with jobs in
acceptance order on each output. While ``rst_n`` is low, and just after it falls, no job,
AR, R or window handshake may happen. After each release of ``rst_n``, ``m_axi_rready`` and
``job_ready`` must first read 1 after the fourth ``clk`` edge: the synchronizer releases on the
second edge and the registered resets on the third (a release that lands on an edge is not
timed). Every AR must fetch a tile that some accepted job's windows use. A job accepted while
at most one other job is open finds a free job slot in every lane, so it must go to the lane
after its predecessor's, and the first job after a core reset to lane 0. Each memory region
(4 MB) has its own generation, so the memory behind one reference can change while jobs on
others run. A watchdog ends every run.

We used the specification's minimum reset lengths, 8 ``clk`` and 4 ``pclk`` cycles. Every run
starts with both resets low from time 0, as at power-up.

Workload
--------

``test=workload`` sends 72 jobs in rows of 3 to 6 neighbouring blocks, so round-robin puts
neighbours in different lanes. Block width and height are each 16 (35%), 32 (45%) or 64
(20%) samples. Rows fall on the Y plane 70% of the time and on U or V otherwise, over seven
references: 0 to 3 are 1920x1080, 4 to 6 are 2048x1080, 3 and 6 are 4:4:4 and the rest 4:2:0.
Half the blocks use a local model centred on the block, with parameter offsets up to 1200/65536
and motion up to 8 samples, and half the reference's global model. Every read has 100 to 200
cycles of latency and the window outputs are always ready. ``cycles_per_window`` is the worst
lane's cycles per window between the windows at 15% and 85% of the run.

Runs and review findings
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Findings and plan cases
   * - ``test=workload``
     - sustained workload whose first three rows are Y, U and V jobs of 1920x1080 4:2:0
       references, ``FIGURE cycles_per_window`` at most 64 on the worst lane, more
       than 32 reads open, highest ARID 32 or more, out-of-order returns
     - 1, 4, 15
   * - ``test=directed``
     - jobs on unprogrammed references after reset, register map (reset values, field masks,
       read-only fields, unmapped addresses with PSLVERR), reference 7, plane 3, shear
       failure by local and global model, WM2 zero and negative, parameters out of range,
       an invalid job behind a valid one in each lane, 64x64 blocks with the footprint at
       x = 5 mod 8 and y = 1 mod 4, STATUS.IDLE, 48 jobs under blocked outputs while every
       register of their reference is rewritten, then lane 1 alone and lane 2 alone opened
       with every other lane full, each taking all the jobs that wait, a look-ahead
       overtaken by demand in every lane, and strides one tile below the plane's width and 0
       on luma and chroma, each returned as the header beat alone with INVALID and no AXI
       read, then run at a stride equal to the width
     - 5, 10, 16, 27
   * - ``test=planes``
     - every tile of a 128x64 area of a 2048-wide frame (luma and 4:2:0 chroma) read once;
       Y, U and V of 4:2:0, 4:2:2 and 4:4:4 references with per-plane bases and strides, odd
       sizes, a 64x32 frame and an 8191-wide one; each edge and corner; windows far outside;
       tiles 16 columns and 16 rows apart of a 1920-wide plane from tile 0x1000 (0x1000,
       0x1010 and 0x1F00), luma and chroma, read in every lane; planes that overlap in memory
       one tile apart, one address asked with two coordinates at once and then hit
     - 4, 18, 19, 22, 28
   * - ``test=collision``
     - a second lane's request meeting the retiring L2 entry at 40 offsets (one AXI read per
       tile); a fill meeting the next window's lookups in one lane at 32 offsets; hits on the
       victim's set at 24 offsets around the R beat; five misses on one set (four pending
       ways and one uncached fill); every L2 entry in use, returned newest first
     - 2, 3, 15
   * - ``test=cases``
     - the protocol model's L2 cases 1, 2, 3, 5 and 6 at their exact cycles (see the protocol
       model notes): lane B's request for X in R1 in each cycle from -1 to 5 of X's R beat,
       with an OKAY and an error beat; two lanes' misses of one tile in consecutive cycles;
       a hit on way 0 in R1 in each cycle from 1 to 5 of the R beat that fills way 0 of
       another set; every entry live, then one and two entries freed, each admitting exactly
       one waiting request with its AR 9 cycles after the beat; the pipeline model's hit while
       an entry of the same tile at other coordinates is live (see below); lanes alike, request
       turns and tag rows (see Mutant survivors)
     - 3, 6, 21, 28
   * - ``test=errors``
     - error beat held until its window waits; a later job on the tile reads it again with
       no ERROR; AXI_ERROR and its W1C; ERR_ADDR keeps the first address; a tile failing on
       every read; four lanes waiting for one error beat; every tile of a 3x5-tile window
       failing once in all four lanes, then the window again in each lane with every tile
       read anew and no ERROR; errors among stalls
     - 6
   * - ``test=invalidate``
     - memory of reference 6 changed before each invalidate, while idle and under a full
       job stream on references 0 to 5; DRAINING reads 1 and no job is taken during the
       drain; two invalidates in a row
     - 9, 14
   * - ``test=reset_core``
     - ``rst_n`` for 8 cycles in 12 successive cycles of job, AR, R and window transfers
       under stalls, memory changed during the reset, a job and an APB access in the first
       cycle after it; ``rst_n`` in each of 32 core cycles of an APB read and of a write,
       for 8 or 120 cycles, both outcomes required
     - 7, 8
   * - ``test=reset_apb``
     - ``presetn`` for 4 cycles in each ``pclk`` cycle of a write, mid-cycle and 50 ps
       before the edge, a write in the first cycle after it, every register read back;
       ``presetn`` during reads; jobs run throughout and none is lost
     - 17
   * - ``test=reset_both``
     - both resets together at random points of traffic, released in random order, memory
       changed meanwhile; both in each ``pclk`` cycle of a write
     - 7
   * - ``test=reset_apb``, setup phase cut
     - a write of 0x8d96becd to REF1_WM0 (0x140) whose setup phase ``presetn`` cuts, 1 ps
       to 4.75 ns after its first edge, with PSEL still high at the edge that ends it;
       REF1_WM0 must read 0 without PSLVERR 200 ``clk`` cycles after the release
     - 17
   * - random start (``test=reset_core``, ``test=reset_apb``, ``test=reset_both``)
     - both resets low from time 0 and every register random (``+verilator+rand+reset+2``,
       seeds 4, 2 and 3); no assertion of the design may fire before a reset has acted
     - 43
   * - ``test=stalls``
     - random stalls on every port, latency 1 to 200, invalid jobs and far-outside windows
     - 1 to 10
   * - ``test=model``
     - reference model self-test and set spread
     - 19
   * - ``test=model_counters`` (release 1.1, in place of ``test=model``)
     - the model run, then the event counters from empty caches: exact steps for one window
       on one lane and on the others, four lanes missing one window, an error beat, every
       L2 entry in use; wraps by preload; a write and a read aimed at each cycle from c - 3
       to c + 3 of a job or AR event (the performing cycle c pinned by CTRL.INVALIDATE's
       ``job_ready``); reads during traffic; ``rst_n`` and ``presetn`` alone; invalidates
     - 35, 38, 41
   * - every run (release 1.1)
     - at idle, JOB_COUNT and L2_MISS_COUNT equal the job and AR handshakes seen at the
       ports, INVALID_COUNT the INVALID headers and the model's rejected jobs, and
       L2_LOOKUP_COUNT lies between the larger of the AR count and each lane's distinct
       tiles and twice the window tiles of the valid jobs
     - 33
   * - four-state check
     - all registers unknown, both resets for their minimum lengths, no control output
       unknown and no core valid open after the reset
     - 7

The hit beside a live entry follows the 23-step trace of the protocol model notes. References
2 and 3 put tile X at column 1 and at column 0 of one tile row, which share an L2 set. Lane
B's request at column 1 allocates entry E_B and its read is held. Lane A's request at column
0 takes an entry and a read of its own, which returns, so X is valid in a way. A third lane's
request at column 1 then hits that way while E_B is live. By the specification a lookup that
hits merges into no live entry, so that lane's job must finish while B's read is still held,
X is read twice in all, and B's job finishes once its read is released. On a copy of the L2
in which a merge wins over the hit, the case fails with "the third lane's job waits for lane
B's held read". On a copy in which the hit also merges, the ports show nothing, since the
third lane's extra fill writes an L1 line and no window, and the lane's own assertion on a
fill it did not ask for fails instead. That assertion does not exist in a netlist.

Findings 11, 12 and 13 concern area, routing and IR drop, and are covered by the
utilization check, the top route and the sign-off IR check, not by a bench.

Mutant survivors
----------------

Sign-off's mutant check on the per-bank design left seven survivors at the top. Five are now
caught, each on a copy of the RTL that carries the mutant in the instance and bank that the
check named, in the four-state simulator, and the other two cannot change any output.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check that catches it
     - Failure on the mutant
   * - 21, ``rfs_sram_64x28.sv`` line 11: lane 3 bank 3's tag macro address bit 3 stuck at 1,
       so lines whose tile rows differ in bit 0 share a tag word
     - lanes alike, and tag rows: tiles A (column 1, row 2) and B (column 0, row 3) in bank 3
       on lines that share the word, then tile C on A's line with A's low six address bits,
       each read in every lane
     - lane 3 takes 57 cycles against 46; tile C returns A's samples in lane 3
   * - 96 (control), ``rfs_lane.sv`` line 427: lane 1's ``grant_bank`` bit 1 stuck at 0
     - request turns: each lane's reads of a cold 3x5-tile window, one lane at a time and all
       four at once, must follow the round robin over its banks
     - lane 1 reads banks 1 2 1 2 1 2 1 2 3 3 3 3 0 0 0
   * - 97 (control), ``rfs_l1_bank.sv`` line 225: lane 3 bank 2's hit stuck at 0
     - lanes alike: one 3x5-tile window on tiles that every lane's L1 holds takes the same
       cycles from acceptance to its last beat in each lane, since the lanes are one partition
       behind the same wiring
     - lane 3 takes 58 cycles against 46
   * - 102 (control), ``rfs_l1_bank.sv`` line 81: lane 2 bank 3's macro access enable stuck
       at 1 out of reset, so an error fill is written into the L1
     - every tile of a window failing once in all four lanes, then the window again in each
       lane
     - lane 2 returns the error fill's samples
   * - 107 (control), ``rfs_lane.sv`` line 435: lane 2's request arbiter moves its round robin
       while the skid register is full
     - request turns with all four lanes asking, when the L2 holds each lane's requests
     - lane 2 reads banks 2 3 0 2 2 2 3 0 1 1 3 0 3 1 1

The other two are listed instead of tested:

* 2, ``rfs_window_out.sv`` line 235: lane 2's column position with bit 0 stuck at 1 in the
  compare against the last column. The compare is the one of the earlier survivor at line 198
  in lane 0, and the argument below holds. An exhaustive check over every 7-bit column
  position and last column finds no code that differs.
* 13, ``rfs_l1_bank.sv`` line 266: lane 0 bank 0's ``q_valid`` left out of the bank's busy
  term, which feeds ``idle``. An operation in Q was in A or F in the cycle before, and the
  lane is busy for another reason in every such cycle. A fill in Q has its miss entry, which
  is freed only in W, so the table is not empty. A demand lookup's window holds its buffer
  until it has streamed. A look-ahead lookup in Q was picked two cycles earlier for a
  descriptor that was then still in the queue, and that descriptor cannot leave it within two
  cycles, since its window starts only four cycles after its own last pick at the earliest.
  So ``q_valid`` never decides ``idle``.

The earlier survivors follow.

Sign-off's mutant check left six survivors at the top, and a later check on the bench that
answers four of them left two more. Five are now caught. Each was seen to pass the previous
bench and to fail the current one on a copy of the RTL that carries the mutant in the
instance that the check named.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check that catches it
     - Runs that fail
   * - ``rfs_dispatch.sv`` line 27, the lane search's condition inverted for the third lane
       after the last one served, which offers a job to a full lane when no lane is ready
     - only lane 1, then only lane 2 open with the other lanes full: every waiting job
       must be accepted within 8000 cycles
     - ``test=directed``
   * - ``rfs_reset_sync.sv`` line 20, the core synchronizer's second stage on the falling edge,
       which opens the ports one cycle early
     - ``m_axi_rready`` and ``job_ready`` first read 1 after the fourth edge from the release
     - every run
   * - ``rfs_footprint.sv`` line 220, ``job_ready`` of lane 0 inverted, so lane 0 never takes a job
     - round-robin order of jobs accepted while at most one other is open
     - every run with jobs
   * - ``rfs_prefetch.sv`` line 114, lane 2's look-ahead valid without a tile left, which
       looks up tile 0 for an invalid descriptor
     - every AR fetches a tile of an accepted job, and an invalid job behind a valid one in
       each lane
     - ``test=directed``, ``test=stalls``
   * - ``rfs_prefetch.sv`` line 134, the next value of lane 1's ``loaded`` stuck at 1 out of
       reset, so the look-ahead never loads a window and makes no lookup
     - the worst lane's ``cycles_per_window`` in the workload at most the specification's 64
     - ``test=workload``

The mutant on line 134 replaces the whole chain that follows the reset branch, not only the
jump branch, as the sign-off's mutated netlist shows. On a copy with it in lane 1 alone, the
previous bench passes every run, with lane 1 at 73 cycles per window against 38 to 43 for the
others, and the current one fails the workload run with "worst lane at 73 cycles per window,
above 64". The RTL gives 44, 44 and 48 with seeds 1 to 3 in the four-state simulator.

The last case of ``test=directed`` checks the walker after demand overtakes it, on a copy
in which only the jump branch keeps ``loaded`` high in lane 1: the walk then goes on over the
slots left from the old window at the next window's first tile. The previous bench passes
on that copy and the current one fails with "AXI read of tile 000290c82, which no accepted
job uses" at cycle 28195 (seeds 2 and 3 fail the same way). That tile is one row below and
two columns right of the corner window's first tile. In Verilator, built with the options
of sign-off's bench check, that copy fails ``test=directed`` at cycle 28653 on tile
000290cc2, and the unmutated RTL passes all twelve runs (seed 1). Demand takes a window into
a buffer before it looks the window up, so an overtaken walk needs a free buffer just after
the look-ahead has loaded a window, while demand is still busy with the lookups of the
windows ahead of it. The case adds 20 jobs and 0.7 us of simulated time to the run.

The other three cannot change any output, and we list them instead of testing them:

* ``rfs_window_out.sv`` line 198, bit 0 of the column position stuck at 1 in the compare
  against the last column. The two compares differ only for an even position equal to the
  last column, where both branches give that column. An exhaustive check over every column,
  offset and last column finds no code that differs.
* ``rfs_window_buffer.sv`` line 22, bit 197 of slot 14 of lane 0's third window buffer stuck
  at 0. That bit is sample 19 of the slot, which is buffer row 18. A window row reads buffer row
  r + oy clamped to the last row hy, and either oy is at most 3 or hy is at most 3, so no row
  beyond 17 is ever read. An exhaustive check of the footprint's offset and last row over
  every plane height up to 8192 and every window position confirms row 17 as the highest.
* ``rfs_prefetch.sv`` line 55, lane 0's look-ahead takes the first tile row of the window it
  walks from queue entry 2, 3, 6 or 7 when it walks entry 0, 1, 4 or 5. That row is used only
  in the compare against the previous window's rectangle and in the rectangle kept for the
  next compare, so the mutant changes which tiles of the walked window are skipped as looked
  up already. The tile address, stride and slots still come from the walked entry, and every
  look-ahead lookup stays inside a window that demand looks up in full. The look-ahead makes
  tag lookups only, and a miss just requests its tile early. Window samples and job order do
  not depend on it, an error beat reaches the windows that wait for its tile as before, and
  every AR still fetches a tile of an accepted job. Only the time and the number of reads of a
  tile can change. The specification bounds only the workload's rate, which the mutant leaves
  well inside 64 cycles per window. With the mutant in all four lanes, the
  twelve runs pass in the four-state simulator (seed 1). ``test=planes`` reads each of the
  648 tiles of the 2048-wide area once, apart from the same 15 in crowded sets as the RTL, and
  the earlier strict form of that check (every tile once) gives the same result as on the
  RTL with seeds 1 to 3 (pass, pass, and a second read of tile 0x213027 with seed 3).
  ``cycles_per_window`` is 40 against 44 on the RTL, but the two runs draw different job
  streams (1344 and 1148 windows) because the bench's random draws are shared, so this is no
  measure of throughput.

Results
-------

All runs at ``+period_ns=0.952`` in the simulator that sign-off uses (Verilator, two-state
with unique X values) and, for the same sources, in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, seed 1
     - Four-state, seeds 1 to 3
     - Notes
   * - ``test=workload``
     - pass, 1.6 s
     - pass
     - ``cycles_per_window`` 40 in Verilator and 44 in the four-state simulator (seed 1), as
       in the sign-off's bench check of run 018; 2.8 and 3.1 new tiles per window; 64 reads
       open
   * - ``test=directed``
     - pass, 1.9 s
     - pass
     - 24 jobs accepted before the register writes and 24 after; lane 1 alone took the
       waiting jobs in 3335 cycles and lane 2 alone in 1772 (3284 and 2188 in the four-state
       simulator)
   * - ``test=planes``
     - pass, 1.1 s
     - pass
     - 648 tiles of the 2048-wide area each read once, apart from 15 in L2 sets that five or
       more of them share (in the four-state simulator, seed 1)
   * - ``test=collision``
     - pass, 1.7 s
     - pass
     - 64 reads open with every tile held
   * - ``test=cases``
     - pass, 0.8 s
     - pass
     - 22 of 22 cases reached, the same cycles in both simulators
   * - ``test=errors``
     - pass, 0.5 s
     - pass
     -
   * - ``test=invalidate``
     - pass, 2.5 s
     - pass
     - drains under the stream of 1765 to 3713 cycles (Verilator)
   * - ``test=reset_core``
     - pass, 1.1 s
     - pass
     - both outcomes seen for reads and writes; the counts of release 1.0's RTL were not read
       again after the bridge's repair (run 036 passes the run)
   * - ``test=reset_apb``
     - pass, 1.1 s
     - pass
     - 13 of 13 writes whose setup phase ``presetn`` cuts not carried out (seeds 1 to 8); the
       other cut writes' counts were not read again after the bridge's repair
   * - ``test=reset_both``
     - pass, 0.6 s
     - pass
     -
   * - ``test=stalls``
     - pass, 1.2 s
     - pass
     -
   * - ``test=model``
     - pass, 0.1 s
     - pass
     -

Both columns are from the bench of commit 4d12128, before the overtaken look-ahead case and
the workload rate check. The twelve runs take 14 s together in Verilator, built as sign-off
builds it and run on two loaded cores, and about 20 s in the four-state simulator. The random draws are shared by the bench's processes, so the two
simulators see different streams after the first cycles (676 tiles in the 2048-wide area of
``test=planes`` in Verilator, 648 in the four-state simulator).

With the cases of the per-bank survivors and the hit beside a live entry (bench of this
change), all twelve runs pass in the four-state simulator with seed 1, ``cycles_per_window``
39, and ``test=cases`` and ``test=errors`` also with seeds 2 and 3. ``test=cases`` reaches 23
of 23 cases, and lanes alike reads 46 cycles in every lane with each seed. Sign-off's bench
check (``signoff run signoff/sapajou_rfs.toml -j 3 --only lock,design,bench`` on three
cores) passes 16 of 16 items in Verilator, with ``cycles_per_window`` 39 and the same case
output (23 of 23 cases, 46 cycles in every lane, the same request turns). Its twelve runs
took 37 s together on cores loaded by other jobs (load average 11), 12.3 s of it in
``test=model`` and 1.9 s in ``test=cases``, close to the sign-off's 40 s. Coverage and mutants
were not run at the top.

Before the rule for crowded sets, ``test=planes`` failed with seed 3 on a tile of a set that
five tiles of the area share, which was evicted and read again. With the rule, the run still
fails on a copy of the L2 in which way 1 never hits.

The timing of the ports after ``rst_n`` first skipped only a release seen after its clock
edge. A release on the edge itself can also be seen before that edge's update, and then the
count started one edge late: ``test=reset_both`` failed with "after clk edge 3" in Verilator
with random initial values, on the unmutated design as sign-off's mutant check builds it, and
in the four-state simulator when every core release of that run was put on an edge. The
check now skips a release within 1 ps of either edge time. With it, all twelve runs pass in
Verilator on that build with no mutant and random initial values, and on the same build the
mutants of the dispatcher, the core synchronizer, lane 0's ``job_ready`` and lane 2's
look-ahead each fail ``test=directed``.

The four-state check passes on the RTL. It failed as it should on a copy of the APB bridge
whose PSLVERR register had lost its reset (PSLVERR unknown after reset), and the invalidate
run failed on a copy of the top whose lane 0 never received ``invalidate`` (stale samples
of the old generation in lane 0).

Misses and open points
----------------------

* The mutant survivors above were judged on hand-made copies of the RTL in the four-state
  simulator, not by a new run of sign-off's mutant check. Seeds 2 and 3 were run in the
  four-state simulator only.
* The top bench's checks of the per-bank survivors were run in the four-state simulator, not
  by a new run of sign-off's top mutant check, which takes more than an hour.
* The protocol model's case 4 (a hit on the victim's set) is still swept in
  ``test=collision`` and not run at its exact cycles. The victim of a full set comes from a
  round-robin pointer shared by all sets, which no port shows, so aiming a request at the
  victim's tile would need a model of the L2 tags in the bench, or a core reset and a probe
  before every trial.
