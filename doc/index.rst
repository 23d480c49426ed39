Lundy-BTR
=========

Lundy-BTR is the LTE-LAA downlink burst tracker of the handset modem, built flat
in ASAP7 at 983.04 MHz with its sample-clock PLL inside.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
