Cascabel-DFS specification
==========================

Cascabel-DFS finds radar pulses in the 160 MHz channel of one 5 GHz radio
while Wi-Fi packets occupy that channel. It turns the antennas' samples into
16 bin energies per 100 ns frame, delays the energies by 256 frames, and
subtracts from each delayed frame the template of every packet whose header
was decoded in the meantime. What is left above a threshold, in short runs,
is reported as a pulse record on an AXI4-Stream port. Configuration and
status travel on a byte-wide register ring.

The block is one flat level, ``cascabel_dfs``, in ASAP7 with nine SRAM
macros. It runs at 1.12 GHz on ``clk_core``, with ``clk_half`` and
``clk_qtr`` divided from it on the block, and has two asynchronous clocks,
``clk_fab`` for the report stream and ``clk_ring`` for the register ring. A
four-antenna derivative, ``cascabel_dfs4``, has the same ports and function
and combines four antennas instead of two. The section Four-antenna
derivative gives what differs. Port-level behaviour is given in the
interface description. This document gives the internal plan, the arithmetic
that the reference model and the RTL share, and the derivation of the main
sizes and margins.

Units
-----

================  ====================  ===========================  =============================================
Unit              Module                Clock                        Job
================  ====================  ===========================  =============================================
Channelizer       ``channelizer``       clk_core                     sample port registers, 16-point FFT per
                                                                     antenna, power summed over antennas
History           ``history``           clk_core                     256-frame delay of the 256-bit frame energy
                                                                     in four fakeram_256x64
Header decoder    ``header_decoder``    clk_core capture, clk_half   header capture, deinterleave, 64-state
                                        decode                       Viterbi decoder, L-SIG checks, duration
Template builder  ``template_builder``  clk_core                     slot allocation, span writes, template
                                                                     training by read-modify-write
Mask engine       ``mask_engine``       clk_core                     slot scan, 16 accumulators, residual and
                                                                     threshold, hand-off to clk_qtr
Pulse extractor   ``pulse_extractor``   clk_qtr                      run tracking per bin, records into the
                                                                     queue fakeram_256x64
Report stream     ``report_stream``     clk_qtr to clk_fab           queue reader, asynchronous FIFO,
                                                                     AXI4-Stream output register
Register ring     ``register_ring``     clk_ring                     ring node, configuration and status
                                                                     registers, handshakes with clk_core
Clock and reset   ``clock_reset``       clk_core and pins            dividers, scan clock muxes, reset
                                                                     synchronizers and sequencing
================  ====================  ===========================  =============================================

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_bits``). The sizing
parameter is ``ANTENNAS`` in the package ``cascabel_pkg``. It is 2, the value
that brings the first synthesis nearest the planned 50,000 cells (the run
record of that synthesis gives the counts), and the design is correct for
any value from 2 to 4. The four-antenna derivative sets it to 4. With fewer
than 4 antennas, samples whose antenna index is ``ANTENNAS`` or more are
ignored, and the frame rate is unchanged.

Frames and the channelizer
--------------------------

Sample port
~~~~~~~~~~~

The front end delivers one sample per clk_core cycle with ``smp_valid`` high,
four in every seven cycles, interleaving the antennas in the order 0, 1, 2,
3. ``smp_data[23:12]`` is I and ``smp_data[11:0]`` is Q, both two's
complement. Every ``smp_`` input is registered once at its pin.

A sample is accepted when ``smp_valid`` is high, ``smp_ant`` is below
``ANTENNAS``, and the clk_core domain is out of reset. Accepted samples are
counted from reset. Sample number ``k`` (from 0) belongs to frame
``floor(k / (16 * ANTENNAS))`` and is input ``m = floor((k mod (16 *
ANTENNAS)) / ANTENNAS)`` of the FFT of antenna position ``k mod ANTENNAS``.
The antenna index is not used to place the sample. When it differs from
``k mod ANTENNAS`` the sample is still used as above, and the ORDER_ERRORS
counter advances. Frame numbers are 16 bits and wrap.

The frame number at the sample port at a given clk_core edge is the number
of the frame to which a sample accepted at that edge would belong. Every
frame number in the block, ``hdr_age`` included, counts in this numbering.

FFT arithmetic
~~~~~~~~~~~~~~

For one antenna and one frame, let ``x[m]`` (m = 0 to 15) be the complex
inputs. The transform is a 16-point DFT ``X[k] = sum x[m] W^(mk)``,
``W = exp(-j 2 pi / 16)``, computed in two radix-4 stages with one rounded
twiddle multiplication between them. With ``m = m0 + 4 m1`` and
``k = k0 + 4 k1`` (all indices 0 to 3):

1. ``y[m0][k0] = sum over m1 of x[m0 + 4 m1] * (-j)^(m1 k0)``, exact.
2. ``z[m0][k0] = rot(y[m0][k0], e)`` with ``e = m0 * k0``.
3. ``X[k0 + 4 k1] = sum over m0 of z[m0][k0] * (-j)^(m0 k1)``, exact.

``rot(a + jb, e)`` uses the integer twiddle ``(c, d)`` of the table below and
gives ``re = (a c - b d + 512) >>> 10`` and ``im = (a d + b c + 512) >>> 10``,
where ``>>>`` is an arithmetic shift (rounding half up). For ``e`` of 0 and
4 this is exact.

===  ======  ======
e    c       d
===  ======  ======
0    1024    0
1    946     -392
2    724     -724
3    392     -946
4    0       -1024
6    -724    -724
9    -946    392
===  ======  ======

Stage 1 needs 15 bits, the rotated values 15 bits and stage 3 17 bits, so no
stage overflows. The implementation is one radix-2^2 single-path delay
feedback pipeline shared by the antennas, with delay lines of 8, 4, 2 and 1
times ``ANTENNAS`` words. It advances once for each accepted sample, so a
frame's outputs leave the pipeline while the next frame's samples enter.

Bin energy
~~~~~~~~~~

The energy of bin ``k`` in frame ``n`` is

``E[k] = min(65535, (sum over antennas of (re^2 + im^2)) >> 16)``

where ``re`` and ``im`` are the real and imaginary parts of ``X[k]``. A full
scale tone on four antennas comes close to 65,535. The frame energy is the
256-bit word with ``E[k]`` in bits ``16k + 15`` to ``16k``.

Frame events and the frame strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame event occurs when the 16 energies of a frame are complete. At every
frame event the history reads address ``n mod 256`` and, one cycle later,
writes frame ``n`` there, so the history stays consistent whatever happens
downstream.

The frame event also raises the frame strobe F, unless fewer than 112 clk_core
cycles have passed since the previous F. Such a frame is an overrun: it is
written to the history, but the mask engine does not process its delayed
frame, and the OVERRUNS counter advances. Overruns only occur when the front
end delivers more than four samples in seven cycles. Every later step of a
frame is timed from F.

The channelizer's latency, from the last sample of frame ``n`` at the pins to
the frame event of frame ``n``, is at most 130 clk_core cycles when samples
arrive at the nominal rate. Frame ``n``'s event therefore occurs during the
input of frame ``n + 1`` or within the first 20 cycles of frame ``n + 2``.

History
-------

