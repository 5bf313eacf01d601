Run clean1: release 1.0 and the filter bypass ECO from a clean checkout
=======================================================================

Cause
-----

Release 1.1 was signed off on build folders that runs ``full7`` and ``bypass4`` had made step by step, and ``make signoff`` had never built both configurations in one run from nothing. This run does that.

What ran
--------

A fresh clone of commit ``f4bcb56`` (the release 1.1 tag ``b5c6228`` plus a README line), with an empty build folder, the lock beside the checkout and 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     178 min
   make signoff SIGNOFF_FLAGS=--record       22 min, the same checkout and build folder

The first command built every stage of 1.0 to GDS, views and picture, then the ECO (patched copy, synthesis, edit, placement, routing rounds, fill, GDS, views and picture), then ran for each configuration the sign-off command, the own checks, the bench monitor and the view check. The second found every stage's inputs unchanged, rebuilt nothing and ran the same checks with ``--record``.

Results
-------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   xprop, scan, vt, clock/ss, clock/ff, outline, monitor, views passed
   SIGNOFF PASS filter_bypass: 31 passed; not applicable: antenna, rebuilt, levels
   xprop, scan, vt, clock/ss, clock/ff, outline, monitor, views passed

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS filter_bypass: 30 passed; not applicable: antenna, rebuilt, levels, record
   own checks, monitor and views passed for both

The record rewrote ``runs/signoff.csv`` with the same 26 figures, so the committed file is unchanged. The figures are therefore those of ``full7`` with ``record11`` (1.0) and of ``bypass4`` (the ECO): setup +5.2 and +5.1 ps at SS, hold +1.9 and +3.9 ps at FF, power 33.2 mW for both. The own clock check read 37.7 ps of skew at SS on 1.0 and 38.6 ps on the ECO, and the scan shift check passed all eight chains of each (6,492 and 6,497 flip-flops). The view check's Liberty slacks were within 12.3 ps of flat timing on 1.0 and 13.1 ps on the ECO, as before, and the fast-corner views' output hold within 8.9 ps of flat timing at FF, which it could not be if the fast view carried slow delays (each corner's view is written in an OpenROAD session of its own).

Rebuilt bit for bit
-------------------

SHA-256 of the clean build against the folders of ``full7`` and ``bypass4`` (first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - clean1
     - Same as before
   * - 1.0 ``1_synth.v``
     - ``2828959eb463242e``
     - yes (``full7``)
   * - 1.0 ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - ``182c1bca49d902e6``, ``3bb6175912d0641e``, ``39d6fe61cc22b2bd``
     - yes
   * - 1.0 ``5_route.odb``, ``5_eco.odb``
     - ``bf57b334f24d6a9b``, ``4398847bae0a32d0``
     - yes
   * - 1.0 ``6_final.odb``, ``6_final.v``
     - ``615b82529883cacb``, ``0a81d5328076793a``
     - yes
   * - ECO ``1_synth.v``
     - ``180e57aec4173605``
     - equal to ``bypass4`` once the build folder's path in the ``src`` attributes is set aside
   * - ECO ``7_edit.odb``, ``7_place.odb``, ``7_route_1.odb``
     - ``2aed03ff34dd1b5a``, ``06e3ac9d7bbbff17``, ``7ae6fe236c4fd3f4``
     - yes (``bypass4``)
   * - ECO ``5_eco.odb`` (round 2; round 3 changed nothing)
     - ``4b765dd19837d577``
     - yes
   * - ECO ``6_final.odb``, ``6_final.v``
     - ``ed0f0d332062fb2c``, ``a34817717901cd83``
     - yes
   * - LEF, SS and FF Liberty, functional and shift SDC of both views
     -
     - yes
   * - ``6_final.spef`` of both
     -
     - the date line of the header differs, the rest is equal
   * - ``6_final.gds`` of both
     -
     - the records are equal apart from the library and structure dates
   * - layout picture of the ECO
     -
     - yes (the committed ``bypass4.png`` is a reduced copy)

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - 1.0 synthesis to tree (synth, floorplan, place, cts)
     - 6.6 min
     - 1.5 GB
   * - 1.0 routing
     - 45.3 min
     - 21.4 GB
   * - 1.0 post-route rounds 1 to 4
     - 35.5 min
     - 23.0 GB
   * - 1.0 fill, GDS, views, picture
     - 2.3 min
     - 2.4 GB
   * - ECO synthesis, edit, placement
     - 1.4 min
     - 2.1 GB
   * - ECO routing rounds 1 to 3
     - 56.8 min
     - 22.8 GB
   * - ECO fill, GDS, views, picture
     - 2.3 min
     - 2.4 GB
   * - sign-off, own checks, monitor and view check of both
     - 28 min
     -

What this run did not check
---------------------------

* The fault targets were not part of this run. They ran on the bypass4 build, which this run reproduced (``runs/bypass.rst``, Fault targets on bypass4).
* The run used 8 threads. Another thread count may route differently.
* Margins stay as thin as in ``full7`` and ``bypass4``: setup +5.1 ps at SS, ``out_data[111]`` +15.4 ps, hold +1.9 ps at FF on 1.0 and +3.9 ps on the ECO.
