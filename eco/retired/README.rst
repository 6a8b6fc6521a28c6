Retired changes
===============

The files here are the tie toggle's first form, which the tie revision and
the respin took up to commit ``b0be97f``: ``tie_toggle_first_rounds.patch``
was ``eco/tie_toggle.patch`` there, and ``eco_tie_toggle_first_rounds.tcl``
the proc ``eco_tie_toggle`` of ``flow/csc_slice/eco.tcl``. In that form the
first winner rounds took the toggle of their own cycle, so a tied close in
the cycle after a tied close got the same side. Nothing in the build or in
CI reads them. To rebuild the layouts that they made, check out ``b0be97f``
and run ``make eco``.
