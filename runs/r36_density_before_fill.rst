r36: density of release 1.4 before fill
=======================================

Sign-off's DRC with the kit's density deck ran on release 1.4's delivered
layout as it stands, with its own configuration
(``signoff run signoff/venc_metal_eco_density.toml --only drc``, its own
output folder). The SRAMs' shapes count as the merged GDS holds them: the
flow merges the kit's SRAM layouts into the block's GDS, and the deck reads
the merged hierarchy flat, so their internal metal (38 to 48% on Metal2 to
Metal4, none on Metal5 and TopMetal1) is part of every figure. The same
figures came from the kit's deck run by hand on the same GDS.

.. code-block:: text

   FAIL  drc          3 of 13 items passed, 2186 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M4Fil.h: 18 of '5.18. M4Fil.h: ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

=========  ======  ==================  ====================  ==================
layer      global  least window        greatest window       rules failing
=========  ======  ==================  ====================  ==================
Activ      38.13%  36.74%              40.74%                none
GatPoly    25.17%  21.65%              26.86%                none (global only)
Metal1     39.83%  38.84%              41.51%                none
Metal2     15.76%   9.58%              21.18%                M2.j, 20 windows
Metal3     18.39%  12.46%              24.34%                M3.j, 20 windows
Metal4     20.41%  12.49%              26.94%                M4.j, 18 windows
Metal5      9.38%   8.33%              12.40%                M5.j, 20 windows
TopMetal1  16.73%  13.77%              23.49%                TM1.c
TopMetal2   0.00%   0.00%               0.00%                TM2.c
=========  ======  ==================  ====================  ==================

The window figures come from ``scripts/density_figures.py`` on the same GDS
(800 um windows at a 400 um step, with the deck's edge windows, 20 in all).
No maximum is exceeded, so every failing rule is a minimum that fill can
mend, except TM2.c, which belongs to the chip. The specification's metal fill
section was written from these figures before the first fill run.
