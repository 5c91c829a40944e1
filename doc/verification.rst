Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/cascabel_dfs_tb.sv``, against the reference model in ``model/``. Both
were written from the specification and the interface description, not from
the RTL. The generator ``tests/cases/generate.py`` builds each case's
samples, headers, ring commands and backpressure, runs the model on them,
and writes the stimulus and the expected records and counters into
``tests/cases/<case>/``, or into ``tests/cases/rev2/<case>/`` for the two
cases that revision 2 changes (Revision 2). The bench checks records in
exact order and the status counters exactly where the specification makes
them exact, and stated invariants across resets. Every case is built so that
the model reports no outcome that depends on timing the specification leaves
open.

You run everything that CI runs with ``make test``.

Bench runs
----------

The runs are the plusargs of ``design.json``. The sign-off allows twelve
runs, and a run can list several cases in ``+test=``, separated by commas,
which the bench then runs in turn. ``test=subchannels,shared`` and
``test=header_pause,training_overflow,fifo_reset`` are such runs, so the
twelve runs hold fifteen cases. Together they take about 7 s of simulation
(7.2 s in the sign-off's bench check of the RTL of commit 714bf67).

======================  =========================================================================
Case                    What it covers
======================  =========================================================================
test=workload           720 frames of packets of 20 to 160 MHz at mixed rates, noise and 42 radar
                        pulses; checks every packet's header-to-slot latency to the cycle against
                        the model and prints ``FIGURE slot_latency_cycles`` and
                        ``FIGURE frame_cycles``; the activity for power
test=ages               ``hdr_age`` 0, 30, 205, 214 (accepted) and 215 (dropped), a start one frame
                        late, slot windows across the wrap of the delayed frame number, the margin,
                        a 255-frame run, then the long pulses of revision 2 (Long pulses)
test=subchannels        noisy headers with the primary on each subchannel, 20 MHz packets on every
                        subchannel with no record, a reserved-bit copy of the L-SIG beside a pulse
test=shared             a packet joining an active one on bin 10 with a pulse that must be reported
test=errors             overruns, order errors, busy, framing and interrupted headers, no pass,
                        late age, close-call noisy headers, the full slot table
test=reset_core         rst_core_n alone with a record offered under backpressure, a configuration
                        set pending, first accesses at clk_core edge 11, the blank-only slot
test=reset_fab          a full queue (265 records held), rst_fab_n with a record offered and swept
                        over a FIFO transfer, record accounting
test=reset_ring         ring packets, every configuration bit both ways, each reset alone and all
                        together with a set pending, the snapshot held through eight core resets
                        started across the snapshot handshake, a ring reset inside a core reset
test=reset_sweep        from a random start, both resets across the configuration handshake and
                        rst_core_n across a FIFO transfer
test=reset_ring, seed   the ring case from a second random start
test=scan_mode          records counted in the func mode, then scan_mode high with scan_en low
                        and a core reset, which must clear RECORDS through clk_qtr edges taken
                        from the clk_core pin
test=slot_reuse         66 headers 620 cycles apart, so that slot 0 ends and is written again
                        three frames later, two headers that pass only with every branch metric
                        bit into state 24, a packet that blanks bin 4 over a pulse and 200 order
                        errors, then rst_ring_n inside a long rst_core_n, after which every status
                        register must read zero
test=header_pause       four pauses of the sample stream; in each, header A waits for a decision
                        point until the samples resume, header B is decoded behind it and holds
                        the decoder until A is written, and header C has its beat 0 exactly at
                        the first cycle that the decoder accepts, or one cycle earlier, with A
                        written once in an odd and once in an even cycle; SLOT_WRITES,
                        HEADERS_DROPPED and SLOT_LATENCY after each pause
test=training_overflow  nine packets that start in one frame, one on each subchannel and the
                        ninth on subchannel 0 again, so that nine slots train at once; the ninth
                        takes slot 8, which held a strong packet on subchannel 0 before; with
                        THRESHOLD 40 and MARGIN 30, six one-frame pulses on bins 8 to 10 in the
                        active frames must be reported, so slot 8 must subtract zero
test=fifo_reset         eight rst_core_n assertions, each with the report FIFO full behind an
                        offered record and at another point of the clk_fab cycle after the edge
                        that raises ``rpt_tready``; exactly the offered record must leave, and
                        the next epoch's records follow
======================  =========================================================================

Every reset in the bench lasts the minimum 40 ns. Random starts use
Verilator's randomized initial state, which the gate-level runs of the
sign-off also use. After rst_core_n falls, the bench accepts from the epoch
before it only the record that was offered, and it fails when
``rpt_tvalid`` rises while rst_core_n is low.

The last three cases hold the header hand-off, the zero template of a new
slot and the report FIFO's reader at rst_core_n. Each fails on the RTL of
commit 8da97f9 and passes on the RTL of commit 714bf67, each run alone. On
the older RTL ``test=reset_sweep`` fails as well, because a FIFO word is
offered after rst_core_n falls.

======================  ============================================================================
Case                    First error on the RTL of commit 8da97f9
======================  ============================================================================
test=header_pause       ``register 09 reads 00000002, 00000003 expected`` (header A's request lost)
test=training_overflow  ``0 of 6 expected records arrived`` (slot 8 subtracts its old template)
test=fifo_reset         ``more records left after rst_core_n than the one offered at it`` (three
                        transfers on successive clk_fab edges)
======================  ============================================================================

With the three cases, the runs cover 100% of the RTL's lines (1,032) and
99.77% of its branches (438 of 439), against 99.54% (437 of 439) without
them. The branch left is the implicit else of the reported residual's
registers in the mask engine.

Mutants and coverage
--------------------

The sign-off's mutant check was run on the RTL of version 1.1 (commit
05f41ce) before any layout, at the default draw and at seed 7, with
``signoff run signoff/cascabel_dfs.toml --only mutants,coverage`` and
``--only mutants --seed 7``. The bars are 26 of 30 over all modules and 14
of 20 in control logic.

=============  ================  ================  =========================
Draw           All modules       Control logic     Proved equivalent
=============  ================  ================  =========================
default        27 of 30          20 of 20          3 and 3
seed 7         26 of 30          17 of 20          1 and 0
=============  ================  ================  =========================

The runs cover 100% of the RTL's lines and 99.1% of its branches (431 of
435). One of the four branches left is the implicit else of the reported
residual's registers, whose clock gate opens only in their load cycle and
in reset. The wrappers ``clock_delay`` and ``clock_mux`` are kept free of
mutants, since only timing can judge a delay cell or the phase of a clock.

