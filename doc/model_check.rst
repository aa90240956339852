Protocol model checks
=====================

We check the L2 miss and fill protocol with two Murphi models in ``model/murphi``. The
message model checks the protocol between the lanes' miss tables, the L2 entries and the AXI
slave, with every action atomic. The pipeline model checks the L2 pipeline of :doc:`l2` cycle
by cycle, with its tags, valid and pending bits, data macros and miss entries, together with
one lane's bank pipeline and miss table. ``make model`` (``make -C model/murphi``) turns each
model into C with rumur, compiles it with ``cc -O2 -mcx16`` and runs the verifier on four
threads. It installs nothing, and it fails when a model reports an error or leaves a cover
unreached.

Both models check the same four things:

- Ownership. A tile has at most one owner, either a valid way or a live entry. A pending way
  belongs to exactly one live entry, is never valid and is never hit.
- Data. Every hit, fill and cached line carries its own tile's data, and the data of an error
  beat is never cached.
- Order. Every request a lane has sent has exactly one answer in flight (its miss register, a
  lookup in the pipeline, a lane bit of a live entry or of a fill, or a fill in the lane). A
  fill for a tile that the lane has not requested, or an R beat for an entry with no open
  read, is an error. In the pipeline model a lookup behind the fill of its tile hits, at the
  L2 and in the lane.
- Deadlock. From every reachable state a state can be reached in which every request has been
  answered (a liveness property). The message model also fails on any state whose only
  transitions leave it unchanged.

Message model
-------------

``rfs_protocol.m`` has two lanes and three tiles that map to one L2 set and to the single L1
line of each lane, so every request collides with every other. The set has two ways and the
L2 has three entries, so a third miss on the set finds every way pending. Each lane has a
two-entry miss table, a window slot per tile, a miss register and a look-ahead that allocates
only while the table is empty. The L2 hits, merges or allocates with any way that is not
pending as the victim. Reads go to a memory that answers them in any order with OKAY or an
error, one beat at a time. One fill is on the fill bus at a time, and it reaches every lane
of its mask in one step.

Pipeline model
--------------

``rfs_l2_pipeline.m`` makes one rule firing one clock edge of the whole unit. The inputs of
the cycle are its parameters: the lane the arbiter grants, the R beat the slave offers (which
entry, OKAY or error) and the victim way of an allocation. It holds R1 to R6, the R register,
the tag and data macros of one set of two ways, the valid and pending bits, two miss entries
with their lane masks, and the lanes' miss registers R0 and lane 0's fill input register R7.
The decisions are made in R2 and every table write in R3, with the three bypasses and the
admission rule of :doc:`l2`, and no other stall or bypass.

Three tiles map to the set, one more than there are entries, so admission has work to do.
Lane 0 is modeled whole: two banks with a Q, R and W stage each and one L1 line each (tiles 0
and 2 in bank 0, tile 1 in bank 1), a two-entry miss table, window slots and the look-ahead.
Lane 1 is reduced to its miss table and miss register, so its requests reach the L2 in any
cycle and its fills are taken on arrival. A run starts either from reset or from a state in
which tile 1 is cached in the L2 and in lane 0.

The verifier finds every state, but the state count grows quickly with the number of requests,
so each run bounds them: lane 0's windows and look-ahead ask for tiles twice and lane 1 misses
once. This is enough for every collision below, since each needs at most three requests. In a
trial with three asks in lane 0 the verifier found 7.8 million states and its liveness proof
ran past twenty minutes.

Coordinates in the pipeline model
---------------------------------

With sets taken from the tile's row, one address can reach the L2 with two coordinates from
planes that overlap in memory. The pipeline model therefore gives each request a tile and a
column: tile 0 is asked at two columns of one row, which map to the one modeled set, and tile 1
is the third request. The L2 merges into an entry, or joins a retiring fill, only on equal tile
and column; the tag compare uses the tile alone; the fill carries the entry's tile and column,
and lane 0 takes the fill's bank from the column. The constant ``HIT_WINS`` selects the rule
that a lookup that hits merges into no live entry. The way that a retiring fill of the same
request validates in that cycle does not count as a hit, so the join of :doc:`l2` still holds.

The ownership check now reads: a tile's valid ways and live entries are at most its number of
columns, and no two live entries hold the same request. The order check counts answers per
request, so a fill with another column is no answer, and lane 0's check of unrequested fills
compares the column too. Three covers were added: a tile in two ways, a hit while an entry of
the same request is live, and a hit in place of a join. Tile 2 was dropped to keep the run
under five minutes, so no bank 0 line is replaced, and one address at two rows of one lane bank
is not modeled.

