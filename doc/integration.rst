Integration notes
=================

Cascabel-DFS is delivered as one hard block, ``cascabel_dfs``, for the
baseband top. This page tells you what the block expects from the top and
what you receive with it. Port behaviour is in the interface description,
and the internal plan in the specification.

Views
-----

``make views`` builds the hand-off views from a routed database. Until the
block is signed off, the views come from the best routed database and the
README says which run that was.

===========  ==========================================  ==============================
View         File                                        Use
===========  ==========================================  ==============================
GDS          ``build/views/cascabel_dfs.gds``            chip assembly
LEF          ``build/views/cascabel_dfs.lef``            top-level placement and route
Liberty      ``build/views/cascabel_dfs_{SS,FF}.lib``    top-level timing, one corner each
Netlist      ``build/views/cascabel_dfs.v``              gate-level simulation, LVS
SPEF         ``build/views/cascabel_dfs_{SS,FF}.spef``   flat timing of the top
SDC          ``build/views/cascabel_dfs_func.sdc``,      the block's constraints by mode,
             ``build/views/cascabel_dfs_shift.sdc``      copied from ``constraints/``
Crossings    ``build/views/crossing_report.txt``         clock arrivals on every
                                                         core-half and core-quarter path
===========  ==========================================  ==============================

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without driving cells, so that the fast view keeps the fast
clock-to-output. That SDC is kept beside the views as
``cascabel_dfs_func_views.sdc``. The kit has one extraction deck, so both
SPEF files hold the same parasitics under their corner's name. The SRAM
macros have no layout in the kit, so they are empty cells (black boxes) in
the block's GDS.

Clocks and resets
-----------------

Drive ``clk_core`` at 1.12 GHz from the south edge's centre pin. The block
makes ``clk_half`` and ``clk_qtr`` itself, so the top sees only
``clk_core``, ``clk_fab`` (500 MHz) and ``clk_ring`` (100 MHz). The three
pin clocks are asynchronous to each other.

Each reset pin is asynchronous and active low, and must stay low for at
least 40 ns while its clocks run. You may release them in any order. The
block keeps ``rpt_tvalid`` low until both the core and the report stream are
out of reset.

Inside the block, clk_core reaches its registers 304 to 344 ps after the pin
at SS and 179 to 206 ps at FF, which the top's clock tree must allow for.
Port timing counts from that tree's mean arrival.

Hold ``scan_mode`` and ``scan_en`` low in functional use. In scan shift,
``scan_mode`` is high and every clock runs at 100 MHz from its pin; the two
divided clocks then follow the ``clk_core`` pin through delay cells matched
to the dividers.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide at a
10.8 um pitch, running north-south over the whole core. Feed them from the
chip's M8 straps, which must run east-west at a pitch of 40 um for each net,
VDD straps 10 um and VSS straps 30 um above the block's origin (then every
40 um). The IR-drop analysis of the block feeds the grid only at those
crossings, and the whole 3% static drop belongs to the block, so the top's
own drop must be budgeted on top of it. Routing and supply wiring of the
block stop at M7, so M8 and above are free for the top except for the
supply straps.

Pins and placement
------------------

=====  ===============================================================
Edge   Pins
=====  ===============================================================
West   ``smp_data``, ``smp_valid``, ``smp_ant``
North  ``hdr_data``, ``hdr_valid``, ``hdr_first``, ``hdr_last``,
       ``hdr_age``
East   ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``, ``rpt_tready``,
       ``clk_fab``, ``rst_fab_n``
South  ``ring_*``, ``scan_*``, ``clk_core`` (centre), ``rst_core_n``,
       ``clk_ring``, ``rst_ring_n``
=====  ===============================================================

The sample bus has 580 ps of input delay from the front end's last
decimator, so its drivers should sit at the west edge of the block, and
every sample pin goes straight to a flip-flop at the pin. The header bus has
400 ps, the report stream 1.0 ns each way, and the ring 4 ns each way. Every
input is timed as driven by a BUFx4 cell and every output with 5 fF.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 3 on
clk_core, 4 on clk_half, 5 on clk_qtr, 6 on clk_fab and 7 on clk_ring. The
chains are stitched by location after placement, so their lengths come from
the layout and are printed by ``make scan-sim``. ASAP7 scan flip-flops have
only an inverted output, so a chain's output is its input inverted once for
every flip-flop. The divider flip-flops and the asynchronous flip-flops of
the reset synchronizers are on no chain.
