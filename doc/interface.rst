Cascabel-DFS interface
======================

This is what you see at the block's ports and registers. The arithmetic
behind the values (FFT, energies, slots, Viterbi decoding, records) is in
the specification, and the reference model in ``model/`` computes the same
values from the same rules. Everything here holds for the two-antenna block
``cascabel_dfs`` and for its four-antenna derivative ``cascabel_dfs4``,
except where the text names one of them. The section Four-antenna
derivative lists what differs.

Ports
-----

=====  =================  =====  =========  ==========  ==========================================
Edge   Port               Width  Direction  Clock       Budget and use
=====  =================  =====  =========  ==========  ==========================================
West   smp_data           24     in         clk_core    580 ps input delay; I in 23:12, Q in 11:0
West   smp_valid          1      in         clk_core    580 ps; sample present
West   smp_ant            2      in         clk_core    580 ps; antenna index
North  hdr_data           64     in         clk_core    400 ps; 16 soft values of 4 bits
North  hdr_valid          1      in         clk_core    400 ps; beat present
North  hdr_first          1      in         clk_core    400 ps; beat 0 of a header
North  hdr_last           1      in         clk_core    400 ps; beat 23 of a header
North  hdr_age            8      in         clk_core    400 ps; read on beat 0
East   rpt_tdata          64     out        clk_fab     1.0 ns output delay; pulse record
East   rpt_tvalid         1      out        clk_fab     1.0 ns
East   rpt_tlast          1      out        clk_fab     1.0 ns; equals rpt_tdata[0]
East   rpt_tready         1      in         clk_fab     1.0 ns input delay
East   clk_fab            1      in                     500 MHz, asynchronous to clk_core
East   rst_fab_n          1      in                     asynchronous, active low
South  ring_in            8      in         clk_ring    4 ns
South  ring_in_valid      1      in         clk_ring    4 ns
South  ring_out           8      out        clk_ring    4 ns
South  ring_out_valid     1      out        clk_ring    4 ns
South  clk_core           1      in                     1.12 GHz, at the centre of the south edge
South  rst_core_n         1      in                     asynchronous, active low
South  clk_ring           1      in                     100 MHz, asynchronous to clk_core
South  rst_ring_n         1      in                     asynchronous, active low
South  scan_in            8      in         shift       one per chain
South  scan_out           8      out        shift       one per chain; low in functional use
South  scan_en            1      in                     shift enable, low in functional use
South  scan_mode          1      in                     scan clocking, low in functional use
=====  =================  =====  =========  ==========  ==========================================

Every input is driven by a BUFx4 cell and every output carries 5 fF in the
constraints. ``scan_en`` and ``scan_mode`` must be held low in functional
use.

Resets and first accesses
-------------------------

Each reset pin is active low, asserts asynchronously and must stay low for
at least 40 ns while clk_core, clk_fab and clk_ring all run. Counting edges
from edge 1, the first rising edge of the domain's clock at which the pin is
high:

==========  =================================================================
Reset       First access after release
==========  =================================================================
rst_core_n  a sample or header beat at the pins at clk_core edge 11 is the
            first one accepted; all before it are ignored
rst_ring_n  a ring byte at clk_ring edge 3 is the first one accepted
rst_fab_n   ``rpt_tvalid`` can rise from clk_fab edge 3, and only when the
            core has also left reset
==========  =================================================================

What each reset alone does:

- rst_core_n clears the frame numbering, the history's primed state, all
  slots, the decoder, the queue, every status counter and the core's copy of
  the configuration, which returns to the defaults until the ring sends its
  set again. It empties the report FIFO, and no FIFO word is offered after
  rst_core_n falls. A record already offered on ``rpt_tdata`` stays offered
  until ``rpt_tready`` takes it. No record is reported for frames whose
  samples entered before the reset, and hits are off until 256 frames have
  been written after it.
- rst_fab_n drops ``rpt_tvalid`` and the offered record, and empties the
  report FIFO. FIFO_LOST advances by the number of words that the FIFO held.
  Records still in the queue are reported after the reset.
