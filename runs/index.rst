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
     - :doc:`r01_capture_flops`
   * - 2
     - global-route probe
     - +0.061 (placement), -1.874 (probe)
     - 0
     - -0.673 (no tree)
     - 10,546
     - 
     - 1.61
     - :doc:`r01_capture_flops`
   * - 3
     - global route
     - 
     - 
     - -0.171
     - 
     - 
     - 
     - :doc:`r03_clock_tree`
   * - 4
     - global route
     - -3.06 (probe)
     - -131
     - 
     - 8,917
     - 
     - 
     - :doc:`r04_unit_placement`
   * - 5
     - GDS
     - +0.287 (flow), -0.153 (sign-off)
     - 0 (flow), -0.27 (sign-off)
     - +0.046
     - 2,511 at the probe, 0 after routing
     - 0
     - 1.70
     - :doc:`r05_spine_channels`
