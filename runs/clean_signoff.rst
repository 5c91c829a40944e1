Sign-off from a clean checkout
==============================

The requirements sign a design off on one ``make signoff`` from a clean
checkout: it rebuilds every level to GDS, runs the sign-off command on each
and then the project's own scripts, and every part must pass. Runs S1 and S2
are that command, ``make signoff RECORD=--record``, each in a new clone of
commit 477b673 with an empty build folder, under ``taskset -c 0-14`` and
the Makefile's eight threads for each flow. Both blocks' parts ran side by
side, as the target runs them.

- Run S1 ran in a clone in a folder with no locked limits beside it, so the
  sign-off's ``lock`` check had nothing to compare ("there is no
  ../shared/lock, so nothing was compared") and counted as not applicable.
  Both levels ended ``SIGNOFF PASS`` with 28 checks passed.
- Run S2 ran in a clone beside the locked limits, so that ``lock`` also
  compared the project's copies with them. Its result is below.

Run S1
------

=====================================  ==================  ==================
Part                                   ``cascabel_dfs``    ``cascabel_dfs4``
=====================================  ==================  ==================
Synthesis to finish, flow stages       3,775 s             4,008 s
Hand-off views and their read-back     pass                pass
Spare report on the final block        pass                pass
Base-layer bad case                    fails as it must    --
``signoff run``                        ``SIGNOFF PASS``,   ``SIGNOFF PASS``,
                                       28 passed, lock     28 passed, lock
                                       not applicable      not applicable
Hand-off SDC read-back                 pass, 948 rows      pass, 948 rows
                                       within 0.827 ps     within 0.000 ps
Floorplan and scan check               pass                pass
Four-state reset simulation            pass                pass
Scan shift through all eight chains    pass                pass
Cell mix (SLVT share)                  pass, 9.9%          pass, 9.8%
Clock report, four corner and mode     pass                pass
reports
Clock gate activity, 41 gates          pass                pass
Capture margin report                  --                  met, gate 0
                                                           +301.3 ps
=====================================  ==================  ==================

The flow stages' time is the sum of the stage times that the flow logged
(routing 1,457 and 1,517 s, the ECO stage 871 and 919 s). The whole
command took 2 h 27 min. Not applicable in both sign-offs besides ``lock``:
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block), ``faults`` (no
``[[fault]]`` listed) and ``record`` (the figures were written, not
compared).

The run rebuilt both blocks exactly. The two-antenna block's GDS and
instance list match the base record ``runs/base_record_p2.txt`` line for
line (GDS SHA-256 ``5dd6edab...``), and the derivative's GDS has the
SHA-256 of run N4's (``e54a2376...``). ``--record`` rewrote
``runs/signoff.csv`` with the same figures, and the ``rebuilt`` check
found the committed views equal to the new ones. The figures are therefore
those of runs P2 and N4 (``runs/mended_layouts.rst``):

===============================  ==================  ==================
Figure                           ``cascabel_dfs``    ``cascabel_dfs4``
===============================  ==================  ==================
Setup, SS func                   +16.3 ps            +22.2 ps
Hold, FF                         +7.1 ps             +6.9 ps
Power on the workload, SS        31.47 mW            34.75 mW
IR drop, worst rail              1.06%               2.27%
Skew, worst domain, SS           58.9 ps (core)      59.7 ps (half)
Worst crossing arrival, SS       31.4 ps             40.1 ps
Cells after synthesis            57,753              60,565
Utilization, routed              61.3%               61.7%
DRC markers                      0                   0
Router markers                   0                   0
===============================  ==================  ==================

The DRC deck ran on 56 of each die's 280 windows, the sign-off's default
draw. The derivative's windows hold the clk_core pin and the two-antenna
block's do not, as in runs P2 and N4.

The routed picture of the derivative, ``runs/layout_dfs4.png``, was drawn
from run S1's GDS by ``make dfs4-picture-routed``; ``make picture-routed``
drew the two-antenna block's ``runs/layout.png`` again unchanged.

Run S2
------

Run S2 is the same command in a clean clone that stands beside the locked
limits. Both levels ended ``SIGNOFF PASS`` with 29 checks passed, ``lock``
among them ("0 of 43 locked files are missing or changed"), and every own
script of both blocks passed, each part as in run S1's table:

.. code-block:: text

   SIGNOFF PASS cascabel_dfs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cascabel_dfs4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   base-check-bad: failed as it must
   PASS handoff-sdc: 12 worst slacks and 948 rows within 1 ps, largest row difference 0.827 ps
   PASS reset-sim: 4 control outputs known from the reset release on
   PASS scan-sim: all 8 chains shift at their length
   PASS cell-mix: SLVT 9.9% of cells, within 35.0%
   gate activity: PASS, 41 gates within 0.15 points of their figure
   PASS handoff-sdc: 12 worst slacks and 948 rows within 1 ps, largest row difference 0.000 ps
   PASS reset-sim: 4 control outputs known from the reset release on
   PASS scan-sim: all 8 chains shift at their length
   PASS cell-mix: SLVT 9.8% of cells, within 35.0%
   gate activity: PASS, 41 gates within 0.15 points of their figure
   capture gate 0 enable from pin_first: 301.321075 ps, aim 15 ps or more (met); worst clk_core setup 22.2 ps

The lines from ``base-check-bad`` to the first gate activity line are the
two-antenna block's, and the rest the derivative's. The spare reports, the
view read-backs, the floorplan and scan checks, and the clock reports of
both blocks' views and own checks (four corner and mode reports each)
passed as well. Its GDS files have the same
SHA-256 as run S1's, and of the sign-off's 113 figures for each block only
the bench's simulation time differs from run S1's (10.49 against 10.35 s,
and 10.87 against 10.18 s). ``--record`` left ``runs/signoff.csv``
unchanged. The flow stages took 3,769 s and 4,054 s, and the whole command
2 h 33 min. Run S2 is the sign-off run that the README names.