These mutants of the clock gates and the gated macros were drawn:

=====  ====================================================  ===================
Draw   Mutant                                                Verdict
=====  ====================================================  ===================
def.   test enable stuck at 1 at the reported residual's     proved equivalent
       gate
def.   history bank 2 gated clock stuck at 1 at the macro    caught, test=scan_mode
def.   template write enable stuck at 1 at the macro         caught, test=subchannels
def.   span A write data bit stuck at 1 at the macro         caught, test=subchannels
def.   survivor write enable stuck at 1 at the macro         survived
def.   staged energy load condition, slot test inverted      caught, test=scan_mode
7      test enable stuck at 1 at the configuration gate      proved equivalent
7      history bank 1 gated clock inverted at the macro      caught, test=scan_mode
7      traceback gate enable stuck at 0                      caught, test=workload
7      span B write enable inverted at the macro             caught, test=workload
7      survivor write address bit 0 inverted at the macro    caught, test=workload
7      template address bit 0 stuck at 1 at the macro        caught, test=workload
=====  ====================================================  ===================

The survivors of version 1.1 were:

=====  ========================================================  ==============================================
Draw   Survivor                                                  Likely cause
=====  ========================================================  ==============================================
def.   first-step decision bit of state 29                       changes no output (proof below)
def.   survivor memory write enable stuck at 1 at the macro pin  changes no output (proof below); the write
                                                                 clock's gate still follows the true enable
def.   bit 7 of the order-error snapshot stuck at 0              no run reaches 128 order errors; the locked
                                                                 bench has no such case