- rst_ring_n returns the ring node and the configuration registers to their
  defaults, cancels any packet in progress, and sends the default set to the
  core, which puts it into effect at its next frame.

Sample port
-----------

A sample is accepted at a clk_core edge when ``smp_valid`` is high and
``smp_ant`` is below ``ANTENNAS``, which is 2 in ``cascabel_dfs`` and 4 in
``cascabel_dfs4``. The front end sends four antennas in the order 0, 1, 2,
3, four samples in every seven cycles. The two-antenna block combines the
first two, so a frame of 32 accepted samples takes 112 cycles. The
four-antenna block accepts all four, and its frame of 64 accepted samples
takes the same 112 cycles. A sample is placed by its position in the
sequence, not by ``smp_ant``, and a mismatch advances ORDER_ERRORS. More than
four samples in seven cycles makes frames complete early, and a frame that
completes less than 112 cycles after the previously processed one is not
processed (OVERRUNS advances). A frame's energies are complete only once the
next frame's samples have entered, so the last frame before the samples stop
is not processed.

Header port
-----------

A header is 24 beats with ``hdr_valid`` high, ``hdr_first`` on the first and
``hdr_last`` on the 24th. Gaps between beats are allowed. ``hdr_age`` is
read on the first beat: the time from the start of the packet to that beat,
in 100 ns units, rounded up. P0 below is the frame number at the sample port
at beat 0. Every header ends in exactly one of these outcomes:

=============================================  =====================================
Case                                           Outcome
=============================================  =====================================
beat 0 while the decoder is busy               dropped, HEADERS_DROPPED + 1
``hdr_last`` not on the 24th beat, or a new    dropped, HEADERS_DROPPED + 1
``hdr_first`` before it
no subchannel passes the L-SIG checks          dropped, HEADERS_DROPPED + 1
``hdr_age`` above 214                          dropped, HEADERS_DROPPED + 1
all 64 slots in use at the write               dropped, HEADERS_DROPPED + 1
``hdr_age`` above P0, counted since reset      blank-only slot written, SLOT_WRITES + 1
otherwise                                      slot written, SLOT_WRITES + 1
=============================================  =====================================

A header without ``hdr_last`` on its 24th beat is dropped at that beat. A
beat outside a header is ignored and not counted.

The decoder is busy from an accepted beat 0 until it hands the header's
result on, and a beat 0 that arrives meanwhile is dropped. Count cycles as
the specification's Latency section does (cycle 0 at clk_core edge 11 after
rst_core_n, L the cycle in which the header's last beat is on the pins). A
result that is a drop is handed on at once, and the next beat 0 is accepted
from L + 481, or L + 482 when L is odd. A result that requests a slot is
handed on only after the template builder has written the previous slot
request or dropped it because all 64 slots are in use. With W the decision
point of that previous request (for a written slot, its header's last-beat
cycle plus its SLOT_LATENCY), the next beat 0 is accepted from the first odd
cycle at or after both L + 481 and W. While samples arrive at the nominal
rate, W always comes before L + 481.

A slot is written at most 4,480 clk_core cycles after the last beat while
samples arrive at the nominal rate. While they pause, the write waits for
the next frame strobe. SLOT_LATENCY holds the delay of the latest slot
write. The specification gives the exact latency as built, which is 484 or
485 cycles unless the request waits for the frame's slot-write window or
behind the previous slot request.

Report port
-----------

``rpt_tdata`` carries one 64-bit pulse record per transfer, a transfer
happening at a clk_fab edge with ``rpt_tvalid`` and ``rpt_tready`` both
high. Once ``rpt_tvalid`` rises, it and the record hold until the transfer,
unless rst_fab_n is asserted. ``rpt_tlast`` marks the last record of one
residual frame.

===========  =============================================
Bits         Field
===========  =============================================
63 to 48     start frame (delayed frame number of the first hit)
47 to 44     bin
43 to 36     length in frames
35 to 20     peak residual
19 to 1      residual sum, saturating at 524,287
0            last record of its residual frame
===========  =============================================