The history is four fakeram_256x64 macros side by side. Macro ``i`` holds bins
``4i`` to ``4i + 3`` of each frame. The frame schedule gives each port one
owner per cycle.

=================  =============================================  ===========================  ==============================================
Cycles after F     History                                        Template and span SRAMs      Mask engine
=================  =============================================  ===========================  ==============================================
0                  read address n mod 256 (frame n - 256)
1                  write frame n at the same address
2 to 65                                                           read slot 0 to 63, one a     accumulate active templates
                                                                  cycle
66 to 111                                                         template read-modify-write,  residual, threshold, hand-off to clk_qtr
                                                                  slot writes
=================  =============================================  ===========================  ==============================================

The delayed frame processed at F is ``f = (n - 256) mod 2^16``. Until frame
256 since reset has been written, the words read hold stale or unknown data.
The block counts itself primed from the first F whose frame number ``n`` is
256 or more (counted since reset, so that the 16-bit wrap does not matter).
Before that, every reported residual is zero and no bin is hit.

Slots and templates
-------------------

Slot contents
~~~~~~~~~~~~~

There are 64 slots. Slot ``s`` is word ``s`` of the template macro
(fakeram7_64x256) and of the span macros A and B (fakeram7_64x28), with a
valid bit and a fresh bit in flip-flops.

==========  =========  ================================================
Macro       Bits       Field
==========  =========  ================================================
span A      15 to 0    start frame
span A      23 to 16   subchannel mask
span A      24         blank-only
span A      27 to 25   zero
span B      15 to 0    end frame, ``(start + L) mod 2^16``
span B      27 to 16   zero
template    16k + 15   template of bin ``k``, 16 bits unsigned
            to 16k
==========  =========  ================================================

Subchannel ``j`` of the 160 MHz channel is centred on bin ``(2j + 9) mod 16``
and spills into bins ``(2j + 8) mod 16`` and ``(2j + 10) mod 16``. Mask bit
``j`` enables those three bins. The slot's bin set is the union over its set
mask bits.

Slot states
~~~~~~~~~~~

For a valid slot and the delayed frame ``f``, let
``d = (f - start) mod 2^16`` and ``L = (end - start) mod 2^16``.

=======================================  ============  ==============================================
Condition, first match                   State         Effect on its bins
=======================================  ============  ==============================================
``d >= 65280``                           pending       none
``d > L``                                ended         none, and the slot frees itself (valid cleared)
blank-only                               blank         residual reported as zero
``d < 2``                                head          residual reported as zero
``2 <= d < 10``                          training      residual reported as zero, template trained
``10 <= d``                              active        template subtracted, MARGIN added to threshold
=======================================  ============  ==============================================

The value 65280 is ``2^16 - 256``: a slot can be written at most 256 frames
ahead of its start, since the history depth bounds how early a header can
arrive. The two head frames absorb the uncertainty of ``hdr_age`` (see
Header decode), and the eight training frames are TRAIN_FRAMES.

Scan and accumulation
~~~~~~~~~~~~~~~~~~~~~

In cycles 2 to 65 after F the mask engine reads slot ``s`` in cycle ``s + 2``
from all three macros, registers the words at the macros' pin edge, and
evaluates the slot's state. For each bin ``k``:

- ``acc[k]`` is the sum of the templates of the active slots that enable
  bin ``k``. The accumulators are 22 bits wide, so the sum is exact.
- ``blank[k]`` is set when a blank, head or training slot enables bin ``k``.
- ``covered[k]`` is set when an active slot enables bin ``k``.

Residual and threshold
~~~~~~~~~~~~~~~~~~~~~~

With ``E`` the delayed frame's energy, the unblanked residual is
``u[k] = max(0, E[k] - acc[k])``. The reported residual is ``r[k] = u[k]``
when the block is primed and ``blank[k]`` is clear, and zero otherwise. Bin
``k`` is hit when ``r[k] > THRESHOLD + (covered[k] ? MARGIN : 0)``, computed
in 17 bits. Each processed delayed frame is a residual frame, and the
RESIDUAL_FRAMES counter advances.

Training
~~~~~~~~

A training slot learns from the unblanked residual, so that a packet that
starts while another is active learns only its own energy. A bin enabled by
two slots in training in the same frame is trained into the lower-numbered
slot only. Each training slot's trained bin set is its bin set less the bins
already claimed, in this frame, by lower-numbered training slots.

The template builder trains at most eight slots a frame, the lowest-numbered
first, by read-modify-writes in cycles 66 to 111. The first frame that
trains a slot (the fresh bit is set) writes the template word with
``u[k] >> 3`` in each trained bin and zero elsewhere, and clears the fresh
bit. Each later frame that trains it adds ``u[k] >> 3`` to each trained bin,
saturating at 65,535, and leaves the other bins as they are. After eight
frames the template is close to the average residual. Headers may name any
start frame up to 214 frames back, so more than eight slots can be in
training at once. A slot beyond the eighth in a frame is not trained in that
frame, and its first training may come in a later frame or not at all. The
slot write sets the template word to zero, so a slot that is never trained
subtracts zero when it becomes active.

Slot allocation
~~~~~~~~~~~~~~~

A decoded header that is not dropped is written to the lowest-numbered slot
whose valid bit is clear, in the next cycle from 69 to 111 after some F in
which the template builder is not doing a read-modify-write. Cycle 69 is the
first, because the scan judges slot 63 in cycle 67 and only then are the
frame's ended slots free. It writes both span words and a template word of
zero in one cycle and sets the valid and fresh bits. A slot written in
cycles 66 to 111 is first seen by the next frame's scan, and a slot freed in
a scan can be reused in the same frame.

Header decode
-------------

Header bus
~~~~~~~~~~

A header is 24 beats of ``hdr_data`` on clk_core with ``hdr_valid`` high,
with ``hdr_first`` on beat 0 and ``hdr_last`` on beat 23. Beats need not be
consecutive. Beat ``b`` carries 16 soft values, value ``i`` of the beat in
bits ``4i + 3`` to ``4i``. Subchannel ``j`` uses beats ``3j`` to ``3j + 2``,
so its received soft value ``q`` (0 to 47) is value ``q mod 16`` of beat
``3j + floor(q / 16)``.

A soft value is 4 bits unsigned: 0 is a confident 0, 15 a confident 1.
``hdr_age`` on beat 0 is the time from the start of the packet to beat 0, in
100 ns units rounded up. The block takes the packet's start frame as
``start = (P0 - hdr_age) mod 2^16``, where ``P0`` is the frame number at the
sample port at beat 0. Since the receiver cannot see the frame boundaries,
the true start frame is ``start`` or ``start + 1``. The two head frames and
the extra frame in ``L`` (below) cover that.

Capture
~~~~~~~

Every ``hdr_`` input is registered once at its pin. The capture buffer holds
the 1,536 bits of one header in clk_core flip-flops. A header is accepted
when its beat 0 arrives while the decoder is idle. It is dropped, and the
HEADERS_DROPPED counter advances, when beat 0 arrives while the decoder is
busy, when ``hdr_last`` comes on another beat than the 24th or is missing
from the 24th, or when a beat with ``hdr_first`` interrupts it (that beat
then starts a new header). The decoder is busy from an accepted beat 0 until
the header's result has been handed to clk_core. A result that is a drop is
handed over at once. A result that requests a slot waits while the template
builder still holds an earlier slot request, because the builder holds only
one. The decoder stays busy until that request is written or dropped, and a
header whose beat 0 arrives meanwhile is dropped as busy and counted. Every
header therefore ends in exactly one outcome, a slot write or a counted
drop. The section Latency gives the cycles.

