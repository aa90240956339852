Top control
===========

The top level ``sapajou_rfs`` holds, beside the four lanes and the L2, the logic that takes
jobs in, checks and prepares them, and hands them to the lanes, together with the APB
registers and the resets. A job is taken into the job input register, looks up its reference
in the next cycle, passes the warp setup in nine stages while it waits in one of four queue
entries, and is offered to a lane by the dispatcher. The registers sit behind an APB bridge
that crosses from ``pclk`` to ``clk`` with a four-phase handshake.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``rfs_reset_ctrl``
     - both reset synchronizers, the registered core resets of the top logic, the L2 and each
       lane, and the two ``pclk`` flops in front of the bridge reset
   * - ``rfs_apb_bridge``
     - APB half on ``pclk``, register access half on ``clk``
   * - ``rfs_regs``
     - reference registers, STATUS, ERR_ADDR, CTRL, and the lookup port of the setup
   * - ``rfs_job_queue``
     - job input register, reference lookup, queue credits, four queue entries
   * - ``rfs_warp_shear``
     - the setup shear process, one job per cycle
   * - ``rfs_dispatch``
     - round-robin offer of the queue head to the lanes
   * - ``rfs_invalidate``
     - drain and invalidate sequence, DRAINING and IDLE

Resets
------

Each reset pin goes through its own synchronizer, two DFFASRHQNx1 flops that assert at once and
release on the second edge of their clock. These four flops are the only ones off the scan
chains. The core synchronizer output drives two kinds of load:

* the AND gates right before ``job_ready``, every ``winN_valid``, ``m_axi_arvalid`` and
  ``m_axi_rready``, so no transfer is offered or accepted from the instant ``rst_n`` falls;
* one register for the top logic, one for the L2 and one for each lane, from which every
  other core flop resets synchronously, so the lanes see ``rst_n`` as a synchronous input
  and the fan-out of the reset is timed from a clock edge.

The access half of the bridge selects its response and write enable on the top's registered
reset alone, one flop, so the 33 response flops and the write enable always take one
decision.

The APB synchronizer output closes PREADY at once, gates the rise of ``request``, and passes
two more ``pclk`` flops before it resets the registers of the APB half. The APB address and
write-data capture registers have no reset, and neither have the two handshake
synchronizers, ``request_seen`` and ``acknowledge``.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Clears
     - The other side sees
   * - ``rst_n``
     - job input, setup, queue, offers, invalidate state, every register of the map, STATUS
       and ERR_ADDR, and through their registered resets the lanes and the L2
     - The APB half goes on. The top's registered reset falls on the first ``clk`` edge after
       ``rst_n`` falls and rises on the third after ``rst_n`` rises, or the fourth if the
       synchronizer resolves late. An access performed on that first edge or before completes
       normally, and a value it wrote is then cleared. One performed on a later edge, up to
       and including the one on which the registered reset rises, completes with PSLVERR,
       reads 0 and has no effect. PREADY comes within the normal handshake time, however long
       the reset.
   * - ``presetn``
     - request, response and handshake state of the APB half, PRDATA, PSLVERR, PREADY
     - The core half goes on. A request that was already raised is carried out once, its
       response is dropped, and the handshake returns to idle before the APB half starts
       another. A setup phase that ends after the synchronizer output has fallen raises no
       request. Jobs, windows and AXI traffic are not touched.

Minimum lengths
~~~~~~~~~~~~~~~

We count a reset's length as the number of rising edges of its own clock during which the
pin is low.

For ``rst_n`` of N edges, the synchronizer output is low from the fall of the pin to the
second edge after its rise, and each registered reset follows one edge later. Every
synchronous core flop, in the top, the L2 and the lanes, therefore sees its reset on N + 2
consecutive edges. The top needs one such edge, because every state flop has a synchronous
reset and every data flop without one is qualified by a valid bit that has. The request
and acknowledge flops of the bridge need three ``clk`` edges to follow the request from any
start state, and those fall inside the reset. No ``pclk`` edge is needed, since nothing on
the APB side is cleared. So the top is reset by one ``clk`` edge. The specification asks for
8 ``clk`` cycles, which gives every core flop 10 reset edges.

For ``presetn`` of N edges, the registers of the APB half are held in reset on N + 2
consecutive ``pclk`` edges, P0 to PN+1. The hazard to clear is an acknowledge of a request
raised before the reset, which could otherwise close a new request that the core never saw.
The request falls after P0. The core then needs at most one crossing (0.952 ns), two edges
of its request synchronizer with one lost to metastability, and two more flops before the
acknowledge falls, which is 0.952 ns plus 5 ``clk`` periods, 5.71 ns. The acknowledge
crossing adds at most 0.952 ns, so the ``pclk`` synchronizer may catch the old acknowledge
at P1 but reads 0 from P2 on. A request started at P3 or later is therefore answered only by
its own acknowledge, which needs P0 to P2 in reset, N + 2 >= 3, so one ``pclk`` edge. The
core clock must run from P0 to P2, more than 10 ``clk`` cycles. The specification asks for 4
``pclk`` cycles, which gives 6 reset edges.

