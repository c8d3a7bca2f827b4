Runs 6 to 10: closing on the sign-off extraction
================================================

The first sign-off run on the routed layout of run 5 missed setup on the
north sample bus and the clock-pin slew limit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.15283 ns, u_sample_path.north_q[81]$_DFF_P_/Q
        to g_slice[1].u_slice.multiply_sum[194]$_DFF_P_/D; 3 of 28784 endpoints miss
   fail slew/func/typ_1p20V_25C: 218.44 ps (at most 150),
        u_basis.g_bank[5].u_bank.dout[35]$_DFF_P_/CLK; 451 of 13696 pins over

The bus runs one cycle from the south centre to the north-east slice, about
2.3 mm, and the flow's nominal extraction had judged its weak repeaters
sufficient (+0.287 ns). The slew miss sat behind the delay cell used for the
capture flops' useful skew. Run 7 built that delay from ``sg13g2_buf_1`` and
``sg13g2_buf_2`` and had repair aim at 0.15 ns of setup slack, which cleared
both and left a 5 ps hold miss into an SRAM BIST input at the fast corner.
Run 8 repaired on the extracted layout below 0.05 ns and put every pin on
Metal4, since the fullest field (BIST, 210 pins in 530 um) fills 38% of its
Metal4 slots.

Run 8 then missed setup on the south bus by 0.128 ns, and a read-data pin
went over its 64 fF limit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12837 ns, u_sample_path.south_q[112]$_DFF_P_/Q
        to g_slice[3].u_slice.multiply_carry[283]$_DFF_P_/D
   fail capacitance/func/slow_1p08V_125C: u_basis.g_bank[5].u_bank.u_macro/A_DOUT[59] 79.71 fF

Every wire load of the flow's extraction was about 10% under sign-off's,
which takes the maximum RC at the slow corner, and the capture flops had
drifted up to 445 um along their band. The router's own sign-off estimate
(run 9) read about 1 ns too pessimistic and was dropped. Run 10 places each
capture flop beside its own pin before global placement and keeps repair off
its read-data net, and the ECO stage times the extracted layout with each
corner's parasitics scaled to sign-off's RC corners (1.11 late at the slow
corner, 0.89 early at the fast one).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 8
     - run 10
   * - sign-off setup, func slow (ns)
     - -0.153
     - -0.128
     - +0.191
   * - sign-off hold, func fast (ns)
     - met
     - met
     - +0.066
   * - clock-pin slew at typical (ps)
     - 218
     - met
     - met
   * - farthest capture flop from its pin (um)
     - 
     - 445
     - one row
   * - router violations
     - 0
     - 0
     - 0