Deinterleaving and decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder runs subchannels 0 to 7 in turn, starting four clk_core cycles
after the last beat. For coded bit ``c`` (0 to 47) the deinterleaver takes
received soft value ``q = 3 (c mod 16) + floor(c / 16)``, as the IEEE 802.11
standard's data interleaver gives for BPSK at 48 coded bits. Trellis step
``t`` (1 to 24) takes coded bits ``2t - 2`` (first output, ``g0``) and
``2t - 1`` (second output, ``g1``). The two soft values of a step are
registered on clk_half before the branch metrics.

The encoder has generators 133 and 171 (octal). The state after step ``t`` is
``b_t`` in bit 5 down to ``b_(t-5)`` in bit 0. From state ``p`` with input
``u`` the next state is ``(u << 5) | (p >> 1)`` and the outputs are

- ``g0 = u ^ p[4] ^ p[3] ^ p[1] ^ p[0]``
- ``g1 = u ^ p[5] ^ p[4] ^ p[3] ^ p[0]``

The branch metric of an expected output pair ``(e0, e1)`` against soft values
``(v0, v1)`` is ``(e0 ? 15 - v0 : v0) + (e1 ? 15 - v1 : v1)``. Path metrics
are exact unsigned sums: state 0 starts at 0 and every other state at 512.
Each state ``s`` has predecessors ``p0 = (s & 31) << 1`` and ``p1 = p0 | 1``.
The add-compare-select takes ``p1`` only when its sum is strictly smaller,
and writes the decision bit (1 for ``p1``) as bit ``s`` of the step's 64-bit
survivor row. Sixty-four add-compare-select units take one step per clk_half
cycle. Step ``t`` of subchannel ``j`` writes survivor row
``(24 j + t - 1) mod 64``.

After step 24 the best state is the one with the smallest metric, the lowest
state number on a tie. Traceback starts there and, for ``t`` from 24 down to
1, takes ``b_t = S >> 5`` and steps to ``((S & 31) << 1) | decision``. The
decoded bits ``b_1`` to ``b_24`` are the L-SIG bits 0 to 23: RATE in bits 0
to 3 (R1 to R4), the reserved bit 4, LENGTH in bits 5 to 16 (least
significant first), the parity bit 17 and the tail in bits 18 to 23. A
traceback reads one row per clk_half cycle while the next subchannel is
decoded.

A subchannel passes when its best state is 0, bits 0 to 17 hold an even
number of ones, the reserved bit is 0 and R4 is 1. The reference subchannel
is the passing one with the smallest best metric, the lowest subchannel on a
tie. The occupied mask holds every passing subchannel whose RATE and LENGTH
equal the reference's. When no subchannel passes, the header is dropped.

Duration and span
~~~~~~~~~~~~~~~~~

=========  =====  =====  =====  =====  =====  =====  =====  =====
R1 to R4   1101   1111   0101   0111   1001   1011   0001   0011
Mb/s       6      9      12     18     24     36     48     54
N_DBPS     24     36     48     72     96     144    192    216
=========  =====  =====  =====  =====  =====  =====  =====  =====

The symbol count is ``N_SYM = ceil((22 + 8 LENGTH) / N_DBPS)``, found by a
serial divider, and the packet lasts ``20 + 4 N_SYM`` microseconds, or
``200 + 40 N_SYM`` frames. The slot's ``L`` is one frame more, so
``end = (start + 201 + 40 N_SYM) mod 2^16``. The largest ``L`` is 54,841.

Drop rules and the blank-only slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After decoding, a header is dropped and counted when no subchannel passes,
when ``hdr_age`` exceeds MAX_AGE (214), or when all 64 slots are valid in
the write window. When ``hdr_age`` exceeds ``P0`` (counted since reset), the
packet started before frame 0. Its slot is then written blank-only: its bins
are blanked until its end and it trains no template, so that the packet's
tail, which the history does hold, is not reported.

Latency
~~~~~~~

The header-to-slot latency is counted in clk_core cycles from the edge that
registers the last beat at the pin to the edge at which the span macros
capture the slot write. The SLOT_LATENCY status register holds the latency of
the latest slot write, and SLOT_WRITES counts slot writes.

As built, the latency is exact. Count cycles as the reference model does,
with cycle 0 at clk_core edge 11 after rst_core_n. Decision points are
cycles ``F + 68`` to ``F + 110``, where F falls 14 cycles after the cycle in
which the frame's trigger sample (input m = 14 of the last combined antenna,
in the next frame) is on the pins. A slot request is written at the first
decision point at which it can be taken, or dropped there when every slot is
valid, and that cycle is the request's decision point. While the frame's
training list has entries left, a decision point with no request waiting
starts a template read-modify-write, and the next decision point then comes
four cycles later. No read-modify-write starts after ``F + 107``. A request
that finds no decision point left in its frame waits for the next F.

If the last beat is on the pins in cycle ``L``, the decoder's result is
ready in the first even cycle at or after ``L + 480``, because the decoder
runs on clk_half. A drop is handed over then. A slot request is handed over
in the first even cycle at or after both ``L + 480`` and ``W - 1``, where
``W`` is the decision point of the earlier request that the template builder
still holds, if any. The request can be taken from four cycles after the
hand-over, at the first decision point from then on, and the latency is that
cycle minus ``L``. The decoder is idle from the cycle after the hand-over,
so the next beat 0 is accepted from ``L + 481``, or ``L + 482`` when ``L``
is odd, after a drop, and from the first odd cycle at or after both
``L + 481`` and ``W`` after a slot request. While samples arrive at the
nominal rate, every request is decided within one frame of its hand-over, so
``W`` comes before ``L + 481``. The latency is then 484 or 485 cycles when
the request finds a decision point free, and longer by the wait for one
otherwise. While the samples pause, the write waits for the next F, so the
budget below and the requirement of 4,480 cycles hold while samples arrive
at the nominal rate.

======================================================  =============
Step                                                    clk_core
                                                        cycles
======================================================  =============
last beat to decode start                               4
8 subchannels of 24 steps, last traceback, checks       about 450
duration divider and hand-off to clk_core               about 30
wait for the slot-write window and write                at most 112
total, against the requirement of 4,480                 at most about 600
======================================================  =============

Largest accepted hdr_age
~~~~~~~~~~~~~~~~~~~~~~~~

A slot must be written before the scan that first processes its start frame
as the delayed frame. Beat 0 arrives in frame ``P0``, so the start frame is
at least ``P0 - hdr_age``. The last beat follows at most 23 header cycles
later (the receiver sends the 24 beats back to back), and while samples
arrive at the nominal rate the slot is written at most 4,480 cycles after
that, which is within 41 frames of beat 0 (23 plus 4,480 is 4,503 cycles, or
40.2 frames, and beat 0 may come in the last cycle of its frame). The first
F after that write belongs to frame ``n <= P0 + 42`` (the frame event lags
the end of its frame by at most 130 cycles), whose delayed frame is
``n - 256 <= P0 - 214``. So every header with ``hdr_age <= 214`` is in place
before its start frame emerges, and MAX_AGE is 214. A larger age is dropped,
since part of the packet could otherwise leak as a pulse.