7      blanked bin 4 ignored in the residual                     no run leaves a residual above threshold on a
                                                                 blanked bin 4
7      bit 1 of a metric compare in the best-state search        the pair's metrics never differ only there
7      first stage of the clk_fab reset synchronizer stuck at 1  the second stage still delays the release
7      one branch metric bit of state 24                         no run's soft values reach that bit's weight
7      slot end condition stuck at 0 (control)                   no run needs a freed slot again within its frames
7      snapshot capture phase check stuck at 1 (control)         the counters it samples hold in the other phases
7      ring snapshot condition stuck at 1 (control)              the ring copies the same held snapshot again
=====  ========================================================  ==============================================

Except for the two with proofs, the causes in the last column were inferred
from each mutant's change and the bench's cases, and were neither traced in
simulation nor proved. The bench was locked for version 1.1, so these stayed
listed as survivors.

Three mutants that survived version 1.0 were caught in version 1.0.1 by then new checks of the bench:

========================================  ==================  ==============================================
Mutant                                    Caught by           How
========================================  ==================  ==============================================
one case item of the duration divider     test=workload       the request reaches clk_core one clk_half cycle
                                                              early, so packets written at once show a
                                                              latency two cycles short of the model's
clock input of the quarter delay chain    test=scan_mode      clk_qtr stands still in scan mode, so the core
                                                              reset leaves RECORDS at its old count
threshold snapshot capture condition      test=reset_ring     the holding register follows the threshold in
                                                              effect, so a core reset shows the default
                                                              instead of the last snapshot
========================================  ==================  ==============================================

The two that remained in version 1.1, and one of those answered in version
1.2, change no output, and the project's own proofs in ``tests/proofs`` show
it. You run them with ``bash tests/proofs/run.sh``, which writes
``tests/proofs/results.txt``. Each proof also has a bad task that must fail,
and did. The ``survivor_rows`` proof takes about 20 minutes on one thread (1,287 s
in the run that wrote the present ``results.txt``) and ``best_state_pair``
about 8 minutes, so the proofs run outside CI.

========================================  ==============================================================
Survivor                                  Proof
========================================  ==============================================================
first-step decision bit of a state other  ``traceback_last_row``: a miter of two tracebacks, one of which
than 0 in the add-compare-select array    gets arbitrary data on the row of every last read, has equal
                                          outputs in every cycle (abc pdr). ``survivor_rows``: on the
                                          sequencer, traceback, L-SIG checks and duration divider with
                                          free data, a row written at a first step is read only as a
                                          traceback's last read. The mutant changes only the data of
                                          such rows, so no output changes.
survivor memory write enable stuck at 1   ``survivor_rows``: no read meets a row whose latest write
                                          would be one of the extra writes of an idle cycle (counting a
                                          write at the same edge), so every read returns what the real
                                          design stores.
bit 1 of state 49's metric at the         ``best_state_pair``: the add-compare-select array drives the
compare of states 48 and 49 in the        real search and a copy with that bit of the compare stuck at 0
best-state search                         (k-induction, smtbmc with yices). While a subchannel's 24 steps
                                          run, both copies give the same best metric and agree on whether
                                          the best state is 0. Two invariants of the array, proved with
                                          it, close the induction: a metric below 512 has the parity of
                                          the soft values so far and of state bits 4 to 1 as its low bit,
                                          and some metric stays below 512. The metrics of states 48 and 49
                                          then differ by an even number, so the stuck bit can only turn a
                                          tie between them. The traceback, L-SIG checks and reference
                                          selection use nothing else, since a subchannel passes only from
                                          state 0. The bad task clears bit 9 of state 1's metric at the
                                          compare of states 0 and 1 instead, and fails at step 4.
========================================  ==============================================================

The proofs run the traceback's gated registers on the ungated clk_half.
Every use of the registered row follows an enabled edge, and the state and
bit registers load only in enabled cycles, so this changes none of what the
proofs compare. The sign-off's own proof of these two mutants cuts out the
macro and ran out of time, so it still lists them as survivors.

