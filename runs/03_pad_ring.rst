==========================================
Runs 4 and 5: first routes and the pad ring
==========================================

The first route (run 4) reached a GDS with seal ring and fill, with timing
met by the flow's own extraction (setup +0.117 ns, hold +0.063 ns). The
router left 96 violations, six at each of the 16 supply pads, from Metal2 to
TopMetal2, and the extractor found the 80 signal port nets open.

The bond pads had been placed edge to edge with the 3 um landing pin of
their pad cells. The router read each touching edge as a short against the
pad cell's obstruction, and the port nets had no wire of their own between
the landing pin and the bond pad. The bond pads now overlap the landing pin
by its depth, each port's terminal is its pad's landing pin on Metal5, one
Metal5 strap joins the bond pad to that pin, and a 10 um I/O filler
separates every supply pad from its neighbours.

Run 5, from a clean build on the 8-tap netlist, ended with no router
violation, no antenna violation and every net extracted. The table gives
the stage figures.

==================================  ========  ========  =========
Stage                               WNS (ns)  TNS (ns)  Hold (ns)
==================================  ========  ========  =========
placement                           -0.229    -0.255    -0.71
scan stitching                      -0.254    -0.308    -0.637
clock trees and repair              +0.466    0         +0.100
global route, before repair         +0.442    0         -0.130
global route, after repair          +0.581    0         +0.098
detailed route, extracted           +0.128    0         +0.051
==================================  ========  ========  =========

Skew at the slow corner was 0.482 ns on clk_core (target 0.6 ns),
0.142 ns on afe_clk, 0.102 ns on dsp_clk and 0.010 ns on spi_sck. The scan
shift simulation passed on all eight chains and the reset check found no
unknown control output. The pin channels came out at 65.9% density after
routing, above the 54% budget, mostly from hold delay cells on the memory
inputs. DRC and LVS were not run in these runs.