Pulse extractor and queue
-------------------------

Hand-off to clk_qtr
~~~~~~~~~~~~~~~~~~~

After the residual of a processed frame is known, the mask engine holds the
delayed frame number ``f``, the 16 hit bits and the 16 reported residuals in
clk_core registers for at least four clk_core cycles, and marks them with a
flag that clk_qtr samples on its own edge. The configuration in effect
(MAX_RUN) travels with them. The extractor's trackers are clock-gated between
frames.

Runs and records
~~~~~~~~~~~~~~~~

Each bin has a run tracker holding a length (8 bits, saturating at 255), the
start frame, the peak residual and the residual sum (19 bits, saturating).
For each residual frame, in frame order, bin ``k``:

- hit, no run: a run starts with length 1, start ``f``, peak and sum
  ``r[k]``;
- hit, in a run: the length, peak and sum are updated;
- not hit, in a run: the run ends. It gives a record when its length is at
  most MAX_RUN and below 255. In revision 2 it also gives a record when its
  length is 255 and MAX_RUN is 255. The tracker is then cleared.

Revision 2 reports long pulses. A long-pulse radar sends pulses of 50 to
100 us (500 to 1,000 frames), whose run saturates at length 255. With MAX_RUN
at 255, such a run gives a record when it ends, with length 255 (read as 255
frames or more), its start frame, its peak and its saturated sum. With MAX_RUN
below 255, revision 2 behaves exactly as revision 1. The MAX_RUN that decides
is the one that travels with the residual frame in which the run ends, so a
MAX_RUN written from 255 to 254 while a long run is open gives no record for
it once the new value is in effect.

The records of one residual frame are written to the queue in bin order.
The last record of the frame carries the last flag.

===========  =============================================
Bits         Record field
===========  =============================================
63 to 48     start frame (delayed frame number of the first hit)
47 to 44     bin
43 to 36     length in frames
35 to 20     peak residual
19 to 1      residual sum, saturating at 524,287
0            last record of its residual frame
===========  =============================================

The queue is a fakeram_256x64 on clk_qtr, used as a circular buffer of 256
records. The extractor's writes take priority over reads. A record that finds
the queue full is dropped, and QUEUE_DROPS advances. RECORDS counts records
written to the queue.

Report stream
~~~~~~~~~~~~~

The queue reader moves records into an asynchronous FIFO of eight 64-bit
words with Gray-coded pointers, from clk_qtr to clk_fab. On clk_fab, an output
register drives ``rpt_tdata``, ``rpt_tvalid`` and ``rpt_tlast``
(``rpt_tlast`` equals record bit 0). The output register is cleared only by
rst_fab_n, so an offered record holds until ``rpt_tready`` accepts it, as
AXI4-Stream requires. Records leave in queue order.

Either rst_core_n or rst_fab_n empties the FIFO from both ends, through a
synchronizer in each domain. The FIFO's reader stays idle until both domains
are out of reset. It also idles on a clk_fab copy of the core reset that
asserts with rst_core_n, so no FIFO word is offered after rst_core_n falls,
while a record already in the output register stays offered until
``rpt_tready`` takes it. The reader clears its pointer only once its
synchronizer has seen the core reset, so clk_fab must run during a core
reset. When rst_fab_n alone empties the FIFO, FIFO_LOST advances by the
number of words that it held. The queue keeps its records across rst_fab_n.

Register ring
-------------

The ring node, its packet format and its registers are given in the
interface description. Configuration moves from clk_ring to clk_core as a
whole set (THRESHOLD, MARGIN and MAX_RUN), held stable in clk_ring registers
until a toggle handshake acknowledges it. The core takes a new set into its
copy at once and puts it into effect at the next F. The ring sends its whole
set after rst_ring_n ends, after any configuration write (once the previous
set is acknowledged), and whenever its synchronized copy of the core's reset
level shows that the core has left reset. It ignores acknowledges while that
level shows the core in reset.

Status returns the same way. The core captures a snapshot of every status
counter (and the configuration in effect) into holding registers and toggles
a request. The ring takes the snapshot and acknowledges, and the core then
captures the next one. A status register read on the ring returns the latest
snapshot, which is at most 200 ns old while both clocks run. Counters of the
clk_qtr domain reach the snapshot through clk_core registers, since the two
clocks are related.

The holding registers load only in the cycle of a capture and hold until the
next one. While the core is in reset it captures nothing, so the ring keeps
showing the last snapshot taken before the reset until the core has left it.

Unit connections
----------------

Signals between units are named alike in every module. Resets are active
high and each is registered in its own domain. Every reset but
``fab_core_rst`` is used synchronously; ``fab_core_rst`` also stops the
report FIFO's reader as soon as it asserts. Pulses last one
cycle of their clock.

========================  ==========================  ==========  ==================================================
Signal                    From, to                    Clock       Meaning
========================  ==========================  ==========  ==================================================
clk_half, clk_qtr         clock_reset, all            generated   divided clocks from the scan clock muxes
core_rst, half_rst,       clock_reset, all            own         domain resets, released together at edge 11
qtr_rst
fab_rst, ring_rst         clock_reset, all            own         domain resets
fab_core_rst              clock_reset, report stream  clk_fab     the core reset on clk_fab, asserted with
                                                                  rst_core_n, idles the FIFO reader
core_phase[1:0]           clock_reset, core units     clk_core    0 in the cycle that starts at an edge where all
                                                                  three clocks rise, then 1, 2, 3
port_frame[15:0]          channelizer, decoder        clk_core    frame number at the sample port (P)
port_frame_old            channelizer, decoder        clk_core    P has reached 256 since reset
frame_event               channelizer, history        clk_core    pulse: a frame's energies are complete
frame_number[15:0]        channelizer, history        clk_core    that frame's number n
frame_energy[255:0]       channelizer, history        clk_core    that frame's energies, held until the next event
frame_strobe              history, mask engine,       clk_core    F, in the cycle of the history read
                          template builder, bridge
delayed_frame[15:0]       history, mask engine        clk_core    f = n - 256, held from F
delayed_energy[255:0]     history, mask engine        clk_core    frame f's energies, valid from cycle 2 after F
primed                    history, mask engine        clk_core    F of frame 256 or later since reset
slot_request              decoder, template builder   clk_core    pulse: a decoded header to write
slot_start, slot_end,     decoder, template builder   clk_core    its span words, held until the next request
slot_mask, slot_blank
slot_waiting              template builder, decoder   clk_core    a slot request waits for its decision point
last_beat                 decoder, template builder   clk_core    pulse at the edge that registers an accepted
                                                                  header's last beat
cfg_threshold,            bridge, mask engine         clk_core    configuration in effect, changed only at F
cfg_margin, cfg_max_run
res_toggle                mask engine, extractor      clk_core    flips when a new residual frame is presented
res_frame, res_hit,       mask engine, extractor      clk_core    residual frame, held until the next flip
res_value, res_max_run
count events              units, bridge               clk_core    pulses: slot_written (with slot_latency),
                                                                  header_drop, full_drop, residual_frame,
                                                                  overrun, order_error
