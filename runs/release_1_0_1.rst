Release 1.0.1
=============

Version 1.0.1 of ``cascabel_dfs`` is released from commit b987dac, tagged
``v1.0.1``. It changes no RTL and no flow input against 1.0, so the routed
database and its timing are those of 1.0. The hand-off views, the bench and
the documents change.

What changed since 1.0
----------------------

- Each corner has a late and an early Liberty view of the functional mode,
  with the block's OCV inside the arcs. Version 1.0 had one view a corner
  with the late clock-to-output only, which with OCV counted is 25 to 30 ps
  optimistic for hold at SS and 13 to 16 ps at FF.
- The hand-off SDC of each mode has every value resolved, and each port
  delay refers to a named register clock pin. It needs no file of the
  sign-off.
- The bench checks every packet's slot latency to the cycle, the ring's
  snapshot held across a core reset, and a scan-mode run (``test=scan_mode``).
  Three mutants that survived 1.0 are caught. Two proofs in
  ``tests/proofs`` show that the other two change no output.
- Synthesis is checksummed on the top and file list of ``design.json``
  only, so bench edits no longer rebuild the flow.

How it was built
----------------

``make finish`` in a clean checkout of commit 88d6cbd rebuilt the block from
synthesis to GDS on eight threads. Its synthesized netlist and final DEF
equal those of run E byte for byte. Run F is ``make signoff RECORD=--record``
in a clean checkout of commit b987dac with that build folder, so the flow
stages, whose inputs had not changed, were not rebuilt. It built the views
again, ran the sign-off, the hand-off SDC read-back and the project's
checks. ``signoff run signoff/cascabel_dfs.toml --release`` ran in the same
checkout once the views were built. The views that run F built equal the
committed ones file for file. Of the recorded figures only the power moved,
from 58.4137 to 58.4136 mW, since the workload run's bench changed.

Verdicts
--------

::

    SIGNOFF PASS cascabel_dfs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS views-readback: all 4 read-backs of build/views passed
    PASS handoff-sdc
    PASS reset-sim: 4 control outputs known from the reset release on
    PASS scan-sim: all 8 chains shift at their length
    PASS cell-mix: SLVT 9.5% of cells, within 35.0%
    PASS clock-report: insertion, skew and crossing arrivals within limits in all 4 corner and mode reports
    SIGNOFF PASS cascabel_dfs: 30 passed; not applicable: frozen, antenna, levels, faults  (signoff run --release)

The floorplan and scan check passed every item. ``rebuilt`` passed 7 of 7
items on the new views, and ``record`` 17 of 17 in the release run. In the
same checkout, ``make views-bad`` and ``make handoff-sdc-bad`` failed as
they must.

Figures
-------

==========================================  ============================
Figure                                      Value
==========================================  ============================
Setup slack, func, SS / TT / FF             +30.2 / +159.0 / +191.0 ps
Hold slack, both modes, SS / TT / FF        +25.9 / +13.6 / +6.7 ps
Static IR drop, VDD                         2.37%
Power on the workload, SS                   58.4 mW
Mutants caught, all / control               28 of 30 / 20 of 20
Line and branch coverage                    100% / 99.3%
Frame throughput, slot latency              112 cycles, 549 cycles
Liberty read-back, largest difference       0.48 ps of 795 figures a corner
Hand-off SDC read-back, largest difference  0.65 ps (shift, SS, setup)
==========================================  ============================

Figures come from the ``signoff run --release`` of run F, the read-backs
from ``make views`` and ``make handoff-sdc-check`` in run F.

Not checked
-----------

Figures on the SRAM pins rest on the macros' typical-only timing views with
a 10% derate, and are estimates. The kit has no antenna rules, so
``antenna`` had nothing to judge. There is no Liberty view of the shift
mode. The sign-off's mutant check still counts two survivors, the
first-step decision bit of state 29 and the survivor memory's write enable
stuck at 1, because its own proof cuts out the SRAM macro. The project's
proofs are property proofs on a cut of the header decoder, not a miter of
the whole block. The hand-off SDC read-back compares worst slacks only, so
it cannot see an exception whose loss moves no worst path.
