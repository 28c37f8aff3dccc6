First synthesis and the lane count
==================================

Run: ``make synth`` on commit decf278 (RTL of commit 5eb955f), Yosys 0.69 with read_slang,
ASAP7 SS Liberty, LVT first, Booth multipliers, ABC target 600 ps, flat partition, partition as
a black box at the top. A second run of the same script on a scratch copy of the RTL with the
``LANES`` default changed to 1 gave the other count. Figures are from
build/<level>/reports/synth_stat.txt.

================================  ==============  ==============  ============
Figure                            pue_carrier,    pue_carrier,    iora_pue
                                  LANES = 2       LANES = 1       (top only)
================================  ==============  ==============  ============
cells                             26,325          18,325          26,298
cells without buffers and ties    24,919          17,402          24,798
flops                             4,694           not read        3,328
cell area (um2)                   3,613.2         not read        3,401.7
SLVT share                        13.4%           not read        25.3%
================================  ==============  ==============  ============

The planned partition is about 24,000 cells. With two lanes it is 919 cells (3.8%) over, and
with one lane 6,598 cells (27%) under, so ``LANES`` stays at 2 and no bench run at 1 is needed.

The top is 24,798 cells against a planned 19,000, 31% over. Most of the difference is the
projection: four 16x16 squares and four 16x16 final products, each split into two pipeline
stages, and synchronous resets on every datapath flop of the top's units (about 2,500 gates).
The whole design is 8 x 24,919 + 24,798 = 224,150 cells without buffers and ties, against about
211,000 planned (6% over). Both levels stay well inside the locked ceilings (48,000 and 38,000).

Before this run the lane multipliers had only 50 ps of slack with an 800 ps ABC target and
ripple-style mapping. Booth mapping and a 600 ps target gave +256 ps (partition) and +208 ps
(top) reg-to-reg without wires, for 0.3% more area.

Not checked here: equivalence, gate simulation, and any timing with wires.
