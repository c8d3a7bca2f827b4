Run 1 and 2: SRAM capture flops at their pins
=============================================

The first placement at full size (80,245 synthesized cells, 13,293 registers,
40 clock gates, 1.506 mm2 of cells with scan, outline 4271.5 x 1466.6 um at
55.9% utilization) missed setup on the SRAM read paths:

.. code-block:: text

   u_energy.g_bank[0].u_bank.u_macro/A_DOUT[1]        6.797
   8 x sg13g2_inv_8 inserted by repair              +0.776
   u_energy.g_bank[0].u_bank.dout[1]$_DFF_P_/D        7.573   required 7.120   slack -0.454

The placer had pulled the capture flops towards their readers, up to about
a millimetre from the macro pins, and repair then buffered the long wires.
Run 2 holds each macro's capture flops in an inclusive region 24 um deep
along its pin edge.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - placement WNS (ns)
     - -0.454
     - +0.061
   * - placement TNS (ns)
     - -75.7
     - 0
   * - global-route probe WNS (ns)
     - -1.605
     - -1.874

At the global-route probe of run 2 the worst paths were long broadcast nets
that the placement estimate underrates: the coefficient shift from ingest to
the slice 3 accumulators (0.65 and 0.70 pF) and the basis address pins. The
RTL was changed to register every basis and map input beside its bank and to
send the shift to each slice through two register stages. Hold was not
judged, since no tree was built.
