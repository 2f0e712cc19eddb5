Runs
====

Every run is on the full design at the slow corner unless a column says
otherwise. WNS and TNS are setup at slow in ``func``, hold is the worst hold
slack of either corner, area is the standard-cell area with the seven macros
(1.313 mm2) left out, DRC is the count of router or deck markers, and power is
the sign-off's figure at the typical corner on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 8 10 10 8 8 8 8 8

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
     - Power (mW)
     - Spares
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
     - 
     - 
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
     - 
     - 
   * - 03
     - ``bd73099``
     - GDS, whole sign-off
     - +0.990 (flow)
     - 0
     - +0.138 (flow, fast)
     - 0
     - 0 (deck with extra rules)
     - 39,122
     - 0.822
     - 
     - 
   * - 04
     - ``7ea5e8e``
     - GDS, whole sign-off
     - +0.411
     - 0
     - +0.088
     - 0
     - 0 (deck)
     - 39,222
     - 0.830
     - 
     - 
   * - 05
     - ``181e7f9``
     - stopped in the clock stage
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 06
     - ``a572dab``
     - GDS, whole sign-off
     - +0.795
     - 0
     - +0.067
     - 0
     - 0 (deck)
     - 39,092
     - 0.828
     - 58.3
     - 
   * - 07
     - ``c7fc938``
     - GDS, SIGNOFF PASS
     - +0.795
     - 0
     - +0.067
     - 0
     - 0 (deck)
     - 39,119
     - 0.828
     - 58.3
     - 
   * - 08a
     - ``0557b63``
     - GDS, whole sign-off: antenna, record
     - +0.970
     - 0
     - +0.094
     - 0
     - 0 (deck)
     - 39,098
     - 0.828
     - 58.7
     - 
   * - 08
     - ``d6c3a87``
     - GDS, one antenna net in the flow's check
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - 
     - 
     - 
   * - 08r
     - ``de264af``
     - GDS, whole sign-off: electrical
     - +0.460
     - 0
     - +0.097
     - 0
     - 0 (deck)
     - 39,106
     - 0.827
     - 58.4
     - 
   * - 09
     - ``f7f6f08``
     - GDS, SIGNOFF PASS
     - +0.460
     - 0
     - +0.097
     - 0
     - 0 (deck)
     - 39,106
     - 0.827
     - 58.4
     - 
   * - 10a
     - uncommitted: ``a4b3da9`` without ``flow/clock_slew.tcl``
     - stopped at global route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 10
     - ``a4b3da9``
     - GDS, SIGNOFF PASS
     - +0.785
     - 0
     - +0.071
     - 0
     - 0 (deck)
     - 38,822
     - 0.755
     - 45.6
     - 
   * - 11a
     - ``d1584b7``
     - GDS, sign-off failed (grid, ir)
     - +0.778
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 39,863
     - 0.769
     - 45.8
     - 766
   * - 11
     - ``00a8c6e``
     - GDS, SIGNOFF PASS (base layers)
     - +0.778
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 39,863
     - 0.769
     - 45.8
     - 766
   * - 12
     - ``00a8c6e``
     - metal-only ECO on run 11, GDS, all but frozen passed; frozen passed alone
     - +0.778
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 39,863
     - 0.769
     - 44.7
     - 762 free, 4 used
   * - 13a
     - ``1e115e5``
     - placement of the gated RTL; 143 of 145 pins moved by the IO placer
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 766
   * - 13b
     - ``8bafb70``
     - GDS, sign-off stopped after macros; clock-pin slew failed (168.7 ps at typ)
     - +0.977
     - 0
     - +0.059
     - 0
     - 0 (router)
     - 
     - 
     - 39.5 (instance sum)
     - 766
   * - 13c
     - ``fbc1a7b``
     - GDS, whole sign-off; clock-pin slew (263.9 ps) and hold at slow (-0.013 ns) failed
     - +0.976
     - 0
     - -0.013
     - 0
     - 0 (deck)
     - 37,682
     - 0.742
     - 39.5
     - 766
   * - 13
     - ``63de2c8``
     - GDS, SIGNOFF PASS (release 1.3)
     - +0.977
     - 0
     - +0.061
     - 0
     - 0 (deck)
     - 37,682
     - 0.742
     - 39.5
     - 766
   * - 13f
     - ``d3b0d83``
     - fresh clone, ``make signoff`` to GDS; netlist, DEF and SDC identical to run 13, GDS but for header dates; SIGNOFF PASS with ``--release``
     - +0.977
     - 0
     - +0.061
     - 0
     - 0 (deck)
     - 37,682
     - 0.742
     - 39.5
     - 766
   * - 14a
     - ``a225853``
     - GDS, whole sign-off with ``--release``; clock-pin slew (175.05 ps at typ) and the record of excepted endpoints failed, ``make check-spares`` failed (two ties of cluster lane3 at 79 and 85 um)
     - +1.010
     - 0
     - +0.081
     - 0
     - 0 (deck)
     - 
     - 0.738
     - 39.5
     - 766
   * - 14
     - ``2c5475c``
     - GDS, SIGNOFF PASS (release 1.4)
     - +1.099
     - 0
     - +0.069
     - 0
     - 0 (deck)
     - 37,512
     - 0.738
     - 39.5
     - 766
   * - 14f
     - ``2c5475c``
     - fresh clone, ``make signoff`` to GDS; netlist, DEF and SDC identical to run 14, GDS but for header dates
     - +1.099
     - 0
     - +0.069
     - 0
     - 0 (deck)
     - 37,512
     - 0.738
     - 39.5
     - 766
Records: `Run 01 <01-first-placement.rst>`_, `Run 02 <02-first-route.rst>`_,
`Run 03 <03-margins-and-ties.rst>`_, `Run 04 <04-clock-trunk.rst>`_,
`Run 06 <06-frozen-rtl.rst>`_, `Run 07 <07-sram-outputs.rst>`_,
`Runs 08a, 08 and 08r <08-framing-and-antennas.rst>`_, `Run 09 <09-release.rst>`_ (release 1.0) and
`Run 10 <10-power.rst>`_ (release 1.1), `Runs 11a and 11 <11-spares.rst>`_
(base layers of release 1.2), `Run 12 <12-eco.rst>`_ (release 1.2),
`Runs 13a to 13f <13-gating.rst>`_ (release 1.3) and `Runs 14a, 14 and 14f
<14-boundary-and-ring.rst>`_ (release 1.4).
Figures of runs 04, 06, 07, 08a, 08r and 09 to 14 are sign-off's, the others
the flow's where marked. Spares are the spare cells of the base layers, ties
aside. ``runs/signoff.csv`` holds the main figures of run 14 (``saft-base``),
written by ``signoff run --record``; those of run 13 are in it at commit
``d3b0d83`` and those of runs 11 and 12 at commit ``45fa6cb``.
