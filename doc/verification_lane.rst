Lane verification
=================

The lane testbench ``rfs_lane_tb`` checks one ``rfs_lane`` against the interface
specification and the reference model ``rfs_ref_pkg``. It was written from the specification
alone, and the lane's RTL was read only to place a directed case. It instantiates the lane
with its default ``L1_BANKS``, drives its job port, answers its miss port with an L2
responder and checks every beat of the window output. It has no DPI, writes no file,
overrides no parameter and reads no signal inside the lane, so it runs unchanged on
netlists.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/lane/rfs_lane_tb.sv``
     - clock, reset and invalidate control, job driver, window checker, port checks and the
       tests
   * - ``tb/lane/rfs_lane_l2.sv``
     - L2 responder: sample memory, fill scheduling, request checks and the shadow L1
   * - ``tb/lane/rfs_lane_tb_pkg.sv``
     - job building and expected windows through the reference model, and the bench's
       random generator
   * - ``tb/lane/files.f``
     - the lane's design list ``tb/common/rfs_lane_design.f`` (RTL, the kit's sequential
       cell models and the SRAM models), the model and the bench

Every random number comes from the bench's own generator and is drawn in a statement of its
own, never two in one expression or in the arguments of one call, so Verilator and the
simulator build the same stimulus from one seed.

Jobs are built as the top builds them. A job with local parameters goes through the model's
``to_lane_job``, which runs the setup shear process and the plane geometry, so every valid
lane job passes the shear check and carries the model's shear terms. An invalid job carries
random bits in every field other than TAG, REF, PLANE and INVALID. When a job is accepted the
bench computes its windows with the model's ``expected_window`` and queues the beats. Every
window beat handshake is compared in full, all 160 bits, with the head of the queue, so
windows must leave in job order and subblock order. The sample memory is the model's
``tile_line`` of a generation number and the tile address. Its upper six bits of each field
are nonzero hash bits that the lane must drop.

The responder takes each request on ``miss_valid`` and ``miss_ready``, with its
``miss_row`` and ``miss_column``, and returns exactly one fill for it with the same row and
column. Latency counts from the request's cycle to the cycle in which the lane's fill
input register holds the fill, so 7 is an L2 hit and the fill is on the port one cycle
earlier. The shortest latency the bench uses is 6, which the top gives when a request joins a
retiring L2 entry. Latency is drawn per request from a range, and fills that are due together
leave in random order. Fills can also be held and released from a chosen cycle, one every N
cycles, in request order or grouped by bank. A tile on the error list returns with
``fill_error`` and random data. In cycles without a fill the responder drives another lane's
traffic on the shared bus with ``fill_valid`` low, often with the address of a tile this lane
awaits.

Checks
------

The bench stops with ``BENCH FAIL`` on the first of these:

* a window beat that differs from the model, or that arrives with no window owed
* ``win_valid`` or ``win_data`` changing while ``win_ready`` is low
* a request for a tile that no window of a job accepted since the last reset or invalidate
  covers
* a request whose row and column are not those of a tile position that an accepted window
  covers at that address
* a second request for a tile whose first is open in the same bank, or made in the cycle of
  its fill (one address in two banks may have two requests open)
* a window with more than 4 tiles in one storage group, so more than 16 / ``L1_BANKS`` in one
  bank
* in the issue cycle cases, a window's lookups in one bank spread over more Q cycles than its
  tiles there plus the fills that take that bank's Q stage meanwhile (see Issue cycles)
* in the same cases, banks whose requests for one window leave out of round-robin turn: a
  bank sends a second request before another bank that sends later has sent one
* a request for a tile that the L1 holds since its fill (see Shadow L1)
* more than 32 requests open
* a request withdrawn or changed while ``miss_ready`` is low
* ``idle`` high while a job accepted two or more cycles earlier still owes beats, or while a
  request is open, and ``idle`` falling in the cycle of the invalidate pulse
* ``job_ready``, ``win_valid`` or ``miss_valid`` high from the second cycle of a reset on
* an unknown ``job_ready``, ``win_valid``, ``idle`` or ``miss_valid`` after the first reset
* no window beat for 20,000 cycles while beats are owed, a drain that does not finish within
  400,000 cycles, or 4,000,000 cycles in all.

Shadow L1
~~~~~~~~~

