Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. Each row gives a failing case
that they worked through, its severity, the fix now in the specification, and
the bench run, flow run or script that covers it. Bench runs are named by
their plusargs in ``design.json``. A second round of cases, found later by
reading the plan against the requirements, follows the first.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A slot written ahead of its packet read as already ended: beat 0 in
       frame 1000 with ``hdr_age`` 205 gives start 795, and the first scan
       sees delayed frame 751, so ``d`` is 65,492, above every ``L``, and
       the slot freed itself before its packet emerged.
     - high
     - A slot is pending while ``d`` is 65,280 or more, and ends only when
       ``d`` exceeds ``L``.
     - ``test=ages``: packets at ``hdr_age`` 0, typical and 214, and slot
       windows that cross the wrap of the delayed frame number after reset;
       no record from any of them
   * - 2
     - An empty subchannel became the reference. Traceback from state 0
       made the tail check vacuous, and noise passes parity and RATE one
       time in four.
     - high
     - Traceback from the best final state, which must be state 0, with the
       reserved bit 0; the reference is the passing subchannel with the best
       metric.
     - ``test=subchannels``: primary on each of the eight subchannels, noise
       on the others, slot span and mask checked against the model
   * - 3
     - A subchannel's upper edge bin was never masked, so every packet
       narrower than 160 MHz left a run as long as itself.
     - high
     - Mask bit ``j`` enables bins ``2j + 8``, ``2j + 9`` and ``2j + 10``
       (mod 16).
     - ``test=subchannels``: 20 MHz packets on every subchannel, no record
   * - 4
     - Neither bench figure nor the latency of a packet could be seen at the
       ports.
     - high
     - Ring status registers give SLOT_LATENCY, SLOT_WRITES,
       HEADERS_DROPPED and RESIDUAL_FRAMES.
     - ``test=workload``: logs every packet's latency and prints both
       figures, on RTL and on both netlists (gate-level runs of the sign-off)
   * - 5
     - The history replayed unwritten frames for 256 frames after reset, so
       random or all-ones memories gave 16 false records.
     - high
     - No hit until 256 frames have been written since reset; the residual
       is zero before that.
     - gate-level runs from random and all-ones starts; ``test=reset_core``
       (reset in mid-traffic, then traffic)
   * - 6
     - Synchronous resets that never saw a clock edge: an unreset divider
       stays unknown, and gated trackers see no edge in reset.
     - high
     - The divider is cleared in reset; the three related domains stay in
       reset eight more clk_core cycles and leave it on a clk_qtr edge;
       clock-gate enables are forced on in reset.
     - four-state reset simulation (``make reset-sim``); reset runs at the
       minimum length from a random start
   * - 7
     - The report FIFO's pointers diverged when one side alone was reset,
       repeating or inventing records.
     - high
     - Either reset empties the FIFO from both ends through a synchronizer
       in each domain; the reader waits for both ends; lost words are
       counted.
     - ``test=reset_core`` and ``test=reset_fab``: each reset alone in
       mid-traffic under backpressure; ``test=reset_fab`` sweeps rst_fab_n
       and ``test=reset_sweep`` sweeps rst_core_n across a FIFO transfer,
       both with the record accounting of the interface description
   * - 8
     - The configuration handshake depended on its history: after
       rst_ring_n alone the core kept old thresholds, and an acknowledge
       from a core in reset lost a pending set.
     - high
     - The ring sends its whole set after its own reset and when the core
       leaves reset, and ignores acknowledges while the core is in reset.
     - ``test=reset_ring`` and ``test=reset_core`` with a set pending,
       checked against the ``_IN_EFFECT`` registers
   * - 9
     - The header crossing from clk_core to clk_half was over budget with
       the deinterleave multiplexer feeding the add-compare-select directly.
     - medium
     - The two soft values of a step are registered on clk_half before the
       branch metrics.
     - placed timing at SS, worst crossing paths in the run record of the
       first placement
   * - 10
     - In shift mode the divided trees lost the divider's clock-to-output,
       so half and quarter sinks arrived about 87 ps early.
     - medium
     - The shift input of each scan clock mux passes through clock buffers
       matched to the divider.
     - per-crossing arrival report in both modes at SS and FF
       (``make clock-report``)
   * - 11
     - Static IR drop fed from every M7 strap reads about 0.2% and shows
       nothing of the block's grid.
     - medium
     - Sources only where the chip's M8 straps cross the block's M7 pins.
     - sign-off ``ir`` with those sources at SS
   * - 12
     - A late header leaked its preamble: above about 214 the packet's
       first frames leave the history before its slot is written.
     - medium
     - Headers with ``hdr_age`` above 214 are dropped and counted.
     - ``test=ages``: ``hdr_age`` 214 accepted and 215 dropped

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The receiver cannot see the block's frame boundaries, so an
       ``hdr_age`` measured as elapsed time can be one frame short, and the
       packet's first frame leaks as a one-frame pulse.
     - high
     - ``hdr_age`` is elapsed time in 100 ns units rounded up, so the
       computed start is the true one or one frame early; two head frames
       are blanked without training, and ``L`` has one frame more.
     - ``test=ages``: packets whose start lies one frame after the computed
       one, no record
   * - 14
     - A template trained while another packet was active included that
       packet's energy, so the shared bin was subtracted twice and a radar
       pulse there was hidden.
     - high
     - Training learns the unblanked residual (energy less the active
       templates, floored at zero); a bin shared by two training slots goes
       to the lower-numbered one.
     - ``test=shared``: a packet starting on a neighbouring subchannel of an
       active one, with a pulse in bin 10 that must be reported
   * - 15
     - rst_core_n alone withdrew ``rpt_tvalid`` before the offered record
       was accepted, against AXI4-Stream.
     - high
     - The output register on clk_fab is cleared only by rst_fab_n and
       holds its record until accepted.
     - ``test=reset_core``: rst_core_n while ``rpt_tvalid`` is high and
       ``rpt_tready`` low
   * - 16
     - A packet in progress at the core reset had its header dropped, and
       its tail in the history was reported as a pulse.
     - high
     - Such a header writes a blank-only slot that blanks its bins to its
       end.
     - ``test=reset_core``: a packet across the reset with its header after
       it, no record from its tail
   * - 17
     - The scan capture cycle was timed in neither mode, so a hold miss on
       a core-to-half path through the shift clock path could pass both.
     - medium
     - The shift mode sets ``scan_mode`` and leaves ``scan_en`` free, so
       the capture cycle is timed at 100 MHz with the shift clocking.
     - sign-off ``slack`` in mode ``shift`` at SS and FF

