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

Findings and what was not run
-----------------------------

- Four of the design's assertions (``tag_pipe.sv`` line 558, ``gather_queue.sv`` 174,
  ``store_path.sv`` 185 and ``pred_buffer.sv`` 123) fail in the first two cycles of a four-state
  run. Their ``disable iff (rst)`` sees an unknown reset until the reset synchronizers have filled.
  The reset testbench holds the design's assertions off for the first 8 reset cycles. The bench
  runs in two states and does not see this.
- The final netlist has not been simulated, because routing has not finished. The placed netlist
  has no clock tree, and its chains are stitched as in the final one.
- The shift runs with zero-delay cells, so it shows connection, order and polarity of the chains,
  not shift timing, which is for the shift-mode timing analysis. Capture (scan_en low) is not
  simulated.
- The reset check starts at the last release and does not judge the outputs while a reset is in
  force. Neither target is part of ``make ci`` yet.