.. list-table:: Pipeline model with coordinates (two verifier threads)
   :header-rows: 1

   * - Variant
     - Result
     - States
     - Time
   * - ``HIT_WINS`` true
     - no error, all 12 covers reached
     - 1,044,346
     - 213 s
   * - ``HIT_WINS`` false
     - order check fails after 22 steps
     - 441,967
     - 15 s
   * - rule taken from the merge only
     - order check fails after 23 steps
     - 500,079
     - 18 s
   * - rule taken from the join only
     - order check fails after 22 steps
     - 450,458
     - 17 s

In the 23-step trace, lane B's request for X at column c + 1 allocates entry E_B and the slave
holds its beat. Lane A's request for X at column c allocates E_A and a second read. E_A's beat
returns, so X is valid in a way five cycles later. A request for X at column c + 1 then hits
that way in R2 while E_B is live, and without the rule it both hits and merges, so it gets two
fills. The failing variants were copies of the model in the build folder. The top bench's
``test=cases`` runs this sequence with one-tile jobs on two references (see Verification). The RTL lets the join win over a hit on another way, which
also gives one fill; the model's rule reads the hit in that cycle, so the two differ in which
fill answers such a request.

Results
-------

Run of ``make -C model/murphi`` from clean at commit d3273e2, rumur 2025.02.02 with 4 verifier
threads on the 15-core development machine, shared with other jobs (load average about 12).
The whole make took 4 min 51 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``rfs_protocol``
     - 2,584,909
     - 16,563,627
     - 110
     - no error, 5 covers reached
   * - ``rfs_l2_pipeline``
     - 1,098,165
     - 4,178,267
     - 171
     - no error, 9 covers reached

The covers show that the runs reach the cases they are meant to check, among them a lookup
joining the retiring fill of its tile, a lookup merging into the entry allocated one cycle
ahead, a hit one cycle behind a fill, an error fill to both lanes, admission holding a request
while an entry is free, an entry with every way pending (message model), and in the lane a
lookup merging at W while its fill is at R and a lookup hitting right behind its fill.

What the models found
---------------------

We first wrote the pipeline model with the timing first planned, in which a lookup writes
the entry table at the end of its R2 compare, the fill reads the lane mask in R3 after every
earlier lookup's merge, and the fill writes the data macros from R4. Two rules of that timing
fail.

- A lookup that compares in R2 in the cycle in which the fill of its tile is in R3 merges
  into the entry that the fill frees at the end of the same cycle. Its lane is in neither the
  fill's mask nor any live entry, and the lane waits for ever (design review, finding 3). The
  order check fails after 13 steps and, with that check removed, the liveness check. The fix
  is the join of :doc:`l2`: the fill ORs in the lane of the lookup of its tile in R2.
- A fill that writes the data macros in R4 does so in the cycle in which the lookup one behind
  it reads them from R3. When that lookup hits the fill's way in another set, the single-port
  macro pair sees a read and a write in one cycle. The fix is to write the data in R3, the
  slot a hit uses for its read.

:doc:`l2` already carries both fixes, and the committed model follows it. It passes. Freeing
the entry in R1 instead of R3, as a third trial, makes the lookup of the retiring tile
allocate a second entry, so the tile ends in two ways.

Two further results bear on the design without changing it:

- Admission holds hits and merges as well as misses while no entry is free, because a
  lookup's outcome is known only in R2. A one-entry trial showed every lane request held while
  the entry was live.
- The rule that a pending way never hits is safe but not needed for correct data. In a trial
  on the first timing, the allocation left the victim's valid bit set and hits ignored the
  pending bit (the ownership check counting only ways that are not pending). It passed every
  other check, because the tag write in R1 and the data write in R3 are in pipeline order with
  every hit, so the victim's old line serves hits until the fill's tag write. That would raise
  the hit rate a little, but we keep the rule as specified.

The lane's order holds as specified: a lookup ahead of the fill of its tile merges at W and
one behind it hits the line written in Q.

Rules fixed while writing the models
------------------------------------

Each of these rules is checked by the models, and the RTL and the specification must follow
it.

#. Cycles are counted from the R handshake in cycle 0. The R register holds the beat in cycle
   1, the fill is in R1 in cycle 2 and in R3 in cycle 4, ``fill_valid`` is high in cycle 7 and
   the lane's fill input register holds it in cycle 8. No lane request enters R1 in cycle 2.
