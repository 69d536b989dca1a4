Hand-off views with sign-off's parasitics (views-r21)
=====================================================

The hand-off of release 1.0 carried the flow's nominal extraction
(``6_final.spef``) as ``mbe.spef``, and its Liberty and SDC views were written
with that file. Sign-off times the block with its own extraction at each
corner, maximum RC at the slow corner and minimum RC at the fast one, so the
views did not describe the timing that was signed off. ``make views-check``
did not see it, because its reference timing read the same nominal file.

Change
------

``make views`` now takes the slow and fast SPEF of a sign-off run on the same
layout (``VIEWS_SPEF_DIR``, by default ``build/signoff/RUN/parasitics``) and
stops without them. Each corner's Liberty view is written in its own session
with that corner's SPEF, each SDC view is resolved with the SPEF of its corner
and names it in its header, and the two files are handed off as
``mbe_slow.spef`` and ``mbe_fast.spef``. ``mbe.spef`` is gone.

Sign-off's corner files come from one extraction and differ only in
``*C_UNIT`` (1.12 pF at the slow corner, 0.88 pF at the fast corner), so a
reader must honour the unit.

``make signoff`` builds the views before the whole run, because the command's
planted faults read them. It now runs ``signoff run --only parasitics`` into
``build/signoff/RUN-parasitics`` first, builds the views from its folder, and
then runs the whole sign-off. ``make views-check`` in the same target compares
the SPEF views with the whole run's extraction.

``make views-check`` gained the ``spef`` group and changed two others:

.. list-table::
   :header-rows: 1

   * - check
     - what it requires
   * - ``spef/handoff``
     - the views folder holds ``mbe_slow.spef`` and ``mbe_fast.spef`` and no
       other SPEF
   * - ``spef/CORNER/source``
     - the SPEF view equals sign-off's file of that corner line for line,
       the ``*DATE`` line aside
   * - ``spef/CORNER/nets``
     - read onto the routed DEF without a warning, every driver whose net has
       a load is annotated, in full (``scripts/view_spef.tcl``)
   * - ``sdc/MODE/source``
     - also names ``mbe_CORNER.spef`` of its own corner
   * - ``sdc/MODE/CORNER``, ``liberty/func/CORNER``
     - the block's own port timing reads the SPEF view of that corner, and
       the report names the file. The Liberty tolerance is 20 ps, down from
       50 ps

The tolerance was lowered because the nominal views were only 45 ps off at
the fast corner, which 50 ps would have let through. The views written with
the right parasitics come within 5 ps.

Runs
----

Every step ran on a copy of flow run ``r21`` (``cp -a`` to
``build/flow/views-r21``), on four threads. The views and their checks ran at
commit ffbffc5. Make was given ``-o`` with the full path of ``6_final.gds``,
since the copy's stage files are older than the checkout's scripts.

.. code-block:: text

   signoff run signoff/mbe.toml --only parasitics \
     -D results=build/flow/views-r21/results/ihp-sg13g2/mbe/base -j 4 --out build/signoff/views-r21-par
   make views RESULTS=... FLOW_THREADS=4 VIEWS_SPEF_DIR=build/signoff/views-r21-par/parasitics -o .../6_final.gds
   make views-check RESULTS=... VIEWS_SPEF_DIR=build/signoff/views-r21-par/parasitics
   make views-check-bad RESULTS=... VIEWS_SPEF_DIR=build/signoff/views-r21-par/parasitics

==========================================  =========
step                                        wall time
==========================================  =========
extraction alone (``--only parasitics``)    102 s
``make views``                              81 s
``make views-check``                        63 s
``make views-check-bad``                    202 s
==========================================  =========

The extraction passed (``PASS parasitics 3 of 3 items passed``, 37,037 loaded
nets annotated at each corner). Its three SPEF files equal those of the whole
release run ``record-r21`` on the same layout, the date line aside, so a
first extraction gives exactly what the whole run times. ``views-check`` with
``--spef-source build/signoff/record-r21/parasitics`` passed as well.

Before and after
----------------

