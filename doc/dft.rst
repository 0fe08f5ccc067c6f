Scan and reset checks
=====================

Every flop of the decoder is a scan flop except the four flops of the two reset synchronizers. Synthesis maps
to plain flops, the floorplan step swaps each one for the ASAP7 scan flop of the same drive (``SDFHx1`` to
``SDFHx4``), and the placement step stitches them by location into twelve chains from ``scan_in[i]`` to
``scan_out[i]``. Once the clock tree stands, each chain keeps its flops and ports but is walked anew one clock
leaf at a time, so that a shift hop joins flops on one leaf wherever it can (:doc:`flow`, section *Scan*). These scan flops have only an inverted output, so every stage inverts. ``scan_en`` drives the SE
pin of every scan flop and of all 91 clock gates, so every clock reaches its flops during shift. A chain stays in
one clock domain and needs no lockup latch. The reasons for this arrangement are given in :doc:`plan`.

The sign-off command does not trace chains, so we check them with a shift simulation of the final netlist. A
second short simulation checks that no control output of the RTL is unknown after reset.

Chains
------

The final netlists of release 1.4 (runs 80 and 81) hold 11,226 and 11,218 scan flops, of which 100 and 92 are
spare flops (:doc:`flow`, *Spare cells*), stitched by location like the others. The stitcher's report, the trace
through the netlist and the shift simulation agree on the chains below.

=======  ==========  ==================  ======================
chain    clock       flops (850 MHz,     ``scan_out`` shows
                     1 GHz)
=======  ==========  ==================  ======================
0 to 9   core_clk    933, 932            the inverse of the bit
10       core_clk    925, 927            the inverse of the bit
11       det_clk     971, 971            the inverse of the bit
=======  ==========  ==================  ======================

Release 1.2's chains held 876 flops (0 to 9), 870 and 968 and showed the bit shifted in; until release 1.1 chains
0 to 9 held 867 flops (864 in chain 10) and showed its inverse.

A chain of L flops inverts when L is odd. Between two neighbouring flops the trace finds only buffers, delay
cells and pairs of inverters, which keep the polarity. The stitcher prints its list on each placement, and the
walk after the tree keeps each chain's length, so the lengths above belong to the current netlist and can move by
a few flops from run to run.

Shift simulation
----------------

``make scan-shift`` takes ``build/flow/6_final.v`` and the stitcher's list from ``build/flow/4_place.log``, and
works in ``build/dft/scan/``.

First ``scripts/scan_chains.py`` reads both. It stops unless the list names twelve chains whose lengths add up
to the number of scan flops in the netlist, so that no scan flop can be left off every chain. It traces each
chain from ``scan_in`` through buffers, inverters and SI pins to ``scan_out`` and prints the traced length
beside the stitched one. It then writes three files for the simulation:

- a copy of the netlist in which every cell is named by its RVT model, since the PDK has Verilog models of
  the RVT cells only and the LVT and SLVT cells have the same function;
- an SDF file that gives every scan flop a clock-to-output delay of 20 ps;
- the length and polarity of each chain.

The testbench, ``tests/scan/scan_shift_tb.v``, runs that netlist with the PDK's cell models, the PDK's models of
the 2048x39 and 256x128 macros and ``models/fakeregfile_64x64.v``. It runs in four states, from an unknown start,
with ``scan_en`` at 1, both resets released and both clocks at 10 ns in phase. Each chain is fed 32 zeros, a
single one, 16 zeros, 256 random bits of its own and then zeros, one bit at each falling edge. At every falling
edge from the L-th shift on, the output of a chain of L flops must equal the bit fed L shifts earlier, inverted
where the chain inverts. A chain one flop short or long shows the single one early or late and has the wrong
polarity, and a chain joined to another one shows the other chain's random bits. Before the L-th shift the
output is still unknown and is not checked.

The SDF delay is there because nothing else in the netlist has a delay. A flop behind a clock gate sees its
clock edge a few zero-delay steps after the ungated flop before it in the chain, and without a clock-to-output
delay it could take that flop's new value, so the chain would look one flop short. The current netlist also
passes without the delay, in 1.4 s instead of 25 s, but the result must not depend on the order in which the
simulator evaluates one clock edge.