#. The entry table, the valid and pending bits and the data macros are written only from R3.
   A decision in R2 sees the valid and pending bits as the operation in R3 leaves them, merges
   into the entry that a miss of its tile allocates in R3, and joins a fill of its tile in R3.
   A lookup that joins makes no fill of its own and never hits the way that the fill
   validates.
#. A fill writes the tag in R1 and the data in R3, and only when the beat is OKAY and the
   entry has a way. The data macros take at most one operation a cycle, the one in R3.
#. A lookup whose R2 cycle follows the R3 cycle of an OKAY fill with a way of its tile hits
   that way, unless a later miss has taken the way as its victim.
#. Admission counts the lookups in R1 and R2 and an allocating miss in R3 against the free
   entries at the start of the cycle, for every lane request.
#. Any way that is not pending may be the victim. A miss that finds every way of its set
   pending gets no way, and its fill writes nothing but reaches every lane of its mask.
#. An entry is allocated again only after its fill has left R3, so its ARID is never reused
   while its read is open. R beats may come in any order.
#. An error beat writes no tag, data or valid bit, clears the way's pending bit, and its fill
   carries ``fill_error`` to every lane of its mask, a joined lane included.
#. In a lane, a fill goes from the fill input register to its bank's Q ahead of any lookup,
   and no demand lookup issues in that cycle in any bank. A look-ahead lookup may take another
   bank's Q in that cycle, since it writes no slot. The fill writes the line in Q unless it
   carries an error, and answers the waiting slots and frees the entry in W.
#. A fill for a tile that a lane's miss table does not hold as sent is a protocol error. The
   look-ahead allocates only below a limit smaller than the table.

What the cut-down leaves out
----------------------------

- The pipeline model has one set and two entries, so no pipeline run has an entry without a
  way. The message model covers that case, and its fill takes the same path as an error fill.
- Other sets are not modeled. The data macro check is written for any set: at most one data
  macro operation in a cycle, since a lookup of another set can select any way.
- Lane 1's bank pipeline is not modeled, being the same as lane 0's. Lanes 2 and 3 add nothing
  that two lanes do not show.
- Each run asks for at most three tiles in the pipeline model. Longer sequences, such as an
  eviction followed by two re-reads, are checked only in the message model, which is unbounded.
- A lane has one window slot per tile, one L1 line per bank and table sizes scaled from 32 and
  24 to 2 and 1. Invalidate, reset, AR back-pressure and the arbiter's round robin are not
  modeled. The AR leaves the cycle after allocation and the beat may return in any later
  cycle, and the arbiter may grant any waiting lane.

Counterexamples and bench cases
-------------------------------

Each rule was broken once in a copy of a model, and each copy failed. The first three rows
were run on the pipeline model with the timing first planned, the other pipeline rows on the
committed model. Steps count the rule firings of the shortest trace, the start state included.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Check that failed
     - Steps
     - Bench case
   * - Mask read without the lookup in R2 (first timing)
     - pipeline
     - every sent request has one answer, and liveness without that check
     - 13
     - 1
   * - Entry freed in R1 (first timing)
     - pipeline
     - a pending way has one live entry, and without that check a tile has two owners
     - 11, 17
     - 1
   * - Data macros written in R4 (first timing)
     - pipeline
     - one data macro operation a cycle
     - 19
     - 3
   * - No join of the lookup in R2
     - pipeline
     - merge with no live entry
     - 19
     - 1
   * - No merge into the miss allocating in R3
     - pipeline
     - a tile has at most one owner
     - 12
     - 2
   * - Data macros written in R4
     - pipeline
     - one data macro operation a cycle
     - 20
     - 3
   * - Valid and pending in R2 without the R3 bypass
     - pipeline
     - hit on a pending way
     - 12
     - 4
   * - Admission without the allocating miss in R3
     - pipeline
     - allocation with no free entry
     - 14
     - 5
   * - Error beat cached
     - pipeline
     - no way holds error data
     - 14
     - 6
   * - Demand lookup issued as a fill enters Q
     - pipeline
     - two slot writes in one cycle
     - 22
     - 8
   * - Lane fill writes its line in W
     - pipeline
     - lane lookup behind its fill misses
     - 21
     - 9
   * - A hit may select a pending way, whose line stays valid
     - message
     - a pending way is not valid, and without that check hit on a pending way
     - 10, 14
     - 4
   * - Error beat cached
     - message
     - every cached line holds its tile's data
     - 9
     - 6
   * - Fill sent with the mask before the entry is freed
     - message
     - every sent request has one answer
     - 7
     - 1
   * - Entry without a way never reads
     - message
     - liveness
     - 31
     - 7

