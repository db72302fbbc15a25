==========================================
Ovada-TDFE runs
==========================================

1  Run table
============

Each run that decided something is listed below, with its record. Setup
and hold slack are at the slow corner for setup and the fast corner for
hold, func mode, from the flow's own timing unless the row says sign-off.
Area is standard-cell area without fill. Overflow is global-route overflow
after the adjusted capacities.

====  ================================  ============  ========  ========  ========  ========  ==========  ========  ===========
Run   Record                            Stage         WNS (ns)  TNS (ns)  Hold (ns) Overflow  Router DRC  Cells     Area (mm2)
====  ================================  ============  ========  ========  ========  ========  ==========  ========  ===========
1     01_first_synthesis.rst            synthesis     +0.16 e   0         n/a       n/a       n/a         69,617    1.054
2     01_first_synthesis.rst            synthesis     +0.15 e   0         n/a       n/a       n/a         61,562    0.949
3     02_first_placement.rst            placement     +0.526    0         -0.61     n/a       n/a         67,634    n/a
4     03_pad_ring.rst                   route         +0.117    0         +0.063    0         96          82,490    1.32
5     03_pad_ring.rst                   route         +0.128    0         +0.051    0         0           71,477    1.160
6     04_first_signoff.rst              sign-off 1    n/a       n/a       n/a       0         16 shorts   n/a       n/a
7     04_first_signoff.rst              placement     -1.844    -1.876    n/a       n/a       n/a         64,685    n/a
8     04_first_signoff.rst              placement     +0.754    0         n/a       n/a       n/a         66,694    n/a
9     04_first_signoff.rst              sign-off 2    met       0         met       0         80 opens    n/a       n/a
10    05_static_ir.rst                  sign-off 3    met       0         met       0         0           66,800    n/a
====  ================================  ============  ========  ========  ========  ========  ==========  ========  ===========

Rows 6, 9 and 10 are whole sign-off runs; "met" means that the slack check
passed in every mode at every corner. Run 6 stopped at the extraction fault
that its record describes, so it gave no slack. Row 10's cell count is the
placed count of the same layout; its routed flow figures are +0.950 ns setup
and +0.051 ns hold.

An "e" marks the synthesis estimate of the layout, before any placement.
Runs 1 and 2 count pads and memories among their cells. Run 4 was made on
the 12-tap netlist and run 5 on the 8-tap one.
