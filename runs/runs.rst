Runs
====

Every run is on the full design at the slow corner unless a column says
otherwise. WNS and TNS are setup at slow in ``func``, hold is the worst hold
slack of either corner, area is the standard-cell area with the seven macros
(1.313 mm2) left out, and DRC is the count of router or deck markers.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 8 10 10 8 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - 01
     - ``cc2aabd``
     - placement
     - +1.394
     - 0
     - -0.489 (before repair)
     - 
     - 
     - 38,948
     - 0.711
   * - 02
     - ``cc2aabd``
     - GDS, whole sign-off without drc
     - +0.38 (flow)
     - 0
     - -0.031 (sign-off, fast)
     - 0
     - 0 (router)
     - 41,905
     - 0.816
