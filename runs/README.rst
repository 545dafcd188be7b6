Runs
====

Each run that decided something has a record in this folder. Setup and hold
are at SS in `func` with ideal clocks and placement-estimated parasitics
until a clock tree exists; TNS is in ns. Cell area is the standard-cell area
of the netlist the run placed, macros excluded.

=====  ========  =============  ==========  ========  ========  ==========  =====  ===========  ==============================
Run    Commit    Stage reached  WNS (ps)    TNS (ns)  Hold (ps)  Overflow   DRC    Cell area    Record
=====  ========  =============  ==========  ========  ========  ==========  =====  ===========  ==============================
r01    40d1ac7   placement      -1192.3     -5070     +19.5      not run    --     15,900 um2   r01_first_placement.rst
r02    4263906   placement      -722.4      -1380.7   not run    103,311    --     16,838 um2   r02_streams_and_timing.rst
=====  ========  =============  ==========  ========  ========  ==========  =====  ===========  ==============================

Cell area in r01 is before scan insertion; from r02 on it is the
scan-inserted area that sizes the die.
