Run grade888: release 1.1 timed at 888 ps
==========================================

Run ``grade888`` is a report, not a build. It times the routed database of release 1.1 (run ``bypass4``, rebuilt bit for bit by ``clean2``: ``6_final.odb`` SHA-256 ``ed0f0d332062fb2c``) at the 1.125 GHz grade, with the functional constraints of revision 2 at ``func_period = 888``, flat, on the sign-off command's own extraction, at SS and FF, as sign-off does::

    scripts/time_release11.sh build/filter_bypass build/release11_888
    scripts/slack_groups.py build/release11_888/signoff/timing/func/SS/sta.tsv max
    scripts/slack_groups.py build/release11_888/signoff/timing/func/FF/sta.tsv min 6

The first command writes a configuration that includes the locked 1.125 GHz limits and runs ``signoff run --only timing`` on it (signoff 1.6d). The constraints differ from those of release 1.1 only in the period: the beamformer and estimator budgets (376 and 424 ps), the uncertainty (28 ps setup, 8 ps hold) and the 5% derates stay as they are. The second groups the endpoints below zero by start and end register, with bit indices taken off. The path causes below come from ``report_checks`` on the worst endpoint of each group, in the same session set-up.

Verdict of the timing group::

    FAIL  slack        34 of 36 items passed, 119 s
            fail setup/func/SS: -0.047852 ns (at least 0), u_correlator_lane1.code_a[30]$_DFF_P_/QN to u_correlator_lane1.g_result[0].product_rows[0][12]$_DFF_P_/D; 480 of 13714 endpoints miss, by 5.866 ns in all
            fail output_setup/func/SS: -0.014883 ns (at least 0), rst_n to in_ready; 2 of 145 endpoints miss, by 0.02667 ns in all
            pass hold/func/FF: 0.003942 ns (at least 0), u_correlator_lane0.operand_word[22]$_DFF_P_/QN to status_word[108]$_SDFF_PN0_/SI
    PASS  electrical   13 of 13 items passed
            pass slew/func/FF: 0 pins over; worst place5032/A 0.2772 ns (at most 0.32)
            pass capacitance/func/FF: 0 pins over; worst _68577_/Y 18.84 fF (at most 23.04)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Release 1.1 database
     - At 941 ps (``bypass4`` sign-off)
     - At 888 ps (``grade888``)
   * - setup at SS
     - +5.1 ps, no endpoint below zero
     - -47.9 ps, 482 endpoints below zero, -5,866 ps in all
   * - port setup at SS
     - met
     - -14.9 ps (``rst_n`` to ``in_ready``), 2 ports below zero
   * - hold at FF
     - +3.9 ps
     - +3.9 ps
   * - electrical at FF
     - no pin over a limit
     - no pin over a limit, worst slew 0.2772 ns against 0.32 ns

