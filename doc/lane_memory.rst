Lane memory side
================

The memory side of ``rfs_lane`` takes the window descriptors that the footprint makes, looks
their tiles up in the L1, asks the L2 for the tiles it lacks and writes every tile of a window
into one of the three window buffers of the window output. It consists of the descriptor
queue (``rfs_desc_queue``), the window bookkeeping (``rfs_window_track``), the prefetch walker
with the coalescer (``rfs_prefetch``), the lookup issue stage (``rfs_lookup_issue``), the L1
banks (``rfs_l1_bank``), the miss table (``rfs_miss_table``) and, in ``rfs_lane`` itself, the
fill input register, the shared pipeline registers, the write bus and ``idle``.

Descriptors and windows
-----------------------

The queue holds eight descriptors in order, across job boundaries, from the footprint until
each window starts. Three pointers run over it besides its head and tail: the demand pointer,
the prefetch walker and, behind both, the head.

* When a window buffer is free, the descriptor at the demand pointer takes the lowest free
  buffer and its demand lookups start. The buffer records the rectangle's slots (slot 3m + k
  for tile row m and tile column k) as still to issue and as needed, with tile0 and the
  stride. An invalid descriptor passes the demand pointer without a buffer.
* The walker looks up, tag only, the tiles of the descriptors between the demand pointer and
  the tail. With one window streaming and two in their buffers, that is up to eight windows
  past the streaming one.
* The head starts (``start_valid``) once demand has passed it and its buffer holds every
  needed slot, or at once if it is invalid. Windows therefore start in descriptor order. The
  buffer stays taken until ``buffer_free`` returns it, and it may be taken again in the next
  cycle.

A window's ERROR flag is set by any fill with ``fill_error`` that writes into its buffer, and
goes out as ``start_error``.

Lookup pipeline
---------------

The lane issues at most one lookup per cycle, demand before prefetch, and no lookup in a cycle
in which a fill enters Q. At most one operation is therefore in each of Q, R and W at any
time, whichever bank it uses, and the miss table and the write bus see at most one operation
a cycle. Each bank can take one operation per cycle. A 3x5 window takes 15 demand lookups,
within the 16 beats that the previous window takes to stream, so hit throughput holds with
either bank count.

.. list-table:: Stages of a lookup
   :header-rows: 1

   * - Stage
     - Work
   * - S
     - Pick the oldest window that still has slots to issue and its lowest slot; failing that,
       the walker's next tile. The slot's bit is cleared. Nothing is picked while a fill waits
       in the fill input register.
   * - A
     - Form the tile address tile0 + m * stride + k, its set hash, bank and set, and load the
       bank's Q registers and the shared Q tile register. The operation holds in A while a
       fill enters Q.
   * - Q
     - The bank reads its tag macro, and for a demand lookup both data macros, and reads the
       set's valid bit.
   * - R
     - The bank compares the tag (tile bits [33:8]) with the macro output and the valid bit,
       and selects the line. The miss table compares the tile with its 32 entries.
   * - W
     - A demand hit writes its slot through the write bus. A miss merges, allocates, replays
       or is dropped (see below).

A fill takes the same Q, R and W stages, one cycle behind the fill input register:

.. list-table:: Stages of a fill
   :header-rows: 1

   * - Stage
     - Work
   * - F
     - ``fill_valid``, ``fill_addr``, ``fill_error`` and the 320 sample bits of ``fill_data``
       are registered at the west edge. Issue holds.
   * - Q
     - Without ``fill_error`` the bank writes the tag, both data macros and the valid bit.
       With it, the bank is not touched.
   * - R
     - The miss table compares the tile with its entries.
   * - W
     - The entry's waiters are written through the write bus (zeros and ERROR for an error
       fill), and the entry is freed.

A demand hit picked in S in cycle c writes its slot in cycle c + 4. A fill on the port in
cycle f writes its waiters in cycle f + 4. The line is stored with only the ten sample bits of
each 16-bit field, and the six upper bits are written 0, since no reader uses them.

With ``L1_BANKS`` = 4, bank = h[1:0] and set = h[7:2] of the set hash h, with one macro row of
64 sets per bank. With ``L1_BANKS`` = 2, bank = h[0] and set = h[7:1], 128 sets in two macro
rows selected by set[6]. The valid bits are 256 flip-flops in either case.

A miss meeting its fill
-----------------------

All operations on one tile pass one bank in the order in which they entered Q, and each reads
the miss table in W after the operation ahead of it has written the table. A fill can
therefore never leave a waiter behind, and a tile never gets two entries:

* A lookup that enters Q before its tile's fill reads the old tag and misses. It reaches W at
  least one cycle before the fill and finds the entry, which stays until the fill's W. A
  demand lookup adds its buffer and slot as a waiter, and the fill's W writes the slot.
* A lookup that enters Q after the fill reads the tag, data and valid bit that the fill wrote
  at the end of its Q, and hits. After an error fill it misses, finds the entry already freed
  (the R-stage match is masked with the valid bits in W), allocates a new entry and asks the
  L2 again. The error is therefore never cached, and a later window on the tile reads it anew.
* A lookup and a fill never enter Q in the same cycle.
* A second miss on a tile one cycle behind the miss that allocates it compares in R against
  the allocation in W by bypass, so it merges into the new entry.

