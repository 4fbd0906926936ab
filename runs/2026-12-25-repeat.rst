Repeated stages at a pinned thread count
========================================

The flow's thread count is now pinned in the Makefile (``FLOW_THREADS`` = 8)
for every stage of both levels. We ran two stages again from the same inputs
to see whether the results repeat, and whether the thread count of run
``make-signoff-b8c905b`` (12) changed them.

Tile placement (runs ``tile-place-rep1`` and ``tile-place-rep2``) ran
``make tile-place`` twice at 8 threads, each in a fresh folder from the same
floorplan database, one after the other on 8 cores.

.. list-table::
   :header-rows: 1

   * - database
     - threads
     - MD5 of ``3_place.odb``
     - wall time
   * - ``tile-place-rep1``
     - 8
     - ``4dce977d9c8671b34fe140330561b1bb``
     - 6 min 25 s
   * - ``tile-place-rep2``
     - 8
     - ``4dce977d9c8671b34fe140330561b1bb``
     - 7 min 34 s
   * - ``make-signoff-b8c905b``
     - 12
     - ``4dce977d9c8671b34fe140330561b1bb``
     -

The global placement (``3_3_place_gp.odb``) of both repeats was identical as
well (``21f06d88c686fc2354ac8847147a79b6``).

Top clock tree (run ``top-cts-stock8``) ran ``do-cts`` at 8 threads from the
placed top of ``make-signoff-b8c905b`` with that run's scripts. Its
``4_cts.odb`` has the MD5 ``7041dd9271dc797c5420879053d61967``, the same as
the 12-thread tree of ``make-signoff-b8c905b``, in 5 min 33 s.

The tree built from the floorplan repeated as well: ``do-cts`` run again
with the stage's scripts refactored (commit ``0a61883``, no change of
behaviour intended) gave the same ``4_cts.odb`` as run ``top-tree-spine10``
(MD5 ``3fd127042ce0abdf298f1895e1cbff96``).

So the tile's placement and the top's tree repeat exactly, and neither
depends on the thread count between 8 and 12. The top's placement was not
run again, so that the tree of ``top-eco-3`` (8 threads) differs from that of
``make-signoff-b8c905b`` only through their inputs is likely but not shown.
Routing was not repeated.
