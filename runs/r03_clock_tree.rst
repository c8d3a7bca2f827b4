Run 3: clock tree depth
=======================

The first clock tree had 43 to 52 levels and 3.9 to 4.0 ns of insertion
delay (CTS-0901), because the builder kept to ``sg13g2_buf_1`` and buffered
every 151 um across the 4.3 mm die. At global route, hold read -1.5 ns: long
trunk nets on thin layers (one of 0.69 pF, +0.83 ns) skewed the gated slice
branches against the rest.

The tree now uses ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with a ``buf_16``
root, no distance limit, and clock trunks on Metal4 and Metal5 in the tree
and routing stages.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - tree depth (levels)
     - 43 to 52
     - 8 to 10
   * - insertion delay (ns)
     - 3.86 to 4.03
     - 1.61 to 1.76
   * - hold WNS after global-route repair (ns)
     - -0.785
     - -0.171