.. list-table:: Minimum lengths
   :header-rows: 1

   * - Reset
     - Needed by the top
     - Specified
   * - ``rst_n``
     - 1 ``clk`` cycle, no ``pclk`` cycle
     - 8 ``clk`` cycles
   * - ``presetn``
     - 1 ``pclk`` cycle, with ``clk`` running from P0 to P2
     - 4 ``pclk`` cycles
   * - both, at power-up
     - each its own length, and in four-state simulation ``rst_n`` low until the third
       ``pclk`` edge of ``presetn``
     - both low together for 4 ``pclk`` and 8 ``clk`` cycles

From a random start state both resets together bring every control output to a known value.
In four-state simulation of a netlist the acknowledge path stays unknown until the request
has been reset and has passed three ``clk`` edges, so ``rst_n`` must not release before
``presetn`` has been low for three ``pclk`` edges, or a register write enable can read as
unknown in that simulation. The specification holds both pins low together for 4 ``pclk``
cycles at power-up, which keeps this order.

APB bridge
----------

The APB half captures PADDR[11:2], PWDATA and PWRITE on a ``pclk`` edge at which PSEL is high,
no request is open and the synchronized acknowledge is low, and on the same edge raises
``request`` unless the APB reset synchronizer output is low. The capture has no reset, so a
request never carries the address, data or direction of another access. The APB half drops
``request`` when the acknowledge arrives, and waits for the acknowledge to fall before it
takes the next access. The core half passes ``request`` through ``rfs_sync`` and two more
flops, ``request_seen`` and ``acknowledge``, none with a reset, so the acknowledge follows the
request in every reset state. PENABLE and PADDR[1:0] are not read, since the request starts
on PSEL and completes in the access phase, and a byte address inside a word selects that
word.

.. list-table:: One access, with the first ``clk`` edge C1 after the request rises
   :header-rows: 1

   * - Edge
     - Event
   * - P0
     - the setup phase ends, address, data and direction are captured and ``request`` rises
   * - C1, C2
     - ``request`` through the two synchronizer flops
   * - C3
     - address, data and direction copied into the core half, ``request_seen`` rises
   * - C4
     - the access is performed, so a write takes effect, read data and PSLVERR enter the response
       registers, ``acknowledge`` rises
   * - P1, P2
     - ``acknowledge`` through the ``pclk`` synchronizer
   * - P3
     - PRDATA and PSLVERR loaded, ``request`` falls, PREADY high for one cycle
   * - P4
     - the transfer completes
   * - within 5 ``clk`` cycles of P3
     - ``request_sync``, ``request_seen`` and ``acknowledge`` fall in turn
   * - P5, P6
     - the low acknowledge through the ``pclk`` synchronizer, then the APB half is idle
   * - P7
     - the next access can raise ``request``

C4 comes 3 to 5 ``clk`` cycles after P0. When it misses the sampling window of P1, every later
step moves by one ``pclk`` cycle, so an access has three or four wait states and accesses
follow each other every 7 or 8 ``pclk`` cycles. After ``presetn`` the registers of the APB
half leave reset on the fifth ``pclk`` edge after the pin rises, or the sixth if the
synchronizer resolves late, and the first ``request`` can rise on that edge. The response
registers are written only at a rising acknowledge and have no reset, so PRDATA and PSLVERR
are stable from C4 until the APB half has loaded them. A read that completes with PSLVERR
returns 0, at an unmapped address as in reset. Every crossing runs from a flop to a flop.

An AXI error beat in the same cycle as the write that clears AXI_ERROR sets AXI_ERROR again and
loads ERR_ADDR, so no error is lost between the two.

Warp setup
----------

The setup follows the setup shear process and the resolve divisor process of the AV1 Bitstream
& Decoding Process Specification, sections 7.11.3.6 and 7.11.3.7. The job input register
loads ``job_data`` on every edge and is marked valid by the accepting edge E0. In the next
cycle the lookup reads the registers of the job's reference, chooses local or global
parameters, resolves the plane's base, stride, subX and subY, computes lastX and lastY as
(size - 1) >> sub, which equals ((size + sub) >> sub) - 1 for every size above 0, and applies
the rules that do not need the shear terms (REF 7, PLANE 3, zero WIDTH or HEIGHT, WM2 to WM5
out of range, WM2 not positive). At E1 it writes those fields into the job's queue entry and
starts the shear pipeline.