The failing trace of the first row, in which lane 1's miss has allocated the entry for tile 0
and lane 0 asks for tile 0 one cycle behind the fill:

.. list-table::
   :header-rows: 1

   * - Cycle
     - R register
     - R1
     - R2
     - R3
     - Entry
   * - 0
     - beat arrives (error)
     -
     -
     -
     - tile 0, mask lane 1
   * - 1
     - beat
     -
     -
     -
     - tile 0, mask lane 1
   * - 2
     -
     - fill
     -
     -
     - tile 0, mask lane 1
   * - 3
     -
     - lane 0, tile 0
     - fill
     -
     - tile 0, mask lane 1
   * - 4
     -
     -
     - lane 0, tile 0
     - fill reads mask lane 1, frees
     - free, lane 0 lost

The bench cases below reproduce them. Cycle numbers are those of rule 1, with the R
handshake in cycle 0. For a lane request, "in R1 in cycle r" means that its miss handshake was
in cycle r - 1. The top bench sets the offsets with the AXI slave's R delay.

#. **Lookup against the retiring fill.** Lane A misses tile X, which allocates the entry. Lane
   B asks for X with its request in R1 in cycle r, for r from -1 to 5 (cycle 2 belongs to the
   fill, so B waits one cycle there). For r up to 1 and for r = 3, B's ``fill_valid`` must be
   high in cycle 7 with A's, and one AXI read of X is made. For r = 4 and 5 with an OKAY beat, B
   gets X from a hit in cycle r + 5, with no second read. With an error beat, B gets
   ``fill_error`` for r up to 3, and for r = 4 and 5 a second read of X is made. After each
   trial a third request for X hits and no tile is read twice.
#. **Two misses of one tile in consecutive cycles.** Lanes A and B ask for uncached X with
   their requests in R1 in cycles r and r + 1. One AXI read of X is made and one fill cycle
   carries both ``fill_valid`` bits.
#. **Hit one cycle behind a fill.** X in set S and U in set S' are each the first tile of their
   set after reset, so both take way 0. With U cached and the R beat of X in cycle 0, a request
   for U is in R1 in cycle 3, so it reads the data macros in cycle 5 right behind X's write.
   Both lanes get the right samples. The trial repeats with U's request in R1 from cycle 1 to
   5.
#. **Hit on the victim's set.** Set S holds tiles A to D in its four ways. A miss of X on S
   is in R1 in cycle r, and requests for A, B, C and D follow, one per trial, in R1 in cycle r
   + 1, r + 2 and r + 4. The tile in the victim way misses and is read again, the others hit,
   and every line carries its own tile's samples.
#. **Admission.** The AXI slave holds the beats of 62 reads of distinct tiles, so two entries
   are free. Three lanes then miss three more uncached tiles with their requests presented in
   consecutive cycles. The third is held with ``miss_ready`` low until a beat frees an entry.
   All three get their samples, and the slave sees no ARID reused while its read is open.
   The top bench runs the case from the other side, with every entry live and requests
   waiting. A beat in cycle 0 then frees one entry, and exactly one waiting request is
   admitted, with its AR in cycle 9 (the entry is freed in R3 in cycle 4 and the request is
   in R1 in cycle 6). Beats in cycles 0 and 1 admit exactly two, with ARs in cycles 9 and 10.
#. **Error beat.** The read of X returns SLVERR. Every waiting lane gets ``fill_error`` and
   its windows are flagged. A request for X in R1 in cycle 4 or later makes a new read, and an
   OKAY answer to it is cached and hit afterwards.
#. **Every way pending.** Five misses of five different tiles of one set, from any lanes, are
   made while the slave holds the beats. The fifth entry has no way. Its lanes get correct
   samples, nothing hangs, and a later request for the fifth tile reads it again.
#. **Lane fill beside a demand hit.** In the lane bench, tile B is cached in bank 1 and a
   window waits for tile A of bank 0. The responder sends A's fill so that it enters Q in the
   cycle in which a demand lookup of B is due, and in each of the two cycles around it. Both
   slots get their samples, and B's lookup issues one cycle later.