Misses and table size
---------------------

The table has 32 entries, each with a tile, a sent bit and one waiter per window buffer (a
flag and a slot). The plan's Little's-law figure is about 13 tiles in flight per lane at the
workload rate.

.. list-table:: Outcome of a lookup in W
   :header-rows: 1

   * - Lookup
     - Table
     - Outcome
   * - hit
     - any
     - demand writes its slot, prefetch does nothing
   * - demand miss
     - tile held
     - merge (the window becomes a waiter)
   * - demand miss
     - tile held, this window already waiting
     - replay
   * - demand miss
     - tile not held, an entry free
     - allocate, with the window as waiter
   * - demand miss
     - tile not held, table full
     - replay
   * - prefetch miss
     - tile held
     - nothing
   * - prefetch miss
     - tile not held, fewer than 24 entries used
     - allocate, with no waiter
   * - prefetch miss
     - tile not held, 24 or more used
     - dropped

A replayed tile's bit returns to its window's mask one cycle later, and the tile is looked up
again, oldest window first, until it hits or finds an entry. The prefetch cap keeps eight
entries for demand misses. Every entry is freed by its fill and a fill needs nothing from the
lane, so demand misses always make progress. A window waits on a tile it already waits on only
if the stride is narrower than its rectangle, which folds two slots onto one tile. Its second
miss is replayed and then hits the filled line.

Entries send their requests round robin, starting after the last one chosen. The choice is
registered, and then moves to the request register (``miss_valid``, ``miss_addr``) or, while
that register is held by ``miss_ready`` low, to a skid register. ``miss_valid`` rises three
cycles after the W cycle of the miss that allocated the entry.

A fill whose tile the table does not hold, or holds but has not yet sent, breaks the
interface's rule that a lane receives only fills it asked for. An assertion in the miss table
fails on it. Such a fill still writes the L1 if it carries no error, and writes no window.

Prefetch and coalescing
-----------------------

The walker reads each descriptor in two cycles (fetch, then compare) and removes from its
rectangle the tiles inside the rectangle of the previous descriptor, when the descriptor is
not the first of its job (``first`` is 0). The previous rectangle is kept in a register as its
first and last tile column and row. It issues the remaining tiles, lowest slot first, in
cycles that demand leaves free, and then moves to the next descriptor.

When demand takes the descriptor that the walker is on, the walker finds itself one behind
the demand pointer in the next cycle. It then drops the rest of that descriptor and moves to
the demand pointer, with the rectangle of the last descriptor that demand took as the
previous one. It may issue one more tag lookup for the dropped descriptor, which does no harm.

No line is ever held for a later window
---------------------------------------

Prefetch only fills the L1, and a window buffer holds the tiles of its own window and nothing
else. A window therefore needs exactly its own buffer (15 slots, enough for the largest
rectangle of 3x5 tiles) and miss entries, of which the prefetch cap always leaves eight. Held
lines can never block a window. A block that holds many lines for its next row, such as a
64x64 block at x0 = 5 mod 8 and y0 = 1 mod 4, only finds some of them evicted from the L1 and
fetches them again.

Invalidate and idle
-------------------

``invalidate`` is a one-cycle pulse that the top sends only while ``idle`` is 1. It clears
all 256 valid bits in that cycle and leaves tags and data as they are. Since an idle lane
holds no miss entry, no fill can arrive later and set a valid bit of an old line.

``idle`` is registered. It reads 1 when, in the cycle before, the footprint and the window
output were idle, the queue was empty, no buffer was taken, the miss table was empty, no
request was held, no operation was in A, F, Q, R or W, ``win_valid`` was low and no job was
offered. An idle lane holds nothing that could make it busy except a job, since an empty
miss table draws no fill, so the register is exact, or one cycle late when the lane empties,
and never reads 1 while anything is held.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill and lookup in the same cycle, on any banks
     - The fill enters Q. The lookup holds in A for the cycle, and the one behind it in S.
   * - Fills in consecutive cycles
     - Each takes its own cycle through Q, R and W. Lookups hold until the fills have passed.
   * - Miss and the fill of its tile
     - See A miss meeting its fill. The miss merges if it enters Q first, and hits otherwise.
   * - Two misses on one tile in consecutive cycles
     - The second merges into the first one's new entry. One request is sent.
   * - Demand miss on a tile that prefetch has asked for
     - Merge.
   * - Fill that evicts a line being read
     - A lookup ahead of the fill read the old line in its own Q. The fill's write comes after.
   * - A demand hit and a fill on the write bus
     - Never in one cycle, since at most one operation is in W.
   * - Error fill with waiters in several windows
     - Each window gets zeros in its slot and its ERROR flag.
   * - Demand takes the descriptor that prefetch walks
     - The walker moves on in the next cycle (see Prefetch and coalescing).
   * - A slot picked and another slot of the same window replayed in one cycle
     - Both apply; they are different slots.
   * - ``buffer_free`` and the next allocation of that buffer
     - The buffer may be taken in the next cycle. Its first write comes six cycles after
       ``buffer_free`` at the earliest.
   * - Order of requests on the miss port
     - Round robin over the entries not yet sent. Their order against the lookups is free.
   * - Order of fills
     - Free. The table finds each entry by its tile.
   * - Order of window starts
     - Descriptor order, invalid descriptors included.
