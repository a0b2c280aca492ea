Oudh-SRP
========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   latency
   design_review