qtr counters              extractor, report stream    clk_qtr     records, queue_drops, fifo_lost, held values
                          to bridge
========================  ==========================  ==========  ==================================================

Clocks
------

==========  =======================================  =================  ===========
Clock       Source                                   Functional period  Shift period
==========  =======================================  =================  ===========
clk_core    pin                                      0.892857 ns        10 ns
clk_half    divider flip-flop behind a scan clock    1.785714 ns        clk_core
            mux                                                         pin
clk_qtr     divider flip-flop behind a scan clock    3.571429 ns        clk_core
            mux                                                         pin
clk_fab     pin                                      2.0 ns             10 ns
clk_ring    pin                                      10.0 ns            10 ns
==========  =======================================  =================  ===========

Both divider flip-flops are clocked from a root buffer of their own at the
clk_core pin, ahead of the core tree, and drive nothing but the scan clock
muxes. The half flip-flop toggles every cycle. The quarter flip-flop toggles
whenever the half flip-flop is low, that is, about to rise. Both start low,
so the rising edges of all three clocks coincide on every fourth clk_core
edge. The divided clocks are generated clocks at the muxes' outputs. The
shift input of each mux passes through a chain of three LVT BUFx2 whose
delay matches the divider flip-flop's clock-to-output, so that the divided
trees keep their insertion delay in both modes.

A two-bit phase counter on the core tree, cleared with the core domain,
tells core logic which of its cycles end on a clk_half or clk_qtr edge. Data
handed from clk_core to a divided clock is launched from registers that hold
for the receiver's whole period, and data handed back is sampled on a core
edge that coincides with the sender's edge.

Clock gates
~~~~~~~~~~~

Every clock gate is an ICG cell behind ``clock_gate``, with ``scan_en`` on
its test enable, so in shift every gate is open and every scan flip-flop and
macro sees every shift edge. There are three kinds.

* Register gates stop registers that hold. The decoder's add-compare-select
  array and traceback stop between headers, the extractor's trackers between
  frames. On clk_core, register-bank gates stop banks of at least 80
  flip-flops outside their load cycles. A bank's enable is the OR of its
  load conditions, and each register keeps its load enable, so an extra edge
  loads nothing new.
* Every register gate is forced on while its domain is in reset, so its
  registers see the reset.
* Macro gates, one in each SRAM wrapper and one for each of the survivor
  memory's clock pins, take the net on the macro's own enable pin as their
  enable and add no condition of their own. A cycle without an edge is then
  a cycle without chip enable, after which the read data holds instead of
  becoming unknown. Every read is still captured in the cycle after it and
  used only under the slot's state or the reader's valid. The macro gates
  follow their enables in reset, because the macros hold no reset state.

The span and template macros read in every scan cycle only for a valid slot.
Their chip enables in the scan cycles are qualified by the slot's valid
flip-flop, one cycle ahead of the read. The valid bit cannot change between
that cycle and the one that registers it for the slot's evaluation, so an
invalid slot, whose words are never used, leaves both macros without an
edge. The accumulate loop's registers (template word, span words and
accumulators) stay on the free core tree, because a gate stage would cost
about 50 ps of the loop's setup margin for about 0.2 mW.

The table gives each gate's enabled share of its clock's edges over the
whole workload run (``+test=workload``, 85,253 clk_core edges), measured on
the RTL by ``make gate-activity``, which compares every gate with this table
and fails when a gate is off by more than 0.15 points or is missing on
either side.

.. gate-table-start

+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| Gate                                                     | Clock     | Enable                                   | Enabled, %  |
+==========================================================+===========+==========================================+=============+
| ``u_history.u_bank0.u_clock_gate``                       | clk_core  | history chip enable (frame event, write) | 1.69        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_history.u_bank1.u_clock_gate``                       | clk_core  | history chip enable                      | 1.69        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_history.u_bank2.u_clock_gate``                       | clk_core  | history chip enable                      | 1.69        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_history.u_bank3.u_clock_gate``                       | clk_core  | history chip enable                      | 1.69        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_template_builder.u_template.u_clock_gate``           | clk_core  | template chip enable                     | 5.80        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_template_builder.u_span_a.u_clock_gate``             | clk_core  | span chip enable                         | 5.60        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_template_builder.u_span_b.u_clock_gate``             | clk_core  | span chip enable                         | 5.60        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_survivors.u_write_gate``            | clk_half  | survivor write enable                    | 5.86        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_survivors.u_read_gate``             | clk_half  | survivor read enable                     | 5.86        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.u_queue.u_clock_gate``               | clk_qtr   | queue chip enable (record write or read) | 0.38        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_capture.gen_capture[0].u_gate``     | clk_core  | header beats 0 to 3, core reset          | 0.13        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_capture.gen_capture[1].u_gate``     | clk_core  | header beats 4 to 7, core reset          | 0.13        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_capture.gen_capture[2].u_gate``     | clk_core  | header beats 8 to 11, core reset         | 0.13        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_capture.gen_capture[3].u_gate``     | clk_core  | header beats 12 to 15, core reset        | 0.13        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_capture.gen_capture[4].u_gate``     | clk_core  | header beats 16 to 19, core reset        | 0.13        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_capture.gen_capture[5].u_gate``     | clk_core  | header beats 20 to 23, core reset        | 0.13        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_channelizer.u_stage_gate``                           | clk_core  | staged energy load, core reset           | 12.73       |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_channelizer.u_energy_gate``                          | clk_core  | frame event, core reset                  | 0.91        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_history.u_energy_gate``                              | clk_core  | cycle after F, core reset                | 0.91        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_mask_engine.u_u_gate``                               | clk_core  | cycle 68 after F, core reset             | 0.91        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_mask_engine.u_res_gate``                             | clk_core  | cycle 69 after F, core reset             | 0.91        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_status_bridge.u_config_gate``                        | clk_core  | set taken, F, core reset                 | 0.91        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_status_bridge.u_snapshot_gate``                      | clk_core  | snapshot capture, core reset             | 3.04        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_acs_gate``                          | clk_half  | add-compare-select steps, half reset     | 5.87        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_header_decoder.u_traceback_gate``                    | clk_half  | traceback data or step, half reset       | 5.90        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[0].u_gate``                  | clk_qtr   | bin 0 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[1].u_gate``                  | clk_qtr   | bin 1 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[2].u_gate``                  | clk_qtr   | bin 2 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[3].u_gate``                  | clk_qtr   | bin 3 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[4].u_gate``                  | clk_qtr   | bin 4 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[5].u_gate``                  | clk_qtr   | bin 5 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[6].u_gate``                  | clk_qtr   | bin 6 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[7].u_gate``                  | clk_qtr   | bin 7 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[8].u_gate``                  | clk_qtr   | bin 8 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[9].u_gate``                  | clk_qtr   | bin 9 tracker step, reset                | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[10].u_gate``                 | clk_qtr   | bin 10 tracker step, reset               | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[11].u_gate``                 | clk_qtr   | bin 11 tracker step, reset               | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[12].u_gate``                 | clk_qtr   | bin 12 tracker step, reset               | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[13].u_gate``                 | clk_qtr   | bin 13 tracker step, reset               | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[14].u_gate``                 | clk_qtr   | bin 14 tracker step, reset               | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+
| ``u_pulse_extractor.gen_bin[15].u_gate``                 | clk_qtr   | bin 15 tracker step, reset               | 3.39        |
+----------------------------------------------------------+-----------+------------------------------------------+-------------+