With either bank count the L1 is 256 lines indexed by bank and set, both from the fill's row
and column bits and its address as the specification gives them (``+l1_banks=N`` tells the
bench the count, 4 by default). Every fill without an error
overwrites its line, and an error fill writes nothing. The responder therefore knows which
tile each line holds, in the order in which the fills reach the lane. The specification's
rule for a miss that meets its fill (it joins the entry or hits the filled line, and no
second request is sent) means that the lane never requests a tile that its line still holds.
A lane with a wrong set index, or one that loses a waiter or allocates a second entry around
a fill, requests such a tile and fails here.

Errors and invalidate
~~~~~~~~~~~~~~~~~~~~~

Error tiles are listed only while the lane is idle and only when the shadow L1 does not hold
them, and every fill of a listed tile carries the error, so no window can read them from the
L1. A window that covers a listed tile is therefore expected with the ERROR flag and that
tile's samples 0. The model's samples are never 0.

The generation of the sample memory changes before every invalidate pulse and at every reset,
so a line that survives either returns samples of an old generation and fails the compare.
The pulse is sent only while ``idle`` is high and nothing is owed, and the next queued job is
offered in the cycle after it.

Issue cycles
~~~~~~~~~~~~

The lookups are not visible at the ports, but a lookup that misses makes its request five
cycles after its Q cycle when no other bank asks meanwhile and ``miss_ready`` is high. The
collide run uses that to watch one bank's lookups. Window V is sent twice and waits in two
buffers on its 15 held fills, so window W, in the third buffer, is the oldest window with
slots to issue. Every tile of W outside the bank under test is cached beforehand, and V's
tiles in that bank give fills that can be sent into W's lookups at chosen cycles. A probe
run without fills gives W's first pick, and each trial repeats the run cycle for cycle.

The bound follows from the lookup pipeline in the lane memory notes. While W is the oldest
window in the bank with slots to issue, the bank picks one of W's slots in every cycle
unless a fill waits in F, and a pick moves into Q in the next cycle that no fill takes.
From W's first Q cycle in the bank to its last, every Q cycle therefore holds one of W's
lookups or a fill, so the span is at most W's tiles there plus the fills in Q within it.
A fixed bound of four cycles (design review finding 24) fails a correct design as soon as a
fill takes the bank. The bench checks the bound and, more strictly, every Q cycle against
the pipeline's own sequence.

Demand, look-ahead and a fill meet in one bank in one cycle as follows. Job X, one tile in
the bank under test, follows W with no buffer left for it, so only the walker looks it up.
In a probe with every tile of W cached, the request for X's tile gives a cycle in which the
walker holds that tile and is blocked by W's picks, since it issues after W's last. Fills of
V in F in that cycle and the two before it keep the bank from both, with W's picks pending
through it. The specified outcome is then checked on W's last lookup in the bank (missing)
and X's tile: the bank picks nothing while the fill waits, the fill enters Q, W's remaining
picks follow and the walker's lookup comes after W's last, each in the first Q cycle free
of a fill.

The lane memory notes send each bank's chosen miss to the request register in a round robin
over the banks. Which bank goes first, and the order against the lookups, are free, so the
turns check asks only that no bank is served twice while another that still has a request
of the window waits. Every bank of a window whose lookups all miss allocates from the same
cycle on, which makes every such bank a waiting one.

Reset
~~~~~

Resets last 8 cycles, the specification's minimum for ``rst_n``, or 9 to 28. During a reset
the bench offers random jobs on ``job_valid``, toggles ``win_ready`` at random and keeps
``fill_valid`` low with random data on the bus. Any job that the lane took would produce
windows that are not owed. The responder forgets its open requests, the bench forgets the
owed windows, and a queued job is offered in the first cycle after the reset. The reset run
also starts every register and memory from random values.

Runs
----

