Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each finding below is fixed in the plan and the
specification, and each has the bench case, model check or run that shows it. Findings 14 to
19 come from a second review of the plan, and 20 and 21 from the protocol models. Findings 22
to 32 come from two reviews of the change to per-bank lookups and row-and-column indexes
after the first full pass (see Change after the first full pass in the plan), which reopened
the RTL freeze. Findings 33 to 37 come from the review of release 1.1's event counters, made
as an ECO on release 1.0's routed top (commit 237300f), and 38 to 43 from our own review of that
change while it was built. Findings 44 to 46 come from a review of the resets and of flat
timing after release 1.1, which laid the top out again from its sources with the counters.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 40

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 32x32 blocks need about 3.8 new tiles per window, so four lanes at 64 cycles a window
       keep 36 or more misses in flight; 32 L2 entries give 72 cycles a window, and a
       16-entry lane table caps a lane at 6.5 new tiles per 64 cycles.
     - serious
     - 64 L2 entries with a 6-bit ARID, 32 per lane, look-ahead of at least four windows
       across jobs; Little's law in the plan.
     - top bench ``test=workload`` (AXI latency 100 to 200 cycles, ``cycles_per_window``)
   * - 2
     - A hit on Y in way 1 reads its tags while the R beat for X in the same set picks way 1
       as victim and writes it; the hit then sends X's data as Y.
     - serious
     - Victim chosen and marked pending when the miss is allocated; a pending way never
       hits; the R beat writes the pending way; a set with four pending ways gives an
       uncached fill.
     - L2 pipeline model; top bench ``test=collision`` (hits on the victim's set around the R beat)
   * - 3
     - Lane 3's request for X matches entry 7 in the cycle in which entry 7 retires with
       waiters {lane 0}; lane 3 never gets X, or a second entry puts X in two ways.
     - serious
     - Merge compare up to and including the retiring cycle, lane mask read after every
       earlier merge; in the lane, fills pass the bank pipeline in order with lookups.
     - message and pipeline models; top bench ``test=collision``; lane bench ``test=collide``
   * - 4
     - A 2048-wide frame has a stride of 256 tiles, so a window column shares one L1 line and
       a 64x64 footprint column one L2 set.
     - moderate
     - Hashed set index at both levels, replaced by the row-and-column index (23).
     - top bench ``test=workload`` on 2048-wide references; lane bench ``test=stride``
   * - 5
     - A 64x64 block at x0 = 5 mod 8, y0 = 1 mod 4 holds 30 lines of one row for the next; a
       buffer under 36 slots cannot start the next window.
     - moderate
     - Look-ahead fills only the L1; a window buffer holds one window's tiles and no line is
       ever held for a later window.
     - lane bench ``test=block64`` (that block)
   * - 6
     - Tile T returns SLVERR and is installed in both caches; a later job hits it with no flag.
     - serious
     - An error beat is written into no cache, reaches the waiting windows with ERROR and is
       kept in ERR_ADDR.
     - top bench ``test=errors``; lane bench ``test=error``
   * - 7
     - Behind a synchronous reset, ``job_ready`` and ``m_axi_arvalid`` stay high for two or
       three edges after ``rst_n`` falls.
     - serious
     - Reset synchronizers assert at once; their outputs force the port valids and readies low.
     - top bench ``test=reset_core`` (reset in each cycle of a transfer, no handshake while low)
   * - 8
     - A core reset clears the APB acknowledge within three core cycles, under one ``pclk``
       period, so the same access ends two ways.
     - serious
     - The core half never drops an acknowledge while the request is high, and the top's
       registered reset alone decides each access's response and write, so an access performed
       while it is low completes with PSLVERR and no effect.
     - top bench ``test=reset_core`` (both outcomes checked)
   * - 9
     - Software writes invalidate while the job source keeps the queue full; the unit never
       idles, or next-frame jobs hit stale lines.
     - moderate
     - The command closes ``job_ready``, the unit drains, clears and reopens, with DRAINING.
     - top bench ``test=invalidate``
   * - 10
     - After reset a reference's size reads 0, and Clip3(0, -1, x) fetches outside the buffer.
     - moderate
     - Reference 7 and zero width or height give the invalid header.
     - top bench ``test=directed``
   * - 11
     - 65,000 cells and the macros fill 405 x 95 um exactly; scan and 11,000 SRAM hold
       buffers take it to 68%.
     - serious
     - Utilization defined on the final routed lane; outline from the trial synthesis and the
       growth of the first full pass; first estimate 405 x 106 um.
     - utilization check on the routed lane
   * - 12
     - The east L2 macro column ended at the lanes' edge, leaving 742 usable M6 tracks for
       about 850 pins.
     - serious
     - A 15 um pin channel between the L2 and the lanes, lane pins on M4 and M6.
     - top global route with no overflow at the lane pins
   * - 13
     - One source point per bump read 2.7% of drop at 1.6 W/mm2 against a 2.0% share.
     - moderate
     - Bumps modelled as strap points under a 16 um pad; 0.5% lane and 2.5% top.
     - sign-off IR check at both levels
   * - 14
     - Lane 0 keeps tile T valid after the invalidate because the lanes have no invalidate
       input; a memory that is a fixed function of the address hides it.
     - serious
     - ``invalidate`` and ``idle`` lane ports; the memory model's samples depend on a
       generation number that changes before each invalidate.
     - top bench ``test=invalidate``; lane bench ``test=invalidate``
   * - 15
     - A 5-bit AXI ID gives entries 3 and 35 the same ARID once more than 32 reads are open.
     - serious
     - 6-bit ``m_axi_arid`` and ``m_axi_rid``.
     - top bench ``test=workload`` (more than 32 reads open, out-of-order returns)
   * - 16
     - A queued job is projected with reference registers written after it was accepted.
     - moderate
     - Parameters and geometry captured at acceptance.
     - top bench ``test=directed`` (register writes under back-pressure)
   * - 17
     - ``presetn`` asserts just before the edge that captures an APB write, resetting some
       address bits but not the request, so the core writes a wrong register.
     - serious
     - Two more ``pclk`` flops after the synchronizer before any bridge reset; address and
       data registers without reset.
     - top bench ``test=reset_apb``
   * - 18
     - Chroma planes have no geometry and no subsampled projection.
     - serious
     - PLANE field, per-plane base and stride, SUBX and SUBY, and AV1's subX/subY in the
       projection.
     - top bench ``test=planes``; lane bench ``test=edges``
   * - 19
     - XORing the low eight tile-address bits with the next eight maps a 3x5 window in a
       2048-wide frame onto seven indexes.
     - moderate
     - The higher bits are reversed before the XOR at both levels.
     - reference model self-test (spread over the sets at each stride); lane bench
       ``test=stride``
   * - 20
     - A fill reads its entry's lane mask in R3 and frees the entry while the lookup one
       behind it, of the same tile, compares in R2 and merges into it; that lane is in no
       mask and waits forever (13 steps in the pipeline model).
     - serious
     - The fill in R3 takes in the lane of the R2 lookup of its own tile, and every table
       write happens in R3.
     - L2 pipeline model; top bench ``test=collision``
   * - 21
     - A fill writing the data macros at R4 meets a hit's read of the same way pair one cycle
       behind it, a read and a write on a single-port macro in one cycle (19 steps).
     - serious
     - The fill writes the data macros from R3, the slot that a hit uses for its read.
     - L2 pipeline model
   * - 22
     - A 1920-wide plane at base tile 0x1000: tiles (0,0) at 0x1000 and (16,0) at 0x1010
       share a pure row-and-column index and the tag bits [33:8], so the second hits on the
       first's samples.
     - serious
     - Each tag keeps every address bit that its index does not give: L1 {addr[33:5],
       addr[b-1:0]} with the bits beyond the 28-bit macro word in flip-flops, L2 addr[33:4].
     - lane bench ``test=stride`` (tiles 0x1000 and 0x1010 of a 1920-wide plane); top bench
       ``test=planes`` (the same tiles in every lane); reference model ``index_test``
   * - 23
     - A prefetch miss on tile (0,1) of a 240-stride plane (0x10F0) belongs in bank 1, but its
       fill carries only the address, so neither the lane nor the L2 can find its line or
       set.
     - serious
     - The miss request carries the tile's row and column low bits, the L2 keeps them in its
       miss entries and returns them with the fill; lane ports and pin order change.
     - lane bench (its L2 model returns each request's row and column and checks them
       against the windows' tiles); pin order of the new freeze
   * - 24
     - A 3x5 window with four tiles in banks 0 to 2 and a fill entering bank 1 two cycles in
       ends its lookups after five cycles, so a fixed 4-cycle bound fails a correct design.
     - minor
     - The lane bench bounds tiles per bank and counts a window's issue cycles only while it
       is the oldest window in the bank and no fill holds the bank.
     - lane bench storage-group bound on every window; lane bench ``test=collide`` (issue
       cycles of one window per bank, with fills in F at each of its picks)
   * - 25
     - Columns 22 and 23 of a window buffer are never read either (the column offset is at
       most 7), 1,080 flip-flops a lane beyond rows 18 and 19; a write multiplexer per bank on
       the other bits would cost about 3,600 um2.
     - minor
     - Rows 18 and 19 and columns 22 and 23 removed; each group's tiles in its own slots, so
       writes need no multiplexer.
     - bit count in the plan; lane synthesis
   * - 26
     - An L2 set of tx[3:0] ^ tx[7:4] puts rows 3 and 18 of a 16-row area on one value, and an
       L1 fold within a coordinate puts 448 of 64,800 windows of a 240 x 270-tile plane on a
       shared line.
     - minor
     - No fold: the sets take row bits and address bits side by side.
     - reference model ``index_test`` on four frame widths, luma and chroma, two strides
       each; it fails on a folded L2 index (32 of 64 checks)
   * - 27
     - A plane three tiles wide at a stride of two: tiles (2,0) and (0,1) share an address but
       lie in banks 2 and 1; both miss in one cycle and take two entries.
     - minor
     - The top rejects a stride below the plane's width as an invalid job. The lane keeps one
       entry per bank, the L2 merges only on equal coordinates, and both windows get correct
       samples.
     - lane bench ``test=stride`` (tile 0x5002 requested once in bank 2 and once in bank 1);
       top bench ``test=directed`` (strides one below the width and 0, luma and chroma)
   * - 28
     - Planes that overlap in memory: tile X is valid in one L2 way (coordinates A) while an
       entry for X with coordinates B is live; a request for X with B hits the way and merges
       into the entry, and gets two fills for one request.
     - moderate
     - A lookup that hits merges into no live entry. A lookup whose own entry retires joins
       that fill and does not hit, as before.
     - L2 pipeline model with one tile asked at two columns of one row; without the rule it
       fails in 22 steps (join) and 23 (merge); top bench ``test=planes`` (overlapping planes,
       and ``test=cases`` (the model's 23-step sequence)
   * - 29
     - One address at two rows of one lane bank (overlapping planes): after the first fill the
       second lookup misses in its own line and sends a second request, against the stated
       outcome that no second request is sent.
     - minor
     - The outcome tables give the case: merge while the entry is live, otherwise a new entry
       and a new request, with correct samples.
     - the specification's outcome tables; no bench case
   * - 30
     - The change left the cycles from an allocating miss to ``miss_valid`` unstated for the
       two-level round robin.
     - minor
     - The figure is given once, in Lane memory side.
     - lane bench case 9 (5 cycles from a lookup's Q stage to its request)
   * - 31
     - The change adds twelve west-edge lane pins and re-derives the outline and die, which
       were fixed at RTL freeze.
     - moderate
     - The change reopens the freeze; outline, pin order and port budgets are issued again.
     - the plan's RTL freeze section
   * - 32
     - A 48,000 um2 lane at 405 um width gives a 307,657 um2 die at 1.18:1, over the 305,000
       um2 bound.
     - minor
     - Width and height are derived together from the routed lane's area.
     - the plan's floorplan table
   * - 33
     - A second top bench doubles CI and the release run: the top bench step held 7 cores for
       2,584 s while the layout chain held 8 until 1,928 s, a second bench, coverage and
       mutant run on the patched copy ends near 4,500 s, and a second top sign-off of
       2 h 50 min takes ``make signoff`` to about 6 h 45 min.
     - serious
     - The top's bench, coverage and mutants run once, on the patched copy. Release 1.0's
       top keeps its lock and design checks and its layout through detailed routing, and
       ``make signoff`` signs off the ECO'd top only.
     - CI time of ``.ci/run`` on a clean clone; the release run's time (runs 034 and 035)
   * - 34
     - ECO routing beside the clock entry redraws register-tree wires on the trunk rule; a
       redrawn wide wire met its taper in a shape that is not a rectangle before (M6.AUX.3),
       the router reported nothing, and the deck reads about a fifth of the die's windows.
     - serious
     - The routing stage's wide-wire check runs after every detailed route of the ECO; a bent
       net is routed again without the rule, and the stage stops if one remains. The run
       record names the nets and the windows they cross.
     - ECO stage log (``clknet_1_0_0_clk`` and ``clknet_8_6_0_clk`` cured on every run of
       run 034); top sign-off drc (run 035)
   * - 35
     - Own checks of the ECO read release 1.0: the reset check's file list names the rtl/
       files of the checkout, the reference model is outside the copied folders, flat timing
       reads release 1.0's routed database and parasitics.
     - moderate
     - The copy takes rtl/, tb/ and model/ and its file lists name the copy's files. Every
       own check takes the top's inputs from one set of variables, prints each file it reads,
       and fails on a missing one or, for the simulator checks, on a file of the checkout.
     - own checks' logs in the release run (run 035); each seen to fail on a missing input
   * - 36
     - Equivalence proves unchanged logic between two syntheses: with the patched synthesis
       as files.synth, the shear stage's products may map differently and leave points
       undecided, which fails.
     - moderate
     - files.synth is release 1.0's synthesized netlist with the new registers and cones
       spliced in, so the unchanged logic is the same netlist on both sides.
     - ECO sign-off equiv and rtl (run 035); ``make eco-equiv``
   * - 37
     - An event flop at the AXI interface, about 400 um from the register file's clock
       leaves, would break the 60 ps clock-pin slew at typical and the port registers' clock
       arrival rule.
     - minor
     - Each new flop hangs on an existing leaf near it. The AR event flop stands beside the
       AR register on its leaf, and the job event flop beside the job input's register.
     - ECO stage log (leaf of each new flop); sign-off clocks and slack (run 035); flat skew
   * - 38
     - The patched synthesis builds each counter's increment as a ripple of 16 OR gates:
       the copied cone missed setup by 354 ps on the placement and 444 ps once routed.
     - serious
     - Each counter keeps a flag per nibble that the nibble holds 0xF, so the carry into a
       nibble is the event and the flags below it. The count is unchanged.
     - run 034; bench ``test=model_counters`` (wrap and preload across every nibble)
   * - 39
     - Repair moved 99, then 336, of release 1.0's cells (its own earlier buffers and
       gates), although they were held.
     - serious
     - Repairs in the ECO move no cell and place nothing again; the stage counts start cells
       that moved after every step and stops at the end if any did.
     - run 034; sign-off frozen placement (run 035)
   * - 40
     - New loads on frozen nets that the cones share (the L2 arbiter's grant, the shear
       verdict) took up to 20 ps from paths that release 1.0 met with a few ps to spare.
     - moderate
     - Repair rounds on extracted wires size and buffer the new cells and the shared nets;
       cells of release 1.0 are held.
     - run 034 (repair rounds); sign-off slack (run 035)
   * - 41
     - At power-up, a core reset released before the APB half's reset has cleared the
       handshake could let the core perform a stale access and load a counter (or any
       register) with garbage, against the rule that counters read 0 after reset.
     - moderate
     - The power-up rule (both resets low together for 4 ``pclk`` and 8 ``clk`` cycles)
       clears the request within three ``pclk`` edges and the core half within three ``clk``
       edges before the core reset ends. No RTL change.
     - four-state reset check; bench ``test=reset_both`` and ``test=model_counters`` on RTL and
       netlists from a random start state (counters read 0 after power-up)
   * - 42
     - The splice reused release 1.0's nets whose structure matched a net of the patched
       netlist, by name. In the routed top, release 1.0's repairs had rebuilt logic and moved
       names (``_017343_`` there computes what ``_017344_`` computed after synthesis), and the
       layout step of the equivalence check failed on all 32 response bits.
     - serious
     - The splice shares only registers, ports, macros and lanes, whose names no repair
       changes, and copies every gate of the cones.
     - ``make eco-equiv`` (both steps equivalent, run 034); sign-off equiv and rtl (run 035)
   * - 43
     - From random start 3 of the sign-off's simulation of the ECO's spliced netlist, the
       lane's protocol assertion ``fill_has_entry`` fails at time 0, before any clock edge
       can apply a reset (also from start 6 of 8 tried; none of 8 on the routed netlist, none
       of 12 on release 1.0's synthesized netlist). The assertion's ``disable iff`` reads the
       lane's reset pin, which a register of the top drives and which starts random.
     - minor
     - Every assertion whose reset a register drives (the lane's miss table and the L2) waits
       until that reset has been applied once.
     - bench run from a random start (doc/verification.rst); sign-off gatesim (run 036)
   * - 44
     - A write whose setup phase ``presetn`` cuts is still performed: the bridge's handshake
       leaves reset two ``pclk`` edges after the APB synchronizer, so the edge that ends the
       setup phase raises the request inside the reset.
     - moderate
     - Only the rise of the request sees the synchronizer output, and the capture of address,
       data and direction has no reset, so a request never carries another access's fields.
     - bench ``presetn`` cut cases (doc/verification.rst); run 036
   * - 45
     - A read performed as ``rst_n`` falls can return a mix of register bits with PSLVERR low:
       33 response flops, the write enable and the job queue's accept took the core reset
       synchronizer's asynchronous fall as data.
     - moderate
     - The bridge selects on the registered top reset alone, and the queue accepts on
       ``job_open``, so no register but plain reset copies and one flop takes a synchronizer
       output as data.
     - own check ``reset-data`` (fails on the earlier RTL with 2,656 register bits); run 036
   * - 46
     - Flat timing derated the lanes' 48 SRAMs by 5%, not the 10% of a typical-only view,
       since the top's constraints name only the top's SRAMs.
     - minor
     - The flat check derates every typical-only macro of both levels by 10% and fails if a
       linked macro lacks it.
     - own check ``flat-timing`` (seen to fail without the lanes' derate); run 036
