Scan chains
===========

Every flop of Sapajou-RFS but the four reset synchronizer flops (DFFASRHQN, two in each
domain) is an ASAP7 scan flop on one of the chains. The flow swaps each DFFHQN for the SDFH of
its size after the floorplan and stitches the chains by location after the first global
placement. Each chain runs east through the upper half of its band of rows and back west
through the lower half, so it starts and ends at the west edge where the scan ports are.
SDFH has only QN, so every stage inverts.

Chains
------

The lane has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has 21. Index
4n + m is chain m of lane n, passed from the top's pins to the lane's pins through port
buffers only, 16 to 19 hold the top's own ``clk`` flops, and 20 holds the ``pclk`` flops of
the APB side. No chain mixes clocks.

.. list-table:: Chains of the placed databases (run below)
   :header-rows: 1

   * - Level
     - Chain
     - Scan flops
     - Inverters between flops
     - Inversions
     - ``scan_out`` is
     - Clock
   * - ``rfs_lane``
     - 0
     - 5,682
     - 0
     - 5,682
     - the input
     - ``clk``
   * - ``rfs_lane``
     - 1
     - 5,683
     - 38
     - 5,721
     - complemented
     - ``clk``
   * - ``rfs_lane``
     - 2
     - 5,682
     - 0
     - 5,682
     - the input
     - ``clk``
   * - ``rfs_lane``
     - 3
     - 5,683
     - 26
     - 5,709
     - complemented
     - ``clk``
   * - ``sapajou_rfs``
     - 4n + m
     - as lane chain m
     - as lane chain m
     - as lane chain m
     - as lane chain m
     - ``clk``
   * - ``sapajou_rfs``
     - 16 (routed, run 036)
     - 3,679
     - 20
     - 3,699
     - complemented
     - ``clk``
   * - ``sapajou_rfs``
     - 17, 18, 19 (routed, run 036)
     - 3,680 each
     - 12, 10, 8
     - 3,692, 3,690, 3,688
     - the input
     - ``clk``
   * - ``sapajou_rfs``
     - 20
     - 83
     - 0
     - 83
     - complemented
     - ``pclk``

The lane holds 23,494 scan flops and the top 108,778 with its four lanes (14,802 of its own,
the event counters' 160 among them).
In the lane, 32 links pass two inverters in series and 16 pass one buffer, so a chain's output
is complemented exactly when its length is odd. The two ``rfs_sync`` first stages of
the APB bridge sit inside chains 17 and 20; no chain ends on one.

The check
---------

``make lane-scan`` and ``make top-scan`` (from ``tests/scan/scan.mk``) read each level's
latest DEF (``eco``, ``route``, ``cts`` or ``place``, the last one written) and do three
steps.

- OpenROAD reads the DEF with the kit's LEFs, and at the top with the lane abstract that the
  top was laid out with, and writes the gate netlist. SRAMs become empty modules with their
  pins, since they take no part in shifting.
- ``tests/scan/scan_chains.py trace`` follows each ``scan_in[k]`` through SI and QN pins and
  any buffers and inverters to a ``scan_out`` pin, counting flops and inversions, and stops at
  any net that reaches no chain sink or more than one. At the top it enters a lane at its
  ``scan_in[m]`` and carries on from the lane's ``scan_out``. It fails when a chain ends on
  another index, loops or forks, when a scan flop is on no chain or on two, when a flop other
  than DFFASRHQN has no scan, when a chain mixes clocks (each CLK pin traced back through tree
  buffers and clock gates) or ends on a synchronizer's first stage, when top chain 4n + m
  does not pass exactly lane n's chain m, and when the SE pin of any scan flop or clock gate
  does not come from ``scan_en`` without inversion. It writes ``chains.txt``,
  ``chain_order.txt`` (every flop in shift order) and the testbench.
- The simulator runs the testbench on the netlist without timing, from an unknown state.
  ``scan_en`` is 1 throughout, ``clk`` and ``pclk`` run at 10 ns (``pclk`` 2.5 ns later),
  resets are inactive and the other inputs 0. Every chain gets its own pseudo-random stream
  of as many bits as the longest chain plus 16, all chains at once. At each falling edge from
  the chain's latency on, ``scan_out[k]`` must equal the bit driven a chain length earlier,
  complemented where the chain inverts. An unknown output is a mismatch, so a flop without a
  clock, an open clock gate or a broken shift path shows up.

At the top we simulate the whole level, with the lane's own netlist in all four instances, so
the lane chains are shifted through the top's port buffers and the lanes together. The
cell models are the kit's RVT behavioural models, copied at run time for the LVT and SLVT
names, with a 50 ps delay on flop and latch outputs. Without it, a flop behind a clock gate
takes its edge a step after a flop on the free clock and could catch that flop's new value.
The run below also passed without the delay.

Results
-------

.. list-table:: Scan shift check at commit 5829840
   :header-rows: 1

   * - Level
     - Database (first 16 digits of its SHA-256)
     - Trace
     - Bits checked per chain
     - Simulation
     - Simulation time
   * - ``rfs_lane``
     - ``build/rfs_lane/place.def`` (d22d8c5da05ba051)
     - pass
     - 17 or 18
     - pass
     - 1.9 to 4.1 s
   * - ``sapajou_rfs``
     - ``build/sapajou_rfs/place.def`` (844728afd6544333) with the lane's database above
     - pass
     - 17 or 18 (lane chains), 2,253 or 2,254 (16 to 19), 5,617 (20)
     - pass
     - 6.1 to 10.6 s

Both levels shift for 5,699 cycles of 10 ns, the longest lane chain and 16 more. Each target
takes about 10 s (lane) and 20 s (top) with the netlist and the trace, on four cores. The
simulation time varied with the load on the machine over eight runs of the lane and five of
the top. Neither level has a routed database yet, so the check has run on placed databases
only.

How the check was seen to fail
------------------------------

``make lane-scan-fault`` builds two copies of the lane's good netlist and runs the trace and
the good netlist's testbench on each.

.. list-table::
   :header-rows: 1

   * - Fault
     - Trace
     - Simulation
   * - The middle flops of chains 0 and 1 trade SI nets
       (``u_window_out.g_buffer[0].u_buffer.g_slot[10].slot_data[303]`` and
       ``u_window_out.out_data[45]``)
     - fails: ``scan_in[0]`` arrives at ``scan_out[1]`` and ``scan_in[1]`` at ``scan_out[0]``
     - fails: 12 of 18 bits wrong on chain 0, 11 of 17 on chain 1, chains 2 and 3 clean
   * - SE of the clock gate ``u_issue.u_address_gate.u_icg`` tied low
     - fails: its SE comes from the constant 0
     - fails: ``scan_out`` unknown on every checked bit of chains 2 and 3 (18 and 17), which
       pass through the flops behind that gate

The netlist written straight from the lane's DEF also failed, before the check renamed nets.
When stitching moves ``scan_out[3]`` from its tie-low buffer to the chain, the old net keeps
the name ``scan_out[3]`` and still feeds constant inputs of a tag macro. A Verilog netlist
then joins that net to the port again, so the port has two drivers and chain 3 read unknown on
13 of 17 bits. The database itself is right. The check now renames such a net before writing
its netlist, and prints each one it renames.

Limits
------

- The simulation has no timing, so shift-mode hold on the chain links is left to sign-off's
  timing in the ``shift`` mode.
- The longest chain of each level carries only 17 bits of the pattern to its output. That
  is enough to show every link passes data in order, but it does not exercise every flop with
  both values.
- Capture (``scan_en`` 0) is not simulated.