.. list-table:: Shear pipeline, stage k loaded at edge Ek
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - mat[2] to mat[5], entry number and verdict so far
   * - 2
     - FloorLog2(mat[2]), the divisor index f, alpha0 and beta0, and w = mat[3] * mat[4] as
       two 18 by 9 bit products
   * - 3
     - divFactor from the table, w from its two halves, alpha and beta reduced
   * - 4
     - alpha and beta written into the entry, their check, mat[4] * divFactor and
       w * divFactor as six products of at most 19 by 9 bits, the rounding bias
   * - 5
     - the rounding sum of gamma, the two halves of w * divFactor
   * - 6
     - gamma shifted and clipped, the rounding sum and shift of delta
   * - 7
     - delta clipped, gamma reduced
   * - 8
     - delta reduced
   * - 9
     - gamma, delta and the verdict written into the entry, which is then ready

Shifting mat[2] left until its leading one leaves bit 15 gives f for both branches of the
resolve divisor process as one rounding of the low 16 bits at bit 8. The table holds
Div_Lut[i] = round(2^22 / (256 + i)) for i = 0 to 256, built at elaboration by a constant
function. Round2Signed(x, s) is formed as (x + 2^(s-1) - sign(x)) >>> s, one addition and one
arithmetic shift, and since divFactor is positive the sign of each product is known from
mat[4] or w before the product is. Each shear term is a multiple of 64, so the pipeline and
the queue keep its bits [15:6] only. The check ``4|alpha| + 7|beta| < 2^16`` is made on the
reduced terms a and b as ``4|a| + 7|b| < 1024``, and ``4|gamma| + 4|delta| < 2^16`` as
``|g| + |d| < 256``.

A job is ready in its entry after E9, the dispatcher moves it into its offer register at E10,
and a lane can take it at E11. The setup takes one job per cycle and never stalls, so its rate is set by the
queue credits below.

A register write against a job
------------------------------

The lookup reads the registers in the cycle after the accepting edge, so a job sees every
write that the core half performed at or before the edge that accepted it, and none after.
The core performs a write at C4, at least three ``pclk`` edges before its PREADY. A job
accepted after the write's PREADY therefore always sees it, a job accepted before C4 never
does, and a job accepted between the two may see either value. The fields then travel with
the job in its queue entry and the lane job.

Queue and dispatch
------------------

Each job holds one of four credits from its acceptance until it leaves the queue for the
offer register, whether it is in the input register, in the setup or waiting in its entry. ``job_ready`` comes from a register
and is high when fewer than four credits are held after the current edge and no drain is in
progress. Because a job in setup always owns a free entry, the setup needs no back-pressure.
Entries are filled and emptied in acceptance order.

The dispatcher moves the head entry, once it is ready, into its offer register and offers it
to one lane at a time, holding the offer until that lane takes it. The lane is the first after
the last lane served, in the order 0, 1, 2, 3, 0, whose ``job_ready`` is high in the cycle of
the decision. After a reset the search starts at lane 0. The head leaves the queue on the edge
that loads the offer register, which frees its credit, and the offer is cleared on the edge
that hands the job over. A new decision is made in the next cycle, so at most one job leaves
every two cycles, and the unit holds at most five jobs that no lane has taken.

All four lanes share one set of ``job_data`` wires, driven from the offer register, with a
``job_valid`` for each lane. The register exists for the layout. Lane 3's pins are about
400 um from the queue, and with the wires driven through the queue's read multiplexer the
path to them missed setup by 43 ps at SS on global routes (run 011).

Invalidate
----------

A write of 1 to CTRL.INVALIDATE at its edge W closes ``job_ready`` from the cycle after W. A
job accepted on W itself was accepted before the write and is drained with the others. The
unit then finishes every job it holds with the cache contents it has. A flop samples, every
cycle, whether no job was accepted on that edge, no credit is held, the offer register is
empty, every lane's ``idle`` is high and the L2's ``idle`` is high. With ``job_ready`` closed nothing can start again, so the
first such sample during the drain ends it. In the next cycle ``invalidate`` is high for one
cycle at every lane and at the L2, which clear their valid bits at its end, and ``job_ready``
reopens in the cycle after. DRAINING reads 1 from W until the ``invalidate`` cycle. A write
while DRAINING is 1 joins the drain in progress and gives no second pulse. A write of 0 does
nothing. IDLE reads the same sample as the drain, one cycle late.

The lanes and the L2 must keep ``idle`` low in the cycle after they take a job or a request,
which both do, since their ``idle`` is formed from the state they hold.

Fill bus and stations
---------------------

The L2's fill register drives ``fill_addr``, ``fill_data`` and ``fill_error`` to all four
lanes on one set of wires, with one ``fill_valid`` each, and each lane's miss port connects
straight to its L2 port. The L2 round trip is planned at 7 cycles against the 9 allowed.
Should the layout need a station, one register stage on the fill bus adds one cycle and needs
no other change, because the fill bus has no ready and a lane keeps its miss entry, and so
stays not idle, until its fill arrives. A station on a miss port must be a two-entry buffer
to keep one request per cycle under ``miss_ready``.
