RTL freeze
==========

The RTL was frozen at commit c69959f, whose last change built the dividers,
scan clock muxes and shift delays from LVT cells for the clock tree. A later
RTL change needs its reason from a report, a review finding or a failing
test, named in its commit.

``make synth`` and ``make floorplan`` at that commit (SS Liberty,
``ANTENNAS`` = 2) gave:

==========================================  =======================
Figure                                      Value
==========================================  =======================
Cells after synthesis, macros included      57,563
Standard-cell area, Liberty                 7,662.0 um2
Standard-cell area, LEF outlines            7,801.8 um2
Macro area (nine macros, LEF outlines)      5,476.9 um2
Core at 54% utilization and 1.5 to 1        191.754 x 128.250 um
Die, with an eight-row margin               196.074 x 132.570 um
==========================================  =======================

The Liberty figure is Yosys's ``stat`` over the mapped netlist with the macros
taken out. The floorplan sizes the core from the LEF outlines, so the outline
above follows from 7,801.8 + 5,476.9 um2 at 54%, with the height rounded up
to whole rows and the width to whole sites. These are the figures for the
outline to join the limits.
