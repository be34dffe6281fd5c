Sennar-DRP
==========

Sennar-DRP is the deformable region-of-interest pooling engine of the detection NPU, one flat
ASAP7 block at 1.066 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   integration
   design_review
   release
