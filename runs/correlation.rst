Final timing against sign-off
=============================

Runs: OpenROAD sessions of one thread each on the base partition's routed database of commit
e524576 (8_final.odb, 8_final.spef) and on the inputs of sign-off run pue_carrier-base
(layout/final.odb, parasitics/SS.spef and FF.spef, its Liberty copies). Each session repeats
the flow's final-stage timing or sign-off's timing script with one item changed. The changed
final stage was then run by hand in a scratch build folder on a copy of 7_fix.odb, not through
make, and so were the changed hand-off SDC step and the timing set-up of the ECO and fix stages.
Sign-off figures are from build/signoff/pue_carrier-base/report.json and timing/func/.

Cause
-----

The partition's SDC counts every port delay from the register nearest the mean clock arrival
(``at_mean_arrival clk``). That register is chosen once, when the SDC is read, from the
arrivals that the timer has at that moment. The final stage read the SDC straight after loading
7_fix.odb, so the choice was made on cells with no wires, and the register it took arrives
11.7 ps before the mean once the extracted wires are read. Sign-off reads the SPEF first.
The worst setup path is the same in both, scan_in[0] to g_lane[0].bin_data[2]_reg/SI, and
differs only where the input delay starts::

    flow       246.92  246.92   clock network delay (propagated)
               700.00  946.92 ^ input external delay
    sign-off   0.0009  0.2586 ^ g_lane[0].u_lane.g_term[1].real_first[5]_reg/CLK
               0.7000  0.9586   input external delay

Arrivals below are the midpoint of early and late at the register's clock pin, as the SDC
helper ranks them, read on the extracted wires.

=========================================  ================================================  ========  ========
Session                                    Register                                          SS (ps)   FF (ps)
=========================================  ================================================  ========  ========
mean over the registers                    --                                                238.2     141.1
flow, SDC read before the SPEF             u_residual.delay[0][146]_reg                      226.5     129.4
flow, SDC read after the SPEF              g_lane[1].u_lane.product[51]_reg                  238.7     140.7
sign-off at SS                             g_lane[0].u_lane.g_term[1].real_first[5]_reg      237.9     --
sign-off at FF                             g_lane[1].u_lane.product[47]_reg                  --        141.1
=========================================  ================================================  ========  ========

An early register makes every input path start early and every output path end early. In the
flow this read input setup and output hold about 12 ps kinder, and input hold and output setup
about 12 ps harsher, than sign-off does.

Items
-----

Each row changes one item of the session above it from the flow's setting to sign-off's. The
figures are the worst slack at SS over all endpoints.

====================================================================  ==========  ========
Session                                                               Setup SS    Step
====================================================================  ==========  ========
flow's final stage (SS and FF in one session, SDC before the SPEF)    +23.54      --
SDC read after the SPEF, and the SPEF read again after the SDC        +11.05      -12.49
SS alone in the session                                               +11.81      +0.76
sign-off's SEQ Liberty copies (ICG fall arc without its ``when``)     +11.81      0
on-chip variation, recovery, removal and gating checks switched on    +11.81      0
sign-off's database and SPEF                                          +11.81      0
sign-off (setup/func/SS)                                              +11.81      --
====================================================================  ==========  ========

Three more sessions bound the first step:

- SS alone with the SDC read before the SPEF gives +23.34 ps, so the second corner is worth
  only 0.2 ps there and the order carries the difference.
- The SDC read after the SPEF without the second read of the SPEF gives the same figures at
  both corners (+11.05 and +151.70 ps setup, +18.99 and +3.02 ps hold).
- Placement estimates (``estimate_parasitics -placement``) before the SDC pick
  u_residual.delay[0][941]_reg, 11.9 ps early, and give +23.80 ps.

At FF the same steps take setup from +158.12 to +151.70 ps (SDC after the SPEF) and then to
+151.24 ps (FF alone), and hold from +2.70 to +3.02 ps, where it stays. A session with every
item as sign-off's gives +151.24 and +3.02 ps, as sign-off does.