``make scan-shift`` passes on the final netlists of runs 43 and 44 in 1,273 shifts. Every chain shows the single
one after exactly its stitched length, with the polarity in the table, and every checked bit is right. It takes about 25 s on four threads, 3 s of it in the script.

Broken chain
~~~~~~~~~~~~

``tests/cases/scan_chain_break.txt`` names flop 300 of chain 4, counted from ``scan_in`` from 0. For
``make scan-shift-bad`` the script moves that flop's SI onto the net that feeds the SI of flop 299, so chain 4
skips flop 299 and is 875 flops long. The trace then reports chain 4 forking after 299 flops, and the simulation
fails on that chain alone (run 43):

.. code-block:: text

   chain  4  length  876  inverted 0  single one after  875 shifts  271 of 397 bits wrong, first at shift 876
   SCAN SHIFT FAIL: chains 4

``make scan-shift-bad`` passes only when the simulation fails and names exactly the chains in the case file, so
that a run that fails for another reason, such as a netlist that does not compile, is not taken for a catch.

Reset simulation
----------------

``make reset-x`` runs ``tests/reset/reset_x_tb.v`` on the RTL (the files listed in ``design.json``, the PDK's
clock-gate model and the macro models) in four states. No codeword is sent, but every input is driven:
``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tdata`` at 0, ``m_axis_tready`` at 1, ``scan_en`` and ``scan_in``
at 0. ``core_clk`` runs at 1.176 ns and ``det_clk`` at 1.6 ns, starting 0.3 ns later. Resets are asserted and
released at odd times, away from both clocks' edges.

=====  ===================================================  ==========================================
phase  resets                                               length
=====  ===================================================  ==========================================
1      both asserted at 2.013 ns                            20 ``core_clk`` cycles
2      ``core_rst_n`` released, ``det_rst_n`` 0.9 ns later  400 ``core_clk`` cycles
3      ``core_rst_n`` alone asserted, then released         20 cycles, then 400 ``core_clk`` cycles
4      ``det_rst_n`` alone asserted, then released          20 ``det_clk`` cycles, then 400 ``core_clk``
                                                            cycles
=====  ===================================================  ==========================================

From the second rising edge of each clock after the first assertion to the end of the run, every control output
is sampled at each falling edge of its clock, and every bit must be 0 or 1.

=========================================================================  ============
control outputs                                                            sampled on
=========================================================================  ============
``s_axis_tready``                                                          ``det_clk``
``m_axis_tvalid``, ``m_axis_tlast``, ``status_valid``,                     ``core_clk``
``status_converged``, ``status_iterations``, ``status_error``,
``status_cycles``
=========================================================================  ============

Checking starts at the second edge because ``m_axis_tlast`` comes from a register with a synchronous reset and
stays unknown until the first ``core_clk`` edge in reset. The asserted reset forces every other control output
low at once.

``make reset-x`` passes: 1,265 ``core_clk`` samples and 930 ``det_clk`` samples, none unknown, in about 1.5 s.

For ``make reset-x-bad``, ``tests/cases/reset_x_bad.patch`` removes the reset of ``status_converged_held`` in
``rtl/ldpc_out.v``. The target applies it to a copy of ``rtl/`` in ``build/dft/reset_x_bad/`` and runs the same
testbench, which finds ``status_converged`` unknown from the first ``core_clk`` cycle after the release (28.2 ns)
on, 1,223 samples in all. The target passes only when the testbench reports an unknown output.

What these checks leave out
---------------------------

Capture mode and test patterns are not simulated, and no ATPG has been run. Shift timing (setup and hold at
100 MHz with real delays) is left to sign-off, which times the ``shift`` mode. Only the final netlist is
simulated. The reset simulation sends no traffic. Resets in
mid-traffic and the first access after each reset are covered by the testbench runs ``reset_core`` and
``reset_detector`` (see :doc:`verification`).
