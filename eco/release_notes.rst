Release 1.1 notes
=================

Release 1.1 adds one register to release 1.0. ``SATURATED`` at address
0x0007 is read-only and counts the output fields that saturation clipped
(Peridotite-DBF interface, Saturation count). It was built as a functional
ECO on the routed slice of release 1.0, so the outline, the pins and their
order are those of release 1.0. The tile is unchanged, and its files in this
folder are those of release 1.0.
