Lane memory side
================

The memory side of ``rfs_lane`` takes the window descriptors that the footprint makes, looks
their tiles up in the L1, asks the L2 for the tiles it lacks and writes every tile of a window
into one of the three window buffers of the window output. Each L1 bank takes one lookup per
cycle, with its own pipeline registers, miss table and write bus, so the banks add bandwidth
as well as capacity. The memory side consists of the descriptor queue (``rfs_desc_queue``), the
window bookkeeping (``rfs_window_track``), the prefetch walker with the coalescer
(``rfs_prefetch``), the lookup issue stage (``rfs_lookup_issue``), the L1 banks
(``rfs_l1_bank``), one miss table per bank (``rfs_miss_table``) and, in ``rfs_lane`` itself,
the fill input register, the request arbiter and ``idle``.

Descriptors and windows
-----------------------

The queue holds eight descriptors in order, across job boundaries, from the footprint until
each window starts. Three pointers run over it besides its head and tail: the demand pointer,
the prefetch walker and, behind both, the head.

* When a window buffer is free, the descriptor at the demand pointer takes the lowest free
  buffer and its demand lookups start. The buffer records the rectangle's slots (see Window
  buffers) as still to issue and as needed, with tile0, tx0, ty0 and the stride. An invalid
  descriptor passes the demand pointer without a buffer.
* The walker looks up, tag only, the tiles of the descriptors between the demand pointer and
  the tail. With one window streaming and two in their buffers, that is up to eight windows
  past the streaming one.
* The head starts (``start_valid``) once demand has passed it and its buffer holds every
  needed slot, or at once if it is invalid. Windows therefore start in descriptor order. The
  buffer stays taken until ``buffer_free`` returns it, and it may be taken again in the next
  cycle.

A window's ERROR flag is set by any fill with ``fill_error`` that writes into its buffer, and
goes out as ``start_error``.

Banks, lines and tags
---------------------

Tile (tx, ty) of a plane, at tile address addr, belongs to storage group g = (tx + ty) mod 4 and
to L1 bank g mod ``L1_BANKS``. The rows of a window use the groups s + m + k (mod 4) for tile
row m and tile column k, with s = (tx0 + ty0) mod 4, so a rectangle of up to 3x5 tiles has at
most four tiles in one group: at most 4 in a bank with four banks and 8 with two.

With b = log2(``L1_BANKS``), the line of a tile in its bank is set = {ty[2:0], addr[4:b]}, and
its tag is every address bit that the line does not give, {addr[33:5], addr[b-1:0]}. The
28-bit word of the tag macro holds addr[33:6]. addr[5] and addr[b-1:0] (three bits with four
banks, two with two) are flip-flops beside the line's valid bit, and a hit needs all of them
to match. With two banks, set[6] = ty[2] selects the macro row.

* No two tiles of a window share a line, at any stride. Tiles of one row lie in different
  banks with four banks, and differ in addr[4:1] with two. Tiles of different rows differ in
  ty[2:0].
* Over one plane the 256 lines map one to one onto an area of 32 x 8 tiles.
* The fill finds its line from ``fill_row``, ``fill_column`` and ``fill_addr`` alone: bank
  (``fill_column`` + ``fill_row``) mod ``L1_BANKS``, set {``fill_row``[2:0], ``fill_addr``[4:b]}.

Lookup pipeline
---------------

Every bank runs the stages below on its own registers, one operation per cycle. Across the
banks, up to four lookups (two with two banks) issue in a cycle.

.. list-table:: Stages of a lookup, in one bank
   :header-rows: 1

   * - Stage
     - Work
   * - S
     - Pick the oldest window that still has a slot to issue in this bank and its lowest slot
       there (group first, then index). Failing that, the walker's tile if it lies in this
       bank. The slot's bit is cleared. The bank picks nothing while a fill for it waits in
       the fill input register.
   * - A
     - Form the tile address tile0 + m * stride + k, tx0 + k and ty0 + m, the set and the tag,
       into the bank's Q registers. The operation holds in A while a fill enters this bank's
       Q.
   * - Q
     - The bank reads its tag macro, and for a demand lookup both data macros, and the line's
       valid bit and tag flip-flops.
   * - R
     - The bank compares the tag with the macro word, the flip-flops and the valid bit, and
       selects the line. The bank's miss table compares the tile with its entries.
   * - W
     - A demand hit writes its slot through the bank's write bus. A miss merges, allocates,
       replays or is dropped in the bank's table (see below).

A fill takes the same Q, R and W stages of its own bank, one cycle behind the fill input
register:

.. list-table:: Stages of a fill
   :header-rows: 1

   * - Stage
     - Work
   * - F
     - ``fill_valid``, ``fill_addr``, ``fill_row``, ``fill_column``, ``fill_error`` and the 320
       sample bits of ``fill_data`` are registered at the west edge. The fill's bank holds its
       issue.
   * - Q
     - Without ``fill_error`` the bank writes the tag, the tag flip-flops, both data macros and
       the valid bit. With it, the bank is not touched.
   * - R
     - The bank's miss table compares the tile with its entries.
   * - W
     - The entry's waiters are written through the bank's write bus (zeros and ERROR for an
       error fill), and the entry is freed.

A demand hit picked in S in cycle c writes its slot in cycle c + 4. A fill on the port in
cycle f writes its waiters in cycle f + 4. The line is stored with only the ten sample bits of
each 16-bit field, and the six upper bits are written 0, since no reader uses them.

Each bank's operations follow one another, so a 3x5 window's lookups take at most four
cycles in a bank with four banks (eight with two) once it is the oldest window there, plus one
cycle for each fill into that bank meanwhile. A window therefore issues well within the 16
beats that the previous window takes to stream, with either bank count.

A miss meeting its fill
-----------------------

A tile always uses the bank of its coordinates. All operations on it pass that bank in the
order in which they entered Q, and each reads the bank's miss table in W after the operation
ahead of it has written the table. A fill can therefore never leave a waiter behind, and a
tile never gets two entries in one bank:

* A lookup that enters Q before its tile's fill reads the old tag and misses. It reaches W at
  least one cycle before the fill and finds the entry, which stays until the fill's W. A
  demand lookup adds its buffer and slot as a waiter, and the fill's W writes the slot.
* A lookup that enters Q after the fill reads the tag, data and valid bit that the fill wrote
  at the end of its Q, and hits. After an error fill it misses, finds the entry already freed
  (the R-stage match is masked with the valid bits in W), allocates a new entry and asks the
  L2 again. The error is therefore never cached, and a later window on the tile reads it anew.
* A lookup and a fill never enter one bank's Q in the same cycle.
* A second miss on a tile one cycle behind the miss that allocates it compares in R against
  the allocation in W by bypass, so it merges into the new entry.

Misses and table size
---------------------

Each bank has its own table of 32 / ``L1_BANKS`` entries (8 with four banks, 16 with two), 32
in the lane as before. An entry holds a tile, its row and column bits, a sent bit and one waiter
per window buffer (a flag and the slot within the bank). The plan's Little's-law figure is
about 13 tiles in flight per lane at the workload rate, spread evenly over the banks by the
group rule.

.. list-table:: Outcome of a lookup in W, in its bank's table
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
     - tile not held, fewer than 6 of 8 (12 of 16) entries used
     - allocate, with no waiter
   * - prefetch miss
     - tile not held, more used
     - dropped

A replayed tile's bit returns to its window's mask one cycle later, and the tile is looked up
again, oldest window first, until it hits or finds an entry. The prefetch cap keeps a quarter
of each table for demand misses. Every entry is freed by its fill and a fill needs nothing from
the lane, so demand misses always make progress.

Tables match by address within their bank. A stride below the plane's width puts one address
at two coordinates, possibly in two banks (a plane three tiles wide at a stride of two: tiles
(2, 0) and (0, 1)). Each bank then holds its own entry and sends its own request, with its own
row and column. The L2 keeps the two apart, since it merges only on equal address, row and
column, and each fill writes its own bank's line and waiters. Both windows get correct
samples and nothing merges across banks. The top never sends such a job, since it rejects a
stride below the width, but the lane does not rely on that. Planes that overlap in memory can
put one address at two rows of one bank. A miss on the second then merges while the first's
entry is live, and otherwise misses in its own line after the fill, takes a new entry and asks
again. The samples are correct either way.

Each table chooses its next unsent entry round robin. A second round robin over the banks
moves one choice per cycle into the request register (``miss_valid``, ``miss_addr``,
``miss_row``, ``miss_column``) or, while that register is held by ``miss_ready`` low, into a skid
register. ``miss_valid`` rises three cycles after the W cycle of the miss that allocated the
entry, when its bank wins the round robin and the request register is free.

A fill whose tile its bank's table does not hold, or holds but has not yet sent, breaks the
interface's rule that a lane receives only fills it asked for. An assertion in the miss table
fails on it. Such a fill still writes the L1 if it carries no error, and writes no window.

Prefetch and coalescing
-----------------------

The walker reads each descriptor in two cycles (fetch, then compare) and removes from its
rectangle the tiles inside the rectangle of the previous descriptor, when the descriptor is
not the first of its job (``first`` is 0). The previous rectangle is kept in a register as its
first and last tile column and row. In each cycle it issues at most one tag lookup: its lowest
remaining tile in rectangle order (3m + k) whose bank has no demand pick and no fill waiting in
that cycle. It then moves
to the next descriptor once none remain.

