Core reset distribution: the top's worst paths before and after
================================================================

Runs: before, a session of its own on the top's tree database of run route-fifth (e524576, old
outline, partition views of that run), which repeats the routing stage's global route and
estimate and writes the worst paths with both clock paths in full; after, the same global route
and report on the placed top of commit ab59fa9 with 2bd6892's outline in a build folder of its
own (trial B below). Both at SS.

Before: the reset is the path
-----------------------------

The global route read -180.1 ps, as in the routing stage. Its three worst endpoints (matrix[74],
u_projection.component[3][14], u_adder_tree.pair_sum[0][57]) all start at core_reset_n_reg::

    Fanout    Cap   Slew  Delay   Time   Description
                42.7    2.3  581.9 ^ core_reset_n_reg/CLK (SDFHx1_ASAP7_75t_L)
         1    2.0   37.5   74.8  656.7 v core_reset_n_reg/QN (SDFHx1_ASAP7_75t_L)
         5   22.6   36.4   28.9  685.6 v place24171/Y (BUFx6f_ASAP7_75t_SL)
         3   14.9   67.3   83.5  769.1 v place24169/Y (BUFx2_ASAP7_75t_SL)
         5   37.4  110.5   65.4  834.6 v place24168/Y (BUFx3_ASAP7_75t_SL)
         9   42.4   70.6  109.0  943.5 v place10063/Y (BUFx6f_ASAP7_75t_SL)
        20   55.3  179.8  111.6 1055.1 v place10055/Y (BUFx4_ASAP7_75t_R)
        16   61.0  118.6  116.2 1171.2 v place10053/Y (BUFx5_ASAP7_75t_L)
         8   63.3   51.5  217.7 1388.9 v load_slew11671/Y (BUFx16f_ASAP7_75t_R)
         1    2.5   17.1   96.4 1485.3 v wire11670/Y (BUFx16f_ASAP7_75t_R)
         7   12.7   20.4   35.2 1520.6 v wire11669/Y (BUFx16f_ASAP7_75t_R)
         1    0.7   19.2   24.2 1544.8 ^ _43647_/Y (NOR2x1_ASAP7_75t_R)
         1   14.5  119.2   79.5 1624.3 ^ _43648_/Y (OA21x2_ASAP7_75t_R)
               121.5    9.8 1634.0 ^ matrix[74]_reg/D (SDFHx1_ASAP7_75t_L)
    ...
                31.2    1.4 1512.2 ^ matrix[74]_reg/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1482.2   clock uncertainty
                            7.7 1489.9   clock reconvergence pessimism
                          -36.0 1453.9   library setup time

- Launch: the reset register hangs on the registers' tree at 581.9 ps of insertion, through a
  balance buffer that alone takes 99.6 ps for its wire.
- Capture: matrix[74] sits behind the pipeline clock gate at 512.2 ps, so the capture edge comes
  69.7 ps before the launch edge, less 7.7 ps of reconvergence pessimism.
- Data: 732 ps from QN to the last wire buffer (nine buffers, one of them with 217.7 ps for a
  63 fF wire), then two gates of the register's own logic.
- Of the 400 worst endpoints, 191 fail (86 in the adder tree, 53 in the model update, 28 of
  matrix, 17 in the projection). Only the three paths printed in full were read, and all three
  start at core_reset_n_reg.

So the miss is the reset's fan-out plus the 69.7 ps between the two trees, and neither alone
explains it: with equal clock arrivals the path would still miss by about 110 ps.

After: a reset register per unit
--------------------------------

The RTL change (ab59fa9) gives each top unit its own reset register two stages after the
synchronizer and drops the reset of datapath registers used only under a valid bit
(doc/spec.rst, Reset distribution). Synthesis: 22,666 cells without buffers and ties (24,764
before), 3,322 flops, 3,212.3 um2 of cells (3,385.4).

Worst path from each reset register at global route (trial B, ideal clocks, since its tree stage
stopped on the clock pad trim)::

    RESET core_reset_sequencer_n_reg slack 513.9 to pass_member[1]_reg/D
    RESET core_reset_model_n_reg slack 682.6 to u_model_update.sweep_address[2]_reg/D
    RESET core_reset_projection_n_reg slack 776.1 to u_projection.valid[4]_reg/D
    RESET core_reset_gate_n_reg slack 792.2 to u_pipeline_gate.u_icg/ENA
    RESET core_reset_regs_n_reg slack 511.4 to cfg_timeout[3]_reg/D
    RESET spine_reset_n_reg slack 263.6 to column_leak_shift[13]_reg/D
    RESET broadcast_reset_n_reg slack 437.0 to broadcast_valid[3]_reg/D
    RESET monitor_reset_n_reg slack 360.2 to u_monitor.first[2]_reg/D
    RESET column_reset_n[0]_reg slack 665.6 to u_carrier0/rst_n

The model update's reset now reaches its registers through one inverter and one gate (256.5 ps
from the clock edge). No reset path is among the 61 failing endpoints at global route.

Trials on the new outline
-------------------------

Both trials ran in build folders of their own on partition views written from the new base
partition's tree database with placement parasitics (the partition had not been routed yet),
so their partition arcs are estimates. Trial A is the netlist before the reset change, trial B
the one after it (with the AXI slave change, which does not touch these paths).

==========================================  ==================  ==================
Top, base, new outline                      A (old reset)       B (reset per unit)
==========================================  ==================  ==================
placement utilization                       50.45%              50.18%
WNS after global placement, before repair   -927.7 ps           -723.2 ps
WNS placed (flow)                           -429.9 ps           -185.0 ps
TNS placed                                  -4,101.7 ps         -439.3 ps
global route overflow (place stage)         0                   0
setup at global route                       -342.7 ps           -308.5 ps
==========================================  ==================  ==================

Trial B's 61 failing endpoints at global route are 47 in the adder tree, 6 of the final sum, 6
in the projection, one port (tap_c2_addr[0], -39.3 ps) and one scan input: scan_in[9] to
u_carrier2 (-308.5 ps) ends on one 89.8 fF net with 740.9 ps of wire, which placement repair
did not split. The rest end on long nets out of the last adder stages (a 46 fF XNOR output with
266 ps of slew). These are left to the ECO's repair on extracted wires, since the top's routing
stage repairs nothing. Both trials stopped in the tree stage, whose pad trim could not bring the
partitions' clock pins within 8 ps (12.4 ps), the fault that the narrow top had met before.

Not done: the global-route paths of trial B with propagated clocks (its tree stage stopped), and
any run of the top on the routed partitions' views.