These items were compared by reading and are the same in both sessions:

- the SDC file, with its 5% derates on cells and nets, 10% on the macros' typical-only views,
  and 30 ps and 8 ps of uncertainty;
- the Liberty files (the flow's FF SIMPLE_RVT file is a link to the 250407 release, which both
  read) apart from sign-off's SEQ copies above;
- the SPEF, since the flow's 8_final.spef and sign-off's SS.spef and FF.spef differ only in
  their date line;
- propagated clocks, clock reconvergence pessimism (0 on the worst setup path, -16.36 ps on
  the worst hold path in both), the endpoint and the path group (clk).

The platform's setRC.tcl, which only the flow sources, changes nothing once every net is
annotated.

Change
------

The final stage reads the SPEF, then the SDC, then the SPEF again, after extraction, and its
timing report gives setup and hold at each corner as well as the worst of both
(``setup_ss_ps``, ``hold_ff_ps`` and so on). The outputs are written before any of this, as
before, and came out the same (8_final.v and 8_final.def equal the copied ones byte for byte).

The ECO and the fix stage read the SDC in the same way, before their SPEF, so their repairs
worked against port budgets of the same kind. They now read it between two reads of their
SPEF as well, in a commit of its own, since it makes both stages run again on every level. Their
set-up alone was run on the final database in place of 7_route and 7_eco, and took the same
register as the final stage. The worst setup path carries three hold buffers on scan_in[0], and
shared_data[31] six; with the port budgets read 11.7 ps too harsh at FF, those stages may have
added hold buffers on input paths that sign-off does not need.

The hand-off SDC (flow/lib/write_sdc.tcl) resolved its reference pin on the final database
without wires too, and named u_residual.delay[0][662]_reg/CLK (11.5 ps early at SS). It now
reads 8_final.spef first and names g_lane[0].u_lane.g_term[1].real_first[5]_reg/CLK, the
register sign-off takes at SS.

The tree and routing stages also read the SDC before they have wires. Their arrivals are
estimates, and the placement-estimate session above shows that reading the SDC after the
estimate does not move the register closer, so they were left as they are.

Before and after
----------------

The final stage on the copied database, against sign-off (worst slack over all endpoints, ps):

=============  ==========  ==========  ==========
Figure         Before      After       Sign-off
=============  ==========  ==========  ==========
setup at SS    +23.5       +11.1       +11.8
hold at SS     +19.0       +19.0       +19.0
setup at FF    +158.1      +151.7      +151.2
hold at FF     +2.7        +3.0        +3.0
=============  ==========  ==========  ==========

Port paths alone, where sign-off reports them as items of their own:

=====================  ==========  ==========  ==========
Figure                 Before      After       Sign-off
=====================  ==========  ==========  ==========
output setup at SS     +47.8       +60.3       +59.6
output hold at SS      +129.5      +117.6      +118.4
output setup at FF     +158.1      +170.1      +170.5
output hold at FF      +81.4       +70.6       +70.3
input hold at FF       +2.7        +13.5       --
=====================  ==========  ==========  ==========

What remains comes from timing both corners in one session, where one register serves both.
The flow's register arrives 0.8 ps after sign-off's at SS and 0.4 ps before it at FF, and each
port path differs from sign-off by that much, inputs and outputs with opposite signs. Paths
between registers agree to 0.01 ps.

Not run or unchecked
--------------------

- The ECO and fix stages themselves with the new order, and therefore their repairs and a
  sign-off of the partitions built with them.
- The narrow partition and the top, which use the same scripts.
- The shift mode and the TT corner, which the flow does not time.
- The timing views (flow/lib/views.tcl) read their SDC before the SPEF as well. Whether
  write_timing_model uses the port delays was not checked.
- The routing stage's timing with the SDC read after its global-route estimate.
