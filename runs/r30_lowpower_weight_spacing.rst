Run 30: the weight words at double spacing
==========================================

Long nets take 13.49 mW of the top's 99.60 mW in sustained operation, the
largest class after the SRAMs (run 26). Most of them are the weight words
from the SRAMs to the tiles, which carry new data in every cycle. In
sign-off's typical parasitics, 47% of the capacitance of the 4,236 long nets
that ``sg13g2_buf_4`` repeaters drive is to their neighbours, so a wider
spacing should lower the switched capacitance where the router has room.
This run tried that on run 28's slice with spares, before the recovery.

``flow/lowpower_spacing.tcl`` gives the selected nets a non-default rule at
twice each layer's spacing, takes their wires off and routes them again
incrementally; ``flow/dbf_slice_lp_spacing.tcl`` holds the trial's
settings. Power is the router's engine on run 26's activity, each database
on its own extraction at the typical corner (``flow/lowpower_extract.tcl``).

Trials
------

=====================================  ========================  ==========================
Figure                                 Every net over 150 um     Weight words over 150 um
=====================================  ========================  ==========================
Nets                                   6,473                     1,666
Wire before (um)                       1,783,981                 490,368
Incremental global route overflow      247,994                   22,502, then resolved
Nets whose rule the router dropped     not counted               1,001
Detailed route                         56,447 violations, stop   0 violations
Wire after (um)                        --                        580,479 (+18%)
=====================================  ========================  ==========================

The top has no room to space all its long nets: the first trial stopped on
the router's violations. The weight words alone routed clean, but the
router dropped the rule on 1,001 of the 1,666 nets to relieve congestion,
and the rest detoured by 18%.

=============================  ================  ================
Typical corner                 Before (spares)   Weight words spaced
=============================  ================  ================
Top's power (mW)               95.862            95.588
Long nets (mW)                 13.437            13.059
Clock tree (mW)                7.327             7.515
Logic (mW)                     3.044             2.950
Setup WNS, flow's timing (ns)  +1.523            +1.452
=============================  ================  ================

The gain is 0.27 mW, 0.14% of the slice, and setup loses 0.07 ns, since the
detours lengthen the paths more than the spacing speeds them.

Decision
--------

Release 1.3 is built without the spacing stage: the saving is within the
estimate's noise and costs setup margin, so it is not made for the figure.
As a second way to the power target it is missed. The layer and spacing of
the weight words are set by the tiles' pins on Metal5 and the SRAMs' on
Metal4 at the bottom of the SRAM block; a saving of the size the target
needs would come from fewer or shorter crossings, which the floorplan fixes.

Not run
-------

- No sign-off power run on the spaced slice; the figures are the router's.
- Spacings between one and two times were not tried.
