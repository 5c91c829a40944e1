Runs
====

=======================  ================  =========  =========  ====  ========  ===  =========
Run                      Stage reached     WNS (ps)   TNS (ns)   Hold  Overflow  DRC  Area um2
=======================  ================  =========  =========  ====  ========  ===  =========
ripple carries           detailed place    -199.1     -140.6     --    --        --   14,662
Kogge-Stone and Booth    detailed place    -233.5     -74.2      --    --        --   14,864
=======================  ================  =========  =========  ====  ========  ===  =========

WNS and TNS are at SS over all clocks with ideal clocks, and area counts cells
and macros. Hold, overflow and DRC come with the clock tree and routing,
which were not run. The record is ``placement.rst``.
