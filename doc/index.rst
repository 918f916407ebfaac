Wrangell-RDC
============

Wrangell-RDC is the read combiner of the CXL memory expander.
It returns whole 64-byte lines for host reads of one to four lines, gathered
as 32-byte fragments from four LPDDR5X-8533 x16 channels, with one line in
and one line out in every cycle of its 1.0 GHz core clock.
It is implemented in ASAP7 as the top ``rdc_top`` with four copies of the
channel partition ``rdc_chan``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_models
   verification
   integration
   design_review