Each run is named by its plusargs, and ``+period_ns=N`` sets the clock. Every run passed in
Verilator 5.046 (``--binary --timing``, timescale 1ns/1ps) and in the simulator on
``tb/lane/files.f`` at ``+period_ns=0.952``, on the lane RTL of commit 92a5be3 with the bench of
commit c6d557e.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Result
   * - ``+test=hit``
     - Jobs inside a 32x8-tile area (one line each) of a 1920-wide plane (stride 240 tiles),
       at tile column 101 and row 41. The second pass must make no request and is measured
       with ``win_ready`` always high. A third pass runs under back-pressure.
     - pass, 129 windows in 2,064 cycles, ``FIGURE hit_cycles_per_window 16.00``
   * - ``+test=miss +seed=1``
     - Look-ahead: six one-window jobs on planes of one tile with every fill held. At least
       five must be requested. Three one-tile windows then fill the buffers and the walker
       reads a 3x3-tile window, with every fill held. All 12 tiles must be requested. Then
       36 random jobs on 1920x1080, 2048x1152 and a random
       reference at latency 100 to 200, with ready at 80% and 85% and stalls up to 300 cycles.
     - pass, 6 of 6 asked for, 268 windows in 19,297 cycles, 32 requests open at most
   * - ``+test=collide``
     - The protocol model's lane cases 8 and 9 at their exact cycles (see the protocol model
       notes), 11 trials each run after a probe. Design review finding 3 at the lane. 57 trials at fixed latency 6 to 62, each after an
       invalidate, on identical or overlapping 8x8 and 16x16 jobs whose windows cover 3x5
       tiles. Each trial must make exactly one request per tile. Then 40 jobs with fills held
       and released in bursts grouped by bank. 32 trials that send a waiting window's fills
       bank by bank against demand hits and look-ahead, each tile requested exactly once.
       Then the issue cycle cases (see Issue cycles): a window whose 15 lookups all miss,
       whose requests must take round-robin turns with ``miss_ready`` high and stalling 60%
       of the time; per bank, the window's lookups there all missing with no fill, with one
       fill in F in each cycle from its first pick to one past its last and with two fills
       back to back; and per bank, demand, look-ahead and a fill in one cycle. Two rounds of
       turns and 31 trials at four banks.
     - pass, lookups in Q at cycles 12 to 15 (3 tiles: 12 to 14) with no fill; with a fill
       in F at a pick, that pick and the ones after move one cycle; at the meeting, W's last
       lookup in Q at 18 and the walker's at 19 (17 and 18 in the 3-tile bank)
   * - ``+test=block64``
     - Finding 5. A 64x64 block at x0 = 5 mod 8, y0 = 1 mod 4 (every window 3x5 tiles) at
       latency 100 to 200, again under 40% ready, four such blocks side by side, and a zoomed
       chroma block.
     - pass
   * - ``+test=stride``
     - Findings 4, 22 and 27. A 64x16 block on a 2048-wide plane (stride 256 tiles), whose
       second pass must make no request, then 64x64 blocks on the Y and U planes, and tile
       addresses that wrap at 2^34. Tiles 0x1000 and 0x1010 of a 1920-wide plane, 16 columns
       apart with equal bits above bit 8, each return their own samples. A plane three tiles
       wide at a stride of two: tile 0x5002 is requested exactly twice, at row 0 column 2
       (bank 2) and at row 1 column 0 (bank 1), and the second pass makes no request.
     - pass
   * - ``+test=error``
     - Finding 6. One error tile, then a retry that must request that tile once and nothing
       else and return good samples. An error fill on the line of a cached tile, which must
       stay cached. One error tile with six windows waiting. 12 error tiles among random
       misses at latency 100 to 200.
     - pass
   * - ``+test=invalid``
     - 70 jobs, about half invalid (random fields, REF 7, PLANE 3, rejected by the shear
       check), with a run of eight in a row.
     - pass
   * - ``+test=edges``
     - Windows at ix4 and iy4 of -40, -7, -2, 3, last - 9, last - 3, last + 6 and last + 40
       on the Y and 4:2:0 U planes. Projections at the limits of mat[0] and mat[1]. Planes
       of 1 to 23 samples with 4:2:0, 4:2:2 and 4:4:4. Strides of 0 to 2 tiles on a wider
       plane. The 8191x8191 plane near its far corner. Sheared chroma jobs. Six windows on a
       plane of one tile column with a stride of 0, each replaying a lookup for 200 cycles
       while the windows behind it hit (see Sign-off mutants).
     - pass
   * - ``+test=invalidate``
     - Eight rounds of an invalidate and two passes over the same jobs at L2 and memory
       latency, the second pass with no request. Repeated pulses with nothing cached.
     - pass
   * - ``+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4``
     - Random start state, then 15 resets: at a random time, in the middle of a window, while
       a job is offered and not taken, with four or more requests open, and in the cycle of
       a fill.
     - pass
   * - ``+test=random +seed=2``
     - 24 phases of random references, jobs, latency, ready, stalls, error tiles, invalid
       jobs and invalidates, with a reset in three phases.
     - pass, 1,200 windows, 71 flagged ERROR
   * - ``+test=random +seed=3``
     - As above with another seed.
     - pass, 1,461 windows, 86 flagged ERROR

