.. ===========================================================================
.. README.rst : table of the flow's runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
below gives the stage each run reached and its figures at the slow corner
(setup) and the fast corner (hold). A dash means the stage did not measure
the figure.

===  =========  ====================  =========  =========  ========  ========  =====  ==============
Run  Level      Stage reached         WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Cell area
                                                            (ns)                       (um2)
===  =========  ====================  =========  =========  ========  ========  =====  ==============
01   rap_group  synthesis, LANES 1    -          -          -         -         -      220,969
01   rap_group  synthesis, LANES 2    -          -          -         -         -      260,626
02   rap_group  placement, no bands   -2.875     -          -         -         -      -
02   rap_group  placement, bands      +0.510     0.000      -         -         -      318,429
03   rap_top    placement             +1.960     0.000      -         -         -      173,678
===  =========  ====================  =========  =========  ========  ========  =====  ==============