Setup at SS, every group below zero
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Cause
   * - lane 1 Booth code (``code_a``)
     - lane 1 product rows
     - 2
     - -47.9
     - The Booth digit register drives the rows of two products (real and imaginary) through one inverter of fan-out 10 at 199 ps of slew, and the AO22 behind it takes 154 ps. The launch clock, on the filter stage's gated branch, arrives 60 ps after the capture clock of the product stage. The ECO kept every 1.0 cell, so nothing here was sized for 888 ps.
   * - ``fill_bank``
     - register-file entries, pixel 1
     - 383
     - -42.0
     - One flip-flop selects the lag bank for all 256 bits of the fill: five buffer levels (fan-out 58 and 71) take 420 ps before the select, and the fill data then fans out to the ten slots.
   * - ``head_slots``
     - ``out_data``
     - 28
     - -37.6
     - The packer's output select: the head slot's kind and the forward decision are read through the one-hot head (AND5, fan-out 9 and 10), then buffered to 144 bits; ``out_data[111]`` passes the ECO's status gate as well.
   * - ``allocate_slot``
     - held write-back gate (ICG enable)
     - 1
     - -30.6
     - The held write-back is enabled when this cycle's issue reads the write-back's bank: 17 levels of issue logic into a clock-gate enable, whose clock arrives at the root of its gated branch, about 200 ps before the leaves.
   * - ``fill_bank``
     - register-file entries, pixel 0
     - 24
     - -29.2
     - As for pixel 1, with the status select in front.
   * - ``result_load``
     - slot clock gates (ICG enable)
     - 2
     - -23.7
     - The result write is decoded from the registered slot number at edge 7 and buffered to 37 loads (the slot's data select) before it reaches each slot's clock-gate enable.
   * - ``u_input.read_pointer``
     - ``status_word``
     - 20
     - -22.1
     - The input head select (fan-out 37 twice) and the beat decode behind it, then a buffer of fan-out 95 into the status word.
   * - ``u_input.read_pointer``
     - ``u_input.weights``
     - 16
     - -19.4
     - The same head select and decode, into the configuration write of the weights.
   * - ``rst_n`` (port)
     - ``in_ready`` (port)
     - 1
     - -14.9
     - The reset crosses the die from the south pin to the north pin through seven cells sized at 941 ps (BUFx2 driving 15 fF at 100 ps of slew).
   * - ``rst_n`` (port)
     - ``out_valid`` (port)
     - 1
     - -11.8
     - As above, into ``out_valid``.
   * - ``head_slots``
     - packer second entry
     - 3
     - -8.1
     - The forward decision of the packer, as for ``out_data``, into the second entry of the output stage.
   * - ``fill_bank``
     - lane 1 compound sum
     - 1
     - -4.4
     - The same bank bit selects the partial sum from the compound banks, behind the fill's buffer tree.

The filter stage, which had 275 ps in release 1.0, has +39.8 ps here: ``filter_bypass`` reaches ``u_correlator_lane0.code_a`` through the buffered fan-out to the 60 clear gates of both lanes. 1,467 endpoints lie below +40 ps in 26 groups. The 14 groups not listed above are ``fill_bank`` into the lane 0 compound sum (+2.9 ps), ``allocate_slot`` into the register file's ``tag`` (+7.7), ``match`` (+10.7), ``current`` (+19.1) and ``ready`` (+23.4) flags, into the lag SRAM addresses (+18.8, +27.5, +29.4) and into itself (+32.0), ``head_slots`` into the packer's head clock gate (+13.6), the read pointer into the compound lane's ``product_sum`` (+17.1) and ``weight`` (+28.1), ``out_ready`` into the second entry's clock gate (+24.1), and ``filter_bypass`` into ``u_correlator_lane0.code_a`` (+39.8).

Hold and electrical at FF
-------------------------

No hold group is below zero at FF; the worst is +3.9 ps (a scan hop from ``u_correlator_lane0.operand_word`` to ``status_word``), and 31 endpoints in 14 groups lie below +6 ps: scan hops inside the register file, the lane pipelines and the status word, and the write data of the compound and lag SRAMs from their held registers (+4.9 ps and up). No pin breaks a slew or capacitance limit at FF: the worst slew is 0.2772 ns at ``place5032/A`` (the fill select's buffer tree) against 0.32 ns, and the worst capacitance 18.84 fF against 23.04 fF.

What the report says
--------------------

Every register-to-register slack of release 1.1 fell by 53 ps, as expected, and the groups below zero are those that the 941 ps flow left with less than 53 ps, at their 941 ps sizing. Four causes recur: a register with a fan-out of hundreds behind a buffer tree (``fill_bank``, the read pointer, the Booth digits), a clock-gate enable decoded in the cycle that it gates, the packer's output select through the one-hot head, and the reset's port path across the die. The product stage of lane 1 is the worst endpoint, but only two of its endpoints miss; the plan in the Jewelry-CFM specification (Revision 2) takes each group at its cause.
