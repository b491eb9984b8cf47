Scan shift and reset simulations
================================

We shifted random patterns through the 20 scan chains of the placed netlist, and simulated the RTL
through its resets from an unknown start. Both runs are four-state, so a flop that is left off a
chain or a control flop without a reset shows as an unknown value. The simulator and its options are
listed in ``tools/README.rst``.

Scan shift of the placed netlist
--------------------------------

``make scan-sim NETLIST=...`` was run on the placed netlist written by ``make place`` (110,533
instances, of which 9,574 are taps and end caps, and 20,052 scan flops). The chains are traced from
the netlist by ``scripts/trace_scan_chains.py``, through each flop's SI and QN and any buffer or
inverter between them. The testbench drives scan_en high and pulses core_clk and rx_lclk0-3
together at 10 ns. Each chain gets its own random pattern, and every scan_out bit after the first
pass of the chain is compared with the bit shifted in, inverted where the chain's inversion count is
odd. The run took 3.3 s, tracing and the copies of the cell models included.

=========  =========  ===========  ============  ============  ========  ======
Chain      Clock      Length       Falling edge  Inversions    Compared  Result
=========  =========  ===========  ============  ============  ========  ======
0          core_clk   1,132        0             1,132 (even)  1,166     pass
1 to 15    core_clk   1,133 each   0             1,133 (odd)   1,165     pass
16         rx_lclk0   491          36            491 (odd)     1,807     pass
17         rx_lclk1   491          36            491 (odd)     1,807     pass
18         rx_lclk2   478          35            478 (even)    1,820     pass
19         rx_lclk3   465          34            465 (odd)     1,833     pass
=========  =========  ===========  ============  ============  ========  ======

No chain has an inverter between its flops, so each chain's inversion count is its length. The lane
chains start with their falling-edge capture flops and pass::

    scan trace: 20052 of 20052 scan flops on the chains
    scan shift: 2297 cycles at 10.0 ns, scan_en high, all five clocks
    chain 16: length  491, inversions  491 (odd), 1807 bits compared, pass
    SCAN SHIFT PASS: 20 chains

The kit's cell models exist only for the regular threshold. ``scripts/cell_models.sh`` copies them
into the build folder under the L and SL names as well, and gives flop and latch outputs 10 ps, so
that the clock tree of the final netlist cannot let a bit pass two flops in one edge.

``make scan-sim-bad`` breaks four copies of the same netlist. Each is refused, and for the reason
expected.

===============  ==========================================  =========================================
Case             Fault                                       Refused by
===============  ==========================================  =========================================
swapped_si       SI nets of two flops exchanged              the trace (chain 5 ends at scan_out[8])
cut_chain        one SI tied low                             the trace (chain 2 reaches nothing after
                                                             ``u_core.u_gather_queue.body[3][10]``)
scan_enable_low  one flop's SE tied low                      the simulation (chain 2, 1,144 of 1,165
                                                             bits wrong)
falling_edge     one core flop inside a chain made SDFL      the simulation (chain 2, 580 of 1,165
                                                             bits wrong)
===============  ==========================================  =========================================

The last two cases trace as whole chains, so only the simulation finds them. The falling-edge case
shows that a rising-edge flop ahead of a falling-edge one is caught, which is the order that the
stitching must avoid in the lane chains.

Reset with unknown start
------------------------

``make xcheck`` simulates the RTL of ``design.json`` with the models in ``sim/``. Every input is
held at a defined value (valids and requests low, pred_ready high, scan_en low, idle link beats).
core_rst_n and rx_rst_n0-3 are low from the start for 16 core cycles, the core is released, then
each lane 1.6 cycles after the one before. Each lane is reset once more on its own for 3.3 cycles
during the check. The outputs are sampled a quarter period after every core_clk edge for 600 core
cycles after the last release. That window holds the 128-cycle tag clear, the first SYNC on tx_data
and the SYNC that follows each further lane reset.

