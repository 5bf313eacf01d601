Run clean2: release 1.0 and the filter bypass ECO rebuilt on a newly laid machine
=================================================================================

Cause
-----

The machine that had built runs ``full7``, ``bypass4`` and ``clean1`` was replaced, and its build folder went with it. Every result must rebuild from committed files, so this run built both configurations again from a clean clone on the new machine, with the lock beside the checkout.

What ran
--------

A fresh clone of commit ``65a45ca`` with an empty build folder and 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     249 min

``.ci/run`` (clean clone of the same commit, empty ``HOME``) ran beside it for the first 14 minutes and passed (``ci: 5 passed, 0 failed``). ``--record`` was not run again: run ``clean1`` showed that it rewrites ``runs/signoff.csv`` with the same figures, and this run's figures equal those below.

Results
-------

.. code-block:: text

   SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   xprop, scan, vt, clock/ss, clock/ff, outline, monitor, views passed
   SIGNOFF PASS filter_bypass: 31 passed; not applicable: antenna, rebuilt, levels
   xprop, scan, vt, clock/ss, clock/ff, outline, monitor, views passed

The sign-off figures are those of ``full7`` (with ``record11``) and ``bypass4``: setup +5.168 and +5.148 ps at SS, hold +1.929 and +3.942 ps at FF, power 33.205 and 33.229 mW, 27,700 and 27,720 timed endpoints. The own clock check read 37.7 ps of skew at SS on 1.0 and 38.6 ps on the ECO, and the scan shift check passed the eight chains of each (6,492 and 6,497 flip-flops). The view check's Liberty slacks were within 12.3 ps of flat timing on 1.0 and 13.1 ps on the ECO, as in ``clean1``. The bench monitor's largest compound figure was 5 judged and 6 with the drains, as before.

Rebuilt bit for bit
-------------------

SHA-256 (first 16 digits) against the table of ``clean1``:

.. list-table::
   :header-rows: 1

   * - File
     - clean2
     - Same as ``clean1``
   * - 1.0 ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - ``2828959eb463242e``, ``182c1bca49d902e6``, ``3bb6175912d0641e``, ``39d6fe61cc22b2bd``
     - yes
   * - 1.0 ``5_route.odb``, ``5_eco.odb``
     - ``bf57b334f24d6a9b``, ``4398847bae0a32d0``
     - yes
   * - 1.0 ``6_final.odb``, ``6_final.v``
     - ``615b82529883cacb``, ``0a81d5328076793a``
     - yes
   * - ECO ``7_edit.odb``, ``7_place.odb``, ``7_route_1.odb``
     - ``2aed03ff34dd1b5a``, ``06e3ac9d7bbbff17``, ``7ae6fe236c4fd3f4``
     - yes
   * - ECO ``5_eco.odb``
     - ``4b765dd19837d577``
     - yes
   * - ECO ``6_final.odb``, ``6_final.v``
     - ``ed0f0d332062fb2c``, ``a34817717901cd83``
     - yes
   * - ECO ``1_synth.v``
     - ``332438fd73e77cdd``
     - no; its ``src`` attributes name the patched copy by a relative path, and the file of ``clean1`` is gone with the old machine, so the difference was not read. Nothing downstream reads the file's attributes: the edit takes only the new gates, and every ECO database after it is equal
   * - the views' SPEF of each configuration
     - body ``f5c9d9ab6576889c`` (1.0)
     - equal, below the header, to sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` of this run (1.0; for the ECO the view check's note and the items of the section below)

Stage times
-----------

The new machine routed more slowly than the old one; the thread count and the results are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - clean2
     - clean1
   * - 1.0 synthesis to tree
     - 9.0 min (``.ci/run`` beside it)
     - 6.6 min
   * - 1.0 routing
     - 52.1 min, 22.0 GB
     - 45.3 min
   * - 1.0 post-route rounds 1 to 4
     - 45.8 min
     - 35.5 min
   * - 1.0 fill, GDS, views, picture
     - 4.1 min
     - 2.3 min
   * - ECO synthesis, edit, placement
     - 2.4 min
     - 1.4 min
   * - ECO routing rounds 1 to 3
     - 79.5 min, 23.0 GB
     - 56.8 min
   * - ECO fill, GDS, views, picture
     - 3.9 min
     - 2.3 min
   * - sign-off, own checks, monitor and view check of both
     - 52 min
     - 28 min

View check: SPEF per corner and two new faults
----------------------------------------------

Until this run the view check only noted whether the views' SPEF equalled sign-off's SS parasitics, so a SPEF with the right nets and wrong values passed. The check now requires the views' SPEF to equal, below the header, the parasitics that sign-off read at SS and at FF (items ``spef/signoff/ss`` and ``spef/signoff/ff``), and ``make fault-views`` plants two more faults: ``fault-views-netlist`` gives the first ``BUFx2_ASAP7_75t_R`` of the views' netlist another drive strength, and ``fault-views-spef`` doubles the capacitances of the first net of the views' SPEF. With the scripts of the commit that records this run copied into the ``clean2`` checkout, ``make check-views`` passed on both configurations with the new items (260 s each), and ``make fault-views`` took 23 minutes for each configuration, 1.0 and the ECO side by side:

.. code-block:: text

   pass views/spef/signoff/ss the views' SPEF equals sign-off's parasitics/SS.spef below the header
   pass views/spef/signoff/ff the views' SPEF equals sign-off's parasitics/FF.spef below the header

   fault: hold10000 is BUFx3_ASAP7_75t_R instead of BUFx2_ASAP7_75t_R in .../netlist/jewelry_cfm.v
   FAIL views/netlist/final jewelry_cfm.v differs from build/jewelry_cfm/6_final.v (sha256 f264ad393132)
   FAIL views/netlist/signoff the views' netlist differs from the netlist that sign-off wrote from the database (layout/final.v)
   pass fault-views-netlist the check failed with 'FAIL views/netlist/final'

   fault: 5 capacitances of net *1 multiplied by 2 in .../spef/jewelry_cfm.spef
   FAIL views/spef/signoff/ss the views' SPEF differs from sign-off's parasitics/SS.spef below the header
   FAIL views/spef/signoff/ff the views' SPEF differs from sign-off's parasitics/FF.spef below the header
   pass fault-views-spef the check failed with 'FAIL views/spef/signoff/ss'

The lines above are from 1.0; the ECO gave the same lines with its own netlist (sha256 ``ca20ea8b1d75``). The older two faults failed as before (``FAIL views/lef/order``; ``FAIL views/timing/ff/`` with output hold 125.8 to 178.3 ps better than flat on 1.0 and 126.2 to 179.9 ps on the ECO). The SPEF fault's line names the net by its SPEF index; the message now names it (``_00000_``), and the planted file was checked to be the same with the new message.

What this run did not check
---------------------------

* ``--record`` was not run on this build (see above).
* The fault targets of the own checks and the bench monitor were not run on this build; they ran on ``bypass4`` and on the 1.0 build of ``full7``, which this run reproduced.
* The run used 8 threads, as every release run did.
* Margins stay as thin as in ``full7`` and ``bypass4``: setup +5.1 ps at SS, ``out_data[111]`` +15.4 ps, hold +1.9 ps at FF on 1.0 and +3.9 ps on the ECO.
