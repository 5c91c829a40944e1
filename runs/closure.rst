Closure of the crossing window and the register comparison
============================================================

Run C (commit da09618) left two misses: the register-by-register comparison
of the ``rtl`` check and the core-to-half arrivals of the clock report. This
record gives their causes and fixes and run D, the first full run with
both fixes. The release run is recorded in ``release.rst``.

Register comparison
-------------------

``points.txt`` of run C listed 156 differing, 155 unmatched and 81
undecided registers. Read by name, they had three causes:

- Synthesis merged the words of register arrays into wider ones before
  mapping them to flops. The 16 accumulators of 22 bits became two words of
  176 bits, so the netlist's ``u_mask_engine.acc[1][0]`` held the RTL's
  ``acc[8][0]``, and the check compared it with the RTL's ``acc[1][0]``. The
  best-state search's ``group_best`` and the butterfly delay lines were
  merged the same way.
- Synthesis recoded the duration divider's ``phase`` one-hot (five flops for
  three), so every register that it steers differed.
- The duration divider's frame count always ends in ``3'b001`` and the span
  macros' upper write bits are always zero. Synthesis removed those
  registers, which the check then found unpartnered or always X.

Synthesis now maps each register array word by word ahead of the generic
pass (``memory -nomap -nowiden`` and ``memory_map``) and keeps state
encodings (``-nofsm``), and commit 3bedab8 removes the constant registers
from the RTL. ``signoff run --only rtl,equiv`` on the new netlist after the
floorplan stage then passed both checks::

    PASS  equiv        6 of 6 items passed, 27 s
    note: not a full proof: 31 of 31674 compare points rest on 20000 random cycles (u_channelizer.p1_ihl[10], ...)

The 31 points are the channelizer's twiddle products, which synthesis
restructures. The bench passed 10 of 10 runs on the changed RTL.

Crossing window
---------------

The clock path of the worst pair of run C, traced stage by stage at SS on
its final database with placement estimates:

========================================  ==========  ==========
Stage                                     clk_core    clk_half
========================================  ==========  ==========
pin to root or trunk buffer output        37 ps       33 ps
divider clock-to-output                   --          76 ps
scan clock mux                            --          35 ps
trunk and its wire                        --          66 ps
two LVT delay buffers                     54 ps       --
tree, to the register clock pin           221 ps      183 ps
arrival                                   312 ps      394 ps
========================================  ==========  ==========

The divided path spends 145 ps before its trunk, and its tree has heavily
loaded stages of 43 to 58 ps. The core tree was already padded to its limit,
so it could not follow. Commit 2348153 builds every tree in SLVT and swaps
the dividers, scan clock muxes, quarter toggle and clock gates to SLVT; the
shift delays stay LVT. The change was read against the requirements before
it landed (design review row 18).

Run D
-----

Run D was ``make signoff`` in a clean clone of commit d42c1a7 carrying the
clock stage of commit 2348153 (its comments aside) and the ECO stage of
run C. Its clock report on the final database, with the sign-off's
extracted SPEF:

================================  ==============  ==============
Figure                            Run C           Run D
================================  ==============  ==============
clk_core insertion, SS            286 to 324 ps   266 to 293 ps
clk_half insertion, SS            329 to 377 ps   282 to 339 ps
clk_qtr insertion, SS             308 to 344 ps   283 to 318 ps
worst crossing, SS func           68.5 ps         27.8 ps
worst crossing, FF func           52.2 ps         28.5 ps
pairs over 60 ps, SS func         326             0
================================  ==============  ==============

Every crossing of every corner and mode stayed within 28.5 ps. Sign-off
ended ``SIGNOFF FAIL`` with 27 checks passed, ``rtl`` and ``goals`` (die
area 25,993.5 um2) among them, and two failures::

    fail slew/func/TT: 90.738 ps (at most 60), u_header_decoder.u_traceback.survivor_row[6]$_DFF_P_/CLK; 12 of 10207 pins over
    fail wire_length_um: 3.3239e+05, recorded as 3.4159e+05 (within 6.83e+03)

The record failure follows from the new netlist, and the release run
records its figures again. The slew failure came from the traceback gate's
tree: the tree builder had placed its buffers inside the history macros,
and legalization pushed them into the macros' channel, up to 85 um from
their registers. Commit 11fbeac moves a leaf buffer that stands more than
20 um from the middle of its sinks onto the sink nearest that middle and
splits a leaf wider than 50 um in half perimeter. On the same placement the
worst register clock slew at SS fell from 110 to 44 ps.

Setup in run D was +27.6 ps at SS and hold +1.6 ps at FF, with the ECO's
old margin of 5 ps. The project's own checks all passed: the floorplan and
scan check, the reset and scan simulations, the cell mix (SLVT 9.5%) and
the clock report in all four corner and mode reports.