.. gate-table-end


Resets
------

Each reset pin asserts its domains asynchronously and releases through a
synchronizer of two flip-flops in each domain. Datapath flip-flops use
synchronous reset, because ASAP7 scan flip-flops have no reset pin. No port
accepts a transfer while the logic behind it is in reset.

==========  =================  =====================================================
Reset pin   Domains            Effect alone
==========  =================  =====================================================
rst_core_n  clk_core,          clears the datapath, slots (valid bits), queue
            clk_half, clk_qtr  pointers, counters, frame numbering and the core's
                               copy of the configuration (to the defaults), and
                               empties the report FIFO. The divider flip-flops
                               are cleared asynchronously and run again once
                               the synchronizer releases.
rst_fab_n   clk_fab            clears the output register (``rpt_tvalid`` falls)
                               and empties the report FIFO.
rst_ring_n  clk_ring           returns the ring node and the configuration
                               registers to their defaults. The ring then sends
                               its whole configuration set to the core.
==========  =================  =====================================================

Release of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Count clk_core rising edges from edge 1, the first at which the synchronizer
samples rst_core_n high. The synchronizer releases at edge 2, and the
dividers start: clk_half and clk_qtr rise together first at edge 3, clk_half
every second edge after that and clk_qtr every fourth. The three domains stay
in synchronous reset for at least eight more clk_core cycles, so that each
divided domain sees two of its own edges, and leave it together at edge 11,
where clk_qtr rises. A sample or header beat at the pins at edge 11 is the
first one accepted.

Likewise, ring bytes are accepted from the third clk_ring edge after
rst_ring_n rises (edge 1 being the first that samples it high), and
``rpt_tvalid`` can rise from the third clk_fab edge after rst_fab_n rises, once
the core is out of reset too.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset pin must stay low for at least 40 ns, four clk_ring periods.
This covers the slowest handshake that a reset must reach: the ring's
two-stage synchronizer of the core's reset level (at most three clk_ring
periods), and the clk_fab and clk_qtr synchronizers that empty the FIFO (at
most three clk_qtr periods, 10.7 ns). The core's reset level itself lasts
about ten clk_core cycles beyond the pin. clk_core, clk_fab and clk_ring
must all run for at least 40 ns of every reset, because each reset also
clears the far side of its crossings.

Modes
-----

=======  ========================================  ===================================
Mode     Clocks                                    Case analysis
=======  ========================================  ===================================
func     all five                                  scan_mode = 0, scan_en = 0
shift    clk_core, clk_fab and clk_ring at         scan_mode = 1; scan_en is left free,
         100 MHz; clk_half and clk_qtr from the    so that the capture cycle is timed
         clk_core pin through the matched path     as well as the shift
=======  ========================================  ===================================

With scan_mode high and scan_en low, clk_half and clk_qtr are both taken
from the clk_core pin, so every register of the three related domains is
clocked at each clk_core edge. Nothing else is specified for functional use
in that mode, except that a core reset clears the counters of all three
domains (RECORDS, QUEUE_DROPS and FIFO_LOST included) as it does in the func
mode. You must change scan_mode only while the block is idle.

Scan has eight chains, each inside one clock tree: four on clk_core and one
each on clk_half, clk_qtr, clk_fab and clk_ring. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Flip-flops are swapped to SDFH cells and
stitched by location in the flow. No chain ends on a synchronizer's first
stage. The divider flip-flops and the reset synchronizers' asynchronous
flip-flops are not on a chain. In the RTL, ``scan_out`` is driven low and
``scan_in`` is unread. The scan ports are named in the sign-off configuration
as inserted.

Crossings
---------

Paths among clk_core, clk_half and clk_qtr are timed as synchronous at one
clk_core period in the worst alignment.

=====================  ==========================================  =================================
From and to            What crosses                                Scheme
=====================  ==========================================  =================================
clk_core to clk_half   capture buffer (1,536 bits), selected by    synchronous, register to register
                       the decoder's step counter, P0, hdr_age
clk_half to clk_core   decoded span, mask, drop reason, done flag  synchronous, held until taken
clk_core to clk_qtr    residual frame, MAX_RUN, resets             synchronous, held four cycles
clk_qtr to clk_core    counters of the extractor and report        synchronous, held
                       stream
clk_qtr to clk_fab     report FIFO words                           asynchronous FIFO, Gray pointers
clk_ring to clk_core   configuration set                           toggle handshake, set held
clk_core to clk_ring   status snapshot, core reset level           toggle handshake, synchronizer
pins to every domain   rst_core_n, rst_fab_n, rst_ring_n           reset synchronizers
=====================  ==========================================  =================================

Crossing budget
~~~~~~~~~~~~~~~

A core-to-half path launched at a clk_core edge is captured at the next
clk_core edge in the worst alignment, so it has one clk_core period, 893 ps.
Less the capture clock's setup uncertainty (54 ps for clk_half) and the 60 ps
arrival window, about 780 ps remain, and 740 ps toward clk_qtr (107 ps of
uncertainty). With a register's clock-to-output and setup (about 90 ps at SS)
and 5% derates, every crossing carries at most about 500 ps of logic. The
1,536-to-2 selection of the capture buffer is the deepest such path: a
192-to-1 multiplexer for each of the two soft values (24 positions in each
of eight subchannels), about 400 ps at SS.

Timing budgets
~~~~~~~~~~~~~~

At SS the clk_core period leaves 866 ps after 27 ps of setup uncertainty,
before 5% derates. A fakeram's clock-to-output is 218 ps in its typical-only
view, derated 10% to 240 ps, so every macro output is registered before any
logic. The sample bus leaves about 285 ps after its 580 ps input delay, so
the first flip-flop stands at the pin with no logic ahead of it. The
accumulation in the mask engine (a registered 256-bit template word, masked,
added into 16 accumulators) is one add per cycle and cannot be split, so the
template word is registered at the macro's pin edge and the adders stand
beside it. Insertion delay must stay within 350 ps on clk_core and 420 ps on
the divided clocks, skew within 80 ps in each domain, and the clock arrivals
at the two ends of every core-half and core-quarter path within 60 ps of
each other at SS and FF.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle of 1.5 to 1, long side east-west, at 54%
utilization counting macros. It was fixed at RTL freeze from the netlist of
that commit, which holds 7,801.8 um2 of standard cells and 5,476.9 um2 of
macros by their LEF outlines, 13,278.7 um2 in all:

==================================  ==========================================
Step                                Result
==================================  ==========================================
Core area at 54%                    13,278.7 / 0.54 = 24,590 um2
Height at 1.5 to 1                  128.04 um, rounded up to 475 rows of
                                    0.270 um: 128.250 um
Width, area over height             191.74 um, rounded up to 3,551 sites of
                                    0.054 um: 191.754 um
Core as built                       191.754 x 128.250 um, 1.495 to 1, 54.0%
Margin to the die edge              eight rows (2.16 um) on every side
Die                                 196.074 x 132.570 um (25,994 um2)
==================================  ==========================================