The twelve runs took 4.3 s together in Verilator on the RTL, after a build of about eight
minutes. With the model cases added to ``+test=collide`` (bench of commit 6f809c2), all twelve
passed again in Verilator through sign-off's bench check and the collide run in the
simulator, each reaching 11 of 11 cases with the same cycles.

With the replay case added to ``+test=edges`` (bench of commit e54a53a), all twelve runs
passed again in Verilator 5.046, built as sign-off builds the bench, and in the simulator.
The edges run grew from 11,796 to 13,989 cycles in the simulator and took 14,354 cycles in
Verilator.

With the issue cycle cases, the request turns and the 3x3-tile look-ahead (bench of this
change), all twelve runs pass in the simulator, and sign-off's bench, coverage and mutant
checks pass on three cores:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench (Verilator)
     - 15 of 15 items, ``FIGURE hit_cycles_per_window 16.00``
   * - coverage
     - lines 768 of 768, branches 236 of 236
   * - mutants
     - 30 of 30 of all (100%), 19 of 20 of control (95%), one more proved equivalent; 104
       survives (see Sign-off mutants)

The command was ``signoff run signoff/rfs_lane.toml -j 3 --only
lock,design,bench,coverage,mutants`` under ``taskset -c 10,11,12``, about 20 minutes. The
issue cycle cases were not run with ``L1_BANKS`` = 2.

The same twelve runs also passed with ``L1_BANKS`` = 2, on a copy of ``rfs_lane.sv`` whose
default we changed in the build folder, and with the same figure of 16.00. In the simulator
the reset run also passed from three random two-state starts of the lane.

Strength of the bench
---------------------

Verilator's line coverage of the lane's RTL over the twelve runs is 354 of 354 points. It
counts statement blocks and both arms of each if and case, but not the arms of ``?:``.

To see that the checks find faults of the kind the design review worried about, we ran the
twelve runs on copies of the miss table with one change each:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that failed
   * - The R-stage bypass that merges a second miss on a tile being allocated removed
     - hit, collide, invalid, edges, random (both), each with a second request for an open
       tile
   * - The W-stage match not masked with the valid bits, so a lookup joins an entry that its
       fill has just freed
     - error and ``random +seed=2``, each with no window beat for 20,000 cycles

Before the lane's RTL existed, the bench was brought up on a behavioural lane of its own,
into which we put a set index without the hash, cached error fills, an ignored invalidate,
``job_ready`` high in reset and an L1 write one cycle late. Each was caught by at least three
runs.

Sign-off mutants
~~~~~~~~~~~~~~~~

On the per-bank lane, sign-off's mutant check left lane mutants 13, 97, 104 and 109. Each of
the first three was caught on a copy of the RTL that carries it, in the simulator, by a case
added for it, and 104 changes no output under the specification's reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Answer
   * - 13, ``rfs_pkg.sv`` line 68: in the walker's ``rectangle_slots``, the constant 2 of the
       tile row compare becomes 3 for column 2
     - The walker drops slot 8 (tile row 2, column 2) of a rectangle of three rows and three
       columns, so that tile is not looked ahead.
     - The miss run's 3x3-tile look-ahead: "the look-ahead leaves tiles of a 3x3-tile
       window". A first answer with 1x3-tile windows missed it, since the compare is the one
       of column 2.
   * - 97 (control), ``rfs_lane.sv`` line 427: bit 0 of the request arbiter's
       ``grant_bank`` stuck at 0
     - After granting bank 1 or 3 the round robin restarts at the same bank, which keeps
       sending while the others wait.
     - Request turns in the collide run: "bank 1 sends twice before bank 2 sends (banks 1 1
       1 2 3 3 3 3 0 2 0 2 0 2 0)".
   * - 104 (control), ``rfs_miss_table.sv`` line 159: bank 0's ``request_valid`` (the
       table's chosen entry) without its reset
     - None at the ports with a reset of two cycles or more. The reset empties the
       arbiter's skid register in its first cycle, so in the second the arbiter takes the
       held choice, and no entry is valid to be chosen again.
     - No test. The reset run passed on the mutant from zero and from three random two-state
       starts. The specification's minimum reset is 8 cycles.
   * - 109 (control), ``rfs_miss_table.sv`` line 59: in bank 3's free check, entry 7's term
       inverted
     - With entries 0 to 6 of bank 3 in use, a demand miss replays instead of taking entry 7,
       so bank 3 holds 7 entries.
     - The issue cycles of bank 3, where V and W fill all eight entries: "bank 3 with no
       fill: 4 lookups in Q at 12 13 14 310 took 299 cycles".