When demand takes the descriptor that the walker is on, the walker finds itself one behind
the demand pointer in the next cycle. It then drops the rest of that descriptor and moves to
the demand pointer, with the rectangle of the last descriptor that demand took as the
previous one. It may issue one more tag lookup for the dropped descriptor, which does no harm.

No line is ever held for a later window
---------------------------------------

Prefetch only fills the L1, and a window buffer holds the tiles of its own window and nothing
else. A window therefore needs exactly its own buffer and miss entries, of which the prefetch
cap always leaves two in each bank (four with two banks). Held lines can never block a window.
A block that holds many lines for its next row, such as a 64x64 block at x0 = 5 mod 8 and
y0 = 1 mod 4, only finds some of them evicted from the L1 and fetches them again.

Window buffers
--------------

A window starts at most 7 columns and 3 rows into its first tile, so its reads end at buffer
column 21 and row 17. Each buffer is stored by group, four slots to a group, and tile (m, k)
of the rectangle goes to group (s + m + k) mod 4 at index 3 when m = 4 and index k otherwise.
Every slot keeps only the samples that can be read:

.. list-table:: Slots of one group
   :header-rows: 1

   * - Index
     - Tiles
     - Samples kept
   * - 0
     - column 0, rows 0 to 3
     - 4 rows x 8 columns, 32
   * - 1
     - column 1, rows 0 to 3
     - 32
   * - 2
     - column 2, rows 0 to 3
     - 4 rows x 6 columns (buffer columns 16 to 21), 24
   * - 3
     - row 4, any column
     - 2 rows x 8 columns (buffer rows 16 and 17), 16

A group holds 104 samples, 1,040 bits, and a buffer 4,160 bits. Within a group each index
holds at most one tile of a rectangle, since rows 0 to 3 put a column in each group once and
row 4 adds at most one tile. Group g is written only by bank g mod ``L1_BANKS``, each slot
behind its own clock gate, so no multiplexer stands in front of the stored bits. The window
output decodes, once per beat and tile column, which buffer, group, index and sub-row feed
that column of the row, so the rotation by s costs one selection per output sample rather than
one per stored bit.

Invalidate and idle
-------------------

``invalidate`` is a one-cycle pulse that the top sends only while ``idle`` is 1. It clears
all 256 valid bits in that cycle and leaves tags and data as they are. Since an idle lane
holds no miss entry, no fill can arrive later and set a valid bit of an old line.

``idle`` is registered. It reads 1 when, in the cycle before, the footprint and the window
output were idle, the queue was empty, no buffer was taken, every miss table was empty, no
request was held, no operation was in A, F, Q, R or W of any bank, ``win_valid`` was low and no job was
offered. An idle lane holds nothing that could make it busy except a job, since an empty
miss table draws no fill, so the register is exact, or one cycle late when the lane empties,
and never reads 1 while anything is held.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookups in different banks in one cycle
     - Independent. Each bank issues its own.
   * - Two lookups in one bank in one cycle
     - Never. A bank picks one slot or walker tile per cycle.
   * - Fill and lookup in one bank in one cycle
     - The fill enters Q. The bank's lookup holds in A for the cycle, and its S picks nothing.
   * - Fill and lookups in other banks in one cycle
     - All proceed.
   * - Fills in consecutive cycles
     - Each takes its own cycle through its bank's Q, R and W. Lookups in those banks hold
       while the fills pass.
   * - Demand and prefetch in one cycle
     - The walker issues only into a bank that demand and fills leave free.
   * - Misses in several banks in one cycle
     - Each acts in its own bank's table. Their requests leave in round-robin order, which is
       free.
   * - Miss and the fill of its tile
     - See A miss meeting its fill. The miss merges if it enters Q first, and hits otherwise.
   * - Two misses on one tile in consecutive cycles
     - Same bank, so the second merges into the first one's new entry. One request is sent.
   * - One address at two coordinates in two banks
     - Two entries, two requests and two fills (see Misses and table size).
   * - Demand miss on a tile that prefetch has asked for
     - Merge.
   * - Fill that evicts a line being read
     - A lookup ahead of the fill read the old line in its own Q. The fill's write comes after.
   * - A demand hit and a fill on one bank's write bus
     - Never in one cycle, since at most one operation is in a bank's W. In different banks
       both write, on their own buses and slots.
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
     - Round robin over each bank's entries not yet sent, and over the banks. Their order
       against the lookups is free.
   * - Order of fills
     - Free. The fill's row and column name the bank, whose table finds the entry by its tile.
   * - Order of window starts
     - Descriptor order, invalid descriptors included.