The floorplan uses these fixed numbers, so a later netlist does not move
the outline. It reports the utilization that the netlist gives in the fixed
core and stops when that exceeds 56%. The floorplan check in CI holds the
placed database to the fixed core and die, and to 1.5 to 1.

Macros and regions
~~~~~~~~~~~~~~~~~~

Data flows from west to east.

======================  ===========================================================
Region                  Contents
======================  ===========================================================
West third              channelizer, sample port registers at the west pins
North centre            header capture and decoder, header pins facing the
                        decoder, survivor memory flush with the north edge east
                        of the history
Centre                  history as a 2 x 2 block, pins facing a shared channel that
                        holds their write and read registers, mask engine east of
                        that channel
North-east              template macro flush with the corner, pins facing west
                        onto the accumulators, span A and B below it
South-east              extractor, queue macro flush with the south edge with pins
                        facing west, report stream at the east pins below span B
South centre            register ring, clock root, dividers and reset synchronizers
======================  ===========================================================

All macro pins lie on one vertical M4 edge, the west edge at R0, so macro
orientations are R0 or MY only. Macros sit flush with core edges or with
channels of at least 10 um between them, and have 2 um halos. The history
block is centred at 45% of the core width and centred in height, with a
12 um register channel between its pairs and a 10 um channel between the
stacked banks. The west pair is mirrored, so that both pairs face the
register channel. Span A and span B are stacked flush with the east edge
below the template, with 10 um channels. The span column leaves less than
a channel below span B, so the queue moves west of that column. The history
block leaves less than a channel above it, so the survivor memory stands
10 um east of the block.

The floorplan of the current netlist places the macros as follows (lower
left corner of the placed outline in die coordinates, the core starting at
2.160, 2.160):

=========================================  ==================  =========  =========  ===========  ===============
Instance                                   Master              x (um)     y (um)     Orientation  Size (um)
=========================================  ==================  =========  =========  ===========  ===============
``u_history.u_bank0.u_macro``              fakeram_256x64      65.729     19.200     MY           16.720 x 42.000
``u_history.u_bank1.u_macro``              fakeram_256x64      65.729     71.280     MY           16.720 x 42.000
``u_history.u_bank2.u_macro``              fakeram_256x64      94.449     19.200     R0           16.720 x 42.000
``u_history.u_bank3.u_macro``              fakeram_256x64      94.449     71.280     R0           16.720 x 42.000
``u_header_decoder.u_survivors.u_macro``   fakeregfile_64x64   121.169    102.384    R0           8.360 x 28.000
``u_template_builder.u_template.u_macro``  fakeram7_64x256     160.664    83.568     R0           33.250 x 46.800
``u_template_builder.u_span_a.u_macro``    fakeram7_64x28      179.284    67.536     R0           14.630 x 6.000
``u_template_builder.u_span_b.u_macro``    fakeram7_64x28      179.284    51.504     R0           14.630 x 6.000
``u_pulse_extractor.u_queue.u_macro``      fakeram_256x64      152.550    2.160      R0           16.720 x 42.000
=========================================  ==================  =========  =========  ===========  ===============

Power grid
~~~~~~~~~~

The grid has one supply pair, VDD and VSS, on these layers:

=====  ========================  ==============  =========  ===============================
Layer  Shape                     Width (um)      Each net   Connection
=====  ========================  ==============  =========  ===============================
M1     rails along the rows      0.018           0.54 um    to M2
M2     rails along the rows      0.018           0.54 um    to M5
M5     straps, north-south       0.120           5.4 um     to M6
M6     straps, east-west         0.288           5.4 um     to M7
M7     straps, north-south,      0.544, 0.32     10.8 um    supply pins of the block
       the block's pins          apart
=====  ========================  ==============  =========  ===============================

The first M7 pair starts 2.0 um from the core's west edge and every strap
runs over the whole core height. The V6 cuts between M6 and M7 are spaced
80 nm apart, because the default array leaves 34 nm where the rules ask
for 45 nm.

The history, queue, template and survivor macros get M5 straps of 0.120 um
at a 2.7 um pitch across their M4 supply pins, tied to M6. The span macros
are only 6 um tall, so each gets a dense M5 (0.216 um at 1.35 um) and M6
(0.544 um at 1.35 um) grid over the macro and its halo, tied down to M2 and
up to M7. The span macros sit up to 20 um along M7 from the nearest M8 feed
of each net. A second core grid without pins therefore adds five M7 strap
pairs between every two pin pairs, from the pin pair west of the spans to
the east edge. It carries no pins, since a macro grid on M7 would cut the
pin straps. Signal routing stops at M7.

For IR drop, the template macro counts 5 mW and every other macro 1.5 mW,
on top of the macros' own Liberty power, so the drop is an upper estimate.
The block is fed only where the chip's M8 straps cross its M7 pins, at the
pitch and offsets given in the integration notes. The 3% limit of each rail
is shared with the levels above, because their drops add, and the
integration notes give the share that the block leaves.

Clock tree
~~~~~~~~~~

Every tree is built from SLVT buffers (BUFx4, BUFx8 and BUFx12) with its
nets on M5 to M7. SLVT shortens each stage by 11 to 18%, which lets the
divided trees, three cells longer at the root, fit the core's insertion
window. Before the tree is built, the flow swaps the divider flip-flops,
the scan clock muxes, the quarter toggle and every clock gate to their SLVT
masters. The shift delay chains stay LVT, because three LVT BUFx2 match the
SLVT divider's clock-to-output more closely.

====================  ===================================================================
Part                  Structure
====================  ===================================================================
Root                  a BUFx8 SLVT beside the clk_core pin drives the dividers and the
                      shift delays, and a BUFx12 SLVT trunk there drives the core tree
Divided trunks        a BUFx16f SLVT after each scan clock mux drives that divided tree
Register trees        leaf clusters of up to 25 sinks within 40 um, each gated net a tree
                      of its own
Macros                each macro clock pin behind its own gate, an ICGx8DC SLVT sized like
                      the BUFx8 leaf buffer that it replaces, placed at the pin and fed from
                      the input of the nearest leaf buffer of its register tree, so that the
                      macro sees the leaf's arrival and loads no leaf net
Register banks        the banks' registers are clustered with the free core registers, and
                      a copy of their ICGx5 SLVT gate then takes the place of each leaf
                      buffer that drives them, fed from the leaf's input; a leaf buffer left
                      without sinks is removed
Balance               the earlier of the gated and free branches of each divided clock is
                      delayed to the other, then the core tree is padded with LVT BUFx2
                      toward the middle of the divided trees' arrivals, and a divided tree
                      still earlier is delayed to the core. Finally every core leaf, free
                      or gated, whose earliest sink is more than 40 ps ahead of the core's
                      latest is padded in front of its driver.
====================  ===================================================================

The padding of the core tree aims its latest sink at 335 ps with parasitics
estimated from placement, 15 ps inside the 350 ps limit, and never adds a
buffer that would pass that aim. Legalization then moves the arrivals by a
few ps, and the extracted wires of the routed block read about 20 ps less
than the estimate. In run E of the run record *Release 1.0*, the latest
core sink stood at 318.6 ps after legalization and at 294.5 ps (SS) on the
extracted wires. Branches within 15 ps of their target get no delay buffer.

