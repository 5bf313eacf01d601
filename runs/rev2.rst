Run rev2: revision 2 at 888 ps
==============================

Run ``rev2`` is the first build of revision 2: every stage from synthesis at 888 ps (``func_period`` in ``flow/settings.tcl``), at the flow's fixed eight threads, followed by the sign-off command in both configurations on the one database. Two shorter runs decided its RTL before it started, and its routing stage ran twice.

Before the RTL: base888 and the one-hot trial
---------------------------------------------

Run ``base888`` built the release 1.1 RTL unchanged (commit ``e3d984b``) through the clock tree at 888 ps, in a build folder of its own. It shows what the flow alone makes of the 888 ps grade, against the 941 ps sizing that ``grade888`` timed::

    ss  setup worst slack     4.0 ps, total negative slack       0.0 ps
    ss  hold  worst slack     1.9 ps, total negative slack       0.0 ps
    ff  setup worst slack   141.2 ps, total negative slack       0.0 ps
    ff  hold  worst slack    -3.1 ps, total negative slack      -4.2 ps

Its five worst setup paths after the tree were the packer's output select (``head_slots`` to ``out_data[36]``, +4.0 ps), ``out_ready`` into the packer's head clock gate (+6.8 ps), the reset into ``in_ready`` (+9.2 ps), the held write-back clock gate (+10.0 ps) and the result write into slot 0's clock gate (+17.8 ps). The product stage, the worst of ``grade888``, was not among them: at 888 ps the flow sizes it. The plan's changes were then aimed at the groups that base888 still showed near zero and at the fan-out trees that ``grade888`` showed, within the area window.

A one-hot form of the Booth digit (run ``r2a``: four row selects registered at the filter stage in place of sign, once and twice) removes the XOR from each row bit of the product stage. It added 5,288 cells and 357 um\ :sup:`2` at synthesis (51,489 cells, 13,103.2 um\ :sup:`2` with the SRAMs, against 46,201 and 12,746.7 for base888), and the floorplan reported a starting utilization of 53.3%, outside the floorplan check's window of 52% plus or minus one point. That synthesis predates the keep attribute below, so its copies were merged too, and with them kept it would be larger still. It was dropped.

The first synthesis of the plan kept only 969 flip-flops in lane 0 against 960 in base888: flat synthesis had merged the copies with their originals, since they load the same data. Registers named ``*_copy*`` now keep their flip-flops (``setattr -set keep`` after ``proc`` in ``flow/synth.tcl``). The copies in an unpacked array, written in one loop, were not separate cells at that point, so each product's copies are declared in a generate block of their own. An original left without the attribute is merged into one of its copies, which is harmless, except for the result-write decode, whose two registers are both named as copies so that the clock gates and the data select keep separate drivers.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Flip-flops
     - Area with SRAMs (um\ :sup:`2`)
     - Starting utilization
   * - base888 (release 1.1 RTL)
     - 46,201
     - 6,497
     - 12,746.7
     - 52.0%
   * - r2a (one-hot Booth digits)
     - 51,489
     - 6,625
     - 13,103.2
     - 53.3%
   * - rev2
     - 46,691
     - 6,814
     - 12,858.2
     - 52.7%

Placement and clock tree
------------------------

The placed design met 888 ps on the placement estimate (+6.0 ps, ``rst_n`` to the north pins), with 16.0% SLVT cells among 45,790 standard cells. After the tree, with propagated clocks, scan, clock gates, derates and uncertainty::

    ss  setup worst slack     7.7 ps, total negative slack       0.0 ps
    ss  hold  worst slack    10.2 ps, total negative slack       0.0 ps
    ff  setup worst slack   125.9 ps, total negative slack       0.0 ps
    ff  hold  worst slack    -6.4 ps, total negative slack     -19.2 ps

The five worst setup paths were port paths (``rst_n`` to ``out_valid`` +7.7 ps, ``out_ready`` into the head clock gate +12.3 ps, ``rst_n`` to ``in_ready`` +14.5 ps) and a read-pointer copy into the compound bank's chip enable (+15.2 and +16.0 ps). The packer's output select and the slot clock gates had left the list. The tree stage inserted 6,072 hold buffers, against 6,718 in base888. This met the freeze condition of the specification, and the RTL of revision 2 was frozen.

