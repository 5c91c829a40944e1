First clock tree
================

The clock stage (``flow/cascabel_dfs/clock.tcl``) ran on the placement of
run 4 in the table of runs, from commit e3835a4. It builds the stock tree
with ``clock_tree_synthesis`` and then repairs setup and hold at SS and FF.
Setup repair took clk_core from -387.9 to -187.6 ps, and the hold repair then
stayed at its first line (-695.5 ps over 2,348 endpoints) until it was
stopped after three minutes. The same tree commands were run again in a
scratch copy with setup repair only, and ``scripts/clock_report.sh`` timed
them one corner per session in the functional mode, with parasitics
estimated from placement.

==========  ===============  ========  ===============  ========  =========  =========  =========  =========
Clock       Insertion SS     Skew SS   Insertion FF     Skew FF   Setup SS   Hold SS    Setup FF   Hold FF
==========  ===============  ========  ===============  ========  =========  =========  =========  =========
clk_core    293 to 574 ps    281 ps    169 to 370 ps    201 ps    -180.2 ps  -276.8 ps  +243.7 ps  -227.7 ps
clk_half    983 to 1,026 ps  43 ps     528 to 562 ps    35 ps     +499.7 ps  -647.3 ps  +863.9 ps  -340.3 ps
clk_qtr     690 to 735 ps    45 ps     382 to 414 ps    32 ps     +751.6 ps  -379.1 ps  +788.4 ps  -214.4 ps
clk_fab     93 to 100 ps     7 ps      51 to 58 ps      7 ps      +435.1 ps  +30.3 ps   +677.7 ps  +8.4 ps
clk_ring    117 to 123 ps    6 ps      67 to 71 ps      4 ps      +5,108 ps  +7.9 ps    +5,393 ps  -1.5 ps
==========  ===============  ========  ===============  ========  =========  =========  =========  =========

The core-to-half arrival difference reaches 726.8 ps at SS against the 60 ps
target. The stock tree misses every clock target for three reasons, all in
the tree's structure rather than in the logic:

- The divider flip-flops hang on a leaf of the core tree (about 297 ps) and
  not on its root buffer, and nothing balances the divided trees against
  clk_core, so they arrive 700 to 1,000 ps after the pin.
- The macros' clock pins share a tree with no relation to their registers,
  which gives -276.8 ps of hold at span B's write data.
- The core tree itself spreads over 281 ps at SS.

The designed tree of the specification (dividers at the root, the macros'
clock pins on the register trees, LVT buffers with M5 and above, the
divided trees balanced against clk_core at every crossing) is the next work.
Shift-mode timing after the tree and the hold repair to its end were not
run.
