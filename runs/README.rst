Runs
====

Each run that decided something has a record of its own in this folder. The
table gives its main figures. Setup is at the slow corner, hold at the fast
corner, in the func mode unless said otherwise.

=================  ==============  ==========  =========  ==========  =========  =====  ================
Run                Stage reached   Setup WNS   Setup TNS  Hold WNS    Overflow   DRC    Cell area um2
=================  ==============  ==========  =========  ==========  =========  =====  ================
first_placement    placement       +30.4 ps    0          -17.3 ps    not run    not    14,982 synthesized
                   (ideal clocks)                                                 run
=================  ==============  ==========  =========  ==========  =========  =====  ================