Global route
------------

Global routing ended with no overflow (M2 at 37.2%, M3 at 30.7% of the adjusted capacity). The repair on the global-route parasitics took setup from -27.4 to -10.5 ps and inserted 2,038 hold buffers, but legalizing them moved their neighbours, and the routing stage stopped at its guard::

    Error: route.tcl, 46 global route leaves -10.5 ps of setup and -9.9 ps of hold slack

The hold misses were scan hops between register-file entries at FF (``u_lag_file.entry1[567]`` to ``entry1[311]``, -9.9 ps). The routing stage now repeats the hold repair once when the legalization leaves a miss. The second routing run gave::

    ss  setup worst slack   -10.5 ps, total negative slack     -81.6 ps
    ss  hold  worst slack    20.3 ps, total negative slack       0.0 ps
    ff  setup worst slack   118.4 ps, total negative slack       0.0 ps
    ff  hold  worst slack     9.1 ps, total negative slack       0.0 ps

The worst setup path runs from a read-pointer copy of the input buffer into ``status_word[8]``: the head select, the beat decode and a buffer of fan-out 64 (94 fF). Its launch clock arrives at 320.7 ps and its capture clock at 273.2 ps, so 47.5 ps of the miss is skew between the input buffer's branch and the status word's. Detailed routing started from this state.

Detailed routing and the post-route rounds
------------------------------------------

Detailed routing took 52 minutes (22.0 GB peak) and ended with 0 violations after 11,010 in its first pass. On its own extraction the routed design read::

    ss  setup worst slack   -15.7 ps, total negative slack    -218.3 ps
    ss  hold  worst slack     3.5 ps, total negative slack       0.0 ps
    ff  hold  worst slack     3.7 ps, total negative slack       0.0 ps

The worst paths were still the read-pointer copies into ``status_word``. The first post-route round trims the clock tree before it repairs. In its first run it took out the root buffer of lane 1's result branch, whose input is the result clock gate, so that the ICGx1 of the gate drove all of that buffer's loads; hold into ``result1`` then read -209 ps and the repair stopped at -94.3 ps with 132 buffers (``RSZ-0064``). The round was stopped, and the trim now keeps a gated branch's root buffer when the gate would drive more than four loads (``clock_trim_gate_loads``; this one had 25). The second run of the round trimmed the other 12 late parents and the one early leaf, found no setup miss on the estimate, inserted 155 hold buffers and routed 710 nets again. The rounds on the extracted wires then read:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS
     - Hold at FF
     - Nets routed again
     - Time
   * - input (routed)
     - -15.7 ps
     - +3.7 ps
     -
     -
   * - 1 (trim, repair)
     - -2.5 ps
     - -1.7 ps
     - 710
     - 36 min
   * - 2
     - +13.9 ps
     - -0.4 ps
     - 332
     - 37 min
   * - 3
     - +13.8 ps
     - +2.1 ps
     - 332
     - 30 min
   * - 4
     - nothing to repair
     -
     - 0
     - 1 min

Each round routes the touched nets with a detailed-routing pass over the whole die, about half an hour and 22 GB here, so the rounds took 1.7 hours of the 3.1-hour build. After round 3 the worst setup path at SS still runs from a read-pointer copy into ``status_word[27]`` (+13.8 ps), followed by the packer's output select (``head_slots[6]`` to ``out_data[40]``, +16.5 ps).

A further RTL change, tried and not taken
-----------------------------------------

Registers 0 and 1 (the weights) accept every value, so their write needs neither the range test nor ``register_known``. A trial netlist (run ``att2``) wrote ``weights0_next`` and ``weights1_next`` from ``config_write``, the register number and ``tile_open`` alone, which takes the 32-bit range comparisons off the path into ``status_word``. At global route, after repair, it read +6.0 ps of setup against -10.5 ps for ``rev2``. It was stopped in detailed routing when ``rev2`` closed after the post-route rounds, and it is not in the RTL; it is the first change for more margin in this group.

Clock misses after the rounds
-----------------------------

The sign-off command with ``--record`` in both configurations (``build/signoff/record-1125`` and ``record-941``) passed slack at every corner and mode, but failed ``clocks``::

    FAIL  clocks       8 of 10 items passed, 357 s
            fail slew/func/TT: 73.171 ps (at most 60), u_input.g_fill_bank[11].edge1_bank_copy_q$_DFF_P_/CLK; 3 of 6814 pins over