Margins at sign-off
~~~~~~~~~~~~~~~~~~~

Release 1.1 (run H of the run record *Release 1.1*) left the following
margins against the limits of this specification. Clock figures come from
the clock report on extracted wires, the rest from the sign-off.

===================================  ==========  ==========================
Limit                                Value       Left at sign-off
===================================  ==========  ==========================
Setup, SS                            0           +19.8 ps
Hold, FF (worst corner)              0           +5.5 ps (shift)
clk_core insertion, SS               350 ps      34 ps (latest sink 316 ps)
clk_half and clk_qtr insertion, SS   420 ps      88 ps and 119 ps
Skew in a domain                     80 ps       21 ps (clk_half, SS)
Crossing arrival difference          60 ps       19 ps (41.0 ps, SS, shift)
Static IR drop, VDD and VSS          3%          1.97% and 1.96%
SLVT share of cells                  35%         25.1 points (9.9%)
Power on the workload, SS            40 mW       9.0 mW (30.99 mW)
===================================  ==========  ==========================

Four-antenna derivative
-----------------------

Release 1.4 adds ``cascabel_dfs4``, a block on new masks for access points
with a four-antenna 5 GHz radio, which combines all four antennas for the
detection gain of summing their power. Its RTL is that of revision
2 with two differences: ``ANTENNAS`` is 4 in ``cascabel_pkg``, and the top
module is named ``cascabel_dfs4``. The released versions of the two-antenna
block stay buildable at their tags: 1.2 at ``v1.2``, and 1.3, the metal-only
change of 1.2 that made revision 2, at ``v1.3``.

What differs
~~~~~~~~~~~~

==========================  ======================================  ======================================
Item                        Two-antenna block                       Four-antenna derivative
==========================  ======================================  ======================================
``ANTENNAS``                2                                       4
ID                          0xDF5C0202 in revision 2 (0xDF5C0102    0xDF5C0204
                            in revision 1)
Top module and level        ``cascabel_dfs``                        ``cascabel_dfs4``
Die                         196.074 x 132.570 um                    199.476 x 134.460 um, fixed at RTL
                                                                    freeze (``rtl_freeze_dfs4.rst``)
Core                        191.754 x 128.250 um                    195.156 x 130.140 um
Sign-off name               ``cascabel_dfs``                        ``cascabel_dfs4``
Hand-off views              ``views/``                              ``views/dfs4/``
Masks                       all new, laid out from the RTL, so its  all new, so its sign-off has no
                            sign-off has no ``[frozen]`` table      ``[frozen]`` table
Accepted samples a frame    32 (antennas 0 and 1)                   64 (all four)
FFT delay lines, words      16, 8, 4 and 2                          32, 16, 8 and 4
Cells                       57,593 after synthesis in run M (1.3)   about 60,200 planned
Cell limit of the sign-off  100,000                                 120,400
Die area limit              25,700 to 26,000 um2                    joins the locked limits at RTL
                                                                    freeze
Sources                     ``rtl/``                                ``build/dfs4/src``, a copy of the
                                                                    sources with the patches in ``dfs4/``
                                                                    applied
Flow block folder           ``flow/cascabel_dfs/``                  ``flow/cascabel_dfs4/``
==========================  ======================================  ======================================

ID holds the revision in bits 15 to 8 and ``ANTENNAS`` in bits 7 to 0, so
both blocks read revision 0x02. Everything else is the same in both blocks:
the ports and their prefixes, the clocks and generated clocks, the modes,
the reset names, the eight scan chains, the nine SRAMs, the register map and
every other limit of this specification.

Function at four antennas
~~~~~~~~~~~~~~~~~~~~~~~~~

The front end sends four samples in every seven cycles, and at four antennas
all of them are accepted, because every value of the 2-bit ``smp_ant`` lies
below ``ANTENNAS``. A frame then holds 64 accepted samples in the same 112
cycles, so the channelizer does twice the work per frame. Samples are
numbered and placed as under Sample port, with ``k mod 4`` as the antenna
position, and ORDER_ERRORS counts a sample whose index differs from it.

The FFT pipeline holds ``ANTENNAS`` words for every word of a one-antenna
pipeline, so its delay lines are twice as deep as in the two-antenna block:
1,672 flip-flops in place of 836. The lines are shift registers that advance
once for each accepted sample, and they add no logic between registers.

Each antenna's bin power, ``re^2 + im^2``, is formed as before, and the
antenna sum adds four powers instead of two in the same 36-bit accumulator.
``re`` and ``im`` are 17-bit values, so each power is below 2^33 and the sum
of four below 2^35. The accumulator never wraps, and ``E[k]`` saturates at
65,535 as the formula under Bin energy gives.

No path between registers gains logic (the antenna count enters only as
constants and line lengths), so the per-cycle logic depth is unchanged. The
frame event follows the last sample of its frame by the same number of
cycles, and the frame timing under Frame events and the frame strobe and
under Latency holds as written. Everything
downstream of the 16 bin energies is the same logic at the same frame rate:
the history, the slots and templates, the header decoder, the mask engine,
the pulse extractor, the report stream and the register ring.

The bin energy is the sum of the antennas' powers. The same signal on every
antenna therefore gives twice the bin energy at four antennas as at two, and
the templates, residuals, peaks and run sums follow it. A full-scale tone in
one bin gives 65,452 on four antennas and 32,726 on two. THRESHOLD and
MARGIN are absolute energies with the same reset values in both blocks, and
the interface description gives what that means for their settings.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule under Outline, from the derivative's own netlist
at its RTL freeze: a 1.5 to 1 rectangle, long side east-west, at 54%
utilization counting macros, with the eight-row margin to the die edge. Its
8,239.6 um2 of cells and 5,476.9 um2 of macros give a core of 195.156 x
130.140 um and a die of 199.476 x 134.460 um.

The regions and the west-to-east data flow are those under Macros and
regions. The history and everything east of it move east by the whole
added width, 3.402 um, and keep their channels, orientations and halos, so
that the west region keeps its own width for the header capture (the
capture buffer, its gate copies and the capture control) in the
north-west and the channelizer takes its added area beside it. The capture
control of each group stands at the centroid of the group's gate copies,
and the soft-bit registers on a clk_half leaf within 10 ps of the middle
of that domain's range. The pins keep their edges and order, spread over
the longer edges. The power grid, the spare cells and the clock tree are
built as in the two-antenna block. The first full pass holds the capture
region by this floorplan alone, without a fence (the run record
*Four-antenna derivative, first full pass*).

Two margins are kept for later metal-only changes of the derivative. The
worst setup path of 1.2 (+11.1 ps at SS) runs from the header pin register
``pin_first`` to the enables of the copies of capture gate 0, spread over
78 um of the capture buffer, so the capture control stands at the centroid
of each gate's copies. The 56.8 ps crossing window of 1.2 comes from the
eight soft-bit registers, which stand with the capture buffer on a clk_half
leaf near the middle of that domain's range. The derivative aims at 15 ps of
setup slack and 10 ps under the 60 ps window, at SS in both modes. These are
aims, not limits, and a miss is recorded with its cause.