Each copy carries its mutant where sign-off places it: 109 in bank 3's table alone, 104 in
bank 0's table alone and 13 in the walker alone.

Earlier, sign-off's mutant check left three of its 50 lane mutants surviving. We made each one by
hand in a copy of the RTL and ran the twelve runs on it in the simulator. All three passed
every run with the bench of commit 30ec0bb.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Answer
   * - 107 (control), ``rfs_window_track.sv`` line 191: the allocation condition stuck at 0 in
       the logic of ``older``
     - Allocating buffer 1 no longer clears ``older[1][2]``. When buffers 1 and 2 both have
       tiles to issue and buffer 0 has none, both count as oldest, and the lookup takes the
       OR of their first tiles.
     - Caught by the replay case of ``+test=edges`` in both simulators: "request for tile
       00780008f, which no accepted window covers". The other eleven runs pass on it.
   * - 8, ``rfs_pkg.sv`` line 68: bit 1 of descriptor entry 2's ``nty_m1`` inverted in the
       tile row 4 compare of ``rectangle_slots``
     - None. The compare ``4 <= rows_m1`` on a 3-bit value depends on bit 2 alone, so the
       mutant is equivalent.
     - No test
   * - 11, ``rfs_window_buffer.sv`` line 22: bit 288 of slot 13 of buffer 2 stuck at 1
     - None at the ports. The bit is sample 28 of tile row 4, which is buffer row 19.
     - No test

Buffers are taken in turn, so the earlier runs only met an older and a younger window both
issuing, with the third buffer idle, when the younger one sat in the next buffer (0 then 1,
1 then 2, 2 then 0). The mutant needs buffer 2 older than buffer 1. The replay case makes
the older window wait on a fill for 200 cycles, with one or two lookups of its tile that
replay, while the windows behind it hit and issue between the replays. Across its six slow
windows all six ordered pairs of buffers meet with the third one idle.

Buffer rows 18 and 19 are never read. A window covers five tile rows only when its first
row lies inside the plane, so its offset into the first tile row is 0 to 3 and it reads
row 17 at most. Above the plane the offset is negative and the window covers four tile
rows at most. Below it, the first tile is the last one and ``hy`` is 3 at most. A probe in
a copy of the window output confirmed that no run selects row 18 or 19, while row 17 is
selected about 600 times in each buffer. Mutants on the samples 16 to 31 of slots 12 to 14
can therefore never be caught.

Two banks
---------

The lane is signed off at ``L1_BANKS`` = 4. We also run the bench on the two-bank lane with
``make lane-two-bank``, which adds ``tb/lane/rfs_lane_two_bank.sv`` (a defparam of the lane
under the bench) to the files and ``+l1_banks=2`` to each of sign-off's twelve runs, and
fails unless every run passes with two banks under test. Every run passes (run 032). The two-bank
lane's synthesized netlist (53,497 cells) is proven equal to its RTL by ``make lane-equiv
rfs_lane_PARAMS=L1_BANKS=2``, since the equivalence check now takes the parameters that
synthesis takes. A bad input was seen to fail each: with the window buffers' slot compare
shifted by the wrong bank width, all twelve runs fail, and the two-bank netlist against the
four-bank RTL ends without a proof. Coverage and mutants are measured at four banks only, and
the two-bank lane is not laid out.

Limits
------

* The issue cycle bound is checked only where the lookups show at the miss port: a window
  whose lookups in the bank under test all miss while no other bank asks. It is not an
  assertion on every window of every run, which would need the lookups at the ports.
* The lane's lookups are not visible at its ports. The model cases find a lookup's Q cycle
  from the request that the same run makes when the lookup misses, five cycles after Q as
  the lane memory notes give it, so they rest on that figure and on the run repeating cycle
  for cycle. The 57-trial sweep moves the fill one cycle per trial across a span that
  contains the later lookups of the same tiles.
* ``scan_out`` is not checked, because it is tied to 0 in the RTL and carries the chains in
  the netlist.
* The hit figure runs from the first header of the measured pass to its last beat, so it
  includes every job boundary but not the latency of the first window.
