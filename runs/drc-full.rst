Whole DRC deck
==============

Every sign-off run holds the GDS to the kit's main DRC rules only, because the
sign-off configuration sets ``[decks] extra_rules = false``, as the command
does itself at a release of a design over 10,000 cells. ``make drc-full``
runs the whole deck once on a layout: it writes a copy of the sign-off
configuration of the run's product with the extra rules set to
``build/signoff/PRODUCT_full_deck.toml``
and runs the command's drc check alone on the flow run's GDS. The check first
holds the GDS to the database (the same cells in the same places, and every
wire and via), then runs the deck, partly in tiles on a die of this size.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - ``drc-full-1``
     - flow run ``main``, the first full pass (9a3672c)
     - 862
     - 0
     - 1,648 s
   * - ``drc-full-3``
     - flow run ``r21``, the release layout (cd625a0, identical to the layout
       that ``make signoff`` builds at the release)
     - 862
     - 0
     - 1,615 s
   * - main rules in sign-off ``record-r21``
     - flow run ``r21``
     - 590
     - 0
     - 621 s
   * - ``drc-full-eco1-r1``
     - ECO run ``eco1-r1``, the layout of release 1.1 (``eco-1.rst``)
     - 862
     - 0
     - 1,605 s
   * - ``drc-full-s1``
     - flow run ``s1``, the layout of release 1.3 with 95,598 decap cells
       placed before detailed routing (``decap-1.rst``)
     - 862
     - 0
     - 2,193 s
   * - ``drc-full-s7``
     - flow run ``s7`` of release 1.4 (ef2ac9f), with 160 spare clusters,
       their gates and ties FIRM, and 93,632 decap cells
     - 862
     - 0
     - 1,886 s
   * - ``drc-full-eco2-scratch3``
     - flow run ``eco2-scratch3``, release 1.5 by metal on ``s7``
       (432189e); its GDS equals that of flow run ``eco2`` shape for shape
       (``strmcmp``), and the DEFs are the same file
     - 862
     - 0
     - 2,271 s
   * - ``drc-full-g2``
     - flow run ``g2``, release 1.6 (5837a94); the clean-checkout release
       build has the same DEF and a GDS equal to it shape for shape
       (``strmcmp``)
     - 862
     - 0
     - 2,310 s
   * - ``drc-full-m3``
     - flow run ``m3``, release 1.7 (02e35f9); the clean-checkout release
       build of 61de82e has the same DEF and a GDS equal to it shape for
       shape (``strmcmp``)
     - 862
     - 0
     - 2,196 s
   * - ``drc-full-m13``
     - flow run ``m13``, release 1.8 (b8d9f4d); the clean-checkout build of
       131f368 has the same DEF and a GDS equal to it shape for shape
       (``strmcmp``)
     - 862
     - 0
     - 2,239 s
   * - ``drc-full-p3``
     - flow run ``p3``, the compact derivative of release 1.9 (e9e6a41),
       with ``signoff/mbe_compact.toml``
     - 862
     - 0
     - 1,219 s

The whole runs on ``r21``, ``eco1-r1``, ``s1`` (release 1.3), ``s7``
(release 1.4), ``eco2-scratch3`` (release 1.5), ``g2`` (release 1.6) and
``m3`` (release 1.7) passed all three items:

.. code-block:: text

   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules

``drc-full-2``, on the layout of a90b12b, was stopped once that layout was
replaced. The SRAMs are black boxes to the deck, whose spacing and shorts
to their metal are checked but not their insides, and the density rules are
not part of the deck (``density-1.rst`` and the integration notes). On
``s1`` rule M1.b, which the decap cells broke when they were placed as fill
after routing in release 1.0, found nothing. The deck took a third longer
than on the release 1.0 and 1.1 layouts, whose rows held plain fillers.