==============  ==========  ============================
Output          Unknown     Note
==============  ==========  ============================
cmd_ready       never
rcn_ready       never
pred_valid      never
reg_ack         never
tx_fclk         never       sampled high and low
tx_data[71:0]   never
scan_out[19:0]  never       tied low in the RTL
==============  ==========  ============================

The run took 0.2 s. pred_data, pred_last, pred_error and reg_rdata count only with their valid or
acknowledge, and the through bus has no valid, so these are not checked.

``make xcheck-bad`` deletes the reset of pred_valid (``rtl/pred_buffer.sv``) in a copy of the RTL.
pred_valid then stays unknown, because its enable depends on its own value::

    pred_valid       UNKNOWN in 1222 samples, first at 20.220 ns (0.4 cycles after release)
    ERROR: tb/reset_x_tb.sv:154: XCHECK FAIL: 1 of 7 outputs unknown

Assertions while the reset is unknown
-------------------------------------

In the first runs four of the design's concurrent assertions (in ``tag_pipe.sv``,
``gather_queue.sv``, ``store_path.sv`` and ``pred_buffer.sv``) failed at the first two core_clk
edges, 0.444 and 1.333 ns. Each was written with ``disable iff (rst)``, and an unknown rst does not
disable an assertion. The synchronized reset is unknown until the two synchronizer flops and the
register behind them have been clocked, three edges after power-up. The reset testbench held every
assertion off for the first 8 reset cycles to get past this, which would also have hidden a real
failure in that window.

We now disable each concurrent assertion while its reset is anything but a known 0
(``disable iff (rst !== 1'b0)``). The two immediate checks, in ``sc_check.sv`` and
``scoreboard.sv``, judge only while ``rst === 1'b0``, and ``sc_check`` takes rst as an input for
that alone. Every assertion in the RTL is in the core_clk domain and uses its synchronized core
reset. No other RTL line changed, and the design as the synthesis tool elaborates it is the same
file, byte for byte, before and after. The testbench no longer turns assertions off, and ``make
xcheck`` now also fails when the simulator reports an assertion failure.

===========================================  ==================  =======
Run of ``make xcheck``                       Assertion failures  Result
===========================================  ==================  =======
Before, with the testbench's hold-off        0 (held off)        pass
Before, without the hold-off                 8 (4 x 2 edges)     fail
After                                        0                   pass
===========================================  ==================  =======

A guard that is too wide would hide real faults, so we negated each of the seven asserted
expressions in turn in a copy of the RTL. In the reset testbench each negated concurrent assertion
first failed at 16.443 ns, the edge at which rst falls, and then at every edge (615 failures).
The reset testbench sends no traffic, so it does not reach the two immediate checks. In the bench's
``+test=workload``, run in four states in the simulator, every negated check failed in traffic
(the concurrent ones from 17.3 ns, ``sc_check`` from 1.062 us and ``scoreboard`` from 1.070 us).
With the checks as written, all 12 bench runs passed in four states with no assertion failure.

``make xcheck-bad`` now has a second case, ``check_unguarded``, which puts back ``disable iff
(rst)`` on the gather queue's assertion in a copy of the RTL::

    pred_valid_unreset: refused
        pred_valid       UNKNOWN in 1222 samples, first at 20.220 ns (0.4 cycles after release)
        ERROR: tb/reset_x_tb.sv:149: XCHECK FAIL: 1 of 7 outputs unknown
    check_unguarded: refused
        xcheck: design assertion failed

Findings and what was not run
-----------------------------

- The bench runs in two states in sign-off, so only the four-state runs above show that the
  assertions keep quiet while the reset is unknown. The four-state bench runs are not a make
  target.
- The final netlist has not been simulated, because routing has not finished. The placed netlist
  has no clock tree, and its chains are stitched as in the final one.
- The shift runs with zero-delay cells, so it shows connection, order and polarity of the chains,
  not shift timing, which is for the shift-mode timing analysis. Capture (scan_en low) is not
  simulated.
- The reset check starts at the last release and does not judge the outputs while a reset is in
  force. Neither target is part of ``make ci`` yet.
