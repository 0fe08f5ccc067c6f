Run 3: trial netlist through placement
======================================

Commit ``800ec51`` (RTL of ``1a95791``, N = 2) through synthesis, floorplan with scan swap, power grid, timing-driven
placement with chain stitching, repair and detailed placement (``make ci-flow``).

=============================  =========================================
figure                         value
=============================  =========================================
core                           197.9 µm × 247.3 µm, 47.02% starting utilization
placed cells                   46,609 (83.6% RVT, 10.9% LVT, 5.5% SLVT)
cell area                      7,431 µm²
setup WNS, TNS (ideal clocks)  +97.9 ps, 0
hold WNS (ideal clocks)        +21.1 ps
M6 and M7 strap share          11.0% and 11.3% of the tracks
scan                           12 chains: 11 in core_clk, 1 in det_clk
equivalence with the RTL       proved, scan held off
early sign-off                 lock, placement (taps), constrained, exceptions and sdc pass
=============================  =========================================

Worst setup slack by stage of the row loop (``make stage-report``, placement parasitics, ideal clocks):

=====================  =====  ==========  ====================================================
stage                  edge   slack (ps)  worst endpoint
=====================  =====  ==========  ====================================================
prefetch               -2     151.7       ``u_core.u_row_seq.running_edges[5]``
hazard, issue          -1, 0  206.8       ``u_core.u_hazard.repeat_detect``
R                      1      235.6       ``u_core.u_cnu.lanes[1].u_lane.lambda[1]``
C1                     2      261.8       ``u_core.u_cnu.lanes[6].u_lane.magnitude[6]``
C2                     3      259.2       ``u_core.u_cnu.c3_low_sum[5]``
C3                     4      264.8       ``u_core.u_cnu.closed_signs[39]``
F1                     5      216.9       ``u_core.u_cnu.u_final.phi_rest[15]``
F2                     6      220.5       ``u_core.u_cnu.u_final.rest_magnitude[1]``
F3                     7      97.9        ``u_core.u_cnu.u_final.message_mag_min[7]``
W1                     8      131.6       ``u_core.u_vnu.w1_data[13]``
W2                     9      303.9       ``u_core.u_bank_2.write_lane[1]``
write                  10     551.5       ``u_core.u_bank_0.u_ram/wmask_in[16]``
outside the loop              141.3       ``u_out.issued[6]``
=====================  =====  ==========  ====================================================

The F3 stage (corrected magnitudes through the Ψ tables, then the clamp) and W1 (rebuild of the new message per
lane, add and saturate) are the longest. Every stage has at least 98 ps before the clock tree, and the plan keeps two
of the 13 row-latency cycles in reserve should the tree's skew and the routed wires take more. Note that these
figures use ideal clocks and placement parasitics; the R and W2 stages cross the bank columns, and their wires are
only estimated until routing.
