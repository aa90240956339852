L2 cache
========

The L2 (``rfs_l2``) is shared by the four lanes. It holds 64 KB in 256 sets of four ways, with
the tags of way w in one 256x32 macro and its lines in the 256x256 macro pair 2w (bits
[255:0]) and 2w + 1 (bits [511:256]). Valid and pending bits are flops. A miss takes one of
64 miss entries, whose index is the ARID of the single AXI read it issues. One operation
enters the pipeline per cycle: a lane lookup chosen from the four miss ports, or a fill made
from an R beat. Fills go ahead of lookups. The pipeline never stalls, so every operation
leaves R1 on the next edge and a lookup that hits reaches the fill bus six cycles after the
lane's miss output register.

Sets and tags
-------------

A request carries the tile's address and the low bits of its row and column in the plane
(``miss_row`` = ty[3:0], ``miss_column`` = tx[1:0]). The set is {ty[3:0], addr[3:0]} and the tag
word holds addr[33:4] with its two upper bits 0, so a set and a tag give the whole address and
no two tiles alias. Within a tile row the address's low bits follow the column, so any 16x16
tile area of a plane falls on 256 different sets at every stride, and a 64x64 block's
footprint of at most 10 x 19 tiles puts at most two tiles into one set. There is no hash.

The row and column go with the request through R1 to R3, into its miss entry when it misses,
and out on the fill bus as ``fill_row`` and ``fill_column``, so a lane can find the L1 line of a
fill from the fill alone. A request merges into a live entry only when address, row and
column all match. Planes that overlap in memory can send one address with two coordinates;
each then gets its own entry and read, and the tile may stand in two ways of one set with
equal samples, of which a hit reads either. A tile can then also be valid in one way while an
entry for it with other coordinates is live. A lookup that hits merges into no live entry, so
it gets exactly one fill, from the hit. A lookup whose own entry (equal address, row and
column) retires in R3 joins that fill and does not hit, as before, which also gives one fill.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` synchronous, active low
   * - ``miss_valid``, ``miss_ready``, ``miss_addr``
     - in, out, in
     - 4, 4, 4 x 34
     - one valid/ready request port per lane, tile address
   * - ``miss_row``, ``miss_column``
     - in
     - 4 x 4, 4 x 2
     - tile row and column low bits, with ``miss_addr``
   * - ``fill_valid``, ``fill_addr``, ``fill_data``, ``fill_error``
     - out
     - 4, 34, 512, 1
     - the fill register R6, one ``fill_valid`` bit per lane, no ready
   * - ``fill_row``, ``fill_column``
     - out
     - 4, 2
     - the row and column of the request that the fill answers
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - ``m_axi_arvalid`` from a register
   * - ``m_axi_araddr``, ``m_axi_arid``
     - out
     - 40, 6
     - from a register, ARID is the miss entry
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - 0, 6 and INCR
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - ``m_axi_rready`` high out of reset
   * - ``m_axi_rdata``, ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 512, 6, 2, 1
     - ``m_axi_rlast`` is not used
   * - ``invalidate``
     - in
     - 1
     - one-cycle pulse, only while ``idle``: clears every valid bit
   * - ``idle``
     - out
     - 1
     - no live entry, no held request, nothing in R1 to R6 and no R beat held
   * - ``error_valid``, ``error_addr``
     - out
     - 1, 34
     - one pulse per error beat, with its tile, in the cycle of its fill
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates

Pipeline
--------

The stations are numbered from the lane's miss output register R0 to its fill input register
R7. A lookup presented by R0 in cycle 0 moves as below when no other operation is ahead of
it at R1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Lookup
     - Fill from an R beat
   * - 0
     - R0 (lane)
     - arbiter picks the port, R1 loads at the end
     - R register holds the beat (cycle b)
   * - 1
     - R1 request
     - tag macros read the set, valid and pending bits of the set read
     - tag write of the entry's way (b + 1)
   * - 2
     - R2 tag macros
     - tag compare, valid, pending and the entry CAM, decision into R3
     - set bits captured (b + 2)
   * - 3
     - R3 hit and way
     - a hit drives the data macros; a miss allocates, a merge adds its lane
     - data write, lane mask read, entry freed, set bits updated (b + 3)
   * - 4
     - R4 data macros
     - line read out
     - line in the R4 line register (b + 4)
   * - 5
     - R5 way read
     - way selected
     - line from the R4 line register (b + 5)
   * - 6
     - R6 fill
     - ``fill_valid`` of the lane alone
     - ``fill_valid`` of every lane in the mask (b + 6)
   * - 7
     - R7 (lane)
     - fill input register
     - fill input register (b + 7)

R0 to R7 is 7 cycles against the limit of 9, and no station is used beyond the eight named.
``fill_valid`` is high 6 cycles after the cycle in which the lane first presents the
request. A request that cannot enter R1 in its cycle (a beat has R1, another port won, or
admission holds it) waits in a hold register of its port, which is not a station of the hit
path. While a port's hold register is full its ``miss_ready`` is low, so a port that keeps
losing the arbitration sends one request every two cycles, and the four ports together still
give R1 a lookup in every cycle. Hits therefore sustain one fill per cycle.

The compare in R2's cycle and the updates at the end of R3's cycle are split so that the CAM
(64 compares of 34 bits) and the tag compare only form the decision, and the first free entry,
the victim and every write are done from registered state in R3. Every decision that an
operation in R3 writes at the end of its cycle is also passed to the operation one behind it,
so each lookup sees the state left by every operation ahead of it:

- The valid and pending bits of a set are read in R1's cycle and held in R2. Both reads take
  the set's new value from the operation in R3 when the sets are equal.
- A lookup in R2 whose tile equals a miss that allocates in R3 merges into that new entry.
- A lookup in R2 whose tile equals the fill in R3 joins that fill (below).

Each set's eight valid and pending bits are written whole from R3, which holds their current
value, so a set update is one clock-gated register load.

Misses and victims
------------------

A lookup that neither hits nor matches a live entry allocates the lowest free entry in R3
and records its tile, its lane as the mask, and its victim way. The victim is the lowest
way that is neither valid nor pending, otherwise the next way that is not pending in round
robin order from one pointer shared by all sets. The pointer moves past a way only when round
robin chose it. The victim is marked pending and its valid bit cleared in the same cycle.

A pending way never hits, because its valid bit is 0 from the allocation until its fill.
When all four ways of a set are pending, the entry gets no way. Its fill is delivered to the
lanes in its mask but writes no tag, data or valid bit, and the next lookup of that tile
misses again.

A fill writes the tag in R1's cycle, the data in R3's cycle, and sets the valid bit and
clears the pending bit of its way at the end of R3's cycle, from the way stored in its entry.
Only the pending way is written, so a lookup in flight can only read a way that no fill
will overwrite before it reads the data (design review, finding 2).

Merge and retire
----------------

A lookup matches live entries in the CAM in its R2 cycle. It merges up to and including the
cycle in which the entry retires, which is the cycle in which the entry's fill is in R3. The
fill reads the entry's lane mask in that cycle, after every merge of the lookups ahead of it
(they wrote the mask in their own R3 cycle), and ORs in the lane of a lookup in R2 whose tile
is its own. That lookup does not hit the line that the fill validates in the same cycle, so
it gets the line once, in the fill's bus cycle (design review, finding 3).

.. list-table:: Lookup of tile X against the fill of X, by the fill's station when the lookup is in R2
   :header-rows: 1

   * - Fill of X
     - Outcome for the lookup
   * - not yet in R1, or in R1
     - merges into the entry, gets X with the fill
   * - in R3
     - joins the retiring fill, gets X with the fill
   * - in R4 or later
     - hits the written way, or allocates a new entry and reads X again if the beat was an
       error or had no way

A fill can never be in R2 while a lookup is, so no other position exists.

Error beats
-----------

A beat with RRESP other than OKAY writes no tag, data or valid bit. Its way is freed (pending
cleared, valid left at 0) and its entry retires as usual. Its fill carries ``fill_error`` to
the lanes in its mask, and ``error_valid`` and ``error_addr`` show it in the same cycle as the
fill. The next lookup of that tile misses and reads it again (design review, finding 6).

Admission
---------

A lane request enters R1 only while the free entries exceed the lookups that may still
allocate before it: the lookups in R1 and R2 and an allocating miss in R3. Each of them takes
at most one entry, so the request always finds a free entry when it reaches R3. A request
that is not admitted stays in its port's hold register with ``miss_ready`` low and enters
once fills have freed entries, so no request is ever dropped. Admission also holds back hits
while 64 entries are in use, because a lookup's outcome is known only in R2.

Several lanes on one tile
-------------------------

The first lookup of a tile allocates its entry. Every later lookup of that tile, from any lane,
merges while the entry is live or joins its retiring fill. One AXI read is made, and one fill
cycle carries the line with the ``fill_valid`` bits of every lane that asked.

AXI reads
---------

Each entry makes one read: ARADDR = tile x 64, ARLEN 0, ARSIZE 6, ARBURST INCR, ARID = entry.
The AR signals come from a register. A miss loads it directly at the end of its R3 cycle when
the register is free and no entry waits. Otherwise the entry is marked unsent, and unsent
entries go to the AR register in round robin order through the entry read port, in cycles in
which no R beat needs that port. An entry can be reused for a new read only after its fill has
retired.

A beat is taken into the R register and enters R1 as a fill in the next cycle, always ahead
of lane requests, so the R register can take a beat in every cycle and ``m_axi_rready`` is
high whenever the L2 is out of reset. The line follows its fill through line registers at R1,
R2, R3 and R4, from which the data macros are written in R3 and R5 is loaded, so a beat in
every cycle keeps every line. RLAST is not used, since every read has one beat.

Invalidate, idle and reset
--------------------------

``invalidate`` clears every valid bit and pending bit at the end of its cycle. It is given only
while ``idle``, when no entry is live and so no bit is pending. A request that arrives in that
cycle enters R1 at its end and reads the cleared bits. ``rst_n`` clears the valid and pending
bits, the entries, the pipeline and the AXI master in one cycle. ``miss_ready`` and
``m_axi_rready`` are low during the reset and rise in the first cycle after it.

Where operations meet
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Requests on several ports in one cycle
     - One enters R1, in round robin order from the port after the last winner. The others
       wait in their hold registers and enter in later cycles.
   * - An R beat and a lane request for R1 in one cycle
     - The fill enters R1. The request waits one cycle.
   * - Two lookups of one tile one cycle apart, the first missing
     - The second merges into the entry that the first allocates in the same cycle.
   * - A lookup against the fill of its tile
     - See Merge and retire.
   * - An R beat and hits on the same set
     - Hits on the other ways go on and return their own lines. The beat's way has been
       pending since its miss, so no hit selects it. Lookups of the beat's own tile are
       listed under Merge and retire.
   * - Two misses on one set in consecutive cycles
     - The second sees the first's victim pending and takes another way.
   * - Five or more misses on one set in flight
     - The fifth and later get no way and are delivered uncached.
   * - An entry freed and a new miss in the next cycle
     - The freed entry can be allocated again at once.
   * - 64 entries in use
     - Lane requests wait in the hold registers. Fills go on.
   * - ARREADY low
     - New misses wait as unsent entries and are sent in round robin order.
   * - An R beat and an unsent entry on the entry read port
     - The beat is served. The AR waits a cycle.
   * - Order of AXI reads, of R beats, and of fills to different lanes
     - Free.
   * - An error beat with lanes waiting
     - Every waiting lane gets ``fill_error``. Later lookups read the tile again.
   * - ``invalidate`` while not idle
     - Not allowed. An assertion checks it.

Clock gates
-----------

Clock gates (``rfs_clock_gate``, test enable ``scan_en``) hold the state that loads rarely:
each entry's tile, way and way flag, each set's valid and pending group, the R register's
line, the four line registers, and the R5 and R6 data. The gate of a set also opens in reset
and for ``invalidate``.

Size and timing
---------------

A trial synthesis of ``rfs_l2`` alone at commit 912326b (SS, 0.63 V, 100 C, LVT and SLVT,
952 ps with 30 ps uncertainty, AXI delays of 430 ps, registers kept) gave the figures below.
They rest on the macros' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells, with the 12 macros
     - 23,706
   * - Registers
     - 8,882
   * - Clock gates
     - 327
   * - Area
     - 27,503 um2, of which 23,391 um2 macros
   * - Slowest register path, layout estimate
     - about 640 ps (a run at a 650 ps clock met every register path)
   * - Worst slack before buffering, ideal wires
     - -267 ps, from the victim through the set bypass to the R3 decision, on nets of up
       to 70 loads that are left unbuffered at that stage

The paths that set the limit are the R1 valid and pending read (a 256 to 1 selection), the
R2 CAM into the R3 decision, and the round robin choice of the next unsent entry.
