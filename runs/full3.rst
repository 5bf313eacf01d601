Third full pass (full3)
=======================

Run ``full3`` was started by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``87964f8``: the flow of ``full2`` with the scan-output port buffers, the leaf balancing of the clock tree (``clock6`` in ``runs/clock.rst``) and the first post-route stage. The stages up to routing are unchanged since, so their databases stand for commit ``fbb2dc7`` as well.

Clock tree and routing
----------------------

The tree stage split 27 leaf nets, drove 31 late leaves one level higher and delayed 166 early leaves in four rounds. It inserted 5,985 hold buffers. Global routing passed its guard (-11.3 ps of setup at SS and +3.3 ps of hold at FF after repair), and detailed routing ended with 0 violations after 44 minutes (21.9 GB peak).

On the routed wires the clock check read::

    pass clock/ss/insertion min 238.4, max 296.0, mean 260.5 ps, limit 300 ps
    FAIL clock/ss/skew 57.6 ps, limit 40 ps

against 61.7 ps in ``full2``. Most flops lie within 245 to 275 ps. The tails are 9 flops of ``u_lag_file.held_data0_q`` at 238 ps and about 130 lag-file entry flops of the slot gates between 275 and 296 ps, which the balancing on the placement estimate did not see.

Timing on the routed wires, with the functional constraints, before the post-route stage::

    ss  setup worst slack    -2.8 ps, total negative slack      -2.8 ps
    ss  hold  worst slack    -0.2 ps, total negative slack      -0.2 ps
    ff  hold  worst slack    -4.2 ps, total negative slack      -7.0 ps

The setup miss is ``head_slots[7]`` to the port register ``out_data[108]``, whose clock arrives 63 ps before the launching flop's at SS.

Post-route stage
----------------

The first version of the stage repaired hold alone (61 endpoints, 19 buffers, 116 nets routed again) and kept global-route guides only on the nets that it routed again. The detailed router then held at 247 to 265 violations for 11 iterations, and the run was stopped. The wires of the nets without guides are fixed for the router, so it could not move them away from the new buffers.

The second version (commit ``fbb2dc7``) repairs setup first with 3 ps of margin (one cell changed to a faster flavour), then hold (19 buffers), routes 278 nets again, and leaves every net its guides. Its detailed routing took 13 minutes for the first iteration, which read 420 violations, and went on at about 5 minutes an iteration (245 after the second).
It reached 0 violations in its fifth iteration, after about 70 minutes in all, and ``make signoff`` went on to the end::

    SIGNOFF FAIL jewelry_cfm (not signed off): 26 passed; failed: electrical; open: slack
    fail slew/func/SS: 31 pins over; worst _68561_/A 0.3425 ns (at most 0.32)
    fail hold/func/FF: -0.003543 ns (at least 0), u_compound_bank0.held_data_q[3]$_DFF_P_/QN to u_compound_bank0.u_sram.u_macro/wd_in[3]; 2 of 13704 endpoints miss

Setup is +3.8 ps at SS. Structure, routing, clocks and the port buffers of the scan outputs now pass. Hold misses on two SRAM data inputs, which the post-route stage did not repair, and 31 pins at SS exceed the Liberty slew limit by up to 22 ps, on nets that the post-route stage changed without electrical repair. Both are in ``signoff/pending``, and the next step is ``repair_design`` in the post-route stage and a look at why hold repair passed over the SRAM inputs. The own checks passed except the clock skew (57.3 ps at SS). This run wrote ``runs/signoff.csv``.
