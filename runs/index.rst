Runs
====

Every layout run at full size that decided something is listed here, with
its record. Figures are the flow's own at its last stage (slow corner, OCV
and uncertainty in) unless the sign-off column says otherwise. Sign-off
figures come from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (gcell edges)
     - router DRC
     - cell area (mm2)
     - record
   * - 1
     - placement
     - -0.454
     - -75.7
     - 
     - 
     - 
     - 1.61
     - ``r01_capture_flops.rst``
   * - 2
     - global-route probe
     - +0.061 (placement), -1.874 (probe)
     - 0
     - -0.673 (no tree)
     - 10,546
     - 
     - 1.61
     - ``r01_capture_flops.rst``
   * - 3
     - global route
     - 
     - 
     - -0.171
     - 
     - 
     - 
     - ``r03_clock_tree.rst``
   * - 4
     - global route
     - -3.06 (probe)
     - -131
     - 
     - 8,917
     - 
     - 
     - ``r04_unit_placement.rst``
   * - 5
     - GDS
     - +0.287 (flow), -0.153 (sign-off)
     - 0 (flow), -0.27 (sign-off)
     - +0.046
     - 2,511 at the probe, 0 after routing
     - 0
     - 1.70
     - ``r05_spine_channels.rst``
   * - 6 to 10
     - GDS
     - -0.153 (6), -0.128 (8), +0.191 (10), sign-off
     - 
     - +0.066 (10), sign-off
     - 0
     - 0
     - 1.69
     - ``r06_signoff_extraction.rst``
   * - 11
     - sign-off
     - +0.074, sign-off
     - 0
     - +0.087
     - 0
     - 0
     - 1.694
     - ``r11_clean_signoff.rst``
   * - 12
     - sign-off
     - +0.031, sign-off
     - 0
     - +0.080
     - 0
     - 0
     - 1.704
     - ``r11_clean_signoff.rst``, ``r12_signoff_report.rst``
   * - 13
     - sign-off, release
     - +0.238, sign-off
     - 0
     - +0.091
     - 0
     - 0
     - 1.723
     - ``r13_closure.rst``, ``r13_release_report.rst``,
       ``r13_ci_mutants.rst``
   * - 14
     - sign-off, release 1.1
     - +0.320, sign-off
     - 0
     - +0.091
     - 0
     - 0
     - 1.664
     - ``r14_power.rst``
   * - 15
     - sign-off of the base and of ECO 1, release 1.2
     - +0.279 (base), +0.279 (ECO 1), sign-off
     - 0
     - +0.052 (base), +0.042 (ECO 1)
     - 0
     - 0
     - 1.681
     - ``r15_eco.rst``
   * - 16
     - sign-off, release 1.3
     - +0.280, sign-off
     - 0
     - +0.068
     - 0
     - 0
     - 1.688
     - ``r16_fold.rst``
   * - 17
     - sign-off of both blocks, release 1.4
     - +0.280 (``ppu``), +0.291 (``ppu_l4``), sign-off
     - 0
     - +0.068 (``ppu``), +0.100 (``ppu_l4``)
     - 0
     - 0
     - 1.688 (``ppu``), 1.301 (``ppu_l4``)
     - ``r17_four_lane.rst``
   * - 18
     - sign-off of both blocks and of ECO 2 on each, record and release run
       of release 1.5
     - +0.280 (``ppu``, ECO 2), +0.291 (``ppu_l4``, ECO 2), sign-off
     - 0
     - +0.068 (``ppu``, ECO 2), +0.100 (``ppu_l4``, ECO 2)
     - 0
     - 0
     - 1.688 (``ppu``), 1.301 (``ppu_l4``)
     - ``r18_eco2.rst``
   * - 19
     - sign-off of both blocks and of ECO 2 on each, release 1.6
     - +0.315 (``ppu``), +0.224 (ECO 2), +0.379 (``ppu_l4``), +0.269 (ECO 2), sign-off
     - 0
     - +0.093 (``ppu``, ECO 2), +0.090 (``ppu_l4``), +0.089 (ECO 2)
     - 0
     - 0
     - 1.698 (``ppu``), 1.299 (``ppu_l4``)
     - ``r19_reset_edge.rst``
   * - 20
     - sign-off of both blocks and of ECO 2 on each, release 1.7
     - +0.322 (``ppu``, ECO 2), +0.575 (``ppu_l4``, ECO 2), sign-off
     - 0
     - +0.093 (``ppu``, ECO 2), +0.045 (``ppu_l4``, ECO 2)
     - 0
     - 0
     - 1.680 (``ppu``), 1.353 (``ppu_l4``)
     - ``r20_bist_entry.rst``