Survivors of version 1.1 in version 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 1.2 answers the eight survivors of version 1.1 with one more bench
run, ``test=slot_reuse``, and one more proof, ``best_state_pair``. The RTL and
the released runs with their cases are unchanged. The mutant check was run
again on that RTL with these commands:

.. code-block:: text

   signoff run signoff/cascabel_dfs.toml --only mutants,coverage --out build/signoff/mutants_default -j 4
   signoff run signoff/cascabel_dfs.toml --only mutants --seed 7 --out build/signoff/mutants_seed7 -j 4

The draw did not move, so each mutant has the same number in
``mutants/mutants.csv`` of the run before and after, and
``mutants/runs/NUMBER.log.cmd`` repeats it. The last column gives the first
error that the mutant's run printed (ring registers 0x09 SLOT_WRITES, 0x0A
HEADERS_DROPPED, 0x0D ORDER_ERRORS).

=====  ===  =================================  ==================  ===========================================
Draw   No.  Survivor of version 1.1            Answer              Evidence
=====  ===  =================================  ==================  ===========================================
def.   14   bit 7 of the order-error snapshot  caught,             ``register 0d reads 00000048, 000000c8
            stuck at 0                         test=slot_reuse     expected``
7      7    blanked bin 4 ignored in the       caught,             ``record 001640409d804e17 received, none
            residual                           test=slot_reuse     expected``
7      18   bit 1 of state 49's metric at the  proved,             ``best_state_pair`` prove task PASS, bad
            compare of states 48 and 49        best_state_pair     task FAIL (table above)
7      24   first stage of the clk_fab reset   survives            moves only the first offer after
            synchronizer stuck at 1                                rst_fab_n (below)
7      28   bit 3 of the branch metric from    caught,             ``register 09 reads 0000003f, 00000041
            state 49 into state 24 stuck at 0  test=slot_reuse     expected``
7      95   slot end condition stuck at 0      caught,             ``register 09 reads 00000040, 00000041
                                               test=slot_reuse     expected``
7      97   snapshot capture phase check       survives            moves only the moment of a capture
            stuck at 1                                             (below)
7      108  ring snapshot condition stuck at   caught,             ``register 0a reads 00000001, 00000000
            1                                  test=slot_reuse     expected``
=====  ===  =================================  ==================  ===========================================

The tallies with the new run, from the same two commands:

=============  ================  ================  =========================
Draw           All modules       Control logic     Proved equivalent
=============  ================  ================  =========================
default        28 of 30          20 of 20          3 and 3
seed 7         28 of 30          19 of 20          1 and 0
=============  ================  ================  =========================

Coverage, from the default run, is unchanged: 100% of lines (1,032) and
99.08% of branches (431 of 435), with the same four branches left.

Two survivors of seed 7 remain. No check that the specification supports
can catch either, and neither can be proved to change no output:

- With the first stage of the clk_fab reset synchronizer stuck at 1, the
  clk_fab domain leaves reset one clk_fab edge early. The report FIFO is empty
  at that point in every case, because its writer flushes until its own
  synchronizer sees the reset end, so the only change is that the first record
  after rst_fab_n can be offered one clk_qtr period sooner. A copy of the bench
  that printed every rise of ``rpt_tvalid`` (not part of the bench) saw this
  once in the fourteen resets of rst_fab_n in ``test=reset_fab``, at clk_fab
  edge 13 instead of 15. The interface description (Resets and first accesses) only
  lets ``rpt_tvalid`` rise from edge 3, which both meet.
- With the phase check stuck at 1, a snapshot is captured as soon as the
  ring's acknowledge is seen, instead of in the next cycle that ends on a
  clk_qtr edge, so up to three clk_core cycles earlier. In the RTL the clk_qtr
  counters hold between their own edges, so every capture takes values that
  the counters really held. A status read may return the old snapshot or the
  new one (interface description, Where requests meet), and no ring read of
  the twelve runs printed a different value with the mutant on.

The sign-off's own analysis of both finds a sequence after which an output
differs, so a proof that they change nothing cannot exist.

