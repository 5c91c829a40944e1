Clock tree
==========

Designed tree
-------------

The clock stage (``flow/cascabel_dfs/clock.tcl``) was rebuilt from commit
c7048a5 on the placement of commit c69959f, which has the 10 um macro
channels, the reinforced east grid and LVT dividers. It holds the ten macro
clock pins, the divider and shift-delay inputs and the 18 clock gates back
while ``clock_tree_synthesis`` builds the core, half, quarter, fabric and ring
register trees and every gated net, with leaf clusters of up to 25 sinks
within 40 um. It then

- drives both divider flip-flops and shift delays straight from the clk_core
  pin, with the muxes beside them, and each divided tree from a BUFx16f trunk
  at the mux,
- drives the core tree through its own trunk buffer at the pin,
- hangs each macro on a BUFx8 of its own beside the nearest leaf buffer of its
  register tree, fed from that leaf's input,
- delays the earlier of the gated and free branches of each divided clock,
  and then the core and divided trees, with BUFx2 chains until the middles of
  their arrivals agree, as far as the core's 350 ps insertion limit allows.

The stage's own figures at SS, with parasitics estimated from placement:

==========  =====================  ===================  =================
Tree        Built                  Balanced             Legalized
==========  =====================  ===================  =================
clk_core    269 to 309 ps          307 to 347 ps        309 to 348 ps
clk_half    325 to 383 ps          331 to 392 ps        335 to 393 ps
clk_qtr     278 to 320 ps          315 to 340 ps        320 to 346 ps
==========  =====================  ===================  =================

Balancing added two buffers ahead of the core tree, one at each half clock
gate, one ahead of the quarter register tree and one ahead of the quarter
trunk. ``scripts/clock_report.sh`` on a copy of the tree built by the same script
from the same placement, one corner and mode per session, passed every
target:

==========  ==============  ========  ==============  ========
Clock       Insertion SS    Skew SS   Insertion FF    Skew FF
==========  ==============  ========  ==============  ========
clk_core    309 to 348 ps   40 ps     181 to 208 ps   27 ps
clk_half    335 to 393 ps   59 ps     200 to 234 ps   34 ps
clk_qtr     320 to 346 ps   26 ps     182 to 206 ps   24 ps
clk_fab     86 to 90 ps     4 ps      48 to 52 ps     4 ps
clk_ring    113 to 120 ps   7 ps      65 to 69 ps     4 ps
==========  ==============  ========  ==============  ========

The worst crossing arrival difference was 47.8 ps (core to half, SS, func)
against the 60 ps target, and 29.4 ps in shift mode. The shift delays come
24 ps ahead of the dividers at SS, since three LVT BUFx2 stages are faster
than the LVT divider's clock-to-output.

Timing repair then ran in its own stage, one session a mode with both
corners loaded. In func it fixed three setup endpoints and 2,466 hold
endpoints with 4,560 buffers (2.3% of the area), most of them at the macros'
50 ps hold requirement. In shift it fixed 81 hold endpoints with 43 more.

The clk_core tree sits 2 ps inside its insertion limit, so an extracted
route may push it over.

Three earlier versions of the stage, run in a scratch folder on the same
placement, show the cause of each change:

- with the muxes moved to the divided trees' roots, the divider drove a
  90 um wire to the quarter toggle gate and took 223 ps;
- with one leaf net carrying a history bank's clock pin, 25 registers on it
  arrived 40 ps after the rest of the core tree;
- with the dividers beside the core tree's root, the 90 um wire from the pin
  slowed their clock edge to 117 ps, and the half tree stayed 100 ps behind
  the core.

Root buffer
-----------

The sign-off's clocks check then failed the two divider flip-flops, which
the clk_core pin drove with no tree between. Commit 33b601f puts a BUFx8
root buffer beside the pin ahead of the dividers and shift delays, and
raises the balancing tolerance to 15 ps, so that a short gap no longer gets
a delay buffer at each unbuffered half clock gate. The stage's figures
became:

==========  =====================  =================
Tree        Built                  Legalized
==========  =====================  =================
clk_core    265 to 305 ps          304 to 344 ps
clk_half    347 to 405 ps          351 to 409 ps
clk_qtr     300 to 341 ps          322 to 348 ps
==========  =====================  =================

The root buffer moved the divided trees about 22 ps later, and the core
tree, already at its insertion limit, could not follow. The clock report on
the final database is in ``signoff_second.rst``.

First tree
----------

The first clock stage ran on the placement of run 4 in the table of runs,
from commit e3835a4. It built the stock tree with ``clock_tree_synthesis``
and then repaired setup and hold at SS and FF. The hold repair stayed at its
first line (-695.5 ps over 2,348 endpoints) until it was stopped after three
minutes. Timed one corner per session in the functional mode:

==========  ===============  ========  ===============  ========
Clock       Insertion SS     Skew SS   Insertion FF     Skew FF
==========  ===============  ========  ===============  ========
clk_core    293 to 574 ps    281 ps    169 to 370 ps    201 ps
clk_half    983 to 1,026 ps  43 ps     528 to 562 ps    35 ps
clk_qtr     690 to 735 ps    45 ps     382 to 414 ps    32 ps
clk_fab     93 to 100 ps     7 ps      51 to 58 ps      7 ps
clk_ring    117 to 123 ps    6 ps      67 to 71 ps      4 ps
==========  ===============  ========  ===============  ========

The divider flip-flops hung on a core leaf, nothing balanced the divided
trees against clk_core, and the macros had a tree of their own, so the core
to half arrival difference reached 726.8 ps.