#. **Lane lookup around its fill.** In the lane bench, the look-ahead has made a miss entry for
   tile X. With ``fill_valid`` for X in cycle F, a window's demand lookup of X reaches Q in
   cycle F, F + 1, F + 3 or F + 4 (F + 2 is the fill's). For an OKAY fill, the window gets X's
   samples and no second miss request for X is made. With ``fill_error``, the lookups in F + 3
   and F + 4 make one new request.

Neither bench sees a lane's lookups or an L2 request inside the unit, so each exact case
first runs its job where the request in question misses: a lane request then shows at the
miss port five cycles after the lookup's Q cycle, and an L2 request shows as an AR handshake
three cycles after its R1 cycle. The case repeats that run cycle for cycle and aims the fill
or the R beat from it. A trial whose fill or beat leaves off its planned cycle, or whose probe
request lands off its predicted cycle, fails the run, and so does a run in which fewer cases
were reached than it counts. With a deliberately wrong offset (the request taken one cycle
closer to R1 at the top, X's beat aimed one cycle late in case 3, the AR expected one cycle
early in case 5, the fill aimed one cycle late in each lane case) the runs failed. A request
that hits makes no AR, so in case 3 the R1 cycle of U's request rests on its probe, which is
the same job on an idle lane.

A lane with misses in several banks sends its requests in a round-robin order over the banks,
whose starting bank the specification leaves free, so a tile of a larger window has no request cycle that a
probe on another lane can predict. Every top case job therefore needs a single tile: an 8x8
block far below a plane one tile wide, whose window clamps to the plane's last tile. Its lane
makes one lookup and sends one request, whatever the state of its round robins. The bench
moves that tile to a new address for every job, each on an L2 set of its own. In case 2 the
top takes two jobs pushed back to back two cycles apart, so lane A's request would enter R1
two cycles ahead of lane B's. The R beat of a tile W, held for a third lane, is aimed at A's
R1 cycle, so the fill takes R1 and A's request enters one cycle later, right ahead of B's. A
probe pair on two new tiles shows this as two AR handshakes one cycle apart, and the pair on X
must make its one AR in the cycle that follows from it. With lane B's request aimed one cycle
early in case 1, or W's beat one cycle late in case 2, the run failed.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - At the exact cycles
     - Checked at the ports
   * - 1
     - ``test=cases`` (top)
     - yes, R1 in cycles -1 to 5, OKAY and error beats
     - one read of X, or a second AR in cycle r + 3 after an error for r = 4 and 5; windows
       flagged ERROR in both lanes for r up to 3; lanes A and B differ; a third job on X
       reads nothing new after an OKAY beat
   * - 2
     - ``test=cases`` (top)
     - yes, shown by a probe pair whose two ARs are one cycle apart behind W's beat
     - one read of X, in the cycle of lane A's request
   * - 3
     - ``test=cases`` (top)
     - yes, U in R1 in cycles 1 to 5 of X's beat, X and U each the first tile of an unused
       set, so both in way 0
     - X's beat in its planned cycle, one read of X and of every tile of U's job (U hits),
       lanes differ, window samples; failed on a copy of the L2 that writes its data in R4
   * - 4
     - ``test=collision`` (top)
     - no, 24 offsets of two cycles around the R beat
     - window samples
   * - 5
     - ``test=cases`` (top), and ``test=collision`` without exact cycles
     - yes, every entry live with requests waiting, one beat in cycle 0, then two in cycles 0
       and 1
     - exactly one new AR, in cycle 9, then exactly two, in cycles 9 and 10; no ARID reused
       while open; window samples; failed on a copy of the L2 whose admission leaves out the
       allocating miss in R3 (ARID reused while open)
   * - 6
     - ``test=cases`` (top), error trials of case 1
     - yes
     - both waiting lanes flagged; a request in R1 in cycle 4 or 5 reads X again in cycle
       r + 3, and a later job on X then makes no read
   * - 7
     - ``test=collision`` (top)
     - no offset needed
     - window samples; the later read of the fifth tile is not counted
   * - 8
     - ``+test=collide`` (lane)
     - yes, the fill in Q one cycle before, with and after B's lookup
     - a probe with B missing shows B's lookup one cycle late for the first two and on time
       for the third; the case with B cached makes no request for B; both windows' samples
   * - 9
     - ``+test=collide`` (lane)
     - yes, Q in F, F + 1, F + 3 and F + 4, OKAY and error fills
     - no new request, except one in F + 8 and F + 9 after an error fill; window samples and
       ERROR flags