A run gives a record when it ends with a length of at most MAX_RUN and below
255. Revision 2 adds one case: with MAX_RUN at 255, a run that ends after
reaching length 255 gives a record whose length field is 255, read as 255
frames or more, with its start frame, peak and saturated sum. Revision 1 gives
no record for such a run. Software tells the two revisions apart by bits 15 to
8 of ID, and the two-antenna and four-antenna blocks by bits 7 to 0.

Records come out in the order that the extractor produced them: by residual
frame, and by bin within a frame. The block holds exactly 265 records that
have not been transferred: 256 in its queue (a record read from the queue
and not yet in the FIFO still counts there), eight in its FIFO and one in the
output register. A record that finds the queue full is dropped
(QUEUE_DROPS). For every record that the extractor produces, exactly one of
these happens: it is transferred, it is dropped at the queue, it is counted
in FIFO_LOST, it was offered on the port when rst_fab_n was asserted, or it
was in the queue or FIFO when rst_core_n was asserted.

With ``rpt_tready`` held high, a record leaves every two clk_qtr cycles (14
a frame), and each cycle in which the extractor writes the queue delays the
next one by at most a cycle. A bin gives at most one record every two
frames, so the extractor's largest average is eight records a frame, and at
that rate at least ten leave a frame. The queue therefore only absorbs
bursts.

Register ring
-------------

The ring carries packets of six bytes on ``ring_in``, one byte per clk_ring
cycle with ``ring_in_valid`` high. Packets may follow each other without a
gap. A cycle with ``ring_in_valid`` low in the middle of a packet ends it
early, and the node acts on no partial packet. A cut packet's bytes leave as
those of a whole packet would, and no register is written.

=====  ========================================================
Byte   Contents
=====  ========================================================
0      bit 7 write (1) or read (0), bit 6 response, bits 5:0 node
1      register number
2      data bits 31:24
3      data bits 23:16
4      data bits 15:8
5      data bits 7:0
=====  ========================================================

The node passes every byte from ``ring_in`` to ``ring_out`` one clk_ring
cycle later, with ``ring_in_valid`` likewise delayed to ``ring_out_valid``.
A packet whose node field is 0x15 and whose response bit is clear is
addressed to this block. It leaves with the response bit set. A read leaves
with bytes 2 to 5 replaced by the register's value at the time byte 1
arrived. A write passes its data unchanged and writes the register when
byte 5 arrives. Writes to read-only or unused registers are ignored, and
unused registers read as zero. Other packets pass unchanged.

Registers
~~~~~~~~~

========  =====================  =====  ============  ============================================
Number    Name                   Bits   Access        Contents (reset value)
========  =====================  =====  ============  ============================================
0x00      ID                     32     read          0xDF5C0202 in revision 2, 0xDF5C0102 in
                                                      revision 1, 0xDF5C0204 in ``cascabel_dfs4``
                                                      (bits 15 to 8: revision; bits 7 to 0:
                                                      ANTENNAS, 2 or 4, which scales the bin
                                                      energy as the note below the table says)
0x01      THRESHOLD              16     read, write   residual threshold, an absolute bin energy
                                                      with the same reset in both blocks, so you
                                                      double it for the same detection at four
                                                      antennas (0x0100)
0x02      MARGIN                 16     read, write   added to the threshold on bins of active
                                                      slots, an absolute bin energy with the same
                                                      reset in both blocks, so you double it for
                                                      the same detection at four antennas (0x0040)
0x03      MAX_RUN                8      read, write   longest run reported, in frames; 0xFF also
                                                      reports saturated runs in revision 2 (0x40)
0x04      RING_STATE             2      read          bit 0: core in reset; bit 1: a configuration
                                                      set is waiting for the core, also while bit
                                                      0 is set
0x08      SLOT_LATENCY           16     read          header-to-slot latency of the latest slot
                                                      write, clk_core cycles
