Purlin-PPU
==========

Purlin-PPU is the pulse energy estimator of the microcalorimeter camera's
readout chip. It turns each triggered pulse record into an event with four
basis coefficients and a calibrated energy, and it is built as one flat IHP
SG13G2 hard macro at 130 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   constraints
   design_review
