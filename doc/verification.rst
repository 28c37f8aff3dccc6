iora-pue verification plan
==========================

The design is checked at two levels. The reference model in model/ is a bit-exact Python model
of the specification, with its own unit tests. It also writes the vector sets in tests/cases/,
from which the top-level testbench ``iora_pue_tb`` drives the block and checks every tap write,
monitor word and listed register against the model. The bench is written from the specification
and the interface document only, and runs in Verilator.

Vector sets
-----------

Each set is a folder tests/cases/<name>/ written by ``python3 -m model.vectors``. The files are
``$readmemh`` memories, one word a line, and each ends with a marker word of all ones.

=================  ======  =================================================================
File               Width   Word
=================  ======  =================================================================
regs.hex           48      47:32 register offset, 31:0 value; AXI writes made before cycle 0
beats.hex          192     191:160 cycle, 159:152 carrier, 144 start flag, 134:128 beat
                           index, 127:0 beat data; sorted by cycle, then carrier
tap.hex            96      expected tap words, pass by pass, carrier 0 to 7, bins 0 to 255
mon.hex            64      expected monitor words, pass by pass, bins 0 to 255
check.hex          96      95:80 register offset, 79:64 unused, 63:32 mask, 31:0 value;
                           registers read after the last pass
meta.hex           32      word 0: passes, word 1: last cycle of the set
=================  ======  =================================================================

Cycle 0 of a set is the clock edge 200 cycles after the edge at which ``rst_n`` is first
sampled high. A beat with cycle c is presented so that the block samples it at edge c, with
``valid`` high, and every carrier is idle in the cycles that carry no beat. The marker word of
beats.hex has a cycle of all ones.

Pass order is the order of pass starts. Within a pass, every carrier writes 256 taps, so tap.hex
holds 2048 words a pass.

Sets
----

=============  ===================================================================================
Set            Content
=============  ===================================================================================
workload       all eight carriers, N = 2, four passes, blocks back to back, each carrier's next
               block starting in pass cycle 256
disabled       carrier 3 disabled and still sending, N = 2, two passes
timeout        N = 4, carrier 5 stops after three blocks; the timeout starts the pass without it;
               carrier 5 then sends its fourth block, counted, and joins the next pass
blockerr       a short block on carrier 1, a long block on carrier 2, a repeated bin on carrier 4
edge256        N = 1; after the first pass carrier 0 starts a block in pass cycle 256 (counted)
               and carrier 1 in pass cycle 255 (ignored, followed by a counted block)
fullscale      N = 8, every input at full scale, so the accumulators saturate
=============  ===================================================================================

The model's unit tests also cover a small sustained rotation that the shared model must track,
each gradient term alone in the model update, the earliest possible second pass, and a timeout
at every beat of a block.

Bench runs
----------

At most twelve runs, under 40 seconds together in Verilator, each with a watchdog.

=============  ===================================================================================
Run            What it shows
=============  ===================================================================================
workload       sustained traffic over four passes against the model; prints the loop and pass
               figures and gives the activity for power
reset_core     core reset alone in mid-traffic and mid-pass, a gradient beat and an AXI access in
               the first cycle after it ends, then the workload again against the model
reset_axi      AXI reset alone in mid-traffic and in each cycle of an AXI-to-core write and read,
               an AXI access in the first cycle after it ends
reset_both     both resets together at their minimum length from a random start, then the workload
regs           the register map: reset values, read and write, byte strobes, W1C, SLVERR, write
               and read together
disabled       the disabled set
timeout        the timeout set
blockerr       the blockerr set and its status bits
edge256        the edge256 set
fullscale      the fullscale set
=============  ===================================================================================

The units that drive single-port macros (``pue_residual`` and ``pue_model_update``) assert in
every cycle that no macro is asked for a read and a write together, so every run of the bench
checks it. The bench itself checks that no tap or monitor output is valid during a reset or the
initialization sweep, and that the AXI slave keeps its address ready signals low during either
reset and the sweep.
