Runs 7 and 8: five review cases, then full sign-off
===================================================

A second review of the plan raised five cases (DR-13 to DR-17 in :doc:`../doc/design_review`). Each got a directed
test first, and the tests were run on the RTL as it stood, commit ``6d1a2ad`` or ``e644df5`` before it:

=============================================  ==============================================================
case and test                                  first failure on the RTL before the fix
=============================================  ==============================================================
DR-13, bank assertion, ``test=dense``          ``Assertion failed in corsica_ldpc_tb.dut.u_core.u_bank_3: LLR
                                               bank read and write of one address at the same edge`` at 294 ns
DR-13, collision code, ``test=lanes``          ``codeword 9: status_iterations 4, expected 2`` (``e644df5``)
DR-14, clock-edge check, ``test=reset_core``   ``s_axis_tready changed 137 ps after a det_clk edge`` at 3756 ns
DR-15, ``test=reset_detector``                 passed: the map header already cleared tables valid
DR-16, irregular code, ``test=workload``       passed, but the irregular code ran at 5.969 edges per cycle
DR-17, ``test=malformed``                      ``codeword 37: status_iterations 5, expected 0``, and 41 complete
                                               LLR packets gave 39 results
=============================================  ==============================================================

The fixes, and two fresh reviews of them (DR-18 to DR-21), changed the in-flight compare, the write-back of
shared words, the write-back hold, the input FIFO's reset handshake, the loader's wrong-length result and, last,
the clocking of the LLR banks' write port, which now writes on the falling edge.

Rates
-----

The rates below are the bench's ``edges_per_cycle`` on full-size codes, each over four to six codewords. The
first rows come from the workload run, the others from probe cases written once during the change with the case
generator and not kept in ``tests/cases``.

=======================================  =============  ==============  =====================
code                                     ``6d1a2ad``    ``2fd9f81``     ``d2f8744``
                                                        (hold)          (falling-edge write)
=======================================  =============  ==============  =====================
workload, regular                        7.340          7.340           7.340
workload, irregular (17 to 47 ones)      5.969          6.994           7.209
one iteration only, regular              6.741          6.741           6.741
one iteration only, irregular            not run        6.448           6.630
one iteration only, 33/25 code           not run        6.393           6.638
rows alternating 17 and 47, unsorted     5.50           5.98            not run
=======================================  =============  ==============  =====================

Codes packed by the firmware's rules now keep above 6.5 even when every codeword ends after one iteration. A code
whose rows alternate between long and short, which the firmware would sort, stays below.

Run 7
-----

The layout of commit ``2fd9f81`` (the compare's collision hold, shared words written once, the new FIFO reset)
routed with setup +94.0 ps and hold +7.3 ps at the router's own timing, 55,093 placed cells and no router
violation. Sign-off ran as far as ``macros`` and passed every check but ``crossings``:

::

    FAIL  crossings    5 of 7 items passed
          fail unlisted/func: 16 crossings with no [[crossing]] entry: u_in_fifo.g_entry[7].stored[128] (det_clk)
          to u_loader.llr_decode (core_clk)
          fail synchroniser/u_in_fifo.read_gray: ... logic between stage 1 ... and ... stage_second[0] takes
          u_in_fifo.u_clear_request_sync.stage_second (a clear or an enable goes under gated_by)

The pointer synchronizers are cleared by the clear handshake, which now goes under ``gated_by``, and the loader's
two new LLR flags join the FIFO storage's qualified entry. ``--only crossings`` then passed. The run was stopped
there, since the falling-edge write replaced the hold.

Run 8
-----

``make signoff`` on commit ``0b9e576`` (the RTL of ``d2f8744``), with every stage rebuilt from synthesis. Sign-off's verdict:

::

    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN corsica_ldpc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

Every other check passed. The five surviving mutants are the five of run 5 under new numbers, as
``signoff/pending`` says.

==================================  =============  =============
figure                              run 5          run 8
==================================  =============  =============
setup slack, func SS                +72.8 ps       +158.8 ps
hold slack, worst mode and corner   +9.4 ps        +9.7 ps (func FF)
setup slack, shift SS               +880 ps        +897.5 ps
static IR drop, worst rail          1.29%          1.26%
clock skew (sign-off)               28.6 ps        25.9 ps
port-register skew (sign-off)       13.5 ps        11.9 ps
placed cells                        54,095         54,521
utilization                         51.2%          51.2%
SLVT share                          1.7%           3.7%
total power (workload, TT)          135.6 mW       135.9 mW
idle standard-cell power            9.4%           7.1%
router violations, DRC, LVS         0, pass, pass  0, pass, pass
bench lines and branches covered    97.4%, 94.3%   97.8%, 95.3%
mutants caught, all and control     25/30, 18/20   25/30, 19/20
==================================  =============  =============

The half-cycle paths into the banks' write pins carry 94 ps of setup uncertainty (35 ps and 5% of the period for
the duty cycle). The SDC has no derate on the macros' setup checks, so their margin rests on the typical-only
view. The project's checks (``make checks``) all passed, and each bad case was refused:

::

    check_floorplan: 58 straps on M6 take 10.9% of its tracks
    check_floorplan: 32 straps on M7 take 11.6% of its tracks
    check_layout: SLVT 2019 of 54521 cells, 3.7%
    check_layout: placed utilization 51.2% (cells, taps and macros over the core)
    check_clocks: SS core_clk sinks 9573 insertion 328.5 to 362.9 mean 347.2 skew 34.4 ps,
                  256 port registers within 17.9 ps of the mean
    check_clocks: PASS at SS, TT and FF
    SCAN SHIFT PASS: 12 chains, 1273 shifts
    RESET X PASS: control outputs known at 1265 core_clk and 930 det_clk edges
    idle_power_pct 7.1 (limit 15)
