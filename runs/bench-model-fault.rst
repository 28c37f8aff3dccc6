Bench: identity after a fault
=============================

Runs: the bench of the sign-off command on the top, ``signoff run signoff/iora_pue.toml
--only lock,design,bench`` (with ``coverage,mutants`` on the RTL), and on the partition
``signoff run signoff/pue_carrier.toml --only lock,design,bench``. Each ran at 5 to 12 threads
in a folder of its own. The mutant runs are of a copy of the checkout in which line 208 of
rtl/pue_projection.sv, ``result <= {48'd0, ONE};``, was replaced by an empty statement. The
RTL of the repository is unchanged. The account is in doc/verification.rst, Identity after a
fault.

Before the model_fault set
--------------------------

The mutant on the benches of 21bf44f::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 205 s

The same commit without the mutant: coverage 718 of 721 lines and 249 of 251 branches, the same
figures as below.

With the model_fault set (6c7ec57)
----------------------------------

The mutant::

    FAIL  bench        15 of 16 items passed, 289 s
            fail run/test=blockerr+model_fault: BENCH FAIL, after: ERROR [play] edge 2494
            (cycle 581): pass 1 carrier 0 bin 7: tap expected 000400000000000000000400 got
            0f83de000fae000052f073de

The bench counts a set's passes from 0, so pass 1 is the set's second. The run stops after 10
errors: the tap word of each of the eight carriers and the monitor word at bin 7, then carrier
0's tap word at bin 12. Bins 0 to 3, which fault at the start of the pass,
did not differ; what a kept result holds there depends on the cycles before the pass.

The RTL, top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 446 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 531 s
            note: survivor 12 (all): rtl/pue_clock_gate.sv:10: u_carrier0.u_lane_gate.test_enable inverted at pin SE of u_carrier4.u_pass_gate.u_icg

Coverage 718 of 721 lines (not rtl/pue_projection.sv, lines 148 to 150) and 249 of 251 branches
(not rtl/pue_projection.sv, line 148, and rtl/pue_sequencer.sv, line 60); mutants 29 of 30 and
20 of 20 in control. The run blockerr+model_fault checked 10,240 tap words, 1,280 monitor words
and 24 register reads in 3,540 cycles (two passes of blockerr, three of model_fault).

The partition on the same commit, whose bench runs blockerr alone::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 272 s
