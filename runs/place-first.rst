First placement of both levels
==============================

Run: ``make place LEVEL=pue_carrier VARIANT=narrow|base THREADS=8`` and
``make place LEVEL=iora_pue VARIANT=narrow THREADS=8`` on the flow of commit 519d9e9, and both
base variants again with ``make place`` on commit 84bf815 after the base partition was narrowed. Figures are from build/<level>/<variant>/reports/5_place.rpt.

==================  ======  ==========  ========  ==========  ======================
Level, variant      Cells   Placed      WNS (ps)  GR overflow WNS at global route (ps)
                            util.
==================  ======  ==========  ========  ==========  ======================
pue_carrier narrow  27,626  53.01%      +103.7    0           +55
pue_carrier base    27,595  52.04%      +115.5    0           +82
iora_pue narrow     31,731  50.38%      +27.2     49,931      -62
iora_pue base       38,515  45.92%      +29.2     35,866      -117
==================  ======  ==========  ========  ==========  ======================

The partition meets placed timing with margin in both revisions and routes globally without
overflow. The first base partition was 128.736 um wide and placed at 48.53% (WNS +67.7 ps),
below its 52% start, so it was narrowed to 120.096 um with 11.664 um channels (commit 84bf815),
which gave the figures in the table. An earlier narrow partition of 116.208 um placed at 56.01%, over the 56% limit, so it
was widened to 117.936 um. The top meets placed timing, but its global route overflows, mostly
on M6 (35,700 of the 49,931 in the narrow die)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1095001        300029           27.40%            18 /  1 / 35677
    Total          4738454       1256554           26.52%            33 / 20 / 49754

The keep-out covers the whole height of the spine at column 1, so every spine net passing column
1 must leave the spine and cross the column-1 partitions on M6 and M7, and the horizontal
capacity there is what overflows. The next fix is to route those buses around the keep-out by
plan: assign the spine buses to M6 tracks over the partitions from the start, and thin the spine
traffic that passes column 1 (the column-pair sums of columns 2 and 3 and the broadcast
eastwards).

Top-level utilization stays below the specification's 50% (base) and 55% (narrow). The top's
logic is 24,798 cells against a planned 19,000, so the west strip (30.24 um) and the spine
(11.88 um) were widened to hold it: with a 7 um spine and a 20.7 um strip the top's free area was
75% full before repair. Each partition is held at 56% at most, so the only room left is the
top's own area. 
Not checked here: hold, clock tree, routing, and every sign-off figure. The layout pictures in
runs/images were drawn from these databases with ``make picture``.