and the own clock check failed at SS::

    FAIL clock/ss/insertion min 262.3, max 323.6, mean 280.3 ps, limit 300 ps
    FAIL clock/ss/skew 61.3 ps, limit 40 ps

The latest flip-flops are lane 1's result register (318 to 324 ps), the branch whose root buffer the trim kept. The slow pins are three of the sixteen fill-bank copies on one leaf net, placed near their data selects and so far apart. A clock-fix stage (``flow/clock_fix.tcl``, between the post-route rounds and the final stage) takes both kinds: a gated branch more than 20 ps late takes its gate's clock one level higher up, and a leaf net with a clock pin over 55 ps at SS is split as in the clock-tree stage.

The clock-fix stage
-------------------

Its first run raised lane 1's result gate above ``delaybuf_1_clk`` (branch 31.5 ps late, a 27.9 ps step), split five leaf nets, inserted 322 hold buffers and routed 1,527 nets again in 30 minutes. It left setup at +10.5 ps and one hold path at -0.04 ps at FF, a register-file scan hop through a hold buffer that was RVT already. A hold-swap stage (``flow/hold_swap.tcl``) gave the launching flip-flop the RVT flavour, with no routing: hold +0.65 ps, setup unchanged. Sign-off of that database (``--record``, stopped after its first groups) then found two faults of the stage itself:

* four of the five new leaf nets had no wires (``fail SS: 4 of 56980 loaded nets have no or partial parasitics (unrouted or open?): clock_fix_split_net_1, ...``), because the stage opened the global router's incremental mode after its edits, so the router did not see the new nets;
* the own clock check still read 323.4 ps of insertion and 61.1 ps of skew: with lane 1's result branch raised, the latest flip-flops were the fill-bank copies on three leaves of the ungated tree (``clock_split_net_9`` and ``10``, ``clknet_6_42__leaf_clk_regs``), 32 to 34 ps behind the mean.

The stage now opens the incremental mode first, takes every decision before any change, and also raises a leaf more than 20 ps behind the mean, outside a raised gated branch, to its parent buffer's input. On the post-route database it raises lane 1's result gate and nine leaves (22.2 to 34.0 ps late, steps of 23.9 to 26.4 ps) and splits the same five leaf nets.

Its second run raised the gate and nine leaves, split five leaf nets and routed 1,553 nets again in 30 minutes, but the routed result was short of hold where the estimate had met it::

    clock fix output: setup 6.3 ps, hold -7.5 ps

The hold-swap stage in its first form swapped one cell and then crashed in OpenSTA (``sta::Path::prevArc``, an assertion in ``PathExpanded``), since it walked paths that the swap had invalidated. It now lists the endpoints first and finds each path again after every swap, slowing cells one at a time along the path. It swapped 11 flip-flops from LVT to RVT and left two scan hops of the packer's queue at -0.34 and -0.28 ps at FF, whose launching flip-flops were RVT already::

    hold swap: 11 cells, setup 6.26 ps, hold -0.35 ps

A last stage (``flow/hold_fix.tcl``) gives such misses hold buffers and routes only the nets whose pins changed.

The hold-fix stage found 39 endpoints within its 5 ps margin, inserted 15 hold buffers and routed 74 nets again (31 minutes, the fixed cost of a detailed-routing pass)::

    hold fix output: setup 6.0 ps, hold 4.3 ps

Sign-off before the clock swap
------------------------------

``signoff run`` with ``--record`` on the final database of that time, in both configurations side by side (``build/signoff/record-1125`` and ``record-941``)::

    SIGNOFF PASS jewelry_cfm_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Then with ``--release`` at commit ``7d46ce4``, which compared the figures with ``runs/signoff.csv``::

    SIGNOFF PASS jewelry_cfm_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The view check against the 888 ps record run passed its 44 items (``views passed (347 s)``), with the Liberty slacks of each port group within 20 ps of flat timing (output setup at FF 5.4 to 5.8 ps lower in the views).