0x09      SLOT_WRITES            16     read          slots written
0x0A      HEADERS_DROPPED        16     read          headers dropped
0x0B      RESIDUAL_FRAMES        32     read          residual frames processed
0x0C      OVERRUNS               16     read          frames not processed for an overrun
0x0D      ORDER_ERRORS           16     read          samples whose antenna index was out of order
0x0E      RECORDS                16     read          records written to the queue
0x0F      QUEUE_DROPS            16     read          records dropped at a full queue
0x10      FIFO_LOST              16     read          FIFO words lost to rst_fab_n
0x11      THRESHOLD_IN_EFFECT    16     read          threshold that the core uses
0x12      MARGIN_IN_EFFECT       16     read          margin that the core uses
0x13      MAX_RUN_IN_EFFECT      8      read          MAX_RUN that the extractor uses
========  =====================  =====  ============  ============================================

Bits above a register's width are ignored on write and read as zero.
Counters wrap. Registers 0x08 to 0x13 are a snapshot that the core sends
continuously, at most 200 ns old while clk_core and clk_ring run. They read
zero after rst_ring_n until the first snapshot arrives, within 200 ns while
the core is out of reset and both clocks run, and show the cleared counters
within 200 ns after the core leaves reset. While the core is in reset, they
keep the last snapshot taken before the reset. A written configuration
reaches the core within 200 ns while clk_core and clk_ring run, and takes
effect at the core's next processed frame, about 100 ns later, which the
``_IN_EFFECT`` registers show.

ID's antenna byte reads 2 in ``cascabel_dfs`` and 4 in ``cascabel_dfs4``.
THRESHOLD and MARGIN are absolute bin energies, with the same reset values
in both blocks. A bin energy is the sum of the antennas' powers, so the same
signal, received alike on every antenna, gives twice the bin energy at four
antennas as at two, and the residuals, peaks and run sums of its records
double with it. If you move from the two-antenna block to the four-antenna
one and want the same detection, you must double THRESHOLD and MARGIN, and
halve them when you move the other way. The residual sum of a record
saturates at 524,287 after about half as many frames of the same pulse.

Where requests meet
-------------------

=================================  ================================================================
Resource                           Outcome
=================================  ================================================================
History word                       read in cycle 0 after F, written in cycle 1, so a frame's read
                                   returns the frame 256 earlier and never the one being written
Template, span A and span B words  read by the scan in cycles 2 to 65; training read-modify-writes
                                   and slot writes in cycles 66 to 111, never in the same cycle; a
                                   slot write takes the lowest free slot after the frame's scan has
                                   freed ended slots, writes its template word to zero, and is
                                   first scanned in the next frame
Slot requests                      a result that requests a slot waits while the template builder
                                   holds an earlier one, and the decoder stays busy meanwhile
Two slots training on one bin      the lower-numbered slot trains the bin; the other's template
                                   keeps zero (first frame) or its old value there
More than eight slots training     the eight lowest-numbered are trained in that frame; a slot that
                                   is never trained subtracts zero
Survivor rows                      subchannel ``j`` writes rows ``24j`` to ``24j + 23`` (mod 64)
                                   while its predecessor's traceback reads the 24 rows before
                                   them, so a read never meets a write
Queue                              a write and a read in the same clk_qtr cycle: the write goes
                                   first and the read waits; a write to a full queue is dropped
Report FIFO                        the reader waits while the FIFO is full; while it is empty,
                                   ``rpt_tvalid`` stays high only for a record already offered
Ring write and status update       status registers are read-only, so a write never meets an
                                   update; a read returns either the old snapshot or the new one
Configuration write during a       the set in transit completes, and the newest set follows it
pending set                        once acknowledged, so the core ends with the last written values
=================================  ================================================================

Four-antenna derivative
-----------------------

``cascabel_dfs4`` combines four antennas instead of two and is otherwise the
block of revision 2. It differs from the two-antenna block only as follows:

==========================  ======================================  ======================================
Item                        ``cascabel_dfs``                        ``cascabel_dfs4``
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
Accepted samples a frame    32 (antennas 0 and 1)                   64 (all four)
Bin energy of one signal    E                                       2E, with the same THRESHOLD and
                                                                    MARGIN reset values
==========================  ======================================  ======================================

Everything else is the same in both blocks: the ports and their prefixes,
widths, edges and budgets, the clocks and generated clocks, the modes, the
reset names and their first accesses, the eight scan chains, the nine
SRAMs, and the register map with every register's number, width, access and
reset value.
Every outcome in Where requests meet holds for both.