The sign-off still lists the first-step decision bit and the survivor write
enable at the default draw, and the compare bit at seed 7, as survivors,
because its own proof of them did not finish. The proofs above answer all
three.

What is not simulated
---------------------

- The 16-bit frame counter is not run through its wrap at 65,536 frames,
  which would take 7.3 million clk_core cycles. The same modular arithmetic
  is exercised by the wrap of the delayed frame number in the first 256
  frames after reset (``test=ages``) and by the model's own tests.
- In the shift mode (scan_mode high, scan_en low) only the clocking of the
  divided domains and the core reset are specified, and test=scan_mode checks
  only that the core reset clears the clk_qtr counters. Records, headers and
  the report stream are not simulated in that mode. Its timing is checked in
  the shift mode of the constraints.
- SLOT_LATENCY is checked to the cycle only in test=workload, where the
  bench polls it after every slot write. Other runs check the slot counts.

Own scripts
-----------

The project's own short scripts cover what the sign-off does not measure.
Each has a make target and a bad input that it must fail on, and their
results are in the run record of the checks.

==================  ================================================================
Target              Check
==================  ================================================================
reset-sim           four-state Icarus simulation; no control output unknown after
                    reset
scan-sim            shift through each of the eight chains on the placed netlist
cell-mix            SLVT share (35% at most) and utilization
clock-report        insertion delay, skew and the per-crossing arrival report at SS
                    and FF in both modes, with the ten macro clock pins as sinks
                    and free, gated and macro sinks listed apart
check-floorplan     floorplan and scan targets on the placed database
gate-activity       each clock gate's enabled share of the workload run against the
                    specification's clock gate table (bad case: one gate held open)
==================  ================================================================

Two more scripts are reports, not checks: ``make power-cts`` estimates the
power on the clock-tree database, and ``make path-report`` lists the worst
paths at SS on the extracted wires. Each fails when an input is missing.

Revision 2
----------

The block is revision 2, released first as version 1.3. It reports long
pulses and reads ID 0xDF5C0202, as the specification (Runs and records) and
the interface description (Report port, Registers) give them. Revision 2
changes these files against revision 1:

==============================  ===============================================================
File                            Change
==============================  ===============================================================
``model/``                      a run that ends at length 255 gives a record when the MAX_RUN
                                that travels with its last residual frame is 255, and three
                                model tests cover the rule
``tests/cases/generate.py``     ID 0xDF5C0202, a long-pulse sequence appended to ``test=ages``,
                                and the cases of ``ages`` and ``reset_ring`` written into
                                ``tests/cases/rev2/``
``tb/cascabel_dfs_tb.sv``       cases read from the folder that ``+cases=`` names
                                (``tests/cases`` without it), a run that ends with BENCH FAIL
                                before it starts when a case file is missing or empty, and ID
                                compared with the bench's own constant 0xDF5C0202
``design.json``                 ``+cases=tests/cases/rev2`` on the three runs of ``ages`` and
                                ``reset_ring``
==============================  ===============================================================

Only two cases differ between the revisions. The revision 2 ``ages`` case
begins with the revision 1 sequence and appends the long pulses, and the
revision 2 ``reset_ring`` script differs from revision 1's only in its two
reads of ID. The revision 1 cases stay in ``tests/cases/ages`` and
``tests/cases/reset_ring`` as released, and no run reads them. Every other
case stays in ``tests/cases/<case>/``, since revision 2 does not change it.

You regenerate every case with ``python3 tests/cases/generate.py``, which
takes about 40 s. ``make cases-check`` does so in a copy and compares the
result with the committed cases, the derivative's left out. ``make
bench-bad`` copies the sources and cases without the case file named in
``tests/cases/bench_case_removed.txt`` (``tests/cases/errors/script.hex``)
and runs the sign-off's bench check on the copy. It passes only when that
check fails with ``ERROR case file ... is missing`` in the run of that case.
An empty case file gives ``ERROR case file ... is empty`` in the same way.
At commit b1c75ef the regenerated cases matched the committed ones, and
``make bench-bad`` failed as it must:

.. code-block:: text

   fail run/test=errors: BENCH FAIL: case errors is incomplete, after: ERROR case file tests/cases/errors/script.hex is missing

Long pulses
~~~~~~~~~~~

Once the revision 1 sequence of ``test=ages`` has ended with its checks, a
reset of all three domains starts a second epoch of 1,318 frames. It holds 26
runs on all 16 bins, from 1 to 1,000 frames long, and five writes of MAX_RUN.
No run ends within two frames before or six frames after a write, so no
outcome depends on when the write takes effect. After each write the bench
reads MAX_RUN_IN_EFFECT, and at the end it checks every status counter,
RECORDS and QUEUE_DROPS included, and accounts for every record.

=================  ==================  ==============================  ================================
Residual frames    MAX_RUN in effect   Runs that end (frames)          Records
=================  ==================  ==============================  ================================
0 to 284           0x40 (reset value)  64, 65, 254, 255, 256           the 64-frame run
285 to 569         0xFF                254, 255, 255, 256, 257         all five, four with length 255
570 to 869         0xFE                1, 254, 255, 256                the 1- and 254-frame runs
870 to 1,017       0x40 (written)      60, 256, 1,000                  the 60-frame run
1,018 to 1,041     0xFF                254, 256, 332, 1,000            all four, in one residual frame,
                                                                       three with length 255
1,042 on           0xFE                254, 255, 265, 270, 1,000       the 254-frame run
=================  ==================  ==============================  ================================

Runs at amplitude 420 (a bin energy near 2,750) saturate their sum at 524,287
after about 190 frames, and runs at 300 (near 1,400) only after about 350, so
the 256-frame run on bin 7 and the 332-frame run on bin 12 are reported with
the sum of all their frames. The 1,000-frame run on bin 11 stays open through
four writes and is reported, since MAX_RUN is 0xFF when it ends. The
1,000-frame run on bin 14 and the 270-frame run on bin 7 reach length 255
while MAX_RUN is 0xFF and end after 0xFE has taken effect, so they give no
record.

Results of version 1.3
~~~~~~~~~~~~~~~~~~~~~~

For version 1.3, revision 2's files were patches in ``eco/``, which the
kit's ``make eco-src`` applied to a copy of the 1.2 sources in
``build/eco/src`` (integration notes, Revision 2 at version 1.3). The
figures come from these two runs of the sign-off on that copy:

.. code-block:: text

   signoff run signoff/cascabel_dfs_rev2.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/cascabel_dfs_rev2.toml --only mutants --seed 7 -j 4

=========================  ====================================================================
Check                      Result
=========================  ====================================================================
lock, design               pass (first run)
bench                      pass, 12 runs in 5.6 s of simulation, ``test=ages`` 1.1 s of it
                           (first run)
coverage                   pass, 100% of lines (1,032) and 99.54% of branches (433 of 435)
                           (first run)
mutants, default draw      pass, 28 of 30 and 20 of 20, 3 and 3 proved equivalent (first run)
mutants, seed 7            pass, 28 of 30 and 19 of 20, 1 and 0 proved equivalent (second run)
bench, version 1.2 RTL     fails as it must: with the 1.2 ``rtl/`` in a copy,
                           ``--only bench`` fails ``test=ages`` at its first long-pulse record
                           and five runs on ID
``make eco-bench-bad``     fails as it must, on the missing ``reset_ring`` script of the copy
=========================  ====================================================================

Both draws held the same mutants as version 1.2 with the same verdicts, only
moved by line in ``pulse_extractor.sv``, so no drawn mutant lay on logic that
revision 2 adds. The survivors were those of version 1.2 (Survivors of version
1.1 in version 1.2): the first-step decision bit and the survivor write enable
at the default draw, and the compare bit, the clk_fab reset synchronizer's
first stage and the snapshot capture phase check at seed 7.

Four-antenna derivative
-----------------------

