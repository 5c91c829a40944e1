First synthesis and the antenna count
=====================================

The whole RTL was synthesized at full size with ``flow/synth.tcl`` (SS
Liberty, LVT, RVT and SLVT, Kogge-Stone adders, Booth multipliers, macros as
black boxes) from commit f065243, once for each allowed value of
``ANTENNAS``. Only the package constant differed between the three runs.

========  =============  ====================  ==================
ANTENNAS  Cells          Standard-cell area    Total with macros
========  =============  ====================  ==================
4         58,733         8,049 um2             13,526 um2
3         57,574         7,839 um2             13,316 um2
2         56,161         7,633 um2             13,110 um2
========  =============  ====================  ==================

The macro area is 5,477 um2 in every run (four fakeram_256x64 for the
history and one for the queue, one fakeram7_64x256, two fakeram7_64x28 and
one fakeregfile_64x64, by their LEF sizes).

The requirement is about 50,000 cells, and the architects accept 2 to 4
antennas at the same frame rate. ``ANTENNAS`` is therefore set to 2, which
comes nearest. The channelizer's delay lines and power sum shrink with the
antenna count, but most cells lie in the units that do not depend on it: the
header decoder (about 20,000 cells with its 1,536-bit capture buffer and 64
add-compare-select units), the mask engine and template builder (about
13,500) and the periphery (about 7,800). Even at 2 antennas the count stays
12% above the plan.

At 54% utilization counting macros, 13,110 um2 needs a core of 24,277 um2,
about 191 by 127 um at 1.5 to 1. The floorplan script derives its outline
from the synthesized area in the same way.