Implementation
--------------

Changes to the clock structure that the specification describes were read
against the requirements and the specification before they landed, with
concrete cases worked through on a trial tree.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The root buffer ahead of the dividers put the divided trees about
       22 ps later, and the core tree, already at its 350 ps insertion
       limit, could not follow. At SS in the functional mode clk_half
       reached 351 to 409 ps, and core-to-half arrivals differed by up to
       81.5 ps against 60 ps.
     - medium
     - Every tree uses SLVT buffers, and the flow builds the dividers, the
       quarter toggle, the scan clock muxes and every clock gate from SLVT
       cells. The shift delays stay three LVT BUFx2, which match the SLVT
       divider within about 2 ps. The core tree is padded to at most
       335 ps. On the trial tree the worst crossing read 21 ps at SS.
     - per-crossing arrival report at SS and FF in both modes on the
       routed, extracted database (``make clock-report``), with insertion
       and skew; ``make cell-mix`` for the SLVT share; sign-off ``slack``
       and ``clocks`` in both modes


Power recovery
--------------

The clock gating of version 1.1 was read against the requirements and the
specification before any RTL changed, with the cases below worked through
on the timing and power figures of version 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - An ICGx1 cannot drive a macro clock pin. In place of the BUFx8 on
       the template macro's clock (about 28 fF), ICGx1 in SLVT gives about
       187 ps of slew at TT and 280 ps at SS, past the macro's maximum
       transition, and about 133 ps of delay at SS against 43 ps. The
       macro's arrival grows, FF hold on macro inputs (+5 ps in 1.0.1) is
       lost, and the survivor memory passes 420 ps on clk_half. One buffer
       drove both survivor pins in 1.0.1.
     - high
     - Each macro gate is sized to its pin's load like the leaf buffer
       that it replaces (ICGx8DC in SLVT), one for each survivor pin,
       placed where that buffer stood and fed from its leaf input. Hold is
       repaired afterwards.
     - sign-off ``clocks`` and ``electrical`` at every corner, which
       include the ten macro clock pins; ``make clock-report`` with the
       macro pins as sinks; sign-off ``slack`` (FF hold on macro inputs)
   * - 20
     - Gate windows that are not the macros' enables. The history reads and
       writes at every frame event, overruns included, so a window of F and
       F + 1 drops the overrun frames of the errors run, and 256 frames later
       the banks return stale words (all ones from the all-ones start) and
       records appear that the model lacks. The survivor write comes one
       clk_half cycle after the add-compare-select step, so a window on the
       steps loses the last row of subchannel 7.
     - medium
     - Each macro gate's enable is the net on the macro's own enable pin.
       The span and template enables are qualified by the valid flip-flop
       in the scan cycles.
     - test=errors and test=subchannels on the RTL (``make bench``) and on
       both netlists from three random starts and from all ones (sign-off
       ``gatesim``)
   * - 21
     - Gating the template-word registers slows the accumulate loop. They
       launch the add into the accumulators, the loop that closed at
       +30.2 ps at SS, and a gate stage costs about 50 ps, for about
       0.2 mW.
     - medium
     - The loop's registers stay on the free core tree. Every other gated
       core branch is balanced against the free one.
     - func setup at SS with the paths into the accumulators listed in the
       run record *Release 1.1*; ``make clock-report``, which lists gated
       and free core sinks apart
   * - 22
     - A stuck-high enable changes no output, and with the bench locked no
       new test can catch it. Two such survivors in 1.0.1 left 28 of 30
       against a bar of 26, so a few more fail the mutant check.
     - medium
     - Registers behind a bank gate keep their load enable, and each macro
       gate uses its macro's enable net, so a stuck-high enable is neutral
       in the mutant proof.
     - sign-off ``mutants`` on the new RTL before layout, at the default
       draw and at seed 7, with the gate mutants' verdicts in the
       verification notes