The four-antenna derivative ``cascabel_dfs4`` (release 1.4) is revision 2 at
ANTENNAS = 4. Its bench, model and case generator are those of revision 2 at
four antennas. ``make dfs4-src`` copies the tree's ``rtl/``, ``tb/``,
``model/`` and generator into ``build/dfs4/src`` and applies the patches in
``dfs4/`` to the copy, and ``signoff/cascabel_dfs4.toml`` judges that copy.
The cases that the patched generator writes are committed in
``tests/cases/dfs4/``, one folder for each case, beside the two-antenna
cases, which stay as they are. The derivative's runs group the cases as the
two-antenna block's do.

The derivative runs ``test=header_pause``, ``test=training_overflow`` and
``test=fifo_reset`` at four antennas. With the RTL of commit 8da97f9 and
``dfs4/rtl.patch``, each fails with the same first error as in the
two-antenna block, and each passes on the RTL of commit 714bf67. The
sign-off's bench and coverage checks pass on the present copy, with 8.8 s
of simulation, 100% of lines and 99.77% of branches (438 of 439).

=====================  =====================================================================
Patch                  Change
=====================  =====================================================================
``bench.patch``        instantiates ``cascabel_dfs4``, reads the cases from
                       ``tests/cases/dfs4`` and compares ID with the bench's own constant
                       0xDF5C0204
``generator.patch``    scales every amplitude by the square root of 2/ANTENNAS, writes the
                       cases into ``tests/cases/dfs4`` when ANTENNAS is 4, and stops unless
                       ``test=ages`` holds length-255 records both with and without a
                       saturated sum
=====================  =====================================================================

The model needs no patch, because the generator passes the antenna count to
it, so ``make dfs4-model-test`` runs the tree's 36 model tests on the copy.
At four antennas every sample of the lane is accepted, so the workload has
an accepted sample in every one of the four slots in seven cycles. The order
errors of ``test=errors`` and ``test=slot_reuse`` fall on all four antennas
and count twice as many as at two (ORDER_ERRORS 2,206 and 400).
``test=errors`` sends its overrun frames at one sample a cycle as before.
``test=ages`` ends with the long-pulse sequence of revision 2.

Amplitudes at four antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone of amplitude A on every antenna gives a bin energy of about
ANTENNAS x A\ :sup:`2` / 256. The generator of revision 2 already set the
level of each epoch to the square root of 4/ANTENNAS, which is its
two-antenna level times the square root of 2/ANTENNAS. Only the workload
sets its own level of 1, to keep its packets from clipping, and so its bin
energies doubled at four antennas. The patched generator applies the square
root of 2/ANTENNAS to every level, the workload's included. At two antennas
this factor is 1, and the patched generator writes the cases of revision 2
byte for byte. At four antennas it changes only the workload's cases against
the unpatched generator.

The bin energies below were measured by running the model's channelizer on
the samples of each case folder.

====================================  ================  ================  ================
Measure                               Two antennas      Four antennas,    Four antennas,
                                      (revision 2)      unpatched         ``generator.patch``
====================================  ================  ================  ================
Long pulses of ``test=ages`` at 300   1,331             1,401             1,401
Long pulses of ``test=ages`` at 420   2,627             2,744             2,744
Length-255 records of ``test=ages``,  7, 4              7, 4              7, 4
those with a saturated sum
Workload, median bin energy           355               711               356
Workload records, median run sum      4,112             7,554             3,888
over length
====================================  ================  ================  ================

At four antennas the model leaves a slot choice of the workload's first
draw open, so its cases come from a later draw than the two-antenna ones,
and its rows compare medians. The long pulses at two antennas read a few
percent low, because 6.0% of their accepted samples clip at the 12-bit
limit, against 0.24% at four antennas.

Without the factor, in a copy where ``test=ages`` keeps the
two-antenna levels at four antennas, the long pulses at 300 and 420 give
2,627 and 5,218, about twice their two-antenna energies. Every length-255
record then ends with the sum saturated at 524,287, and the generator stops
with this message:

.. code-block:: text

   ages: 7 records of length 255, 7 of them with a saturated sum; the run needs both kinds, so check the amplitudes' scaling at 4 antennas