The release views of ``r21`` were kept as ``build/flow/views-r21/views-nominal``
and checked with the new script, against the block's timing with the
nominal SPEF (as release 1.0 did) and with sign-off's SPEF of each corner.
Largest difference of the worst port slack, over the three interfaces, both
directions, setup and hold, in ps:

==============================  ===================  ===================  ===================
views                           reference SPEF       Liberty slow / fast  SDC slow / fast
==============================  ===================  ===================  ===================
release 1.0 (nominal)           nominal              4.7 / 3.7            0.1 / 0.1
release 1.0 (nominal)           sign-off's, by       107.4 / 45.3         79.6 / 13.9
                                corner
new (sign-off's, by corner)     sign-off's, by       4.9 / 3.4            0.1 / 0.1
                                corner
==============================  ===================  ===================  ===================

Against sign-off's parasitics, the old slow view was optimistic by up to
107 ps of setup (``s_axis`` inputs), and the old fast view optimistic by up to
30 ps of hold (``m_axis_tready``). Lines from ``views_check.txt`` after the
change:

.. code-block:: text

   PASS spef/slow/source: .../views/mbe_slow.spef equals build/signoff/views-r21-par/parasitics/slow_1p08V_125C.spef
   PASS spef/fast/nets: 37102 layout nets, 0 loaded and 0 partly without parasitics [], 63 unloaded drivers; ...
   PASS liberty/func/slow: largest difference 0.0049 ns, tolerance 0.02 ns, block timed with .../views/mbe_slow.spef
   PASS liberty/func/fast: largest difference 0.0034 ns, tolerance 0.02 ns, block timed with .../views/mbe_fast.spef

The 63 drivers without parasitics drive nothing. They are the 11 unread input
bits and 52 unused SRAM read-data pins.

Planted faults
--------------

``make views-check-bad`` passed, and each new or changed check failed on its
input:

.. code-block:: text

   FAIL sdc/func/source: layout views-r21 ffbffc5 slow, parasitics mbe.spef
   FAIL spef/handoff: views hold ['mbe.spef', 'mbe_fast.spef', 'mbe_slow.spef'], expected [...]
   FAIL spef/fast/nets: 37102 layout nets, 1 loaded and 0 partly without parasitics ['m_axis_tready'], ...
   FAIL spef/fast/source: .../views/mbe_slow.spef differs from, at line 12, .../fast_1p32V_m40C.spef
   FAIL spef/slow/source: .../nominal/mbe_slow.spef differs from, at line 4, .../slow_1p08V_125C.spef
   FAIL liberty/func/slow: largest difference 0.1143 ns, tolerance 0.02 ns, block timed with .../nominal/mbe_slow.spef
   FAIL liberty/func/fast: largest difference 0.0382 ns, tolerance 0.02 ns, block timed with .../nominal/mbe_fast.spef

The inputs were an SDC view whose header names ``mbe.spef``, a views folder
that also holds the nominal ``mbe.spef`` and whose fast SPEF has the net of
``m_axis_tready`` renamed, the slow SPEF given as the fast one, and the flow's
nominal SPEF given for both corners. With the nominal SPEF the SDC
comparisons failed too (79.6 ps and 13.9 ps). ``make views`` stopped as
intended when no sign-off extraction was there
(``views: no sign-off parasitics ...``).

Not checked
-----------

* ``make signoff`` was not run whole with the new order. Its steps ran one by
  one as above, on the copy of ``r21``.
* The Liberty fault is the nominal SPEF handed to the reference, not a
  Liberty view written with the nominal SPEF. The release views, which are
  such views, were checked by hand (table above) but are not rebuilt by
  ``views-check-bad``. A Liberty view written by OpenROAD's own
  ``write_timing_model`` was tried as that input and is 84 ps off even with
  the right SPEF, so it cannot stand for a parasitics fault.
* The guard that each Liberty session read its SPEF was not seen to fail.
* No typical-corner view is handed off, and the Liberty views are compared
  in the ``func`` mode only, as before.
* ``make views`` still depends on ``6_final.gds``. On a copied or ECO run
  without ``-o`` it would run synthesis and the whole flow again, as
  ``make -n`` on the copy showed. The tool notes still describe the SDC views
  as resolved with the flow's SPEF.