Spare cells and hand-off
------------------------

The plan for spare cells and the hand-off clean-up of version 1.2 was read
in the same way, on the placement, trees and hand-off files of version 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The base for a metal-only change cannot be rebuilt or checked. The
       GDS writer stamps the time of writing, so two builds of one commit
       never match. Committing the routed DEF is out of scope, and a
       drifted rebuild passes a frozen base-layer check against itself
       while its metal no longer fits the silicon.
     - high
     - The GDS is written without dates. The tool versions and a checksum
       of every instance's name, master, place and orientation (fill
       included) and of the GDS are recorded at release. A later change
       stops when its rebuilt start misses them. The taped-out DEF and GDS
       are kept outside the repository.
     - ``make base-check`` on a second build of the release commit in a
       fresh clone against the release's record; ``make base-check-bad``,
       a copy with one spare moved by one site, which must fail
   * - 24
     - A used spare flip-flop on the nearest leaf gets a gated or skewed
       clock. 325 clk_core leaves are bank-gate copies, and near the header
       capture the nearest is enabled on 0.13% of edges. Free leaves spread
       30.5 ps at SS, and the worst hold (+5.5 ps at FF) is a shift path
       that the ECO stage, which repairs hold in the functional mode only,
       does not see.
     - high
     - An ECO joins a free leaf of the flop's domain within 10 ps of the
       flop's partners, named per cluster and domain by the spare report.
       Each pair of clusters has four hold delay cells, and the ECO repairs
       hold in both modes.
     - ``make spare-report`` on the final block, with its leaf list at SS
       and FF; hold in both modes at every corner in the sign-off of the
       later change
   * - 25
     - A 20 um grid misses the 15 um rule and lands in the accumulate loop.
       The farthest point from a node is 14.1 um, the history's register
       channel gets a grid column for only 40% of offsets, leaving its
       registers 21 to 25 um from a cluster, and nodes in the mask engine
       put 16 cells among accumulators with +20.6 ps of setup slack.
     - medium
     - A 15 um grid of small clusters of two alternating kinds, half
       clusters every 20 um along the macro channels, no spare in the
       accumulate loop's tiles, and clusters fixed before the
       timing-driven placement.
     - ``make spare-report``, whose distance check fails on a copy without
       the history channel's clusters (``make spare-report-bad``); func
       setup at SS into the accumulators in ``make path-report``
   * - 26
     - The hand-off SDC fix has no working form. The script ranks
       reference pins by the distance of their midpoint, not by the late
       and early differences that are compared. A top reads one SDC per
       session, and the sign-off reports only the worst setup and hold of
       each mode and corner, so a comparison by clock pair has nothing to
       compare against.
     - medium
     - Pins are ranked by their largest late or early difference at any
       corner. One file per mode ships if it holds 1 ps, otherwise one per
       mode and corner. Figures by clock pair and port group come from
       OpenSTA on the block's own SDC against the hand-off SDC on the same
       netlist and SPEF, and a path on one side only is a miss.
     - ``make handoff-sdc-check`` over every clock pair, port group, mode
       and corner; ``make handoff-sdc-bad``, whose SDC without the report
       FIFO's hold false path must fail at FF