``make dfs4-generator-bad`` applies ``tests/cases/dfs4_generator_unscaled.sed``
to a copy of the generator and passes only when it stops with that message.
When the factor is removed from every epoch, the generator stops earlier, in
the first part of ``test=ages``, where four pulses meant to stay below the
threshold are reported.

``make dfs4-cases-check`` regenerates the cases in a copy, which takes about
35 s, and compares them with ``tests/cases/dfs4``. It failed as it must on a
copy of the cases with one record word changed.

Results
~~~~~~~

The figures come from these runs of the sign-off, on the copy that ``make
dfs4-src`` built, and from the bench's bad copy.

.. code-block:: text

   signoff run signoff/cascabel_dfs4.toml --only lock,design,bench,coverage,mutants --out build/signoff/dfs4_function -j 4
   signoff run signoff/cascabel_dfs4.toml --only mutants --seed 7 --out build/signoff/dfs4_mutants_seed7 -j 4
   signoff run signoff/cascabel_dfs4.toml --only gatesim --out build/signoff/dfs4_gatesim -j 3

=========================  ====================================================================
Check                      Result
=========================  ====================================================================
lock, design               pass (first run)
bench                      pass, 12 runs in 5.0 s of simulation; ``frame_cycles`` 112,
                           largest header-to-slot latency 551 cycles (first run)
coverage                   pass, 100% of lines (1,032) and 99.54% of branches (433 of 435),
                           the same two branches left as in revision 2 (first run)
mutants, default draw      pass, 28 of 30 and 20 of 20, 2 and 3 proved equivalent (first run)
mutants, seed 7            pass, 28 of 30 and 19 of 20, 1 and 0 proved equivalent (second run)
gate-level runs,           pass, every run from three random starts and from all ones on
synthesized netlist        ``build/dfs4/flow/1_synth.v`` (third run)
gate-level runs,           pass, 24 of 24 items, in the full sign-off of run N2 (the run record
final netlist              *Four-antenna derivative, first full pass*); the third run above,
                           made before the final database existed, ended ``ERROR gatesim``
``make dfs4-bench-bad``    fails as it must, on the missing ``reset_ring`` script
=========================  ====================================================================

The first run, repeated on the final copy, gave the same verdicts and
figures, with 6.4 s of simulation. The gate-level runs are the sign-off's
``gatesim`` check, which takes the
SRAM models in ``macros/`` and builds the cells from the kit's Liberty. Both
draws hold the mutants of revision 2 but one. The default draw has a mutant
on the address of the second FFT stage's delay line (caught,
``test=slot_reuse``) in place of two of revision 2, one proved equivalent
and one caught. At seed 7 a mutant on the address of the first stage's
delay line (caught, ``test=slot_reuse``) takes the place of one that was
caught. The depth of these delay lines grows with the antenna count.

The survivors are those of revision 2, with the same answers:

=====  ===  =================================  ==================  ===========================================
Draw   No.  Survivor                           Answer              Evidence
=====  ===  =================================  ==================  ===========================================
def.   0    first-step decision bit of state   proved              ``traceback_last_row`` and
            29                                                     ``survivor_rows``
def.   26   survivor memory write enable       proved              ``survivor_rows``
            stuck at 1
7      18   bit 1 of state 49's metric at the  proved              ``best_state_pair``
            compare of states 48 and 49
7      24   first stage of the clk_fab reset   survives            moves only the first offer after
            synchronizer stuck at 1                                rst_fab_n
7      97   snapshot capture phase check       survives            moves only the moment of a capture
            stuck at 1
=====  ===  =================================  ==================  ===========================================

The header decoder's files are the same in both blocks. The proofs of
``tests/proofs`` were run again in a copy whose ``rtl/`` was the derivative's,
package included, and every prove task passed and every bad task failed
(``traceback_last_row`` 8 s, ``survivor_rows`` 841 s, ``best_state_pair``
542 s). The two survivors of seed 7 remain for the reasons given in
Survivors of version 1.1 in version 1.2, since the specification leaves both
timings open. They are the derivative's misses.
