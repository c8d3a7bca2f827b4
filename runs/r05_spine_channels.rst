Run 5: spine channels sized from the crossing count
===================================================

With the slices in place, 587 nets still crossed the spine (the sample bus
to the north slices, the coefficients of slices 2 and 3, the sequencer's
baseline, BIST and configuration data), against the plan's 200. The two
channels were sized again for 300 wires each at half the adjusted vertical
capacity (2.50 tracks per um), which gives 252 um instead of 92 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - spine channel width (um)
     - 92.2
     - 252.0
   * - gcell edges over adjusted capacity
     - 8,917
     - 2,511
   * - placement WNS (ns)
     - -0.099
     - -0.485
   * - global-route probe WNS / TNS (ns)
     - -3.06 / -131
     - -0.359 / -0.79
   * - after the tree, WNS / hold (ns)
     - 
     - +0.330 / +0.100
   * - routed, WNS / hold (ns)
     - 
     - +0.287 / +0.046

Run 5 is the first to reach GDS: 97,257 cells, 1.696 mm2 of cells, 58.8%
utilization, no router violation and no antenna violation. The routed
netlist was proved equal to the RTL.

The first sign-off run on this layout read setup at -0.153 ns in the
functional mode at the slow corner, on three endpoints of the broadcast from
the sample path to slice 1:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.15283 ns, u_sample_path.north_q[81]$_DFF_P_/Q
        to g_slice[1].u_slice.multiply_sum[194]$_DFF_P_/D; 3 of 28784 endpoints miss

and clock slew at the typical corner at 218 ps (limit 150) on 451 register
clock pins, among them the capture flops of basis bank B5. Every other
timing, placement, grid, antenna, structure, crossing, equivalence and
electrical check passed. Five gate-level runs on the final netlist failed
with an unknown stimulus command, because the testbench's cases were being
extended while the run went on, so that result does not count. The run stopped in its DRC step when the machine
ran out of memory with a second sign-off run beside it, so DRC, LVS and IR
drop were not read from it. The mutant check caught 23 of 30 over all
modules (bar 26).