Metal-only change
-----------------

The plan for the first metal-only change of function (revision 2, release
1.3) was read in the same way, on the block as built at version 1.2. The
checks of rows 28 to 31 belong to that change and ran at version 1.3
(commit 3d36b62, tag ``v1.3``). Their kit is kept in ``eco/``, and this tree
does not run it. Revision 2 itself is in the tree's RTL, and the block is
laid out from it by the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The bench can't take a new run, and a missing case file passes.
       design.json lists twelve runs, the sign-off's most, so a thirteenth
       fails the design check. The bench opens its cases under the
       project's tests/cases, so the patched ring reset run would read the
       released script and fail on ID. A case that exists only in the build
       folder leaves an empty script whose first word is the end operation,
       and the run prints BENCH PASS having checked nothing.
     - high
     - The long-pulse sequences are appended to the ages run after its
       revision 1 part. The two runs whose cases change read them from
       ``tests/cases/rev2`` (``+cases=``), so the locked revision 1 cases
       stay as they are, and the bench fails on a missing or empty case
       file.
     - The sign-off's design and bench checks with twelve runs (``make
       function-signoff``); ``make bench-bad``, a copy without
       ``tests/cases/errors/script.hex``, which must fail on that file;
       ``make cases-check``; the diff of the ages run's revision 1 part in
       the record of release 1.3
   * - 28
     - The patch can't be found by comparing cones with a fresh synthesis.
       Gate and net names of a new synthesis match nothing in the 1.2
       netlist, whose flip-flops are SDFH cells with only QN and whose nets
       repair buffered. A patch at the read value's D pins without the
       byte-1 load sets bit 9 and clears bit 8 whenever ring_in is 0x00, so
       THRESHOLD at 0x0100 reads back 0x0200.
     - high
     - The patch is written by hand on named nets of the 1.2 final netlist
       (``eco/netlist_patch.tsv``): one term ORed into emit at its roots,
       ahead of repair's buffers, reusing the netlist's 255 detect of the
       selected length. The read value's bits 8 and 9 carry the byte-1
       load.
     - At version 1.3: ``make eco-patch-equiv`` (equiv before routing);
       equiv and rtl in the revision 2 sign-off; ring reads of every
       register in the bench on the final netlist (gatesim)
   * - 29
     - Used spares stay locked on their tie nets. The flow marks every tie
       net that reaches no flip-flop dont_touch, and nine of a full
       cluster's sixteen gate inputs hang on one, so freeing an input stops
       OpenROAD. A tie net that keeps its old M1 and M2 wire on the freed
       pin shorts with the new net if it is held.
     - medium
     - The change clears dont_touch on the used cells and on every tie net
       that loses a pin, and reroutes those tie nets with the patch,
       counting them among the patch's nets.
     - At version 1.3: the revision 2 sign-off's routing and drc checks;
       its frozen figure of nets rerouted against the patch's 44 nets;
       ``make eco-wiring``
   * - 30
     - The spare report fails on the changed block. With about 20 spares
       used, it reports outputs not open, inputs not tied and pins sharing
       nets with logic, and dont_touch wrong for their role, so
       ``make signoff`` exits 1 and the next change has no list of what is
       left.
     - medium
     - The spare report reads the patch file, checks each used spare
       against its listed connections and every other spare as before,
       fails on a used spare that the file does not list, and lists the
       spares left per cluster.
     - At version 1.3: ``make spare-report`` with the patch file on the
       ECO's final block; ``make eco-spare-report-bad``, a patch file
       without one used spare, which must fail
   * - 31
     - The GDS comparison can't judge vias. The GDS writer makes each via a
       reference to a VIA cell, so a check for the same cell definitions
       and placements fails on every routed change, the via layers show no
       top-cell shapes, and a via master that 1.2 never used adds a
       definition.
     - medium
     - Standard cells, fill and their definitions are held to 1.2 exactly.
       VIA references are flattened into their layers and listed with the
       wires by layer, and a new via definition is accepted only with all
       its shapes on routing and via layers.
     - At version 1.3: ``make eco-gds``, the comparison of 1.3 against the
       rebuilt 1.2; ``make eco-gds-bad``, with one shape added on a base
       layer and with one spare moved, each of which must fail

