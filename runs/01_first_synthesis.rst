==========================================
Run 1 and 2: first synthesis and the equalizer length
==========================================

The whole RTL was first synthesized at the slow corner with the planned
equalizer length of 12 taps. It gave 69,617 cells (10,149 registers,
1.054 mm2 of standard cells), more than twice the planned 32,000. The same
RTL at 8 taps gave 61,562 cells (9,407 registers, 0.949 mm2). Both counts
include the 96 pads and the 11 memories.

The cause is the multiplier. One 16 x 16 multiplier registered at both ends
maps to about 1,225 cells at 8.51 ns, where the plan had assumed about half.
The 21 multipliers of the 8-tap design are therefore about 26,000 cells on
their own. Standalone synthesis of the units gave the following counts at
8 taps.

====================  ===========  ==========
Unit                  Instances    Cells each
====================  ===========  ==========
train                 1            11,283
rx_eq                 2            5,886
coef_bank             1            4,791
tx_ext                2            4,324
interp                2            3,363
decim                 2            3,247
afe_if                1            2,438
spi_regs              1            1,146
dsp_if                1            833
rx_align              2            244
mbist_ctrl            1            161
====================  ===========  ==========

The equalizer length was set to 8, the length within 8 to 16 that comes
nearest 32,000 cells. Nothing was cut from the function to reach it. The
estimate of the plan is missed by about 27,000 cells and stays listed as a
miss. The length is a parameter of the package, and the vectors of the
model were regenerated for it.
