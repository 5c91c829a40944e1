Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/cascabel_dfs_tb.sv``, against the reference model in ``model/``. Both
were written from the specification and the interface description, not from
the RTL. The generator ``tests/cases/generate.py`` builds each case's
samples, headers, ring commands and backpressure, runs the model on them,
and writes the stimulus and the expected records and counters into
``tests/cases/<case>/``. The bench checks records in exact order and the
status counters exactly where the specification makes them exact, and
stated invariants across resets. Every case is built so that the model
reports no outcome that depends on timing the specification leaves open.

You run everything that CI runs with ``make test``.

Bench runs
----------

The runs are the plusargs of ``design.json``. Together they take about 5 s
of simulation.

=====================  =========================================================================
Run                    What it covers
=====================  =========================================================================
test=workload          720 frames of packets of 20 to 160 MHz at mixed rates, noise and 42 radar
                       pulses; logs every packet's header-to-slot latency and prints
                       ``FIGURE slot_latency_cycles`` and ``FIGURE frame_cycles``; the activity
                       for power
test=ages              ``hdr_age`` 0, 30, 205, 214 (accepted) and 215 (dropped), a start one frame
                       late, slot windows across the wrap of the delayed frame number, the margin,
                       a 255-frame run
test=subchannels       noisy headers with the primary on each subchannel, 20 MHz packets on every
                       subchannel with no record, a reserved-bit copy of the L-SIG beside a pulse
test=shared            a packet joining an active one on bin 10 with a pulse that must be reported
test=errors            overruns, order errors, busy, framing and interrupted headers, no pass,
                       late age, close-call noisy headers, the full slot table
test=reset_core        rst_core_n alone with a record offered under backpressure, a configuration
                       set pending, first accesses at clk_core edge 11, the blank-only slot
test=reset_fab         a full queue (265 records held), rst_fab_n with a record offered and swept
                       over a FIFO transfer, record accounting
test=reset_ring        ring packets, every configuration bit both ways, each reset alone and all
                       together with a set pending, a ring reset inside a core reset
test=reset_sweep       from a random start, both resets across the configuration handshake and
                       rst_core_n across a FIFO transfer
test=reset_ring, seed  the ring case from a second random start
=====================  =========================================================================

Every reset in the bench lasts the minimum 40 ns. Random starts use
Verilator's randomized initial state, which the gate-level runs of the
sign-off also use.

Mutants and coverage
--------------------

The sign-off's mutant check catches at least 26 of 30 mutants over all
modules and 14 of 20 in control logic, and the runs cover 100% of the RTL's
lines and 99% of its branches (``make function-signoff``). The wrappers
``clock_delay`` and ``clock_mux`` are kept free of mutants, since only
timing can judge a delay cell or the phase of a clock. These mutants still
survive, each for the reason given:

========================================  ==========================================================
Survivor                                  Why no port-level test shows it
========================================  ==========================================================
first-step decision bit of a state other  a path that starts outside state 0 begins 512 behind and
than 0 in the add-compare-select array    never survives, and no traceback reads that bit
survivor memory write enable stuck at 1   the extra writes reach only row 0 while idle or before its
                                          real write, and no traceback reads it then
one case item of the duration divider     the result reaches clk_core one clk_half cycle earlier;
                                          only SLOT_LATENCY moves, which the specification gives
                                          only as a bound
clock input of the quarter delay chain    only the shift mode's clocking changes
threshold snapshot capture condition      only the cycle of the snapshot moves, within the 200 ns
                                          that the interface allows
========================================  ==========================================================

What is not simulated
---------------------

- The 16-bit frame counter is not run through its wrap at 65,536 frames,
  which would take 7.3 million clk_core cycles. The same modular arithmetic
  is exercised by the wrap of the delayed frame number in the first 256
  frames after reset (``test=ages``) and by the model's own tests.
- The shift mode's functional behaviour (scan_mode high, scan_en low) is
  not specified, and no run checks it; its timing is checked in the shift
  mode of the constraints.
- SLOT_LATENCY is checked only against the 4,480-cycle bound and a lower
  bound, since the specification gives no exact figure.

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
                    and FF in both modes
check-floorplan     floorplan and scan targets on the placed database
==================  ================================================================
