Runs 73 to 81: release 1.4
==========================

Release 1.4 mends two faults of the RTL and restores two checks. A short second core reset that came while the
previous clear's acknowledge was still high let the input FIFO reopen ``s_axis_tready`` under the pending clear,
which then dropped the beats taken. With 16 words of in-flight table, one iteration per codeword ran at 6.32
edges per cycle on a full-size code with rows of 64 ones, under the required 6.5. The rate probes passed under
6.5, and sign-off fed the static drop along every M7 strap from a layer that the seven-layer stack does not
have. Every level is laid out anew. This record covers the trials in a working build (runs 73 to 75 and 79) and
``make signoff`` on clean checkouts (runs 76 to 78, 80 and 81).

The drop from the edges
-----------------------

Before any layout, sign-off's ``power`` and ``ir`` checks ran on release 1.3's 850 MHz layout (DEF
``6325a8af``, rebuilt here) with ``[power] sources`` at the strap ends, where the SoC's grid on M1 to M7 could
meet the block:

==================================================  ============  ============
feed                                                VDD           VSS
==================================================  ============  ============
along every M7 strap (release 1.3's sign-off)       1.26%         1.28%
M7 strap ends at the south and north edges          22.26%        21.36%
M7 ends and M6 strap ends on all four edges         12.42%        11.88%
==================================================  ============  ============

The worst point lies at LLR bank 12 or 4, in the middle of the die. The M7 straps then stopped 2.151 µm inside
the die and were the only pins, so not even their ends could be reached. The grid now runs the M6 straps to the
west and east edges and the M7 straps to the south and north edges, all of them pins, and the sign-off
configurations take their sources from ``signoff/feed_released.toml`` and ``signoff/feed_compact.toml``. The
drop is set by the mesh: straps on the whole 25% of the M6 and M7 tracks would by a scaling of its conductance
still leave about 7%, so the target is listed as missed.

In-flight table
---------------

Synthesis and the one-iteration probes at 16, 18, 20 and 24 words are in :doc:`../doc/plan`, *In-flight
capacity*. With 16 words the new probe ``long_rows`` (192 rows of 17 ones, 160 of 18 and 160 of 64, packed edge
after edge) ran at 6.319 edges per cycle at 850 MHz and 6.178 at 1 GHz; from 18 words on at 6.730 and 6.568,
with every other probe the same at 18 as at 24 words. 18 words cost 2,321 synthesized cells. The row limit of
error 9 stays at 16 words, so the firmware's rules and every committed case are unchanged.

Run 73: first layouts
---------------------

Runs 73 to 75 and 79 are ``make final`` in the working build, then sign-off's checks on the result where the
table says so. Run 73 had the 18-word table and the first FIFO mend, which sent only a register of the read
half's reset to the ``det_clk`` side:

=========================  ==================  ==================  ==================
run 73                     850 MHz             1 GHz               compact
=========================  ==================  ==================  ==================
setup at SS (ps)           +121.7 (sign-off)   +69.4 (flow)        +100.5 (flow)
hold at FF (ps)            +5.8 (sign-off)     +6.5 (flow)         +6.4 (flow)
static drop, VDD and VSS   13.53%, 13.05%      -                   -
global-route overflow      2,949               617                 1,146
router violations          0                   0                   0
=========================  ==================  ==================  ==================

A review of the change by a reviewer who had no part in it found DR-71 to DR-77
(:doc:`../doc/design_review`): a code of 256 rows of 63 ones and 4 of 64 still waited for a nineteenth slot
(6.476 edges per cycle, probe ``rows_63``); with ``core_clk`` stopped, a core reset no longer closed
``s_axis_tready``; the bench cannot see a reset that lies between two ``det_clk`` edges; and the formal proofs
of the mutant survivors no longer elaborated.

Run 74: the slot given back, both synchronizers
-----------------------------------------------

The head may now pass when write-back gives up a slot at the next edge (``rows_63`` at 6.729), and the bare core
reset's synchronizer is back beside the register's, with the half reopening only once the register's copy has
been seen low. ``make mutant-proofs`` gave 59 of 59 tasks as wanted.

=========================  ==================  ==================  ==================
run 74                     850 MHz             1 GHz               compact
=========================  ==================  ==================  ==================
setup at SS (ps)           +66.7 (sign-off)    +69.0 (flow)        +133.8 (sign-off)
hold at FF (ps)            +5.1 (sign-off)     +4.8 (flow)         +6.2 (sign-off)
static drop, VDD and VSS   13.56%, 13.08%      15.88%, 15.32%      11.58%, 11.13%
starting utilization       47.64%              -                   59.50%
=========================  ==================  ==================  ==================

The 850 MHz grade's worst path was a falling-edge write of LLR bank 1, whose mask register drove a 30.6 fF wire
through a repair buffer (slew 128 ps)::

    u_core.u_bank_1.write_lanes[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   0.4486
    load_slew11692/Y (BUFx3_ASAP7_75t_R)          30.5980 fF  0.1276   0.5128
    ...
    u_core.u_bank_1.u_ram/wmask_in[17] (fakeregfile_64x64)             0.7511   data arrival time
                                                                        0.0667   slack (MET)

The derivative's layout of run 74 is its final one. The released outline's core started at 47.64%, outside the
floorplan check's 47% within half a point.

Run 75: the x margins
---------------------

The core's west and east margins became 1.728 µm, the least common multiple of the site and of the vertical
track pitches, and the core 198.990 µm wide: 47.43% at 850 MHz. Flow slack +91.8 ps (850 MHz) and +79.7 ps
(1 GHz), hold +6.9 and +5.4 ps after the ECO stage, no router violation.

Runs 76 to 78: first ``make signoff``
-------------------------------------

``make signoff`` ran for the three grades side by side on a clean clone of ``f3a2b46``:

- Run 76, 850 MHz: SIGNOFF OPEN, 26 passed, open ``ir`` (13.43% VDD, 13.25% VSS); setup +114.2 ps, hold +8.1 ps
  in func and +1.0 ps in shift at FF. Its ECO stage stopped: the sequencer's stop net lost its old driver, whose
  wires from above M4 were left as bare M4 pads (``2 violations on held shapes alone``).
- Run 77, 1 GHz: the sign-off command was killed for memory, with three sign-off runs side by side in 47 GB. Run
  again alone it gave SIGNOFF OPEN, 26 passed, open ``ir``. Its ECO stage stopped at ``net net10607: changed, yet
  no pin joins it``: a spare gate's enable had left a branch of the core reset that wires from above M4 reach.
- Run 78, the derivative: SIGNOFF OPEN, 26 passed, open ``ir`` (11.58%, 11.13%), on run 74's layout byte for byte.
  ``check-layout`` found 47.3% outside the macros and halos, over 46%, and the views stopped on that check, which
  now gates them on the stack alone.

CI on the same commit found the 1 GHz grade's netlist starting at 47.54% in that core. The ECO stage now joins a
piece of held wiring that lost its pin to the nearest new pin, holds a net that only lost pins, and tries again,
up to five times, without a spare whose pin left such a piece.

Run 79: the east margin
-----------------------

The east margin became 1.296 µm (24 sites), since only the core's west and south edges set the macros' grid:
core 199.422 µm × 247.590 µm, 47.33% at 850 MHz and 47.44% at 1 GHz. Flow slack +81.5 ps and +60.0 ps, hold +5.4
and +5.9 ps after the ECO stage, global-route overflow 1,911 and 1,228 tracks, no router violation. The ECO stage
took one try at 850 MHz and two at 1 GHz, the second without ``spare_gate2``, after a violation on a held piece of
the core reset's branch counted for that spare.

Runs 80 and 81: ``make signoff`` of both grades
------------------------------------------------

``make signoff`` ran for the 850 MHz grade (run 80) and the 1 GHz grade (run 81) side by side on one clean clone
of ``7b11b39``, with ``build/`` a link to an empty folder. Their final DEFs equal run 79's by SHA-256::

    build/flow/6_final.def        9657e33b...   as run 79
    build/1ghz/flow/6_final.def   72ae72a8...   as run 79
    build/eco/flow/eco.def        b6d70623...   as the working build's ECO stage
    build/1ghz/eco/flow/eco.def   bfb942fc...   as the working build's ECO stage

======================================  ===============================  ===============================
check                                   850 MHz (run 80)                 1 GHz (run 81)
======================================  ===============================  ===============================
base level                              SIGNOFF OPEN, 26 passed,         SIGNOFF OPEN, 26 passed,
                                        open ``ir``                      open ``ir``
ECO level                               SIGNOFF OPEN, 27 passed,         SIGNOFF OPEN, 27 passed,
                                        open ``ir``                      open ``ir``
``core_clk`` setup, SS; hold, FF        +99.3 ps; +5.1 ps                +94.9 ps; +5.9 ps
ECO level's setup, SS                   +99.3 ps                         +88.7 ps
static drop, VDD and VSS                13.62%, 13.37%                   15.94%, 15.65%
``frozen`` (ECO level)                  9 of 9, no change, 26 nets       9 of 9, no change, 27 nets
                                        rerouted on V1 to M4             rerouted on V1 to M4
ECO stage; ``eco-boxed-spares``         1 try; 2 tries, on M4 and below  2 tries; passed
spares                                  1,408, 18.35 µm; 13 in use,      1,296, 18.10 µm; 13 in use,
                                        20.94 µm from a free one         18.10 µm from a free one
``core_clk`` skew at SS                 46.0 ps                          41.0 ps
idle power                              8.0%                             7.6%
scan shift, reset                       12 chains, 1,276 shifts; PASS    the same
rate probes                             5 of 5 at least 6.5              33/25 at 6.481, under 6.5
mutant proofs, regression               59 of 59; 14 of 14               -; 14 of 14
ECO views against the base's            within 0.05, 0.04, 0.03 ps       within 5.83, 4.01, 2.99 ps
======================================  ===============================  ===============================

Both ``make signoff`` runs exited 2. At 850 MHz ``eco-spares`` failed on the 20.94 µm (a listed miss) and
``eco-boxed-spares`` on its fixed group 28, which release 1.4's ECO does not use; the test now bars the group of
the ECO's first spare, and run on the same checkout after that commit (``6fc4c0c``) it barred ``spare_g32`` and
the stage took other groups in two tries, on M4 and below. At 1 GHz ``rate-probes`` failed on the 33/25 probe (a
listed miss). Every other check passed with its bad case refused. The 1 GHz ECO level's timing models move by up
to 5.83 ps against the base's, more than at 850 MHz, since the changed nets pass beside port paths there.

Sign-off's mutant draw on ``7b11b39`` left mutant 91 alive (slot 6's touch bit of bank 3 stuck at 0 in the
hazard compare), 18 of 20 in control logic: the dense case stops a bank alone at 251 of the 288 pairs of bank
and slot. Commit ``aa7a9ed`` lengthens ``reset_repeat`` with linked rows in 55 words, which fails on that mutant
built by hand, and sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks then ran on every level of
a working build of ``aa7a9ed``, whose layouts are runs 79 to 81's: 26 of 30 and 19 of 20 caught in each, the survivors 6, 14, 16, 24 and 109 that
``make mutant-proofs`` proves change no output.

Run 78's derivative has the same inputs at ``aa7a9ed`` as at ``f3a2b46`` but for ``reset_repeat``, whose new
function checks are those above, so it was not laid out again. Not run: ``signoff run --release``, whose bars allow
nothing open; ``make eco-mutant-proofs`` for the ECO levels (59 of 59 on the derivative's patched RTL in run 78,
which is theirs). CI (``.ci/run``, empty HOME) passed 24 of 24 steps on ``7b11b39`` and again on ``538d235``,
whose files differ from the final commit's only in documents.
