Runs
====

Every run that decided something has a record beside this page. Figures are at
the slow corner (setup) and the fast corner (hold), in ns. Area is standard-cell
area after placement or routing, without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`01_first_synthesis` (``OFFSETS`` 32)
     - ``rww_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 682,527
   * - :doc:`01_first_synthesis` (``OFFSETS`` 24)
     - ``rww_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 632,606
   * - :doc:`02_first_placement`
     - ``rww_quad``
     - placement
     - -0.11
     - -0.58
     - -1.41
     - 2,121
     -
     - 715,705
   * - :doc:`02_first_placement`
     - ``lysithea_rww``
     - placement
     - -1.36
     - -3.78
     - -0.41
     - 0
     -
     - 286,848