The own checks on the same database::

    xprop passed (53 s)
    scan passed (62 s)
    vt passed (7 s)
    FAIL clock/ss/insertion min 262.5, max 308.5, mean 281.4 ps, limit 300 ps
    FAIL clock/ss/skew 46.0 ps, limit 40 ps
    clock/ff passed (60 s)

The latest flip-flops at SS are now lag-file entries on the leaves of slots 0 and 6 in the east channel (304 to 308 ps). They were 20 to 27 ps behind the mean before the clock fix, below its threshold, and the nine raised leaves and the raised gate loaded the nets above them. Neither the trim nor the clock fix measures again after its changes, so a raise that slows its neighbours is not seen in the same run. The row stood in ``tb/pending`` until the clock swap below. The bench monitor passed in all ten runs (compound at most 5, lag at most 8), and ``make fault-monitor`` failed each of its seven faults as it should.

The clock-swap stage
--------------------

A trial on a copy of the final database gave the clock buffers above the 177 flip-flops later than 298 ps at SS (their leaf buffers and two levels up) the SLVT flavour, which keeps footprints and wires: the arrivals then spanned 258.1 to 297.4 ps. That became the last stage before the final one (``flow/clock_swap.tcl``), with its threshold set from two trials on the hold-fix database: 17 ps behind the mean swapped 56 buffers and left 258.1 to 298.3 ps (40.2 ps), and 14 ps swapped 120 buffers::

    clock swap: mean 281.4 ps, 120 buffers to SLVT, flip-flops 258.1 to 295.2 ps
    clock swap: setup 14.10 ps, hold 3.32 ps

The earlier launch of the late registers also took setup from +6.0 to +14.1 ps on the flow's extraction. The own checks on the final database then passed::

    xprop passed (53 s)
    scan passed (64 s)
    pass vt/slvt 13.2% at most 32% (LVT 19.2%, RVT 67.6%, SLVT 13.2% of 56342)
    pass clock/ss/insertion min 258.1, max 295.2, mean 279.2 ps, limit 300 ps
    pass clock/ss/skew 37.1 ps, limit 40 ps
    clock/ff passed (70 s)
    outline passed (6 s)

Sign-off
--------

``signoff run`` with ``--record`` on the final database, in both configurations side by side::

    SIGNOFF PASS jewelry_cfm_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Then with ``--release`` at commit ``8adb7ae``, which compared the figures with ``runs/signoff.csv``::

    SIGNOFF PASS jewelry_cfm_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed (above), the view check against the 888 ps record run passed its 44 items (``views passed (338 s)``), and the bench monitor, which reads the RTL, passed on the revision 2 RTL in all ten runs. ``tb/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 888 ps (``grade888``)
     - ``rev2`` at 888 ps
     - ``rev2`` at 941 ps
   * - setup at SS
     - -47.9 ps, 482 endpoints below zero
     - +14.1 ps (+6.0 before the clock swap)
     - +67.1 ps
   * - hold at FF
     - +3.9 ps
     - +3.3 ps
     - +3.3 ps
   * - clock skew at SS (own check)
     - 38.6 ps (``bypass4``)
     - 37.1 ps (46.0 before the clock swap)
     - the same database
   * - cells placed
     - 54,840
     - 56,342
     - the same database
   * - final utilization
     - 57.2%
     - 58.1%
     - the same database
   * - SLVT share
     - 11.7%
     - 13.2%
     - the same database
   * - power on the workload (estimate)
     - 33.2 mW at 1.0625 GHz
     - 36.3 mW at 1.125 GHz
     - 34.1 mW at 1.0625 GHz
   * - IR drop (estimate)
     - 0.88%
     - 1.20%
     - 1.14%


Worst paths
-----------

At 888 ps the worst setup path at SS still runs from a read-pointer copy of the input buffer into ``status_word`` through the beat decode and the buffered select of the weights' write (+14.1 ps after the clock swap, +6.0 ps before it). The worst hold path at FF is a register-file scan hop. Timing figures are sign-off's; the SRAM paths in them rest on typical-only views and are estimates.

Not run
-------

The fault targets of the own checks and of the view check were not run in this run. They ran later on the same build folder, and each failed with its expected line (run ``clean3``). ``make signoff`` from a clean checkout was not run: the database was built stage by stage while the stages after the post-route rounds were written, with make's input hashes deciding each rerun, and the stages that ran last used the flow of commit ``8adb7ae``.