Four-antenna derivative
-----------------------

The plan for the four-antenna derivative ``cascabel_dfs4`` (release 1.4) was
read in the same way, on the block as built at version 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The released blocks can drift unseen. The synthesis script and the
       stage library load the base's block setup and SDC by name, and are
       inputs of every base and revision 2 stage, so the derivative's flow
       invites edits to them. ``make test`` never compares the rebuilt base
       with its record, so a shared-file edit that moves one base pin passes
       CI and is found only when the base check stops the ECO hours into a
       release run. Revision 2's own record is written but compared
       nowhere, so a rebuild that routes one patch net differently passes
       and ``make signoff`` exits 0 with a GDS that no longer matches the
       1.3 masks.
     - high
     - The derivative gets its own files: its flow runs the base's stage
       scripts unchanged in a tree of links whose block folder holds the
       derivative's setup, floorplan and clock files. The released
       two-antenna blocks are built at their tags (``v1.2``, and ``v1.3``
       with the kit in ``eco/``), not from this tree, whose two-antenna
       block is laid out anew from its RTL.
     - ``make base-check`` on a build of a tag against its release's
       record (row 23). Not run in this tree: the check of the 1.2 and
       revision 2 stage inputs against ``runs/frozen_inputs.sha256``
       (``scripts/frozen_inputs.py``), which passed with its bad case in
       CI at commit ef4200b, and the comparison of revision 2's record
       with ``runs/base_release_1_3.txt``
       (``scripts/eco_record_check.py``)
   * - 33
     - Cases regenerated at four antennas lose the long-pulse sum check. The
       generator's amplitudes were set for two antennas, and the bin energy
       grows with the number of antennas, so at four the 19-bit run sum
       saturates within 187 frames, every long run of the ages run ends
       saturated, and a defect that reports 524,287 for every long run
       passes. Every case placed against THRESHOLD or MARGIN moves by the
       same factor.
     - high
     - Amplitudes scaled by the square root of 2/ANTENNAS; the generator
       fails unless the ages run holds length-255 records both with and
       without a saturated sum; the interface description says that
       THRESHOLD and MARGIN are absolute energies. Measured on the cases:
       the released generator's gain already held every run but the
       workload to its two-antenna energies, so only the workload's
       energies doubled at four antennas. The derivative's generator
       applies the factor once to every run's level, and its long pulses
       read 1,401 and 2,744 against 1,331 and 2,627 at two antennas
       (Verification, Amplitudes at four antennas).
     - the generator's own check in ``make dfs4-cases-check``, and ``make
       dfs4-generator-bad``, the generator without the scaling, which must
       fail on it; the derivative's bench with mutants at both draws in
       ``make dfs4-function-signoff``
   * - 34
     - CI grows past its time. It took 27 minutes at 1.3 against an aim of
       20, and a third bench, mutants and coverage at four antennas, a
       second flow on a larger netlist and its early sign-off would bring
       it near 40 minutes.
     - medium
     - The derivative's CI flow stops at global placement with ``--early``;
       CI's two parts (the two-antenna block and the derivative) run side
       by side; CI's time is recorded in the run table and kept within 30
       minutes.
     - CI's time of each landing in the run table (``runs/runs.rst``)
   * - 35
     - The setup aim pointed at the wrong path, and the area plan crowds the
       right one. The worst setup of 1.2 (+11.1 ps) runs from
       ``pin_first`` to the enables of capture gate 0's copies, spread over
       78 um of the capture buffer. The floorplan places the history at a
       fixed fraction of the core width, so its west edge would move only
       1.5 um, and the channelizer's 416 um2 of growth would spread into
       the capture area and lengthen that enable net.
     - medium
     - The history block and everything east of it move east by the whole
       added width (3.402 um), so the header capture keeps its north-west
       region and the channelizer grows beside it; the capture control
       stands at the centroid of each group's copies; the soft-bit
       registers stay on a clk_half leaf near the middle of that domain's
       range; the setup aim names the enable path and the window aim the
       soft-bit registers.
     - ``make dfs4-check-floorplan`` (the history block's west edge);
       ``make dfs4-capture-margin`` at placement, after the clock tree and
       at sign-off, with the worst setup path and the core-half window in
       the run record of the derivative's first full pass
